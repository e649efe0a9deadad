#!/usr/bin/env python3
import argparse
import os
import sys

import numpy as np
import pandas as pd

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import power_breakdown as breakdown

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LANES = 10
PARTITIONS = 4

# list macro energies at the typical corner, a read against a disabled cycle (pJ)
READ_PJ = 39.05
IDLE_PJ = 0.25

# cycles in which each new gate of the list measure is open, counted in the partition's workload
# run; the word copy takes a valid entry inside the sweep and the two later stages follow its markers
EVENTS = {"capture": "DUT.u_list_ctrl.sram_enable && (DUT.u_list_ctrl.sram_write || DUT.u_list_ctrl.access_slot"
                     " || DUT.u_list_ctrl.list_valid[DUT.u_list_ctrl.sram_address])",
          "broadcast": "DUT.u_list_ctrl.captured_word && DUT.u_list_ctrl.captured_valid"}
for lane in range(LANES):
    correlator = f"DUT.u_lane{lane}.u_correlator"
    EVENTS[f"word{lane}"] = f"{correlator}.list_entry_valid && {correlator}.word_valid"
    EVENTS[f"partials{lane}"] = f"{correlator}.entry_valid_delay[0] && {correlator}.valid_delay[0]"
    EVENTS[f"score{lane}"] = f"{correlator}.entry_valid_delay[1] && {correlator}.valid_delay[1]"

# measures in the plan's order: each part is (register pattern, bits a gate or None for one gate a
# register and lane, open share: "load" for the group's own load share, "set" for the share of the
# cycles in which any register of the part loads, or an event above)
MEASURES = [
    ("list entries", "acq_group", [
        (r"u_list_ctrl\.list_read_word$", None, "capture"),
        (r"u_list_ctrl\.list_(address|mask)$", 64, "broadcast"),
        (r"u_lane\*\.u_correlator\.word_(address|mask)$", 64, "word"),
        (r"u_lane\*\.u_correlator\.partials$", None, "partials"),
        (r"u_lane\*\.u_correlator\.score$", None, "score")]),
    ("qualifier state", "acq_group", [
        (r"u_lane\*\.u_qualifier\.candidate_", 16, "set:qualifier candidate"),
        (r"u_lane\*\.u_qualifier\.best_", 15, "set:qualifier best (score, entry, found)"),
        (r"u_lane\*\.u_qualifier\.previous_", 10, "set:qualifier previous sweep"),
        (r"u_lane\*\.u_qualifier\.sweep_elapsed$", None, "load"),
        (r"u_lane\*\.u_qualifier\.release_count$", None, "load")]),
    ("merger report FIFO", "acq_top", [(r"u_merge\.reports$", 93, "entry16")]),
    ("configuration registers, counters, list request and valid flags", "acq_group", [
        (r"u_config\.(threshold|list_request_mask|list_stage|config_rdata)$", None, "load"),
        (r"u_config\.(reports|candidates_dropped|replays_skipped|samples_lost|replays)$", None, "load"),
        (r"u_list_ctrl\.list_valid$", None, "load")]),
    ("replay queue", "acq_group", [(r"u_replay\.queue$", 21, "load")]),
    ("replay engine", "acq_group", [
        (r"u_replay\.(buffer|buffer_count)$", 76, "set:replay byte buffer"),
        (r"u_replay\.(low_word|high_word)$", 80, "set:replay read words"),
        (r"u_replay\.(running|busy|taken_count|queue_count|request_select|running_select|request_lost|"
         r"start_address|issue_address|issue_count|outstanding|offer_wait|read_stage)$", 59, "set:replay engine state")]),
    ("history lost addresses and write data", "acq_group", [
        (r"u_history\.lost_address$", None, "load"),
        (r"u_history\.frame_word$", None, "load")]),
    ("converter FIFO storage", "acq_top", [(r"u_adc\.store$", 33, "entry16")]),
    ("merger packet, output and skid registers", "acq_top", [
        (r"u_merge\.(assembly|assembly_count|assembly_last|replay_beat|replay_beat_valid|replay_beat_last|"
         r"beat_valid|beat_data|beat_last|header_\w+|report_stamp)$", 200, "set:merger packet registers"),
        (r"u_merge\.(out_|skid_)\w+$", 132, "set:merger output and skid")]),
    ("window fill counters", "acq_group", [(r"u_lane\*\.u_window\.fill$", None, "load")]),
    ("register file and AHB holding registers", "acq_top", [
        (r"u_regs\.(coef_wdata|config_wdata|access_rdata|coef_addr|config_addr)$", None, "load"),
        (r"u_ahb\.(answer|access_wdata|access_addr)$", None, "load"),
        (r"u_ahb\.(hrdata|hold_wdata|hold_addr|hold_write)$", None, "load")]),
    ("demodulator's previous phases", "acq_group", [(r"u_demod\.previous_phase$", 8, "load")]),
]


