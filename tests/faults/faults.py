def tick(clk="clk", rst="rst_n"):
    return ("  reg [5:0] fault_count;\n\n"
            "  always @(posedge %s or negedge %s) begin\n"
            "    if (!%s)\n"
            "      fault_count <= 6'd0;\n"
            "    else\n"
            "      fault_count <= fault_count + 6'd1;\n"
            "  end\n\n"
            "  wire fault_tick = fault_count == 6'd63;\n\n") % (clk, rst, rst)


def head(*lines):
    return ["deliberate fault for the fault probe, written by tests/faults/make_patches.py from faults.py"] + list(lines)

LIST = "rtl/group/group_list.v"
CORRELATOR = "rtl/group/group_correlator.v"
MERGE = "rtl/top/acq_merge.v"
LIST_ANCHOR = "  // rotation, position of the access held in the sram registers\n"
MERGE_ANCHOR = "  // timestamp counter\n"
CORRELATOR_ANCHOR = "  // each stage loads only for a valid entry within the sweep"

FAULTS = {}

# list
FAULTS["list_valid_missed"] = dict(
    header=head("a list write that clears a valid flag is lost",
                "the valid flags' gate enable also needs a set bit in the written mask"),
    edits=[(LIST, "  wire valid_load = (sram_enable & sram_write) | reset_held;\n",
               "  wire valid_load = (sram_enable & sram_write & (|list_request_mask)) | reset_held;\n")])
FAULTS["list_valid_extra"] = dict(
    header=head("valid flags also load on a free-running tick",
                "the valid flags' gate enable also opens on the tick, writing the flag at the address held"),
    edits=[(LIST, LIST_ANCHOR, tick() + LIST_ANCHOR),
           (LIST, "  wire valid_load = (sram_enable & sram_write) | reset_held;\n",
               "  wire valid_load = (sram_enable & sram_write) | reset_held | fault_tick;\n")])
FAULTS["list_enable_early"] = dict(
    header=head("the list chip enable takes the valid flag of the next entry before the slot write to it lands",
                "the read enable loses the bypass of the slot write's own flag"),
    edits=[(LIST, "  wire       read_entry_valid = read_entry_write ? |list_request_mask : list_valid[read_entry];\n",
               "  wire       read_entry_valid = list_valid[read_entry];\n")])
FAULTS["list_capture_missed"] = dict(
    header=head("the list capture register loads only after rotation reads, not after slot reads",
                "the capture gate enable also needs the fetch stage's word marker"),
    edits=[(LIST, "  wire capture_load = sram_accessed;\n",
               "  wire capture_load = sram_accessed & fetch_word;\n")])
FAULTS["list_broadcast_missed"] = dict(
    header=head("the broadcast list word loses its load on a free-running tick",
                "the broadcast gate enable is held low on the tick"),
    edits=[(LIST, LIST_ANCHOR, tick() + LIST_ANCHOR),
           (LIST, "  wire broadcast_load = captured_word & captured_valid;\n",
               "  wire broadcast_load = captured_word & captured_valid & ~fault_tick;\n")])

# correlator
FAULTS["correlator_word_missed"] = dict(
    header=head("the lane copy of the list word loses its load on a free-running tick",
                "the word gate enable is held low on the tick"),
    edits=[(CORRELATOR, CORRELATOR_ANCHOR, tick() + CORRELATOR_ANCHOR),
           (CORRELATOR, "  wire word_load = list_entry_valid & word_valid;\n",
               "  wire word_load = list_entry_valid & word_valid & ~fault_tick;\n")])
FAULTS["correlator_partials_marker"] = dict(
    header=head("the partial sums' gate opens on the word stage's marker, one cycle early",
                "the partial sums load with the word register, from the word before it"),
    edits=[(CORRELATOR, "  wire partials_load = entry_valid_delay[0] & valid_delay[0];\n",
               "  wire partials_load = list_entry_valid & word_valid;\n")])
