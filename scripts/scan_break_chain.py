#!/usr/bin/env python3
# ============================================================================
# scan_break_chain.py  Netlist copy with one chain element skipped
# ============================================================================

import argparse
import re
import sys

PIN = r"\.{pin}\(([^()]*)\)"
INSTANCE = re.compile(r"^\s*(\w+)\s+(?:\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
BUFFER = re.compile(r"(BUF|HB)\w*_ASAP7_75t_")


def netlist_name(order_name):
    plain = order_name.replace("\\", "")
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", plain):
        return plain
    return "\\" + plain + " "


def cell_text(text, name):
    # Instance header is "MASTER NAME (" with NAME escaped when needed
    match = re.search(r"\n\s*\w+\s+" + re.escape(name) + r"\s*\(", text)
    if not match:
        sys.exit(f"instance {name.strip()} not found in the netlist")
    end = text.index(");", match.end())
    return match.start(), end + 2


def pin_net(text, start, end, pin):
    match = re.search(PIN.format(pin=pin), text[start:end])
    if not match:
        sys.exit(f"pin {pin} not found in {text[start:end].split()[1]}")
    return match.group(1).strip()


# Input net of each buffer by its output net. A routed netlist can hold hold
# buffers between two elements of a chain.
def buffer_inputs(text):
    inputs = {}
    for found in INSTANCE.finditer(text):
        if not BUFFER.match(found.group(1)):
            continue
        source = re.search(PIN.format(pin="A"), found.group(2))
        target = re.search(PIN.format(pin="Y"), found.group(2))
        if source and target:
            inputs[target.group(1).strip()] = source.group(1).strip()
    return inputs


# The net behind any buffers ahead of NET
def buffered_source(text, net, stop):
    inputs = buffer_inputs(text)
    while net != stop and net in inputs:
        net = inputs[net]
    return net


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("order", help="scan_chains.order of the level")
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--position", type=int, required=True, help="element to skip, from 0 at scan_in")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    members = []
    with open(args.order) as stream:
        for line in stream:
            fields = line.split(None, 1)
            if len(fields) == 2 and int(fields[0]) == args.chain:
                members.append(fields[1].strip())
    if not 0 < args.position < len(members) - 1:
        sys.exit(f"chain {args.chain} has {len(members)} elements, position {args.position} is not inside it")

    with open(args.netlist) as stream:
        text = stream.read()

    # The next element takes the skipped one's SI net, and the skipped flop's
    # QN keeps only its functional loads and any buffers of the old link.
    skipped = netlist_name(members[args.position])
    start, end = cell_text(text, skipped)
    skipped_si = pin_net(text, start, end, "SI")
    skipped_qn = pin_net(text, start, end, "QN")

    following = netlist_name(members[args.position + 1])
    start, end = cell_text(text, following)
    following_si = pin_net(text, start, end, "SI")
    if following_si != skipped_qn:
        following_si = buffered_source(text, following_si, skipped_qn)
    if following_si != skipped_qn:
        sys.exit(f"{following.strip()} takes SI from {following_si}, not from {skipped_qn}: pick another position")
    cell = re.sub(PIN.format(pin="SI"), f".SI({skipped_si})", text[start:end], count=1)

    with open(args.out, "w") as stream:
        stream.write(text[:start] + cell + text[end:])
    print(f"chain {args.chain}: skipped {skipped.strip()} at position {args.position}, "
          f"{following.strip()} now shifts from {skipped_si}")


if __name__ == "__main__":
    main()
