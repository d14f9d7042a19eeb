#!/usr/bin/env python3

import argparse
import collections
import glob
import os
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}


def lef_areas(lef_dir):
    areas = {}
    for path in glob.glob(os.path.join(lef_dir, "*.lef")):
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    areas[macro] = float(words[1]) * float(words[3])
    return areas


def unit_of(name):
    name = name.lstrip("\\")
    first = name.split(".")[0]
    if "." not in name:
        return "top"
    return first


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--max-slvt", type=float, help="fail above this share of SLVT cells, in percent")
    parser.add_argument("netlist")
    args = parser.parse_args()

    areas = lef_areas(args.lef_dir)
    cells = collections.Counter()
    flops = collections.Counter()
    slvt = collections.Counter()
    area = collections.Counter()
    macros = collections.Counter()
    physical = 0
    with open(args.netlist) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if not match or match.group(1) in KEYWORDS:
                continue
            master, name = match.groups()
            if master not in areas:
                sys.exit(f"cell_counts: {master} has no LEF size")
            unit = unit_of(name)
            if master.startswith(("FILLER", "TAPCELL", "DECAP")):
                physical += 1
                continue
            if not master.endswith(("_L", "_SL", "_R")):
                macros[unit] += 1
                continue
            cells[unit] += 1
            area[unit] += areas[master]
            if master.startswith(("DFF", "SDF")):
                flops[unit] += 1
            if master.endswith("_SL"):
                slvt[unit] += 1
    if not cells:
        sys.exit("cell_counts: no cells found")

    print(f"{'unit':<16} {'cells':>8} {'flops':>7} {'area um2':>10} {'SLVT %':>7} {'SRAMs':>6}")
    for unit in sorted(set(cells) | set(macros)):
        share = 100.0 * slvt[unit] / cells[unit] if cells[unit] else 0.0
        print(f"{unit:<16} {cells[unit]:>8} {flops[unit]:>7} {area[unit]:>10.1f} {share:>7.1f} {macros[unit]:>6}")
    total = sum(cells.values())
    share = 100.0 * sum(slvt.values()) / total
    print(f"{'total':<16} {total:>8} {sum(flops.values()):>7} {sum(area.values()):>10.1f} "
          f"{share:>7.1f} {sum(macros.values()):>6}")
    if physical:
        print(f"filler, tap and decap cells left out: {physical}")

    # Vt mix of the specification
    if args.max_slvt is not None:
        verdict = "within" if share <= args.max_slvt else "over"
        print(f"SLVT share {share:.1f}% of {total} cells, {verdict} the limit of {args.max_slvt:g}%")
        if share > args.max_slvt:
            sys.exit(1)


if __name__ == "__main__":
    main()
