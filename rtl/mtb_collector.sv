module mtb_collector
  import mtb_pkg::*;
#(
  parameter int TILES = 3
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        test_mode,
  input  logic [TILES-1:0]              tout_valid,
  input  logic [TILES-1:0]              tout_kind,
  input  logic [TILES-1:0]              tout_last,
  input  logic [TILES-1:0][STAMP_W-1:0] tout_data,
  output logic [TILES-1:0]              tout_credit,
  input  logic                        stamp_space,
  input  logic                        ovs_free,
  output logic                        stamp_valid,
  output logic                        beat_valid,
  output logic [1:0]                  beat_index,
  output logic [STAMP_W-1:0]          item_data
);

  localparam int PTR_W = $clog2(OUT_DEPTH);
  localparam int COUNT_W = $clog2(OUT_DEPTH + 1);

  wire  [TILES-1:0][OUT_DEPTH-1:0][STAMP_W-1:0] entry_data;
  wire  [TILES-1:0][OUT_DEPTH-1:0]              entry_kind;
  wire  [TILES-1:0][OUT_DEPTH-1:0]              entry_last;
  logic [TILES-1:0][PTR_W-1:0]                  wr_ptr;
  logic [TILES-1:0][PTR_W-1:0]                  rd_ptr;
  logic [TILES-1:0][COUNT_W-1:0]                count;
  logic [TILES-1:0][COUNT_W-1:0]                count_next;
  logic [TILES-1:0]                             head_kind;
  logic [TILES-1:0]                             head_last;
  logic [TILES-1:0]                             eligible;
  logic [TILES-1:0][PTR_W-1:0]                  next_read;
  logic [TILES-1:0]                             occupied;
  logic [1:0]                                   last_grant;
  logic [1:0]                                   pick;
  logic                                         grant_any;
  logic [TILES-1:0]                             pop;
  logic                                         pick_kind;
  logic                                         pick_last;
  logic [PTR_W-1:0]                             pick_entry;
  logic                                         grant_valid;
  logic                                         grant_kind;
  logic [1:0]                                   grant_beat;
  logic [1:0]                                   grant_tile;
  logic [PTR_W-1:0]                             grant_entry;
  logic [STAMP_W-1:0]                           grant_data;
  logic                                         locked;
  logic [1:0]                                   lock_tile;
  logic [1:0]                                   beat;
  logic                                         item_valid;
  logic                                         item_kind;
  logic                                         item_clk;

  // staging buffers
  for (genvar i = 0; i < TILES; i++) begin : g_tile
    for (genvar e = 0; e < OUT_DEPTH; e++) begin : g_entry
      logic               entry_clk;
      logic [STAMP_W-1:0] data;
      logic               kind;
      logic               last;

      mtb_clock_gate u_entry_gate (
        .clk       (clk),
        .enable    (tout_valid[i] && (wr_ptr[i] == PTR_W'(e))),
        .test_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        data <= tout_data[i];
        kind <= tout_kind[i];
        last <= tout_last[i];
      end

      assign entry_data[i][e] = data;
      assign entry_kind[i][e] = kind;
      assign entry_last[i][e] = last;
    end

    // head flags
    // the kind and last flags of the next head are registered, taken from the incoming item when it
    // lands in the head entry, so the arbiter starts from flops.
    assign next_read[i] = pop[i] ? rd_ptr[i] + PTR_W'(1) : rd_ptr[i];
    assign count_next[i] = count[i] + COUNT_W'(tout_valid[i]) - COUNT_W'(pop[i]);

    always_ff @(posedge clk) begin
      if (tout_valid[i] && (wr_ptr[i] == next_read[i])) begin
        head_kind[i] <= tout_kind[i];
        head_last[i] <= tout_last[i];
      end else begin
        head_kind[i] <= entry_kind[i][next_read[i]];
        head_last[i] <= entry_last[i][next_read[i]];
      end
    end

    // only one tile is served from the first oversize beat to the last. the free flag of the assembler
    // needs no count of beats in flight, since a last beat lands there three cycles after its grant,
    // which is the earliest cycle in which the next word's last beat can be granted.
    assign eligible[i] = occupied[i]
                       && (head_kind[i] ? (!head_last[i] || ovs_free) : stamp_space)
                       && (!locked || (lock_tile == 2'(i)));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        wr_ptr[i] <= '0;
        rd_ptr[i] <= '0;
        count[i] <= '0;
        occupied[i] <= 1'b0;
        tout_credit[i] <= 1'b0;
      end else begin
        if (tout_valid[i]) begin
          wr_ptr[i] <= wr_ptr[i] + PTR_W'(1);
        end
        if (pop[i]) begin
          rd_ptr[i] <= rd_ptr[i] + PTR_W'(1);
        end
        count[i] <= count_next[i];
        occupied[i] <= count_next[i] != '0;
        tout_credit[i] <= pop[i];
      end
    end
  end

  // round-robin arbiter
  always_comb begin
    pick = last_grant;
    grant_any = 1'b0;
    for (int step = 1; step <= TILES; step++) begin
      for (int i = 0; i < TILES; i++) begin
        if (!grant_any && eligible[i] && (i == ((int'(last_grant) + step) % TILES))) begin
          pick = 2'(i);
          grant_any = 1'b1;
        end
      end
    end
  end

  always_comb begin
    pop = '0;
    pick_kind = 1'b0;
    pick_last = 1'b0;
    pick_entry = '0;
    for (int i = 0; i < TILES; i++) begin
      if (pick == 2'(i)) begin
        pop[i] = grant_any;
        pick_kind = head_kind[i];
        pick_last = head_last[i];
        pick_entry = rd_ptr[i];
      end
    end
  end

  // grant state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_grant <= 2'(TILES - 1);
      locked <= 1'b0;
      lock_tile <= 2'd0;
      beat <= 2'd0;
      grant_valid <= 1'b0;
      grant_kind <= 1'b0;
      grant_beat <= 2'd0;
      grant_tile <= 2'd0;
      grant_entry <= '0;
      item_valid <= 1'b0;
      item_kind <= 1'b0;
      beat_index <= 2'd0;
    end else begin
      grant_valid <= grant_any;
      if (grant_any) begin
        last_grant <= pick;
        grant_kind <= pick_kind;
        grant_beat <= beat;
        grant_tile <= pick;
        grant_entry <= pick_entry;
        if (pick_kind) begin
          locked <= !pick_last;
          lock_tile <= pick;
          beat <= pick_last ? 2'd0 : beat + 2'd1;
        end
      end
      item_valid <= grant_valid;
      if (grant_valid) begin
        item_kind <= grant_kind;
        beat_index <= grant_beat;
      end
    end
  end

  // item register
  // the entry is read in the cycle after its grant, from registered selects. its credit has not yet
  // reached the tile, so the entry cannot have been written again.
  always_comb begin
    grant_data = '0;
    for (int i = 0; i < TILES; i++) begin
      if (grant_tile == 2'(i)) begin
        grant_data = entry_data[i][grant_entry];
      end
    end
  end

  mtb_clock_gate u_item_gate (
    .clk       (clk),
    .enable    (grant_valid),
    .test_en   (scan_en),
    .gated_clk (item_clk)
  );

  always_ff @(posedge item_clk) begin
    item_data <= grant_data;
  end

  assign stamp_valid = item_valid && !item_kind;
  assign beat_valid = item_valid && item_kind;

  // checks
  always_ff @(posedge clk) begin
    if (rst_n && !test_mode) begin
      for (int i = 0; i < TILES; i++) begin
        assert (count[i] <= COUNT_W'(OUT_DEPTH));
        assert (!(tout_valid[i] && (count[i] == COUNT_W'(OUT_DEPTH))));
      end
      if (grant_any && !pick_kind) begin
        assert (!locked);
        assert (beat == 2'd0);
      end
      if (grant_any && pick_kind) begin
        assert (pick_last == (beat == 2'(OVS_BEATS - 1)));
      end
    end
  end

endmodule
