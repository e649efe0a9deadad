module group_lane #(
  parameter CORR_SYMBOLS = 40,
  parameter CHANNEL      = 0
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        reset_held,
  input  wire        scan_en,
  input  wire        demod_valid,
  input  wire [3:0]  demod_channel,
  input  wire        demod_restart,
  input  wire [2:0]  demod_soft,
  input  wire        list_word_valid,
  input  wire [5:0]  list_entry,
  input  wire [31:0] list_address,
  input  wire [31:0] list_mask,
  input  wire        list_entry_valid,
  input  wire [79:0] threshold,
  output wire        lane_report,
  output wire [5:0]  lane_report_entry,
  output wire [7:0]  lane_report_score,
  output wire        lane_dropped
);

  localparam SWEEP_WORDS = 64;

  wire frame_event = demod_valid && (demod_channel == CHANNEL);

  // window
  wire [3*CORR_SYMBOLS-1:0] symbols;
  wire                      window_full;

  group_window #(
    .SYMBOLS (CORR_SYMBOLS)
  ) u_window (
    .clk     (clk),
    .rst_n   (rst_n),
    .reset_held (reset_held),
    .scan_en (scan_en),
    .shift   (frame_event),
    .restart (demod_restart),
    .soft_value (demod_soft),
    .symbols (symbols),
    .full    (window_full)
  );

  // sweep over the next 64 list words after the shift
  reg [6:0] sweep_remaining;

  wire word_valid = list_word_valid && (sweep_remaining != 7'd0);
  wire word_first = word_valid && (sweep_remaining == SWEEP_WORDS);
  wire word_last  = word_valid && (sweep_remaining == 7'd1);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      sweep_remaining <= 7'd0;
    else if (frame_event)
      sweep_remaining <= SWEEP_WORDS;
    else if (word_valid)
      sweep_remaining <= sweep_remaining - 7'd1;
  end

  // correlator
  wire signed [7:0] score;
  wire        [5:0] score_entry;
  wire              score_entry_valid;
  wire              score_valid;
  wire              score_first;
  wire              score_last;

  group_correlator #(
    .SYMBOLS (CORR_SYMBOLS)
  ) u_correlator (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .symbols           (symbols),
    .list_address      (list_address),
    .list_mask         (list_mask),
    .list_entry        (list_entry),
    .list_entry_valid  (list_entry_valid),
    .word_valid        (word_valid),
    .word_first        (word_first),
    .word_last         (word_last),
    .score             (score),
    .score_entry       (score_entry),
    .score_entry_valid (score_entry_valid),
    .score_valid       (score_valid),
    .score_first       (score_first),
    .score_last        (score_last)
  );

  // peak qualifier
  group_qualifier u_qualifier (
    .clk               (clk),
    .rst_n             (rst_n),
    .reset_held        (reset_held),
    .scan_en           (scan_en),
    .threshold         (threshold[8*CHANNEL+7:8*CHANNEL]),
    .frame_event       (frame_event),
    .frame_restart     (demod_restart),
    .window_full       (window_full),
    .word_last         (word_last),
    .score             (score),
    .score_entry       (score_entry),
    .score_entry_valid (score_entry_valid),
    .score_valid       (score_valid),
    .score_first       (score_first),
    .score_last        (score_last),
    .lane_report       (lane_report),
    .lane_report_entry (lane_report_entry),
    .lane_report_score (lane_report_score),
    .lane_dropped      (lane_dropped)
  );

endmodule