# the plan's wording, cells and area, and slack of each measure
TEXT = {
    "list entries": ("list entries: the list read only for valid entries, its capture register only when the macro "
                     "is enabled (slot accesses included), the correlators' word copies, partial sums and score "
                     "only for valid entries, a gate for each stage (partition)",
                     "about +60 cells (three gates a lane, the chip enable from the valid flags), +0.002 mm2",
                     "the chip enable from the valid flag of the next read address, or from a slot write to that "
                     "address in the same cycle; the SRAM's address had 5 ns to spare"),
    "qualifier state": ("qualifier state, gates a lane for candidate, best, previous sweep and the sweep and release "
                        "counts (partition)", "about -500 cells, -0.003 mm2",
                        "enables from the sweep's end and the candidate decision, within the lane"),
    "merger report FIFO": ("merger report FIFO, a gate for each of its 16 entries (top)",
                           "-2,684 cells, -0.020 mm2 (trial)",
                           "the entry's write enable from ``report_push``, inside the reports budget of 5.2 ns"),
    "configuration registers, counters, list request and valid flags": (
        "configuration registers, counters, list request and valid flags (partition)", "about -310 cells, -0.003 mm2",
        "enables from the decoded configuration request, north pins' budget of 3.9 ns"),
    "replay queue": ("replay queue, a gate an entry (partition)", "about -180 cells, -0.001 mm2",
                     "enqueue and shift enables"),
    "replay engine": ("replay engine, byte buffer, read words and state (partition)", "about -210 cells, -0.002 mm2",
                      "enables from the replay handshake and the read pipeline, ``replay_ready`` budget of 2.9 ns"),
    "history lost addresses and write data": ("history lost addresses and write data (partition)",
                                              "about -160 cells, -0.001 mm2", "frame write enable"),
    "converter FIFO storage": ("converter FIFO storage, a gate an entry (top, ``adc_clk``)",
                               "about -510 cells, -0.004 mm2", "``write_accept`` decode in ``adc_clk``"),
    "merger packet, output and skid registers": ("merger packet, output and skid registers (top)",
                                                 "about -320 cells, -0.003 mm2", "``m_axis_tready`` into the skid, 2.9 ns"),
    "window fill counters": ("window fill counters (partition)", "about -60 cells", "none new"),
    "register file and AHB holding registers": ("register file and AHB holding registers (top, the holding "
                                                "registers on ``ahb_clk``)", "about -250 cells, -0.002 mm2",
                                                "the handshake's enables, which cross no clock"),
    "demodulator's previous phases": ("demodulator's previous phases, a gate a channel (partition)", "about -70 cells",
                                      "the sample's channel decode, once a frame for each channel"),
}


