module mtb_stamp_queue
  import mtb_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               test_mode,
  input  logic               wr_valid,
  input  logic [STAMP_W-1:0] wr_data,
  output logic               space,
  output logic               stamp_valid,
  output logic [STAMP_W-1:0] stamp_data,
  input  logic               stamp_credit
);

  localparam int CREDIT_W = $clog2(STAMP_PORT_CREDITS + 1);

  logic [7:0]          stored;
  logic                head_valid;
  logic [STAMP_W-1:0]  head_data;
  logic                send;
  logic [CREDIT_W-1:0] credits;
  logic                stamp_clk;
  logic [CREDIT_W-1:0] credits_next;
  logic                head_loaded;

  mtb_queue_core #(
    .BANKS      (STAMP_W / 64),
    .EARLY_READ (1'b1)
  ) u_core (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .wr_valid   (wr_valid),
    .wr_data    (wr_data),
    .stored     (stored),
    .head_valid (head_valid),
    .head_data  (head_data),
    .head_pop   (send),
    .empty      ()
  );

  // a credit returned in this cycle already allows a send
  assign send = head_valid && ((credits != '0) || stamp_credit);

  assign credits_next = credits - CREDIT_W'(send) + CREDIT_W'(stamp_credit);

  // space is kept for four more words, since the collector may hold two words in its registers and
  // grant two more before this flag falls.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      space <= 1'b0;
      stamp_valid <= 1'b0;
      credits <= CREDIT_W'(STAMP_PORT_CREDITS);
      head_loaded <= 1'b0;
    end else begin
      space <= stored <= 8'd124;
      stamp_valid <= send;
      credits <= credits_next;
      head_loaded <= head_valid && !send;
    end
  end

  // port register
  // The head is loaded once, as soon as it is at the head, so that the gate's enable does not wait for the credit.
  mtb_clock_gate u_stamp_gate (
    .clk       (clk),
    .enable    (head_valid && !head_loaded),
    .test_en   (scan_en),
    .gated_clk (stamp_clk)
  );

  always_ff @(posedge stamp_clk) begin
    stamp_data <= head_data;
  end

  // checks
  always_ff @(posedge clk) begin
    if (rst_n && !test_mode) begin
      assert (credits <= CREDIT_W'(STAMP_PORT_CREDITS));
      assert (!(stamp_credit && !send && (credits == CREDIT_W'(STAMP_PORT_CREDITS))));
    end
  end

endmodule
