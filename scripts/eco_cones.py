#!/usr/bin/env python3

import argparse
import glob
import hashlib
import os
import re
import shutil
import subprocess
import sys

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")
COMMENT = re.compile(r"/\*.*?\*/|//[^\n]*", re.S)
FAMILY = re.compile(r"^(.+?)x\d[^_]*_ASAP7_75t_[A-Z]+$")


def read_lef_pins(lef_dir):
    pins = {}
    for path in glob.glob(os.path.join(lef_dir, "*.lef")):
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and not line[0].isspace():
                    macro = words[1]
                    pins[macro] = {}
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION":
                    pins[macro][pin] = words[1].lower()
                elif macro and pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                    pins[macro].pop(pin, None)
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return pins


def family(master):
    match = FAMILY.match(master)
    return match.group(1) if match else master


def kind_of(master):
    if master.startswith(("DFF", "SDF")):
        return "register"
    if master.startswith("ICG"):
        return "gate"
    if master.startswith("TIE"):
        return "tie"
    if not master.endswith(("_L", "_SL", "_R")):
        return "macro"
    if family(master) == "BUF":
        return "buffer"
    return "logic"


def base_name(register):
    return register.split("$")[0]


class Netlist:
    def __init__(self, path, lef_pins):
        self.path = path
        self.lef_pins = lef_pins
        self.ports = {}
        self.buses = {}
        self.cells = {}
        self.aliases = {}
        with open(path) as handle:
            text = COMMENT.sub(" ", handle.read())
        self.tokens = [next(value for value in match.groups() if value is not None)
                       for match in TOKEN.finditer(text)]
        self.position = 0
        self.parse()
        del self.tokens
        self.index()

    # tokens
    def peek(self):
        return self.tokens[self.position]

    def take(self, expected=None):
        token = self.tokens[self.position]
        if expected is not None and token != expected:
            raise SyntaxError(f"{self.path}: expected {expected!r}, found {token!r}")
        self.position += 1
        return token

    def parse_range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def bits(self, name, span):
        if span is None:
            return [name]
        high, low = span
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    # one net expression, as bits from the most significant
    def expression(self):
        token = self.take()
        if token == "{":
            found = []
            while True:
                found.extend(self.expression())
                if self.take() == "}":
                    return found
        if token == ")":
            self.position -= 1
            return []
        if "'" in token:
            width, value = token.split("'")
            digits = bin(int(value[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10}[value[0].lower()]))[2:]
            digits = digits.zfill(int(width))[-int(width):]
            return [f"const:{digit}" for digit in digits]
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                return self.bits(token, (high, low))
            self.take("]")
            return [f"{token}[{high}]"]
        if token in self.buses:
            return self.bits(token, self.buses[token])
        return [token]

    def parse(self):
        while self.position < len(self.tokens):
            word = self.take()
            if word == "module":
                self.take()
                while self.take() != ";":
                    pass
            elif word in ("input", "output", "inout", "wire"):
                span = self.parse_range()
                while True:
                    name = self.take()
                    if span is not None:
                        self.buses[name] = span
                    if word != "wire":
                        for bit in self.bits(name, span):
                            self.ports[bit] = word
                    if self.take() == ";":
                        break
            elif word == "assign":
                target = self.expression()
                self.take("=")
                source = self.expression()
                self.take(";")
                for left, right in zip(target, source):
                    self.aliases[left] = right
            elif word == "endmodule":
                pass
            else:
                self.instance(word)

    def instance(self, master):
        name = self.take()
        if master not in self.lef_pins:
            raise SyntaxError(f"{self.path}: {master} of {name} has no LEF pins")
        directions = self.lef_pins[master]
        self.take("(")
        connections = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            nets = self.expression()
            self.take(")")
            if len(nets) == 1 and pin in directions:
                connections[pin] = nets[0]
            elif nets:
                for offset, net in enumerate(nets):
                    bit = f"{pin}[{len(nets) - 1 - offset}]"
                    if bit not in directions:
                        raise SyntaxError(f"{self.path}: {name} has no pin {bit}")
                    connections[bit] = net
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        self.cells[name] = (master, connections)

    # drivers and loads by net
    def index(self):
        self.driver = {}
        self.loads = {}
        for name, direction in self.ports.items():
            if direction == "input":
                self.driver[name] = ("port", name)
            else:
                self.loads.setdefault(name, []).append(("port", name))
        for name, (master, connections) in self.cells.items():
            directions = self.lef_pins[master]
            for pin, net in connections.items():
                if directions.get(pin) == "output":
                    if net in self.driver:
                        raise ValueError(f"{self.path}: net {net} has several drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.registers = {base_name(name): name for name, (master, _) in self.cells.items()
                          if kind_of(master) == "register"}

    def resolve(self, net):
        while net in self.aliases:
            net = self.aliases[net]
        return net

    def master(self, cell):
        return self.cells[cell][0]

    # Leaf of a cone for a net that no logic cell drives: a register, SRAM or gate output,
    # an input port or a constant. None for a net of combinational logic.
    def leaf(self, net):
        net = self.resolve(net)
        if net.startswith("const:"):
            return ("const", net[6:])
        source = self.driver.get(net)
        if source is None:
            return ("undriven", net)
        if source[0] == "port":
            return ("port", source[1])
        cell, pin = source
        master = self.master(cell)
        kind = kind_of(master)
        if kind == "register":
            return ("register", base_name(cell), pin)
        if kind in ("macro", "gate"):
            return (kind, cell, pin)
        if kind == "tie":
            return ("const", "1" if family(master).startswith("TIEHI") else "0")
        return None

    # every end point that a cone feeds, keyed by what names it in both netlists
    def end_points(self):
        ends = {}
        for cell, (master, connections) in self.cells.items():
            kind = kind_of(master)
            if kind == "register":
                ends[("register", base_name(cell), "D")] = connections.get("D", "const:x")
            elif kind == "gate":
                ends[("gate", cell, "ENA")] = connections.get("ENA", "const:x")
            elif kind == "macro":
                for pin, direction in self.lef_pins[master].items():
                    if direction == "input":
                        ends[("macro", cell, pin)] = connections.get(pin, "const:x")
        for name, direction in self.ports.items():
            if direction == "output" and not name.startswith("scan_out"):
                ends[("port", name)] = name
        return ends

    # the clock source of a register: the port or gate output on its clock net
    def clock_of(self, register):
        return self.leaf(self.cells[register][1]["CLK"])


