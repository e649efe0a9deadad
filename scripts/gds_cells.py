"""Compares the cells of a merged GDS with the libraries that it was built from.

usage: python gds_cells.py GDS SOURCE.gds...
"""
import sys

import klayout.db as db


def shape_counts(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        # the reader stops on a cell that is defined twice
        print(f"ERROR {error}")
        return None
    counts = {}
    for cell in layout.each_cell():
        if not cell.is_ghost_cell():
            counts[cell.name] = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
    return counts


def main(argv):
    if len(argv) < 3:
        print(__doc__)
        return 1
    merged = shape_counts(argv[1])
    sources = [shape_counts(path) for path in argv[2:]]
    if merged is None or None in sources:
        return 1

    compared = 0
    errors = 0
    for name, count in sorted(merged.items()):
        found = [source[name] for source in sources if name in source]
        if found:
            compared += 1
            status = "ok"
            if any(number != count for number in found):
                status = "ERROR"
                errors += 1
            print(f"{status} {name}: {count} shapes, sources {' '.join(str(number) for number in found)}")
    if not compared:
        print(f"ERROR no cell of {argv[1]} occurs in a source")
        return 1
    print(f"{compared} cells compared, {errors} differ")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
