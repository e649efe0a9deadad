diff -ruN base/rtl/top/acq_regs.v patched/rtl/top/acq_regs.v
--- a/rtl/top/acq_regs.v	2026-12-25 07:31:37.000000000 +0000
+++ b/rtl/top/acq_regs.v	2026-12-25 08:46:35.943214240 +0000
@@ -28,7 +28,7 @@
   input  wire         break_marked
 );
 
-  localparam [31:0] BLOCK_ID = 32'h4D410102;
+  localparam [31:0] BLOCK_ID = 32'h4D410103;
 
   // address decode
   wire local_space     = access_addr[15:6] == 10'd0;
@@ -48,6 +48,7 @@
   reg  [15:0] breaks;
   reg  [31:0] frames;
   reg  [31:0] local_rdata;
+  reg         count_off;
 
   wire local_write = start & local_space & access_write;
   wire local_read  = start & local_space & ~access_write;
@@ -61,7 +62,7 @@
       4'h0:    local_rdata = BLOCK_ID;
       4'h1:    local_rdata = {29'd0, status};
       4'h2:    local_rdata = {26'd0, bin_base};
-      4'h3:    local_rdata = {31'd0, replay_off};
+      4'h3:    local_rdata = {30'd0, count_off, replay_off};
       4'h4:    local_rdata = time_count[31:0];
       4'h5:    local_rdata = time_high;
       4'h6:    local_rdata = {16'd0, adc_dropped};
@@ -101,6 +102,7 @@
       status         <= 3'd0;
       bin_base       <= 6'd45;
       replay_off     <= 1'b0;
+      count_off      <= 1'b0;
       time_high      <= 32'd0;
       report_dropped <= 16'd0;
       breaks         <= 16'd0;
@@ -109,15 +111,17 @@
       status <= (status & ~status_clear) | status_set;
       if (bin_base_write)
         bin_base <= access_wdata[5:0];
-      if (control_write)
+      if (control_write) begin
         replay_off <= access_wdata[0];
+        count_off  <= access_wdata[1];
+      end
       if (time_low_read)
         time_high <= time_count[63:32];
-      if (events[1])
+      if (events[1] && !count_off)
         report_dropped <= report_dropped + 16'd1;
-      if (events[2])
+      if (events[2] && !count_off)
         breaks <= breaks + 16'd1;
-      if (events[3])
+      if (events[3] && !count_off)
         frames <= frames + 32'd1;
     end
   end
