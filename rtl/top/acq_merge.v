module acq_merge (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         reset_held,
  input  wire         scan_en,
  input  wire [3:0]   report_valid,
  input  wire [127:0] report_data,
  input  wire [3:0]   replay_valid,
  output wire [3:0]   replay_ready,
  input  wire [3:0]   replay_last,
  input  wire [15:0]  replay_channel,
  input  wire [31:0]  replay_number,
  input  wire [3:0]   replay_lost,
  input  wire [31:0]  replay_data,
  output wire         m_axis_tvalid,
  output wire [63:0]  m_axis_tdata,
  output wire         m_axis_tlast,
  input  wire         m_axis_tready,
  input  wire         replay_off,
  output reg          report_overflow
);

  localparam [1:0] IDLE        = 2'd0;
  localparam [1:0] REPORT_HEAD = 2'd1;
  localparam [1:0] REPORT_TIME = 2'd2;
  localparam [1:0] REPLAY      = 2'd3;

  // timestamp counter
  reg [63:0] time_count;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      time_count <= 64'd0;
    else
      time_count <= time_count + 64'd1;
  end

  // replay switch from the register file in the west strip. it crosses through the corridor, so it is
  // captured here before any logic.
  reg replay_off_local;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      replay_off_local <= 1'b0;
    else
      replay_off_local <= replay_off;
  end

  // report input register
  reg  [1:0]  arriving_group;
  reg         report_seen;
  reg  [1:0]  report_group;
  reg  [26:0] report_fields;
  reg  [63:0] report_time;
  reg         report_off;

  always @(*) begin
    if (report_valid[0])
      arriving_group = 2'd0;
    else if (report_valid[1])
      arriving_group = 2'd1;
    else if (report_valid[2])
      arriving_group = 2'd2;
    else
      arriving_group = 2'd3;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      report_seen <= 1'b0;
    else
      report_seen <= |report_valid;
  end

  always @(posedge clk) begin
    report_group  <= arriving_group;
    report_fields <= report_data[32 * arriving_group +: 27];
    report_time   <= time_count;
    report_off    <= replay_off_local;
  end

  // report fifo entry: replay kept [92], number [91:84], score [83:76], list entry [75:70], channel [69:64], time [63:0]
  wire [92:0] reports [0:15];
  reg  [3:0]  report_write_ptr;
  reg  [3:0]  report_read_ptr;
  reg  [4:0]  report_count;

  wire [5:0]  report_channel = {report_group, 3'b000} + {3'b000, report_group, 1'b0} + {2'b00, report_fields[3:0]};
  wire        report_full = report_count[4];
  wire        report_pop;
  wire        report_push = report_seen & ~report_full;
  wire        report_drop = report_seen & report_full;
  wire        report_kept = report_fields[26] & ~report_off;

  wire [92:0] report_write_data = {report_kept, report_fields[25:4], report_channel, report_time};
  genvar      slot;

  // one gated clock per fifo entry
  generate
    for (slot = 0; slot < 16; slot = slot + 1) begin : report_fifo
      localparam [3:0] INDEX = slot;

      wire        entry_load = report_push & (report_write_ptr == INDEX);
      wire        entry_clk;
      reg  [92:0] entry;

      clock_gate u_gate_entry (
        .clk         (clk),
        .enable      (entry_load),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        entry <= report_write_data;
      end

      assign reports[slot] = entry;
    end
  endgenerate

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      report_write_ptr <= 4'd0;
      report_read_ptr  <= 4'd0;
      report_count     <= 5'd0;
      report_overflow  <= 1'b0;
    end else begin
      if (report_push)
        report_write_ptr <= report_write_ptr + 4'd1;
      if (report_pop)
        report_read_ptr <= report_read_ptr + 4'd1;
      report_count    <= report_count + {4'd0, report_push} - {4'd0, report_pop};
      report_overflow <= report_drop;
    end
  end

  wire [92:0] report_head = reports[report_read_ptr];

  // replay decisions of each partition in report order, 1 to discard, at most ten as in the partition.
  // the head is read without a count check: a decision is in place from two cycles after its report,
  // and the replay is first offered ten cycles after it at the earliest. a decision leaves in the cycle
  // after its replay's last byte was taken, from a register, so that no partition pin reaches the queue:
  // the partition offers its next replay ten cycles after that byte at the earliest, and holds at most
  // ten replays in the cycle before, so the queue never holds more than ten.
  wire [3:0] decision_push;
  reg  [3:0] decision_pop;
  wire [3:0] discard_head;
  genvar     partition;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      decision_pop <= 4'd0;
    else
      decision_pop <= replay_valid & replay_ready & replay_last;
  end

  generate
    for (partition = 0; partition < 4; partition = partition + 1) begin : decision_queue
      reg  [9:0] decisions;
      reg  [3:0] count;
      wire       pop     = decision_pop[partition];
      wire       push    = decision_push[partition];
      // both outcomes of a pop are formed from registers alone, so that the pop, which comes from
      // replay_valid, only selects between them
      wire [9:0] entry_kept   = {9'd0, push & report_off} << count;
      wire [9:0] entry_popped = {9'd0, push & report_off} << (count - 4'd1);
      wire [9:0] kept         = decisions | entry_kept;
      wire [9:0] popped       = {1'b0, decisions[9:1]} | entry_popped;
      wire [3:0] count_kept   = count + {3'd0, push};
      wire [3:0] count_popped = count_kept - 4'd1;

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          decisions <= 10'd0;
          count     <= 4'd0;
        end else begin
          decisions <= pop ? popped : kept;
          count     <= pop ? count_popped : count_kept;
        end
      end

      assign decision_push[partition] = report_seen & report_fields[26] & (report_group == partition);
      assign discard_head[partition]  = decisions[0];
    end
  endgenerate

  // a discarded replay is taken beside the engine, from the cycle after its first offer to its last byte
  reg  [3:0] discard_ready;
  wire [3:0] replay_waiting = replay_valid & ~discard_head;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      discard_ready <= 4'd0;
    else
      discard_ready <= replay_valid & discard_head & ~(discard_ready & replay_last);
  end

  // packet engine
  reg  [1:0]  mode;
  reg  [63:0] report_stamp;
  reg         header_pending;
  reg  [1:0]  last_group;
  reg  [3:0]  replay_select;
  reg  [3:0]  engine_ready;
  reg         collecting;
  wire [63:0] assembly;
  reg  [3:0]  assembly_count;
  reg         assembly_last;
  reg  [63:0] replay_beat;
  reg         replay_beat_valid;
  reg         replay_beat_last;

  reg         beat_valid;
  reg  [63:0] beat_data;
  reg         beat_last;
  wire        beat_ready;

  wire [63:0] report_beat = {23'd0, report_head[92:84], report_head[83:76], 2'd0, report_head[75:70],
                             2'd0, report_head[69:64], 4'd0, 4'd1};
  // the replay header's fields come from the pins of the partition being served, which holds them over
  // the whole replay (acq_group ports), so that the header has no register of its own and replay_valid
  // reaches no field. the header is sent before the replay's seventeenth byte is taken.
  wire [23:0] replay_rf;
  reg  [5:0]  header_rf;
  reg  [7:0]  header_number;
  reg         header_lost;
  integer     served;

  always @(*) begin
    header_rf     = 6'd0;
    header_number = 8'd0;
    header_lost   = 1'b0;
    for (served = 0; served < 4; served = served + 1) begin
      header_rf     = header_rf | ({6{replay_select[served]}} & replay_rf[6 * served +: 6]);
      header_number = header_number | ({8{replay_select[served]}} & replay_number[8 * served +: 8]);
      header_lost   = header_lost | (replay_select[served] & replay_lost[served]);
    end
  end

  wire [63:0] header_beat = {22'd0, header_lost, 1'b0, header_number, 18'd0, header_rf, 4'd0, 4'd2};

  always @(*) begin
    case (mode)
      REPORT_HEAD: begin
        beat_valid = 1'b1;
        beat_data  = report_beat;
        beat_last  = 1'b0;
      end
      REPORT_TIME: begin
        beat_valid = 1'b1;
        beat_data  = report_stamp;
        beat_last  = 1'b1;
      end
      REPLAY: begin
        beat_valid = header_pending | replay_beat_valid;
        beat_data  = header_pending ? header_beat : replay_beat;
        beat_last  = ~header_pending & replay_beat_last;
      end
      default: begin
        beat_valid = 1'b0;
        beat_data  = header_beat;
        beat_last  = 1'b0;
      end
    endcase
  end

  wire beat_accept    = beat_valid & beat_ready;
  wire packet_end     = beat_accept & beat_last;
  wire boundary       = (mode == IDLE) | packet_end;
  wire replay_accept  = beat_accept & (mode == REPLAY) & ~header_pending;
  wire more_reports   = report_count != 5'd0;
  wire start_report   = boundary & more_reports;
  wire start_replay   = boundary & ~more_reports & (|replay_waiting);

  // a report leaves the fifo with the first beat of its packet, and its timestamp waits for the second
  assign report_pop = beat_accept & (mode == REPORT_HEAD);

  wire stamp_load = report_pop;
  wire stamp_clk;

  clock_gate u_gate_stamp (
    .clk         (clk),
    .enable      (stamp_load),
    .test_enable (scan_en),
    .gated_clk   (stamp_clk)
  );

  always @(posedge stamp_clk) begin
    report_stamp <= report_head[63:0];
  end

  // round robin from the partition after the last one served, as a one-hot pick. partition p is
  // picked when it waits and no partition from the first in turn up to p waits. the first in turn
  // comes from last_group alone, so replay_valid passes only the mask, one product and one sum.
  wire [3:0] first_turn = 4'b0001 << (last_group + 2'd1);
  wire [3:0] pick_select;
  wire [1:0] pick = {pick_select[3] | pick_select[2], pick_select[3] | pick_select[1]};

  generate
    for (partition = 0; partition < 4; partition = partition + 1) begin : round_robin
      localparam [1:0] P1 = partition + 3;
      localparam [1:0] P2 = partition + 2;
      localparam [1:0] P3 = partition + 1;

      assign pick_select[partition] = replay_waiting[partition] &
        (first_turn[partition] |
         (first_turn[P1] & ~replay_waiting[P1]) |
         (first_turn[P2] & ~replay_waiting[P2] & ~replay_waiting[P1]) |
         (first_turn[P3] & ~replay_waiting[P3] & ~replay_waiting[P2] & ~replay_waiting[P1]));
    end
  endgenerate

  // rf channel of each partition's replay
  generate
    for (partition = 0; partition < 4; partition = partition + 1) begin : replay_rf_channel
      assign replay_rf[6 * partition +: 6] = 6'd10 * partition + {2'b00, replay_channel[4 * partition +: 4]};
    end
  endgenerate

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode           <= IDLE;
      header_pending <= 1'b0;
      last_group     <= 2'd3;
      replay_select  <= 4'd0;
    end else if (start_report) begin
      mode <= REPORT_HEAD;
    end else if (start_replay) begin
      mode           <= REPLAY;
      header_pending <= 1'b1;
      last_group     <= pick;
      replay_select  <= pick_select;
    end else if (boundary) begin
      mode <= IDLE;
    end else if (beat_accept) begin
      if (mode == REPORT_HEAD)
        mode <= REPORT_TIME;
      header_pending <= 1'b0;
    end
  end

  wire replay_turn = boundary & ~more_reports;

  assign replay_ready = engine_ready | discard_ready;

  // replay bytes, eight to a beat, with one beat held behind the assembly
  wire       byte_taken = |(replay_valid & engine_ready);
  wire       byte_last  = |(replay_last & engine_ready);
  reg  [7:0] byte_data;
  integer    g;
  genvar     lane;

  always @(*) begin
    byte_data = 8'd0;
    for (g = 0; g < 4; g = g + 1)
      if (engine_ready[g])
        byte_data = byte_data | replay_data[8 * g +: 8];
  end

  wire       assembly_move = (assembly_count == 4'd8) & (~replay_beat_valid | replay_accept);
  wire [3:0] assembly_base = assembly_move ? 4'd0 : assembly_count;
  wire [3:0] assembly_count_next = assembly_base + {3'd0, byte_taken};
  wire       replay_beat_valid_next = assembly_move | (replay_beat_valid & ~replay_accept);
  wire       collecting_next = start_replay | (collecting & ~(byte_taken & byte_last));
  // room for one more byte after this cycle, with the byte taken in this cycle, which comes from
  // replay_valid, as the last select
  wire       room_taken = (assembly_base != 4'd7) | ~replay_beat_valid_next;
  wire       room_idle  = (assembly_base != 4'd8) | ~replay_beat_valid_next;
  wire       room_next  = byte_taken ? room_taken : room_idle;
  // engine_ready as below: the pick at a replay's start, else the replay's partition while it is
  // collected and there is room. a pick is one-hot and empty where no replay waits, so the start
  // term needs only the turn, and the other term is written out so that start_replay passes one gate.
  wire       keep_collecting = ~start_replay & collecting & ~(byte_taken & byte_last) & room_next;
  wire [3:0] engine_ready_next = ({4{replay_turn}} & pick_select) | ({4{keep_collecting}} & replay_select);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      collecting        <= 1'b0;
      assembly_count    <= 4'd0;
      assembly_last     <= 1'b0;
      replay_beat_valid <= 1'b0;
      engine_ready      <= 4'd0;
    end else begin
      collecting        <= collecting_next;
      assembly_count    <= assembly_count_next;
      assembly_last     <= (assembly_move ? 1'b0 : assembly_last) | (byte_taken & byte_last);
      replay_beat_valid <= replay_beat_valid_next;
      engine_ready      <= engine_ready_next;
    end
  end

  // replay beat
  wire beat_load = assembly_move;
  wire beat_clk;

  clock_gate u_gate_beat (
    .clk         (clk),
    .enable      (beat_load),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  // one flop with a reset, kept on the ungated clock
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      replay_beat_last <= 1'b0;
    else if (beat_load)
      replay_beat_last <= assembly_last;
  end

  always @(posedge beat_clk) begin
    replay_beat <= assembly;
  end

  // each byte lane is written under its own compare and gate, because a variable-offset part-select write
  // becomes a shift by a negative amount in a flattened netlist, and the simulator reads that as no shift
  generate
    for (lane = 0; lane < 8; lane = lane + 1) begin : assembly_lane
      localparam [2:0] INDEX = lane;

      wire       byte_load = byte_taken & (assembly_base[2:0] == INDEX);
      wire       byte_clk;
      reg  [7:0] value;

      clock_gate u_gate_byte (
        .clk         (clk),
        .enable      (byte_load),
        .test_enable (scan_en),
        .gated_clk   (byte_clk)
      );

      always @(posedge byte_clk) begin
        value <= byte_data;
      end

      assign assembly[8 * lane +: 8] = value;
    end
  endgenerate

  // output register with a skid register, so that m_axis_tready drives only their enables
  reg        out_valid;
  reg [63:0] out_data;
  reg        out_last;
  reg        skid_valid;
  reg [63:0] skid_data;
  reg        skid_last;

  assign beat_ready = ~skid_valid;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else if (skid_valid) begin
      if (m_axis_tready)
        skid_valid <= 1'b0;
    end else if (out_valid && !m_axis_tready) begin
      skid_valid <= beat_valid;
    end else begin
      out_valid <= beat_valid;
    end
  end

  // both gate enables take m_axis_tready as the last select between terms formed from registers, so that
  // the port's 2.9 ns budget leaves room for the gate latch, whose clock arrives ahead of the flops'
  wire output_load_ready   = skid_valid | beat_valid | reset_held;
  wire output_load_stalled = (~skid_valid & ~out_valid & beat_valid) | reset_held;
  wire skid_load_stalled   = ~skid_valid & out_valid & beat_valid;
  wire output_load         = m_axis_tready ? output_load_ready : output_load_stalled;
  wire skid_load           = ~m_axis_tready & skid_load_stalled;
  wire output_clk;
  wire skid_clk;

  clock_gate u_gate_output (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  clock_gate u_gate_skid (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data <= 64'd0;
      out_last <= 1'b0;
    end else if (skid_valid) begin
      out_data <= skid_data;
      out_last <= skid_last;
    end else begin
      out_data <= beat_data;
      out_last <= beat_last;
    end
  end

  always @(posedge skid_clk) begin
    skid_data <= beat_data;
    skid_last <= beat_last;
  end

  assign m_axis_tvalid = out_valid;
  assign m_axis_tdata  = out_data;
  assign m_axis_tlast  = out_last;

endmodule
