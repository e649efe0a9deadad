module group_qualifier (
  input  wire              clk,
  input  wire              rst_n,
  input  wire              reset_held,
  input  wire              scan_en,
  input  wire signed [7:0] threshold,
  input  wire              frame_event,
  input  wire              frame_restart,
  input  wire              window_full,
  input  wire              word_last,
  input  wire signed [7:0] score,
  input  wire [5:0]        score_entry,
  input  wire              score_entry_valid,
  input  wire              score_valid,
  input  wire              score_first,
  input  wire              score_last,
  output reg               lane_report,
  output reg  [5:0]        lane_report_entry,
  output reg  [7:0]        lane_report_score,
  output reg               lane_dropped
);

  // the strobe is due 149 cycles after the sample port, and DEMOD_LATENCY must match the demodulator
  localparam REPORT_CYCLE  = 149;
  localparam DEMOD_LATENCY = 6;
  localparam LATE_GAP      = 70;

  // the release count is loaded 5 cycles after the last word of the sweep and reaches 0 one cycle
  // before the strobe
  localparam RELEASE_BASE  = REPORT_CYCLE - 1 - DEMOD_LATENCY - 5;

  // cycles since the channel's last frame
  reg [6:0] frame_gap;
  reg       frame_restart_seen;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_gap          <= 7'd127;
      frame_restart_seen <= 1'b0;
    end else if (frame_event) begin
      frame_gap          <= 7'd1;
      frame_restart_seen <= frame_restart;
    end else if (frame_gap != 7'd127) begin
      frame_gap          <= frame_gap + 7'd1;
    end
  end

  // the frame's flags are taken at the last word of its sweep, before the next frame can change
  // them and 4 cycles ahead of the sweep result
  reg       sweep_qualified;
  reg       sweep_restart;
  reg [6:0] sweep_elapsed;

  wire sweep_load = word_last | reset_held;
  wire sweep_clk;

  clock_gate u_gate_sweep (
    .clk         (clk),
    .enable      (sweep_load),
    .test_enable (scan_en),
    .gated_clk   (sweep_clk)
  );

  always @(posedge sweep_clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_qualified <= 1'b0;
      sweep_restart   <= 1'b0;
      sweep_elapsed   <= 7'd0;
    end else begin
      sweep_qualified <= window_full;
      sweep_restart   <= frame_restart_seen;
      sweep_elapsed   <= frame_gap;
    end
  end

  // best of the sweep, ties to the lower entry
  reg              best_found;
  reg signed [7:0] best_score;
  reg        [5:0] best_entry;
  reg              sweep_done;

  wire best_beaten = !best_found || (score > best_score) || ((score == best_score) && (score_entry < best_entry));
  wire best_take   = score_valid && score_entry_valid && (score_first || best_beaten);
  wire best_load   = (score_valid && score_first) || best_take;
  wire best_clk;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      sweep_done <= 1'b0;
    else
      sweep_done <= score_valid && score_last;
  end

  clock_gate u_gate_best (
    .clk         (clk),
    .enable      (best_load),
    .test_enable (scan_en),
    .gated_clk   (best_clk)
  );

  // the first score of a sweep clears best_found even for an invalid entry, and score and entry
  // then hold because the correlator's score of an invalid entry can be stale. best_found stays
  // on the ungated clock, so that a reset held from power-up clears it without a gate edge.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      best_found <= 1'b0;
    else if (best_load)
      best_found <= score_entry_valid;
  end

  always @(posedge best_clk) begin
    if (score_entry_valid) begin
      best_score <= score;
      best_entry <= score_entry;
    end
  end

  // previous sweep
  reg              previous_qualified;
  reg              previous_found;
  reg signed [7:0] previous_score;

  wire previous_load = sweep_done | reset_held;
  wire previous_clk;
  wire previous_score_clk;

  clock_gate u_gate_previous_score (
    .clk         (clk),
    .enable      (sweep_done),
    .test_enable (scan_en),
    .gated_clk   (previous_score_clk)
  );

  clock_gate u_gate_previous (
    .clk         (clk),
    .enable      (previous_load),
    .test_enable (scan_en),
    .gated_clk   (previous_clk)
  );

  always @(posedge previous_clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_qualified <= 1'b0;
      previous_found     <= 1'b0;
    end else begin
      previous_qualified <= sweep_qualified;
      previous_found     <= best_found;
    end
  end

  always @(posedge previous_score_clk) begin
    previous_score <= best_score;
  end

  // candidate, confirmation and release
  reg              candidate_valid;
  reg              candidate_confirmed;
  reg signed [7:0] candidate_score;
  reg        [5:0] candidate_entry;
  reg        [6:0] release_count;

  wire pending   = candidate_valid && !candidate_confirmed;
  wire reporting = candidate_valid && candidate_confirmed;
  wire late      = frame_gap > LATE_GAP;
  wire beaten    = best_found && (best_score > candidate_score);
  wire forms     = sweep_qualified && previous_qualified && best_found && (best_score >= threshold) && (!previous_found || (best_score > previous_score));

  wire drop      = pending && (late || (sweep_done && sweep_restart));
  wire confirm   = pending && sweep_done && !sweep_restart && !beaten;
  wire discard   = pending && sweep_done && beaten;
  wire start     = sweep_done && forms && !reporting;
  wire release_now = reporting && (release_count == 7'd0);

  wire candidate_load = start || drop || discard || release_now || confirm || reset_held;
  wire candidate_clk;

  clock_gate u_gate_candidate (
    .clk         (clk),
    .enable      (candidate_load),
    .test_enable (scan_en),
    .gated_clk   (candidate_clk)
  );

  always @(posedge candidate_clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_valid     <= 1'b0;
      candidate_confirmed <= 1'b0;
    end else if (start) begin
      candidate_valid     <= 1'b1;
      candidate_confirmed <= 1'b0;
    end else if (drop || discard || release_now) begin
      candidate_valid     <= 1'b0;
      candidate_confirmed <= 1'b0;
    end else if (confirm) begin
      candidate_confirmed <= 1'b1;
    end
  end

  always @(posedge candidate_clk) begin
    if (start) begin
      candidate_score <= best_score;
      candidate_entry <= best_entry;
    end
  end

  // release count
  wire release_load = start || candidate_valid;
  wire release_clk;

  clock_gate u_gate_release (
    .clk         (clk),
    .enable      (release_load),
    .test_enable (scan_en),
    .gated_clk   (release_clk)
  );

  always @(posedge release_clk) begin
    if (start)
      release_count <= RELEASE_BASE[6:0] - sweep_elapsed;
    else
      release_count <= release_count - 7'd1;
  end

  // outputs, zero between reports so that the lanes can be ORed
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_report       <= 1'b0;
      lane_report_entry <= 6'd0;
      lane_report_score <= 8'd0;
      lane_dropped      <= 1'b0;
    end else begin
      lane_report       <= release_now;
      lane_report_entry <= release_now ? candidate_entry : 6'd0;
      lane_report_score <= release_now ? candidate_score : 8'd0;
      lane_dropped      <= drop;
    end
  end

endmodule
