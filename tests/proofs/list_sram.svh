  // list macro output on each side, as the kit's model has it: a read loads it, and a write or a
  // cycle without chip enable holds it, since the wrapper reads only when it does not write. both
  // sides write alike, so a read of one address in the same cycle gives both the same word.
  reg        past = 1'b0;
  reg        base_read;
  reg        gated_read;
  reg [5:0]  base_address;
  reg [5:0]  gated_address;
  reg [63:0] base_word;
  reg [63:0] gated_word;

  always @(posedge clk) begin
    past          <= 1'b1;
    base_read     <= base__sram_enable & ~base__sram_write;
    gated_read    <= gated__sram_enable & ~gated__sram_write;
    base_address  <= base__sram_address;
    gated_address <= gated__sram_address;
    base_word     <= base__sram_read_data;
    gated_word    <= gated__sram_read_data;
  end

  always @* begin
    if ($initstate)
      assume (base__sram_read_data == gated__sram_read_data);
    if (past && !base_read)
      assume (base__sram_read_data == base_word);
    if (past && !gated_read)
      assume (gated__sram_read_data == gated_word);
    if (past && base_read && gated_read && base_address == gated_address)
      assume (base__sram_read_data == gated__sram_read_data);
  end

  always @* begin
    sram_write_strobe: assert ((base__sram_enable & base__sram_write) == (gated__sram_enable & gated__sram_write));
  end
