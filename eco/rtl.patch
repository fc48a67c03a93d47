diff -ruN a/rtl/mtb_event_count.sv b/rtl/mtb_event_count.sv
--- a/rtl/mtb_event_count.sv
+++ b/rtl/mtb_event_count.sv
@@ -0,0 +1,40 @@
+module mtb_event_count #(
+  parameter int WIDTH = 32
+) (
+  input  logic             gclk,
+  input  logic             grst_n,
+  input  logic             rclk,
+  input  logic             event_pulse,
+  output logic [WIDTH-1:0] count_ring
+);
+
+  logic [WIDTH-1:0] count;
+  logic [WIDTH-1:0] count_next;
+  logic [WIDTH-1:0] gray;
+  logic [WIDTH-1:0] gray_ring;
+
+  assign count_next = count + WIDTH'(event_pulse);
+
+  always_ff @(posedge gclk) begin
+    if (!grst_n) begin
+      count <= '0;
+      gray <= '0;
+    end else begin
+      count <= count_next;
+      gray <= count_next ^ (count_next >> 1);
+    end
+  end
+
+  mtb_sync #(
+    .WIDTH (WIDTH)
+  ) u_sync (
+    .clk (rclk),
+    .d   (gray),
+    .q   (gray_ring)
+  );
+
+  for (genvar i = 0; i < WIDTH; i++) begin : g_gray
+    assign count_ring[i] = ^gray_ring[WIDTH-1:i];
+  end
+
+endmodule
diff -ruN a/rtl/mtb_input_buffer.sv b/rtl/mtb_input_buffer.sv
--- a/rtl/mtb_input_buffer.sv
+++ b/rtl/mtb_input_buffer.sv
@@ -27,6 +27,8 @@
   input  logic [3:0][SLOT_W-1:0]                   result_slots,
   input  logic [LOW_W-1:0]                         result_low,
   output logic                                     drop_pulse,
+  output logic                                     cull_pulse,
+  output logic                                     oversize_pulse,
 
   // walker
   output logic [TILE_DEPTH-1:0][TRI_W-1:0]         triangle,
@@ -175,16 +177,20 @@
     end
   end
 
-  // credits, drops and idle
+  // credits, outcome counts and idle
   // idle follows the last free one cycle late, which keeps the walker's free out of its path
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       tin_credit <= 1'b0;
       drop_pulse <= 1'b0;
+      cull_pulse <= 1'b0;
+      oversize_pulse <= 1'b0;
       idle <= 1'b1;
     end else begin
       tin_credit <= |free;
       drop_pulse <= |(result_write & drop);
+      cull_pulse <= |(result_write & ~drop & ~forced) && result_cull;
+      oversize_pulse <= |(result_write & ~drop & (forced | {TILE_DEPTH{result_oversize}}));
       idle <= (valid == '0) && !tin_valid;
     end
   end
diff -ruN a/rtl/mtb_ring_node.sv b/rtl/mtb_ring_node.sv
--- a/rtl/mtb_ring_node.sv
+++ b/rtl/mtb_ring_node.sv
@@ -14,6 +14,8 @@
   // gclk side
   input  logic        cfg_apply,
   input  logic        drop_pulse,
+  input  logic        cull_pulse,
+  input  logic        oversize_pulse,
   output logic [31:0] scale_x,
   output logic [31:0] scale_y,
   output logic [31:0] offset_x,
@@ -103,6 +105,8 @@
   logic [6:0][31:0] staging;
   logic [6:0][31:0] committed;
   logic [15:0]      drop_count_ring;
+  logic [31:0]      cull_count_ring;
+  logic [31:0]      oversize_count_ring;
   logic [31:0]      register_value;
 
   always_comb begin
@@ -122,6 +126,8 @@
       8'h0d: register_value = committed[5];
       8'h0e: register_value = committed[6];
       8'h10: register_value = {16'd0, drop_count_ring};
+      8'h11: register_value = cull_count_ring;
+      8'h12: register_value = oversize_count_ring;
       default: register_value = '0;
     endcase
   end
@@ -256,4 +262,25 @@
     assign drop_count_ring[i] = ^drop_gray_ring[15:i];
   end
 
+  // cull and oversize counts, crossing to rclk the same way
+  mtb_event_count #(
+    .WIDTH (32)
+  ) u_cull_count (
+    .gclk        (gclk),
+    .grst_n      (grst_n),
+    .rclk        (rclk),
+    .event_pulse (cull_pulse),
+    .count_ring  (cull_count_ring)
+  );
+
+  mtb_event_count #(
+    .WIDTH (32)
+  ) u_oversize_count (
+    .gclk        (gclk),
+    .grst_n      (grst_n),
+    .rclk        (rclk),
+    .event_pulse (oversize_pulse),
+    .count_ring  (oversize_count_ring)
+  );
+
 endmodule
diff -ruN a/rtl/mtb_tile.sv b/rtl/mtb_tile.sv
--- a/rtl/mtb_tile.sv
+++ b/rtl/mtb_tile.sv
@@ -56,6 +56,8 @@
   logic [7:0]  sample_y_low;
   logic [7:0]  sample_y_high;
   logic        drop_pulse;
+  logic        cull_pulse;
+  logic        oversize_pulse;
 
   mtb_ring_node u_ring_node (
     .rclk           (rclk),
@@ -69,6 +71,8 @@
     .ring_out_data  (ring_out_data),
     .cfg_apply      (cfg_apply),
     .drop_pulse     (drop_pulse),
+    .cull_pulse     (cull_pulse),
+    .oversize_pulse (oversize_pulse),
     .scale_x        (scale_x),
     .scale_y        (scale_y),
     .offset_x       (offset_x),
@@ -121,6 +125,8 @@
     .result_slots    (result_slots),
     .result_low      (result_low),
     .drop_pulse      (drop_pulse),
+    .cull_pulse      (cull_pulse),
+    .oversize_pulse  (oversize_pulse),
     .triangle        (triangle),
     .slots           (slots),
     .low             (low),
