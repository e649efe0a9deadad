module group_window #(
  parameter SYMBOLS = 40
) (
  input  wire                 clk,
  input  wire                 rst_n,
  input  wire                 reset_held,
  input  wire                 scan_en,
  input  wire                 shift,
  input  wire                 restart,
  input  wire [2:0]           soft_value,
  output wire [3*SYMBOLS-1:0] symbols,
  output wire                 full
);

  localparam [6:0] LENGTH = 2 * SYMBOLS;

  // window, w[0] in the low bits
  // the oldest value is never correlated and is not stored
  wire gated_clk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (shift),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  reg [3*LENGTH-4:0] samples;

  always @(posedge gated_clk) begin
    samples <= {samples[3*LENGTH-7:0], soft_value};
  end

  // symbol s (0 oldest) takes w[2(SYMBOLS-1-s)]
  genvar s;

  generate
    for (s = 0; s < SYMBOLS; s = s + 1) begin : g_symbol
      assign symbols[3*s+2:3*s] = samples[6*(SYMBOLS-1-s)+2:6*(SYMBOLS-1-s)];
    end
  endgenerate

  // fill count
  // the count changes only on a shift and shares the window's gate
  reg [6:0] fill;
  wire fill_clk;

  clock_gate u_gate_fill (
    .clk         (clk),
    .enable      (shift | reset_held),
    .test_enable (scan_en),
    .gated_clk   (fill_clk)
  );

  always @(posedge fill_clk or negedge rst_n) begin
    if (!rst_n)
      fill <= 7'd0;
    else if (restart)
      fill <= 7'd0;
    else if (fill != LENGTH)
      fill <= fill + 7'd1;
  end

  assign full = (fill == LENGTH);

endmodule
