module acq_regs (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         reset_held,
  input  wire         scan_en,
  input  wire         access_valid,
  input  wire         access_write,
  input  wire [15:2]  access_addr,
  input  wire [31:0]  access_wdata,
  output reg          access_ready,
  output reg  [31:0]  access_rdata,
  output reg  [5:0]   bin_base,
  output reg          replay_off,
  output reg          coef_valid,
  output reg          coef_write,
  output reg  [6:0]   coef_addr,
  output reg  [31:0]  coef_wdata,
  input  wire         coef_ready,
  input  wire [31:0]  coef_rdata,
  output reg  [3:0]   config_valid,
  output reg          config_write,
  output reg  [7:0]   config_addr,
  output reg  [31:0]  config_wdata,
  input  wire [3:0]   config_ready,
  input  wire [127:0] config_rdata,
  input  wire [15:0]  adc_dropped,
  input  wire         adc_overflow,
  input  wire         report_overflow,
  input  wire         frame_sent,
  input  wire         break_marked
);

  localparam [31:0] BLOCK_ID = 32'h4D410104;

  // address decode
  wire local_space     = access_addr[15:6] == 10'd0;
  wire coef_space      = access_addr[15:9] == 7'b0000010;
  wire group_space     = access_addr[15:12] == 4'b0001;
  wire broadcast_space = access_addr[15:10] == 6'b001000;

  wire       busy  = coef_valid | (|config_valid);
  wire       start = access_valid & ~busy & ~access_ready;
  wire [3:0] group_select = 4'b0001 << access_addr[11:10];

  // local registers
  reg  [2:0]  status;
  reg  [63:0] time_count;
  reg  [31:0] time_high;
  reg  [15:0] report_dropped;
  reg  [15:0] breaks;
  reg  [31:0] frames;
  reg  [31:0] local_rdata;
  reg         count_off;

  wire local_write = start & local_space & access_write;
  wire local_read  = start & local_space & ~access_write;
  wire status_write    = local_write & (access_addr[5:2] == 4'h1);
  wire bin_base_write  = local_write & (access_addr[5:2] == 4'h2);
  wire control_write   = local_write & (access_addr[5:2] == 4'h3);
  wire time_low_read   = local_read & (access_addr[5:2] == 4'h4);

  always @(*) begin
    case (access_addr[5:2])
      4'h0:    local_rdata = BLOCK_ID;
      4'h1:    local_rdata = {29'd0, status};
      4'h2:    local_rdata = {26'd0, bin_base};
      4'h3:    local_rdata = {30'd0, count_off, replay_off};
      4'h4:    local_rdata = time_count[31:0];
      4'h5:    local_rdata = time_high;
      4'h6:    local_rdata = {16'd0, adc_dropped};
      4'h7:    local_rdata = {16'd0, report_dropped};
      4'h8:    local_rdata = {16'd0, breaks};
      4'h9:    local_rdata = frames;
      default: local_rdata = 32'd0;
    endcase
  end

  // event pulses, registered before the counters. report_overflow comes from a flop in the merger
  // at the far side of the die, so it is captured here before any logic.
  reg [3:0] events;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      events <= 4'd0;
    else
      events <= {frame_sent, break_marked, report_overflow, adc_overflow};
  end

  // an event in the cycle of a clearing write keeps its bit set
  wire [2:0] status_set   = events[2:0];
  wire [2:0] status_clear = status_write ? access_wdata[2:0] : 3'd0;

  // copy of the merger's timestamp counter. it has the same clock and reset, so both always hold
  // the same value, and the copy saves 64 wires between the strips.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      time_count <= 64'd0;
    else
      time_count <= time_count + 64'd1;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status         <= 3'd0;
      replay_off     <= 1'b0;
      count_off      <= 1'b0;
      report_dropped <= 16'd0;
      breaks         <= 16'd0;
      frames         <= 32'd0;
    end else begin
      status <= (status & ~status_clear) | status_set;
      if (control_write) begin
        replay_off <= access_wdata[0];
        count_off  <= access_wdata[1];
      end
      if (events[1] && !count_off)
        report_dropped <= report_dropped + 16'd1;
      if (events[2] && !count_off)
        breaks <= breaks + 16'd1;
      if (events[3] && !count_off)
        frames <= frames + 32'd1;
    end
  end

  // bin base. a reset held low from power-up has no falling edge in simulation, so every gate of a
  // register with a reset also opens in reset, and the register clears at the clock edges as before.
  wire bin_base_load = bin_base_write | reset_held;
  wire bin_base_clk;

  clock_gate u_gate_bin_base (
    .clk         (clk),
    .enable      (bin_base_load),
    .test_enable (scan_en),
    .gated_clk   (bin_base_clk)
  );

  always @(posedge bin_base_clk or negedge rst_n) begin
    if (!rst_n)
      bin_base <= 6'd45;
    else
      bin_base <= access_wdata[5:0];
  end

  // upper timestamp latched by a TIME_LO read
  wire time_high_load = time_low_read | reset_held;
  wire time_high_clk;

  clock_gate u_gate_time_high (
    .clk         (clk),
    .enable      (time_high_load),
    .test_enable (scan_en),
    .gated_clk   (time_high_clk)
  );

  always @(posedge time_high_clk or negedge rst_n) begin
    if (!rst_n)
      time_high <= 32'd0;
    else
      time_high <= time_count[63:32];
  end

  // coefficient and partition requests
  wire [3:0] config_taken = config_valid & config_ready;
  wire [3:0] config_left  = config_valid & ~config_ready;

  reg [31:0] config_answer;
  integer p;

  always @(*) begin
    config_answer = 32'd0;
    for (p = 0; p < 4; p = p + 1)
      if (config_taken[p])
        config_answer = config_answer | config_rdata[32 * p +: 32];
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_valid   <= 1'b0;
      config_valid <= 4'd0;
      access_ready <= 1'b0;
    end else begin
      access_ready <= 1'b0;
      if (start) begin
        if (coef_space) begin
          coef_valid <= 1'b1;
        end else if (group_space || broadcast_space) begin
          if (group_space)
            config_valid <= group_select;
          else if (access_write)
            config_valid <= 4'b1111;
          else
            config_valid <= 4'b0001;
        end else begin
          access_ready <= 1'b1;
        end
      end
      if (coef_valid && coef_ready) begin
        coef_valid   <= 1'b0;
        access_ready <= 1'b1;
      end
      if (|config_valid) begin
        config_valid <= config_left;
        if (config_left == 4'd0)
          access_ready <= 1'b1;
      end
    end
  end

  // coefficient request. the data has no reset, so its gate stays shut in reset.
  wire coef_data_load = start & coef_space;
  wire coef_load      = coef_data_load | reset_held;
  wire coef_clk;
  wire coef_data_clk;

  clock_gate u_gate_coef (
    .clk         (clk),
    .enable      (coef_load),
    .test_enable (scan_en),
    .gated_clk   (coef_clk)
  );

  always @(posedge coef_clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_write <= 1'b0;
      coef_addr  <= 7'd0;
    end else begin
      coef_write <= access_write;
      coef_addr  <= access_addr[8:2];
    end
  end

  clock_gate u_gate_coef_data (
    .clk         (clk),
    .enable      (coef_data_load),
    .test_enable (scan_en),
    .gated_clk   (coef_data_clk)
  );

  always @(posedge coef_data_clk) begin
    coef_wdata <= access_wdata;
  end

  // partition request
  wire config_data_load = start & (group_space | broadcast_space);
  wire config_load      = config_data_load | reset_held;
  wire config_clk;
  wire config_data_clk;

  clock_gate u_gate_config (
    .clk         (clk),
    .enable      (config_load),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      config_write <= 1'b0;
      config_addr  <= 8'd0;
    end else begin
      config_write <= access_write;
      config_addr  <= access_addr[9:2];
    end
  end

  clock_gate u_gate_config_data (
    .clk         (clk),
    .enable      (config_data_load),
    .test_enable (scan_en),
    .gated_clk   (config_data_clk)
  );

  always @(posedge config_data_clk) begin
    config_wdata <= access_wdata;
  end

  // read data of the access
  wire rdata_load = start | (coef_valid & coef_ready) | (|config_taken);
  wire rdata_clk;

  clock_gate u_gate_rdata (
    .clk         (clk),
    .enable      (rdata_load),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always @(posedge rdata_clk) begin
    if (start)
      access_rdata <= local_read ? local_rdata : 32'd0;
    else if (coef_valid && coef_ready)
      access_rdata <= coef_rdata;
    else
      access_rdata <= config_answer;
  end

endmodule
