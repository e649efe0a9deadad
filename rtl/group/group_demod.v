module group_demod (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        reset_held,
  input  wire        scan_en,
  input  wire        sample_valid,
  input  wire        sample_first,
  input  wire        sample_restart,
  input  wire [11:0] sample_i,
  input  wire [11:0] sample_q,
  output reg         demod_valid,
  output reg  [3:0]  demod_channel,
  output reg         demod_first,
  output reg         demod_restart,
  output reg  [7:0]  demod_frequency,
  output reg  [2:0]  demod_soft
);

  localparam CHANNELS = 10;

  // one vectoring step, result packed as {x, y, angle}
  function [39:0] vector_step;
    input signed [13:0] x;
    input signed [13:0] y;
    input        [11:0] angle;
    input integer       shift;
    input        [11:0] step;
    reg signed [13:0] x_shifted;
    reg signed [13:0] y_shifted;
    begin
      x_shifted = x >>> shift;
      y_shifted = y >>> shift;
      if (y[13] == 1'b0)
        vector_step = {x + y_shifted, y - x_shifted, angle + step};
      else
        vector_step = {x - y_shifted, y + x_shifted, angle - step};
    end
  endfunction

  // port registers
  reg        port_valid;
  reg        port_first;
  reg        port_restart;
  reg [11:0] port_i;
  reg [11:0] port_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid   <= 1'b0;
      port_first   <= 1'b0;
      port_restart <= 1'b0;
    end else begin
      port_valid   <= sample_valid;
      port_first   <= sample_first;
      port_restart <= sample_restart;
    end
  end

  always @(posedge clk) begin
    port_i <= sample_i;
    port_q <= sample_q;
  end

  // channel count within the frame, CHANNELS when no frame is open
  reg  [3:0] next_channel;
  reg        frame_restart;

  wire       frame_start         = port_valid & port_first;
  wire       sample_taken        = frame_start | (port_valid & (next_channel != CHANNELS));
  wire [3:0] sample_channel      = frame_start ? 4'd0 : next_channel;
  wire       sample_restart_flag = frame_start ? port_restart : frame_restart;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_channel  <= CHANNELS;
      frame_restart <= 1'b0;
    end else if (frame_start) begin
      next_channel  <= 4'd1;
      frame_restart <= port_restart;
    end else if (sample_taken) begin
      next_channel  <= next_channel + 4'd1;
    end
  end

  // pre-rotation into the right half plane
  wire signed [13:0] in_i = {{2{port_i[11]}}, port_i};
  wire signed [13:0] in_q = {{2{port_q[11]}}, port_q};
  wire               flip = in_i[13];
  wire signed [13:0] x0   = flip ? -in_i : in_i;
  wire signed [13:0] y0   = flip ? -in_q : in_q;
  wire        [11:0] z0   = flip ? 12'd2048 : 12'd0;

  // iterations 0 and 1
  wire [39:0] step0 = vector_step(x0, y0, z0, 0, 12'd512);
  wire [39:0] step1 = vector_step(step0[39:26], step0[25:12], step0[11:0], 1, 12'd302);

  reg [39:0] stage1;

  always @(posedge clk) begin
    stage1 <= step1;
  end

  // iterations 2 and 3
  wire [39:0] step2 = vector_step(stage1[39:26], stage1[25:12], stage1[11:0], 2, 12'd160);
  wire [39:0] step3 = vector_step(step2[39:26], step2[25:12], step2[11:0], 3, 12'd81);

  reg [39:0] stage2;

  always @(posedge clk) begin
    stage2 <= step3;
  end

  // iterations 4 and 5
  wire [39:0] step4 = vector_step(stage2[39:26], stage2[25:12], stage2[11:0], 4, 12'd41);
  wire [39:0] step5 = vector_step(step4[39:26], step4[25:12], step4[11:0], 5, 12'd20);

  reg [39:0] stage3;

  always @(posedge clk) begin
    stage3 <= step5;
  end

  // iterations 6 and 7, and the angle against the previous phase
  wire [7:0] previous_phase [0:CHANNELS-1];
  reg  [3:0] stage_channel  [1:4];

  wire [39:0] step6 = vector_step(stage3[39:26], stage3[25:12], stage3[11:0], 6, 12'd10);
  wire [39:0] step7 = vector_step(step6[39:26], step6[25:12], step6[11:0], 7, 12'd5);

  reg [7:0] previous_read;

  integer n;

  always @(*) begin
    previous_read = 8'd0;
    for (n = 0; n < CHANNELS; n = n + 1)
      if (stage_channel[3] == n)
        previous_read = previous_phase[n];
  end

  wire [11:0] step7_difference = step7[11:0] - {previous_read, 4'd0};

  reg [39:0] stage4;
  reg [11:0] stage4_difference;

  always @(posedge clk) begin
    stage4            <= step7;
    stage4_difference <= step7_difference;
  end

  // iterations 8 and 9 only pick the last two angle steps, folded here with the rounding offset 8
  wire signed [13:0] x8          = stage4[39:26];
  wire signed [13:0] y8          = stage4[25:12];
  wire signed [13:0] x8_shifted  = x8 >>> 8;
  wire               y8_positive = ~y8[13];
  wire signed [13:0] y9          = y8_positive ? y8 - x8_shifted : y8 + x8_shifted;
  wire               y9_positive = ~y9[13];

  reg [11:0] final_step;

  always @(*) begin
    case ({y8_positive, y9_positive})
      2'b11:   final_step = 12'd12;
      2'b10:   final_step = 12'd10;
      2'b01:   final_step = 12'd6;
      default: final_step = 12'd4;
    endcase
  end

  wire [11:0] phase_sum     = stage4[11:0] + final_step;
  wire [11:0] frequency_sum = stage4_difference + final_step;
  wire [7:0]  phase         = phase_sum[11:4];
  wire [7:0]  frequency     = frequency_sum[11:4];

  // soft value
  wire [7:0] magnitude  = frequency[7] ? -frequency : frequency;
  wire [1:0] level      = (magnitude[7:3] > 5'd3) ? 2'd3 : magnitude[4:3];
  wire [2:0] soft_value = frequency[7] ? -{1'b0, level} : {1'b0, level};

  // control pipeline
  reg [4:1] stage_valid;
  reg [4:1] stage_first;
  reg [4:1] stage_restart;

  integer k;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid   <= 4'd0;
      stage_first   <= 4'd0;
      stage_restart <= 4'd0;
      for (k = 1; k <= 4; k = k + 1)
        stage_channel[k] <= 4'd0;
    end else begin
      stage_valid   <= {stage_valid[3:1], sample_taken};
      stage_first   <= {stage_first[3:1], frame_start};
      stage_restart <= {stage_restart[3:1], sample_restart_flag};
      stage_channel[1] <= sample_channel;
      for (k = 2; k <= 4; k = k + 1)
        stage_channel[k] <= stage_channel[k-1];
    end
  end

  // outputs
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      demod_valid   <= 1'b0;
      demod_channel <= 4'd0;
      demod_first   <= 1'b0;
      demod_restart <= 1'b0;
    end else begin
      demod_valid   <= stage_valid[4];
      demod_channel <= stage_channel[4];
      demod_first   <= stage_first[4];
      demod_restart <= stage_restart[4];
    end
  end

  // previous phase, a gate for each channel. reset opens the gates too, since a reset that is low
  // from the start has no falling edge and these flops then take their reset value at a clock edge
  genvar c;

  generate
    for (c = 0; c < CHANNELS; c = c + 1) begin : previous_entry
      wire previous_load = (stage_valid[4] & (stage_channel[4] == c)) | reset_held;
      wire previous_clk;

      clock_gate u_gate_previous (
        .clk         (clk),
        .enable      (previous_load),
        .test_enable (scan_en),
        .gated_clk   (previous_clk)
      );

      reg [7:0] value;

      always @(posedge previous_clk or negedge rst_n) begin
        if (!rst_n)
          value <= 8'd0;
        else
          value <= phase;
      end

      assign previous_phase[c] = value;
    end
  endgenerate

  always @(posedge clk) begin
    demod_frequency <= stage_restart[4] ? 8'd0 : frequency;
    demod_soft      <= stage_restart[4] ? 3'd0 : soft_value;
  end

endmodule
