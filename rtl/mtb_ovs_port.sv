module mtb_ovs_port
  import mtb_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 test_mode,
  input  logic [3:0]           word_valid,
  input  logic [3:0][TRI_W-1:0] word_data,
  output logic [3:0]           word_take,
  output logic                 ovs_valid,
  output logic [TRI_W-1:0]     ovs_data,
  input  logic                 ovs_credit
);

  localparam int CREDIT_W = $clog2(OVS_PORT_CREDITS + 1);

  logic [CREDIT_W-1:0] credits;
  logic [1:0]          last_group;
  logic [1:0]          pick;
  logic                found;
  logic                send;
  logic                ovs_clk;

  // round robin over the groups
  always_comb begin
    logic [1:0] candidate;
    pick = last_group;
    found = 1'b0;
    for (int step = 1; step <= 4; step++) begin
      candidate = last_group + 2'(step);
      if (!found && word_valid[candidate]) begin
        pick = candidate;
        found = 1'b1;
      end
    end
  end

  // a credit returned in this cycle already allows a send
  assign send = found && ((credits != '0) || ovs_credit);

  always_comb begin
    word_take = '0;
    word_take[pick] = send;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= CREDIT_W'(OVS_PORT_CREDITS);
      last_group <= 2'd3;
      ovs_valid <= 1'b0;
    end else begin
      credits <= credits - CREDIT_W'(send) + CREDIT_W'(ovs_credit);
      if (send) begin
        last_group <= pick;
      end
      ovs_valid <= send;
    end
  end

  // port register
  // It takes the picked word in every cycle that has one, sent or not, so that the gate's enable does not wait for
  // the credit.
  mtb_clock_gate u_ovs_gate (
    .clk       (clk),
    .enable    (found),
    .test_en   (scan_en),
    .gated_clk (ovs_clk)
  );

  always_ff @(posedge ovs_clk) begin
    ovs_data <= word_data[pick];
  end

  // checks
  always_ff @(posedge clk) begin
    if (rst_n && !test_mode) begin
      assert (credits <= CREDIT_W'(OVS_PORT_CREDITS));
      assert (!(ovs_credit && !send && (credits == CREDIT_W'(OVS_PORT_CREDITS))));
    end
  end

endmodule
