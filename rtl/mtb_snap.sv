module mtb_snap #(
  parameter int TAG_W = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic [TAG_W-1:0] in_tag,
  input  logic [31:0]      in_x,
  output logic             out_valid,
  output logic [TAG_W-1:0] out_tag,
  output logic [23:0]      out_value,
  output logic             out_bad
);

  localparam int LATENCY = 2;

  // operand fields
  logic [7:0]  exponent;
  logic        zero;
  logic        special;
  logic        too_large;
  logic [7:0]  shift;
  logic [49:0] shifted;

  assign exponent = in_x[30:23];
  assign zero = (exponent == 8'd0);
  assign special = (exponent == 8'hff);

  // the significand is x * 2^(150 - exponent) in units of 1/256
  assign too_large = (exponent > 8'd142);
  assign shift = 8'd142 - exponent;
  assign shifted = {1'b1, in_x[22:0], 26'd0} >> shift[4:0];

  // stage 1: align
  logic             s1_valid;
  logic [TAG_W-1:0] s1_tag;
  logic             s1_sign;
  logic             s1_zero;
  logic             s1_special;
  logic             s1_too_large;
  logic             s1_far;
  logic [23:0]      s1_magnitude;
  logic             s1_guard;
  logic             s1_sticky;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      s1_tag <= in_tag;
      s1_sign <= in_x[31];
      s1_zero <= zero;
      s1_special <= special;
      s1_too_large <= too_large;
      s1_far <= !too_large && (shift > 8'd25);
      s1_magnitude <= shifted[49:26];
      s1_guard <= shifted[25];
      s1_sticky <= (shifted[24:0] != 25'd0);
    end
  end

  // stage 2: round, sign and range
  logic        round_up;
  logic        negligible;
  logic [23:0] selected;
  logic [24:0] signed_value;
  logic [24:0] magnitude;
  logic        overflow;

  assign round_up = s1_guard && (s1_sticky || s1_magnitude[0]);
  assign negligible = s1_zero || s1_far;
  assign magnitude = {1'b0, s1_magnitude} + {24'd0, round_up};

  // negation folded into one increment: -(m + r) is ~m + 1 - r
  assign selected = s1_sign ? ~s1_magnitude : s1_magnitude;
  assign signed_value = {1'b0, selected} + {24'd0, s1_sign ^ round_up};

  always_comb begin
    if (s1_sign) begin
      overflow = s1_too_large || (magnitude > 25'h0800000);
    end else begin
      overflow = s1_too_large || (magnitude > 25'h07fffff);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_valid) begin
      out_tag <= s1_tag;
      out_bad <= s1_special || (!negligible && overflow);
      if (negligible || s1_special || overflow) begin
        out_value <= 24'd0;
      end else begin
        out_value <= signed_value[23:0];
      end
    end
  end

endmodule
