diff -ruN a/tb/mtb_tb.sv b/tb/mtb_tb.sv
--- a/tb/mtb_tb.sv
+++ b/tb/mtb_tb.sv
@@ -161,7 +161,7 @@
   endfunction
 
   // vector set
-  logic [31:0] meta_mem [0:1];
+  logic [31:0] meta_mem [0:3 * MAX_CFG + 1];
   logic [319:0] tri_mem [0:MAX_TRI-1];
   logic [223:0] cfg_mem [0:MAX_CFG-1];
   logic [519:0] exp_mem [0:MAX_EXP-1];
@@ -190,6 +190,8 @@
   int eval_pos = 0;
   int pending_visible = 0;
   int expected_drops = 0;
+  int expected_culls = 0;
+  int expected_oversize = 0;
 
   // commit switch windows
   logic [MAX_CFG-1:0] accept_mask = '0;
@@ -288,6 +290,13 @@
   bit commit_lone_byte = 0;
   int ring_gap_pct = 0;
 
+  // tile counts, as last read, and the rclk cycle of the last gclk reset's assertion
+  localparam int COUNTS_SUMS = 0;
+  localparam int COUNTS_KEPT = 1;
+  localparam int COUNTS_CLEARED = 2;
+  logic [31:0] count_values [MAX_TILES][3];
+  longint grst_fall_rcycle = -100;
+
   function automatic real gclk_period();
     real value;
     if (!$value$plusargs("period_ns=%f", value)) begin
@@ -362,6 +371,9 @@
         finish_run();
       end
     end
+    foreach (meta_mem[i]) begin
+      meta_mem[i] = '1;
+    end
     $readmemh(files[0], meta_mem);
     set_t = int'(meta_mem[0]);
     set_c = int'(meta_mem[1]);
@@ -371,6 +383,14 @@
                      name, set_t, set_c));
       finish_run();
     end
+
+    // counted totals, three lines a configuration
+    for (int i = 2; i < 3 * set_c + 2; i++) begin
+      if ($isunknown(meta_mem[i]) || meta_mem[i] > 32'(set_t)) begin
+        fail($sformatf("set %s: meta.hex line %0d is missing or not a total of at most %0d triangles", name, i, set_t));
+        finish_run();
+      end
+    end
     $readmemh(files[1], tri_mem);
     $readmemh(files[2], cfg_mem);
     $readmemh(files[3], exp_mem);
@@ -381,6 +401,10 @@
   // set format checks
   task automatic check_set();
     int bad = 0;
+    int totals [MAX_CFG][3];
+    for (int c = 0; c < set_c; c++) begin
+      totals[c] = '{0, 0, 0};
+    end
     for (int t = 0; t < set_t; t++) begin
       if ($isunknown(tri_mem[t]) || tri_mem[t][303:288] != 16'(t)) begin
         bad++;
@@ -410,6 +434,12 @@
         end
         continue;
       end
+      case (outcome)
+        0: totals[line / set_t][1]++;
+        1: totals[line / set_t][0]++;
+        2: totals[line / set_t][2]++;
+        default: ;
+      endcase
       for (int s = 0; s < 4; s++) begin
         logic [127:0] stamp;
         stamp = e[128 * s +: 128];
@@ -427,6 +457,15 @@
         end
       end
     end
+    for (int c = 0; c < set_c; c++) begin
+      for (int k = 0; k < 3; k++) begin
+        if (32'(totals[c][k]) != meta_mem[3 * c + 2 + k]) begin
+          bad++;
+          fail($sformatf("set %s config %0d: expect.hex gives %0d for %s, meta.hex %0d", set_name, c,
+                         totals[c][k], count_name(k), meta_mem[3 * c + 2 + k]));
+        end
+      end
+    end
     if (bad > 0) begin
       finish_run();
     end
@@ -500,6 +539,24 @@
     return 0;
   endfunction
 
+  // counted outcomes, in the order of registers 0x10 to 0x12
+  function automatic string count_name(int k);
+    case (k)
+      0: return "drop_count";
+      1: return "cull_count";
+      default: return "oversize_count";
+    endcase
+  endfunction
+
+  // Culls and oversize triangles are counted once judged, when the configuration that a triangle met is known.
+  function automatic void count_outcome(logic [15:0] seq, int c);
+    case (outcome_of(seq, c))
+      0: expected_culls++;
+      2: expected_oversize++;
+      default: ;
+    endcase
+  endfunction
+
   function automatic string outcome_name(int outcome);
     case (outcome)
       0: return "culled";
@@ -794,6 +851,7 @@
           fail($sformatf("seq %0d (config %0d) incomplete: expected %s, seen %s",
                          seq, c, expected_text(seq, c), seen_text(seq)));
         end
+        count_outcome(seq, c);
         continue;
       end
       w = sb_win[seq];
@@ -808,6 +866,7 @@
                          expected_text(seq, win_old[w]), expected_text(seq, win_new[w])));
         end else begin
           check_switch(seq, w, new_fits && !old_fits, old_fits && !new_fits, win_new[w]);
+          count_outcome(seq, old_fits ? win_old[w] : win_new[w]);
         end
         if (old_fits && !new_fits) begin
           win_count_old[w]++;
@@ -851,11 +910,13 @@
   function automatic void judge_tiled(logic [15:0] seq);
     int fitting;
     int tile;
+    int tile_config;
     bit old_fits;
     bit new_fits;
     int w;
     fitting = 0;
     tile = -1;
+    tile_config = -1;
     old_fits = 0;
     new_fits = 0;
     for (int t = 0; t < num_tiles; t++) begin
@@ -866,6 +927,7 @@
       if (this_old || this_new) begin
         fitting++;
         tile = t;
+        tile_config = this_old ? sb_family[seq] + t : sb_family_new[seq] + t;
         old_fits |= this_old;
         new_fits |= this_new;
       end
@@ -875,6 +937,7 @@
                      expected_text(seq, sb_family[seq])));
       return;
     end
