#!/usr/bin/env python3
import argparse
import json
import math
import os
import re
import shlex
import subprocess
import sys
import time
from collections import Counter, defaultdict

import numpy as np
import pandas as pd

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CORNER = "typ_1p20V_25C"
TOLERANCE = 0.02

# units by instance name, first match wins
UNITS = {
    "acq_group": [
        (r"u_demod\.", "demodulator"),
        (r"u_lane\d+\.u_window\.", "windows"),
        (r"u_list_ctrl\.|u_list\.", "list read and broadcast"),
        (r"u_lane\d+\.u_correlator\.|u_lane\d+\.sweep_", "correlators"),
        (r"u_lane\d+\.u_qualifier\.", "qualifier"),
        (r"u_history\.|u_replay\.|u_hist_lo\.|u_hist_hi\.", "history and replay"),
        (r"u_report\.", "report port"),
        (r"u_config\.", "configuration"),
        (r"u_rst\.", "reset"),
    ],
    "acq_top": [
        (r"u_group\d+$", "partitions"),
        (r"u_adc\.", "converter FIFO"),
        (r"u_chan\.(u_input|u_filter|u_hist0|u_hist1|u_coef)\.", "polyphase filter"),
        (r"u_chan\.u_fft\.", "FFT stages"),
        (r"u_chan\.u_dispatch\.", "bin dispatch"),
        (r"u_merge\.", "merger"),
        (r"u_regs\.", "register file"),
        (r"u_ahb\.", "AHB slave"),
        (r"corridor_", "repeaters (north corridor)"),
        (r"u_rst_", "reset"),
    ],
}
SPARES = r"spare_"
PHYSICAL_CELLS = r"sg13g2_(fill|decap|antenna)"
CLOCK_TREE = "clock tree"
SCAN = "scan enable distribution"
RESET = "reset"
REMAINDER = "remainder (not traced to a unit)"
PHYSICAL = "fill, decap and diodes"

# registers that belong together, by their name with lane and generate indices as *
SETS = {
    "acq_group": [
        ("qualifier best (score, entry, found)", r"u_lane\*\.u_qualifier\.best_"),
        ("qualifier candidate", r"u_lane\*\.u_qualifier\.candidate_"),
        ("qualifier previous sweep", r"u_lane\*\.u_qualifier\.previous_"),
        ("replay engine state", r"u_replay\.(running|busy|taken_count|queue_count|request_select|running_select|"
                                r"request_lost|start_address|issue_address|issue_count|outstanding|offer_wait|read_stage)$"),
        ("replay read words", r"u_replay\.(low_word|high_word)$"),
        ("replay queue", r"u_replay\.(queue|queue_entry\[\*\]\.value|queue_last)$"),
        ("replay byte buffer", r"u_replay\.buffer"),
        ("replay port", r"u_replay\.replay_"),
        ("history write data", r"u_history\.(frame_word|frame_byte\[\*\]\.value)$"),
        ("history lost addresses", r"u_history\.(lost_address|lost_entry\[\*\]\.value)$"),
        ("correlator list word copy", r"u_lane\*\.u_correlator\.word_"),
        ("correlator partial sums", r"u_lane\*\.u_correlator\.partials$"),
        ("window samples", r"u_lane\*\.u_window\.samples$"),
        ("list capture and broadcast", r"u_list_ctrl\.list_(read_word|address|mask)$"),
        ("configuration counters", r"u_config\.(reports|candidates_dropped|replays_skipped|samples_lost|replays)$"),
    ],
    "acq_top": [
        ("merger report FIFO storage", r"u_merge\.(reports|report_fifo\[\*\]\.entry)$"),
        ("merger packet registers", r"u_merge\.(assembly|assembly_lane\[\*\]\.value|assembly_count|assembly_last|replay_beat|replay_beat_valid|"
                                    r"replay_beat_last|beat_valid|beat_data|beat_last|header_\w+|report_stamp)$"),
        ("merger output and skid", r"u_merge\.(out_|skid_)"),
        ("merger arrival (report fields and time)", r"u_merge\.report_(fields|time|group|seen|off)$"),
        ("merger timestamp counter", r"u_merge\.time_count$"),
        ("register file timestamp copy", r"u_regs\.time_(count|high)$"),
        ("converter FIFO storage", r"u_adc\.store$"),
        ("dispatch lines", r"u_chan\.u_dispatch\.g_lane\[\*\]\.line$"),
        ("dispatch slots", r"u_chan\.u_dispatch\.g_slot\[\*\]\.value$"),
        ("filter products", r"u_chan\.u_filter\.product_"),
        ("filter taps and coefficients", r"u_chan\.u_filter\.(tap_|coef[0-3]$)"),
        ("FFT delay lines", r"u_chan\.u_fft\.u_stage\d+\.u_(first|second)\.line$"),
        ("FFT twiddle multipliers", r"u_chan\.u_fft\.u_stage\d+\.g_twiddle\."),
    ],
}

# per-cycle signals of the simulation, by their path below the bench's design instance
EVENTS = {
    "acq_group": {
        "sweep": " || ".join(f"(DUT.u_lane{lane}.sweep_remaining != 7'd0)" for lane in range(10)),
        "frame": "DUT.sample_valid && DUT.sample_first",
        "beat_low": "DUT.replay_valid && DUT.replay_ready && DUT.replay_channel < 4'd8",
        "beat_high": "DUT.replay_valid && DUT.replay_ready && DUT.replay_channel >= 4'd8",
    },
    "acq_top": {
        "take_even": "DUT.u_chan.u_filter.take && !DUT.u_chan.u_filter.take_parity",
        "take_odd": "DUT.u_chan.u_filter.take && DUT.u_chan.u_filter.take_parity",
        "coef_write": "DUT.u_chan.u_filter.coef_start && DUT.u_chan.u_filter.coef_write",
    },
}

# accesses that the function needs, per macro: (rule text, needed reads, needed writes) from the
# event counts and the measured writes
NEEDS = {
    "acq_group": {
        "u_list": ("a read in each cycle in which a lane is within its sweep (64 list words after its window "
                   "shift); writes as the host asks",
                   lambda e, w: e["sweep"], lambda e, w: w),
        "u_hist_lo": ("one write per frame; one read per replayed sample of channels 0 to 7",
                      lambda e, w: e["beat_low"], lambda e, w: e["frame"]),
        "u_hist_hi": ("one write per frame; one read per replayed sample of channels 8 and 9",
                      lambda e, w: e["beat_high"], lambda e, w: e["frame"]),
    },
    "acq_top": {
        "u_chan.u_hist0": ("per converter sample one read of its branch's history from the macro of its frame's "
                           "parity and one write to the other: reads for even frames, writes for odd ones",
                           lambda e, w: e["take_even"], lambda e, w: e["take_odd"]),
        "u_chan.u_hist1": ("as u_chan.u_hist0 with the parities swapped",
                           lambda e, w: e["take_odd"], lambda e, w: e["take_even"]),
        "u_chan.u_coef": ("one coefficient read per converter sample; writes as the host asks",
                          lambda e, w: e["take_even"] + e["take_odd"], lambda e, w: e["coef_write"]),
    },
}


