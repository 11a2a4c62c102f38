#!/usr/bin/env python3
# ============================================================================
# scan_chain_table.py  Expected chain lengths and polarities for the testbench
# ============================================================================

import argparse
import re
import sys

ROW = re.compile(r"^(\d+)\s+scan_in\[(\d+)\]\s+scan_out\[(\d+)\]\s+(\d+)\s+(\d+)\s+(yes|no)\s+\S")
HEADER = re.compile(r"^chain\s+input\s+output\s+flops\s+lockups\s+inverted")


def read_report(path):
    chains = {}
    with open(path) as stream:
        lines = stream.read().splitlines()
    table = False
    for number, line in enumerate(lines, 1):
        if HEADER.match(line):
            table = True
            continue
        if not table:
            continue
        if not line.strip():
            break
        match = ROW.match(line)
        if not match:
            sys.exit(f"{path}:{number}: unreadable chain row: {line}")
        chain, scan_in, scan_out, flops, _, inverted = match.groups()
        if not chain == scan_in == scan_out:
            sys.exit(f"{path}:{number}: chain {chain} does not run from scan_in[{chain}] to scan_out[{chain}]")

        # Every SDFH flop has only QN, so a chain inverts once per flop. The
        # lockup latches and the buffers between flops keep the polarity.
        flops = int(flops)
        if (flops % 2 == 1) != (inverted == "yes"):
            sys.exit(f"{path}:{number}: chain {chain} has {flops} flops but inverted says {inverted}")
        chains[int(chain)] = flops
    if not chains:
        sys.exit(f"{path}: no chain table")
    if sorted(chains) != list(range(len(chains))):
        sys.exit(f"{path}: chains are not numbered 0 to {len(chains) - 1}")
    return [chains[k] for k in range(len(chains))]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="scan_chains.rpt of the level")
    parser.add_argument("--partition", help="scan_chains.rpt of the partition")
    parser.add_argument("--partitions", type=int, default=0, help="partition instances, chains in order")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lengths = read_report(args.report)
    if args.partitions:
        if not args.partition:
            sys.exit("--partitions needs --partition")
        lengths += read_report(args.partition) * args.partitions

    with open(args.out, "w") as stream:
        stream.write("package scan_chains_pkg;\n")
        stream.write(f"localparam int CHAINS = {len(lengths)};\n")
        stream.write(f"localparam int LONGEST = {max(lengths)};\n")
        stream.write("localparam int CHAIN_LENGTH [CHAINS] = '{%s};\n" % ", ".join(map(str, lengths)))
        stream.write("localparam bit CHAIN_INVERTED [CHAINS] = '{%s};\n"
                     % ", ".join(str(length % 2) for length in lengths))
        stream.write("endpackage\n")
    print(f"{args.out}: {len(lengths)} chains, {min(lengths)} to {max(lengths)} flops")


if __name__ == "__main__":
    main()