# name-independent digest of the cone behind each net
class Signatures:
    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}

    def of(self, net):
        netlist = self.netlist
        stack = [netlist.resolve(net)]
        while stack:
            net = stack[-1]
            if net in self.memo:
                stack.pop()
                continue
            leaf = netlist.leaf(net)
            if leaf is not None:
                self.memo[net] = repr(leaf)
                stack.pop()
                continue
            cell, pin = netlist.driver[net]
            master, connections = netlist.cells[cell]
            inputs = sorted((name, netlist.resolve(value)) for name, value in connections.items()
                            if netlist.lef_pins[master].get(name) != "output")
            missing = [value for _, value in inputs if value not in self.memo]
            if missing:
                if len(stack) > 4 * len(netlist.cells):
                    raise ValueError(f"{netlist.path}: combinational loop through {net}")
                stack.extend(missing)
                continue
            if kind_of(master) == "buffer":
                self.memo[net] = self.memo[inputs[0][1]]
            else:
                text = repr((family(master), pin, [(name, self.memo[value]) for name, value in inputs]))
                self.memo[net] = hashlib.blake2b(text.encode(), digest_size=12).hexdigest()
            stack.pop()
        return self.memo[netlist.resolve(net)]



def escaped(net):
    return "\\" + net + " "


# Combinational logic of a netlist as a module of its own: every cone leaf is an input named
# by the given table, every listed end point an output.
def write_cut(netlist, path, input_names, outputs):
    nets = set()
    body = []
    for cell, (master, connections) in netlist.cells.items():
        if kind_of(master) not in ("logic", "buffer"):
            continue
        pins = []
        for pin, net in sorted(connections.items()):
            net = netlist.resolve(net)
            nets.add(net)
            pins.append(f".{pin}({escaped(net)})")
        body.append(f"  {master} {escaped('cut.' + cell)} ({', '.join(pins)});")
    for name, net in outputs:
        net = netlist.resolve(net)
        nets.add(net)
        body.append(f"  assign {name} = {escaped(net)};")
    for net in sorted(nets):
        leaf = netlist.leaf(net)
        if leaf is None:
            continue
        if leaf[0] == "const":
            body.append(f"  assign {escaped(net)} = 1'b{leaf[1] if leaf[1] in '01' else 'x'};")
        elif leaf in input_names:
            body.append(f"  assign {escaped(net)} = {input_names[leaf]};")
    inputs = sorted(input_names.values())
    lines = [f"module cut({', '.join(inputs + [name for name, _ in outputs])});"]
    lines += [f"  input {name};" for name in inputs]
    lines += [f"  output {name};" for name, _ in outputs]
    lines += [f"  wire {escaped(net)};" for net in sorted(nets)]
    lines += body
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def cone_leaves(netlist, nets):
    leaves = set()
    seen = set()
    stack = [netlist.resolve(net) for net in nets]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        leaf = netlist.leaf(net)
        if leaf is not None:
            leaves.add(leaf)
            continue
        master, connections = netlist.cells[netlist.driver[net][0]]
        stack.extend(netlist.resolve(value) for pin, value in connections.items()
                     if netlist.lef_pins[master].get(pin) != "output")
    return leaves


