`timescale 1ns/1ps

module top_regs_tb;

  localparam realtime CORE_HALF = 3.63635;
  localparam logic [31:0] ID_VALUE = 32'h4D410104;

  localparam logic [15:2] A_ID = 14'h0000;
  localparam logic [15:2] A_STATUS = 14'h0001;
  localparam logic [15:2] A_BIN_BASE = 14'h0002;
  localparam logic [15:2] A_CONTROL = 14'h0003;
  localparam logic [15:2] A_ADC_DROPPED = 14'h0006;
  localparam logic [15:2] A_REPORT_DROPPED = 14'h0007;
  localparam logic [15:2] A_BREAKS = 14'h0008;
  localparam logic [15:2] A_FRAMES = 14'h0009;

  // counters by index: report drops, breaks, frames
  localparam int DROP = 0;
  localparam int BREAK = 1;
  localparam int FRAME = 2;
  localparam string NAMES [3] = '{"REPORT_DROPPED", "BREAKS", "FRAMES"};
  localparam logic [15:2] COUNTER_ADDR [3] = '{A_REPORT_DROPPED, A_BREAKS, A_FRAMES};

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

  reg          access_valid = 1'b0;
  reg          access_write = 1'b0;
  reg  [15:2]  access_addr = 14'd0;
  reg  [31:0]  access_wdata = 32'd0;
  wire         access_ready;
  wire [31:0]  access_rdata;
  wire         replay_off;
  reg  [15:0]  adc_dropped = 16'd0;
  reg          adc_overflow = 1'b0;
  reg          report_overflow = 1'b0;
  reg          frame_sent = 1'b0;
  reg          break_marked = 1'b0;

  acq_regs dut (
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
    .adc_dropped     (adc_dropped),
    .adc_overflow    (adc_overflow),
    .report_overflow (report_overflow),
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

  longint cycle = 0;

  always @(posedge clk) begin
    if (!rst_n)
      cycle <= 0;
    else
      cycle <= cycle + 1;
  end

  // single accesses, each started at a negative edge; taken is the cycle in which the register
  // file takes it
  task automatic access(input bit write, input logic [15:2] addr, input logic [31:0] wdata, output logic [31:0] rdata,
                        output longint taken);
    @(negedge clk);
    access_valid = 1'b1;
    access_write = write;
    access_addr = addr;
    access_wdata = wdata;
    #0.1;
    while (!dut.start) begin
      @(negedge clk);
      #0.1;
    end
    taken = cycle;
    @(negedge clk);
    check(access_ready, $sformatf("access to %04h ends in the cycle after it is taken", {addr, 2'b00}));
    rdata = access_rdata;
    access_valid = 1'b0;
    access_write = 1'b0;
    access_wdata = $urandom;
  endtask

  task automatic write_word(input logic [15:2] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    longint taken;
    access(1'b1, addr, wdata, rdata, taken);
  endtask

  task automatic read_word(input logic [15:2] addr, output logic [31:0] rdata);
    longint taken;
    access(1'b0, addr, 32'd0, rdata, taken);
  endtask

  task automatic expect_read(input logic [15:2] addr, input logic [31:0] expected, input string what);
    logic [31:0] rdata;
    read_word(addr, rdata);
    check(rdata === expected, $sformatf("%s: read of %04h gave %08h, expected %08h", what, {addr, 2'b00}, rdata,
                                        expected));
  endtask

  task automatic read_counters(output int values [3]);
    logic [31:0] rdata;
    for (int k = 0; k < 3; k++) begin
      read_word(COUNTER_ADDR[k], rdata);
      values[k] = (k == FRAME) ? int'(rdata) : int'(rdata[15:0]);
    end
  endtask

  // CONTROL write with REPLAY_OFF and the upper bits at random, COUNT_OFF as given
  function automatic logic [31:0] control_word(input bit count_off);
    logic [31:0] word;
    word = $urandom;
    word[1] = count_off;
    return word;
  endfunction

  // One CONTROL write taken in cycle w against event pulses around it, bit offset + 8 of pulses[k]
  // for a pulse of counter k in cycle w + offset (offset -8 to 7). A drop pulses two cycles after its
  // report_valid cycle, a frame in the first cycle of its dispatch and a break in the cycle after its
  // first sample reaches the filter, so the written value decides exactly the pulses from cycle w on.
  task automatic write_against(input bit old_value, input bit new_value, input logic [15:0] pulses [3], input string what);
    int counts_before [3];
    int counts_after [3];
    int expected [3];
    longint w;
    logic [31:0] word;
    logic [31:0] rdata;
    bit taken_once;

    write_word(A_CONTROL, control_word(old_value));
    read_counters(counts_before);

    // drive pulses from cycle w - 8; the write is presented in cycle w and the register file must
    // take it there, since it is idle
    @(negedge clk);
    w = cycle + 8;
    word = control_word(new_value);
    taken_once = 1'b0;
    for (int offset = -8; offset <= 8; offset++) begin
      frame_sent = offset < 8 && pulses[FRAME][offset + 8];
      break_marked = offset < 8 && pulses[BREAK][offset + 8];
      report_overflow = offset < 8 && pulses[DROP][offset + 8];
      if (offset == 0) begin
        access_valid = 1'b1;
        access_write = 1'b1;
        access_addr = A_CONTROL;
        access_wdata = word;
        #0.1;
        check(dut.start && cycle == w, $sformatf("%s: CONTROL write taken in cycle %0d", what, w));
        taken_once = 1'b1;
      end else if (offset == 1) begin
        check(access_ready, $sformatf("%s: CONTROL write ends in cycle w + 1", what));
        access_valid = 1'b0;
        access_write = 1'b0;
      end
      @(negedge clk);
    end
    frame_sent = 1'b0;
    break_marked = 1'b0;
    report_overflow = 1'b0;
    repeat (4) @(negedge clk);

    read_counters(counts_after);
    for (int k = 0; k < 3; k++) begin
      expected[k] = counts_before[k];
      for (int offset = -8; offset < 8; offset++)
        if (pulses[k][offset + 8] && !(offset >= 0 ? new_value : old_value))
          expected[k]++;
      if (k != FRAME)
        expected[k] = expected[k] & 16'hFFFF;
      check(counts_after[k] == expected[k],
            $sformatf("%s: COUNT_OFF %0d then %0d, %s rose by %0d, expected %0d (pulses %04h around w)", what, old_value,
                      new_value, NAMES[k], counts_after[k] - counts_before[k], expected[k] - counts_before[k], pulses[k]));
    end
    read_word(A_CONTROL, rdata);
    check(rdata == {30'd0, word[1:0]}, $sformatf("%s: CONTROL reads %08h after a write of %08h", what, rdata, word));
    check(replay_off == word[0], $sformatf("%s: replay_off follows bit 0", what));
  endtask

  // pulses of one counter's event for a read taken in cycle q, at the given offsets from q
  task automatic read_against(input int k, input int offset, output int seen, output int count_before);
    logic [31:0] rdata;
    longint q;
    int values [3];

    read_counters(values);
    count_before = values[k];
    @(negedge clk);
    q = cycle + 4;
    for (int step = -4; step <= 4; step++) begin
      frame_sent = k == FRAME && step == offset;
      break_marked = k == BREAK && step == offset;
      report_overflow = k == DROP && step == offset;
      if (step == 0) begin
        access_valid = 1'b1;
        access_write = 1'b0;
        access_addr = COUNTER_ADDR[k];
        #0.1;
        check(dut.start && cycle == q, $sformatf("%s read taken in cycle %0d", NAMES[k], q));
      end else if (step == 1) begin
        rdata = access_rdata;
        access_valid = 1'b0;
      end
      @(negedge clk);
    end
    frame_sent = 1'b0;
    break_marked = 1'b0;
    report_overflow = 1'b0;
    seen = (k == FRAME) ? int'(rdata) - count_before : int'(16'(rdata[15:0] - 16'(count_before)));
  endtask

  logic [15:0] pulses [3];
  logic [31:0] rdata;
  int values [3];
  int again [3];
  int seen;
  int old_value;

  initial begin
    #(100.0);
    rst_port_n = 1'b1;
    repeat (5) @(posedge clk);

    // identification and the CONTROL bits
    expect_read(A_ID, ID_VALUE, "ID");
    expect_read(A_CONTROL, 32'd0, "CONTROL after reset");
    write_word(A_ID, 32'hFFFF_FFFF);
    expect_read(A_ID, ID_VALUE, "ID after a write");
    write_word(A_CONTROL, 32'hFFFF_FFFF);
    expect_read(A_CONTROL, 32'd3, "CONTROL keeps [1:0] of all ones");
    write_word(A_CONTROL, 32'hFFFF_FFFE);
    expect_read(A_CONTROL, 32'd2, "CONTROL with bit 0 clear");
    write_word(A_CONTROL, 32'h0000_0001);
    expect_read(A_CONTROL, 32'd1, "CONTROL with bit 1 clear");
    write_word(A_CONTROL, 32'hFFFF_FFFC);
    expect_read(A_CONTROL, 32'd0, "CONTROL with both bits clear");

    // while the bit is 1 the counters keep their values, and the STATUS bits still set
    write_word(A_CONTROL, 32'd2);
    write_word(A_STATUS, 32'h7);
    expect_read(A_STATUS, 32'd0, "STATUS cleared");
    read_counters(values);
    @(negedge clk);
    report_overflow = 1'b1;
    @(negedge clk);
    report_overflow = 1'b0;
    break_marked = 1'b1;
    frame_sent = 1'b1;
    @(negedge clk);
    break_marked = 1'b0;
    frame_sent = 1'b0;
    adc_overflow = 1'b1;
    @(negedge clk);
    adc_overflow = 1'b0;
    repeat (3) @(negedge clk);
    read_counters(again);
    for (int k = 0; k < 3; k++)
      check(again[k] == values[k], $sformatf("%s keeps %0d with COUNT_OFF at 1, reads %0d", NAMES[k], values[k], again[k]));
    expect_read(A_STATUS, 32'd7, "every STATUS bit sets with COUNT_OFF at 1");

    // ADC_DROPPED passes the converter domain's count through whatever the bit
    for (int n = 0; n < 8; n++) begin
      adc_dropped = 16'($urandom);
      write_word(A_CONTROL, control_word(n[0]));
      expect_read(A_ADC_DROPPED, {16'd0, adc_dropped}, $sformatf("ADC_DROPPED with COUNT_OFF %0d", n[0]));
    end

    // counting again after the bit is cleared
    write_word(A_CONTROL, 32'd0);
    @(negedge clk);
    report_overflow = 1'b1;
    break_marked = 1'b1;
    frame_sent = 1'b1;
    @(negedge clk);
    report_overflow = 1'b0;
    break_marked = 1'b0;
    frame_sent = 1'b0;
    repeat (4) @(negedge clk);
    read_counters(again);
    for (int k = 0; k < 3; k++)
      check(again[k] == values[k] + 1, $sformatf("%s counts again with COUNT_OFF at 0", NAMES[k]));

    // one event of one counter in each cycle from w - 8 to w + 7, for every pair of old and new values
    for (int k = 0; k < 3; k++)
      for (int offset = -8; offset < 8; offset++)
        for (int change = 0; change < 4; change++) begin
          pulses = '{16'd0, 16'd0, 16'd0};
          pulses[k][offset + 8] = 1'b1;
          write_against(change[1], change[0], pulses, $sformatf("one %s event at w + (%0d)", NAMES[k], offset));
        end

    // events of all three in every cycle around the write
    for (int change = 0; change < 4; change++) begin
      pulses = '{16'hFFFF, 16'hFFFF, 16'hFFFF};
      write_against(change[1], change[0], pulses, "events in every cycle");
    end

    // random events around random writes
    for (int n = 0; n < 200; n++) begin
      pulses = '{16'($urandom), 16'($urandom), 16'($urandom)};
      write_against(1'($urandom), 1'($urandom), pulses, $sformatf("random pattern %0d", n));
    end

    // a read taken in cycle q returns every pulse up to q - 2 and none from q - 1 on
    write_word(A_CONTROL, 32'd0);
    for (int k = 0; k < 3; k++)
      for (int offset = -4; offset <= 2; offset++) begin
        read_against(k, offset, seen, old_value);
        check(seen == (offset <= -2), $sformatf("%s read taken in q against its pulse in q + (%0d) shows %0d", NAMES[k],
                                                offset, seen));
      end

    // other accesses leave the bit, core reset clears it
    write_word(A_CONTROL, 32'd2);
    write_word(A_BIN_BASE, 32'hFFFF_FFFF);
    write_word(A_STATUS, 32'hFFFF_FFFF);
    write_word(14'h000A, 32'hFFFF_FFFF);
    expect_read(A_CONTROL, 32'd2, "COUNT_OFF after writes of other registers");
    write_word(A_BIN_BASE, 32'd45);
    @(negedge clk);
    rst_port_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_port_n = 1'b1;
    repeat (5) @(negedge clk);
    expect_read(A_CONTROL, 32'd0, "CONTROL after core reset");
    read_counters(values);
    check(values[DROP] == 0 && values[BREAK] == 0 && values[FRAME] == 0, "counters cleared by core reset");
    @(negedge clk);
    report_overflow = 1'b1;
    break_marked = 1'b1;
    frame_sent = 1'b1;
    @(negedge clk);
    report_overflow = 1'b0;
    break_marked = 1'b0;
    frame_sent = 1'b0;
    repeat (4) @(negedge clk);
    read_counters(values);
    check(values[DROP] == 1 && values[BREAK] == 1 && values[FRAME] == 1, "counting after core reset");

    $display("top_regs_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "top_regs_tb failed");
    $finish;
  end

  initial begin
    #(2ms);
    $fatal(1, "top_regs_tb: watchdog");
  end

endmodule
