`timescale 1ns/1ps

// replay rules inside every partition instance, on the partition's own ports
bind acq_group replay_rules u_replay_rules (
  .core_clk          (core_clk),
  .core_rst_n        (core_rst_n),
  .replay_valid      (replay_valid),
  .replay_ready      (replay_ready),
  .replay_last       (replay_last),
  .replay_channel    (replay_channel),
  .replay_number     (replay_number),
  .replay_lost       (replay_lost),
  .replays           (),
  .shortest_distance (),
  .violations        ()
);
