`timescale 1ns/1ps

module top_fifo_tb;

  localparam realtime ADC_HALF  = 7.8125;
  localparam realtime CORE_HALF = 3.63635;
  localparam realtime RESET_MIN = 250.0;

  reg adc_clk = 1'b0;
  reg core_clk = 1'b0;
  reg adc_rst_port_n = 1'b0;
  reg core_rst_port_n = 1'b0;

  always #(ADC_HALF) adc_clk = ~adc_clk;
  always #(CORE_HALF) core_clk = ~core_clk;

  wire adc_rst_n;
  wire core_rst_n;

  reset_sync u_rst_adc (
    .clk       (adc_clk),
    .rst_n_in  (adc_rst_port_n),
    .test_mode (1'b0),
    .rst_n_out (adc_rst_n)
  );

  reset_sync u_rst_core (
    .clk       (core_clk),
    .rst_n_in  (core_rst_port_n),
    .test_mode (1'b0),
    .rst_n_out (core_rst_n)
  );

  reg         adc_valid = 1'b0;
  reg  [31:0] adc_data = 32'd0;
  reg         word_ready = 1'b0;
  wire        word_valid;
  wire [31:0] word_data;
  wire        word_break;
  wire        adc_clear;
  wire [15:0] adc_dropped;
  wire        adc_overflow;

  acq_adc_fifo dut (
    .adc_clk      (adc_clk),
    .adc_rst_n    (adc_rst_n),
    .adc_valid    (adc_valid),
    .adc_data     (adc_data),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .scan_en      (1'b0),
    .word_valid   (word_valid),
    .word_data    (word_data),
    .word_break   (word_break),
    .word_ready   (word_ready),
    .adc_clear    (adc_clear),
    .adc_dropped  (adc_dropped),
    .adc_overflow (adc_overflow)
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

  // traffic
  int unsigned sequence_number = 1;
  int          valid_percent = 100;
  int unsigned sent = 0;
  int unsigned sent_mark = 0;
  int          full_drops = 0;

  always @(posedge adc_clk) begin
    if (adc_rst_n && adc_valid)
      sent <= sent + 1;
    if (dut.port_valid && dut.core_running && dut.full)
      full_drops <= full_drops + 1;
    if ($urandom_range(99) < valid_percent) begin
      adc_valid <= 1'b1;
      adc_data  <= sequence_number;
      sequence_number <= sequence_number + 1;
    end else begin
      adc_valid <= 1'b0;
    end
  end

  // reader shaped like the channelizer: one word every two cycles at most, with pauses
  int          ready_percent = 100;
  bit          ready_phase = 1'b0;
  int unsigned received = 0;
  int unsigned last_word = 0;
  bit          reset_seen = 1'b1;
  int          overflow_pulses = 0;
  int          stray_words = 0;

  always @(posedge core_clk) begin
    ready_phase <= ~ready_phase;
    word_ready  <= ready_phase && ($urandom_range(99) < ready_percent);
    if (adc_overflow)
      overflow_pulses <= overflow_pulses + 1;
    if (word_valid && word_ready) begin
      received <= received + 1;
      if (word_data <= last_word) begin
        stray_words <= stray_words + 1;
        $display("FAIL %0t: word %0d after %0d", $realtime, word_data, last_word);
      end
      if (word_data != last_word + 1 && !word_break) begin
        stray_words <= stray_words + 1;
        $display("FAIL %0t: gap from %0d to %0d without a break", $realtime, last_word, word_data);
      end
      if (word_data == last_word + 1 && word_break && !reset_seen) begin
        stray_words <= stray_words + 1;
        $display("FAIL %0t: break on %0d without a gap or reset", $realtime, word_data);
      end
      if (reset_seen && !word_break) begin
        stray_words <= stray_words + 1;
        $display("FAIL %0t: first word %0d after a reset without a break", $realtime, word_data);
      end
      last_word  <= word_data;
      reset_seen <= 1'b0;
    end
    if (!core_rst_n || adc_clear)
      reset_seen <= 1'b1;
  end

  // the drop count seen in core_clk only steps up by one or returns to 0, once it has been carried over after a core reset
  reg [15:0] dropped_seen = 16'd0;
  int        count_errors = 0;
  int        core_age = 0;
  always @(posedge core_clk) begin
    core_age <= core_rst_n ? core_age + 1 : 0;
    if (core_age > 4 && dropped_seen != adc_dropped && adc_dropped != 16'd0 && adc_dropped != dropped_seen + 16'd1) begin
      count_errors <= count_errors + 1;
      $display("FAIL %0t: ADC_DROPPED stepped from %0d to %0d", $realtime, dropped_seen, adc_dropped);
    end
    dropped_seen <= adc_dropped;
  end

  // adc_clear must follow the converter reset into core_clk
  int clear_errors = 0;
  always @(posedge core_clk) begin
    if (core_rst_n && adc_rst_port_n && adc_rst_n && !adc_clear && !dut.adc_running)
      clear_errors <= clear_errors + 1;
  end

  int unsigned dropped_base;
  int unsigned received_mark;
  int          overflow_base;

  task automatic drain;
    int saved;
    saved = valid_percent;
    valid_percent = 0;
    ready_percent = 100;
    repeat (80) @(posedge core_clk);
    valid_percent = saved;
  endtask

  task automatic settle(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic mark_counts;
    sent_mark = sent;
  endtask

  task automatic quiet_start;
    int saved;
    saved = valid_percent;
    valid_percent = 0;
    ready_percent = 100;
    repeat (80) @(posedge core_clk);
    dropped_base  = adc_dropped;
    received_mark = received;
    mark_counts();
    valid_percent = saved;
  endtask

  // offsets in ps so that each reset edge lands in a different place against both clocks
  task automatic pulse_reset(input int which, input realtime length);
    #($urandom_range(15625) * 1ps);
    if (which != 1)
      core_rst_port_n = 1'b0;
    if (which != 0)
      adc_rst_port_n = 1'b0;
    #(length);
    if (which == 2 && $urandom_range(1))
      #($urandom_range(40000) * 1ps);
    core_rst_port_n = 1'b1;
    adc_rst_port_n  = 1'b1;
  endtask

  int unsigned counted;
  int          full_base;
  int          loss;
  int          round;
  bit          verbose = 1'b0;
  int          kind;

  initial begin
    verbose = $test$plusargs("verbose");
    #(300.0);
    core_rst_port_n = 1'b1;
    adc_rst_port_n  = 1'b1;
    settle(20);

    // steady stream at the full converter rate
    quiet_start();
    overflow_base = overflow_pulses;
    settle(3000);
    drain();
    check(adc_dropped == dropped_base, "no word dropped at the full converter rate");
    check(sent - sent_mark == received - received_mark,
          $sformatf("all %0d words delivered (%0d)", sent - sent_mark, received - received_mark));
    check(overflow_pulses == overflow_base, "no overflow at the full converter rate");

    // overflow against a stalled reader
    ready_percent = 0;
    settle(400);
    ready_percent = 100;
    settle(400);
    drain();
    check(adc_dropped > 0, "words dropped while the reader stalls");
    check(sent - sent_mark == received - received_mark + adc_dropped - dropped_base,
          $sformatf("sent %0d = received %0d + dropped %0d", sent - sent_mark, received - received_mark, adc_dropped - dropped_base));
    check(overflow_pulses > overflow_base, "overflow reported");

    // a single full drop leaves the overflow toggle at 1, and a converter reset then must not report another
    ready_percent = 0;
    valid_percent = 0;
    settle(20);
    overflow_base = overflow_pulses;
    full_base = full_drops;
    @(negedge adc_clk);
    valid_percent = 100;
    repeat (17) @(negedge adc_clk);
    valid_percent = 0;
    settle(20);
    check(full_drops == full_base + 1 && overflow_pulses == overflow_base + 1, "one full drop gives one overflow pulse");
    overflow_base = overflow_pulses;
    pulse_reset(1, RESET_MIN);
    settle(40);
    check(overflow_pulses == overflow_base, "a converter reset after an overflow reports no other");
    quiet_start();

    // resets alone and together, at the minimum length and longer, from random phases
    for (round = 0; round < 48; round++) begin
      kind = round % 3;
      valid_percent = (round % 4 == 3) ? 60 : 100;
      ready_percent = (round % 5 == 4) ? 30 : 100;
      quiet_start();
      overflow_base = overflow_pulses;
      full_base     = full_drops;
      settle($urandom_range(200, 40));
      pulse_reset(kind, (round < 24) ? RESET_MIN : RESET_MIN + $urandom_range(400));

      // words from the first cycle after the converter side leaves reset
      if (kind != 0) begin
        @(posedge adc_rst_n);
        received_mark = received;
        mark_counts();
      end
      settle($urandom_range(300, 150));
      ready_percent = 100;
      drain();

      if (kind == 0) begin
        counted = received - received_mark + adc_dropped - dropped_base;
        loss = int'(sent - sent_mark) - int'(counted);
        if (verbose) $display("round %0d core loss %0d", round, loss);
        check(loss >= 0 && loss <= 16, $sformatf("round %0d core reset: %0d words lost uncounted", round, loss));
      end else begin
        counted = received - received_mark + adc_dropped;
        loss = int'(sent - sent_mark) - int'(counted);
        check(loss == 0, $sformatf("round %0d reset %0d: %0d words unaccounted after release", round, kind, loss));
      end
      if (full_drops == full_base)
        check(overflow_pulses == overflow_base, $sformatf("round %0d: no overflow without a full drop", round));
      else
        check(overflow_pulses > overflow_base, $sformatf("round %0d: overflow after a full drop", round));
      check(received > received_mark, $sformatf("round %0d: stream resumes", round));
    end

    // clean stream again after all the resets
    valid_percent = 100;
    quiet_start();
    settle(2000);
    drain();
    check(adc_dropped == dropped_base, "no drops after the reset rounds");
    check(sent - sent_mark == received - received_mark, "all words delivered after the reset rounds");
    check(stray_words == 0, "every word in order, with breaks exactly after gaps and resets");
    check(clear_errors == 0, "adc_clear follows the converter reset");
    check(count_errors == 0, "ADC_DROPPED never shows a torn value");

    $display("top_fifo_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "top_fifo_tb failed");
    $finish;
  end

  initial begin
    #(5ms);
    $fatal(1, "top_fifo_tb: watchdog");
  end

endmodule
