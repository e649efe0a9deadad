module group_config #(
  parameter CORR_SYMBOLS = 40
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        reset_held,
  input  wire        scan_en,
  input  wire        config_valid,
  input  wire        config_write,
  input  wire [7:0]  config_addr,
  input  wire [31:0] config_wdata,
  output reg         config_ready,
  output reg  [31:0] config_rdata,
  output wire        list_request,
  output wire        list_request_write,
  output wire [5:0]  list_request_entry,
  output reg  [31:0] list_request_mask,
  output reg  [31:0] list_stage,
  input  wire        list_done,
  input  wire [63:0] list_read_word,
  input  wire [63:0] list_valid,
  output wire [79:0] threshold,
  input  wire        report_event,
  input  wire        skip_event,
  input  wire [9:0]  lane_dropped,
  input  wire [3:0]  lost_count,
  input  wire        replay_done
);

  localparam CHANNELS = 10;

  // request decode
  reg       list_waiting;
  reg       waiting_write;
  reg [5:0] waiting_entry;
  reg       waiting_address_half;

  wire accept      = config_valid & ~config_ready & ~list_waiting;
  wire list_access = ~config_addr[7] & (~config_addr[6] | ~config_write);
  wire list_accept = accept & list_access;
  wire register_accept = accept & ~list_access;

  // the slot may be the next cycle, so the first cycle of a list request goes to the list straight from the port
  assign list_request       = list_accept | list_waiting;
  assign list_request_write = list_waiting ? waiting_write : config_write;
  assign list_request_entry = list_waiting ? waiting_entry : config_addr[5:0];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      list_waiting <= 1'b0;
    else if (list_accept)
      list_waiting <= 1'b1;
    else if (list_done)
      list_waiting <= 1'b0;
  end

  // held request. reset is a load term of every gated group with a reset: a reset that is low
  // from the start has no falling edge, and such flops then take their reset values at a clock edge
  wire request_load = list_accept | reset_held;
  wire mask_load    = list_accept;
  wire request_clk;
  wire mask_clk;

  clock_gate u_gate_request (
    .clk         (clk),
    .enable      (request_load),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  clock_gate u_gate_mask (
    .clk         (clk),
    .enable      (mask_load),
    .test_enable (scan_en),
    .gated_clk   (mask_clk)
  );

  always @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting_write        <= 1'b0;
      waiting_entry        <= 6'd0;
      waiting_address_half <= 1'b0;
    end else begin
      waiting_write        <= config_write;
      waiting_entry        <= config_addr[5:0];
      waiting_address_half <= config_addr[6];
    end
  end

  always @(posedge mask_clk) begin
    list_request_mask <= config_wdata;
  end

  // counters
  reg [15:0] reports;
  reg [15:0] candidates_dropped;
  reg [15:0] replays_skipped;
  reg [15:0] samples_lost;
  reg [15:0] replays;
  reg [9:0]  dropped;
  reg [3:0]  dropped_count;
  integer    c;

  always @* begin
    dropped_count = 4'd0;
    for (c = 0; c < CHANNELS; c = c + 1)
      dropped_count = dropped_count + {3'd0, dropped[c]};
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      dropped <= 10'd0;
    else
      dropped <= lane_dropped;
  end

  // each counter has a gate of its own, open in the cycles that it counts
  wire reports_load            = report_event | reset_held;
  wire candidates_dropped_load = (|dropped) | reset_held;
  wire replays_skipped_load    = skip_event | reset_held;
  wire samples_lost_load       = (|lost_count) | reset_held;
  wire replays_load            = replay_done | reset_held;
  wire reports_clk;
  wire candidates_dropped_clk;
  wire replays_skipped_clk;
  wire samples_lost_clk;
  wire replays_clk;

  clock_gate u_gate_reports (
    .clk         (clk),
    .enable      (reports_load),
    .test_enable (scan_en),
    .gated_clk   (reports_clk)
  );

  clock_gate u_gate_candidates_dropped (
    .clk         (clk),
    .enable      (candidates_dropped_load),
    .test_enable (scan_en),
    .gated_clk   (candidates_dropped_clk)
  );

  clock_gate u_gate_replays_skipped (
    .clk         (clk),
    .enable      (replays_skipped_load),
    .test_enable (scan_en),
    .gated_clk   (replays_skipped_clk)
  );

  clock_gate u_gate_samples_lost (
    .clk         (clk),
    .enable      (samples_lost_load),
    .test_enable (scan_en),
    .gated_clk   (samples_lost_clk)
  );

  clock_gate u_gate_replays (
    .clk         (clk),
    .enable      (replays_load),
    .test_enable (scan_en),
    .gated_clk   (replays_clk)
  );

  always @(posedge reports_clk or negedge rst_n) begin
    if (!rst_n)
      reports <= 16'd0;
    else
      reports <= reports + 16'd1;
  end

  always @(posedge candidates_dropped_clk or negedge rst_n) begin
    if (!rst_n)
      candidates_dropped <= 16'd0;
    else
      candidates_dropped <= candidates_dropped + {12'd0, dropped_count};
  end

  always @(posedge replays_skipped_clk or negedge rst_n) begin
    if (!rst_n)
      replays_skipped <= 16'd0;
    else
      replays_skipped <= replays_skipped + 16'd1;
  end

  always @(posedge samples_lost_clk or negedge rst_n) begin
    if (!rst_n)
      samples_lost <= 16'd0;
    else
      samples_lost <= samples_lost + {12'd0, lost_count};
  end

  always @(posedge replays_clk or negedge rst_n) begin
    if (!rst_n)
      replays <= 16'd0;
    else
      replays <= replays + 16'd1;
  end

  // register read
  reg [31:0] register_value;

  always @* begin
    register_value = 32'd0;
    case (config_addr)
      8'h80:   register_value = list_stage;
      8'h81:   register_value = list_valid[31:0];
      8'h82:   register_value = list_valid[63:32];
      8'h88:   register_value = CORR_SYMBOLS;
      8'hA0:   register_value = {16'd0, reports};
      8'hA1:   register_value = {16'd0, candidates_dropped};
      8'hA2:   register_value = {16'd0, replays_skipped};
      8'hA3:   register_value = {16'd0, samples_lost};
      8'hA4:   register_value = {16'd0, replays};
      default: register_value = 32'd0;
    endcase
    for (c = 0; c < CHANNELS; c = c + 1) begin
      if (config_addr == 8'h90 + c[7:0])
        register_value = {24'd0, threshold[8 * c +: 8]};
    end
  end

  // register write, a gate for each register
  wire register_write = register_accept & config_write;
  wire stage_load     = (register_write & (config_addr == 8'h80)) | reset_held;
  wire stage_clk;

  clock_gate u_gate_stage (
    .clk         (clk),
    .enable      (stage_load),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n)
      list_stage <= 32'd0;
    else
      list_stage <= config_wdata;
  end

  genvar t;

  generate
    for (t = 0; t < CHANNELS; t = t + 1) begin : threshold_register
      wire threshold_load = (register_write & (config_addr == 8'h90 + t)) | reset_held;
      wire threshold_clk;

      clock_gate u_gate_threshold (
        .clk         (clk),
        .enable      (threshold_load),
        .test_enable (scan_en),
        .gated_clk   (threshold_clk)
      );

      reg [7:0] value;

      always @(posedge threshold_clk or negedge rst_n) begin
        if (!rst_n)
          value <= 8'h7F;
        else
          value <= config_wdata[7:0];
      end

      assign threshold[8 * t +: 8] = value;
    end
  endgenerate

  // response
  wire rdata_load = register_accept | (list_waiting & list_done) | reset_held;
  wire rdata_clk;

  clock_gate u_gate_rdata (
    .clk         (clk),
    .enable      (rdata_load),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      config_ready <= 1'b0;
    else
      config_ready <= register_accept | (list_waiting & list_done);
  end

  always @(posedge rdata_clk or negedge rst_n) begin
    if (!rst_n)
      config_rdata <= 32'd0;
    else if (register_accept)
      config_rdata <= config_write ? 32'd0 : register_value;
    else if (waiting_write)
      config_rdata <= 32'd0;
    else if (waiting_address_half)
      config_rdata <= list_read_word[31:0];
    else
      config_rdata <= list_read_word[63:32];
  end

endmodule