def tree(level, folder, power):
    # every clock buffer's power and the register, macro and gate clock pins below it, with the
    # already gated subtrees taken as one sink at their gate
    table = breakdown.read_table(folder)
    groups, clocks = breakdown.read_groups(folder)
    settings = breakdown.read_session(folder)
    pins = pd.read_csv(os.path.join(power, level, "session", "pins.tsv"), sep="\t", dtype={"net": str},
                       keep_default_na=False)
    netlist = breakdown.Netlist(pins, breakdown.liberty_gates(settings["libs"][0]))
    buffers = [name for name in groups["clock"] if name in table.index and name not in netlist.gates
               and netlist.clock_input(name) is not None]
    below, direct = {}, {}

    def sinks(instance):
        if instance in below:
            return below[instance]
        total, pins_here, loads = 0, 0, 0
        for net in netlist.outputs.get(instance, []):
            for load, pin, clock in netlist.loads.get(net, []):
                loads += 1
                if load in netlist.gates or netlist.clock_input(load) != net:
                    total += 1
                    pins_here += 1
                else:
                    total += sinks(load)
        below[instance] = total
        direct[instance] = (pins_here, loads)
        return total

    rows = []
    for name in buffers:
        net = netlist.clock_input(name)
        root = net
        while netlist.driver.get(root) and netlist.clock_input(netlist.driver[root][0]) is not None:
            if netlist.driver[root][0] in netlist.gates:
                root = None
                break
            root = netlist.clock_input(netlist.driver[root][0])
        if root is None:
            continue
        count = sinks(name)
        here, loads = direct[name]
        rows.append({"cell": name, "domain": root, "sinks": count, "power_w": table.at[name, "internal"]
                     + table.at[name, "switching"], "switching_w": table.at[name, "switching"],
                     "pin_share": here / loads if loads else 0.0})
    frame = pd.DataFrame(rows)
    cells = set(frame.cell)
    top = [netlist.driver.get(netlist.clock_input(name), ("",))[0] not in cells for name in frame.cell]
    totals = frame[top].groupby("domain").sinks.sum()
    return frame, totals.to_dict()


def rate(frame, domain, sinks, size):
    # tree power a sink that a gate over size sinks takes below it: every buffer whose subtree is
    # no larger than the gate's, and the sink's own share of the leaf net above that
    part = frame[frame.domain == domain]
    whole = part.power_w.sum()
    below = part[part.sinks <= size].power_w.sum()
    leaf = (part[part.sinks > size].switching_w * part[part.sinks > size].pin_share).sum()
    return (below + leaf) / sinks[domain], whole / sinks[domain]


def open_shares(folder, root, work, threads):
    figures, _ = breakdown.read_report(folder)
    window = breakdown.read_window(folder, figures, root, "acq_group")
    result = breakdown.simulate("acq_group", root, work, window, [("u_list_ctrl.list_entry_valid", [""])],
                                EVENTS, [], "core_clk", threads)
    return {name: count / result["cycles"] for name, count in result["events"].items()}, result["cycles"]


def estimate(options):
    power = options.power
    groups = {level: pd.read_csv(os.path.join(power, level, "register_groups.tsv"), sep="\t")
              for level in ("acq_group", "acq_top")}
    trees = {level: tree(level, os.path.join(options.signoff, level), power) for level in ("acq_group", "acq_top")}
    shares, cycles = open_shares(os.path.join(options.signoff, "acq_group"), options.root,
                                 os.path.join(options.work, "sim"), options.threads)
    srams = pd.read_csv(os.path.join(power, "acq_group", "srams.tsv"), sep="\t").set_index("sram")
    print(f"open shares over {cycles} core_clk cycles: "
          + ", ".join(f"{name} {value:.4f}" for name, value in shares.items()))

    rows, parts = [], []
    for measure, level, spec in MEASURES:
        table = groups[level]
        registers = table[table.kind == "register"]
        frame, sinks = trees[level]
        saving = tree_saving = flat = 0.0
        bits_total = 0
        for pattern, size, source in spec:
            chosen = registers[registers.group.str.match(pattern)]
            if chosen.empty:
                breakdown.fail(f"{measure}: no register matches {pattern}")
            domains = set(chosen.domain)
            if len(domains) != 1:
                breakdown.fail(f"{measure}: {pattern} spans the clocks {domains}")
            domain = domains.pop()
            for _, row in chosen.iterrows():
                per_instance = row.bits / row.instances
                gate = size or per_instance
                if source == "load":
                    share = row.load_share
                elif source.startswith("set:"):
                    named = table[(table.kind == "set") & (table.group == source[4:])]
                    if len(named) != 1:
                        breakdown.fail(f"{measure}: the breakdown has no set {source[4:]}")
                    share = float(named.load_share.iloc[0])
                elif source == "entry16":
                    share = row.load_share / 16
                elif source in ("word", "partials", "score"):
                    share = np.mean([shares[f"{source}{lane}"] for lane in range(LANES)])
                else:
                    share = shares[source]
                clock_pin = row.clock_pin_mw
                below, whole = rate(frame, domain, sinks, gate)
                saving += clock_pin * (1 - share)
                tree_saving += 1e3 * below * row.bits * (1 - share)
                flat += 1e3 * whole * row.bits * (1 - share)
                bits_total += row.bits
                parts.append((measure, row.group, domain, row.bits, gate, share, clock_pin * (1 - share),
                              1e3 * below * row.bits * (1 - share)))
        if measure == "list entries":
            list_row = srams.loc["u_list"]
            needed = shares["capture"] - list_row.writes_per_cycle
            sram = list_row.power_mw * (list_row.reads_per_cycle - needed) / list_row.reads_per_cycle \
                * (1 - IDLE_PJ / READ_PJ)
            parts.append((measure, "u_list reads", "core_clk", 0, 0, needed, sram, 0.0))
            saving += sram
        weight = PARTITIONS if level == "acq_group" else 1
        rows.append({"measure": measure, "level": level, "bits": bits_total, "registers_mw": saving,
                     "tree_mw": tree_saving, "tree_flat_mw": flat, "at_top_mw": weight * (saving + tree_saving)})
    return pd.DataFrame(rows), pd.DataFrame(parts, columns=["measure", "group", "domain", "bits", "gate_bits",
                                                            "open_share", "registers_mw", "tree_mw"]), trees, shares


