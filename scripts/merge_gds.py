"""Streams a routed DEF to GDS and fills in the cell and SRAM layouts.

usage: python merge_gds.py TOP DEF OUT.gds LAYER_MAP TECH.lyt LEF... -- GDS...
"""
import hashlib
import sys

import klayout.db as db


def shape_count(cell):
    return sum(cell.shapes(layer).size() for layer in cell.layout().layer_indexes())


def shape_key(shape):
    # the DEF's generated vias are polygons where a GDS holds boxes, and the two installed copies of
    # the SRAM libraries differ in label alignment, so shapes are compared by what they draw
    if shape.is_text():
        return f"text {shape.text_string!r} {shape.text_trans} {shape.text_size} {shape.properties()}"
    if shape.is_box() or shape.is_polygon() or shape.is_simple_polygon():
        return f"polygon {shape.polygon} {shape.properties()}"
    return str(shape)


def signature(cell, memo):
    # children are compared by content, because each SRAM library names its own via cells
    if cell.cell_index() not in memo:
        layout = cell.layout()
        lines = []
        for layer in layout.layer_indexes():
            info = layout.get_info(layer)
            lines += [f"{info.layer}/{info.datatype} {shape_key(shape)}" for shape in cell.shapes(layer).each()]
        for inst in cell.each_inst():
            child = signature(layout.cell(inst.cell_index), memo)
            lines.append(f"{child} {inst.cplx_trans} {inst.a} {inst.b} {inst.na} {inst.nb}")
        memo[cell.cell_index()] = hashlib.sha1("\n".join(sorted(lines)).encode()).hexdigest()
    return memo[cell.cell_index()]


def main(argv):
    top, def_file, out_file, layer_map, tech_file = argv[1:6]
    split = argv.index("--")
    lef_files = argv[6:split]
    gds_files = argv[split + 1:]

    # the technology's LEF list counts from the DEF's folder, so the views are named in full
    tech = db.Technology()
    tech.load(tech_file)
    options = tech.load_layout_options
    options.lefdef_config.map_file = layer_map
    options.lefdef_config.lef_files = lef_files
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(def_file, options)
    top_index = layout.cell(top).cell_index()

    # the LEF abstracts give way to the drawn cells
    abstracts = set()
    for cell in layout.each_cell():
        if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
            abstracts.add(cell.name)

    # definitions by name
    sources = [(def_file, layout)]
    for path in gds_files:
        sources.append((path, db.Layout()))
        sources[-1][1].read(path)
    definitions = {}
    for path, source in sources:
        memo = {}
        for cell in source.each_cell():
            if not cell.is_ghost_cell() and not (source is layout and cell.name in abstracts):
                definitions.setdefault(cell.name, []).append((path, cell, memo))

    # a name held by several sources must mean the same layout in each
    errors = 0
    shared = sorted(name for name, cells in definitions.items() if len(cells) > 1)
    for name in shared:
        first_path, first_cell, first_memo = definitions[name][0]
        for path, cell, memo in definitions[name][1:]:
            if signature(cell, memo) != signature(first_cell, first_memo):
                print(f"ERROR cell {name} differs between {first_path} and {path}")
                errors += 1
    if errors:
        return 1

    # copy from the top down, each cell from its first source
    result = db.Layout()
    result.dbu = layout.dbu

    def copy(name):
        if result.has_cell(name):
            return result.cell(name).cell_index()
        target = result.create_cell(name)
        if name in definitions:
            path, cell, memo = definitions[name][0]
            target.copy_shapes(cell)
            for inst in cell.each_inst():
                array = inst.cell_inst
                array.cell_index = copy(cell.layout().cell(inst.cell_index).name)
                target.insert(array, inst.prop_id)
        return target.cell_index()

    copy(top)

    # the SRAM layouts hold a few empty cells of their own, so only the abstracts are checked
    for cell in result.each_cell():
        if cell.name in abstracts and cell.is_empty():
            print(f"ERROR cell {cell.name} has no layout")
            errors += 1
        elif cell.name != top and cell.parent_cells() == 0:
            print(f"ERROR cell {cell.name} is not placed in {top}")
            errors += 1
    if errors:
        return 1

    # shared cells
    for name in shared:
        if result.has_cell(name):
            counts = " ".join(str(shape_count(cell)) for path, cell, memo in definitions[name])
            print(f"shared {name}: {len(definitions[name])} sources, shapes {counts}, written {shape_count(result.cell(name))}")

    result.write(out_file)
    print(f"wrote {out_file}: {sum(1 for _ in result.each_cell())} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
