#!/usr/bin/env python3
# ============================================================================
# cell_kinds.py  Cell count and area of a netlist by kind
# ============================================================================
"""Count the cells of a routed netlist by kind, with the LEF areas.

    cell_kinds.py NETLIST.v LEF...

Kinds go by the master's name: scan flops, lockup latches, clock gates,
delay cells (HB*), buffers and inverters, logic, tie cells, and macros
(any master that is not a standard cell). A master that no LEF gives, or a
standard cell that fits no kind, stops the count with an error.
"""

import gzip
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

KINDS = [
    ("scan flops",            r"^SDF[HL]x"),
    ("lockup latches",        r"^DLLx|^DHLx"),
    ("clock gates",           r"^ICGx"),
    ("delay cells",           r"^HB\d"),
    ("buffers and inverters", r"^(BUF|INV|CKINV)"),
    ("tie cells",             r"^TIE"),
    ("logic",                 r"^(AND|OR|NAND|NOR|XOR|XNOR|AO|OA|AOI|OAI|MAJ|MAJI|A2O|O2A|FA|HA|NOR|NAND)"),
]


def lef_areas(paths):
    areas = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as stream:
            macro = None
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    areas[macro] = float(words[1]) * float(words[3])
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return areas


def main():
    if len(sys.argv) < 3:
        print("usage: cell_kinds.py NETLIST.v LEF...", file=sys.stderr)
        return 2
    netlist, lefs = sys.argv[1], sys.argv[2:]
    areas = lef_areas(lefs)
    text = Path(netlist).read_text()
    masters = Counter()
    for match in re.finditer(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[\w$.\[\]]+)\s*\(", text, re.M):
        if match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
            masters[match.group(1)] += 1

    counts = defaultdict(int)
    totals = defaultdict(float)
    for master, count in masters.items():
        if master not in areas:
            print(f"cell_kinds: {master} is in no LEF given", file=sys.stderr)
            return 1
        if not master.endswith(("_ASAP7_75t_R", "_ASAP7_75t_L", "_ASAP7_75t_SL")):
            kind = "macros"
        else:
            kind = next((name for name, pattern in KINDS if re.match(pattern, master)), None)
            if kind is None:
                print(f"cell_kinds: {master} fits no kind", file=sys.stderr)
                return 1
        counts[kind] += count
        totals[kind] += count * areas[master]

    print(f"{'kind':24s} {'cells':>8s} {'area um2':>11s}")
    for kind in [name for name, _ in KINDS] + ["macros"]:
        print(f"{kind:24s} {counts[kind]:8d} {totals[kind]:11.1f}")
    print(f"{'all':24s} {sum(counts.values()):8d} {sum(totals.values()):11.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
