ECO 3 saturation interrupt enable (metal revision)

--- a/rtl/minv_regs.sv
+++ b/rtl/minv_regs.sv
@@ -40,7 +40,7 @@
   localparam logic [5:0] ADDRESS_IRQ_ENABLE = 6'd3;
   localparam logic [5:0] ADDRESS_ID         = 6'd4;
 
-  localparam logic [31:0] ID_VALUE = {16'h4D49, 8'h02, 8'(LANES)};
+  localparam logic [31:0] ID_VALUE = {16'h4D49, 8'h03, 8'(LANES)};
 
   // Synchronise the request
   logic request_sync;
@@ -90,6 +90,7 @@
   logic        tile_done_enable;
   logic        ill_conditioned_status;
   logic        ill_conditioned_enable;
+  logic        saturated_enable;
   logic [4:1]  status_set;
   logic [4:1]  status_clear;
   logic        tile_done_clear;
@@ -108,6 +109,7 @@
       tile_done_enable       <= 1'b0;
       ill_conditioned_status <= 1'b0;
       ill_conditioned_enable <= 1'b0;
+      saturated_enable       <= 1'b0;
       irq_level              <= 1'b0;
       start_valid            <= 1'b0;
     end else begin
@@ -117,11 +119,13 @@
       if (write_strobe && (request_address == ADDRESS_IRQ_ENABLE)) begin
         tile_done_enable       <= request_data[0];
         ill_conditioned_enable <= request_data[1];
+        saturated_enable       <= request_data[2];
       end
       status                 <= status_set | (status & ~status_clear);
       tile_done_status       <= tile_done | (tile_done_status & ~tile_done_clear);
       ill_conditioned_status <= ill_conditioned | (ill_conditioned_status & ~ill_conditioned_clear);
-      irq_level              <= (tile_done_status & tile_done_enable) | (ill_conditioned_status & ill_conditioned_enable);
+      irq_level              <= (tile_done_status & tile_done_enable) | (ill_conditioned_status & ill_conditioned_enable) |
+                                (status[4] & saturated_enable);
       start_valid            <= write_strobe & (request_address == ADDRESS_CTRL) & request_data[0];
     end
   end
@@ -144,7 +148,7 @@
       ADDRESS_CTRL:       read_value = {12'd0, control, 1'b0};
       ADDRESS_STATUS:     read_value = {26'd0, ill_conditioned_status, status, busy};
       ADDRESS_IRQ_STATUS: read_value = {31'd0, tile_done_status};
-      ADDRESS_IRQ_ENABLE: read_value = {30'd0, ill_conditioned_enable, tile_done_enable};
+      ADDRESS_IRQ_ENABLE: read_value = {29'd0, saturated_enable, ill_conditioned_enable, tile_done_enable};
       ADDRESS_ID:         read_value = ID_VALUE;
       default:            read_value = 32'd0;
     endcase
