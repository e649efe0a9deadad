module group_history (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        sample_valid,
  input  wire        sample_first,
  input  wire        demod_valid,
  input  wire [3:0]  demod_channel,
  input  wire [7:0]  demod_frequency,
  input  wire        read_request,
  input  wire [7:0]  read_address,
  input  wire        read_high,
  input  wire [9:0]  replay_protect,
  output reg  [7:0]  history_pointer,
  output reg         history_write_next,
  output reg  [9:0]  history_lost,
  output reg  [3:0]  lost_count,
  output reg         low_enable,
  output reg         high_enable,
  output reg         sram_write,
  output reg  [7:0]  sram_address,
  output wire [63:0] low_write_data,
  output wire [15:0] high_write_data,
  output wire [63:0] low_write_mask,
  output wire [15:0] high_write_mask
);

  localparam CHANNELS = 10;

  // frame samples, one byte per channel, each behind a gate of its own
  wire [79:0] frame_word;
  integer     c;
  genvar      g;

  generate
    for (g = 0; g < CHANNELS; g = g + 1) begin : frame_byte
      wire frame_load = demod_valid & (demod_channel == g);
      wire frame_clk;

      clock_gate u_gate_frame (
        .clk         (clk),
        .enable      (frame_load),
        .test_enable (scan_en),
        .gated_clk   (frame_clk)
      );

      reg [7:0] value;

      always @(posedge frame_clk) begin
        value <= demod_frequency;
      end

      assign frame_word[8 * g +: 8] = value;
    end
  endgenerate

  assign low_write_data  = frame_word[63:0];
  assign high_write_data = frame_word[79:64];

  // write timer, the word goes to the macro 40 cycles after sample_first
  reg [5:0] countdown;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      countdown          <= 6'd0;
      history_write_next <= 1'b0;
    end else begin
      if (sample_valid & sample_first)
        countdown <= 6'd39;
      else if (countdown != 6'd0)
        countdown <= countdown - 6'd1;
      history_write_next <= (countdown == 6'd2);
    end
  end

  // macro inputs, all straight from registers
  reg [9:0] byte_enable;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_enable   <= 1'b0;
      high_enable  <= 1'b0;
      sram_write   <= 1'b0;
      sram_address <= 8'd0;
      byte_enable  <= 10'd0;
    end else if (history_write_next) begin
      low_enable   <= 1'b1;
      high_enable  <= 1'b1;
      sram_write   <= 1'b1;
      sram_address <= history_pointer;
      byte_enable  <= ~replay_protect;
    end else begin
      low_enable   <= read_request & ~read_high;
      high_enable  <= read_request & read_high;
      sram_write   <= 1'b0;
      sram_address <= read_address;
    end
  end

  genvar b;
  generate
    for (b = 0; b < 8; b = b + 1) begin : low_mask
      assign low_write_mask[8 * b +: 8] = {8{byte_enable[b]}};
    end
    for (b = 0; b < 2; b = b + 1) begin : high_mask
      assign high_write_mask[8 * b +: 8] = {8{byte_enable[8 + b]}};
    end
  endgenerate

  // write pointer and lost samples
  wire       writing = low_enable & sram_write;
  reg  [3:0] masked_count;
  wire [7:0] lost_address [0:CHANNELS-1];

  always @* begin
    masked_count = 4'd0;
    for (c = 0; c < CHANNELS; c = c + 1)
      masked_count = masked_count + {3'd0, ~byte_enable[c]};
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history_pointer <= 8'd0;
      lost_count      <= 4'd0;
    end else begin
      if (writing)
        history_pointer <= history_pointer + 8'd1;
      lost_count <= writing ? masked_count : 4'd0;
    end
  end

  // a channel stays flagged until the ring has overwritten its last masked byte
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history_lost <= 10'd0;
    end else if (writing) begin
      for (c = 0; c < CHANNELS; c = c + 1) begin
        if (!byte_enable[c])
          history_lost[c] <= 1'b1;
        else if (lost_address[c] == history_pointer)
          history_lost[c] <= 1'b0;
      end
    end
  end

  generate
    for (g = 0; g < CHANNELS; g = g + 1) begin : lost_entry
      wire lost_load = writing & ~byte_enable[g];
      wire lost_clk;

      clock_gate u_gate_lost (
        .clk         (clk),
        .enable      (lost_load),
        .test_enable (scan_en),
        .gated_clk   (lost_clk)
      );

      reg [7:0] value;

      always @(posedge lost_clk) begin
        value <= history_pointer;
      end

      assign lost_address[g] = value;
    end
  endgenerate

endmodule