class InputError(Exception):
    pass


def fail(message):
    raise InputError(message)


def need(path):
    if not os.path.isfile(path):
        fail(f"missing input {path}")
    return path


def mw(watts):
    return watts * 1e3


# sign-off inputs

def read_report(folder):
    path = need(os.path.join(folder, "report.json"))
    try:
        report = json.load(open(path))
        figures = report["figures"]
        power = {key: float(figures[key]) for key in
                 ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
                  "macro_power_mw", "leakage_power_mw", "internal_power_mw", "switching_power_mw", "workload_ns")}
    except (ValueError, KeyError, TypeError) as error:
        fail(f"{path}: cannot read the power figures ({error})")
    notes = report.get("checks", {}).get("power", {}).get("notes", [])
    return power, notes


def read_session(folder):
    path = need(os.path.join(folder, "power", "power.tcl"))
    text = open(path).read()
    settings = {}
    for key in ("here", "odb", "spef", "annotate"):
        match = re.search(r'set ::so::%s "([^"]*)"' % key, text)
        if not match:
            fail(f"{path}: no setting ::so::{key}")
        settings[key] = match.group(1)
    match = re.search(r"set ::so::libs \[list ([^\]]*)\]", text)
    if not match:
        fail(f"{path}: no setting ::so::libs")
    settings["libs"] = re.findall(r'"([^"]*)"', match.group(1))
    if "source ports.sdc" not in text:
        fail(f"{path}: the session reads no ports.sdc")

    # paths inside the run's folder follow the folder, wherever it now is
    origin = os.path.dirname(settings["here"].rstrip("/"))

    def local(name):
        if name.startswith(origin + "/"):
            return os.path.join(folder, name[len(origin) + 1:])
        return name
    settings["libs"] = [local(lib) for lib in settings["libs"]]
    for key in ("odb", "spef", "annotate"):
        settings[key] = local(settings[key])
    settings["ports"] = os.path.join(folder, "power", "ports.sdc")
    for name in settings["libs"] + [settings["odb"], settings["spef"], settings["annotate"], settings["ports"]]:
        need(name)
    if CORNER not in os.path.basename(settings["libs"][0]) or CORNER not in os.path.basename(settings["spef"]):
        fail(f"{path}: the session is not at the {CORNER} corner ({settings['libs'][0]}, {settings['spef']})")
    return settings


