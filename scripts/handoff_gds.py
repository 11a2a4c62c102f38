#!/usr/bin/env python3
# ============================================================================
# handoff_gds.py  Hand-off GDS of a level with its macros checked
# ============================================================================

import argparse
import fnmatch
import re
import sys
from collections import Counter

import klayout.db as db

BOUNDARY = (100, 0)


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True, help="merged GDS of the final stage")
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the same database")
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs of the macros that the DEF places")
    parser.add_argument("--placeholder", nargs="*", default=[],
                        help="patterns of macros that have no layout")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


# Width and height (um) of each CLASS BLOCK macro in the LEFs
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


# Die box and the placed box of every block instance, in um
def def_boxes(path, sizes):
    die = None
    units = None
    boxes = {name: [] for name in sizes}
    statement = ""
    in_components = False
    with open(path) as stream:
        for line in stream:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = tuple(value / units for value in numbers[:4])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                statement += line
                if ";" not in line:
                    continue
                words = statement.split()
                statement = ""
                if len(words) < 3 or words[2] not in sizes:
                    continue
                found = re.search(r"\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", " ".join(words))
                if not found:
                    sys.exit(f"handoff_gds: {words[1]} has no placement in {path}")
                x, y = int(found.group(1)) / units, int(found.group(2)) / units
                width, height = sizes[words[2]]
                if found.group(3) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                boxes[words[2]].append((x, y, x + width, y + height))
    if die is None:
        sys.exit(f"handoff_gds: no DIEAREA in {path}")
    return die, boxes


def rounded(box, dbu):
    return tuple(round(value / dbu) for value in box)


def main():
    arguments = parse_arguments()
    sizes = block_sizes(arguments.lef)
    die, placed = def_boxes(arguments.def_file, sizes)

    layout = db.Layout()
    layout.read(arguments.gds)
    dbu = layout.dbu
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [arguments.top]:
        sys.exit(f"handoff_gds: {arguments.gds} has the top cells {tops}, not {arguments.top} alone")
    top = layout.cell(arguments.top)

    # Macros without a layout carry their outline on the boundary layer, so
    # that each sits visibly where the DEF placed it
    boundary = layout.layer(*BOUNDARY)
    for name in sizes:
        cell = layout.cell(name)
        if cell is None or not any(fnmatch.fnmatch(name, pattern) for pattern in arguments.placeholder):
            continue
        if not cell.is_empty():
            sys.exit(f"handoff_gds: {name} is listed as without layout but has shapes")
        width, height = sizes[name]
        cell.shapes(boundary).insert(db.DBox(0, 0, width, height))

    # Every block macro must sit where the DEF placed it and have its LEF size
    problems = []
    die_box = db.DBox(*die)
    if rounded((top.dbbox().left, top.dbbox().bottom, top.dbbox().right, top.dbbox().top), dbu) \
            != rounded(die, dbu):
        problems.append(f"top cell spans {top.dbbox()}, the die is {die_box}")
    for name, boxes in placed.items():
        if not boxes:
            continue
        cell = layout.cell(name)
        if cell is None:
            problems.append(f"no cell {name} for {len(boxes)} instances")
            continue
        found = Counter()
        for instance in top.each_inst():
            if instance.cell.name == name:
                box = instance.dbbox()
                found[rounded((box.left, box.bottom, box.right, box.top), dbu)] += 1
        expected = Counter(rounded(box, dbu) for box in boxes)
        if found != expected:
            problems.append(f"{name}: {sum(found.values())} instances in the GDS, {sum(expected.values())} "
                            f"in the DEF, {sum((expected - found).values())} not where the DEF placed them")
        else:
            kind = "outline only" if any(fnmatch.fnmatch(name, pattern) for pattern in arguments.placeholder) \
                else f"{len(list(cell.each_child_cell()))} subcells"
            print(f"handoff_gds: {len(boxes)} instances of {name} as placed in the DEF ({kind})")
    if problems:
        sys.exit("handoff_gds: " + "; ".join(problems))

    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_libname = f"{arguments.top}, generated by scripts/handoff_gds.py for make handoff, do not edit"
    layout.write(arguments.out, options)
    print(f"handoff_gds: {arguments.out}, top cell {arguments.top}, die {die_box}")


if __name__ == "__main__":
    main()
