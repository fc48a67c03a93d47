module mtb_arith_tb;

  localparam int TAG_W = 16;
  localparam int REPORT_LIMIT = 20;

  logic    clk;
  logic    rst_n;
  longint  cycle;
  int      passed;
  int      failed;
  int      drivers_done;
  int      dropped;
  int      fmul_started;
  logic    hold;
  string   folder;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic mismatch(input string unit, input int index, input string detail);
    failed++;
    if (failed <= REPORT_LIMIT) begin
      $display("mismatch: %s vector %0d: %s", unit, index, detail);
    end
  endtask

  function automatic int open_vectors(input string name);
    int fd;
    fd = $fopen({folder, "/", name, ".vec"}, "r");
    if (fd == 0) begin
      $fatal(1, "cannot open %s/%s.vec", folder, name);
    end
    return fd;
  endfunction

  // a vector line, or an empty string at the end of the file
  function automatic string next_line(input int fd);
    string line;
    while (!$feof(fd)) begin
      line = "";
      if ($fgets(line, fd) == 0) begin
        break;
      end
      if (line.len() > 2 && line.substr(0, 1) != "//") begin
        return line;
      end
    end
    return "";
  endfunction

  // random gap after an operation
  task automatic bubbles(input int least);
    int gap;
    gap = least;
    while ($urandom_range(0, 3) == 0) begin
      gap++;
    end
    repeat (gap) @(negedge clk);
  endtask

  // reciprocal
  logic             recip_in_valid;
  logic [TAG_W-1:0] recip_in_tag;
  logic [31:0]      recip_in_w;
  logic             recip_out_valid;
  logic [TAG_W-1:0] recip_out_tag;
  logic [31:0]      recip_out_r;
  logic [31:0]      recip_w [$];
  logic [31:0]      recip_expected [$];
  longint           recip_sent [$];
  int               recip_index [$];

  mtb_recip #(.TAG_W(TAG_W)) u_recip (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (recip_in_valid),
    .in_tag    (recip_in_tag),
    .in_w      (recip_in_w),
    .out_valid (recip_out_valid),
    .out_tag   (recip_out_tag),
    .out_r     (recip_out_r)
  );

  // multiplier
  logic             fmul_in_valid;
  logic [TAG_W-1:0] fmul_in_tag;
  logic [31:0]      fmul_in_a;
  logic [31:0]      fmul_in_b;
  logic             fmul_out_valid;
  logic [TAG_W-1:0] fmul_out_tag;
  logic [31:0]      fmul_out_p;
  logic [31:0]      fmul_a [$];
  logic [31:0]      fmul_b [$];
  logic [31:0]      fmul_expected [$];
  longint           fmul_sent [$];
  int               fmul_index [$];

  mtb_fmul #(.TAG_W(TAG_W)) u_fmul (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (fmul_in_valid),
    .in_tag    (fmul_in_tag),
    .in_a      (fmul_in_a),
    .in_b      (fmul_in_b),
    .out_valid (fmul_out_valid),
    .out_tag   (fmul_out_tag),
    .out_p     (fmul_out_p)
  );

  // fused multiply-add
  logic             fma_in_valid;
  logic [TAG_W-1:0] fma_in_tag;
  logic [31:0]      fma_in_a;
  logic [31:0]      fma_in_b;
  logic [31:0]      fma_in_c;
  logic             fma_out_valid;
  logic [TAG_W-1:0] fma_out_tag;
  logic [31:0]      fma_out_r;
  logic [31:0]      fma_a [$];
  logic [31:0]      fma_b [$];
  logic [31:0]      fma_c [$];
  logic [31:0]      fma_expected [$];
  longint           fma_sent [$];
  int               fma_index [$];

  mtb_fma #(.TAG_W(TAG_W)) u_fma (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (fma_in_valid),
    .in_tag    (fma_in_tag),
    .in_a      (fma_in_a),
    .in_b      (fma_in_b),
    .in_c      (fma_in_c),
    .out_valid (fma_out_valid),
    .out_tag   (fma_out_tag),
    .out_r     (fma_out_r)
  );

  // snap
  logic             snap_in_valid;
  logic [TAG_W-1:0] snap_in_tag;
  logic [31:0]      snap_in_x;
  logic             snap_out_valid;
  logic [TAG_W-1:0] snap_out_tag;
  logic [23:0]      snap_out_value;
  logic             snap_out_bad;
  logic [31:0]      snap_x [$];
  logic [24:0]      snap_expected [$];
  longint           snap_sent [$];
  int               snap_index [$];

  mtb_snap #(.TAG_W(TAG_W)) u_snap (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (snap_in_valid),
    .in_tag    (snap_in_tag),
    .in_x      (snap_in_x),
    .out_valid (snap_out_valid),
    .out_tag   (snap_out_tag),
    .out_value (snap_out_value),
    .out_bad   (snap_out_bad)
  );

  // load vectors
  initial begin
    int          fd;
    string       line;
    logic [31:0] word [4];

    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "tests/cases/arith";
    end

    fd = open_vectors("recip");
    for (line = next_line(fd); line != ""; line = next_line(fd)) begin
      if ($sscanf(line, "%h %h", word[0], word[1]) != 2) begin
        $fatal(1, "bad recip line: %s", line);
      end
      recip_w.push_back(word[0]);
      recip_expected.push_back(word[1]);
    end
    $fclose(fd);

    fd = open_vectors("fmul");
    for (line = next_line(fd); line != ""; line = next_line(fd)) begin
      if ($sscanf(line, "%h %h %h", word[0], word[1], word[2]) != 3) begin
        $fatal(1, "bad fmul line: %s", line);
      end
      fmul_a.push_back(word[0]);
      fmul_b.push_back(word[1]);
      fmul_expected.push_back(word[2]);
    end
    $fclose(fd);

    fd = open_vectors("fma");
    for (line = next_line(fd); line != ""; line = next_line(fd)) begin
      if ($sscanf(line, "%h %h %h %h", word[0], word[1], word[2], word[3]) != 4) begin
        $fatal(1, "bad fma line: %s", line);
      end
      fma_a.push_back(word[0]);
      fma_b.push_back(word[1]);
      fma_c.push_back(word[2]);
      fma_expected.push_back(word[3]);
    end
    $fclose(fd);

    fd = open_vectors("snap");
    for (line = next_line(fd); line != ""; line = next_line(fd)) begin
      if ($sscanf(line, "%h %h %h", word[0], word[1], word[2]) != 3) begin
        $fatal(1, "bad snap line: %s", line);
      end
      snap_x.push_back(word[0]);
      snap_expected.push_back({word[1][0], word[2][23:0]});
    end
    $fclose(fd);

    $display("vectors: recip %0d, fmul %0d, fma %0d, snap %0d", recip_w.size(), fmul_a.size(),
             fma_a.size(), snap_x.size());
    if (recip_w.size() == 0 || fmul_a.size() == 0 || fma_a.size() == 0 || snap_x.size() == 0) begin
      $fatal(1, "a vector file is empty");
    end
  end

  // Changes are made just after a rising edge, away from the drivers on the falling edge and the
  // checkers on the rising edge. Operations in flight are dropped, and the drivers start again in
  // the first cycle after the reset ends.
  task automatic pulse_reset(input int length);
    @(posedge clk);
    #1;
    hold = 1'b1;
    rst_n = 1'b0;
    repeat (length) @(posedge clk);
    #1;
    dropped += recip_index.size() + fmul_index.size() + fma_index.size() + snap_index.size();
    recip_index.delete();
    recip_sent.delete();
    fmul_index.delete();
    fmul_sent.delete();
    fma_index.delete();
    fma_sent.delete();
    snap_index.delete();
    snap_sent.delete();
    rst_n = 1'b1;
    hold = 1'b0;
  endtask

  // reset, then run until every driver has finished and the pipelines are empty
  initial begin
    cycle = 0;
    passed = 0;
    failed = 0;
    drivers_done = 0;
    dropped = 0;
    fmul_started = 0;
    hold = 1'b0;
    rst_n = 1'b0;
    recip_in_valid = 1'b0;
    fmul_in_valid = 1'b0;
    fma_in_valid = 1'b0;
    snap_in_valid = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // resets in mid-traffic, of one cycle and of three
    wait (fmul_started >= fmul_a.size() / 3);
    pulse_reset(1);
    wait (fmul_started >= 2 * fmul_a.size() / 3);
    pulse_reset(3);

    wait (drivers_done == 4);
    repeat (u_recip.LATENCY + u_fma.LATENCY + 4) @(negedge clk);

    if (recip_index.size() != 0) begin
      mismatch("recip", recip_index[0], $sformatf("%0d results missing", recip_index.size()));
    end
    if (fmul_index.size() != 0) begin
      mismatch("fmul", fmul_index[0], $sformatf("%0d results missing", fmul_index.size()));
    end
    if (fma_index.size() != 0) begin
      mismatch("fma", fma_index[0], $sformatf("%0d results missing", fma_index.size()));
    end
    if (snap_index.size() != 0) begin
      mismatch("snap", snap_index[0], $sformatf("%0d results missing", snap_index.size()));
    end

    $display("%0d operations dropped by the reset", dropped);
    $display("%0d passed, %0d failed", passed, failed);
    // one error for all mismatches, so that simulators which stop at the first error still print the counts
    if (failed != 0 || passed == 0) begin
      $error("%0d mismatches", failed);
    end
    $finish;
  end

  // drivers
  initial begin
    wait (rst_n);
    @(negedge clk);
    foreach (recip_w[i]) begin
      while (hold) begin
        @(negedge clk);
      end
      recip_in_valid = 1'b1;
      recip_in_tag = TAG_W'(i);
      recip_in_w = recip_w[i];
      recip_sent.push_back(cycle);
      recip_index.push_back(i);
      @(negedge clk);
      recip_in_valid = 1'b0;
      recip_in_tag = 'x;
      recip_in_w = 'x;
      bubbles(1);
    end
    drivers_done++;
  end

  initial begin
    wait (rst_n);
    @(negedge clk);
    foreach (fmul_a[i]) begin
      while (hold) begin
        @(negedge clk);
      end
      fmul_started++;
      fmul_in_valid = 1'b1;
      fmul_in_tag = TAG_W'(i);
      fmul_in_a = fmul_a[i];
      fmul_in_b = fmul_b[i];
      fmul_sent.push_back(cycle);
      fmul_index.push_back(i);
      @(negedge clk);
      fmul_in_valid = 1'b0;
      fmul_in_tag = 'x;
      fmul_in_a = 'x;
      fmul_in_b = 'x;
      bubbles(0);
    end
    drivers_done++;
  end

  initial begin
    wait (rst_n);
    @(negedge clk);
    foreach (fma_a[i]) begin
      while (hold) begin
        @(negedge clk);
      end
      fma_in_valid = 1'b1;
      fma_in_tag = TAG_W'(i);
      fma_in_a = fma_a[i];
      fma_in_b = fma_b[i];
      fma_in_c = fma_c[i];
      fma_sent.push_back(cycle);
      fma_index.push_back(i);
      @(negedge clk);
      fma_in_valid = 1'b0;
      fma_in_tag = 'x;
      fma_in_a = 'x;
      fma_in_b = 'x;
      fma_in_c = 'x;
      bubbles(0);
    end
    drivers_done++;
  end

  initial begin
    wait (rst_n);
    @(negedge clk);
    foreach (snap_x[i]) begin
      while (hold) begin
        @(negedge clk);
      end
      snap_in_valid = 1'b1;
      snap_in_tag = TAG_W'(i);
      snap_in_x = snap_x[i];
      snap_sent.push_back(cycle);
      snap_index.push_back(i);
      @(negedge clk);
      snap_in_valid = 1'b0;
      snap_in_tag = 'x;
      snap_in_x = 'x;
      bubbles(0);
    end
    drivers_done++;
  end

  // checkers, sampling registered outputs at the rising edge
  always @(posedge clk) begin
    if (rst_n && recip_out_valid) begin
      if (recip_index.size() == 0) begin
        mismatch("recip", -1, "result without an operation");
      end else begin
        int     i;
        longint sent;
        i = recip_index.pop_front();
        sent = recip_sent.pop_front();
        if (recip_out_tag !== TAG_W'(i) || recip_out_r !== recip_expected[i]
            || cycle != sent + longint'(u_recip.LATENCY)) begin
          mismatch("recip", i, $sformatf("w %h: r %h tag %h after %0d cycles, expected %h tag %h after %0d",
                   recip_w[i], recip_out_r, recip_out_tag, cycle - sent, recip_expected[i], TAG_W'(i),
                   u_recip.LATENCY));
        end else begin
          passed++;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n && fmul_out_valid) begin
      if (fmul_index.size() == 0) begin
        mismatch("fmul", -1, "result without an operation");
      end else begin
        int     i;
        longint sent;
        i = fmul_index.pop_front();
        sent = fmul_sent.pop_front();
        if (fmul_out_tag !== TAG_W'(i) || fmul_out_p !== fmul_expected[i]
            || cycle != sent + longint'(u_fmul.LATENCY)) begin
          mismatch("fmul", i, $sformatf("%h * %h: p %h tag %h after %0d cycles, expected %h tag %h after %0d",
                   fmul_a[i], fmul_b[i], fmul_out_p, fmul_out_tag, cycle - sent, fmul_expected[i], TAG_W'(i),
                   u_fmul.LATENCY));
        end else begin
          passed++;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n && fma_out_valid) begin
      if (fma_index.size() == 0) begin
        mismatch("fma", -1, "result without an operation");
      end else begin
        int     i;
        longint sent;
        i = fma_index.pop_front();
        sent = fma_sent.pop_front();
        if (fma_out_tag !== TAG_W'(i) || fma_out_r !== fma_expected[i]
            || cycle != sent + longint'(u_fma.LATENCY)) begin
          mismatch("fma", i, $sformatf("%h * %h + %h: r %h tag %h after %0d cycles, expected %h tag %h after %0d",
                   fma_a[i], fma_b[i], fma_c[i], fma_out_r, fma_out_tag, cycle - sent, fma_expected[i],
                   TAG_W'(i), u_fma.LATENCY));
        end else begin
          passed++;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n && snap_out_valid) begin
      if (snap_index.size() == 0) begin
        mismatch("snap", -1, "result without an operation");
      end else begin
        int     i;
        longint sent;
        i = snap_index.pop_front();
        sent = snap_sent.pop_front();
        if (snap_out_tag !== TAG_W'(i) || {snap_out_bad, snap_out_value} !== snap_expected[i]
            || cycle != sent + longint'(u_snap.LATENCY)) begin
          mismatch("snap", i, $sformatf("x %h: bad %b value %h tag %h after %0d cycles, expected bad %b value %h tag %h after %0d",
                   snap_x[i], snap_out_bad, snap_out_value, snap_out_tag, cycle - sent, snap_expected[i][24],
                   snap_expected[i][23:0], TAG_W'(i), u_snap.LATENCY));
        end else begin
          passed++;
        end
      end
    end
  end

  // the reciprocal takes an operand at most every second cycle
  always @(posedge clk) begin
    if (rst_n && recip_in_valid && u_recip.s0_valid) begin
      $fatal(1, "reciprocal driven in two consecutive cycles");
    end
  end

endmodule
