`timescale 1ns/1ps

module group_demod_tb;

  localparam int LATENCY = 6;

  int unsigned seed = 1;
  int          frames = 20000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        sample_valid = 1'b0;
  logic        sample_first = 1'b0;
  logic        sample_restart = 1'b0;
  logic [11:0] sample_i = '0;
  logic [11:0] sample_q = '0;

  wire         demod_valid;
  wire  [3:0]  demod_channel;
  wire         demod_first;
  wire         demod_restart;
  wire  [7:0]  demod_frequency;
  wire  [2:0]  demod_soft;

  group_demod u_dut (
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

  always #3.636 clk = ~clk;

  `include "group_reference.svh"

  // expected outputs by cycle
  typedef struct {
    longint cycle;
    int     channel;
    bit     first;
    bit     restart;
    int     frequency;
    int     soft_value;
  } expect_t;

  expect_t expected [$];
  int      previous [10];
  longint  cycle = 0;
  int      errors = 0;
  int      checked = 0;
  int      atan_misses = 0;
  int      atan_checked = 0;
  int      frequency_seen [256];

  always @(posedge clk) cycle <= cycle + 1;

  // outputs of cycle n are compared at the edge that ends it, where cycle still reads n
  always @(posedge clk) begin
    if (rst_n) begin
      if ($isunknown({demod_valid, demod_channel, demod_first, demod_restart})) begin
        errors++;
        $display("UNKNOWN control output in cycle %0d", cycle);
      end
      if (expected.size() != 0 && expected[0].cycle == cycle) begin
        expect_t e;
        e = expected.pop_front();
        if (!demod_valid || demod_channel != e.channel || demod_first != e.first || demod_restart != e.restart
            || $signed(demod_frequency) != e.frequency || $signed(demod_soft) != e.soft_value) begin
          errors++;
          if (errors < 10)
            $display("MISMATCH cycle %0d: valid %0b channel %0d/%0d first %0b/%0b restart %0b/%0b frequency %0d/%0d soft %0d/%0d",
                     cycle, demod_valid, demod_channel, e.channel, demod_first, e.first, demod_restart, e.restart,
                     $signed(demod_frequency), e.frequency, $signed(demod_soft), e.soft_value);
        end
        checked++;
      end else if (demod_valid) begin
        errors++;
        if (errors < 10)
          $display("UNEXPECTED demod_valid in cycle %0d", cycle);
      end
    end
  end

  // stimulus
  function automatic int random_range(int low, int high);
    return low + int'($urandom_range(high - low));
  endfunction

  task automatic pick_sample(int kind, output int i_value, output int q_value);
    real angle;
    real radius;
    case (kind)
      0: begin
        i_value = random_range(-2048, 2047);
        q_value = random_range(-2048, 2047);
      end
      1: begin
        i_value = random_range(-8, 7);
        q_value = random_range(-8, 7);
      end
      2: begin
        int corners [8] = '{-2048, -2047, -1024, -1, 0, 1, 1024, 2047};
        i_value = corners[$urandom_range(7)];
        q_value = corners[$urandom_range(7)];
      end
      default: begin
        angle  = 6.283185307 * $urandom_range(65535) / 65536.0;
        radius = 64.0 + $urandom_range(1983);
        i_value = $rtoi(radius * $cos(angle));
        q_value = $rtoi(radius * $sin(angle));
      end
    endcase
  endtask

  task automatic send_frame(bit restart);
    int i_value;
    int q_value;
    int phase;
    int frequency;
    for (int c = 0; c < 10; c++) begin
      pick_sample($urandom_range(7) < 4 ? 0 : $urandom_range(3), i_value, q_value);
      phase = reference_phase(i_value, q_value);
      if (restart) begin
        frequency = 0;
      end else begin
        frequency = reference_frequency(phase, previous[c]);
        frequency_seen[frequency + 128]++;
      end
      previous[c] = phase;
      if (i_value * i_value + q_value * q_value > 256 * 256) begin
        real exact;
        int  nearest;
        int  difference;
        exact = $atan2(q_value, i_value) / 6.283185307 * 256.0;
        nearest = $rtoi(exact + 256.5) & 255;
        difference = (phase - nearest) & 255;
        atan_checked++;
        if (difference != 0 && difference != 1 && difference != 255)
          atan_misses++;
      end
      @(negedge clk);
      expected.push_back('{cycle + LATENCY, c, c == 0, restart, frequency, restart ? 0 : reference_soft(frequency)});
      sample_valid   = 1'b1;
      sample_first   = (c == 0);
      sample_restart = restart & (c == 0);
      sample_i       = i_value[11:0];
      sample_q       = q_value[11:0];
    end
    @(negedge clk);
    sample_valid   = 1'b0;
    sample_first   = 1'b0;
    sample_restart = 1'b0;
  endtask

  initial begin
    int gap;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("frames=%d", frames));
    void'($urandom(seed));
    for (int c = 0; c < 10; c++)
      previous[c] = 0;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    for (int f = 0; f < frames; f++) begin
      send_frame($urandom_range(9) == 0);
      gap = ($urandom_range(19) == 0) ? random_range(70, 200) : random_range(56, 60);
      repeat (gap - 1) @(negedge clk);
    end
    repeat (LATENCY + 4) @(posedge clk);
    begin
      int missing_values;
      missing_values = 0;
      for (int v = 0; v < 256; v++)
        if (frequency_seen[v] == 0)
          missing_values++;
      $display("demod checked %0d outputs, %0d errors, %0d left, %0d frequency values unseen",
               checked, errors, expected.size(), missing_values);
      $display("reference against atan2: %0d of %0d outside one step, %0d overflows of 14 bits",
               atan_misses, atan_checked, reference_overflows);
      if (errors != 0 || expected.size() != 0 || missing_values != 0 || atan_misses != 0 || reference_overflows != 0) begin
        $display("FAIL group_demod_tb");
        $fatal(1);
      end
      $display("PASS group_demod_tb");
    end
    $finish;
  end

endmodule
