`timescale 1ns/1ps

module group_memory_tb;

  localparam real PERIOD = 7.2727;
  localparam int  CHANNELS = 10;
  localparam int  OFFER_CYCLES = 10;
  localparam int  RESET_CYCLES = 34;
  localparam int  SYMBOLS = 40;

  // run settings
  int    seed = 1;
  string test = "mixed";
  int    cycles = 60000;
  int    report_percent = 30;
  int    config_percent = 20;
  int    ready_mode = 0;
  int    reset_every = 0;
  int    errors = 0;

  logic clk = 1'b0;
  always #(PERIOD / 2.0) clk = ~clk;

  // inputs
  logic        core_rst_n = 1'b0;
  logic        sample_valid = 1'b0;
  logic        sample_first = 1'b0;
  logic        demod_valid = 1'b0;
  logic [3:0]  demod_channel = 4'd0;
  logic [7:0]  demod_frequency = 8'd0;
  logic [9:0]  lane_report = 10'd0;
  logic [59:0] lane_report_entry = 60'd0;
  logic [79:0] lane_report_score = 80'd0;
  logic [9:0]  lane_dropped = 10'd0;
  logic        config_valid = 1'b0;
  logic        config_write = 1'b0;
  logic [7:0]  config_addr = 8'd0;
  logic [31:0] config_wdata = 32'd0;
  logic        replay_ready = 1'b0;

  // memory side of the partition, wired as in acq_group
  wire         rst_n;
  wire         config_ready;
  wire  [31:0] config_rdata;
  wire         list_request;
  wire         list_request_write;
  wire  [5:0]  list_request_entry;
  wire  [31:0] list_request_mask;
  wire  [31:0] list_stage;
  wire         list_done;
  wire  [63:0] list_read_word;
  wire  [63:0] list_valid;
  wire         list_sram_enable;
  wire         list_sram_write;
  wire  [5:0]  list_sram_address;
  wire  [63:0] list_sram_write_data;
  wire  [63:0] list_sram_read_data;
  wire         list_word_valid;
  wire  [5:0]  list_entry;
  wire  [31:0] list_address;
  wire  [31:0] list_mask;
  wire         list_entry_valid;
  wire  [79:0] threshold;
  wire         report_valid;
  wire  [31:0] report_data;
  wire         replay_request;
  wire  [3:0]  replay_request_channel;
  wire  [7:0]  replay_request_number;
  wire         report_skipped;
  wire  [9:0]  replay_busy;
  wire  [9:0]  replay_protect;
  wire         read_request;
  wire  [7:0]  read_address;
  wire         read_high;
  wire  [7:0]  history_pointer;
  wire         history_write_next;
  wire  [9:0]  history_lost;
  wire  [3:0]  lost_count;
  wire         history_low_enable;
  wire         history_high_enable;
  wire         history_write;
  wire  [7:0]  history_address;
  wire  [63:0] history_low_write_data;
  wire  [15:0] history_high_write_data;
  wire  [63:0] history_low_write_mask;
  wire  [15:0] history_high_write_mask;
  wire  [63:0] history_low_read_data;
  wire  [15:0] history_high_read_data;
  wire         replay_valid;
  wire         replay_first;
  wire         replay_last;
  wire  [3:0]  replay_channel;
  wire  [7:0]  replay_number;
  wire         replay_lost;
  wire  [7:0]  replay_data;
  wire         replay_done;

  reset_sync u_rst (
    .clk       (clk),
    .rst_n_in  (core_rst_n),
    .test_mode (1'b0),
    .rst_n_out (rst_n)
  );

  group_list u_list_ctrl (
    .clk                (clk),
    .rst_n              (rst_n),
    .reset_held         (!rst_n),
    .scan_en            (1'b0),
    .list_request       (list_request),
    .list_request_write (list_request_write),
    .list_request_entry (list_request_entry),
    .list_request_mask  (list_request_mask),
    .list_stage         (list_stage),
    .list_done          (list_done),
    .list_read_word     (list_read_word),
    .list_valid         (list_valid),
    .sram_enable        (list_sram_enable),
    .sram_write         (list_sram_write),
    .sram_address       (list_sram_address),
    .sram_write_data    (list_sram_write_data),
    .sram_read_data     (list_sram_read_data),
    .list_word_valid    (list_word_valid),
    .list_entry         (list_entry),
    .list_address       (list_address),
    .list_mask          (list_mask),
    .list_entry_valid   (list_entry_valid)
  );

  sram_64x64 u_list (
    .clk        (clk),
    .enable     (list_sram_enable),
    .write      (list_sram_write),
    .addr       (list_sram_address),
    .write_data (list_sram_write_data),
    .write_mask ({64{1'b1}}),
    .read_data  (list_sram_read_data)
  );

  group_config #(.CORR_SYMBOLS(SYMBOLS)) u_config (
    .clk                (clk),
    .rst_n              (rst_n),
    .reset_held         (!rst_n),
    .scan_en            (1'b0),
    .config_valid       (config_valid),
    .config_write       (config_write),
    .config_addr        (config_addr),
    .config_wdata       (config_wdata),
    .config_ready       (config_ready),
    .config_rdata       (config_rdata),
    .list_request       (list_request),
    .list_request_write (list_request_write),
    .list_request_entry (list_request_entry),
    .list_request_mask  (list_request_mask),
    .list_stage         (list_stage),
    .list_done          (list_done),
    .list_read_word     (list_read_word),
    .list_valid         (list_valid),
    .threshold          (threshold),
    .report_event       (report_valid),
    .skip_event         (report_skipped),
    .lane_dropped       (lane_dropped),
    .lost_count         (lost_count),
    .replay_done        (replay_done)
  );

  group_report u_report (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .lane_report            (lane_report),
    .lane_report_entry      (lane_report_entry),
    .lane_report_score      (lane_report_score),
    .replay_busy            (replay_busy),
    .report_valid           (report_valid),
    .report_data            (report_data),
    .replay_request         (replay_request),
    .replay_request_channel (replay_request_channel),
    .replay_request_number  (replay_request_number),
    .report_skipped         (report_skipped)
  );

  group_history u_history (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .sample_valid       (sample_valid),
    .sample_first       (sample_first),
    .demod_valid        (demod_valid),
    .demod_channel      (demod_channel),
    .demod_frequency    (demod_frequency),
    .read_request       (read_request),
    .read_address       (read_address),
    .read_high          (read_high),
    .replay_protect     (replay_protect),
    .history_pointer    (history_pointer),
    .history_write_next (history_write_next),
    .history_lost       (history_lost),
    .lost_count         (lost_count),
    .low_enable         (history_low_enable),
    .high_enable        (history_high_enable),
    .sram_write         (history_write),
    .sram_address       (history_address),
    .low_write_data     (history_low_write_data),
    .high_write_data    (history_high_write_data),
    .low_write_mask     (history_low_write_mask),
    .high_write_mask    (history_high_write_mask)
  );

  sram_256x64 u_hist_lo (
    .clk        (clk),
    .enable     (history_low_enable),
    .write      (history_write),
    .addr       (history_address),
    .write_data (history_low_write_data),
    .write_mask (history_low_write_mask),
    .read_data  (history_low_read_data)
  );

  sram_256x16 u_hist_hi (
    .clk        (clk),
    .enable     (history_high_enable),
    .write      (history_write),
    .addr       (history_address),
    .write_data (history_high_write_data),
    .write_mask (history_high_write_mask),
    .read_data  (history_high_read_data)
  );

  group_replay u_replay (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .reset_held             (!rst_n),
    .scan_en                (1'b0),
    .replay_request         (replay_request),
    .replay_request_channel (replay_request_channel),
    .replay_request_number  (replay_request_number),
    .history_pointer        (history_pointer),
    .history_lost           (history_lost),
    .history_write_next     (history_write_next),
    .replay_busy            (replay_busy),
    .replay_protect         (replay_protect),
    .read_request           (read_request),
    .read_address           (read_address),
    .read_high              (read_high),
    .low_read_data          (history_low_read_data),
    .high_read_data         (history_high_read_data),
    .replay_valid           (replay_valid),
    .replay_ready           (replay_ready),
    .replay_first           (replay_first),
    .replay_last            (replay_last),
    .replay_channel         (replay_channel),
    .replay_number          (replay_number),
    .replay_lost            (replay_lost),
    .replay_data            (replay_data),
    .replay_done            (replay_done)
  );

  // reset model: the port is synchronized by two stages before the logic leaves reset
  longint cycle = 0;
  bit     port_low_first_half = 1'b1;
  bit     sync_stage1 = 1'b0;
  bit     sync_stage2 = 1'b0;
  bit     active = 1'b0;
  longint active_since = 0;

  bit     active_flag_last = 1'b0;

  // error report
  task automatic fail(input string message);
    errors = errors + 1;
    if (errors <= 20)
      $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // stimulus schedule
  longint next_frame = 20;
  longint last_frame_start = -1000;
  byte    frame_sample [CHANNELS];
  typedef struct {
    int   channel;
    logic [5:0] entry;
    logic [7:0] score;
  } lane_event_t;
  lane_event_t report_plan [longint];

  // history model
  byte    ring [256][CHANNELS];
  bit     ring_known [256][CHANNELS];
  int     write_pointer = 0;
  longint writes_total = 0;
  longint last_masked [CHANNELS];
  longint write_due = -1;
  byte    word_model [CHANNELS];

  // replay model
  typedef struct {
    int channel;
    int number;
    int start;
    bit lost;
  } replay_t;
  replay_t replay_queue [$];
  bit      replay_running = 1'b0;
  replay_t replay_head;
  longint  head_cycle = 0;
  int      bytes_taken = 0;

  // report model
  int report_number = 0;

  // counters, with the values of the last cycles kept for reads
  int reports_count = 0;
  int skipped_count = 0;
  int dropped_count = 0;
  int lost_samples_count = 0;
  int replays_count = 0;
  int counts_before [4][5];

  // configuration model
  logic [31:0] stage_model = 32'd0;
  logic [7:0]  threshold_model [CHANNELS];
  logic [31:0] entry_address [64];
  logic [31:0] entry_mask [64];
  bit          entry_valid [64];
  bit          entry_known [64];
  bit          request_open = 1'b0;
  longint      request_first = 0;
  longint      request_accept = -1;
  longint      request_due = -1;
  logic [31:0] request_expect = 32'd0;
  bit          request_check_data = 1'b0;
  int          list_requests = 0;
  int          register_requests = 0;
  int          longest_list_request = 0;

  // coverage counts
  int replays_seen = 0;
  int replays_lost_seen = 0;
  int reports_seen = 0;
  int skips_seen = 0;
  int masked_seen = 0;
  int resets_seen = 0;
  int max_queue = 0;
  int words_seen = 0;

  function automatic bit is_list_request(input logic write, input logic [7:0] address);
    return !address[7] && (!address[6] || !write);
  endfunction

  function automatic int slot_after(input longint accept);
    // the first slot access after the acceptance, slots every 65 cycles from the first active cycle
    longint slot;
    slot = active_since + 65;
    while (slot < accept + 1)
      slot = slot + 65;
    return int'(slot - accept);
  endfunction

  function automatic logic [31:0] register_read(input logic [7:0] address);
    logic [31:0] value;
    value = 32'd0;
    case (address)
      8'h80: value = stage_model;
      8'h88: value = SYMBOLS;
      8'hA0: value = counts_before[0][0];
      8'hA1: value = counts_before[1][1];
      8'hA2: value = counts_before[0][2];
      8'hA3: value = counts_before[1][3];
      8'hA4: value = counts_before[1][4];
      default: value = 32'd0;
    endcase
    if (address == 8'h81 || address == 8'h82) begin
      for (int e = 0; e < 32; e++)
        value[e] = entry_valid[e + (address == 8'h82 ? 32 : 0)];
    end
    if (address[7:4] == 4'h9 && address[3:0] < CHANNELS)
      value = {24'd0, threshold_model[address[3:0]]};
    return value;
  endfunction

  function automatic bit channel_busy(input int channel);
    if (replay_running && replay_head.channel == channel)
      return 1'b1;
    foreach (replay_queue[i])
      if (replay_queue[i].channel == channel)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic reset_model();
    replay_queue.delete();
    replay_running = 1'b0;
    bytes_taken = 0;
    report_number = 0;
    write_pointer = 0;
    write_due = -1;
    for (int c = 0; c < CHANNELS; c++) begin
      last_masked[c] = -1000000;
      threshold_model[c] = 8'h7F;
    end
    stage_model = 32'd0;
    for (int e = 0; e < 64; e++)
      entry_valid[e] = 1'b0;
    reports_count = 0;
    skipped_count = 0;
    dropped_count = 0;
    lost_samples_count = 0;
    replays_count = 0;
    for (int k = 0; k < 4; k++)
      for (int j = 0; j < 5; j++)
        counts_before[k][j] = 0;
    request_accept = -1;
    request_due = -1;
  endtask

  // model step for the cycle that ends at this edge
  task automatic check_cycle();
    bit taken;
    bit expect_valid;
    int index;
    int address;

    // the frame word register has no reset
    if (demod_valid && demod_channel < CHANNELS)
      word_model[demod_channel] = demod_frequency;

    // logic inside reset, judged once the reset has reached every register
    if (!active) begin
      if (cycle < 2) begin
        reset_model();
        return;
      end
      if (config_ready !== 1'b0)
        fail("config_ready while in reset");
      if (report_valid !== 1'b0)
        fail("report_valid while in reset");
      if (replay_valid !== 1'b0)
        fail("replay_valid while in reset");
      if (list_word_valid !== 1'b0)
        fail("list_word_valid while in reset");
      reset_model();
      return;
    end

    // counter values before this cycle's events
    for (int k = 3; k > 0; k--)
      for (int j = 0; j < 5; j++)
        counts_before[k][j] = counts_before[k - 1][j];
    counts_before[0][0] = reports_count & 16'hFFFF;
    counts_before[0][1] = dropped_count & 16'hFFFF;
    counts_before[0][2] = skipped_count & 16'hFFFF;
    counts_before[0][3] = lost_samples_count & 16'hFFFF;
    counts_before[0][4] = replays_count & 16'hFFFF;

    // next replay from the queue in the cycle after the last byte was taken
    if (!replay_running && replay_queue.size() > 0) begin
      replay_head = replay_queue.pop_front();
      replay_running = 1'b1;
      head_cycle = cycle;
      bytes_taken = 0;
    end

    // replay port
    expect_valid = replay_running && cycle >= head_cycle + OFFER_CYCLES;
    if (replay_valid !== expect_valid) begin
      fail($sformatf("replay_valid %0d, expected %0d (head at %0d, %0d bytes taken)",
                     replay_valid, expect_valid, head_cycle, bytes_taken));
    end else if (expect_valid) begin
      address = (replay_head.start + bytes_taken) % 256;
      if (replay_channel !== replay_head.channel[3:0] || replay_number !== replay_head.number[7:0] ||
          replay_lost !== replay_head.lost)
        fail($sformatf("replay fields channel %0d number %0d lost %0d, expected %0d %0d %0d",
                       replay_channel, replay_number, replay_lost,
                       replay_head.channel, replay_head.number, replay_head.lost));
      if (replay_first !== (bytes_taken == 0) || replay_last !== (bytes_taken == 255))
        fail($sformatf("replay_first %0d replay_last %0d on byte %0d", replay_first, replay_last, bytes_taken));
      if (ring_known[address][replay_head.channel] && replay_data !== ring[address][replay_head.channel])
        fail($sformatf("replay byte %0d of channel %0d is %02h, expected %02h (word %0d)", bytes_taken,
                       replay_head.channel, replay_data, ring[address][replay_head.channel], address));
    end else if (replay_first !== 1'b0 || replay_last !== 1'b0) begin
      fail("replay_first or replay_last without replay_valid");
    end
    taken = expect_valid && replay_ready;

    // report port, the lane pulse was in the cycle before
    if (report_plan.exists(cycle - 1) && cycle - 1 >= active_since) begin
      lane_event_t plan;
      bit busy;
      replay_t request;
      logic [31:0] expected;
      plan = report_plan[cycle - 1];
      busy = channel_busy(plan.channel);
      expected = {5'd0, !busy, report_number[7:0], plan.score, plan.entry, plan.channel[3:0]};
      if (report_valid !== 1'b1 || report_data !== expected)
        fail($sformatf("report %0d %08h, expected %08h", report_valid, report_data, expected));
      reports_seen = reports_seen + 1;
      reports_count = reports_count + 1;
      if (busy) begin
        skipped_count = skipped_count + 1;
        skips_seen = skips_seen + 1;
      end else begin
        request.channel = plan.channel;
        request.number = report_number & 255;
        request.start = write_pointer;
        request.lost = last_masked[plan.channel] >= writes_total - 256;
        if (!replay_running && replay_queue.size() == 0) begin
          replay_head = request;
          replay_running = 1'b1;
          head_cycle = cycle;
          bytes_taken = 0;
        end else begin
          replay_queue.push_back(request);
          if (replay_queue.size() > max_queue)
            max_queue = replay_queue.size();
        end
      end
      report_number = (report_number + 1) % 256;
    end else if (report_valid !== 1'b0) begin
      fail($sformatf("report %08h, none expected", report_data));
    end

    // history write 40 cycles after sample_first
    if (write_due == cycle) begin
      for (int c = 0; c < CHANNELS; c++) begin
        bit protect;
        protect = 1'b0;
        foreach (replay_queue[i])
          if (replay_queue[i].channel == c)
            protect = 1'b1;
        if (replay_running && replay_head.channel == c) begin
          index = (write_pointer - replay_head.start + 256) % 256;
          if (index >= bytes_taken)
            protect = 1'b1;
        end
        if (protect) begin
          lost_samples_count = lost_samples_count + 1;
          last_masked[c] = writes_total;
          masked_seen = masked_seen + 1;
        end else begin
          ring[write_pointer][c] = word_model[c];
          ring_known[write_pointer][c] = 1'b1;
        end
      end
      write_pointer = (write_pointer + 1) % 256;
      writes_total = writes_total + 1;
      write_due = -1;
    end

    // replay byte taken
    if (taken) begin
      bytes_taken = bytes_taken + 1;
      if (bytes_taken == 256) begin
        replay_running = 1'b0;
        replays_count = replays_count + 1;
        replays_seen = replays_seen + 1;
        if (replay_head.lost)
          replays_lost_seen = replays_lost_seen + 1;
      end
    end

    // frame timing and samples, as the history sees them
    if (sample_valid && sample_first)
      write_due = cycle + 40;
    for (int c = 0; c < CHANNELS; c++)
      if (lane_dropped[c])
        dropped_count = dropped_count + 1;

    // thresholds to the lanes
    for (int c = 0; c < CHANNELS; c++)
      if (threshold[8 * c +: 8] !== threshold_model[c])
        fail($sformatf("threshold of channel %0d is %02h, expected %02h", c, threshold[8 * c +: 8], threshold_model[c]));

    // configuration port
    if (config_valid && request_open && request_accept < 0)
      request_accept = cycle;
    if (request_accept >= 0 && request_accept == cycle) begin
      if (is_list_request(config_write, config_addr)) begin
        request_due = cycle + slot_after(cycle) + 3;
        request_check_data = !config_write;
        list_requests = list_requests + 1;
      end else begin
        request_due = cycle + 1;
        request_check_data = !config_write;
        request_expect = register_read(config_addr);
        register_requests = register_requests + 1;
        if (config_write && config_addr == 8'h80)
          stage_model = config_wdata;
        if (config_write && config_addr[7:4] == 4'h9 && config_addr[3:0] < CHANNELS)
          threshold_model[config_addr[3:0]] = config_wdata[7:0];
      end
    end
    if (request_accept >= 0 && config_ready === 1'b1 && cycle != request_due)
      fail($sformatf("config_ready at %0d, expected at %0d (request %02h)", cycle, request_due, config_addr));
    if (request_due == cycle) begin
      if (config_ready !== 1'b1) begin
        fail($sformatf("no config_ready for request %02h", config_addr));
      end else begin
        if (is_list_request(config_write, config_addr)) begin
          int e;
          e = config_addr[5:0];
          if (cycle - request_accept > longest_list_request)
            longest_list_request = int'(cycle - request_accept);
          if (config_write) begin
            entry_address[e] = stage_model;
            entry_mask[e] = config_wdata;
            entry_valid[e] = config_wdata != 32'd0;
            entry_known[e] = 1'b1;
          end else if (entry_known[e]) begin
            request_expect = config_addr[6] ? entry_address[e] : entry_mask[e];
          end else begin
            request_check_data = 1'b0;
          end
        end
        if (request_check_data && config_rdata !== request_expect)
          fail($sformatf("read of %02h gave %08h, expected %08h", config_addr, config_rdata, request_expect));
      end
      request_open = 1'b0;
      request_accept = -1;
      request_due = -1;
    end else if (request_accept < 0 && config_ready !== 1'b0) begin
      fail("config_ready without a request");
    end

    // list broadcast, 64 entries then the slot, from the fourth active cycle
    begin
      longint access_index;
      bit expect_word;
      int expect_entry;
      access_index = cycle - 3 - active_since;
      expect_word = access_index >= 1 && (access_index % 65) != 0;
      expect_entry = int'((access_index % 65) - 1);
      if (list_word_valid !== expect_word) begin
        fail($sformatf("list_word_valid %0d, expected %0d", list_word_valid, expect_word));
      end else if (expect_word) begin
        words_seen = words_seen + 1;
        if (list_entry !== expect_entry[5:0])
          fail($sformatf("list_entry %0d, expected %0d", list_entry, expect_entry));
        if (list_entry_valid !== entry_valid[expect_entry])
          fail($sformatf("list_entry_valid of entry %0d is %0d", expect_entry, list_entry_valid));
        if (entry_valid[expect_entry] && (list_address !== entry_address[expect_entry] || list_mask !== entry_mask[expect_entry]))
          fail($sformatf("entry %0d broadcast %08h %08h, expected %08h %08h", expect_entry, list_address, list_mask,
                         entry_address[expect_entry], entry_mask[expect_entry]));
      end else if (list_entry_valid !== 1'b0) begin
        fail("list_entry_valid outside a list word");
      end
    end
  endtask

  // stimulus for the cycle after this edge
  task automatic plan_frame(input longint start);
    int spacing;
    last_frame_start = start;
    for (int c = 0; c < CHANNELS; c++)
      frame_sample[c] = byte'($urandom);
    if ($urandom_range(99) < 5)
      spacing = $urandom_range(71, 300);
    else
      spacing = $urandom_range(66, 70);
    next_frame = start + spacing;
    if (spacing <= 70)
      for (int c = 0; c < CHANNELS; c++)
        if ($urandom_range(99) < report_percent) begin
          lane_event_t plan;
          plan.channel = c;
          plan.entry = 6'($urandom);
          plan.score = 8'($urandom);
          report_plan[start + 149 + c] = plan;
        end
  endtask

  task automatic drive_inputs();
    longint offset;

    // samples and demodulator
    sample_valid = 1'b0;
    sample_first = 1'b0;
    demod_valid = 1'b0;
    if (cycle == next_frame)
      plan_frame(cycle);
    offset = cycle - last_frame_start;
    if (offset < CHANNELS) begin
      sample_valid = 1'b1;
      sample_first = offset == 0;
    end
    if (offset >= 6 && offset < 6 + CHANNELS) begin
      demod_valid = 1'b1;
      demod_channel = 4'(offset - 6);
      demod_frequency = frame_sample[offset - 6];
    end

    // lanes
    lane_report = 10'd0;
    if (report_plan.exists(cycle)) begin
      lane_event_t plan;
      plan = report_plan[cycle];
      lane_report[plan.channel] = 1'b1;
      lane_report_entry = 60'($urandom) << 30 | 60'($urandom);
      lane_report_score = {$urandom, $urandom, $urandom};
      lane_report_entry[6 * plan.channel +: 6] = plan.entry;
      lane_report_score[8 * plan.channel +: 8] = plan.score;
    end
    lane_dropped = 10'd0;
    if ($urandom_range(999) < 8)
      lane_dropped = 10'($urandom);

    // replay port
    case (ready_mode)
      0: replay_ready = 1'b1;
      1: replay_ready = $urandom_range(99) < 60;
      2: replay_ready = ((cycle / 4000) % 3) == 2 ? 1'b1 : ($urandom_range(99) < 2);
      default: replay_ready = ((cycle / 20000) % 2) == 1 || $urandom_range(99) < 97;
    endcase

    // configuration requests, held until config_ready
    if (!request_open && $urandom_range(99) < config_percent) begin
      int kind;
      request_open = 1'b1;
      request_first = cycle;
      kind = $urandom_range(99);
      config_wdata = $urandom;
      config_write = 1'b0;
      if (kind < 20) begin
        config_write = 1'b1;
        config_addr = 8'($urandom_range(63));
        if ($urandom_range(9) == 0)
          config_wdata = 32'd0;
      end else if (kind < 35) begin
        config_addr = 8'($urandom_range(127));
      end else if (kind < 45) begin
        config_write = $urandom_range(1);
        config_addr = 8'h80;
      end else if (kind < 55) begin
        config_addr = 8'h81 + 8'($urandom_range(1));
      end else if (kind < 70) begin
        config_write = $urandom_range(1);
        config_addr = 8'h90 + 8'($urandom_range(15));
        config_wdata = $urandom;
      end else if (kind < 85) begin
        config_addr = 8'hA0 + 8'($urandom_range(4));
      end else begin
        config_write = $urandom_range(1);
        config_addr = 8'($urandom_range(255));
      end
    end
    config_valid = request_open;
  endtask

  // reset schedule
  longint reset_end = 0;

  task automatic drive_reset();
    if (cycle < 2) begin
      core_rst_n = 1'b0;
      return;
    end
    if (cycle == 2)
      reset_end = 2 + RESET_CYCLES;
    if (reset_every > 0 && cycle > reset_end + 100 && $urandom_range(reset_every - 1) == 0) begin
      reset_end = cycle + RESET_CYCLES + $urandom_range(20);
      resets_seen = resets_seen + 1;
    end
    core_rst_n = cycle >= reset_end;
  endtask

  // edges
  always @(posedge clk) begin
    bit port_at_edge;
    port_at_edge = core_rst_n;

    // the logic was out of reset for the whole cycle
    active = sync_stage2 && port_at_edge && !port_low_first_half;
    if (active && cycle > 0 && !active_flag_last)
      active_since = cycle;
    check_cycle();
    active_flag_last = active;

    // synchronizer stages after this edge
    if (port_low_first_half || !port_at_edge) begin
      sync_stage1 = 1'b0;
      sync_stage2 = 1'b0;
    end
    if (port_at_edge) begin
      sync_stage2 = sync_stage1;
      sync_stage1 = 1'b1;
    end
    port_low_first_half = !port_at_edge;
    cycle = cycle + 1;
  end

  always @(negedge clk) begin
    drive_reset();
    drive_inputs();
  end

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("cycles=%d", cycles));
    void'($urandom(seed));
    case (test)
      "sparse": begin
        config_percent = 10;
        report_percent = 2;
        ready_mode = 0;
      end
      "list": begin
        config_percent = 60;
        report_percent = 5;
        ready_mode = 0;
      end
      "replay": begin
        config_percent = 5;
        report_percent = 40;
        ready_mode = 1;
      end
      "stall": begin
        config_percent = 5;
        report_percent = 30;
        ready_mode = 2;
        cycles = 80000;
      end
      "reset": begin
        config_percent = 40;
        report_percent = 30;
        ready_mode = 3;
        reset_every = 3000;
      end
      default: begin
        ready_mode = 3;
      end
    endcase
    for (int a = 0; a < 256; a++)
      for (int c = 0; c < CHANNELS; c++)
        ring_known[a][c] = 1'b0;
    for (int e = 0; e < 64; e++)
      entry_known[e] = 1'b0;
    reset_model();
    writes_total = 0;
    repeat (cycles) @(posedge clk);
    #1;
    $display("test %s seed %0d: %0d cycles, %0d reports (%0d skipped), %0d replays (%0d lost), %0d masked bytes",
             test, seed, cycle, reports_seen, skips_seen, replays_seen, replays_lost_seen, masked_seen);
    $display("  %0d list requests (longest %0d cycles), %0d register requests, %0d list words, queue up to %0d, %0d resets",
             list_requests, longest_list_request, register_requests, words_seen, max_queue, resets_seen);
    if (errors == 0)
      $display("UNIT PASS");
    else
      $display("UNIT FAIL: %0d errors", errors);
    $finish;
  end

endmodule
