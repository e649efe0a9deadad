module group_correlator #(
  parameter SYMBOLS = 40
) (
  input  wire                 clk,
  input  wire                 rst_n,
  input  wire                 scan_en,
  input  wire [3*SYMBOLS-1:0] symbols,
  input  wire [31:0]          list_address,
  input  wire [31:0]          list_mask,
  input  wire [5:0]           list_entry,
  input  wire                 list_entry_valid,
  input  wire                 word_valid,
  input  wire                 word_first,
  input  wire                 word_last,
  output reg  signed [7:0]    score,
  output reg  [5:0]           score_entry,
  output wire                 score_entry_valid,
  output wire                 score_valid,
  output wire                 score_first,
  output wire                 score_last
);

  localparam PREAMBLE = SYMBOLS - 32;
  localparam GROUPS   = (SYMBOLS + 9) / 10;

  // the lane copy of the broadcast word holds the 64 term selects, fewer bits than the terms,
  // and loads each broadcast bit once per lane
  reg [31:0] word_address;
  reg [31:0] word_mask;

  // each stage loads only for a valid entry within the sweep, the only score that the qualifier takes
  wire word_load = list_entry_valid & word_valid;
  wire word_clk;

  clock_gate u_gate_word (
    .clk         (clk),
    .enable      (word_load),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always @(posedge word_clk) begin
    word_address <= list_address;
    word_mask    <= list_mask;
  end

  // masked terms
  // the last word of a sweep meets the window here at most 66 cycles after the shift, which is
  // the last cycle before the shift of a frame 66 cycles later takes effect
  wire [3*SYMBOLS-1:0] terms;

  genvar s;

  generate
    for (s = 0; s < SYMBOLS; s = s + 1) begin : g_term
      localparam BIT    = (s >= PREAMBLE) ? s - PREAMBLE : 0;
      localparam INVERT = (s >= PREAMBLE) ? 0 : (PREAMBLE - s) % 2;

      wire       expected = word_address[BIT] ^ INVERT[0];
      wire       compared = word_mask[BIT];
      wire [2:0] value    = symbols[3*s+2:3*s];

      assign terms[3*s+2:3*s] = compared ? (expected ? value : -value) : 3'd0;
    end
  endgenerate

  // entry and sweep markers beside the word, partial and score registers
  reg [5:0] entry_delay [0:1];
  reg [2:0] entry_valid_delay;
  reg [2:0] valid_delay;
  reg [2:0] first_delay;
  reg [2:0] last_delay;

  // first tree stage, groups of ten terms
  reg [6*GROUPS-1:0] partials;

  wire partials_load = entry_valid_delay[0] & valid_delay[0];
  wire partials_clk;

  clock_gate u_gate_partials (
    .clk         (clk),
    .enable      (partials_load),
    .test_enable (scan_en),
    .gated_clk   (partials_clk)
  );

  genvar g;

  generate
    for (g = 0; g < GROUPS; g = g + 1) begin : g_group
      localparam FIRST = 10 * g;
      localparam LAST  = (10 * g + 9 < SYMBOLS) ? 10 * g + 9 : SYMBOLS - 1;

      reg signed [5:0] sum;
      integer          t;

      always @(*) begin
        sum = 6'sd0;
        for (t = FIRST; t <= LAST; t = t + 1)
          sum = sum + {{3{terms[3*t+2]}}, terms[3*t +: 3]};
      end

      always @(posedge partials_clk) begin
        partials[6*g+5:6*g] <= sum;
      end
    end
  endgenerate

  // second tree stage
  reg signed [7:0] total;
  integer          p;

  always @(*) begin
    total = 8'sd0;
    for (p = 0; p < GROUPS; p = p + 1)
      total = total + {{2{partials[6*p+5]}}, partials[6*p +: 6]};
  end

  wire score_load = entry_valid_delay[1] & valid_delay[1];
  wire score_clk;

  clock_gate u_gate_score (
    .clk         (clk),
    .enable      (score_load),
    .test_enable (scan_en),
    .gated_clk   (score_clk)
  );

  always @(posedge score_clk) begin
    score       <= total;
    score_entry <= entry_delay[1];
  end

  // markers
  always @(posedge clk) begin
    entry_delay[0] <= list_entry;
    entry_delay[1] <= entry_delay[0];
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid_delay <= 3'd0;
      valid_delay       <= 3'd0;
      first_delay       <= 3'd0;
      last_delay        <= 3'd0;
    end else begin
      entry_valid_delay <= {entry_valid_delay[1:0], list_entry_valid};
      valid_delay       <= {valid_delay[1:0], word_valid};
      first_delay       <= {first_delay[1:0], word_first};
      last_delay        <= {last_delay[1:0], word_last};
    end
  end

  assign score_entry_valid = entry_valid_delay[2];
  assign score_valid       = valid_delay[2];
  assign score_first       = first_delay[2];
  assign score_last        = last_delay[2];

endmodule
