`timescale 1ns/1ps

module replay_rules (
  input  logic       core_clk,
  input  logic       core_rst_n,
  input  logic       replay_valid,
  input  logic       replay_ready,
  input  logic       replay_last,
  input  logic [3:0] replay_channel,
  input  logic [7:0] replay_number,
  input  logic       replay_lost,
  output int         replays,
  output int         shortest_distance,
  output int         violations
);

  // a replay becomes the head in the cycle after the last byte of the one before at the earliest, and
  // its first byte is offered ten cycles after it became the head
  localparam int OFFER_DISTANCE = 11;

  // nothing is judged before a reset has acted, since outputs start unknown
  bit reset_seen = 1'b0;
  bit in_replay = 1'b0;
  bit after_replay = 1'b0;
  logic [12:0] header = '0;
  logic [12:0] fields;
  longint cycle = 0;
  longint last_byte_cycle = 0;
  longint distance = 0;

  initial begin
    replays = 0;
    shortest_distance = 0;
    violations = 0;
  end

  function automatic string describe(input logic [12:0] value);
    return $sformatf("channel %0d number %0d lost %0d", value[12:9], value[8:1], value[0]);
  endfunction

  always @(posedge core_clk) begin
    cycle = cycle + 1;
    fields = {replay_channel, replay_number, replay_lost};

    if (!core_rst_n) begin
      reset_seen = 1'b1;
      in_replay = 1'b0;
      after_replay = 1'b0;
    end else if (reset_seen) begin
      // first offer
      if (replay_valid && !in_replay) begin
        in_replay = 1'b1;
        header = fields;
        replays = replays + 1;
        if (after_replay) begin
          distance = cycle - last_byte_cycle;
          if (distance < OFFER_DISTANCE) begin
            violations = violations + 1;
            $error("replay %0d (%s) offered %0d cycles after the last byte of the one before, at least %0d required",
                   replays, describe(fields), distance, OFFER_DISTANCE);
          end
          if (shortest_distance == 0 || distance < shortest_distance) begin
            shortest_distance = int'(distance);
            $display("%m: replay %0d offered %0d cycles after the last byte of the one before, the shortest so far",
                     replays, distance);
          end
        end
      end

      // header held from the first offer to the last byte
      if (in_replay && fields !== header) begin
        violations = violations + 1;
        $error("replay %0d changed from %s to %s before its last byte was taken", replays, describe(header),
               describe(fields));
        header = fields;
      end

      // last byte
      if (in_replay && replay_valid && replay_ready && replay_last) begin
        in_replay = 1'b0;
        after_replay = 1'b1;
        last_byte_cycle = cycle;
      end
    end
  end

endmodule
