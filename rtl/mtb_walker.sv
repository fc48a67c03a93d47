module mtb_walker
  import mtb_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  test_mode,

  // input buffer
  input  logic [TILE_DEPTH-1:0][TRI_W-1:0]      triangle,
  input  logic [TILE_DEPTH-1:0][3:0][57:0]      slots,
  input  logic [TILE_DEPTH-1:0][53:0]           low,
  input  logic [TILE_DEPTH-1:0][3:0]            mask_set,
  input  logic [TILE_DEPTH-1:0]                 stamp_set,
  input  logic [TILE_DEPTH-1:0]                 oversize_set,
  input  logic [TILE_DEPTH-1:0]                 free_set,
  output logic [TILE_DEPTH-1:0]                 free,

  // output channel
  output logic                                  tout_valid,
  output logic                                  tout_kind,
  output logic                                  tout_last,
  output logic [STAMP_W-1:0]                    tout_data,
  input  logic                                  tout_credit
);

  localparam int COUNT_W = $clog2(OUT_DEPTH + 1);

  logic [TILE_DEPTH-1:0] head;
  logic [2:0]            beat;
  logic [COUNT_W-1:0]    credits;
  logic                  credit_ok;

  // head entry data, selected by a one-hot register so that the data muxes start at the clock edge
  logic [TRI_W-1:0] head_triangle;
  logic [3:0][57:0] head_slots;
  logic [53:0]      head_low;

  always_comb begin
    head_triangle = '0;
    head_slots = '0;
    head_low = '0;
    for (int e = 0; e < TILE_DEPTH; e++) begin
      head_triangle = head_triangle | (triangle[e] & {TRI_W{head[e]}});
      head_slots = head_slots | (slots[e] & {232{head[e]}});
      head_low = head_low | (low[e] & {54{head[e]}});
    end
  end

  // the status of the head entry is copied into local registers, which keeps the entry muxes out of the loop
  logic [TILE_DEPTH-1:0] head_next;
  logic                  head_stamp;
  logic                  head_oversize;
  logic                  head_free;
  logic                  stay_stamp;
  logic                  stay_oversize;
  logic                  stay_free;
  logic [3:0]            stay_mask;
  logic                  move_stamp;
  logic                  move_oversize;
  logic                  move_free;
  logic [3:0]            move_mask;

  assign head_next = {head[TILE_DEPTH-2:0], head[TILE_DEPTH-1]};

  always_comb begin
    stay_stamp = 1'b0;
    stay_oversize = 1'b0;
    stay_free = 1'b0;
    stay_mask = '0;
    move_stamp = 1'b0;
    move_oversize = 1'b0;
    move_free = 1'b0;
    move_mask = '0;
    for (int e = 0; e < TILE_DEPTH; e++) begin
      stay_stamp = stay_stamp | (stamp_set[e] & head[e]);
      stay_oversize = stay_oversize | (oversize_set[e] & head[e]);
      stay_free = stay_free | (free_set[e] & head[e]);
      stay_mask = stay_mask | (mask_set[e] & {4{head[e]}});
      move_stamp = move_stamp | (stamp_set[e] & head_next[e]);
      move_oversize = move_oversize | (oversize_set[e] & head_next[e]);
      move_free = move_free | (free_set[e] & head_next[e]);
      move_mask = move_mask | (mask_set[e] & {4{head_next[e]}});
    end
  end

  // the remaining slots, the next slot and whether it is the last are registers, so the loop only combines flags
  logic [3:0] remaining;
  logic [3:0] slot;
  logic       slot_last;
  logic       send;
  logic       last;
  logic       advance;
  logic [3:0] remaining_next;
  logic [3:0] slot_next;
  logic [2:0] beat_next;

  assign send = credit_ok && (head_stamp || head_oversize);
  assign last = head_oversize ? beat[2] : slot_last;
  assign advance = head_free || (send && last);
  assign free = head & {TILE_DEPTH{advance}};

  always_comb begin
    if (advance) begin
      remaining_next = move_mask;
    end else if (send && head_stamp) begin
      remaining_next = remaining & ~slot;
    end else if (head_stamp) begin
      remaining_next = remaining;
    end else begin
      remaining_next = stay_mask;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_stamp <= 1'b0;
      head_oversize <= 1'b0;
      head_free <= 1'b0;
    end else if (advance) begin
      head_stamp <= move_stamp;
      head_oversize <= move_oversize;
      head_free <= move_free;
    end else begin
      head_stamp <= stay_stamp;
      head_oversize <= stay_oversize;
      head_free <= stay_free;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remaining <= '0;
      slot <= '0;
      slot_last <= 1'b0;
    end else begin
      remaining <= remaining_next;
      slot <= slot_next;
      slot_last <= (remaining_next & (remaining_next - 4'd1)) == 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= TILE_DEPTH'(1);
      beat <= 3'b001;
    end else begin
      beat <= beat_next;
      if (advance) begin
        head <= head_next;
      end
    end
  end

  // output credits, a credit returned in the cycle of a send counts
  logic [COUNT_W-1:0] credits_next;

  always_comb begin
    credits_next = credits;
    if (send && !tout_credit) begin
      credits_next = credits - 1'b1;
    end else if (!send && tout_credit) begin
      credits_next = credits + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= COUNT_W'(OUT_DEPTH);
      credit_ok <= 1'b1;
    end else begin
      credits <= credits_next;
      credit_ok <= (credits_next != '0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && !test_mode) begin
      assert (credits <= COUNT_W'(OUT_DEPTH));
    end
  end

  // the output mux has a one-hot select of its own (three beats, four slots), so the loop registers drive little
  logic       oversize_next;
  logic [6:0] word_select;

  assign slot_next = remaining_next & (~remaining_next + 4'd1);
  assign oversize_next = advance ? move_oversize : stay_oversize;

  always_comb begin
    if (advance) begin
      beat_next = 3'b001;
    end else if (send) begin
      beat_next = {beat[1:0], beat[2]};
    end else begin
      beat_next = beat;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_select <= '0;
    end else if (oversize_next) begin
      word_select <= {beat_next, 4'd0};
    end else begin
      word_select <= {3'd0, slot_next};
    end
  end

  // candidate words
  logic [6:0][STAMP_W-1:0] candidate;
  logic [STAMP_W-1:0]      word;

  for (genvar s = 0; s < 4; s++) begin : g_stamp_word
    assign candidate[s][15:0] = head_triangle[303:288];
    assign candidate[s][49:16] = head_slots[s][33:0];
    for (genvar k = 0; k < 6; k++) begin : g_offset
      assign candidate[s][50+13*k +: 13] = {head_slots[s][34+4*k +: 4], head_low[9*k +: 9]};
    end
  end

  assign candidate[4] = head_triangle[127:0];
  assign candidate[5] = head_triangle[255:128];
  assign candidate[6] = {64'd0, head_triangle[319:256]};

  always_comb begin
    word = '0;
    for (int k = 0; k < 7; k++) begin
      word = word | (candidate[k] & {STAMP_W{word_select[k]}});
    end
  end

  // output registers at the spine edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tout_valid <= 1'b0;
      tout_kind <= 1'b0;
      tout_last <= 1'b0;
    end else begin
      tout_valid <= send;
      tout_kind <= head_oversize;
      tout_last <= last;
    end
  end

  always_ff @(posedge clk) begin
    tout_data <= word;
  end

endmodule
