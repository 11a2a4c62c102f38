#!/usr/bin/env python3
# ============================================================================
# own_checks.py  Judges the layout checks that sign-off leaves out
# ============================================================================

import argparse
import glob
import os
import re
import sys
from collections import defaultdict
from pathlib import Path


class Items:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def add(self, ok, name, text):
        print(f"{'PASS' if ok else 'FAIL'}  {name:<40} {text}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1

    def finish(self):
        print(f"{self.passed} passed, {self.failed} failed")
        return 1 if self.failed or not self.passed else 0


def missing_inputs(items, paths, reason):
    absent = [path for path in paths if not Path(path).is_file()]
    for path in absent:
        items.add(False, "inputs", f"{reason}: {path} is missing")
    return bool(absent)


# ----------------------------------------------------------------------------
# Session results of level_timing.tcl
# ----------------------------------------------------------------------------

def read_session(path):
    result = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "unannotated":
            result["unannotated"] = (int(words[1]), " ".join(words[2:]))
        elif words[0] in ("setup", "hold") and words[1] == "none":
            result[words[0]] = None
        elif words[0] in ("setup", "hold") and len(words) == 5:
            result[words[0]] = (float(words[1]), float(words[2]), int(words[3]), int(words[4]))
        else:
            raise ValueError(f"{path}: unparsed line '{line}'")
    return result


# The reader warns once for each SPEF whose loads it can't join to their
# driver, which happens where two levels' wires fail to meet at a block pin
def unjoined_nets(log):
    nets = 0
    for found in re.finditer(r"STA-3192\].*?(\d+) loads of (\d+) nets", Path(log).read_text()):
        nets = max(nets, int(found.group(2)))
    return nets


def judge_slack(items, name, result, side, least):
    figures = result.get(side, "absent")
    if figures == "absent":
        items.add(False, name, f"no {side} line in the session's results")
    elif figures is None:
        items.add(False, name, f"no {side} path was timed")
    else:
        worst, total, failing, ends = figures
        items.add(worst >= least, name,
                  f"worst {worst:.1f} ps, total {total:.1f} ps, {failing} of {ends} ends failing (least {least:g} ps)")


def flat_timing(args):
    items = Items()
    if missing_inputs(items, args.require, "top not routed"):
        return items.finish()
    for mode in args.modes:
        for corner in args.corners:
            stem = Path(args.results) / f"{mode}_{corner}"
            name = f"flat/{mode}/{corner}"
            if missing_inputs(items, [f"{stem}.txt", f"{stem}.log"], "session did not finish"):
                continue
            result = read_session(f"{stem}.txt")
            count, names = result.get("unannotated", (None, ""))
            if count is None:
                items.add(False, f"{name}/annotation", "no annotation line in the session's results")
            else:
                items.add(count <= args.unannotated_limit, f"{name}/annotation",
                          f"{count} drivers without parasitics (at most {args.unannotated_limit}) {names}".rstrip())
            nets = unjoined_nets(f"{stem}.log")
            items.add(nets <= args.unjoined_limit, f"{name}/joined",
                      f"{nets} nets with loads not joined to their driver (at most {args.unjoined_limit})")
            judge_slack(items, f"{name}/setup", result, "setup", 0.0)
            judge_slack(items, f"{name}/hold", result, "hold", args.hold_least)
    return items.finish()


# ----------------------------------------------------------------------------
# Hold at TT
# ----------------------------------------------------------------------------

# Folder of the layout that a sign-off run read, from its export script, and
# the project root that the run was made in. Layouts of a level from
# different folders share their constraints, so only this tells their runs
# apart.
def judged_folder(folder, text):
    script = Path(folder) / "layout" / "export.tcl"
    if not script.is_file():
        return None, None
    paths = re.findall(r'^set ::so::(?:def|odb) "([^"]+)"', script.read_text(), re.M)
    root = re.search(r'^set ::so::root "([^"]+)"', text, re.M)
    return (os.path.dirname(paths[0]) if paths else None), (root.group(1) if root else None)


# The run may have been made in another copy of the project, so below its root
# the folder must name the same one as here
def same_folder(judged, root, layout):
    here = os.path.dirname(os.path.abspath(layout))
    if os.path.realpath(judged) == os.path.realpath(here):
        return True
    return root is not None and os.path.relpath(judged, root) == os.path.relpath(here)


# A sign-off run covers a mode at TT when it timed this routed layout of the
# level in that mode after the layout was last written
def signoff_tt_report(folders, level, mode, layout):
    written = os.path.getmtime(layout)
    for folder in sorted(glob.glob(folders)):
        script = Path(folder) / "timing" / mode / "TT" / "sta.tcl"
        report = script.parent / "hold.rpt"
        log = script.parent / "sta.log"
        if not (script.is_file() and report.is_file() and log.is_file()):
            continue
        text = script.read_text()
        if f"constraints/{level}.{mode}.sdc" not in text or re.search(r'::so::spef ""', text):
            continue
        judged, root = judged_folder(folder, text)
        if judged is None or not same_folder(judged, root, layout):
            continue
        if "SCRIPT FINISHED" not in log.read_text() or report.stat().st_size == 0:
            continue
        if report.stat().st_mtime > written:
            return report
    return None


def plan_tt(args):
    for mode in args.modes:
        if not signoff_tt_report(args.signoff, args.level, mode, args.layout):
            print(mode)
    return 0


def hold_tt(args):
    items = Items()
    for level, layout in (item.split("=") for item in args.levels):
        if missing_inputs(items, [layout], f"{level} not routed"):
            continue
        for mode in args.modes:
            name = f"hold_tt/{level}/{mode}"
            report = signoff_tt_report(args.signoff, level, mode, layout)
            if report:
                items.add(True, name, f"timed by sign-off in {report}")
                continue
            path = Path(args.results) / level / f"{mode}_TT.txt"
            if missing_inputs(items, [path], "own TT session did not finish"):
                continue
            judge_slack(items, name, read_session(path), "hold", args.hold_least)
    return items.finish()


# ----------------------------------------------------------------------------
# Clock skew and insertion delay
# ----------------------------------------------------------------------------

def read_latencies(path):
    latencies = defaultdict(dict)
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) != 3:
            raise ValueError(f"{path}: unparsed line '{line}'")
        latencies[words[0]][words[1]] = float(words[2])
    if not latencies:
        raise ValueError(f"{path}: no flop clock pins")
    return latencies