def run(command, log, cwd):
    with open(os.path.join(cwd, log), "w") as handle:
        result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.exit(f"eco_cones: {command[0]} failed, see {os.path.join(cwd, log)}")
    with open(os.path.join(cwd, log)) as handle:
        return handle.read()


# outputs of an ABC netlist in order, with those that are constant 0
def blif_outputs(path):
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    outputs = []
    constant = set()
    lines = text.split("\n")
    for index, line in enumerate(lines):
        words = line.split()
        if words[:1] == [".outputs"]:
            outputs = words[1:]
        elif words[:1] == [".names"] and len(words) == 2:
            cover = []
            for row in lines[index + 1:]:
                if row.startswith("."):
                    break
                cover.append(row.strip())
            if all(row in ("", "0") for row in cover):
                constant.add(words[1])
    return outputs, constant


# Proves end points equal in the two netlists: both cut into combinational modules whose
# inputs are the cone leaves, read with the cell functions of the Liberty files, mitered,
# swept by SAT, and each output that the sweep leaves proved on its own cone.
def prove_equal(old, new, keys, old_ends, new_ends, liberty, work):
    for tool in ("yosys", "yosys-abc"):
        if shutil.which(tool) is None:
            sys.exit(f"eco_cones: {tool} is not on PATH, so the cones cannot be compared")
    os.makedirs(work, exist_ok=True)
    names = {key: "e%06d" % index for index, key in enumerate(keys)}
    outputs = {"old": [(names[key], old_ends[key]) for key in keys],
               "new": [(names[key], new_ends[key]) for key in keys]}
    leaves = cone_leaves(old, [net for _, net in outputs["old"]]) | cone_leaves(new, [net for _, net in outputs["new"]])
    leaves = sorted(leaf for leaf in leaves if leaf[0] != "const")
    input_names = {leaf: "i%06d" % index for index, leaf in enumerate(leaves)}
    write_cut(old, os.path.join(work, "old.v"), input_names, outputs["old"])
    write_cut(new, os.path.join(work, "new.v"), input_names, outputs["new"])

    reads = " ".join(f"read_liberty -ignore_miss_func -ignore_miss_dir {path};" for path in liberty)
    jobs = []
    for side in ("old", "new"):
        script = f"{reads} read_verilog {side}.v; hierarchy -top cut; flatten; techmap; opt_clean; write_blif {side}.blif"
        log = open(os.path.join(work, f"yosys_{side}.log"), "w")
        jobs.append((subprocess.Popen(["yosys", "-q", "-p", script], cwd=work, stdout=log, stderr=subprocess.STDOUT), log))
    for job, log in jobs:
        if job.wait() != 0:
            sys.exit(f"eco_cones: yosys failed, see {log.name}")
        log.close()

    run(["yosys-abc", "-c", "miter -m old.blif new.blif; strash; fraig; write_blif swept.blif"], "sweep.log", work)
    swept, constant = blif_outputs(os.path.join(work, "swept.blif"))
    if len(swept) != len(keys):
        sys.exit(f"eco_cones: the miter has {len(swept)} outputs for {len(keys)} end points")
    equal = {keys[index] for index, name in enumerate(swept) if name in constant}
    left = [index for index, name in enumerate(swept) if name not in constant]

    differ, undecided = set(), set()
    if left:
        script = "".join(f"read swept.blif; strash; cone -O {index}; iprove;\n" for index in left)
        with open(os.path.join(work, "cones.abc"), "w") as handle:
            handle.write(script)
        text = run(["yosys-abc", "-f", "cones.abc"], "cones.log", work)
        verdicts = re.findall(r"^(UNSATISFIABLE|SATISFIABLE|UNDECIDED)", text, re.M)
        if len(verdicts) != len(left):
            sys.exit(f"eco_cones: {len(verdicts)} verdicts for {len(left)} cones, see {work}/cones.log")
        for index, verdict in zip(left, verdicts):
            {"UNSATISFIABLE": equal, "SATISFIABLE": differ, "UNDECIDED": undecided}[verdict].add(keys[index])
    return equal, differ, undecided


def cells_of_cones(netlist, nets):
    cells = []
    seen = set()
    stack = [netlist.resolve(net) for net in nets]
    while stack:
        net = stack.pop()
        if netlist.leaf(net) is not None:
            continue
        cell = netlist.driver[net][0]
        if cell in seen:
            continue
        seen.add(cell)
        cells.append(cell)
        master, connections = netlist.cells[cell]
        stack.extend(netlist.resolve(value) for pin, value in connections.items()
                     if netlist.lef_pins[master].get(pin) != "output")
    return sorted(cells)


def scope_and_local(name):
    scope, _, local = name.rpartition(".")
    local = re.sub(r"[^A-Za-z0-9]+", "_", local).strip("_")
    return scope, local


def tcl_list(words):
    return " ".join("{" + str(word) + "}" for word in words)


def write_tcl(path, new, old, changed, new_registers, new_ends):
    database_name = {base: old.registers.get(base, new.registers[base]) for base in new.registers}
    end_nets = [new_ends[key] for key in changed] + [new_ends[("register", base, "D")] for base in new_registers]
    cells = cells_of_cones(new, end_nets)

    keys = {}
    names = set()

    def key_of(net):
        net = new.resolve(net)
        if net not in keys:
            keys[net] = f"n{len(keys)}"
        return keys[net]

    def unique(name):
        candidate = name
        count = 1
        while candidate in names:
            candidate = f"{name}_{count}"
            count += 1
        names.add(candidate)
        return candidate

    # outputs that nothing copied reads stay open
    read = {new.resolve(net) for net in end_nets}
    for cell in cells:
        master, connections = new.cells[cell]
        read |= {new.resolve(net) for pin, net in connections.items() if new.lef_pins[master].get(pin) != "output"}

    cell_lines = []
    net_lines = []
    for cell in cells:
        master, connections = new.cells[cell]
        scope, local = scope_and_local(cell)
        name = unique((scope + "." if scope else "") + "range_" + local)
        pins = []
        for pin, net in sorted(connections.items()):
            net = new.resolve(net)
            if net not in read:
                continue
            pins += [pin, key_of(net)]
            if new.lef_pins[master].get(pin) == "output":
                net_scope, net_local = scope_and_local(net)
                net_lines.append((net, unique((net_scope + "." if net_scope else "") + "range_net_" + net_local)))
        cell_lines.append(tcl_list([name, master, tcl_list(pins)]))
    for net in end_nets:
        key_of(net)

    leaf_lines = []
    driven = {net for net, _ in net_lines}
    for net, key in sorted(keys.items(), key=lambda item: int(item[1][1:])):
        if net in driven:
            continue
        leaf = new.leaf(net)
        if leaf is None or leaf[0] == "undriven":
            sys.exit(f"eco_cones: net {net} of a copied cone has no driver")
        if leaf[0] == "register":
            leaf = ("register", database_name[leaf[1]], leaf[2])
        leaf_lines.append(tcl_list([key, *leaf]))

    end_lines = []
    for key in changed + [("register", base, "D") for base in new_registers]:
        net = key_of(new_ends[key])
        if key[0] == "register":
            end_lines.append(tcl_list(["register", database_name[key[1]], "D", net]))
        elif key[0] == "port":
            end_lines.append(tcl_list(["port", key[1], net]))
        else:
            end_lines.append(tcl_list([key[0], key[1], key[2], net]))

    # new registers with the registers that share their clock net in the new netlist
    register_lines = []
    peers = {}
    for base in new_registers:
        name = new.registers[base]
        clock = new.clock_of(name)
        peers.setdefault(clock, sorted(database_name[other] for other, full in new.registers.items()
                                       if other not in new_registers and new.clock_of(full) == clock))
        register_lines.append(tcl_list([name, new.master(name), " ".join(clock)]))
    peer_lines = [tcl_list([" ".join(clock), tcl_list(members)]) for clock, members in peers.items()]

    with open(path, "w") as handle:
        for variable, lines in (("range_registers", register_lines), ("range_clock_peers", peer_lines),
                                ("range_cells", cell_lines), ("range_nets", [tcl_list([keys[net], name]) for net, name in net_lines]),
                                ("range_leaves", leaf_lines), ("range_end_points", end_lines)):
            handle.write(f"set {variable} {{\n")
            for line in lines:
                handle.write(f"  {{{line}}}\n")
            handle.write("}\n")
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--liberty", action="append", default=[], help="Liberty file with the cell functions")
    parser.add_argument("--old", required=True, help="netlist of the database")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--work", required=True, help="folder for the cone comparison")
    parser.add_argument("--output", required=True, help="Tcl data for the layout script")
    args = parser.parse_args()

    lef_pins = read_lef_pins(args.lef_dir)
    old = Netlist(args.old, lef_pins)
    new = Netlist(args.new, lef_pins)

    lost = sorted(set(old.registers) - set(new.registers))
    if lost:
        sys.exit(f"eco_cones: registers that only the old netlist has: {' '.join(lost[:10])}")
    moved = sorted(base for base in old.registers
                   if old.clock_of(old.registers[base]) != new.clock_of(new.registers[base]))
    if moved:
        sys.exit(f"eco_cones: registers on another clock net: {' '.join(moved[:10])}")
    new_registers = sorted(set(new.registers) - set(old.registers))

    old_ends = old.end_points()
    new_ends = new.end_points()
    missing = sorted(set(old_ends) - set(new_ends))
    if missing:
        sys.exit(f"eco_cones: end points that only the old netlist has: {missing[:10]}")
    old_signatures = Signatures(old)
    new_signatures = Signatures(new)
    common = sorted(key for key in new_ends if key in old_ends)
    same = [key for key in common if old_signatures.of(old_ends[key]) == new_signatures.of(new_ends[key])]
    differ_in_form = [key for key in common if key not in set(same)]
    print(f"eco_cones: {len(common)} end points in both netlists, {len(same)} with cones of the same form")

    equal, changed, undecided = set(), set(), set()
    if differ_in_form:
        if not args.liberty:
            sys.exit("eco_cones: cones differ in form and no Liberty file was given to compare them")
        equal, changed, undecided = prove_equal(old, new, differ_in_form, old_ends, new_ends, args.liberty, args.work)
    print(f"eco_cones: {len(differ_in_form)} differ in form: {len(equal)} proved equal, "
          f"{len(changed)} changed, {len(undecided)} undecided and copied as changed")
    changed = sorted(changed | undecided)

    by_unit = {}
    for key in changed:
        unit = key[1].split(".")[0] if key[0] != "port" else "ports"
        by_unit[unit] = by_unit.get(unit, 0) + 1
    print("eco_cones: changed end points by unit: " + ", ".join(f"{unit} {count}" for unit, count in sorted(by_unit.items())))
    for key in changed:
        print(f"eco_cones: changed {' '.join(key)}{' (undecided)' if key in undecided else ''}")
    print(f"eco_cones: {len(new_registers)} new registers: {' '.join(new_registers)}")

    cells = write_tcl(args.output, new, old, changed, new_registers, new_ends)
    kinds = {}
    for cell in cells:
        kinds[family(new.master(cell))] = kinds.get(family(new.master(cell)), 0) + 1
    print(f"eco_cones: {len(cells)} cells in the changed cones: "
          + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items(), key=lambda item: -item[1])))


if __name__ == "__main__":
    main()
