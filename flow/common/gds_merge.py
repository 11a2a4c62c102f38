# ============================================================================
# gds_merge.py  Routed DEF and cell layouts merged into one GDS
# ============================================================================

import argparse
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def main():
    arguments = parse_arguments()

    # The technology file names its LEFs relative to the DEF's folder, which
    # drops the vias of a DEF streamed from elsewhere with only a warning. The
    # LEFs are therefore given here by full path, and none is looked up.
    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = arguments.lef
    lefdef.read_lef_with_def = False

    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"gds_merge: {arguments.def_file} has no cell {arguments.top}")

    # Cell layouts
    library = db.Layout()
    for path in arguments.gds:
        library.read(path)
    library_names = {cell.name for cell in library.each_cell()}

    used = set()
    for index in top.called_cells():
        used.add(layout.cell(index).name)
    # The DEF reader draws each cell from its LEF abstract. Those cells are
    # emptied and filled again from the cell layouts, which keeps every
    # instance where the DEF placed it.
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.name in library_names:
            cell.clear()
    for path in arguments.gds:
        layout.read(path)

    # Cells that no instance calls came in with the cell layouts
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    empty = sorted(layout.cell(index).name for index in top.called_cells()
                   if layout.cell(index).is_empty() and layout.cell(index).name not in library_names)
    abstract = sorted(name for name in used if name not in library_names
                      and not name.startswith("VIA"))
    if abstract:
        sys.exit(f"gds_merge: no layout for {len(abstract)} cells, such as {abstract[:5]}")
    if empty:
        print(f"gds_merge: {len(empty)} empty cells: {empty[:5]}")

    layout.write(arguments.out)
    print(f"gds_merge: {arguments.out} with {len(used)} cells under {arguments.top}")


if __name__ == "__main__":
    main()
