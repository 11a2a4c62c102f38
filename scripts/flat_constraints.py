#!/usr/bin/env python3
# ============================================================================
# flat_constraints.py  Top constraints with the partitions' exceptions
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

# A query's argument is a braced list or one name, which may hold [*]
ARGUMENT = r"(?:\{[^}]*\}|(?:[^\[\]\s{}]|\[[^\]]*\])+)"
EXCEPTION = re.compile(r"^\s*(set_max_delay|set_min_delay|set_false_path|set_multicycle_path)\b")
ASSIGN = re.compile(rf"^\s*set\s+(\w+)\s+\[(get_cells|get_ports|get_pins)\s+({ARGUMENT})\]\s*$")
QUERY = re.compile(rf"\[(get_cells|get_ports)\s+({ARGUMENT})\]")
ENDPOINT = re.compile(rf"-(from|to)\s+(\$\w+|\[get_\w+\s+{ARGUMENT}\])")


def words(argument):
    return argument.strip("{}").split()


# A block's ports are hierarchical pins in a flat netlist, which can't start
# or end a path, so exceptions that name them pass through them instead.
def through_pins(line, pin_variables):
    def replace(found):
        side, target = found.groups()
        if target.startswith("$") and target[1:] in pin_variables:
            return f"-through {target}"
        if target.startswith("[get_pins"):
            return f"-through {target}"
        return found.group(0)

    return ENDPOINT.sub(replace, line)


def matches(pattern, name):
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) is not None


# The top's exceptions that end on block pins, as (line, max delay or None,
# pin patterns). Each level bounds its own part of such a path, so the flat
# run bounds the whole by the sum of the two and drops the top's line once a
# block exception takes it over.
def top_constraints(text, block_pattern):
    pin_variables = {}
    lines = []
    at_pins = []
    for line in text.splitlines():
        assigned = ASSIGN.match(line)
        if assigned and assigned.group(2) == "get_pins" and block_pattern in assigned.group(3):
            pin_variables[assigned.group(1)] = words(assigned.group(3))
        if EXCEPTION.match(line):
            line = through_pins(line, pin_variables)
            found = re.search(r"-through \$(\w+)", line)
            if found and found.group(1) in pin_variables:
                delay = re.match(r"^\s*set_max_delay\s+(\S+)", line)
                at_pins.append([line, float(delay.group(1)) if delay else None,
                                pin_variables[found.group(1)], False])
                lines.append(len(at_pins) - 1)
                continue
        lines.append(line)
    return lines, at_pins


def top_share(names, is_delay, at_pins):
    share = None
    for entry in at_pins:
        line, delay, patterns, _ = entry
        if (delay is not None) == is_delay and all(any(matches(p, n) for p in patterns) for n in names):
            entry[3] = True
            share = delay
    return share


# The block's exceptions with its cells and ports under the instance path,
# in a namespace of their own so that its variables keep clear of the top's
def block_constraints(text, instance, at_pins):
    def prefix(found):
        command, argument = found.groups()
        names = " ".join(f"{instance}/{word}" for word in words(argument))
        return f"[{'get_pins' if command == 'get_ports' else 'get_cells'} {{{names}}}]"

    port_variables = {}
    body = []
    for line in text.splitlines():
        assigned = ASSIGN.match(line)
        if assigned and assigned.group(2) in ("get_cells", "get_ports"):
            if assigned.group(2) == "get_ports":
                port_variables[assigned.group(1)] = [f"{instance}/{word}" for word in words(assigned.group(3))]
            body.append(QUERY.sub(prefix, line))
        elif EXCEPTION.match(line):
            line = through_pins(QUERY.sub(prefix, line), port_variables)
            found = re.search(r"-through (?:\$(\w+)|\[get_pins \{([^}]*)\}\])", line)
            if found:
                names = port_variables[found.group(1)] if found.group(1) else found.group(2).split()
                delay = re.match(r"^(\s*set_max_delay\s+)(\S+)(.*)$", line)
                share = top_share(names, delay is not None, at_pins)
                if delay and share is not None:
                    line = f"{delay.group(1)}{float(delay.group(2)) + share:g}{delay.group(3)}"
            body.append(line)
    exceptions = sum(1 for line in body if EXCEPTION.match(line))
    if exceptions == 0:
        sys.exit(f"flat_constraints: no exception found for {instance}")
    return [f"namespace eval ::flat_{instance} {{"] + [f"  {line.strip()}" for line in body] + ["}"], exceptions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", required=True)
    parser.add_argument("--instances", nargs="+", required=True)
    parser.add_argument("--block-pattern", default="u_ing")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines, at_pins = top_constraints(Path(args.top).read_text(), args.block_pattern)
    block_text = Path(args.block).read_text()
    sections = []
    for instance in args.instances:
        section, count = block_constraints(block_text, instance, at_pins)
        sections += ["", f"# {Path(args.block).name}: {count} exceptions of {instance}"] + section

    # A top line that no block exception took over stays as it is
    text = []
    for line in lines:
        if isinstance(line, int):
            entry = at_pins[line]
            line = f"# taken over by the blocks' exceptions: {entry[0].strip()}" if entry[3] else entry[0]
        text.append(line)
    lines = text + sections
    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