FAULTS["correlator_score_marker"] = dict(
    header=head("the score gate opens on the partial sums' marker, one cycle early",
                "the score and its entry load with the partial sums, from the entry before"),
    edits=[(CORRELATOR, "  wire score_load = entry_valid_delay[1] & valid_delay[1];\n",
               "  wire score_load = entry_valid_delay[0] & valid_delay[0];\n")])

# report register
REPORT = "rtl/group/group_report.v"
REPORT_ANCHOR = "  // report register\n"
REPORT_LOAD = "      if (reported) begin\n        number      <= number + 8'd1;\n"
FAULTS["report_register_missed"] = dict(
    header=head("report register not loaded when the report comes from the channel of the last one"),
    edits=[(REPORT, REPORT_LOAD, REPORT_LOAD.replace("if (reported)", "if (reported && channel != report_data[3:0])"))])
FAULTS["report_register_extra"] = dict(
    header=head("report register and number also load on a free-running tick"),
    edits=[(REPORT, REPORT_ANCHOR, tick() + REPORT_ANCHOR),
           (REPORT, REPORT_LOAD, REPORT_LOAD.replace("if (reported)", "if (reported || fault_tick)"))])

# merger
FAULTS["merge_fifo_missed"] = dict(
    header=head("report FIFO write lost when a push meets a pop",
                "each entry's gate enable also needs no pop in the cycle"),
    edits=[(MERGE, "      wire        entry_load = report_push & (report_write_ptr == INDEX);\n",
               "      wire        entry_load = report_push & ~report_pop & (report_write_ptr == INDEX);\n")])
FAULTS["merge_fifo_extra"] = dict(
    header=head("report FIFO entry at the write pointer also loads on a free-running tick",
                "the entry gate enable at the write pointer also opens on the tick"),
    edits=[(MERGE, MERGE_ANCHOR, tick() + MERGE_ANCHOR),
           (MERGE, "      wire        entry_load = report_push & (report_write_ptr == INDEX);\n",
               "      wire        entry_load = (report_push | fault_tick) & (report_write_ptr == INDEX);\n")])
FAULTS["merge_fifo_valid"] = dict(
    header=head("the report FIFO entry is written on report_valid instead of report_push",
                "the entry gate enable takes the ports' report_valid, a cycle ahead of the input register's push"),
    edits=[(MERGE, "      wire        entry_load = report_push & (report_write_ptr == INDEX);\n",
               "      wire        entry_load = (|report_valid) & (report_write_ptr == INDEX);\n")])
FAULTS["merge_beat_missed"] = dict(
    header=head("replay beat not loaded when the move meets the acceptance of the beat before",
                "the beat gate enable also needs no replay beat accepted in the cycle"),
    edits=[(MERGE, "  wire beat_load = assembly_move;\n",
               "  wire beat_load = assembly_move & ~replay_accept;\n")])
FAULTS["merge_beat_extra"] = dict(
    header=head("report timestamp beat also loads on a free-running tick",
                "the stamp gate enable also opens on the tick"),
    edits=[(MERGE, MERGE_ANCHOR, tick() + MERGE_ANCHOR),
           (MERGE, "  wire stamp_load = report_pop;\n",
               "  wire stamp_load = report_pop | fault_tick;\n")])
FAULTS["merge_assembly_missed"] = dict(
    header=head("an assembly byte lane loses its load on a free-running tick",
                "every byte lane's gate enable is held low on the tick"),
    edits=[(MERGE, MERGE_ANCHOR, tick() + MERGE_ANCHOR),
           (MERGE, "      wire       byte_load = byte_taken & (assembly_base[2:0] == INDEX);\n",
               "      wire       byte_load = byte_taken & (assembly_base[2:0] == INDEX) & ~fault_tick;\n")])
