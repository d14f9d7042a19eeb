#!/usr/bin/env python3

import argparse
import re
import sys

BLOCKAGE = re.compile(r"^\s*-\s+LAYER\s+(\S+)\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def def_blockages(path):
    units = 1000.0
    boxes = []
    inside = False
    with open(path) as text:
        for line in text:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[:1] == ["BLOCKAGES"]:
                inside = True
            elif words[:2] == ["END", "BLOCKAGES"]:
                break
            elif inside:
                match = BLOCKAGE.match(line)
                if match:
                    layer = match.group(1)
                    x1, y1, x2, y2 = (int(value) / units for value in match.groups()[1:])
                    boxes.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    return boxes


def subtract(rect, box):
    x1, y1, x2, y2 = rect
    bx1, by1, bx2, by2 = box
    if x2 <= bx1 or x1 >= bx2 or y2 <= by1 or y1 >= by2:
        return [rect]
    pieces = [
        (x1, y1, min(x2, bx1), y2),
        (max(x1, bx2), y1, x2, y2),
        (max(x1, bx1), y1, min(x2, bx2), min(y2, by1)),
        (max(x1, bx1), max(y1, by2), min(x2, bx2), y2),
    ]
    return [piece for piece in pieces if piece[2] > piece[0] and piece[3] > piece[1]]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="DEF with the keep-out's layer blockages")
    parser.add_argument("--input", required=True, help="abstract LEF")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    boxes = def_blockages(args.def_path)
    if not boxes:
        sys.exit(f"lef_keepout: {args.def_path} has no layer blockages")
    blocked = {}
    for layer, *box in boxes:
        blocked.setdefault(layer, []).append(tuple(box))

    # obstructions of the blocked layers lose the keep-out
    lines = []
    layer = None
    in_obstructions = False
    opened = 0
    with open(args.input) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["OBS"]:
                in_obstructions = True
            elif in_obstructions and words[:1] == ["END"]:
                in_obstructions = False
            elif in_obstructions and words[:1] == ["LAYER"]:
                layer = words[1]
            elif in_obstructions and words[:1] == ["RECT"] and layer in blocked:
                pieces = [tuple(float(value) for value in words[1:5])]
                for box in blocked[layer]:
                    pieces = [piece for rect in pieces for piece in subtract(rect, box)]
                if pieces != [tuple(float(value) for value in words[1:5])]:
                    opened += 1
                indent = line[:len(line) - len(line.lstrip())]
                for x1, y1, x2, y2 in pieces:
                    lines.append(f"{indent}RECT  {x1:g} {y1:g} {x2:g} {y2:g} ;\n")
                continue
            lines.append(line)
    if in_obstructions:
        sys.exit(f"lef_keepout: {args.input} ends inside an OBS section")
    with open(args.output, "w") as output:
        output.writelines(lines)
    print(f"lef_keepout: {opened} obstructions cut on {', '.join(sorted(blocked))}")


if __name__ == "__main__":
    main()
