#!/usr/bin/env python3
"""Current in each supply grid segment against the technology LEF's average current limits.

Reads the segment currents that a sign-off run's static IR analysis writes (ir/NET.current.csv, in
amperes) for every level folder given, and the LEF's DCCURRENTDENSITY AVERAGE of each layer (mA per
um of width for a routing layer, mA per cut for a cut layer). The files give no wire width or cut
count, so each segment is held to the smallest limit that it can have: a wire at its layer's
minimum width, a via of one cut. A segment above that bound fails the check, though a wider wire
or more cuts may carry it; the bound then has to be replaced by the segment's real width.

Usage: grid_current.py --lef TECH_LEF [--nets VDD VSS] LEVEL_DIR...
Exit status 0 when every segment is within its bound, 1 otherwise, also when an input is
missing, empty or has a line that does not parse.
"""
import argparse
import csv
import os
import re
import sys


def read_limits(lef):
    limits = {}
    layer = None
    kind = None
    width = None
    density = None
    with open(lef) as handle:
        for line in handle:
            text = line.split("#")[0].strip()
            match = re.match(r"LAYER\s+(\S+)$", text)
            if match:
                layer, kind, width, density = match.group(1), None, None, None
                continue
            if layer is None:
                continue
            if re.match(rf"END\s+{re.escape(layer)}$", text):
                if density is not None and kind in ("ROUTING", "CUT"):
                    if kind == "ROUTING" and width is None:
                        raise ValueError(f"layer {layer} has a current limit but no width")
                    limits[layer] = (kind, density, width)
                layer = None
                continue
            match = re.match(r"TYPE\s+(\S+)\s*;", text)
            if match:
                kind = match.group(1)
            # the first WIDTH statement is the minimum; spacing tables repeat the keyword
            match = re.match(r"WIDTH\s+([0-9.]+)\s*;", text)
            if match and width is None:
                width = float(match.group(1))
            match = re.match(r"DCCURRENTDENSITY\s+AVERAGE\s+([0-9.]+)\s*;", text)
            if match:
                density = float(match.group(1))
    return limits


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("levels", nargs="+")
    args = parser.parse_args()

    try:
        limits = read_limits(args.lef)
    except (OSError, ValueError) as error:
        print(f"grid_current: {error}")
        return 1
    routing = [name for name, (kind, _, _) in limits.items() if kind == "ROUTING"]
    if not routing:
        print(f"grid_current: no current limit in {args.lef}")
        return 1

    # the cut layer between two routing layers, in the LEF's order
    order = []
    with open(args.lef) as handle:
        for line in handle:
            match = re.match(r"\s*LAYER\s+(\S+)\s*$", line.split("#")[0])
            if match and match.group(1) in limits:
                order.append(match.group(1))
    cut_between = {}
    for index in range(1, len(order) - 1):
        below, cut, above = order[index - 1], order[index], order[index + 1]
        if limits[cut][0] == "CUT" and limits[below][0] == "ROUTING" and limits[above][0] == "ROUTING":
            cut_between[(below, above)] = cut
            cut_between[(above, below)] = cut

    status = 0
    for level in args.levels:
        for net in args.nets:
            path = os.path.join(level, "ir", f"{net}.current.csv")
            if not os.path.exists(path):
                print(f"grid_current: no {path}")
                status = 1
                continue
            worst = {}
            over = 0
            segments = 0
            with open(path) as handle:
                reader = csv.reader(handle)
                header = next(reader, None)
                if header is None or len(header) != 7 or header[6].strip() != "Current":
                    print(f"grid_current: {path} has no header of seven columns ending in Current")
                    status = 1
                    continue
                for number, row in enumerate(reader, start=2):
                    try:
                        layer0, layer1, current = row[0], row[3], abs(float(row[6]))
                        float(row[1]), float(row[2]), float(row[4]), float(row[5])
                    except (IndexError, ValueError):
                        print(f"grid_current: {path} line {number} does not parse: {','.join(row)}")
                        status = 1
                        break
                    if layer0 == layer1:
                        layer = layer0
                        if layer not in limits or limits[layer][0] != "ROUTING":
                            print(f"grid_current: {path} line {number}: no current limit for {layer}")
                            status = 1
                            break
                        bound = limits[layer][1] * limits[layer][2]
                    else:
                        layer = cut_between.get((layer0, layer1))
                        if layer is None:
                            print(f"grid_current: {path} line {number}: no cut layer between {layer0} and {layer1}")
                            status = 1
                            break
                        bound = limits[layer][1]
                    # mA against mA
                    load = current * 1e3 / bound
                    segments += 1
                    if load > 1.0:
                        over += 1
                    if layer not in worst or load > worst[layer][0]:
                        worst[layer] = (load, current * 1e3, bound, row)
            if segments == 0:
                print(f"grid_current: {path} has no segment")
                status = 1
                continue
            name = os.path.basename(os.path.normpath(level))
            for layer in order:
                if layer in worst:
                    load, milliamps, bound, row = worst[layer]
                    print(f"grid_current: {name} {net} {layer:9s} worst {milliamps:.4f} mA of {bound:.3f} mA "
                          f"({100 * load:.1f}%) at {row[0]} {row[1]},{row[2]}")
            verdict = "pass" if over == 0 else "FAIL"
            print(f"grid_current: {name} {net} {segments} segments, {over} above the bound: {verdict}")
            if over:
                status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
