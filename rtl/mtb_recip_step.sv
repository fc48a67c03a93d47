module mtb_recip_step (
  input  logic [23:0] remainder,
  input  logic [23:0] quotient,
  input  logic [23:0] divisor,
  input  logic [25:0] triple,
  output logic [23:0] next_remainder,
  output logic [23:0] next_quotient
);

  // two restoring radix-4 steps, the remainder staying below the divisor
  logic [26:0] first_shifted;
  logic [26:0] first_candidate [4];
  logic [1:0]  first_digit;
  logic [23:0] middle_remainder;
  logic [26:0] second_shifted;
  logic [26:0] second_candidate [4];
  logic [1:0]  second_digit;

  assign first_shifted = {1'b0, remainder, 2'b00};
  assign first_candidate[0] = first_shifted;
  assign first_candidate[1] = first_shifted - {3'd0, divisor};
  assign first_candidate[2] = first_shifted - {2'd0, divisor, 1'b0};
  assign first_candidate[3] = first_shifted - {1'b0, triple};

  // largest multiple that leaves no borrow
  always_comb begin
    first_digit = 2'd0;
    for (int m = 1; m < 4; m++) begin
      if (!first_candidate[m][26]) begin
        first_digit = 2'(m);
      end
    end
  end

  assign middle_remainder = first_candidate[first_digit][23:0];

  assign second_shifted = {1'b0, middle_remainder, 2'b00};
  assign second_candidate[0] = second_shifted;
  assign second_candidate[1] = second_shifted - {3'd0, divisor};
  assign second_candidate[2] = second_shifted - {2'd0, divisor, 1'b0};
  assign second_candidate[3] = second_shifted - {1'b0, triple};

  always_comb begin
    second_digit = 2'd0;
    for (int m = 1; m < 4; m++) begin
      if (!second_candidate[m][26]) begin
        second_digit = 2'(m);
      end
    end
  end

  assign next_remainder = second_candidate[second_digit][23:0];
  assign next_quotient = {quotient[19:0], first_digit, second_digit};

endmodule
