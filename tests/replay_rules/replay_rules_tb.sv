`timescale 1ns/1ps

module replay_rules_tb;

  localparam int BYTES = 256;

  logic       core_clk = 1'b0;
  logic       core_rst_n = 1'b0;
  logic       replay_valid = 1'b0;
  logic       replay_ready = 1'b0;
  logic       replay_last = 1'b0;
  logic [3:0] replay_channel = '0;
  logic [7:0] replay_number = '0;
  logic       replay_lost = 1'b0;
  int         replays;
  int         shortest_distance;
  int         violations;

  replay_rules u_replay_rules (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .replay_valid      (replay_valid),
    .replay_ready      (replay_ready),
    .replay_last       (replay_last),
    .replay_channel    (replay_channel),
    .replay_number     (replay_number),
    .replay_lost       (replay_lost),
    .replays           (replays),
    .shortest_distance (shortest_distance),
    .violations        (violations)
  );

  // run control
  string change = "";
  int change_byte = 100;
  int change_replay = 2;
  int distance = 11;
  int replay_count = 4;
  real period_ns = 7.2727;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  // replays as the partition sends them: bytes back to back from the first offer, the header of the next
  // replay on the pins from the cycle after the last byte, and its first offer distance cycles after it
  int replay_index = 0;
  int position = 0;
  int wait_edges = 0;
  bit changed = 1'b0;
  bit done = 1'b0;

  task automatic load_header(input int index);
    replay_channel <= 4'(index % 10);
    replay_number <= 8'(3 * index + 1);
    replay_lost <= 1'(index % 2);
  endtask

  task automatic change_field();
    case (change)
      "channel": replay_channel <= replay_channel ^ 4'd1;
      "number": replay_number <= replay_number + 8'd1;
      "lost": replay_lost <= !replay_lost;
      default: $fatal(1, "unknown field '%s' to change", change);
    endcase
    $display("%s of replay %0d changed after byte %0d", change, replay_index + 1, position);
  endtask

  always @(posedge core_clk) begin
    if (!core_rst_n || done) begin
      replay_valid <= 1'b0;
    end else if (replay_valid) begin
      if (replay_ready) begin
        position = position + 1;
        replay_last <= (position == BYTES - 1);
      end
      if (position == BYTES) begin
        replay_valid <= 1'b0;
        replay_last <= 1'b0;
        position = 0;
        replay_index = replay_index + 1;
        wait_edges = distance - 1;
        done = replay_index == replay_count;
        load_header(replay_index);
      end else if (change != "" && !changed && replay_index + 1 == change_replay && position >= change_byte) begin
        changed = 1'b1;
        change_field();
      end
    end else if (wait_edges > 1) begin
      wait_edges = wait_edges - 1;
    end else begin
      replay_valid <= 1'b1;
    end
    replay_ready <= $urandom_range(0, 3) != 0;
  end

  // watchdog
  initial begin
    #(100000.0 * period_ns);
    $display("BENCH FAIL watchdog");
    $finish;
  end

  initial begin
    void'($value$plusargs("change=%s", change));
    void'($value$plusargs("change_byte=%d", change_byte));
    void'($value$plusargs("change_replay=%d", change_replay));
    void'($value$plusargs("distance=%d", distance));
    void'($value$plusargs("replays=%d", replay_count));
    $display("%0d replays, %0d cycles from a last byte to the next offer, change '%s' after byte %0d of replay %0d",
             replay_count, distance, change, change_byte, change_replay);
    load_header(0);
    #(10.0 * period_ns);
    core_rst_n = 1'b1;
    wait (done);
    #(20.0 * period_ns);
    $display("replay rules: %0d replays checked, shortest distance from a last byte to the next offer %0d cycles",
             replays, shortest_distance);
    if (replays != replay_count)
      $display("BENCH FAIL %0d replays seen, %0d sent", replays, replay_count);
    else if (violations > 0)
      $display("BENCH FAIL %0d replay rule violations", violations);
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule
