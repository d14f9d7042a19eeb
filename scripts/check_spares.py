#!/usr/bin/env python3

import argparse
import collections
import glob
import os
import re
import sys

LIBRARY = "_ASAP7_75t_L"
CELLS = {
    "inv1_0": "INVx1", "inv1_1": "INVx1", "inv3_0": "INVx3", "buf2_0": "BUFx2", "buf4_0": "BUFx4",
    "nand2_0": "NAND2xp5", "nand2_1": "NAND2xp5", "nor2_0": "NOR2xp33", "nor2_1": "NOR2xp33",
    "and2_0": "AND2x2", "or2_0": "OR2x2", "aoi22_0": "AOI22xp5", "oai22_0": "OAI22xp5",
    "xor2_0": "XOR2xp5", "xnor2_0": "XNOR2xp5", "flop_0": "SDFHx1", "flop_1": "SDFHx1",
    "tielo": "TIELOx1", "tiehi": "TIEHIx1",
}
LINK_REGIONS = ("u_input_link", "u_output_link")
UNGATED_REGIONS = LINK_REGIONS + ("config",)
REGIONS = UNGATED_REGIONS + ("u_luma_store", "u_first_layer", "gen_layer[1]", "gen_layer[2]", "gen_layer[3]",
                             "u_output_layer", "u_cubic")
HEADER = ["cluster", "region", "x_um", "y_um", "cell", "master", "cell_x_um", "cell_y_um",
          "clock_leaf", "clock_gate", "state"]
SPARE = re.compile(r"^(spare_\d+_\d+)_(\w+)$")
LAYER_REGION = re.compile(r"^gen_layer\[(\d+)\]$")
SRAM_GATE = re.compile(r"\.u_sram_\w+\.u_gate\.u_icg$")
CONFIG_GATE = re.compile(r"config.*\.u_gate\.u_icg$")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(CKINV|INV)")
PLACEMENT = ("PLACED", "FIXED", "COVER")
ROTATED = ("E", "W", "FE", "FW")
# LEF CORE subclasses that are not logic
NOT_LOGIC = {"SPACER", "WELLTAP", "TIEHIGH", "TIELOW", "ENDCAP", "ANTENNACELL"}
PLACE_TOLERANCE_UM = 0.01

faults = []


def fail(text):
    faults.append(text)
    print(f"FAIL  {text}")


def stop(text):
    sys.exit(f"check_spares: {text}")


def read_text(path):
    if not os.path.isfile(path):
        stop(f"{path} is missing")
    with open(path) as handle:
        return handle.read()


# cell LEFs: {macro: (class words, (width, height), {pin: direction})}
def read_lef_dir(lef_dir):
    paths = glob.glob(os.path.join(lef_dir, "*.lef"))
    if not paths:
        stop(f"{lef_dir} has no LEF files")
    macros = {}
    for path in paths:
        macro = pin = None
        supply = False
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, pin = words[1], None
                    macros[macro] = [[], None, {}]
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    macros[macro][0] = words[1:]
                elif words[0] == "SIZE" and len(words) >= 4:
                    macros[macro][1] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin, supply = words[1], False
                elif pin and words[0] == "DIRECTION":
                    macros[macro][2][pin] = words[1]
                elif pin and words[0] == "USE":
                    supply = words[1] in ("POWER", "GROUND")
                elif words[:2] == ["END", pin]:
                    if supply:
                        macros[macro][2].pop(pin, None)
                    pin = None
                elif words[:2] == ["END", macro]:
                    macro = None
    return macros


class Layout:
    def __init__(self, path, macros):
        if not os.path.isfile(path):
            stop(f"{path} is missing")
        self.macros = macros
        self.units = None
        self.components = {}
        self.ports = {}
        self.nets = {}
        self.pins = collections.defaultdict(dict)
        declared = {}
        counted = collections.Counter()
        section = None
        statement = ""
        net = None
        header = False
        port = None
        with open(path) as text:
            for line in text:
                stripped = line.lstrip()
                if section is None:
                    words = stripped.split()
                    if not words:
                        continue
                    if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                        section = words[0]
                        declared[section] = int(words[1])
                    elif words[0] == "UNITS":
                        self.units = int(words[3])
                    continue
                if stripped.startswith("END ") and stripped.split()[1] == section:
                    section = None
                    continue
                if section == "COMPONENTS":
                    statement += " " + stripped
                    if ";" in stripped:
                        self.read_component(statement.split())
                        counted[section] += 1
                        statement = ""
                elif section == "NETS":
                    if stripped.startswith("- "):
                        words = stripped.split()
                        net = words[1].replace("\\", "")
                        if net in self.nets:
                            stop(f"{path}: net {net} is defined twice")
                        self.nets[net] = []
                        counted[section] += 1
                        header = not self.read_connections(net, words[2:])
                    elif header:
                        header = not self.read_connections(net, stripped.split())
                elif section == "PINS":
                    words = stripped.split()
                    if stripped.startswith("- "):
                        port = words[1].replace("\\", "")
                        counted[section] += 1
                    if "DIRECTION" in words:
                        self.ports[port] = words[words.index("DIRECTION") + 1]

        if self.units is None:
            stop(f"{path} has no UNITS")
        for section in ("COMPONENTS", "PINS", "NETS"):
            if section not in declared:
                stop(f"{path} has no {section} section")
            if counted[section] != declared[section]:
                stop(f"{path}: {section} declares {declared[section]} statements, {counted[section]} were read")
        self.um = 1.0 / self.units

    def read_component(self, words):
        if len(words) < 3 or words[0] != "-":
            stop(f"cannot read the component '{' '.join(words)[:120]}'")
        name = words[1].replace("\\", "")
        master = words[2]
        if master not in self.macros:
            stop(f"cell {master} of {name} is in no LEF")
        kind = self.macros[master][0]
        # fillers and taps are counted but not kept
        if kind[1:2] and kind[1] in ("SPACER", "WELLTAP") and not name.startswith("spare_"):
            return
        for index, word in enumerate(words):
            if word in PLACEMENT:
                if len(words) < index + 6 or words[index + 1] != "(" or words[index + 4] != ")":
                    stop(f"cannot read the place of {name}")
                self.components[name] = (master, word, int(words[index + 2]), int(words[index + 3]),
                                         words[index + 5])
                return
        if "UNPLACED" not in words:
            stop(f"cannot read the place of {name}")
        self.components[name] = (master, "UNPLACED", None, None, None)

    # connections up to the first '+' or ';', True when the header ends on this line
    def read_connections(self, net, words):
        index = 0
        while index < len(words):
            word = words[index]
            if word in ("+", ";"):
                return True
            if word != "(" or index + 3 >= len(words) or words[index + 3] != ")":
                stop(f"cannot read the connections of net {net} at '{' '.join(words[index:index + 6])}'")
            instance = words[index + 1].replace("\\", "")
            pin = words[index + 2].replace("\\", "")
            self.nets[net].append((instance, pin))
            if instance != "PIN":
                self.pins[instance][pin] = net
            index += 4
        return False

    def master(self, instance):
        if instance not in self.components:
            stop(f"{instance} is on a net but is not a placed cell")
        return self.components[instance][0]

    def direction(self, instance, pin):
        if instance == "PIN":
            return "OUTPUT" if self.ports.get(pin) == "INPUT" else "INPUT"
        return self.macros[self.master(instance)][2].get(pin)

    def driver(self, net):
        drivers = [(instance, pin) for instance, pin in self.nets.get(net, ())
                   if self.direction(instance, pin) == "OUTPUT"]
        return drivers[0] if len(drivers) == 1 else None

    def input_pin(self, instance):
        inputs = [pin for pin, direction in self.macros[self.master(instance)][2].items() if direction == "INPUT"]
        return inputs[0] if len(inputs) == 1 else None

    def box(self, instance):
        master, status, x, y, orient = self.components[instance]
        if x is None:
            return None
        width, height = self.macros[master][1]
        if orient in ROTATED:
            width, height = height, width
        return (x * self.um, y * self.um, x * self.um + width, y * self.um + height)

    # back from a net through buffers and inverters: (instance, pin, inversions)
    def source(self, net, stop_net=None):
        inversions = 0
        for _ in range(200):
            if net == stop_net:
                return "net", net, inversions
            found = self.driver(net)
            if found is None:
                return None, None, inversions
            instance, pin = found
            if instance == "PIN":
                return instance, pin, inversions
            master = self.master(instance)
            through = self.input_pin(instance)
            if not (BUFFER.match(master) or INVERTER.match(master)) or through not in self.pins[instance]:
                return instance, pin, inversions
            inversions += bool(INVERTER.match(master))
            net = self.pins[instance][through]
        stop(f"net {net}: a loop of buffers")

    # forward from a net through buffers and inverters to one pin: (inversions or None, other loads)
    def path_to(self, net, target):
        upstream = {net: None}
        terminals = []
        frontier = [net]
        while frontier:
            current = frontier.pop()
            for instance, pin in self.nets.get(current, ()):
                if self.direction(instance, pin) == "OUTPUT":
                    continue
                if instance != "PIN" and (instance, pin) != target:
                    master = self.master(instance)
                    output = [name for name, direction in self.macros[master][2].items() if direction == "OUTPUT"]
                    if (BUFFER.match(master) or INVERTER.match(master)) and pin == self.input_pin(instance) \
                            and len(output) == 1 and self.pins[instance].get(output[0]) not in upstream:
                        following = self.pins[instance].get(output[0])
                        if following is None:
                            terminals.append((current, instance, pin))
                        else:
                            upstream[following] = (current, instance)
                            frontier.append(following)
                        continue
                terminals.append((current, instance, pin))

        # the nets from the target back to the start form the path
        path = set()
        inversions = None
        for current, instance, pin in terminals:
            if (instance, pin) == target:
                inversions = 0
                while current is not None:
                    path.add(current)
                    step = upstream[current]
                    if step:
                        inversions += bool(INVERTER.match(self.master(step[1])))
                    current = step[0] if step else None
        others = [f"{instance} {pin}" if instance != "PIN" else f"port {pin}"
                  for current, instance, pin in terminals if (instance, pin) != target]
        others += [f"{instance} (off the path)" for following, step in upstream.items()
                   if step and following not in path and step[0] in path]
        return inversions, others

    # up a clock net through clock buffers and inverters to a clock gate or the clk port
    def clock_gate(self, net):
        for _ in range(200):
            found = self.driver(net)
            if found is None:
                return None, f"net {net} has no single driver"
            instance, pin = found
            if instance == "PIN":
                return ("root", None) if pin == "clk" else (None, f"it reaches port {pin}")
            master = self.master(instance)
            if master.startswith("ICG") and pin == "GCLK":
                return instance, None
            through = self.input_pin(instance)
            clock_cell = instance.startswith(("clkbuf_", "clkinv_")) or BUFFER.match(master) or INVERTER.match(master)
            if not clock_cell or through not in self.pins[instance]:
                return None, f"it reaches {instance} ({master}) pin {pin}, neither a clock buffer nor a clock gate"
            net = self.pins[instance][through]
        stop(f"clock net {net}: a loop of buffers")


def read_spares(path):
    rows = [line.split() for line in read_text(path).splitlines()
            if line.strip() and not line.lstrip().startswith("#")]
    if not rows or rows[0] != HEADER:
        stop(f"{path} does not start with '{' '.join(HEADER)}'")
    spares = {}
    for words in rows[1:]:
        if len(words) != len(HEADER):
            stop(f"{path}: cannot read '{' '.join(words)}'")
        entry = dict(zip(HEADER, words))
        try:
            for key in ("x_um", "y_um", "cell_x_um", "cell_y_um"):
                entry[key] = float(entry[key])
        except ValueError:
            stop(f"{path}: cannot read '{' '.join(words)}'")
        if entry["cell"] in spares:
            fail(f"list: {entry['cell']} is listed twice")
        spares[entry["cell"]] = entry
    if not spares:
        stop(f"{path} lists no spare cell")
    return spares


def read_chains(path):
    lines = read_text(path).splitlines()
    if not lines or lines[0].split() != ["chain", "position", "instance", "inversions"]:
        stop(f"{path} does not start with 'chain position instance inversions'")
    rows = collections.defaultdict(list)
    for line in lines[1:]:
        words = line.split()
        if len(words) != 4 or not words[0].isdigit() or not words[1].isdigit():
            stop(f"{path}: cannot read '{line}'")
        rows[int(words[0])].append((int(words[1]), words[2]))
    if not rows:
        stop(f"{path} has no chain")
    places = {}
    orders = {}
    for chain, entries in rows.items():
        entries.sort()
        if [position for position, _ in entries] != list(range(len(entries))):
            stop(f"{path}: positions of chain {chain} are not 0 to {len(entries) - 1}")
        orders[chain] = [name for _, name in entries]
        for position, name in entries:
            places[name] = (chain, position)
    return orders, places


