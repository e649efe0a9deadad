module reset_sync (
  input  wire clk,
  input  wire rst_n_in,
  input  wire test_mode,
  output wire rst_n_out,
  output wire reset_held
);

  reg stage1;
  reg stage2;

  always @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // in test mode the port reset bypasses the stages, so a scan shift through them cannot reset the domain
  assign rst_n_out = test_mode ? rst_n_in : stage2;

  // the reset for clock gate enables, from the register alone, so that no path runs from the
  // reset port to a gate. in test mode the bypass resets the flops directly and a gate opened by
  // the register would load them for two cycles after the release, so it stays low there
  assign reset_held = ~stage2 & ~test_mode;

endmodule
