module mtb_tex_bus (
  input  logic         clk,
  input  logic         in_valid,
  input  logic [16:0]  in_tag,
  input  logic [511:0] in_data,
  output logic         out_valid,
  output logic [16:0]  out_tag,
  output logic [511:0] out_data
);

  // no reset, so a gclk reset loses no return
  always_ff @(posedge clk) begin
    out_valid <= in_valid;
    out_tag <= in_tag;
    out_data <= in_data;
  end

endmodule
