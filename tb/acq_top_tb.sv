`timescale 1ns/1ps

module acq_top_tb;

  localparam int MAX_WORDS = 131072;
  localparam int MAX_ACCESSES = 8192;
  localparam int MAX_WINDOWS = 1024;
  localparam int MAX_BEATS = 65536;
  localparam int MAX_PACKETS = 4096;
  localparam int ADC_SETTLE = 32;
  localparam real AHB_PERIOD_NS = 10.0;
  localparam real ADC_PERIOD_NS = 15.625;
  localparam real RESET_MIN_NS = 250.0;
  localparam int AHB_LIMIT = 200;
  localparam real DRIVE_NS = 1.0;
  localparam int QUIET = 1500;
  localparam int DRAIN_LIMIT = 40000;
  localparam int MAX_POLLS = 2048;
  localparam int POLL_LIMIT = 40;
  localparam int IDLE_CYCLES = 40;
  localparam int TIME_SPACING = 1500;
  localparam logic [31:0] ID_VALUE = 32'h4D41_0104;
  localparam int HOLD_CYCLES = 20;
  localparam logic [31:0] BIN_BASE_RESET = 32'd45;

  localparam bit [2:0] CORE = 3'b001;
  localparam bit [2:0] ADC = 3'b010;
  localparam bit [2:0] AHB = 3'b100;
  localparam bit [2:0] ALL = 3'b111;

  localparam logic [15:0] A_ID = 16'h0000;
  localparam logic [15:0] A_STATUS = 16'h0004;
  localparam logic [15:0] A_BIN_BASE = 16'h0008;
  localparam logic [15:0] A_CONTROL = 16'h000C;
  localparam logic [15:0] A_TIME_LO = 16'h0010;
  localparam logic [15:0] A_TIME_HI = 16'h0014;
  localparam logic [15:0] A_ADC_DROPPED = 16'h0018;
  localparam logic [15:0] A_REPORT_DROPPED = 16'h001C;
  localparam logic [15:0] A_BREAKS = 16'h0020;
  localparam logic [15:0] A_FRAMES = 16'h0024;
  localparam logic [15:0] A_BROADCAST = 16'h2000;
  localparam logic [15:0] A_UNMAPPED = 16'h002C;
  localparam logic [15:0] UNMAPPED [6] = '{A_UNMAPPED, 16'h0028, 16'h0600, 16'h2400, 16'h3000, 16'hFFFC};

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        adc_clk = 1'b0;
  logic        adc_rst_n = 1'b0;
  logic        adc_valid = 1'b0;
  logic [31:0] adc_data = '0;
  logic        ahb_clk = 1'b0;
  logic        ahb_rst_n = 1'b0;
  logic        ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  wire         ahb_hready;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire  [31:0] ahb_hrdata;
  wire         m_axis_tvalid;
  wire  [63:0] m_axis_tdata;
  wire         m_axis_tlast;
  logic        m_axis_tready = 1'b1;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [9:0]  scan_in = '0;
  wire  [9:0]  scan_out;

  // single slave on the bus, so the bus ready is the slave's own
  assign ahb_hready = ahb_hreadyout;

  acq_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .adc_clk       (adc_clk),
    .adc_rst_n     (adc_rst_n),
    .adc_valid     (adc_valid),
    .adc_data      (adc_data),
    .ahb_clk       (ahb_clk),
    .ahb_rst_n     (ahb_rst_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // run control
  string test_name = "";
  string case_root = "tests/cases";
  string case_name = "";
  int errors = 0;
  int max_errors = 5;
  bit finished = 1'b0;
  real core_period_ns = 7.2727;
  real adc_period_ns = ADC_PERIOD_NS;

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in test %s", errors, test_name);
    $finish;
  endtask

  task automatic fail(input string message);
    if (finished)
      return;
    errors = errors + 1;
    $display("BENCH FAIL at %0.3f ns, case %s: %s", $realtime, case_name, message);
    if (errors >= max_errors)
      finish_run();
  endtask

  // clocks, with start phases apart since the three are asynchronous; each period is split into two
  // whole picoseconds so that the mean period is exact at the 1 ps resolution
  function automatic real high_ns(input real period);
    return real'(longint'(period * 1000.0) / 2) / 1000.0;
  endfunction

  function automatic real low_ns(input real period);
    return real'(longint'(period * 1000.0)) / 1000.0 - high_ns(period);
  endfunction

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever begin
      #(low_ns(core_period_ns));
      core_clk = 1'b1;
      #(high_ns(core_period_ns));
      core_clk = 1'b0;
    end
  end

  initial begin
    #1.3;
    forever begin
      #(low_ns(adc_period_ns));
      adc_clk = 1'b1;
      #(high_ns(adc_period_ns));
      adc_clk = 1'b0;
    end
  end

  initial begin
    #2.9;
    forever begin
      #(low_ns(AHB_PERIOD_NS));
      ahb_clk = 1'b1;
      #(high_ns(AHB_PERIOD_NS));
      ahb_clk = 1'b0;
    end
  end

  // case data
  logic [63:0] words [MAX_WORDS];
  logic [95:0] accesses [MAX_ACCESSES];
  logic [63:0] windows [MAX_WINDOWS];
  logic [95:0] beats [MAX_BEATS];
  logic [31:0] period_line [2];
  int word_count = 0;
  int access_count = 0;
  int window_count = 0;
  int beat_count = 0;
  longint last_window_end = 0;

  // expected packets
  int packet_count = 0;
  int packet_start [MAX_PACKETS];
  int packet_length [MAX_PACKETS];
  logic [17:0] packet_key [MAX_PACKETS];
  int packet_frame [MAX_PACKETS];
  bit packet_matched [MAX_PACKETS];
  int packet_class [MAX_PACKETS];
  bit packet_open [MAX_PACKETS];
  int packet_rotation [MAX_PACKETS];
  logic [63:0] packet_header [MAX_PACKETS];
  localparam int REQUIRED = 0;
  localparam int OPTIONAL = 1;
  localparam int FORBIDDEN = 2;
  localparam int UNQUEUED = 3;

  // report timestamps as received
  int stamp_count = 0;
  int stamp_frame [MAX_PACKETS];
  int stamp_channel [MAX_PACKETS];
  logic [63:0] stamp_value [MAX_PACKETS];

  // replay packets of rotation groups in arrival order, and the CONTROL writes that decide open reports
  int rotation_count = 0;
  int rotation_tag [MAX_PACKETS];
  int rotation_partition [MAX_PACKETS];
  int decide_count = 0;
  int decide_start [16];
  int decide_end [16];
  logic decide_old [16];
  logic decide_new [16];
  logic control_value = 1'b0;

  // reports that a full FIFO drops
  logic [31:0] drop_lines [MAX_PACKETS];
  int drop_count = 0;
  int drop_frame [MAX_PACKETS];
  int drop_channel [MAX_PACKETS];
  bit drop_open [MAX_PACKETS];
  bit drop_uncounted [MAX_PACKETS];

  // the CONTROL writes that switch COUNT_OFF within the drops of one frame
  int count_switches = 0;
  int count_start [16];
  int count_end [16];
  logic count_old [16];
  logic count_new [16];
  logic count_value = 1'b0;

  // relative mode: counters and report numbers continue from a baseline
  bit relative = 1'b0;
  bit closing_early = 1'b0;
  logic [7:0] number_offset [4];
  logic [31:0] baseline [logic [15:0]];

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  function automatic logic [17:0] key_of(input logic [63:0] data);
    return {data[3:0], data[13:8], data[39:32]};
  endfunction

  function automatic string describe_key(input logic [17:0] key);
    return $sformatf("%s of RF channel %0d number %0d", key[17:14] == 4'd1 ? "report" :
                     key[17:14] == 4'd2 ? "replay" : "packet", key[13:8], key[7:0]);
  endfunction

  task automatic load_case(input string name);
    string folder;
    string path;
    int start;

    case_name = name;
    folder = {case_root, "/top/", name};

    // converter words and their clock
    for (int i = 0; i < MAX_WORDS; i++)
      words[i] = '0;
    path = {folder, "/adc.hex"};
    if (!file_exists(path))
      fail({"case file ", path, " is missing"});
    else
      $readmemh(path, words);
    word_count = -1;
    for (int i = 0; i < MAX_WORDS; i++)
      if (words[i] == '1) begin
        word_count = i;
        break;
      end
    if (word_count < 0)
      fail({path, " has no terminator"});
    for (int i = 1; i < word_count; i++)
      if (words[i][63:32] <= words[i - 1][63:32])
        fail($sformatf("%s: word %0d is not after word %0d", path, i, i - 1));

    adc_period_ns = ADC_PERIOD_NS;
    path = {folder, "/adc_period.hex"};
    if (file_exists(path)) begin
      period_line[0] = '0;
      period_line[1] = '0;
      $readmemh(path, period_line);
      adc_period_ns = real'(period_line[0]) / 1000.0;
    end

    // accesses
    for (int i = 0; i < MAX_ACCESSES; i++)
      accesses[i] = '0;
    path = {folder, "/ahb.hex"};
    if (!file_exists(path))
      fail({"case file ", path, " is missing"});
    else
      $readmemh(path, accesses);
    access_count = -1;
    for (int i = 0; i < MAX_ACCESSES; i++)
      if (accesses[i] == '1) begin
        access_count = i;
        break;
      end
    if (access_count < 0)
      fail({path, " has no terminator"});

    // m_axis_tready pattern
    for (int i = 0; i < MAX_WINDOWS; i++)
      windows[i] = '0;
    path = {folder, "/ready.hex"};
    if (!file_exists(path))
      fail({"case file ", path, " is missing"});
    else
      $readmemh(path, windows);
    window_count = -1;
    for (int i = 0; i < MAX_WINDOWS; i++)
      if (windows[i] == '1) begin
        window_count = i;
        break;
      end
    if (window_count < 0)
      fail({path, " has no terminator"});
    last_window_end = 0;
    if (window_count > 0)
      last_window_end = longint'(windows[window_count - 1][63:32]) + longint'(windows[window_count - 1][31:0]);

    // reports that a full FIFO drops
    for (int i = 0; i < MAX_PACKETS; i++)
      drop_lines[i] = '0;
    path = {folder, "/drops.hex"};
    if (!file_exists(path))
      fail({"case file ", path, " is missing"});
    else
      $readmemh(path, drop_lines);
    drop_count = -1;
    for (int i = 0; i < MAX_PACKETS; i++)
      if (drop_lines[i] == '1) begin
        drop_count = i;
        break;
      end
    if (drop_count < 0)
      fail({path, " has no terminator"});
    for (int i = 0; i < drop_count; i++) begin
      drop_frame[i] = int'(drop_lines[i][31:16]);
      drop_channel[i] = int'(drop_lines[i][5:0]);
      drop_open[i] = drop_lines[i][15];
      drop_uncounted[i] = drop_lines[i][14];
      if (i > 0 && drop_frame[i] < drop_frame[i - 1])
        fail($sformatf("%s: line %0d is not in frame order", path, i));
    end

    // expected packets
    for (int i = 0; i < MAX_BEATS; i++)
      beats[i] = '0;
    path = {folder, "/packets.hex"};
    if (!file_exists(path))
      fail({"case file ", path, " is missing"});
    else
      $readmemh(path, beats);
    beat_count = -1;
    for (int i = 0; i < MAX_BEATS; i++)
      if (beats[i] == '1) begin
        beat_count = i;
        break;
      end
    if (beat_count < 0)
      fail({path, " has no terminator"});

    if (word_count < 0 || access_count < 0 || window_count < 0 || drop_count < 0 || beat_count < 0)
      finish_run();

    packet_count = 0;
    start = -1;
    for (int i = 0; i < beat_count; i++) begin
      if (beats[i][65]) begin
        if (start >= 0)
          fail($sformatf("%s: packet at line %0d has no last beat", path, start));
        start = i;
      end else if (start < 0) begin
        fail($sformatf("%s: line %0d is outside a packet", path, i));
      end
      if (beats[i][64] && start >= 0) begin
        packet_start[packet_count] = start;
        packet_length[packet_count] = i - start + 1;
        packet_key[packet_count] = key_of(beats[start][63:0]);
        packet_frame[packet_count] = int'(beats[start][95:80]);
        packet_matched[packet_count] = 1'b0;
        packet_class[packet_count] = beats[start][67] ? OPTIONAL : REQUIRED;
        packet_open[packet_count] = beats[start][68];
        packet_rotation[packet_count] = int'(beats[start][71:69]);
        packet_count = packet_count + 1;
        start = -1;
      end
    end
    stamp_count = 0;

    $display("case %s: %0d words, %0d accesses, %0d packets, %0d dropped reports, adc_clk period %0.3f ns",
             name, word_count, access_count, packet_count, drop_count, adc_period_ns);
  endtask

  // domain state, each updated only by its own clock's process
  longint core_edge = 0;
  longint adc_edge = 0;
  longint ahb_edge = 0;
  longint core_origin = 0;
  longint adc_origin = 0;
  longint ahb_origin = 0;
  longint core_release_edge = 0;
  bit core_was_in_reset = 1'b1;
  bit core_pending = 1'b0;
  bit adc_pending = 1'b0;
  bit ahb_pending = 1'b0;
  bit axi_active = 1'b0;
  bit adc_active = 1'b0;
  bit ahb_active = 1'b0;
  bit random_inputs = 1'b0;
  real release_at = -1.0;

  function automatic bit all_released();
    return core_rst_n && adc_rst_n && ahb_rst_n;
  endfunction

  // converter side
  int word_index = 0;
  int stream_left = 0;
  int stream_at_release = 0;
  bit stream_stop_at_release = 1'b0;
  longint words_presented = 0;
  longint words_in_core_reset = 0;
  int edges_after_core_release = 1000;
  longint words_after_core_release [2] = '{0, 0};
  longint case_words_presented = 0;
  bit case_word_driven = 1'b0;
  real first_word_ns = 0.0;
  real last_word_ns = 0.0;
  real last_beat_ns = -1.0;
  int setup_open = 0;

  always @(posedge adc_clk) begin
    longint next_cycle;
    adc_edge = adc_edge + 1;

    // count what this edge presents, and what the first edges after a core release present
    if (!core_rst_n)
      edges_after_core_release = 0;
    else if (edges_after_core_release < 1000)
      edges_after_core_release = edges_after_core_release + 1;
    if (adc_valid) begin
      words_presented = words_presented + 1;
      if (!core_rst_n)
        words_in_core_reset = words_in_core_reset + 1;
      if (core_rst_n && edges_after_core_release <= 1)
        words_after_core_release[0] = words_after_core_release[0] + 1;
      if (core_rst_n && edges_after_core_release <= 3)
        words_after_core_release[1] = words_after_core_release[1] + 1;
      if (case_word_driven) begin
        if (case_words_presented == 0)
          first_word_ns = $realtime;
        last_word_ns = $realtime;
        case_words_presented = case_words_presented + 1;
      end
    end
    case_word_driven = 1'b0;

    if (adc_pending && all_released()) begin
      adc_pending = 1'b0;
      adc_active = 1'b1;
      adc_origin = adc_edge + ADC_SETTLE;
      word_index = 0;
      case_words_presented = 0;
    end

    // a stream armed for a release starts at the first edge after it
    if (stream_at_release > 0 && release_at > 0.0 && $realtime + adc_period_ns > release_at) begin
      stream_left = stream_at_release;
      stream_at_release = 0;
    end

    // next edge
    next_cycle = adc_edge + 1 - adc_origin;
    if (adc_active && word_index < word_count && next_cycle == longint'(words[word_index][63:32])) begin
      if (word_index == 0 && setup_open > 0)
        fail($sformatf("%0d set-up accesses not ended when the first converter word is due", setup_open));
      adc_valid <= 1'b1;
      adc_data <= words[word_index][31:0];
      case_word_driven = 1'b1;
      word_index = word_index + 1;
    end else if (stream_left > 0) begin
      adc_valid <= 1'b1;
      adc_data <= $urandom;
      stream_left = stream_left - 1;
    end else if (random_inputs) begin
      adc_valid <= 1'($urandom);
      adc_data <= $urandom;
    end else begin
      adc_valid <= 1'b0;
      adc_data <= $urandom;
    end
  end

  // the timestamp counter minus core_edge is constant between core resets. TIME_LO reads and the
  // timestamps of reports from an idle merger each bound it, and all bounds must meet.
  longint offset_low = 0;
  longint offset_high = 0;
  bit offset_failed = 1'b0;
  int offset_reads = 0;
  int offset_reports = 0;

  task automatic bound_offset(input longint low, input longint high, input string what);
    if (low > offset_low)
      offset_low = low;
    if (high < offset_high)
      offset_high = high;
    if (offset_low > offset_high && !offset_failed) begin
      offset_failed = 1'b1;
      fail($sformatf("%s leaves no counter offset that TIME_LO reads and timestamps agree on (%0d to %0d)", what,
                     low, high));
    end
  endtask

  // the counter is 0 at the release of core reset, which its synchronizer delays by a few cycles
  task automatic start_offset();
    offset_low = -core_release_edge - 4;
    offset_high = -core_release_edge + 1;
    offset_failed = 1'b0;
    offset_reads = 0;
    offset_reports = 0;
  endtask

  // AXI4-Stream sink and packet scoreboard
  bit ready_bursts = 1'b0;
  int burst_left = 0;
  int ready_run = 0;
  longint packet_edge = 0;
  bit packet_after_idle = 1'b0;
  bit beat_held = 1'b0;
  logic [64:0] beat_held_value = '0;
  logic [63:0] packet_beats [33];
  int packet_fill = 0;
  longint last_beat_edge = 0;
  int window_index = 0;
  bit beats_allowed = 1'b0;

  task automatic record_stamp(input int frame, input int channel, input logic [63:0] value);
    if (stamp_count >= MAX_PACKETS)
      return;
    stamp_frame[stamp_count] = frame;
    stamp_channel[stamp_count] = channel;
    stamp_value[stamp_count] = value;
    stamp_count = stamp_count + 1;
    if (value > 64'(core_edge - core_release_edge))
      fail($sformatf("timestamp %0d of RF channel %0d is ahead of the %0d cycles since core reset",
                     value, channel, core_edge - core_release_edge));
  endtask

  function automatic logic [63:0] expected_beat(input int packet, input int beat);
    logic [63:0] value;
    int channel;
    value = beats[packet_start[packet] + beat][63:0];
    if (beat == 0 && relative) begin
      channel = int'(value[13:8]);
      if (channel < 40)
        value[39:32] = value[39:32] + number_offset[channel / 10];
    end
    return value;
  endfunction

  function automatic logic [63:0] byte_mask(input logic [7:0] unknown);
    logic [63:0] mask;
    for (int i = 0; i < 8; i++)
      mask[8 * i +: 8] = unknown[i] ? 8'h00 : 8'hFF;
    return mask;
  endfunction

  task automatic match_packet(input int length);
    logic [17:0] key;
    logic [63:0] expected;
    logic [63:0] mask;
    int found;
    int line;
    bit bad;

    key = key_of(packet_beats[0]);
    if (!beats_allowed) begin
      fail($sformatf("%s arrived outside a case", describe_key(key)));
      return;
    end

    found = -1;
    for (int i = 0; i < packet_count; i++)
      if (!packet_matched[i] && key_of(expected_beat(i, 0)) == key) begin
        found = i;
        break;
      end
    if (found < 0) begin
      fail($sformatf("unexpected %s, first beat %016h", describe_key(key), packet_beats[0]));
      return;
    end
    packet_matched[found] = 1'b1;
    packet_header[found] = packet_beats[0];
    if (packet_rotation[found] != 0 && rotation_count < MAX_PACKETS) begin
      rotation_tag[rotation_count] = packet_rotation[found];
      rotation_partition[rotation_count] = int'(key[13:8]) / 10;
      rotation_count = rotation_count + 1;
    end
    if (packet_class[found] == FORBIDDEN)
      fail($sformatf("%s of frame %0d arrived although its frame was cut", describe_key(key), packet_frame[found]));
    if (packet_class[found] == UNQUEUED)
      fail($sformatf("%s arrived although its report had bit 40 at 0", describe_key(key)));

    // contents
    if (length != packet_length[found]) begin
      fail($sformatf("%s has %0d beats, expected %0d", describe_key(key), length, packet_length[found]));
      return;
    end
    bad = 1'b0;
    for (int b = 0; b < length && !bad; b++) begin
      line = packet_start[found] + b;
      if (beats[line][66])
        continue;
      expected = expected_beat(found, b);
      mask = byte_mask(beats[line][79:72]);
      if ((packet_beats[b] & mask) !== (expected & mask)) begin
        fail($sformatf("%s beat %0d is %016h, expected %016h (mask %016h)", describe_key(key), b,
                       packet_beats[b], expected, mask));
        bad = 1'b1;
      end
    end

    // ordering and timestamps
    if (key[17:14] == 4'd2) begin
      for (int i = 0; i < packet_count; i++)
        if (key_of(expected_beat(i, 0)) == {4'd1, key[13:0]} && !packet_matched[i] &&
            packet_class[i] != FORBIDDEN)
          fail($sformatf("%s arrived before its report", describe_key(key)));
    end else if (key[17:14] == 4'd1) begin
      for (int b = 0; b < length; b++)
        if (beats[packet_start[found] + b][66]) begin
          record_stamp(packet_frame[found], int'(key[13:8]), packet_beats[b]);
          // an idle merger presents a report 1 to 8 cycles after its report_valid cycle, in the cycle
          // before the edge that takes it; one cycle of slack on each side
          if (packet_after_idle) begin
            bound_offset(longint'(packet_beats[b]) + 1 - packet_edge, longint'(packet_beats[b]) + 10 - packet_edge,
                         $sformatf("timestamp %0d of RF channel %0d", packet_beats[b], key[13:8]));
            offset_reports = offset_reports + 1;
          end
        end
      // a report that arrived makes its replay required, or rules it out
      for (int i = 0; i < packet_count; i++)
        if (key_of(expected_beat(i, 0)) == {4'd2, key[13:0]} && packet_class[i] == OPTIONAL)
          packet_class[i] = packet_beats[0][40] ? REQUIRED : UNQUEUED;
    end
  endtask

  task automatic take_beat(input logic [63:0] data, input bit last);
    logic [3:0] kind;
    int length;
    packet_beats[packet_fill] = data;
    packet_fill = packet_fill + 1;
    kind = packet_beats[0][3:0];
    length = kind == 4'd1 ? 2 : kind == 4'd2 ? 33 : 0;
    if (length == 0) begin
      if (packet_fill == 1)
        fail($sformatf("packet of unknown type %0d, first beat %016h", kind, packet_beats[0]));
      if (last || packet_fill >= 33)
        packet_fill = 0;
      return;
    end
    if (last != (packet_fill == length)) begin
      fail($sformatf("%s has m_axis_tlast %0d on beat %0d", describe_key(key_of(packet_beats[0])),
                     last, packet_fill - 1));
      packet_fill = 0;
      return;
    end
    if (last) begin
      match_packet(packet_fill);
      packet_fill = 0;
    end
  endtask

  always @(posedge core_clk) begin
    longint next_cycle;
    bit low;
    core_edge = core_edge + 1;

    if (!core_rst_n) begin
      // no stream output while the core domain is in reset, and a cut packet is forgotten
      if (m_axis_tvalid && core_edge > 3)
        fail("m_axis_tvalid is 1 during core reset");
      beat_held = 1'b0;
      packet_fill = 0;
      core_was_in_reset = 1'b1;
    end else begin
      if (core_was_in_reset) begin
        core_was_in_reset = 1'b0;
        core_release_edge = core_edge;
        start_offset();
      end

      // a waiting beat stays unchanged
      if (beat_held) begin
        if (!m_axis_tvalid)
          fail("m_axis_tvalid fell before its beat was taken");
        else if ({m_axis_tlast, m_axis_tdata} !== beat_held_value)
          fail($sformatf("waiting beat changed from %017h to %017h", beat_held_value, {m_axis_tlast, m_axis_tdata}));
      end
      beat_held = m_axis_tvalid && !m_axis_tready;
      beat_held_value = {m_axis_tlast, m_axis_tdata};

      // a packet that starts after a quiet, ready stream comes from an idle merger
      ready_run = m_axis_tready ? ready_run + 1 : 0;
      if (m_axis_tvalid && m_axis_tready) begin
        if (packet_fill == 0) begin
          packet_edge = core_edge;
          packet_after_idle = core_edge - last_beat_edge > IDLE_CYCLES && ready_run > IDLE_CYCLES;
        end
        last_beat_edge = core_edge;
        last_beat_ns = $realtime;
        take_beat(m_axis_tdata, m_axis_tlast);
      end
    end

    if (core_pending && all_released()) begin
      core_pending = 1'b0;
      axi_active = 1'b1;
      core_origin = core_edge;
      window_index = 0;
    end

    // m_axis_tready for the next edge
    next_cycle = core_edge + 1 - core_origin;
    if (axi_active) begin
      while (window_index < window_count &&
             next_cycle >= longint'(windows[window_index][63:32]) + longint'(windows[window_index][31:0]))
        window_index = window_index + 1;
      low = window_index < window_count && next_cycle >= longint'(windows[window_index][63:32]);
      if (ready_bursts) begin
        if (burst_left > 0)
          burst_left = burst_left - 1;
        else if ($urandom_range(0, 15) == 0)
          burst_left = $urandom_range(1, 32);
        low = low || burst_left > 0;
      end
      m_axis_tready <= !low;
    end else if (random_inputs) begin
      m_axis_tready <= 1'($urandom);
    end else begin
      m_axis_tready <= 1'b1;
    end
  end

  // AHB-Lite master
  typedef struct packed {
    logic [15:0] addr;
    logic        write;
    logic [31:0] wdata;
    logic [2:0]  size;
    logic [1:0]  trans;
    logic        at_release;
  } ahb_request_t;

  typedef struct packed {
    logic [31:0] rdata;
    logic        error;
    logic        cut;
    int          edges;
    int          core_start;
    int          core_end;
  } ahb_result_t;

  ahb_request_t own_pending [$];
  ahb_result_t own_result;
  int own_issued = 0;
  int own_completed = 0;
  int access_index = 0;
  bit transfer_active = 1'b0;
  int transfer_edges = 0;
  bit access_unchecked = 1'b0;

  task automatic ahb_tick();
    @(posedge ahb_clk);
    ahb_edge = ahb_edge + 1;
    if (!ahb_rst_n && ahb_edge > 3 && (!ahb_hreadyout || ahb_hresp))
      fail($sformatf("ahb_hreadyout %0d and ahb_hresp %0d during AHB reset", ahb_hreadyout, ahb_hresp));
    if (ahb_pending && all_released()) begin
      ahb_pending = 1'b0;
      ahb_active = 1'b1;
      ahb_origin = ahb_edge;
      access_index = 0;
    end
  endtask

  task automatic ahb_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = 16'($urandom);
    ahb_hwrite = 1'($urandom);
    ahb_hsize = 3'd2;
    ahb_hwdata = $urandom;
  endtask

  task automatic ahb_perform(input ahb_request_t request, output ahb_result_t result);
    bit error_first;
    bit core_reset_at_start;

    result = '0;
    if (request.at_release)
      while (release_at > 0.0 && $realtime + AHB_PERIOD_NS <= release_at)
        ahb_tick();

    // address phase, held while the bus is not ready; the master drives 1 ns after an edge, because an
    // assignment made by a process woken at an edge can reach the design's registers at that same edge
    #(DRIVE_NS);
    ahb_hsel = 1'b1;
    ahb_htrans = request.trans;
    ahb_haddr = request.addr;
    ahb_hwrite = request.write;
    ahb_hsize = request.size;
    ahb_hwdata = $urandom;
    transfer_edges = 0;
    transfer_active = 1'b1;
    do begin
      ahb_tick();
      transfer_edges = transfer_edges + 1;
      if (!ahb_rst_n) begin
        result.cut = 1'b1;
        break;
      end
      if (transfer_edges > AHB_LIMIT) begin
        fail($sformatf("address phase to %04h not taken in %0d cycles", request.addr, AHB_LIMIT));
        result.cut = 1'b1;
        break;
      end
    end while (!ahb_hready);
    result.core_start = int'(core_edge);
    core_reset_at_start = !core_rst_n;
    #(DRIVE_NS);
    ahb_idle();
    if (request.write)
      ahb_hwdata = request.wdata;

    // data phase
    error_first = 1'b0;
    while (!result.cut) begin
      ahb_tick();
      transfer_edges = transfer_edges + 1;
      if (!ahb_rst_n) begin
        result.cut = 1'b1;
        break;
      end
      if (error_first) begin
        if (!ahb_hreadyout || !ahb_hresp)
          fail($sformatf("ERROR response to %04h not held for its second cycle", request.addr));
        result.error = 1'b1;
        break;
      end
      if (ahb_hresp && !ahb_hreadyout) begin
        error_first = 1'b1;
      end else if (ahb_hresp) begin
        fail($sformatf("ERROR response to %04h without its first cycle", request.addr));
        result.error = 1'b1;
        break;
      end else if (ahb_hreadyout) begin
        result.rdata = ahb_hrdata;
        break;
      end
      if (transfer_edges > AHB_LIMIT) begin
        fail($sformatf("access to %04h not ended in %0d cycles", request.addr, AHB_LIMIT));
        result.cut = 1'b1;
        break;
      end
    end
    result.edges = transfer_edges;
    result.core_end = int'(core_edge);
    transfer_active = 1'b0;

    // the whole map is core-domain state, so an access that meets the core reset from start to end is refused
    if (!result.cut && !result.error && core_reset_at_start && !core_rst_n && request.trans == 2'b10)
      fail($sformatf("access to %04h ended OKAY while the core domain was in reset", request.addr));
    if (!result.cut && !result.error && request.trans == 2'b10 && result.edges < 3)
      fail($sformatf("access to %04h ended without a wait state", request.addr));
  endtask

  // a master in reset keeps HTRANS at IDLE, so only the other bus signals move
  task automatic ahb_random_idle();
    #(DRIVE_NS);
    ahb_hsel = 1'($urandom);
    ahb_htrans = 2'b00;
    ahb_haddr = 16'($urandom);
    ahb_hwrite = 1'($urandom);
    ahb_hsize = 3'($urandom_range(0, 2));
    ahb_hwdata = $urandom;
    ahb_tick();
  endtask

  function automatic bit counter_width16(input logic [15:0] addr);
    logic [7:0] register;
    if (addr == A_ADC_DROPPED || addr == A_REPORT_DROPPED || addr == A_BREAKS)
      return 1'b1;
    if (addr >= 16'h1000 && addr < 16'h2400) begin
      register = addr[9:2];
      return register >= 8'hA0 && register <= 8'hA4;
    end
    return 1'b0;
  endfunction

  function automatic string response(input bit error);
    if (error)
      return "ERROR";
    return "OKAY";
  endfunction

  task automatic run_case_access();
    logic [95:0] entry;
    ahb_request_t request;
    ahb_result_t result;
    logic [31:0] value;
    logic [31:0] expected;

    entry = accesses[access_index];
    request.addr = entry[63:48];
    request.write = entry[40];
    request.wdata = entry[31:0];
    request.size = 3'd2;
    request.trans = 2'b10;
    request.at_release = 1'b0;
    ahb_perform(request, result);
    if (entry[45] && !(packet_fill > 0 && packet_beats[0][3:0] == 4'd2))
      fail($sformatf("case access %0d to %04h ended while no replay packet was being sent", access_index,
                     request.addr));
    if (request.write && request.addr == A_CONTROL && !result.cut && !result.error) begin
      if (entry[46] && decide_count < 16) begin
        decide_start[decide_count] = result.core_start;
        decide_end[decide_count] = result.core_end;
        decide_old[decide_count] = control_value;
        decide_new[decide_count] = request.wdata[0];
        decide_count = decide_count + 1;
      end
      if (entry[47] && count_switches < 16) begin
        count_start[count_switches] = result.core_start;
        count_end[count_switches] = result.core_end;
        count_old[count_switches] = count_value;
        count_new[count_switches] = request.wdata[1];
        count_switches = count_switches + 1;
      end
      control_value = request.wdata[0];
      count_value = request.wdata[1];
    end
    if (access_unchecked) begin
      access_unchecked = 1'b0;
    end else if (result.cut) begin
      fail($sformatf("case access %0d to %04h cut by AHB reset", access_index, request.addr));
    end else begin
      if (result.error != entry[42])
        fail($sformatf("case access %0d to %04h ended %s, expected %s", access_index, request.addr,
                       response(result.error), response(entry[42])));
      if (!entry[40] && entry[41] && !entry[43] && !result.error) begin
        value = result.rdata;
        expected = entry[31:0];
        if (relative && baseline.exists(request.addr)) begin
          value = value - baseline[request.addr];
          if (counter_width16(request.addr))
            value = value & 32'h0000_FFFF;
        end
        if (value !== expected)
          fail($sformatf("case access %0d: read of %04h gave %08h, expected %08h%s", access_index, request.addr,
                         result.rdata, expected, relative && baseline.exists(request.addr) ?
                         $sformatf(" after baseline %08h", baseline[request.addr]) : ""));
      end
    end
    if (entry[44])
      setup_open = setup_open - 1;
    access_index = access_index + 1;
  endtask

  initial begin : ahb_master
    ahb_request_t request;
    ahb_result_t result;
    ahb_idle();
    forever begin
      if (own_pending.size() > 0) begin
        request = own_pending.pop_front();
        ahb_perform(request, result);
        own_result = result;
        own_completed = own_completed + 1;
      end else if (ahb_active && ahb_rst_n && access_index < access_count &&
                   (closing_early || ahb_edge + 1 - ahb_origin >= longint'(accesses[access_index][95:64]))) begin
        run_case_access();
      end else if (random_inputs && !ahb_rst_n) begin
        ahb_random_idle();
      end else begin
        ahb_tick();
      end
    end
  end

  // own accesses, one at a time from the test pattern
  task automatic ahb_own(input logic [15:0] addr, input bit write, input logic [31:0] wdata, input logic [2:0] size,
                         input logic [1:0] trans, input bit at_release, output ahb_result_t result);
    ahb_request_t request;
    int ticket;
    request.addr = addr;
    request.write = write;
    request.wdata = wdata;
    request.size = size;
    request.trans = trans;
    request.at_release = at_release;

    // a case access with [39] set must find the bus free, so own accesses wait while one is due
    while (ahb_active && ahb_rst_n && access_index < access_count && accesses[access_index][39] &&
           ahb_edge + HOLD_CYCLES - ahb_origin >= longint'(accesses[access_index][95:64]))
      @(posedge ahb_clk);
    ticket = own_issued;
    own_issued = own_issued + 1;
    own_pending.push_back(request);
    wait (own_completed > ticket);
    result = own_result;
  endtask

  task automatic ahb_read(input logic [15:0] addr, output logic [31:0] data, output bit error);
    ahb_result_t result;
    ahb_own(addr, 1'b0, 32'd0, 3'd2, 2'b10, 1'b0, result);
    data = result.rdata;
    error = result.error || result.cut;
  endtask

  task automatic ahb_write(input logic [15:0] addr, input logic [31:0] data, output bit error);
    ahb_result_t result;
    ahb_own(addr, 1'b1, data, 3'd2, 2'b10, 1'b0, result);
    error = result.error || result.cut;
  endtask

  task automatic expect_read(input logic [15:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    bit error;
    ahb_read(addr, data, error);
    if (error)
      fail($sformatf("%s: read of %04h ended with ERROR", what, addr));
    else if (data !== expected)
      fail($sformatf("%s: read of %04h gave %08h, expected %08h", what, addr, data, expected));
  endtask

  task automatic expect_write(input logic [15:0] addr, input logic [31:0] data, input string what);
    bit error;
    ahb_write(addr, data, error);
    if (error)
      fail($sformatf("%s: write of %08h to %04h ended with ERROR", what, data, addr));
  endtask

  task automatic read_value(input logic [15:0] addr, output logic [31:0] data, input string what);
    bit error;
    ahb_read(addr, data, error);
    if (error)
      fail($sformatf("%s: read of %04h ended with ERROR", what, addr));
  endtask

  // the first access after a release may meet a domain still leaving reset, and may then end with ERROR
  task automatic first_access(input logic [15:0] addr, input bit error_allowed, input logic [31:0] expected,
                              input bit compare, input string what);
    ahb_result_t result;
    int tries;
    ahb_own(addr, 1'b0, 32'd0, 3'd2, 2'b10, 1'b1, result);
    tries = 1;
    while (result.error && error_allowed && tries < 20) begin
      ahb_own(addr, 1'b0, 32'd0, 3'd2, 2'b10, 1'b0, result);
      tries = tries + 1;
    end
    if (result.cut || result.error)
      fail($sformatf("%s: first access to %04h after release ended with ERROR %0d times", what, addr, tries));
    else if (compare && result.rdata !== expected)
      fail($sformatf("%s: first access to %04h after release read %08h, expected %08h", what, addr,
                     result.rdata, expected));
  endtask

  // TIME_LO gives the count of a cycle between the end of its address phase and the end of the access.
  // A run cannot take the counter past 2^32, so TIME_HI, latched by that read, must be 0.
  task automatic read_time(output logic [63:0] count, input bit with_high, input string what);
    ahb_result_t result;
    logic [31:0] high;
    bit error;
    count = '0;
    ahb_own(A_TIME_LO, 1'b0, 32'd0, 3'd2, 2'b10, 1'b0, result);
    if (result.error || result.cut) begin
      fail($sformatf("%s: read of TIME_LO ended with ERROR", what));
      return;
    end
    count[31:0] = result.rdata;
    bound_offset(longint'(count) - result.core_end - 1, longint'(count) - result.core_start + 1,
                 $sformatf("%s: TIME_LO %0d", what, count));
    offset_reads = offset_reads + 1;
    if (with_high) begin
      ahb_read(A_TIME_HI, high, error);
      if (error)
        fail($sformatf("%s: read of TIME_HI ended with ERROR", what));
      else if (high !== 32'd0)
        fail($sformatf("%s: TIME_HI reads %08h with TIME_LO %08h, %0d cycles from core reset", what, high,
                       count[31:0], core_edge - core_release_edge));
      count[63:32] = high;
    end
  endtask

  bit time_polling = 1'b0;

  task automatic poll_time();
    logic [63:0] count;
    wait (adc_active);
    wait (word_index > 0 || !adc_active);
    while (adc_active && word_index < word_count && !finished) begin
      read_time(count, 1'b1, "time poll");
      wait_core(TIME_SPACING);
    end
  endtask

  // polls of REPORT_DROPPED (kind 0) and STATUS.REPORT_OVERFLOW (kind 1), each between two TIME_LO reads,
  // and the first read of REPORT_DROPPED for the drops of a frame (kind 2)
  int poll_count = 0;
  int poll_kind [MAX_POLLS];
  int poll_frame [MAX_POLLS];
  longint poll_from [MAX_POLLS];
  longint poll_to [MAX_POLLS];
  int poll_value [MAX_POLLS];
  bit polling = 1'b0;
  bit polls_stop = 1'b0;

  task automatic add_poll(input int kind, input int frame, input logic [63:0] from, input logic [63:0] to,
                          input int value);
    if (poll_count >= MAX_POLLS)
      return;
    poll_kind[poll_count] = kind;
    poll_frame[poll_count] = frame;
    poll_from[poll_count] = longint'(from);
    poll_to[poll_count] = longint'(to);
    poll_value[poll_count] = value;
    poll_count = poll_count + 1;
  endtask

  task automatic poll_drops();
    int first;
    int size;
    int frame;
    int rise;
    int settled;
    int expected;
    int open_drops;
    int open_frames;
    logic [31:0] value;
    logic [31:0] base;
    logic [63:0] from;
    logic [63:0] to;

    wait (adc_active);
    wait (word_index > 0 || !adc_active);
    first = 0;
    open_frames = 0;
    while (first < drop_count && !polls_stop && !finished) begin
      frame = drop_frame[first];
      size = 0;
      expected = 0;
      open_drops = 0;
      while (first + size < drop_count && drop_frame[first + size] == frame) begin
        if (drop_open[first + size])
          open_drops = open_drops + 1;
        else if (!drop_uncounted[first + size])
          expected = expected + 1;
        size = size + 1;
      end

      // the drops come some 150 cycles after the frame is dispatched, so close in from two frames ahead
      read_value(A_FRAMES, value, "drop poll");
      while (int'(value) + 1 < frame && !polls_stop && !finished) begin
        wait_core(int'(value) + 4 < frame ? 200 : 10);
        read_value(A_FRAMES, value, "drop poll");
      end

      // clear the flag and take the count ahead of the first drop
      expect_write(A_STATUS, 32'h2, "drop poll");
      read_value(A_REPORT_DROPPED, base, "drop poll");
      read_time(from, 1'b1, "drop poll");
      add_poll(2, frame, from, from, 0);

      rise = 0;
      settled = 0;
      for (int poll = 0; poll < POLL_LIMIT && settled < 2 && !polls_stop; poll++) begin
        read_value(A_REPORT_DROPPED, value, "drop poll");
        rise = int'(16'(value[15:0] - base[15:0]));
        read_time(to, 1'b0, "drop poll");
        add_poll(0, frame, from, to, rise);
        from = to;
        read_value(A_STATUS, value, "drop poll");
        read_time(to, 1'b0, "drop poll");
        add_poll(1, frame, from, to, int'(value[1]));
        from = to;
        // where a CONTROL write decides the counting of some drops, the count settles after that write
        if (open_drops > 0 ? count_switches > open_frames : rise >= expected)
          settled = settled + 1;
      end
      read_time(to, 1'b1, "drop poll");
      if (open_drops == 0 && rise != expected)
        fail($sformatf("frame %0d: REPORT_DROPPED rose by %0d, expected %0d of its %0d drops", frame, rise, expected,
                       size));
      if (open_drops > 0)
        open_frames = open_frames + 1;
      first = first + size;
    end
    polling = 1'b0;
  endtask

  // a read taken in the cycle in which the counter reads c returns every counted drop with c >= t + 4, where t
  // is the timestamp that the report would have carried. Reports of one frame are stamped k2 - k1 apart. Where
  // a CONTROL write decides the counting of some drops, those in report_valid order must show the value before
  // the write and then the written one, and the first with the written value puts the write's cycle w at most
  // two cycles after its timestamp.
  task automatic check_drops();
    int first;
    int size;
    int frame;
    int reference;
    int low;
    int high;
    longint earliest;
    longint latest;
    longint due;
    int polls;
    int open_frames;
    int open_drops;
    int exact_counted;
    int final_rise;
    int open_counted;
    int index;
    int first_new;
    int last_old;
    int w_low;
    int w_high;
    int taken_low;
    int taken_high;
    bit counted [MAX_PACKETS];
    string pattern;

    first = 0;
    open_frames = 0;
    while (first < drop_count) begin
      frame = drop_frame[first];
      size = 0;
      while (first + size < drop_count && drop_frame[first + size] == frame)
        size = size + 1;
      reference = -1;
      for (int i = 0; i < stamp_count; i++)
        if (stamp_frame[i] == frame)
          reference = i;
      if (reference < 0) begin
        fail($sformatf("frame %0d: no report packet arrived to time its %0d drops", frame, size));
        first = first + size;
        continue;
      end
      earliest = 0;
      latest = 0;
      for (int j = first; j < first + size; j++) begin
        due = longint'(stamp_value[reference]) + drop_channel[j] - stamp_channel[reference] + 4;
        if (j == first || due < earliest)
          earliest = due;
        if (j == first || due > latest)
          latest = due;
      end

      // counted drops: by their flags, and where open, by the count that the polls settled on
      open_drops = 0;
      exact_counted = 0;
      final_rise = -1;
      for (int j = first; j < first + size; j++) begin
        counted[j] = !drop_open[j] && !drop_uncounted[j];
        if (drop_open[j])
          open_drops = open_drops + 1;
        if (counted[j])
          exact_counted = exact_counted + 1;
      end
      for (int p = 0; p < poll_count; p++)
        if (poll_frame[p] == frame && poll_kind[p] == 0)
          final_rise = poll_value[p];
      if (open_drops > 0) begin
        if (open_frames >= count_switches) begin
          fail($sformatf("frame %0d: %0d drops whose counting no CONTROL write decided", frame, open_drops));
          first = first + size;
          continue;
        end
        open_counted = final_rise - exact_counted;
        if (open_counted <= 0 || open_counted >= open_drops) begin
          fail($sformatf("frame %0d: %0d of the %0d drops near the COUNT_OFF write counted, not the old value and then the new",
                         frame, open_counted, open_drops));
          open_frames = open_frames + 1;
          first = first + size;
          continue;
        end
        index = 0;
        first_new = -1;
        last_old = -1;
        pattern = "";
        for (int j = first; j < first + size; j++) begin
          if (!drop_open[j])
            continue;
          counted[j] = count_old[open_frames] ? index >= open_drops - open_counted : index < open_counted;
          if ((counted[j] == !count_new[open_frames]) && first_new < 0)
            first_new = j;
          if (first_new < 0)
            last_old = j;
          pattern = {pattern, counted[j] ? "1" : "0"};
          index = index + 1;
        end
        w_high = stamp_of(frame, drop_channel[first_new]) + 2;
        w_low = last_old < 0 ? w_high : stamp_of(frame, drop_channel[last_old]) + 3;
        taken_low = count_start[open_frames] + int'(offset_low) - 1;
        taken_high = count_end[open_frames] + int'(offset_high) + 1;
        $display("counting of frame %0d: %s by drop, COUNT_OFF %0d from RF channel %0d, w at count %0d to %0d, the write taken at count %0d to %0d",
                 frame, pattern, count_new[open_frames], drop_channel[first_new], w_low, w_high, taken_low, taken_high);
        if (w_high < taken_low || w_low > taken_high)
          fail($sformatf("frame %0d: COUNT_OFF %0d from the drop of RF channel %0d puts w at count %0d to %0d, outside the write's access (%0d to %0d)",
                         frame, count_new[open_frames], drop_channel[first_new], w_low, w_high, taken_low, taken_high));
        open_frames = open_frames + 1;
      end

      polls = 0;
      for (int p = 0; p < poll_count; p++) begin
        if (poll_frame[p] != frame)
          continue;
        polls = polls + 1;
        if (poll_kind[p] == 2) begin
          if (poll_to[p] - 1 >= earliest)
            fail($sformatf("frame %0d: REPORT_DROPPED was first read as late as count %0d, and the first drop shows at %0d",
                           frame, poll_to[p] - 1, earliest));
          continue;
        end
        low = 0;
        high = 0;
        for (int j = first; j < first + size; j++) begin
          due = longint'(stamp_value[reference]) + drop_channel[j] - stamp_channel[reference] + 4;
          if (due <= poll_from[p] + 1 && (counted[j] || poll_kind[p] == 1))
            low = low + 1;
          if (due <= poll_to[p] - 1 && (counted[j] || poll_kind[p] == 1))
            high = high + 1;
        end
        if (poll_kind[p] == 0 && (poll_value[p] < low || poll_value[p] > high))
          fail($sformatf("frame %0d: REPORT_DROPPED read between counts %0d and %0d shows %0d drops, expected %0d to %0d (drops show from %0d to %0d)",
                         frame, poll_from[p], poll_to[p], poll_value[p], low, high, earliest, latest));
        if (poll_kind[p] == 1 && ((low > 0 && poll_value[p] == 0) || (high == 0 && poll_value[p] == 1)))
          fail($sformatf("frame %0d: STATUS.REPORT_OVERFLOW read between counts %0d and %0d is %0d, and the first drop shows at %0d",
                         frame, poll_from[p], poll_to[p], poll_value[p], earliest));
      end
      if (polls == 0)
        fail($sformatf("frame %0d: its drops were not polled", frame));
      $display("drops of frame %0d: %0d, showing from count %0d to %0d, against %0d reads", frame, size, earliest,
               latest, polls);
      first = first + size;
    end
  endtask

  // resets
  task automatic assert_resets(input bit [2:0] domains);
    if (domains[0])
      core_rst_n = 1'b0;
    if (domains[1])
      adc_rst_n = 1'b0;
    if (domains[2])
      ahb_rst_n = 1'b0;
  endtask

  // the resets must already be asserted; random activity stops a few cycles before release
  task automatic release_resets(input bit [2:0] domains, input real length_ns, input bit random_before);
    release_at = $realtime + length_ns;
    random_inputs = random_before;
    #(length_ns - 4.0 * adc_period_ns);
    random_inputs = 1'b0;
    #(4.0 * adc_period_ns);
    if (domains[0])
      core_rst_n = 1'b1;
    if (domains[1])
      adc_rst_n = 1'b1;
    if (domains[2])
      ahb_rst_n = 1'b1;
    if (stream_stop_at_release)
      stream_left = 0;
    stream_stop_at_release = 1'b0;
    #0.01;
    release_at = -1.0;
  endtask

  // a read that meets the first edge after the release, run beside it
  task automatic release_with_read(input bit [2:0] domains, input real length_ns, input bit random_before,
                                   input logic [15:0] addr, input bit error_allowed, input logic [31:0] expected,
                                   input string what);
    fork
      release_resets(domains, length_ns, random_before);
      begin
        // queued just before the release, so that random AHB activity can run until then
        if (length_ns > 4.0 * AHB_PERIOD_NS)
          #(length_ns - 4.0 * AHB_PERIOD_NS);
        first_access(addr, error_allowed, expected, 1'b1, what);
      end
    join
  endtask

  task automatic release_with_access(input bit [2:0] domains, input real length_ns, input bit random_before);
    if (domains[0])
      release_with_read(domains, length_ns, random_before, A_BIN_BASE, 1'b1, BIN_BASE_RESET, "core release");
    else if (domains[2])
      release_with_read(domains, length_ns, random_before, A_ID, 1'b1, ID_VALUE, "AHB release");
    else
      release_with_read(domains, length_ns, random_before, A_ADC_DROPPED, 1'b0, 32'd0, "converter release");
  endtask

  // cases
  task automatic start_case(input string name, input bit relative_mode);
    load_case(name);
    relative = relative_mode;
    setup_open = 0;
    for (int i = 0; i < access_count; i++)
      if (accesses[i][44])
        setup_open = setup_open + 1;
    beats_allowed = 1'b1;
    core_pending = 1'b1;
    adc_pending = 1'b1;
    ahb_pending = 1'b1;
    poll_count = 0;
    polls_stop = 1'b0;
    rotation_count = 0;
    decide_count = 0;
    control_value = 1'b0;
    count_switches = 0;
    count_value = 1'b0;
    polling = drop_count > 0;
    if (drop_count > 0)
      fork
        poll_drops();
      join_none
    if (time_polling)
      fork
        poll_time();
      join_none
  endtask

  function automatic int matched_count();
    int matched;
    matched = 0;
    for (int i = 0; i < packet_count; i++)
      if (packet_matched[i])
        matched = matched + 1;
    return matched;
  endfunction

  function automatic int required_left();
    int left;
    left = 0;
    for (int i = 0; i < packet_count; i++)
      if (!packet_matched[i] && packet_class[i] == REQUIRED)
        left = left + 1;
    return left;
  endfunction

  task automatic check_stamps();
    for (int i = 0; i < stamp_count; i++)
      for (int j = i + 1; j < stamp_count; j++)
        if (stamp_frame[i] == stamp_frame[j] &&
            stamp_value[j] - stamp_value[i] != 64'(stamp_channel[j] - stamp_channel[i]))
          fail($sformatf("frame %0d: timestamps %0d (RF channel %0d) and %0d (RF channel %0d) differ by %0d",
                         stamp_frame[i], stamp_value[i], stamp_channel[i], stamp_value[j], stamp_channel[j],
                         longint'(stamp_value[j] - stamp_value[i])));
  endtask

  function automatic int stamp_of(input int frame, input int channel);
    for (int i = 0; i < stamp_count; i++)
      if (stamp_frame[i] == frame)
        return int'(stamp_value[i]) + channel - stamp_channel[i];
    return -1;
  endfunction

  // The reports of one frame that a CONTROL write decides, in report_valid order, must take the old value
  // and then the new one. The first with the new value puts the cycle w in which the write was taken two
  // cycles before its timestamp, and that cycle must lie within the write's access.
  task automatic check_decisions();
    int frames [$];
    int frame;
    int first;
    int first_new;
    int stamp;
    int w_low;
    int w_high;
    int taken_low;
    int taken_high;
    logic value [40];
    bit present [40];
    bit kept;
    bit report_seen;
    bit replay_seen;
    bit broken;
    bit seen;
    string pattern;

    for (int i = 0; i < packet_count; i++)
      if (packet_open[i]) begin
        seen = 1'b0;
        foreach (frames[j])
          if (frames[j] == packet_frame[i])
            seen = 1'b1;
        if (!seen)
          frames.push_back(packet_frame[i]);
      end
    frames.sort();
    if (frames.size() != decide_count) begin
      fail($sformatf("%0d frames of open reports and %0d CONTROL writes that decide them", frames.size(),
                     decide_count));
      return;
    end

    for (int d = 0; d < decide_count; d++) begin
      frame = frames[d];
      for (int k = 0; k < 40; k++) begin
        present[k] = 1'b0;
        report_seen = 1'b0;
        replay_seen = 1'b0;
        kept = 1'b0;
        for (int i = 0; i < packet_count; i++)
          if (packet_open[i] && packet_frame[i] == frame && packet_key[i][13:8] == 6'(k)) begin
            present[k] = 1'b1;
            if (packet_key[i][17:14] == 4'd1 && packet_matched[i]) begin
              report_seen = 1'b1;
              kept = packet_header[i][40];
            end
            if (packet_key[i][17:14] == 4'd2 && packet_matched[i])
              replay_seen = 1'b1;
          end
        // a report that the FIFO dropped shows its decision only by its replay
        value[k] = !(report_seen ? kept : replay_seen);
      end

      pattern = "";
      first = -1;
      first_new = -1;
      broken = 1'b0;
      for (int k = 0; k < 40; k++)
        if (present[k]) begin
          pattern = {pattern, value[k] ? "1" : "0"};
          if (first < 0)
            first = k;
          if (first_new < 0 && value[k] == decide_new[d])
            first_new = k;
          if (first_new >= 0 && value[k] != decide_new[d])
            broken = 1'b1;
        end
      if (broken || first_new <= first) begin
        fail($sformatf("frame %0d: REPLAY_OFF by RF channel is %s, not %0d then %0d with both seen", frame, pattern,
                       decide_old[d], decide_new[d]));
        continue;
      end

      stamp = stamp_of(frame, first_new);
      if (stamp < 0) begin
        fail($sformatf("frame %0d: no report packet arrived to time its decisions", frame));
        continue;
      end
      w_high = stamp - 2;
      w_low = stamp - 2;
      for (int k = first_new - 1; k >= 0; k--)
        if (present[k]) begin
          w_low = stamp_of(frame, k) - 1;
          break;
        end
      taken_low = decide_start[d] + int'(offset_low) - 1;
      taken_high = decide_end[d] + int'(offset_high) + 1;
      $display("decisions of frame %0d: %s by RF channel, REPLAY_OFF %0d from RF channel %0d, w at count %0d to %0d, the write taken at count %0d to %0d",
               frame, pattern, decide_new[d], first_new, w_low, w_high, taken_low, taken_high);
      if (w_high < taken_low || w_low > taken_high)
        fail($sformatf("frame %0d: REPLAY_OFF %0d from RF channel %0d puts w at count %0d to %0d, outside the write's access (%0d to %0d)",
                       frame, decide_new[d], first_new, w_low, w_high, taken_low, taken_high));
    end
  endtask

  // Replay packets of one rotation group come round robin: after partition p the next is the first of
  // p + 1, p + 2, ... that still has a packet of the group to come.
  task automatic check_rotations();
    int expected;
    int candidate;
    bit later;
    string order;
    for (int tag = 1; tag < 8; tag++) begin
      order = "";
      for (int i = 0; i < rotation_count; i++) begin
        if (rotation_tag[i] != tag)
          continue;
        order = {order, $sformatf("%0d", rotation_partition[i])};
        expected = -1;
        for (int step = 1; step <= 4 && expected < 0; step++) begin
          candidate = (rotation_partition[i] + step) % 4;
          later = 1'b0;
          for (int j = i + 1; j < rotation_count; j++)
            if (rotation_tag[j] == tag && rotation_partition[j] == candidate)
              later = 1'b1;
          if (later)
            expected = candidate;
        end
        for (int j = i + 1; j < rotation_count; j++)
          if (rotation_tag[j] == tag) begin
            if (rotation_partition[j] != expected)
              fail($sformatf("rotation %0d: a replay of partition %0d follows partition %0d, expected partition %0d",
                             tag, rotation_partition[j], rotation_partition[i], expected));
            break;
          end
      end
      if (order.len() > 0)
        $display("rotation %0d: replays by partition %s", tag, order);
    end
  endtask

  // waits for every input of the case and every required packet, then for a quiet stream
  task automatic finish_case();
    longint drain_start;
    int left;
    wait (!adc_active || word_index >= word_count);

    // The model times the closing reads for the slowest replays it allows, long after the last
    // packet. Once every required packet is in and the stream has been quiet, they go at once. The
    // quiet must outlast a partition's queued discards, whose counters those reads check.
    drain_start = core_edge;
    while (!finished && ahb_active && access_index < access_count && !closing_early) begin
      @(posedge core_clk);
      if (required_left() == 0 && core_edge - core_origin > last_window_end && core_edge - last_beat_edge > QUIET)
        closing_early = 1'b1;
      if (core_edge - drain_start > DRAIN_LIMIT)
        break;
    end
    wait (!ahb_active || access_index >= access_count);
    closing_early = 1'b0;
    drain_start = core_edge;
    while (!finished) begin
      @(posedge core_clk);
      left = required_left();
      if (left == 0 && core_edge - core_origin > last_window_end && core_edge - last_beat_edge > QUIET)
        break;
      if (core_edge - drain_start > DRAIN_LIMIT) begin
        for (int i = 0; i < packet_count; i++)
          if (!packet_matched[i] && packet_class[i] == REQUIRED) begin
            fail($sformatf("%0d expected packets missing, first %s of frame %0d", left,
                           describe_key(key_of(expected_beat(i, 0))), packet_frame[i]));
            break;
          end
        break;
      end
    end
    polls_stop = 1'b1;
    wait (!polling || finished);
    check_stamps();
    check_drops();
    check_decisions();
    check_rotations();
    if (offset_reads > 0 || offset_reports > 0)
      $display("time: %0d TIME_LO reads and %0d reports from an idle merger give a counter offset of %0d to %0d",
               offset_reads, offset_reports, offset_low, offset_high);
    if (time_polling && (offset_reads == 0 || offset_reports == 0))
      fail($sformatf("%0d TIME_LO reads and %0d reports from an idle merger, too few to compare", offset_reads,
                     offset_reports));
    $display("case %s ended at %0.1f ns: %0d of %0d packets, %0d accesses, %0d words",
             case_name, $realtime, matched_count(), packet_count, access_index, word_index);
    adc_active = 1'b0;
    ahb_active = 1'b0;
    axi_active = 1'b0;
    beats_allowed = 1'b0;
  endtask

  // registers that a case may have left changed go back to their reset values
  task automatic restore_registers();
    expect_write(A_BIN_BASE, BIN_BASE_RESET, "restore");
    expect_write(A_STATUS, 32'h7, "restore");
    for (int e = 0; e < 64; e++)
      expect_write(A_BROADCAST + 16'(4 * e), 32'd0, "restore");
    for (int c = 0; c < 10; c++)
      expect_write(A_BROADCAST + 16'(4 * (8'h90 + c)), 32'h7F, "restore");
    expect_write(A_BROADCAST + 16'(4 * 8'h80), 32'd0, "restore");
    expect_read(A_BROADCAST + 16'(4 * 8'h81), 32'd0, "restore");
    expect_read(A_BROADCAST + 16'(4 * 8'h82), 32'd0, "restore");
  endtask

  task automatic read_baseline();
    logic [31:0] value;
    logic [15:0] addr;
    baseline.delete();
    addr = A_ADC_DROPPED;
    read_value(addr, value, "baseline");
    baseline[addr] = value;
    addr = A_REPORT_DROPPED;
    read_value(addr, value, "baseline");
    baseline[addr] = value;
    addr = A_BREAKS;
    read_value(addr, value, "baseline");
    baseline[addr] = value;
    addr = A_FRAMES;
    read_value(addr, value, "baseline");
    baseline[addr] = value;
    for (int p = 0; p < 4; p++)
      for (int r = 8'hA0; r <= 8'hA4; r++) begin
        addr = 16'h1000 + 16'(16'h400 * p) + 16'(4 * r);
        read_value(addr, value, "baseline");
        baseline[addr] = value;
        if (p == 0)
          baseline[A_BROADCAST + 16'(4 * r)] = value;
        if (r == 8'hA0)
          number_offset[p] = value[7:0];
      end
  endtask


  // cuts of a running case
  task automatic cut_case();
    $display("case %s cut at %0.1f ns: %0d of %0d packets, %0d of %0d accesses, %0d of %0d words",
             case_name, $realtime, matched_count(), packet_count, access_index, access_count,
             word_index, word_count);
    access_unchecked = transfer_active;
    adc_active = 1'b0;
    ahb_active = 1'b0;
    axi_active = 1'b0;
    beats_allowed = 1'b0;
  endtask

  // packets of frames near a converter cut may or may not be made; later ones cannot be
  task automatic cut_stream(input int frame);
    int report;
    adc_active = 1'b0;
    ahb_active = 1'b0;
    for (int i = 0; i < packet_count; i++)
      if (packet_key[i][17:14] == 4'd1)
        packet_class[i] = packet_frame[i] <= frame - 4 ? REQUIRED : packet_frame[i] <= frame + 1 ? OPTIONAL : FORBIDDEN;
    for (int i = 0; i < packet_count; i++)
      if (packet_key[i][17:14] == 4'd2) begin
        report = -1;
        for (int j = 0; j < packet_count; j++)
          if (packet_key[j] == {4'd1, packet_key[i][13:0]})
            report = j;
        packet_class[i] = report < 0 ? OPTIONAL : packet_class[report];
      end
    $display("case %s: converter cut in frame %0d at %0.1f ns, word %0d of %0d", case_name, frame, $realtime,
             word_index, word_count);
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_adc(input int cycles);
    repeat (cycles) @(posedge adc_clk);
  endtask

  task automatic stream_words(input int count);
    stream_left = count;
    wait (stream_left == 0);
    wait_adc(2);
  endtask

  // power-up with all resets low from time zero and random activity on every input
  task automatic power_up(input string name);
    if (name != "")
      start_case(name, 1'b0);
    release_with_access(ALL, RESET_MIN_NS, 1'b1);
  endtask

  task automatic run_case(input string name);
    assert_resets(ALL);
    start_case(name, 1'b0);
    release_with_access(ALL, RESET_MIN_NS, 1'b0);
    finish_case();
  endtask

  task automatic measure_rate();
    logic [31:0] dropped;
    logic [31:0] status;
    real span_us;
    real rate;
    read_value(A_ADC_DROPPED, dropped, "workload");
    read_value(A_STATUS, status, "workload");
    if (dropped[15:0] != 16'd0)
      fail($sformatf("workload: ADC_DROPPED reads %0d", dropped[15:0]));
    if (status[0])
      fail("workload: STATUS.ADC_OVERFLOW is set");
    span_us = (last_word_ns - first_word_ns + adc_period_ns) / 1000.0;
    rate = 2.0 * real'(case_words_presented - longint'(dropped[15:0])) / span_us;
    $display("workload: %0d words in %0.3f us, %0d dropped", case_words_presented, span_us, dropped[15:0]);
    $display("FIGURE adc_msps %0.3f", rate);

    // the same stream bounds the power window, which must hold every packet of the case
    if (last_beat_ns < 0.0)
      fail("workload: no packet on the stream");
    else if (last_beat_ns > last_word_ns)
      fail($sformatf("workload: last beat at %0.3f ns, after the last converter word at %0.3f ns", last_beat_ns,
                     last_word_ns));
    else
      $display("workload: last beat %0.3f us before the last converter word", (last_word_ns - last_beat_ns) / 1000.0);
    $display("FIGURE stream_start_ns %0.3f", first_word_ns);
    $display("FIGURE stream_end_ns %0.3f", last_word_ns);
  endtask

  // reset of the core domain alone while a replay packet is half sent
  task automatic test_reset_core(input string first, input string second);
    longint limit;
    power_up(first);
    limit = core_edge + 200000;
    wait ((packet_fill >= 16 && packet_beats[0][3:0] == 4'd2) || core_edge > limit);
    if (packet_fill < 16)
      fail("no replay packet in progress for the core reset");
    #(0.3 * core_period_ns);
    cut_case();
    assert_resets(CORE);
    start_case(second, 1'b0);
    release_with_access(CORE, RESET_MIN_NS, 1'b0);
    finish_case();
  endtask

  // reset of the converter domain alone in mid-stream; the partitions keep their state
  task automatic test_reset_adc(input string first, input string second, input real fraction);
    int cut_word;
    power_up(first);
    cut_word = int'(fraction * word_count);
    wait (word_index >= cut_word);
    #(0.4 * adc_period_ns);
    assert_resets(ADC);
    cut_stream(2 * word_index / 64);
    finish_case();
    restore_registers();
    read_baseline();
    start_case(second, 1'b1);
    release_with_access(ADC, RESET_MIN_NS, 1'b0);
    finish_case();
  endtask

  // reset of the AHB domain alone with an access in flight; the core keeps streaming
  task automatic test_reset_ahb(input string name, input real fraction, input int step);
    ahb_result_t result;
    int ticket;
    power_up(name);
    wait (word_index >= int'(fraction * word_count));
    ticket = own_issued;
    fork
      ahb_own(A_FRAMES, 1'b0, 32'd0, 3'd2, 2'b10, 1'b0, result);
      begin
        wait (own_completed > ticket || (transfer_active && transfer_edges >= step));
        #(0.4 * AHB_PERIOD_NS);
        assert_resets(AHB);
      end
    join
    if (!result.cut)
      fail("the FRAMES read ended before the AHB reset");
    release_with_access(AHB, RESET_MIN_NS, 1'b0);
    expect_read(A_ID, ID_VALUE, "after AHB reset");
    expect_read(A_UNMAPPED, 32'd0, "after AHB reset");
    finish_case();

    // CONTROL is core-domain state, which an AHB reset leaves
    expect_write(A_CONTROL, 32'd3, "before AHB reset");
    assert_resets(AHB);
    release_with_access(AHB, RESET_MIN_NS, 1'b0);
    expect_read(A_CONTROL, 32'd3, "CONTROL after AHB reset");
  endtask

  // a reset in each cycle of an AHB access; the access in flight may or may not take effect
  task automatic cross_ahb_once(input int step, input bit [2:0] domain, input bit write, input logic [31:0] value);
    ahb_result_t result;
    logic [31:0] previous;
    logic [31:0] after;
    int ticket;
    real asserted_ns;

    read_value(A_BIN_BASE, previous, "cross");
    ticket = own_issued;
    fork
      ahb_own(A_BIN_BASE, write, value, 3'd2, 2'b10, 1'b0, result);
      begin
        wait (own_completed > ticket || (transfer_active && transfer_edges >= step));
        #(0.4 * AHB_PERIOD_NS);
        asserted_ns = $realtime;
        assert_resets(domain);
      end
    join

    // while the core domain is in reset every access to its state ends with ERROR
    if (domain == CORE && $realtime - asserted_ns < RESET_MIN_NS - 120.0) begin
      ahb_own(A_BIN_BASE, 1'b0, 32'd0, 3'd2, 2'b10, 1'b0, result);
      if (!result.error && !core_rst_n)
        fail("read of BIN_BASE during core reset did not end with ERROR");
    end
    release_with_access(domain, remaining_ns(asserted_ns), 1'b0);

    read_value(A_BIN_BASE, after, "cross");
    if (domain == CORE) begin
      if (after !== BIN_BASE_RESET && !(write && after === value))
        fail($sformatf("core reset at AHB edge %0d: BIN_BASE reads %08h", step, after));
    end else begin
      if (after !== previous && !(write && after === value))
        fail($sformatf("AHB reset at AHB edge %0d: BIN_BASE reads %08h, before %08h", step, after, previous));
      expect_read(A_ID, ID_VALUE, "after AHB reset");
    end
    expect_write(A_BIN_BASE, value ^ 32'h15, "cross");
    expect_read(A_BIN_BASE, (value ^ 32'h15) & 32'h3F, "cross");
  endtask

  task automatic test_cross_ahb();
    ahb_result_t result;
    int length;
    power_up("");
    ahb_own(A_BIN_BASE, 1'b0, 32'd0, 3'd2, 2'b10, 1'b0, result);
    length = result.edges;
    $display("a BIN_BASE read takes %0d ahb_clk edges", length);
    for (int step = 1; step <= length + 1; step++) begin
      cross_ahb_once(step, AHB, step % 2, 32'(step + 3));
      cross_ahb_once(step, CORE, step % 2, 32'(step + 17));
    end
  endtask

  // frame m is dispatched once sample 64m + 140 has reached the filter, so the second frame needs 103 words
  localparam int SECOND_FRAME_WORDS = (64 + 140) / 2 + 1;

  task automatic expect_frames(input logic [31:0] expected, input string what);
    logic [31:0] frames;
    wait_core(300);
    read_value(A_FRAMES, frames, what);
    if (frames !== expected)
      fail($sformatf("%s: FRAMES reads %0d, expected %0d", what, frames, expected));
  endtask

  // what is left of a reset of the minimum length, or a little more where the test needs the time
  function automatic real remaining_ns(input real asserted_ns);
    real remaining;
    remaining = RESET_MIN_NS - ($realtime - asserted_ns);
    return remaining < 5.0 * adc_period_ns ? 5.0 * adc_period_ns : remaining;
  endfunction

  // a reset at each position of a converter word in the FIFO crossing, then exact frame counts
  task automatic cross_adc_once(input int position, input bit [2:0] domain);
    logic [31:0] dropped_before;
    logic [31:0] dropped;
    logic [31:0] frames_before;
    logic [31:0] breaks_before;
    logic [31:0] value;
    longint presented;
    longint in_reset;
    longint after_short;
    longint after_long;
    longint counted;
    real asserted_ns;
    string what;
    bit counting_off;

    // at even positions COUNT_OFF is 1: frames and breaks go uncounted through a converter reset, while
    // ADC_DROPPED still counts, and a core reset clears the bit
    counting_off = position % 2 == 0;
    if (domain == CORE)
      what = $sformatf("core reset at position %0d", position);
    else
      what = $sformatf("converter reset at position %0d", position);
    if (counting_off) begin
      what = {what, " with COUNT_OFF"};
      expect_write(A_CONTROL, 32'h2, what);
      expect_read(A_CONTROL, 32'h2, what);
      expect_write(A_STATUS, 32'h7, what);
      read_value(A_BREAKS, breaks_before, what);
    end
    read_value(A_ADC_DROPPED, dropped_before, what);
    in_reset = words_in_core_reset;
    presented = words_presented;
    stream_left = 80;
    wait (words_presented >= presented + 40);
    #(0.7 + position * core_period_ns);
    asserted_ns = $realtime;
    assert_resets(domain);

    if (domain == ADC) begin
      // the stream runs on through the release, and words count from the fourth edge after it
      wait_core(5);
      read_value(A_FRAMES, frames_before, what);
      stream_at_release = 3 + SECOND_FRAME_WORDS - 1;
      release_with_read(ADC, remaining_ns(asserted_ns), 1'b0, A_FRAMES, 1'b0, frames_before, what);
      wait (stream_left == 0 && stream_at_release == 0);
      expect_frames(frames_before + (counting_off ? 0 : 1), what);
      stream_words(1);
      expect_frames(frames_before + (counting_off ? 0 : 2), what);
      read_value(A_ADC_DROPPED, dropped, what);
      if (dropped != 1)
        fail($sformatf("%s: ADC_DROPPED reads %0d, expected the one word of the third edge", what, dropped));
      if (counting_off) begin
        expect_read(A_BREAKS, breaks_before, what);
        read_value(A_STATUS, value, what);
        if (!value[2])
          fail($sformatf("%s: STATUS.STREAM_BREAK not set by the break of the converter reset", what));
        expect_write(A_CONTROL, 32'h0, what);
        read_value(A_FRAMES, value, what);
        stream_words(64 / 2);
        expect_frames(value + 1, {what, " cleared"});
      end
      return;
    end

    // the core reset stops the stream at its release; the write side loses the first one or two
    // words taken in the reset and counts the rest, and those of the first one to three edges after it
    stream_stop_at_release = 1'b1;
    after_short = words_after_core_release[0];
    after_long = words_after_core_release[1];
    release_with_access(CORE, remaining_ns(asserted_ns), 1'b0);
    in_reset = words_in_core_reset - in_reset;
    wait_adc(40);
    after_short = words_after_core_release[0] - after_short;
    after_long = words_after_core_release[1] - after_long;
    read_value(A_ADC_DROPPED, dropped, what);
    counted = longint'(16'(dropped - dropped_before));
    if (counted < in_reset - 2 + after_short || counted > in_reset - 1 + after_long)
      fail($sformatf("%s: %0d words counted as dropped, %0d presented during the reset and %0d just after", what,
                     counted, in_reset, after_long));
    read_value(A_FRAMES, frames_before, what);
    if (frames_before != 0)
      fail($sformatf("%s: FRAMES reads %0d after the reset", what, frames_before));
    stream_words(SECOND_FRAME_WORDS - 1);
    expect_frames(1, what);
    stream_words(1);
    expect_frames(2, what);
    read_value(A_ADC_DROPPED, dropped_before, what);
    if (dropped_before != dropped)
      fail($sformatf("%s: words dropped from a clean stream", what));
  endtask

  task automatic test_cross_adc();
    power_up("");
    expect_frames(0, "before any word");
    stream_words(SECOND_FRAME_WORDS - 1);
    expect_frames(1, "first stream");
    stream_words(1);
    expect_frames(2, "first stream");
    for (int position = 0; position <= 10; position++) begin
      cross_adc_once(position, ADC);
      cross_adc_once(position, CORE);
    end
  endtask

  function automatic logic [15:0] partition_address(input int partition, input int register);
    return 16'h1000 + 16'(16'h400 * partition) + 16'(4 * register);
  endfunction

  task automatic list_entry_roundtrip(input logic [15:0] window, input int entry, input logic [31:0] address,
                                      input logic [31:0] mask, input string what);
    expect_write(window + 16'(4 * 8'h80), address, what);
    expect_write(window + 16'(4 * entry), mask, what);
    expect_read(window + 16'(4 * entry), mask, what);
    expect_read(window + 16'(4 * (8'h40 + entry)), address, what);
  endtask

  // register map, reset values, the AHB-Lite corner cases and list access without samples
  task automatic test_ahb();
    ahb_result_t result;
    logic [31:0] first;
    logic [31:0] second;
    logic [31:0] high;
    logic [31:0] value;
    longint edge_before;

    power_up("");

    // reset values
    expect_read(A_ID, ID_VALUE, "reset value");
    expect_read(A_STATUS, 32'd0, "reset value");
    expect_read(A_BIN_BASE, BIN_BASE_RESET, "reset value");
    expect_read(A_CONTROL, 32'd0, "reset value");
    expect_read(A_ADC_DROPPED, 32'd0, "reset value");
    expect_read(A_REPORT_DROPPED, 32'd0, "reset value");
    expect_read(A_BREAKS, 32'd0, "reset value");
    expect_read(A_FRAMES, 32'd0, "reset value");
    for (int p = 0; p < 4; p++) begin
      expect_read(partition_address(p, 8'h80), 32'd0, "partition reset value");
      expect_read(partition_address(p, 8'h81), 32'd0, "partition reset value");
      expect_read(partition_address(p, 8'h82), 32'd0, "partition reset value");
      for (int c = 0; c < 10; c++)
        expect_read(partition_address(p, 8'h90 + c), 32'h7F, "partition reset value");
      for (int r = 8'hA0; r <= 8'hA4; r++)
        expect_read(partition_address(p, r), 32'd0, "partition reset value");
      read_value(partition_address(p, 8'h88), value, "SYMBOLS");
      if (value < 32 || value > 40)
        fail($sformatf("partition %0d: SYMBOLS reads %0d", p, value));
      expect_read(partition_address(p, 8'h8F), 32'd0, "unlisted partition register");
    end

    // read-write registers and sizes other than a word
    expect_write(A_BIN_BASE, 32'd7, "BIN_BASE");
    expect_read(A_BIN_BASE, 32'd7, "BIN_BASE");
    for (int size = 0; size < 4; size++) begin
      if (size == 2)
        continue;
      ahb_own(A_BIN_BASE, 1'b1, 32'd9, 3'(size), 2'b10, 1'b0, result);
      if (!result.error)
        fail($sformatf("write with ahb_hsize %0d ended OKAY", size));
      ahb_own(A_BIN_BASE, 1'b0, 32'd0, 3'(size), 2'b10, 1'b0, result);
      if (!result.error)
        fail($sformatf("read with ahb_hsize %0d ended OKAY", size));
    end
    ahb_own(A_BIN_BASE + 16'd2, 1'b1, 32'd9, 3'd2, 2'b10, 1'b0, result);
    if (!result.error)
      fail("misaligned write ended OKAY");
    expect_read(A_BIN_BASE, 32'd7, "BIN_BASE after refused writes");
    expect_write(A_BIN_BASE, BIN_BASE_RESET, "BIN_BASE");

    // IDLE and BUSY get a zero-wait OKAY
    for (int trans = 0; trans < 2; trans++) begin
      ahb_own(A_BIN_BASE, 1'b1, 32'd3, 3'd2, 2'(trans), 1'b0, result);
      if (result.error || result.edges != 2)
        fail($sformatf("htrans %0d: response after %0d edges, error %0d", trans, result.edges, result.error));
    end
    expect_read(A_BIN_BASE, BIN_BASE_RESET, "BIN_BASE after IDLE and BUSY");

    // CONTROL keeps bits 1 and 0 alone, and refused or idle transfers leave them
    expect_write(A_CONTROL, 32'hFFFF_FFFF, "CONTROL");
    expect_read(A_CONTROL, 32'd3, "CONTROL after all ones");
    expect_write(A_CONTROL, 32'hFFFF_FFFE, "CONTROL");
    expect_read(A_CONTROL, 32'd2, "CONTROL after all ones but bit 0");
    expect_write(A_CONTROL, 32'hFFFF_FFFD, "CONTROL");
    expect_read(A_CONTROL, 32'd1, "CONTROL after all ones but bit 1");
    expect_write(A_CONTROL, 32'hFFFF_FFFC, "CONTROL");
    expect_read(A_CONTROL, 32'd0, "CONTROL after all ones but bits 1 and 0");
    expect_write(A_CONTROL, 32'h0000_0003, "CONTROL");
    for (int size = 0; size < 2; size++) begin
      ahb_own(A_CONTROL, 1'b1, 32'd0, 3'(size), 2'b10, 1'b0, result);
      if (!result.error)
        fail($sformatf("CONTROL write with ahb_hsize %0d ended OKAY", size));
    end
    ahb_own(A_CONTROL + 16'd2, 1'b1, 32'd0, 3'd2, 2'b10, 1'b0, result);
    if (!result.error)
      fail("misaligned CONTROL write ended OKAY");
    for (int trans = 0; trans < 2; trans++)
      ahb_own(A_CONTROL, 1'b1, 32'd0, 3'd2, 2'(trans), 1'b0, result);
    expect_read(A_CONTROL, 32'd3, "CONTROL after refused, IDLE and BUSY writes");

    // unmapped addresses
    foreach (UNMAPPED[i]) begin
      expect_write(UNMAPPED[i], 32'hFFFF_FFFF, "unmapped");
      expect_read(UNMAPPED[i], 32'd0, "unmapped");
    end

    // coefficients
    expect_write(16'h0400, 32'h1234_8765, "COEF");
    expect_write(16'h0400 + 16'(8 * 63 + 4), 32'h7FFF_8000, "COEF");
    expect_read(16'h0400, 32'h1234_8765, "COEF");
    expect_read(16'h0400 + 16'(8 * 63 + 4), 32'h7FFF_8000, "COEF");

    // list entries without samples, one partition and all four
    list_entry_roundtrip(partition_address(2, 0), 5, 32'h8E89_BED6, 32'hFFFF_FFFE, "list");
    expect_read(partition_address(2, 8'h81), 32'h0000_0020, "LIST_VALID0");
    expect_read(partition_address(1, 8'h81), 32'd0, "LIST_VALID0 of another partition");
    list_entry_roundtrip(A_BROADCAST, 40, 32'h1234_5678, 32'h0F0F_0F0F, "broadcast list");
    for (int p = 0; p < 4; p++) begin
      expect_read(partition_address(p, 8'h40 + 40), 32'h1234_5678, "broadcast list");
      expect_read(partition_address(p, 8'h82), 32'h0000_0100, "LIST_VALID1");
    end
    expect_write(A_BROADCAST + 16'(4 * 40), 32'd0, "disable");
    expect_read(partition_address(3, 8'h82), 32'd0, "LIST_VALID1 after a zero mask");
    expect_write(partition_address(3, 8'h93), 32'hFFFF_FF80, "THRESH");
    expect_read(partition_address(3, 8'h93), 32'h80, "THRESH");
    expect_read(A_BROADCAST + 16'(4 * 8'h93), 32'h7F, "broadcast read of partition 0");

    // list access with the converter held in reset
    assert_resets(ADC);
    list_entry_roundtrip(partition_address(0, 0), 63, 32'hA5A5_0001, 32'h8000_0001, "list in converter reset");
    expect_write(partition_address(0, 63), 32'd0, "disable");
    release_with_access(ADC, RESET_MIN_NS, 1'b0);

    // list access while samples stream and the lanes sweep
    stream_left = 2000;
    wait_core(400);
    list_entry_roundtrip(partition_address(1, 0), 17, 32'h0BAD_CAFE, 32'hFFFF_0000, "list while streaming");
    expect_write(partition_address(1, 17), 32'd0, "disable");
    read_value(A_STATUS, value, "STATUS");
    if (!value[2])
      fail("STATUS.STREAM_BREAK not set after the first samples");
    expect_write(A_STATUS, 32'h4, "STATUS");
    read_value(A_STATUS, value, "STATUS");
    if (value[2])
      fail("STATUS.STREAM_BREAK not cleared by a write of 1");
    wait (stream_left == 0);

    // timestamp counter and its latch
    edge_before = core_edge;
    read_value(A_TIME_LO, first, "TIME_LO");
    read_value(A_TIME_HI, high, "TIME_HI");
    read_value(A_TIME_LO, second, "TIME_LO");
    if (high != 0)
      fail($sformatf("TIME_HI reads %08h", high));
    if (second <= first || longint'(second - first) > core_edge - edge_before)
      fail($sformatf("TIME_LO went from %0d to %0d in %0d core cycles", first, second, core_edge - edge_before));

    // core domain in reset: its state answers ERROR
    assert_resets(CORE);
    #(4.0 * AHB_PERIOD_NS);
    ahb_own(A_BIN_BASE, 1'b0, 32'd0, 3'd2, 2'b10, 1'b0, result);
    if (!result.error)
      fail("read of BIN_BASE during core reset ended OKAY");
    ahb_own(partition_address(1, 8'h80), 1'b1, 32'h55, 3'd2, 2'b10, 1'b0, result);
    if (!result.error)
      fail("write of a partition register during core reset ended OKAY");
    ahb_own(16'h0408, 1'b1, 32'h55, 3'd2, 2'b10, 1'b0, result);
    if (!result.error)
      fail("write of a coefficient during core reset ended OKAY");
    ahb_own(A_ID, 1'b0, 32'd0, 3'd2, 2'b10, 1'b0, result);
    if (!result.error)
      fail("read of ID during core reset ended OKAY");
    ahb_own(A_UNMAPPED, 1'b0, 32'd0, 3'd2, 2'b10, 1'b0, result);
    if (!result.error)
      fail("read of an unmapped address during core reset ended OKAY");
    release_with_access(CORE, RESET_MIN_NS, 1'b0);
    expect_read(partition_address(1, 8'h80), 32'd0, "LIST_STAGE after core reset");
    expect_read(A_CONTROL, 32'd0, "CONTROL after core reset");
  endtask

  // watchdog
  initial begin
    real limit_us;
    limit_us = 3000.0;
    void'($value$plusargs("watchdog_us=%f", limit_us));
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: run not finished after %0.0f us", limit_us));
    finish_run();
  end

  // tests
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("max_errors=%d", max_errors));
    void'($value$plusargs("case_root=%s", case_root));
    for (int p = 0; p < 4; p++)
      number_offset[p] = 8'd0;
    $display("test %s, core_clk period %0.4f ns", test_name, core_period_ns);

    case (test_name)
      "workload": begin
        time_polling = 1'b1;
        power_up("workload");
        finish_case();
        measure_rate();
      end
      "cases": begin
        power_up("stall");
        finish_case();
        run_case("gap");
        run_case("ahb_idle");
        run_case("noise");
      end
      "overflow": begin
        power_up("adc_overflow");
        finish_case();
        run_case("report_overflow");
      end
      "lanes": begin
        ready_bursts = 1'b1;
        power_up("lanes");
        finish_case();
        run_case("full_scale");
      end
      "ring": begin
        power_up("ring");
        finish_case();
      end
      "replay_off": begin
        power_up("replay_off");
        finish_case();
      end
      "reset_core": test_reset_core("stall", "gap");
      "reset_adc": test_reset_adc("workload", "gap", 0.73);
      "reset_ahb": test_reset_ahb("gap", 0.3, 3);
      "ahb": test_ahb();
      "cross_ahb": test_cross_ahb();
      "cross_adc": test_cross_adc();
      default: begin
        fail($sformatf("unknown test '%s'", test_name));
      end
    endcase

    finish_run();
  end

endmodule