FAULTS["merge_output_missed"] = dict(
    header=head("skid register loses every fourth load",
                "the skid gate enable is held low on every fourth stall that should load it"),
    edits=[(MERGE, "  wire output_clk;\n  wire skid_clk;\n",
               "  wire output_clk;\n  wire skid_clk;\n  reg  [1:0] fault_skids;\n\n"
               "  always @(posedge clk or negedge rst_n) begin\n"
               "    if (!rst_n)\n"
               "      fault_skids <= 2'd0;\n"
               "    else if (skid_load)\n"
               "      fault_skids <= fault_skids + 2'd1;\n"
               "  end\n"),
           (MERGE, "  wire skid_load           = ~m_axis_tready & skid_load_stalled;\n",
               "  wire skid_load           = ~m_axis_tready & skid_load_stalled;\n"
               "  wire skid_load_fault     = skid_load & (fault_skids != 2'd3);\n"),
           (MERGE, "    .enable      (skid_load),\n", "    .enable      (skid_load_fault),\n")])
FAULTS["merge_output_extra"] = dict(
    header=head("skid register also loads on a free-running tick",
                "the skid gate enable also opens on the tick"),
    edits=[(MERGE, MERGE_ANCHOR, tick() + MERGE_ANCHOR),
           (MERGE, "  wire skid_load           = ~m_axis_tready & skid_load_stalled;\n",
               "  wire skid_load           = (~m_axis_tready & skid_load_stalled) | fault_tick;\n")])
FAULTS["merge_output_stalled"] = dict(
    header=head("the output register misses its load when a beat arrives at an empty output while m_axis_tready is low",
                "the output gate enable loses its stalled term"),
    edits=[(MERGE, "  wire output_load         = m_axis_tready ? output_load_ready : output_load_stalled;\n",
               "  wire output_load         = m_axis_tready & output_load_ready;\n")])

# scan
FAULTS["list_valid_test_enable"] = dict(
    header=head("the valid flags' clock gate has its test enable tied low",
                "in scan shift the gate opens only when its functional enable happens to be high, so the flags",
                "miss shift clocks. only the scan shift simulation of the placed partition can see this"),
    edits=[(LIST, "    .enable      (valid_load),\n    .test_enable (scan_en),\n",
               "    .enable      (valid_load),\n    .test_enable (1'b0),\n")])

# qualifier
QUALIFIER = "rtl/group/group_qualifier.v"
QUALIFIER_ANCHOR = "  // cycles since the channel's last frame\n"
BEST_LOAD = "  wire best_load   = (score_valid && score_first) || best_take;\n"
CANDIDATE_LOAD = "  wire candidate_load = start || drop || discard || release_now || confirm || reset_held;\n"

FAULTS["qualifier_best_missed"] = dict(
    header=head("best score and entry lose every sixteenth load",
                "the best group's gate enable is held low at every sixteenth best_take"),
    edits=[(QUALIFIER, BEST_LOAD,
            "  reg  [3:0] fault_loads;\n\n"
            "  always @(posedge clk or negedge rst_n) begin\n"
            "    if (!rst_n)\n"
            "      fault_loads <= 4'd0;\n"
            "    else if (best_take)\n"
            "      fault_loads <= fault_loads + 4'd1;\n"
            "  end\n\n"
            "  wire best_load   = ((score_valid && score_first) || best_take) && !(best_take && fault_loads == 4'd15);\n")])
FAULTS["qualifier_best_extra"] = dict(
    header=head("best score and entry also load on a free-running tick",
                "the best group's gate enable also opens on the tick"),
    edits=[(QUALIFIER, QUALIFIER_ANCHOR, tick() + QUALIFIER_ANCHOR),
           (QUALIFIER, BEST_LOAD, "  wire best_load   = (score_valid && score_first) || best_take || fault_tick;\n")])
FAULTS["qualifier_best_first"] = dict(
    header=head("the best group's gate enable misses the first score of every sweep",
                "the enable is best_take alone, so best_found is not cleared by a sweep whose first entry is invalid"),
    edits=[(QUALIFIER, BEST_LOAD, "  wire best_load   = best_take;\n")])
FAULTS["qualifier_candidate_missed"] = dict(
    header=head("the candidate loses every fourth start",
                "the candidate gate enable is held low at every fourth start"),
    edits=[(QUALIFIER, CANDIDATE_LOAD,
            "  reg  [1:0] fault_starts;\n\n"
            "  always @(posedge clk or negedge rst_n) begin\n"
            "    if (!rst_n)\n"
            "      fault_starts <= 2'd0;\n"
            "    else if (start)\n"
            "      fault_starts <= fault_starts + 2'd1;\n"
            "  end\n\n"
            "  wire candidate_load = (start && fault_starts != 2'd3) || drop || discard || release_now || confirm || reset_held;\n")])
