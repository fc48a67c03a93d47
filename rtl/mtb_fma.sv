module mtb_fma #(
  parameter int TAG_W = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic [TAG_W-1:0] in_tag,
  input  logic [31:0]      in_a,
  input  logic [31:0]      in_b,
  input  logic [31:0]      in_c,
  output logic             out_valid,
  output logic [TAG_W-1:0] out_tag,
  output logic [31:0]      out_r
);

  localparam int LATENCY = 5;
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
  logic [7:0]  c_exponent;
  logic        a_zero;
  logic        b_zero;
  logic        c_zero;
  logic        a_inf;
  logic        b_inf;
  logic        c_inf;
  logic        a_nan;
  logic        b_nan;
  logic        c_nan;
  logic        product_sign;
  logic        product_zero;
  logic        product_inf;
  logic [23:0] a_significand;
  logic [23:0] b_significand;
  logic [23:0] c_significand;
  kind_t       in_kind;
  logic        in_special_sign;

  assign a_exponent = in_a[30:23];
  assign b_exponent = in_b[30:23];
  assign c_exponent = in_c[30:23];
  assign a_zero = (a_exponent == 8'd0);
  assign b_zero = (b_exponent == 8'd0);
  assign c_zero = (c_exponent == 8'd0);
  assign a_inf = (a_exponent == 8'hff) && (in_a[22:0] == 23'd0);
  assign b_inf = (b_exponent == 8'hff) && (in_b[22:0] == 23'd0);
  assign c_inf = (c_exponent == 8'hff) && (in_c[22:0] == 23'd0);
  assign a_nan = (a_exponent == 8'hff) && (in_a[22:0] != 23'd0);
  assign b_nan = (b_exponent == 8'hff) && (in_b[22:0] != 23'd0);
  assign c_nan = (c_exponent == 8'hff) && (in_c[22:0] != 23'd0);
  assign product_sign = in_a[31] ^ in_b[31];
  assign product_zero = a_zero || b_zero;
  assign product_inf = a_inf || b_inf;
  assign a_significand = {1'b1, in_a[22:0]};
  assign b_significand = {1'b1, in_b[22:0]};
  assign c_significand = c_zero ? 24'd0 : {1'b1, in_c[22:0]};

  // special results
  always_comb begin
    in_special_sign = product_sign;
    if (a_nan || b_nan || c_nan) begin
      in_kind = KIND_NAN;
    end else if ((a_inf && b_zero) || (a_zero && b_inf)) begin
      in_kind = KIND_NAN;
    end else if (product_inf && c_inf && (product_sign != in_c[31])) begin
      in_kind = KIND_NAN;
    end else if (product_inf) begin
      in_kind = KIND_INF;
    end else if (c_inf) begin
      in_kind = KIND_INF;
      in_special_sign = in_c[31];
    end else if (product_zero && c_zero) begin
      in_kind = KIND_ZERO;
      in_special_sign = product_sign && in_c[31];
    end else begin
      in_kind = KIND_FINITE;
    end
  end

  // addend alignment
  // Field bit 0 holds the sticky of the addend, the product sits at bits 48:1 and an unshifted
  // addend at bits 75:52. An addend far above the product is held at the top, which leaves the
  // product below its guard bit and so does not change the rounded result.
  logic signed [10:0] product_exponent;
  logic signed [10:0] distance;
  logic               use_addend_exponent;
  logic [6:0]         align;
  logic signed [10:0] exponent_base;

  assign product_exponent = $signed({3'd0, a_exponent}) + $signed({3'd0, b_exponent});
  assign distance = product_exponent - $signed({3'd0, c_exponent}) - 11'sd99;

  always_comb begin
    if (c_zero) begin
      use_addend_exponent = 1'b0;
      align = 7'd75;
    end else if (product_zero || (distance < 11'sd0)) begin
      use_addend_exponent = 1'b1;
      align = 7'd0;
    end else if (distance > 11'sd75) begin
      use_addend_exponent = 1'b0;
      align = 7'd75;
    end else begin
      use_addend_exponent = 1'b0;
      align = distance[6:0];
    end
  end

  // biased exponent of field bit 75
  assign exponent_base = use_addend_exponent ? $signed({3'd0, c_exponent}) : product_exponent - 11'sd99;

  // stage 1: partial products
  logic               s1_valid;
  logic [TAG_W-1:0]   s1_tag;
  kind_t              s1_kind;
  logic               s1_special_sign;
  logic               s1_product_sign;
  logic               s1_addend_sign;
  logic signed [10:0] s1_exponent;
  logic [6:0]         s1_align;
  logic [23:0]        s1_addend;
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
      s1_special_sign <= in_special_sign;
      s1_product_sign <= product_sign;
      s1_addend_sign <= in_c[31];
      s1_exponent <= exponent_base;
      s1_align <= align;
      s1_addend <= c_significand;
      s1_low <= product_zero ? 32'd0 : a_significand * b_significand[7:0];
      s1_middle <= product_zero ? 32'd0 : a_significand * b_significand[15:8];
      s1_high <= product_zero ? 32'd0 : a_significand * b_significand[23:16];
    end
  end

  // stage 2: product and aligned addend
  logic [150:0] addend_span;

  assign addend_span = {s1_addend, 127'd0} >> s1_align;

  logic               s2_valid;
  logic [TAG_W-1:0]   s2_tag;
  kind_t              s2_kind;
  logic               s2_special_sign;
  logic               s2_product_sign;
  logic               s2_addend_sign;
  logic signed [10:0] s2_exponent;
  logic [47:0]        s2_product;
  logic [75:0]        s2_addend;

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
      s2_special_sign <= s1_special_sign;
      s2_product_sign <= s1_product_sign;
      s2_addend_sign <= s1_addend_sign;
      s2_exponent <= s1_exponent;
      s2_product <= {16'd0, s1_low} + {8'd0, s1_middle, 8'd0} + {s1_high, 16'd0};
      s2_addend <= {addend_span[150:76], addend_span[75:0] != 76'd0};
    end
  end

  // stage 3: signed sum
  logic [76:0] product_field;
  logic [76:0] addend_field;
  logic [76:0] sum;
  logic [76:0] difference;
  logic [76:0] reverse_difference;
  logic        subtract;

  assign product_field = {28'd0, s2_product, 1'b0};
  assign addend_field = {1'b0, s2_addend};
  assign sum = product_field + addend_field;
  assign difference = product_field - addend_field;
  assign reverse_difference = addend_field - product_field;
  assign subtract = s2_product_sign ^ s2_addend_sign;

  logic               s3_valid;
  logic [TAG_W-1:0]   s3_tag;
  kind_t              s3_kind;
  logic               s3_special_sign;
  logic               s3_sign;
  logic signed [10:0] s3_exponent;
  logic [75:0]        s3_magnitude;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_valid) begin
      s3_tag <= s2_tag;
      s3_kind <= s2_kind;
      s3_special_sign <= s2_special_sign;
      s3_exponent <= s2_exponent;
      if (!subtract) begin
        s3_sign <= s2_product_sign;
        s3_magnitude <= sum[75:0];
      end else if (!difference[76]) begin
        s3_sign <= s2_product_sign;
        s3_magnitude <= difference[75:0];
      end else begin
        s3_sign <= s2_addend_sign;
        s3_magnitude <= reverse_difference[75:0];
      end
    end
  end

  // stage 4: normalize
  logic [6:0]  leading_zeros;
  logic [75:0] normalized;

  always_comb begin
    leading_zeros = 7'd76;
    for (int i = 0; i < 76; i++) begin
      if (s3_magnitude[i]) begin
        leading_zeros = 7'(75 - i);
      end
    end
  end

  assign normalized = s3_magnitude << leading_zeros;

  logic               s4_valid;
  logic [TAG_W-1:0]   s4_tag;
  kind_t              s4_kind;
  logic               s4_special_sign;
  logic               s4_sign;
  logic               s4_cancelled;
  logic signed [10:0] s4_exponent;
  logic [23:0]        s4_significand;
  logic               s4_guard;
  logic               s4_sticky;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s3_valid) begin
      s4_tag <= s3_tag;
      s4_kind <= s3_kind;
      s4_special_sign <= s3_special_sign;
      s4_sign <= s3_sign;
      s4_cancelled <= (s3_magnitude == 76'd0);
      s4_exponent <= s3_exponent - $signed({4'd0, leading_zeros});
      s4_significand <= normalized[75:52];
      s4_guard <= normalized[51];
      s4_sticky <= (normalized[50:0] != 51'd0);
    end
  end

  // stage 5: round
  logic [31:0] rounded;

  mtb_fp_round u_round (
    .sign        (s4_sign),
    .exponent    (s4_exponent),
    .significand (s4_significand),
    .guard       (s4_guard),
    .sticky      (s4_sticky),
    .result      (rounded)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= s4_valid;
    end
  end

  // an exact cancellation gives +0
  always_ff @(posedge clk) begin
    if (s4_valid) begin
      out_tag <= s4_tag;
      case (s4_kind)
        KIND_NAN: out_r <= QUIET_NAN;
        KIND_INF: out_r <= {s4_special_sign, 8'hff, 23'd0};
        KIND_ZERO: out_r <= {s4_special_sign, 31'd0};
        default: out_r <= s4_cancelled ? 32'd0 : rounded;
      endcase
    end
  end

endmodule
