`timescale 1ns/1ps

module acq_group_tb;

  localparam int MAX_FRAMES = 4096;
  localparam int MAX_SAMPLES = 10 * MAX_FRAMES;
  localparam int MAX_CONFIG = 4096;
  localparam int MAX_WINDOWS = 1024;
  localparam int MAX_REPORTS = 1024;
  localparam int MAX_BYTES = 65536;
  localparam int SETTLE = 64;
  localparam int TAIL = 300;
  localparam int LIST_LIMIT = 68;
  localparam int REQUEST_TIMEOUT = 200;
  localparam int FIRST_ACCESS_LIMIT = 8;
  localparam real RESET_MIN_NS = 250.0;
  localparam longint FULL = -1;
  localparam longint MIDDLE = -2;
  localparam longint CANDIDATE = -3;

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        sample_valid = 1'b0;
  logic        sample_first = 1'b0;
  logic        sample_restart = 1'b0;
  logic [11:0] sample_i = '0;
  logic [11:0] sample_q = '0;
  logic        config_valid = 1'b0;
  logic        config_write = 1'b0;
  logic [7:0]  config_addr = '0;
  logic [31:0] config_wdata = '0;
  wire         config_ready;
  wire  [31:0] config_rdata;
  wire         report_valid;
  wire  [31:0] report_data;
  wire         replay_valid;
  logic        replay_ready = 1'b1;
  wire         replay_first;
  wire         replay_last;
  wire  [3:0]  replay_channel;
  wire  [7:0]  replay_number;
  wire         replay_lost;
  wire  [7:0]  replay_data;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;

  acq_group dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .sample_valid   (sample_valid),
    .sample_first   (sample_first),
    .sample_restart (sample_restart),
    .sample_i       (sample_i),
    .sample_q       (sample_q),
    .config_valid   (config_valid),
    .config_write   (config_write),
    .config_addr    (config_addr),
    .config_wdata   (config_wdata),
    .config_ready   (config_ready),
    .config_rdata   (config_rdata),
    .report_valid   (report_valid),
    .report_data    (report_data),
    .replay_valid   (replay_valid),
    .replay_ready   (replay_ready),
    .replay_first   (replay_first),
    .replay_last    (replay_last),
    .replay_channel (replay_channel),
    .replay_number  (replay_number),
    .replay_lost    (replay_lost),
    .replay_data    (replay_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // replay header and spacing
  int checked_replays;
  int shortest_distance;
  int rule_violations;

  replay_rules u_replay_rules (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .replay_valid      (replay_valid),
    .replay_ready      (replay_ready),
    .replay_last       (replay_last),
    .replay_channel    (replay_channel),
    .replay_number     (replay_number),
    .replay_lost       (replay_lost),
    .replays           (checked_replays),
    .shortest_distance (shortest_distance),
    .violations        (rule_violations)
  );

  // run control
  string test_name = "";
  string case_root = "tests/cases";
  string case_name = "";
  int errors = 0;
  int max_errors = 5;
  real period_ns = 7.2727;

  bit finished = 1'b0;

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

  // clock
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  // case data
  logic [39:0] frames [MAX_FRAMES];
  logic [23:0] samples [MAX_SAMPLES];
  logic [79:0] requests [MAX_CONFIG];
  logic [63:0] windows [MAX_WINDOWS];
  logic [63:0] reports [MAX_REPORTS];
  logic [63:0] replays [MAX_BYTES];
  int frame_count = 0;
  int request_count = 0;
  int window_count = 0;
  int report_count = 0;
  int replay_count = 0;
  longint case_length = 0;

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic open_case_file(input string path, output bit found);
    found = file_exists(path);
    if (!found)
      fail($sformatf("case file %s is missing", path));
  endtask

  task automatic load_case(input string name);
    string folder;
    string path;
    bit found;
    int terminator;

    case_name = name;
    folder = {case_root, "/group/", name};

    // frames and samples
    for (int i = 0; i < MAX_FRAMES; i++)
      frames[i] = '0;
    path = {folder, "/frames.hex"};
    open_case_file(path, found);
    if (found)
      $readmemh(path, frames);
    frame_count = -1;
    for (int i = 0; i < MAX_FRAMES; i++)
      if (frames[i] == '1) begin
        frame_count = i;
        break;
      end
    if (frame_count < 0)
      fail({path, " has no terminator"});

    for (int i = 0; i < MAX_SAMPLES; i++)
      samples[i] = '0;
    path = {folder, "/samples.hex"};
    open_case_file(path, found);
    if (found)
      $readmemh(path, samples);
    terminator = -1;
    for (int i = 0; i < MAX_SAMPLES; i++)
      if (samples[i] == '1) begin
        terminator = i;
        break;
      end
    if (terminator != 10 * frame_count)
      fail($sformatf("%s holds %0d samples for %0d frames", path, terminator, frame_count));

    // configuration requests
    for (int i = 0; i < MAX_CONFIG; i++)
      requests[i] = '0;
    path = {folder, "/config.hex"};
    open_case_file(path, found);
    if (found)
      $readmemh(path, requests);
    request_count = -1;
    for (int i = 0; i < MAX_CONFIG; i++)
      if (requests[i] == '1) begin
        request_count = i;
        break;
      end
    if (request_count < 0)
      fail({path, " has no terminator"});

    // replay_ready pattern
    for (int i = 0; i < MAX_WINDOWS; i++)
      windows[i] = '0;
    path = {folder, "/ready.hex"};
    open_case_file(path, found);
    if (found)
      $readmemh(path, windows);
    window_count = -1;
    for (int i = 0; i < MAX_WINDOWS; i++)
      if (windows[i] == '1) begin
        window_count = i;
        break;
      end
    if (window_count < 0)
      fail({path, " has no terminator"});

    // expected reports and replay bytes
    for (int i = 0; i < MAX_REPORTS; i++)
      reports[i] = '0;
    path = {folder, "/reports.hex"};
    open_case_file(path, found);
    if (found)
      $readmemh(path, reports);
    report_count = -1;
    for (int i = 0; i < MAX_REPORTS; i++)
      if (reports[i] == '1) begin
        report_count = i;
        break;
      end
    if (report_count < 0)
      fail({path, " has no terminator"});

    for (int i = 0; i < MAX_BYTES; i++)
      replays[i] = '0;
    path = {folder, "/replays.hex"};
    open_case_file(path, found);
    if (found)
      $readmemh(path, replays);
    replay_count = -1;
    for (int i = 0; i < MAX_BYTES; i++)
      if (replays[i] == '1) begin
        replay_count = i;
        break;
      end
    if (replay_count < 0)
      fail({path, " has no terminator"});

    if (frame_count < 0 || request_count < 0 || window_count < 0 || report_count < 0 || replay_count < 0)
      finish_run();

    // frames may not overlap, or the driver would lose samples
    for (int i = 1; i < frame_count; i++)
      if (frames[i][31:0] < frames[i - 1][31:0] + 10)
        fail($sformatf("frame %0d at cycle %0d overlaps the previous frame", i, frames[i][31:0]));

    // the case ends a little after its last event
    case_length = 0;
    if (frame_count > 0)
      case_length = frames[frame_count - 1][31:0] + 10;
    if (report_count > 0 && reports[report_count - 1][63:32] > case_length)
      case_length = reports[report_count - 1][63:32];
    if (replay_count > 0 && replays[replay_count - 1][63:32] > case_length)
      case_length = replays[replay_count - 1][63:32];
    if (window_count > 0 && windows[window_count - 1][63:32] + windows[window_count - 1][31:0] > case_length)
      case_length = windows[window_count - 1][63:32] + windows[window_count - 1][31:0];
    if (request_count > 0 && requests[request_count - 1][79:48] > case_length)
      case_length = requests[request_count - 1][79:48];
    case_length = case_length + TAIL;

    $display("case %s: %0d frames, %0d requests, %0d reports, %0d replay bytes, %0d cycles",
             name, frame_count, request_count, report_count, replay_count, case_length);
  endtask

  // engine state
  longint edge_number = 0;
  longint release_edge = 0;
  longint case_origin = 0;
  bit was_in_reset = 1'b1;
  bit case_pending = 1'b0;
  bit case_active = 1'b0;
  bit case_done = 1'b0;
  bit random_inputs = 1'b0;
  real release_at = -1.0;
  int frame_index = 0;
  int window_index = 0;
  int request_index = 0;
  int report_index = 0;
  int replay_index = 0;
  longint random_frame_start = 0;
  int reset_count = 0;

  // configuration request in progress
  bit request_busy = 1'b0;
  bit request_own = 1'b0;
  logic [79:0] request_entry = '0;
  longint request_start = 0;
  logic [79:0] own_queue [$];

  // replay port tracking
  bit replay_held = 1'b0;
  logic [23:0] replay_fields_held = '0;
  int replay_position = 0;
  logic [12:0] replay_header = '0;

  // first and last sample of the workload's stream, which bound the power window
  bit mark_stream = 1'b0;
  int stream_edge = 0;
  real stream_start_ns = -1.0;
  real stream_end_ns = -1.0;
  real last_output_ns = -1.0;

  // latency
  int latency_seen = -1;
  int latency_max = -1;
  int reports_seen = 0;

  function automatic logic [23:0] replay_fields();
    return {replay_channel, replay_number, replay_lost, replay_first, replay_last, 1'b0, replay_data};
  endfunction

  function automatic logic [23:0] expected_fields(input logic [63:0] entry);
    return {entry[27:24], entry[23:16], entry[15], entry[14], entry[13], 1'b0, entry[7:0]};
  endfunction

  // bytes from history words never written since reset carry unknown data
  function automatic logic [23:0] data_mask(input logic [63:0] entry);
    return entry[12] ? 24'hFFFF00 : 24'hFFFFFF;
  endfunction

  function automatic string describe_byte(input logic [23:0] fields);
    return $sformatf("channel %0d number %0d lost %0d first %0d last %0d data %02h",
                     fields[23:20], fields[19:12], fields[11], fields[10], fields[9], fields[7:0]);
  endfunction

  function automatic bit is_list_address(input logic [7:0] address);
    return address < 8'h80;
  endfunction

  // latency from the sample port, taking the latest frame far enough back to be the reported one
  task automatic measure_latency(input longint cycle, input logic [3:0] channel);
    int latency;
    longint distance;
    latency = -1;
    for (int f = frame_count - 1; f >= 0; f--) begin
      distance = cycle - longint'(frames[f][31:0]) - longint'(channel);
      if (!frames[f][32] && distance >= 120) begin
        latency = int'(distance);
        break;
      end
    end
    reports_seen = reports_seen + 1;
    if (latency < 0) begin
      fail($sformatf("report of channel %0d at cycle %0d follows no frame", channel, cycle));
      return;
    end
    if (latency > latency_max)
      latency_max = latency;
    if (latency_seen < 0)
      latency_seen = latency;
    else if (latency != latency_seen)
      fail($sformatf("report latency %0d at cycle %0d differs from %0d", latency, cycle, latency_seen));
  endtask

  task automatic complete_request(input longint cycle);
    longint latency;
    logic [79:0] entry;
    entry = request_entry;
    latency = edge_number - request_start;

    // completion time
    if (request_start - release_edge < 4 && !test_mode) begin
      if (latency > FIRST_ACCESS_LIMIT + (is_list_address(entry[47:40]) ? LIST_LIMIT : 0))
        fail($sformatf("request to %02h after reset took %0d cycles", entry[47:40], latency));
    end else if (is_list_address(entry[47:40])) begin
      if (latency > LIST_LIMIT)
        fail($sformatf("list request to %02h took %0d cycles", entry[47:40], latency));
    end else if (latency != 1) begin
      fail($sformatf("register request to %02h took %0d cycles", entry[47:40], latency));
    end

    // read data
    if (!entry[32] && entry[33] && !entry[34] && config_rdata !== entry[31:0])
      fail($sformatf("read of %02h at cycle %0d gave %08h, expected %08h",
                     entry[47:40], cycle, config_rdata, entry[31:0]));

    request_busy = 1'b0;
    if (!request_own)
      request_index = request_index + 1;
  endtask

  task automatic check_request(input longint cycle);
    if (!request_busy)
      return;
    if (config_ready) begin
      complete_request(cycle);
      return;
    end
    if (edge_number - request_start > REQUEST_TIMEOUT) begin
      fail($sformatf("request to %02h got no config_ready in %0d cycles", request_entry[47:40], REQUEST_TIMEOUT));
      request_busy = 1'b0;
      if (!request_own)
        request_index = request_index + 1;
    end
  endtask

  task automatic check_replay_port();
    logic [23:0] fields;
    fields = replay_fields();

    // a waiting byte stays unchanged
    if (replay_held) begin
      if (!replay_valid)
        fail("replay_valid fell before its byte was taken");
      else if (fields !== replay_fields_held)
        fail($sformatf("waiting replay byte changed from %s to %s",
                       describe_byte(replay_fields_held), describe_byte(fields)));
    end
    replay_held = replay_valid && !replay_ready;
    replay_fields_held = fields;

    // framing of 256 bytes
    if (replay_valid && replay_ready) begin
      if (replay_first) begin
        if (replay_position != 0)
          fail($sformatf("replay restarted after %0d bytes", replay_position));
        replay_position = 0;
        replay_header = {replay_channel, replay_number, replay_lost};
      end else if (replay_position == 0) begin
        fail("replay byte without replay_first");
      end else if ({replay_channel, replay_number, replay_lost} !== replay_header) begin
        fail("replay_channel, replay_number or replay_lost changed within a replay");
      end
      replay_position = replay_position + 1;
      if (replay_last != (replay_position == 256))
        fail($sformatf("replay_last is %0d on byte %0d", replay_last, replay_position));
      if (replay_last)
        replay_position = 0;
    end
  endtask

  task automatic check_reports(input longint cycle);
    logic [63:0] entry;
    if (report_index < report_count && longint'(reports[report_index][63:32]) == cycle) begin
      entry = reports[report_index];
      if (!report_valid)
        fail($sformatf("no report at cycle %0d, expected %08h", cycle, entry[31:0]));
      else if (report_data !== entry[31:0])
        fail($sformatf("report at cycle %0d is %08h, expected %08h", cycle, report_data, entry[31:0]));
      report_index = report_index + 1;
    end else if (report_valid) begin
      if (report_index < report_count)
        fail($sformatf("report %08h at cycle %0d, next expected %08h at cycle %0d",
                       report_data, cycle, reports[report_index][31:0], reports[report_index][63:32]));
      else
        fail($sformatf("report %08h at cycle %0d, none expected", report_data, cycle));
    end
    if (report_valid) begin
      measure_latency(cycle, report_data[3:0]);
      last_output_ns = $realtime;
    end
  endtask

  task automatic check_replays(input longint cycle);
    logic [63:0] entry;
    bit taken;
    taken = replay_valid && replay_ready;
    if (taken)
      last_output_ns = $realtime;
    if (replay_index < replay_count && longint'(replays[replay_index][63:32]) == cycle) begin
      entry = replays[replay_index];
      if (!taken)
        fail($sformatf("replay byte %0d (%s) not taken at cycle %0d, replay_valid %0d",
                       replay_index, describe_byte(expected_fields(entry)), cycle, replay_valid));
      else if ((replay_fields() & data_mask(entry)) !== (expected_fields(entry) & data_mask(entry)))
        fail($sformatf("replay byte %0d at cycle %0d is %s, expected %s", replay_index, cycle,
                       describe_byte(replay_fields()), describe_byte(expected_fields(entry))));
      replay_index = replay_index + 1;
    end else if (taken) begin
      if (replay_index < replay_count)
        fail($sformatf("replay byte %s taken at cycle %0d, next expected at cycle %0d",
                       describe_byte(replay_fields()), cycle, replays[replay_index][63:32]));
      else
        fail($sformatf("replay byte %s taken at cycle %0d, none expected", describe_byte(replay_fields()), cycle));
    end
  endtask

  task automatic finish_case();
    if (report_index != report_count)
      fail($sformatf("%0d of %0d reports seen", report_index, report_count));
    if (replay_index != replay_count)
      fail($sformatf("%0d of %0d replay bytes seen", replay_index, replay_count));
    $display("case %s ended at %0.1f ns: %0d reports, %0d replay bytes, %0d requests",
             case_name, $realtime, report_index, replay_index, request_index);
    case_active = 1'b0;
    case_done = 1'b1;
  endtask

  // inputs for the next edge
  task automatic drive_inputs(input longint next_cycle, input bit may_request);
    longint offset;
    logic [79:0] entry;
    bit low;

    // samples
    offset = -1;
    if (case_active && frame_index < frame_count)
      offset = next_cycle - longint'(frames[frame_index][31:0]);
    if (offset >= 0 && offset < 10) begin
      sample_valid <= 1'b1;
      sample_first <= (offset == 0);
      sample_restart <= (offset == 0) ? frames[frame_index][32] : 1'($urandom);
      sample_i <= samples[10 * frame_index + int'(offset)][23:12];
      sample_q <= samples[10 * frame_index + int'(offset)][11:0];
      if (mark_stream && frame_index == 0 && offset == 0)
        stream_edge = 1;
      if (mark_stream && frame_index == frame_count - 1 && offset == 9)
        stream_edge = 2;
      if (offset == 9)
        frame_index = frame_index + 1;
    end else if (random_inputs && edge_number + 1 >= random_frame_start && edge_number + 1 - random_frame_start < 10) begin
      sample_valid <= 1'b1;
      sample_first <= (edge_number + 1 == random_frame_start);
      sample_restart <= 1'($urandom);
      sample_i <= 12'($urandom);
      sample_q <= 12'($urandom);
      if (edge_number + 1 - random_frame_start == 9)
        random_frame_start = random_frame_start + 66 + $urandom_range(0, 4);
    end else begin
      sample_valid <= 1'b0;
      sample_first <= 1'b0;
      sample_restart <= 1'($urandom);
      sample_i <= 12'($urandom);
      sample_q <= 12'($urandom);
    end

    // replay_ready
    if (case_active) begin
      while (window_index < window_count &&
             next_cycle >= longint'(windows[window_index][63:32]) + longint'(windows[window_index][31:0]))
        window_index = window_index + 1;
      low = window_index < window_count && next_cycle >= longint'(windows[window_index][63:32]);
      replay_ready <= !low;
    end else if (random_inputs) begin
      replay_ready <= 1'($urandom);
    end else begin
      replay_ready <= 1'b1;
    end

    // configuration
    if (request_busy)
      return;
    entry = '0;
    if (may_request && own_queue.size() > 0) begin
      entry = own_queue.pop_front();
      request_own = 1'b1;
      request_busy = 1'b1;
    end else if (may_request && case_active && request_index < request_count &&
                 next_cycle >= longint'(requests[request_index][79:48])) begin
      entry = requests[request_index];
      request_own = 1'b0;
      request_busy = 1'b1;
    end
    if (request_busy) begin
      request_entry = entry;
      request_start = edge_number + 1;
      config_valid <= 1'b1;
      config_write <= entry[32];
      config_addr <= entry[47:40];
      config_wdata <= entry[32] ? entry[31:0] : 32'($urandom);
    end else if (random_inputs) begin
      config_valid <= 1'($urandom);
      config_write <= 1'($urandom);
      config_addr <= 8'($urandom);
      config_wdata <= $urandom;
    end else begin
      config_valid <= 1'b0;
      config_write <= 1'($urandom);
      config_addr <= 8'($urandom);
      config_wdata <= $urandom;
    end
  endtask

  always @(posedge core_clk) begin
    longint cycle;
    bit releasing;
    edge_number = edge_number + 1;

    // a sample driven at the last edge is taken at this one
    if (stream_edge == 1)
      stream_start_ns = $realtime;
    if (stream_edge == 2)
      stream_end_ns = $realtime;
    stream_edge = 0;

    // a reset held from time zero acts at the first edges, so those are not judged
    if (!core_rst_n) begin
      if (edge_number > 3 && config_ready)
        fail("config_ready is 1 during reset");
      if (edge_number > 3 && report_valid)
        fail("report_valid is 1 during reset");
      if (edge_number > 3 && replay_valid)
        fail("replay_valid is 1 during reset");
      request_busy = 1'b0;
      replay_held = 1'b0;
      replay_position = 0;
      was_in_reset = 1'b1;
    end else if (was_in_reset) begin
      was_in_reset = 1'b0;
      release_edge = edge_number;
      if (case_pending) begin
        case_pending = 1'b0;
        case_active = 1'b1;
        case_origin = edge_number + SETTLE;
        frame_index = 0;
        window_index = 0;
        request_index = 0;
        report_index = 0;
        replay_index = 0;
      end
    end

    cycle = edge_number - case_origin;
    if (core_rst_n) begin
      check_request(cycle);
      check_replay_port();
      if (case_active) begin
        check_reports(cycle);
        check_replays(cycle);
      end else begin
        if (report_valid)
          fail($sformatf("report %08h outside a case", report_data));
        if (replay_valid && replay_ready)
          fail("replay byte outside a case");
      end
      if (case_active && cycle >= case_length && request_index >= request_count && !request_busy)
        finish_case();
    end

    // a request may be set up in the last edge of a reset, so that it meets the first edge after release
    releasing = !core_rst_n && release_at > 0.0 && $realtime + period_ns > release_at;
    drive_inputs(cycle + 1, core_rst_n || releasing);
  end

  // reset sequencing
  task automatic assert_reset();
    if (case_active) begin
      $display("case %s cut by reset at cycle %0d: %0d of %0d reports, %0d of %0d replay bytes, %0d of %0d requests",
               case_name, edge_number - case_origin, report_index, report_count,
               replay_index, replay_count, request_index, request_count);
      case_active = 1'b0;
    end
    core_rst_n = 1'b0;
  endtask

  // requests in the layout of config.hex
  function automatic logic [79:0] read_request(input logic [7:0] address, input logic [31:0] expected);
    return {32'd0, address, 8'b0000_0010, expected};
  endfunction

  function automatic logic [79:0] write_request(input logic [7:0] address, input logic [31:0] data);
    return {32'd0, address, 8'b0000_0001, data};
  endfunction

  // the first request meets the first edge after release, then reset values are read back
  task automatic queue_first_access();
    logic [7:0] threshold;
    logic [31:0] pattern;
    threshold = 8'h90 + 8'(reset_count % 10);
    pattern = 32'h5A3C_0F96 ^ reset_count;
    if (reset_count % 2 == 0) begin
      own_queue.push_back(read_request(threshold, 32'h7F));
      own_queue.push_back(read_request(8'h80, 32'd0));
      own_queue.push_back(read_request(8'h81, 32'd0));
      own_queue.push_back(read_request(8'h82, 32'd0));
      own_queue.push_back(read_request(8'hA0, 32'd0));
    end else begin
      own_queue.push_back(write_request(8'h80, pattern));
      own_queue.push_back(read_request(8'h80, pattern));
      own_queue.push_back(write_request(8'h80, 32'd0));
      own_queue.push_back(read_request(8'h80, 32'd0));
      own_queue.push_back(read_request(threshold, 32'h7F));
    end
    reset_count = reset_count + 1;
  endtask

  // the reset must already be asserted; random activity stops a few cycles before release
  task automatic hold_and_release(input real length_ns, input bit random_before);
    release_at = $realtime + length_ns;
    random_frame_start = edge_number + 2;
    random_inputs = random_before;
    #(length_ns - 5.0 * period_ns);
    random_inputs = 1'b0;
    #(5.0 * period_ns);
    core_rst_n = 1'b1;
    release_at = -1.0;
  endtask

  // a cycle in the middle of traffic, in the middle of the first replay when there is one
  function automatic longint middle_cycle();
    if (replay_count > 128)
      return longint'(replays[128][63:32]);
    if (report_count > 0)
      return longint'(reports[0][63:32]) - 40;
    if (frame_count > 0)
      return longint'(frames[frame_count / 2][31:0]) + 5;
    return 100;
  endfunction

  // a cycle in which the candidate of the middle report is still waiting for its confirming sweep
  function automatic longint candidate_cycle();
    if (report_count > 0)
      return longint'(reports[report_count / 2][63:32]) - 40;
    return middle_cycle();
  endfunction

  // cut_cycle is FULL to run the case to its end, MIDDLE for middle_cycle, CANDIDATE for candidate_cycle,
  // else the case cycle of the reset
  task automatic run_case(input string name, input real reset_ns, input bit random_before, input longint cut_cycle,
                          input real cut_phase);
    load_case(name);
    if (cut_cycle == MIDDLE)
      cut_cycle = middle_cycle();
    else if (cut_cycle == CANDIDATE)
      cut_cycle = candidate_cycle();
    queue_first_access();
    case_done = 1'b0;
    case_pending = 1'b1;
    hold_and_release(reset_ns, random_before);
    if (cut_cycle == FULL) begin
      wait (case_done);
      #(0.37 * period_ns);
      assert_reset();
    end else begin
      wait (case_active && edge_number - case_origin >= cut_cycle);
      #(cut_phase * period_ns);
      assert_reset();
    end
  endtask

  // watchdog
  initial begin
    real limit_us;
    limit_us = 4000.0;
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
    $display("test %s, core_clk period %0.4f ns", test_name, period_ns);

    case (test_name)
      "workload": begin
        mark_stream = 1'b1;
        run_case("workload", RESET_MIN_NS, 1'b1, FULL, 0.0);
        if (stream_start_ns < 0.0 || stream_end_ns <= stream_start_ns)
          fail("the workload's stream was not seen whole");

        // every report and replay byte must fall inside the power window
        if (last_output_ns < 0.0)
          fail("the workload made no report");
        else if (last_output_ns > stream_end_ns)
          fail($sformatf("last report or replay byte at %0.3f ns, after the last sample at %0.3f ns",
                         last_output_ns, stream_end_ns));
        else
          $display("workload: last report or replay byte %0d cycles before the last sample",
                   longint'((stream_end_ns - last_output_ns) / period_ns + 0.5));
        $display("FIGURE stream_start_ns %0.3f", stream_start_ns);
        $display("FIGURE stream_end_ns %0.3f", stream_end_ns);
      end
      "reports": begin
        run_case("reports", RESET_MIN_NS, 1'b1, FULL, 0.0);
        run_case("mask_bit0", RESET_MIN_NS, 1'b0, FULL, 0.0);
      end
      "replay": begin
        run_case("stall", RESET_MIN_NS, 1'b1, FULL, 0.0);
        run_case("skip", RESET_MIN_NS, 1'b0, FULL, 0.0);
      end
      "restart": begin
        run_case("gap", RESET_MIN_NS, 1'b1, FULL, 0.0);
        run_case("late", RESET_MIN_NS, 1'b0, FULL, 0.0);
      end
      "list": begin
        run_case("disabled", RESET_MIN_NS, 1'b1, FULL, 0.0);
        run_case("live_list", RESET_MIN_NS, 1'b0, FULL, 0.0);
      end
      "lanes": begin
        run_case("refill", RESET_MIN_NS, 1'b1, FULL, 0.0);
        run_case("noise", RESET_MIN_NS, 1'b0, FULL, 0.0);
      end
      "reset": begin
        run_case("reports", RESET_MIN_NS, 1'b1, MIDDLE, 0.41);
        run_case("stall", RESET_MIN_NS, 1'b0, MIDDLE, 0.77);

        // candidates wait on several lanes at the cut, and the next case reads CAND_DROPPED
        run_case("noise", RESET_MIN_NS, 1'b0, CANDIDATE, 0.23);
        run_case("gap", 1000.0, 1'b0, FULL, 0.0);

        // with test_mode at 1 the reset bypasses the synchronizer, so even the first request ends in one cycle
        test_mode = 1'b1;
        run_case("late", RESET_MIN_NS, 1'b0, FULL, 0.0);
      end
      default: begin
        fail($sformatf("unknown test '%s'", test_name));
      end
    endcase

    if (reports_seen > 0)
      $display("FIGURE report_latency %0d", latency_max);
    $display("replay rules: %0d replays checked, shortest distance from a last byte to the next offer %0d cycles",
             checked_replays, shortest_distance);
    if (rule_violations > 0)
      fail($sformatf("%0d replay rule violations", rule_violations));
    finish_run();
  end

endmodule