+    count_outcome(seq, tile_config);
     if (sb_rx_count[seq] == 0 && sb_ovs_count[seq] == 0) begin
       return;
     end
@@ -1098,6 +1161,8 @@
     end
     pending_visible = 0;
     expected_drops = 0;
+    expected_culls = 0;
+    expected_oversize = 0;
     for (int p = 0; p < 5; p++) begin
       occupancy[p] = 0;
     end
@@ -1476,7 +1541,7 @@
   localparam int JOB_PROGRAM = 2;
   localparam int JOB_STAGE = 3;
   localparam int JOB_COMMIT = 4;
-  localparam int JOB_DROPS = 5;
+  localparam int JOB_COUNTS = 5;
   localparam int JOB_COMMITTED = 6;
   localparam int JOB_STAGING = 7;
   localparam int JOB_PROBE = 8;
@@ -1512,7 +1577,7 @@
         JOB_PROGRAM: do_program(job_a);
         JOB_STAGE: do_stage(job_a, job_b);
         JOB_COMMIT: do_commit(job_a, job_b, job_c);
-        JOB_DROPS: do_drops(job_label);
+        JOB_COUNTS: do_counts(job_label, job_a);
         JOB_COMMITTED: do_committed(job_values, job_label);
         JOB_STAGING: do_staging(job_values, job_label);
         JOB_PROBE: do_probe(job_label);
