module mtb_ring_node (
  input  logic        rclk,
  input  logic        rrst_n,
  input  logic        gclk,
  input  logic        grst_n,
  input  logic        scan_en,

  // ring
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  // gclk side
  input  logic        cfg_apply,
  input  logic        drop_pulse,
  input  logic        cull_pulse,
  input  logic        oversize_pulse,
  output logic [31:0] scale_x,
  output logic [31:0] scale_y,
  output logic [31:0] offset_x,
  output logic [31:0] offset_y,
  output logic [15:0] scissor_x0,
  output logic [15:0] scissor_x1,
  output logic [15:0] scissor_y0,
  output logic [15:0] scissor_y1,
  output logic [7:0]  sample_x_low,
  output logic [7:0]  sample_x_high,
  output logic [7:0]  sample_y_low,
  output logic [7:0]  sample_y_high
);

  localparam logic [6:0][31:0] STAGING_RESET = {
    32'h80808080,
    32'h7fff8000,
    32'h7fff8000,
    32'h00000000,
    32'h00000000,
    32'h3f800000,
    32'h3f800000
  };

  localparam logic [3:0] OP_WRITE = 4'd0;
  localparam logic [3:0] OP_READ = 4'd1;
  localparam logic [3:0] OP_COMMIT = 4'd2;

  // byte position within the packet, counted over valid bytes only
  logic [2:0] position;

  always_ff @(posedge rclk) begin
    if (!rrst_n) begin
      position <= '0;
    end else if (ring_in_valid) begin
      if (position == 3'd5) begin
        position <= '0;
      end else begin
        position <= position + 1'b1;
      end
    end
  end

  // header: act on node 1 and send on as 0, count 2 to 14 down, pass 0 and 15
  logic [3:0] in_node;
  logic [3:0] in_opcode;
  logic       in_addressed;
  logic [3:0] out_node;

  assign in_node = ring_in_data[7:4];
  assign in_opcode = ring_in_data[3:0];
  assign in_addressed = (in_node == 4'd1) || (in_node == 4'd15);

  always_comb begin
    if (in_node == 4'd0 || in_node == 4'd15) begin
      out_node = in_node;
    end else begin
      out_node = in_node - 1'b1;
    end
  end

  logic        packet_write;
  logic        packet_read;
  logic        packet_commit;
  logic [7:0]  address;
  logic [31:0] read_value;
  logic [23:0] write_low;
  logic        header;
  logic        last_byte;

  assign header = ring_in_valid && (position == 3'd0);
  assign last_byte = ring_in_valid && (position == 3'd5);

  always_ff @(posedge rclk) begin
    if (!rrst_n) begin
      packet_write <= 1'b0;
      packet_read <= 1'b0;
      packet_commit <= 1'b0;
    end else if (header) begin
      packet_write <= in_addressed && (in_opcode == OP_WRITE);
      packet_read <= in_addressed && (in_opcode == OP_READ);
      packet_commit <= (in_opcode == OP_COMMIT);
    end
  end

  // registers
  logic [6:0][31:0] staging;
  logic [6:0][31:0] committed;
  logic [15:0]      drop_count_ring;
  logic [31:0]      cull_count_ring;
  logic [31:0]      oversize_count_ring;
  logic [31:0]      register_value;

  always_comb begin
    case (ring_in_data)
      8'h00: register_value = staging[0];
      8'h01: register_value = staging[1];
      8'h02: register_value = staging[2];
      8'h03: register_value = staging[3];
      8'h04: register_value = staging[4];
      8'h05: register_value = staging[5];
      8'h06: register_value = staging[6];
      8'h08: register_value = committed[0];
      8'h09: register_value = committed[1];
      8'h0a: register_value = committed[2];
      8'h0b: register_value = committed[3];
      8'h0c: register_value = committed[4];
      8'h0d: register_value = committed[5];
      8'h0e: register_value = committed[6];
      8'h10: register_value = {16'd0, drop_count_ring};
      8'h11: register_value = cull_count_ring;
      8'h12: register_value = oversize_count_ring;
      default: register_value = '0;
    endcase
  end

  always_ff @(posedge rclk) begin
    if (ring_in_valid && position == 3'd1) begin
      address <= ring_in_data;
      read_value <= register_value;
    end
  end

  always_ff @(posedge rclk) begin
    if (ring_in_valid) begin
      case (position)
        3'd2: write_low[7:0] <= ring_in_data;
        3'd3: write_low[15:8] <= ring_in_data;
        3'd4: write_low[23:16] <= ring_in_data;
        default: ;
      endcase
    end
  end

  // staging, written at the last byte
  always_ff @(posedge rclk) begin
    if (!rrst_n) begin
      staging <= STAGING_RESET;
    end else if (last_byte && packet_write && address < 8'h07) begin
      staging[address[2:0]] <= {ring_in_data, write_low};
    end
  end

  // committed copy, loaded as the last byte of a commit passes
  logic commit;
  logic committed_clk;

  assign commit = last_byte && packet_commit;

  mtb_clock_gate u_committed_gate (
    .clk       (rclk),
    .enable    (commit),
    .test_en   (scan_en),
    .gated_clk (committed_clk)
  );

  always_ff @(posedge committed_clk) begin
    committed <= staging;
  end

  // ring output stage
  logic [7:0] out_byte;

  always_comb begin
    out_byte = ring_in_data;
    if (position == 3'd0) begin
      out_byte = {out_node, in_opcode};
    end else if (packet_read) begin
      case (position)
        3'd2: out_byte = read_value[7:0];
        3'd3: out_byte = read_value[15:8];
        3'd4: out_byte = read_value[23:16];
        3'd5: out_byte = read_value[31:24];
        default: out_byte = ring_in_data;
      endcase
    end
  end

  always_ff @(posedge rclk) begin
    if (!rrst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end else begin
      ring_out_valid <= ring_in_valid;
      ring_out_data <= out_byte;
    end
  end

  // gclk shadow, loaded from the committed copy while it is held still
  logic [6:0][31:0] shadow;
  logic             shadow_clk;

  mtb_clock_gate u_shadow_gate (
    .clk       (gclk),
    .enable    (cfg_apply),
    .test_en   (scan_en),
    .gated_clk (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    shadow <= committed;
  end

  assign scale_x = shadow[0];
  assign scale_y = shadow[1];
  assign offset_x = shadow[2];
  assign offset_y = shadow[3];
  assign scissor_x0 = shadow[4][15:0];
  assign scissor_x1 = shadow[4][31:16];
  assign scissor_y0 = shadow[5][15:0];
  assign scissor_y1 = shadow[5][31:16];
  assign sample_x_low = shadow[6][7:0];
  assign sample_x_high = shadow[6][15:8];
  assign sample_y_low = shadow[6][23:16];
  assign sample_y_high = shadow[6][31:24];

  // outcome counts, clocked on an outcome or in reset
  // The counts reset synchronously, and the outcome pulses stay low in reset, so the reset opens the gate too.
  logic count_enable;
  logic count_clk;

  assign count_enable = drop_pulse || cull_pulse || oversize_pulse || !grst_n;

  mtb_clock_gate u_count_gate (
    .clk       (gclk),
    .enable    (count_enable),
    .test_en   (scan_en),
    .gated_clk (count_clk)
  );

  // drop count, crossing to rclk as a Gray code
  logic [15:0] drop_count;
  logic [15:0] drop_count_next;
  logic [15:0] drop_gray;
  logic [15:0] drop_gray_ring;

  assign drop_count_next = drop_count + 16'(drop_pulse);

  always_ff @(posedge count_clk) begin
    if (!grst_n) begin
      drop_count <= '0;
      drop_gray <= '0;
    end else begin
      drop_count <= drop_count_next;
      drop_gray <= drop_count_next ^ (drop_count_next >> 1);
    end
  end

  mtb_sync #(
    .WIDTH (16)
  ) u_drop_sync (
    .clk (rclk),
    .d   (drop_gray),
    .q   (drop_gray_ring)
  );

  for (genvar i = 0; i < 16; i++) begin : g_gray
    assign drop_count_ring[i] = ^drop_gray_ring[15:i];
  end

  // cull and oversize counts, on the same gated clock and crossing to rclk the same way
  mtb_event_count #(
    .WIDTH (32)
  ) u_cull_count (
    .count_clk   (count_clk),
    .grst_n      (grst_n),
    .rclk        (rclk),
    .event_pulse (cull_pulse),
    .count_ring  (cull_count_ring)
  );

  mtb_event_count #(
    .WIDTH (32)
  ) u_oversize_count (
    .count_clk   (count_clk),
    .grst_n      (grst_n),
    .rclk        (rclk),
    .event_pulse (oversize_pulse),
    .count_ring  (oversize_count_ring)
  );

endmodule
