#!/usr/bin/env python3
# clock gates of a flattened design become load enables: a flop on a gate's gated_clk moves to the
# gate's clk with the enable enable | test_enable. the latch of sg13g2_slgcp_1 is transparent while
# the clock is low, so the gated clock rises exactly at the edges before which enable | test_enable
# was high, which is when the enable flop loads. a gated clock that reaches anything but a rising-edge
# flop clock or another gate is refused, because the model would not hold there.

import argparse
import json
import re
import sys

FLOPS = {"$dff": "$dffe", "$adff": "$adffe", "$dffe": "$dffe", "$adffe": "$adffe"}
GATE = "clock_gate"


def fail(message):
    print(f"gate model: {message}", file=sys.stderr)
    sys.exit(2)


def port_name(name):
    return "reg__" + re.sub(r"[^A-Za-z0-9_]", "_", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--rename", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--info", required=True)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        design = json.load(handle)
    if args.top not in design["modules"]:
        fail(f"no module {args.top}")
    module = design["modules"][args.top]
    cells = module["cells"]
    ports = module["ports"]
    netnames = module["netnames"]

    last_bit = 1
    for cell in cells.values():
        for bits in cell["connections"].values():
            last_bit = max([last_bit] + [b for b in bits if isinstance(b, int)])
    for port in ports.values():
        last_bit = max([last_bit] + [b for b in port["bits"] if isinstance(b, int)])

    def new_bit():
        nonlocal last_bit
        last_bit += 1
        return last_bit

    def add_cell(kind, name, inputs, output):
        cells[name] = {
            "hide_name": 1,
            "type": kind,
            "parameters": {"A_SIGNED": "0", "B_SIGNED": "0", "A_WIDTH": "1", "B_WIDTH": "1", "Y_WIDTH": "1"},
            "attributes": {},
            "port_directions": {"A": "input", "B": "input", "Y": "output"},
            "connections": {"A": [inputs[0]], "B": [inputs[1]], "Y": [output]},
        }

    # gates and their load enables
    gates = {name: cell for name, cell in cells.items() if cell["type"] == GATE}
    for name, cell in gates.items():
        for pin in ("clk", "enable", "test_enable", "gated_clk"):
            if len(cell["connections"].get(pin, [])) != 1:
                fail(f"{name}: pin {pin} is not one bit")
    by_output = {cell["connections"]["gated_clk"][0]: name for name, cell in gates.items()}

    resolved = {}

    def resolve(name, seen=()):
        if name in resolved:
            return resolved[name]
        if name in seen:
            fail(f"{name}: gates form a loop")
        cell = gates[name]
        clock = cell["connections"]["clk"][0]
        load = new_bit()
        add_cell("$or", f"$gate_model$or${name}",
                 [cell["connections"]["enable"][0], cell["connections"]["test_enable"][0]], load)
        if clock in by_output:
            upstream_clock, upstream_load = resolve(by_output[clock], seen + (name,))
            both = new_bit()
            add_cell("$and", f"$gate_model$and${name}", [upstream_load, load], both)
            resolved[name] = (upstream_clock, both)
        else:
            resolved[name] = (clock, load)
        return resolved[name]

    for name in gates:
        resolve(name)

    # every load of a gated clock must be a rising-edge flop clock or another gate's clock
    gated_bits = set(by_output)
    for name, cell in list(cells.items()):
        if cell["type"] == GATE:
            for pin, bits in cell["connections"].items():
                if pin not in ("clk", "gated_clk") and gated_bits.intersection(bits):
                    fail(f"gated clock reaches pin {pin} of gate {name}")
            continue
        for pin, bits in cell["connections"].items():
            if not gated_bits.intersection(bits):
                continue
            if cell["port_directions"].get(pin) == "output":
                continue
            if cell["type"] not in FLOPS or pin != "CLK":
                fail(f"gated clock reaches pin {pin} of {cell['type']} {name}")
            if cell["parameters"].get("CLK_POLARITY", "1").lstrip("0") != "1":
                fail(f"{name} takes a gated clock on its falling edge")
    for pname, port in ports.items():
        if port["direction"] != "input" and gated_bits.intersection(port["bits"]):
            fail(f"gated clock reaches port {pname}")

    # move the gated flops to the root clock with an enable
    counts = {name: 0 for name in gates}
    for name, cell in list(cells.items()):
        if cell["type"] not in FLOPS:
            continue
        clock = cell["connections"]["CLK"][0]
        if clock not in by_output:
            continue
        gate = by_output[clock]
        root, load = resolved[gate]
        counts[gate] += int(cell["parameters"]["WIDTH"], 2)
        connections = cell["connections"]
        connections["CLK"] = [root]
        if cell["type"] in ("$dffe", "$adffe"):
            enable = connections["EN"][0]
            if cell["parameters"].get("EN_POLARITY", "1").lstrip("0") != "1":
                inverted = new_bit()
                cells[f"$gate_model$not${name}"] = {
                    "hide_name": 1, "type": "$not",
                    "parameters": {"A_SIGNED": "0", "A_WIDTH": "1", "Y_WIDTH": "1"},
                    "attributes": {}, "port_directions": {"A": "input", "Y": "output"},
                    "connections": {"A": [enable], "Y": [inverted]},
                }
                enable = inverted
            both = new_bit()
            add_cell("$and", f"$gate_model$en${name}", [enable, load], both)
            connections["EN"] = [both]
        else:
            cell["type"] = FLOPS[cell["type"]]
            connections["EN"] = [load]
            cell["port_directions"]["EN"] = "input"
        cell["parameters"]["EN_POLARITY"] = "1"
    for name in gates:
        del cells[name]

    # test enables must come straight from an input port
    input_bits = {}
    for pname, port in ports.items():
        if port["direction"] == "input":
            for index, bit in enumerate(port["bits"]):
                input_bits[bit] = pname if len(port["bits"]) == 1 else f"{pname}[{index}]"

    def net_of(bit):
        for net, entry in netnames.items():
            if entry["hide_name"] == 0 and bit in entry["bits"]:
                if len(entry["bits"]) == 1:
                    return net
                return f"{net}[{entry['bits'].index(bit)}]"
        return str(bit)

    gate_report = []
    for name, cell in sorted(gates.items()):
        test_bit = cell["connections"]["test_enable"][0]
        if test_bit not in input_bits:
            fail(f"{name}: test_enable is not driven by an input port")
        gate_report.append({
            "gate": name,
            "enable": net_of(cell["connections"]["enable"][0]),
            "test_enable": input_bits[test_bit],
            "flops": counts[name],
        })

    # registers, exposed as outputs named after their nets
    flop_bits = set()
    for cell in cells.values():
        if cell["type"].startswith("$") and "Q" in cell["connections"]:
            flop_bits.update(cell["connections"]["Q"])
    port_bits = set()
    for port in ports.values():
        port_bits.update(port["bits"])
    # a register is the widest name of its bits, so that wires taken from part of it are left out.
    # names of the same bits are aliases, and the one of the deepest module names the register.
    candidates = [net for net, entry in netnames.items()
                  if not entry["hide_name"] and net not in ports and entry["bits"]
                  and all(bit in flop_bits for bit in entry["bits"])]
    widest = {}
    for net in candidates:
        for bit in netnames[net]["bits"]:
            widest[bit] = max(widest.get(bit, 0), len(netnames[net]["bits"]))
    groups = {}
    for net in candidates:
        bits = netnames[net]["bits"]
        if any(len(bits) == widest[bit] for bit in bits) and not all(bit in port_bits for bit in bits):
            groups.setdefault(tuple(bits), []).append(net)
    registers = {}
    for bits, names in groups.items():
        names.sort(key=lambda n: (-n.count("."), n))
        exposed = port_name(names[0])
        if exposed in ports:
            fail(f"register {names[0]} clashes with port {exposed}")
        ports[exposed] = {"direction": "output", "bits": list(bits)}
        registers[names[0]] = {"port": exposed, "width": len(bits), "aliases": names}
    output_registers = sorted(p for p, v in ports.items() if v["direction"] == "output"
                              and not p.startswith("reg__") and all(b in flop_bits for b in v["bits"]))
    covered = set()
    for name in output_registers:
        covered.update(ports[name]["bits"])
    for entry in registers.values():
        covered.update(ports[entry["port"]]["bits"])
    unnamed = sorted(bit for bit in flop_bits if bit not in covered)

    design["modules"] = {args.rename: module}
    with open(args.out, "w") as handle:
        json.dump(design, handle)

    info = {
        "module": args.rename,
        "inputs": {p: len(v["bits"]) for p, v in ports.items() if v["direction"] == "input"},
        "outputs": {p: len(v["bits"]) for p, v in ports.items()
                    if v["direction"] == "output" and not p.startswith("reg__")},
        "output_registers": output_registers,
        "registers": registers,
        "unnamed_flop_bits": len(unnamed),
        "flop_bits": len(flop_bits),
        "gates": gate_report,
    }
    with open(args.info, "w") as handle:
        json.dump(info, handle, indent=1)


if __name__ == "__main__":
    main()
