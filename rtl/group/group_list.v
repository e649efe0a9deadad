module group_list (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        reset_held,
  input  wire        scan_en,
  input  wire        list_request,
  input  wire        list_request_write,
  input  wire [5:0]  list_request_entry,
  input  wire [31:0] list_request_mask,
  input  wire [31:0] list_stage,
  output reg         list_done,
  output reg  [63:0] list_read_word,
  output reg  [63:0] list_valid,
  output reg         sram_enable,
  output reg         sram_write,
  output reg  [5:0]  sram_address,
  output wire [63:0] sram_write_data,
  input  wire [63:0] sram_read_data,
  output reg         list_word_valid,
  output reg  [5:0]  list_entry,
  output reg  [31:0] list_address,
  output reg  [31:0] list_mask,
  output reg         list_entry_valid
);

  localparam SLOT = 7'd64;

  // rotation, position of the access held in the sram registers
  reg  [6:0] position;
  reg        access_word;
  reg        access_slot;

  wire [6:0] position_next = (position == SLOT) ? 7'd0 : position + 7'd1;
  wire       slot_next     = (position_next == SLOT);
  wire       slot_taken    = slot_next & list_request;

  // a sweep read is enabled only for a valid entry
  // the slot write of this edge lands in the flags before the read, so its flag is taken from the request
  wire [5:0] read_entry       = position_next[5:0];
  wire       read_entry_write = sram_enable & sram_write & (sram_address == read_entry);
  wire       read_entry_valid = read_entry_write ? |list_request_mask : list_valid[read_entry];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position     <= SLOT;
      access_word  <= 1'b0;
      access_slot  <= 1'b0;
      sram_enable  <= 1'b0;
      sram_write   <= 1'b0;
      sram_address <= 6'd0;
    end else begin
      position    <= position_next;
      access_word <= ~slot_next;
      access_slot <= slot_taken;
      sram_enable <= slot_next ? slot_taken : read_entry_valid;
      sram_write  <= slot_taken & list_request_write;
      if (slot_next)
        sram_address <= list_request_entry;
      else
        sram_address <= position_next[5:0];
    end
  end

  assign sram_write_data = {list_request_mask, list_stage};

  // valid flags change with the slot write, at the same edge as the macro
  wire valid_load = (sram_enable & sram_write) | reset_held;
  wire valid_clk;

  clock_gate u_gate_valid (
    .clk         (clk),
    .enable      (valid_load),
    .test_enable (scan_en),
    .gated_clk   (valid_clk)
  );

  always @(posedge valid_clk or negedge rst_n) begin
    if (!rst_n)
      list_valid <= 64'd0;
    else
      list_valid[sram_address] <= |list_request_mask;
  end

  // read pipeline
  reg       fetch_word;
  reg       fetch_slot;
  reg [5:0] fetch_entry;
  reg       fetch_valid;
  reg       captured_word;
  reg [5:0] captured_entry;
  reg       captured_valid;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_word     <= 1'b0;
      fetch_slot     <= 1'b0;
      fetch_valid    <= 1'b0;
      fetch_entry    <= 6'd0;
      captured_word  <= 1'b0;
      captured_valid <= 1'b0;
      captured_entry <= 6'd0;
      list_done      <= 1'b0;
    end else begin
      fetch_word     <= access_word;
      fetch_slot     <= access_slot;
      fetch_valid    <= list_valid[sram_address];
      fetch_entry    <= sram_address;
      captured_word  <= fetch_word;
      captured_valid <= fetch_valid;
      captured_entry <= fetch_entry;
      list_done      <= fetch_slot;
    end
  end

  // capture at the macro, no logic in front of this register
  // the macro holds its output between accesses, so the capture loads only after one
  // the enable flop has no reset, so an access just before a reset is still captured
  reg sram_accessed;

  always @(posedge clk) begin
    sram_accessed <= sram_enable;
  end

  wire capture_load = sram_accessed;
  wire capture_clk;

  clock_gate u_gate_capture (
    .clk         (clk),
    .enable      (capture_load),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always @(posedge capture_clk) begin
    list_read_word <= sram_read_data;
  end

  // broadcast to the lanes
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      list_word_valid  <= 1'b0;
      list_entry_valid <= 1'b0;
      list_entry       <= 6'd0;
    end else begin
      list_word_valid  <= captured_word;
      list_entry_valid <= captured_word & captured_valid;
      list_entry       <= captured_entry;
    end
  end

  // the lanes take the word only with list_entry_valid, which loads beside it from the same terms
  wire broadcast_load = captured_word & captured_valid;
  wire broadcast_clk;

  clock_gate u_gate_broadcast (
    .clk         (clk),
    .enable      (broadcast_load),
    .test_enable (scan_en),
    .gated_clk   (broadcast_clk)
  );

  always @(posedge broadcast_clk) begin
    list_address <= list_read_word[31:0];
    list_mask    <= list_read_word[63:32];
  end

endmodule
