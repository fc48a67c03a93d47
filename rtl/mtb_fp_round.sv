module mtb_fp_round (
  input  logic               sign,
  input  logic signed [10:0] exponent,
  input  logic [23:0]        significand,
  input  logic               guard,
  input  logic               sticky,
  output logic [31:0]        result
);

  logic               round_up;
  logic [24:0]        rounded;
  logic signed [10:0] final_exponent;

  // nearest even at 24 bits
  assign round_up = guard & (sticky | significand[0]);
  assign rounded = {1'b0, significand} + {24'd0, round_up};
  assign final_exponent = exponent + {10'd0, rounded[24]};

  // overflow to infinity, flush below the normal range
  always_comb begin
    if (final_exponent >= 11'sd255) begin
      result = {sign, 8'hff, 23'd0};
    end else if (final_exponent <= 11'sd0) begin
      result = {sign, 31'd0};
    end else begin
      result = {sign, final_exponent[7:0], rounded[22:0]};
    end
  end

endmodule