def full_list(power, parts, shares):
    # the partition at 64 valid entries: the list path's data power grows with the words that
    # change and the correlators' logic with the valid entries, and the list measure keeps only
    # what a full list still leaves idle
    groups = pd.read_csv(os.path.join(power, "acq_group", "register_groups.tsv"), sep="\t")
    units = pd.read_csv(os.path.join(power, "acq_group", "units.tsv"), sep="\t").set_index("unit")
    srams = pd.read_csv(os.path.join(power, "acq_group", "srams.tsv"), sep="\t").set_index("sram")
    registers = groups[(groups.kind == "register") & groups.group.str.match(
        r"u_lane\*\.u_correlator\.(word_address|word_mask|partials|score)$|u_list_ctrl\.list_(read_word|address|mask)$")]
    data = (registers.power_mw - registers.clock_pin_mw).sum()
    word_share = float(groups.loc[groups.group == "u_lane*.u_correlator.word_address", "load_share"].iloc[0])
    reads = srams.loc["u_list"].reads_per_cycle
    valid = 11
    logic = units.loc["correlators", "combinational_mw"] + units.loc["list read and broadcast", "combinational_mw"]
    extra = data * (reads / word_share - 1) + logic * (64 / valid - 1)
    sweep = np.mean([shares[f"word{lane}"] for lane in range(LANES)]) * 64 / valid
    kept = parts[parts.measure == "list entries"]
    gated = kept[kept.group != "u_list reads"]
    full_saving = 0.0
    for row in gated.itertuples():
        share = sweep if row.group.startswith("u_lane") else reads
        full_saving += row.registers_mw / (1 - row.open_share) * (1 - share) + row.tree_mw / (1 - row.open_share) \
            * (1 - share) / 2
    return {"data_mw": data, "logic_mw": logic, "word_factor": reads / word_share, "logic_factor": 64 / valid,
            "extra_mw": extra, "full_saving_mw": full_saving, "sweep_share": sweep}


