module acq_adc_fifo (
  input  wire        adc_clk,
  input  wire        adc_rst_n,
  input  wire        adc_valid,
  input  wire [31:0] adc_data,
  input  wire        core_clk,
  input  wire        core_rst_n,
  input  wire        scan_en,
  output wire        word_valid,
  output wire [31:0] word_data,
  output wire        word_break,
  input  wire        word_ready,
  output wire        adc_clear,
  output wire [15:0] adc_dropped,
  output wire        adc_overflow
);

  function [4:0] to_gray5;
    input [4:0] value;
    to_gray5 = value ^ (value >> 1);
  endfunction

  function [4:0] from_gray5;
    input [4:0] value;
    integer i;
    begin
      from_gray5[4] = value[4];
      for (i = 3; i >= 0; i = i - 1)
        from_gray5[i] = from_gray5[i + 1] ^ value[i];
    end
  endfunction

  function [15:0] to_gray16;
    input [15:0] value;
    to_gray16 = value ^ (value >> 1);
  endfunction

  function [15:0] from_gray16;
    input [15:0] value;
    integer i;
    begin
      from_gray16[15] = value[15];
      for (i = 14; i >= 0; i = i - 1)
        from_gray16[i] = from_gray16[i + 1] ^ value[i];
    end
  endfunction

  // converter port register
  reg        port_valid;
  reg [31:0] port_data;

  always @(posedge adc_clk or negedge adc_rst_n) begin
    if (!adc_rst_n)
      port_valid <= 1'b0;
    else
      port_valid <= adc_valid;
  end

  always @(posedge adc_clk) begin
    port_data <= adc_data;
  end

  // core reset and read pointer seen from adc_clk
  wire       core_running;
  reg  [4:0] read_gray;
  wire [4:0] read_gray_sync;

  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_core_running_sync (
    .clk   (adc_clk),
    .rst_n (adc_rst_n),
    .d     (core_rst_n),
    .q     (core_running)
  );

  sync_2ff #(
    .WIDTH       (5),
    .RESET_VALUE (5'b0)
  ) u_read_sync (
    .clk   (adc_clk),
    .rst_n (adc_rst_n),
    .d     (read_gray),
    .q     (read_gray_sync)
  );

  // write side
  reg  [4:0] write_bin;
  reg  [4:0] write_gray;
  reg        full;
  reg        break_pending;
  reg        overflow_toggle;
  reg [15:0] dropped_bin;
  reg [15:0] dropped_gray;
  reg [16 * 33 - 1:0] store;

  wire [4:0]  read_bin_sync = from_gray5(read_gray_sync);
  wire        write_accept = port_valid & core_running & ~full;
  wire        word_dropped = port_valid & ~write_accept;
  wire [4:0]  write_bin_next = write_bin + {4'b0, write_accept};
  wire [4:0]  write_gray_next = to_gray5(write_bin_next);
  wire [15:0] dropped_bin_next = dropped_bin + {15'b0, word_dropped};
  wire [15:0] dropped_gray_next = to_gray16(dropped_bin_next);

  // the full flag is registered so that a read pointer torn by a core reset is masked by core_running first
  always @(posedge adc_clk or negedge adc_rst_n) begin
    if (!adc_rst_n) begin
      write_bin  <= 5'd0;
      write_gray <= 5'd0;
      full       <= 1'b0;
    end else if (!core_running) begin
      write_bin  <= 5'd0;
      write_gray <= 5'd0;
      full       <= 1'b0;
    end else begin
      write_bin  <= write_bin_next;
      write_gray <= write_gray_next;
      full       <= write_bin_next == {~read_bin_sync[4], read_bin_sync[3:0]};
    end
  end

  // storage, one gated clock per entry
  genvar entry;
  generate
    for (entry = 0; entry < 16; entry = entry + 1) begin : g_entry
      wire entry_load = write_accept & (write_bin[3:0] == entry);
      wire entry_clk;

      clock_gate u_gate (
        .clk         (adc_clk),
        .enable      (entry_load),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        store[33 * entry +: 33] <= {break_pending, port_data};
      end
    end
  endgenerate

  always @(posedge adc_clk or negedge adc_rst_n) begin
    if (!adc_rst_n)
      break_pending <= 1'b1;
    else if (!core_running || word_dropped)
      break_pending <= 1'b1;
    else if (write_accept)
      break_pending <= 1'b0;
  end

  always @(posedge adc_clk or negedge adc_rst_n) begin
    if (!adc_rst_n)
      overflow_toggle <= 1'b0;
    else if (!core_running)
      overflow_toggle <= 1'b0;
    else if (port_valid && full)
      overflow_toggle <= ~overflow_toggle;
  end

  // drop count, kept through a core reset
  always @(posedge adc_clk or negedge adc_rst_n) begin
    if (!adc_rst_n) begin
      dropped_bin  <= 16'd0;
      dropped_gray <= 16'd0;
    end else begin
      dropped_bin  <= dropped_bin_next;
      dropped_gray <= dropped_gray_next;
    end
  end

  // converter reset and write side seen from core_clk
  wire        adc_running;
  wire [4:0]  write_gray_sync;
  wire [15:0] dropped_gray_sync;
  wire        overflow_toggle_sync;

  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_adc_running_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (adc_rst_n),
    .q     (adc_running)
  );

  sync_2ff #(
    .WIDTH       (5),
    .RESET_VALUE (5'b0)
  ) u_write_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (write_gray),
    .q     (write_gray_sync)
  );

  sync_2ff #(
    .WIDTH       (16),
    .RESET_VALUE (16'b0)
  ) u_dropped_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (dropped_gray),
    .q     (dropped_gray_sync)
  );

  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_overflow_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (overflow_toggle),
    .q     (overflow_toggle_sync)
  );

  assign adc_clear = ~adc_running;

  // read side
  reg  [4:0] read_bin;
  reg        filled;

  wire [4:0] write_bin_sync = from_gray5(write_gray_sync);
  wire       read_advance = word_valid & word_ready;
  wire [4:0] read_bin_next = read_bin + {4'b0, read_advance};
  wire [4:0] read_gray_next = to_gray5(read_bin_next);

  // filled is registered for the same reason as full: a write pointer torn by a converter reset
  // reaches it one cycle after adc_running has fallen
  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_bin  <= 5'd0;
      read_gray <= 5'd0;
      filled    <= 1'b0;
    end else if (!adc_running) begin
      read_bin  <= 5'd0;
      read_gray <= 5'd0;
      filled    <= 1'b0;
    end else begin
      read_bin  <= read_bin_next;
      read_gray <= read_gray_next;
      filled    <= write_bin_sync != read_bin_next;
    end
  end

  wire [32:0] head = store[33 * read_bin[3:0] +: 33];

  assign word_valid = filled & adc_running;
  assign word_data  = head[31:0];
  assign word_break = head[32] & filled;

  // drop count and overflow in core_clk
  reg [15:0] dropped_core;
  reg        overflow_seen;
  reg        overflow_pulse;

  wire [15:0] dropped_sync_bin = from_gray16(dropped_gray_sync);

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      dropped_core <= 16'd0;
    else if (!adc_running)
      dropped_core <= 16'd0;
    else
      dropped_core <= dropped_sync_bin;
  end

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      overflow_seen  <= 1'b0;
      overflow_pulse <= 1'b0;
    end else begin
      overflow_seen  <= overflow_toggle_sync;
      overflow_pulse <= overflow_toggle_sync ^ overflow_seen;
    end
  end

  // both outputs are masked by adc_running, which falls no later than a count or toggle torn by a converter reset
  assign adc_dropped  = adc_running ? dropped_core : 16'd0;
  assign adc_overflow = overflow_pulse & adc_running;

endmodule