FAULTS["qualifier_candidate_extra"] = dict(
    header=head("candidate score and entry also load the running sweep's best on a free-running tick",
                "the candidate gate enable also opens on the tick, and score and entry take best_score and best_entry"),
    edits=[(QUALIFIER, QUALIFIER_ANCHOR, tick() + QUALIFIER_ANCHOR),
           (QUALIFIER, CANDIDATE_LOAD, "  wire candidate_load = start || drop || discard || release_now || confirm || reset_held || fault_tick;\n"),
           (QUALIFIER, "  always @(posedge candidate_clk) begin\n    if (start) begin\n",
               "  always @(posedge candidate_clk) begin\n    if (start || fault_tick) begin\n")])
for term, what in [("start", "start"), ("drop", "drop"), ("discard", "discard"),
                   ("confirm", "confirm"), ("release_now", "release")]:
    terms = [t for t in ["start", "drop", "discard", "release_now", "confirm", "reset_held"] if t != term]
    FAULTS["qualifier_candidate_" + what] = dict(
        header=head("the candidate gate enable misses its %s term" % term,
                    "candidate_valid, candidate_confirmed, candidate_score and candidate_entry hold in a %s cycle" % term),
        edits=[(QUALIFIER, CANDIDATE_LOAD, "  wire candidate_load = %s;\n" % " || ".join(terms))])
FAULTS["qualifier_release_held"] = dict(
    header=head("release_count misses its count-down while a candidate is held",
                "the release gate enable is start alone"),
    edits=[(QUALIFIER, "  wire release_load = start || candidate_valid;\n", "  wire release_load = start;\n")])
FAULTS["qualifier_sweep_missed"] = dict(
    header=head("previous sweep state loses every eighth load",
                "the previous sweep's gate enable is held low at every eighth sweep_done"),
    edits=[(QUALIFIER, "  wire previous_load = sweep_done | reset_held;\n",
            "  reg  [2:0] fault_sweeps;\n\n"
            "  always @(posedge clk or negedge rst_n) begin\n"
            "    if (!rst_n)\n"
            "      fault_sweeps <= 3'd0;\n"
            "    else if (sweep_done)\n"
            "      fault_sweeps <= fault_sweeps + 3'd1;\n"
            "  end\n\n"
            "  wire previous_load = (sweep_done & (fault_sweeps != 3'd7)) | reset_held;\n"),
           (QUALIFIER, "    .enable      (sweep_done),\n", "    .enable      (sweep_done & (fault_sweeps != 3'd7)),\n")])
FAULTS["qualifier_sweep_extra"] = dict(
    header=head("sweep flags also load on a free-running tick",
                "the sweep gate enable also opens on the tick"),
    edits=[(QUALIFIER, QUALIFIER_ANCHOR, tick() + QUALIFIER_ANCHOR),
           (QUALIFIER, "  wire sweep_load = word_last | reset_held;\n", "  wire sweep_load = word_last | reset_held | fault_tick;\n")])

# window
WINDOW = "rtl/group/group_window.v"
WINDOW_ANCHOR = "  // window, w[0] in the low bits\n"
FAULTS["window_fill_missed"] = dict(
    header=head("the window fill count loses a step at odd counts in half of the tick period",
                "the fill gate enable is held low then"),
    edits=[(WINDOW, WINDOW_ANCHOR, tick() + WINDOW_ANCHOR),
           (WINDOW, "    .enable      (shift | reset_held),\n", "    .enable      ((shift & ~(fill[0] & fault_count[5])) | reset_held),\n")])
FAULTS["window_fill_extra"] = dict(
    header=head("the window fill count also steps on a free-running tick",
                "the fill gate enable also opens on the tick"),
    edits=[(WINDOW, WINDOW_ANCHOR, tick() + WINDOW_ANCHOR),
           (WINDOW, "    .enable      (shift | reset_held),\n", "    .enable      (shift | reset_held | fault_tick),\n")])