def rst(measures, full, baseline):
    lines = [".. list-table:: Measures ranked by estimated saving at the top's figure (partition measures count "
             "four times)", "   :header-rows: 1", ""]
    header = ["Measure", "Saving, registers and SRAM (mW)", "Saving, tree (mW, estimate)", "At the top's figure (mW)",
              "Cells, area", "Slack"]
    lines += ["   * - " + header[0]] + [f"     - {name}" for name in header[1:]]
    for row in measures.sort_values("at_top_mw", ascending=False).itertuples():
        text, cells, slack = TEXT[row.measure]
        lines += [f"   * - {text}", f"     - {row.registers_mw:.3f}", f"     - {row.tree_mw:.3f}",
                  f"     - {row.at_top_mw:.2f}", f"     - {cells}", f"     - {slack}"]
    lines.append("")
    group = measures[measures.level == "acq_group"]
    top = measures[measures.level == "acq_top"]
    figures = {}
    for name, part in (("acq_group", group), ("acq_top", top)):
        registers, tree_half = part.registers_mw.sum(), part.tree_mw.sum() / 2
        figures[name] = (registers, tree_half, 0.9 * (registers + tree_half))
    own = baseline["acq_top"] - PARTITIONS * baseline["acq_group"]
    rule_group = baseline["acq_group"] - figures["acq_group"][2]
    rule_top = own - figures["acq_top"][2]
    lines += [".. list-table:: Power goals", "   :header-rows: 1", "",
              "   * - Level", "     - Baseline", "     - Registers and SRAM, tree at half", "     - By the rule",
              "     - Goal"]
    for label, base, key, rule, goal in (
            ("``acq_group``", baseline["acq_group"], "acq_group", rule_group, "at most 21.5 mW"),
            ("``acq_top``, own logic (the top's figure less four partitions)", own, "acq_top", rule_top,
             "at most 82.5 mW")):
        registers, tree_half, held = figures[key]
        lines += [f"   * - {label}", f"     - {base:.3f} mW",
                  f"     - {registers:.3f} + {tree_half:.3f} = {registers + tree_half:.3f} mW, nine tenths "
                  f"{held:.3f} mW", f"     - {rule:.2f} mW", f"     - {goal}"]
    lines += ["   * - ``acq_top`` with its partitions", f"     - {baseline['acq_top']:.3f} mW", "     -",
              f"     - {PARTITIONS * rule_group + rule_top:.2f} mW", "     - at most 168.5 mW (4 x 21.5 + 82.5)", ""]
    rest = group[group.measure != "list entries"]
    at_full = baseline["acq_group"] + full["extra_mw"] - 0.9 * (
        rest.registers_mw.sum() + rest.tree_mw.sum() / 2 + full["full_saving_mw"])
    lines += [f"full list: list path data {full['data_mw']:.3f} mW x {full['word_factor']:.2f}, correlator and list "
              f"logic {full['logic_mw']:.3f} mW x {full['logic_factor']:.2f}, {full['extra_mw']:.2f} mW more; "
              f"list measure keeps {full['full_saving_mw']:.3f} mW (gates open {full['sweep_share']:.3f}); "
              f"baseline design {baseline['acq_group'] + full['extra_mw']:.2f} mW, with the measures {at_full:.2f} mW, "
              f"top with partitions {PARTITIONS * at_full + rule_top:.1f} mW"]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Estimates the release 1.3 measures from a baseline breakdown.")
    parser.add_argument("--signoff", required=True, help="the baseline's sign-off folders")
    parser.add_argument("--power", required=True, help="the breakdown of those folders")
    parser.add_argument("--root", default=ROOT)
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--rst", help="file for the tables")
    options = parser.parse_args()
    os.makedirs(options.work, exist_ok=True)
    try:
        measures, parts, trees, shares = estimate(options)
    except breakdown.InputError as error:
        print(f"power-estimates: FAIL: {error}")
        return 1
    measures.to_csv(os.path.join(options.work, "measures.tsv"), sep="\t", index=False, float_format="%.4f")
    baseline = {level: breakdown.read_report(os.path.join(options.signoff, level))[0]["power_mw"]
                for level in ("acq_group", "acq_top")}
    text = rst(measures, full_list(options.power, parts, shares), baseline)
    if options.rst:
        open(options.rst, "w").write(text)
    print(text)
    parts.to_csv(os.path.join(options.work, "parts.tsv"), sep="\t", index=False, float_format="%.5f")
    with pd.option_context("display.width", 200, "display.max_columns", None, "display.max_colwidth", 50,
                           "display.float_format", lambda value: f"{value:.4f}"):
        print(parts.to_string(index=False))
        print(measures.to_string(index=False))
    for level, (frame, sinks) in trees.items():
        for domain, count in sinks.items():
            part = frame[frame.domain == domain]
            print(f"{level} {domain}: {count} sinks, tree {1e3 * part.power_w.sum():.3f} mW, "
                  f"{1e6 * part.power_w.sum() / count:.3f} uW a sink; below a gate of 8, 33, 64, 93 sinks: "
                  + ", ".join(f"{1e6 * rate(frame, domain, sinks, size)[0]:.3f}" for size in (8, 33, 64, 93)) + " uW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
