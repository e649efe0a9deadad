module acq_ahb (
  input  wire        ahb_clk,
  input  wire        ahb_port_rst_n,
  input  wire        ahb_rst_n,
  input  wire        ahb_reset_held,
  input  wire        ahb_hsel,
  input  wire [15:0] ahb_haddr,
  input  wire [1:0]  ahb_htrans,
  input  wire        ahb_hwrite,
  input  wire [2:0]  ahb_hsize,
  input  wire [31:0] ahb_hwdata,
  input  wire        ahb_hready,
  output wire        ahb_hreadyout,
  output wire        ahb_hresp,
  output wire [31:0] ahb_hrdata,
  input  wire        core_clk,
  input  wire        core_rst_n,
  input  wire        scan_en,
  output reg         access_valid,
  output reg         access_write,
  output reg  [15:2] access_addr,
  output reg  [31:0] access_wdata,
  input  wire        access_ready,
  input  wire [31:0] access_rdata
);

  localparam [2:0] READY       = 3'd0;
  localparam [2:0] WAIT_FREE   = 3'd1;
  localparam [2:0] WAIT_ACK    = 3'd2;
  localparam [2:0] ERROR_FIRST = 3'd3;
  localparam [2:0] ERROR_LAST  = 3'd4;

  // core side of the handshake, in Gray order so that its synchronized copy is always a real state
  localparam [1:0] IDLE    = 2'b00;
  localparam [1:0] BUSY    = 2'b01;
  localparam [1:0] DONE    = 2'b11;
  localparam [1:0] RELEASE = 2'b10;

  reg  [1:0] core_state;
  reg        request;
  wire [1:0] core_state_sync;
  wire       core_running;

  // the slave starts a request only when it sees the core side idle, so an answer that outlived an ahb reset
  // is never taken for the next access
  sync_2ff #(
    .WIDTH       (2),
    .RESET_VALUE (BUSY)
  ) u_core_state_sync (
    .clk   (ahb_clk),
    .rst_n (ahb_rst_n),
    .d     (core_state),
    .q     (core_state_sync)
  );

  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_core_running_sync (
    .clk   (ahb_clk),
    .rst_n (ahb_rst_n),
    .d     (core_rst_n),
    .q     (core_running)
  );

  // address phase
  wire transfer  = ahb_hsel & ahb_hready & ahb_htrans[1];
  wire supported = (ahb_hsize == 3'b010) & (ahb_haddr[1:0] == 2'b00);

  // an address phase taken while the reset synchronizer still holds the slave waits in early_pending
  // for the state machine's first edge, whichever edge the synchronizer releases at. the flop has no
  // reset, since the release may meet the edge that takes the address phase. the master keeps
  // ahb_htrans at idle during the port reset, so every edge there clears the flop, and the port reset
  // masks it at ahb_hreadyout until the first edge.
  reg  fresh;
  reg  early_pending;
  reg  early_supported;

  always @(posedge ahb_clk or negedge ahb_rst_n) begin
    if (!ahb_rst_n)
      fresh <= 1'b1;
    else
      fresh <= 1'b0;
  end

  always @(posedge ahb_clk) begin
    early_pending <= fresh & (transfer | (early_pending & ~ahb_hready));
    if (transfer)
      early_supported <= supported;
  end

  wire early = fresh & early_pending;

  // data phase
  reg  [2:0]  state;
  reg         hreadyout;
  reg         hresp;
  reg  [31:0] hrdata;
  reg  [15:2] hold_addr;
  reg         hold_write;
  reg  [31:0] hold_wdata;
  reg  [31:0] answer;

  always @(posedge ahb_clk or negedge ahb_rst_n) begin
    if (!ahb_rst_n) begin
      state     <= READY;
      hreadyout <= 1'b1;
      hresp     <= 1'b0;
      request   <= 1'b0;
    end else begin
      case (state)
        WAIT_FREE: begin
          if (core_state_sync == IDLE) begin
            if (core_running) begin
              request <= 1'b1;
              state   <= WAIT_ACK;
            end else begin
              hresp <= 1'b1;
              state <= ERROR_FIRST;
            end
          end
        end
        WAIT_ACK: begin
          if (!core_running) begin
            request <= 1'b0;
            hresp   <= 1'b1;
            state   <= ERROR_FIRST;
          end else if (core_state_sync == DONE) begin
            request   <= 1'b0;
            hreadyout <= 1'b1;
            state     <= READY;
          end
        end
        ERROR_FIRST: begin
          hreadyout <= 1'b1;
          state     <= ERROR_LAST;
        end
        default: begin
          if (early ? early_supported : (transfer && supported)) begin
            hreadyout <= 1'b0;
            hresp     <= 1'b0;
            state     <= WAIT_FREE;
          end else if (early || transfer) begin
            hreadyout <= 1'b0;
            hresp     <= 1'b1;
            state     <= ERROR_FIRST;
          end else begin
            hreadyout <= 1'b1;
            hresp     <= 1'b0;
            state     <= READY;
          end
        end
      endcase
    end
  end

  // read data of the bus, its gate also open in reset as a reset from power-up has no edge in simulation
  wire hrdata_load = ((state == WAIT_ACK) & core_running & (core_state_sync == DONE)) | ahb_reset_held;
  wire hrdata_clk;

  clock_gate u_gate_hrdata (
    .clk         (ahb_clk),
    .enable      (hrdata_load),
    .test_enable (scan_en),
    .gated_clk   (hrdata_clk)
  );

  always @(posedge hrdata_clk or negedge ahb_rst_n) begin
    if (!ahb_rst_n)
      hrdata <= 32'd0;
    else
      hrdata <= answer;
  end

  // request fields, stable from the rise of request until the core side has taken them
  wire address_phase = (state == READY) | (state == ERROR_LAST);
  wire hold_load     = address_phase & transfer;
  wire hold_clk;

  clock_gate u_gate_hold (
    .clk         (ahb_clk),
    .enable      (hold_load),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always @(posedge hold_clk) begin
    hold_addr  <= ahb_haddr[15:2];
    hold_write <= ahb_hwrite;
  end

  wire hold_data_load = state == WAIT_FREE;
  wire hold_data_clk;

  clock_gate u_gate_hold_data (
    .clk         (ahb_clk),
    .enable      (hold_data_load),
    .test_enable (scan_en),
    .gated_clk   (hold_data_clk)
  );

  always @(posedge hold_data_clk) begin
    hold_wdata <= ahb_hwdata;
  end

  assign ahb_hreadyout = hreadyout & ~(early & ahb_port_rst_n);
  assign ahb_hresp     = hresp;
  assign ahb_hrdata    = hrdata;

  // core side
  wire request_sync;

  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (request),
    .q     (request_sync)
  );

  // a request that loses its ahb side to a reset still completes here, and its answer is dropped
  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_state   <= IDLE;
      access_valid <= 1'b0;
    end else begin
      case (core_state)
        IDLE: begin
          if (request_sync) begin
            access_valid <= 1'b1;
            core_state   <= BUSY;
          end
        end
        BUSY: begin
          if (access_ready) begin
            access_valid <= 1'b0;
            core_state   <= DONE;
          end
        end
        DONE: begin
          if (!request_sync)
            core_state <= RELEASE;
        end
        default: begin
          core_state <= IDLE;
        end
      endcase
    end
  end

  // core copy of the request fields
  wire access_load = (core_state == IDLE) & request_sync;
  wire access_clk;

  clock_gate u_gate_access (
    .clk         (core_clk),
    .enable      (access_load),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always @(posedge access_clk) begin
    access_write <= hold_write;
    access_addr  <= hold_addr;
    access_wdata <= hold_wdata;
  end

  // answer, held until the slave has taken it
  wire answer_load = (core_state == BUSY) & access_ready;
  wire answer_clk;

  clock_gate u_gate_answer (
    .clk         (core_clk),
    .enable      (answer_load),
    .test_enable (scan_en),
    .gated_clk   (answer_clk)
  );

  always @(posedge answer_clk) begin
    answer <= access_rdata;
  end

endmodule
