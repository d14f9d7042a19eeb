#!/usr/bin/env python3
"""Counts the cells that an ECO added, and the 10 um tiles that hold them, or the grid windows that its changed wires
cross, inside the windows that the DRC deck checked."""
import argparse
import glob
import math
import os
import re
import sys

import klayout.db as db

TILE_UM = 10.0


# Layers 21, 25, 35, 45 and 55 of the kit's map are clipped on all four sides of a window, where rails, straps
# and the boundary run on past it.
CLIPPED_LAYERS = ((21, 0), (25, 0), (35, 0), (45, 0), (55, 0))


def window_box(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    box = None
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) not in CLIPPED_LAYERS:
            continue
        region = db.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            continue
        bbox = region.bbox().to_dtype(layout.dbu)
        box = bbox if box is None else box + bbox
    if box is None or box.width() > 2 * TILE_UM or box.height() > 2 * TILE_UM:
        sys.exit(f"drc_coverage: no window found in {path} ({box})")
    return box


def added_places(def_path, added_path, lef_sizes):
    names = {line.strip() for line in open(added_path) if line.strip()}
    units = None
    die = None
    places = {}
    in_components = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    for line in open(def_path):
        if units is None and line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        if die is None and line.startswith("DIEAREA"):
            numbers = [int(n) for n in re.findall(r"-?\d+", line)]
            die = (numbers[0] / units, numbers[1] / units, numbers[2] / units, numbers[3] / units)
        if line.startswith("COMPONENTS"):
            in_components = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if in_components:
            match = pattern.match(line)
            if match and match.group(1) in names:
                width, height = lef_sizes.get(match.group(2), (0.0, 0.0))
                x, y = int(match.group(3)) / units, int(match.group(4)) / units
                places[match.group(1)] = (x + width / 2, y + height / 2)
    missing = names - places.keys()
    if missing:
        sys.exit(f"drc_coverage: {len(missing)} added cells not placed in {def_path}, e.g. {sorted(missing)[0]}")
    if die is None:
        sys.exit(f"drc_coverage: no DIEAREA in {def_path}")
    return places, die


def lef_sizes(lef_dir):
    sizes = {}
    for path in glob.glob(os.path.join(lef_dir, "*.lef")):
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def die_area(def_path):
    units = None
    for line in open(def_path):
        if units is None and line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        if line.startswith("DIEAREA"):
            if units is None:
                break
            numbers = [int(n) for n in re.findall(r"-?\d+", line)]
            return (numbers[0] / units, numbers[1] / units, numbers[2] / units, numbers[3] / units)
        if line.startswith(("COMPONENTS", "NETS")):
            break
    sys.exit(f"drc_coverage: no UNITS and DIEAREA in {def_path}")


