`timescale 1ns/1ps

module top_merge_tb;

  localparam realtime CORE_HALF = 3.63635;

  reg clk = 1'b0;
  reg rst_port_n = 1'b0;

  always #(CORE_HALF) clk = ~clk;

  wire rst_n;

  reset_sync u_rst (
    .clk       (clk),
    .rst_n_in  (rst_port_n),
    .test_mode (1'b0),
    .rst_n_out (rst_n)
  );

  reg  [3:0]   report_valid = 4'd0;
  reg  [127:0] report_data = 128'd0;
  reg  [3:0]   replay_valid = 4'd0;
  wire [3:0]   replay_ready;
  reg  [3:0]   replay_last = 4'd0;
  reg  [15:0]  replay_channel = 16'd0;
  reg  [31:0]  replay_number = 32'd0;
  reg  [3:0]   replay_lost = 4'd0;
  reg  [31:0]  replay_data = 32'd0;
  wire         tvalid;
  wire [63:0]  tdata;
  wire         tlast;
  reg          tready = 1'b0;
  wire         report_overflow;
  wire         replay_off;

  acq_merge dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .reset_held      (!rst_n),
    .scan_en         (1'b0),
    .report_valid    (report_valid),
    .report_data     (report_data),
    .replay_valid    (replay_valid),
    .replay_ready    (replay_ready),
    .replay_last     (replay_last),
    .replay_channel  (replay_channel),
    .replay_number   (replay_number),
    .replay_lost     (replay_lost),
    .replay_data     (replay_data),
    .m_axis_tvalid   (tvalid),
    .m_axis_tdata    (tdata),
    .m_axis_tlast    (tlast),
    .m_axis_tready   (tready),
    .replay_off      (replay_off),
    .report_overflow (report_overflow)
  );

  // register file for the CONTROL writes, with only its local registers in use
  reg         access_valid = 1'b0;
  reg         access_write = 1'b0;
  reg  [15:2] access_addr = 14'd0;
  reg  [31:0] access_wdata = 32'd0;
  wire        access_ready;
  wire [31:0] access_rdata;

  acq_regs regs (
    .clk             (clk),
    .rst_n           (rst_n),
    .reset_held      (!rst_n),
    .scan_en         (1'b0),
    .access_valid    (access_valid),
    .access_write    (access_write),
    .access_addr     (access_addr),
    .access_wdata    (access_wdata),
    .access_ready    (access_ready),
    .access_rdata    (access_rdata),
    .bin_base        (),
    .replay_off      (replay_off),
    .coef_valid      (),
    .coef_write      (),
    .coef_addr       (),
    .coef_wdata      (),
    .coef_ready      (1'b0),
    .coef_rdata      (32'd0),
    .config_valid    (),
    .config_write    (),
    .config_addr     (),
    .config_wdata    (),
    .config_ready    (4'd0),
    .config_rdata    (128'd0),
    .adc_dropped     (16'd0),
    .adc_overflow    (1'b0),
    .report_overflow (report_overflow),
    .frame_sent      (1'b0),
    .break_marked    (1'b0)
  );

  int passed = 0;
  int failed = 0;
  bit verbose;
  bit started = 1'b0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0t: %s", $realtime, what);
    end
  endtask

  // cycle counter as the specification defines the timestamp
  longint unsigned cycle = 0;

  always @(posedge clk) begin
    if (!rst_n)
      cycle <= 0;
    else
      cycle <= cycle + 1;
  end

  // expected packets
  typedef struct {
    int       group;
    int       channel;
    int       entry;
    int       score;
    int       number;
    bit       replay;
    longint   stamp;
  } report_t;

  typedef struct {
    int       group;
    int       channel;
    int       number;
    bit       lost;
    bit       kept;
  } replay_t;

  report_t reports_sent [$];
  replay_t replays_queued [4][$];
  replay_t replays_expected [4][$];
  int      report_pulses = 0;
  longint  pulse_cycles [$];
  longint  skipped_stamps [$];

  function automatic bit [7:0] sample_byte(input int group, input int number, input int index);
    return 8'(index * 7 + number * 13 + group * 61);
  endfunction

  // report injection, at most one partition per cycle. kept is the expected decision of a queued replay.
  task automatic present_report(input int group, input int channel, input int entry, input int score, input int number, input bit replay,
                                input bit kept);
    report_t r;
    r.group = group;
    r.channel = channel;
    r.entry = entry;
    r.score = score;
    r.number = number;
    r.replay = replay & kept;
    report_valid = 4'd1 << group;
    report_data[32 * group +: 32] = {5'd0, replay, 8'(number), 8'(score), 6'(entry), 4'(channel)};
    reports_sent.push_back(r);
  endtask

  task automatic send_report(input int group, input int channel, input int entry, input int score, input int number, input bit replay,
                             input bit kept = 1'b1);
    @(negedge clk);
    present_report(group, channel, entry, score, number, replay, kept);
    @(negedge clk);
    report_valid = 4'd0;
  endtask

  task automatic send_frame_reports;
    report_t r;
    for (int k = 0; k < 40; k++) begin
      @(negedge clk);
      r.group = k / 10;
      r.channel = k % 10;
      r.entry = k;
      r.score = 3 * k;
      r.number = k + 100;
      r.replay = 1'b0;
      report_valid = 4'd1 << r.group;
      report_data[32 * r.group +: 32] = {5'd0, 1'b0, 8'(r.number), 8'(r.score), 6'(r.entry), 4'(r.channel)};
      reports_sent.push_back(r);
    end
    @(negedge clk);
    report_valid = 4'd0;
  endtask

  // partition replay ports: the first byte 4 cycles after a replay becomes the head, later bytes in the cycle after each is taken
  int replay_index [4];
  int replay_wait [4];
  bit replay_busy [4];
  int replay_sent_count [4];
  longint offer_cycle [4];
  longint first_take [4];
  int discards_done = 0;
  int discard_errors = 0;

  initial begin
    for (int p = 0; p < 4; p++) begin
      replay_index[p] = 0;
      replay_wait[p] = 0;
      replay_busy[p] = 1'b0;
      replay_sent_count[p] = 0;
    end
  end

  always @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (!rst_n) begin
        replay_valid[p] <= 1'b0;
        replay_busy[p] <= 1'b0;
      end else if (replay_busy[p]) begin
        if (replay_valid[p] && replay_ready[p]) begin
          if (replay_index[p] == 0)
            first_take[p] = cycle;
          if (replay_index[p] == 255 && !replays_queued[p][0].kept) begin
            discards_done++;
            if (first_take[p] != offer_cycle[p] + 1 || cycle != offer_cycle[p] + 256) begin
              discard_errors++;
              $display("FAIL %0t: discard of partition %0d offered in cycle %0d, first byte taken in %0d, last in %0d", $realtime, p,
                       offer_cycle[p], first_take[p], cycle);
            end
          end
          if (replay_index[p] == 255) begin
            replay_valid[p] <= 1'b0;
            replay_last[p] <= 1'b0;
            replay_busy[p] <= 1'b0;
            replay_sent_count[p] <= replay_sent_count[p] + 1;
            void'(replays_queued[p].pop_front());
          end else begin
            replay_index[p] <= replay_index[p] + 1;
            replay_data[8 * p +: 8] <= sample_byte(p, replays_queued[p][0].number, replay_index[p] + 1);
            replay_last[p] <= (replay_index[p] + 1 == 255);
          end
        end else if (!replay_valid[p]) begin
          if (replay_wait[p] == 0) begin
            offer_cycle[p] = cycle + 1;
            replay_valid[p] <= 1'b1;
            replay_data[8 * p +: 8] <= sample_byte(p, replays_queued[p][0].number, 0);
            replay_last[p] <= 1'b0;
          end else begin
            replay_wait[p] <= replay_wait[p] - 1;
          end
        end
      end else if (replays_queued[p].size() > 0) begin
        replay_busy[p] <= 1'b1;
        replay_index[p] <= 0;
        replay_wait[p] <= 3;
        replay_channel[4 * p +: 4] <= 4'(replays_queued[p][0].channel);
        replay_number[8 * p +: 8] <= 8'(replays_queued[p][0].number);
        replay_lost[p] <= replays_queued[p][0].lost;
      end
    end
  end

  task automatic queue_replay(input int group, input int channel, input int number, input bit lost, input bit kept = 1'b1);
    replay_t r;
    r.group = group;
    r.channel = channel;
    r.number = number;
    r.lost = lost;
    r.kept = kept;
    replays_queued[group].push_back(r);
    if (kept)
      replays_expected[group].push_back(r);
  endtask

  // CONTROL write through the register file, which takes it in the cycle returned
  task automatic write_control(input bit value, output longint taken);
    @(negedge clk);
    access_valid = 1'b1;
    access_write = 1'b1;
    access_addr = 14'h0003;
    access_wdata = {30'h3FFFFFFF, 1'b0, value};
    #1;
    check(regs.start, "register file takes the CONTROL write at once");
    taken = cycle;
    @(negedge clk);
    check(access_ready, "CONTROL write ends in the next cycle");
    access_valid = 1'b0;
  endtask

  task automatic read_control(input bit value);
    @(negedge clk);
    access_valid = 1'b1;
    access_write = 1'b0;
    access_addr = 14'h0003;
    @(negedge clk);
    check(access_ready && access_rdata == {31'd0, value}, $sformatf("CONTROL reads 0x%08x", access_rdata));
    access_valid = 1'b0;
  endtask

  // stream sink with a programmable ready pattern
  int ready_percent = 100;

  always @(posedge clk) begin
    tready <= ($urandom_range(99) < ready_percent);
  end

  // AXI4-Stream rules: valid held until taken, beat unchanged meanwhile
  reg        held = 1'b0;
  reg [64:0] held_beat;
  int        stream_errors = 0;

  longint stamps [$];

  always @(posedge clk) begin
    if (|report_valid)
      stamps.push_back(cycle);
  end

  always @(posedge clk) begin
    if (held && (!tvalid || {tlast, tdata} != held_beat)) begin
      stream_errors <= stream_errors + 1;
      $display("FAIL %0t: beat changed or withdrawn before it was taken", $realtime);
    end
    held      <= tvalid && !tready && rst_n;
    held_beat <= {tlast, tdata};
    if (started && report_overflow) begin
      report_pulses <= report_pulses + 1;
      pulse_cycles.push_back(cycle);
      if (verbose)
        $display("%0t: drop pulse", $realtime);
    end
  end

  // packet checker
  bit [63:0] beats [$];
  longint    packet_start;
  longint    replay_cycles;
  int        packet_order [$];
  int        report_packets = 0;
  int        replay_packets = 0;
  int        format_errors = 0;
  int        report_cursor = 0;
  int        reports_skipped = 0;

  task automatic format_error(input string what);
    format_errors++;
    $display("FAIL %0t: %s", $realtime, what);
  endtask

  task automatic judge_packet;
    report_t   r;
    replay_t   q;
    int        group;
    int        channel;
    bit [63:0] head;
    head = beats[0];
    if (head[3:0] == 4'd1) begin
      report_packets++;
      packet_order.push_back(-1);
      if (beats.size() != 2)
        format_error($sformatf("report packet of %0d beats", beats.size()));
      if (head[63:41] != 0 || head[23:22] != 0 || head[15:14] != 0 || head[7:4] != 0)
        format_error($sformatf("report header 0x%016x has stray bits", head));
      r.stamp = -1;
      while (report_cursor < reports_sent.size()) begin
        r = reports_sent[report_cursor];
        r.stamp = stamps[report_cursor];
        report_cursor++;
        if (head[13:8] == 6'(10 * r.group + r.channel) && head[21:16] == 6'(r.entry) && head[31:24] == 8'(r.score) &&
            head[39:32] == 8'(r.number) && head[40] == r.replay)
          break;
        reports_skipped++;
        skipped_stamps.push_back(r.stamp);
        if (verbose)
          $display("%0t: report %0d skipped", $realtime, report_cursor - 1);
        r.stamp = -1;
      end
      if (r.stamp < 0 || beats.size() < 2)
        format_error($sformatf("report header 0x%016x matches no report sent", head));
      else if (beats[1] != 64'(r.stamp))
        format_error($sformatf("report timestamp %0d, expected %0d", beats[1], r.stamp));
    end else if (head[3:0] == 4'd2) begin
      replay_packets++;
      replay_cycles = cycle - packet_start + 1;
      channel = head[13:8];
      group = channel / 10;
      packet_order.push_back(group);
      if (beats.size() != 33)
        format_error($sformatf("replay packet of %0d beats", beats.size()));
      if (head[63:42] != 0 || head[40] != 0 || head[31:14] != 0 || head[7:4] != 0)
        format_error($sformatf("replay header 0x%016x has stray bits", head));
      if (group > 3 || replays_expected[group].size() == 0) begin
        format_error($sformatf("replay of channel %0d not expected", channel));
      end else begin
        q = replays_expected[group].pop_front();
        if (channel != 10 * q.group + q.channel || head[39:32] != 8'(q.number) || head[41] != q.lost)
          format_error($sformatf("replay header 0x%016x, expected channel %0d number %0d", head, 10 * q.group + q.channel, q.number));
        for (int b = 1; b < beats.size() && b <= 32; b++)
          for (int i = 0; i < 8; i++)
            if (beats[b][8 * i +: 8] != sample_byte(group, q.number, 8 * (b - 1) + i))
              format_error($sformatf("replay byte %0d of channel %0d", 8 * (b - 1) + i, channel));
      end
    end else begin
      format_error($sformatf("packet of type %0d", head[3:0]));
    end
    beats.delete();
  endtask

  always @(posedge clk) begin
    if (rst_n && tvalid && tready) begin
      if (beats.size() == 0)
        packet_start = cycle;
      beats.push_back(tdata);
      if (tlast)
        judge_packet();
      else if (beats.size() > 33)
        format_error("packet without tlast");
    end
  end

  task automatic wait_idle(input int quiet);
    int still;
    still = 0;
    while (still < quiet) begin
      @(posedge clk);
      if (tvalid || (|replay_valid) || (|report_valid))
        still = 0;
      else
        still++;
    end
  endtask

  int packets_base;
  int order_base;
  int pulse_base;
  bit pulses_ok;
  int pulses_adjacent;
  int expected_order [$];
  bit order_ok;
  longint written;
  int discards_base;


  initial begin
    verbose = $test$plusargs("verbose");
    #(100.0);
    rst_port_n = 1'b1;
    repeat (5) @(posedge clk);
    started = 1'b1;
    check(dut.time_count == cycle, "timestamp counter starts at 0 with the release of reset");

    // single report packets, one from each partition
    for (int p = 0; p < 4; p++)
      send_report(p, 9 - 3 * p, 17 + p, (p == 2) ? -100 : 120 - p, 200 + p, 1'b0);
    wait_idle(20);
    check(report_packets == 4, "four report packets");

    // forty reports every other cycle keep pace with a sink that is always ready
    ready_percent = 100;
    for (int n = 0; n < 40; n++)
      send_report(n / 10, n % 10, n, n - 20, n, n[0]);
    wait_idle(40);
    check(report_packets == 44, $sformatf("forty reports delivered (%0d)", report_packets));
    check(report_pulses == 0, "no report dropped with room in the FIFO");

    // a whole frame reporting in forty consecutive cycles outruns the FIFO by a few reports
    packets_base = report_packets;
    pulse_base = report_pulses;
    send_frame_reports();
    wait_idle(40);
    $display("frame of forty reports: %0d delivered, %0d dropped", report_packets - packets_base, report_pulses - pulse_base);
    check(report_packets - packets_base + report_pulses - pulse_base == 40, "every report of the frame delivered or counted");

    // one replay
    ready_percent = 100;
    queue_replay(1, 4, 77, 1'b0);
    wait_idle(40);
    check(replay_packets == 1, "replay packet delivered");
    check(replay_cycles <= 258, $sformatf("replay packet took %0d cycles against a ready sink", replay_cycles));

    // round robin over four partitions with replays waiting
    order_base = packet_order.size();
    ready_percent = 0;
    for (int k = 0; k < 2; k++)
      for (int p = 3; p >= 0; p--)
        queue_replay(p, 9 - p, 10 * k + p, p[0]);
    repeat (30) @(posedge clk);
    ready_percent = 100;
    wait_idle(40);
    expected_order = '{2, 3, 0, 1, 2, 3, 0, 1};
    order_ok = (packet_order.size() == order_base + 8);
    for (int n = 0; n < 8 && order_ok; n++)
      order_ok = (packet_order[order_base + n] == expected_order[n]);
    check(order_ok, "replays served round robin after the last partition served");

    // reports go first at the next packet boundary, even with replays waiting
    order_base = packet_order.size();
    ready_percent = 100;
    queue_replay(0, 2, 40, 1'b0);
    queue_replay(3, 5, 41, 1'b1);
    repeat (60) @(posedge clk);
    ready_percent = 0;
    repeat (20) @(posedge clk);
    send_report(2, 1, 3, 5, 90, 1'b1);
    send_report(1, 6, 4, -5, 91, 1'b0);
    repeat (20) @(posedge clk);
    ready_percent = 100;
    wait_idle(40);
    expected_order = '{3, -1, -1, 0};
    order_ok = (packet_order.size() == order_base + 4);
    for (int n = 0; n < 4 && order_ok; n++)
      order_ok = (packet_order[order_base + n] == expected_order[n]);
    check(order_ok, "waiting reports go out before the next replay and never inside one");
    if (!order_ok)
      for (int n = order_base; n < packet_order.size(); n++)
        $display("packet %0d from %0d", n - order_base, packet_order[n]);

    // a long stall fills the report FIFO: 16 wait in it and one packet in the output registers
    pulse_base = report_pulses;
    packets_base = report_packets;
    ready_percent = 0;
    repeat (10) @(posedge clk);
    for (int n = 0; n < 25; n++) begin
      send_report(n % 4, n % 10, n, n, n, 1'b0);
      repeat ($urandom_range(3)) @(posedge clk);
    end
    repeat (20) @(posedge clk);
    ready_percent = 100;
    wait_idle(40);
    check(report_packets - packets_base == 17, $sformatf("%0d reports delivered after the stall, expected 17", report_packets - packets_base));
    check(report_pulses - pulse_base == 8, $sformatf("%0d overflow pulses after the stall, expected 8", report_pulses - pulse_base));

    // reports in consecutive cycles against a stalled sink are dropped in consecutive cycles
    pulse_base = report_pulses;
    packets_base = report_packets;
    ready_percent = 0;
    repeat (10) @(posedge clk);
    send_frame_reports();
    repeat (20) @(posedge clk);
    ready_percent = 100;
    wait_idle(40);
    check(report_packets - packets_base == 17, $sformatf("%0d reports of the frame delivered after the stall, expected 17", report_packets - packets_base));
    check(report_pulses - pulse_base == 23, $sformatf("%0d overflow pulses for the frame, expected 23", report_pulses - pulse_base));

    // random mix against a randomly stalling sink
    for (int round = 0; round < 6; round++) begin
      ready_percent = (round % 3 == 0) ? 100 : $urandom_range(90, 10);
      fork
        begin
          for (int n = 0; n < 60; n++) begin
            send_report($urandom_range(3), $urandom_range(9), $urandom_range(63), $urandom_range(255), $urandom_range(255),
                        $urandom_range(1));
            repeat ($urandom_range(40)) @(posedge clk);
          end
        end
        begin
          for (int n = 0; n < 6; n++) begin
            queue_replay($urandom_range(3), $urandom_range(9), $urandom_range(255), $urandom_range(1));
            repeat ($urandom_range(300)) @(posedge clk);
          end
        end
      join
      ready_percent = 100;
      wait_idle(60);
    end

    // reset in the middle of a packet cuts it and the stream restarts cleanly
    queue_replay(2, 3, 5, 1'b0);
    repeat (100) @(posedge clk);
    rst_port_n = 1'b0;
    #1;
    check(!tvalid, "tvalid falls with the reset");
    repeat (3) @(posedge clk);
    check(!tvalid, "tvalid stays 0 during the reset");
    rst_port_n = 1'b1;
    beats.delete();
    replays_expected[2].delete();
    replays_queued[2].delete();
    report_cursor = reports_sent.size();
    repeat (3) @(posedge clk);
    send_report(3, 8, 1, 2, 3, 1'b0);
    wait_idle(20);

    // replays off: from here on every replay comes with its report, as from the partitions
    read_control(1'b0);
    write_control(1'b1, written);
    read_control(1'b1);
    order_base = packet_order.size();
    packets_base = replay_packets;
    discards_base = discards_done;
    ready_percent = 100;
    send_report(1, 4, 9, 30, 60, 1'b1, 1'b0);
    queue_replay(1, 4, 60, 1'b0, 1'b0);
    wait_idle(20);
    check(replay_packets == packets_base && discards_done == discards_base + 1, "a replay decided off is taken without a packet");
    check(packet_order.size() == order_base + 1, "its report packet alone is sent, with bit 40 at 0");

    // a replay that is being sent when the bit rises goes to its end, and a waiting one as decided
    write_control(1'b0, written);
    send_report(2, 7, 10, 31, 61, 1'b1);
    queue_replay(2, 7, 61, 1'b1);
    send_report(2, 3, 11, 32, 62, 1'b1);
    queue_replay(2, 3, 62, 1'b0);
    repeat (100) @(posedge clk);
    check(dut.mode == 2'd3, "partition 2 replay packet in progress");
    write_control(1'b1, written);
    send_report(2, 5, 12, 33, 63, 1'b1, 1'b0);
    queue_replay(2, 5, 63, 1'b0, 1'b0);
    wait_idle(20);
    check(replay_packets == packets_base + 2 && discards_done == discards_base + 2, "replays decided before the write are sent whole");

    // the write taken in cycle w decides reports from cycle w + 2 on
    write_control(1'b0, written);
    order_base = packet_order.size();
    present_report(0, 1, 13, 34, 64, 1'b1, 1'b0);
    check(cycle == written + 1, "report in cycle w + 1");
    @(negedge clk);
    present_report(1, 2, 14, 35, 65, 1'b1, 1'b1);
    check(cycle == written + 2, "report in cycle w + 2");
    @(negedge clk);
    report_valid = 4'd0;
    queue_replay(0, 1, 64, 1'b0, 1'b0);
    queue_replay(1, 2, 65, 1'b0, 1'b1);
    wait_idle(20);
    check(replay_packets == packets_base + 3 && discards_done == discards_base + 3, "old value in cycle w + 1, new in w + 2");
    write_control(1'b1, written);
    present_report(2, 4, 15, 36, 66, 1'b1, 1'b1);
    @(negedge clk);
    present_report(3, 6, 16, 37, 67, 1'b1, 1'b0);
    @(negedge clk);
    report_valid = 4'd0;
    queue_replay(2, 4, 66, 1'b0, 1'b1);
    queue_replay(3, 6, 67, 1'b0, 1'b0);
    wait_idle(20);
    check(replay_packets == packets_base + 4 && discards_done == discards_base + 4, "the same for a write of 1");

    // a discard runs beside a stalled packet, and round robin passes over its partition
    write_control(1'b0, written);
    order_base = packet_order.size();
    ready_percent = 0;
    send_report(1, 0, 17, 38, 68, 1'b1);
    send_report(2, 1, 18, 39, 69, 1'b1);
    queue_replay(1, 0, 68, 1'b0);
    queue_replay(2, 1, 69, 1'b1);
    write_control(1'b1, written);
    send_report(3, 2, 19, 40, 70, 1'b1, 1'b0);
    queue_replay(3, 2, 70, 1'b0, 1'b0);
    repeat (60) @(posedge clk);
    ready_percent = 100;
    wait_idle(20);
    expected_order = '{-1, -1, -1, 1, 2};
    order_ok = (packet_order.size() == order_base + 5);
    for (int n = 0; n < 5 && order_ok; n++)
      order_ok = (packet_order[order_base + n] == expected_order[n]);
    check(order_ok, "kept replays in round robin past the partition whose replay is discarded");
    if (!order_ok)
      for (int n = order_base; n < packet_order.size(); n++)
        $display("packet %0d from %0d", n - order_base, packet_order[n]);
    check(replay_packets == packets_base + 6 && discards_done == discards_base + 5, "discard beside a stalled packet");
    check(discard_errors == 0, "every discard takes 257 cycles from its first offer");
    write_control(1'b0, written);

    for (int p = 0; p < 4; p++)
      check(replays_expected[p].size() == 0, $sformatf("every replay of partition %0d delivered", p));
    check(report_cursor == reports_sent.size(), "every report delivered or accounted");
    check(reports_skipped == report_pulses, $sformatf("only the dropped reports missing (%0d of %0d)", reports_skipped, report_pulses));

    // each drop pulses two cycles after its report, so the register file counts it at timestamp + 4
    pulses_ok = (pulse_cycles.size() == skipped_stamps.size());
    for (int n = 0; n < pulse_cycles.size() && pulses_ok; n++)
      pulses_ok = (pulse_cycles[n] == skipped_stamps[n] + 2);
    check(pulses_ok, "each overflow pulse two cycles after the report_valid of its dropped report");
    pulses_adjacent = 0;
    for (int n = 1; n < pulse_cycles.size(); n++)
      if (pulse_cycles[n] == pulse_cycles[n - 1] + 1)
        pulses_adjacent++;
    check(pulses_adjacent > 0, $sformatf("drops in consecutive cycles (%0d)", pulses_adjacent));
    if (!pulses_ok)
      for (int n = 0; n < pulse_cycles.size() && n < skipped_stamps.size(); n++)
        $display("pulse %0d in cycle %0d, dropped report valid in cycle %0d", n, pulse_cycles[n], skipped_stamps[n]);
    check(format_errors == 0, "packet formats, timestamps and replay contents");
    check(stream_errors == 0, "AXI4-Stream valid and data held until ready");
    $display("reports %0d, replays %0d", report_packets, replay_packets);

    $display("top_merge_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "top_merge_tb failed");
    $finish;
  end

  initial begin
    #(5ms);
    $fatal(1, "top_merge_tb: watchdog");
  end

endmodule
