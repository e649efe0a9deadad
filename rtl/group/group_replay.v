module group_replay (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        reset_held,
  input  wire        scan_en,
  input  wire        replay_request,
  input  wire [3:0]  replay_request_channel,
  input  wire [7:0]  replay_request_number,
  input  wire [7:0]  history_pointer,
  input  wire [9:0]  history_lost,
  input  wire        history_write_next,
  output wire [9:0]  replay_busy,
  output wire [9:0]  replay_protect,
  output wire        read_request,
  output wire [7:0]  read_address,
  output wire        read_high,
  input  wire [63:0] low_read_data,
  input  wire [15:0] high_read_data,
  output reg         replay_valid,
  input  wire        replay_ready,
  output reg         replay_first,
  output reg         replay_last,
  output reg  [3:0]  replay_channel,
  output reg  [7:0]  replay_number,
  output reg         replay_lost,
  output wire [7:0]  replay_data,
  output reg         replay_done
);

  localparam CHANNELS    = 10;
  localparam QUEUE_DEPTH = 9;

  // nine bytes between the read and the port cover the four cycles of read latency and the four history
  // writes that can fall into one replay, with one to spare
  localparam BUFFER_DEPTH = 9;

  // the first byte is offered OFFER_DELAY + 1 cycles after the replay became the head, once the engine
  // has read far enough ahead
  localparam OFFER_DELAY = 4'd9;

  reg        running;
  reg  [9:0] busy;
  reg  [7:0] taken_count;
  reg  [3:0] queue_count;

  wire taken     = replay_valid & replay_ready;
  wire finishing = running & taken & (taken_count == 8'd255);

  // channel masks
  reg [9:0] request_select;
  reg [9:0] running_select;
  reg       request_lost;
  integer   c;

  always @* begin
    request_select = 10'd0;
    running_select = 10'd0;
    request_lost   = 1'b0;
    for (c = 0; c < CHANNELS; c = c + 1) begin
      if (replay_request && replay_request_channel == c[3:0])
        request_select[c] = 1'b1;
      if (running && replay_channel == c[3:0])
        running_select[c] = 1'b1;
      if (replay_request_channel == c[3:0])
        request_lost = history_lost[c];
    end
  end

  assign replay_busy = busy & ~(finishing ? running_select : 10'd0);

  // start of the next replay, from the queue or straight from the report
  wire start_from_queue   = ~running & (queue_count != 4'd0);
  wire start_from_request = ~running & (queue_count == 4'd0) & replay_request;
  wire start              = start_from_queue | start_from_request;
  wire enqueue            = replay_request & ~start_from_request;

  // engine state, registers that change only under the terms of this enable. reset is a term too:
  // a reset that is low from the start has no falling edge, and the gated flops of this unit then
  // take their reset values at a clock edge
  reg  [3:0] offer_wait;
  reg  [2:0] read_stage;
  wire       push;

  wire state_load = start | taken
                  | (offer_wait != 4'd0)
                  | read_request
                  | (read_stage != 3'd0)
                  | push
                  | replay_request | finishing
                  | enqueue | start_from_queue
                  | reset_held;
  wire state_clk;

  clock_gate u_gate_state (
    .clk         (clk),
    .enable      (state_load),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  // queue of waiting replays, nine at most beside the running one, entry {lost, start, number, channel}
  wire [20:0] queue [0:QUEUE_DEPTH-1];
  wire [20:0] request_entry = {request_lost, history_pointer, replay_request_number, replay_request_channel};
  wire [20:0] head_entry    = start_from_queue ? queue[0] : request_entry;
  wire [3:0]  queue_index   = start_from_queue ? queue_count - 4'd1 : queue_count;

  // a start from the queue shifts every entry but the last, so it opens their gates
  genvar q;
  generate
    for (q = 0; q < QUEUE_DEPTH - 1; q = q + 1) begin : queue_entry
      wire queue_load = (enqueue & (queue_index == q)) | start_from_queue;
      wire queue_clk;

      clock_gate u_gate_queue (
        .clk         (clk),
        .enable      (queue_load),
        .test_enable (scan_en),
        .gated_clk   (queue_clk)
      );

      reg [20:0] value;

      always @(posedge queue_clk) begin
        value <= (enqueue && queue_index == q) ? request_entry : queue[q + 1];
      end

      assign queue[q] = value;
    end
  endgenerate

  wire queue_last_load = enqueue & (queue_index == QUEUE_DEPTH - 1);
  wire queue_last_clk;

  clock_gate u_gate_queue_last (
    .clk         (clk),
    .enable      (queue_last_load),
    .test_enable (scan_en),
    .gated_clk   (queue_last_clk)
  );

  reg [20:0] queue_last;

  always @(posedge queue_last_clk) begin
    queue_last <= request_entry;
  end

  assign queue[QUEUE_DEPTH - 1] = queue_last;

  always @(posedge state_clk or negedge rst_n) begin
    if (!rst_n)
      queue_count <= 4'd0;
    else
      queue_count <= queue_count + {3'd0, enqueue} - {3'd0, start_from_queue};
  end

  always @(posedge state_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 10'd0;
    end else begin
      if (finishing)
        busy <= (busy & ~running_select) | request_select;
      else
        busy <= busy | request_select;
    end
  end

  // running replay
  reg [7:0] start_address;
  reg [7:0] issue_address;
  reg [8:0] issue_count;
  reg [3:0] outstanding;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running        <= 1'b0;
      replay_channel <= 4'd0;
      replay_number  <= 8'd0;
      replay_lost    <= 1'b0;
      replay_done    <= 1'b0;
    end else begin
      replay_done <= finishing;
      if (start) begin
        running        <= 1'b1;
        replay_channel <= head_entry[3:0];
        replay_number  <= head_entry[11:4];
        replay_lost    <= head_entry[20];
      end else if (finishing) begin
        running        <= 1'b0;
      end
    end
  end

  wire start_load = start | reset_held;
  wire start_clk;

  clock_gate u_gate_start (
    .clk         (clk),
    .enable      (start_load),
    .test_enable (scan_en),
    .gated_clk   (start_clk)
  );

  always @(posedge start_clk or negedge rst_n) begin
    if (!rst_n)
      start_address <= 8'd0;
    else
      start_address <= head_entry[19:12];
  end

  // read issue, at most BUFFER_DEPTH bytes between the read and the port
  wire room = (outstanding != BUFFER_DEPTH) | taken;

  assign read_request = running & ~issue_count[8] & room & ~history_write_next;
  assign read_address = issue_address;
  assign read_high    = replay_channel[3];

  wire issue_load = start | read_request | reset_held;
  wire issue_clk;

  clock_gate u_gate_issue (
    .clk         (clk),
    .enable      (issue_load),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always @(posedge issue_clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_address <= 8'd0;
      issue_count   <= 9'd0;
    end else if (start) begin
      issue_address <= head_entry[19:12];
      issue_count   <= 9'd0;
    end else begin
      issue_address <= issue_address + 8'd1;
      issue_count   <= issue_count + 9'd1;
    end
  end

  always @(posedge state_clk or negedge rst_n) begin
    if (!rst_n)
      outstanding <= 4'd0;
    else
      outstanding <= outstanding + {3'd0, read_request} - {3'd0, taken};
  end

  // read pipeline
  reg [63:0] low_word;
  reg [15:0] high_word;

  always @(posedge state_clk or negedge rst_n) begin
    if (!rst_n)
      read_stage <= 3'd0;
    else
      read_stage <= {read_stage[1:0], read_request};
  end

  // capture at the macros, no logic in front of these registers. the macro outputs change only
  // after a read, so the words load in the cycle after each read reaches the macro
  wire read_word_load = read_stage[1];
  wire read_word_clk;

  clock_gate u_gate_read_word (
    .clk         (clk),
    .enable      (read_word_load),
    .test_enable (scan_en),
    .gated_clk   (read_word_clk)
  );

  always @(posedge read_word_clk) begin
    low_word  <= low_read_data;
    high_word <= high_read_data;
  end

  assign push = read_stage[2];
  wire [7:0] read_byte = replay_channel[3] ? high_word[8 * replay_channel[0] +: 8] : low_word[8 * replay_channel[2:0] +: 8];

  // byte buffer, entry 0 drives the port
  wire [7:0] buffer [0:BUFFER_DEPTH-1];
  reg  [3:0] buffer_count;
  wire [3:0] buffer_index = taken ? buffer_count - 4'd1 : buffer_count;
  wire [3:0] count_next   = buffer_count + {3'd0, push} - {3'd0, taken};

  // a take shifts every entry but the last, so the index compare of the gates needs no take term
  genvar e;
  generate
    for (e = 0; e < BUFFER_DEPTH - 1; e = e + 1) begin : buffer_entry
      wire buffer_load = taken | (push & (buffer_count == e));
      wire buffer_clk;

      clock_gate u_gate_buffer (
        .clk         (clk),
        .enable      (buffer_load),
        .test_enable (scan_en),
        .gated_clk   (buffer_clk)
      );

      reg [7:0] value;

      always @(posedge buffer_clk) begin
        value <= (push && buffer_index == e) ? read_byte : buffer[e + 1];
      end

      assign buffer[e] = value;
    end
  endgenerate

  wire buffer_last_load = push & (buffer_index == BUFFER_DEPTH - 1);
  wire buffer_last_clk;

  clock_gate u_gate_buffer_last (
    .clk         (clk),
    .enable      (buffer_last_load),
    .test_enable (scan_en),
    .gated_clk   (buffer_last_clk)
  );

  reg [7:0] buffer_last;

  always @(posedge buffer_last_clk) begin
    buffer_last <= read_byte;
  end

  assign buffer[BUFFER_DEPTH - 1] = buffer_last;

  assign replay_data = buffer[0];

  // port
  wire       running_next = start | (running & ~finishing);
  wire [3:0] wait_next    = start ? OFFER_DELAY : ((offer_wait != 4'd0) ? offer_wait - 4'd1 : 4'd0);
  wire [7:0] taken_next   = start ? 8'd0 : taken_count + {7'd0, taken};
  wire       valid_next   = running_next & (wait_next == 4'd0) & (count_next != 4'd0);

  always @(posedge state_clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_count <= 4'd0;
      offer_wait   <= 4'd0;
      taken_count  <= 8'd0;
    end else begin
      buffer_count <= count_next;
      offer_wait   <= wait_next;
      taken_count  <= taken_next;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      replay_valid <= 1'b0;
      replay_first <= 1'b0;
      replay_last  <= 1'b0;
    end else begin
      replay_valid <= valid_next;
      replay_first <= valid_next & (taken_next == 8'd0);
      replay_last  <= valid_next & (taken_next == 8'd255);
    end
  end

  // bytes that a write in the next cycle must leave alone. the reports of frame f leave 150 to 159 cycles
  // after its sample_first, between the history writes of frames f+1 (at most 110) and f+2 (172 or later),
  // so a request never needs protection in its own cycle.
  wire [7:0] write_index = history_pointer - start_address;
  wire       untaken     = (write_index > taken_count) | ((write_index == taken_count) & ~taken);

  assign replay_protect = (busy & ~running_select) | (untaken ? running_select : 10'd0);

endmodule
