`timescale 1ns/1ps

module top_ahb_tb;

  localparam realtime AHB_HALF  = 5.0;
  localparam realtime CORE_HALF = 3.63635;

  localparam [1:0] IDLE   = 2'b00;
  localparam [1:0] BUSY   = 2'b01;
  localparam [1:0] NONSEQ = 2'b10;

  reg ahb_clk = 1'b0;
  reg core_clk = 1'b0;
  reg ahb_rst_port_n = 1'b1;
  reg core_rst_port_n = 1'b0;

  always #(AHB_HALF) ahb_clk = ~ahb_clk;
  always #(CORE_HALF) core_clk = ~core_clk;

  wire ahb_rst_n;
  wire core_rst_n;

  reset_sync u_rst_ahb (
    .clk       (ahb_clk),
    .rst_n_in  (ahb_rst_port_n),
    .test_mode (1'b0),
    .rst_n_out (ahb_rst_n)
  );

  reset_sync u_rst_core (
    .clk       (core_clk),
    .rst_n_in  (core_rst_port_n),
    .test_mode (1'b0),
    .rst_n_out (core_rst_n)
  );

  // bus
  reg         hsel = 1'b0;
  reg  [15:0] haddr = 16'd0;
  reg  [1:0]  htrans = IDLE;
  reg         hwrite = 1'b0;
  reg  [2:0]  hsize = 3'd2;
  reg  [31:0] hwdata = 32'd0;
  reg         hready_low = 1'b0;
  wire        hreadyout;
  wire        hresp;
  wire [31:0] hrdata;
  wire        hready = hreadyout & ~hready_low;

  wire         access_valid;
  wire         access_write;
  wire [15:2]  access_addr;
  wire [31:0]  access_wdata;
  wire         access_ready;
  wire [31:0]  access_rdata;
  wire [5:0]   bin_base;
  wire         replay_off;
  wire         coef_valid;
  wire         coef_write;
  wire [6:0]   coef_addr;
  wire [31:0]  coef_wdata;
  reg          coef_ready = 1'b0;
  reg  [31:0]  coef_rdata = 32'd0;
  wire [3:0]   config_valid;
  wire         config_write;
  wire [7:0]   config_addr;
  wire [31:0]  config_wdata;
  reg  [3:0]   config_ready = 4'd0;
  reg  [127:0] config_rdata = 128'd0;
  reg  [15:0]  adc_dropped = 16'h1234;
  reg          adc_overflow = 1'b0;
  reg          collide = 1'b0;
  reg          collide_drop = 1'b0;
  reg          report_overflow = 1'b0;
  reg          frame_sent = 1'b0;
  reg          break_marked = 1'b0;

  acq_ahb dut_ahb (
    .ahb_clk       (ahb_clk),
    .ahb_port_rst_n (ahb_rst_port_n),
    .ahb_rst_n     (ahb_rst_n),
    .ahb_reset_held (!ahb_rst_n),
    .ahb_hsel      (hsel),
    .ahb_haddr     (haddr),
    .ahb_htrans    (htrans),
    .ahb_hwrite    (hwrite),
    .ahb_hsize     (hsize),
    .ahb_hwdata    (hwdata),
    .ahb_hready    (hready),
    .ahb_hreadyout (hreadyout),
    .ahb_hresp     (hresp),
    .ahb_hrdata    (hrdata),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (1'b0),
    .access_valid  (access_valid),
    .access_write  (access_write),
    .access_addr   (access_addr),
    .access_wdata  (access_wdata),
    .access_ready  (access_ready),
    .access_rdata  (access_rdata)
  );

  // the core domain takes the waiting access in the next cycle
  wire take_next  = (dut_ahb.core_state == 2'b00) & dut_ahb.request_sync;
  wire drop_pulse = report_overflow | (collide_drop & take_next);

  acq_regs dut_regs (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .reset_held      (!core_rst_n),
    .scan_en         (1'b0),
    .access_valid    (access_valid),
    .access_write    (access_write),
    .access_addr     (access_addr),
    .access_wdata    (access_wdata),
    .access_ready    (access_ready),
    .access_rdata    (access_rdata),
    .bin_base        (bin_base),
    .replay_off      (replay_off),
    .coef_valid      (coef_valid),
    .coef_write      (coef_write),
    .coef_addr       (coef_addr),
    .coef_wdata      (coef_wdata),
    .coef_ready      (coef_ready),
    .coef_rdata      (coef_rdata),
    .config_valid    (config_valid),
    .config_write    (config_write),
    .config_addr     (config_addr),
    .config_wdata    (config_wdata),
    .config_ready    (config_ready),
    .config_rdata    (config_rdata),
    .adc_dropped     (adc_dropped),
    .adc_overflow    (adc_overflow | (collide & take_next)),
    .report_overflow (drop_pulse),
    .frame_sent      (frame_sent),
    .break_marked    (break_marked)
  );

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0t: %s", $realtime, what);
    end
  endtask

  // reference timestamp counter
  bit [63:0] time_model = 64'd0;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      time_model <= 64'd0;
    else
      time_model <= time_model + 64'd1;
  end

  task automatic deposit_time(input bit [63:0] value);
    @(negedge core_clk);
    dut_regs.time_count = value;
    time_model = value;
  endtask

  // a drop shows in the registers at its timestamp + 4, two cycles after the merger's pulse
  localparam int DROP_SHOWN = 2;

  // drop pulses and the cycle in which the core domain takes each access
  longint    core_cycle = 0;
  longint    drop_cycles [$];
  longint    take_cycle = 0;
  longint    clear_cycle = 0;
  bit [63:0] take_time;
  bit        access_seen = 1'b0;

  always @(posedge core_clk) begin
    core_cycle  <= core_cycle + 1;
    access_seen <= access_valid;
    if (access_valid && !access_seen) begin
      take_cycle <= core_cycle;
      take_time  <= time_model;
      if (access_write && access_addr == 14'h0001 && access_wdata[1])
        clear_cycle <= core_cycle;
    end
    if (!core_rst_n)
      drop_cycles.delete();
    else if (drop_pulse)
      drop_cycles.push_back(core_cycle);
  end

  function automatic bit [15:0] drops_shown(input longint cycle);
    int count;
    count = 0;
    foreach (drop_cycles[i])
      if (drop_cycles[i] + DROP_SHOWN <= cycle)
        count++;
    return 16'(count);
  endfunction

  // a drop that shows in the cycle after a clearing write is taken meets the clear and keeps the bit
  function automatic bit drop_flag_shown(input longint cycle);
    foreach (drop_cycles[i])
      if (drop_cycles[i] + DROP_SHOWN <= cycle && drop_cycles[i] + DROP_SHOWN > clear_cycle)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit drop_shows_at(input longint cycle);
    foreach (drop_cycles[i])
      if (drop_cycles[i] + DROP_SHOWN == cycle)
        return 1'b1;
    return 1'b0;
  endfunction

  // coefficient port model: ready after a programmable wait, fields held while valid
  reg [31:0] coef_store [0:127];
  int        coef_wait_max = 4;
  int        coef_countdown = -1;
  int        coef_requests = 0;
  int        coef_protocol_errors = 0;
  reg [39:0] coef_fields;
  reg        coef_ready_seen = 1'b0;

  always @(posedge core_clk) begin
    coef_ready <= 1'b0;
    if (!core_rst_n) begin
      coef_countdown <= -1;
    end else if (coef_valid && !coef_ready) begin
      if (coef_countdown < 0) begin
        coef_countdown <= $urandom_range(coef_wait_max);
        coef_fields    <= {coef_write, coef_addr, coef_wdata};
        coef_requests  <= coef_requests + 1;
      end else begin
        if (coef_fields != {coef_write, coef_addr, coef_wdata}) begin
          coef_protocol_errors <= coef_protocol_errors + 1;
          $display("FAIL %0t: coefficient request changed while waiting", $realtime);
        end
        if (coef_countdown == 0) begin
          coef_ready <= 1'b1;
          coef_rdata <= coef_store[coef_addr];
          if (coef_write)
            coef_store[coef_addr] <= coef_wdata;
          coef_countdown <= -1;
        end else begin
          coef_countdown <= coef_countdown - 1;
        end
      end
    end
    coef_ready_seen <= coef_ready;
    if (coef_ready_seen && coef_valid) begin
      coef_protocol_errors <= coef_protocol_errors + 1;
      $display("FAIL %0t: coefficient request held after its ready", $realtime);
    end
  end

  // partition models: registers end in one cycle, list addresses wait for the list slot
  reg [31:0] group_store [0:3][0:255];
  int        group_countdown [0:3];
  int        group_requests [0:3];
  int        group_protocol_errors = 0;
  int        list_wait_max = 67;
  reg [40:0] group_fields [0:3];
  reg [3:0]  config_ready_seen = 4'd0;

  initial begin
    for (int p = 0; p < 4; p++) begin
      group_countdown[p] = -1;
      group_requests[p]  = 0;
    end
  end

  always @(posedge core_clk) begin
    for (int p = 0; p < 4; p++) begin
      config_ready[p] <= 1'b0;
      if (!core_rst_n) begin
        group_countdown[p] <= -1;
      end else if (config_valid[p] && !config_ready[p]) begin
        if (group_countdown[p] < 0) begin
          group_countdown[p] <= (config_addr < 8'h80) ? $urandom_range(list_wait_max) : 0;
          group_fields[p]    <= {config_write, config_addr, config_wdata};
          group_requests[p]  <= group_requests[p] + 1;
        end else begin
          if (group_fields[p] != {config_write, config_addr, config_wdata}) begin
            group_protocol_errors <= group_protocol_errors + 1;
            $display("FAIL %0t: partition %0d request changed while waiting", $realtime, p);
          end
          if (group_countdown[p] == 0) begin
            config_ready[p] <= 1'b1;
            config_rdata[32 * p +: 32] <= group_store[p][config_addr];
            if (config_write)
              group_store[p][config_addr] <= config_wdata;
            group_countdown[p] <= -1;
          end else begin
            group_countdown[p] <= group_countdown[p] - 1;
          end
        end
      end
      if (config_ready_seen[p] && config_valid[p]) begin
        group_protocol_errors <= group_protocol_errors + 1;
        $display("FAIL %0t: partition %0d request held after its ready", $realtime, p);
      end
    end
    config_ready_seen <= config_ready;
  end

  // bus functional model: a queue of transfers run back to back or with gaps
  typedef struct {
    bit [1:0]  trans;
    bit        sel;
    bit        write;
    bit [15:0] addr;
    bit [2:0]  size;
    bit [31:0] wdata;
    int        gap;
    int        ready_low;
  } transfer_t;

  typedef struct {
    bit        resp;
    bit [31:0] rdata;
    int        cycles;
  } result_t;

  transfer_t queue [$];
  result_t   results [$];
  int        longest = 0;
  int        protocol_errors = 0;

  function automatic transfer_t make(input bit write, input bit [15:0] addr, input bit [31:0] wdata);
    transfer_t t;
    t.trans = NONSEQ;
    t.sel = 1'b1;
    t.write = write;
    t.addr = addr;
    t.size = 3'd2;
    t.wdata = wdata;
    t.gap = 0;
    t.ready_low = 0;
    return t;
  endfunction

  task automatic run_queue;
    int address_slot;
    int data_slot;
    int next;
    int gap_left;
    int low_left;
    bit ready;
    bit error_first;
    bit bus_free;
    result_t r;
    address_slot = -1;
    data_slot = -1;
    next = 0;
    error_first = 1'b0;
    results.delete();
    for (int i = 0; i < queue.size(); i++) begin
      r.resp = 1'b0;
      r.rdata = 32'd0;
      r.cycles = 0;
      results.push_back(r);
    end
    gap_left = (queue.size() > 0) ? queue[0].gap : 0;
    low_left = 0;
    while (next < queue.size() || address_slot >= 0 || data_slot >= 0) begin
      @(negedge ahb_clk);
      ready = hreadyout;

      // data phase of this cycle
      if (data_slot >= 0) begin
        hwdata = queue[data_slot].wdata;
        results[data_slot].cycles++;
        if (!ahb_rst_port_n || !ahb_rst_n)
          error_first = 1'b0;
        if (error_first && !(ready && hresp)) begin
          protocol_errors++;
          $display("FAIL %0t: error response not completed in its second cycle", $realtime);
        end
        error_first = !ready && hresp;
        if (ready) begin
          results[data_slot].resp  = hresp;
          results[data_slot].rdata = hrdata;
          if (results[data_slot].cycles > longest)
            longest = results[data_slot].cycles;
          data_slot = -1;
        end
      end else if (!(ready && !hresp)) begin
        protocol_errors++;
        $display("FAIL %0t: slave not ready and OKAY outside address_slot data phase", $realtime);
      end

      // address phase of this cycle
      if (address_slot < 0 && next < queue.size()) begin
        if (gap_left > 0) begin
          gap_left--;
        end else begin
          address_slot = next;
          next++;
          low_left = queue[address_slot].ready_low;
          gap_left = (next < queue.size()) ? queue[next].gap : 0;
        end
      end
      // the master drives IDLE while the port reset is low, as AHB-Lite requires, except in the
      // cycle in which a release test lets the reset rise
      bus_free = ahb_rst_port_n || release_go;
      if (address_slot >= 0 && bus_free) begin
        hsel   = queue[address_slot].sel;
        htrans = queue[address_slot].trans;
        hwrite = queue[address_slot].write;
        haddr  = queue[address_slot].addr;
        hsize  = queue[address_slot].size;
      end else begin
        hsel   = 1'b0;
        htrans = IDLE;
      end
      hready_low = (low_left > 0);
      if (low_left > 0) begin
        low_left--;
      end else if (ready && address_slot >= 0 && bus_free) begin
        if (queue[address_slot].sel && queue[address_slot].trans == NONSEQ)
          data_slot = address_slot;
        else
          results[address_slot].cycles = 0;
        address_slot = -1;
      end
    end
    @(negedge ahb_clk);
    hsel = 1'b0;
    htrans = IDLE;
    hready_low = 1'b0;
    queue.delete();
  endtask

  task automatic single(input bit write, input bit [15:0] addr, input bit [31:0] wdata, output bit resp, output bit [31:0] rdata);
    queue.push_back(make(write, addr, wdata));
    run_queue();
    resp  = results[0].resp;
    rdata = results[0].rdata;
  endtask

  task automatic expect_read(input bit [15:0] addr, input bit [31:0] value, input string what);
    bit        resp;
    bit [31:0] rdata;
    single(1'b0, addr, 32'd0, resp, rdata);
    check(!resp && rdata == value, $sformatf("%s: read 0x%04x gave %0d 0x%08x, expected 0x%08x", what, addr, resp, rdata, value));
  endtask

  task automatic write_word(input bit [15:0] addr, input bit [31:0] value);
    bit        resp;
    bit [31:0] rdata;
    single(1'b1, addr, value, resp, rdata);
    check(!resp, $sformatf("write 0x%04x OKAY", addr));
  endtask

  localparam int FRAME = 0;
  localparam int BREAK = 1;
  localparam int ADC_OVERFLOW = 2;
  localparam int REPORT_OVERFLOW = 3;

  task automatic pulse(input int which, input int count);
    repeat (count) begin
      @(negedge core_clk);
      case (which)
        FRAME:        frame_sent = 1'b1;
        BREAK:        break_marked = 1'b1;
        ADC_OVERFLOW: adc_overflow = 1'b1;
        default:      report_overflow = 1'b1;
      endcase
      @(negedge core_clk);
      frame_sent      = 1'b0;
      break_marked    = 1'b0;
      adc_overflow    = 1'b0;
      report_overflow = 1'b0;
    end
  endtask

  // drops in consecutive cycles, as the merger pulses for back-to-back reports
  task automatic drop_burst(input int length);
    @(negedge core_clk);
    report_overflow = 1'b1;
    repeat (length) @(negedge core_clk);
    report_overflow = 1'b0;
  endtask

  bit [5:0]  bin_model = 6'd45;
  bit [31:0] coef_model [0:127];
  bit [31:0] group_model [0:3][0:255];

  // random transfers against a model of the writable state
  task automatic random_traffic(input int count, input bit judge);
    bit [31:0] expected [$];
    bit        expect_error [$];
    bit        is_read [$];
    bit [31:0] value;
    transfer_t t;
    int        pick;
    int        p;
    int        a;
    for (int n = 0; n < count; n++) begin
      pick  = $urandom_range(9);
      value = $urandom;
      p     = $urandom_range(3);
      a     = $urandom_range(255);
      t     = make($urandom_range(1), 16'd0, value);
      t.gap = ($urandom_range(2) == 0) ? $urandom_range(5) : 0;
      case (pick)
        0, 1: t.addr = 16'h0400 + 16'($urandom_range(127)) * 16'd4;
        2, 3: t.addr = 16'h1000 + 16'(p) * 16'h400 + 16'(a) * 16'd4;
        4:    t.addr = 16'h2000 + 16'(a) * 16'd4;
        5:    t.addr = 16'h0008;
        6:    t.addr = 16'h0600 + 16'($urandom_range(255)) * 16'd4;
        7: begin
          t.addr = 16'h0008;
          t.size = $urandom_range(1) ? 3'd0 : 3'd1;
        end
        8:    t.trans = $urandom_range(1) ? IDLE : BUSY;
        default: t.addr = 16'h0000;
      endcase
      queue.push_back(t);
      expect_error.push_back(t.trans == NONSEQ && t.size != 3'd2);
      is_read.push_back(t.trans == NONSEQ && !t.write);
      if (t.trans != NONSEQ || t.size != 3'd2) begin
        expected.push_back(32'd0);
      end else if (t.addr >= 16'h0400 && t.addr < 16'h0600) begin
        expected.push_back(coef_model[t.addr[8:2]]);
        if (t.write)
          coef_model[t.addr[8:2]] = value;
      end else if (t.addr >= 16'h1000 && t.addr < 16'h2000) begin
        expected.push_back(group_model[t.addr[11:10]][t.addr[9:2]]);
        if (t.write)
          group_model[t.addr[11:10]][t.addr[9:2]] = value;
      end else if (t.addr >= 16'h2000 && t.addr < 16'h2400) begin
        expected.push_back(group_model[0][t.addr[9:2]]);
        if (t.write)
          for (int q = 0; q < 4; q++)
            group_model[q][t.addr[9:2]] = value;
      end else if (t.addr == 16'h0008) begin
        expected.push_back({26'd0, bin_model});
        if (t.write)
          bin_model = value[5:0];
      end else if (t.addr == 16'h0000) begin
        expected.push_back(32'h4D410104);
      end else begin
        expected.push_back(32'd0);
      end
    end
    run_queue();
    if (judge) begin
      for (int n = 0; n < results.size(); n++) begin
        check(results[n].resp == expect_error[n], $sformatf("random transfer %0d response %0d", n, results[n].resp));
        if (is_read[n] && !expect_error[n])
          check(results[n].rdata == expected[n],
                $sformatf("random transfer %0d read 0x%08x, expected 0x%08x", n, results[n].rdata, expected[n]));
      end
    end
  endtask

  // the model follows the design after a reset whose in-flight write may or may not have landed
  task automatic resync_model;
    bin_model = dut_regs.bin_base;
    for (int n = 0; n < 128; n++)
      coef_model[n] = coef_store[n];
    for (int p = 0; p < 4; p++)
      for (int n = 0; n < 256; n++)
        group_model[p][n] = group_store[p][n];
  endtask

  task automatic reset_core_port(input realtime length);
    core_rst_port_n = 1'b0;
    #(length);
    core_rst_port_n = 1'b1;
  endtask

  bit        resp;
  bit [31:0] rdata;
  bit [63:0] low_time;
  bit [31:0] low_word;
  bit [31:0] high_word;
  bit [15:0] count_before;
  int        carry_between;
  int        carry_before;
  int        edge_in [2];
  int        edge_out [2];
  int        clear_met;
  int        clear_missed;
  int        requests_before [0:3];
  int        coef_before;
  int        refused;
  transfer_t t;

  bit verbose;
  bit reset_done;
  bit release_go;
  bit late;
  realtime release_time;
  realtime address_end;
  bit [2:0] sizes [3] = '{3'd0, 3'd1, 3'd3};

  // power-up: the port reset falls at once, so that the flops' asynchronous resets see an edge
  initial begin
    #0.01;
    ahb_rst_port_n = 1'b0;
  end

  initial begin
    verbose = $test$plusargs("verbose");
    for (int n = 0; n < 128; n++) begin
      coef_store[n] = $urandom;
      coef_model[n] = coef_store[n];
    end
    for (int p = 0; p < 4; p++)
      for (int n = 0; n < 256; n++) begin
        group_store[p][n] = $urandom;
        group_model[p][n] = group_store[p][n];
      end
    #(300.0);
    ahb_rst_port_n  = 1'b1;
    core_rst_port_n = 1'b1;
    repeat (10) @(posedge ahb_clk);

    // identification and reset values
    if (verbose) $display("%0t: identification and reset values", $realtime);
    expect_read(16'h0000, 32'h4D410104, "ID");
    expect_read(16'h0004, 32'd0, "STATUS after reset");
    expect_read(16'h0008, 32'd45, "BIN_BASE after reset");
    expect_read(16'h000C, 32'd0, "CONTROL after reset");
    expect_read(16'h0014, 32'd0, "TIME_HI after reset");
    expect_read(16'h0018, 32'h00001234, "ADC_DROPPED");
    expect_read(16'h001C, 32'd0, "REPORT_DROPPED after reset");
    expect_read(16'h0020, 32'd0, "BREAKS after reset");
    expect_read(16'h0024, 32'd0, "FRAMES after reset");

    // unmapped addresses read 0 and ignore writes
    expect_read(16'h002C, 32'd0, "unmapped 0x002C");
    expect_read(16'h0028, 32'd0, "unmapped 0x0028");
    expect_read(16'h03FC, 32'd0, "unmapped 0x03FC");
    expect_read(16'h0600, 32'd0, "unmapped 0x0600");
    expect_read(16'h0FFC, 32'd0, "unmapped 0x0FFC");
    expect_read(16'h2400, 32'd0, "unmapped 0x2400");
    expect_read(16'hFFFC, 32'd0, "unmapped 0xFFFC");
    coef_before = coef_requests;
    for (int p = 0; p < 4; p++)
      requests_before[p] = group_requests[p];
    write_word(16'h002C, 32'hFFFFFFFF);
    write_word(16'h0000, 32'hFFFFFFFF);
    write_word(16'h0600, 32'hFFFFFFFF);
    write_word(16'h2400, 32'hFFFFFFFF);
    expect_read(16'h0000, 32'h4D410104, "ID after a write");
    expect_read(16'h0008, 32'd45, "BIN_BASE after unmapped writes");
    check(coef_requests == coef_before, "unmapped writes reach no coefficient");
    for (int p = 0; p < 4; p++)
      check(group_requests[p] == requests_before[p], $sformatf("unmapped writes reach no partition %0d", p));

    // bin base
    write_word(16'h0008, 32'hFFFFFFC7);
    expect_read(16'h0008, 32'h00000007, "BIN_BASE keeps [5:0]");
    check(bin_base == 6'd7, "bin_base output");
    write_word(16'h0008, 32'd45);

    // replay and counting switches
    write_word(16'h000C, 32'hFFFFFFFF);
    expect_read(16'h000C, 32'd3, "CONTROL keeps [1:0]");
    check(replay_off, "replay_off output set");
    write_word(16'h000C, 32'hFFFFFFFE);
    expect_read(16'h000C, 32'd2, "CONTROL keeps [1] alone");
    check(!replay_off, "replay_off output cleared");
    write_word(16'h000C, 32'hFFFFFFFC);
    expect_read(16'h000C, 32'd0, "CONTROL cleared");

    // counters
    pulse(FRAME, 37);
    pulse(BREAK, 5);
    expect_read(16'h0024, 32'd37, "FRAMES");
    expect_read(16'h0020, 32'd5, "BREAKS");

    // sticky status bits, cleared by writing ones
    write_word(16'h0004, 32'h00000007);
    pulse(ADC_OVERFLOW, 1);
    expect_read(16'h0004, 32'd1, "STATUS.ADC_OVERFLOW");
    pulse(REPORT_OVERFLOW, 2);
    expect_read(16'h0004, 32'd3, "STATUS.REPORT_OVERFLOW");
    expect_read(16'h001C, 32'd2, "REPORT_DROPPED counts two drops");
    pulse(BREAK, 1);
    expect_read(16'h0004, 32'd7, "STATUS.STREAM_BREAK");
    write_word(16'h0004, 32'h00000002);
    expect_read(16'h0004, 32'd5, "STATUS after clearing bit 1");
    write_word(16'h0004, 32'hFFFFFFFF);
    expect_read(16'h0004, 32'd0, "STATUS after clearing all");
    // the event is timed to reach the status register in exactly the cycle of the clearing write
    collide = 1'b1;
    write_word(16'h0004, 32'h00000001);
    collide = 1'b0;
    expect_read(16'h0004, 32'd1, "an event in the cycle of its clearing write keeps the bit");
    write_word(16'h0004, 32'h00000001);
    expect_read(16'h0004, 32'd0, "STATUS cleared again");
    collide_drop = 1'b1;
    write_word(16'h0004, 32'h00000002);
    collide_drop = 1'b0;
    check(drop_cycles[$] + DROP_SHOWN == clear_cycle + 1, "the drop shows in the cycle after its clearing write is taken");
    expect_read(16'h0004, 32'd2, "a drop that meets its clearing write keeps the bit");
    expect_read(16'h001C, 32'd3, "REPORT_DROPPED counts the drop that met the write");
    write_word(16'h0004, 32'h00000002);
    expect_read(16'h0004, 32'd0, "STATUS cleared after the drop");

    // report drops in consecutive cycles, and the 16-bit count wrapping
    if (verbose) $display("%0t: report drops", $realtime);
    expect_read_value(16'h001C, rdata);
    count_before = rdata[15:0];
    drop_burst(5);
    expect_read(16'h001C, {16'd0, count_before + 16'd5}, "drops in five consecutive cycles each counted");
    drop_burst(65536 + 3);
    expect_read(16'h001C, {16'd0, count_before + 16'd8}, "REPORT_DROPPED wraps");

    // reads taken around a drop return it from the cycle in which it shows
    for (int n = 0; n < 80; n++) begin
      repeat (6) @(posedge core_clk);
      if (!n[0])
        write_word(16'h0004, 32'h00000002);
      fork
        expect_read_value(n[0] ? 16'h001C : 16'h0004, rdata);
        begin
          repeat ($urandom_range(8)) @(negedge core_clk);
          drop_burst($urandom_range(3, 1));
        end
      join
      if (n[0])
        check(rdata == {16'd0, drops_shown(take_cycle)},
              $sformatf("REPORT_DROPPED %0d taken in cycle %0d, expected %0d", rdata, take_cycle, drops_shown(take_cycle)));
      else
        check(rdata[1] == drop_flag_shown(take_cycle),
              $sformatf("STATUS.REPORT_OVERFLOW %0d taken in cycle %0d", rdata[1], take_cycle));
      if (drop_shows_at(take_cycle))
        edge_in[n % 2]++;
      if (drop_shows_at(take_cycle + 1))
        edge_out[n % 2]++;
    end
    for (int r = 0; r < 2; r++) begin
      check(edge_in[r] > 0, $sformatf("%s read taken in the cycle in which a drop shows (%0d)", r ? "REPORT_DROPPED" : "STATUS", edge_in[r]));
      check(edge_out[r] > 0, $sformatf("%s read taken one cycle before a drop shows (%0d)", r ? "REPORT_DROPPED" : "STATUS", edge_out[r]));
    end

    // clearing writes around a drop
    for (int n = 0; n < 40; n++) begin
      fork
        write_word(16'h0004, 32'h00000002);
        begin
          repeat ($urandom_range(9, 3)) @(negedge core_clk);
          pulse(REPORT_OVERFLOW, 1);
        end
      join
      if (drop_shows_at(clear_cycle + 1))
        clear_met++;
      if (drop_shows_at(clear_cycle))
        clear_missed++;
      expect_read_value(16'h0004, rdata);
      check(rdata[1] == drop_flag_shown(take_cycle),
            $sformatf("STATUS.REPORT_OVERFLOW %0d after a clearing write taken in cycle %0d", rdata[1], clear_cycle));
      write_word(16'h0004, 32'h00000002);
    end
    check(clear_met > 0, $sformatf("a drop met its clearing write (%0d)", clear_met));
    check(clear_missed > 0, $sformatf("a drop showed in the cycle of a clearing write (%0d)", clear_missed));
    $display("drop edges: reads %0d %0d %0d %0d, clears %0d %0d", edge_in[0], edge_out[0], edge_in[1], edge_out[1], clear_met, clear_missed);

    // timestamp: TIME_LO latches the high word, checked across a carry into bit 32
    for (int n = 0; n < 40; n++) begin
      deposit_time(64'h0000_0012_FFFF_FFFF - 64'($urandom_range(48)));
      expect_read_value(16'h0010, low_word);
      low_time = take_time;
      expect_read_value(16'h0014, high_word);
      check({high_word, low_word} == low_time,
            $sformatf("TIME 0x%08x_%08x, expected 0x%016x", high_word, low_word, low_time));
      if (low_time[63:32] != take_time[63:32])
        carry_between++;
      if (low_time[63:32] == 32'h13)
        carry_before++;
    end
    check(carry_between > 0, $sformatf("a carry into bit 32 between TIME_LO and TIME_HI (%0d)", carry_between));
    check(carry_before > 0, $sformatf("a TIME_LO read just after a carry into bit 32 (%0d)", carry_before));
    $display("timestamp carries: %0d between TIME_LO and TIME_HI, %0d before TIME_LO", carry_between, carry_before);

    // coefficients
    coef_wait_max = 80;
    for (int n = 0; n < 128; n++) begin
      coef_model[n] = $urandom;
      write_word(16'h0400 + 16'(n) * 16'd4, coef_model[n]);
    end
    for (int n = 0; n < 128; n++)
      check(coef_store[n] == coef_model[n], $sformatf("COEF[%0d][%0d] stored", n / 2, n % 2));
    for (int n = 127; n >= 0; n--)
      expect_read(16'h0400 + 16'(n) * 16'd4, coef_model[n], $sformatf("COEF[%0d][%0d]", n / 2, n % 2));

    // partition windows and broadcast
    for (int p = 0; p < 4; p++)
      requests_before[p] = group_requests[p];
    for (int p = 0; p < 4; p++) begin
      group_model[p][8'h90] = 32'h100 + p;
      write_word(16'h1000 + 16'(p) * 16'h400 + 16'h0240, group_model[p][8'h90]);
      group_model[p][8'h05] = $urandom;
      write_word(16'h1000 + 16'(p) * 16'h400 + 16'h0014, group_model[p][8'h05]);
    end
    for (int p = 0; p < 4; p++) begin
      check(group_requests[p] - requests_before[p] == 2, $sformatf("partition %0d got exactly its own writes", p));
      check(group_store[p][8'h90] == 32'h100 + p, $sformatf("partition %0d THRESH[0] stored", p));
      expect_read(16'h1000 + 16'(p) * 16'h400 + 16'h0240, 32'h100 + p, $sformatf("partition %0d THRESH[0]", p));
      expect_read(16'h1000 + 16'(p) * 16'h400 + 16'h0014, group_model[p][8'h05], $sformatf("partition %0d list word", p));
    end
    expect_read(16'h2240, 32'h100, "broadcast read returns partition 0");
    for (int p = 0; p < 4; p++)
      requests_before[p] = group_requests[p];
    write_word(16'h2244, 32'h0000005A);
    write_word(16'h2000, 32'h00C0FFEE);
    for (int p = 0; p < 4; p++) begin
      group_model[p][8'h91] = 32'h5A;
      group_model[p][8'h00] = 32'h00C0FFEE;
      check(group_requests[p] - requests_before[p] == 2, $sformatf("broadcast writes reach partition %0d once each", p));
      check(group_store[p][8'h91] == 32'h5A && group_store[p][8'h00] == 32'h00C0FFEE,
            $sformatf("broadcast writes stored in partition %0d", p));
    end
    expect_read(16'h2000, 32'h00C0FFEE, "broadcast read of a list word");

    // error responses: sizes other than a word, and a misaligned word
    foreach (sizes[i]) begin
      t = make(1'b1, 16'h0008, 32'h11);
      t.size = sizes[i];
      queue.push_back(t);
      run_queue();
      check(results[0].resp, $sformatf("hsize %0d ends with ERROR", sizes[i]));
    end
    t = make(1'b1, 16'h000A, 32'h11);
    queue.push_back(t);
    run_queue();
    check(results[0].resp, "misaligned word ends with ERROR");
    expect_read(16'h0008, 32'd45, "BIN_BASE untouched by the refused writes");

    // idle, busy and unselected transfers, and an address phase held off by hready
    coef_before = coef_requests;
    t = make(1'b0, 16'h0400, 32'd0);
    t.trans = IDLE;
    queue.push_back(t);
    t.trans = BUSY;
    queue.push_back(t);
    t.trans = NONSEQ;
    t.sel = 1'b0;
    queue.push_back(t);
    t = make(1'b0, 16'h0008, 32'd0);
    t.ready_low = 3;
    queue.push_back(t);
    run_queue();
    check(coef_requests == coef_before, "idle, busy and unselected transfers start no access");
    check(results[3].rdata == 32'd45 && !results[3].resp, "transfer accepted once hready rises");

    // random back-to-back traffic with the slowest partition and coefficient answers
    if (verbose) $display("%0t: random back-to-back traffic with the slowest partition and coefficient answers", $realtime);
    list_wait_max = 67;
    coef_wait_max = 80;
    longest = 0;
    random_traffic(400, 1'b1);
    check(longest <= 200, $sformatf("longest access %0d ahb_clk cycles", longest));
    $display("longest access: %0d ahb_clk cycles", longest);

    // core reset: errors while it lasts, and recovery after it
    if (verbose) $display("%0t: core reset: errors while it lasts, and recovery after it", $realtime);
    fork
      reset_core_port(250.0);
    join_none
    repeat (8) @(posedge ahb_clk);
    for (int n = 0; n < 4; n++) begin
      t = make(n[0], 16'h0008, 32'h3);
      queue.push_back(t);
      run_queue();
      check(results[0].resp, $sformatf("access %0d during core reset ends with ERROR", n));
      check(results[0].cycles <= 8, $sformatf("refused access during core reset ends in %0d cycles", results[0].cycles));
    end
    wait (core_rst_port_n);
    refused = 0;
    for (int n = 0; n < 12; n++) begin
      single(1'b0, 16'h0008, 32'd0, resp, rdata);
      if (resp)
        refused = n + 1;
      else
        check(rdata == 32'd45, $sformatf("BIN_BASE back to 45 after core reset, access %0d", n));
    end
    check(refused <= 3, $sformatf("%0d accesses refused after the core reset ended", refused));
    bin_model = 6'd45;
    expect_read(16'h0004, 32'd0, "STATUS cleared by core reset");
    expect_read(16'h001C, 32'd0, "REPORT_DROPPED cleared by core reset");
    expect_read_value(16'h0010, low_word);
    low_time = take_time;
    expect_read_value(16'h0014, high_word);
    check({high_word, low_word} == low_time,
          $sformatf("TIME 0x%08x_%08x after the core reset, expected 0x%016x", high_word, low_word, low_time));

    // the window after the core reset in which an access may still be refused
    for (int delay = 0; delay <= 100; delay += 4) begin
      reset_core_port(250.0 + $urandom_range(20));
      release_time = $realtime;
      #(delay * 1ns);
      @(posedge ahb_clk);
      address_end = $realtime + 10.0;
      single(1'b0, 16'h0008, 32'd0, resp, rdata);
      if (resp)
        check(address_end - release_time < 60.0,
              $sformatf("ERROR for an access %0.1f ns after core_rst_n rose", address_end - release_time));
      else
        check(rdata == {26'd0, bin_model}, "access after the core reset reads BIN_BASE");
      repeat (4) @(posedge ahb_clk);
    end

    // core reset in the middle of slow accesses
    if (verbose) $display("%0t: core reset in the middle of slow accesses", $realtime);
    for (int n = 0; n < 12; n++) begin
      coef_wait_max = 80;
      reset_done = 1'b0;
      fork
        begin
          #($urandom_range(500000) * 1ps);
          reset_core_port(250.0 + $urandom_range(200));
          reset_done = 1'b1;
        end
      join_none
      random_traffic(6, 1'b0);
      wait (reset_done);
      repeat (10) @(posedge ahb_clk);
      resync_model();
      random_traffic(20, 1'b1);
    end

    // ahb reset alone while a slow read is in flight: the stale answer must not reach the next access
    if (verbose) $display("%0t: ahb reset alone while a slow read is in flight", $realtime);
    for (int n = 0; n < 16; n++) begin
      coef_wait_max = 60;
      reset_done = 1'b0;
      fork
        begin
          #($urandom_range(400000) * 1ps + 30ns);
          ahb_rst_port_n = 1'b0;
          #(250.0);
          ahb_rst_port_n = 1'b1;
          reset_done = 1'b1;
        end
      join_none
      t = make(n[0], 16'h0400 + 16'(n) * 16'd4, 32'hA5A50000 + n);
      queue.push_back(t);
      t = make(1'b0, 16'h0400 + 16'(n + 1) * 16'd4, 32'd0);
      queue.push_back(t);
      run_queue();
      wait (reset_done);
      check(hreadyout && !hresp, "slave ready and OKAY after its reset");
      resync_model();

      // a write whose address phase ends at the first or second edge after the port reset rises, then a read
      @(posedge ahb_clk);
      repeat (n % 3) @(posedge ahb_clk);
      bin_model = 6'(n + 3);
      single(1'b1, 16'h0008, {26'd0, bin_model}, resp, rdata);
      check(!resp, $sformatf("write %0d edges after the ahb reset ends with OKAY", 1 + n % 3));
      expect_read(16'h0008, {26'd0, bin_model}, $sformatf("write %0d edges after ahb reset %0d took effect", 1 + n % 3, n));
      random_traffic(12, 1'b1);
    end

    // an address phase driven in the cycle in which ahb_rst_n rises, taken at the first edge after it
    if (verbose) $display("%0t: access in the release cycle", $realtime);
    for (int n = 0; n < 8; n++) begin
      reset_done = 1'b0;
      release_go = 1'b0;
      ahb_rst_port_n = 1'b0;
      fork
        begin
          #(250.0);
          @(posedge ahb_clk);
          #2;
          release_go = 1'b1;
          @(negedge ahb_clk);
          #(1.0 + $urandom_range(3000) * 1ps);
          ahb_rst_port_n = 1'b1;
          reset_done = 1'b1;
        end
      join_none
      wait (release_go);
      resync_model();
      single(n[0], 16'h0008, {26'd0, 6'(20 + n)}, resp, rdata);
      check(!resp && (n[0] || rdata == {26'd0, bin_model}),
            $sformatf("access in the release cycle %0d: %0d 0x%08x, expected 0x%08x", n, resp, rdata, bin_model));
      wait (reset_done);
      if (n[0])
        bin_model = 6'(20 + n);
      expect_read(16'h0008, {26'd0, bin_model}, $sformatf("access in the release cycle %0d took effect", n));
    end

    // an address phase that ends at the edge just after the port reset rises, 0.05 ns before it, with
    // the reset synchronizer taking the release at that edge or only at the next one
    if (verbose) $display("%0t: access at the release edge, synchronizer on time and late", $realtime);
    for (int n = 0; n < 8; n++) begin
      late = n[1];
      reset_done = 1'b0;
      release_go = 1'b0;
      ahb_rst_port_n = 1'b0;
      fork
        begin
          #(250.0);
          @(posedge ahb_clk);
          #2;
          release_go = 1'b1;
          @(negedge ahb_clk);
          #(AHB_HALF - 0.05);
          ahb_rst_port_n = 1'b1;
          if (late)
            force u_rst_ahb.stage1 = 1'b0;
          @(posedge ahb_clk);
          #1;
          if (late)
            release u_rst_ahb.stage1;
          reset_done = 1'b1;
        end
      join_none
      wait (release_go);
      resync_model();
      single(!n[0], 16'h0008, {26'd0, 6'h15 + 6'(n)}, resp, rdata);
      check(!resp && (!n[0] || rdata == {26'd0, bin_model}),
            $sformatf("access at the release edge %0d (synchronizer %s): %0d 0x%08x, expected OKAY 0x%08x",
                      n, late ? "late" : "on time", resp, rdata, bin_model));
      check(results[0].cycles > 2,
            $sformatf("access at the release edge %0d waits for the slave, %0d cycles", n, results[0].cycles));
      wait (reset_done);
      if (!n[0])
        bin_model = 6'h15 + 6'(n);
      expect_read(16'h0008, {26'd0, bin_model}, $sformatf("access at the release edge %0d took effect", n));
    end

    release_go = 1'b0;

    // ahb reset in random places in random traffic
    if (verbose) $display("%0t: ahb reset in random places", $realtime);
    for (int n = 0; n < 12; n++) begin
      reset_done = 1'b0;
      fork
        begin
          #($urandom_range(2000000) * 1ps);
          ahb_rst_port_n = 1'b0;
          #(250.0 + $urandom_range(100));
          ahb_rst_port_n = 1'b1;
          reset_done = 1'b1;
        end
      join_none
      random_traffic(30, 1'b0);
      wait (reset_done);
      wait (ahb_rst_n);
      resync_model();
      random_traffic(20, 1'b1);
    end

    // both resets together
    if (verbose) $display("%0t: both resets together", $realtime);
    fork
      reset_core_port(250.0);
      begin
        ahb_rst_port_n = 1'b0;
        #(250.0);
        ahb_rst_port_n = 1'b1;
      end
    join
    @(posedge ahb_rst_n);
    repeat (6) @(posedge ahb_clk);
    resync_model();
    random_traffic(40, 1'b1);
    check(longest <= 200, $sformatf("longest access %0d ahb_clk cycles over the whole run", longest));

    check(protocol_errors == 0, "AHB response protocol");
    check(coef_protocol_errors == 0, "coefficient requests held until ready and dropped after it");
    check(group_protocol_errors == 0, "partition requests held until ready and dropped after it");

    $display("top_ahb_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "top_ahb_tb failed");
    $finish;
  end


  // ready with OKAY through every ahb reset, from power-up on. the check starts at the first falling
  // edge of ahb_clk, because before the first rising edge the simulation leaves a flop whose reset
  // input started low, with no falling edge, at its random start value
  initial begin
    forever begin
      @(negedge ahb_clk);
      if (!ahb_rst_port_n)
        check(hreadyout === 1'b1 && hresp === 1'b0, $sformatf("slave ready and OKAY during the ahb reset, %0d %0d", hreadyout, hresp));
    end
  end

  task automatic expect_read_value(input bit [15:0] addr, output bit [31:0] value);
    bit resp;
    single(1'b0, addr, 32'd0, resp, value);
    check(!resp, $sformatf("read 0x%04x OKAY", addr));
  endtask

  initial begin
    #(20ms);
    $display("ahb state %0d core state %0d request %0d sync %0d hreadyout %0d access_valid %0d config_valid %b coef_valid %0d",
             dut_ahb.state, dut_ahb.core_state, dut_ahb.request, dut_ahb.core_state_sync, hreadyout, access_valid, config_valid, coef_valid);
    $fatal(1, "top_ahb_tb: watchdog");
  end

endmodule
