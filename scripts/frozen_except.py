#!/usr/bin/env python3
# ============================================================================
# frozen_except.py  Frozen-check exceptions from an ECO's change report
# ============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("report", help="reports/eco_changes.txt of an ECO")
parser.add_argument("--out", required=True, help="TOML file to write")
parser.add_argument("--check", action="store_true",
                    help="fail unless --out already holds what would be written")
args = parser.parse_args()

# Removed, moved and resized cells, and new registers on a clock tree
removed = []
registers = []
changed = []
line_form = re.compile(r"^(added|removed|changed|scan|cleared|clock|unloaded|rerouted)\s+(\S+)(\s+(\S+))?")
with open(args.report) as stream:
    body = stream.read().splitlines()
if not body or not body[0].startswith("Functional ECO"):
    sys.exit(f"{args.report}: not an ECO change report")
for line in body[1:]:
    if not line.strip() or re.match(r"^[a-z][a-z ]+\s+\d+$", line):
        continue
    match = line_form.match(line)
    if not match:
        sys.exit(f"{args.report}: unread line: {line}")
    kind, name, master = match.group(1), match.group(2), match.group(4)
    if kind == "removed":
        removed.append(name)
    elif kind == "added" and master and master.startswith("SDF"):
        registers.append(name)
    elif kind == "changed":
        changed.append(name)
if not removed and not registers:
    sys.exit(f"{args.report}: no removed cell and no new register")

names = sorted(set(removed)) + sorted(set(registers)) + sorted(set(changed))
lines = [
    "# " + "-" * 76,
    "# " + args.out.split("/")[-1] + "  Frozen-check exceptions of the top's ECO",
    "# " + "-" * 76,
    "",
    f"# Written by scripts/frozen_except.py from {args.report}: {len(removed)}",
    f"# removed cells, {len(registers)} new registers and {len(changed)} moved or resized cells.",
    "# Write it again after any change of the ECO, and do not edit it by hand.",
    "",
    "[frozen]",
    "except = [",
]
lines += [f'    "{name}",' for name in names]
lines += ["]", ""]
text = "\n".join(lines)

if args.check:
    try:
        with open(args.out) as stream:
            held = stream.read()
    except OSError as error:
        sys.exit(f"{args.out}: {error}")
    if held != text:
        sys.exit(f"{args.out} does not match {args.report}: run scripts/frozen_except.py again")
    print(f"{args.out} matches {args.report}: {len(names)} names")
else:
    with open(args.out, "w") as stream:
        stream.write(text)
    print(f"wrote {args.out}: {len(names)} names")
