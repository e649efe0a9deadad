diff --git a/rtl/top/acq_merge.v b/rtl/top/acq_merge.v
index 375549e..e45299c 100644
--- a/rtl/top/acq_merge.v
+++ b/rtl/top/acq_merge.v
@@ -4,7 +4,7 @@ module acq_merge (
   input  wire [3:0]   report_valid,
   input  wire [127:0] report_data,
   input  wire [3:0]   replay_valid,
-  output reg  [3:0]   replay_ready,
+  output wire [3:0]   replay_ready,
   input  wire [3:0]   replay_last,
   input  wire [15:0]  replay_channel,
   input  wire [31:0]  replay_number,
@@ -14,6 +14,7 @@ module acq_merge (
   output wire [63:0]  m_axis_tdata,
   output wire         m_axis_tlast,
   input  wire         m_axis_tready,
+  input  wire         replay_off,
   output reg          report_overflow
 );
 
@@ -32,12 +33,24 @@ module acq_merge (
       time_count <= time_count + 64'd1;
   end
 
+  // replay switch from the register file in the west strip. it crosses through the corridor, so it is
+  // captured here before any logic.
+  reg replay_off_local;
+
+  always @(posedge clk or negedge rst_n) begin
+    if (!rst_n)
+      replay_off_local <= 1'b0;
+    else
+      replay_off_local <= replay_off;
+  end
+
   // report input register
   reg  [1:0]  arriving_group;
   reg         report_seen;
   reg  [1:0]  report_group;
   reg  [26:0] report_fields;
   reg  [63:0] report_time;
+  reg         report_off;
 
   always @(*) begin
     if (report_valid[0])
@@ -61,9 +74,10 @@ module acq_merge (
     report_group  <= arriving_group;
     report_fields <= report_data[32 * arriving_group +: 27];
     report_time   <= time_count;
+    report_off    <= replay_off_local;
   end
 
-  // report fifo entry: replay [92], number [91:84], score [83:76], list entry [75:70], channel [69:64], time [63:0]
+  // report fifo entry: replay kept [92], number [91:84], score [83:76], list entry [75:70], channel [69:64], time [63:0]
   reg  [92:0] reports [0:15];
   reg  [3:0]  report_write_ptr;
   reg  [3:0]  report_read_ptr;
@@ -74,10 +88,11 @@ module acq_merge (
   wire        report_pop;
   wire        report_push = report_seen & ~report_full;
   wire        report_drop = report_seen & report_full;
+  wire        report_kept = report_fields[26] & ~report_off;
 
   always @(posedge clk) begin
     if (report_push)
-      reports[report_write_ptr] <= {report_fields[26:4], report_channel, report_time};
+      reports[report_write_ptr] <= {report_kept, report_fields[25:4], report_channel, report_time};
   end
 
   always @(posedge clk or negedge rst_n) begin
@@ -98,16 +113,73 @@ module acq_merge (
 
   wire [92:0] report_head = reports[report_read_ptr];
 
+  // replay decisions of each partition in report order, 1 to discard, at most ten as in the partition.
+  // the head is read without a count check: a decision is in place from two cycles after its report,
+  // and the replay is first offered ten cycles after it at the earliest. a decision leaves in the cycle
+  // after its replay's last byte was taken, from a register, so that no partition pin reaches the queue:
+  // the partition offers its next replay ten cycles after that byte at the earliest, and holds at most
+  // ten replays in the cycle before, so the queue never holds more than ten.
+  wire [3:0] decision_push;
+  reg  [3:0] decision_pop;
+  wire [3:0] discard_head;
+  genvar     partition;
+
+  always @(posedge clk or negedge rst_n) begin
+    if (!rst_n)
+      decision_pop <= 4'd0;
+    else
+      decision_pop <= replay_valid & replay_ready & replay_last;
+  end
+
+  generate
+    for (partition = 0; partition < 4; partition = partition + 1) begin : decision_queue
+      reg  [9:0] decisions;
+      reg  [3:0] count;
+      wire       pop     = decision_pop[partition];
+      wire       push    = decision_push[partition];
+      // both outcomes of a pop are formed from registers alone, so that the pop, which comes from
+      // replay_valid, only selects between them
+      wire [9:0] entry_kept   = {9'd0, push & report_off} << count;
+      wire [9:0] entry_popped = {9'd0, push & report_off} << (count - 4'd1);
+      wire [9:0] kept         = decisions | entry_kept;
+      wire [9:0] popped       = {1'b0, decisions[9:1]} | entry_popped;
+      wire [3:0] count_kept   = count + {3'd0, push};
+      wire [3:0] count_popped = count_kept - 4'd1;
+
+      always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+          decisions <= 10'd0;
+          count     <= 4'd0;
+        end else begin
+          decisions <= pop ? popped : kept;
+          count     <= pop ? count_popped : count_kept;
+        end
+      end
+
+      assign decision_push[partition] = report_seen & report_fields[26] & (report_group == partition);
+      assign discard_head[partition]  = decisions[0];
+    end
+  endgenerate
+
+  // a discarded replay is taken beside the engine, from the cycle after its first offer to its last byte
+  reg  [3:0] discard_ready;
+  wire [3:0] replay_waiting = replay_valid & ~discard_head;
+
+  always @(posedge clk or negedge rst_n) begin
+    if (!rst_n)
+      discard_ready <= 4'd0;
+    else
+      discard_ready <= replay_valid & discard_head & ~(discard_ready & replay_last);
+  end
+
   // packet engine
   reg  [1:0]  mode;
   reg  [63:0] report_stamp;
   reg         header_pending;
   reg  [1:0]  last_group;
   reg  [3:0]  replay_select;
+  reg  [3:0]  engine_ready;
   reg         collecting;
-  reg  [5:0]  replay_k;
-  reg  [7:0]  replay_report;
-  reg         replay_window_lost;
   reg  [63:0] assembly;
   reg  [3:0]  assembly_count;
   reg         assembly_last;
@@ -122,7 +194,27 @@ module acq_merge (
 
   wire [63:0] report_beat = {23'd0, report_head[92:84], report_head[83:76], 2'd0, report_head[75:70],
                              2'd0, report_head[69:64], 4'd0, 4'd1};
-  wire [63:0] header_beat = {22'd0, replay_window_lost, 1'b0, replay_report, 18'd0, replay_k, 4'd0, 4'd2};
+  // the replay header's fields come from the pins of the partition being served, which holds them over
+  // the whole replay (acq_group ports), so that the header has no register of its own and replay_valid
+  // reaches no field. the header is sent before the replay's seventeenth byte is taken.
+  wire [23:0] replay_rf;
+  reg  [5:0]  header_rf;
+  reg  [7:0]  header_number;
+  reg         header_lost;
+  integer     served;
+
+  always @(*) begin
+    header_rf     = 6'd0;
+    header_number = 8'd0;
+    header_lost   = 1'b0;
+    for (served = 0; served < 4; served = served + 1) begin
+      header_rf     = header_rf | ({6{replay_select[served]}} & replay_rf[6 * served +: 6]);
+      header_number = header_number | ({8{replay_select[served]}} & replay_number[8 * served +: 8]);
+      header_lost   = header_lost | (replay_select[served] & replay_lost[served]);
+    end
+  end
+
+  wire [63:0] header_beat = {22'd0, header_lost, 1'b0, header_number, 18'd0, header_rf, 4'd0, 4'd2};
 
   always @(*) begin
     case (mode)
@@ -155,7 +247,7 @@ module acq_merge (
   wire replay_accept  = beat_accept & (mode == REPLAY) & ~header_pending;
   wire more_reports   = report_count != 5'd0;
   wire start_report   = boundary & more_reports;
-  wire start_replay   = boundary & ~more_reports & (|replay_valid);
+  wire start_replay   = boundary & ~more_reports & (|replay_waiting);
 
   // a report leaves the fifo with the first beat of its packet, and its timestamp waits for the second
   assign report_pop = beat_accept & (mode == REPORT_HEAD);
@@ -165,21 +257,33 @@ module acq_merge (
       report_stamp <= report_head[63:0];
   end
 
-  // round robin from the partition after the last one served
-  reg  [1:0] pick;
-  reg  [1:0] candidate;
-  integer    offset;
-
-  always @(*) begin
-    pick = last_group;
-    for (offset = 3; offset >= 0; offset = offset - 1) begin
-      candidate = last_group + 2'd1 + offset[1:0];
-      if (replay_valid[candidate])
-        pick = candidate;
+  // round robin from the partition after the last one served, as a one-hot pick. partition p is
+  // picked when it waits and no partition from the first in turn up to p waits. the first in turn
+  // comes from last_group alone, so replay_valid passes only the mask, one product and one sum.
+  wire [3:0] first_turn = 4'b0001 << (last_group + 2'd1);
+  wire [3:0] pick_select;
+  wire [1:0] pick = {pick_select[3] | pick_select[2], pick_select[3] | pick_select[1]};
+
+  generate
+    for (partition = 0; partition < 4; partition = partition + 1) begin : round_robin
+      localparam [1:0] P1 = partition + 3;
+      localparam [1:0] P2 = partition + 2;
+      localparam [1:0] P3 = partition + 1;
+
+      assign pick_select[partition] = replay_waiting[partition] &
+        (first_turn[partition] |
+         (first_turn[P1] & ~replay_waiting[P1]) |
+         (first_turn[P2] & ~replay_waiting[P2] & ~replay_waiting[P1]) |
+         (first_turn[P3] & ~replay_waiting[P3] & ~replay_waiting[P2] & ~replay_waiting[P1]));
     end
-  end
+  endgenerate
 
-  wire [3:0] pick_select = 4'b0001 << pick;
+  // rf channel of each partition's replay
+  generate
+    for (partition = 0; partition < 4; partition = partition + 1) begin : replay_rf_channel
+      assign replay_rf[6 * partition +: 6] = 6'd10 * partition + {2'b00, replay_channel[4 * partition +: 4]};
+    end
+  endgenerate
 
   always @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -203,17 +307,13 @@ module acq_merge (
     end
   end
 
-  always @(posedge clk) begin
-    if (start_replay) begin
-      replay_k           <= {pick, 3'b000} + {3'b000, pick, 1'b0} + {2'b00, replay_channel[4 * pick +: 4]};
-      replay_report      <= replay_number[8 * pick +: 8];
-      replay_window_lost <= replay_lost[pick];
-    end
-  end
+  wire replay_turn = boundary & ~more_reports;
+
+  assign replay_ready = engine_ready | discard_ready;
 
   // replay bytes, eight to a beat, with one beat held behind the assembly
-  wire       byte_taken = |(replay_valid & replay_ready);
-  wire       byte_last  = |(replay_last & replay_ready);
+  wire       byte_taken = |(replay_valid & engine_ready);
+  wire       byte_last  = |(replay_last & engine_ready);
   reg  [7:0] byte_data;
   integer    g;
   integer    lane;
@@ -221,7 +321,7 @@ module acq_merge (
   always @(*) begin
     byte_data = 8'd0;
     for (g = 0; g < 4; g = g + 1)
-      if (replay_ready[g])
+      if (engine_ready[g])
         byte_data = byte_data | replay_data[8 * g +: 8];
   end
 
@@ -230,7 +330,16 @@ module acq_merge (
   wire [3:0] assembly_count_next = assembly_base + {3'd0, byte_taken};
   wire       replay_beat_valid_next = assembly_move | (replay_beat_valid & ~replay_accept);
   wire       collecting_next = start_replay | (collecting & ~(byte_taken & byte_last));
-  wire       room_next = (assembly_count_next != 4'd8) | ~replay_beat_valid_next;
+  // room for one more byte after this cycle, with the byte taken in this cycle, which comes from
+  // replay_valid, as the last select
+  wire       room_taken = (assembly_base != 4'd7) | ~replay_beat_valid_next;
+  wire       room_idle  = (assembly_base != 4'd8) | ~replay_beat_valid_next;
+  wire       room_next  = byte_taken ? room_taken : room_idle;
+  // engine_ready as below: the pick at a replay's start, else the replay's partition while it is
+  // collected and there is room. a pick is one-hot and empty where no replay waits, so the start
+  // term needs only the turn, and the other term is written out so that start_replay passes one gate.
+  wire       keep_collecting = ~start_replay & collecting & ~(byte_taken & byte_last) & room_next;
+  wire [3:0] engine_ready_next = ({4{replay_turn}} & pick_select) | ({4{keep_collecting}} & replay_select);
 
   always @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -239,7 +348,7 @@ module acq_merge (
       assembly_last     <= 1'b0;
       replay_beat_valid <= 1'b0;
       replay_beat_last  <= 1'b0;
-      replay_ready      <= 4'd0;
+      engine_ready      <= 4'd0;
     end else begin
       collecting        <= collecting_next;
       assembly_count    <= assembly_count_next;
@@ -247,12 +356,7 @@ module acq_merge (
       replay_beat_valid <= replay_beat_valid_next;
       if (assembly_move)
         replay_beat_last <= assembly_last;
-      if (start_replay)
-        replay_ready <= pick_select;
-      else if (collecting_next && room_next)
-        replay_ready <= replay_select;
-      else
-        replay_ready <= 4'd0;
+      engine_ready      <= engine_ready_next;
     end
   end
 
diff --git a/rtl/top/acq_regs.v b/rtl/top/acq_regs.v
index 39eb171..ce48d34 100644
--- a/rtl/top/acq_regs.v
+++ b/rtl/top/acq_regs.v
@@ -8,6 +8,7 @@ module acq_regs (
   output reg          access_ready,
   output reg  [31:0]  access_rdata,
   output reg  [5:0]   bin_base,
+  output reg          replay_off,
   output reg          coef_valid,
   output reg          coef_write,
   output reg  [6:0]   coef_addr,
@@ -27,7 +28,7 @@ module acq_regs (
   input  wire         break_marked
 );
 
-  localparam [31:0] BLOCK_ID = 32'h4D410100;
+  localparam [31:0] BLOCK_ID = 32'h4D410101;
 
   // address decode
   wire local_space     = access_addr[15:6] == 10'd0;
@@ -52,6 +53,7 @@ module acq_regs (
   wire local_read  = start & local_space & ~access_write;
   wire status_write    = local_write & (access_addr[5:2] == 4'h1);
   wire bin_base_write  = local_write & (access_addr[5:2] == 4'h2);
+  wire control_write   = local_write & (access_addr[5:2] == 4'h3);
   wire time_low_read   = local_read & (access_addr[5:2] == 4'h4);
 
   always @(*) begin
@@ -59,6 +61,7 @@ module acq_regs (
       4'h0:    local_rdata = BLOCK_ID;
       4'h1:    local_rdata = {29'd0, status};
       4'h2:    local_rdata = {26'd0, bin_base};
+      4'h3:    local_rdata = {31'd0, replay_off};
       4'h4:    local_rdata = time_count[31:0];
       4'h5:    local_rdata = time_high;
       4'h6:    local_rdata = {16'd0, adc_dropped};
@@ -97,6 +100,7 @@ module acq_regs (
     if (!rst_n) begin
       status         <= 3'd0;
       bin_base       <= 6'd45;
+      replay_off     <= 1'b0;
       time_high      <= 32'd0;
       report_dropped <= 16'd0;
       breaks         <= 16'd0;
@@ -105,6 +109,8 @@ module acq_regs (
       status <= (status & ~status_clear) | status_set;
       if (bin_base_write)
         bin_base <= access_wdata[5:0];
+      if (control_write)
+        replay_off <= access_wdata[0];
       if (time_low_read)
         time_high <= time_count[63:32];
       if (events[1])
diff --git a/rtl/top/acq_top.v b/rtl/top/acq_top.v
index eb9ebf2..29d8a1b 100644
--- a/rtl/top/acq_top.v
+++ b/rtl/top/acq_top.v
@@ -133,6 +133,7 @@ module acq_top (
   wire [3:0]   config_ready;
   wire [127:0] config_rdata;
   wire         report_overflow;
+  wire         replay_off;
 
   acq_ahb u_ahb (
     .ahb_clk       (ahb_clk),
@@ -167,6 +168,7 @@ module acq_top (
     .access_ready    (access_ready),
     .access_rdata    (access_rdata),
     .bin_base        (bin_base),
+    .replay_off      (replay_off),
     .coef_valid      (coef_valid),
     .coef_write      (coef_write),
     .coef_addr       (coef_addr),
@@ -337,6 +339,7 @@ module acq_top (
     .m_axis_tdata    (m_axis_tdata),
     .m_axis_tlast    (m_axis_tlast),
     .m_axis_tready   (m_axis_tready),
+    .replay_off      (replay_off),
     .report_overflow (report_overflow)
   );
 
diff --git a/tests/unit/top_ahb_tb.sv b/tests/unit/top_ahb_tb.sv
index a6f9bd8..ee8c35c 100644
--- a/tests/unit/top_ahb_tb.sv
+++ b/tests/unit/top_ahb_tb.sv
@@ -54,6 +54,7 @@ module top_ahb_tb;
   wire         access_ready;
   wire [31:0]  access_rdata;
   wire [5:0]   bin_base;
+  wire         replay_off;
   wire         coef_valid;
   wire         coef_write;
   wire [6:0]   coef_addr;
@@ -111,6 +112,7 @@ module top_ahb_tb;
     .access_ready    (access_ready),
     .access_rdata    (access_rdata),
     .bin_base        (bin_base),
+    .replay_off      (replay_off),
     .coef_valid      (coef_valid),
     .coef_write      (coef_write),
     .coef_addr       (coef_addr),
@@ -531,7 +533,7 @@ module top_ahb_tb;
         if (t.write)
           bin_model = value[5:0];
       end else if (t.addr == 16'h0000) begin
-        expected.push_back(32'h4D410100);
+        expected.push_back(32'h4D410101);
       end else begin
         expected.push_back(32'd0);
       end
@@ -605,9 +607,10 @@ module top_ahb_tb;
 
     // identification and reset values
     if (verbose) $display("%0t: identification and reset values", $realtime);
-    expect_read(16'h0000, 32'h4D410100, "ID");
+    expect_read(16'h0000, 32'h4D410101, "ID");
     expect_read(16'h0004, 32'd0, "STATUS after reset");
     expect_read(16'h0008, 32'd45, "BIN_BASE after reset");
+    expect_read(16'h000C, 32'd0, "CONTROL after reset");
     expect_read(16'h0014, 32'd0, "TIME_HI after reset");
     expect_read(16'h0018, 32'h00001234, "ADC_DROPPED");
     expect_read(16'h001C, 32'd0, "REPORT_DROPPED after reset");
@@ -615,7 +618,7 @@ module top_ahb_tb;
     expect_read(16'h0024, 32'd0, "FRAMES after reset");
 
     // unmapped addresses read 0 and ignore writes
-    expect_read(16'h000C, 32'd0, "unmapped 0x000C");
+    expect_read(16'h002C, 32'd0, "unmapped 0x002C");
     expect_read(16'h0028, 32'd0, "unmapped 0x0028");
     expect_read(16'h03FC, 32'd0, "unmapped 0x03FC");
     expect_read(16'h0600, 32'd0, "unmapped 0x0600");
@@ -625,11 +628,11 @@ module top_ahb_tb;
     coef_before = coef_requests;
     for (int p = 0; p < 4; p++)
       requests_before[p] = group_requests[p];
-    write_word(16'h000C, 32'hFFFFFFFF);
+    write_word(16'h002C, 32'hFFFFFFFF);
     write_word(16'h0000, 32'hFFFFFFFF);
     write_word(16'h0600, 32'hFFFFFFFF);
     write_word(16'h2400, 32'hFFFFFFFF);
-    expect_read(16'h0000, 32'h4D410100, "ID after a write");
+    expect_read(16'h0000, 32'h4D410101, "ID after a write");
     expect_read(16'h0008, 32'd45, "BIN_BASE after unmapped writes");
     check(coef_requests == coef_before, "unmapped writes reach no coefficient");
     for (int p = 0; p < 4; p++)
@@ -641,6 +644,14 @@ module top_ahb_tb;
     check(bin_base == 6'd7, "bin_base output");
     write_word(16'h0008, 32'd45);
 
+    // replay switch
+    write_word(16'h000C, 32'hFFFFFFFF);
+    expect_read(16'h000C, 32'd1, "CONTROL keeps [0]");
+    check(replay_off, "replay_off output set");
+    write_word(16'h000C, 32'hFFFFFFFE);
+    expect_read(16'h000C, 32'd0, "CONTROL cleared");
+    check(!replay_off, "replay_off output cleared");
+
     // counters
     pulse(FRAME, 37);
     pulse(BREAK, 5);
diff --git a/tests/unit/top_merge_tb.sv b/tests/unit/top_merge_tb.sv
index 073919e..de3024b 100644
--- a/tests/unit/top_merge_tb.sv
+++ b/tests/unit/top_merge_tb.sv
@@ -32,6 +32,7 @@ module top_merge_tb;
   wire         tlast;
   reg          tready = 1'b0;
   wire         report_overflow;
+  wire         replay_off;
 
   acq_merge dut (
     .clk             (clk),
@@ -49,9 +50,48 @@ module top_merge_tb;
     .m_axis_tdata    (tdata),
     .m_axis_tlast    (tlast),
     .m_axis_tready   (tready),
+    .replay_off      (replay_off),
     .report_overflow (report_overflow)
   );
 
+  // register file for the CONTROL writes, with only its local registers in use
+  reg         access_valid = 1'b0;
+  reg         access_write = 1'b0;
+  reg  [15:2] access_addr = 14'd0;
+  reg  [31:0] access_wdata = 32'd0;
+  wire        access_ready;
+  wire [31:0] access_rdata;
+
+  acq_regs regs (
+    .clk             (clk),
+    .rst_n           (rst_n),
+    .access_valid    (access_valid),
+    .access_write    (access_write),
+    .access_addr     (access_addr),
+    .access_wdata    (access_wdata),
+    .access_ready    (access_ready),
+    .access_rdata    (access_rdata),
+    .bin_base        (),
+    .replay_off      (replay_off),
+    .coef_valid      (),
+    .coef_write      (),
+    .coef_addr       (),
+    .coef_wdata      (),
+    .coef_ready      (1'b0),
+    .coef_rdata      (32'd0),
+    .config_valid    (),
+    .config_write    (),
+    .config_addr     (),
+    .config_wdata    (),
+    .config_ready    (4'd0),
+    .config_rdata    (128'd0),
+    .adc_dropped     (16'd0),
+    .adc_overflow    (1'b0),
+    .report_overflow (report_overflow),
+    .frame_sent      (1'b0),
+    .break_marked    (1'b0)
+  );
+
   int passed = 0;
   int failed = 0;
   bit verbose;
@@ -92,6 +132,7 @@ module top_merge_tb;
     int       channel;
     int       number;
     bit       lost;
+    bit       kept;
   } replay_t;
 
   report_t reports_sent [$];
@@ -105,19 +146,25 @@ module top_merge_tb;
     return 8'(index * 7 + number * 13 + group * 61);
   endfunction
 
-  // report injection, at most one partition per cycle
-  task automatic send_report(input int group, input int channel, input int entry, input int score, input int number, input bit replay);
+  // report injection, at most one partition per cycle. kept is the expected decision of a queued replay.
+  task automatic present_report(input int group, input int channel, input int entry, input int score, input int number, input bit replay,
+                                input bit kept);
     report_t r;
-    @(negedge clk);
     r.group = group;
     r.channel = channel;
     r.entry = entry;
     r.score = score;
     r.number = number;
-    r.replay = replay;
-    report_valid[group] = 1'b1;
+    r.replay = replay & kept;
+    report_valid = 4'd1 << group;
     report_data[32 * group +: 32] = {5'd0, replay, 8'(number), 8'(score), 6'(entry), 4'(channel)};
     reports_sent.push_back(r);
+  endtask
+
+  task automatic send_report(input int group, input int channel, input int entry, input int score, input int number, input bit replay,
+                             input bit kept = 1'b1);
+    @(negedge clk);
+    present_report(group, channel, entry, score, number, replay, kept);
     @(negedge clk);
     report_valid = 4'd0;
   endtask
@@ -145,6 +192,10 @@ module top_merge_tb;
   int replay_wait [4];
   bit replay_busy [4];
   int replay_sent_count [4];
+  longint offer_cycle [4];
+  longint first_take [4];
+  int discards_done = 0;
+  int discard_errors = 0;
 
   initial begin
     for (int p = 0; p < 4; p++) begin
@@ -162,6 +213,16 @@ module top_merge_tb;
         replay_busy[p] <= 1'b0;
       end else if (replay_busy[p]) begin
         if (replay_valid[p] && replay_ready[p]) begin
+          if (replay_index[p] == 0)
+            first_take[p] = cycle;
+          if (replay_index[p] == 255 && !replays_queued[p][0].kept) begin
+            discards_done++;
+            if (first_take[p] != offer_cycle[p] + 1 || cycle != offer_cycle[p] + 256) begin
+              discard_errors++;
+              $display("FAIL %0t: discard of partition %0d offered in cycle %0d, first byte taken in %0d, last in %0d", $realtime, p,
+                       offer_cycle[p], first_take[p], cycle);
+            end
+          end
           if (replay_index[p] == 255) begin
             replay_valid[p] <= 1'b0;
             replay_last[p] <= 1'b0;
@@ -175,6 +236,7 @@ module top_merge_tb;
           end
         end else if (!replay_valid[p]) begin
           if (replay_wait[p] == 0) begin
+            offer_cycle[p] = cycle + 1;
             replay_valid[p] <= 1'b1;
             replay_data[8 * p +: 8] <= sample_byte(p, replays_queued[p][0].number, 0);
             replay_last[p] <= 1'b0;
@@ -193,14 +255,41 @@ module top_merge_tb;
     end
   end
 
-  task automatic queue_replay(input int group, input int channel, input int number, input bit lost);
+  task automatic queue_replay(input int group, input int channel, input int number, input bit lost, input bit kept = 1'b1);
     replay_t r;
     r.group = group;
     r.channel = channel;
     r.number = number;
     r.lost = lost;
+    r.kept = kept;
     replays_queued[group].push_back(r);
-    replays_expected[group].push_back(r);
+    if (kept)
+      replays_expected[group].push_back(r);
+  endtask
+
+  // CONTROL write through the register file, which takes it in the cycle returned
+  task automatic write_control(input bit value, output longint taken);
+    @(negedge clk);
+    access_valid = 1'b1;
+    access_write = 1'b1;
+    access_addr = 14'h0003;
+    access_wdata = {31'h7FFFFFFF, value};
+    #1;
+    check(regs.start, "register file takes the CONTROL write at once");
+    taken = cycle;
+    @(negedge clk);
+    check(access_ready, "CONTROL write ends in the next cycle");
+    access_valid = 1'b0;
+  endtask
+
+  task automatic read_control(input bit value);
+    @(negedge clk);
+    access_valid = 1'b1;
+    access_write = 1'b0;
+    access_addr = 14'h0003;
+    @(negedge clk);
+    check(access_ready && access_rdata == {31'd0, value}, $sformatf("CONTROL reads 0x%08x", access_rdata));
+    access_valid = 1'b0;
   endtask
 
   // stream sink with a programmable ready pattern
@@ -343,6 +432,8 @@ module top_merge_tb;
   int pulses_adjacent;
   int expected_order [$];
   bit order_ok;
+  longint written;
+  int discards_base;
 
 
   initial begin
@@ -485,6 +576,85 @@ module top_merge_tb;
     send_report(3, 8, 1, 2, 3, 1'b0);
     wait_idle(20);
 
+    // replays off: from here on every replay comes with its report, as from the partitions
+    read_control(1'b0);
+    write_control(1'b1, written);
+    read_control(1'b1);
+    order_base = packet_order.size();
+    packets_base = replay_packets;
+    discards_base = discards_done;
+    ready_percent = 100;
+    send_report(1, 4, 9, 30, 60, 1'b1, 1'b0);
+    queue_replay(1, 4, 60, 1'b0, 1'b0);
+    wait_idle(20);
+    check(replay_packets == packets_base && discards_done == discards_base + 1, "a replay decided off is taken without a packet");
+    check(packet_order.size() == order_base + 1, "its report packet alone is sent, with bit 40 at 0");
+
+    // a replay that is being sent when the bit rises goes to its end, and a waiting one as decided
+    write_control(1'b0, written);
+    send_report(2, 7, 10, 31, 61, 1'b1);
+    queue_replay(2, 7, 61, 1'b1);
+    send_report(2, 3, 11, 32, 62, 1'b1);
+    queue_replay(2, 3, 62, 1'b0);
+    repeat (100) @(posedge clk);
+    check(dut.mode == 2'd3, "partition 2 replay packet in progress");
+    write_control(1'b1, written);
+    send_report(2, 5, 12, 33, 63, 1'b1, 1'b0);
+    queue_replay(2, 5, 63, 1'b0, 1'b0);
+    wait_idle(20);
+    check(replay_packets == packets_base + 2 && discards_done == discards_base + 2, "replays decided before the write are sent whole");
+
+    // the write taken in cycle w decides reports from cycle w + 2 on
+    write_control(1'b0, written);
+    order_base = packet_order.size();
+    present_report(0, 1, 13, 34, 64, 1'b1, 1'b0);
+    check(cycle == written + 1, "report in cycle w + 1");
+    @(negedge clk);
+    present_report(1, 2, 14, 35, 65, 1'b1, 1'b1);
+    check(cycle == written + 2, "report in cycle w + 2");
+    @(negedge clk);
+    report_valid = 4'd0;
+    queue_replay(0, 1, 64, 1'b0, 1'b0);
+    queue_replay(1, 2, 65, 1'b0, 1'b1);
+    wait_idle(20);
+    check(replay_packets == packets_base + 3 && discards_done == discards_base + 3, "old value in cycle w + 1, new in w + 2");
+    write_control(1'b1, written);
+    present_report(2, 4, 15, 36, 66, 1'b1, 1'b1);
+    @(negedge clk);
+    present_report(3, 6, 16, 37, 67, 1'b1, 1'b0);
+    @(negedge clk);
+    report_valid = 4'd0;
+    queue_replay(2, 4, 66, 1'b0, 1'b1);
+    queue_replay(3, 6, 67, 1'b0, 1'b0);
+    wait_idle(20);
+    check(replay_packets == packets_base + 4 && discards_done == discards_base + 4, "the same for a write of 1");
+
+    // a discard runs beside a stalled packet, and round robin passes over its partition
+    write_control(1'b0, written);
+    order_base = packet_order.size();
+    ready_percent = 0;
+    send_report(1, 0, 17, 38, 68, 1'b1);
+    send_report(2, 1, 18, 39, 69, 1'b1);
+    queue_replay(1, 0, 68, 1'b0);
+    queue_replay(2, 1, 69, 1'b1);
+    write_control(1'b1, written);
+    send_report(3, 2, 19, 40, 70, 1'b1, 1'b0);
+    queue_replay(3, 2, 70, 1'b0, 1'b0);
+    repeat (60) @(posedge clk);
+    ready_percent = 100;
+    wait_idle(20);
+    expected_order = '{-1, -1, -1, 1, 2};
+    order_ok = (packet_order.size() == order_base + 5);
+    for (int n = 0; n < 5 && order_ok; n++)
+      order_ok = (packet_order[order_base + n] == expected_order[n]);
+    check(order_ok, "kept replays in round robin past the partition whose replay is discarded");
+    if (!order_ok)
+      for (int n = order_base; n < packet_order.size(); n++)
+        $display("packet %0d from %0d", n - order_base, packet_order[n]);
+    check(replay_packets == packets_base + 6 && discards_done == discards_base + 5, "discard beside a stalled packet");
+    check(discard_errors == 0, "every discard takes 257 cycles from its first offer");
+    write_control(1'b0, written);
+
     for (int p = 0; p < 4; p++)
       check(replays_expected[p].size() == 0, $sformatf("every replay of partition %0d delivered", p));
     check(report_cursor == reports_sent.size(), "every report delivered or accounted");
diff --git a/tests/unit/top_run.sh b/tests/unit/top_run.sh
index 612234c..bf89d1f 100755
--- a/tests/unit/top_run.sh
+++ b/tests/unit/top_run.sh
@@ -21,7 +21,7 @@ build fifo_random top_fifo_tb tests/sim/random_sync/sync_2ff.v rtl/common/reset_
 
 build ahb top_ahb_tb rtl/common/sync_2ff.v rtl/common/reset_sync.v rtl/top/acq_ahb.v rtl/top/acq_regs.v tests/unit/top_ahb_tb.sv
 build ahb_random top_ahb_tb tests/sim/random_sync/sync_2ff.v rtl/common/reset_sync.v rtl/top/acq_ahb.v rtl/top/acq_regs.v tests/unit/top_ahb_tb.sv
-build merge top_merge_tb rtl/common/reset_sync.v rtl/top/acq_merge.v tests/unit/top_merge_tb.sv
+build merge top_merge_tb rtl/common/reset_sync.v rtl/top/acq_regs.v rtl/top/acq_merge.v tests/unit/top_merge_tb.sv
 
 passed=0
 failed=0
