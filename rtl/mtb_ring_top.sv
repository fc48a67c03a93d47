module mtb_ring_top (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       early_rst_n,
  input  logic       por_n,
  input  logic       ring_in_valid,
  input  logic [7:0] ring_in_data,
  output logic       ring_ready,
  output logic       head_valid,
  output logic [7:0] head_data,
  input  logic       tail_valid,
  input  logic [7:0] tail_data,
  output logic       ring_out_valid,
  output logic [7:0] ring_out_data,
  output logic       apply_request,
  input  logic       apply_ack,
  input  logic       apply_busy
);

  localparam logic [3:0] OP_WRITE = 4'd0;
  localparam logic [3:0] OP_READ = 4'd1;
  localparam logic [3:0] OP_COMMIT = 4'd2;
  localparam logic [7:0] ADDR_STATUS = 8'h00;
  localparam logic [7:0] ADDR_SCRATCH = 8'h01;

  logic        ack_sync;
  logic        busy_sync;
  logic        handshake_done;
  logic        por_pending;
  logic        inject_sent;
  logic        inject_active;
  logic        inject_start;
  logic [2:0]  inject_index;
  logic [7:0]  source_data;
  logic        accept;
  logic [2:0]  head_index;
  logic [7:0]  header;
  logic [7:0]  address;
  logic        for_top;
  logic        commit_taken;
  logic        pending;
  logic [7:0]  apply_count;
  logic [31:0] scratch;
  logic [31:0] read_value;
  logic [31:0] snapshot;
  logic [1:0]  byte_lane;
  logic [7:0]  head_byte;
  logic [2:0]  tail_index;
  logic        tail_commit;
  logic        commit_return;

  mtb_sync #(
    .WIDTH (2)
  ) u_handshake_sync (
    .clk (clk),
    .d   ({apply_ack, apply_busy}),
    .q   ({ack_sync, busy_sync})
  );

  assign handshake_done = apply_request && ack_sync;

  // power-on commit
  // the flag survives a ring reset alone, so an interrupted power-on commit is sent again.
  always_ff @(posedge clk) begin
    if (!por_n) begin
      por_pending <= 1'b1;
    end else if (rst_n && handshake_done) begin
      por_pending <= 1'b0;
    end
  end

  assign inject_start = por_pending && !inject_sent && !inject_active && !busy_sync && (head_index == 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_sent <= 1'b0;
      inject_active <= 1'b0;
      inject_index <= 3'd0;
    end else begin
      if (inject_start) begin
        inject_active <= 1'b1;
      end else if (inject_active && (inject_index == 3'd5)) begin
        inject_active <= 1'b0;
        inject_sent <= 1'b1;
      end
      if (inject_active) begin
        inject_index <= (inject_index == 3'd5) ? 3'd0 : inject_index + 3'd1;
      end
    end
  end

  // head framing
  assign source_data = inject_active ? ((inject_index == 3'd0) ? {4'd0, OP_COMMIT} : 8'h00) : ring_in_data;
  assign accept = inject_active || (ring_in_valid && ((head_index != 3'd0) || ring_ready));
  assign commit_taken = accept && (head_index == 3'd0) && (source_data[3:0] == OP_COMMIT);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_index <= 3'd0;
      header <= 8'h00;
      address <= 8'h00;
    end else if (accept) begin
      head_index <= (head_index == 3'd5) ? 3'd0 : head_index + 3'd1;
      if (head_index == 3'd0) begin
        header <= source_data;
      end
      if (head_index == 3'd1) begin
        address <= source_data;
      end
    end
  end

  // top registers
  assign for_top = header[7:4] == 4'd0;
  assign byte_lane = 2'(head_index - 3'd2);

  always_comb begin
    case (source_data)
      ADDR_STATUS: read_value = {16'h0000, apply_count, 7'd0, pending};
      ADDR_SCRATCH: read_value = scratch;
      default: read_value = 32'h0000_0000;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scratch <= 32'h0000_0000;
      snapshot <= 32'h0000_0000;
    end else if (accept) begin
      if (head_index == 3'd1) begin
        snapshot <= read_value;
      end
      for (int lane = 0; lane < 4; lane++) begin
        if ((head_index >= 3'd2) && for_top && (header[3:0] == OP_WRITE) && (address == ADDR_SCRATCH)
            && (byte_lane == 2'(lane))) begin
          scratch[8*lane +: 8] <= source_data;
        end
      end
    end
  end

  always_comb begin
    head_byte = source_data;
    if ((head_index >= 3'd2) && for_top && (header[3:0] == OP_READ)) begin
      case (byte_lane)
        2'd0: head_byte = snapshot[7:0];
        2'd1: head_byte = snapshot[15:8];
        2'd2: head_byte = snapshot[23:16];
        default: head_byte = snapshot[31:24];
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_data <= 8'h00;
    end else begin
      head_valid <= accept;
      head_data <= head_byte;
    end
  end

  // returning commit at the tail
  assign commit_return = tail_valid && (tail_index == 3'd5) && tail_commit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_index <= 3'd0;
      tail_commit <= 1'b0;
      ring_out_valid <= 1'b0;
      ring_out_data <= 8'h00;
    end else begin
      if (tail_valid) begin
        tail_index <= (tail_index == 3'd5) ? 3'd0 : tail_index + 3'd1;
        if (tail_index == 3'd0) begin
          tail_commit <= tail_data[3:0] == OP_COMMIT;
        end
      end
      // the power-on commit is not returned to the host
      ring_out_valid <= tail_valid && !por_pending;
      ring_out_data <= tail_data;
    end
  end

  // apply handshake and status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apply_request <= 1'b0;
      pending <= 1'b0;
      apply_count <= 8'h00;
      ring_ready <= 1'b0;
    end else begin
      if (commit_return) begin
        apply_request <= 1'b1;
      end else if (handshake_done) begin
        apply_request <= 1'b0;
      end
      if (commit_taken) begin
        pending <= 1'b1;
      end else if (handshake_done) begin
        pending <= 1'b0;
      end
      if (handshake_done) begin
        apply_count <= apply_count + 8'h01;
      end
      ring_ready <= early_rst_n && !pending && !commit_taken && !apply_request && !busy_sync && !por_pending;
    end
  end

  // checks
  always_ff @(posedge clk) begin
    if (rst_n && !test_mode) begin
      assert (!(commit_return && apply_request));
    end
  end

endmodule
