module mtb_tile_reset_held
  import mtb_pkg::*;
(
  input  logic                   gclk,
  input  logic                   rclk,
  input  logic                   grst_n,
  input  logic                   rrst_n,
  input  logic                   tin_valid,
  input  logic [TRI_W-1:0]       tin_data,
  output logic                   tin_credit,
  output logic                   tout_valid,
  output logic                   tout_kind,
  output logic                   tout_last,
  output logic [STAMP_W-1:0]     tout_data,
  input  logic                   tout_credit,
  input  logic                   cfg_apply,
  output logic                   cfg_idle,
  input  logic                   ring_in_valid,
  input  logic [7:0]             ring_in_data,
  output logic                   ring_out_valid,
  output logic [7:0]             ring_out_data,
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [TILE_CHAINS-1:0] scan_in,
  output logic [TILE_CHAINS-1:0] scan_out
);

  // The top's reset synchronizer holds a gclk reset low for at least two edges, so a low grst_n is stretched by
  // one edge here and the proof never sees a one-edge reset.
  logic grst_last_n;

  always_ff @(posedge gclk) begin
    grst_last_n <= grst_n;
  end

  mtb_tile u_tile (
    .gclk           (gclk),
    .rclk           (rclk),
    .grst_n         (grst_n && grst_last_n),
    .rrst_n         (rrst_n),
    .tin_valid      (tin_valid),
    .tin_data       (tin_data),
    .tin_credit     (tin_credit),
    .tout_valid     (tout_valid),
    .tout_kind      (tout_kind),
    .tout_last      (tout_last),
    .tout_data      (tout_data),
    .tout_credit    (tout_credit),
    .cfg_apply      (cfg_apply),
    .cfg_idle       (cfg_idle),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

endmodule
