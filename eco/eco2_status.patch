ECO 2 ill-conditioned status bit and interrupt enable

--- a/rtl/minv_reciprocal.sv
+++ b/rtl/minv_reciprocal.sv
@@ -17,7 +17,10 @@
   output logic [BANK_BITS-1:0] out_bank,
   output logic [15:0]          out_y,
   output logic [3:0]           out_z,
-  output logic [15:0]          out_x
+  output logic [15:0]          out_x,
+
+  // Diagonal entry below 1024 at the input
+  output logic                 ill_conditioned
 );
 
   // Seed table, SEED[k] = min(65535, floor(2^22 / (64 + k + 0.5) + 0.5))
@@ -127,6 +130,9 @@
   assign r_value = (r_raw == 16'd0) ? 16'd1 : r_raw;
   assign r_zeros = leading_zeros(r_value);
 
+  // Flag an entry whose bits 15 to 10 are clear
+  assign ill_conditioned = in_valid & (r_raw[15:10] == 6'd0);
+
   always_ff @(posedge clk) begin
     mantissa1 <= r_value << r_zeros;
     z1        <= r_zeros;
--- a/rtl/minv_regs.sv
+++ b/rtl/minv_regs.sv
@@ -28,6 +28,7 @@
   input  logic        start_overrun,
   input  logic        saturated,
   input  logic        tile_done,
+  input  logic        ill_conditioned,
 
   // Interrupt level
   output logic        irq_level
@@ -39,7 +40,7 @@
   localparam logic [5:0] ADDRESS_IRQ_ENABLE = 6'd3;
   localparam logic [5:0] ADDRESS_ID         = 6'd4;
 
-  localparam logic [31:0] ID_VALUE = {16'h4D49, 8'h01, 8'(LANES)};
+  localparam logic [31:0] ID_VALUE = {16'h4D49, 8'h02, 8'(LANES)};
 
   // Synchronise the request
   logic request_sync;
@@ -87,33 +88,41 @@
   logic [4:1]  status;
   logic        tile_done_status;
   logic        tile_done_enable;
+  logic        ill_conditioned_status;
+  logic        ill_conditioned_enable;
   logic [4:1]  status_set;
   logic [4:1]  status_clear;
   logic        tile_done_clear;
+  logic        ill_conditioned_clear;
 
-  assign status_set      = {saturated, start_overrun, weight_conflict, factor_conflict};
-  assign status_clear    = (write_strobe && (request_address == ADDRESS_STATUS)) ? request_data[4:1] : 4'd0;
-  assign tile_done_clear = write_strobe & (request_address == ADDRESS_IRQ_STATUS) & request_data[0];
+  assign status_set            = {saturated, start_overrun, weight_conflict, factor_conflict};
+  assign status_clear          = (write_strobe && (request_address == ADDRESS_STATUS)) ? request_data[4:1] : 4'd0;
+  assign tile_done_clear       = write_strobe & (request_address == ADDRESS_IRQ_STATUS) & request_data[0];
+  assign ill_conditioned_clear = write_strobe & (request_address == ADDRESS_STATUS) & request_data[5];
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      control          <= '0;
-      status           <= '0;
-      tile_done_status <= 1'b0;
-      tile_done_enable <= 1'b0;
-      irq_level        <= 1'b0;
-      start_valid      <= 1'b0;
+      control                <= '0;
+      status                 <= '0;
+      tile_done_status       <= 1'b0;
+      tile_done_enable       <= 1'b0;
+      ill_conditioned_status <= 1'b0;
+      ill_conditioned_enable <= 1'b0;
+      irq_level              <= 1'b0;
+      start_valid            <= 1'b0;
     end else begin
       if (write_strobe && (request_address == ADDRESS_CTRL)) begin
         control <= request_data[19:1];
       end
       if (write_strobe && (request_address == ADDRESS_IRQ_ENABLE)) begin
-        tile_done_enable <= request_data[0];
+        tile_done_enable       <= request_data[0];
+        ill_conditioned_enable <= request_data[1];
       end
-      status           <= status_set | (status & ~status_clear);
-      tile_done_status <= tile_done | (tile_done_status & ~tile_done_clear);
-      irq_level        <= tile_done_status & tile_done_enable;
-      start_valid      <= write_strobe & (request_address == ADDRESS_CTRL) & request_data[0];
+      status                 <= status_set | (status & ~status_clear);
+      tile_done_status       <= tile_done | (tile_done_status & ~tile_done_clear);
+      ill_conditioned_status <= ill_conditioned | (ill_conditioned_status & ~ill_conditioned_clear);
+      irq_level              <= (tile_done_status & tile_done_enable) | (ill_conditioned_status & ill_conditioned_enable);
+      start_valid            <= write_strobe & (request_address == ADDRESS_CTRL) & request_data[0];
     end
   end
 
@@ -133,9 +142,9 @@
   always_comb begin
     case (request_address)
       ADDRESS_CTRL:       read_value = {12'd0, control, 1'b0};
-      ADDRESS_STATUS:     read_value = {27'd0, status, busy};
+      ADDRESS_STATUS:     read_value = {26'd0, ill_conditioned_status, status, busy};
       ADDRESS_IRQ_STATUS: read_value = {31'd0, tile_done_status};
-      ADDRESS_IRQ_ENABLE: read_value = {31'd0, tile_done_enable};
+      ADDRESS_IRQ_ENABLE: read_value = {30'd0, ill_conditioned_enable, tile_done_enable};
       ADDRESS_ID:         read_value = ID_VALUE;
       default:            read_value = 32'd0;
     endcase
--- a/rtl/minv.sv
+++ b/rtl/minv.sv
@@ -249,22 +249,24 @@
   logic [15:0]          recip_y;
   logic [3:0]           recip_z;
   logic [15:0]          recip_x;
+  logic                 recip_ill_conditioned;
 
   minv_reciprocal #(
     .BANK_BITS (BANK_BITS)
   ) reciprocal (
-    .clk        (clk),
-    .rst_n      (core_rst_n),
-    .in_valid   (recip_in_valid),
-    .in_index   (recip_in_index),
-    .in_bank    (recip_in_bank),
-    .r_diagonal (r_word[63:0]),
-    .out_valid  (recip_valid),
-    .out_index  (recip_index),
-    .out_bank   (recip_bank),
-    .out_y      (recip_y),
-    .out_z      (recip_z),
-    .out_x      (recip_x)
+    .clk             (clk),
+    .rst_n           (core_rst_n),
+    .in_valid        (recip_in_valid),
+    .in_index        (recip_in_index),
+    .in_bank         (recip_in_bank),
+    .r_diagonal      (r_word[63:0]),
+    .out_valid       (recip_valid),
+    .out_index       (recip_index),
+    .out_bank        (recip_bank),
+    .out_y           (recip_y),
+    .out_z           (recip_z),
+    .out_x           (recip_x),
+    .ill_conditioned (recip_ill_conditioned)
   );
 
   // Operand register file and crossbar
@@ -409,6 +411,7 @@
     .start_overrun     (start_overrun),
     .saturated         (|(result_valid & result_saturated)),
     .tile_done         (tile_done),
+    .ill_conditioned   (recip_ill_conditioned),
     .irq_level         (irq_level)
   );
 
