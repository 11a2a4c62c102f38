# ============================================================================
# gds_merge.py  Top DEF, cells, partition and SRAM boxes in one GDS
# ============================================================================

import argparse
import fnmatch
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--empty", nargs="*", default=[],
                        help="patterns of macros that have no layout")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def main():
    arguments = parse_arguments()

    # LEFs by full path, since the technology file names them relative to
    # the DEF's folder and drops the vias of a DEF from elsewhere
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

    # Cell and partition layouts
    library = db.Layout()
    for path in arguments.gds:
        library.read(path)
    library_names = {cell.name for cell in library.each_cell()}

    used = {layout.cell(index).name for index in top.called_cells()}
    vias = {name for name in used if name not in library_names
            and not any(fnmatch.fnmatch(name, pattern) for pattern in arguments.empty)}

    # The partition's GDS carries its own via cells. Any of the top's that
    # share a name are renamed first, so that reading the partition cannot
    # add shapes to them.
    for name in vias & library_names:
        layout.cell(name).name = f"{arguments.top}_{name}"

    # Abstracts are emptied and filled again from the layouts, which keeps
    # every instance where the DEF placed it. Macros without a layout stay
    # empty, as black boxes.
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.name in library_names or any(fnmatch.fnmatch(cell.name, pattern)
                                             for pattern in arguments.empty):
            cell.clear()
    for path in arguments.gds:
        layout.read(path)

    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    abstract = sorted(name for name in vias if not name.startswith("VIA")
                      and not name.lower().startswith("via"))
    if abstract:
        sys.exit(f"gds_merge: no layout for {len(abstract)} cells, such as {abstract[:5]}")

    layout.write(arguments.out)
    print(f"gds_merge: {arguments.out} with {len(used)} cells under {arguments.top}")


if __name__ == "__main__":
    main()
