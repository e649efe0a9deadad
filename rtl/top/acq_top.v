module acq_top (
  input  wire        core_clk,
  input  wire        core_rst_n,
  input  wire        adc_clk,
  input  wire        adc_rst_n,
  input  wire        adc_valid,
  input  wire [31:0] adc_data,
  input  wire        ahb_clk,
  input  wire        ahb_rst_n,
  input  wire        ahb_hsel,
  input  wire [15:0] ahb_haddr,
  input  wire [1:0]  ahb_htrans,
  input  wire        ahb_hwrite,
  input  wire [2:0]  ahb_hsize,
  input  wire [31:0] ahb_hwdata,
  input  wire        ahb_hready,
  output wire        ahb_hreadyout,
  output wire        ahb_hresp,
  output wire [31:0] ahb_hrdata,
  output wire        m_axis_tvalid,
  output wire [63:0] m_axis_tdata,
  output wire        m_axis_tlast,
  input  wire        m_axis_tready,
  input  wire        scan_en,
  input  wire        test_mode,
  input  wire [9:0]  scan_in,
  output wire [9:0]  scan_out
);

  // reset synchronizers
  wire core_reset_n;
  wire adc_reset_n;
  wire ahb_reset_n;
  wire core_reset_held;
  wire ahb_reset_held;

  reset_sync u_rst_core (
    .clk        (core_clk),
    .rst_n_in   (core_rst_n),
    .test_mode  (test_mode),
    .rst_n_out  (core_reset_n),
    .reset_held (core_reset_held)
  );

  reset_sync u_rst_adc (
    .clk        (adc_clk),
    .rst_n_in   (adc_rst_n),
    .test_mode  (test_mode),
    .rst_n_out  (adc_reset_n),
    .reset_held ()
  );

  reset_sync u_rst_ahb (
    .clk        (ahb_clk),
    .rst_n_in   (ahb_rst_n),
    .test_mode  (test_mode),
    .rst_n_out  (ahb_reset_n),
    .reset_held (ahb_reset_held)
  );

  // converter fifo
  wire        word_valid;
  wire [31:0] word_data;
  wire        word_break;
  wire        word_ready;
  wire        adc_clear;
  wire [15:0] adc_dropped;
  wire        adc_overflow;

  acq_adc_fifo u_adc (
    .adc_clk      (adc_clk),
    .adc_rst_n    (adc_reset_n),
    .adc_valid    (adc_valid),
    .adc_data     (adc_data),
    .core_clk     (core_clk),
    .core_rst_n   (core_reset_n),
    .scan_en      (scan_en),
    .word_valid   (word_valid),
    .word_data    (word_data),
    .word_break   (word_break),
    .word_ready   (word_ready),
    .adc_clear    (adc_clear),
    .adc_dropped  (adc_dropped),
    .adc_overflow (adc_overflow)
  );

  // channelizer
  wire [5:0]  bin_base;
  wire        coef_valid;
  wire        coef_write;
  wire [6:0]  coef_addr;
  wire [31:0] coef_wdata;
  wire        coef_ready;
  wire [31:0] coef_rdata;
  wire [3:0]  sample_valid;
  wire [3:0]  sample_first;
  wire [3:0]  sample_restart;
  wire [47:0] sample_i;
  wire [47:0] sample_q;
  wire        frame_sent;
  wire        break_marked;

  acq_chan u_chan (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .adc_clear      (adc_clear),
    .scan_en        (scan_en),
    .word_valid     (word_valid),
    .word_data      (word_data),
    .word_break     (word_break),
    .word_ready     (word_ready),
    .bin_base       (bin_base),
    .coef_valid     (coef_valid),
    .coef_write     (coef_write),
    .coef_addr      (coef_addr),
    .coef_wdata     (coef_wdata),
    .coef_ready     (coef_ready),
    .coef_rdata     (coef_rdata),
    .sample_valid   (sample_valid),
    .sample_first   (sample_first),
    .sample_restart (sample_restart),
    .sample_i       (sample_i),
    .sample_q       (sample_q),
    .frame_sent     (frame_sent),
    .break_marked   (break_marked)
  );

  // configuration slave and register file
  wire         access_valid;
  wire         access_write;
  wire [15:2]  access_addr;
  wire [31:0]  access_wdata;
  wire         access_ready;
  wire [31:0]  access_rdata;
  wire [3:0]   config_valid;
  wire         config_write;
  wire [7:0]   config_addr;
  wire [31:0]  config_wdata;
  wire [3:0]   config_ready;
  wire [127:0] config_rdata;
  wire         report_overflow;
  wire         replay_off;

  acq_ahb u_ahb (
    .ahb_clk       (ahb_clk),
    .ahb_port_rst_n (ahb_rst_n),
    .ahb_rst_n     (ahb_reset_n),
    .ahb_reset_held (ahb_reset_held),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .core_clk      (core_clk),
    .core_rst_n    (core_reset_n),
    .scan_en       (scan_en),
    .access_valid  (access_valid),
    .access_write  (access_write),
    .access_addr   (access_addr),
    .access_wdata  (access_wdata),
    .access_ready  (access_ready),
    .access_rdata  (access_rdata)
  );

  acq_regs u_regs (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .reset_held      (core_reset_held),
    .scan_en         (scan_en),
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
    .adc_overflow    (adc_overflow),
    .report_overflow (report_overflow),
    .frame_sent      (frame_sent),
    .break_marked    (break_marked)
  );

  // partitions
  wire [3:0]   report_valid;
  wire [127:0] report_data;
  wire [3:0]   replay_valid;
  wire [3:0]   replay_ready;
  wire [3:0]   replay_last;
  wire [15:0]  replay_channel;
  wire [31:0]  replay_number;
  wire [3:0]   replay_lost;
  wire [31:0]  replay_data;
  wire [7:0]   chain_0_to_1;
  wire [7:0]   chain_1_to_2;
  wire [7:0]   chain_2_to_3;

  acq_group u_group0 (
    .core_clk       (core_clk),
    .core_rst_n     (core_reset_n),
    .sample_valid   (sample_valid[0]),
    .sample_first   (sample_first[0]),
    .sample_restart (sample_restart[0]),
    .sample_i       (sample_i[11:0]),
    .sample_q       (sample_q[11:0]),
    .config_valid   (config_valid[0]),
    .config_write   (config_write),
    .config_addr    (config_addr),
    .config_wdata   (config_wdata),
    .config_ready   (config_ready[0]),
    .config_rdata   (config_rdata[31:0]),
    .report_valid   (report_valid[0]),
    .report_data    (report_data[31:0]),
    .replay_valid   (replay_valid[0]),
    .replay_ready   (replay_ready[0]),
    .replay_first   (),
    .replay_last    (replay_last[0]),
    .replay_channel (replay_channel[3:0]),
    .replay_number  (replay_number[7:0]),
    .replay_lost    (replay_lost[0]),
    .replay_data    (replay_data[7:0]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[7:0]),
    .scan_out       (chain_0_to_1)
  );

  acq_group u_group1 (
    .core_clk       (core_clk),
    .core_rst_n     (core_reset_n),
    .sample_valid   (sample_valid[1]),
    .sample_first   (sample_first[1]),
    .sample_restart (sample_restart[1]),
    .sample_i       (sample_i[23:12]),
    .sample_q       (sample_q[23:12]),
    .config_valid   (config_valid[1]),
    .config_write   (config_write),
    .config_addr    (config_addr),
    .config_wdata   (config_wdata),
    .config_ready   (config_ready[1]),
    .config_rdata   (config_rdata[63:32]),
    .report_valid   (report_valid[1]),
    .report_data    (report_data[63:32]),
    .replay_valid   (replay_valid[1]),
    .replay_ready   (replay_ready[1]),
    .replay_first   (),
    .replay_last    (replay_last[1]),
    .replay_channel (replay_channel[7:4]),
    .replay_number  (replay_number[15:8]),
    .replay_lost    (replay_lost[1]),
    .replay_data    (replay_data[15:8]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (chain_0_to_1),
    .scan_out       (chain_1_to_2)
  );

  acq_group u_group2 (
    .core_clk       (core_clk),
    .core_rst_n     (core_reset_n),
    .sample_valid   (sample_valid[2]),
    .sample_first   (sample_first[2]),
    .sample_restart (sample_restart[2]),
    .sample_i       (sample_i[35:24]),
    .sample_q       (sample_q[35:24]),
    .config_valid   (config_valid[2]),
    .config_write   (config_write),
    .config_addr    (config_addr),
    .config_wdata   (config_wdata),
    .config_ready   (config_ready[2]),
    .config_rdata   (config_rdata[95:64]),
    .report_valid   (report_valid[2]),
    .report_data    (report_data[95:64]),
    .replay_valid   (replay_valid[2]),
    .replay_ready   (replay_ready[2]),
    .replay_first   (),
    .replay_last    (replay_last[2]),
    .replay_channel (replay_channel[11:8]),
    .replay_number  (replay_number[23:16]),
    .replay_lost    (replay_lost[2]),
    .replay_data    (replay_data[23:16]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (chain_1_to_2),
    .scan_out       (chain_2_to_3)
  );

  acq_group u_group3 (
    .core_clk       (core_clk),
    .core_rst_n     (core_reset_n),
    .sample_valid   (sample_valid[3]),
    .sample_first   (sample_first[3]),
    .sample_restart (sample_restart[3]),
    .sample_i       (sample_i[47:36]),
    .sample_q       (sample_q[47:36]),
    .config_valid   (config_valid[3]),
    .config_write   (config_write),
    .config_addr    (config_addr),
    .config_wdata   (config_wdata),
    .config_ready   (config_ready[3]),
    .config_rdata   (config_rdata[127:96]),
    .report_valid   (report_valid[3]),
    .report_data    (report_data[127:96]),
    .replay_valid   (replay_valid[3]),
    .replay_ready   (replay_ready[3]),
    .replay_first   (),
    .replay_last    (replay_last[3]),
    .replay_channel (replay_channel[15:12]),
    .replay_number  (replay_number[31:24]),
    .replay_lost    (replay_lost[3]),
    .replay_data    (replay_data[31:24]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (chain_2_to_3),
    .scan_out       ()
  );

  // report merger and stream
  acq_merge u_merge (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .reset_held      (core_reset_held),
    .scan_en         (scan_en),
    .report_valid    (report_valid),
    .report_data     (report_data),
    .replay_valid    (replay_valid),
    .replay_ready    (replay_ready),
    .replay_last     (replay_last),
    .replay_channel  (replay_channel),
    .replay_number   (replay_number),
    .replay_lost     (replay_lost),
    .replay_data     (replay_data),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tlast    (m_axis_tlast),
    .m_axis_tready   (m_axis_tready),
    .replay_off      (replay_off),
    .report_overflow (report_overflow)
  );

  // the chains are stitched in the layout flow, after the scan flops are inserted
  assign scan_out = 10'd0;

endmodule
