#!/usr/bin/env python3
# ============================================================================
# check_dropin.py  Outline, rows and pins against the committed start
# ============================================================================
"""Compare a layout's DEF with the start that scripts/frozen_start.py wrote
from the release that the layout replaces.

    check_dropin.py START.def LAYOUT.def
    check_dropin.py --self-test

Die area, rows (core outline), every pin's direction, use, shapes,
location and orientation, and the order of the signal pins along each edge
must be equal. Exit 0 only when every item passes.
"""

import argparse
import re
import sys
import tempfile
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from frozen_start import read_start  # noqa: E402


def parse(path):
    header, diearea, rows, pins = read_start(Path(path).read_text())
    die = tuple(int(value) for value in re.findall(r"-?\d+", diearea[0]))
    if len(die) != 4:
        raise ValueError(f"unparsed DIEAREA in {path}: {diearea[0]!r}")

    row_set = set()
    for line in rows:
        fields = line.split()
        # ROW name site x y orient DO nx BY ny STEP sx sy ;
        if len(fields) < 13 or fields[6] != "DO":
            raise ValueError(f"unparsed ROW in {path}: {line!r}")
        row_set.add(tuple(fields[2:13]))

    entries = {}
    current = None
    for line in pins[1:-1]:
        text = line.strip()
        if text.startswith("- "):
            current = text.split()[1]
            entries[current] = [text]
        elif current is None:
            raise ValueError(f"unparsed PINS line in {path}: {line!r}")
        else:
            entries[current].append(text)
    # The net that a pin is on is the netlist's name, not part of the pin
    return die, row_set, {name: re.sub(r"\+ NET \S+ ", "", " ".join(" ".join(body).split()))
                          for name, body in entries.items()}


def pin_places(entries):
    places = {}
    for name, text in entries.items():
        if "USE POWER" in text or "USE GROUND" in text:
            continue
        match = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", text)
        if not match:
            raise ValueError(f"pin {name} has no location")
        places[name] = (int(match.group(1)), int(match.group(2)))
    return places


def edge_orders(die, places):
    x0, y0, x1, y1 = die
    edges = {"west": [], "east": [], "south": [], "north": [], "inside": []}
    for name, (x, y) in places.items():
        distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
        edge = min(distances, key=distances.get)
        if distances[edge] > 1000:
            edge = "inside"
        key = x if edge in ("south", "north") else y
        edges[edge].append((key, name))
    return {edge: [name for _, name in sorted(items)] for edge, items in edges.items()}


def compare(start_path, layout_path):
    start_die, start_rows, start_pins = parse(start_path)
    die, rows, pins = parse(layout_path)
    results = []

    results.append(("outline", start_die == die,
                    f"die {die} against {start_die}"))

    def bbox(row_set):
        xs, ys = [], []
        for site, x, y, orient, do, nx, by, ny, step, sx, sy in row_set:
            xs += [int(x), int(x) + int(nx) * int(sx)]
            ys += [int(y)]
        return (min(xs), min(ys), max(xs), max(ys)) if xs else None

    results.append(("rows", start_rows == rows,
                    f"{len(rows)} rows, core {bbox(rows)}; start {len(start_rows)} rows, core {bbox(start_rows)}"
                    + ("" if start_rows == rows else
                       f"; {len(rows - start_rows)} not in the start, {len(start_rows - rows)} missing")))

    missing = sorted(set(start_pins) - set(pins))
    extra = sorted(set(pins) - set(start_pins))
    changed = sorted(name for name in set(start_pins) & set(pins) if start_pins[name] != pins[name])
    results.append(("pins", not (missing or extra or changed),
                    f"{len(pins)} pins; {len(missing)} missing, {len(extra)} added, {len(changed)} changed"
                    + (f" (first: {(missing + extra + changed)[0]})" if missing or extra or changed else "")))

    start_order = edge_orders(start_die, pin_places(start_pins))
    order = edge_orders(die, pin_places(pins))
    moved = [edge for edge in start_order if start_order[edge] != order.get(edge)]
    counts = ", ".join(f"{edge} {len(order[edge])}" for edge in order if order[edge])
    results.append(("pin order", not moved,
                    f"signal pins by edge: {counts}" + (f"; order differs on {', '.join(moved)}" if moved else "")))
    return results


def report(results):
    for name, passed, detail in results:
        print(f"{'PASS' if passed else 'FAIL'}  {name:10s} {detail}")
    failed = sum(1 for _, passed, _ in results if not passed)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 0 if failed == 0 else 1


def self_test():
    pins = [
        "PINS 3 ;",
        "    - a + NET a + DIRECTION INPUT + USE SIGNAL", "      + PORT",
        "        + LAYER M4 ( -42 -12 ) ( 42 12 )", "        + FIXED ( 42 1000 ) N ;",
        "    - b + NET b + DIRECTION INPUT + USE SIGNAL", "      + PORT",
        "        + LAYER M4 ( -42 -12 ) ( 42 12 )", "        + FIXED ( 42 2000 ) N ;",
        "    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER", "      + PORT",
        "        + LAYER M5 ( -60 -12 ) ( 60 12 )", "        + FIXED ( 3000 0 ) N ;",
        "END PINS"]
    base = ["VERSION 5.8 ;", "DESIGN demo ;", "UNITS DISTANCE MICRONS 1000 ;",
            "DIEAREA ( 0 0 ) ( 10000 10000 ) ;",
            "ROW ROW_0 core 1080 1080 N DO 100 BY 1 STEP 54 0 ;",
            "ROW ROW_1 core 1080 1350 FS DO 100 BY 1 STEP 54 0 ;"] + pins + ["END DESIGN"]
    good = "\n".join(base) + "\n"
    cases = {
        "moved pin": good.replace("FIXED ( 42 2000 )", "FIXED ( 42 2100 )"),
        "swapped pins": good.replace("FIXED ( 42 1000 )", "FIXED ( 42 9000 )"),
        "larger die": good.replace("( 10000 10000 )", "( 10054 10000 )"),
        "row cut": good.replace("DO 100 BY 1 STEP 54 0 ;\nROW ROW_1", "DO 99 BY 1 STEP 54 0 ;\nROW ROW_1"),
        "pin layer": good.replace("LAYER M4 ( -42 -12 ) ( 42 12 )\n        + FIXED ( 42 2000 )",
                                  "LAYER M6 ( -42 -12 ) ( 42 12 )\n        + FIXED ( 42 2000 )"),
    }
    with tempfile.TemporaryDirectory() as folder:
        start = Path(folder) / "start.def"
        start.write_text(good)
        if report(compare(start, start)) != 0:
            print("self-test: equal layouts failed")
            return 1
        for name, text in cases.items():
            layout = Path(folder) / "layout.def"
            layout.write_text(text)
            if text == good:
                print(f"self-test: case {name} did not change the layout")
                return 1
            if report(compare(start, layout)) == 0:
                print(f"self-test: {name} passed")
                return 1
            print(f"self-test: {name} caught")
    print("self-test passed")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start", nargs="?")
    parser.add_argument("layout", nargs="?")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        return self_test()
    if not args.start or not args.layout:
        parser.error("START.def and LAYOUT.def are needed")
    try:
        return report(compare(args.start, args.layout))
    except (OSError, ValueError) as error:
        print(f"check_dropin: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
