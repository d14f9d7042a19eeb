#!/usr/bin/env python3

import argparse
import collections
import glob
import os
import re
import sys

START_UTILIZATION = 0.63
ASPECT = 1.3
KEEPOUT_UM = 20.0
KEEPOUT_X_SHARE = 0.65
CHANNEL_UM = 16.0
TOP_SIGNAL_LAYER = 7
SCAN_CHAINS = 16
NORTH = {"N", "FN"}
SOUTH = {"S", "FS"}
PINS_EAST = {"FN", "S"}
PINS_WEST = {"N", "FS"}


def lef_sizes(lef_dir):
    sizes = {}
    for path in glob.glob(os.path.join(lef_dir, "*.lef")):
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def statements(lines):
    pending = ""
    for line in lines:
        pending += " " + line.strip()
        if pending.rstrip().endswith(";"):
            yield pending.strip()
            pending = ""


class Layout:
    def __init__(self, path):
        self.units = None
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.vias = {}
        self.shapes = []
        self.nets = {}
        sections = collections.defaultdict(list)
        section = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                if section is None and words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "VIAS", "SPECIALNETS", "NETS"):
                    section = words[0]
                    continue
                if section and words[:2] == ["END", section]:
                    section = None
                    continue
                if section:
                    sections[section].append(line)
                elif words[0] == "UNITS":
                    self.units = int(words[3])
                elif words[0] == "DIEAREA":
                    self.die = [int(value) for value in re.findall(r"-?\d+", line)][:4]
                elif words[0] == "ROW":
                    self.rows.append(words)
        if self.units is None or self.die is None or not self.rows:
            sys.exit(f"check_floorplan: {path} has no units, die area or rows")
        um = 1.0 / self.units
        self.um = um

        for statement in statements(sections["COMPONENTS"]):
            match = re.match(r"-\s+(\S+)\s+(\S+)\s+(?:\+\s+(?:SOURCE|WEIGHT)\s+\S+\s+)*\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
            if match:
                name, master, status, x, y, orient = match.groups()
                self.components[name.replace("\\", "")] = (master, status, int(x) * um, int(y) * um, orient)
            elif statement.startswith("-"):
                self.components[statement.split()[1].replace("\\", "")] = (statement.split()[2], "UNPLACED", 0, 0, "N")

        for statement in statements(sections["PINS"]):
            name = statement.split()[1].replace("\\", "")
            layers = re.findall(r"\+\s+LAYER\s+(\S+)", statement)
            placed = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            use = re.search(r"\+\s+USE\s+(\S+)", statement)
            self.pins[name] = (layers, (int(placed.group(1)) * um, int(placed.group(2)) * um) if placed else None,
                               use.group(1) if use else "SIGNAL")

        for statement in statements(sections["BLOCKAGES"]):
            layer = re.search(r"\bLAYER\s+(\S+)", statement)
            for rect in re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
                box = tuple(int(value) * um for value in rect)
                self.blockages.append(("PLACEMENT" if "PLACEMENT" in statement else layer.group(1), box))

        for statement in statements(sections["VIAS"]):
            name = statement.split()[1]
            layers = set(re.findall(r"\+\s+RECT\s+(\S+)", statement))
            stack = re.search(r"\+\s+LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", statement)
            if stack:
                layers |= set(stack.groups())
            self.vias[name] = layers

        for section in ("SPECIALNETS", "NETS"):
            for statement in statements(sections[section]):
                self.read_wiring(statement, section)
                if section == "NETS":
                    name = statement.split()[1].replace("\\", "")
                    self.nets[name] = [(inst.replace("\\", ""), pin) for inst, pin in
                                       re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])]

    def read_wiring(self, statement, section):
        um = self.um
        for part in re.split(r"\+\s+(?:ROUTED|FIXED|COVER|SHIELD\s+\S+)\s+|\bNEW\s+", statement)[1:]:
            words = part.split()
            if not words:
                continue
            layer = words[0]
            width = float(words[1]) * um if section == "SPECIALNETS" and len(words) > 1 and words[1].isdigit() else 0.0
            points = []
            last = None
            for match in re.finditer(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)|([A-Za-z_][\w\[\]$.]*)", part[len(layer):]):
                if match.group(3):
                    name = match.group(3)
                    if name in ("SHAPE", "STRIPE", "FOLLOWPIN", "RING", "BLOCKWIRE", "COREWIRE", "PADRING",
                                "IOWIRE", "DRCFILL", "FILLWIRE", "MASK", "TAPER", "TAPERRULE", "STYLE", "VIRTUAL", "RECT"):
                        continue
                    if last is not None:
                        for via_layer in self.vias.get(name, {name}):
                            self.shapes.append((via_layer, (last[0] - 0.05, last[1] - 0.05, last[0] + 0.05, last[1] + 0.05)))
                    continue
                x_text, y_text = match.group(1), match.group(2)
                x = last[0] if x_text == "*" and last else float(x_text) * um
                y = last[1] if y_text == "*" and last else float(y_text) * um
                if last is not None and points:
                    half = width / 2
                    self.shapes.append((layer, (min(last[0], x) - half, min(last[1], y) - half,
                                                max(last[0], x) + half, max(last[1], y) + half)))
                points.append((x, y))
                last = (x, y)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def layer_number(name):
    match = re.match(r"^[MV](\d+)$", name)
    return int(match.group(1)) if match else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--flow", required=True)
    parser.add_argument("--chains", help="chain table, by default scan_chains.txt beside the DEF")
    args = parser.parse_args()

    sizes = lef_sizes(args.lef_dir)
    layout = Layout(args.def_path)
    results = []

    def check(name, ok, detail):
        results.append((name, ok, detail))

    um = layout.um
    die = [value * um for value in layout.die]
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    core = [min(float(row[3]) for row in layout.rows) * um, min(float(row[4]) for row in layout.rows) * um, 0, 0]
    for row in layout.rows:
        site_width, site_height = sizes.get(row[2], (0.054, 0.27))
        count = int(row[7]) if len(row) > 7 and row[6] == "DO" else 1
        step = float(row[11]) * um if len(row) > 11 and row[10] == "STEP" else site_width
        core[2] = max(core[2], float(row[3]) * um + count * step)
        core[3] = max(core[3], float(row[4]) * um + site_height)
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # starting utilization, from the synthesized netlist
    area = 0.0
    with open(args.netlist) as netlist:
        for line in netlist:
            match = re.match(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(", line)
            if match and match.group(1) in sizes:
                width, height = sizes[match.group(1)]
                area += width * height
    utilization = area / core_area if core_area else 0
    check("utilization", abs(utilization - START_UTILIZATION) < 0.005,
          f"{100 * utilization:.1f}% of {core_area:.0f} um2 core, {100 * START_UTILIZATION:.0f}% planned")
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    aspect = core_width / core_height
    check("outline", abs(aspect - ASPECT) < 0.005,
          f"core {core_width:.3f} x {core_height:.3f} um, width {aspect:.3f} x height, die {die_width:.3f} x {die_height:.3f} um")

    # keep-out
    centre_x = die[0] + KEEPOUT_X_SHARE * die_width
    centre_y = die[1] + die_height / 2
    keepout = (centre_x - KEEPOUT_UM / 2, centre_y - KEEPOUT_UM / 2, centre_x + KEEPOUT_UM / 2, centre_y + KEEPOUT_UM / 2)
    for kind in ("PLACEMENT", "M1", "M2", "M3", "M4"):
        found = [box for layer, box in layout.blockages if layer == kind and all(abs(a - b) < 0.1 for a, b in zip(box, keepout))]
        check(f"keep-out {kind} blockage", bool(found), "over the keep-out" if found else "missing")
    inside = []
    for name, (master, status, x, y, orient) in layout.components.items():
        if master not in sizes:
            continue
        width, height = sizes[master]
        if overlaps((x, y, x + width, y + height), keepout):
            inside.append(name)
    check("keep-out cells", not inside, f"{len(inside)} cells inside" + (f", first {inside[0]}" if inside else ""))
    metal = [(layer, box) for layer, box in layout.shapes
             if layer_number(layer) is not None and layer_number(layer) <= 4 and overlaps(box, keepout)]
    check("keep-out M1 to M4", not metal, f"{len(metal)} shapes" + (f", first on {metal[0][0]} at {metal[0][1]}" if metal else ""))

    # SRAM rows and pairs
    srams = {name: values for name, values in layout.components.items() if values[0].startswith("fakeram7_")}
    middle = die[1] + die_height / 2
    faults = []
    for name, (master, status, x, y, orient) in srams.items():
        width, height = sizes[master]
        if status != "FIXED":
            faults.append(f"{name} is {status}")
        if y > middle:
            if orient not in NORTH:
                faults.append(f"{name} in the north row stands {orient}")
            if abs(y + height - core[3]) > 0.1:
                faults.append(f"{name} top edge {y + height:.3f} is not at the core edge {core[3]:.3f}")
        else:
            if orient not in SOUTH:
                faults.append(f"{name} in the south row stands {orient}")
            if abs(y - core[1]) > 0.1:
                faults.append(f"{name} bottom edge {y:.3f} is not at the core edge {core[1]:.3f}")
    check("SRAM rows", bool(srams) and not faults, "; ".join(faults[:4]) or f"{len(srams)} SRAMs, read pins toward the band")

    faults = []
    luma = {name: values for name, values in srams.items() if name.startswith("u_luma_store.")}
    west = min(values[2] for values in srams.values())
    for name, (master, status, x, y, orient) in luma.items():
        if orient not in PINS_EAST or abs(x - west) > 0.1:
            faults.append(f"{name} at x {x:.3f} stands {orient}, not at the west end with pins east")
    layers = sorted({int(match.group(1)) for name in srams for match in [re.match(r"gen_layer\[(\d+)\]", name)] if match})
    previous = west
    for layer in layers:
        for a, b in (("a0", "b0"), ("a1", "b1")):
            prefix = f"gen_layer[{layer}].u_layer.u_feature_store.u_sram_"
            left = next((values for name, values in srams.items() if name.startswith(prefix + a + ".")), None)
            right = next((values for name, values in srams.items() if name.startswith(prefix + b + ".")), None)
            if not left or not right:
                faults.append(f"layer {layer} lacks SRAM {a} or {b}")
                continue
            channel = right[2] - (left[2] + sizes[left[0]][0])
            if abs(channel - CHANNEL_UM) > 2 or left[4] not in PINS_EAST or right[4] not in PINS_WEST:
                faults.append(f"layer {layer} {a}, {b}: {left[4]} and {right[4]} with a {channel:.2f} um channel")
            if left[2] < previous:
                faults.append(f"layer {layer} stands west of the unit before it")
        previous = min(values[2] for name, values in srams.items() if name.startswith(f"gen_layer[{layer}]."))
    check("SRAM pairs", len(luma) == 2 and bool(layers) and not faults,
          "; ".join(faults[:4]) or f"luma store at the west end, {len(layers)} layers of facing pairs west to east")

    # pins by edge
    faults = []
    south_top = max(values[3] + sizes[values[0]][1] for values in srams.values() if values[3] < middle)
    north_bottom = min(values[3] for values in srams.values() if values[3] > middle)
    luma_east = max(values[2] + sizes[values[0]][0] for name, values in luma.items())
    first_layer_west = min((values[2] for name, values in srams.items() if name.startswith("gen_layer[1].")), default=0)
    south_spans = sorted((values[2], values[2] + sizes[values[0]][0]) for values in srams.values() if values[3] < middle)
    for name, (pin_layers, place, use) in layout.pins.items():
        if use in ("POWER", "GROUND"):
            continue
        if place is None:
            faults.append(f"{name} is not placed")
            continue
        x, y = place
        edge = ("west" if abs(x - die[0]) < 0.5 else "east" if abs(x - die[2]) < 0.5 else
                "south" if abs(y - die[1]) < 0.5 else "north" if abs(y - die[3]) < 0.5 else "inside")
        if name.startswith("in_"):
            if edge != "west" or not south_top <= y <= north_bottom:
                faults.append(f"{name} on the {edge} edge at y {y:.2f}")
        elif name.startswith("out_"):
            if edge != "east" or not south_top <= y <= north_bottom:
                faults.append(f"{name} on the {edge} edge at y {y:.2f}")
        elif name in ("clk", "rst_n"):
            # the reset stands beside the clock, midway between the two link edges
            gaps = [(left_end, right_start) for (_, left_end), (right_start, _) in zip(south_spans, south_spans[1:])]
            gaps.append((south_spans[-1][1], die[2]))
            nearest = min(gaps, key=lambda gap: abs((gap[0] + gap[1]) / 2 - (die[0] + die_width / 2)))
            if edge != "south" or not nearest[0] <= x <= nearest[1]:
                faults.append(f"{name} on the {edge} edge at x {x:.2f}, not in the gap {nearest[0]:.2f} to {nearest[1]:.2f}")
        elif name.startswith("scan_"):
            if edge != "south" or not luma_east <= x <= first_layer_west:
                faults.append(f"{name} on the {edge} edge at x {x:.2f}")
        else:
            faults.append(f"{name} has no side in the floorplan")
    check("pin sides", bool(layout.pins) and not faults, "; ".join(faults[:4]) or f"{len(layout.pins)} pins")

    # scan flops
    plain = [name for name, values in layout.components.items() if re.match(r"DFF", values[0])]
    scan = [name for name, values in layout.components.items() if values[0].startswith("SDFH")]
    check("scan flops", not plain and bool(scan), f"{len(scan)} scan flops, {len(plain)} plain"
          + (f", first {plain[0]}" if plain else ""))
    pin_net = {}
    for net, members in layout.nets.items():
        for inst, pin in members:
            pin_net[(inst, pin)] = net
    drivers = {}
    for net, members in layout.nets.items():
        for inst, pin in members:
            master = layout.components.get(inst, ("",))[0]
            if pin == "Y" and re.match(r"(BUF|INV|CKINV|HB)", master):
                drivers[net] = (inst, master)
    faults = 0
    first = None
    for name in scan:
        net = pin_net.get((name, "SE"))
        inverted = False
        for _ in range(64):
            if net is None or ("PIN", "scan_en") in layout.nets.get(net, []):
                break
            if net not in drivers:
                net = None
                break
            inst, master = drivers[net]
            inverted ^= "INV" in master
            net = pin_net.get((inst, "A"))
        if net is None or inverted:
            faults += 1
            first = first or name
    check("scan enable", bool(scan) and not faults, f"{faults} scan flops not on scan_en" + (f", first {first}" if first else ""))

    # scan chains, traced from scan_in to scan_out against the chain table
    def scan_reach(net, inverted):
        reached, others = [], 0
        stack = [(net, inverted)]
        while stack:
            net, inverted = stack.pop()
            for inst, pin in layout.nets.get(net, []):
                master = layout.components.get(inst, ("",))[0]
                if pin in ("Y", "QN"):
                    continue
                if inst == "PIN":
                    if re.match(r"scan_out\[\d+\]$", pin):
                        reached.append((pin, inverted))
                elif pin == "SI" and master.startswith("SDFH"):
                    reached.append((inst, inverted))
                elif pin == "A" and re.match(r"(BUF|HB)", master):
                    stack.append((pin_net.get((inst, "Y")), inverted))
                elif pin == "A" and re.match(r"INV", master):
                    stack.append((pin_net.get((inst, "Y")), not inverted))
                elif pin == "A" and master.startswith("AND2") and inst.startswith("scan_out_gate"):
                    stack.append((pin_net.get((inst, "Y")), inverted))
                else:
                    others += 1
        return reached, others

    chains_path = args.chains or os.path.join(os.path.dirname(args.def_path), "scan_chains.txt")
    table = collections.defaultdict(list)
    faults = []
    try:
        with open(chains_path) as text:
            if text.readline().split() != ["chain", "position", "instance", "inversions"]:
                faults.append(f"{chains_path} lacks the title line")
            for line in text:
                chain, position, name, inversions = line.split()
                table[int(chain)].append((int(position), name, int(inversions) % 2))
    except (OSError, ValueError) as error:
        faults.append(f"{chains_path}: {error}")
    lengths = []
    on_chain = collections.Counter()
    for chain in range(SCAN_CHAINS):
        listed = [(name, parity) for position, name, parity in sorted(table.get(chain, []))]
        reached, others = scan_reach(pin_net.get(("PIN", f"scan_in[{chain}]")), False)
        if others:
            faults.append(f"scan_in[{chain}] reaches {others} pins besides its chain")
        traced = []
        while len(reached) == 1 and reached[0][0] in layout.components and len(traced) <= len(scan):
            inst, inverted = reached[0]
            traced.append((inst, int(not inverted)))
            reached, others = scan_reach(pin_net.get((inst, "QN")), not inverted)
        if len(reached) != 1 or reached[0][0] != f"scan_out[{chain}]":
            faults.append(f"chain {chain} breaks after {len(traced)} flops at {reached[:2] or 'nothing'}")
        if traced != listed:
            wrong = next((index for index, (a, b) in enumerate(zip(traced, listed)) if a != b), min(len(traced), len(listed)))
            faults.append(f"chain {chain} differs from the table at position {wrong}")
        lengths.append(len(traced))
        on_chain.update(inst for inst, parity in traced)
    missing = [name for name in scan if on_chain[name] == 0]
    repeated = [name for name, count in on_chain.items() if count > 1]
    if missing or repeated:
        faults.append(f"{len(missing)} scan flops on no chain, {len(repeated)} on more than one")
    if len(table) != SCAN_CHAINS:
        faults.append(f"the table lists {len(table)} chains")
    if lengths and max(lengths) - min(lengths) > 1:
        faults.append(f"chains of {min(lengths)} to {max(lengths)} flops")
    check("scan chains", bool(scan) and not faults, "; ".join(faults[:4]) or
          f"{SCAN_CHAINS} chains of {min(lengths)} to {max(lengths)} flops, every scan flop on one, as the table lists")

    # routing layers, in the flow and in the layout
    settings = []
    for path in sorted(glob.glob(os.path.join(args.flow, "*.tcl"))):
        with open(path) as script:
            settings += re.findall(r"set_routing_layers\s+-signal\s+M(\d+)-M(\d+)", script.read())
    check("routing layers in the flow", bool(settings) and all(int(high) == TOP_SIGNAL_LAYER and int(low) >= 1 for low, high in settings),
          ", ".join(f"M{low} to M{high}" for low, high in settings) or "no set_routing_layers")
    high = [(layer, box) for layer, box in layout.shapes if layer_number(layer) and layer_number(layer) > TOP_SIGNAL_LAYER]
    high_pins = [name for name, (pin_layers, place, use) in layout.pins.items()
                 if any(layer_number(layer) and layer_number(layer) > TOP_SIGNAL_LAYER for layer in pin_layers)]
    supply_pins = [name for name, (pin_layers, place, use) in layout.pins.items() if use in ("POWER", "GROUND")]
    supply_layers = {layer for name in supply_pins for layer in layout.pins[name][0]}
    check("layers above M7", not high and not high_pins, f"{len(high)} shapes, {len(high_pins)} pins")
    check("supply pins", bool(supply_pins) and supply_layers == {"M7"},
          f"{len(supply_pins)} supply pins on {', '.join(sorted(supply_layers)) or 'no layer'}")

    width = max(len(name) for name, ok, detail in results)
    for name, ok, detail in results:
        print(f"{'pass' if ok else 'FAIL'}  {name:<{width}}  {detail}")
    failed = sum(not ok for name, ok, detail in results)
    print(f"floorplan: {len(results) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
