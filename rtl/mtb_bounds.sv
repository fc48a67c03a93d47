module mtb_bounds #(
  parameter int INDEX_W = 3
) (
  input  logic                     clk,
  input  logic                     rst_n,

  // snapped coordinates, x0 y0 x1 y1 x2 y2 in consecutive cycles
  input  logic                     in_valid,
  input  logic [INDEX_W+2:0]       in_tag,
  input  logic [23:0]              in_value,
  input  logic                     in_bad,

  // scissor and sample region
  input  logic [15:0]              scissor_x0,
  input  logic [15:0]              scissor_x1,
  input  logic [15:0]              scissor_y0,
  input  logic [15:0]              scissor_y1,
  input  logic [7:0]               sample_x_low,
  input  logic [7:0]               sample_x_high,
  input  logic [7:0]               sample_y_low,
  input  logic [7:0]               sample_y_high,

  // outcome for the entry
  output logic                     result_valid,
  output logic [INDEX_W-1:0]       result_index,
  output logic                     result_cull,
  output logic                     result_oversize,
  output logic [3:0]               result_mask,
  output logic [3:0][57:0]         result_slots,
  output logic [53:0]              result_low
);

  logic [INDEX_W-1:0] in_index;
  logic [1:0]         in_vertex;
  logic               in_y;

  assign in_index = in_tag[INDEX_W+2:3];
  assign in_vertex = in_tag[2:1];
  assign in_y = in_tag[0];

  // scissor edges in 1/256 pixel
  logic signed [23:0] scissor_x_low;
  logic signed [23:0] scissor_x_high;
  logic signed [23:0] scissor_y_low;
  logic signed [23:0] scissor_y_high;

  assign scissor_x_low = {scissor_x0, 8'h00};
  assign scissor_x_high = {scissor_x1, 8'hff};
  assign scissor_y_low = {scissor_y0, 8'h00};
  assign scissor_y_high = {scissor_y1, 8'hff};

  // stage 1: clamped extremes over the three vertices
  // max(min(v), low) equals min(max(v, low)), and the running value never drops below low, so each new value needs
  // only two comparisons side by side
  logic                     s1_valid;
  logic [INDEX_W-1:0]       s1_index;
  logic                     s1_bad;
  logic signed [23:0]       s1_x_low;
  logic signed [23:0]       s1_x_high;
  logic signed [23:0]       s1_y_low;
  logic signed [23:0]       s1_y_high;
  logic signed [14:0]       s1_x_min_stamp;
  logic signed [14:0]       s1_x_max_stamp;
  logic signed [14:0]       s1_y_min_stamp;
  logic signed [14:0]       s1_y_max_stamp;
  logic [5:0][12:0]         s1_low;

  logic signed [23:0] value;
  logic signed [14:0] value_stamp;
  logic               first;

  assign value = in_value;
  assign value_stamp = in_value[23:9];
  assign first = (in_vertex == 2'd0);

  // x and y have comparators of their own, which keeps the component select out of the compare path
  logic signed [23:0] x_next_low;
  logic signed [23:0] x_next_high;
  logic signed [14:0] x_next_min_stamp;
  logic signed [14:0] x_next_max_stamp;
  logic signed [23:0] y_next_low;
  logic signed [23:0] y_next_high;
  logic signed [14:0] y_next_min_stamp;
  logic signed [14:0] y_next_max_stamp;

  always_comb begin
    if (value <= scissor_x_low) begin
      x_next_low = scissor_x_low;
    end else if (first || value < s1_x_low) begin
      x_next_low = value;
    end else begin
      x_next_low = s1_x_low;
    end
    if (value >= scissor_x_high) begin
      x_next_high = scissor_x_high;
    end else if (first || value > s1_x_high) begin
      x_next_high = value;
    end else begin
      x_next_high = s1_x_high;
    end
    if (first || value_stamp < s1_x_min_stamp) begin
      x_next_min_stamp = value_stamp;
    end else begin
      x_next_min_stamp = s1_x_min_stamp;
    end
    if (first || value_stamp > s1_x_max_stamp) begin
      x_next_max_stamp = value_stamp;
    end else begin
      x_next_max_stamp = s1_x_max_stamp;
    end
  end

  always_comb begin
    if (value <= scissor_y_low) begin
      y_next_low = scissor_y_low;
    end else if (first || value < s1_y_low) begin
      y_next_low = value;
    end else begin
      y_next_low = s1_y_low;
    end
    if (value >= scissor_y_high) begin
      y_next_high = scissor_y_high;
    end else if (first || value > s1_y_high) begin
      y_next_high = value;
    end else begin
      y_next_high = s1_y_high;
    end
    if (first || value_stamp < s1_y_min_stamp) begin
      y_next_min_stamp = value_stamp;
    end else begin
      y_next_min_stamp = s1_y_min_stamp;
    end
    if (first || value_stamp > s1_y_max_stamp) begin
      y_next_max_stamp = value_stamp;
    end else begin
      y_next_max_stamp = s1_y_max_stamp;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= in_valid && in_y && (in_vertex == 2'd2);
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      s1_index <= in_index;
      s1_low[{in_vertex, in_y}] <= in_value[12:0];
      if (first && !in_y) begin
        s1_bad <= in_bad;
      end else begin
        s1_bad <= s1_bad || in_bad;
      end
      if (in_y) begin
        s1_y_low <= y_next_low;
        s1_y_high <= y_next_high;
        s1_y_min_stamp <= y_next_min_stamp;
        s1_y_max_stamp <= y_next_max_stamp;
      end else begin
        s1_x_low <= x_next_low;
        s1_x_high <= x_next_high;
        s1_x_min_stamp <= x_next_min_stamp;
        s1_x_max_stamp <= x_next_max_stamp;
      end
    end
  end

  // stage 2: pixel range, tightened against the sample region
  logic                     s2_valid;
  logic [INDEX_W-1:0]       s2_index;
  logic                     s2_bad;
  logic signed [16:0]       s2_px0;
  logic signed [16:0]       s2_px1;
  logic signed [16:0]       s2_py0;
  logic signed [16:0]       s2_py1;
  logic signed [14:0]       s2_x_min_stamp;
  logic signed [14:0]       s2_x_max_stamp;
  logic signed [14:0]       s2_y_min_stamp;
  logic signed [14:0]       s2_y_max_stamp;
  logic [5:0][12:0]         s2_low;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_valid) begin
      s2_index <= s1_index;
      s2_bad <= s1_bad;
      s2_px0 <= $signed(s1_x_low[23:8]) + $signed({16'd0, s1_x_low[7:0] > sample_x_high});
      s2_px1 <= $signed(s1_x_high[23:8]) - $signed({16'd0, s1_x_high[7:0] < sample_x_low});
      s2_py0 <= $signed(s1_y_low[23:8]) + $signed({16'd0, s1_y_low[7:0] > sample_y_high});
      s2_py1 <= $signed(s1_y_high[23:8]) - $signed({16'd0, s1_y_high[7:0] < sample_y_low});
      s2_x_min_stamp <= s1_x_min_stamp;
      s2_x_max_stamp <= s1_x_max_stamp;
      s2_y_min_stamp <= s1_y_min_stamp;
      s2_y_max_stamp <= s1_y_max_stamp;
      s2_low <= s1_low;
    end
  end

  // stage 3: emptiness, stamp range and offset range
  logic signed [15:0] c0;
  logic signed [15:0] c1;
  logic signed [15:0] r0;
  logic signed [15:0] r1;
  logic signed [16:0] column_span;
  logic signed [16:0] row_span;
  logic signed [16:0] x_reach_right;
  logic signed [16:0] x_reach_left;
  logic signed [16:0] y_reach_down;
  logic signed [16:0] y_reach_up;

  assign c0 = s2_px0[16:1];
  assign c1 = s2_px1[16:1];
  assign r0 = s2_py0[16:1];
  assign r1 = s2_py1[16:1];
  assign column_span = c1 - c0;
  assign row_span = r1 - r0;

  // every vertex must lie within 4095/256 right of the first stamp column and 4096/256 left of the last
  assign x_reach_right = 17'(s2_x_max_stamp) - 17'(c0);
  assign x_reach_left = 17'(s2_x_min_stamp) - 17'(c1);
  assign y_reach_down = 17'(s2_y_max_stamp) - 17'(r0);
  assign y_reach_up = 17'(s2_y_min_stamp) - 17'(r1);

  logic                     s3_valid;
  logic [INDEX_W-1:0]       s3_index;
  logic                     s3_bad;
  logic                     s3_empty;
  logic                     s3_offsets_fit;
  logic                     s3_columns_small;
  logic                     s3_rows_small;
  logic [1:0]               s3_columns;
  logic [1:0]               s3_rows;
  logic [14:0]              s3_c0;
  logic [14:0]              s3_r0;
  logic                     s3_px0_odd;
  logic                     s3_px1_odd;
  logic                     s3_py0_odd;
  logic                     s3_py1_odd;
  logic [5:0][3:0]          s3_base;
  logic [5:0][8:0]          s3_low;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_valid) begin
      s3_index <= s2_index;
      s3_bad <= s2_bad;
      s3_empty <= (s2_px0 > s2_px1) || (s2_py0 > s2_py1);
      s3_offsets_fit <= (x_reach_right <= 17'sd7) && (x_reach_left >= -17'sd8) &&
                        (y_reach_down <= 17'sd7) && (y_reach_up >= -17'sd8);
      s3_columns_small <= (column_span[16:2] == '0);
      s3_rows_small <= (row_span[16:2] == '0);
      s3_columns <= column_span[1:0];
      s3_rows <= row_span[1:0];
      s3_c0 <= c0[14:0];
      s3_r0 <= r0[14:0];
      s3_px0_odd <= s2_px0[0];
      s3_px1_odd <= s2_px1[0];
      s3_py0_odd <= s2_py0[0];
      s3_py1_odd <= s2_py1[0];
      for (int k = 0; k < 6; k++) begin
        s3_base[k] <= s2_low[k][12:9] - ((k % 2 == 0) ? c0[3:0] : r0[3:0]);
        s3_low[k] <= s2_low[k][8:0];
      end
    end
  end

  // stage 4: layout, live slots, shapes and stamp fields
  logic       layout_square;
  logic       layout_row;
  logic       layout_column;
  logic [1:0] dx_max;
  logic [1:0] dy_max;
  logic [3:0] live;
  logic [3:0][57:0] slot_fields;

  assign layout_square = s3_columns_small && s3_rows_small && !s3_columns[1] && !s3_rows[1];
  assign layout_row = !layout_square && s3_columns_small && s3_rows_small && (s3_rows == 2'd0);
  assign layout_column = !layout_square && s3_columns_small && s3_rows_small && (s3_columns == 2'd0);
  assign dx_max = s3_columns;
  assign dy_max = s3_rows;

  logic [14:0] column_plus [4];
  logic [14:0] row_plus [4];

  for (genvar d = 0; d < 4; d++) begin : g_plus
    assign column_plus[d] = s3_c0 + 15'(d);
    assign row_plus[d] = s3_r0 + 15'(d);
  end

  for (genvar s = 0; s < 4; s++) begin : g_slot
    logic [1:0] dx;
    logic [1:0] dy;
    logic       left;
    logic       right;
    logic       top;
    logic       bottom;
    logic [3:0] shape;
    logic [5:0][3:0] high;

    always_comb begin
      if (layout_square) begin
        dx = 2'(s % 2);
        dy = 2'(s / 2);
      end else if (layout_row) begin
        dx = 2'(s);
        dy = 2'd0;
      end else begin
        dx = 2'd0;
        dy = 2'(s);
      end
    end

    assign live[s] = (dx <= dx_max) && (dy <= dy_max);

    // a stamp on the first or last column or row may miss one pixel
    assign left = (dx != 2'd0) || !s3_px0_odd;
    assign right = (dx != dx_max) || s3_px1_odd;
    assign top = (dy != 2'd0) || !s3_py0_odd;
    assign bottom = (dy != dy_max) || s3_py1_odd;
    assign shape = {right && bottom, left && bottom, right && top, left && top};

    for (genvar k = 0; k < 6; k++) begin : g_offset
      assign high[k] = s3_base[k] - ((k % 2 == 0) ? {2'd0, dx} : {2'd0, dy});
    end

    assign slot_fields[s] = {high, shape, row_plus[dy], column_plus[dx]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s3_valid) begin
      result_index <= s3_index;
      result_cull <= !s3_bad && s3_empty;
      result_oversize <= s3_bad || (!s3_empty && (!(layout_square || layout_row || layout_column) || !s3_offsets_fit));
      result_mask <= live;
      result_slots <= slot_fields;
      result_low <= s3_low;
    end
  end

endmodule