def expected_gate(region):
    if region in UNGATED_REGIONS:
        return "root"
    layer = LAYER_REGION.match(region)
    if layer:
        return f"gen_layer[{layer.group(1)}].u_layer.u_gate.u_icg"
    return f"{region}.u_gate.u_icg"


def check_inventory(layout, spares):
    clusters = collections.defaultdict(dict)
    in_layout = {name for name in layout.components if name.startswith("spare_")}
    for name in sorted(in_layout - set(spares)):
        fail(f"{name}: spare cell in the layout but not in the list")
    for name, entry in sorted(spares.items()):
        match = SPARE.match(name)
        if not match or match.group(2) not in CELLS:
            fail(f"{name}: not a spare cell name (spare_<column>_<row>_<cell>)")
            continue
        cluster, cell = match.groups()
        if entry["cluster"] != cluster:
            fail(f"{name}: listed in cluster {entry['cluster']}, its name gives {cluster}")
        if entry["region"] not in REGIONS:
            fail(f"{name}: region {entry['region']} is not one of {', '.join(REGIONS)}")
        if entry["state"] not in ("free", "used"):
            fail(f"{name}: state {entry['state']} is neither free nor used")
        master = CELLS[cell] + LIBRARY
        if entry["master"] != master:
            fail(f"{name}: listed as {entry['master']}, a {cell} is {master}")
        flop = cell.startswith("flop")
        if not flop and (entry["clock_leaf"], entry["clock_gate"]) != ("-", "-"):
            fail(f"{name}: clock leaf and gate listed for a cell that is not a flop")
        if name not in layout.components:
            fail(f"{name}: listed but not in the layout")
            continue
        clusters[cluster][cell] = entry
        placed = layout.components[name]
        if placed[0] != entry["master"]:
            fail(f"{name}: {placed[0]} in the layout, {entry['master']} in the list")
        box = layout.box(name)
        if box is None:
            fail(f"{name}: not placed")
            continue
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        if max(abs(centre[0] - entry["cell_x_um"]), abs(centre[1] - entry["cell_y_um"])) > PLACE_TOLERANCE_UM:
            fail(f"{name}: centre at ({centre[0]:.3f}, {centre[1]:.3f}) um, listed at "
                 f"({entry['cell_x_um']:.3f}, {entry['cell_y_um']:.3f})")

    # the mix of each cluster
    for cluster, cells in sorted(clusters.items()):
        regions = {entry["region"] for entry in cells.values()}
        points = {(entry["x_um"], entry["y_um"]) for entry in cells.values()}
        if len(regions) != 1:
            fail(f"{cluster}: cells listed in regions {', '.join(sorted(regions))}")
        if len(points) != 1:
            fail(f"{cluster}: cells listed at {len(points)} grid points")
        expected = set(CELLS) - ({"flop_1"} if regions.isdisjoint(LINK_REGIONS) else set())
        missing = sorted(expected - set(cells))
        extra = sorted(set(cells) - expected)
        if missing:
            fail(f"{cluster}: no {', '.join(missing)}")
        if extra:
            fail(f"{cluster}: {', '.join(extra)} not in the mix of a {'/'.join(sorted(regions))} cluster")
    return clusters


def scan_enable_nets(layout):
    start = [net for net, connections in layout.nets.items() if ("PIN", "scan_en") in connections]
    if len(start) != 1:
        stop(f"port scan_en is on {len(start)} nets")
    nets = set()
    frontier = list(start)
    while frontier:
        net = frontier.pop()
        if net in nets:
            continue
        nets.add(net)
        for instance, pin in layout.nets[net]:
            if instance == "PIN" or not BUFFER.match(layout.master(instance)):
                continue
            if pin == layout.input_pin(instance):
                frontier.extend(layout.pins[instance][output] for output, direction
                                in layout.macros[layout.master(instance)][2].items()
                                if direction == "OUTPUT" and output in layout.pins[instance])
    return nets


def check_logic(layout, name, cluster):
    pins = layout.pins.get(name, {})
    ties = {(f"{cluster}_tielo", "L"), (f"{cluster}_tiehi", "H")}
    for pin, direction in sorted(layout.macros[layout.master(name)][2].items()):
        net = pins.get(pin)
        if direction == "INPUT":
            if net is None:
                fail(f"{name}: input {pin} is unconnected")
                continue
            driver = layout.driver(net)
            if driver is None:
                fail(f"{name}: input {pin} is on net {net}, which has no single driver")
            elif driver not in ties:
                fail(f"{name}: input {pin} is on net {net} driven by {' '.join(driver)}, "
                     f"not its cluster's TIELO or TIEHI")
        elif direction == "OUTPUT" and net is not None and len(layout.nets[net]) > 1:
            others = [f"{instance} {other}" for instance, other in layout.nets[net] if (instance, other) != (name, pin)]
            fail(f"{name}: output {pin} on net {net} is loaded by {', '.join(others[:4])}")


def check_tie(layout, name, cluster):
    pins = layout.pins.get(name, {})
    for pin, direction in layout.macros[layout.master(name)][2].items():
        if direction != "OUTPUT" or pin not in pins:
            continue
        for instance, other in layout.nets[pins[pin]]:
            if (instance, other) == (name, pin):
                continue
            own = instance.startswith(cluster + "_") and layout.direction(instance, other) == "INPUT"
            if instance == "PIN" or not own:
                load = f"port {other}" if instance == "PIN" else f"{instance} {other}"
                fail(f"{name}: output {pin} on net {pins[pin]} loads {load}, outside its own cluster's inputs")