# register file
REGS = "rtl/top/acq_regs.v"
REGS_ANCHOR = "  // address decode\n"
FAULTS["count_off_drops"] = dict(
    header=head("REPORT_DROPPED counts while CONTROL.COUNT_OFF is 1"),
    edits=[(REGS, "      if (events[1] && !count_off)\n", "      if (events[1])\n")])
FAULTS["count_off_breaks"] = dict(
    header=head("BREAKS counts while CONTROL.COUNT_OFF is 1"),
    edits=[(REGS, "      if (events[2] && !count_off)\n", "      if (events[2])\n")])
FAULTS["count_off_frames"] = dict(
    header=head("FRAMES counts while CONTROL.COUNT_OFF is 1"),
    edits=[(REGS, "      if (events[3] && !count_off)\n", "      if (events[3])\n")])
FAULTS["count_off_read_zero"] = dict(
    header=head("CONTROL bit 1 reads 0"),
    edits=[(REGS, "      4'h3:    local_rdata = {30'd0, count_off, replay_off};\n",
               "      4'h3:    local_rdata = {30'd0, 1'b0, replay_off};\n")])
FAULTS["count_off_read_other"] = dict(
    header=head("CONTROL bit 1 reads REPLAY_OFF"),
    edits=[(REGS, "      4'h3:    local_rdata = {30'd0, count_off, replay_off};\n",
               "      4'h3:    local_rdata = {30'd0, replay_off, replay_off};\n")])
FAULTS["count_off_reset_one"] = dict(
    header=head("COUNT_OFF resets to 1"),
    edits=[(REGS, "      count_off      <= 1'b0;\n", "      count_off      <= 1'b1;\n")])
COUNTERS = ("      if (events[1] && !count_off)\n        report_dropped <= report_dropped + 16'd1;\n"
            "      if (events[2] && !count_off)\n        breaks <= breaks + 16'd1;\n"
            "      if (events[3] && !count_off)\n        frames <= frames + 32'd1;\n")
EVENTS_END = "      events <= {frame_sent, break_marked, report_overflow, adc_overflow};\n  end\n\n"
FAULTS["count_off_early"] = dict(
    header=head("a CONTROL write decides the counted events one cycle early"),
    edits=[(REGS, EVENTS_END, EVENTS_END + "  wire count_off_now = control_write ? access_wdata[1] : count_off;\n\n"),
           (REGS, COUNTERS, COUNTERS.replace("!count_off)", "!count_off_now)"))])
FAULTS["count_off_late"] = dict(
    header=head("a CONTROL write decides the counted events one cycle late"),
    edits=[(REGS, EVENTS_END, EVENTS_END + "  reg count_off_late;\n\n"
            "  always @(posedge clk or negedge rst_n) begin\n"
            "    if (!rst_n)\n"
            "      count_off_late <= 1'b0;\n"
            "    else\n"
            "      count_off_late <= count_off;\n"
            "  end\n\n"),
           (REGS, COUNTERS, COUNTERS.replace("!count_off)", "!count_off_late)"))])
FAULTS["regs_request_missed"] = dict(
    header=head("partition write data not loaded for a broadcast access",
                "the write data gate enable loses its broadcast term"),
    edits=[(REGS, "    .enable      (config_data_load),\n", "    .enable      (start & group_space),\n")])
FAULTS["regs_time_extra"] = dict(
    header=head("TIME_HI latch also loads on a free-running tick",
                "the gate enable of time_high also opens on the tick"),
    edits=[(REGS, REGS_ANCHOR, tick() + REGS_ANCHOR),
           (REGS, "  wire time_high_load = time_low_read | reset_held;\n",
               "  wire time_high_load = time_low_read | reset_held | fault_tick;\n")])
FAULTS["regs_rdata_missed"] = dict(
    header=head("access read data not loaded from a partition's answer",
                "the read data gate enable loses the config_taken term"),
    edits=[(REGS, "  wire rdata_load = start | (coef_valid & coef_ready) | (|config_taken);\n",
               "  wire rdata_load = start | (coef_valid & coef_ready);\n")])

