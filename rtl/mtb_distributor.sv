module mtb_distributor
  import mtb_pkg::*;
#(
  parameter int NUM_TILES = 10
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      test_mode,
  input  logic [1:0]                head_valid,
  input  logic [1:0][TRI_W-1:0]     head_data,
  output logic [1:0]                head_pop,
  output logic [1:0]                lane_valid,
  output logic [1:0][2:0]           lane_tile,
  output wire  [1:0][TRI_W-1:0]     lane_data,
  input  logic [NUM_TILES-1:0]      credit_return,
  input  logic [NUM_TILES-1:0]      tile_idle,
  output logic                      drained
);

  localparam int ROW = NUM_TILES / 2;
  localparam int CREDIT_W = $clog2(TILE_DEPTH + 1);

  logic [NUM_TILES-1:0][CREDIT_W-1:0] credits;
  logic [NUM_TILES-1:0]               has_credit;
  logic [NUM_TILES-1:0]               credits_home;
  logic [NUM_TILES-1:0]               send_tile;
  logic [1:0][2:0]                    last_tile;
  logic [1:0][2:0]                    pick;
  logic [1:0]                         lane_can;
  logic [1:0]                         send;
  logic [1:0]                         queue_of;
  logic                               queue_prefer;
  logic                               lane_prefer;
  logic                               first_queue;
  logic [15:0]                        pairing_lfsr;

  // tile credits
  for (genvar t = 0; t < NUM_TILES; t++) begin : g_credit
    assign has_credit[t] = credits[t] != '0;
    assign credits_home[t] = credits[t] == CREDIT_W'(TILE_DEPTH);
    assign send_tile[t] = send[t / ROW] && (pick[t / ROW] == 3'(t % ROW));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credits[t] <= CREDIT_W'(TILE_DEPTH);
      end else begin
        credits[t] <= credits[t] - CREDIT_W'(send_tile[t]) + CREDIT_W'(credit_return[t]);
      end
    end
  end

  // next tile of each row holding a credit
  always_comb begin
    for (int r = 0; r < 2; r++) begin
      pick[r] = last_tile[r];
      lane_can[r] = 1'b0;
      for (int step = 1; step <= ROW; step++) begin
        for (int j = 0; j < ROW; j++) begin
          if (!lane_can[r] && has_credit[r * ROW + j] && (j == ((int'(last_tile[r]) + step) % ROW))) begin
            pick[r] = 3'(j);
            lane_can[r] = 1'b1;
          end
        end
      end
    end
  end

  // queue heads to lanes
  // with two heads and two lanes the pairing follows a pseudo-random bit, so that a periodic input
  // pattern cannot send the same kinds of triangle to one row or one tile.
  assign first_queue = head_valid[queue_prefer] ? queue_prefer : !queue_prefer;

  always_comb begin
    send = 2'b00;
    queue_of = 2'b00;
    if ((lane_can == 2'b11) && (head_valid == 2'b11)) begin
      send = 2'b11;
      queue_of[0] = pairing_lfsr[0];
      queue_of[1] = !pairing_lfsr[0];
    end else if ((lane_can == 2'b11) && (head_valid != 2'b00)) begin
      send[lane_prefer] = 1'b1;
      queue_of[lane_prefer] = first_queue;
    end else if (head_valid != 2'b00) begin
      send = lane_can;
      queue_of = {first_queue, first_queue};
    end
  end

  assign head_pop[0] = (send[0] && !queue_of[0]) || (send[1] && !queue_of[1]);
  assign head_pop[1] = (send[0] && queue_of[0]) || (send[1] && queue_of[1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_tile <= {3'(ROW - 1), 3'(ROW - 1)};
      queue_prefer <= 1'b0;
      lane_prefer <= 1'b0;
      pairing_lfsr <= 16'h0001;
      lane_valid <= '0;
      lane_tile <= '0;
      drained <= 1'b0;
    end else begin
      pairing_lfsr <= {pairing_lfsr[14:0], pairing_lfsr[15] ^ pairing_lfsr[13] ^ pairing_lfsr[12] ^ pairing_lfsr[10]};
      if (head_pop == 2'b01) begin
        queue_prefer <= 1'b1;
      end else if (head_pop == 2'b10) begin
        queue_prefer <= 1'b0;
      end
      if ((lane_can == 2'b11) && (send != 2'b11) && (send != 2'b00)) begin
        lane_prefer <= !lane_prefer;
      end
      for (int r = 0; r < 2; r++) begin
        if (send[r]) begin
          last_tile[r] <= pick[r];
          lane_tile[r] <= pick[r];
        end
      end
      lane_valid <= send;
      drained <= (lane_valid == 2'b00) && (&credits_home) && (&tile_idle);
    end
  end

  // lane launch registers
  for (genvar r = 0; r < 2; r++) begin : g_lane
    logic             lane_clk;
    logic [TRI_W-1:0] data;

    mtb_clock_gate u_lane_gate (
      .clk       (clk),
      .enable    (send[r]),
      .test_en   (scan_en),
      .gated_clk (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      data <= head_data[queue_of[r]];
    end

    assign lane_data[r] = data;
  end

  // checks
  always_ff @(posedge clk) begin
    if (rst_n && !test_mode) begin
      for (int t = 0; t < NUM_TILES; t++) begin
        assert (!(credit_return[t] && !send_tile[t] && credits_home[t]));
        assert (!(send_tile[t] && !has_credit[t]));
      end
    end
  end

endmodule
