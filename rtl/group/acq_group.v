module acq_group #(
  parameter CORR_SYMBOLS = 32
) (
  input  wire        core_clk,
  input  wire        core_rst_n,
  input  wire        sample_valid,
  input  wire        sample_first,
  input  wire        sample_restart,
  input  wire [11:0] sample_i,
  input  wire [11:0] sample_q,
  input  wire        config_valid,
  input  wire        config_write,
  input  wire [7:0]  config_addr,
  input  wire [31:0] config_wdata,
  output wire        config_ready,
  output wire [31:0] config_rdata,
  output wire        report_valid,
  output wire [31:0] report_data,
  output wire        replay_valid,
  input  wire        replay_ready,
  output wire        replay_first,
  output wire        replay_last,
  output wire [3:0]  replay_channel,
  output wire [7:0]  replay_number,
  output wire        replay_lost,
  output wire [7:0]  replay_data,
  input  wire        scan_en,
  input  wire        test_mode,
  input  wire [7:0]  scan_in,
  output wire [7:0]  scan_out
);

  // chains are stitched after the floorplan
  assign scan_out = 8'd0;

  wire rst_n;
  wire reset_held;

  reset_sync u_rst (
    .clk        (core_clk),
    .rst_n_in   (core_rst_n),
    .test_mode  (test_mode),
    .rst_n_out  (rst_n),
    .reset_held (reset_held)
  );

  // demodulator
  wire       demod_valid;
  wire [3:0] demod_channel;
  wire       demod_restart;
  wire [7:0] demod_frequency;
  wire [2:0] demod_soft;

  group_demod u_demod (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .reset_held      (reset_held),
    .scan_en         (scan_en),
    .sample_valid    (sample_valid),
    .sample_first    (sample_first),
    .sample_restart  (sample_restart),
    .sample_i        (sample_i),
    .sample_q        (sample_q),
    .demod_valid     (demod_valid),
    .demod_channel   (demod_channel),
    .demod_first     (),
    .demod_restart   (demod_restart),
    .demod_frequency (demod_frequency),
    .demod_soft      (demod_soft)
  );

  // list
  wire        list_request;
  wire        list_request_write;
  wire [5:0]  list_request_entry;
  wire [31:0] list_request_mask;
  wire [31:0] list_stage;
  wire        list_done;
  wire [63:0] list_read_word;
  wire [63:0] list_valid;
  wire        list_sram_enable;
  wire        list_sram_write;
  wire [5:0]  list_sram_address;
  wire [63:0] list_sram_write_data;
  wire [63:0] list_sram_read_data;
  wire        list_word_valid;
  wire [5:0]  list_entry;
  wire [31:0] list_address;
  wire [31:0] list_mask;
  wire        list_entry_valid;

  group_list u_list_ctrl (
    .clk                (core_clk),
    .rst_n              (rst_n),
    .reset_held         (reset_held),
    .scan_en            (scan_en),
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
    .clk        (core_clk),
    .enable     (list_sram_enable),
    .write      (list_sram_write),
    .addr       (list_sram_address),
    .write_data (list_sram_write_data),
    .write_mask ({64{1'b1}}),
    .read_data  (list_sram_read_data)
  );

  // lanes
  wire [79:0] threshold;
  wire [9:0]  lane_report;
  wire [59:0] lane_report_entry;
  wire [79:0] lane_report_score;
  wire [9:0]  lane_dropped;

  group_lane #(
    .CORR_SYMBOLS (CORR_SYMBOLS),
    .CHANNEL      (0)
  ) u_lane0 (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .reset_held        (reset_held),
    .scan_en           (scan_en),
    .demod_valid       (demod_valid),
    .demod_channel     (demod_channel),
    .demod_restart     (demod_restart),
    .demod_soft        (demod_soft),
    .list_word_valid   (list_word_valid),
    .list_entry        (list_entry),
    .list_address      (list_address),
    .list_mask         (list_mask),
    .list_entry_valid  (list_entry_valid),
    .threshold         (threshold),
    .lane_report       (lane_report[0]),
    .lane_report_entry (lane_report_entry[5:0]),
    .lane_report_score (lane_report_score[7:0]),
    .lane_dropped      (lane_dropped[0])
  );

  group_lane #(
    .CORR_SYMBOLS (CORR_SYMBOLS),
    .CHANNEL      (1)
  ) u_lane1 (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .reset_held        (reset_held),
    .scan_en           (scan_en),
    .demod_valid       (demod_valid),
    .demod_channel     (demod_channel),
    .demod_restart     (demod_restart),
    .demod_soft        (demod_soft),
    .list_word_valid   (list_word_valid),
    .list_entry        (list_entry),
    .list_address      (list_address),
    .list_mask         (list_mask),
    .list_entry_valid  (list_entry_valid),
    .threshold         (threshold),
    .lane_report       (lane_report[1]),
    .lane_report_entry (lane_report_entry[11:6]),
    .lane_report_score (lane_report_score[15:8]),
    .lane_dropped      (lane_dropped[1])
  );

  group_lane #(
    .CORR_SYMBOLS (CORR_SYMBOLS),
    .CHANNEL      (2)
  ) u_lane2 (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .reset_held        (reset_held),
    .scan_en           (scan_en),
    .demod_valid       (demod_valid),
    .demod_channel     (demod_channel),
    .demod_restart     (demod_restart),
    .demod_soft        (demod_soft),
    .list_word_valid   (list_word_valid),
    .list_entry        (list_entry),
    .list_address      (list_address),
    .list_mask         (list_mask),
    .list_entry_valid  (list_entry_valid),
    .threshold         (threshold),
    .lane_report       (lane_report[2]),
    .lane_report_entry (lane_report_entry[17:12]),
    .lane_report_score (lane_report_score[23:16]),
    .lane_dropped      (lane_dropped[2])
  );

  group_lane #(
    .CORR_SYMBOLS (CORR_SYMBOLS),
    .CHANNEL      (3)
  ) u_lane3 (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .reset_held        (reset_held),
    .scan_en           (scan_en),
    .demod_valid       (demod_valid),
    .demod_channel     (demod_channel),
    .demod_restart     (demod_restart),
    .demod_soft        (demod_soft),
    .list_word_valid   (list_word_valid),
    .list_entry        (list_entry),
    .list_address      (list_address),
    .list_mask         (list_mask),
    .list_entry_valid  (list_entry_valid),
    .threshold         (threshold),
    .lane_report       (lane_report[3]),
    .lane_report_entry (lane_report_entry[23:18]),
    .lane_report_score (lane_report_score[31:24]),
    .lane_dropped      (lane_dropped[3])
  );

  group_lane #(
    .CORR_SYMBOLS (CORR_SYMBOLS),
    .CHANNEL      (4)
  ) u_lane4 (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .reset_held        (reset_held),
    .scan_en           (scan_en),
    .demod_valid       (demod_valid),
    .demod_channel     (demod_channel),
    .demod_restart     (demod_restart),
    .demod_soft        (demod_soft),
    .list_word_valid   (list_word_valid),
    .list_entry        (list_entry),
    .list_address      (list_address),
    .list_mask         (list_mask),
    .list_entry_valid  (list_entry_valid),
    .threshold         (threshold),
    .lane_report       (lane_report[4]),
    .lane_report_entry (lane_report_entry[29:24]),
    .lane_report_score (lane_report_score[39:32]),
    .lane_dropped      (lane_dropped[4])
  );

  group_lane #(
    .CORR_SYMBOLS (CORR_SYMBOLS),
    .CHANNEL      (5)
  ) u_lane5 (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .reset_held        (reset_held),
    .scan_en           (scan_en),
    .demod_valid       (demod_valid),
    .demod_channel     (demod_channel),
    .demod_restart     (demod_restart),
    .demod_soft        (demod_soft),
    .list_word_valid   (list_word_valid),
    .list_entry        (list_entry),
    .list_address      (list_address),
    .list_mask         (list_mask),
    .list_entry_valid  (list_entry_valid),
    .threshold         (threshold),
    .lane_report       (lane_report[5]),
    .lane_report_entry (lane_report_entry[35:30]),
    .lane_report_score (lane_report_score[47:40]),
    .lane_dropped      (lane_dropped[5])
  );

  group_lane #(
    .CORR_SYMBOLS (CORR_SYMBOLS),
    .CHANNEL      (6)
  ) u_lane6 (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .reset_held        (reset_held),
    .scan_en           (scan_en),
    .demod_valid       (demod_valid),
    .demod_channel     (demod_channel),
    .demod_restart     (demod_restart),
    .demod_soft        (demod_soft),
    .list_word_valid   (list_word_valid),
    .list_entry        (list_entry),
    .list_address      (list_address),
    .list_mask         (list_mask),
    .list_entry_valid  (list_entry_valid),
    .threshold         (threshold),
    .lane_report       (lane_report[6]),
    .lane_report_entry (lane_report_entry[41:36]),
    .lane_report_score (lane_report_score[55:48]),
    .lane_dropped      (lane_dropped[6])
  );

  group_lane #(
    .CORR_SYMBOLS (CORR_SYMBOLS),
    .CHANNEL      (7)
  ) u_lane7 (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .reset_held        (reset_held),
    .scan_en           (scan_en),
    .demod_valid       (demod_valid),
    .demod_channel     (demod_channel),
    .demod_restart     (demod_restart),
    .demod_soft        (demod_soft),
    .list_word_valid   (list_word_valid),
    .list_entry        (list_entry),
    .list_address      (list_address),
    .list_mask         (list_mask),
    .list_entry_valid  (list_entry_valid),
    .threshold         (threshold),
    .lane_report       (lane_report[7]),
    .lane_report_entry (lane_report_entry[47:42]),
    .lane_report_score (lane_report_score[63:56]),
    .lane_dropped      (lane_dropped[7])
  );

  group_lane #(
    .CORR_SYMBOLS (CORR_SYMBOLS),
    .CHANNEL      (8)
  ) u_lane8 (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .reset_held        (reset_held),
    .scan_en           (scan_en),
    .demod_valid       (demod_valid),
    .demod_channel     (demod_channel),
    .demod_restart     (demod_restart),
    .demod_soft        (demod_soft),
    .list_word_valid   (list_word_valid),
    .list_entry        (list_entry),
    .list_address      (list_address),
    .list_mask         (list_mask),
    .list_entry_valid  (list_entry_valid),
    .threshold         (threshold),
    .lane_report       (lane_report[8]),
    .lane_report_entry (lane_report_entry[53:48]),
    .lane_report_score (lane_report_score[71:64]),
    .lane_dropped      (lane_dropped[8])
  );

  group_lane #(
    .CORR_SYMBOLS (CORR_SYMBOLS),
    .CHANNEL      (9)
  ) u_lane9 (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .reset_held        (reset_held),
    .scan_en           (scan_en),
    .demod_valid       (demod_valid),
    .demod_channel     (demod_channel),
    .demod_restart     (demod_restart),
    .demod_soft        (demod_soft),
    .list_word_valid   (list_word_valid),
    .list_entry        (list_entry),
    .list_address      (list_address),
    .list_mask         (list_mask),
    .list_entry_valid  (list_entry_valid),
    .threshold         (threshold),
    .lane_report       (lane_report[9]),
    .lane_report_entry (lane_report_entry[59:54]),
    .lane_report_score (lane_report_score[79:72]),
    .lane_dropped      (lane_dropped[9])
  );

  // report port
  wire       replay_request;
  wire [3:0] replay_request_channel;
  wire [7:0] replay_request_number;
  wire       report_skipped;
  wire [9:0] replay_busy;

  group_report u_report (
    .clk                    (core_clk),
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

  // history
  wire [9:0]  replay_protect;
  wire        read_request;
  wire [7:0]  read_address;
  wire        read_high;
  wire [7:0]  history_pointer;
  wire        history_write_next;
  wire [9:0]  history_lost;
  wire [3:0]  lost_count;
  wire        history_low_enable;
  wire        history_high_enable;
  wire        history_write;
  wire [7:0]  history_address;
  wire [63:0] history_low_write_data;
  wire [15:0] history_high_write_data;
  wire [63:0] history_low_write_mask;
  wire [15:0] history_high_write_mask;
  wire [63:0] history_low_read_data;
  wire [15:0] history_high_read_data;

  group_history u_history (
    .clk                (core_clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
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
    .clk        (core_clk),
    .enable     (history_low_enable),
    .write      (history_write),
    .addr       (history_address),
    .write_data (history_low_write_data),
    .write_mask (history_low_write_mask),
    .read_data  (history_low_read_data)
  );

  sram_256x16 u_hist_hi (
    .clk        (core_clk),
    .enable     (history_high_enable),
    .write      (history_write),
    .addr       (history_address),
    .write_data (history_high_write_data),
    .write_mask (history_high_write_mask),
    .read_data  (history_high_read_data)
  );

  // replay port
  wire replay_done;

  group_replay u_replay (
    .clk                    (core_clk),
    .rst_n                  (rst_n),
    .reset_held             (reset_held),
    .scan_en                (scan_en),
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

  // configuration port
  group_config #(
    .CORR_SYMBOLS (CORR_SYMBOLS)
  ) u_config (
    .clk                (core_clk),
    .rst_n              (rst_n),
    .reset_held         (reset_held),
    .scan_en            (scan_en),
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

endmodule