# AHB slave
AHB = "rtl/top/acq_ahb.v"
AHB_ANCHOR = "  // request fields, stable from the rise of request until the core side has taken them\n"
FAULTS["ahb_request_missed"] = dict(
    header=head("core-side access fields not loaded when the address repeats the last one",
                "the core copy's gate enable also needs a new address"),
    edits=[(AHB, "  wire access_load = (core_state == IDLE) & request_sync;\n",
               "  wire access_load = (core_state == IDLE) & request_sync & (hold_addr != access_addr);\n")])
FAULTS["ahb_request_extra"] = dict(
    header=head("held address and direction also load on a free-running tick of ahb_clk",
                "the hold gate enable also opens on the tick"),
    edits=[(AHB, AHB_ANCHOR, tick("ahb_clk", "ahb_rst_n") + AHB_ANCHOR),
           (AHB, "  wire hold_load     = address_phase & transfer;\n",
               "  wire hold_load     = (address_phase & transfer) | fault_tick;\n")])

# converter FIFO
ADC_FIFO = "rtl/top/acq_adc_fifo.v"
ADC_FIFO_ANCHOR = "  // storage, one gated clock per entry\n"
ENTRY_LOAD = "      wire entry_load = write_accept & (write_bin[3:0] == entry);\n"
FAULTS["adc_store_missed"] = dict(
    header=head("a converter FIFO entry loses its write on a free-running tick",
                "the entry gate enable is held low on the tick"),
    edits=[(ADC_FIFO, ADC_FIFO_ANCHOR, tick("adc_clk", "adc_rst_n") + ADC_FIFO_ANCHOR),
           (ADC_FIFO, ENTRY_LOAD, "      wire entry_load = write_accept & (write_bin[3:0] == entry) & ~fault_tick;\n")])
FAULTS["adc_store_extra"] = dict(
    header=head("the oldest unread converter FIFO entry loads the port data on a free-running tick",
                "that entry's gate enable also opens on the tick when no write is accepted"),
    edits=[(ADC_FIFO, ADC_FIFO_ANCHOR, tick("adc_clk", "adc_rst_n") + ADC_FIFO_ANCHOR),
           (ADC_FIFO, ENTRY_LOAD, "      wire entry_load = (write_accept & (write_bin[3:0] == entry)) |\n"
                      "                        (~write_accept & fault_tick & (read_bin_sync[3:0] == entry));\n")])
FAULTS["adc_store_full"] = dict(
    header=head("a converter FIFO entry is written on the write request without the full check",
                "the entry gate enable takes port_valid and core_running in place of write_accept, so a full",
                "FIFO overwrites the head, whose index equals the write index"),
    edits=[(ADC_FIFO, ENTRY_LOAD, "      wire entry_load = port_valid & core_running & (write_bin[3:0] == entry);\n")])

# replay
REPLAY = "rtl/group/group_replay.v"
REPLAY_ANCHOR = "  localparam OFFER_DELAY = 4'd9;\n\n"
QUEUE_LOAD = "      wire queue_load = (enqueue & (queue_index == q)) | start_from_queue;\n"
FAULTS["replay_queue_missed"] = dict(
    header=head("every second enqueue into queue entry 1 is lost",
                "the gate enable of entry 1 is held low at every second enqueue into it"),
    edits=[(REPLAY, "  // a start from the queue shifts every entry but the last, so it opens their gates\n",
               "  reg fault_skip;\n\n"
               "  always @(posedge clk or negedge rst_n) begin\n"
               "    if (!rst_n)\n"
               "      fault_skip <= 1'b0;\n"
               "    else if (enqueue && queue_index == 4'd1)\n"
               "      fault_skip <= ~fault_skip;\n"
               "  end\n\n"
               "  // a start from the queue shifts every entry but the last, so it opens their gates\n"),
           (REPLAY, QUEUE_LOAD, "      wire queue_load = (enqueue & (queue_index == q) & ~(q == 1 && fault_skip)) | start_from_queue;\n")])