def spread(times):
    return max(times) - min(times), max(times), len(times)


def clock_check(args):
    items = Items()
    insertion = defaultdict(dict)
    for item in args.insertion:
        level, clock, limit = re.fullmatch(r"(\w+):(\w+)=([\d.]+)", item).groups()
        insertion[level][clock] = float(limit)
    block = re.compile(args.block_pattern)
    for level, path in (item.split("=") for item in args.levels):
        if missing_inputs(items, [path], f"{level} not routed"):
            continue
        latencies = read_latencies(path)

        def pick(clock, inside):
            return [time for pin, time in latencies.get(clock, {}).items() if bool(block.match(pin)) == inside]

        for clock in sorted(latencies):
            times = pick(clock, False)
            if not times:
                print(f"note  {clock} has no flops in {level} itself")
                continue
            skew, latest, count = spread(times)
            items.add(skew <= args.skew, f"skew/{level}/{clock}",
                      f"{skew:.1f} ps over {count} flops (at most {args.skew:g})")
        for clock, limit in insertion[level].items():
            times = pick(clock, False)
            if not times:
                items.add(False, f"insertion/{level}/{clock}", "no flops on this clock")
                continue
            skew, latest, count = spread(times)
            items.add(latest <= limit, f"insertion/{level}/{clock}",
                      f"{latest:.1f} ps at the latest of {count} flops (at most {limit:g})")
        if level != args.flat:
            continue
        for clock in sorted(latencies):
            times = pick(clock, True)
            if times:
                skew, latest, count = spread(times)
                items.add(latest <= args.block_insertion, f"insertion/{level}/blocks/{clock}",
                          f"{latest:.1f} ps at the latest of {count} block flops (at most {args.block_insertion:g})")
        if pick(args.across, True) and pick(args.across, False):
            skew, latest, count = spread(list(latencies[args.across].values()))
            items.add(skew <= args.across_skew, f"skew/{level}/hierarchy/{args.across}",
                      f"{skew:.1f} ps over {count} flops of both levels (at most {args.across_skew:g})")
        else:
            items.add(False, f"skew/{level}/hierarchy/{args.across}", "flops missing at one of the levels")
    return items.finish()


