module mtb_reset_tree #(
  parameter int NUM_TILES = 10
) (
  input  logic                 gclk,
  input  logic                 rclk,
  input  logic                 grst_n,
  input  logic                 rrst_n,
  input  logic                 test_mode,
  output logic [NUM_TILES-1:0] tile_grst_n,
  output logic [NUM_TILES-1:0] tile_rrst_n,
  output logic                 top_grst_n,
  output logic                 top_rrst_n,
  output logic                 early_grst_n,
  output logic                 early_rrst_n,
  output logic                 top_por_g_n,
  output logic                 top_por_r_n
);

  logic power_on_n;
  logic grst_sync_n;
  logic rrst_sync_n;
  logic por_g_sync_n;
  logic por_r_sync_n;
  logic grst_stage_n;
  logic rrst_stage_n;
  logic por_g_stage_n;
  logic por_r_stage_n;

  // the ready ports fall one cycle ahead of the logic behind them, so that no transfer is taken in
  // the first cycle of a reset.
  assign early_grst_n = grst_stage_n;
  assign early_rrst_n = rrst_stage_n;

  // power-on is both resets low together
  assign power_on_n = grst_n | rrst_n;

  // synchronizers
  mtb_reset_sync u_grst_sync (
    .clk       (gclk),
    .rst_in_n  (grst_n),
    .test_mode (test_mode),
    .rst_out_n (grst_sync_n)
  );

  mtb_reset_sync u_rrst_sync (
    .clk       (rclk),
    .rst_in_n  (rrst_n),
    .test_mode (test_mode),
    .rst_out_n (rrst_sync_n)
  );

  mtb_reset_sync u_por_g_sync (
    .clk       (gclk),
    .rst_in_n  (power_on_n),
    .test_mode (test_mode),
    .rst_out_n (por_g_sync_n)
  );

  mtb_reset_sync u_por_r_sync (
    .clk       (rclk),
    .rst_in_n  (power_on_n),
    .test_mode (test_mode),
    .rst_out_n (por_r_sync_n)
  );

  // two register stages follow every synchronizer, a shared one and one for each tile and for the
  // top, so every register of a domain leaves reset in the same cycle. The stages are cleared by the
  // port reset as well, so that the whole block is in reset from the moment a reset port falls.
  always_ff @(posedge gclk or negedge grst_n) begin
    if (!grst_n) begin
      grst_stage_n <= 1'b0;
      tile_grst_n <= '0;
      top_grst_n <= 1'b0;
    end else begin
      grst_stage_n <= grst_sync_n;
      tile_grst_n <= {NUM_TILES{grst_stage_n}};
      top_grst_n <= grst_stage_n;
    end
  end

  always_ff @(posedge gclk or negedge power_on_n) begin
    if (!power_on_n) begin
      por_g_stage_n <= 1'b0;
      top_por_g_n <= 1'b0;
    end else begin
      por_g_stage_n <= por_g_sync_n;
      top_por_g_n <= por_g_stage_n;
    end
  end

  always_ff @(posedge rclk or negedge rrst_n) begin
    if (!rrst_n) begin
      rrst_stage_n <= 1'b0;
      tile_rrst_n <= '0;
      top_rrst_n <= 1'b0;
    end else begin
      rrst_stage_n <= rrst_sync_n;
      tile_rrst_n <= {NUM_TILES{rrst_stage_n}};
      top_rrst_n <= rrst_stage_n;
    end
  end

  always_ff @(posedge rclk or negedge power_on_n) begin
    if (!power_on_n) begin
      por_r_stage_n <= 1'b0;
      top_por_r_n <= 1'b0;
    end else begin
      por_r_stage_n <= por_r_sync_n;
      top_por_r_n <= por_r_stage_n;
    end
  end

endmodule