FAULTS["replay_queue_extra"] = dict(
    header=head("queue entries also shift on a free-running tick",
                "the gate enables of the shifting entries also open on the tick"),
    edits=[(REPLAY, REPLAY_ANCHOR, REPLAY_ANCHOR + tick()),
           (REPLAY, QUEUE_LOAD, "      wire queue_load = (enqueue & (queue_index == q)) | start_from_queue | fault_tick;\n")])
FAULTS["replay_queue_shift"] = dict(
    header=head("queue entries miss the shift on a start from the queue",
                "the gate enable of each entry is its enqueue alone"),
    edits=[(REPLAY, QUEUE_LOAD, "      wire queue_load = enqueue & (queue_index == q);\n")])
FAULTS["replay_header_missed"] = dict(
    header=head("start address not loaded for a replay straight from a report of the channel just replayed",
                "the start gate enable is held low then"),
    edits=[(REPLAY, "  wire start_load = start | reset_held;\n",
               "  wire start_load = (start & ~(start_from_request & (replay_request_channel == replay_channel))) | reset_held;\n")])
FAULTS["replay_pointer_extra"] = dict(
    header=head("read address and count also advance on a free-running tick",
                "the issue gate enable also opens on the tick"),
    edits=[(REPLAY, REPLAY_ANCHOR, REPLAY_ANCHOR + tick()),
           (REPLAY, "  wire issue_load = start | read_request | reset_held;\n",
               "  wire issue_load = start | read_request | reset_held | fault_tick;\n")])
FAULTS["replay_read_word_stage"] = dict(
    header=head("the read words miss the read pipeline's load",
                "their gate opens on the push marker read_stage[2], a cycle after the macro output of the read"),
    edits=[(REPLAY, "  wire read_word_load = read_stage[1];\n", "  wire read_word_load = read_stage[2];\n")])
FAULTS["replay_state_wait"] = dict(
    header=head("the engine state gate misses the cycles in which only the offer wait counts down",
                "the offer_wait term is left out of the state enable"),
    edits=[(REPLAY, "                  | (offer_wait != 4'd0)\n", "")])
BUFFER_LOAD = "      wire buffer_load = taken | (push & (buffer_count == e));\n"
FAULTS["replay_buffer_missed"] = dict(
    header=head("byte buffer loses every 128th push",
                "the push term of the buffer gate enables is held low at every 128th push"),
    edits=[(REPLAY, "  // a take shifts every entry but the last, so the index compare of the gates needs no take term\n",
               "  reg [6:0] fault_pushes;\n\n"
               "  always @(posedge clk or negedge rst_n) begin\n"
               "    if (!rst_n)\n"
               "      fault_pushes <= 7'd0;\n"
               "    else if (push)\n"
               "      fault_pushes <= fault_pushes + 7'd1;\n"
               "  end\n\n"
               "  // a take shifts every entry but the last, so the index compare of the gates needs no take term\n"),
           (REPLAY, BUFFER_LOAD, "      wire buffer_load = taken | (push & (buffer_count == e) & (fault_pushes != 7'd127));\n"),
           (REPLAY, "  wire buffer_last_load = push & (buffer_index == BUFFER_DEPTH - 1);\n",
               "  wire buffer_last_load = push & (buffer_index == BUFFER_DEPTH - 1) & (fault_pushes != 7'd127);\n")])
FAULTS["replay_buffer_extra"] = dict(
    header=head("byte buffer also shifts on a free-running tick",
                "the buffer gate enables also open on the tick"),
    edits=[(REPLAY, REPLAY_ANCHOR, REPLAY_ANCHOR + tick()),
           (REPLAY, BUFFER_LOAD, "      wire buffer_load = taken | (push & (buffer_count == e)) | fault_tick;\n")])

