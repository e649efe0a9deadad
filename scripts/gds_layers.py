"""Layers on which two GDS files of one design differ: the mask set of a change.

Each layer's shapes are compared as the top cell draws them, with its own shapes and the via
cells that it places taken flat. The placed cells themselves (standard cells, macros and
partitions) must be the same in both, with the same cell definitions; if not, every layer that
they draw is listed as changed too.
"""
import argparse
import collections
import os
import re
import sys

import klayout.db as db


def layer_names():
    names = {}
    lyp = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
    text = open(lyp).read()
    for block in re.findall(r"<properties>(.*?)</properties>", text, re.S):
        name = re.search(r"<name>([^<]*)</name>", block)
        source = re.search(r"<source>(\d+)/(\d+)", block)
        if name and source and name.group(1):
            names[(int(source.group(1)), int(source.group(2)))] = name.group(1).split(" ")[0]
    return names


def is_via(name):
    return name.upper().startswith("VIA")


def drawn(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"gds_layers: {path} has {len(tops)} top cells")
    top = tops[0]
    shapes = collections.defaultdict(collections.Counter)
    placed = collections.Counter()
    via_instances = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        key = (info.layer, info.datatype)
        for shape in top.each_shape(index):
            shapes[key][str(shape.polygon if not shape.is_text() else shape.text)] += 1
    for instance in top.each_inst():
        cell = layout.cell(instance.cell_index)
        if is_via(cell.name):
            via_instances += 1
            for index in layout.layer_indexes():
                info = layout.get_info(index)
                for shape in cell.each_shape(index):
                    if shape.is_text():
                        continue
                    shapes[(info.layer, info.datatype)][str(shape.polygon.transformed(instance.cplx_trans))] += 1
        else:
            placed[(cell.name, str(instance.cplx_trans))] += 1
    definitions = {}
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or is_via(cell.name):
            continue
        digest = collections.Counter()
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            for shape in cell.each_shape(index):
                digest[(info.layer, info.datatype, str(shape.polygon if not shape.is_text() else shape.text))] += 1
        for instance in cell.each_inst():
            digest[(layout.cell(instance.cell_index).name, str(instance.cplx_trans))] += 1
        definitions[cell.name] = (digest, layer_set(layout, cell))
    return top.name, shapes, placed, definitions, via_instances


def layer_set(layout, cell):
    found = set()
    for index in layout.layer_indexes():
        if not cell.bbox_per_layer(index).empty():
            info = layout.get_info(index)
            found.add((info.layer, info.datatype))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--out", required=True)
    parser.add_argument("--held", nargs="*", default=[], help="layers that must not change, by name")
    args = parser.parse_args()

    names = layer_names()
    top_a, shapes_a, placed_a, cells_a, vias_a = drawn(args.before)
    top_b, shapes_b, placed_b, cells_b, vias_b = drawn(args.after)
    if top_a != top_b:
        sys.exit(f"gds_layers: top cells {top_a} and {top_b} differ")

    changed_by_cells = set()
    cell_notes = []
    if placed_a != placed_b:
        moved = (placed_a - placed_b) + (placed_b - placed_a)
        cell_notes.append(f"{sum(moved.values())} placed cells differ")
        for (name, _), _ in moved.items():
            for definitions in (cells_a, cells_b):
                if name in definitions:
                    changed_by_cells |= definitions[name][1]
    for name in sorted(set(cells_a) | set(cells_b)):
        if name not in cells_a or name not in cells_b or cells_a[name][0] != cells_b[name][0]:
            cell_notes.append(f"cell {name} differs")
            for definitions in (cells_a, cells_b):
                if name in definitions:
                    changed_by_cells |= definitions[name][1]

    keys = sorted(set(shapes_a) | set(shapes_b) | changed_by_cells)
    rows = []
    for key in keys:
        a = shapes_a.get(key, collections.Counter())
        b = shapes_b.get(key, collections.Counter())
        removed = sum((a - b).values())
        added = sum((b - a).values())
        name = names.get(key, "unnamed")
        differs = removed > 0 or added > 0 or key in changed_by_cells
        rows.append((name, f"{key[0]}/{key[1]}", sum(a.values()), sum(b.values()), removed, added, "changed" if differs else "same"))
    with open(args.out, "w") as channel:
        channel.write("layer\tgds\tshapes_before\tshapes_after\tremoved\tadded\tstate\n")
        for row in rows:
            channel.write("\t".join(str(value) for value in row) + "\n")
    changed = [row[0] for row in rows if row[6] == "changed"]
    print(f"gds_layers: {len(rows)} layers drawn by the top cell, {len(changed)} changed: {' '.join(changed)}")
    print(f"gds_layers: via cells placed {vias_a} before, {vias_b} after; {'; '.join(cell_notes) if cell_notes else 'placed cells and cell definitions the same'}")
    drawn_names = {row[0] for row in rows}
    missing = [name for name in args.held if name not in drawn_names]
    broken = [name for name in args.held if name in changed]
    if missing:
        sys.exit(f"gds_layers: FAIL held layers not drawn in either GDS: {' '.join(missing)}")
    if broken or cell_notes:
        sys.exit(f"gds_layers: FAIL {' '.join(broken + cell_notes)}")
    if args.held:
        print(f"gds_layers: held layers unchanged: {' '.join(args.held)}")


main()
