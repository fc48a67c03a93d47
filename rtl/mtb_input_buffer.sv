module mtb_input_buffer
  import mtb_pkg::*;
#(
  parameter int INDEX_W = 3,
  parameter int SLOT_W = 58,
  parameter int LOW_W = 54
) (
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic                                     scan_en,
  input  logic                                     test_mode,

  // triangle in
  input  logic                                     tin_valid,
  input  logic [TRI_W-1:0]                         tin_data,
  output logic                                     tin_credit,

  // sequencer
  output logic [TILE_DEPTH-1:0]                    pending,
  input  logic [TILE_DEPTH-1:0]                    start,

  // bounds results
  input  logic                                     result_valid,
  input  logic [INDEX_W-1:0]                       result_index,
  input  logic                                     result_cull,
  input  logic                                     result_oversize,
  input  logic [3:0]                               result_mask,
  input  logic [3:0][SLOT_W-1:0]                   result_slots,
  input  logic [LOW_W-1:0]                         result_low,
  output logic                                     drop_pulse,
  output logic                                     cull_pulse,
  output logic                                     oversize_pulse,

  // walker
  output logic [TILE_DEPTH-1:0][TRI_W-1:0]         triangle,
  output logic [TILE_DEPTH-1:0][3:0][SLOT_W-1:0]   slots,
  output logic [TILE_DEPTH-1:0][LOW_W-1:0]         low,
  output logic [TILE_DEPTH-1:0][3:0]               mask_set,
  output logic [TILE_DEPTH-1:0]                    stamp_set,
  output logic [TILE_DEPTH-1:0]                    oversize_set,
  output logic [TILE_DEPTH-1:0]                    free_set,
  input  logic [TILE_DEPTH-1:0]                    free,

  output logic                                     idle
);

  logic [TILE_DEPTH-1:0] write_pointer;
  logic [TILE_DEPTH-1:0] write;
  logic [TILE_DEPTH-1:0] result_write;
  logic [TILE_DEPTH-1:0] valid;
  logic [TILE_DEPTH-1:0] valid_next;
  logic [TILE_DEPTH-1:0] drop;
  logic [TILE_DEPTH-1:0] forced;
  logic [TILE_DEPTH-1:0] triangle_clk;
  logic [TILE_DEPTH-1:0] result_clk;
  logic [TILE_DEPTH-1:0] stamp_ready;
  logic [TILE_DEPTH-1:0] oversize_ready;
  logic [TILE_DEPTH-1:0] free_ready;
  logic [2:0]            w_drop;
  logic                  tin_drop;

  // w <= 0 after the flush of denormals, NaN excluded
  for (genvar v = 0; v < 3; v++) begin : g_w
    logic [31:0] w;
    logic        w_zero;
    logic        w_nan;

    assign w = tin_data[96*v+64 +: 32];
    assign w_zero = (w[30:23] == 8'd0);
    assign w_nan = (w[30:23] == 8'hff) && (w[22:0] != 23'd0);
    assign w_drop[v] = w_zero || (w[31] && !w_nan);
  end

  assign tin_drop = |w_drop;

  // allocation in ring order
  assign write = write_pointer & {TILE_DEPTH{tin_valid}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= TILE_DEPTH'(1);
    end else if (tin_valid) begin
      write_pointer <= {write_pointer[TILE_DEPTH-2:0], write_pointer[TILE_DEPTH-1]};
    end
  end

  // an entry is written only after its previous triangle has left
  always_ff @(posedge clk) begin
    if (rst_n && !test_mode && tin_valid) begin
      assert ((write_pointer & valid) == '0);
    end
  end

  // result write decode
  for (genvar e = 0; e < TILE_DEPTH; e++) begin : g_decode
    assign result_write[e] = result_valid && (result_index == INDEX_W'(e));
  end

  // entry storage
  for (genvar e = 0; e < TILE_DEPTH; e++) begin : g_entry
    mtb_clock_gate u_triangle_gate (
      .clk       (clk),
      .enable    (write[e]),
      .test_en   (scan_en),
      .gated_clk (triangle_clk[e])
    );

    logic [TRI_W-1:0]       entry_triangle;
    logic                   entry_drop;
    logic                   entry_forced;
    logic [3:0][SLOT_W-1:0] entry_slots;
    logic [LOW_W-1:0]       entry_low;
    logic [3:0]             entry_mask;

    always_ff @(posedge triangle_clk[e]) begin
      entry_triangle <= tin_data;
      entry_drop <= tin_drop;
      entry_forced <= tin_data[304];
    end

    mtb_clock_gate u_result_gate (
      .clk       (clk),
      .enable    (result_write[e]),
      .test_en   (scan_en),
      .gated_clk (result_clk[e])
    );

    always_ff @(posedge result_clk[e]) begin
      entry_slots <= result_slots;
      entry_low <= result_low;
      entry_mask <= result_mask;
    end

    assign triangle[e] = entry_triangle;
    assign drop[e] = entry_drop;
    assign forced[e] = entry_forced;
    assign slots[e] = entry_slots;
    assign low[e] = entry_low;

    // outcome in priority order: drop, forced, then the bounds
    always_comb begin
      if (result_write[e]) begin
        stamp_set[e] = !drop[e] && !forced[e] && !result_cull && !result_oversize;
        oversize_set[e] = !drop[e] && (forced[e] || result_oversize);
        free_set[e] = drop[e] || (!forced[e] && result_cull);
        mask_set[e] = result_mask;
      end else begin
        stamp_set[e] = stamp_ready[e];
        oversize_set[e] = oversize_ready[e];
        free_set[e] = free_ready[e];
        mask_set[e] = entry_mask;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n || free[e]) begin
        stamp_ready[e] <= 1'b0;
        oversize_ready[e] <= 1'b0;
        free_ready[e] <= 1'b0;
      end else begin
        stamp_ready[e] <= stamp_set[e];
        oversize_ready[e] <= oversize_set[e];
        free_ready[e] <= free_set[e];
      end
    end
  end

  // entry status
  assign valid_next = (valid | write) & ~free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      pending <= '0;
    end else begin
      valid <= valid_next;
      pending <= (pending | write) & ~start;
    end
  end

  // credits, outcome counts and idle
  // idle follows the last free one cycle late, which keeps the walker's free out of its path
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tin_credit <= 1'b0;
      drop_pulse <= 1'b0;
      cull_pulse <= 1'b0;
      oversize_pulse <= 1'b0;
      idle <= 1'b1;
    end else begin
      tin_credit <= |free;
      drop_pulse <= |(result_write & drop);
      cull_pulse <= |(result_write & ~drop & ~forced) && result_cull;
      oversize_pulse <= |(result_write & ~drop & (forced | {TILE_DEPTH{result_oversize}}));
      idle <= (valid == '0) && !tin_valid;
    end
  end

endmodule
