  // the history macros' outputs change only after a read, as in the kit's model. both sides drive
  // the macros alike, so their read data are shared.
  reg        past = 1'b0;
  reg        low_read;
  reg        high_read;
  reg [63:0] low_word;
  reg [15:0] high_word;

  always @(posedge clk) begin
    past      <= 1'b1;
    low_read  <= base__low_enable & ~base__sram_write;
    high_read <= base__high_enable & ~base__sram_write;
    low_word  <= low_read_data;
    high_word <= high_read_data;
  end

  always @* begin
    if (past && !low_read)
      assume (low_read_data == low_word);
    if (past && !high_read)
      assume (high_read_data == high_word);
  end
