module mtb_tri_queue
  import mtb_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             early_rst_n,
  input  logic             scan_en,
  input  logic             test_mode,
  input  logic             accept_enable,
  input  logic             in_valid,
  input  logic [TRI_W-1:0] in_data,
  output logic             in_ready,
  output logic             head_valid,
  output logic [TRI_W-1:0] head_data,
  input  logic             head_pop,
  output logic             drained
);

  logic             in_take;
  logic             pending;
  logic [TRI_W-1:0] pending_data;
  logic             pending_clk;
  logic [7:0]       stored;
  logic             core_empty;

  assign in_take = in_valid && in_ready;

  // input register
  mtb_clock_gate u_input_gate (
    .clk       (clk),
    .enable    (in_take),
    .test_en   (scan_en),
    .gated_clk (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_data <= in_data;
  end

  // ready leaves room for one more word than the count shows, because it ignores the read of this
  // cycle and so does not depend on the distributor.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      in_ready <= 1'b0;
      drained <= 1'b0;
    end else begin
      pending <= in_take;
      in_ready <= early_rst_n && accept_enable && ((stored + {7'd0, pending}) <= 8'd126);
      drained <= !in_ready && !pending && core_empty;
    end
  end

  mtb_queue_core #(
    .BANKS (TRI_W / 64)
  ) u_core (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .wr_valid   (pending),
    .wr_data    (pending_data),
    .stored     (stored),
    .head_valid (head_valid),
    .head_data  (head_data),
    .head_pop   (head_pop),
    .empty      (core_empty)
  );

endmodule
