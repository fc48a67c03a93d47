`timescale 1ns / 1ps

module mtb_tile_tb;

  import mtb_pkg::*;

  localparam int MAX_TRIANGLES = 8192;
  localparam int MAX_CONFIGS = 64;
  localparam int MAX_EXPECT = 65536;
  localparam int WATCHDOG_CYCLES = 2000000;

  // clocks and resets
  logic gclk = 1'b0;
  logic rclk = 1'b0;
  logic grst_n = 1'b0;
  logic rrst_n = 1'b0;

  always #0.4445 gclk = !gclk;
  always #5 rclk = !rclk;

  // tile ports
  logic                   tin_valid = 1'b0;
  logic [TRI_W-1:0]       tin_data = '0;
  logic                   tin_credit;
  logic                   tout_valid;
  logic                   tout_kind;
  logic                   tout_last;
  logic [STAMP_W-1:0]     tout_data;
  logic                   tout_credit = 1'b0;
  logic                   cfg_apply = 1'b0;
  logic                   cfg_idle;
  logic                   ring_in_valid = 1'b0;
  logic [7:0]             ring_in_data = '0;
  logic                   ring_out_valid;
  logic [7:0]             ring_out_data;
  logic [TILE_CHAINS-1:0] scan_out;

  mtb_tile dut (
    .gclk           (gclk),
    .rclk           (rclk),
    .grst_n         (grst_n),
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
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  // vector set
  string            cases;
  logic [31:0]      meta [0:3 * MAX_CONFIGS + 1];
  logic [TRI_W-1:0] triangles [0:MAX_TRIANGLES-1];
  logic [223:0]     configs [0:MAX_CONFIGS-1];
  logic [519:0]     expects [0:MAX_EXPECT-1];
  int               triangle_count;
  int               config_count;

  // run options
  int  seed = 1;
  int  credit_percent = 100;
  int  send_percent = 100;
  bit  spaced = 0;
  bit  overrun = 0;
  bit  extra_credit = 0;
  int  credit_delay = 0;
  logic [63:0] credit_line = '0;
  int  errors = 0;
  int  cycle = 0;

  // checker state
  int  config_index = 0;
  int  next_triangle = 0;
  int  item_in_triangle = 0;
  int  items_held = 0;
  int  items_seen = 0;
  int  triangles_sent = 0;
  int  input_credits = TILE_DEPTH;
  int  drops_expected = 0;
  int  send_cycle [0:MAX_TRIANGLES-1];
  int  sent_cycle [int];
  int  sent_items [int];
  int  latency_max [0:4];
  int  first_item_latency_max = 0;

  function automatic logic [3:0] outcome_of(int t);
    return expects[config_index * triangle_count + t][519:516];
  endfunction

  function automatic int stamps_of(int t);
    return int'(expects[config_index * triangle_count + t][515:512]);
  endfunction

  function automatic int items_of(int t);
    logic [3:0] kind;
    kind = outcome_of(t);
    if (kind == 4'd2) begin
      return 3;
    end
    if (kind == 4'd3) begin
      return stamps_of(t);
    end
    return 0;
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d config %0d: %s", cycle, config_index, message);
    end
  endtask

  // output channel check, in the order the triangles were written
  always @(posedge gclk) begin
    cycle <= cycle + 1;
    if (grst_n && tout_valid) begin
      logic [STAMP_W-1:0] expected;
      logic [3:0]         kind;
      int                 count;

      items_seen++;
      while (next_triangle < triangle_count && items_of(next_triangle) == 0) begin
        next_triangle++;
      end
      if (next_triangle >= triangle_count) begin
        fail($sformatf("item %h with no triangle left", tout_data));
      end else begin
        kind = outcome_of(next_triangle);
        count = items_of(next_triangle);
        if (kind == 4'd2) begin
          case (item_in_triangle)
            0: expected = triangles[next_triangle][127:0];
            1: expected = triangles[next_triangle][255:128];
            default: expected = {64'd0, triangles[next_triangle][319:256]};
          endcase
        end else begin
          expected = expects[config_index * triangle_count + next_triangle][128*item_in_triangle +: 128];
        end
        if (tout_data !== expected) begin
          fail($sformatf("triangle %0d item %0d: got %h, expected %h", next_triangle, item_in_triangle, tout_data,
                         expected));
        end
        if (tout_kind !== (kind == 4'd2)) begin
          fail($sformatf("triangle %0d item %0d: kind %b", next_triangle, item_in_triangle, tout_kind));
        end
        if (tout_last !== (item_in_triangle == count - 1)) begin
          fail($sformatf("triangle %0d item %0d of %0d: last %b", next_triangle, item_in_triangle, count, tout_last));
        end
        if (item_in_triangle == 0 && cycle - send_cycle[next_triangle] > first_item_latency_max) begin
          first_item_latency_max = cycle - send_cycle[next_triangle];
        end
        if (item_in_triangle == count - 1) begin
          item_in_triangle = 0;
          next_triangle++;
        end else begin
          item_in_triangle++;
        end
      end
    end
  end

  // collector side: hold at most OUT_DEPTH items, return credits at a random rate
  always @(posedge gclk) begin
    if (grst_n && tout_valid) begin
      items_held++;
      if (items_held > OUT_DEPTH) begin
        fail("item sent without an output credit");
      end
    end
  end

  always @(negedge gclk) begin
    tout_credit <= 1'b0;
    if (extra_credit && cycle == 100) begin
      tout_credit <= 1'b1;
    end else if (items_held > 0 && $urandom_range(99) < credit_percent) begin
      tout_credit <= 1'b1;
      items_held--;
    end
  end

  // input credits returned by the tile
  int last_freed = -1;

  // the credit reaches the sender credit_delay cycles after it leaves the tile
  always @(posedge gclk) begin
    credit_line <= {credit_line[62:0], grst_n && tin_credit};
    if (credit_line[credit_delay] === 1'b1) begin
      input_credits++;
    end
  end

  always @(posedge gclk) begin
    if (grst_n && tin_credit) begin
      last_freed++;
      if (cycle - sent_cycle[last_freed] > latency_max[sent_items[last_freed]]) begin
        latency_max[sent_items[last_freed]] = cycle - sent_cycle[last_freed];
      end
      if (input_credits > TILE_DEPTH) begin
        fail("more input credits than entries");
      end
    end
  end

  // ring access, one byte a cycle with random idle gaps
  logic [7:0] ring_bytes [$];

  always @(posedge rclk) begin
    if (ring_out_valid) begin
      ring_bytes.push_back(ring_out_data);
    end
  end

  task automatic ring_send(input logic [3:0] node, input logic [3:0] opcode, input logic [7:0] address,
                           input logic [31:0] data);
    logic [7:0] packet [6];
    packet[0] = {node, opcode};
    packet[1] = address;
    packet[2] = data[7:0];
    packet[3] = data[15:8];
    packet[4] = data[23:16];
    packet[5] = data[31:24];
    for (int b = 0; b < 6; b++) begin
      @(negedge rclk);
      while ($urandom_range(3) == 0) begin
        ring_in_valid <= 1'b0;
        @(negedge rclk);
      end
      ring_in_valid <= 1'b1;
      ring_in_data <= packet[b];
    end
    @(negedge rclk);
    ring_in_valid <= 1'b0;
  endtask

  task automatic ring_packet(input logic [3:0] node, input logic [3:0] opcode, input logic [7:0] address,
                             input logic [31:0] data, output logic [31:0] result);
    ring_bytes.delete();
    ring_send(node, opcode, address, data);
    repeat (4) @(posedge rclk);
    if (ring_bytes.size() != 6) begin
      fail($sformatf("ring returned %0d bytes", ring_bytes.size()));
      result = 'x;
    end else begin
      if (ring_bytes[0] !== {(node == 4'd15) ? 4'd15 : (node == 4'd0 ? 4'd0 : node - 4'd1), opcode}) begin
        fail($sformatf("ring header %h for node %0d", ring_bytes[0], node));
      end
      if (ring_bytes[1] !== address) begin
        fail("ring address changed");
      end
      result = {ring_bytes[5], ring_bytes[4], ring_bytes[3], ring_bytes[2]};
    end
  endtask

  logic [31:0] staging_model [7] = '{32'h3f800000, 32'h3f800000, 32'h0, 32'h0, 32'h7fff8000, 32'h7fff8000,
                                     32'h80808080};

  task automatic configure(input int c);
    logic [31:0] result;
    logic [31:0] pattern;

    // broadcast write, a write for another node, an unused address
    pattern = $urandom();
    ring_packet(4'd15, 4'd0, 8'h03, pattern, result);
    staging_model[3] = pattern;
    ring_packet(4'd3, 4'd0, 8'h02, ~pattern, result);
    ring_packet(4'd1, 4'd0, 8'h07, pattern, result);
    for (int r = 0; r < 7; r++) begin
      ring_packet(4'd1, 4'd1, 8'(r), 32'h0, result);
      if (result !== staging_model[r]) begin
        fail($sformatf("staging register %0d reads %h, expected %h", r, result, staging_model[r]));
      end
    end
    ring_packet(4'd1, 4'd1, 8'h07, 32'h12345678, result);
    if (result !== 32'h0) begin
      fail($sformatf("unused address reads %h", result));
    end
    ring_packet(4'd3, 4'd1, 8'h00, pattern, result);
    if (result !== pattern) begin
      fail($sformatf("read for another node came back as %h", result));
    end

    for (int r = 0; r < 7; r++) begin
      staging_model[r] = configs[c][32*r +: 32];
      ring_packet(4'd1, 4'd0, 8'(r), configs[c][32*r +: 32], result);
    end
    ring_packet(4'd2, 4'd2, 8'h00, 32'h0, result);
    for (int r = 0; r < 7; r++) begin
      ring_packet(4'd1, 4'd1, 8'(8 + r), 32'hdeadbeef, result);
      if (result !== configs[c][32*r +: 32]) begin
        fail($sformatf("committed register %0d reads %h", r, result));
      end
    end
    while (!cfg_idle) begin
      @(negedge gclk);
    end
    @(negedge gclk);
    cfg_apply <= 1'b1;
    @(negedge gclk);
    cfg_apply <= 1'b0;
  endtask

  task automatic check_drops();
    logic [31:0] result;
    repeat (8) @(posedge rclk);
    ring_packet(4'd1, 4'd1, 8'h10, 32'h0, result);
    if (result !== 32'(drops_expected % 65536)) begin
      fail($sformatf("drop_count %h, expected %h", result, drops_expected % 65536));
    end
  endtask

  task automatic run_config(input int c);
    int first_sent;
    int first_cycle;
    config_index = c;
    next_triangle = 0;
    item_in_triangle = 0;
    configure(c);
    first_sent = triangles_sent;
    first_cycle = cycle;
    for (int t = 0; t < triangle_count; t++) begin
      @(negedge gclk);
      while ((input_credits == 0 && !overrun) || $urandom_range(99) >= send_percent) begin
        tin_valid <= 1'b0;
        @(negedge gclk);
      end
      tin_valid <= 1'b1;
      tin_data <= triangles[t];
      send_cycle[t] = cycle;
      sent_cycle[triangles_sent] = cycle;
      sent_items[triangles_sent] = items_of(t);
      input_credits--;
      triangles_sent++;
      if (outcome_of(t) == 4'd1) begin
        drops_expected++;
      end
      if (spaced) begin
        @(negedge gclk);
        tin_valid <= 1'b0;
        while (last_freed < triangles_sent - 1) begin
          @(negedge gclk);
        end
      end
    end
    $display("RATE config %0d: %0d triangles sent in %0d cycles, %0d per kcycle", c, triangle_count,
             cycle - first_cycle, 1000 * triangle_count / (cycle - first_cycle));
    @(negedge gclk);
    tin_valid <= 1'b0;
    while (input_credits != TILE_DEPTH || items_held != 0 || !cfg_idle) begin
      @(negedge gclk);
    end
    while (next_triangle < triangle_count && items_of(next_triangle) == 0) begin
      next_triangle++;
    end
    if (next_triangle != triangle_count) begin
      fail($sformatf("stopped at triangle %0d of %0d", next_triangle, triangle_count));
    end
    check_drops();
    $display("config %0d: %0d triangles, %0d items so far", c, triangle_count, items_seen);
  endtask

  initial begin
    for (int k = 0; k < 5; k++) begin
      latency_max[k] = 0;
    end
    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "tests/cases/workload";
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("credit_percent=%d", credit_percent));
    void'($value$plusargs("send_percent=%d", send_percent));
    spaced = $test$plusargs("spaced");
    overrun = $test$plusargs("overrun");
    extra_credit = $test$plusargs("extra_credit");
    void'($value$plusargs("credit_delay=%d", credit_delay));
    void'($urandom(seed));

    $readmemh({cases, "/meta.hex"}, meta);
    triangle_count = int'(meta[0]);
    config_count = int'(meta[1]);
    if (triangle_count == 0 || triangle_count > MAX_TRIANGLES || config_count == 0 || config_count > MAX_CONFIGS ||
        triangle_count * config_count > MAX_EXPECT) begin
      $display("BENCH FAIL: vector set %s missing or too large", cases);
      $fatal(1);
    end
    $readmemh({cases, "/triangles.hex"}, triangles, 0, triangle_count - 1);
    $readmemh({cases, "/configs.hex"}, configs, 0, config_count - 1);
    $readmemh({cases, "/expect.hex"}, expects, 0, triangle_count * config_count - 1);
    $display("set %s: %0d triangles, %0d configurations, seed %0d", cases, triangle_count, config_count, seed);

    repeat (4) @(posedge rclk);
    @(negedge gclk);
    grst_n <= 1'b1;
    @(negedge rclk);
    rrst_n <= 1'b1;

    for (int c = 0; c < config_count; c++) begin
      run_config(c);
    end

    if (spaced) begin
      for (int k = 0; k <= 4; k++) begin
        $display("LATENCY items %0d: send to credit %0d cycles", k, latency_max[k]);
      end
      $display("LATENCY send to first item %0d cycles", first_item_latency_max);
    end
    if (errors == 0) begin
      $display("%0d items checked", items_seen);
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
      $error("tile bench failed");
    end
    $finish;
  end

  initial begin
    #(WATCHDOG_CYCLES * 0.889);
    $display("BENCH FAIL: watchdog");
    $fatal(1);
  end

endmodule
