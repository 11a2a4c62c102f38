#!/usr/bin/env python3
# ============================================================================
# hold_buffer_report.py  Hold-buffer report of a routed level by path class
# ============================================================================

import argparse
import sys
from pathlib import Path

CLASSES = ("cross-domain", "SRAM pins", "partition pins", "scan", "other", "untimed")

RULE = """\
Rule. A buffer is sorted into the first class that applies. The chain is the
run of hold buffers that holds it, and its ends are the chain's driver and
loads. The worst path is the worst hold path at FF through the buffer in
functional mode, or in shift mode for a buffer on no functional path.
  1 scan            a chain end or the worst path's start or end is a scan
                    port, a scan input (SI) or a lockup latch
  2 SRAM pins       a chain end or the worst path's start or end is an SRAM pin
  3 partition pins  a chain end or the worst path's start or end is a pin of
                    a partition instance
  4 cross-domain    the worst path is launched and captured by different clocks
  5 other           any other buffer on a timed path
  6 untimed         no hold path passes the buffer in either mode"""


def read_buffers(path):
    buffers = {}
    cell_area = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words[:1] == ["buffer"] and len(words) == 9:
            buffers[words[1]] = {"master": words[2], "area": float(words[3]),
                                 "launch": words[5], "capture": words[6],
                                 "start": words[7], "end": words[8]}
        elif words[:1] == ["cell_area"] and len(words) == 2:
            cell_area = float(words[1])
        else:
            raise ValueError(f"{path}: unparsed line '{line}'")
    if cell_area is None:
        raise ValueError(f"{path}: no cell_area line")
    return buffers, cell_area


def read_paths(path):
    paths = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words[:1] != ["path"] or len(words) != 6:
            raise ValueError(f"{path}: unparsed line '{line}'")
        paths[words[1]] = {"chain": set(words[2].split(",")) - {"-"},
                           "start_kind": words[3], "end_kind": words[4], "slack": words[5]}
    return paths


def classify(functional, shift):
    timed = [mode for mode in (functional, shift) if mode["start"] != "-"]
    worst = timed[0] if timed else None
    kinds = set(functional["chain"])
    if worst:
        kinds |= {worst["start_kind"], worst["end_kind"]}
    if "scan" in kinds:
        return "scan", worst
    if "sram" in kinds:
        return "SRAM pins", worst
    if "partition" in kinds:
        return "partition pins", worst
    if worst is None:
        return "untimed", None
    if worst["launch"] != worst["capture"]:
        return "cross-domain", worst
    return "other", worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--limit", type=float, required=True, help="share of cell area (%%) to stay under")
    parser.add_argument("--results", required=True, help="folder of the func and shift sessions")
    parser.add_argument("--database", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    folder = Path(args.results)
    inputs = [folder / f"{mode}.{suffix}" for mode in ("func", "shift") for suffix in ("txt", "paths")]
    absent = [str(path) for path in inputs if not path.is_file()]
    if absent:
        sys.exit(f"hold-buffer report of {args.level}: missing {', '.join(absent)}")

    modes = {}
    for mode in ("func", "shift"):
        buffers, cell_area = read_buffers(folder / f"{mode}.txt")
        paths = read_paths(folder / f"{mode}.paths")
        if set(buffers) != set(paths):
            sys.exit(f"hold-buffer report of {args.level}: {mode}.txt and {mode}.paths list different buffers")
        for name, buffer in buffers.items():
            buffer.update(paths[name])
        modes[mode] = buffers
    if set(modes["func"]) != set(modes["shift"]):
        sys.exit(f"hold-buffer report of {args.level}: the two modes found different buffers")

    count = dict.fromkeys(CLASSES, 0)
    area = dict.fromkeys(CLASSES, 0.0)
    rows = []
    for name in sorted(modes["func"], key=lambda text: (len(text), text)):
        functional = modes["func"][name]
        kind, worst = classify(functional, modes["shift"][name])
        count[kind] += 1
        area[kind] += functional["area"]
        chain = ",".join(sorted(functional["chain"])) or "-"
        if worst is None:
            path = f"{'-':<6} {'-':<12} {'-':<12} {'-':>7}  -"
        else:
            mode = "func" if worst is functional else "shift"
            path = (f"{mode:<6} {worst['launch']:<12} {worst['capture']:<12} {worst['slack']:>7}  "
                    f"{worst['start']} ({worst['start_kind']}) -> {worst['end']} ({worst['end_kind']})")
        rows.append(f"{name:<12} {functional['master']:<20} {functional['area']:7.4f} {kind:<15} {chain:<16} {path}")

    total = sum(area.values())
    share = 100.0 * total / cell_area
    within = share < args.limit
    verdict = "within" if within else "over"
    lines = [
        f"# Generated by scripts/hold_buffer_report.py from {args.database}.",
        "# Written by make hold-buffer-report, also for the hand-off views. Do not edit.",
        "",
        f"Hold buffers of {args.level}, routed layout, worst hold paths at FF",
        "",
        f"{'standard-cell area (um2)':<32} {cell_area:10.1f}",
        f"{'hold buffers':<32} {len(modes['func']):10d}",
        f"{'hold buffer area (um2)':<32} {total:10.1f}",
        f"{'share of cell area (%)':<32} {share:10.2f}",
        f"{'limit of the specification (%)':<32} {'under ' + format(args.limit, 'g'):>10}",
        f"{'verdict':<32} {verdict:>10}",
        "",
        f"{'class':<16} {'buffers':>8} {'area (um2)':>11} {'share (%)':>10}",
    ]
    for kind in CLASSES:
        lines.append(f"{kind:<16} {count[kind]:8d} {area[kind]:11.1f} {100.0 * area[kind] / cell_area:10.2f}")
    lines += ["", RULE, "",
              f"{'buffer':<12} {'cell':<20} {'area':>7} {'class':<15} {'chain ends':<16} "
              f"{'mode':<6} {'launch':<12} {'capture':<12} {'slack':>7}  worst hold path, slack in ps"]
    Path(args.out).write_text("\n".join(lines + rows) + "\n")

    for kind in CLASSES:
        print(f"{args.level:<11} {kind:<15} {count[kind]:6d} buffers {area[kind]:8.1f} um2 "
              f"{100.0 * area[kind] / cell_area:6.2f}%")
    print(f"{args.level:<11} {'all':<15} {len(modes['func']):6d} buffers {total:8.1f} um2 {share:6.2f}% "
          f"of {cell_area:.1f} um2, {verdict} the limit of {args.limit:g}%, report {args.out}")
    if count["untimed"]:
        print(f"{args.level}: {count['untimed']} hold buffers lie on no timed path")
    return 0 if within and not count["untimed"] else 1


if __name__ == "__main__":
    sys.exit(main())
