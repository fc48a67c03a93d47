module mtb_fmul #(
  parameter int TAG_W = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic [TAG_W-1:0] in_tag,
  input  logic [31:0]      in_a,
  input  logic [31:0]      in_b,
  output logic             out_valid,
  output logic [TAG_W-1:0] out_tag,
  output logic [31:0]      out_p
);

  localparam int LATENCY = 3;
  localparam logic [31:0] QUIET_NAN = 32'h7fc00000;

  typedef enum logic [1:0] {
    KIND_FINITE,
    KIND_ZERO,
    KIND_INF,
    KIND_NAN
  } kind_t;

  // operand fields
  logic [7:0]  a_exponent;
  logic [7:0]  b_exponent;
  logic        a_zero;
  logic        b_zero;
  logic        a_inf;
  logic        b_inf;
  logic        a_nan;
  logic        b_nan;
  logic [23:0] a_significand;
  logic [23:0] b_significand;
  kind_t       in_kind;

  assign a_exponent = in_a[30:23];
  assign b_exponent = in_b[30:23];
  assign a_zero = (a_exponent == 8'd0);
  assign b_zero = (b_exponent == 8'd0);
  assign a_inf = (a_exponent == 8'hff) && (in_a[22:0] == 23'd0);
  assign b_inf = (b_exponent == 8'hff) && (in_b[22:0] == 23'd0);
  assign a_nan = (a_exponent == 8'hff) && (in_a[22:0] != 23'd0);
  assign b_nan = (b_exponent == 8'hff) && (in_b[22:0] != 23'd0);
  assign a_significand = {1'b1, in_a[22:0]};
  assign b_significand = {1'b1, in_b[22:0]};

  always_comb begin
    if (a_nan || b_nan || (a_inf && b_zero) || (a_zero && b_inf)) begin
      in_kind = KIND_NAN;
    end else if (a_inf || b_inf) begin
      in_kind = KIND_INF;
    end else if (a_zero || b_zero) begin
      in_kind = KIND_ZERO;
    end else begin
      in_kind = KIND_FINITE;
    end
  end

  // stage 1: partial products
  logic               s1_valid;
  logic [TAG_W-1:0]   s1_tag;
  kind_t              s1_kind;
  logic               s1_sign;
  logic signed [10:0] s1_exponent;
  logic [31:0]        s1_low;
  logic [31:0]        s1_middle;
  logic [31:0]        s1_high;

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
      s1_kind <= in_kind;
      s1_sign <= in_a[31] ^ in_b[31];
      s1_exponent <= $signed({3'd0, a_exponent}) + $signed({3'd0, b_exponent}) - 11'sd127;
      s1_low <= a_significand * b_significand[7:0];
      s1_middle <= a_significand * b_significand[15:8];
      s1_high <= a_significand * b_significand[23:16];
    end
  end

  // stage 2: full product
  logic               s2_valid;
  logic [TAG_W-1:0]   s2_tag;
  kind_t              s2_kind;
  logic               s2_sign;
  logic signed [10:0] s2_exponent;
  logic [47:0]        s2_product;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_valid) begin
      s2_tag <= s1_tag;
      s2_kind <= s1_kind;
      s2_sign <= s1_sign;
      s2_exponent <= s1_exponent;
      s2_product <= {16'd0, s1_low} + {8'd0, s1_middle, 8'd0} + {s1_high, 16'd0};
    end
  end

  // stage 3: normalize and round
  logic               top_bit;
  logic [23:0]        significand;
  logic               guard;
  logic               sticky;
  logic signed [10:0] exponent;
  logic [31:0]        rounded;

  assign top_bit = s2_product[47];
  assign significand = top_bit ? s2_product[47:24] : s2_product[46:23];
  assign guard = top_bit ? s2_product[23] : s2_product[22];
  assign sticky = (s2_product[21:0] != 22'd0) || (top_bit && s2_product[22]);
  assign exponent = s2_exponent + {10'd0, top_bit};

  mtb_fp_round u_round (
    .sign        (s2_sign),
    .exponent    (exponent),
    .significand (significand),
    .guard       (guard),
    .sticky      (sticky),
    .result      (rounded)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_valid) begin
      out_tag <= s2_tag;
      case (s2_kind)
        KIND_NAN: out_p <= QUIET_NAN;
        KIND_INF: out_p <= {s2_sign, 8'hff, 23'd0};
        KIND_ZERO: out_p <= {s2_sign, 31'd0};
        default: out_p <= rounded;
      endcase
    end
  end

endmodule
