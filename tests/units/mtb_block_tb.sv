module mtb_block_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int STAMP_DEPTH = 8;
  localparam int OVS_DEPTH = 4;
  localparam int OVS = 4;
  localparam int CHAINS = 386;
  localparam int CONFIG_REGS = 7;
  localparam int RING_LATENCY = 12;
  localparam real RCLK_NS = 10.0;
  localparam int MAX_LINES = 8192;
  localparam int MAX_CONFIGS = 64;
  localparam int MAX_EXPECT = 32768;
  localparam int MAX_PACKETS = 2048;

  // Both triangle ports refusing for this long means that no queue head was taken, so every tile is stopped and
  // every collector waits on a full stamp queue (more than 124 stamps) or on a full oversize assembler.
  localparam int BACKUP_CYCLES = 128;

  // stamps and words that such a back-up leaves queued at each port, with margin
  localparam int STAMPS_DUE = 96;
  localparam int WORDS_DUE = 4;

  localparam int STAMP_WINDOW = 64;

  // receiver modes
  localparam int HOLD = 0;
  localparam int FIXED = 1;
  localparam int RANDOM = 2;

  // scoreboard states
  localparam byte FREE = 0;
  localparam byte OPEN = 1;
  localparam byte CLOSED = 2;

  localparam logic [223:0] RESET_CONFIG = {32'h80808080, 32'h7FFF8000, 32'h7FFF8000, 32'h00000000, 32'h00000000,
                                           32'h3F800000, 32'h3F800000};

  // ports
  logic gclk = 1'b0;
  logic rclk = 1'b0;
  logic grst_n = 1'b0;
  logic rrst_n = 1'b0;

  logic [1:0] tri_valid = '0;
  logic [1:0][319:0] tri_data = '0;
  wire [1:0] tri_ready;

  wire ovs_valid;
  wire [319:0] ovs_data;
  wire [3:0] stamp_valid;
  wire [3:0][127:0] stamp_data;
  logic [4:0] credit = '0;

  wire tex_out_valid;
  wire [16:0] tex_out_tag;
  wire [511:0] tex_out_data;

  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = '0;
  wire ring_ready;
  wire ring_out_valid;
  wire [7:0] ring_out_data;

  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  mtb dut (
    .tri0_valid     (tri_valid[0]),
    .tri0_data      (tri_data[0]),
    .tri0_ready     (tri_ready[0]),
    .tri1_valid     (tri_valid[1]),
    .tri1_data      (tri_data[1]),
    .tri1_ready     (tri_ready[1]),
    .ovs_valid      (ovs_valid),
    .ovs_data       (ovs_data),
    .ovs_credit     (credit[OVS]),
    .stamp0_valid   (stamp_valid[0]),
    .stamp0_data    (stamp_data[0]),
    .stamp0_credit  (credit[0]),
    .stamp1_valid   (stamp_valid[1]),
    .stamp1_data    (stamp_data[1]),
    .stamp1_credit  (credit[1]),
    .stamp2_valid   (stamp_valid[2]),
    .stamp2_data    (stamp_data[2]),
    .stamp2_credit  (credit[2]),
    .stamp3_valid   (stamp_valid[3]),
    .stamp3_data    (stamp_data[3]),
    .stamp3_credit  (credit[3]),
    .tex_in_valid   (1'b0),
    .tex_in_tag     (17'h0),
    .tex_in_data    (512'h0),
    .tex_out_valid  (tex_out_valid),
    .tex_out_tag    (tex_out_tag),
    .tex_out_data   (tex_out_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_ready     (ring_ready),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .gclk           (gclk),
    .rclk           (rclk),
    .grst_n         (grst_n),
    .rrst_n         (rrst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // run options
  string test_name = "";
  string cases_dir = "tests/cases";
  int seed = 1;
  real rated_ns = 0.889;
  real gclk_ns = 0.889;
  real watchdog_us = 150.0;

  function automatic real rated_period();
    real value;
    if (!$value$plusargs("period_ns=%f", value)) begin
      value = 0.889;
    end
    return value;
  endfunction

  // clocks
  initial begin
    real high_ns;
    gclk_ns = rated_period();
    forever begin
      high_ns = $floor(gclk_ns * 500.0 + 0.5) / 1000.0;
      #(gclk_ns - high_ns);
      gclk = 1'b1;
      #(high_ns);
      gclk = 1'b0;
    end
  end

  initial begin
    #3.3;
    forever begin
      rclk = 1'b1;
      #(RCLK_NS / 2.0);
      rclk = 1'b0;
      #(RCLK_NS / 2.0);
    end
  end

  // edge counts
  longint gcycle = 0;
  longint rcycle = 0;
  int reset_edges = 0;

  always @(posedge gclk) begin
    gcycle = gcycle + 1;
    reset_edges = grst_n ? 0 : reset_edges + 1;
  end

  always @(posedge rclk) begin
    rcycle = rcycle + 1;
  end

  // random numbers
  logic [63:0] random_state = 64'h9E3779B97F4A7C15;

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % 32'(limit));
  endfunction

  // errors
  int errors = 0;
  string first_error = "";

  function automatic void fail(string message);
    errors++;
    if (errors == 1) begin
      first_error = $sformatf("%0.3f ns, gclk edge %0d: %s", $realtime, gcycle, message);
    end
    if (errors <= 30) begin
      $display("ERROR %0.3f ns, gclk edge %0d: %s", $realtime, gcycle, message);
    end
  endfunction

  int accepted = 0;
  int judged = 0;
  int stamps_checked = 0;
  int words_checked = 0;
  int packets_queued = 0;

  function automatic void finish_run();
    if (judged == 0) begin
      fail("the run judged no triangle");
    end
    $display("%0d triangles accepted and %0d judged, %0d stamps and %0d oversize words checked, %0d ring packets",
             accepted, judged, stamps_checked, words_checked, packets_queued);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors, the first at %s)", errors, first_error);
    end
    $finish;
  endfunction

  initial begin
    forever begin
      #1000.0;
      if ($realtime > watchdog_us * 1000.0) begin
        fail($sformatf("watchdog: the run is still going after %0.0f us", watchdog_us));
        finish_run();
      end
    end
  end

  // vector set
  logic [31:0] meta_mem [0:3 * MAX_CONFIGS + 1];
  logic [319:0] line_mem [0:MAX_LINES-1];
  logic [223:0] config_mem [0:MAX_CONFIGS-1];
  logic [519:0] expect_mem [0:MAX_EXPECT-1];
  int set_lines = 0;
  int set_configs = 0;
  string set_name = "";

  function automatic bit readable(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      return 0;
    end
    $fclose(fd);
    return 1;
  endfunction

  function automatic void load_set(string name);
    string dir;
    int bad;
    dir = {cases_dir, "/", name};
    set_name = name;
    foreach (meta_mem[i]) begin
      meta_mem[i] = '1;
    end
    if (!readable({dir, "/meta.hex"}) || !readable({dir, "/triangles.hex"}) || !readable({dir, "/configs.hex"})
        || !readable({dir, "/expect.hex"})) begin
      fail($sformatf("vector set %s is missing a file", dir));
      finish_run();
    end
    $readmemh({dir, "/meta.hex"}, meta_mem);
    set_lines = int'(meta_mem[0]);
    set_configs = int'(meta_mem[1]);
    if ($isunknown(meta_mem[1]) || set_lines < 1 || set_configs < 1 || set_lines > MAX_LINES
        || set_configs > MAX_CONFIGS || set_lines * set_configs > MAX_EXPECT) begin
      fail($sformatf("set %s: meta.hex gives %0d triangles and %0d configurations", name, set_lines, set_configs));
      finish_run();
    end
    $readmemh({dir, "/triangles.hex"}, line_mem);
    $readmemh({dir, "/configs.hex"}, config_mem);
    $readmemh({dir, "/expect.hex"}, expect_mem);

    // format
    bad = 0;
    for (int t = 0; t < set_lines; t++) begin
      if ($isunknown(line_mem[t]) || line_mem[t][303:288] != 16'(t)) begin
        bad++;
      end
    end
    for (int c = 0; c < set_configs; c++) begin
      bad += int'($isunknown(config_mem[c]));
    end
    for (int i = 0; i < set_lines * set_configs; i++) begin
      logic [519:0] outputs;
      outputs = expect_mem[i];
      if ($isunknown(outputs) || outputs[519:516] > 3 || outputs[515:512] > 4
          || (outputs[519:516] == 3) != (outputs[515:512] != 0)) begin
        bad++;
      end
    end
    if (bad > 0) begin
      fail($sformatf("set %s: %0d lines missing or malformed", name, bad));
      finish_run();
    end
    $display("set %s: %0d triangles, %0d configurations", name, set_lines, set_configs);
  endfunction

  function automatic logic [519:0] expected(int config_index, int line);
    return expect_mem[config_index * set_lines + line];
  endfunction

  function automatic int outcome(int config_index, int line);
    logic [519:0] outputs;
    outputs = expected(config_index, line);
    return int'(outputs[519:516]);
  endfunction

  function automatic int stamp_count(int config_index, int line);
    logic [519:0] outputs;
    outputs = expected(config_index, line);
    return int'(outputs[515:512]);
  endfunction

  // lines offered
  int pick_list [MAX_LINES];
  int pick_count = 0;

  function automatic void pick_outcome(int config_index, int kind, int stamps);
    pick_count = 0;
    for (int t = 0; t < set_lines; t++) begin
      if (outcome(config_index, t) == kind && (stamps == 0 || stamp_count(config_index, t) == stamps)) begin
        pick_list[pick_count] = t;
        pick_count++;
      end
    end
  endfunction

  function automatic void pick_all();
    pick_count = set_lines;
    for (int t = 0; t < set_lines; t++) begin
      pick_list[t] = t;
    end
  endfunction

  // Lines whose outputs are visible under every configuration and differ between any two, so that a triangle shows
  // which configuration it met.
  function automatic void pick_telling();
    pick_count = 0;
    for (int t = 0; t < set_lines; t++) begin
      bit telling;
      telling = 1;
      for (int a = 0; a < set_configs; a++) begin
        telling &= outcome(a, t) >= 2;
        for (int b = 0; b < a; b++) begin
          telling &= expected(a, t) != expected(b, t);
        end
      end
      if (telling) begin
        pick_list[pick_count] = t;
        pick_count++;
      end
    end
  endfunction

  // scoreboard by seq
  byte entry_state [65536];
  int entry_line [65536];
  int entry_config [65536];
  byte entry_port [65536];
  byte entry_stamps [65536];
  int pending = 0;
  int next_seq = 0;
  int current_config = 0;
  int last_open = 0;

  function automatic void accept(logic [15:0] seq, int line);
    if (entry_state[seq] != FREE || current_config < 0) begin
      fail($sformatf("bench: seq %0d offered twice or with no configuration known", seq));
      return;
    end
    entry_state[seq] = OPEN;
    entry_line[seq] = line;
    entry_config[seq] = current_config;
    entry_port[seq] = -1;
    entry_stamps[seq] = 0;
    accepted++;
    if (outcome(current_config, line) >= 2) begin
      pending++;
    end
  endfunction

  function automatic void close_entry(logic [15:0] seq);
    if (outcome(entry_config[seq], entry_line[seq]) >= 2) begin
      pending--;
    end
    entry_state[seq] = CLOSED;
    judged++;
  endfunction

  function automatic string outcome_name(int kind);
    case (kind)
      0: return "culled";
      1: return "dropped";
      2: return "oversize";
      default: return "stamps";
    endcase
  endfunction

  function automatic void on_stamp(int port, logic [127:0] data);
    logic [15:0] seq;
    logic [519:0] outputs;
    logic [127:0] stamp;
    int n;
    seq = data[15:0];
    stamps_checked++;
    if (entry_state[seq] != OPEN) begin
      fail($sformatf("stamp%0d carried seq %0d, which is not in the block: %h", port, seq, data));
      return;
    end
    outputs = expected(entry_config[seq], entry_line[seq]);
    n = entry_stamps[seq];
    if (outputs[519:516] != 3) begin
      fail($sformatf("stamp%0d carried a stamp of seq %0d, expected %s (config %0d): %h", port, seq,
                     outcome_name(int'(outputs[519:516])), entry_config[seq], data));
      close_entry(seq);
      return;
    end
    if (entry_port[seq] >= 0 && entry_port[seq] != port) begin
      fail($sformatf("seq %0d: stamps on stamp%0d and stamp%0d", seq, entry_port[seq], port));
    end
    entry_port[seq] = byte'(port);
    stamp = outputs[128 * n +: 128];
    stamp[15:0] = seq;
    if (data !== stamp) begin
      fail($sformatf("seq %0d stamp %0d on stamp%0d (config %0d): expected %h seen %h", seq, n, port,
                     entry_config[seq], stamp, data));
    end
    entry_stamps[seq] = byte'(n + 1);
    if (n + 1 == int'(outputs[515:512])) begin
      close_entry(seq);
    end
  endfunction

  function automatic void on_word(logic [319:0] data);
    logic [15:0] seq;
    logic [319:0] word;
    seq = data[303:288];
    words_checked++;
    if (entry_state[seq] != OPEN) begin
      fail($sformatf("ovs carried seq %0d, which is not in the block", seq));
      return;
    end
    word = line_mem[entry_line[seq]];
    word[303:288] = seq;
    if (outcome(entry_config[seq], entry_line[seq]) != 2) begin
      fail($sformatf("ovs carried seq %0d, expected %s (config %0d)", seq,
                     outcome_name(outcome(entry_config[seq], entry_line[seq])), entry_config[seq]));
    end else if (entry_stamps[seq] != 0) begin
      fail($sformatf("seq %0d: oversize word after %0d stamps", seq, entry_stamps[seq]));
    end else if (data !== word) begin
      fail($sformatf("seq %0d: oversize word differs from the triangle word: expected %h seen %h", seq, word, data));
    end
    close_entry(seq);
  endfunction

  // Culled and dropped triangles leave nothing, so they are closed once their neighbours have all come out.
  function automatic void close_quiet();
    for (int s = last_open; s < next_seq; s++) begin
      logic [15:0] seq;
      seq = 16'(s);
      if (entry_state[seq] == OPEN) begin
        if (outcome(entry_config[seq], entry_line[seq]) >= 2) begin
          fail($sformatf("seq %0d (line %0d, config %0d) still misses outputs: expected %s, seen %0d stamps", seq,
                         entry_line[seq], entry_config[seq],
                         outcome_name(outcome(entry_config[seq], entry_line[seq])), entry_stamps[seq]));
        end
        close_entry(seq);
      end
    end
    pending = 0;
    last_open = next_seq;
  endfunction

  // Triangles in the block when a reset asserts are lost, and a later output of one is an error.
  function automatic void lose_open();
    for (int s = last_open; s < next_seq; s++) begin
      if (entry_state[16'(s)] == OPEN) begin
        entry_state[16'(s)] = CLOSED;
      end
    end
    pending = 0;
    last_open = next_seq;
  endfunction

  // credit receivers
  int mode [5];
  int latency [5];
  int percent [5];
  longint back_at [5][8];
  int held [5];
  int count [5];
  int due [5];
  int stall_left [5];
  longint restart_edge [5];
  int restarts_shown [5];
  int measure_next [5];
  longint window_start [5];
  int window_length [5];
  int window_left [5];
  int window_sent [5];

  function automatic int depth_of(int p);
    return p == OVS ? OVS_DEPTH : STAMP_DEPTH;
  endfunction

  function automatic string port_name(int p);
    return p == OVS ? "ovs" : $sformatf("stamp%0d", p);
  endfunction

  function automatic void reset_receivers();
    for (int p = 0; p < 5; p++) begin
      held[p] = 0;
      count[p] = depth_of(p);
      due[p] = 0;
      stall_left[p] = 0;
      restart_edge[p] = -1;
      window_left[p] = 0;
      measure_next[p] = 0;
    end
  endfunction

  function automatic string cycles_text(int cycles);
    return cycles == 1 ? "1 cycle" : $sformatf("%0d cycles", cycles);
  endfunction

  function automatic void close_window(int p);
    $display("%s: each credit back %s after its item, %0d items in %0d cycles from edge %0d, %0.2f a cycle",
             port_name(p), cycles_text(latency[p]), window_sent[p], window_length[p], window_start[p] + 1,
             real'(window_sent[p]) / real'(window_length[p]));
    if (window_sent[p] != window_length[p]) begin
      fail($sformatf("%s sent %0d items in the %0d cycles from edge %0d with each credit back %s after its item, %s",
                     port_name(p), window_sent[p], window_length[p], window_start[p] + 1, cycles_text(latency[p]),
                     "where the credit count keeps one a cycle"));
    end
  endfunction

  // One port in one cycle. The count is the port's count for this cycle: the depth at reset, less every item sent
  // and plus every credit returned before it.
  function automatic void port_cycle(int p, longint cycle);
    logic valid;
    bit give;
    valid = p == OVS ? ovs_valid : stamp_valid[p];
    if ($isunknown(valid)) begin
      fail($sformatf("%s_valid unknown", port_name(p)));
      valid = 1'b0;
    end
    if (valid) begin
      if (count[p] <= 0) begin
        fail($sformatf("%s sent an item seen at edge %0d without a credit", port_name(p), cycle + 1));
      end
      if (restart_edge[p] >= 0 && restarts_shown[p] < 3) begin
        $display("%s: the stall ended with the credit at edge %0d, first item after it seen at edge %0d",
                 port_name(p), restart_edge[p], cycle + 1);
        restarts_shown[p]++;
      end
      restart_edge[p] = -1;
      if (due[p] > 0) begin
        due[p]--;
      end
      if (p == OVS) begin
        on_word(ovs_data);
      end else begin
        on_stamp(p, stamp_data[p]);
      end
      if (held[p] < 8) begin
        back_at[p][held[p]] = cycle + longint'(latency[p]);
        held[p]++;
      end
    end else if (count[p] > 0 && due[p] > 0) begin
      fail($sformatf("%s_valid low at edge %0d with a credit count of %0d and items queued%s", port_name(p),
                     cycle + 1, count[p], restart_edge[p] >= 0 ? $sformatf(", the stall ended at edge %0d",
                     restart_edge[p]) : ""));
      due[p] = 0;
    end

    // rate window
    if (window_left[p] > 0 && cycle >= window_start[p]) begin
      window_sent[p] += int'(valid);
      window_left[p]--;
      if (window_left[p] == 0) begin
        close_window(p);
      end
    end

    // credit return
    give = 0;
    if (mode[p] != HOLD && held[p] > 0 && back_at[p][0] <= cycle) begin
      if (mode[p] == FIXED) begin
        give = 1;
      end else if (stall_left[p] > 0) begin
        stall_left[p]--;
      end else if (random_below(100) < 3) begin
        stall_left[p] = 4 + random_below(24);
      end else begin
        give = random_below(100) < percent[p];
      end
    end
    if (give) begin
      if (count[p] == 0) begin
        restart_edge[p] = cycle + 1;
        if (measure_next[p] > 0) begin
          window_start[p] = cycle + 1;
          window_length[p] = measure_next[p];
          window_left[p] = measure_next[p];
          window_sent[p] = 0;
          measure_next[p] = 0;
        end
      end
      for (int i = 0; i < 7; i++) begin
        back_at[p][i] = back_at[p][i + 1];
      end
      held[p]--;
    end
    credit[p] = give;
    count[p] = count[p] - int'(valid) + int'(give);
    if (count[p] < 0) begin
      count[p] = 0;
    end
    if (count[p] + held[p] != depth_of(p)) begin
      fail($sformatf("bench: %s count %0d and %0d held do not make the depth", port_name(p), count[p], held[p]));
    end
  endfunction

  // gclk engine
  // Every output is seen and every input driven at the falling edge, half a cycle away from the edge that samples
  // them, so the same bench holds on netlists without delays.
  bit judge = 0;
  bit scanning = 0;
  int offer_left = 0;
  int offer_percent = 100;
  logic [15:0] offer_seq [2];
  int offer_line [2];
  int refused = 0;
  int quiet_cycles = 0;

  always @(negedge gclk) begin : engine
    longint cycle;
    bit item;
    cycle = gcycle;

    if (!grst_n) begin
      if (judge && reset_edges > 0 && (tri_ready !== 2'b00 || stamp_valid !== 4'b0000 || ovs_valid !== 1'b0)) begin
        fail($sformatf("with grst_n low at edge %0d tri_ready is %b, stamp valids %b and ovs_valid %b", cycle,
                       tri_ready, stamp_valid, ovs_valid));
      end
      reset_receivers();
      lose_open();
      credit = '0;
      refused = 0;
    end else if (judge) begin
      item = (stamp_valid != 4'b0000) || ovs_valid;
      for (int p = 0; p < 5; p++) begin
        port_cycle(p, cycle);
      end
      quiet_cycles = item ? 0 : quiet_cycles + 1;
    end else begin
      credit = '0;
    end

    // triangle ports
    if (tri_valid == 2'b11 && tri_ready === 2'b00) begin
      refused++;
    end else begin
      refused = 0;
    end
    for (int k = 0; k < 2; k++) begin
      bit taken;
      taken = judge && grst_n && tri_valid[k] && tri_ready[k] === 1'b1;
      if (taken) begin
        accept(offer_seq[k], offer_line[k]);
      end
      if (!judge || !grst_n) begin
        tri_valid[k] = 1'b0;
      end else if (taken || !tri_valid[k]) begin
        if (offer_left > 0 && pick_count > 0 && random_below(100) < offer_percent) begin
          offer_seq[k] = 16'(next_seq);
          offer_line[k] = pick_list[random_below(pick_count)];
          next_seq++;
          offer_left--;
          tri_valid[k] = 1'b1;
          tri_data[k] = line_mem[offer_line[k]];
          tri_data[k][303:288] = offer_seq[k];
        end else begin
          tri_valid[k] = 1'b0;
        end
      end
    end

    if (scanning) begin
      for (int i = 0; i < CHAINS; i++) begin
        scan_in[i] = random_word()[0];
      end
    end
  end

  // ring packets
  logic [7:0] packet_header [MAX_PACKETS];
  logic [7:0] packet_address [MAX_PACKETS];
  logic [31:0] packet_data [MAX_PACKETS];
  longint byte_cycle [6 * MAX_PACKETS];
  realtime byte_cycle_start [6 * MAX_PACKETS];
  logic [7:0] byte_back [6 * MAX_PACKETS];
  int packets_sent = 0;
  int send_index = 0;
  int bytes_sent = 0;
  int bytes_back = 0;
  bit ring_judge = 0;
  string ring_step = "";
  bit ready_up = 0;
  longint ready_rise = 0;
  int ready_falls = 0;

  // ring engine, at the falling rclk edge like the gclk engine
  always @(negedge rclk) begin : ring_engine
    logic [7:0] value;
    if (ring_judge && rrst_n) begin
      if ($isunknown(ring_out_valid) || $isunknown(ring_ready)) begin
        fail("ring_out_valid or ring_ready unknown");
      end else if (ring_out_valid) begin
        if (bytes_back >= bytes_sent) begin
          fail($sformatf("ring byte %h left ring_out at rclk edge %0d with no packet in flight", ring_out_data,
                         rcycle));
        end else begin
          if (rcycle - byte_cycle[bytes_back] != RING_LATENCY) begin
            fail($sformatf("ring byte %0d left ring_out %0d rclk cycles after it entered", bytes_back,
                           rcycle - byte_cycle[bytes_back]));
          end
          byte_back[bytes_back] = ring_out_data;
          bytes_back++;
        end
      end
      if (bytes_back < bytes_sent && rcycle - byte_cycle[bytes_back] > 4 * RING_LATENCY) begin
        fail($sformatf("ring byte %0d did not come back", bytes_back));
        finish_run();
      end

      // once high, ring_ready may only fall after the bench has started a packet
      if (ring_ready) begin
        if (!ready_up) begin
          ready_rise = rcycle;
        end
        ready_up = 1;
      end else if (ready_up) begin
        ready_falls++;
        fail($sformatf("%s: ring_ready fell at rclk edge %0d, %s after it rose at edge %0d, %s", ring_step, rcycle,
                       cycles_text(int'(rcycle - ready_rise)), ready_rise, "with no packet started"));
        ready_up = 0;
      end
    end

    // sender
    if (send_index == 0) begin
      ring_in_valid = 1'b0;
      ring_in_data = 8'h00;
      if (ring_judge && rrst_n && packets_sent < packets_queued && ring_ready === 1'b1) begin
        ready_up = 0;
        send_index = 1;
        ring_in_valid = 1'b1;
        ring_in_data = packet_header[packets_sent];
      end
    end else begin
      case (send_index)
        1: value = packet_address[packets_sent];
        default: value = packet_data[packets_sent][8 * (send_index - 2) +: 8];
      endcase
      ring_in_data = value;
      send_index++;
    end
    if (ring_in_valid) begin
      byte_cycle[bytes_sent] = rcycle;
      byte_cycle_start[bytes_sent] = $realtime - RCLK_NS / 2.0;
      bytes_sent++;
    end
    if (send_index == 6) begin
      send_index = 0;
      packets_sent++;
    end
  end

  function automatic int ring_post(logic [7:0] header, logic [7:0] address, logic [31:0] data);
    int id;
    id = packets_queued;
    if (id >= MAX_PACKETS) begin
      fail("bench: too many ring packets");
      finish_run();
    end
    packet_header[id] = header;
    packet_address[id] = address;
    packet_data[id] = data;
    packets_queued++;
    return id;
  endfunction

  task automatic ring_wait(input int id);
    wait (bytes_back >= 6 * (id + 1));
  endtask

  function automatic logic [31:0] ring_value(int id);
    int first;
    first = 6 * id;
    if (byte_back[first] !== packet_header[id] || byte_back[first + 1] !== packet_address[id]) begin
      fail($sformatf("ring packet %0d (header %h address %h) came back with header %h address %h", id,
                     packet_header[id], packet_address[id], byte_back[first], byte_back[first + 1]));
    end
    return {byte_back[first + 5], byte_back[first + 4], byte_back[first + 3], byte_back[first + 2]};
  endfunction

  // top register 0x00
  int applies = 0;

  task automatic expect_status(input string label);
    int id;
    logic [31:0] value;
    id = ring_post(8'h01, 8'h00, random_word());
    ring_wait(id);
    value = ring_value(id);
    if (value !== {16'h0000, 8'(applies), 8'h00}) begin
      fail($sformatf("%s: status reads %h, expected %0d applies and no commit pending", label, value, applies));
    end
  endtask

  task automatic wait_ring_ready(input string label);
    int waited;
    waited = 0;
    while (ring_ready !== 1'b1) begin
      @(negedge rclk);
      waited++;
      if (waited > 600) begin
        fail($sformatf("%s: ring_ready still low after 600 rclk cycles", label));
        finish_run();
      end
    end
  endtask

  task automatic wait_tri_ready(input string label, input int limit);
    int waited;
    waited = 0;
    while (tri_ready !== 2'b11) begin
      @(negedge gclk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: tri_ready is %b %0d cycles on", label, tri_ready, limit));
        finish_run();
      end
    end
  endtask

  // broadcast writes of one configuration
  task automatic stage(input int config_index);
    int first;
    logic [31:0] value;
    first = packets_queued;
    for (int r = 0; r < CONFIG_REGS; r++) begin
      void'(ring_post(8'hF0, 8'(r), config_mem[config_index][32 * r +: 32]));
    end
    for (int r = 0; r < CONFIG_REGS; r++) begin
      ring_wait(first + r);
      value = ring_value(first + r);
      if (value !== config_mem[config_index][32 * r +: 32]) begin
        fail($sformatf("broadcast write of register %0d came back as %h", r, value));
      end
    end
  endtask

  task automatic program_config(input int config_index);
    int id;
    stage(config_index);
    id = ring_post(8'h02, 8'h00, 32'h0);
    ring_wait(id);
    void'(ring_value(id));
    wait_ring_ready("commit");
    applies++;
    current_config = config_index;
    expect_status("after a commit");
  endtask

  // both resets together
  task automatic power_on(input string label);
    if (packets_sent != packets_queued || send_index != 0 || bytes_back != bytes_sent) begin
      fail("bench: power-on with ring packets in flight");
    end
    @(negedge gclk);
    judge = 0;
    ring_judge = 0;
    #(0.2 * gclk_ns);
    grst_n = 1'b0;
    rrst_n = 1'b0;
    #61.7;
    grst_n = 1'b1;
    rrst_n = 1'b1;
    bytes_sent = 0;
    bytes_back = 0;
    packets_sent = 0;
    packets_queued = 0;
    ready_up = 0;
    @(posedge gclk);
    judge = 1;
    @(posedge rclk);
    ring_judge = 1;
    wait_ring_ready(label);
    wait_tri_ready(label, 200);
    applies = 1;
    current_config = -1;
    expect_status(label);
    $display("%s: ready at %0.1f ns", label, $realtime);
  endtask

  // receiver settings change at the rising edge, away from the engine
  task automatic set_receivers(input int stamp_mode, input int stamp_latency, input int ovs_mode,
                               input int ovs_latency);
    @(posedge gclk);
    for (int p = 0; p < 5; p++) begin
      mode[p] = p == OVS ? ovs_mode : stamp_mode;
      latency[p] = p == OVS ? ovs_latency : stamp_latency;
      percent[p] = 50;
    end
  endtask

  task automatic offer(input int triangles, input int rate);
    @(posedge gclk);
    if (next_seq + triangles > 65536) begin
      fail("bench: seq numbers would repeat");
      finish_run();
    end
    offer_left = triangles;
    offer_percent = rate;
  endtask

  task automatic drain(input string label, input int quiet);
    int waited;
    set_receivers(FIXED, 1, FIXED, 1);
    offer_left = 0;
    waited = 0;
    while (tri_valid != 2'b00 || pending > 0 || quiet_cycles < quiet) begin
      @(posedge gclk);
      waited++;
      if (waited > 20000) begin
        fail($sformatf("%s: %0d triangles still owe outputs after 20000 cycles", label, pending));
        break;
      end
    end
    close_quiet();
    @(posedge gclk);
    for (int p = 0; p < 5; p++) begin
      if (count[p] != depth_of(p)) begin
        fail($sformatf("%s: %s holds %0d credits after the drain, the depth is %0d", label, port_name(p), count[p],
                       depth_of(p)));
      end
    end
    if (tri_ready !== 2'b11) begin
      fail($sformatf("%s: tri_ready is %b with the block idle", label, tri_ready));
    end
  endtask

  // Holds the credits of the ports in the mask with triangles offered until the block backs up. A port that stops
  // while it still has credits has lost one.
  task automatic back_up(input string label, input bit [4:0] held_ports);
    int waited;
    @(posedge gclk);
    for (int p = 0; p < 5; p++) begin
      if (held_ports[p]) begin
        mode[p] = HOLD;
      end
    end
    offer_left = 60000 - next_seq;
    offer_percent = 100;
    waited = 0;
    while (refused < BACKUP_CYCLES) begin
      @(posedge gclk);
      waited++;
      if (waited > 12000) begin
        fail($sformatf("%s: the block did not back up with the credits held", label));
        finish_run();
      end
    end
    for (int p = 0; p < 5; p++) begin
      if (held_ports[p] && count[p] != 0) begin
        fail($sformatf("%s: %s stopped with %0d credits left while the block is backed up", label, port_name(p),
                       count[p]));
      end
    end
  endtask

  task automatic wait_due(input string label);
    int waited;
    waited = 0;
    while (due[0] > 0 || due[1] > 0 || due[2] > 0 || due[3] > 0 || due[OVS] > 0 || window_left[0] > 0
           || window_left[1] > 0 || window_left[2] > 0 || window_left[3] > 0 || window_left[OVS] > 0) begin
      @(posedge gclk);
      waited++;
      if (waited > 3000) begin
        fail($sformatf("%s: items due were not sent within 3000 cycles", label));
        break;
      end
    end
    for (int p = 0; p < 5; p++) begin
      if (measure_next[p] > 0) begin
        fail($sformatf("%s: %s never restarted, so its rate was not measured", label, port_name(p)));
        measure_next[p] = 0;
      end
    end
  endtask

  // stamp credit restart
  task automatic stamp_round(input string label, input int mode_set, input int first_latency,
                             input int second_latency);
    back_up(label, 5'b01111);
    @(posedge gclk);
    for (int p = 0; p < 4; p++) begin
      mode[p] = mode_set;
      latency[p] = p % 2 == 0 ? first_latency : second_latency;
      percent[p] = 45;
      due[p] = STAMPS_DUE;
      measure_next[p] = mode_set == FIXED ? STAMP_WINDOW : 0;
      restarts_shown[p] = 0;
    end
    wait_due(label);
  endtask

  // Light traffic leaves the queues mostly empty, so the counts climb back towards the depth between triangles and
  // credits meet sends at every count. The back-up that follows shows whether the block kept the count.
  task automatic light_traffic(input int cycles);
    set_receivers(RANDOM, 1, RANDOM, 1);
    for (int p = 0; p < 5; p++) begin
      percent[p] = 80;
    end
    offer(cycles / 8, 12);
    wait_cycles(cycles);
  endtask

  task automatic run_stamp_credit();
    load_set("workload");
    power_on("power-on");
    program_config(0);
    pick_outcome(0, 3, 4);
    light_traffic(1200);
    stamp_round("stamps, credits back after 6 and 7 cycles", FIXED, 6, 7);
    stamp_round("stamps, credits back after 7 and 6 cycles", FIXED, 7, 6);
    drain("stamp credits", 64);
    light_traffic(1200);
    stamp_round("stamps, random credit stalls", RANDOM, 1, 1);
    drain("stamp credits after the stalls", 64);
  endtask

  // oversize credit restart
  task automatic word_round(input string label, input int return_latency, input int window);
    back_up(label, 5'b10000);
    @(posedge gclk);
    mode[OVS] = FIXED;
    latency[OVS] = return_latency;
    due[OVS] = WORDS_DUE;
    measure_next[OVS] = window;
    restarts_shown[OVS] = 0;
    wait_due(label);
  endtask

  task automatic run_ovs_credit();
    load_set("oversize");
    power_on("power-on");
    program_config(0);
    pick_outcome(0, 2, 0);
    light_traffic(1200);
    word_round("oversize, credits back after 3 cycles", 3, 32);
    word_round("oversize, credits back after 2 cycles", 2, 32);
    word_round("oversize, credits back after 1 cycle", 1, 32);
    drain("oversize credits", 64);
    light_traffic(1200);
    word_round("oversize, credits back after 3 cycles again", 3, 32);
    drain("oversize credits", 64);
  endtask

  // gclk reset against the apply handshake
  int cut_before_return = 0;
  int cut_before_ready = 0;
  int cut_after_ready = 0;

  task automatic gclk_reset(input int cycles);
    @(negedge gclk);
    #(0.2 * gclk_ns);
    grst_n = 1'b0;
    repeat (cycles) @(negedge gclk);
    #(0.1 * gclk_ns);
    grst_n = 1'b1;
  endtask

  // The reset falls the given number of gclk cycles after the rclk edge that puts the commit's last byte on
  // ring_out. That edge is known as soon as the byte enters, since every byte takes RING_LATENCY rclk cycles.
  task automatic reset_point(input int offset, input int cycles, input int config_index);
    int id;
    realtime back_time;
    realtime fall_time;
    string label;
    label = $sformatf("gclk reset of %0d cycles at %0d after the commit", cycles, offset);
    ring_step = label;
    stage(config_index);
    id = ring_post(8'h02, 8'h00, 32'h0);
    wait (bytes_sent >= 6 * (id + 1));
    back_time = byte_cycle_start[6 * id + 5] + RING_LATENCY * RCLK_NS;
    fall_time = back_time + offset * gclk_ns;
    if (fall_time > $realtime) begin
      #(fall_time - $realtime);
    end
    if (offset < 0) begin
      cut_before_return++;
    end
    if (ring_ready !== 1'b1) begin
      cut_before_ready++;
      gclk_reset(cycles);
    end else begin
      cut_after_ready++;
      gclk_reset(cycles);
      wait_tri_ready(label, 16);
    end
    ring_wait(id);
    void'(ring_value(id));
    wait_ring_ready(label);

    // ring_ready is watched by the ring engine while the ring stays idle
    repeat (16) @(negedge rclk);
    applies++;
    current_config = config_index;
    expect_status(label);
    wait_tri_ready(label, 64);
    offer(8, 100);
    drain(label, 24);
  endtask

  task automatic run_apply_reset();
    load_set("config");
    power_on("power-on");
    pick_telling();
    if (pick_count < 8) begin
      fail($sformatf("set %s has %0d lines that tell its configurations apart", set_name, pick_count));
      finish_run();
    end
    set_receivers(FIXED, 1, FIXED, 1);
    reset_point(-60, 3, 0);
    reset_point(-8, 30, 1);
    for (int offset = 0; offset <= 24; offset += 8) begin
      reset_point(offset, 30, offset / 8 % 3);
    end
    for (int offset = 0; offset <= 40; offset++) begin
      reset_point(offset, 3, (offset + 2) % 3);
    end
    reset_point(160, 3, 0);
    if (cut_before_return < 2 || cut_after_ready < 1) begin
      fail($sformatf("%0d gclk resets fell before the commit returned and %0d after ring_ready rose", cut_before_return,
                     cut_after_ready));
    end
    $display("apply reset: %0d commits, gclk resets before the commit returned %0d, before ring_ready rose %0d, %s %0d",
             applies - 1, cut_before_return, cut_before_ready, "after it rose", cut_after_ready);
  endtask

  // scan shift and capture between traffic
  task automatic run_scan();
    load_set("corners");
    if (config_mem[0] !== RESET_CONFIG) begin
      fail($sformatf("set %s: configuration 0 is not the reset configuration", set_name));
      finish_run();
    end
    power_on("power-on");
    current_config = 0;
    pick_all();
    set_receivers(RANDOM, 1, RANDOM, 1);
    offer(2000, 100);
    wait_cycles(700);
    if (words_checked == 0 || stamps_checked == 0) begin
      fail("no oversize word or stamp before the scan modes");
    end

    // shift and capture at 10 ns
    @(posedge gclk);
    offer_left = 0;
    judge = 0;
    ring_judge = 0;
    gclk_ns = 10.0;
    repeat (3) @(negedge gclk);
    test_mode = 1'b1;
    scan_en = 1'b1;
    scanning = 1;
    repeat (400) @(negedge gclk);
    scanning = 0;
    scan_en = 1'b0;
    repeat (2) @(negedge gclk);

    // Test mode stays on until both resets are low, since it bypasses the reset synchronizers.
    #(0.2 * gclk_ns);
    grst_n = 1'b0;
    rrst_n = 1'b0;
    #1.0;
    test_mode = 1'b0;
    #40.0;
    gclk_ns = rated_ns;
    power_on("power-on after the scan modes");
    current_config = 0;
    set_receivers(RANDOM, 1, RANDOM, 1);
    offer(1500, 100);
    wait_cycles(1200);
    drain("after the scan modes", 64);
  endtask

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(posedge gclk);
  endtask

  // main
  initial begin
    for (int i = 0; i < 65536; i++) begin
      entry_state[i] = FREE;
    end
    for (int p = 0; p < 5; p++) begin
      mode[p] = FIXED;
      latency[p] = 1;
      percent[p] = 100;
      restarts_shown[p] = 0;
    end
    reset_receivers();
    rated_ns = rated_period();
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "stamp_credit";
    end
    if (!$value$plusargs("cases=%s", cases_dir)) begin
      cases_dir = "tests/cases";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = random_state ^ (64'(seed) * 64'hD6E8FEB86659FD93);
    end
    $display("run %s, gclk period %0.3f ns, vectors from %s", test_name, rated_ns, cases_dir);
    case (test_name)
      "stamp_credit": run_stamp_credit();
      "ovs_credit": run_ovs_credit();
      "apply_reset": run_apply_reset();
      "scan": run_scan();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
