import argparse
import re
import sys

import klayout.db as db


# INPUTS
def read_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="the platform's KLayout technology file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--cells", nargs="+", required=True, help="GDS files with the cells' layouts")
    parser.add_argument("--allow-empty", default="", help="pattern of cells that may have no layout")
    return parser.parse_args()


def lef_macros(lef_files):
    names = set()
    for path in lef_files:
        with open(path) as lef:
            names.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.M))
    return names


# STREAM
# The DEF is read with the technology's layer map and LEF files given by absolute path: the
# technology file's own LEF paths count from the DEF's folder, and a missing LEF loses the vias
# with only a warning. The cells made from LEF macros are emptied and take the cells' layouts;
# the via cells made by the reader stay.
def read_design(arguments):
    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = arguments.lef
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.produce_placement_blockages = False  # no layer of the kit takes them
    layout = db.Layout()
    layout.read(arguments.def_file, options)
    return layout


def merge_cells(layout, macros, cell_files):
    top = layout.top_cell()
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and cell.name in macros:
            cell.clear()
    for path in cell_files:
        layout.read(path)


# The port shapes come on the pin datatype alone. They are copied to the drawing datatype of their
# metal, so that the wire under each port label is drawn.
def draw_ports(layout, top):
    copied = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != 251:
            continue
        drawing = layout.layer(info.layer, 0)
        for shape in top.shapes(index).each():
            if shape.is_box() or shape.is_polygon() or shape.is_path():
                top.shapes(drawing).insert(shape)
                copied += 1
    return copied


# CHECKS
def empty_cells(layout, top, allow_empty):
    allowed = re.compile(allow_empty) if allow_empty else None
    missing = []
    allowed_empty = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if not cell.is_empty():
            continue
        if allowed and allowed.fullmatch(cell.name):
            allowed_empty.append(cell.name)
        else:
            missing.append(cell.name)
    return missing, allowed_empty


def main():
    arguments = read_arguments()
    layout = read_design(arguments)
    merge_cells(layout, lef_macros(arguments.lef), arguments.cells)

    # Only the design's own tree goes out, without the libraries' unused cells.
    design = db.Layout()
    design.dbu = layout.dbu
    top = design.create_cell(arguments.top)
    top.copy_tree(layout.cell(arguments.top))
    copied = draw_ports(design, top)

    missing, allowed_empty = empty_cells(design, top, arguments.allow_empty)
    for name in missing:
        print(f"gds: cell {name} has no layout", file=sys.stderr)
    orphans = [cell.name for cell in design.each_cell() if cell.cell_index() != top.cell_index() and cell.parent_cells() == 0]
    for name in orphans:
        print(f"gds: cell {name} is used nowhere", file=sys.stderr)
    if missing or orphans:
        return 1

    # The header and cell dates are written as zero, so that the same DEF gives the same bytes.
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    design.write(arguments.gds_file, options)
    instances = sum(1 for _ in top.each_inst())
    print(f"gds: {instances} instances, vias included, of {len(list(top.called_cells()))} cells; {copied} port shapes drawn")
    print(f"gds: without layout, as allowed: {', '.join(sorted(allowed_empty)) or 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
