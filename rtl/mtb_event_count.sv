module mtb_event_count #(
  parameter int WIDTH = 32
) (
  input  logic             count_clk,
  input  logic             grst_n,
  input  logic             rclk,
  input  logic             event_pulse,
  output logic [WIDTH-1:0] count_ring
);

  logic [WIDTH-1:0] count;
  logic [WIDTH-1:0] count_next;
  logic [WIDTH-1:0] gray;
  logic [WIDTH-1:0] gray_ring;

  assign count_next = count + WIDTH'(event_pulse);

  always_ff @(posedge count_clk) begin
    if (!grst_n) begin
      count <= '0;
      gray <= '0;
    end else begin
      count <= count_next;
      gray <= count_next ^ (count_next >> 1);
    end
  end

  mtb_sync #(
    .WIDTH (WIDTH)
  ) u_sync (
    .clk (rclk),
    .d   (gray),
    .q   (gray_ring)
  );

  for (genvar i = 0; i < WIDTH; i++) begin : g_gray
    assign count_ring[i] = ^gray_ring[WIDTH-1:i];
  end

endmodule
