module mtb_tile
  import mtb_pkg::*;
(
  input  logic                   gclk,
  input  logic                   rclk,
  input  logic                   grst_n,
  input  logic                   rrst_n,

  // triangle in
  input  logic                   tin_valid,
  input  logic [TRI_W-1:0]       tin_data,
  output logic                   tin_credit,

  // output channel
  output logic                   tout_valid,
  output logic                   tout_kind,
  output logic                   tout_last,
  output logic [STAMP_W-1:0]     tout_data,
  input  logic                   tout_credit,

  // configuration
  input  logic                   cfg_apply,
  output logic                   cfg_idle,

  // ring
  input  logic                   ring_in_valid,
  input  logic [7:0]             ring_in_data,
  output logic                   ring_out_valid,
  output logic [7:0]             ring_out_data,

  // test
  input  logic                   scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                   test_mode,
  input  logic [TILE_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TILE_CHAINS-1:0] scan_out
);

  localparam int INDEX_W = (TILE_DEPTH > 1) ? $clog2(TILE_DEPTH) : 1;

  // chains are stitched in the layout
  assign scan_out = '0;

  // configuration shadow
  logic [31:0] scale_x;
  logic [31:0] scale_y;
  logic [31:0] offset_x;
  logic [31:0] offset_y;
  logic [15:0] scissor_x0;
  logic [15:0] scissor_x1;
  logic [15:0] scissor_y0;
  logic [15:0] scissor_y1;
  logic [7:0]  sample_x_low;
  logic [7:0]  sample_x_high;
  logic [7:0]  sample_y_low;
  logic [7:0]  sample_y_high;
  logic        drop_pulse;
  logic        cull_pulse;
  logic        oversize_pulse;

  mtb_ring_node u_ring_node (
    .rclk           (rclk),
    .rrst_n         (rrst_n),
    .gclk           (gclk),
    .grst_n         (grst_n),
    .scan_en        (scan_en),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .cfg_apply      (cfg_apply),
    .drop_pulse     (drop_pulse),
    .cull_pulse     (cull_pulse),
    .oversize_pulse (oversize_pulse),
    .scale_x        (scale_x),
    .scale_y        (scale_y),
    .offset_x       (offset_x),
    .offset_y       (offset_y),
    .scissor_x0     (scissor_x0),
    .scissor_x1     (scissor_x1),
    .scissor_y0     (scissor_y0),
    .scissor_y1     (scissor_y1),
    .sample_x_low   (sample_x_low),
    .sample_x_high  (sample_x_high),
    .sample_y_low   (sample_y_low),
    .sample_y_high  (sample_y_high)
  );

  // input buffer
  logic [TILE_DEPTH-1:0]                 pending;
  logic [TILE_DEPTH-1:0]                 start;
  logic [TILE_DEPTH-1:0][TRI_W-1:0]      triangle;
  logic [TILE_DEPTH-1:0][3:0][57:0]      slots;
  logic [TILE_DEPTH-1:0][53:0]           low;
  logic [TILE_DEPTH-1:0][3:0]            mask_set;
  logic [TILE_DEPTH-1:0]                 stamp_set;
  logic [TILE_DEPTH-1:0]                 oversize_set;
  logic [TILE_DEPTH-1:0]                 free_set;
  logic [TILE_DEPTH-1:0]                 free;
  logic                                  result_valid;
  logic [INDEX_W-1:0]                    result_index;
  logic                                  result_cull;
  logic                                  result_oversize;
  logic [3:0]                            result_mask;
  logic [3:0][57:0]                      result_slots;
  logic [53:0]                           result_low;

  mtb_input_buffer #(
    .INDEX_W (INDEX_W)
  ) u_input_buffer (
    .clk             (gclk),
    .rst_n           (grst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .tin_valid       (tin_valid),
    .tin_data        (tin_data),
    .tin_credit      (tin_credit),
    .pending         (pending),
    .start           (start),
    .result_valid    (result_valid),
    .result_index    (result_index),
    .result_cull     (result_cull),
    .result_oversize (result_oversize),
    .result_mask     (result_mask),
    .result_slots    (result_slots),
    .result_low      (result_low),
    .drop_pulse      (drop_pulse),
    .cull_pulse      (cull_pulse),
    .oversize_pulse  (oversize_pulse),
    .triangle        (triangle),
    .slots           (slots),
    .low             (low),
    .mask_set        (mask_set),
    .stamp_set       (stamp_set),
    .oversize_set    (oversize_set),
    .free_set        (free_set),
    .free            (free),
    .idle            (cfg_idle)
  );

  // sequencer and arithmetic
  logic                recip_valid;
  logic [INDEX_W+1:0]  recip_tag;
  logic [31:0]         recip_w;
  logic                recip_out_valid;
  logic [INDEX_W+1:0]  recip_out_tag;
  logic [31:0]         recip_out_r;
  logic                fmul_valid;
  logic [INDEX_W+2:0]  fmul_tag;
  logic [31:0]         fmul_a;
  logic [31:0]         fmul_b;
  logic                fmul_out_valid;
  logic [INDEX_W+2:0]  fmul_out_tag;
  logic [31:0]         fmul_out_p;
  logic                fma_valid;
  logic [INDEX_W+2:0]  fma_tag;
  logic [31:0]         fma_a;
  logic [31:0]         fma_b;
  logic [31:0]         fma_c;
  logic                fma_out_valid;
  logic [INDEX_W+2:0]  fma_out_tag;
  logic [31:0]         fma_out_r;
  logic                snap_out_valid;
  logic [INDEX_W+2:0]  snap_out_tag;
  logic [23:0]         snap_out_value;
  logic                snap_out_bad;

  mtb_sequencer #(
    .INDEX_W (INDEX_W)
  ) u_sequencer (
    .clk             (gclk),
    .rst_n           (grst_n),
    .test_mode       (test_mode),
    .pending         (pending),
    .start           (start),
    .triangle        (triangle),
    .scale_x         (scale_x),
    .scale_y         (scale_y),
    .offset_x        (offset_x),
    .offset_y        (offset_y),
    .recip_valid     (recip_valid),
    .recip_tag       (recip_tag),
    .recip_w         (recip_w),
    .recip_out_valid (recip_out_valid),
    .recip_out_tag   (recip_out_tag),
    .recip_out_r     (recip_out_r),
    .fmul_valid      (fmul_valid),
    .fmul_tag        (fmul_tag),
    .fmul_a          (fmul_a),
    .fmul_b          (fmul_b),
    .fmul_out_valid  (fmul_out_valid),
    .fmul_out_tag    (fmul_out_tag),
    .fmul_out_p      (fmul_out_p),
    .fma_valid       (fma_valid),
    .fma_tag         (fma_tag),
    .fma_a           (fma_a),
    .fma_b           (fma_b),
    .fma_c           (fma_c)
  );

  mtb_recip #(
    .TAG_W (INDEX_W + 2)
  ) u_recip (
    .clk       (gclk),
    .rst_n     (grst_n),
    .in_valid  (recip_valid),
    .in_tag    (recip_tag),
    .in_w      (recip_w),
    .out_valid (recip_out_valid),
    .out_tag   (recip_out_tag),
    .out_r     (recip_out_r)
  );

  mtb_fmul #(
    .TAG_W (INDEX_W + 3)
  ) u_fmul (
    .clk       (gclk),
    .rst_n     (grst_n),
    .in_valid  (fmul_valid),
    .in_tag    (fmul_tag),
    .in_a      (fmul_a),
    .in_b      (fmul_b),
    .out_valid (fmul_out_valid),
    .out_tag   (fmul_out_tag),
    .out_p     (fmul_out_p)
  );

  mtb_fma #(
    .TAG_W (INDEX_W + 3)
  ) u_fma (
    .clk       (gclk),
    .rst_n     (grst_n),
    .in_valid  (fma_valid),
    .in_tag    (fma_tag),
    .in_a      (fma_a),
    .in_b      (fma_b),
    .in_c      (fma_c),
    .out_valid (fma_out_valid),
    .out_tag   (fma_out_tag),
    .out_r     (fma_out_r)
  );

  mtb_snap #(
    .TAG_W (INDEX_W + 3)
  ) u_snap (
    .clk       (gclk),
    .rst_n     (grst_n),
    .in_valid  (fma_out_valid),
    .in_tag    (fma_out_tag),
    .in_x      (fma_out_r),
    .out_valid (snap_out_valid),
    .out_tag   (snap_out_tag),
    .out_value (snap_out_value),
    .out_bad   (snap_out_bad)
  );

  // bounds
  mtb_bounds #(
    .INDEX_W (INDEX_W)
  ) u_bounds (
    .clk             (gclk),
    .rst_n           (grst_n),
    .in_valid        (snap_out_valid),
    .in_tag          (snap_out_tag),
    .in_value        (snap_out_value),
    .in_bad          (snap_out_bad),
    .scissor_x0      (scissor_x0),
    .scissor_x1      (scissor_x1),
    .scissor_y0      (scissor_y0),
    .scissor_y1      (scissor_y1),
    .sample_x_low    (sample_x_low),
    .sample_x_high   (sample_x_high),
    .sample_y_low    (sample_y_low),
    .sample_y_high   (sample_y_high),
    .result_valid    (result_valid),
    .result_index    (result_index),
    .result_cull     (result_cull),
    .result_oversize (result_oversize),
    .result_mask     (result_mask),
    .result_slots    (result_slots),
    .result_low      (result_low)
  );

  // walker and output registers
  mtb_walker u_walker (
    .clk            (gclk),
    .rst_n          (grst_n),
    .test_mode      (test_mode),
    .triangle       (triangle),
    .slots          (slots),
    .low            (low),
    .mask_set       (mask_set),
    .stamp_set      (stamp_set),
    .oversize_set   (oversize_set),
    .free_set       (free_set),
    .free           (free),
    .tout_valid     (tout_valid),
    .tout_kind      (tout_kind),
    .tout_last      (tout_last),
    .tout_data      (tout_data),
    .tout_credit    (tout_credit)
  );

endmodule