def read_boxes(path, die):
    boxes = []
    for number, line in enumerate(open(path), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        try:
            if len(words) != 6:
                raise ValueError
            x0, y0, x1, y1 = (float(word) for word in words[2:])
        except ValueError:
            sys.exit(f"drc_coverage: {path} line {number}: cannot read a box from: {line.strip()[:160]}")
        if x0 > x1 or y0 > y1:
            sys.exit(f"drc_coverage: {path} line {number}: corners out of order: {line.strip()[:160]}")
        if x1 <= die[0] or x0 >= die[2] or y1 <= die[1] or y0 >= die[3]:
            sys.exit(f"drc_coverage: {path} line {number}: box outside the die: {line.strip()[:160]}")
        boxes.append((words[0], x0, y0, x1, y1))
    if not boxes:
        sys.exit(f"drc_coverage: no boxes in {path}")
    return boxes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    listed = parser.add_mutually_exclusive_group(required=True)
    listed.add_argument("--added", help="added cell names, one a line, as the DEF writes them")
    listed.add_argument("--boxes", help="boxes of changed wires, 'net layer x0 y0 x1 y1' in um a line")
    parser.add_argument("--lef-dir", help="cell LEFs, needed with --added")
    parser.add_argument("--drc", action="append", required=True, help="folder of a drc run with its window*.gds")
    args = parser.parse_args()
    if args.added and not args.lef_dir:
        parser.error("--added needs --lef-dir")

    if args.boxes:
        die = die_area(args.def_path)
        boxes = read_boxes(args.boxes, die)
    else:
        places, die = added_places(args.def_path, args.added, lef_sizes(args.lef_dir))
        tiles = {(int(x // TILE_UM), int(y // TILE_UM)) for x, y in places.values()}

    windows = []
    folders = []
    for folder in args.drc:
        paths = sorted(glob.glob(os.path.join(folder, "window*.gds")))
        if not paths:
            sys.exit(f"drc_coverage: no window*.gds in {folder}")
        folders.append((folder, len(windows), len(windows) + len(paths)))
        windows += [window_box(path) for path in paths]
        print(f"drc_coverage: {folder}: {len(paths)} windows")

    def inside(x, y):
        return any(box.left <= x <= box.right and box.bottom <= y <= box.top for box in windows)

    if not args.boxes:
        cells_in = sum(1 for x, y in places.values() if inside(x, y))
        tiles_in = sum(1 for tx, ty in tiles if inside((tx + 0.5) * TILE_UM, (ty + 0.5) * TILE_UM))
        print(f"drc_coverage: {len(windows)} windows; added cells {len(places)}, {cells_in} inside a window; "
              f"10 um tiles with added cells {len(tiles)}, {tiles_in} with their centre inside a window")

    # The deck's own windows divide the die into a grid, and each clipped window reaches about 0.6 um past
    # its grid place on every side, so its centre stays at the centre of its place. The count of windows
    # along each side is the one whose grid puts the centres nearest the middle of their places; a count
    # that is not clearly better than the next stops the script.
    die_width, die_height = die[2] - die[0], die[3] - die[1]

    def count(centres, size, name):
        scores = []
        for n in range(max(1, round(size / 20)), round(size / 4) + 1):
            pitch = size / n
            offsets = [(c / pitch - 0.5) % 1.0 for c in centres]
            scores.append((sum(min(o, 1.0 - o) ** 2 for o in offsets) / len(offsets), n))
        scores.sort()
        if scores[0][0] > 0.01 or scores[1][0] < 10 * scores[0][0]:
            sys.exit(f"drc_coverage: no clear grid along {name}: {scores[:3]}")
        return scores[0][1]

    if len(windows) < 20:
        sys.exit(f"drc_coverage: {len(windows)} windows are too few to find the deck's grid")
    columns = count([box.center().x - die[0] for box in windows], die_width, "x")
    rows = count([box.center().y - die[1] for box in windows], die_height, "y")
    pitch_x, pitch_y = die_width / columns, die_height / rows

    def grid(x, y):
        return (min(columns - 1, int((x - die[0]) // pitch_x)), min(rows - 1, int((y - die[1]) // pitch_y)))

    checked = {grid(box.center().x, box.center().y) for box in windows}
    if args.boxes:
        report_boxes(boxes, windows, folders, checked, grid, die, columns, rows, pitch_x, pitch_y)
        return
    holding = {grid(x, y) for x, y in places.values()}
    print(f"drc_coverage: deck grid {columns} by {rows} windows of {pitch_x:.2f} by {pitch_y:.2f} um; "
          f"{len(checked)} grid windows checked; {len(holding)} grid windows hold added cells, "
          f"{len(holding & checked)} of them checked")
    for column, row in sorted(holding - checked):
        x, y = die[0] + column * pitch_x, die[1] + row * pitch_y
        cells = sum(1 for px, py in places.values() if grid(px, py) == (column, row))
        print(f"drc_coverage: not checked: grid window ({column}, {row}) at ({x:.2f}, {y:.2f}) to "
              f"({x + pitch_x:.2f}, {y + pitch_y:.2f}) um, {cells} added cells")


def report_boxes(boxes, windows, folders, checked, grid, die, columns, rows, pitch_x, pitch_y):
    # a box crosses every grid window that its rectangle overlaps, so one that only touches an edge does not
    crossing = {}
    for net, x0, y0, x1, y1 in boxes:
        first_column = max(0, int((x0 - die[0]) // pitch_x))
        last_column = min(columns - 1, math.ceil((x1 - die[0]) / pitch_x) - 1)
        first_row = max(0, int((y0 - die[1]) // pitch_y))
        last_row = min(rows - 1, math.ceil((y1 - die[1]) / pitch_y) - 1)
        for column in range(first_column, max(first_column, last_column) + 1):
            for row in range(first_row, max(first_row, last_row) + 1):
                crossing.setdefault((column, row), set()).add(net)
    nets = {box[0] for box in boxes}
    print(f"drc_coverage: {len(windows)} windows; boxes {len(boxes)} of {len(nets)} nets")
    print(f"drc_coverage: deck grid {columns} by {rows} windows of {pitch_x:.2f} by {pitch_y:.2f} um; "
          f"{len(checked)} grid windows checked; {len(crossing)} grid windows crossed by the boxes, "
          f"{len(set(crossing) & checked)} of them checked")

    # coverage as the folders add up, in the order given
    covered = set()
    for folder, first, last in folders:
        own = {grid(box.center().x, box.center().y) for box in windows[first:last]} & set(crossing)
        covered |= own
        print(f"drc_coverage: {folder}: {len(own)} crossed grid windows checked, {len(covered)} of "
              f"{len(crossing)} with the folders before it")

    for column, row in sorted(set(crossing) - checked):
        x, y = die[0] + column * pitch_x, die[1] + row * pitch_y
        print(f"drc_coverage: not checked: grid window ({column}, {row}) at ({x:.2f}, {y:.2f}) to "
              f"({x + pitch_x:.2f}, {y + pitch_y:.2f}) um, nets {' '.join(sorted(crossing[(column, row)]))}")


if __name__ == "__main__":
    main()
