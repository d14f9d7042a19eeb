#!/usr/bin/env python3

import argparse
import collections
import heapq
import math
import os
import re
import sys

COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)\s+(?:\+\s+(?:SOURCE|WEIGHT)\s+\S+\s+)*\+\s+(PLACED|FIXED|COVER|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
ROW = re.compile(r"^ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)\s+0")
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")

# cluster mix: cell suffix, master, count
MIX = [("flop", "SDFHx1", 1), ("xor2", "XOR2xp5", 1), ("xnor2", "XNOR2xp5", 1), ("buf4", "BUFx4", 1),
       ("and2", "AND2x2", 1), ("or2", "OR2x2", 1), ("aoi22", "AOI22xp5", 1), ("oai22", "OAI22xp5", 1),
       ("buf2", "BUFx2", 1), ("inv3", "INVx3", 1), ("nand2", "NAND2xp5", 2), ("nor2", "NOR2xp33", 2),
       ("inv1", "INVx1", 2), ("tielo", "TIELOx1", 1), ("tiehi", "TIEHIx1", 1)]
LIBRARY = "_ASAP7_75t_L"
LINK_REGIONS = ("u_input_link", "u_output_link")
UNGATED_REGIONS = LINK_REGIONS + ("config",)

# grid
BAND_ROWS = 3
PITCH_UM = 30.0
REACH_UM = 30.0
BOX_UM = (10.0, 5.0)
GATE_GROUP_UM = 15.0
GATE_SERVED_UM = 15.0
STRIP_MIN_CELLS = 20
TWIN_OFFSET_UM = 11.0

# leaves
LEAF_WIRE_UM = 10.0
LEAF_HOLD_PS = 13.0
LEAF_SLEW_PS = 50.0

SLICE_HALF_WIDTH_UM = 1.0
LOGIC_EXCLUDE = re.compile(r"^(FILLER|TAPCELL|DECAP|TIE)")


def stop(text):
    sys.exit(f"spare_plan: {text}")


def read_lef(directory):
    sizes = {}
    for name in sorted(os.listdir(directory)):
        if not name.endswith(".lef"):
            continue
        macro = None
        with open(os.path.join(directory, name)) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path, wire_nets):
    design = {"rows": [], "components": [], "blockages": [], "wires": collections.defaultdict(list)}
    section = None
    pending = ""
    net = None
    last = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    design["die"] = [int(value) for value in re.findall(r"-?\d+", line)]
                elif words[0] == "ROW":
                    match = ROW.match(line.strip())
                    if not match:
                        stop(f"unparsed row: {line.strip()}")
                    name, site, x, y, orient, count, step = match.groups()
                    design["rows"].append((int(y), int(x), int(count), int(step), orient))
                elif words[0] in ("COMPONENTS", "BLOCKAGES", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS":
                pending += " " + line.strip()
                if pending.rstrip().endswith(";"):
                    match = COMPONENT.match(pending.strip())
                    if not match:
                        stop(f"unparsed component: {pending.strip()[:120]}")
                    name, master, status, x, y, orient = match.groups()
                    design["components"].append((name.replace("\\", ""), master, status, int(x), int(y), orient))
                    pending = ""
            elif section == "BLOCKAGES":
                if "PLACEMENT" in words:
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    design["blockages"].append(numbers[-4:])
            elif section == "NETS":
                if words[0] == "-":
                    net = words[1].replace("\\", "")
                    net = net if net in wire_nets else None
                    last = None
                if net is None:
                    continue
                if "ROUTED" in words or "NEW" in words:
                    last = None
                for x, y in POINT.findall(line):
                    if last is None and (x == "*" or y == "*"):
                        continue
                    point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
                    if last is not None:
                        design["wires"][net].append((last, point))
                    last = point
                if line.rstrip().endswith(";"):
                    net = None
    for key in ("units", "die"):
        if key not in design:
            stop(f"{path} has no {key}")
    if not design["rows"] or not design["components"]:
        stop(f"{path} has no rows or components")
    return design


def unit_of(name):
    match = re.match(r"^(gen_layer\[\d+\]|u_input_link|u_output_link|u_luma_store|u_first_layer|u_output_layer|u_cubic)\.", name)
    if not match:
        return None
    if re.search(r"\.u_(dw_|pw_)?config\.", name):
        return "config"
    return match.group(1)


def required_gate(region):
    if region in UNGATED_REGIONS:
        return "root"
    if region.startswith("gen_layer"):
        return f"{region}.u_layer.u_gate.u_icg"
    return f"{region}.u_gate.u_icg"


def manhattan(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def segment_distance(point, segment):
    (x1, y1), (x2, y2) = segment
    x = min(max(point[0], min(x1, x2)), max(x1, x2))
    y = min(max(point[1], min(y1, y2)), max(y1, y2))
    return abs(point[0] - x) + abs(point[1] - y)


class Rows:
    """free sites of the standard-cell rows, in database units"""

    def __init__(self, design, occupied_boxes):
        self.rows = {}
        for y, x, count, step, orient in design["rows"]:
            self.rows.setdefault(y, []).append([x, x + count * step, step, orient])
        self.height = min(b - a for a, b in zip(sorted(self.rows), sorted(self.rows)[1:]))
        self.used = collections.defaultdict(list)
        for box in occupied_boxes:
            self.block(*box)

    def block(self, x0, y0, x1, y1):
        for y in self.rows:
            if y < y1 and y + self.height > y0:
                self.used[y].append((x0, x1))

    def free(self, y, x0, x1):
        for start, end, step, orient in self.rows.get(y, []):
            if x0 < start or x1 > end or (x0 - start) % step:
                continue
            return all(x1 <= a or x0 >= b for a, b in self.used[y]) and orient
        return None

    def place(self, width, centre, box):
        """free site nearest the centre inside the box, or None"""
        best = None
        for y in self.rows:
            if y < box[1] or y + self.height > box[3]:
                continue
            taken = sorted((a, b) for a, b in self.used[y] if b > box[0] and a < box[2])
            for start, end, step, orient in self.rows[y]:
                low = max(start, box[0])
                high = min(end, box[2])
                edges = [low] + [b for a, b in taken] 
                for gap_start in edges:
                    x = start + math.ceil((max(gap_start, low) - start) / step) * step
                    limit = min([a for a, b in taken if a >= x] + [high])
                    if x + width > limit:
                        continue
                    # nearest aligned site to the centre within this gap
                    ideal = centre[0] - width / 2
                    if ideal > x:
                        x = min(x + int((ideal - x) // step) * step, x + ((limit - width - x) // step) * step)
                    if any(x < b and x + width > a for a, b in taken):
                        continue
                    distance = abs(x + width / 2 - centre[0]) + abs(y + self.height / 2 - centre[1])
                    if best is None or distance < best[0]:
                        best = (distance, x, y, orient)
        if best is None:
            return None
        distance, x, y, orient = best
        self.used[y].append((x, x + width))
        return x, y, orient


def min_cost_flow(nodes, edges, source, sink, demand):
    """successive shortest paths with Bellman-Ford; edges are [from, to, capacity, cost]"""
    graph = collections.defaultdict(list)
    arcs = []
    for start, end, capacity, cost in edges:
        graph[start].append(len(arcs))
        arcs.append([start, end, capacity, cost])
        graph[end].append(len(arcs))
        arcs.append([end, start, 0, -cost])
    flow = 0
    total = 0
    while flow < demand:
        distance = {node: math.inf for node in nodes}
        previous = {}
        distance[source] = 0
        queue = collections.deque([source])
        queued = {source}
        while queue:
            node = queue.popleft()
            queued.discard(node)
            for index in graph[node]:
                start, end, capacity, cost = arcs[index]
                if capacity > 0 and distance[node] + cost < distance[end] - 1e-9:
                    distance[end] = distance[node] + cost
                    previous[end] = index
                    if end not in queued:
                        queue.append(end)
                        queued.add(end)
        if distance[sink] == math.inf:
            break
        node = sink
        while node != source:
            index = previous[node]
            arcs[index][2] -= 1
            arcs[index ^ 1][2] += 1
            node = arcs[index][0]
        flow += 1
        total += distance[sink]
    used = [(arcs[index][0], arcs[index][1]) for index in range(0, len(arcs), 2) if arcs[index ^ 1][2] > 0]
    return flow, total, used


def main():
    parser = argparse.ArgumentParser(description="spare-cell grid, cluster places, flop leaves and chain places")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--previous-def", required=True, help="layout before the last ECO, for the flops that it added")
    parser.add_argument("--leaves", required=True, help="clock leaves at FF")
    parser.add_argument("--slews", required=True, help="clock leaf slews at TT")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--slices", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--plan", required=True, help="Tcl lists for the spare stage")
    parser.add_argument("--list", required=True, help="spare list")
    args = parser.parse_args()

    sizes = read_lef(args.lef_dir)

    # clock leaves and flop arrivals
    leaves = {}
    arrival = {}
    leaf_of = {}
    for line in open(args.leaves):
        words = line.split()
        if not words or words[0] == "#":
            continue
        if words[0] == "flop":
            arrival[words[1]] = float(words[2])
            leaf_of[words[1]] = words[3]
        elif words[0] == "leaf":
            fields = dict(zip(words[2::2], words[3::2]))
            leaves[words[1]] = {"driver": (float(words[4]), float(words[5])), "gate": fields["gate"],
                                "flops": int(fields["flops"]), "macros": int(fields["macros"]),
                                "port": int(fields["port"]), "arrival": float(fields["arrival"]),
                                "hold": float(fields["hold"])}
        else:
            stop(f"unparsed leaf line: {line.strip()}")
    for line in open(args.slews):
        words = line.split()
        if not words or words[0] == "#":
            continue
        if words[0] != "leaf" or words[1] not in leaves:
            stop(f"unparsed slew line: {line.strip()}")
        leaves[words[1]]["slew"] = float(words[3])
    if not leaves or any("slew" not in leaf for leaf in leaves.values()):
        stop("leaves without a slew")

    design = read_def(args.def_path, set(leaves))
    units = design["units"]
    um = lambda value: value / units
    dbu = lambda value: int(round(value * units))
    previous = {name for name, master, *rest in read_def(args.previous_def, set())["components"]}

    # cells by kind
    cells = []
    srams = []
    gates = []
    occupied = []
    start_flops = {}
    centres = {}
    for name, master, status, x, y, orient in design["components"]:
        if master not in sizes:
            stop(f"no size for {master}")
        width, height = (dbu(value) for value in sizes[master])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        if master.startswith("FILLER"):
            continue
        box = (x, y, x + width, y + height)
        occupied.append(box)
        centre = ((x + width / 2) / units, (y + height / 2) / units)
        centres[name] = centre
        if master.startswith("fakeram"):
            srams.append((name, box))
        elif master.startswith("ICG"):
            gates.append((name, centre))
        if re.match(r"^(SDFH|DFF)", master):
            start_flops[name] = centre
            if name not in previous:
                leaf = leaf_of.get(name)
                if leaf in leaves:
                    leaves[leaf]["new_flop"] = name
        if not master.startswith("fakeram") and not LOGIC_EXCLUDE.match(master):
            cells.append((name, centre, unit_of(name)))
    for box in design["blockages"]:
        occupied.append(tuple(box))

    # slice columns keep their own rows
    slices = []
    for line in open(args.slices):
        words = line.split()
        if len(words) < 8 or words[0] == "unit":
            continue
        x, low, high = float(words[3]), float(words[5]), float(words[6])
        slices.append((x - SLICE_HALF_WIDTH_UM, min(low, high), x + SLICE_HALF_WIDTH_UM, max(low, high)))
        occupied.append((dbu(x - SLICE_HALF_WIDTH_UM), dbu(min(low, high)), dbu(x + SLICE_HALF_WIDTH_UM), dbu(max(low, high))))
    if not slices:
        stop(f"{args.slices} lists no slice column")
    rows = Rows(design, occupied)

    # floorplan regions from the SRAMs
    core_x0 = um(min(start for y in rows.rows for start, *rest in rows.rows[y]))
    core_x1 = um(max(end for y in rows.rows for start, end, *rest in rows.rows[y]))
    core_y0 = um(min(rows.rows))
    core_y1 = um(max(rows.rows) + rows.height)
    middle = (core_y0 + core_y1) / 2
    south = sorted((um(box[0]), um(box[2]), um(box[3]), name) for name, box in srams if um(box[3]) < middle)
    north = sorted((um(box[0]), um(box[2]), um(box[1]), name) for name, box in srams if um(box[1]) > middle)
    band_low = max(top for left, right, top, name in south)
    band_high = min(bottom for left, right, bottom, name in north)

    points = []

    def add_point(kind, x, y, note=""):
        points.append({"kind": kind, "x": x, "y": y, "note": note})

    # middle band: rows of clusters at the pitch, columns at the pitch across the core
    columns = max(1, round((core_x1 - core_x0) / PITCH_UM))
    column_pitch = (core_x1 - core_x0) / columns
    band_pitch = (band_high - band_low) / BAND_ROWS
    for row in range(BAND_ROWS):
        for column in range(columns):
            add_point("band", core_x0 + (column + 0.5) * column_pitch, band_low + (row + 0.5) * band_pitch)

    # SRAM rows: channels inside a layer's pairs, gaps between pairs and the strip at the east end,
    # each with clusters along the length that its logic fills
    strips = []
    for side, row, edge in (("south", south, core_y0), ("north", north, core_y1)):
        mouth = band_low if side == "south" else band_high
        spans = [(core_x0, core_x0, "")] + [(left, right, name) for left, right, edge_y, name in row] + [(core_x1, core_x1, "")]
        for (left_a, right_a, name_a), (left_b, right_b, name_b) in zip(spans, spans[1:]):
            if left_b - right_a < 2:
                continue
            layer_a = re.match(r"^(gen_layer\[\d+\])\.", name_a)
            layer_b = re.match(r"^(gen_layer\[\d+\])\.", name_b)
            kind = "channel" if layer_a and layer_b and layer_a.group(1) == layer_b.group(1) else "gap"
            strips.append((kind, side, right_a, left_b, mouth, edge))
    for kind, side, x0, x1, mouth, edge in strips:
        inside = [centre for name, centre, unit in cells
                  if x0 <= centre[0] <= x1 and min(mouth, edge) <= centre[1] <= max(mouth, edge)]
        if kind == "gap" and len(inside) < STRIP_MIN_CELLS:
            print(f"spare_plan: {side} gap {x0:.1f}-{x1:.1f} um holds {len(inside)} cells, no cluster")
            continue
        if not inside:
            continue
        depth = max(abs(centre[1] - mouth) for centre in inside)
        reach = 2 * (REACH_UM - (x1 - x0) / 2)
        count = max(1, math.ceil(depth / reach))
        direction = 1 if side == "north" else -1
        for index in range(count):
            add_point(kind, (x0 + x1) / 2, mouth + direction * (index + 0.5) * depth / count,
                      f"{side} {kind} {x0:.1f}-{x1:.1f} um, {len(inside)} cells to {depth:.1f} um deep")

    # clock gates, grouped by distance; a group with no cluster next to it gets one
    groups = []
    for name, centre in sorted(gates):
        near = [group for group in groups if any(manhattan(centre, other) <= GATE_GROUP_UM for other, gate in group)]
        merged = [(centre, name)]
        for group in near:
            merged += group
            groups.remove(group)
        groups.append(merged)
    gate_groups = 0
    for group in groups:
        centre = (sum(point[0] for point, name in group) / len(group), sum(point[1] for point, name in group) / len(group))
        if any(manhattan(centre, (point["x"], point["y"])) <= GATE_SERVED_UM for point in points):
            continue
        gate_groups += 1
        add_point("gates", centre[0], centre[1], f"{len(group)} gates: " + " ".join(sorted(name for point, name in group)))

    # regions by the units of the nearest logic cells
    unit_cells = [(centre, unit) for name, centre, unit in cells if unit]

    def region_at(x, y):
        nearest = heapq.nsmallest(40, unit_cells, key=lambda entry: manhattan(entry[0], (x, y)))
        votes = collections.Counter(unit for centre, unit in nearest)
        return votes.most_common(1)[0][0]

    for point in points:
        point["region"] = region_at(point["x"], point["y"])

    # the input link with its decoder and the output link get a second cluster beside each point
    twins = []
    for point in points:
        if point["region"] in LINK_REGIONS:
            shift = TWIN_OFFSET_UM if point["x"] < (core_x0 + core_x1) / 2 else -TWIN_OFFSET_UM
            twins.append({"kind": "link", "x": point["x"] + shift, "y": point["y"], "region": point["region"],
                          "note": "second cluster of the link"})
    points += twins

    # logic that no point reaches gets a point of its own, at the farthest cell
    while True:
        distance, centre = max((min(manhattan(centre, (point["x"], point["y"])) for point in points), centre)
                               for name, centre, unit in cells)
        if distance <= REACH_UM:
            break
        add_point("reach", centre[0], centre[1], f"logic {distance:.1f} um from the grid")
        points[-1]["region"] = region_at(centre[0], centre[1])

    # cluster names and places
    clusters = []
    names = set()
    for point in points:
        name = f"spare_{round(point['x'] / 10)}_{round(point['y'] / 5)}"
        if name in names:
            stop(f"two clusters named {name}")
        names.add(name)
        clusters.append(dict(point, name=name, flops=2 if point["region"] in LINK_REGIONS else 1))

    kinds = collections.Counter(cluster["kind"] for cluster in clusters)
    regions = collections.Counter(cluster["region"] for cluster in clusters)
    print(f"spare_plan: core {core_x0:.1f}-{core_x1:.1f} x {core_y0:.1f}-{core_y1:.1f} um, band {band_low:.1f}-{band_high:.1f} um, "
          f"{columns} columns at {column_pitch:.1f} um, {BAND_ROWS} rows at {band_pitch:.1f} um")
    for cluster in clusters:
        print(f"spare_plan: cluster {cluster['name']} {cluster['kind']} {cluster['region']} at {cluster['x']:.1f} {cluster['y']:.1f}"
              + (f" ({cluster['note']})" if cluster["note"] else ""))
    print("spare_plan: clusters " + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())) + f", {len(clusters)} in all")
    print("spare_plan: regions " + ", ".join(f"{region} {count}" for region, count in sorted(regions.items())))

    # leaves by region
    def leaf_point(leaf, point):
        """the leaf's wire point nearest a place, and its distance"""
        wires = design["wires"].get(leaf)
        spot = (dbu(point[0]), dbu(point[1]))
        if not wires:
            driver = leaves[leaf]["driver"]
            return driver, manhattan(driver, point)
        distance, segment = min((segment_distance(spot, segment), segment) for segment in wires)
        (x1, y1), (x2, y2) = segment
        nearest = (min(max(spot[0], min(x1, x2)), max(x1, x2)), min(max(spot[1], min(y1, y2)), max(y1, y2)))
        return (um(nearest[0]), um(nearest[1])), um(distance)

    refused = collections.Counter()

    def eligible(leaf, gate):
        data = leaves[leaf]
        if data["gate"] != gate:
            return False
        for test, reason in ((not leaf.startswith("clknet_leaf_"), "not a tree leaf"), (data["macros"] > 0, "SRAM clock"),
                             (data["port"], "drives a port register"), ("new_flop" in data, "took a release 1.2 flop"),
                             (data["hold"] < LEAF_HOLD_PS, "FF hold under 13 ps"), (data["slew"] > LEAF_SLEW_PS, "TT slew over 50 ps")):
            if test:
                refused[(gate, reason)] += 1
                return False
        return True

    # chains with their members' places and arrivals
    chain_lengths = collections.Counter()
    members = collections.defaultdict(list)
    for line in open(args.chains):
        words = line.split()
        if len(words) != 4 or words[0] == "chain":
            continue
        members[int(words[0])].append(words[2])
        chain_lengths[int(words[0])] += 1
    chain_count = len(members)
    if chain_count != 16:
        stop(f"{args.chains} has {chain_count} chains")
    for chain, names in members.items():
        for name in names:
            if name not in start_flops:
                stop(f"chain {chain} member {name} is not a placed flop")

    def insertion(chain, leaf, place, taken_links):
        """cheapest link of a chain for a flop of the leaf at a place: the link leaves a flop of the same
        leaf, or it runs from a flop clocked no earlier than the leaf to one clocked no later; the chain's
        input and output gate launch and capture nothing in shift"""
        clock = leaves[leaf]["arrival"]
        chain_members = [f"scan_in_buffer_{chain}"] + members[chain] + [f"scan_out_gate_{chain}"]
        best = None
        for index in range(len(chain_members) - 1):
            before, after = chain_members[index], chain_members[index + 1]
            if (before, after) in taken_links:
                continue
            same = leaf_of.get(before) == leaf
            early_enough = index == 0 or arrival.get(before, -1e9) >= clock
            late_enough = index == len(chain_members) - 2 or clock >= arrival.get(after, 1e9)
            if not same and not (early_enough and late_enough):
                continue
            if not same and leaf_of.get(after) == leaf:
                continue
            first, second = centres[before], centres[after]
            cost = manhattan(first, place) + manhattan(place, second) - manhattan(first, second)
            if best is None or cost < best[0]:
                best = (cost, index, before, after)
        return best

    def box_around(point, step):
        half = (dbu(BOX_UM[0] / 2), dbu(BOX_UM[1] / 2))
        centre = (dbu(point[0]) + step[0] * 2 * half[0], dbu(point[1]) + step[1] * 2 * half[1])
        return centre, (centre[0] - half[0], centre[1] - half[1], centre[0] + half[0], centre[1] + half[1])

    def rings():
        for ring in range(40):
            steps = [(0, 0)] if ring == 0 else [(dx, dy) for dx in range(-ring, ring + 1) for dy in range(-ring, ring + 1)
                                                if max(abs(dx), abs(dy)) == ring]
            yield from sorted(steps, key=lambda step: abs(step[0]) * BOX_UM[0] + abs(step[1]) * BOX_UM[1])

    def flop_spot(leaf, point, reserve):
        """a free flop site within reach of the leaf's wire, near the point, or beside the wire where
        the wire passes out of reach of the point"""
        wire_point, distance = leaf_point(leaf, point)
        anchor = point if distance <= LEAF_WIRE_UM else wire_point
        width = dbu(sizes["SDFHx1" + LIBRARY][0])
        for count, step in enumerate(rings()):
            if count > 120:
                return None
            centre, box = box_around(anchor, step)
            target = leaf_point(leaf, (um(centre[0]), um(centre[1])))[0]
            spot = rows.place(width, (dbu(target[0]), dbu(target[1])), box)
            if spot is None:
                continue
            x, y, orient = spot
            good = leaf_point(leaf, (um(x + width / 2), um(y + rows.height / 2)))[1] <= LEAF_WIRE_UM
            if not good or not reserve:
                rows.used[y].remove((x, x + width))
            if good:
                return spot
        return None

    # flops with their candidate leaves: those whose wire passes within reach of the cluster, or the
    # nearest few where none does, and then the flop stands apart from its cluster beside that wire
    flops = []
    for cluster in clusters:
        gate = required_gate(cluster["region"])
        point = (cluster["x"], cluster["y"])
        candidates = sorted((leaf_point(leaf, point)[1], leaf) for leaf in leaves if eligible(leaf, gate))
        candidates = [entry for entry in candidates[:12] if flop_spot(entry[1], point, False)]
        if not candidates:
            stop(f"no leaf of {gate} for {cluster['name']}")
        near = [entry for entry in candidates if entry[0] <= LEAF_WIRE_UM]
        if len(near) < 2 * cluster["flops"]:
            near = candidates[:max(4, 2 * cluster["flops"])]
        for index in range(cluster["flops"]):
            flops.append({"cluster": cluster, "index": index, "candidates": near})

    # leaves and chains by a minimum-cost flow: one leaf a flop and one flop a leaf, and the chains
    # filled so that they end within one flop of each other
    total = sum(chain_lengths.values()) + len(flops)
    shortest = total // chain_count
    nodes = {"source", "sink"}
    edges = []
    leaf_cost = {}
    for index, flop in enumerate(flops):
        nodes.add(("flop", index))
        edges.append(["source", ("flop", index), 1, 0])
        point = (flop["cluster"]["x"], flop["cluster"]["y"])
        for distance, leaf in flop["candidates"]:
            nodes.add(("leaf", leaf))
            edges.append([("flop", index), ("leaf", leaf), 1, distance])
            if leaf not in leaf_cost:
                place = point if distance <= LEAF_WIRE_UM else leaf_point(leaf, point)[0]
                leaf_cost[leaf] = {}
                for chain in range(chain_count):
                    best = insertion(chain, leaf, place, set())
                    if best is not None:
                        leaf_cost[leaf][chain] = best[0]
    for leaf, costs in leaf_cost.items():
        nodes.add(("taken", leaf))
        edges.append([("leaf", leaf), ("taken", leaf), 1, 0])
        for chain, cost in costs.items():
            nodes.add(("chain", chain))
            edges.append([("taken", leaf), ("chain", chain), 1, 0.2 * cost])
    for chain in range(chain_count):
        nodes.add(("chain", chain))
        needed = shortest - chain_lengths[chain]
        if needed > 0:
            edges.append([("chain", chain), "sink", needed, -100000])
        edges.append([("chain", chain), "sink", 1, 0])
    flow, cost, used = min_cost_flow(nodes, edges, "source", "sink", len(flops))
    if flow != len(flops):
        stop(f"leaves for {flow} of {len(flops)} spare flops")
    chosen_leaf = {}
    leaf_chain = {}
    for start, end in used:
        if isinstance(start, tuple) and start[0] == "flop":
            chosen_leaf[start[1]] = end[1]
        elif isinstance(start, tuple) and start[0] == "taken" and isinstance(end, tuple):
            leaf_chain[start[1]] = end[1]
    added = collections.Counter(leaf_chain[chosen_leaf[index]] for index in range(len(flops)))
    final_lengths = [chain_lengths[chain] + added[chain] for chain in range(chain_count)]
    if max(final_lengths) - min(final_lengths) > 1:
        stop(f"chains end at {sorted(set(final_lengths))} flops")

    # places: the flops first, beside their leaves' wires, then the rest of the mix nearest the point
    placed = []
    listing = []
    apart = []
    for index, flop in enumerate(flops):
        cluster = flop["cluster"]
        leaf = chosen_leaf[index]
        point = (cluster["x"], cluster["y"])
        distance = leaf_point(leaf, point)[1]
        width = dbu(sizes["SDFHx1" + LIBRARY][0])
        spot = flop_spot(leaf, point, True)
        if spot is None:
            stop(f"no room for the flop of {cluster['name']}")
        x, y, orient = spot
        flop["cell"] = f"{cluster['name']}_flop_{flop['index']}"
        flop["place"] = (um(x + width / 2), um(y + rows.height / 2))
        flop["distance"] = leaf_point(leaf, flop["place"])[1]
        flop["apart"] = manhattan(flop["place"], point)
        if distance > LEAF_WIRE_UM:
            apart.append(flop)
        placed.append((flop["cell"], "SDFHx1" + LIBRARY, x, y, orient, cluster))
        listing.append((cluster, flop["cell"], "SDFHx1" + LIBRARY, flop["place"], leaf, leaves[leaf]["gate"]))

    for cluster in clusters:
        for step in rings():
            centre, box = box_around((cluster["x"], cluster["y"]), step)
            saved = {y: list(spans) for y, spans in rows.used.items()}
            trial = []
            for suffix, master, count in MIX:
                if suffix == "flop":
                    continue
                width = dbu(sizes[master + LIBRARY][0])
                for copy in range(count):
                    spot = rows.place(width, centre, box)
                    if spot is None:
                        break
                    cell = f"{cluster['name']}_{suffix}" + ("" if suffix in ("tielo", "tiehi") else f"_{copy}")
                    trial.append((cell, master + LIBRARY, spot, width))
                else:
                    continue
                break
            else:
                cluster["box"] = box
                cluster["step"] = step
                break
            rows.used.clear()
            rows.used.update(saved)
        else:
            stop(f"no room for {cluster['name']}")
        for cell, master, (x, y, orient), width in trial:
            placed.append((cell, master, x, y, orient, cluster))
            listing.append((cluster, cell, master, (um(x + width / 2), um(y + rows.height / 2)), "-", "-"))

    # chain places, one flop at a time so that two never share a link
    insertions = []
    taken_links = set()
    for index, flop in enumerate(flops):
        leaf = chosen_leaf[index]
        chain = leaf_chain[leaf]
        best = insertion(chain, leaf, flop["place"], taken_links)
        if best is None:
            stop(f"no chain place for {flop['cell']} on {leaf}")
        cost, position, before, after = best
        members[chain].insert(position, flop["cell"])
        leaf_of[flop["cell"]] = leaf
        arrival[flop["cell"]] = leaves[leaf]["arrival"]
        centres[flop["cell"]] = flop["place"]
        insertions.append((flop["cell"], leaf, chain, before, after, cost, flop))


    # plan for the stage
    with open(args.plan, "w") as plan:
        plan.write("# generated by scripts/spare_plan.py; do not edit\n")
        plan.write("set spare_cells {\n")
        for cell, master, x, y, orient, cluster in placed:
            plan.write(f"  {{{cell} {master} {x} {y} {orient}}}\n")
        plan.write("}\nset spare_flops {\n")
        for cell, leaf, chain, before, after, cost, flop in insertions:
            plan.write(f"  {{{cell} {leaf} {chain} {{{before}}} {{{after}}}}}\n")
        plan.write("}\n")

    with open(args.list, "w") as output:
        output.write("# spare cells of release 1.3, generated by scripts/spare_plan.py; do not edit\n")
        output.write("cluster region x_um y_um cell master cell_x_um cell_y_um clock_leaf clock_gate state\n")
        for cluster, cell, master, centre, leaf, gate in sorted(listing, key=lambda entry: entry[1]):
            output.write(f"{cluster['name']} {cluster['region']} {cluster['x']:.2f} {cluster['y']:.2f} {cell} {master} "
                         f"{centre[0]:.3f} {centre[1]:.3f} {leaf} {gate} free\n")

    # report
    for cluster in clusters:
        if cluster["step"] != (0, 0):
            print(f"spare_plan: {cluster['name']} moved {cluster['step'][0]} {cluster['step'][1]} boxes for room")
    print(f"spare_plan: cells {len(placed)}, flops {len(flops)}, gate groups {len(groups)} of which {gate_groups} got a cluster")
    for (gate, reason), count in sorted(refused.items()):
        print(f"spare_plan: leaves refused under {gate}: {count} {reason}")
    for cell, leaf, chain, before, after, cost, flop in insertions:
        print(f"spare_plan: flop {cell} on {leaf} ({leaves[leaf]['gate']}, {flop['distance']:.1f} um from its wire, "
              f"{flop['apart']:.1f} um from the grid point, hold {leaves[leaf]['hold']:.1f} ps, slew {leaves[leaf]['slew']:.1f} ps, "
              f"arrival {leaves[leaf]['arrival']:.1f} ps) in chain {chain} between {before} ({arrival.get(before, 0):.1f}) "
              f"and {after} ({arrival.get(after, 0):.1f}), {cost:.1f} um more link")
    print(f"spare_plan: chains end at {sorted(set(final_lengths))} flops")
    print(f"spare_plan: {len(apart)} flops stand apart from their clusters, where no leaf of the region's gate passes within "
          f"{LEAF_WIRE_UM:.0f} um" + (f", farthest {max(flop['apart'] for flop in apart):.1f} um" if apart else ""))
    places = [(um((c["box"][0] + c["box"][2]) / 2), um((c["box"][1] + c["box"][3]) / 2)) for c in clusters]
    worst = max((min(manhattan(centre, place) for place in places), name) for name, centre, unit in cells)
    print(f"spare_plan: largest distance from a logic cell to a cluster {worst[0]:.1f} um at {worst[1]}")


if __name__ == "__main__":
    main()
