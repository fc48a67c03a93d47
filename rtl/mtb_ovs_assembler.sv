module mtb_ovs_assembler
  import mtb_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               test_mode,
  input  logic               beat_valid,
  input  logic [1:0]         beat_index,
  input  logic [STAMP_W-1:0] beat_data,
  output logic               word_valid,
  output logic [TRI_W-1:0]   word_data,
  input  logic               word_take,
  output logic               free
);

  logic [STAMP_W-1:0]   partial_low;
  logic [STAMP_W-1:0]   partial_high;
  logic                 low_load;
  logic                 high_load;
  logic                 finish;
  logic                 low_clk;
  logic                 high_clk;
  logic                 word_clk;

  assign low_load = beat_valid && (beat_index == 2'd0);
  assign high_load = beat_valid && (beat_index == 2'd1);
  assign finish = beat_valid && (beat_index == 2'd2);

  // first two beats
  mtb_clock_gate u_low_gate (
    .clk       (clk),
    .enable    (low_load),
    .test_en   (scan_en),
    .gated_clk (low_clk)
  );

  mtb_clock_gate u_high_gate (
    .clk       (clk),
    .enable    (high_load),
    .test_en   (scan_en),
    .gated_clk (high_clk)
  );

  always_ff @(posedge low_clk) begin
    partial_low <= beat_data;
  end

  always_ff @(posedge high_clk) begin
    partial_high <= beat_data;
  end

  // finished word
  mtb_clock_gate u_word_gate (
    .clk       (clk),
    .enable    (finish),
    .test_en   (scan_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_data <= {beat_data[TRI_W-2*STAMP_W-1:0], partial_high, partial_low};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= finish || (word_valid && !word_take);
    end
  end

  assign free = !word_valid;

  // checks
  always_ff @(posedge clk) begin
    if (rst_n && !test_mode) begin
      assert (!(finish && word_valid && !word_take));
      assert (!(word_take && !word_valid));
    end
  end

endmodule