# ----------------------------------------------------------------------------
# Hold buffers
# ----------------------------------------------------------------------------

def read_buffers(path):
    buffers = {}
    cell_area = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words[:1] == ["buffer"] and len(words) == 9:
            buffers[words[1]] = {"master": words[2], "area": float(words[3]), "chain": words[4],
                                 "launch": words[5], "capture": words[6],
                                 "start": words[7], "end": words[8]}
        elif words[:1] == ["cell_area"] and len(words) == 2:
            cell_area = float(words[1])
        else:
            raise ValueError(f"{path}: unparsed line '{line}'")
    if cell_area is None:
        raise ValueError(f"{path}: no cell_area line")
    return buffers, cell_area


# The chain's own ends decide scan and macro. Otherwise the worst hold path
# through the buffer in functional mode decides, and shift mode only for a
# buffer that no functional path passes.
def classify(functional, shift):
    if functional["chain"] != "-":
        return functional["chain"]
    for path in (functional, shift):
        if path["launch"] == "-" and path["start"] == "-":
            continue
        if path["launch"] != path["capture"]:
            return "cross-domain"
        return "other"
    return "untimed"


def hold_buffers(args):
    items = Items()
    for item in args.levels:
        level, limit = item.split("=")
        folder = Path(args.results) / level
        if missing_inputs(items, [folder / "func.txt", folder / "shift.txt"], f"{level} not routed"):
            continue
        level_buffers(items, level, float(limit), folder, args.pattern)
    return items.finish()


def level_buffers(items, level, limit, folder, pattern):
    functional, cell_area = read_buffers(folder / "func.txt")
    shift, _ = read_buffers(folder / "shift.txt")
    if set(functional) != set(shift):
        items.add(False, f"hold_buffers/{level}/sessions", "the two modes found different buffers")
        return
    report = folder / "hold_buffers.rpt"

    kinds = ("cross-domain", "macro", "scan", "other", "untimed")
    count = dict.fromkeys(kinds, 0)
    area = dict.fromkeys(kinds, 0.0)
    rows = []
    for name in sorted(functional, key=lambda text: (len(text), text)):
        kind = classify(functional[name], shift[name])
        count[kind] += 1
        area[kind] += functional[name]["area"]
        path = functional[name] if functional[name]["start"] != "-" else shift[name]
        rows.append(f"{name:<12} {functional[name]['master']:<20} {functional[name]['area']:8.4f} "
                    f"{kind:<13} {path['launch']:<12} {path['capture']:<12} {path['start']} -> {path['end']}")

    total = sum(area.values())
    share = 100.0 * total / cell_area
    summary = [f"Hold buffers of {level}, named by the pattern {pattern}", "",
               f"{'standard-cell area (um2)':<28} {cell_area:12.1f}",
               f"{'hold buffers':<28} {len(functional):12d}",
               f"{'hold buffer area (um2)':<28} {total:12.1f}",
               f"{'share of cell area (%)':<28} {share:12.2f}", "",
               f"{'path':<14} {'buffers':>8} {'area (um2)':>12} {'share (%)':>10}"]
    for kind in kinds:
        summary.append(f"{kind:<14} {count[kind]:8d} {area[kind]:12.1f} {100.0 * area[kind] / cell_area:10.2f}")
    header = f"{'buffer':<12} {'cell':<20} {'area':>8} {'path':<13} {'launch':<12} {'capture':<12} worst hold path"
    Path(report).write_text("\n".join(summary + ["", header] + rows) + "\n")

    for kind in kinds[:3]:
        print(f"note  {kind:<13} {count[kind]:5d} buffers, {area[kind]:7.1f} um2, "
              f"{100.0 * area[kind] / cell_area:5.2f}% of cell area")
    items.add(count["untimed"] == 0, f"hold_buffers/{level}/paths",
              f"{count['untimed']} buffers on no timed path in either mode")
    items.add(share < limit, f"hold_buffers/{level}/area",
              f"{total:.1f} um2 in {len(functional)} buffers, {share:.2f}% of {cell_area:.1f} um2 "
              f"(under {limit:g}%), report {report}")


