`timescale 1ns/1ps

module group_lane_tb #(
  parameter int CORR_SYMBOLS = 40
);

  `include "group_reference.svh"

  localparam int CHANNELS = 10;
  localparam int LENGTH   = 2 * CORR_SYMBOLS;
  localparam int LATENCY  = 6;
  localparam int STROBE   = 149;
  localparam int LATE_GAP = 70;

  int unsigned seed = 1;
  int          frames = 3000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        sample_valid = 1'b0;
  logic        sample_first = 1'b0;
  logic        sample_restart = 1'b0;
  logic [11:0] sample_i = '0;
  logic [11:0] sample_q = '0;
  logic        list_word_valid = 1'b0;
  logic [5:0]  list_entry = '0;
  logic [31:0] list_address = '0;
  logic [31:0] list_mask = '0;
  logic        list_entry_valid = 1'b0;
  logic [79:0] threshold = '0;

  wire         demod_valid;
  wire  [3:0]  demod_channel;
  wire         demod_first;
  wire         demod_restart;
  wire  [7:0]  demod_frequency;
  wire  [2:0]  demod_soft;
  wire  [9:0]  lane_report;
  wire  [59:0] lane_report_entry;
  wire  [79:0] lane_report_score;
  wire  [9:0]  lane_dropped;

  group_demod u_demod (
    .clk             (clk),
    .rst_n           (rst_n),
    .reset_held      (!rst_n),
    .scan_en         (1'b0),
    .sample_valid    (sample_valid),
    .sample_first    (sample_first),
    .sample_restart  (sample_restart),
    .sample_i        (sample_i),
    .sample_q        (sample_q),
    .demod_valid     (demod_valid),
    .demod_channel   (demod_channel),
    .demod_first     (demod_first),
    .demod_restart   (demod_restart),
    .demod_frequency (demod_frequency),
    .demod_soft      (demod_soft)
  );

  for (genvar c = 0; c < CHANNELS; c++) begin : g_lane
    group_lane #(
      .CORR_SYMBOLS (CORR_SYMBOLS),
      .CHANNEL      (c)
    ) u_lane (
      .clk               (clk),
      .rst_n             (rst_n),
      .reset_held        (!rst_n),
      .scan_en           (scan_en),
      .demod_valid       (demod_valid),
      .demod_channel     (demod_channel),
      .demod_restart     (demod_restart),
      .demod_soft        (demod_soft),
      .list_word_valid   (list_word_valid),
      .list_entry        (list_entry),
      .list_address      (list_address),
      .list_mask         (list_mask),
      .list_entry_valid  (list_entry_valid),
      .threshold         (threshold),
      .lane_report       (lane_report[c]),
      .lane_report_entry (lane_report_entry[6*c+5:6*c]),
      .lane_report_score (lane_report_score[8*c+7:8*c]),
      .lane_dropped      (lane_dropped[c])
    );
  end

  always #3.636 clk = ~clk;

  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // list table and rotation
  bit [31:0] table_address [64];
  bit [31:0] table_mask [64];
  bit        table_valid [64];
  int        rotation = 0;

  function automatic bit [31:0] random_mask();
    case ($urandom_range(9))
      0:       return 32'h0;
      1, 2:    return $urandom();
      3:       return 32'h0000FFFF;
      default: return 32'hFFFFFFFF;
    endcase
  endfunction

  task automatic random_entry(int e);
    table_address[e] = $urandom();
    table_mask[e]    = random_mask();
    table_valid[e]   = (table_mask[e] != 0) ? ($urandom_range(7) != 0) : 1'b0;
  endtask

  // reference state
  typedef struct {
    longint      port_cycle;
    longint      start;
    int          words;
    bit          qualified;
    bit          restart;
    logic [239:0] window;
    bit          found;
    int          best;
    int          entry;
  } sweep_t;

  typedef struct {
    int     channel;
    longint cycle;
    int     entry;
    int     score;
  } report_t;

  // per-channel state sits in fixed arrays, because queues inside arrays lost entries in verilator 5.046
  sweep_t      running [CHANNELS];
  bit          running_used [CHANNELS];
  sweep_t      waiting [CHANNELS];
  bit          waiting_used [CHANNELS];
  report_t     reports [$];
  report_t     drop_deadlines [$];
  report_t     dut_drops [$];

  logic [239:0] window [CHANNELS];
  int          fill [CHANNELS];
  int          previous_phase [CHANNELS];
  real         drive_phase [CHANNELS];
  int          packet [CHANNELS][80];
  int          packet_length [CHANNELS];
  int          packet_position [CHANNELS];
  int          thresholds [CHANNELS];

  bit          previous_qualified [CHANNELS];
  bit          previous_found [CHANNELS];
  int          previous_best [CHANNELS];
  bit          candidate_valid [CHANNELS];
  int          candidate_best [CHANNELS];
  int          candidate_entry [CHANNELS];
  longint      candidate_port [CHANNELS];

  longint clear_until = 0;
  int errors = 0;
  int count_reports = 0;
  int count_drop_restart = 0;
  int count_drop_late = 0;
  int count_drop_end = 0;
  int count_discards = 0;
  int count_replaced = 0;
  int count_ties = 0;
  int count_no_best_confirm = 0;
  int count_at_threshold = 0;
  int count_qualified = 0;
  int count_invalid_beaten = 0;
  int count_report_gap70 = 0;
  int count_drop_gap71 = 0;
  int count_entry_order = 0;
  int count_strong = 0;

  task automatic fail(string text);
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d: %s", cycle, text);
  endtask

  // qualifier rules, applied once a sweep has seen its 64 words
  task automatic finish_sweep(int c, sweep_t s);
    bit forms;
    if (s.qualified)
      count_qualified++;
    if (candidate_valid[c]) begin
      if (s.restart) begin
        drop_deadlines.push_back('{c, candidate_port[c] + STROBE - 1, 0, 0});
        count_drop_restart++;
      end else if (s.port_cycle - candidate_port[c] > LATE_GAP) begin
        drop_deadlines.push_back('{c, candidate_port[c] + STROBE - 1, 0, 0});
        count_drop_late++;
        if (s.port_cycle - candidate_port[c] == LATE_GAP + 1)
          count_drop_gap71++;
      end else if (!s.found || s.best <= candidate_best[c]) begin
        reports.push_back('{c, candidate_port[c] + STROBE, candidate_entry[c], candidate_best[c]});
        count_reports++;
        if (candidate_best[c] >= 90)
          count_strong++;
        if (s.port_cycle - candidate_port[c] == LATE_GAP)
          count_report_gap70++;
        if (!s.found)
          count_no_best_confirm++;
        if (candidate_best[c] == thresholds[c])
          count_at_threshold++;
      end else begin
        count_discards++;
      end
    end
    forms = s.qualified && previous_qualified[c] && s.found && (s.best >= thresholds[c])
            && (!previous_found[c] || s.best > previous_best[c]);
    if (forms && candidate_valid[c] && !s.restart && s.port_cycle - candidate_port[c] <= LATE_GAP)
      count_replaced++;
    candidate_valid[c] = forms;
    if (forms && $urandom_range(15) == 0)
      clear_until = cycle + 75;
    if (forms) begin
      candidate_best[c]  = s.best;
      candidate_entry[c] = s.entry;
      candidate_port[c]  = s.port_cycle;
    end
    previous_qualified[c] = s.qualified;
    previous_found[c]     = s.found;
    previous_best[c]      = s.best;
  endtask

  // the word driven in this cycle goes to every sweep that has started
  task automatic reference_word(int entry);
    int     score;
    sweep_t current;
    for (int c = 0; c < CHANNELS; c++) begin
      if (running_used[c] && running[c].start <= cycle) begin
        current = running[c];
        score = reference_score(CORR_SYMBOLS, current.window, table_address[entry], table_mask[entry]);
        if (table_valid[entry]) begin
          if (current.found && score == current.best)
            count_ties++;
          if (current.found && score == current.best && entry < current.entry)
            count_entry_order++;
          if (!current.found || score > current.best || (score == current.best && entry < current.entry)) begin
            current.found = 1'b1;
            current.best  = score;
            current.entry = entry;
          end
        end else if (current.found && score > current.best) begin
          count_invalid_beaten++;
        end
        current.words++;
        if (current.words == 64) begin
          finish_sweep(c, current);
          running[c]      = waiting[c];
          running_used[c] = waiting_used[c];
          waiting_used[c] = 1'b0;
        end else begin
          running[c] = current;
        end
      end
    end
  endtask

  // stimulus tasks
  function automatic int random_range(int low, int high);
    return low + int'($urandom_range(high - low));
  endfunction

  task automatic load_packet(int c);
    int  e;
    bit  expected;
    int  preamble;
    preamble = CORR_SYMBOLS - 32;
    e = $urandom_range(63);
    packet_length[c]   = 2 * CORR_SYMBOLS;
    packet_position[c] = 0;
    for (int s = 0; s < CORR_SYMBOLS; s++) begin
      if (s >= preamble)
        expected = table_address[e][s - preamble];
      else
        expected = ((preamble - s) % 2 == 0) ? table_address[e][0] : !table_address[e][0];
      for (int half = 0; half < 2; half++)
        packet[c][2 * s + half] = ($urandom_range(29) == 0) ? random_range(-3, 3) : (expected ? 3 : -3);
    end
  endtask

  function automatic int step_of(int soft_value);
    int steps [7] = '{-28, -20, -12, 0, 12, 20, 28};
    return steps[soft_value + 3];
  endfunction

  task automatic drive_sample(int c, bit first, bit restart);
    int     target;
    real    radius;
    int     i_value;
    int     q_value;
    int     phase;
    int     frequency;
    int     soft_value;
    sweep_t s;
    if (packet_position[c] == packet_length[c] && $urandom_range(40) == 0)
      load_packet(c);
    if (packet_position[c] < packet_length[c]) begin
      target = packet[c][packet_position[c]];
      packet_position[c]++;
    end else begin
      target = random_range(-3, 3);
    end
    drive_phase[c] += step_of(target) + random_range(-2, 2);
    radius = 300.0 + $urandom_range(1700);
    i_value = $rtoi(radius * $cos(drive_phase[c] * 6.283185307 / 256.0));
    q_value = $rtoi(radius * $sin(drive_phase[c] * 6.283185307 / 256.0));
    phase = reference_phase(i_value, q_value);
    frequency = reference_frequency(phase, previous_phase[c]);
    soft_value = reference_soft(frequency);
    previous_phase[c] = phase;
    if (restart) begin
      fill[c] = 0;
    end else begin
      window[c] = {window[c][236:0], soft_value[2:0]};
      if (fill[c] < LENGTH)
        fill[c]++;
    end
    s.port_cycle = cycle;
    s.start      = cycle + LATENCY + 1;
    s.words      = 0;
    s.qualified  = (fill[c] == LENGTH);
    s.restart    = restart;
    s.window     = window[c];
    s.found      = 1'b0;
    s.best       = 0;
    s.entry      = 0;
    if (!running_used[c]) begin
      running[c]      = s;
      running_used[c] = 1'b1;
    end else if (!waiting_used[c]) begin
      waiting[c]      = s;
      waiting_used[c] = 1'b1;
    end else begin
      fail($sformatf("channel %0d has three sweeps open", c));
    end
    sample_valid   = 1'b1;
    sample_first   = first;
    sample_restart = restart & first;
    sample_i       = i_value[11:0];
    sample_q       = q_value[11:0];
  endtask

  // outputs of cycle n are read at its falling edge
  task automatic check_outputs();
    int found;
    if (rst_n && $isunknown({lane_report, lane_dropped, demod_valid}))
      fail("unknown strobe");
    for (int c = 0; c < CHANNELS; c++) begin
      if (lane_report[c]) begin
        found = -1;
        foreach (reports[i])
          if (reports[i].channel == c && reports[i].cycle == cycle)
            found = i;
        if (found < 0)
          fail($sformatf("lane %0d reported entry %0d score %0d unexpectedly", c,
                         lane_report_entry[6*c +: 6], $signed(lane_report_score[8*c +: 8])));
        else if (lane_report_entry[6*c +: 6] != reports[found].entry || $signed(lane_report_score[8*c +: 8]) != reports[found].score)
          fail($sformatf("lane %0d reported entry %0d score %0d, expected entry %0d score %0d", c,
                         lane_report_entry[6*c +: 6], $signed(lane_report_score[8*c +: 8]),
                         reports[found].entry, reports[found].score));
        if (found >= 0)
          reports.delete(found);
      end else if (lane_report_entry[6*c +: 6] != 0 || lane_report_score[8*c +: 8] != 0) begin
        fail($sformatf("lane %0d drives report fields without a report", c));
      end
      if (lane_dropped[c])
        dut_drops.push_back('{c, cycle, 0, 0});
    end
    for (int i = reports.size() - 1; i >= 0; i--) begin
      if (reports[i].cycle <= cycle) begin
        fail($sformatf("lane %0d missed its report due in cycle %0d", reports[i].channel, reports[i].cycle));
        reports.delete(i);
      end
    end
  endtask

  // main loop, one pass per cycle at the falling edge
  longint next_frame = 40;
  int     frame_count = 0;
  int     channel_index = 10;
  bit     frame_restart = 1'b0;

  initial begin
    int gap;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("frames=%d", frames));
    void'($urandom(seed));
    for (int e = 0; e < 64; e++)
      random_entry(e);
    for (int d = 0; d < 6; d++) begin
      int from;
      int to;
      from = $urandom_range(63);
      to = $urandom_range(63);
      table_address[to] = table_address[from];
      table_mask[to]    = table_mask[from];
      table_valid[to]   = table_valid[from];
    end
    for (int c = 0; c < CHANNELS; c++) begin
      int choices [10] = '{-10, 20, 30, 35, 40, 50, 60, 90, 120, 127};
      thresholds[c] = choices[$urandom_range(9)];
      threshold[8*c +: 8] = thresholds[c][7:0];
      window[c] = '0;
      fill[c] = 0;
      running_used[c] = 1'b0;
      waiting_used[c] = 1'b0;
      packet_length[c] = 0;
      packet_position[c] = 0;
      previous_phase[c] = 0;
      drive_phase[c] = $urandom_range(255);
      previous_qualified[c] = 1'b0;
      previous_found[c] = 1'b0;
      candidate_valid[c] = 1'b0;
    end
    rotation = $urandom_range(64);
    repeat (5) @(negedge clk);
    rst_n = 1'b1;

    while (frame_count < frames || channel_index < 10 || cycle < next_frame + 300) begin
      @(negedge clk);
      check_outputs();

      // list broadcast for this cycle
      if (rotation < 64) begin
        list_word_valid  = 1'b1;
        list_entry       = rotation[5:0];
        list_address     = table_address[rotation];
        list_mask        = table_mask[rotation];
        list_entry_valid = table_valid[rotation] && (cycle >= clear_until);
      end else begin
        list_word_valid  = 1'b0;
        list_entry       = $urandom();
        list_address     = $urandom();
        list_mask        = $urandom();
        list_entry_valid = $urandom();
      end
      if (rotation < 64) begin
        bit saved;
        saved = table_valid[rotation];
        table_valid[rotation] = list_entry_valid;
        reference_word(rotation);
        table_valid[rotation] = saved;
      end
      if (rotation == 64 && $urandom_range(3) == 0)
        random_entry($urandom_range(63));
      rotation = (rotation == 64) ? 0 : rotation + 1;

      // sample port
      sample_valid   = 1'b0;
      sample_first   = 1'b0;
      sample_restart = 1'b0;
      if (channel_index < 10) begin
        drive_sample(channel_index, 1'b0, frame_restart);
        channel_index++;
      end else if (cycle == next_frame && frame_count < frames) begin
        frame_restart = ($urandom_range(299) == 0);
        case ($urandom_range(99))
          0, 1:       gap = random_range(150, 400);
          2, 3, 4:    gap = 71;
          5, 6, 7:    gap = random_range(72, 90);
          8, 9, 10:   gap = 70;
          default:    gap = random_range(66, 70);
        endcase
        if (gap > 100 && $urandom_range(1) == 0)
          frame_restart = 1'b1;
        drive_sample(0, 1'b1, frame_restart);
        channel_index = 1;
        next_frame = cycle + gap;
        frame_count++;
      end
    end

    // candidates whose next frame never came
    for (int c = 0; c < CHANNELS; c++) begin
      if (candidate_valid[c]) begin
        drop_deadlines.push_back('{c, candidate_port[c] + STROBE - 1, 0, 0});
        count_drop_end++;
      end
    end
    if (reports.size() != 0)
      fail($sformatf("%0d reports outstanding", reports.size()));
    for (int c = 0; c < CHANNELS; c++) begin
      longint expected_drops [$];
      longint seen_drops [$];
      foreach (drop_deadlines[i])
        if (drop_deadlines[i].channel == c)
          expected_drops.push_back(drop_deadlines[i].cycle);
      foreach (dut_drops[i])
        if (dut_drops[i].channel == c)
          seen_drops.push_back(dut_drops[i].cycle);
      if (seen_drops.size() != expected_drops.size())
        fail($sformatf("lane %0d dropped %0d candidates, expected %0d", c, seen_drops.size(), expected_drops.size()));
      else
        foreach (seen_drops[i])
          if (seen_drops[i] > expected_drops[i])
            fail($sformatf("lane %0d drop %0d in cycle %0d, after %0d", c, i, seen_drops[i], expected_drops[i]));
    end

    $display("lane bench, CORR_SYMBOLS %0d, seed %0d, %0d frames, %0d cycles", CORR_SYMBOLS, seed, frame_count, cycle);
    $display("  qualified sweeps %0d, reports %0d (score 90 or more %0d, at threshold %0d, confirmed by a sweep without best %0d)",
             count_qualified, count_reports, count_strong, count_at_threshold, count_no_best_confirm);
    $display("  drops: restart %0d, late %0d, no next frame %0d; discards %0d, replaced %0d",
             count_drop_restart, count_drop_late, count_drop_end, count_discards, count_replaced);
    $display("  ties %0d (won by the lower entry arriving later %0d), invalid entries above the best %0d, 14-bit overflows %0d",
             count_ties, count_entry_order, count_invalid_beaten, reference_overflows);
    $display("  reports after a spacing of 70 %0d, drops after a spacing of 71 %0d", count_report_gap70, count_drop_gap71);
    if (reference_overflows != 0)
      fail("reference overflow");
    if (count_reports == 0 || count_strong == 0 || count_at_threshold == 0 || count_no_best_confirm == 0 || count_drop_restart == 0
        || count_drop_late == 0 || count_discards == 0 || count_entry_order == 0 || count_invalid_beaten == 0
        || count_report_gap70 == 0 || count_drop_gap71 == 0)
      fail("a qualifier case was not reached");
    if (errors != 0) begin
      $display("FAIL group_lane_tb with %0d errors", errors);
      $fatal(1);
    end
    $display("PASS group_lane_tb");
    $finish;
  end

endmodule
