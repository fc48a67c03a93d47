module mtb
  import mtb_pkg::*;
#(
  parameter int NUM_TILES = 10
) (
  input  logic                                       tri0_valid,
  input  logic [TRI_W-1:0]                           tri0_data,
  output logic                                       tri0_ready,
  input  logic                                       tri1_valid,
  input  logic [TRI_W-1:0]                           tri1_data,
  output logic                                       tri1_ready,
  output logic                                       ovs_valid,
  output logic [TRI_W-1:0]                           ovs_data,
  input  logic                                       ovs_credit,
  output logic                                       stamp0_valid,
  output logic [STAMP_W-1:0]                         stamp0_data,
  input  logic                                       stamp0_credit,
  output logic                                       stamp1_valid,
  output logic [STAMP_W-1:0]                         stamp1_data,
  input  logic                                       stamp1_credit,
  output logic                                       stamp2_valid,
  output logic [STAMP_W-1:0]                         stamp2_data,
  input  logic                                       stamp2_credit,
  output logic                                       stamp3_valid,
  output logic [STAMP_W-1:0]                         stamp3_data,
  input  logic                                       stamp3_credit,
  input  logic                                       tex_in_valid,
  input  logic [16:0]                                tex_in_tag,
  input  logic [511:0]                               tex_in_data,
  output logic                                       tex_out_valid,
  output logic [16:0]                                tex_out_tag,
  output logic [511:0]                               tex_out_data,
  input  logic                                       ring_in_valid,
  input  logic [7:0]                                 ring_in_data,
  output logic                                       ring_ready,
  output logic                                       ring_out_valid,
  output logic [7:0]                                 ring_out_data,
  input  logic                                       gclk,
  input  logic                                       rclk,
  input  logic                                       grst_n,
  input  logic                                       rrst_n,
  input  logic                                       scan_en,
  input  logic                                       test_mode,
  input  logic [NUM_TILES*TILE_CHAINS+TOP_CHAINS-1:0] scan_in,
  output logic [NUM_TILES*TILE_CHAINS+TOP_CHAINS-1:0] scan_out
);

  // each row of five tiles splits into a group of three and a group of two, one stamp port each
  localparam int ROW = NUM_TILES / 2;
  localparam int GROUPS = 4;

  function automatic int group_first(int group);
    return (group / 2) * ROW + (group % 2) * ((ROW + 1) / 2);
  endfunction

  function automatic int group_tiles(int group);
    return (group % 2 == 0) ? (ROW + 1) / 2 : ROW / 2;
  endfunction

  // the grouping is built and verified at ten tiles only
  if (NUM_TILES != 10) begin : g_tile_count
    $error("mtb is built for NUM_TILES = 10 only");
  end

  logic [NUM_TILES-1:0]           tile_grst_n;
  logic [NUM_TILES-1:0]           tile_rrst_n;
  logic                           top_grst_n;
  logic                           top_rrst_n;
  logic                           early_grst_n;
  logic                           early_rrst_n;
  logic                           top_por_g_n;
  logic                           top_por_r_n;

  logic                           accept_enable;
  logic [1:0]                     queue_head_valid;
  logic [1:0][TRI_W-1:0]          queue_head_data;
  logic [1:0]                     queue_head_pop;
  logic [1:0]                     queue_drained;
  logic [1:0]                     lane_valid;
  logic [1:0][2:0]                lane_tile;
  logic [1:0][TRI_W-1:0]          lane_data;
  logic [NUM_TILES-1:0]           credit_return;
  logic [NUM_TILES-1:0]           tile_idle;
  logic                           distributor_drained;
  logic [GROUPS-1:0]              segment_drained;

  logic [NUM_TILES-1:0]           tin_valid;
  logic [NUM_TILES-1:0][TRI_W-1:0] tin_data;
  logic [NUM_TILES-1:0]           tin_credit;
  logic [NUM_TILES-1:0]           tout_valid;
  logic [NUM_TILES-1:0]           tout_kind;
  logic [NUM_TILES-1:0]           tout_last;
  logic [NUM_TILES-1:0][STAMP_W-1:0] tout_data;
  logic [NUM_TILES-1:0]           tout_credit;
  logic [NUM_TILES-1:0]           cfg_apply;
  logic [NUM_TILES-1:0]           cfg_idle;

  logic [GROUPS-1:0]              stamp_write;
  logic [GROUPS-1:0]              stamp_space;
  logic [GROUPS-1:0]              beat_valid;
  logic [GROUPS-1:0][1:0]         beat_index;
  logic [GROUPS-1:0][STAMP_W-1:0] item_data;
  logic [GROUPS-1:0]              ovs_free;
  logic [GROUPS-1:0]              word_valid;
  logic [GROUPS-1:0][TRI_W-1:0]   word_data;
  logic [GROUPS-1:0]              word_take;
  logic [GROUPS-1:0]              port_valid;
  logic [GROUPS-1:0][STAMP_W-1:0] port_data;
  logic [GROUPS-1:0]              port_credit;

  logic [NUM_TILES:0]             ring_valid;
  logic [NUM_TILES:0][7:0]        ring_data;
  logic                           apply_request;
  logic                           apply_ack;
  logic                           apply_busy;

  logic                           tex_mid_valid;
  logic [16:0]                    tex_mid_tag;
  logic [511:0]                   tex_mid_data;

  // resets
  mtb_reset_tree #(
    .NUM_TILES (NUM_TILES)
  ) u_reset_tree (
    .gclk         (gclk),
    .rclk         (rclk),
    .grst_n       (grst_n),
    .rrst_n       (rrst_n),
    .test_mode    (test_mode),
    .tile_grst_n  (tile_grst_n),
    .tile_rrst_n  (tile_rrst_n),
    .top_grst_n   (top_grst_n),
    .top_rrst_n   (top_rrst_n),
    .early_grst_n (early_grst_n),
    .early_rrst_n (early_rrst_n),
    .top_por_g_n  (top_por_g_n),
    .top_por_r_n  (top_por_r_n)
  );

  // texture bus
  mtb_tex_bus u_tex_stage1 (
    .clk       (gclk),
    .in_valid  (tex_in_valid),
    .in_tag    (tex_in_tag),
    .in_data   (tex_in_data),
    .out_valid (tex_mid_valid),
    .out_tag   (tex_mid_tag),
    .out_data  (tex_mid_data)
  );

  mtb_tex_bus u_tex_stage2 (
    .clk       (gclk),
    .in_valid  (tex_mid_valid),
    .in_tag    (tex_mid_tag),
    .in_data   (tex_mid_data),
    .out_valid (tex_out_valid),
    .out_tag   (tex_out_tag),
    .out_data  (tex_out_data)
  );

  // triangle queues
  mtb_tri_queue u_tri_queue0 (
    .clk           (gclk),
    .rst_n         (top_grst_n),
    .early_rst_n   (early_grst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .accept_enable (accept_enable),
    .in_valid      (tri0_valid),
    .in_data       (tri0_data),
    .in_ready      (tri0_ready),
    .head_valid    (queue_head_valid[0]),
    .head_data     (queue_head_data[0]),
    .head_pop      (queue_head_pop[0]),
    .drained       (queue_drained[0])
  );

  mtb_tri_queue u_tri_queue1 (
    .clk           (gclk),
    .rst_n         (top_grst_n),
    .early_rst_n   (early_grst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .accept_enable (accept_enable),
    .in_valid      (tri1_valid),
    .in_data       (tri1_data),
    .in_ready      (tri1_ready),
    .head_valid    (queue_head_valid[1]),
    .head_data     (queue_head_data[1]),
    .head_pop      (queue_head_pop[1]),
    .drained       (queue_drained[1])
  );

  // distributor and lanes
  mtb_distributor #(
    .NUM_TILES (NUM_TILES)
  ) u_distributor (
    .clk           (gclk),
    .rst_n         (top_grst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .head_valid    (queue_head_valid),
    .head_data     (queue_head_data),
    .head_pop      (queue_head_pop),
    .lane_valid    (lane_valid),
    .lane_tile     (lane_tile),
    .lane_data     (lane_data),
    .credit_return (credit_return),
    .tile_idle     (tile_idle),
    .drained       (distributor_drained)
  );

  // lane segments, one a group
  for (genvar s = 0; s < GROUPS; s++) begin : g_segment
    localparam int FIRST_TILE = group_first(s);
    localparam int TILES = group_tiles(s);

    mtb_lane_segment #(
      .TILES (TILES),
      .FIRST (FIRST_TILE % ROW)
    ) u_segment (
      .clk           (gclk),
      .rst_n         (top_grst_n),
      .scan_en       (scan_en),
      .lane_valid    (lane_valid[s / 2]),
      .lane_tile     (lane_tile[s / 2]),
      .lane_data     (lane_data[s / 2]),
      .tin_valid     (tin_valid[FIRST_TILE +: TILES]),
      .tin_data      (tin_data[FIRST_TILE +: TILES]),
      .tin_credit    (tin_credit[FIRST_TILE +: TILES]),
      .cfg_idle      (cfg_idle[FIRST_TILE +: TILES]),
      .credit_return (credit_return[FIRST_TILE +: TILES]),
      .tile_idle     (tile_idle[FIRST_TILE +: TILES]),
      .drained       (segment_drained[s])
    );
  end

  // collectors, stamp queues and oversize assemblers
  assign port_credit = {stamp3_credit, stamp2_credit, stamp1_credit, stamp0_credit};

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    localparam int FIRST_TILE = group_first(g);
    localparam int TILES = group_tiles(g);

    mtb_collector #(
      .TILES (TILES)
    ) u_collector (
      .clk         (gclk),
      .rst_n       (top_grst_n),
      .scan_en     (scan_en),
      .test_mode   (test_mode),
      .tout_valid  (tout_valid[FIRST_TILE +: TILES]),
      .tout_kind   (tout_kind[FIRST_TILE +: TILES]),
      .tout_last   (tout_last[FIRST_TILE +: TILES]),
      .tout_data   (tout_data[FIRST_TILE +: TILES]),
      .tout_credit (tout_credit[FIRST_TILE +: TILES]),
      .stamp_space (stamp_space[g]),
      .ovs_free    (ovs_free[g]),
      .stamp_valid (stamp_write[g]),
      .beat_valid  (beat_valid[g]),
      .beat_index  (beat_index[g]),
      .item_data   (item_data[g])
    );

    mtb_stamp_queue u_stamp_queue (
      .clk          (gclk),
      .rst_n        (top_grst_n),
      .scan_en      (scan_en),
      .test_mode    (test_mode),
      .wr_valid     (stamp_write[g]),
      .wr_data      (item_data[g]),
      .space        (stamp_space[g]),
      .stamp_valid  (port_valid[g]),
      .stamp_data   (port_data[g]),
      .stamp_credit (port_credit[g])
    );

    mtb_ovs_assembler u_ovs_assembler (
      .clk        (gclk),
      .rst_n      (top_grst_n),
      .scan_en    (scan_en),
      .test_mode  (test_mode),
      .beat_valid (beat_valid[g]),
      .beat_index (beat_index[g]),
      .beat_data  (item_data[g]),
      .word_valid (word_valid[g]),
      .word_data  (word_data[g]),
      .word_take  (word_take[g]),
      .free       (ovs_free[g])
    );
  end

  assign stamp0_valid = port_valid[0];
  assign stamp0_data = port_data[0];
  assign stamp1_valid = port_valid[1];
  assign stamp1_data = port_data[1];
  assign stamp2_valid = port_valid[2];
  assign stamp2_data = port_data[2];
  assign stamp3_valid = port_valid[3];
  assign stamp3_data = port_data[3];

  mtb_ovs_port u_ovs_port (
    .clk        (gclk),
    .rst_n      (top_grst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .word_valid (word_valid),
    .word_data  (word_data),
    .word_take  (word_take),
    .ovs_valid  (ovs_valid),
    .ovs_data   (ovs_data),
    .ovs_credit (ovs_credit)
  );

  // configuration
  mtb_ring_top u_ring_top (
    .clk            (rclk),
    .rst_n          (top_rrst_n),
    .test_mode      (test_mode),
    .early_rst_n    (early_rrst_n),
    .por_n          (top_por_r_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_ready     (ring_ready),
    .head_valid     (ring_valid[0]),
    .head_data      (ring_data[0]),
    .tail_valid     (ring_valid[NUM_TILES]),
    .tail_data      (ring_data[NUM_TILES]),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .apply_request  (apply_request),
    .apply_ack      (apply_ack),
    .apply_busy     (apply_busy)
  );

  mtb_apply_ctrl #(
    .NUM_TILES (NUM_TILES)
  ) u_apply_ctrl (
    .clk                 (gclk),
    .rst_n               (top_grst_n),
    .por_n               (top_por_g_n),
    .apply_request       (apply_request),
    .apply_ack           (apply_ack),
    .apply_busy          (apply_busy),
    .queue_drained       (queue_drained),
    .distributor_drained (distributor_drained),
    .segment_drained     (segment_drained),
    .accept_enable       (accept_enable),
    .cfg_apply           (cfg_apply)
  );

  // tiles
  for (genvar t = 0; t < NUM_TILES; t++) begin : g_tile
    mtb_tile u_tile (
      .gclk           (gclk),
      .rclk           (rclk),
      .grst_n         (tile_grst_n[t]),
      .rrst_n         (tile_rrst_n[t]),
      .tin_valid      (tin_valid[t]),
      .tin_data       (tin_data[t]),
      .tin_credit     (tin_credit[t]),
      .tout_valid     (tout_valid[t]),
      .tout_kind      (tout_kind[t]),
      .tout_last      (tout_last[t]),
      .tout_data      (tout_data[t]),
      .tout_credit    (tout_credit[t]),
      .cfg_apply      (cfg_apply[t]),
      .cfg_idle       (cfg_idle[t]),
      .ring_in_valid  (ring_valid[t]),
      .ring_in_data   (ring_data[t]),
      .ring_out_valid (ring_valid[t + 1]),
      .ring_out_data  (ring_data[t + 1]),
      .scan_en        (scan_en),
      .test_mode      (test_mode),
      .scan_in        (scan_in[t*TILE_CHAINS +: TILE_CHAINS]),
      .scan_out       (scan_out[t*TILE_CHAINS +: TILE_CHAINS])
    );
  end

  // the top's chains are stitched in layout
  assign scan_out[NUM_TILES*TILE_CHAINS +: TOP_CHAINS] = '0;

  // checks
  // no triangle may be on a lane, entering a tile or held in one when the tiles load a new configuration
  always_ff @(posedge gclk) begin
    if (top_grst_n && !test_mode && cfg_apply[0]) begin
      assert (queue_head_pop == '0);
      assert (lane_valid == '0);
      assert (tin_valid == '0);
      assert (&cfg_idle);
    end
  end

endmodule
