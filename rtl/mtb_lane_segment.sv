module mtb_lane_segment
  import mtb_pkg::*;
#(
  parameter int TILES = 3,
  parameter int FIRST = 0
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        lane_valid,
  input  logic [2:0]                  lane_tile,
  input  logic [TRI_W-1:0]            lane_data,
  output logic [TILES-1:0]            tin_valid,
  output logic [TILES-1:0][TRI_W-1:0] tin_data,
  input  logic [TILES-1:0]            tin_credit,
  input  logic [TILES-1:0]            cfg_idle,
  output logic [TILES-1:0]            credit_return,
  output logic [TILES-1:0]            tile_idle,
  output logic                        drained
);

  logic [TILES-1:0] select;

  // second lane stage, one copy a tile
  // Each tile has its own register, placed at its pins, so that no register drives pins in several columns.
  for (genvar i = 0; i < TILES; i++) begin : g_tile_stage
    logic             tile_clk;
    logic [TRI_W-1:0] data;

    assign select[i] = lane_valid && (lane_tile == 3'(FIRST + i));

    mtb_clock_gate u_tile_gate (
      .clk       (clk),
      .enable    (select[i]),
      .test_en   (scan_en),
      .gated_clk (tile_clk)
    );

    always_ff @(posedge tile_clk) begin
      data <= lane_data;
    end

    assign tin_data[i] = data;
  end

  // first return stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tin_valid <= '0;
      credit_return <= '0;
      tile_idle <= '0;
      drained <= 1'b0;
    end else begin
      tin_valid <= select;
      credit_return <= tin_credit;
      tile_idle <= cfg_idle;
      drained <= tin_valid == '0;
    end
  end

endmodule
