#!/usr/bin/env python3
"""Antenna rules of the kit's deck, read strictly, on one GDS.

The kit's antenna deck counts a net as protected when any diffusion joins it on any layer. A
driver that joins a long wire only through a higher metal then protects the lower layers too,
although during their etch the gate below saw the wire alone. This script writes a copy of the
deck in which a diffusion protects a layer only when it already joins the net at that layer, and
in which no net counts as protected for the rule with the diode limit, so that every cumulative
ratio is held to the limit without a diode. The copy lives in the output folder; the kit's deck is
only read.

The run fails when the deck has changed so that an edit does not apply exactly once, when the
layout tool fails or leaves no report, when the report lacks a rule category, and when any rule
has an item. Exit status: 0 clean, 1 items found, 2 the check could not run.

Usage: antenna_strict.py --gds FILE --top CELL --out DIR [--threads N] [--stock]
  --stock runs the kit's deck unchanged (with only its folder set), for comparison.
"""
import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ET

# a rule category for each cumulative metal and via step, and the single-layer rules
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
CATEGORIES = (["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"]
              + [f"Ant.{r}_{m}" for m in METALS for r in "be"]
              + [f"Ant.{r}_{v}" for v in VIAS for r in "df"])

# (what the deck says, what the strict copy says): each must occur exactly once
EDITS = [
    # the diode flag that selects the limit with a diode is never set
    ("\"put('has_diode', area(d) > 0.16 ? 1 : 0)\"", "\"put('has_diode', 0)\""),
    # each layer's ratio sees the diffusion that joins the net up to that layer
    ("{ var => eval(layer.to_s) }", "{ \"d\" => diode, var => eval(layer.to_s) }"),
    # and counts no area for a net that such a diffusion already protects
    ("\"put('#{ratio_name}', area(#{var}) / area)\"",
     "\"put('#{ratio_name}', area(d) > 0.16 ? 0 : area(#{var}) / area)\""),
]


def fail(message, status=2):
    print(f"antenna_strict: {message}")
    sys.exit(status)


def write_deck(kit_deck, out_deck, strict):
    text = open(kit_deck).read()
    if strict:
        for old, new in EDITS:
            count = text.count(old)
            if count != 1:
                fail(f"the kit's deck holds {count} copies of {old!r}, expected one; the strict reading is not written")
            text = text.replace(old, new)
    # the deck finds its rule values beside itself
    text, count = re.subn(r"^( *)script_dir = .*$",
                          lambda m: f"{m.group(1)}script_dir = '{os.path.dirname(kit_deck)}'", text, flags=re.M)
    if count != 1:
        fail(f"the kit's deck sets its folder {count} times, expected once")
    with open(out_deck, "w") as handle:
        handle.write(text)


def read_report(report):
    if not os.path.exists(report):
        fail(f"no report {report}")
    try:
        root = ET.parse(report).getroot()
    except ET.ParseError as error:
        fail(f"report {report} does not parse: {error}")
    names = set()
    categories = root.find("categories")
    if categories is None:
        fail(f"report {report} has no categories")
    for category in categories.iter("category"):
        name = category.find("name")
        if name is not None and name.text:
            names.add(name.text)
    missing = [name for name in CATEGORIES if name not in names]
    if missing:
        fail(f"report {report} lacks the rule categories {', '.join(missing)}")
    counts = {name: 0 for name in CATEGORIES}
    other = {}
    items = root.find("items")
    if items is None:
        fail(f"report {report} has no item list")
    for item in items.iter("item"):
        category = item.find("category")
        if category is None or not category.text:
            fail(f"report {report} has an item without a category")
        name = category.text.strip("'")
        if name in counts:
            counts[name] += 1
        else:
            other[name] = other.get(name, 0) + 1
    return counts, other


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--stock", action="store_true")
    args = parser.parse_args()

    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        fail("PDK_ROOT is not set")
    kit_deck = os.path.join(pdk, "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc", "rule_decks", "antenna.drc")
    if not os.path.exists(kit_deck):
        fail(f"no antenna deck at {kit_deck}")
    if not os.path.exists(args.gds):
        fail(f"no layout {args.gds}")
    os.makedirs(args.out, exist_ok=True)
    kind = "stock" if args.stock else "strict"
    deck = os.path.join(args.out, f"antenna_{kind}.drc")
    report = os.path.join(args.out, f"{args.top}_{kind}.lyrdb")
    log = os.path.join(args.out, f"{args.top}_{kind}.log")
    write_deck(kit_deck, deck, not args.stock)
    if os.path.exists(report):
        os.remove(report)

    command = ["klayout", "-b", "-r", deck, "-rd", f"input={os.path.abspath(args.gds)}", "-rd", f"topcell={args.top}",
               "-rd", f"report={os.path.abspath(report)}", "-rd", f"threads={args.threads}"]
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0:
        fail(f"the layout tool stopped with status {status}; see {log}")

    counts, other = read_report(report)
    total = sum(counts.values()) + sum(other.values())
    for name in CATEGORIES:
        if counts[name]:
            print(f"antenna_strict: {args.top} {kind} {name}: {counts[name]} items")
    for name, count in sorted(other.items()):
        print(f"antenna_strict: {args.top} {kind} {name}: {count} items (category not in the expected list)")
    verdict = "pass" if total == 0 else "FAIL"
    print(f"antenna_strict: {args.top} {kind} deck, {len(CATEGORIES)} rule categories, {total} items: {verdict}")
    sys.exit(0 if total == 0 else 1)


if __name__ == "__main__":
    main()