# ----------------------------------------------------------------------------
# Threshold share
# ----------------------------------------------------------------------------

CELL = re.compile(r"^\s*(\w+)_ASAP7_75t_(R|L|SL)\s+\S")


def vt_share(args):
    items = Items()
    for level, netlist in (item.split("=") for item in args.netlists):
        name = f"vt_share/{level}"
        if not Path(netlist).is_file():
            items.add(False, name, f"{level} not routed: {netlist} is missing")
            continue
        flavours = defaultdict(int)
        with open(netlist) as stream:
            for line in stream:
                found = CELL.match(line)
                if found:
                    flavours[found.group(2)] += 1
        cells = sum(flavours.values())
        if not cells:
            items.add(False, name, f"no ASAP7 cells in {netlist}")
            continue
        share = 100.0 * flavours["SL"] / cells
        items.add(share <= args.limit, name,
                  f"SLVT {flavours['SL']} of {cells} cells, {share:.1f}% (at most {args.limit:g}%); "
                  f"LVT {flavours['L']}, RVT {flavours['R']}")
    return items.finish()


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("flat-timing")
    command.add_argument("--results", required=True)
    command.add_argument("--require", nargs="*", default=[])
    command.add_argument("--modes", nargs="+", required=True)
    command.add_argument("--corners", nargs="+", required=True)
    command.add_argument("--hold-least", type=float, default=0.0)
    command.add_argument("--unjoined-limit", type=int, default=0)
    command.add_argument("--unannotated-limit", type=int, default=0)
    command.set_defaults(run=flat_timing)

    command = commands.add_parser("plan-tt")
    command.add_argument("--level", required=True)
    command.add_argument("--layout", required=True)
    command.add_argument("--signoff", required=True)
    command.add_argument("--modes", nargs="+", required=True)
    command.set_defaults(run=plan_tt)

    command = commands.add_parser("hold-tt")
    command.add_argument("--levels", nargs="+", required=True)
    command.add_argument("--signoff", required=True)
    command.add_argument("--modes", nargs="+", required=True)
    command.add_argument("--results", required=True)
    command.add_argument("--hold-least", type=float, default=0.0)
    command.set_defaults(run=hold_tt)

    command = commands.add_parser("clock-check")
    command.add_argument("--levels", nargs="+", required=True)
    command.add_argument("--skew", type=float, required=True)
    command.add_argument("--insertion", nargs="*", default=[])
    command.add_argument("--flat", required=True)
    command.add_argument("--block-pattern", required=True)
    command.add_argument("--block-insertion", type=float, required=True)
    command.add_argument("--across", default="clk_core")
    command.add_argument("--across-skew", type=float, required=True)
    command.set_defaults(run=clock_check)

    command = commands.add_parser("hold-buffers")
    command.add_argument("--levels", nargs="+", required=True)
    command.add_argument("--results", required=True)
    command.add_argument("--pattern", required=True)
    command.set_defaults(run=hold_buffers)

    command = commands.add_parser("vt-share")
    command.add_argument("--netlists", nargs="+", required=True)
    command.add_argument("--limit", type=float, required=True)
    command.set_defaults(run=vt_share)

    args = parser.parse_args()
    try:
        return args.run(args)
    except Exception as error:
        print(f"FAIL  {args.command:<40} {error}")
        print("0 passed, 1 failed")
        return 1


if __name__ == "__main__":
    sys.exit(main())