def read_table(folder):
    path = need(os.path.join(folder, "power", "instances.tsv"))
    header = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    names, cells, values = [], [], []
    with open(path) as table:
        first = table.readline().rstrip("\n")
        if first != header:
            fail(f"{path}:1: unexpected header {first!r}")
        for number, line in enumerate(table, 2):
            if not line.endswith("\n"):
                fail(f"{path}:{number}: line not ended, the file is cut short")
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: {len(fields)} fields instead of 6")
            try:
                row = [float(field) for field in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: a power is not a number: {line.strip()!r}")
            # internal power can be negative, at diodes for instance
            if not all(math.isfinite(value) for value in row):
                fail(f"{path}:{number}: a power is not finite")
            if abs(row[0] + row[1] + row[2] - row[3]) > 1e-6 * abs(row[3]) + 1e-15:
                fail(f"{path}:{number}: total is not the sum of its parts")
            names.append(fields[0])
            cells.append(fields[1])
            values.append(row)
    if not names:
        fail(f"{path}: no instance")
    frame = pd.DataFrame(values, columns=["internal", "switching", "leakage", "total"])
    frame.insert(0, "cell", cells)
    frame.index = pd.Index(names, name="instance")
    if frame.index.has_duplicates:
        fail(f"{path}: instance listed twice: {frame.index[frame.index.duplicated()][0]}")
    return frame


def read_groups(folder):
    path = need(os.path.join(folder, "power", "clocks.log"))
    groups = defaultdict(set)
    clocks = {}
    finished = False
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "GROUP" and len(fields) == 3 and fields[1] in ("sequential", "clock"):
            groups[fields[1]].add(fields[2])
        elif fields[0] == "CLOCK" and len(fields) == 4:
            clocks[fields[1]] = (float(fields[2]), int(fields[3]))
        elif line.strip() == "SCRIPT FINISHED":
            finished = True
        else:
            fail(f"{path}:{number}: cannot parse {line.strip()!r}")
    if not finished or not clocks:
        fail(f"{path}: the session did not finish")
    return groups, clocks


ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    activity = {}
    tail = False
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        match = ACTIVITY.match(line)
        if match and not tail:
            try:
                activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                fail(f"{path}:{number}: activity is not a number")
            continue
        if line.startswith("foreach {objects setter}"):
            tail = True
        if not tail:
            fail(f"{path}:{number}: cannot parse {line[:80]!r}")
    if not tail or not activity:
        fail(f"{path}: ends before the lines that apply the activity, the file is cut short")
    return activity


def read_window(folder, power, root, level):
    # the workload run and its window, as the sign-off run applied them
    path = need(os.path.join(folder, "activity", "run.log.cmd"))
    args = {}
    for word in shlex.split(open(path).read()):
        match = re.match(r"^\+verilator\+seed\+(\d+)$", word) or re.match(r"^\+(\w+)=(.*)$", word)
        if match and len(match.groups()) == 1:
            args["seed"] = match.group(1)
        elif match:
            args[match.group(1)] = match.group(2)
    if "test" not in args:
        fail(f"{path}: no +test= in the workload run")
    printed = dict(re.findall(r"^FIGURE (\w+) (\S+)$", open(need(os.path.join(folder, "activity", "run.log"))).read(), re.M))

    # the limits may name a figure of the run, or give a time
    stated = {}
    limits = os.path.join(root, "signoff", f"{level}.limits.toml")
    if os.path.isfile(limits):
        import tomllib
        section = tomllib.load(open(limits, "rb")).get("power", {})
        for key in ("from_ns", "to_ns"):
            value = section.get(key)
            if isinstance(value, str):
                if value not in printed:
                    fail(f"{limits}: the window's {key} names the figure {value}, which the run does not print")
                stated[key] = float(printed[value])
            elif value is not None:
                stated[key] = float(value)
    window = {}
    for key, plusarg in (("from_ns", "so_from_ns"), ("to_ns", "so_to_ns")):
        if plusarg in args:
            window[key] = float(args[plusarg])
            if key in stated and abs(stated[key] - window[key]) > 1.0:
                fail(f"{path}: +{plusarg}={window[key]} but the limits give {stated[key]} ns")
        elif key in stated:
            window[key] = stated[key]
    start = window.get("from_ns", 0.0)
    end = window.get("to_ns", start + power["workload_ns"])
    note = ""
    if abs((end - start) - power["workload_ns"]) > 0.001 * power["workload_ns"]:
        note = f"the window's length {end - start:.1f} ns is not workload_ns {power['workload_ns']:.1f} ns"
    return {"test": args["test"], "seed": args.get("seed", "1"), "period_ns": args.get("period_ns"),
            "start_ns": start, "end_ns": end, "note": note}


# rerun of the power session

def run_session(settings, work, threads):
    os.makedirs(work, exist_ok=True)
    environment = dict(os.environ, POWER_OUT=work, POWER_LIBS=" ".join(settings["libs"]),
                       POWER_ODB=settings["odb"], POWER_SPEF=settings["spef"],
                       POWER_PORTS_SDC=settings["ports"], POWER_ACTIVITY=settings["annotate"])
    log = os.path.join(work, "session.log")
    with open(log, "w") as output:
        status = subprocess.call(["openroad", "-no_splash", "-no_init", "-threads", str(threads), "-exit",
                                  os.path.join(ROOT, "scripts", "power_session.tcl")],
                                 env=environment, stdout=output, stderr=subprocess.STDOUT)
    if status != 0 or "POWER SESSION DONE" not in open(log).read():
        fail(f"the power session rerun failed, see {log}")
    pins = pd.read_csv(os.path.join(work, "pins.tsv"), sep="\t", dtype={"net": str}, keep_default_na=False)
    nets = pd.read_csv(os.path.join(work, "nets.tsv"), sep="\t", keep_default_na=False).set_index("net")
    registers = pd.read_csv(os.path.join(work, "registers.tsv"), sep="\t", keep_default_na=False)
    return pins, nets, registers.set_index("instance")


class Netlist:
    def __init__(self, pins, gate_cells):
        self.cell = {}
        self.outputs = defaultdict(list)
        self.inputs = defaultdict(list)
        self.driver = {}
        self.loads = defaultdict(list)
        for instance, cell, pin, direction, clock, net in pins.itertuples(index=False):
            self.cell[instance] = cell
            if direction == "output":
                self.outputs[instance].append(net)
                self.driver[net] = (instance, pin)
            elif direction == "input":
                self.inputs[instance].append((pin, net, bool(clock)))
                self.loads[net].append((instance, pin, bool(clock)))
        self.gates = {instance for instance, cell in self.cell.items() if cell in gate_cells}

    def clock_input(self, instance):
        # the net that a clock gate passes on from its clock pin, or a buffer or inverter from its
        # single input; None for every other cell, registers and macros included
        inputs = self.inputs.get(instance, [])
        if not self.outputs.get(instance):
            return None
        if instance in self.gates:
            clocks = [net for _, net, clock in inputs if clock]
            return clocks[0] if len(clocks) == 1 else None
        if len(inputs) == 1 and not inputs[0][2]:
            return inputs[0][1]
        return None


def liberty_gates(path):
    # integrated clock-gating cells of the standard cell library
    gates, cell = set(), None
    for line in open(path):
        match = re.match(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
        if match:
            cell = match.group(1)
        elif "clock_gating_integrated_cell" in line and cell:
            gates.add(cell)
    if not gates:
        fail(f"{path}: no integrated clock-gating cell, so gated registers cannot be told apart")
    return gates


# classes

def classify(table, groups, macros, figures, partition_mw):
    clock = table.index.isin(list(groups["clock"]))
    block = (table.cell == "acq_group").values
    macro = table.cell.isin(macros) & ~clock & ~block
    sequential = table.index.isin(list(groups["sequential"])) & ~clock & ~macro
    combinational = ~clock & ~macro & ~sequential & ~block
    kind = pd.Series("combinational", index=table.index)
    kind[clock] = "clock"
    kind[macro] = "macro"
    kind[sequential] = "sequential"
    kind[block] = "partition"
    seen = {
        "clock_power_mw": mw(table.total[clock].sum()),
        "sequential_power_mw": mw(table.total[sequential].sum()),
        "combinational_power_mw": mw(table.total[combinational].sum()),
        "macro_power_mw": mw(table.total[macro].sum()) + partition_mw,
        "leakage_power_mw": mw(table.leakage.sum()),
        "internal_power_mw": mw(table.internal.sum()),
        "switching_power_mw": mw(table.switching.sum()),
        "power_mw": mw(table.total.sum()) + partition_mw,
    }
    rows = [(key, figures[key], value, value - figures[key]) for key, value in seen.items()]
    return kind, pd.DataFrame(rows, columns=["figure", "signoff_mw", "from_table_mw", "difference_mw"])


def class_table(table, kind, registers, netlist, nets, partitions, partition_mw):
    clock_cells = table[kind == "clock"]
    gates = clock_cells.index.isin(list(netlist.gates))
    wire = pins = 0.0
    for instance, row in clock_cells.iterrows():
        capacitance = [(nets.at[net, "wire_f"], nets.at[net, "pin_f"]) for net in netlist.outputs.get(instance, [])
                       if net in nets.index]
        total = sum(a + b for a, b in capacitance)
        if total > 0:
            wire += row.switching * sum(a for a, _ in capacitance) / total
            pins += row.switching * sum(b for _, b in capacitance) / total
        else:
            pins += row.switching
    flops = table[kind == "sequential"]
    share = registers.reindex(flops.index)["clock_pin_internal_w"]
    if share.isna().any():
        fail(f"the rerun has no clock-pin figure for {share[share.isna()].index[0]}")
    share = np.minimum(share, flops.internal)
    macro = table[kind == "macro"]
    combinational = table[kind == "combinational"]
    rows = [
        ("clock network", "tree buffers and inverters, internal", mw(clock_cells.internal[~gates].sum()), ""),
        ("clock network", "clock gates, internal", mw(clock_cells.internal[gates].sum()), ""),
        ("clock network", "clock nets, wire switching", mw(wire), "clock net switching split by wire and pin capacitance"),
        ("clock network", "clock nets, pin load switching", mw(pins), "clock pins of registers, gates, macros and buffer inputs"),
        ("clock network", "register clock pins, internal", mw(share.sum()), "ESTIMATE"),
        ("sequential", "registers less their clock pins (internal, output switching)",
         mw(flops.internal.sum() - share.sum() + flops.switching.sum()), "ESTIMATE (remainder of the line above)"),
        ("combinational", "logic, buffers, port cells (internal, switching)",
         mw(combinational.internal.sum() + combinational.switching.sum()), ""),
        ("SRAM macros", f"{len(macro)} macros (internal, switching)", mw(macro.internal.sum() + macro.switching.sum()), ""),
    ]
    if partitions:
        rows.append(("partitions", f"{len(partitions)} x {partition_mw / len(partitions):.3f} mW, each at its own sign-off figure",
                     partition_mw, ""))
    rows.append(("leakage", "every cell and macro of the level", mw(table.leakage.sum()), ""))
    frame = pd.DataFrame(rows, columns=["class", "part", "power_mw", "note"])
    return frame, share


# units

def name_unit(level, instance, cell):
    if re.match(PHYSICAL_CELLS, cell):
        return PHYSICAL
    if re.match(SPARES, instance):
        return "spare cells"
    for pattern, unit in UNITS[level]:
        if re.match(pattern, instance):
            return unit
    return None


def scope_of(instance, unit):
    if "." not in instance:
        return unit
    scope = instance.rsplit(".", 1)[0]
    scope = re.sub(r"\[\d+\]", "[*]", re.sub(r"^u_lane\d+", "u_lane*", scope))
    return ".".join(scope.split(".")[:3])


def assign_units(level, table, kind, netlist, register_names, partitions):
    # by name, else from the cells that it drives, else from its drivers
    unit = {}
    for instance, cell in zip(table.index, table.cell):
        named = name_unit(level, instance, cell)
        if named:
            unit[instance] = (named, scope_of(instance, named) if named not in (PHYSICAL, "spare cells") else named)
        elif kind[instance] == "clock":
            unit[instance] = (CLOCK_TREE, CLOCK_TREE)
    pending = [instance for instance in table.index if instance not in unit]
    terminal = set(partitions)

    def role(instance, pin):
        if instance in register_names or instance in netlist.gates:
            if pin == "SCE":
                return (SCAN, SCAN)
            if pin in ("RESET_B", "SET_B"):
                return (RESET, RESET)
        return None

    def forward(instance, partial):
        votes = Counter()
        complete = True
        for net in netlist.outputs.get(instance, []):
            for load, pin, _ in netlist.loads.get(net, []):
                if load in terminal:
                    continue
                special = role(load, pin)
                if special:
                    votes[special] += 1
                elif load in unit and unit[load][0] != CLOCK_TREE:
                    votes[unit[load]] += 1
                else:
                    complete = False
        if votes and (complete or partial):
            return votes.most_common(1)[0][0]
        return None

    def backward(instance):
        votes = Counter()
        for _, net, _ in netlist.inputs.get(instance, []):
            source = netlist.driver.get(net)
            if source and source[0] in unit and unit[source[0]][0] != CLOCK_TREE:
                votes[unit[source[0]]] += 1
        return votes.most_common(1)[0][0] if votes else None

    traced = set()
    for step in (lambda i: forward(i, False), lambda i: forward(i, True), backward):
        while pending:
            done = {}
            for instance in pending:
                found = step(instance)
                if found:
                    done[instance] = found
            if not done:
                break
            unit.update(done)
            traced.update(done)
            pending = [instance for instance in pending if instance not in done]
    for instance in pending:
        unit[instance] = (REMAINDER, REMAINDER)
    units = pd.Series({name: value[0] for name, value in unit.items()}).reindex(table.index)
    scopes = pd.Series({name: value[1] for name, value in unit.items()}).reindex(table.index)
    return units, scopes, table.index.isin(list(traced))


def clock_share(table, kinds, netlist, unit):
    # each tree cell's power over the units of the clock pins below it
    kind = kinds.to_dict()
    below = {}

    def sinks(instance, depth=0):
        if instance in below:
            return below[instance]
        count = Counter()
        if depth < 200:
            for net in netlist.outputs.get(instance, []):
                for load, pin, clock in netlist.loads.get(net, []):
                    if netlist.clock_input(load) == net:
                        count.update(sinks(load, depth + 1))
                    elif unit.get(load) not in (None, CLOCK_TREE, PHYSICAL):
                        count[unit[load]] += 1
        below[instance] = count
        return count
    share = defaultdict(float)
    for instance in table.index[(kinds == "clock").values]:
        if unit[instance] != CLOCK_TREE:
            continue
        count = sinks(instance)
        total = sum(count.values())
        power = table.at[instance, "internal"] + table.at[instance, "switching"] + table.at[instance, "leakage"]
        if total == 0:
            share[CLOCK_TREE] += power
            continue
        for name, number in count.items():
            share[name] += power * number / total
    return share


def unit_table(level, table, kind, unit, clock_pin, share, partitions, partition_mw, traced):
    frame = pd.DataFrame({"unit": unit, "kind": kind})
    frame["clock"] = 0.0
    frame.loc[kind == "clock", "clock"] = table.internal + table.switching
    frame.loc[clock_pin.index, "clock"] = clock_pin
    frame["sequential"] = 0.0
    frame.loc[clock_pin.index, "sequential"] = table.internal[clock_pin.index] - clock_pin + table.switching[clock_pin.index]
    frame["combinational"] = np.where(kind == "combinational", table.internal + table.switching, 0.0)
    frame["sram"] = np.where(kind == "macro", table.internal + table.switching, 0.0)
    frame["leakage"] = table.leakage
    frame["registers"] = (kind == "sequential").astype(int)
    frame["cells"] = (~table.cell.str.match(PHYSICAL_CELLS)).astype(int)
    frame["traced"] = traced.astype(int)
    parts = ["clock", "sequential", "combinational", "sram", "leakage"]
    grouped = frame.groupby("unit")[["cells", "traced", "registers"] + parts].sum()
    grouped[parts] = grouped[parts] * 1e3
    if REMAINDER not in grouped.index:
        grouped.loc[REMAINDER] = 0
    grouped["partition"] = 0.0
    if partitions:
        grouped.loc["partitions", "partition"] = partition_mw
    grouped["total_mw"] = grouped[parts + ["partition"]].sum(axis=1)
    grouped["clock_tree_share_mw"] = pd.Series({name: mw(value) for name, value in share.items()})
    grouped["clock_tree_share_mw"] = grouped["clock_tree_share_mw"].fillna(0.0)
    if CLOCK_TREE in grouped.index:
        grouped.loc[CLOCK_TREE, "clock_tree_share_mw"] = -grouped.loc[CLOCK_TREE, "total_mw"] + mw(share.get(CLOCK_TREE, 0.0))
    grouped["with_clock_tree_mw"] = grouped.total_mw + grouped.clock_tree_share_mw
    order = [name for _, name in UNITS[level]]
    order += [SCAN, RESET, "spare cells", CLOCK_TREE, PHYSICAL, REMAINDER]
    ranked = [name for name in dict.fromkeys(order) if name in grouped.index]
    ranked += [name for name in grouped.index if name not in ranked]
    grouped = grouped.loc[ranked]
    grouped.index.name = "unit"
    return grouped.rename(columns={"clock": "clock_mw", "sequential": "sequential_mw", "combinational": "combinational_mw",
                                   "sram": "sram_mw", "leakage": "leakage_mw", "partition": "partition_mw"})


# registers

FLOP = re.compile(r"^(?P<register>.+?)(?P<bits>(\[\d+\])*)\$_\w+$")


def canonical(level, register):
    if re.match(SPARES, register):
        return "spare flops"
    name = re.sub(r"\[\d+\]\.", "[*].", register)
    if level == "acq_group":
        name = re.sub(r"^u_lane\d+\.", "u_lane*.", name)
    return name


def clock_roots(netlist, flops):
    # the clock gate nearest each register on its clock path, through any chain of buffers,
    # inverters and gates, and the port at the path's start
    memo = {}

    def climb(net, depth=0):
        if net in memo:
            return memo[net]
        memo[net] = (None, net)
        source = netlist.driver.get(net)
        if not source:
            return memo[net]
        instance = source[0]
        through = netlist.clock_input(instance)
        if through is None or depth >= 200:
            result = (None, instance)
        else:
            gate, root = climb(through, depth + 1)
            result = (instance if instance in netlist.gates else gate, root)
        memo[net] = result
        return result
    gate, root = {}, {}
    for flop in flops:
        nets = [net for pin, net, clock in netlist.inputs.get(flop, []) if clock]
        if len(nets) != 1:
            fail(f"register {flop} has {len(nets)} clock pins on a net")
        gate[flop], root[flop] = climb(nets[0])
    return gate, root


# simulation of the workload with a value record of every register

def design_files(root, level):
    design = json.load(open(need(os.path.join(root, "designs", f"{level}.json"))))
    files = [os.path.join(root, name) for name in design["files"] + design["bench"]["files"]]
    return design, [need(name) for name in files]


def write_probe(path, bench, dut, clock, references, slices, events):
    lines = ["module power_probe;"]
    lines.append(f"  logic [{len(references) - 1}:0] state;")
    lines.append(f"  logic [{len(references) - 1}:0] previous;")
    lines.append(f"  logic [{len(references) - 1}:0] changed;")
    lines.append(f"  logic [{len(slices) - 1}:0] loads;")
    lines.append(f"  logic [{len(events) - 1}:0] events;")
    lines.append(f"  int unsigned toggles [{len(references)}];")
    for index, reference in enumerate(references):
        lines.append(f"  assign state[{index}] = {bench}.{dut}.{reference};")
    for index, (name, expression) in enumerate(events):
        lines.append(f"  assign events[{index}] = {expression.replace('DUT', bench + '.' + dut)};")
    lines += [
        "  int file;",
        "  real from_ns;",
        "  real to_ns;",
        "  real rise_ns;",
        "  longint cycles;",
        "  bit primed;",
        "  string name;",
        "  initial begin",
        '    if (!$value$plusargs("power_from_ns=%f", from_ns)) from_ns = 0.0;',
        '    if (!$value$plusargs("power_to_ns=%f", to_ns)) to_ns = 1.0e18;',
        '    if (!$value$plusargs("power_record=%s", name)) name = "record.txt";',
        '    file = $fopen(name, "w");',
        "    cycles = 0;",
        "  end",
        f"  always @(posedge {bench}.{dut}.{clock}) rise_ns = $realtime;",
        f"  always @(negedge {bench}.{dut}.{clock}) begin",
        "    changed = primed ? state ^ previous : '0;",
        "    primed = 1'b1;",
        "    if (rise_ns > from_ns && rise_ns <= to_ns) begin",
        "      cycles = cycles + 1;",
    ]
    for index, (low, high) in enumerate(slices):
        lines.append(f"      loads[{index}] = |changed[{high}:{low}];")
    lines += [
        f"      for (int i = 0; i < {len(references)}; i++) toggles[i] += 32'(changed[i]);",
        '      $fwrite(file, "%h %h\\n", loads, events);',
        "    end",
        "    previous = state;",
        "  end",
        "  final begin",
        '    $fwrite(file, "CYCLES %0d\\n", cycles);',
        '    $fwrite(file, "TOGGLES");',
        f"    for (int i = 0; i < {len(references)}; i++) $fwrite(file, \" %0d\", toggles[i]);",
        '    $fwrite(file, "\\n");',
        "    $fclose(file);",
        "  end",
        "endmodule",
        f"bind {bench} power_probe power_probe();",
    ]
    open(path, "w").write("\n".join(lines) + "\n")


def simulate(level, root, work, window, flops, events, macros_rtl, core_clock, threads):
    design, files = design_files(root, level)
    bench = design["bench"]["top"]
    source = open(files[-1]).read()
    match = re.search(r"^\s*%s\s+(?:#\s*\(.*?\)\s*)?(\w+)\s*\(" % re.escape(level), source, re.M | re.S)
    if not match:
        fail(f"{files[-1]}: no instance of {level} in the bench")
    dut = match.group(1)
    clock = core_clock

    references, slices, registers = [], [], []
    for register, bits in flops:
        low = len(references)
        references += [register + bit for bit in bits]
        slices.append((low, len(references) - 1))
        registers.append(register)
    signals = list(events.items())
    for macro in macros_rtl:
        signals.append((f"{macro}.enable", f"DUT.{macro}.u_macro.A_MEN"))
        signals.append((f"{macro}.write", f"DUT.{macro}.u_macro.A_MEN && DUT.{macro}.u_macro.A_WEN"))

    os.makedirs(work, exist_ok=True)
    probe = os.path.join(work, "power_probe.sv")
    write_probe(probe, bench, dut, clock, references, slices, signals)
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
    models = [os.path.join(kit, "RM_IHPSG13_1P_core_behavioral_bm_bist.v")]
    models += [os.path.join(kit, f"{name}.v") for name in design.get("macros", []) if name.startswith("RM_")]
    models.append(os.path.join(root, "tests", "sim", "sg13g2_slgcp_1.v"))
    include = sorted({os.path.dirname(name) for name in files})
    # the top bench's main process is one large function, which the compiler takes minutes over
    # when it optimises
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=",
               "--x-initial", "unique", "--x-assign", "unique", "--top-module", bench, "-j", str(threads),
               "--Mdir", os.path.join(work, "obj"), "-o", "bench", "--output-split-cfuncs", "1000",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"]
    command += [f"-I{name}" for name in include] + [need(name) for name in models] + files + [probe]
    log = os.path.join(work, "build.log")
    open(log + ".cmd", "w").write(f"cd {root} && {shlex.join(command)}\n")
    with open(log, "w") as output:
        if subprocess.call(command, cwd=root, stdout=output, stderr=subprocess.STDOUT) != 0:
            fail(f"the simulation did not build, see {log}")
    record = os.path.join(work, "record.txt")
    run = [os.path.join(work, "obj", "bench"), f"+verilator+seed+{window['seed']}", f"+test={window['test']}",
           f"+power_from_ns={window['start_ns']}", f"+power_to_ns={window['end_ns']}", f"+power_record={record}"]
    if window["period_ns"]:
        run.append(f"+period_ns={window['period_ns']}")
    log = os.path.join(work, "run.log")
    open(log + ".cmd", "w").write(f"cd {root} && {shlex.join(run)}\n")
    with open(log, "w") as output:
        status = subprocess.call(run, cwd=root, stdout=output, stderr=subprocess.STDOUT)
    text = open(log).read()
    if status != 0 or "BENCH PASS" not in text:
        fail(f"the workload run {window['test']} failed in the simulation, see {log}")

    lines = open(record).read().split("\n")
    toggles = cycles = None
    rows = []
    for line in lines:
        if line.startswith("CYCLES"):
            cycles = int(line.split()[1])
        elif line.startswith("TOGGLES"):
            toggles = np.array([int(value) for value in line.split()[1:]])
        elif line:
            rows.append(line.split())
    if cycles is None or toggles is None or len(rows) != cycles or len(toggles) != len(references):
        fail(f"{record}: record incomplete")

    def matrix(column, width):
        hexes = [row[column].rjust((width + 3) // 4, "0") for row in rows]
        data = np.frombuffer(bytes.fromhex("".join(h if len(h) % 2 == 0 else "0" + h for h in hexes)), dtype=np.uint8)
        per_row = len(data) // len(rows)
        bits = np.unpackbits(data.reshape(len(rows), per_row), axis=1)
        return bits[:, ::-1][:, :width].astype(bool)
    loads = matrix(0, len(slices))
    signal = matrix(1, len(signals))
    counts = {name: int(signal[:, index].sum()) for index, (name, _) in enumerate(signals)}
    return {"cycles": cycles, "registers": registers, "loads": loads, "events": counts,
            "toggles": dict(zip(references, toggles)), "bench": bench, "dut": dut, "clock": clock}


def register_table(level, table, kind, clock_pin, netlist, activity, clocks, window, sim):
    flops = [name for name in table.index[(kind == "sequential").values]]
    gate, root = clock_roots(netlist, flops)
    unknown = [flop for flop in flops if root[flop] not in clocks]
    if unknown:
        fail(f"the clock path of {len(unknown)} registers starts at no clock of the session (first {unknown[0]} from "
             f"{root[unknown[0]]}, cell {netlist.cell.get(root[unknown[0]], 'port')}), so their domain and gating "
             f"are unknown")
    parsed = {}
    for flop in flops:
        match = FLOP.match(flop)
        if match:
            parsed[flop] = (match.group("register"), match.group("bits"))
        else:
            parsed[flop] = (flop, "")
    period = {name: value[0] for name, value in clocks.items()}
    window_s = (window["end_ns"] - window["start_ns"]) * 1e-9

    rows = []
    for flop in flops:
        register, bits = parsed[flop]
        q = activity.get(f"{flop}.Q", (0.0, 0.0))[0]
        domain = root[flop]
        own_cycles = window_s / period[domain]
        rows.append({
            "flop": flop, "register": register, "bits": bits, "group": canonical(level, register),
            "gated": gate[flop] is not None, "gate": gate[flop] or "", "domain": domain,
            "power_w": table.at[flop, "total"], "clock_pin_w": clock_pin.get(flop, 0.0),
            "toggle_share": q * window_s / own_cycles if own_cycles else 0.0,
            "own_cycles": own_cycles,
            "sim_toggles": sim["toggles"].get(register + bits, np.nan) if sim else np.nan,
            "activity_toggles": q * window_s,
        })
    return pd.DataFrame(rows)


def group_rows(level, frame, sim, sets):
    index = {name: position for position, name in enumerate(sim["registers"])} if sim else {}
    definitions = [(name, "register", frame.group == name) for name in sorted(frame.group.unique())]
    for label, pattern in sets:
        selected = frame.group.str.match(pattern)
        if selected.any():
            definitions.append((label, "set", selected))
    rows = []
    for name, kind, selected in definitions:
        part = frame[selected]
        instances = defaultdict(list)
        for register in part.register.unique():
            key = re.sub(r"^(u_lane\d+)\..*", r"\1", register) if level == "acq_group" and register.startswith("u_lane") else ""
            instances[key].append(register)
        share = np.nan
        shares, bounds = [], []
        for key, members in instances.items():
            bounds.append(part[part.register.isin(members)].toggle_share.max())
            columns = [index[member] for member in members if member in index]
            if sim and columns:
                changed = sim["loads"][:, columns].any(axis=1).sum()
                shares.append(changed * sim["cycles_scale"].get(part.domain.iloc[0], 1.0))
        if shares:
            share = float(np.mean(shares))
        gated = part.gated.sum()
        gates = part.gate[part.gate != ""].nunique()
        rows.append({
            "group": name, "kind": kind, "domain": ",".join(sorted(part.domain.unique())),
            "instances": len(instances), "bits": len(part),
            "power_mw": mw(part.power_w.sum()), "clock_pin_mw": mw(part.clock_pin_w.sum()),
            "load_share": share,
            "bit_toggle_bound": float(np.mean(bounds)),
            "gated": "yes" if gated == len(part) else ("no" if gated == 0 else f"partly ({gated} of {len(part)})"),
            "gates": gates,
        })
    result = pd.DataFrame(rows).sort_values(["kind", "power_mw"], ascending=[True, False])
    return result


def sram_table(level, table, kind, activity, sim):
    rows = []
    for instance in table.index[(kind == "macro").values]:
        macro = instance.rsplit(".u_macro", 1)[0]
        duty = activity.get(f"{instance}.A_MEN", (np.nan, np.nan))[1]
        row = {"sram": macro, "cell": table.at[instance, "cell"], "power_mw": mw(table.at[instance, "total"]),
               "enable_duty_activity": duty}
        if sim:
            cycles = sim["cycles"]
            enabled = sim["events"].get(f"{macro}.enable", 0)
            writes = sim["events"].get(f"{macro}.write", 0)
            reads = enabled - writes
            rule, needed_reads, needed_writes = NEEDS[level].get(macro, ("no rule", None, None))
            row.update({"reads_per_cycle": reads / cycles, "writes_per_cycle": writes / cycles,
                        "accesses_per_cycle": enabled / cycles})
            if needed_reads:
                reads_needed = needed_reads(sim["events"], writes)
                writes_needed = needed_writes(sim["events"], writes)
                row.update({"needed_reads_per_cycle": reads_needed / cycles,
                            "needed_writes_per_cycle": writes_needed / cycles,
                            "excess_share": 1 - (reads_needed + writes_needed) / enabled if enabled else 0.0})
            row["rule"] = rule
        rows.append(row)
    return pd.DataFrame(rows)


# report

class Tee:
    def __init__(self, *streams):
        self.streams = streams

    def write(self, text):
        for stream in self.streams:
            stream.write(text)

    def flush(self):
        for stream in self.streams:
            stream.flush()


def show(title, frame, columns=None, limit=None):
    print(f"\n{title}")
    part = frame if columns is None else frame[columns]
    if limit:
        part = part.head(limit)
    with pd.option_context("display.max_rows", None, "display.max_columns", None, "display.width", 200,
                           "display.max_colwidth", 60, "display.float_format", lambda value: f"{value:.3f}"):
        print(part.to_string(index=part.index.name is not None))


def breakdown(folder, out, root, threads, simulate_run):
    started = time.time()
    folder = os.path.abspath(folder)
    level = os.path.basename(folder.rstrip("/"))
    if level not in UNITS:
        fail(f"{folder}: the folder's name is not a level ({', '.join(UNITS)})")
    figures, notes = read_report(folder)
    settings = read_session(folder)
    table = read_table(folder)
    groups, clocks = read_groups(folder)
    activity = read_activity(settings["annotate"])
    window = read_window(folder, figures, root, level)
    for name in ("layout/final.odb", f"parasitics/{CORNER}.spef"):
        need(os.path.join(folder, name))
    work = os.path.join(out, level)
    os.makedirs(work, exist_ok=True)
    sys.stdout = Tee(sys.__stdout__, open(os.path.join(work, "summary.txt"), "w"))
    print(f"{level}: {folder}")
    print(f"  session: {os.path.basename(settings['libs'][0])}, {os.path.relpath(settings['odb'], folder)}, "
          f"{os.path.relpath(settings['spef'], folder)}, {os.path.relpath(settings['annotate'], folder)}")
    print(f"  workload +test={window['test']}, window {window['start_ns']:.1f} to {window['end_ns']:.1f} ns")
    if window["note"]:
        print(f"  note: {window['note']}")

    # the hardened blocks count at their own run's figure
    macros = set()
    for lib in settings["libs"][1:]:
        macros.update(re.findall(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', open(lib).read(), re.M))
    partitions = [name for name, cell in zip(table.index, table.cell) if cell == "acq_group"]
    partition_mw = 0.0
    if partitions:
        if table.loc[partitions, "total"].sum() != 0:
            fail("the partitions' rows in the top's table are not zero, so the top would count them twice")
        derived = (figures["power_mw"] - mw(table.total.sum())) / len(partitions)
        stated = [float(m.group(1)) for note in notes for m in [re.search(r"counts with the ([\d.]+) mW", note)] if m]
        sibling = os.path.join(os.path.dirname(folder), "acq_group")
        if os.path.isfile(os.path.join(sibling, "report.json")):
            each, source = read_report(sibling)[0]["power_mw"], f"the partition's own run in {sibling}"
        elif stated:
            each, source = stated[0], "the figure that the top's report.json states"
        else:
            each, source = derived, "the top's power_mw less its table, as no partition figure was found"
        partition_mw = each * len(partitions)
        print(f"  partitions: {len(partitions)} instances of acq_group, whose rows in the table are zero; each counts "
              f"{each:.3f} mW from {source} (the top's power_mw less its table gives {derived:.3f} mW each"
              f"{', report.json states ' + str(stated[0]) + ' mW' if stated else ''})")

    kind, reproduced = classify(table, groups, macros, figures, partition_mw)
    reproduced.to_csv(os.path.join(work, "signoff_classes.tsv"), sep="\t", index=False, float_format="%.6f")

    mark = time.time()
    pins, nets, registers = run_session(settings, os.path.join(work, "session"), threads)
    netlist = Netlist(pins, liberty_gates(settings["libs"][0]))
    session_seconds = time.time() - mark
    layout = pd.read_csv(os.path.join(work, "session", "cells.tsv"), sep="\t", keep_default_na=False)
    missing = sorted(set(layout.instance) - set(table.index))
    if missing:
        fail(f"power/instances.tsv lacks {len(missing)} of the layout's {len(layout)} instances (first {missing[0]}), "
             f"so the table is cut short or comes from another layout")
    extra = sorted(set(table.index) - set(layout.instance))
    if extra:
        fail(f"power/instances.tsv names {len(extra)} instances that the layout lacks (first {extra[0]})")
    flops = table.index[(kind == "sequential").values]
    rerun = registers.reindex(flops)
    if rerun.internal_w.isna().any():
        fail(f"the rerun finds no register {rerun.index[rerun.internal_w.isna()][0]}")
    difference = (rerun.internal_w - table.internal[flops]).abs().max()
    if difference > 1e-6 * table.internal[flops].max():
        fail(f"the rerun does not reproduce sign-off's register power (largest difference {difference:.3e} W)")

    classes, clock_pin = class_table(table, kind, registers, netlist, nets, partitions, partition_mw)
    total = classes.power_mw.sum()
    classes.to_csv(os.path.join(work, "classes.tsv"), sep="\t", index=False, float_format="%.6f")

    unit, scope, traced = assign_units(level, table, kind, netlist, set(flops), partitions)
    share = clock_share(table, kind, netlist, unit.to_dict())
    units = unit_table(level, table, kind, unit, clock_pin, share, partitions, partition_mw, traced)
    units.to_csv(os.path.join(work, "units.tsv"), sep="\t", float_format="%.6f")
    details = pd.DataFrame({"unit": unit, "scope": scope, "power_mw": table.total * 1e3,
                            "cells": ~table.cell.str.match(PHYSICAL_CELLS), "registers": kind == "sequential"})
    details = details.groupby(["unit", "scope"]).sum().sort_values("power_mw", ascending=False)
    details.to_csv(os.path.join(work, "scopes.tsv"), sep="\t", float_format="%.6f")

    sim = None
    if simulate_run:
        mark = time.time()
        parsed = defaultdict(list)
        for flop in flops:
            match = FLOP.match(flop)
            if match:
                parsed[match.group("register")].append(match.group("bits"))
        sram = [name.rsplit(".u_macro", 1)[0] for name in table.index[(kind == "macro").values]]
        sim = simulate(level, root, os.path.join(work, "sim"), window, sorted(parsed.items()),
                       EVENTS[level], sram, max(clocks, key=lambda name: clocks[name][1]), threads)
        sim["seconds"] = time.time() - mark
    frame = register_table(level, table, kind, clock_pin, netlist, activity, clocks, window, sim)
    if sim:
        # a slower clock loads at most once between two core-clock samples, and the window holds
        # fewer of its cycles: core cycles times the core period over its own
        sampled = clocks[max(clocks, key=lambda n: clocks[n][1])][0]
        sim["cycles_scale"] = {domain: 1.0 / (sim["cycles"] * sampled / clocks[domain][0]) for domain in clocks}
        known = frame.dropna(subset=["sim_toggles"])
        agree = (known.sim_toggles - known.activity_toggles).abs() <= 1 + 0.01 * known.activity_toggles
        sim["agree"] = (int(agree.sum()), len(known), len(frame) - len(known))
        if agree.sum() < 0.99 * len(known):
            fail(f"the simulation does not reproduce the sign-off activity ({len(known) - agree.sum()} of {len(known)} "
                 f"flops toggle otherwise), so {root} is not the tree that the run was built from")
    frame.to_csv(os.path.join(work, "flops.tsv"), sep="\t", index=False, float_format="%.6g")
    groups_frame = group_rows(level, frame, sim, SETS[level])
    groups_frame.to_csv(os.path.join(work, "register_groups.tsv"), sep="\t", index=False, float_format="%.6f")
    srams = sram_table(level, table, kind, activity, sim)
    srams.to_csv(os.path.join(work, "srams.tsv"), sep="\t", index=False, float_format="%.6f")

    # summary
    worst = reproduced.difference_mw.abs().max()
    print(f"\n{level}: report.json's class figures summed again from power/instances.tsv and power/clocks.log "
          f"differ by at most {worst:.4f} mW (signoff_classes.tsv)")
    if worst > 0.001 * figures["power_mw"]:
        fail("the table does not give report.json's class figures, so the instance classes are not sign-off's")
    show(f"{level}: by class (mW)", classes)
    print(f"  ESTIMATE: a register's clock-pin share is its internal power in a rerun of the same session with every "
          f"other pin of the register at zero toggle rate (duty kept), {mw(clock_pin.sum()):.3f} mW of "
          f"{mw(table.internal[flops].sum()):.3f} mW")
    show(f"{level}: by unit (mW; clock_tree_share spreads the tree over the clock pins below each cell)", units)
    if sim:
        print(f"  load share: Verilator run of {sim['bench']} (RTL) with +test={window['test']}, every register's value "
              f"sampled each {sim['clock']} cycle over {sim['cycles']} cycles of the window ({sim['seconds']:.0f} s)")
        print(f"  {sim['agree'][0]} of the {sim['agree'][1]} flops traced to the RTL toggle as often as the sign-off "
              f"activity says (within 1 + 1%); {sim['agree'][2]} flops (spares) have no RTL register")
    else:
        print("  load share: not simulated; bit_toggle_bound is the lower bound from the activity file")
    print(f"\n  load_share: cycles of the group's clock in which any of its bits changes, averaged over the group's "
          f"instances (the ten lanes); bit_toggle_bound: its busiest bit's Q toggles per cycle in the sign-off activity, "
          f"a lower bound; gated: its clock pins are behind a clock gate of the library "
          f"({', '.join(sorted({netlist.cell[name] for name in netlist.gates})) or 'none placed'}) through any chain of "
          f"buffers and gates in the final netlist; gates: the distinct gates nearest its registers")
    unmatched = [label for label, pattern in SETS[level] if not frame.group.str.match(pattern).any()]
    if unmatched:
        print(f"  note: no register matches the sets {', '.join(unmatched)}")
    show(f"{level}: register sets", groups_frame[groups_frame.kind == "set"].drop(columns="kind"))
    show(f"{level}: registers by power (first 15 of {int((groups_frame.kind == 'register').sum())})",
         groups_frame[groups_frame.kind == "register"].drop(columns="kind"), limit=15)
    show(f"{level}: SRAMs", srams.drop(columns=["rule"]) if "rule" in srams else srams)
    if "rule" in srams:
        for macro, rule in zip(srams.sram, srams.rule):
            print(f"  {macro}: {rule}")

    difference = total - figures["power_mw"]
    print(f"\n{level}: breakdown total {total:.3f} mW, sign-off power_mw {figures['power_mw']:.3f} mW, "
          f"difference {difference:+.4f} mW ({100 * difference / figures['power_mw']:+.3f}%)")
    print(f"{level}: session rerun {session_seconds:.0f} s, whole breakdown {time.time() - started:.0f} s; "
          f"tables in {work}")
    if abs(difference) > TOLERANCE * figures["power_mw"]:
        if partitions:
            fail(f"the total differs from power_mw by more than {100 * TOLERANCE:.0f}%: the top counted "
                 f"{derived:.3f} mW per partition and {source} gives {each:.3f} mW, so the partition's folder "
                 f"is not from the run that the top counted")
        fail(f"the total differs from power_mw by more than {100 * TOLERANCE:.0f}% and no part of the table explains it")
    if abs(difference) > 1e-6 * figures["power_mw"]:
        print(f"{level}: the difference is the rounding of the partition figure ({each:.3f} mW counted against "
              f"{derived:.3f} mW that the top's power_mw implies)" if partitions else
              f"{level}: the difference is the rounding of the per-instance table")
    return figures["power_mw"]


def top_own_logic(folders, bound_mw):
    # the top's sign-off figure less its partitions, each at the partition's own sign-off figure
    if not math.isfinite(bound_mw):
        fail(f"the bound on the top's own logic is not a number ({bound_mw})")
    tops = [folder for folder in folders if os.path.basename(folder.rstrip("/")) == "acq_top"]
    tops += [os.path.join(os.path.dirname(folder.rstrip("/")), "acq_top") for folder in folders]
    top = os.path.abspath(tops[0])
    if not os.path.isdir(top):
        fail(f"no top folder {top}, so the top's own logic cannot be checked")
    partition = os.path.join(os.path.dirname(top), "acq_group")
    figure = {}
    for name, folder in (("acq_top", top), ("acq_group", partition)):
        figure[name] = read_report(folder)[0]["power_mw"]
        if not math.isfinite(figure[name]) or figure[name] <= 0:
            fail(f"{folder}/report.json: power_mw reads {figure[name]}")
    table = read_table(top)
    count = int((table.cell == "acq_group").sum())
    if count == 0:
        fail(f"{top}/power/instances.tsv holds no instance of acq_group")
    own = figure["acq_top"] - count * figure["acq_group"]
    verdict = "pass" if own <= bound_mw else "FAIL"
    print(f"acq_top: own logic {own:.3f} mW ({figure['acq_top']:.3f} mW less {count} x {figure['acq_group']:.3f} mW), "
          f"bound {bound_mw:.3f} mW: {verdict}")
    return own <= bound_mw


def main():
    parser = argparse.ArgumentParser(description="Breaks down each level's sign-off power.")
    parser.add_argument("folders", nargs="+", help="sign-off folders build/signoff/LEVEL")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "power"))
    parser.add_argument("--root", default=ROOT, help="source tree of the run, for the simulation")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--no-sim", action="store_true", help="take load shares from the activity file alone")
    parser.add_argument("--top-own-limit", type=float, metavar="MW",
                        help="fail when the top's figure less its partitions at their own figure is above this")
    options = parser.parse_args()
    try:
        for folder in options.folders:
            breakdown(folder, os.path.abspath(options.out), os.path.abspath(options.root), options.threads,
                      not options.no_sim)
        within = True
        if options.top_own_limit is not None:
            within = top_own_logic(options.folders, options.top_own_limit)
    except InputError as error:
        print(f"power-breakdown: FAIL: {error}")
        return 1
    if not within:
        print("power-breakdown: FAIL: the top's own logic is above its bound")
        return 1
    print("power-breakdown: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