# partition configuration
CONFIG = "rtl/group/group_config.v"
CONFIG_ANCHOR = "  // request decode\n"
FAULTS["config_threshold_missed"] = dict(
    header=head("THRESH[9] write not loaded",
                "the gate enable of threshold 9 leaves out its write"),
    edits=[(CONFIG, "      wire threshold_load = (register_write & (config_addr == 8'h90 + t)) | reset_held;\n",
               "      wire threshold_load = (register_write & (config_addr == 8'h90 + t) & (t != 9)) | reset_held;\n")])
FAULTS["config_registers_extra"] = dict(
    header=head("LIST_STAGE and THRESH also load on a free-running tick",
                "their gate enables also open on the tick"),
    edits=[(CONFIG, CONFIG_ANCHOR, tick() + CONFIG_ANCHOR),
           (CONFIG, "  wire stage_load     = (register_write & (config_addr == 8'h80)) | reset_held;\n",
               "  wire stage_load     = (register_write & (config_addr == 8'h80)) | reset_held | fault_tick;\n"),
           (CONFIG, "      wire threshold_load = (register_write & (config_addr == 8'h90 + t)) | reset_held;\n",
               "      wire threshold_load = (register_write & (config_addr == 8'h90 + t)) | reset_held | fault_tick;\n")])

# history
HISTORY = "rtl/group/group_history.v"
HISTORY_ANCHOR = "  // frame samples, one byte per channel, each behind a gate of its own\n"
FRAME_LOAD = "      wire frame_load = demod_valid & (demod_channel == g);\n"
LOST_LOAD = "      wire lost_load = writing & ~byte_enable[g];\n"
FAULTS["history_word_missed"] = dict(
    header=head("frame word bytes lose their load on a free-running tick",
                "the byte gate enables are held low on the tick"),
    edits=[(HISTORY, HISTORY_ANCHOR, tick() + HISTORY_ANCHOR),
           (HISTORY, FRAME_LOAD, "      wire frame_load = demod_valid & (demod_channel == g) & ~fault_tick;\n")])
FAULTS["history_word_extra"] = dict(
    header=head("frame word bytes also load on a free-running tick",
                "the byte gate enables also open on the tick"),
    edits=[(HISTORY, HISTORY_ANCHOR, tick() + HISTORY_ANCHOR),
           (HISTORY, FRAME_LOAD, "      wire frame_load = (demod_valid & (demod_channel == g)) | fault_tick;\n")])
FAULTS["history_lost_missed"] = dict(
    header=head("masked write address not loaded while the channel is already flagged",
                "the loss record's gate enable also needs the channel's flag clear"),
    edits=[(HISTORY, LOST_LOAD, "      wire lost_load = writing & ~byte_enable[g] & ~history_lost[g];\n")])
FAULTS["history_lost_extra"] = dict(
    header=head("masked write addresses also load on a free-running tick",
                "the loss records' gate enables also open on the tick"),
    edits=[(HISTORY, HISTORY_ANCHOR, tick() + HISTORY_ANCHOR),
           (HISTORY, LOST_LOAD, "      wire lost_load = (writing & ~byte_enable[g]) | fault_tick;\n")])

# demodulator
DEMOD = "rtl/group/group_demod.v"
DEMOD_ANCHOR = "  // port registers\n"
PREVIOUS_LOAD = "      wire previous_load = (stage_valid[4] & (stage_channel[4] == c)) | reset_held;\n"
FAULTS["demod_phase_missed"] = dict(
    header=head("previous phase loses its load on a free-running tick",
                "the channel gate enables are held low on the tick"),
    edits=[(DEMOD, DEMOD_ANCHOR, tick() + DEMOD_ANCHOR),
           (DEMOD, PREVIOUS_LOAD, "      wire previous_load = (stage_valid[4] & (stage_channel[4] == c) & ~fault_tick) | reset_held;\n")])
FAULTS["demod_phase_extra"] = dict(
    header=head("previous phases also load on a free-running tick",
                "the channel gate enables also open on the tick"),
    edits=[(DEMOD, DEMOD_ANCHOR, tick() + DEMOD_ANCHOR),
           (DEMOD, PREVIOUS_LOAD, "      wire previous_load = (stage_valid[4] & (stage_channel[4] == c)) | reset_held | fault_tick;\n")])
