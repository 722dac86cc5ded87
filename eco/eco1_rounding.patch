ECO 1 round half to even in lane stage L6

--- a/rtl/minv_lane.sv
+++ b/rtl/minv_lane.sv
@@ -213,14 +213,10 @@
   assign low_im      = scaled_im4[31:0];
   assign sticky_mask = (32'd1 << (shift4 - 5'd1)) - 32'd1;
 
-  // The guard and sticky registers have no load until the rounding
-  // revision, whose L6 patch uses exactly these flops.
-  // verilator lint_off UNUSEDSIGNAL
   (* keep *) logic guard_re5;
   (* keep *) logic guard_im5;
   (* keep *) logic sticky_re5;
   (* keep *) logic sticky_im5;
-  // verilator lint_on UNUSEDSIGNAL
 
   always_ff @(posedge lane_clk) begin
     trunc_re5  <= 36'(scaled_re4 >>> shift4);
@@ -234,7 +230,11 @@
     bank5      <= bank4;
   end
 
-  // L6 saturate to 16 bits
+  // L6 round half to even, then saturate to 16 bits
+  logic                 round_re;
+  logic                 round_im;
+  logic signed [36:0]   rounded_re;
+  logic signed [36:0]   rounded_im;
   logic signed [15:0]   sat_re;
   logic signed [15:0]   sat_im;
   logic                 over_re;
@@ -245,10 +245,14 @@
   logic [3:0]           dest6;
   logic [BANK_BITS-1:0] bank6;
 
-  assign over_re = (trunc_re5 > 36'sd32767) | (trunc_re5 < -36'sd32768);
-  assign over_im = (trunc_im5 > 36'sd32767) | (trunc_im5 < -36'sd32768);
-  assign sat_re  = over_re ? (trunc_re5[35] ? -16'sd32768 : 16'sd32767) : trunc_re5[15:0];
-  assign sat_im  = over_im ? (trunc_im5[35] ? -16'sd32768 : 16'sd32767) : trunc_im5[15:0];
+  assign round_re   = guard_re5 & (sticky_re5 | trunc_re5[0]);
+  assign round_im   = guard_im5 & (sticky_im5 | trunc_im5[0]);
+  assign rounded_re = 37'(trunc_re5) + $signed({36'd0, round_re});
+  assign rounded_im = 37'(trunc_im5) + $signed({36'd0, round_im});
+  assign over_re    = (rounded_re > 37'sd32767) | (rounded_re < -37'sd32768);
+  assign over_im    = (rounded_im > 37'sd32767) | (rounded_im < -37'sd32768);
+  assign sat_re     = over_re ? (rounded_re[36] ? -16'sd32768 : 16'sd32767) : rounded_re[15:0];
+  assign sat_im     = over_im ? (rounded_im[36] ? -16'sd32768 : 16'sd32767) : rounded_im[15:0];
 
   always_ff @(posedge lane_clk) begin
     result6    <= {sat_im, sat_re};
