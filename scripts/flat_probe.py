#!/usr/bin/env python3
# ============================================================================
# flat_probe.py  One-partition wrapper for testing flat timing
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

PORT = re.compile(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;")
CELLS = re.compile(r"get_cells\s+((?:-\w+\s+)*)(\{[^}]*\}|[^\s\]]+)")


def module_ports(netlist, module):
    ports = []
    inside = False
    with open(netlist) as stream:
        for line in stream:
            if re.match(rf"^\s*module\s+{module}\b", line):
                inside = True
            elif inside and re.match(r"^\s*endmodule", line):
                break
            elif inside:
                found = PORT.match(line)
                if found:
                    ports.append((found.group(1), (found.group(2) or "").strip(), found.group(3)))
    if not ports:
        sys.exit(f"flat_probe: no ports of {module} in {netlist}")
    return ports


def write_wrapper(ports, module, instance, top, path):
    lines = [f"module {top} ({', '.join(name for _, _, name in ports)});"]
    for direction, width, name in ports:
        lines.append(f"  {direction} {width + ' ' if width else ''}{name};")
    connections = ",\n    ".join(f".{name}({name})" for _, _, name in ports)
    lines += [f"  {module} {instance} (\n    {connections});", "endmodule", ""]
    Path(path).write_text("\n".join(lines))


# Cell patterns of the partition's constraints get the instance path, so the
# same exceptions apply one level down. Options such as -quiet and ports keep
# their names.
def write_constraints(source, instance, path):
    def prefix(found):
        words = found.group(2).strip("{}").split()
        return f"get_cells {found.group(1)}{{" + " ".join(f"{instance}/{word}" for word in words) + "}"

    text = Path(source).read_text()
    rewritten, count = CELLS.subn(prefix, text)
    if count == 0:
        sys.exit(f"flat_probe: no get_cells in {source}")
    Path(path).write_text(rewritten)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--module", default="rdc_ingest")
    parser.add_argument("--instance", default="u_ing0")
    parser.add_argument("--top", default="rdc_probe")
    parser.add_argument("--sdc", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    write_wrapper(module_ports(args.netlist, args.module), args.module, args.instance,
                  args.top, out / f"{args.top}.v")
    for sdc in args.sdc:
        write_constraints(sdc, args.instance, out / Path(sdc).name)


if __name__ == "__main__":
    main()
