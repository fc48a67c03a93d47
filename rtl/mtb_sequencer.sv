module mtb_sequencer
  import mtb_pkg::*;
#(
  parameter int INDEX_W = 3
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             test_mode,

  // input buffer
  input  logic [TILE_DEPTH-1:0]            pending,
  output logic [TILE_DEPTH-1:0]            start,
  input  logic [TILE_DEPTH-1:0][TRI_W-1:0] triangle,

  // viewport
  input  logic [31:0]                      scale_x,
  input  logic [31:0]                      scale_y,
  input  logic [31:0]                      offset_x,
  input  logic [31:0]                      offset_y,

  // reciprocal
  output logic                             recip_valid,
  output logic [INDEX_W+1:0]               recip_tag,
  output logic [31:0]                      recip_w,
  input  logic                             recip_out_valid,
  input  logic [INDEX_W+1:0]               recip_out_tag,
  input  logic [31:0]                      recip_out_r,

  // multiplier
  output logic                             fmul_valid,
  output logic [INDEX_W+2:0]               fmul_tag,
  output logic [31:0]                      fmul_a,
  output logic [31:0]                      fmul_b,
  input  logic                             fmul_out_valid,
  input  logic [INDEX_W+2:0]               fmul_out_tag,
  input  logic [31:0]                      fmul_out_p,

  // fused multiply-add
  output logic                             fma_valid,
  output logic [INDEX_W+2:0]               fma_tag,
  output logic [31:0]                      fma_a,
  output logic [31:0]                      fma_b,
  output logic [31:0]                      fma_c
);

  logic [TILE_DEPTH-1:0] pointer;
  logic [INDEX_W-1:0]    pointer_index;
  logic [5:1]            phase;
  logic                  go;
  logic [TRI_W-1:0]      current;
  logic [31:0]           w_next;
  logic [1:0]            vertex_next;

  // one triangle every six cycles, w0, w1 and w2 on cycles 0, 2 and 4
  assign go = (phase == '0) && ((pending & pointer) != '0);
  assign start = pointer & {TILE_DEPTH{go}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= '0;
      pointer <= TILE_DEPTH'(1);
      pointer_index <= '0;
    end else begin
      phase <= {phase[4:1], go};
      if (phase[5]) begin
        pointer <= {pointer[TILE_DEPTH-2:0], pointer[TILE_DEPTH-1]};
        if (pointer_index == INDEX_W'(TILE_DEPTH - 1)) begin
          pointer_index <= '0;
        end else begin
          pointer_index <= pointer_index + 1'b1;
        end
      end
    end
  end

  always_comb begin
    current = '0;
    for (int e = 0; e < TILE_DEPTH; e++) begin
      current = current | (triangle[e] & {TRI_W{pointer[e]}});
    end
  end

  always_comb begin
    if (phase[2]) begin
      w_next = current[191:160];
      vertex_next = 2'd1;
    end else if (phase[4]) begin
      w_next = current[287:256];
      vertex_next = 2'd2;
    end else begin
      w_next = current[95:64];
      vertex_next = 2'd0;
    end
  end

  // reciprocal operand register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recip_valid <= 1'b0;
    end else begin
      recip_valid <= go || phase[2] || phase[4];
    end
  end

  always_ff @(posedge clk) begin
    if (go || phase[2] || phase[4]) begin
      recip_w <= w_next;
      recip_tag <= {pointer_index, vertex_next};
    end
  end

  // x and y of the vertex whose reciprocal returns, then x * r and y * r
  logic [INDEX_W-1:0] return_index;
  logic [1:0]         return_vertex;
  logic [31:0]        x_returned;
  logic [31:0]        y_returned;
  logic [31:0]        y_held;
  logic               second;

  assign return_index = recip_out_tag[INDEX_W+1:2];
  assign return_vertex = recip_out_tag[1:0];
  always_comb begin
    x_returned = '0;
    y_returned = '0;
    for (int e = 0; e < TILE_DEPTH; e++) begin
      if (return_index == INDEX_W'(e)) begin
        case (return_vertex)
          2'd1: begin
            x_returned = triangle[e][127:96];
            y_returned = triangle[e][159:128];
          end
          2'd2: begin
            x_returned = triangle[e][223:192];
            y_returned = triangle[e][255:224];
          end
          default: begin
            x_returned = triangle[e][31:0];
            y_returned = triangle[e][63:32];
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fmul_valid <= 1'b0;
      second <= 1'b0;
    end else begin
      fmul_valid <= recip_out_valid || (fmul_valid && !second);
      second <= !recip_out_valid && fmul_valid && !second;
    end
  end

  always_ff @(posedge clk) begin
    if (recip_out_valid) begin
      fmul_a <= x_returned;
      y_held <= y_returned;
      fmul_b <= recip_out_r;
      fmul_tag <= {recip_out_tag, 1'b0};
    end else if (fmul_valid && !second) begin
      fmul_a <= y_held;
      fmul_tag[0] <= 1'b1;
    end
  end

  // a reciprocal never returns while y is still to be issued
  always_ff @(posedge clk) begin
    if (rst_n && !test_mode && recip_out_valid) begin
      assert (!(fmul_valid && !second));
    end
  end

  // y leaves the multiplier in the cycle after x, so the viewport operand for the next cycle is known
  logic x_out;

  assign x_out = fmul_out_valid && !fmul_out_tag[0];

  always_ff @(posedge clk) begin
    if (x_out) begin
      fma_b <= scale_y;
      fma_c <= offset_y;
    end else begin
      fma_b <= scale_x;
      fma_c <= offset_x;
    end
  end

  assign fma_valid = fmul_out_valid;
  assign fma_tag = fmul_out_tag;
  assign fma_a = fmul_out_p;

endmodule
