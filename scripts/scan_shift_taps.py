#!/usr/bin/env python3

import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True)
    parser.add_argument("--taps", required=True)
    parser.add_argument("--table", required=True)
    args = parser.parse_args()

    flops = []
    with open(args.chains) as text:
        title = text.readline().split()
        if title != ["chain", "position", "instance", "inversions"]:
            sys.exit(f"scan_shift_taps: {args.chains} does not start with the chain table's title line")
        for number, line in enumerate(text, 2):
            words = line.split()
            if len(words) != 4 or not words[0].isdigit() or not words[1].isdigit() or not words[3].isdigit():
                sys.exit(f"scan_shift_taps: {args.chains}:{number} cannot be read: {line.strip()}")
            flops.append((int(words[0]), int(words[1]), words[2], int(words[3]) % 2))
    if not flops:
        sys.exit(f"scan_shift_taps: {args.chains} lists no flops")

    longest = max(position for chain, position, name, parity in flops) + 1
    with open(args.taps, "w") as taps:
        taps.write(f"localparam int FLOPS = {len(flops)};\n")
        taps.write(f"localparam int LONGEST = {longest};\n")
        taps.write("logic observed [FLOPS];\n")
        for index, (chain, position, name, parity) in enumerate(flops):
            taps.write(f"assign observed[{index}] = dut.\\{name} .QN;\n")
    with open(args.table, "w") as table:
        for chain, position, name, parity in flops:
            table.write(f"{(chain << 24) | (position << 1) | parity:08x}\n")


if __name__ == "__main__":
    main()