@@ -1540,8 +1605,8 @@
     run_job(JOB_COMMIT, "", old_config, new_config, win, '0);
   endtask
 
-  task automatic check_drops(input string label);
-    run_job(JOB_DROPS, label, 0, 0, 0, '0);
+  task automatic check_counts(input string label, input int mode = COUNTS_SUMS);
+    run_job(JOB_COUNTS, label, mode, 0, 0, '0);
   endtask
 
   task automatic expect_committed(input logic [223:0] values, input string label);
@@ -1739,30 +1804,77 @@
     stop_offer();
   endtask
 
-  // drop_count sum
-  task automatic do_drops(input string label);
+  // count sums over the tiles
+  task automatic do_counts(input string label, input int mode);
     int first;
     int id;
+    int errors_before;
     logic [31:0] data;
-    logic [15:0] sum;
+    logic [31:0] sums [3];
+    int expected [3];
     repeat (12) @(posedge rclk);
+    errors_before = errors;
     first = ring_posted;
     for (int n = 1; n <= num_tiles; n++) begin
-      id = post_read(n, 8'h10);
+      for (int k = 0; k < 3; k++) begin
+        id = post_read(n, 8'(8'h10 + k));
+      end
     end
-    sum = 0;
-    for (int n = 0; n < num_tiles; n++) begin
-      ring_wait(first + n);
-      data = ring_result(first + n, 8'h01);
-      sum = sum + data[15:0];
+    sums = '{32'h0, 32'h0, 32'h0};
+    for (int i = 0; i < 3 * num_tiles; i++) begin
+      int n;
+      int k;
+      n = i / 3;
+      k = i % 3;
+      ring_wait(first + i);
+      check_read_window(first + i, label);
+      data = ring_result(first + i, 8'h01);
+      if (mode == COUNTS_KEPT && data !== count_values[n][k]) begin
+        fail($sformatf("%s: node %0d %s reads %0d, before the reset %0d", label, n + 1, count_name(k), data,
+                       count_values[n][k]));
+      end else if (mode == COUNTS_CLEARED && data !== 32'h0) begin
+        fail($sformatf("%s: node %0d %s reads %0d, expected 0", label, n + 1, count_name(k), data));
+      end
+      count_values[n][k] = data;
+      sums[k] = sums[k] + (k == 0 ? {16'h0, data[15:0]} : data);
     end
-    if (sum !== 16'(expected_drops)) begin
-      fail($sformatf("%s: drop_count over the tiles is %0d, expected %0d", label, sum, expected_drops));
-    end else begin
-      $display("%s: drop_count sum %0d as expected", label, sum);
+
+    // drop_count is 16 bits wide, the others 32
+    expected = '{expected_drops, expected_culls, expected_oversize};
+    if (sums[0][15:0] !== 16'(expected[0])) begin
+      fail($sformatf("%s: drop_count over the tiles is %0d, expected %0d", label, sums[0][15:0], expected[0]));
+    end
+    for (int k = 1; k < 3; k++) begin
+      if (sums[k] !== 32'(expected[k])) begin
+        fail($sformatf("%s: %s over the tiles is %0d, expected %0d", label, count_name(k), sums[k], expected[k]));
+      end
+    end
+    if (errors == errors_before) begin
+      $display("%s: count sums %0d dropped, %0d culled, %0d oversize as expected", label, sums[0][15:0], sums[1],
+               sums[2]);
     end
   endtask
 
+  // A count read is undefined if its tile takes the address byte at one of the first five rclk edges after a gclk
+  // reset asserts. Every tile takes it between the edge after the bench drives it and the edge it returns on.
+  function automatic void check_read_window(int id, string label);
+    longint sent;
+    sent = ring_tx_cycle[6 * req_packet[id] + 1];
+    if (sent + 1 <= grst_fall_rcycle + 5 && sent + ring_latency >= grst_fall_rcycle + 1) begin
+      fail($sformatf("%s: bench: the count read of node %0d sent its address in rclk cycle %0d, within the %s %0d",
+                     label, req_header[id][7:4], sent, "undefined window of the gclk reset asserted after cycle",
+                     grst_fall_rcycle));
+    end
+  endfunction
+
+  task automatic count_read(input int node, input int k, input string label, output logic [31:0] data);
+    int id;
+    id = post_read(node, 8'(8'h10 + k));
+    ring_wait(id);
+    check_read_window(id, label);
+    data = ring_result(id, 8'h01);
+  endtask
+
   // power-on reset
   task automatic power_on();
     int waited;
@@ -1805,6 +1917,7 @@
     @(negedge gclk);
     #(period_ns * 0.2);
     grst_n = 1'b0;
+    grst_fall_rcycle = rcycle;
     repeat (cycles) @(negedge gclk);
     #(period_ns * 0.1);
     grst_n = 1'b1;
@@ -1922,9 +2035,11 @@
     assert (rate >= goal)
     else fail($sformatf("workload: %0.1f triangles per 1000 cycles is below 99%% of %0d tiles / 6, %0.1f", rate,
                         num_tiles, goal));
-    stop_offer();
+
+    // the rest of a longer stream takes every tile's cull_count past 512
+    offer(stream_room(16000), 100);
     drain("workload");
-    check_drops("workload");
+    check_counts("workload");
   endtask
 
   // random run
@@ -1950,7 +2065,7 @@
       end
       drain($sformatf("random config %0d", c));
     end
-    check_drops("random");
+    check_counts("random");
   endtask
 
   // oversize run
@@ -1986,7 +2101,7 @@
       set_credits(RANDOM, 50);
       drain($sformatf("oversize config %0d with stalls", c));
     end
-    check_drops("oversize");
+    check_counts("oversize");
   endtask
 
   // sweep over configurations
@@ -1999,7 +2114,7 @@
       offer(stream_room(set_t), c % 2 == 1 ? 70 : 100);
       drain($sformatf("%s config %0d", name, c));
     end
-    check_drops(name);
+    check_counts(name);
   endtask
 
   localparam logic [223:0] RESET_CONFIG = {32'h80808080, 32'h7FFF8000, 32'h7FFF8000, 32'h00000000, 32'h00000000,
@@ -2101,11 +2216,15 @@
     for (int n = 1; n <= num_tiles; n += num_tiles - 1) begin
       ring_write(n, 8'h08, 32'h12345678);
       ring_write(n, 8'h10, 32'h0000ABCD);
+      ring_write(n, 8'h11, 32'h89ABCDEF);
+      ring_write(n, 8'h12, 32'h13579BDF);
       expect_register(n, 8'h08, RESET_CONFIG[31:0], "committed after a write");
       expect_register(n, 8'h10, 32'h0, "drop_count after a write");
+      expect_register(n, 8'h11, 32'h0, "cull_count after a write");
+      expect_register(n, 8'h12, 32'h0, "oversize_count after a write");
       expect_register(n, 8'h07, 32'h0, "unused tile address");
       expect_register(n, 8'h0F, 32'h0, "unused tile address");
-      expect_register(n, 8'h11, 32'h0, "unused tile address");
+      expect_register(n, 8'h13, 32'h0, "unused tile address");
       expect_register(n, 8'h3F, 32'h0, "unused tile address");
     end
 
@@ -2162,7 +2281,7 @@
     drain("ring commits");
     check_windows();
     expect_committed(cfg_mem[0], "after the commits");
-    check_drops("ring");
+    check_counts("ring");
 
     // each tile on its own configuration
     load_set("tiles");
@@ -2173,6 +2292,7 @@
     classify_lines();
     run_tile_ports();
     run_switch_sweep();
+    check_counts("tiles");
   endtask
 
   // A line aimed at a tile gives outputs under that tile's window alone.
@@ -2385,7 +2505,7 @@
     wait_cycles(1200);
     stop_offer();
     drain("after gclk reset");
-    check_drops("after gclk reset");
+    check_counts("after gclk reset");
 
     // ring and configuration unaffected
     expect_register(0, 8'h01, scratch, "scratch after a gclk reset");
@@ -2397,7 +2517,35 @@
     expect_ready_within(16, "idle gclk reset");
     credit_probe("after gclk reset", stream_room(3000));
     drain("probe after gclk reset");
-    check_drops("after idle gclk reset");
+    check_counts("after idle gclk reset");
+
+    // counts cleared
+    held_gclk_reset("held gclk reset");
+    check_counts("after a held gclk reset", COUNTS_CLEARED);
+    offer(stream_room(set_t), 100);
+    drain("config 1 after a held gclk reset");
+    check_counts("config 1 after a held gclk reset");
+  endtask
+
+  // An idle gclk reset held past the undefined window. Node 1, which takes a packet first, is read while grst_n is
+  // low and in the first cycle after it rises.
+  task automatic held_gclk_reset(input string label);
+    logic [31:0] data;
+    @(negedge gclk);
+    #(period_ns * 0.2);
+    grst_n = 1'b0;
+    grst_fall_rcycle = rcycle;
+    wait (rcycle > grst_fall_rcycle + 5);
+    for (int k = 0; k < 3; k++) begin
+      count_read(1, k, label, data);
+      if (data !== 32'h0) begin
+        fail($sformatf("%s: node 1 %s reads %0d with grst_n low, expected 0", label, count_name(k), data));
+      end
+    end
+    @(negedge gclk);
+    #(period_ns * 0.1);
+    grst_n = 1'b1;
+    first_packet_after_reset(label, 1, 8'h11, 32'h0);
   endtask
 
   // ring reset alone
@@ -2409,20 +2557,20 @@
     rrst_n = 1'b1;
   endtask
 
-  // first packet after a ring reset
-  task automatic first_packet_after_ring_reset(input string label, input logic [7:0] address,
-                                                input logic [31:0] value);
+  // first packet after a reset, posted as it ends
+  task automatic first_packet_after_reset(input string label, input int node, input logic [7:0] address,
+                                          input logic [31:0] value, input int ready_within = 8);
     int waited;
     int id;
     longint first_ready;
     logic [31:0] data;
-    id = post_read(0, address);
+    id = post_read(node, address);
     waited = 0;
     @(posedge rclk);
     #1.0;
     while (ring_ready !== 1'b1) begin
       waited++;
-      if (waited > 8) begin
+      if (waited > ready_within) begin
         fail($sformatf("%s: ring_ready low %0d rclk cycles after the release", label, waited));
         break;
       end
@@ -2435,9 +2583,13 @@
       fail($sformatf("%s: bench sent its packet in rclk cycle %0d, ring_ready rose in cycle %0d", label,
                      req_sent_cycle[id], first_ready));
     end
+    if (node > 0) begin
+      check_read_window(id, label);
+    end
     data = ring_result(id, 8'h01);
     if (data !== value) begin
-      fail($sformatf("%s: top register %h reads %h, expected %h", label, address, data, value));
+      fail($sformatf("%s: node %0d register %h reads %h in the first packet, expected %h", label, node, address, data,
+                     value));
     end
   endtask
 
@@ -2455,7 +2607,7 @@
 
     // ring reset alone
     rclk_reset(3);
-    first_packet_after_ring_reset("ring reset", 8'h01, 32'h0);
+    first_packet_after_reset("ring reset", 0, 8'h01, 32'h0);
     expect_register(0, 8'h00, 32'h0, "status after a ring reset");
     expect_staging(RESET_CONFIG, "staging after a ring reset");
     expect_committed(cfg_mem[0], "committed after a ring reset");
@@ -2468,7 +2620,7 @@
     wait (ring_started > id);
     @(posedge rclk);
     rclk_reset(3);
-    first_packet_after_ring_reset("ring reset in a commit", 8'h00, 32'h0);
+    first_packet_after_reset("ring reset in a commit", 0, 8'h00, 32'h0);
     switched = 0;
     first_old = 0;
     first = ring_posted;
@@ -2507,7 +2659,12 @@
     wait_cycles(400);
     stop_offer();
     drain("ring resets");
-    check_drops("ring resets");
+    check_counts("ring resets");
+
+    // counts kept through an idle ring reset
+    rclk_reset(3);
+    first_packet_after_reset("idle ring reset", 1, 8'h12, count_values[0][2]);
+    check_counts("after an idle ring reset", COUNTS_KEPT);
 
     // later gclk reset alone
     offer(stream_room(8000), 100);
@@ -2518,13 +2675,13 @@
     wait_cycles(800);
     stop_offer();
     drain("gclk reset after the ring resets");
-    check_drops("gclk reset after the ring resets");
+    check_counts("gclk reset after the ring resets");
 
     // full commit afterwards
     program_config(2);
     offer(stream_room(set_t), 100);
     drain("config 2 after the ring resets");
-    check_drops("config 2 after the ring resets");
+    check_counts("config 2 after the ring resets");
   endtask
 
   // bus run
@@ -2542,7 +2699,7 @@
     expect_ready_within(16, "bus");
     stop_offer();
     drain("bus");
-    check_drops("bus");
+    check_counts("bus");
   endtask
 
   // credit run
@@ -2570,7 +2727,7 @@
     probe_depths("after a gclk reset with the credits out");
     stop_offer();
     drain("after the reset with credits out");
-    check_drops("credit");
+    check_counts("credit");
   endtask
 
   // both resets together in mid-traffic
@@ -2582,6 +2739,7 @@
     #(period_ns * 0.2);
     grst_n = 1'b0;
     rrst_n = 1'b0;
+    grst_fall_rcycle = rcycle;
     #61.7;
     grst_n = 1'b1;
     rrst_n = 1'b1;
@@ -2598,6 +2756,19 @@
     $display("power-on in mid-traffic: ready %0d rclk cycles after the release", waited);
   endtask
 
+  // An idle power-on, with node 1 read in the first packet that the ring takes after it.
+  task automatic idle_power_on(input string label);
+    @(negedge gclk);
+    #(period_ns * 0.2);
+    grst_n = 1'b0;
+    rrst_n = 1'b0;
+    grst_fall_rcycle = rcycle;
+    #61.7;
+    grst_n = 1'b1;
+    rrst_n = 1'b1;
+    first_packet_after_reset(label, 1, 8'h10, 32'h0, 64);
+  endtask
+
   // power-on run
   task automatic run_power_on();
     logic [31:0] scratch;
@@ -2623,7 +2794,11 @@
     wait_cycles(600);
     stop_offer();
     drain("after a power-on in mid-traffic");
-    check_drops("after a power-on in mid-traffic");
+    check_counts("after a power-on in mid-traffic");
+
+    // counts cleared
+    idle_power_on("idle power-on");
+    check_counts("after an idle power-on", COUNTS_CLEARED);
   endtask
 
   // main
@@ -2650,7 +2825,7 @@
       test_name = "workload";
     end
     if (!$value$plusargs("cases=%s", cases_dir)) begin
-      cases_dir = "tests/cases";
+      cases_dir = "build/eco/src/tests/cases";
     end
     if (!$value$plusargs("seed=%d", seed)) begin
       seed = 1;
