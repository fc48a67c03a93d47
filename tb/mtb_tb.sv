module mtb_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_TRI = 8192;
  localparam int MAX_CFG = 64;
  localparam int MAX_EXP = 32768;
  localparam int MAX_RING_BYTES = 65536;
  localparam int STAMP_DEPTH = 8;
  localparam int OVS_DEPTH = 4;
  localparam int OVS_PORT = 4;
  localparam int MAX_WIN = 64;
  localparam int MAX_REQ = 8192;
  localparam int STAMP_BURST = 64;
  localparam int MAX_TILES = 12;

  // configuration families of the tiles set, one configuration a tile
  localparam int WINDOWS = 0;
  localparam int SHIFTED = 12;
  localparam int SWITCHED = 24;

  // scoreboard states
  localparam byte FREE = 0;
  localparam byte OPEN = 1;
  localparam byte LOST = 2;
  localparam byte CLOSED = 3;

  // credit return modes
  localparam byte PROMPT = 0;
  localparam byte RANDOM = 1;
  localparam byte SLOW = 2;
  localparam byte HOLD = 3;

  // ports
  logic gclk = 1'b0;
  logic rclk = 1'b0;
  logic grst_n = 1'b1;
  logic rrst_n = 1'b1;

  logic [1:0] tri_valid = '0;
  logic [1:0][319:0] tri_data = '0;
  wire [1:0] tri_ready;

  wire ovs_valid;
  wire [319:0] ovs_data;
  wire [3:0] stamp_valid;
  wire [3:0][127:0] stamp_data;
  logic [4:0] credit = '0;

  logic tex_in_valid = 1'b0;
  logic [16:0] tex_in_tag = '0;
  logic [511:0] tex_in_data = '0;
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

  mtb dut (
    .gclk(gclk),
    .rclk(rclk),
    .grst_n(grst_n),
    .rrst_n(rrst_n),
    .tri0_valid(tri_valid[0]),
    .tri0_data(tri_data[0]),
    .tri0_ready(tri_ready[0]),
    .tri1_valid(tri_valid[1]),
    .tri1_data(tri_data[1]),
    .tri1_ready(tri_ready[1]),
    .ovs_valid(ovs_valid),
    .ovs_data(ovs_data),
    .ovs_credit(credit[OVS_PORT]),
    .stamp0_valid(stamp_valid[0]),
    .stamp0_data(stamp_data[0]),
    .stamp0_credit(credit[0]),
    .stamp1_valid(stamp_valid[1]),
    .stamp1_data(stamp_data[1]),
    .stamp1_credit(credit[1]),
    .stamp2_valid(stamp_valid[2]),
    .stamp2_data(stamp_data[2]),
    .stamp2_credit(credit[2]),
    .stamp3_valid(stamp_valid[3]),
    .stamp3_data(stamp_data[3]),
    .stamp3_credit(credit[3]),
    .tex_in_valid(tex_in_valid),
    .tex_in_tag(tex_in_tag),
    .tex_in_data(tex_in_data),
    .tex_out_valid(tex_out_valid),
    .tex_out_tag(tex_out_tag),
    .tex_out_data(tex_out_data),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_ready(ring_ready),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in('0),
    .scan_out()
  );

  // run options
  string test_name;
  string cases_dir;
  string set_name;
  real period_ns;
  int seed;
  int window_cycles;
  int settle_cycles;
  real watchdog_us;

  // error reporting
  int errors = 0;
  bit finished = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) begin
      $display("ERROR %0.3f ns [%s] %s", $realtime, test_name, message);
    end
    if (errors == 40) begin
      $display("ERROR further errors are counted only");
    end
  endfunction

  // random numbers
  logic [63:0] rng_engine = 64'h9E3779B97F4A7C15;
  logic [63:0] rng_main = 64'hD1B54A32D192ED03;
  logic [63:0] rng_ring = 64'h8CB92BA72F3D8DD7;

  function automatic logic [31:0] rand_engine();
    rng_engine = rng_engine ^ (rng_engine << 13);
    rng_engine = rng_engine ^ (rng_engine >> 7);
    rng_engine = rng_engine ^ (rng_engine << 17);
    return rng_engine[63:32];
  endfunction

  function automatic logic [31:0] rand_main();
    rng_main = rng_main ^ (rng_main << 13);
    rng_main = rng_main ^ (rng_main >> 7);
    rng_main = rng_main ^ (rng_main << 17);
    return rng_main[63:32];
  endfunction

  function automatic logic [31:0] rand_ring();
    rng_ring = rng_ring ^ (rng_ring << 13);
    rng_ring = rng_ring ^ (rng_ring >> 7);
    rng_ring = rng_ring ^ (rng_ring << 17);
    return rng_ring[63:32];
  endfunction

  function automatic int rand_range(int low, int high);
    return low + int'(rand_main() % (high - low + 1));
  endfunction

  // vector set
  logic [31:0] meta_mem [0:3 * MAX_CFG + 1];
  logic [319:0] tri_mem [0:MAX_TRI-1];
  logic [223:0] cfg_mem [0:MAX_CFG-1];
  logic [519:0] exp_mem [0:MAX_EXP-1];
  int set_t = 0;
  int set_c = 0;

  // scoreboard by sequence number
  byte sb_state [65536];
  int sb_pos [65536];
  logic [MAX_CFG-1:0] sb_mask [65536];
  byte sb_win [65536];
  longint sb_cycle [65536];
  realtime sb_time [65536];
  byte sb_port [65536];
  byte sb_rx_count [65536];
  byte sb_ovs_count [65536];
  bit sb_ovs_bad [65536];
  bit sb_complete [65536];
  logic [127:0] sb_rx [65536][4];
  int sb_family [65536];
  int sb_family_new [65536];
  byte sb_tile [65536];
  int line_of [65536];
  logic [15:0] accept_list [65536];
  int accept_count = 0;
  int eval_pos = 0;
  int pending_visible = 0;
  int expected_drops = 0;
  int expected_culls = 0;
  int expected_oversize = 0;

  // commit switch windows
  logic [MAX_CFG-1:0] accept_mask = '0;
  byte accept_win = 0;
  int accept_family = -1;
  int accept_family_new = -1;
  bit commit_families = 0;
  int win_old [MAX_WIN];
  int win_new [MAX_WIN];
  realtime win_return_time [MAX_WIN];
  longint win_max_old [MAX_WIN];
  longint win_min_new [MAX_WIN];
  int win_count_old [MAX_WIN];
  int win_count_new [MAX_WIN];
  int win_count_both [MAX_WIN];
  int win_used = 0;
  int windows_reported = 0;
  longint win_stop [MAX_WIN];
  longint win_restart [MAX_WIN];

  // both triangle ports low, the longest such gap while a commit is watched
  bit ready_low = 0;
  longint low_start = 0;
  bit gap_watch = 0;
  longint gap_start = -1;
  longint gap_end = -1;

  // outputs by tile
  int aim_tile [MAX_TRI];
  int aim_kind [MAX_TRI];
  int pick_list [MAX_TRI];
  int pick_count = 0;
  int stamp_cover [4][MAX_TILES];
  int ovs_cover [MAX_TILES];
  int last_tile [MAX_WIN][2];
  longint last_cycle [MAX_WIN][2];

  // offered triangle stream
  int stream_pos = 0;
  int stream_end = 0;
  int offer_pct = 100;
  bit garbage_when_idle = 0;
  int tri_pos [2];

  // gclk engine state
  longint gcycle = 0;
  bit judge = 0;
  int reset_cycles = 0;
  bit in_reset = 0;
  int quiet_cycles = 0;
  int occupancy [5];
  byte credit_mode [5];
  int credit_pct [5];
  int credit_every [5];
  int stall_left [5];
  int stall_permille = 0;
  int accepted_total = 0;
  bit measure_on = 0;
  int measure_accepted = 0;
  int ovs_words = 0;
  int stamps_seen = 0;
  int triangles_judged = 0;
  longint last_ovs_cycle = 0;
  bit bus_random_every_cycle = 0;
  int bus_edges = 0;
  logic [529:0] bus_history [3];
  int bus_checked = 0;
  int burst_left [4];
  int burst_seen [4];

  // ring state
  int num_tiles = 12;
  bit ring_judge = 0;
  longint rcycle = 0;
  int ring_tx_bytes = 0;
  int ring_rx_bytes = 0;
  logic [7:0] ring_tx_data [MAX_RING_BYTES];
  longint ring_tx_cycle [MAX_RING_BYTES];
  logic [7:0] ring_rx_data [MAX_RING_BYTES];
  realtime ring_rx_time [MAX_RING_BYTES];
  bit ring_lost [MAX_RING_BYTES];
  int ring_latency = 0;
  int ring_unsolicited = 0;
  int ring_reset_cycles = 0;
  realtime ring_aligned_at = -1.0;
  int ring_posted = 0;
  int ring_started = 0;
  int ring_returned = 0;
  logic [7:0] req_header [MAX_REQ];
  logic [7:0] req_address [MAX_REQ];
  logic [31:0] req_data [MAX_REQ];
  bit req_lone [MAX_REQ];
  int req_packet [MAX_REQ];
  longint req_sent_cycle [MAX_REQ];
  int config_regs = 7;
  bit commit_lone_byte = 0;
  int ring_gap_pct = 0;

  // tile counts, as last read, and the rclk cycle of the last gclk reset's assertion
  localparam int COUNTS_SUMS = 0;
  localparam int COUNTS_KEPT = 1;
  localparam int COUNTS_CLEARED = 2;
  logic [31:0] count_values [MAX_TILES][3];
  longint grst_fall_rcycle = -100;

  function automatic real gclk_period();
    real value;
    if (!$value$plusargs("period_ns=%f", value)) begin
      value = 0.889;
    end
    return value;
  endfunction

  // clocks
  initial begin
    real high_ns;
    real low_ns;
    period_ns = gclk_period();
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    low_ns = period_ns - high_ns;
    forever begin
      #(low_ns) gclk = 1'b1;
      #(high_ns) gclk = 1'b0;
    end
  end

  // rclk, out of phase
  initial begin
    #3.3;
    forever begin
      rclk = 1'b1;
      #5.0;
      rclk = 1'b0;
      #5.0;
    end
  end

  always @(posedge rclk) begin
    rcycle <= rcycle + 1;
  end

  // watchdog
  initial begin
    #1.0;
    forever begin
      #1000.0;
      if ($realtime > watchdog_us * 1000.0 && !finished) begin
        fail($sformatf("watchdog: run still going after %0.1f us", watchdog_us));
        finish_run();
      end
    end
  end

  // set loading
  function automatic bit file_exists(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      return 0;
    end
    $fclose(fd);
    return 1;
  endfunction

  task automatic load_set(string name);
    string dir;
    string files [4];
    dir = {cases_dir, "/", name};
    set_name = name;
    files[0] = {dir, "/meta.hex"};
    files[1] = {dir, "/triangles.hex"};
    files[2] = {dir, "/configs.hex"};
    files[3] = {dir, "/expect.hex"};
    foreach (files[i]) begin
      if (!file_exists(files[i])) begin
        fail($sformatf("vector file %s is missing", files[i]));
        finish_run();
      end
    end
    foreach (meta_mem[i]) begin
      meta_mem[i] = '1;
    end
    $readmemh(files[0], meta_mem);
    set_t = int'(meta_mem[0]);
    set_c = int'(meta_mem[1]);
    if ($isunknown(meta_mem[0]) || $isunknown(meta_mem[1]) || set_t < 1 || set_c < 1
        || set_t > MAX_TRI || set_c > MAX_CFG || set_t * set_c > MAX_EXP) begin
      fail($sformatf("set %s: meta.hex gives %0d triangles and %0d configurations, beyond the bench's arrays",
                     name, set_t, set_c));
      finish_run();
    end

    // counted totals, three lines a configuration
    for (int i = 2; i < 3 * set_c + 2; i++) begin
      if ($isunknown(meta_mem[i]) || meta_mem[i] > 32'(set_t)) begin
        fail($sformatf("set %s: meta.hex line %0d is missing or not a total of at most %0d triangles", name, i, set_t));
        finish_run();
      end
    end
    $readmemh(files[1], tri_mem);
    $readmemh(files[2], cfg_mem);
    $readmemh(files[3], exp_mem);
    check_set();
    $display("set %s: %0d triangles, %0d configurations", name, set_t, set_c);
  endtask

  // set format checks
  task automatic check_set();
    int bad = 0;
    int totals [MAX_CFG][3];
    for (int c = 0; c < set_c; c++) begin
      totals[c] = '{0, 0, 0};
    end
    for (int t = 0; t < set_t; t++) begin
      if ($isunknown(tri_mem[t]) || tri_mem[t][303:288] != 16'(t)) begin
        bad++;
        if (bad < 4) begin
          fail($sformatf("set %s: triangle line %0d is missing or its seq is not the line number", set_name, t));
        end
      end
    end
    for (int c = 0; c < set_c; c++) begin
      if ($isunknown(cfg_mem[c])) begin
        fail($sformatf("set %s: configuration line %0d is missing", set_name, c));
      end
    end
    for (int line = 0; line < set_t * set_c; line++) begin
      logic [519:0] e;
      int outcome;
      int count;
      int t;
      e = exp_mem[line];
      t = line % set_t;
      outcome = int'(e[519:516]);
      count = int'(e[515:512]);
      if ($isunknown(e) || outcome > 3 || count > 4 || (outcome == 3) != (count > 0)) begin
        bad++;
        if (bad < 8) begin
          fail($sformatf("set %s: expect line %0d is missing or malformed", set_name, line));
        end
        continue;
      end
      case (outcome)
        0: totals[line / set_t][1]++;
        1: totals[line / set_t][0]++;
        2: totals[line / set_t][2]++;
        default: ;
      endcase
      for (int s = 0; s < 4; s++) begin
        logic [127:0] stamp;
        stamp = e[128 * s +: 128];
        if (s < count && stamp[15:0] != 16'(t)) begin
          bad++;
          if (bad < 8) begin
            fail($sformatf("set %s: expect line %0d stamp %0d has seq %h", set_name, line, s, stamp[15:0]));
          end
        end
        if (s >= count && stamp != '0) begin
          bad++;
          if (bad < 8) begin
            fail($sformatf("set %s: expect line %0d has data in unused stamp %0d", set_name, line, s));
          end
        end
      end
    end
    for (int c = 0; c < set_c; c++) begin
      for (int k = 0; k < 3; k++) begin
        if (32'(totals[c][k]) != meta_mem[3 * c + 2 + k]) begin
          bad++;
          fail($sformatf("set %s config %0d: expect.hex gives %0d for %s, meta.hex %0d", set_name, c,
                         totals[c][k], count_name(k), meta_mem[3 * c + 2 + k]));
        end
      end
    end
    if (bad > 0) begin
      finish_run();
    end
  endtask

  // stream words and expectations
  function automatic logic [15:0] seq_at(int pos);
    return 16'(pos);
  endfunction

  // The stream runs through the set in order, or draws from the pick list while one is set.
  function automatic void choose_line(int pos);
    if (pick_count > 0) begin
      line_of[pos[15:0]] = pick_list[rand_engine() % pick_count];
    end else begin
      line_of[pos[15:0]] = pos % set_t;
    end
  endfunction

  function automatic logic [319:0] word_at(int pos);
    logic [319:0] word;
    word = tri_mem[line_of[pos[15:0]]];
    word[303:288] = seq_at(pos);
    return word;
  endfunction

  function automatic logic [519:0] expect_of(logic [15:0] seq, int c);
    return exp_mem[c * set_t + line_of[sb_pos[seq][15:0]]];
  endfunction

  function automatic int outcome_of(logic [15:0] seq, int c);
    logic [519:0] e;
    e = expect_of(seq, c);
    return int'(e[519:516]);
  endfunction

  function automatic int stamps_of(logic [15:0] seq, int c);
    logic [519:0] e;
    e = expect_of(seq, c);
    return int'(e[515:512]);
  endfunction

  function automatic logic [127:0] stamp_of(logic [15:0] seq, int c, int s);
    logic [519:0] e;
    logic [127:0] stamp;
    e = expect_of(seq, c);
    stamp = e[128 * s +: 128];
    stamp[15:0] = seq;
    return stamp;
  endfunction

  function automatic int single_config(logic [MAX_CFG-1:0] mask);
    int found = -1;
    for (int c = 0; c < MAX_CFG; c++) begin
      if (mask[c]) begin
        if (found >= 0) begin
          return -1;
        end
        found = c;
      end
    end
    return found;
  endfunction

  function automatic int first_config(logic [MAX_CFG-1:0] mask);
    for (int c = 0; c < MAX_CFG; c++) begin
      if (mask[c]) begin
        return c;
      end
    end
    return 0;
  endfunction

  // counted outcomes, in the order of registers 0x10 to 0x12
  function automatic string count_name(int k);
    case (k)
      0: return "drop_count";
      1: return "cull_count";
      default: return "oversize_count";
    endcase
  endfunction

  // Culls and oversize triangles are counted once judged, when the configuration that a triangle met is known.
  function automatic void count_outcome(logic [15:0] seq, int c);
    case (outcome_of(seq, c))
      0: expected_culls++;
      2: expected_oversize++;
      default: ;
    endcase
  endfunction

  function automatic string outcome_name(int outcome);
    case (outcome)
      0: return "culled";
      1: return "dropped";
      2: return "oversize";
      default: return "stamps";
    endcase
  endfunction

  // triangle acceptance
  function automatic void accept(int port, int pos);
    logic [15:0] seq;
    int c;
    seq = seq_at(pos);
    if (sb_state[seq] != FREE) begin
      fail($sformatf("bench: seq %0d offered twice in one run", seq));
    end
    sb_state[seq] = in_reset ? LOST : OPEN;
    sb_pos[seq] = pos;
    sb_mask[seq] = accept_mask;
    sb_win[seq] = accept_win;
    sb_cycle[seq] = gcycle;
    sb_time[seq] = $realtime;
    sb_port[seq] = -1;
    sb_rx_count[seq] = 0;
    sb_ovs_count[seq] = 0;
    sb_ovs_bad[seq] = 0;
    sb_complete[seq] = 0;
    sb_family[seq] = accept_family;
    sb_family_new[seq] = accept_family_new;
    sb_tile[seq] = -1;
    accept_list[accept_count[15:0]] = seq;
    accept_count++;
    accepted_total++;
    if (measure_on) begin
      measure_accepted++;
    end
    if (in_reset) begin
      return;
    end
    c = first_config(accept_mask);
    if (outcome_of(seq, c) == 1) begin
      expected_drops++;
    end
    if (accept_family < 0 && single_config(accept_mask) >= 0 && outcome_of(seq, c) >= 2) begin
      pending_visible++;
    end
  endfunction

  // tiles and ports
  function automatic int row_size();
    return num_tiles / 2;
  endfunction

  // Each row splits into a group of three tiles and a group of the rest, west to east in tile numbers.
  function automatic int group_of(int tile);
    int row;
    row = tile / row_size();
    return 2 * row + (tile % row_size() >= 3 ? 1 : 0);
  endfunction

  function automatic string group_text(int port);
    string text;
    text = "";
    for (int t = 0; t < num_tiles; t++) begin
      if (group_of(t) == port) begin
        text = {text, text == "" ? "" : " ", $sformatf("%0d", t)};
      end
    end
    return text;
  endfunction

  // The tile whose configuration in the family explains the first output, -1 when none does and -2 when several do.
  function automatic int tile_of_item(logic [15:0] seq, int family, bit oversize, logic [127:0] stamp);
    int found;
    found = -1;
    if (family < 0) begin
      return -1;
    end
    for (int t = 0; t < num_tiles; t++) begin
      int c;
      bit match;
      c = family + t;
      match = oversize ? outcome_of(seq, c) == 2 : outcome_of(seq, c) == 3 && stamp_of(seq, c, 0) === stamp;
      if (match) begin
        if (found >= 0) begin
          return -2;
        end
        found = t;
      end
    end
    return found;
  endfunction

  function automatic void attribute(logic [15:0] seq, int port, bit oversize, logic [127:0] stamp);
    int old_tile;
    int new_tile;
    int tile;
    old_tile = tile_of_item(seq, sb_family[seq], oversize, stamp);
    new_tile = tile_of_item(seq, sb_family_new[seq], oversize, stamp);
    tile = old_tile >= 0 ? old_tile : new_tile;
    if (old_tile >= 0 && new_tile >= 0 && old_tile != new_tile) begin
      tile = -1;
    end
    if (tile < 0) begin
      return;
    end
    sb_tile[seq] = byte'(tile);
    if (oversize) begin
      ovs_cover[tile]++;
      return;
    end
    assert (group_of(tile) == port)
    else fail($sformatf("seq %0d: stamps of tile %0d on stamp%0d, which serves tiles %s", seq, tile, port,
                        group_text(port)));
    stamp_cover[port][tile]++;
  endfunction

  function automatic bit entry_live(logic [15:0] seq, string what, int port);
    if (sb_state[seq] == FREE) begin
      fail($sformatf("%s on port %0d for seq %0d, which was never accepted", what, port, seq));
      return 0;
    end
    if (sb_state[seq] == CLOSED) begin
      fail($sformatf("%s on port %0d for seq %0d after its triangle was finished or lost", what, port, seq));
      return 0;
    end
    return 1;
  endfunction

  function automatic void finish_entry(logic [15:0] seq);
    if (!sb_complete[seq]) begin
      sb_complete[seq] = 1;
      if (sb_state[seq] == OPEN) begin
        pending_visible--;
      end
    end
  endfunction

  // stamp checks
  function automatic void on_stamp(int k, logic [127:0] data);
    logic [15:0] seq;
    int n;
    int c;
    seq = data[15:0];
    stamps_seen++;
    if (!entry_live(seq, "stamp", k)) begin
      return;
    end
    if (sb_port[seq] < 0) begin
      sb_port[seq] = byte'(k);
    end else if (sb_port[seq] != k) begin
      fail($sformatf("seq %0d: stamps on ports %0d and %0d", seq, sb_port[seq], k));
    end
    n = sb_rx_count[seq];
    if (n >= 4) begin
      fail($sformatf("seq %0d: a fifth stamp on port %0d: %h", seq, k, data));
      return;
    end
    sb_rx[seq][n] = data;
    sb_rx_count[seq] = byte'(n + 1);
    if (sb_ovs_count[seq] != 0) begin
      fail($sformatf("seq %0d: stamp on port %0d after an oversize word", seq, k));
    end
    if (sb_family[seq] >= 0) begin
      if (n == 0) begin
        attribute(seq, k, 0, data);
      end
      return;
    end
    c = single_config(sb_mask[seq]);
    if (c < 0) begin
      return;
    end
    if (outcome_of(seq, c) != 3) begin
      fail($sformatf("seq %0d: stamp on port %0d, expected %s (config %0d): seen %h",
                     seq, k, outcome_name(outcome_of(seq, c)), c, data));
    end else if (n >= stamps_of(seq, c)) begin
      fail($sformatf("seq %0d: stamp %0d on port %0d beyond the %0d expected: seen %h",
                     seq, n, k, stamps_of(seq, c), data));
    end else begin
      if (data !== stamp_of(seq, c, n)) begin
        fail($sformatf("seq %0d: stamp %0d on port %0d (config %0d): expected %h seen %h",
                       seq, n, k, c, stamp_of(seq, c, n), data));
      end
      if (n + 1 == stamps_of(seq, c)) begin
        finish_entry(seq);
      end
    end
  endfunction

  // oversize word checks
  function automatic void on_ovs(logic [319:0] data);
    logic [15:0] seq;
    int c;
    seq = data[303:288];
    ovs_words++;
    last_ovs_cycle = gcycle;
    if (!entry_live(seq, "oversize word", OVS_PORT)) begin
      return;
    end
    sb_ovs_count[seq]++;
    if (sb_ovs_count[seq] > 1) begin
      fail($sformatf("seq %0d: oversize word seen %0d times", seq, sb_ovs_count[seq]));
    end
    if (data !== word_at(sb_pos[seq])) begin
      sb_ovs_bad[seq] = 1;
      fail($sformatf("seq %0d: oversize word differs from the triangle word: expected %h seen %h",
                     seq, word_at(sb_pos[seq]), data));
    end
    if (sb_rx_count[seq] != 0) begin
      fail($sformatf("seq %0d: oversize word after %0d stamps", seq, sb_rx_count[seq]));
    end
    if (sb_family[seq] >= 0) begin
      if (sb_ovs_count[seq] == 1) begin
        attribute(seq, OVS_PORT, 1, '0);
      end
      return;
    end
    c = single_config(sb_mask[seq]);
    if (c < 0) begin
      return;
    end
    if (outcome_of(seq, c) != 2) begin
      fail($sformatf("seq %0d: oversize word, expected %s (config %0d)", seq, outcome_name(outcome_of(seq, c)), c));
    end else begin
      finish_entry(seq);
    end
  endfunction

  // complete match against one configuration
  function automatic bit fits(logic [15:0] seq, int c);
    int outcome;
    outcome = outcome_of(seq, c);
    if (outcome <= 1) begin
      return sb_rx_count[seq] == 0 && sb_ovs_count[seq] == 0;
    end
    if (outcome == 2) begin
      return sb_rx_count[seq] == 0 && sb_ovs_count[seq] == 1 && !sb_ovs_bad[seq];
    end
    if (sb_ovs_count[seq] != 0 || sb_rx_count[seq] != stamps_of(seq, c)) begin
      return 0;
    end
    for (int s = 0; s < stamps_of(seq, c); s++) begin
      if (sb_rx[seq][s] !== stamp_of(seq, c, s)) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic string seen_text(logic [15:0] seq);
    string text;
    text = $sformatf("%0d stamps, %0d oversize words", sb_rx_count[seq], sb_ovs_count[seq]);
    for (int s = 0; s < sb_rx_count[seq] && s < 4; s++) begin
      text = {text, $sformatf(" %h", sb_rx[seq][s])};
    end
    return text;
  endfunction

  function automatic string expected_text(logic [15:0] seq, int c);
    string text;
    text = $sformatf("%s", outcome_name(outcome_of(seq, c)));
    if (outcome_of(seq, c) == 3) begin
      text = {text, $sformatf(" %0d:", stamps_of(seq, c))};
      for (int s = 0; s < stamps_of(seq, c); s++) begin
        text = {text, $sformatf(" %h", stamp_of(seq, c, s))};
      end
    end
    return text;
  endfunction

  // judgement of drained triangles
  function automatic void evaluate();
    int w;
    for (int i = eval_pos; i < accept_count; i++) begin
      logic [15:0] seq;
      int c;
      seq = accept_list[i[15:0]];
      if (sb_state[seq] != OPEN) begin
        continue;
      end
      sb_state[seq] = CLOSED;
      triangles_judged++;
      if (sb_family[seq] >= 0) begin
        judge_tiled(seq);
        continue;
      end
      c = single_config(sb_mask[seq]);
      if (c >= 0) begin
        if (!fits(seq, c)) begin
          fail($sformatf("seq %0d (config %0d) incomplete: expected %s, seen %s",
                         seq, c, expected_text(seq, c), seen_text(seq)));
        end
        count_outcome(seq, c);
        continue;
      end
      w = sb_win[seq];
      begin
        bit old_fits;
        bit new_fits;
        old_fits = fits(seq, win_old[w]);
        new_fits = fits(seq, win_new[w]);
        if (!old_fits && !new_fits) begin
          fail($sformatf("seq %0d accepted during commit %0d fits neither config %0d nor %0d: seen %s, old %s, new %s",
                         seq, w, win_old[w], win_new[w], seen_text(seq),
                         expected_text(seq, win_old[w]), expected_text(seq, win_new[w])));
        end else begin
          check_switch(seq, w, new_fits && !old_fits, old_fits && !new_fits, win_new[w]);
          count_outcome(seq, old_fits ? win_old[w] : win_new[w]);
        end
        if (old_fits && !new_fits) begin
          win_count_old[w]++;
          if (sb_cycle[seq] > win_max_old[w]) begin
            win_max_old[w] = sb_cycle[seq];
          end
        end else if (new_fits && !old_fits) begin
          win_count_new[w]++;
          if (sb_cycle[seq] < win_min_new[w]) begin
            win_min_new[w] = sb_cycle[seq];
          end
          if (win_return_time[w] > 0.0 && sb_time[seq] < win_return_time[w] - 20.0) begin
            fail($sformatf("seq %0d accepted at %0.1f ns used config %0d, but commit %0d returned only at %0.1f ns",
                           seq, sb_time[seq], win_new[w], w, win_return_time[w]));
          end
        end else if (old_fits) begin
          win_count_both[w]++;
        end
      end
    end
    eval_pos = accept_count;
  endfunction

  // Triangles taken before both ports fell for the apply must see the old configuration, and those taken after they
  // rose the new one.
  function automatic void check_switch(logic [15:0] seq, int w, bit only_new, bit only_old, int config_new);
    if (win_stop[w] < 0) begin
      return;
    end
    if (only_new && sb_cycle[seq] < win_stop[w]) begin
      fail($sformatf("seq %0d taken in cycle %0d used config %0d of commit %0d, whose apply stopped the ports only in %s %0d",
                     seq, sb_cycle[seq], config_new, w, "cycle", win_stop[w]));
    end
    if (only_old && sb_cycle[seq] >= win_restart[w]) begin
      fail($sformatf("seq %0d taken in cycle %0d used the old config of commit %0d, applied by cycle %0d", seq,
                     sb_cycle[seq], w, win_restart[w]));
    end
  endfunction

  // outcome against every tile's configuration in its families
  function automatic void judge_tiled(logic [15:0] seq);
    int fitting;
    int tile;
    int tile_config;
    bit old_fits;
    bit new_fits;
    int w;
    fitting = 0;
    tile = -1;
    tile_config = -1;
    old_fits = 0;
    new_fits = 0;
    for (int t = 0; t < num_tiles; t++) begin
      bit this_old;
      bit this_new;
      this_old = fits(seq, sb_family[seq] + t);
      this_new = sb_family_new[seq] >= 0 && fits(seq, sb_family_new[seq] + t);
      if (this_old || this_new) begin
        fitting++;
        tile = t;
        tile_config = this_old ? sb_family[seq] + t : sb_family_new[seq] + t;
        old_fits |= this_old;
        new_fits |= this_new;
      end
    end
    if (fitting == 0) begin
      fail($sformatf("seq %0d fits the configuration of no tile: seen %s, tile 0 expects %s", seq, seen_text(seq),
                     expected_text(seq, sb_family[seq])));
      return;
    end
    count_outcome(seq, tile_config);
    if (sb_rx_count[seq] == 0 && sb_ovs_count[seq] == 0) begin
      return;
    end
    if (fitting > 1) begin
      fail($sformatf("bench: seq %0d of set %s fits %0d tiles' configurations", seq, set_name, fitting));
    end else if (sb_tile[seq] >= 0 && sb_tile[seq] != tile) begin
      fail($sformatf("seq %0d: whole outputs fit tile %0d, the first one tile %0d", seq, tile, sb_tile[seq]));
    end
    w = sb_win[seq];
    if (sb_family_new[seq] >= 0 && w > 0) begin
      check_switch(seq, w, new_fits && !old_fits, old_fits && !new_fits, sb_family_new[seq] + tile);
      if (old_fits && !new_fits) begin
        win_count_old[w]++;
        if (sb_cycle[seq] > win_max_old[w]) begin
          win_max_old[w] = sb_cycle[seq];
        end
      end else if (new_fits && !old_fits) begin
        win_count_new[w]++;
        if (sb_cycle[seq] < win_min_new[w]) begin
          win_min_new[w] = sb_cycle[seq];
        end
      end else begin
        win_count_both[w]++;
      end
    end
  endfunction

  task automatic report_windows();
    for (int w = windows_reported + 1; w <= win_used; w++) begin
      $display("commit %0d: config %0d to %0d, in the switch window %0d old, %0d new, %0d alike, ports stopped %0d cycles",
               w, win_old[w], win_new[w], win_count_old[w], win_count_new[w], win_count_both[w],
               win_restart[w] - win_stop[w]);
      if (win_count_old[w] > 0 && win_count_new[w] > 0 && win_max_old[w] >= win_min_new[w]) begin
        fail($sformatf("commit %0d: switch not monotonic, old config accepted at cycle %0d, new already at cycle %0d",
                       w, win_max_old[w], win_min_new[w]));
      end
    end
    windows_reported = win_used;
  endtask

  // gclk engine
  always @(posedge gclk) begin : engine
    bit took;
    bit item;
    gcycle = gcycle + 1;

    // reset tracking
    if (!grst_n) begin
      if (!in_reset) begin
        lose_open_entries();
      end
      in_reset = 1;
      reset_cycles++;
    end else if (in_reset) begin
      in_reset = 0;
      reset_cycles = 0;
      close_lost_entries();
    end

    // both triangle ports stopped
    if (judge && !in_reset && tri_ready === 2'b00) begin
      if (!ready_low) begin
        ready_low = 1;
        low_start = gcycle;
      end
    end else if (ready_low) begin
      ready_low = 0;
      if (gap_watch && (gap_start < 0 || gcycle - low_start > gap_end - gap_start)) begin
        gap_start = low_start;
        gap_end = gcycle;
      end
    end

    // triangle ports
    for (int k = 0; k < 2; k++) begin
      took = 0;
      if (judge && tri_valid[k]) begin
        if ($isunknown(tri_ready[k])) begin
          fail($sformatf("tri%0d_ready unknown", k));
        end else if (tri_ready[k]) begin
          took = 1;
          if (in_reset && reset_cycles > 8) begin
            fail($sformatf("tri%0d took seq %0d with grst_n low for %0d cycles", k, seq_at(tri_pos[k]), reset_cycles));
          end
          accept(k, tri_pos[k]);
        end
      end
      if (took || !tri_valid[k]) begin
        if (stream_pos < stream_end && int'(rand_engine() % 100) < offer_pct) begin
          tri_pos[k] = stream_pos;
          choose_line(stream_pos);
          stream_pos++;
          tri_valid[k] <= 1'b1;
          tri_data[k] <= word_at(tri_pos[k]);
        end else begin
          tri_valid[k] <= 1'b0;
          if (garbage_when_idle) begin
            tri_data[k] <= {rand_engine(), rand_engine(), rand_engine(), rand_engine(), rand_engine(),
                            rand_engine(), rand_engine(), rand_engine(), rand_engine(), rand_engine()};
          end
        end
      end
    end

    // outputs
    item = 0;
    if (judge) begin
      for (int k = 0; k < 4; k++) begin
        if ($isunknown(stamp_valid[k])) begin
          fail($sformatf("stamp%0d_valid unknown", k));
        end else if (stamp_valid[k]) begin
          item = 1;
          receive(k);
          on_stamp(k, stamp_data[k]);
        end
      end
      if ($isunknown(ovs_valid)) begin
        fail("ovs_valid unknown");
      end else if (ovs_valid) begin
        item = 1;
        receive(OVS_PORT);
        on_ovs(ovs_data);
      end
    end
    quiet_cycles = item ? 0 : quiet_cycles + 1;

    // stamp bursts after a credit stall
    for (int k = 0; k < 4; k++) begin
      if (burst_left[k] > 0) begin
        if (stamp_valid[k] === 1'b1) begin
          burst_seen[k]++;
          burst_left[k]--;
        end else if (burst_seen[k] > 0) begin
          fail($sformatf("stamp%0d paused after %0d stamps of a burst, with its credits returned and its queue full",
                         k, burst_seen[k]));
          burst_left[k] = 0;
        end
      end
    end

    // credit returns
    for (int p = 0; p < 5; p++) begin
      bit give;
      give = 0;
      if (stall_left[p] > 0) begin
        stall_left[p]--;
      end else if (credit_mode[p] == RANDOM && int'(rand_engine() % 1000) < stall_permille) begin
        stall_left[p] = int'(rand_engine() % 150);
      end
      if (!in_reset && occupancy[p] > 0) begin
        case (credit_mode[p])
          PROMPT: give = 1;
          RANDOM: give = stall_left[p] == 0 && int'(rand_engine() % 100) < credit_pct[p];
          SLOW: give = (gcycle % credit_every[p]) == 0;
          default: give = 0;
        endcase
      end
      if (give) begin
        occupancy[p]--;
      end
      credit[p] <= give;
    end

    // texture bus
    bus_edges++;
    if (bus_edges > 3) begin
      bus_checked++;
      if ({tex_out_valid, tex_out_tag, tex_out_data} !== bus_history[2]) begin
        fail($sformatf("texture bus: expected valid %b tag %h data %h, seen valid %b tag %h data %h",
                       bus_history[2][529], bus_history[2][528:512], bus_history[2][511:0],
                       tex_out_valid, tex_out_tag, tex_out_data));
      end
    end
    bus_history[2] = bus_history[1];
    bus_history[1] = bus_history[0];
    begin
      logic [529:0] next;
      next = bus_history[0];
      next[529] = rand_engine() % 2 == 0;
      if (bus_random_every_cycle || next[529]) begin
        next[528:512] = 17'(rand_engine());
        for (int i = 0; i < 16; i++) begin
          next[32 * i +: 32] = rand_engine();
        end
      end
      bus_history[0] = next;
      {tex_in_valid, tex_in_tag, tex_in_data} <= next;
    end
  end

  // credit receiver
  function automatic void receive(int p);
    int depth;
    depth = p == OVS_PORT ? OVS_DEPTH : STAMP_DEPTH;
    if (in_reset) begin
      if (reset_cycles > 8) begin
        fail($sformatf("%s sent an item with grst_n low for %0d cycles", port_name(p), reset_cycles));
      end
      return;
    end
    if (occupancy[p] >= depth) begin
      fail($sformatf("%s sent an item without a credit (%0d items held of %0d)", port_name(p), occupancy[p], depth));
    end
    occupancy[p]++;
  endfunction

  function automatic string port_name(int p);
    return p == OVS_PORT ? "ovs" : $sformatf("stamp%0d", p);
  endfunction

  function automatic void lose_open_entries();
    for (int i = eval_pos; i < accept_count; i++) begin
      logic [15:0] seq;
      seq = accept_list[i[15:0]];
      if (sb_state[seq] == OPEN && sb_complete[seq] && single_config(sb_mask[seq]) >= 0) begin
        sb_state[seq] = CLOSED;
        triangles_judged++;
      end else if (sb_state[seq] == OPEN) begin
        sb_state[seq] = LOST;
      end
    end
    pending_visible = 0;
    expected_drops = 0;
    expected_culls = 0;
    expected_oversize = 0;
    for (int p = 0; p < 5; p++) begin
      occupancy[p] = 0;
    end
  endfunction

  function automatic void close_lost_entries();
    for (int i = eval_pos; i < accept_count; i++) begin
      logic [15:0] seq;
      seq = accept_list[i[15:0]];
      if (sb_state[seq] == LOST) begin
        sb_state[seq] = CLOSED;
      end
    end
    eval_pos = accept_count;
    for (int p = 0; p < 5; p++) begin
      occupancy[p] = 0;
    end
  endfunction

  // ring monitor
  always @(posedge rclk) begin : ring_monitor
    if (!rrst_n) begin
      ring_reset_cycles++;
      for (int b = ring_rx_bytes; b < ring_tx_bytes; b++) begin
        ring_lost[b] = 1;
      end
      if (ring_tx_bytes % 6 != 0) begin
        fail("bench: ring reset while the bench was sending a packet");
      end
      ring_rx_bytes = ring_tx_bytes;
      ring_returned = ring_tx_bytes / 6;
      if (ring_judge && ring_reset_cycles > 2 && ring_ready === 1'b1) begin
        fail($sformatf("ring_ready high with rrst_n low for %0d cycles", ring_reset_cycles));
      end
    end else begin
      ring_reset_cycles = 0;
      if (ring_judge) begin
        if ($isunknown(ring_out_valid) || $isunknown(ring_ready)) begin
          fail("ring_out_valid or ring_ready unknown");
        end else if (ring_out_valid) begin
          if (ring_rx_bytes < ring_tx_bytes) begin
            int latency;
            latency = int'(rcycle - ring_tx_cycle[ring_rx_bytes]);
            if (ring_latency == 0) begin
              ring_latency = latency;
            end else if (latency != ring_latency) begin
              fail($sformatf("ring byte %0d left after %0d rclk cycles, earlier bytes after %0d",
                             ring_rx_bytes, latency, ring_latency));
            end
            ring_rx_data[ring_rx_bytes] = ring_out_data;
            ring_rx_time[ring_rx_bytes] = $realtime;
            ring_rx_bytes++;
            if (ring_rx_bytes % 6 == 0) begin
              ring_returned++;
            end
          end else begin
            ring_unsolicited++;
          end
        end
        if (ring_rx_bytes < ring_tx_bytes && rcycle - ring_tx_cycle[ring_rx_bytes] > 400) begin
          fail($sformatf("ring byte %0d did not come back within 400 rclk cycles", ring_rx_bytes));
          finish_run();
        end
      end
    end
  end

  // ring requests
  function automatic int ring_post(logic [7:0] header, logic [7:0] address, logic [31:0] data);
    int id;
    id = ring_posted;
    if (id >= MAX_REQ) begin
      fail("bench: too many ring requests in one run");
      return 0;
    end
    req_header[id] = header;
    req_address[id] = address;
    req_data[id] = data;
    req_lone[id] = 0;
    ring_posted++;
    return id;
  endfunction

  // lone first byte
  function automatic int ring_post_lone(logic [7:0] header);
    int id;
    id = ring_post(header, 8'h00, 32'h0);
    req_lone[id] = 1;
    return id;
  endfunction

  task automatic ring_next_cycle();
    @(posedge rclk);
    #1.0;
    ring_aligned_at = $realtime;
  endtask

  // Ring bytes are driven 1 ns after the rclk edge, so that the bench sees ring_ready of the cycle it drives.
  initial begin : ring_server
    int id;
    int waited;
    logic [7:0] value;
    forever begin
      wait (ring_posted > ring_started);
      if ($realtime != ring_aligned_at) begin
        ring_next_cycle();
      end
      id = ring_started;
      if (req_lone[id]) begin
        if (ring_ready !== 1'b0) begin
          fail("bench: a lone first byte would be offered while ring_ready is high");
        end
        req_sent_cycle[id] = rcycle;
        ring_in_valid = 1'b1;
        ring_in_data = req_header[id];
        ring_next_cycle();
        ring_in_valid = 1'b0;
        ring_started++;
        continue;
      end
      waited = 0;
      while (ring_ready !== 1'b1) begin
        waited++;
        if (waited > 4000) begin
          fail("ring_ready stayed low for 4000 rclk cycles");
          finish_run();
        end
        ring_next_cycle();
      end
      req_packet[id] = ring_tx_bytes / 6;
      req_sent_cycle[id] = rcycle;
      for (int i = 0; i < 6; i++) begin
        while (i > 0 && ring_gap_pct > 0 && int'(rand_ring() % 100) < ring_gap_pct) begin
          ring_in_valid = 1'b0;
          ring_in_data = 8'(rand_ring());
          ring_next_cycle();
        end
        value = i == 0 ? req_header[id] : i == 1 ? req_address[id] : req_data[id][8 * (i - 2) +: 8];
        ring_in_valid = 1'b1;
        ring_in_data = value;
        ring_tx_data[ring_tx_bytes] = value;
        ring_tx_cycle[ring_tx_bytes] = rcycle;
        ring_tx_bytes++;
        ring_next_cycle();
      end
      ring_in_valid = 1'b0;
      ring_in_data = 8'h00;
      ring_started++;
    end
  end

  task automatic ring_wait(input int id);
    int packet;
    wait (ring_started > id);
    if (!req_lone[id]) begin
      packet = req_packet[id];
      wait (ring_returned > packet);
      #1.0;
    end
  endtask

  // returned packet check
  function automatic logic [31:0] ring_result(int id, logic [7:0] header);
    int b;
    b = 6 * req_packet[id];
    if (ring_lost[b + 5]) begin
      fail($sformatf("ring packet %0d (header %h address %h) lost", req_packet[id], req_header[id], req_address[id]));
      return 32'h0;
    end
    if (ring_rx_data[b] !== header || ring_rx_data[b + 1] !== req_address[id]) begin
      fail($sformatf("ring packet %0d sent header %h address %h came back with header %h address %h, %s %h",
                     req_packet[id], req_header[id], req_address[id], ring_rx_data[b], ring_rx_data[b + 1],
                     "expected header", header));
    end
    return {ring_rx_data[b + 5], ring_rx_data[b + 4], ring_rx_data[b + 3], ring_rx_data[b + 2]};
  endfunction

  function automatic logic [7:0] returned_header(logic [7:0] header);
    logic [3:0] node;
    node = header[7:4];
    if (node == 0 || node == 15) begin
      return header;
    end
    if (node <= num_tiles) begin
      return {4'd0, header[3:0]};
    end
    return {4'(node - num_tiles), header[3:0]};
  endfunction

  function automatic int post_read(int node, logic [7:0] address);
    return ring_post({4'(node), 4'd1}, address, rand_ring());
  endfunction

  task automatic ring_read(input int node, input logic [7:0] address, output logic [31:0] data);
    int id;
    id = post_read(node, address);
    ring_wait(id);
    data = ring_result(id, returned_header(req_header[id]));
  endtask

  task automatic ring_write(input int node, input logic [7:0] address, input logic [31:0] data);
    int id;
    logic [31:0] back;
    id = ring_post({4'(node), 4'd0}, address, data);
    ring_wait(id);
    back = ring_result(id, returned_header(req_header[id]));
    if (back !== data) begin
      fail($sformatf("ring write to node %0d address %h: data came back as %h, sent %h", node, address, back, data));
    end
  endtask

  task automatic expect_register(input int node, input logic [7:0] address, input logic [31:0] value,
                                 input string what);
    logic [31:0] data;
    ring_read(node, address, data);
    if (data !== value) begin
      fail($sformatf("node %0d register %h (%s): expected %h read %h", node, address, what, value, data));
    end
  endtask

  task automatic read_status(output logic [31:0] status);
    ring_read(0, 8'h00, status);
  endtask

  // configuration through the ring
  task automatic do_stage(input int c, input int node);
    int first;
    int id;
    logic [31:0] back;
    first = ring_posted;
    for (int r = 0; r < config_regs; r++) begin
      id = ring_post({4'(node), 4'd0}, 8'(r), cfg_mem[c][32 * r +: 32]);
    end
    for (int r = 0; r < config_regs; r++) begin
      ring_wait(first + r);
      back = ring_result(first + r, returned_header(req_header[first + r]));
      if (back !== cfg_mem[c][32 * r +: 32]) begin
        fail($sformatf("staging write of register %0d to node %0d came back altered", r, node));
      end
    end
  endtask

  // commit and apply
  task automatic do_commit(input int old_config, input int new_config, input int win);
    int id;
    logic [31:0] status_before;
    logic [31:0] status_after;
    logic [31:0] back;
    int waited;
    bit families;
    families = commit_families;
    read_status(status_before);
    if (status_before[0] !== 1'b0) begin
      fail($sformatf("status %h shows a commit pending before the commit", status_before));
    end
    if (win > 0) begin
      @(negedge gclk);
      win_old[win] = old_config;
      win_new[win] = new_config;
      win_return_time[win] = 0.0;
      win_max_old[win] = -1;
      win_min_new[win] = 64'h7FFFFFFFFFFFFFFF;
      win_count_old[win] = 0;
      win_count_new[win] = 0;
      win_count_both[win] = 0;
      win_stop[win] = -1;
      win_restart[win] = -1;
      if (win > win_used) begin
        win_used = win;
      end
      if (families) begin
        accept_family_new = new_config;
      end else begin
        accept_mask = (MAX_CFG'(1) << old_config) | (MAX_CFG'(1) << new_config);
      end
      accept_win = byte'(win);
    end
    @(negedge gclk);
    gap_watch = 1;
    gap_start = -1;
    gap_end = -1;
    id = ring_post(8'h02, 8'h00, 32'h0);
    wait (ring_started > id);
    if (ring_ready !== 1'b0) begin
      fail("ring_ready still high after a commit was sent");
    end
    if (commit_lone_byte) begin
      void'(ring_post_lone(8'h01));
    end
    ring_wait(id);
    back = ring_result(id, 8'h02);
    if (win > 0) begin
      win_return_time[win] = ring_rx_time[6 * req_packet[id] + 5];
    end
    waited = 0;
    while (ring_ready !== 1'b1) begin
      waited++;
      if (waited > 4000) begin
        fail("ring_ready did not rise within 4000 rclk cycles of a commit");
        finish_run();
      end
      ring_next_cycle();
    end
    waited = 0;
    while (ready_low && waited < 4000) begin
      @(negedge gclk);
      waited++;
    end
    @(negedge gclk);
    gap_watch = 0;
    if (gap_start < 0) begin
      fail($sformatf("commit %0d: both triangle ports never stopped between the commit and ring_ready rising", win));
    end else if (win > 0) begin
      win_stop[win] = gap_start;
      win_restart[win] = gap_end;
    end
    accept_mask = MAX_CFG'(1) << new_config;
    accept_win = 0;
    accept_family = families ? new_config : -1;
    accept_family_new = -1;
    read_status(status_after);
    if (status_after[0] !== 1'b0 || status_after[15:8] !== 8'(status_before[15:8] + 1)) begin
      fail($sformatf("status after a commit: expected apply count %0d and nothing pending, read %h",
                     8'(status_before[15:8] + 1), status_after));
    end
  endtask

  task automatic do_program(input int c);
    do_stage(c, 15);
    do_commit(c, c, 0);
  endtask

  // A register that every tile holds alike is broadcast, any other is written to each tile node. Registers that
  // already hold the previous family's value are left alone.
  task automatic do_stage_family(input int family, input int previous);
    int first;
    int id;
    int count;
    logic [31:0] back;
    first = ring_posted;
    for (int r = 0; r < config_regs; r++) begin
      bit alike;
      bit changed;
      alike = 1;
      changed = previous < 0;
      for (int t = 0; t < num_tiles; t++) begin
        alike &= cfg_mem[family + t][32 * r +: 32] == cfg_mem[family][32 * r +: 32];
        if (previous >= 0) begin
          changed |= cfg_mem[family + t][32 * r +: 32] != cfg_mem[previous + t][32 * r +: 32];
        end
      end
      if (alike && changed) begin
        id = ring_post({4'd15, 4'd0}, 8'(r), cfg_mem[family][32 * r +: 32]);
      end else if (changed) begin
        for (int t = 0; t < num_tiles; t++) begin
          if (previous < 0 || cfg_mem[family + t][32 * r +: 32] != cfg_mem[previous + t][32 * r +: 32]) begin
            id = ring_post({4'(t + 1), 4'd0}, 8'(r), cfg_mem[family + t][32 * r +: 32]);
          end
        end
      end
    end
    count = ring_posted - first;
    for (int k = 0; k < count; k++) begin
      ring_wait(first + k);
      back = ring_result(first + k, returned_header(req_header[first + k]));
      if (back !== req_data[first + k]) begin
        fail($sformatf("staging write %h to node %0d came back as %h", req_data[first + k], req_header[first + k][7:4],
                       back));
      end
    end
  endtask

  // Every compound step runs in this process, from a single call site. The simulator inlines each task call, and a
  // main process that called them all directly took a quarter of an hour to compile.
  localparam int JOB_DRAIN = 1;
  localparam int JOB_PROGRAM = 2;
  localparam int JOB_STAGE = 3;
  localparam int JOB_COMMIT = 4;
  localparam int JOB_COUNTS = 5;
  localparam int JOB_COMMITTED = 6;
  localparam int JOB_STAGING = 7;
  localparam int JOB_PROBE = 8;
  localparam int JOB_WINDOWS = 9;
  localparam int JOB_FAMILY = 10;

  int job_posted = 0;
  int job_done = 0;
  int job_kind = 0;
  int job_a = 0;
  int job_b = 0;
  int job_c = 0;
  logic [223:0] job_values = '0;
  string job_label = "";

  task automatic run_job(input int kind, input string label, input int a, input int b, input int c,
                         input logic [223:0] values);
    job_kind = kind;
    job_label = label;
    job_a = a;
    job_b = b;
    job_c = c;
    job_values = values;
    job_posted++;
    wait (job_done == job_posted);
  endtask

  initial begin : job_server
    forever begin
      wait (job_posted > job_done);
      case (job_kind)
        JOB_DRAIN: do_drain(job_label);
        JOB_PROGRAM: do_program(job_a);
        JOB_STAGE: do_stage(job_a, job_b);
        JOB_COMMIT: do_commit(job_a, job_b, job_c);
        JOB_COUNTS: do_counts(job_label, job_a);
        JOB_COMMITTED: do_committed(job_values, job_label);
        JOB_STAGING: do_staging(job_values, job_label);
        JOB_PROBE: do_probe(job_label);
        JOB_WINDOWS: report_windows();
        JOB_FAMILY: do_stage_family(job_a, job_b);
        default: fail("bench: unknown job");
      endcase
      job_done++;
    end
  end

  task automatic drain(input string label);
    run_job(JOB_DRAIN, label, 0, 0, 0, '0);
  endtask

  task automatic program_config(input int c);
    run_job(JOB_PROGRAM, "", c, 0, 0, '0);
  endtask

  task automatic stage_config(input int c, input int node);
    run_job(JOB_STAGE, "", c, node, 0, '0);
  endtask

  task automatic commit(input int old_config, input int new_config, input int win);
    run_job(JOB_COMMIT, "", old_config, new_config, win, '0);
  endtask

  task automatic check_counts(input string label, input int mode = COUNTS_SUMS);
    run_job(JOB_COUNTS, label, mode, 0, 0, '0);
  endtask

  task automatic expect_committed(input logic [223:0] values, input string label);
    run_job(JOB_COMMITTED, label, 0, 0, 0, values);
  endtask

  task automatic expect_staging(input logic [223:0] values, input string label);
    run_job(JOB_STAGING, label, 0, 0, 0, values);
  endtask

  task automatic probe_depths(input string label);
    run_job(JOB_PROBE, label, 0, 0, 0, '0);
  endtask

  task automatic check_windows();
    run_job(JOB_WINDOWS, "", 0, 0, 0, '0);
  endtask

  task automatic stage_family(input int family, input int previous);
    run_job(JOB_FAMILY, "", family, previous, 0, '0);
  endtask

  task automatic commit_family(input int old_family, input int new_family, input int win);
    commit_families = 1;
    commit(old_family, new_family, win);
    commit_families = 0;
  endtask

  // Traffic controls change only at the falling gclk edge, away from the engine.
  task automatic offer(input int count, input int percent);
    @(negedge gclk);
    if (stream_pos + count > 65536) begin
      fail("bench: more than 65536 triangles in one run, seq numbers would repeat");
      finish_run();
    end
    stream_end = stream_pos + count;
    offer_pct = percent;
  endtask

  task automatic expect_traffic(input string label);
    if (stream_pos >= stream_end || quiet_cycles > 20) begin
      fail($sformatf("%s: no traffic flowing at this point of the run", label));
    end
  endtask

  task automatic stop_offer();
    @(negedge gclk);
    stream_end = stream_pos;
  endtask

  task automatic wait_offered();
    int waited;
    waited = 0;
    while (stream_pos < stream_end || tri_valid != 2'b00) begin
      @(negedge gclk);
      waited++;
      if (waited > 400000) begin
        fail("triangles not taken for 400000 cycles");
        finish_run();
      end
    end
  endtask

  task automatic set_credits(input byte mode, input int percent);
    @(negedge gclk);
    for (int p = 0; p < 5; p++) begin
      credit_mode[p] = mode;
      credit_pct[p] = percent;
      credit_every[p] = 20;
    end
  endtask

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(negedge gclk);
  endtask

  // drain and judge
  task automatic do_drain(input string label);
    int waited;
    set_credits(PROMPT, 100);
    wait_offered();
    waited = 0;
    while (pending_visible > 0 || quiet_cycles < 400) begin
      @(negedge gclk);
      waited++;
      if (waited > 60000) begin
        report_missing(label);
        break;
      end
    end
    evaluate();
    check_credits_home(label);
  endtask

  task automatic report_missing(input string label);
    int shown;
    shown = 0;
    fail($sformatf("%s: %0d triangles still missing outputs after the drain timeout", label, pending_visible));
    for (int i = eval_pos; i < accept_count && shown < 8; i++) begin
      logic [15:0] seq;
      int c;
      seq = accept_list[i[15:0]];
      c = single_config(sb_mask[seq]);
      if (sb_state[seq] == OPEN && c >= 0 && !sb_complete[seq] && outcome_of(seq, c) >= 2) begin
        shown++;
        $display("  missing seq %0d (config %0d): expected %s, seen %s", seq, c, expected_text(seq, c), seen_text(seq));
      end
    end
  endtask

  task automatic check_credits_home(input string label);
    for (int p = 0; p < 5; p++) begin
      if (occupancy[p] != 0) begin
        fail($sformatf("%s: %s still holds %0d items after the drain", label, port_name(p), occupancy[p]));
      end
    end
    if (tri_ready !== 2'b11) begin
      fail($sformatf("%s: tri_ready is %b with the block idle", label, tri_ready));
    end
  endtask

  task automatic wait_outputs_stop(input string label);
    int waited;
    waited = 0;
    while (quiet_cycles < 300 || waited < 600) begin
      @(negedge gclk);
      waited++;
      if (waited > 40000) begin
        fail($sformatf("%s: outputs did not stop with the credits withheld", label));
        return;
      end
    end
  endtask

  // The stamp ports and the oversize port are probed in turn, because a held oversize port can stall the tiles before
  // every stamp port is full.
  task automatic do_probe(input string label);
    int full_bursts;
    @(negedge gclk);
    for (int p = 0; p < 4; p++) begin
      credit_mode[p] = HOLD;
    end
    credit_mode[OVS_PORT] = PROMPT;
    wait_outputs_stop(label);
    for (int p = 0; p < 4; p++) begin
      if (occupancy[p] != STAMP_DEPTH) begin
        fail($sformatf("%s: %s sent %0d items on its credits, the depth is %0d", label, port_name(p), occupancy[p],
                       STAMP_DEPTH));
      end
    end
    $display("%s: with their credits withheld the stamp ports hold %0d %0d %0d %0d", label, occupancy[0],
             occupancy[1], occupancy[2], occupancy[3]);

    // With both triangle queues full behind the stall, every stamp queue is full too, so each port must send one
    // stamp a cycle once its credits come back.
    if (tri_ready !== 2'b00 || tri_valid !== 2'b11) begin
      fail($sformatf("%s: bench: the block is not backed up with the stamp credits withheld (tri_ready %b)", label,
                     tri_ready));
    end
    @(negedge gclk);
    for (int p = 0; p < 4; p++) begin
      credit_mode[p] = PROMPT;
      burst_left[p] = STAMP_BURST;
      burst_seen[p] = 0;
    end
    credit_mode[OVS_PORT] = HOLD;
    wait_outputs_stop(label);
    full_bursts = 0;
    for (int p = 0; p < 4; p++) begin
      if (burst_seen[p] == 0) begin
        fail($sformatf("%s: stamp%0d sent nothing after its credits returned", label, p));
      end else if (burst_seen[p] == STAMP_BURST) begin
        full_bursts++;
      end
      burst_left[p] = 0;
    end
    if (full_bursts == 4) begin
      $display("%s: after the stall every stamp port sent %0d stamps in consecutive cycles", label, STAMP_BURST);
    end
    if (occupancy[OVS_PORT] != OVS_DEPTH) begin
      fail($sformatf("%s: ovs sent %0d words on its credits, the depth is %0d", label, occupancy[OVS_PORT], OVS_DEPTH));
    end
    $display("%s: with its credits withheld the oversize port holds %0d", label, occupancy[OVS_PORT]);
    set_credits(PROMPT, 100);
  endtask

  task automatic credit_probe(input string label, input int count);
    for (int p = 0; p < 5; p++) begin
      if (occupancy[p] != 0) begin
        fail($sformatf("%s: %s holds %0d items before the probe", label, port_name(p), occupancy[p]));
      end
    end
    offer(count, 100);
    probe_depths(label);
    stop_offer();
  endtask

  // count sums over the tiles
  task automatic do_counts(input string label, input int mode);
    int first;
    int id;
    int errors_before;
    logic [31:0] data;
    logic [31:0] sums [3];
    int expected [3];
    repeat (12) @(posedge rclk);
    errors_before = errors;
    first = ring_posted;
    for (int n = 1; n <= num_tiles; n++) begin
      for (int k = 0; k < 3; k++) begin
        id = post_read(n, 8'(8'h10 + k));
      end
    end
    sums = '{32'h0, 32'h0, 32'h0};
    for (int i = 0; i < 3 * num_tiles; i++) begin
      int n;
      int k;
      n = i / 3;
      k = i % 3;
      ring_wait(first + i);
      check_read_window(first + i, label);
      data = ring_result(first + i, 8'h01);
      if (mode == COUNTS_KEPT && data !== count_values[n][k]) begin
        fail($sformatf("%s: node %0d %s reads %0d, before the reset %0d", label, n + 1, count_name(k), data,
                       count_values[n][k]));
      end else if (mode == COUNTS_CLEARED && data !== 32'h0) begin
        fail($sformatf("%s: node %0d %s reads %0d, expected 0", label, n + 1, count_name(k), data));
      end
      count_values[n][k] = data;
      sums[k] = sums[k] + (k == 0 ? {16'h0, data[15:0]} : data);
    end

    // drop_count is 16 bits wide, the others 32
    expected = '{expected_drops, expected_culls, expected_oversize};
    if (sums[0][15:0] !== 16'(expected[0])) begin
      fail($sformatf("%s: drop_count over the tiles is %0d, expected %0d", label, sums[0][15:0], expected[0]));
    end
    for (int k = 1; k < 3; k++) begin
      if (sums[k] !== 32'(expected[k])) begin
        fail($sformatf("%s: %s over the tiles is %0d, expected %0d", label, count_name(k), sums[k], expected[k]));
      end
    end
    if (errors == errors_before) begin
      $display("%s: count sums %0d dropped, %0d culled, %0d oversize as expected", label, sums[0][15:0], sums[1],
               sums[2]);
    end
  endtask

  // A count read is undefined if its tile takes the address byte at one of the first five rclk edges after a gclk
  // reset asserts. Every tile takes it between the edge after the bench drives it and the edge it returns on.
  function automatic void check_read_window(int id, string label);
    longint sent;
    sent = ring_tx_cycle[6 * req_packet[id] + 1];
    if (sent + 1 <= grst_fall_rcycle + 5 && sent + ring_latency >= grst_fall_rcycle + 1) begin
      fail($sformatf("%s: bench: the count read of node %0d sent its address in rclk cycle %0d, within the %s %0d",
                     label, req_header[id][7:4], sent, "undefined window of the gclk reset asserted after cycle",
                     grst_fall_rcycle));
    end
  endfunction

  task automatic count_read(input int node, input int k, input string label, output logic [31:0] data);
    int id;
    id = post_read(node, 8'(8'h10 + k));
    ring_wait(id);
    check_read_window(id, label);
    data = ring_result(id, 8'h01);
  endtask

  // power-on reset
  task automatic power_on();
    int waited;
    logic [31:0] status;
    grst_n = 1'b0;
    rrst_n = 1'b0;
    #55.3;
    grst_n = 1'b1;
    rrst_n = 1'b1;
    @(negedge gclk);
    judge = 1;
    @(posedge rclk);
    ring_judge = 1;
    waited = 0;
    while (ring_ready !== 1'b1 || tri_ready !== 2'b11) begin
      @(posedge rclk);
      waited++;
      if (waited > 2000) begin
        fail($sformatf("after power-on ring_ready is %b and tri_ready %b after 2000 rclk cycles", ring_ready,
                       tri_ready));
        finish_run();
      end
    end
    read_status(status);
    num_tiles = ring_latency - 2;
    $display("power-on done at %0.1f ns, ring latency %0d rclk cycles, %0d tiles, status %h",
             $realtime, ring_latency, num_tiles, status);
    if (num_tiles != 10 && num_tiles != 12) begin
      fail($sformatf("ring latency %0d rclk cycles gives %0d tiles, and only 10 and 12 have stamp port groups",
                     ring_latency, num_tiles));
      num_tiles = 10;
    end
    if (status[0] !== 1'b0) begin
      fail($sformatf("status %h shows a commit pending after power-on", status));
    end
  endtask

  // gclk reset alone
  task automatic gclk_reset(input int cycles);
    @(negedge gclk);
    #(period_ns * 0.2);
    grst_n = 1'b0;
    grst_fall_rcycle = rcycle;
    repeat (cycles) @(negedge gclk);
    #(period_ns * 0.1);
    grst_n = 1'b1;
  endtask

  // ready after a reset
  task automatic expect_ready_within(input int cycles, input string label);
    int waited;
    waited = 0;
    while (tri_ready !== 2'b11) begin
      @(negedge gclk);
      waited++;
      if (waited > cycles) begin
        fail($sformatf("%s: tri_ready is %b %0d cycles after the reset", label, tri_ready, waited));
        return;
      end
    end
    $display("%s: both triangle ports ready %0d cycles after the release", label, waited);
  endtask

  task automatic finish_run();
    finished = 1;
    if (triangles_judged == 0 || bus_checked == 0) begin
      fail("the run judged no triangle or no bus cycle");
    end
    $display("%0d triangles accepted and %0d judged, %0d stamps and %0d oversize words checked", accepted_total,
             triangles_judged, stamps_seen, ovs_words);
    $display("bus checked on %0d cycles, %0d ring packets", bus_checked, ring_tx_bytes / 6);
    if (ring_unsolicited > 0) begin
      $display("%0d ring bytes left the ring with no packet of the bench in flight", ring_unsolicited);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
      $error("bench failed");
    end
    $finish;
  endtask

  // outcome mix
  task automatic report_mix(input int c);
    int counts [4];
    int stamp_counts [5];
    int items;
    for (int i = 0; i < 4; i++) begin
      counts[i] = 0;
    end
    for (int i = 0; i < 5; i++) begin
      stamp_counts[i] = 0;
    end
    items = 0;
    for (int t = 0; t < set_t; t++) begin
      logic [519:0] e;
      e = exp_mem[c * set_t + t];
      counts[int'(e[519:516])]++;
      stamp_counts[int'(e[515:512])]++;
      items = items + (e[519:516] == 2 ? 3 : int'(e[515:512]));
    end
    $display("set %s config %0d: %0d culled, %0d dropped, %0d oversize, stamps 1:%0d 2:%0d 3:%0d 4:%0d, %s %0.2f",
             set_name, c, counts[0], counts[1], counts[2], stamp_counts[1], stamp_counts[2], stamp_counts[3],
             stamp_counts[4], "items a triangle", real'(items) / real'(set_t));
  endtask

  function automatic int stream_room(input int wanted);
    return wanted < 65536 - stream_pos ? wanted : 65536 - stream_pos;
  endfunction

  // workload run
  task automatic run_workload();
    int waited;
    int low;
    longint start_cycle;
    real start_ns;
    real end_ns;
    real rate;
    real goal;
    program_config(0);
    report_mix(0);

    // Credits are held until both queues are full, so that the window measures the block's own rate and not its
    // buffers.
    set_credits(HOLD, 0);
    offer(stream_room(2 * (window_cycles + settle_cycles) + 6000), 100);
    waited = 0;
    low = 0;
    while (low < 32 && waited < 6000) begin
      @(negedge gclk);
      waited++;
      low = tri_ready == 2'b00 ? low + 1 : 0;
    end
    $display("queues full after %0d cycles with the credits held", waited);
    set_credits(PROMPT, 100);
    wait_cycles(settle_cycles);

    // measurement window
    measure_accepted = 0;
    measure_on = 1;
    start_cycle = gcycle;
    start_ns = $realtime;
    wait_cycles(window_cycles);
    measure_on = 0;
    end_ns = $realtime;
    if (stream_pos >= stream_end) begin
      fail($sformatf("the stream ran out within the window (%0d triangles)", stream_end));
    end
    rate = real'(measure_accepted) * 1000.0 / real'(window_cycles);
    $display("workload: %0d triangles accepted in %0d cycles from cycle %0d", measure_accepted, window_cycles,
             start_cycle);
    $display("FIGURE tri_per_kcycle %0.1f", rate);
    $display("FIGURE window_start_ns %0.1f", start_ns);
    $display("FIGURE window_end_ns %0.1f", end_ns);
    goal = 0.99 * real'(num_tiles) * 1000.0 / 6.0;
    $display("workload: the goal is %0.1f, 99%% of %0d tiles / 6", goal, num_tiles);
    assert (rate >= goal)
    else fail($sformatf("workload: %0.1f triangles per 1000 cycles is below 99%% of %0d tiles / 6, %0.1f", rate,
                        num_tiles, goal));

    // the rest of a longer stream takes every tile's cull_count past 512
    offer(stream_room(16000), 100);
    drain("workload");
    check_counts("workload");
  endtask

  // random run
  task automatic run_random();
    logic [31:0] scratch;
    garbage_when_idle = 1;
    stall_permille = 4;
    for (int c = 0; c < set_c; c++) begin
      program_config(c);
      report_mix(c);
      offer(stream_room(set_t), 60);
      while (stream_pos < stream_end) begin
        @(negedge gclk);
        offer_pct = rand_range(5, 100);
        for (int p = 0; p < 5; p++) begin
          credit_mode[p] = RANDOM;
          credit_pct[p] = rand_range(10, 100);
        end
        scratch = rand_main();
        ring_write(0, 8'h01, scratch);
        expect_register(0, 8'h01, scratch, "scratch");
        wait_cycles(rand_range(50, 400));
      end
      drain($sformatf("random config %0d", c));
    end
    check_counts("random");
  endtask

  // oversize run
  task automatic run_oversize();
    longint start_cycle;
    int start_words;
    int start_accepted;
    longint cycles;
    for (int c = 0; c < set_c; c++) begin
      program_config(c);
      report_mix(c);
      @(negedge gclk);
      start_cycle = gcycle;
      start_words = ovs_words;
      start_accepted = accepted_total;
      offer(stream_room(set_t), 100);
      drain($sformatf("oversize config %0d", c));
      cycles = last_ovs_cycle - start_cycle;
      if (cycles > 0) begin
        $display("oversize config %0d: %0d words for %0d triangles in %0d cycles, %0d words per 1000 cycles", c,
                 ovs_words - start_words, accepted_total - start_accepted, cycles,
                 (ovs_words - start_words) * 1000 / int'(cycles));
      end

      // every credit held
      set_credits(HOLD, 0);
      offer(stream_room(set_t), 100);
      wait_cycles(800);
      set_credits(SLOW, 0);
      @(negedge gclk);
      credit_every[OVS_PORT] = 7;
      wait_cycles(1500);
      set_credits(RANDOM, 50);
      drain($sformatf("oversize config %0d with stalls", c));
    end
    check_counts("oversize");
  endtask

  // sweep over configurations
  task automatic run_sweep(input string name);
    for (int c = 0; c < set_c; c++) begin
      program_config(c);
      if (c % 2 == 1) begin
        set_credits(RANDOM, 60);
      end
      offer(stream_room(set_t), c % 2 == 1 ? 70 : 100);
      drain($sformatf("%s config %0d", name, c));
    end
    check_counts(name);
  endtask

  localparam logic [223:0] RESET_CONFIG = {32'h80808080, 32'h7FFF8000, 32'h7FFF8000, 32'h00000000, 32'h00000000,
                                           32'h3F800000, 32'h3F800000};

  // tile register readback
  task automatic expect_tiles(input logic [223:0] values, input int base, input string label);
    int first;
    int id;
    int count;
    logic [31:0] data;
    first = ring_posted;
    for (int n = 1; n <= num_tiles; n++) begin
      for (int r = 0; r < config_regs; r++) begin
        id = post_read(n, 8'(base + r));
      end
    end
    count = num_tiles * config_regs;
    for (int k = 0; k < count; k++) begin
      int r;
      r = k % config_regs;
      ring_wait(first + k);
      data = ring_result(first + k, 8'h01);
      if (data !== values[32 * r +: 32]) begin
        fail($sformatf("%s: node %0d register %h reads %h, expected %h", label, k / config_regs + 1, base + r, data,
                       values[32 * r +: 32]));
      end
    end
  endtask

  task automatic do_committed(input logic [223:0] values, input string label);
    expect_tiles(values, 8, label);
  endtask

  task automatic do_staging(input logic [223:0] values, input string label);
    expect_tiles(values, 0, label);
  endtask

  // ring run
  task automatic run_ring();
    logic [31:0] status;
    logic [31:0] scratch;
    logic [31:0] data;
    logic [31:0] values [16][7];
    int first;
    int id;
    int count;
    ring_gap_pct = 20;

    // top registers
    read_status(status);
    scratch = rand_main();
    ring_write(0, 8'h01, scratch);
    expect_register(0, 8'h01, scratch, "scratch");
    ring_write(0, 8'h01, ~scratch);
    expect_register(0, 8'h01, ~scratch, "scratch");
    ring_write(0, 8'h00, 32'hFFFFFFFF);
    expect_register(0, 8'h00, status, "status after a write");
    expect_register(0, 8'h02, 32'h0, "unused top address");
    expect_register(0, 8'h7F, 32'h0, "unused top address");

    // tile reset values
    expect_staging(RESET_CONFIG, "after power-on");
    expect_committed(RESET_CONFIG, "after power-on");

    // distinct unicast writes
    first = ring_posted;
    for (int n = 1; n <= num_tiles; n++) begin
      for (int r = 0; r < config_regs; r++) begin
        values[n][r] = rand_main();
        id = ring_post({4'(n), 4'd0}, 8'(r), values[n][r]);
      end
    end
    count = num_tiles * config_regs;
    for (int k = 0; k < count; k++) begin
      ring_wait(first + k);
      data = ring_result(first + k, 8'h00);
    end
    first = ring_posted;
    for (int n = 1; n <= num_tiles; n++) begin
      for (int r = 0; r < config_regs; r++) begin
        id = post_read(n, 8'(r));
      end
    end
    for (int k = 0; k < count; k++) begin
      int n;
      int r;
      n = k / config_regs + 1;
      r = k % config_regs;
      ring_wait(first + k);
      data = ring_result(first + k, 8'h01);
      if (data !== values[n][r]) begin
        fail($sformatf("node %0d staging register %h reads %h, written %h", n, r, data, values[n][r]));
      end
    end
    expect_committed(RESET_CONFIG, "after staging writes");

    // read-only and unused addresses
    for (int n = 1; n <= num_tiles; n += num_tiles - 1) begin
      ring_write(n, 8'h08, 32'h12345678);
      ring_write(n, 8'h10, 32'h0000ABCD);
      ring_write(n, 8'h11, 32'h89ABCDEF);
      ring_write(n, 8'h12, 32'h13579BDF);
      expect_register(n, 8'h08, RESET_CONFIG[31:0], "committed after a write");
      expect_register(n, 8'h10, 32'h0, "drop_count after a write");
      expect_register(n, 8'h11, 32'h0, "cull_count after a write");
      expect_register(n, 8'h12, 32'h0, "oversize_count after a write");
      expect_register(n, 8'h07, 32'h0, "unused tile address");
      expect_register(n, 8'h0F, 32'h0, "unused tile address");
      expect_register(n, 8'h13, 32'h0, "unused tile address");
      expect_register(n, 8'h3F, 32'h0, "unused tile address");
    end

    // broadcast write and read
    stage_config(0, 15);
    expect_staging(cfg_mem[0], "after broadcast");
    ring_write(num_tiles, 8'h03, 32'h5A5AA5A5);
    expect_register(15, 8'h03, 32'h5A5AA5A5, "broadcast read, from the last tile");
    ring_write(num_tiles, 8'h03, cfg_mem[0][127:96]);

    // untaken header and idle opcode
    if (num_tiles < 14) begin
      id = ring_post({4'(num_tiles + 1), 4'd1}, 8'h00, 32'hC0FFEE11);
      ring_wait(id);
      data = ring_result(id, {4'd1, 4'd1});
      if (data !== 32'hC0FFEE11) begin
        fail($sformatf("read of node %0d, beyond the last tile, came back with data %h", num_tiles + 1, data));
      end
    end
    id = ring_post(8'h05, 8'h01, 32'h76543210);
    ring_wait(id);
    data = ring_result(id, 8'h05);
    if (data !== 32'h76543210) begin
      fail($sformatf("opcode 5 came back with data %h", data));
    end
    expect_register(0, 8'h01, ~scratch, "scratch after opcode 5");

    // idle commit, lone byte
    commit_lone_byte = 1;
    commit(0, 0, 0);
    commit_lone_byte = 0;
    expect_committed(cfg_mem[0], "after commit");
    expect_staging(cfg_mem[0], "after commit");

    // commits under traffic
    offer(stream_room(30000), 100);
    set_credits(RANDOM, 80);
    wait_cycles(300);
    stage_config(1, 15);
    expect_traffic("commit 1");
    expect_register(1, 8'h08, cfg_mem[0][31:0], "committed while staging differs");
    expect_register(num_tiles, 8'h0E, cfg_mem[0][223:192], "committed while staging differs");
    commit(0, 1, 1);
    wait_cycles(500);
    stage_config(2, 15);
    expect_traffic("commit 2");
    commit(1, 2, 2);
    wait_cycles(500);
    stage_config(0, 15);
    expect_traffic("commit 3");
    commit(2, 0, 3);
    wait_cycles(300);
    stop_offer();
    drain("ring commits");
    check_windows();
    expect_committed(cfg_mem[0], "after the commits");
    check_counts("ring");

    // each tile on its own configuration
    load_set("tiles");
    if (set_c != 3 * MAX_TILES) begin
      fail($sformatf("bench: set tiles has %0d configurations, expected %0d", set_c, 3 * MAX_TILES));
      finish_run();
    end
    classify_lines();
    run_tile_ports();
    run_switch_sweep();
    check_counts("tiles");
  endtask

  // A line aimed at a tile gives outputs under that tile's window alone.
  bit shifted_line [MAX_TRI];

  function automatic void classify_lines();
    for (int line = 0; line < set_t; line++) begin
      int visible;
      visible = 0;
      aim_tile[line] = -1;
      aim_kind[line] = 0;
      shifted_line[line] = 1;
      for (int t = 0; t < MAX_TILES; t++) begin
        logic [519:0] e;
        e = exp_mem[(WINDOWS + t) * set_t + line];
        if (e[519:516] >= 2) begin
          visible++;
          aim_tile[line] = t;
          aim_kind[line] = int'(e[519:516]);
        end
        e = exp_mem[(SHIFTED + t) * set_t + line];
        shifted_line[line] &= e[519:516] == 3;
        e = exp_mem[(SWITCHED + t) * set_t + line];
        shifted_line[line] &= e[519:516] == 3;
      end
      if (visible != 1) begin
        aim_tile[line] = -1;
      end
    end
  endfunction

  function automatic int pick_missing();
    int missing;
    missing = 0;
    pick_count = 0;
    for (int t = 0; t < num_tiles; t++) begin
      bit need_stamps;
      bit need_oversize;
      need_stamps = stamp_cover[group_of(t)][t] == 0;
      need_oversize = ovs_cover[t] == 0;
      missing += int'(need_stamps) + int'(need_oversize);
      for (int line = 0; line < set_t; line++) begin
        if (aim_tile[line] == t && (need_stamps && aim_kind[line] == 3 || need_oversize && aim_kind[line] == 2)) begin
          pick_list[pick_count] = line;
          pick_count++;
        end
      end
    end
    return missing;
  endfunction

  // Triangles are drawn from those aimed at a tile and kind not yet seen, so the rounds end once every stamp port
  // has carried stamps of each tile of its group and the oversize port words of every tile.
  task automatic run_tile_ports();
    int rounds;
    int missing;
    stage_family(WINDOWS, -1);
    commit_family(WINDOWS, WINDOWS, 0);
    set_credits(RANDOM, 80);
    rounds = 0;
    missing = pick_missing();
    while (missing > 0 && rounds < 16) begin
      offer(stream_room(200), 100);
      wait_offered();
      wait_cycles(150);
      missing = pick_missing();
      rounds++;
    end
    pick_count = 0;
    drain("tile ports");
    for (int p = 0; p < 4; p++) begin
      string text;
      text = "";
      for (int t = 0; t < num_tiles; t++) begin
        if (group_of(t) == p) begin
          text = {text, $sformatf(" %0d (%0d)", t, stamp_cover[p][t])};
          assert (stamp_cover[p][t] > 0)
          else fail($sformatf("tile ports: stamp%0d carried no stamps of tile %0d", p, t));
        end
      end
      $display("tile ports: stamp%0d carried stamps of tiles%s", p, text);
    end
    begin
      string text;
      text = "";
      for (int t = 0; t < num_tiles; t++) begin
        text = {text, $sformatf(" %0d (%0d)", t, ovs_cover[t])};
        assert (ovs_cover[t] > 0)
        else fail($sformatf("tile ports: ovs carried no oversize word of tile %0d", t));
      end
      $display("tile ports: ovs carried oversize words of tiles%s", text);
    end
    $display("tile ports: %0d rounds of 200 triangles, counts in triangles", rounds);
  endtask

  // The last triangle of each row before the stop, as the tile that took it shows in its stamps.
  function automatic void note_last_tiles(int w, int first);
    for (int row = 0; row < 2; row++) begin
      last_tile[w][row] = -1;
      last_cycle[w][row] = -1;
    end
    for (int i = first; i < accept_count; i++) begin
      logic [15:0] seq;
      int row;
      seq = accept_list[i[15:0]];
      if (sb_win[seq] != w || sb_tile[seq] < 0 || sb_cycle[seq] >= win_stop[w]) begin
        continue;
      end
      row = sb_tile[seq] / row_size();
      if (sb_cycle[seq] > last_cycle[w][row]) begin
        last_cycle[w][row] = sb_cycle[seq];
        last_tile[w][row] = sb_tile[seq];
      end
    end
  endfunction

  // Switches between two families that differ in every register but offset_x, which tells the tiles apart. The
  // commit is sent at a varied point of a stream at a varied rate, until the last triangle taken before the stop
  // has gone to each end tile of both rows.
  task automatic run_switch_sweep();
    int current;
    int next;
    int w;
    int commits;
    int first;
    int ends [4];
    int hits [4];
    longint nearest [4];
    longint farthest [4];
    bit covered;
    ends[0] = 0;
    ends[1] = row_size() - 1;
    ends[2] = row_size();
    ends[3] = num_tiles - 1;
    for (int e = 0; e < 4; e++) begin
      hits[e] = 0;
      nearest[e] = 1 << 30;
      farthest[e] = 0;
    end
    pick_count = 0;
    for (int line = 0; line < set_t; line++) begin
      if (shifted_line[line]) begin
        pick_list[pick_count] = line;
        pick_count++;
      end
    end
    stage_family(SHIFTED, WINDOWS);
    commit_family(WINDOWS, SHIFTED, 0);
    set_credits(PROMPT, 100);
    current = SHIFTED;
    w = win_used;
    commits = 0;
    covered = 0;
    while (commits < 8 || !covered && commits < 32) begin
      next = current == SHIFTED ? SWITCHED : SHIFTED;
      stage_family(next, current);
      w++;
      first = accept_count;
      offer(stream_room(4000), 35 + commits * 13 % 60);
      wait_cycles(20 + commits * 7 % 23);
      commit_family(current, next, w);
      stop_offer();
      wait_cycles(150);
      note_last_tiles(w, first);
      covered = 1;
      for (int e = 0; e < 4; e++) begin
        for (int row = 0; row < 2; row++) begin
          if (last_tile[w][row] == ends[e]) begin
            hits[e]++;
            if (win_stop[w] - last_cycle[w][row] < nearest[e]) begin
              nearest[e] = win_stop[w] - last_cycle[w][row];
            end
            if (win_stop[w] - last_cycle[w][row] > farthest[e]) begin
              farthest[e] = win_stop[w] - last_cycle[w][row];
            end
          end
        end
        covered &= hits[e] > 0;
      end
      current = next;
      commits++;
    end
    pick_count = 0;
    drain("switch sweep");
    check_windows();
    for (int e = 0; e < 4; e++) begin
      assert (hits[e] > 0)
      else fail($sformatf("switch sweep: tile %0d never took the last triangle of its row before a stop in %0d commits",
                          ends[e], commits));
      if (hits[e] > 0) begin
        $display("switch sweep: tile %0d took its row's last triangle before the stop in %0d of %0d commits, %s %0d to %0d",
                 ends[e], hits[e], commits, "taken cycles before both ports stopped:", nearest[e], farthest[e]);
      end
    end
  endtask

  // gclk reset run
  task automatic run_gclk_reset();
    logic [31:0] scratch;
    program_config(1);
    scratch = rand_main();
    ring_write(0, 8'h01, scratch);
    stage_config(2, 15);

    offer(stream_room(20000), 100);
    wait_cycles(800);
    expect_traffic("gclk reset");
    gclk_reset(20);
    expect_ready_within(16, "gclk reset");
    wait_cycles(1200);
    stop_offer();
    drain("after gclk reset");
    check_counts("after gclk reset");

    // ring and configuration unaffected
    expect_register(0, 8'h01, scratch, "scratch after a gclk reset");
    expect_staging(cfg_mem[2], "staging after a gclk reset");
    expect_committed(cfg_mem[1], "committed after a gclk reset");

    // idle reset, credits home
    gclk_reset(6);
    expect_ready_within(16, "idle gclk reset");
    credit_probe("after gclk reset", stream_room(3000));
    drain("probe after gclk reset");
    check_counts("after idle gclk reset");

    // counts cleared
    held_gclk_reset("held gclk reset");
    check_counts("after a held gclk reset", COUNTS_CLEARED);
    offer(stream_room(set_t), 100);
    drain("config 1 after a held gclk reset");
    check_counts("config 1 after a held gclk reset");
  endtask

  // An idle gclk reset held past the undefined window. Node 1, which takes a packet first, is read while grst_n is
  // low and in the first cycle after it rises.
  task automatic held_gclk_reset(input string label);
    logic [31:0] data;
    @(negedge gclk);
    #(period_ns * 0.2);
    grst_n = 1'b0;
    grst_fall_rcycle = rcycle;
    wait (rcycle > grst_fall_rcycle + 5);
    for (int k = 0; k < 3; k++) begin
      count_read(1, k, label, data);
      if (data !== 32'h0) begin
        fail($sformatf("%s: node 1 %s reads %0d with grst_n low, expected 0", label, count_name(k), data));
      end
    end
    @(negedge gclk);
    #(period_ns * 0.1);
    grst_n = 1'b1;
    first_packet_after_reset(label, 1, 8'h11, 32'h0);
  endtask

  // ring reset alone
  task automatic rclk_reset(input int cycles);
    #2.7;
    rrst_n = 1'b0;
    repeat (cycles) @(posedge rclk);
    #4.1;
    rrst_n = 1'b1;
  endtask

  // first packet after a reset, posted as it ends
  task automatic first_packet_after_reset(input string label, input int node, input logic [7:0] address,
                                          input logic [31:0] value, input int ready_within = 8);
    int waited;
    int id;
    longint first_ready;
    logic [31:0] data;
    id = post_read(node, address);
    waited = 0;
    @(posedge rclk);
    #1.0;
    while (ring_ready !== 1'b1) begin
      waited++;
      if (waited > ready_within) begin
        fail($sformatf("%s: ring_ready low %0d rclk cycles after the release", label, waited));
        break;
      end
      @(posedge rclk);
      #1.0;
    end
    first_ready = rcycle;
    ring_wait(id);
    if (req_sent_cycle[id] != first_ready) begin
      fail($sformatf("%s: bench sent its packet in rclk cycle %0d, ring_ready rose in cycle %0d", label,
                     req_sent_cycle[id], first_ready));
    end
    if (node > 0) begin
      check_read_window(id, label);
    end
    data = ring_result(id, 8'h01);
    if (data !== value) begin
      fail($sformatf("%s: node %0d register %h reads %h in the first packet, expected %h", label, node, address, data,
                     value));
    end
  endtask

  task automatic run_rclk_reset();
    int id;
    int first;
    logic [31:0] data;
    int switched;
    int first_old;
    program_config(0);
    ring_write(0, 8'h01, 32'hA5A5F00F);
    offer(stream_room(40000), 40);
    wait_cycles(400);
    expect_traffic("ring reset");

    // ring reset alone
    rclk_reset(3);
    first_packet_after_reset("ring reset", 0, 8'h01, 32'h0);
    expect_register(0, 8'h00, 32'h0, "status after a ring reset");
    expect_staging(RESET_CONFIG, "staging after a ring reset");
    expect_committed(cfg_mem[0], "committed after a ring reset");
    wait_cycles(300);

    // ring reset during a commit
    stage_config(1, 15);
    expect_traffic("ring reset in a commit");
    id = ring_post(8'h02, 8'h00, 32'h0);
    wait (ring_started > id);
    @(posedge rclk);
    rclk_reset(3);
    first_packet_after_reset("ring reset in a commit", 0, 8'h00, 32'h0);
    switched = 0;
    first_old = 0;
    first = ring_posted;
    for (int n = 1; n <= num_tiles; n++) begin
      for (int r = 0; r < config_regs; r++) begin
        id = post_read(n, 8'(8 + r));
      end
    end
    for (int n = 1; n <= num_tiles; n++) begin
      int old_count;
      int new_count;
      old_count = 0;
      new_count = 0;
      for (int r = 0; r < config_regs; r++) begin
        ring_wait(first);
        data = ring_result(first, 8'h01);
        first++;
        old_count += data === cfg_mem[0][32 * r +: 32];
        new_count += data === cfg_mem[1][32 * r +: 32];
      end
      if (old_count == 7 && new_count != 7) begin
        if (first_old == 0) begin
          first_old = n;
        end
      end else if (new_count == 7) begin
        switched++;
        if (first_old != 0) begin
          fail($sformatf("node %0d committed the new values but node %0d, earlier on the ring, did not", n, first_old));
        end
      end else begin
        fail($sformatf("node %0d committed copies mix configurations (%0d old, %0d new registers)", n, old_count,
                       new_count));
      end
    end
    $display("ring reset in a commit: %0d of %0d tiles copied the commit before the reset", switched, num_tiles);
    wait_cycles(400);
    stop_offer();
    drain("ring resets");
    check_counts("ring resets");

    // counts kept through an idle ring reset
    rclk_reset(3);
    first_packet_after_reset("idle ring reset", 1, 8'h12, count_values[0][2]);
    check_counts("after an idle ring reset", COUNTS_KEPT);

    // later gclk reset alone
    offer(stream_room(8000), 100);
    wait_cycles(600);
    expect_traffic("gclk reset after the ring reset");
    gclk_reset(10);
    expect_ready_within(16, "gclk reset after the ring reset");
    wait_cycles(800);
    stop_offer();
    drain("gclk reset after the ring resets");
    check_counts("gclk reset after the ring resets");

    // full commit afterwards
    program_config(2);
    offer(stream_room(set_t), 100);
    drain("config 2 after the ring resets");
    check_counts("config 2 after the ring resets");
  endtask

  // bus run
  task automatic run_bus();
    program_config(0);
    bus_random_every_cycle = 1;
    offer(stream_room(20000), 50);
    wait_cycles(300);
    expect_traffic("bus");
    gclk_reset(12);
    wait_cycles(200);
    rclk_reset(2);
    wait_cycles(200);
    gclk_reset(3);
    expect_ready_within(16, "bus");
    stop_offer();
    drain("bus");
    check_counts("bus");
  endtask

  // credit run
  task automatic run_credit();
    program_config(0);

    // slow credit return
    set_credits(SLOW, 0);
    @(negedge gclk);
    credit_every[OVS_PORT] = 31;
    offer(stream_room(300), 100);
    wait_offered();
    drain("slow credits");

    // credits home after idle
    credit_probe("idle", stream_room(3000));
    drain("idle probe");

    // gclk reset, credits out
    set_credits(HOLD, 0);
    offer(stream_room(3000), 100);
    wait_outputs_stop("credits out");
    gclk_reset(8);
    expect_ready_within(16, "gclk reset with credits out");
    probe_depths("after a gclk reset with the credits out");
    stop_offer();
    drain("after the reset with credits out");
    check_counts("credit");
  endtask

  // both resets together in mid-traffic
  task automatic power_on_again(input int config_after);
    int waited;
    @(negedge gclk);
    accept_mask = MAX_CFG'(1) << config_after;
    accept_win = 0;
    #(period_ns * 0.2);
    grst_n = 1'b0;
    rrst_n = 1'b0;
    grst_fall_rcycle = rcycle;
    #61.7;
    grst_n = 1'b1;
    rrst_n = 1'b1;
    waited = 0;
    while (ring_ready !== 1'b1 || tri_ready !== 2'b11) begin
      @(posedge rclk);
      waited++;
      if (waited > 2000) begin
        fail($sformatf("after a power-on in mid-traffic ring_ready is %b and tri_ready %b after 2000 rclk cycles",
                       ring_ready, tri_ready));
        finish_run();
      end
    end
    $display("power-on in mid-traffic: ready %0d rclk cycles after the release", waited);
  endtask

  // An idle power-on, with node 1 read in the first packet that the ring takes after it.
  task automatic idle_power_on(input string label);
    @(negedge gclk);
    #(period_ns * 0.2);
    grst_n = 1'b0;
    rrst_n = 1'b0;
    grst_fall_rcycle = rcycle;
    #61.7;
    grst_n = 1'b1;
    rrst_n = 1'b1;
    first_packet_after_reset(label, 1, 8'h10, 32'h0, 64);
  endtask

  // power-on run
  task automatic run_power_on();
    logic [31:0] scratch;
    if (cfg_mem[0] !== RESET_CONFIG) begin
      fail($sformatf("bench: configuration 0 of set %s is not the reset configuration", set_name));
      finish_run();
    end
    program_config(1);
    scratch = rand_main() | 32'h1;
    ring_write(0, 8'h01, scratch);
    stage_config(2, 15);

    // Configuration 0 holds the reset values, so triangles taken after the power-on are judged against it.
    set_credits(RANDOM, 60);
    offer(stream_room(20000), 100);
    wait_cycles(600);
    expect_traffic("power-on");
    power_on_again(0);
    expect_register(0, 8'h00, 32'h00000100, "status after a power-on in mid-traffic");
    expect_register(0, 8'h01, 32'h0, "scratch after a power-on in mid-traffic");
    expect_staging(RESET_CONFIG, "staging after a power-on in mid-traffic");
    expect_committed(RESET_CONFIG, "committed after a power-on in mid-traffic");
    wait_cycles(600);
    stop_offer();
    drain("after a power-on in mid-traffic");
    check_counts("after a power-on in mid-traffic");

    // counts cleared
    idle_power_on("idle power-on");
    check_counts("after an idle power-on", COUNTS_CLEARED);
  endtask

  // main
  initial begin
    for (int p = 0; p < 5; p++) begin
      occupancy[p] = 0;
      credit_mode[p] = PROMPT;
      credit_pct[p] = 100;
      credit_every[p] = 20;
      stall_left[p] = 0;
    end
    for (int k = 0; k < 4; k++) begin
      burst_left[k] = 0;
      burst_seen[k] = 0;
    end
    for (int i = 0; i < 65536; i++) begin
      sb_state[i] = FREE;
      ring_lost[i] = 0;
    end
    for (int i = 0; i < 3; i++) begin
      bus_history[i] = '0;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("cases=%s", cases_dir)) begin
      cases_dir = "build/eco/src/tests/cases";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("window=%d", window_cycles)) begin
      window_cycles = 4000;
    end
    if (!$value$plusargs("settle=%d", settle_cycles)) begin
      settle_cycles = 300;
    end
    if (!$value$plusargs("watchdog_us=%f", watchdog_us)) begin
      watchdog_us = 400.0;
    end
    rng_main = rng_main ^ (64'(seed) * 64'h2545F4914F6CDD1D);
    rng_engine = rng_engine ^ (64'(seed) * 64'hD6E8FEB86659FD93);
    rng_ring = rng_ring ^ (64'(seed) * 64'hA0761D6478BD642F);
    if (rng_main == 0 || rng_engine == 0 || rng_ring == 0) begin
      rng_main = 64'hD1B54A32D192ED03;
      rng_engine = 64'h9E3779B97F4A7C15;
      rng_ring = 64'h8CB92BA72F3D8DD7;
    end
    $display("run %s, seed %0d, gclk period %0.3f ns, vectors from %s", test_name, seed, gclk_period(), cases_dir);
    case (test_name)
      "workload", "oversize", "corners", "msaa": load_set(test_name);
      "poweron": load_set("corners");
      "random", "bus", "credit": load_set("random");
      "ring", "greset", "rreset": load_set("config");
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase
    power_on();
    case (test_name)
      "workload": run_workload();
      "random": run_random();
      "oversize": run_oversize();
      "corners": run_sweep("corners");
      "msaa": run_sweep("msaa");
      "ring": run_ring();
      "greset": run_gclk_reset();
      "rreset": run_rclk_reset();
      "bus": run_bus();
      "credit": run_credit();
      "poweron": run_power_on();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
