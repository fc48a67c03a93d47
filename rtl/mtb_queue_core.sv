module mtb_queue_core #(
  parameter int BANKS = 5,
  parameter bit EARLY_READ = 1'b0
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                test_mode,
  input  logic                wr_valid,
  input  logic [BANKS*64-1:0] wr_data,
  output logic [7:0]          stored,
  output logic                head_valid,
  output logic [BANKS*64-1:0] head_data,
  input  logic                head_pop,
  output logic                empty
);

  localparam int WIDTH = BANKS * 64;

  logic [6:0]       wr_ptr;
  logic [6:0]       rd_ptr;
  logic             read_issue;
  logic             memory_read;
  logic [7:0]       stored_next;
  logic             stored_one;
  logic             stored_two;
  logic             available;
  logic             read_return;
  logic [WIDTH-1:0] read_data;
  logic [1:0]       held;
  logic [1:0]       held_next;
  logic             write_slot;
  logic             read_slot;
  logic [WIDTH-1:0] slot0_data;
  logic [WIDTH-1:0] slot1_data;
  logic             slot0_clk;
  logic             slot1_clk;

  // sram banks
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    mtb_sram_128x64 u_sram (
      .clk     (clk),
      .rd_en   (memory_read),
      .rd_addr (rd_ptr),
      .rd_data (read_data[b*64 +: 64]),
      .wr_en   (wr_valid),
      .wr_addr (wr_ptr),
      .wr_data (wr_data[b*64 +: 64])
    );
  end

  // prefetch occupancy
  // a read is issued only when its word is sure to find a free slot on the next edge, because the
  // memory output is not held after that edge.
  assign read_issue = available && ((held == 2'd0) || ((held == 2'd1) && !read_return) || (head_pop && !((held == 2'd2) && read_return)));
  assign held_next = held + {1'b0, read_return} - {1'b0, head_pop};

  // With EARLY_READ the memory reads whenever a read could be issued, whatever the pop, so that a late pop reaches
  // no memory pin. A read that is not issued changes only the memory's output, which no slot takes.
  assign memory_read = EARLY_READ ? (available && !((held == 2'd2) && read_return)) : read_issue;

  // pointers and counts
  // the count drops when the read data returns, not when the read is issued, so that it does not wait
  // for the consumer's late decision. the read still in flight is taken off for the next read.
  assign stored_next = stored + {7'd0, wr_valid} - {7'd0, read_return};
  assign available = read_return ? stored_two : stored_one;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_ptr <= 7'd0;
      rd_ptr <= 7'd0;
      stored <= 8'd0;
      stored_one <= 1'b0;
      stored_two <= 1'b0;
      read_return <= 1'b0;
      held <= 2'd0;
      write_slot <= 1'b0;
      read_slot <= 1'b0;
    end else begin
      if (wr_valid) begin
        wr_ptr <= wr_ptr + 7'd1;
      end
      if (read_issue) begin
        rd_ptr <= rd_ptr + 7'd1;
      end
      stored <= stored_next;
      stored_one <= stored_next >= 8'd1;
      stored_two <= stored_next >= 8'd2;
      read_return <= read_issue;
      held <= held_next;
      if (read_return) begin
        write_slot <= !write_slot;
      end
      if (head_pop) begin
        read_slot <= !read_slot;
      end
    end
  end

  // prefetch slots, used in turn
  mtb_clock_gate u_slot0_gate (
    .clk       (clk),
    .enable    (read_return && !write_slot),
    .test_en   (scan_en),
    .gated_clk (slot0_clk)
  );

  mtb_clock_gate u_slot1_gate (
    .clk       (clk),
    .enable    (read_return && write_slot),
    .test_en   (scan_en),
    .gated_clk (slot1_clk)
  );

  always_ff @(posedge slot0_clk) begin
    slot0_data <= read_data;
  end

  always_ff @(posedge slot1_clk) begin
    slot1_data <= read_data;
  end

  assign head_valid = held != 2'd0;
  assign head_data = read_slot ? slot1_data : slot0_data;
  assign empty = !stored_one && (held == 2'd0);

  // checks
  always_ff @(posedge clk) begin
    if (rst_n && !test_mode) begin
      assert (stored <= 8'd128);
      assert (!(wr_valid && (stored == 8'd128)));
      assert (!(head_pop && (held == 2'd0)));
      assert (!(read_return && (held == 2'd2) && !head_pop));
    end
  end

endmodule