def check_flop(layout, name, entry, cluster, enable_nets, orders, places):
    pins = layout.pins.get(name, {})
    low = layout.pins.get(f"{cluster}_tielo", {}).get("L")
    if low is None or pins.get("D") != low:
        fail(f"{name}: D is on net {pins.get('D', '(unconnected)')}, not on its cluster's TIELO net {low}")
    if pins.get("SE") not in enable_nets:
        fail(f"{name}: SE is on net {pins.get('SE', '(unconnected)')}, which scan_en does not reach through buffers")

    # chain links
    if name not in places:
        fail(f"{name}: not in the chain table")
    else:
        chain, position = places[name]
        order = orders[chain]
        if "SI" not in pins:
            fail(f"{name}: SI is unconnected")
        else:
            start = f"scan_in_buffered_{chain}"
            expected = ("net", start) if position == 0 else (order[position - 1], "QN")
            instance, pin, inversions = layout.source(pins["SI"], start)
            if (instance, pin) != expected:
                fail(f"{name}: SI comes from {instance} {pin}, the chain table gives {' '.join(expected)} "
                     f"(chain {chain} position {position})")
            elif inversions % 2:
                fail(f"{name}: {inversions} inverters on the link to SI, not pairs")
        if "QN" not in pins:
            fail(f"{name}: QN is unconnected")
        else:
            target = (order[position + 1], "SI") if position + 1 < len(order) else (f"scan_out_gate_{chain}", "A")
            inversions, others = layout.path_to(pins["QN"], target)
            if inversions is None:
                fail(f"{name}: QN does not reach {' '.join(target)} (chain {chain} position {position})")
            elif inversions % 2:
                fail(f"{name}: {inversions} inverters on the link from QN, not pairs")
            if others:
                fail(f"{name}: QN also loads {', '.join(others[:4])}")

    # clock
    leaf = pins.get("CLK")
    if leaf is None:
        fail(f"{name}: CLK is unconnected")
        return
    if leaf != entry["clock_leaf"]:
        fail(f"{name}: CLK is on net {leaf}, the list gives {entry['clock_leaf']}")
    gate, problem = layout.clock_gate(leaf)
    if gate is None:
        fail(f"{name}: clock net {leaf} cannot be traced to a gate: {problem}")
        return
    if gate != entry["clock_gate"]:
        fail(f"{name}: clock net {leaf} is under {gate}, the list gives {entry['clock_gate']}")
    wanted = expected_gate(entry["region"])
    if SRAM_GATE.search(gate):
        fail(f"{name}: clock net {leaf} is under the SRAM clock gate {gate}; a spare flop in {entry['region']} "
             f"must be under {wanted}")
    elif CONFIG_GATE.search(gate):
        fail(f"{name}: clock net {leaf} is under the configuration clock gate {gate}; a spare flop in "
             f"{entry['region']} must be under {wanted}")
    elif gate != wanted:
        fail(f"{name}: clock net {leaf} is under {gate}, a spare flop in {entry['region']} must be under {wanted}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--max-distance", type=float, default=30.0, help="um, Manhattan")
    args = parser.parse_args()

    for path in (args.def_path, args.spares, args.chains):
        if not os.path.isfile(path):
            stop(f"{path} is missing")
    spares = read_spares(args.spares)
    orders, places = read_chains(args.chains)
    macros = read_lef_dir(args.lef_dir)
    for name in set(CELLS.values()):
        if name + LIBRARY not in macros:
            stop(f"{name}{LIBRARY} is in no LEF of {args.lef_dir}")
    layout = Layout(args.def_path, macros)

    clusters = check_inventory(layout, spares)
    if not clusters:
        stop("no listed spare cell is in the layout")
    enable_nets = scan_enable_nets(layout)

    # one line per cluster
    places_um = {}
    print(f"{'cluster':<14} {'region':<15} {'grid_um':>15} {'cells_um':>33} {'cells':>5}  flops (leaf, gate)  state")
    for cluster, cells in sorted(clusters.items(), key=lambda item: [int(value) for value in item[0].split("_")[1:]]):
        entries = list(cells.values())
        # a flop may stand apart, beside its leaf's wire, so the cluster's place is that of its other cells
        boxes = [layout.box(entry["cell"]) for cell, entry in cells.items() if not cell.startswith("flop")]
        boxes = [box for box in boxes if box]
        if not boxes:
            continue
        low_x, low_y = min(box[0] for box in boxes), min(box[1] for box in boxes)
        high_x, high_y = max(box[2] for box in boxes), max(box[3] for box in boxes)
        places_um[cluster] = ((low_x + high_x) / 2, (low_y + high_y) / 2)
        apart = {}
        for cell, entry in cells.items():
            box = layout.box(entry["cell"]) if cell.startswith("flop") else None
            if box:
                apart[cell] = abs((box[0] + box[2]) / 2 - places_um[cluster][0]) + abs((box[1] + box[3]) / 2 - places_um[cluster][1])
        flops = ", ".join(f"{cell} ({entry['clock_leaf']}, {entry['clock_gate']}, {apart.get(cell, 0):.1f} um away)"
                          for cell, entry in sorted(cells.items()) if cell.startswith("flop"))
        taken = sorted(cell for cell, entry in cells.items() if entry["state"] == "used")
        state = f"used: {' '.join(taken)}" if taken else "free"
        grid = f"({entries[0]['x_um']:.1f}, {entries[0]['y_um']:.1f})"
        extent = f"({low_x:.2f}, {low_y:.2f})-({high_x:.2f}, {high_y:.2f})"
        print(f"{cluster:<14} {entries[0]['region']:<15} {grid:>15} {extent:>33} {len(entries):>5}  {flops}  {state}")
    used = sorted(entry["cell"] for cells in clusters.values() for entry in cells.values() if entry["state"] == "used")
    for name in used:
        print(f"used  {name} ({spares[name]['master']})")

    # each free cell by its kind
    for cluster, cells in sorted(clusters.items()):
        for cell, entry in sorted(cells.items()):
            name = entry["cell"]
            if entry["state"] == "used":
                continue
            if cell.startswith("flop"):
                check_flop(layout, name, entry, cluster, enable_nets, orders, places)
            elif cell.startswith("tie"):
                check_tie(layout, name, cluster)
            else:
                check_logic(layout, name, cluster)

    # one spare flop a leaf
    sharing = collections.defaultdict(list)
    for name in sorted(spares):
        if spares[name]["clock_leaf"] != "-" and "CLK" in layout.pins.get(name, {}):
            sharing[layout.pins[name]["CLK"]].append(name)
    for leaf, names in sorted(sharing.items()):
        if len(names) > 1:
            fail(f"{' and '.join(names)}: {len(names)} spare flops share the clock leaf {leaf}, one is allowed")

    # coverage of the logic cells
    worst = (-1.0, None, None)
    spots = list(places_um.items())
    if not spots:
        stop("no cluster is placed")
    logic = 0
    for name, (master, status, x, y, orient) in layout.components.items():
        kind = macros[master][0]
        if name.startswith("spare_") or kind[:1] != ["CORE"] or (kind[1:2] and kind[1] in NOT_LOGIC):
            continue
        box = layout.box(name)
        if box is None:
            fail(f"{name}: not placed")
            continue
        logic += 1
        centre_x, centre_y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        distance, cluster = min((abs(centre_x - spot_x) + abs(centre_y - spot_y), cluster)
                                for cluster, (spot_x, spot_y) in spots)
        if distance > worst[0]:
            worst = (distance, name, cluster)
    if worst[1] is None:
        stop("no logic cell in the layout")
    distance, name, cluster = worst
    print(f"largest distance {distance:.1f} um: {name} ({layout.components[name][0]}) to {cluster}, "
          f"of {logic} logic cells")
    if distance > args.max_distance:
        fail(f"{name} is {distance:.1f} um from its nearest cluster {cluster}, over {args.max_distance:g} um")

    if faults:
        print(f"spare check: FAIL ({len(faults)} faults)")
        sys.exit(1)
    flops = sum(1 for cells in clusters.values() for cell in cells if cell.startswith("flop"))
    print(f"spare check: PASS ({len(clusters)} clusters, {len(spares)} cells, {flops} flops, {len(used)} used, "
          f"largest distance {distance:.1f} um)")


if __name__ == "__main__":
    main()
