module mtb_recip #(
  parameter int TAG_W = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic [TAG_W-1:0] in_tag,
  input  logic [31:0]      in_w,
  output logic             out_valid,
  output logic [TAG_W-1:0] out_tag,
  output logic [31:0]      out_r
);

  localparam int LATENCY = 9;
  localparam int STAGES = 3;
  localparam logic [31:0] QUIET_NAN = 32'h7fc00000;

  typedef enum logic [1:0] {
    KIND_FINITE,
    KIND_ZERO,
    KIND_INF,
    KIND_NAN
  } kind_t;

  // operand fields
  logic [7:0]         exponent;
  logic               power_of_two;
  logic [23:0]        divisor;
  kind_t              in_kind;
  logic signed [10:0] in_exponent;

  assign exponent = in_w[30:23];
  assign power_of_two = (in_w[22:0] == 23'd0);
  assign divisor = {1'b1, in_w[22:0]};

  always_comb begin
    if (exponent == 8'hff) begin
      in_kind = power_of_two ? KIND_ZERO : KIND_NAN;
    end else if (exponent == 8'd0) begin
      in_kind = KIND_INF;
    end else begin
      in_kind = KIND_FINITE;
    end
  end

  // The quotient 2^48 / divisor lies between 2^24 and 2^25 and takes the biased exponent 253 - e.
  // A power of two has the exact reciprocal 2^(127 - e), which the recurrence does not produce.
  assign in_exponent = (power_of_two ? 11'sd254 : 11'sd253) - $signed({3'd0, exponent});

  // stage 0: divisor multiples and first remainder
  logic               s0_valid;
  logic [TAG_W-1:0]   s0_tag;
  kind_t              s0_kind;
  logic               s0_sign;
  logic               s0_power_of_two;
  logic signed [10:0] s0_exponent;
  logic [23:0]        s0_divisor;
  logic [25:0]        s0_triple;
  logic [23:0]        s0_remainder;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
    end else begin
      s0_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      s0_tag <= in_tag;
      s0_kind <= in_kind;
      s0_sign <= in_w[31];
      s0_power_of_two <= power_of_two;
      s0_exponent <= in_exponent;
      s0_divisor <= divisor;
      s0_triple <= {2'd0, divisor} + {1'b0, divisor, 1'b0};
      s0_remainder <= 24'h800000 - {1'b0, in_w[22:0]};
    end
  end

  // Each recurrence stage holds one operand for two cycles and runs two radix-4 steps in each.
  // The first pass writes back into the stage, the second into the next stage.
  logic               stage_valid [STAGES+1];
  logic               stage_second [STAGES+1];
  logic [TAG_W-1:0]   stage_tag [STAGES+1];
  kind_t              stage_kind [STAGES+1];
  logic               stage_sign [STAGES+1];
  logic               stage_power_of_two [STAGES+1];
  logic signed [10:0] stage_exponent [STAGES+1];
  logic [23:0]        stage_divisor [STAGES+1];
  logic [25:0]        stage_triple [STAGES+1];
  logic [23:0]        stage_remainder [1:STAGES];
  logic [23:0]        stage_quotient [1:STAGES];
  logic [23:0]        step_remainder [STAGES+1];
  logic [23:0]        step_quotient [STAGES+1];
  logic               stage_done [STAGES+1];

  assign stage_valid[0] = s0_valid;
  assign stage_second[0] = 1'b1;
  assign stage_tag[0] = s0_tag;
  assign stage_kind[0] = s0_kind;
  assign stage_sign[0] = s0_sign;
  assign stage_power_of_two[0] = s0_power_of_two;
  assign stage_exponent[0] = s0_exponent;
  assign stage_divisor[0] = s0_divisor;
  assign stage_triple[0] = s0_triple;
  assign step_remainder[0] = s0_remainder;
  assign step_quotient[0] = 24'd0;

  for (genvar s = 0; s <= STAGES; s++) begin : g_done
    assign stage_done[s] = stage_valid[s] && stage_second[s];
  end

  for (genvar s = 1; s <= STAGES; s++) begin : g_stage
    logic load;
    logic first_pass;
    logic [23:0] next_remainder;
    logic [23:0] next_quotient;

    assign first_pass = stage_valid[s] && !stage_second[s];
    assign load = stage_done[s-1] || first_pass;
    assign next_remainder = stage_done[s-1] ? step_remainder[s-1] : step_remainder[s];
    assign next_quotient = stage_done[s-1] ? step_quotient[s-1] : step_quotient[s];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage_valid[s] <= 1'b0;
      end else begin
        stage_valid[s] <= load;
      end
    end

    always_ff @(posedge clk) begin
      if (load) begin
        stage_second[s] <= !stage_done[s-1];
        stage_remainder[s] <= next_remainder;
        stage_quotient[s] <= next_quotient;
      end
    end

    always_ff @(posedge clk) begin
      if (stage_done[s-1]) begin
        stage_tag[s] <= stage_tag[s-1];
        stage_kind[s] <= stage_kind[s-1];
        stage_sign[s] <= stage_sign[s-1];
        stage_power_of_two[s] <= stage_power_of_two[s-1];
        stage_exponent[s] <= stage_exponent[s-1];
        stage_divisor[s] <= stage_divisor[s-1];
        stage_triple[s] <= stage_triple[s-1];
      end
    end

    mtb_recip_step u_step (
      .remainder      (stage_remainder[s]),
      .quotient       (stage_quotient[s]),
      .divisor        (stage_divisor[s]),
      .triple         (stage_triple[s]),
      .next_remainder (step_remainder[s]),
      .next_quotient  (step_quotient[s])
    );
  end

  // last remainder and quotient
  logic               last_valid;
  logic [TAG_W-1:0]   last_tag;
  kind_t              last_kind;
  logic               last_sign;
  logic               last_power_of_two;
  logic signed [10:0] last_exponent;
  logic [23:0]        last_remainder;
  logic [23:0]        last_quotient;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_valid <= 1'b0;
    end else begin
      last_valid <= stage_done[STAGES];
    end
  end

  always_ff @(posedge clk) begin
    if (stage_done[STAGES]) begin
      last_tag <= stage_tag[STAGES];
      last_kind <= stage_kind[STAGES];
      last_sign <= stage_sign[STAGES];
      last_power_of_two <= stage_power_of_two[STAGES];
      last_exponent <= stage_exponent[STAGES];
      last_remainder <= step_remainder[STAGES];
      last_quotient <= step_quotient[STAGES];
    end
  end

  // round: quotient bits 23:1 are the fraction, bit 0 the guard, the remainder the sticky
  logic [31:0] rounded;

  mtb_fp_round u_round (
    .sign        (last_sign),
    .exponent    (last_exponent),
    .significand ({1'b1, last_quotient[23:1]}),
    .guard       (last_quotient[0]),
    .sticky      (last_remainder != 24'd0),
    .result      (rounded)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= last_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (last_valid) begin
      out_tag <= last_tag;
      case (last_kind)
        KIND_NAN: out_r <= QUIET_NAN;
        KIND_INF: out_r <= {last_sign, 8'hff, 23'd0};
        KIND_ZERO: out_r <= {last_sign, 31'd0};
        default: out_r <= last_power_of_two ? {last_sign, last_exponent[7:0], 23'd0} : rounded;
      endcase
    end
  end

endmodule
