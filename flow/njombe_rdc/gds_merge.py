# ============================================================================
# gds_merge.py  Top DEF, cells, partition and SRAM boxes in one GDS
# ============================================================================

import argparse
import fnmatch
import re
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


# Width and height of each CLASS BLOCK macro in the LEFs
def block_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        with open(path) as stream:
            text = stream.read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", body)
            if size and re.search(r"CLASS\s+BLOCK", body):
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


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

    # The DEF reader does not take the partition's abstract and draws it as
    # a dummy of no size, so its mirrored copies turn about their DEF origin
    # and land one block width west. They are moved back below, once the
    # block's size is known from its LEF.
    sizes = block_sizes(arguments.lef)
    dummies = {name for name in sizes
               if layout.cell(name) is not None and layout.cell(name).dbbox().empty()}

    # Cell and partition layouts, one Layout each, so that a cell that two
    # of them hold (the partition carries the standard cells it uses) can be
    # taken from the first alone
    sources = []
    for path in arguments.gds:
        source = db.Layout()
        source.read(path)
        sources.append(source)
    library_names = {cell.name for source in sources for cell in source.each_cell()}

    # The top's own via cells keep their geometry: any that share a name with
    # a via of the partition are renamed before the partition is read
    used = {layout.cell(index).name for index in top.called_cells()}
    for name in used & library_names:
        if name.startswith("VIA_"):
            layout.cell(name).name = f"{arguments.top}_{name}"
    used = {layout.cell(index).name for index in top.called_cells()}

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

    # Reading adds to a cell of the same name, so a cell from two layouts
    # holds its shapes twice. Each is drawn again from its first layout.
    owner = {}
    for source in sources:
        for cell in source.each_cell():
            if not cell.is_empty():
                owner.setdefault(cell.name, (source, cell))
    twice = {name for name in owner
             if sum(1 for source in sources if source.cell(name) is not None
                    and not source.cell(name).is_empty()) > 1}
    for name in sorted(twice):
        source, source_cell = owner[name]
        if source_cell.child_cells():
            sys.exit(f"gds_merge: {name} is in two layouts and has subcells")
        target = layout.cell(name)
        target.clear()
        for index in source.layer_indexes():
            target.shapes(layout.layer(source.get_info(index))).insert(source_cell.shapes(index))
    print(f"gds_merge: {len(twice)} cells drawn once from their first layout")

    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    moved = [instance for instance in top.each_inst() if instance.cell.name in dummies
             and instance.cell.name in library_names]
    for instance in moved:
        width, height = sizes[instance.cell.name]
        transform = instance.dcplx_trans
        placed = db.DBox(0, 0, width, height).transformed(transform)
        instance.dcplx_trans = db.DCplxTrans(transform.disp - placed.p1) * transform

    abstract = sorted(name for name in used if name not in library_names
                      and not name.startswith(("VIA_", f"{arguments.top}_VIA_"))
                      and not any(fnmatch.fnmatch(name, pattern) for pattern in arguments.empty))
    if abstract:
        sys.exit(f"gds_merge: no layout for {len(abstract)} cells, such as {abstract[:5]}")

    layout.write(arguments.out)
    print(f"gds_merge: {arguments.out} with {len(used)} cells under {arguments.top}")


if __name__ == "__main__":
    main()
