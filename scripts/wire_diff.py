#!/usr/bin/env python3
"""Lists the nets whose routing differs between two DEFs of one die, and writes the new metal as boxes."""
import argparse
import concurrent.futures
import hashlib
import os
import re
import sys
import time

ORIENTS = {
    "N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
    "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, 1, 1, 0), "FE": (0, -1, -1, 0),
}
ROUTING = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
ONE_VALUE = ("USE", "SOURCE", "PATTERN", "ESTCAP", "WEIGHT", "XTALK", "FREQUENCY", "ORIGINAL", "SHIELDNET")


class DiffError(Exception):
    pass


# technology LEF

def lef_tokens(path):
    found = re.findall(r'"[^"]*"|#[^\n]*|[^\s"#]+', open(path).read())
    return [token for token in found if not token.startswith("#")]


def statements(tokens, start, name, nested=False):
    """The statements of a block up to its END NAME, and the index after it."""
    found = []
    current = []
    index = start
    while index < len(tokens):
        token = tokens[index]
        if token == "END" and index + 1 < len(tokens) and tokens[index + 1] == name:
            return found, index + 2
        if token == ";":
            found.append(current)
            current = []
        elif nested and not current and token in ("LAYER", "VIA"):
            # a rule's own layer or via block
            inner, index = statements(tokens, index + 2, tokens[index + 1])
            found.append([token, tokens[index - 1], inner])
            continue
        else:
            current.append(token)
        index += 1
    raise DiffError(f"LEF block {name} has no END")


def read_lef(paths):
    layers = []
    kinds = {}
    widths = {}
    vias = {}
    rules = {}
    for path in paths:
        tokens = lef_tokens(path)
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token == "END" and index + 1 < len(tokens) and tokens[index + 1] == "LIBRARY":
                break
            if token in ("VIARULE", "SITE", "MACRO", "UNITS", "PROPERTYDEFINITIONS", "SPACING"):
                name = token if token in ("UNITS", "PROPERTYDEFINITIONS", "SPACING") else tokens[index + 1]
                index += 1
                while index + 1 < len(tokens) and not (tokens[index] == "END" and tokens[index + 1] == name):
                    index += 1
                index += 2
                continue
            if token in ("LAYER", "VIA", "NONDEFAULTRULE"):
                name = tokens[index + 1]
                start = index + 2
                if token == "VIA" and tokens[start].upper() in ("DEFAULT", "GENERATED"):
                    start += 1
                body, index = statements(tokens, start, name, token == "NONDEFAULTRULE")
                if token == "LAYER":
                    layers.append(name)
                    for words in body:
                        if words and words[0] == "TYPE":
                            kinds[name] = words[1]
                        elif len(words) == 2 and words[0] == "WIDTH" and name not in widths:
                            widths[name] = float(words[1])
                elif token == "VIA":
                    vias[name] = lef_via(name, body)
                elif token == "NONDEFAULTRULE":
                    rules[name] = {item[1]: float(words[1]) for item in body if len(item) == 3 and item[0] == "LAYER"
                                   for words in item[2] if len(words) == 2 and words[0] == "WIDTH"}
                continue
            while index < len(tokens) and tokens[index] != ";":
                index += 1
            index += 1
    routing = [name for name in layers if kinds.get(name) == "ROUTING"]
    if not routing:
        raise DiffError(f"no routing layers in {', '.join(paths)}")
    return {"routing": routing, "widths": widths, "vias": vias, "rules": rules}


def lef_via(name, body):
    box = None
    touched = []
    for words in body:
        if len(words) == 2 and words[0] == "LAYER":
            touched.append(words[1])
        elif words and words[0] in ("RECT", "POLYGON"):
            numbers = [float(word) for index, word in enumerate(words[1:], 1)
                       if word != "MASK" and words[index - 1] != "MASK"]
            xs, ys = numbers[0::2], numbers[1::2]
            shape = (min(xs), min(ys), max(xs), max(ys))
            box = shape if box is None else (min(box[0], shape[0]), min(box[1], shape[1]),
                                             max(box[2], shape[2]), max(box[3], shape[3]))
    if box is None:
        raise DiffError(f"LEF via {name} has no rectangles")
    return {"box": box, "layers": touched, "microns": True}


# DEF sections before NETS

def def_via(words, units):
    """A DEF via's extent in DEF units and its layers."""
    words = [word for word in words if word != ";"]
    if "VIARULE" in words:
        values = {}
        index = 0
        while index < len(words):
            if words[index] == "+" and index + 1 < len(words):
                key = words[index + 1]
                index += 2
                values[key] = []
                while index < len(words) and words[index] != "+":
                    values[key].append(words[index])
                    index += 1
            else:
                index += 1
        try:
            cut_x, cut_y = (int(value) for value in values["CUTSIZE"])
            space_x, space_y = (int(value) for value in values["CUTSPACING"])
            bottom_x, bottom_y, top_x, top_y = (int(value) for value in values["ENCLOSURE"])
            rows, columns = (int(value) for value in values.get("ROWCOL", ["1", "1"]))
            origin_x, origin_y = (int(value) for value in values.get("ORIGIN", ["0", "0"]))
            offsets = [int(value) for value in values.get("OFFSET", ["0", "0", "0", "0"])]
            layers = values["LAYERS"]
        except (KeyError, ValueError):
            raise DiffError(f"DEF via {words[0]}: cannot read its rule parameters")
        half_x = (columns * cut_x + (columns - 1) * space_x) / 2
        half_y = (rows * cut_y + (rows - 1) * space_y) / 2
        bottom = (offsets[0] - half_x - bottom_x, offsets[1] - half_y - bottom_y,
                  offsets[0] + half_x + bottom_x, offsets[1] + half_y + bottom_y)
        top = (offsets[2] - half_x - top_x, offsets[3] - half_y - top_y,
               offsets[2] + half_x + top_x, offsets[3] + half_y + top_y)
        box = (min(bottom[0], top[0]) + origin_x, min(bottom[1], top[1]) + origin_y,
               max(bottom[2], top[2]) + origin_x, max(bottom[3], top[3]) + origin_y)
        return {"box": box, "layers": layers, "microns": False}
    box = None
    layers = []
    index = 0
    while index < len(words):
        if words[index] in ("RECT", "POLYGON") and index + 1 < len(words):
            layers.append(words[index + 1])
            index += 2
            numbers = []
            while index < len(words) and words[index] != "+":
                if words[index] not in ("(", ")", "MASK") and not (words[index - 1] == "MASK"):
                    numbers.append(int(words[index]))
                index += 1
            xs, ys = numbers[0::2], numbers[1::2]
            shape = (min(xs), min(ys), max(xs), max(ys))
            box = shape if box is None else (min(box[0], shape[0]), min(box[1], shape[1]),
                                             max(box[2], shape[2]), max(box[3], shape[3]))
        else:
            index += 1
    if box is None:
        raise DiffError(f"DEF via {words[0]}: no rectangles")
    return {"box": box, "layers": layers, "microns": False}


def def_rule(words):
    widths = {}
    for index, word in enumerate(words):
        if word == "LAYER" and index + 3 < len(words) and words[index + 2] == "WIDTH":
            widths[words[index + 1]] = int(words[index + 3])
    return widths


def digest(items):
    return hashlib.blake2b(repr(sorted(items)).encode(), digest_size=16).digest()


# NETS

class Net:
    """Parses one net statement into its connections and its routing elements."""

    def __init__(self, tokens, vias, routing):
        self.tokens = tokens
        self.vias = vias
        self.routing = routing
        self.index = 0
        self.connections = []
        self.rule = None
        self.paths = []

    def take(self):
        if self.index >= len(self.tokens):
            raise DiffError("statement ends early")
        token = self.tokens[self.index]
        self.index += 1
        return token

    def expect(self, wanted):
        token = self.take()
        if token != wanted:
            self.index -= 1
            raise DiffError(f"'{wanted}' expected, found '{token}'")

    def number(self, previous):
        token = self.take()
        if token == "*":
            if previous is None:
                self.index -= 1
                raise DiffError("'*' with no point before it")
            return previous
        try:
            return int(token)
        except ValueError:
            self.index -= 1
            raise DiffError(f"number expected, found '{token}'")

    def parse(self):
        self.expect("-")
        self.name = self.take()
        while self.tokens[self.index] in ("(", "MUSTJOIN"):
            if self.take() == "MUSTJOIN":
                self.expect("(")
            instance, pin = self.take(), self.take()
            if self.tokens[self.index] == "+":
                self.expect("+")
                self.expect("SYNTHESIZED")
            self.expect(")")
            self.connections.append((instance, pin))
        while True:
            token = self.take()
            if token == ";":
                break
            if token != "+":
                self.index -= 1
                raise DiffError(f"'+' or ';' expected, found '{token}'")
            keyword = self.take()
            if keyword in ROUTING:
                self.wiring()
            elif keyword == "NONDEFAULTRULE":
                self.rule = self.take()
            elif keyword in ONE_VALUE:
                self.take()
            elif keyword == "FIXEDBUMP":
                pass
            elif keyword == "PROPERTY":
                while self.tokens[self.index] not in ("+", ";"):
                    self.index += 1
            else:
                self.index -= 1
                raise DiffError(f"net keyword '{keyword}' is not read by this script")
        if self.index != len(self.tokens):
            raise DiffError(f"text after the end of net {self.name}")
        return self

    def wiring(self):
        while True:
            self.path(self.take())
            if self.tokens[self.index] != "NEW":
                return
            self.index += 1

    def path(self, layer):
        if layer not in self.routing:
            self.index -= 1
            raise DiffError(f"routing layer expected, found '{layer}'")
        rule = None
        while self.tokens[self.index] in ("TAPER", "TAPERRULE", "STYLE"):
            keyword = self.take()
            if keyword == "TAPER":
                rule = "TAPER"
            elif keyword == "TAPERRULE":
                rule = self.take()
            else:
                self.index -= 1
                raise DiffError("STYLE on a regular wire is not read by this script")
        elements = []
        point = None
        mask = ""
        while True:
            token = self.tokens[self.index] if self.index < len(self.tokens) else ";"
            if token in ("NEW", "+", ";"):
                break
            self.index += 1
            if token == "(":
                x = self.number(point[0] if point else None)
                y = self.number(point[1] if point else None)
                extension = -1
                if self.tokens[self.index] != ")":
                    extension = self.number(None)
                self.expect(")")
                new = (x, y, extension)
                if point is not None:
                    if layer is None:
                        raise DiffError("a wire continues from a via that does not reach its layer")
                    ends = (point, new) if point <= new else (new, point)
                    elements.append(("W", layer, rule, mask) + ends[0] + ends[1])
                point = new
                mask = ""
            elif token == "MASK":
                mask = self.take()
            elif token == "RECT":
                if point is None or layer is None:
                    raise DiffError("RECT with no point or layer before it")
                self.expect("(")
                offsets = [self.number(None) for _ in range(4)]
                self.expect(")")
                elements.append(("R", layer, mask, point[0] + min(offsets[0], offsets[2]),
                                 point[1] + min(offsets[1], offsets[3]), point[0] + max(offsets[0], offsets[2]),
                                 point[1] + max(offsets[1], offsets[3])))
                mask = ""
            elif token == "VIRTUAL":
                self.expect("(")
                x = self.number(point[0] if point else None)
                y = self.number(point[1] if point else None)
                self.expect(")")
                point = (x, y, -1)
            elif token in self.vias:
                if point is None:
                    raise DiffError(f"via {token} with no point before it")
                orient = "N"
                if self.index < len(self.tokens) and self.tokens[self.index] in ORIENTS:
                    orient = self.take()
                elements.append(("V", token, mask, point[0], point[1], orient))
                mask = ""
                others = [name for name in self.vias[token]["layers"] if name in self.routing and name != layer]
                layer = others[0] if len(others) == 1 else None
            else:
                self.index -= 1
                raise DiffError(f"cannot read '{token}' in a path on {layer}")
        self.paths += elements


def resolve(net, widths, rules):
    """Elements with the wire width resolved from the layer, the net's rule or the taper rule."""
    resolved = []
    for element in net.paths:
        if element[0] == "W":
            kind, layer, rule, mask = element[:4]
            if rule == "TAPER":
                width = widths[layer]
            else:
                name = rule or net.rule
                if name is not None and name not in rules:
                    raise DiffError(f"net {net.name}: unknown nondefault rule {name}")
                width = rules[name].get(layer, widths[layer]) if name else widths[layer]
            resolved.append((kind, layer, width, mask) + element[4:])
        else:
            resolved.append(element)
    return resolved


def where(lines, first, position):
    """The line number and text that hold token number POSITION of a statement."""
    seen = 0
    for offset, line in enumerate(lines):
        seen += len(line.split())
        if seen > position:
            return first + offset, line.strip()
    return first + len(lines) - 1, lines[-1].strip() if lines else ""


def scan(path, lef, wanted=None):
    """One pass over a DEF. Without WANTED it gives the header, the vias, the rules, the special nets and a
    digest of every net's routing and connections; with WANTED, the resolved elements of those nets alone."""
    started = time.time()
    header = {"units": None, "diearea": None, "vias": {}, "rules": {}, "specials": {}, "declared": None}
    nets = {}
    section = None
    statement = []
    group = None
    group_start = 0
    nets_seen = False
    nets_done = False
    line_number = 0
    context = {}

    def finish_group():
        if wanted is not None:
            words = group[0].split()
            if len(words) > 1 and words[1] not in wanted:
                return
        tokens = [token for line in group for token in line.split()]
        net = Net(tokens, context["vias"], lef["routing"])
        try:
            net.parse()
            elements = resolve(net, context["widths"], context["rules"])
        except (DiffError, IndexError) as error:
            reason = error if isinstance(error, DiffError) else "the statement ends early"
            number, text = where(group, group_start, min(net.index, len(tokens) - 1))
            raise DiffError(f"{path} line {number}: {reason}: {text[:160]}")
        if net.name in nets:
            raise DiffError(f"{path} line {group_start}: net {net.name} is given twice")
        if wanted is None:
            nets[net.name] = (digest(elements), digest(net.connections), len(elements))
        else:
            nets[net.name] = elements

    with open(path) as handle:
        for line in handle:
            line_number += 1
            if nets_done:
                break
            head = line.lstrip()[:1]

            # nets, one statement from each line that starts with '-'
            if section == "NETS":
                if head == "-":
                    if group is not None:
                        finish_group()
                    group = [line]
                    group_start = line_number
                    continue
                words = line.split()
                if words[:2] == ["END", "NETS"]:
                    if group is not None:
                        finish_group()
                    nets_done = True
                    continue
                if not words or words[0].startswith("#"):
                    continue
                if group is None:
                    raise DiffError(f"{path} line {line_number}: cannot read outside a net: {line.strip()[:160]}")
                group.append(line)
                continue

            # header statements
            if section is None:
                if head in ("-", "+", "(", "", "#"):
                    continue
                words = line.split()
                keyword = words[0]
                if keyword == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                    header["units"] = int(float(words[3]))
                elif keyword == "DIEAREA":
                    while words[-1] != ";":
                        more = handle.readline()
                        line_number += 1
                        if not more:
                            raise DiffError(f"{path}: DIEAREA has no ';'")
                        words += more.split()
                    header["diearea"] = " ".join(words)
                elif keyword in ("VIAS", "NONDEFAULTRULES") or keyword == "SPECIALNETS" and wanted is None:
                    if header["units"] is None:
                        raise DiffError(f"{path}: no UNITS before {keyword}")
                    section = keyword
                    statement = []
                elif keyword == "NETS":
                    if header["units"] is None:
                        raise DiffError(f"{path}: no UNITS before NETS")
                    try:
                        header["declared"] = int(words[1])
                    except (IndexError, ValueError):
                        raise DiffError(f"{path} line {line_number}: cannot read the count of nets: {line.strip()}")
                    units = header["units"]
                    context["widths"] = {name: round(value * units) for name, value in lef["widths"].items()}
                    context["vias"] = dict(lef["vias"])
                    context["vias"].update(header["vias"])
                    context["rules"] = {name: {layer: round(value * units) for layer, value in rule.items()}
                                        for name, rule in lef["rules"].items()}
                    context["rules"].update(header["rules"])
                    section = "NETS"
                    nets_seen = True
                continue

            # vias, rules and special nets, statement by statement
            words = line.split()
            if words[:2] == ["END", section]:
                if statement:
                    raise DiffError(f"{path} line {line_number}: {section} ends inside a statement")
                section = None
                continue
            if head == "-" and statement:
                raise DiffError(f"{path} line {line_number}: the statement before has no ';'")
            statement += words
            if words and words[-1] == ";":
                name = statement[1]
                if section == "VIAS":
                    header["vias"][name] = def_via(statement[1:], header["units"])
                    header["vias"][name]["text"] = " ".join(statement)
                elif section == "NONDEFAULTRULES":
                    header["rules"][name] = def_rule(statement)
                else:
                    header["specials"][name] = digest([" ".join(statement)])
                statement = []

    if not nets_seen:
        raise DiffError(f"{path}: no NETS section")
    if not nets_done:
        raise DiffError(f"{path}: NETS section has no END NETS")
    if header["diearea"] is None:
        raise DiffError(f"{path}: no DIEAREA")
    if wanted is None and header["declared"] != len(nets):
        raise DiffError(f"{path}: NETS declares {header['declared']} nets and holds {len(nets)}")
    header["seconds"] = time.time() - started
    return header, nets


# boxes

def element_box(element, vias, units):
    if element[0] == "W":
        _, layer, width, mask, x0, y0, e0, x1, y1, e1 = element
        half = width / 2
        start = half if e0 < 0 else e0
        end = half if e1 < 0 else e1
        if y0 == y1 and x0 != x1:
            box = (x0 - start, y0 - half, x1 + end, y1 + half)
        elif x0 == x1 and y0 != y1:
            box = (x0 - half, y0 - start, x1 + half, y1 + end)
        else:
            reach = max(half, start, end)
            box = (min(x0, x1) - reach, min(y0, y1) - reach, max(x0, x1) + reach, max(y0, y1) + reach)
        return layer, box
    if element[0] == "R":
        return element[1], element[3:7]
    _, name, mask, x, y, orient = element
    via = vias[name]
    scale = units if via.get("microns") else 1
    left, bottom, right, top = (value * scale for value in via["box"])
    a, b, c, d = ORIENTS[orient]
    xs = [a * px + b * py for px, py in ((left, bottom), (left, top), (right, bottom), (right, top))]
    ys = [c * px + d * py for px, py in ((left, bottom), (left, top), (right, bottom), (right, top))]
    return name, (x + min(xs), y + min(ys), x + max(xs), y + max(ys))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before", help="DEF before the change")
    parser.add_argument("after", help="DEF after the change")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF (layers and vias)")
    parser.add_argument("--boxes", required=True, help="file written with the new segments and vias")
    parser.add_argument("--nets", help="file written with the after DEF's nets whose routing differs, one a line")
    parser.add_argument("-j", "--jobs", type=int, default=2, choices=(1, 2))
    args = parser.parse_args()

    started = time.time()
    try:
        lef = read_lef(args.lef)
        with concurrent.futures.ProcessPoolExecutor(max_workers=args.jobs) as pool:
            jobs = [pool.submit(scan, path, lef) for path in (args.before, args.after)]
            (old_header, old_nets), (new_header, new_nets) = (job.result() for job in jobs)

            for key, name in (("units", "UNITS"), ("diearea", "DIEAREA")):
                if old_header[key] != new_header[key]:
                    raise DiffError(f"{name} differs: {old_header[key]} against {new_header[key]}")
            for name in set(old_header["vias"]) & set(new_header["vias"]):
                if old_header["vias"][name]["text"] != new_header["vias"][name]["text"]:
                    raise DiffError(f"via {name} is defined differently in the two DEFs")

            added = sorted(set(new_nets) - set(old_nets))
            removed = sorted(set(old_nets) - set(new_nets))
            changed = sorted(name for name in set(old_nets) & set(new_nets) if old_nets[name][0] != new_nets[name][0])
            rewired = sorted(name for name in set(old_nets) & set(new_nets) if old_nets[name][1] != new_nets[name][1])

            wanted = set(added) | set(removed) | set(changed)
            jobs = [pool.submit(scan, path, lef, wanted) for path in (args.before, args.after)]
            (_, old_elements), (_, new_elements) = (job.result() for job in jobs)
    except (DiffError, OSError) as error:
        sys.exit(f"wire_diff: {error}")

    for nets, elements, path in ((old_nets, old_elements, args.before), (new_nets, new_elements, args.after)):
        for name in wanted & set(nets):
            if name not in elements or len(elements[name]) != nets[name][2]:
                sys.exit(f"wire_diff: {path}: net {name} read differently on the second pass")

    units = new_header["units"]
    vias = dict(lef["vias"])
    vias.update(new_header["vias"])
    rows = []
    counts = {}
    removed_total = 0
    for name in sorted(wanted):
        old = set(old_elements.get(name, ()))
        new = set(new_elements.get(name, ()))
        fresh = sorted(new - old)
        gone = len(old - new)
        removed_total += gone
        counts[name] = (len(fresh), gone)
        for element in fresh:
            layer, box = element_box(element, vias, units)
            rows.append((name, layer) + tuple(value / units for value in box))

    old_specials, new_specials = old_header["specials"], new_header["specials"]
    special_faults = sorted(name for name in set(old_specials) | set(new_specials)
                            if old_specials.get(name) != new_specials.get(name))

    def state(name):
        return "added" if name in added else "removed" if name in removed else "changed"

    os.makedirs(os.path.dirname(os.path.abspath(args.boxes)), exist_ok=True)
    with open(args.boxes, "w") as handle:
        handle.write("# generated by scripts/wire_diff.py from the two DEFs below; do not edit\n")
        handle.write(f"# before {args.before}\n# after {args.after}\n")
        handle.write(f"# nets with different routing: {len(wanted)} (added {len(added)}, removed {len(removed)}, "
                     f"changed {len(changed)}); new segments, patches and vias {len(rows)}; "
                     f"removed {removed_total}\n")
        for name in sorted(wanted):
            handle.write(f"# net {name} {state(name)} new {counts[name][0]} removed {counts[name][1]}\n")
        if special_faults:
            handle.write(f"# special nets that differ: {' '.join(special_faults)}\n")
        handle.write("# net layer x0 y0 x1 y1 in um; a via gives its name as the layer, "
                     "and its extent over all its layers\n")
        for row in rows:
            handle.write(f"{row[0]} {row[1]} {row[2]:.4f} {row[3]:.4f} {row[4]:.4f} {row[5]:.4f}\n")

    if args.nets:
        with open(args.nets, "w") as handle:
            handle.writelines(f"{name}\n" for name in sorted(set(added) | set(changed)))

    for header, nets, path in ((old_header, old_nets, args.before), (new_header, new_nets, args.after)):
        print(f"wire_diff: {path}: {len(nets)} nets, {sum(item[2] for item in nets.values())} segments, vias and "
              f"patches, {len(header['specials'])} special nets ({header['seconds']:.1f} s)")
    print(f"wire_diff: routing differs on {len(wanted)} nets: added {len(added)}, removed {len(removed)}, "
          f"changed {len(changed)}; connections differ on {len(rewired)} nets")
    for name in sorted(wanted):
        note = ", connections differ" if name in rewired else ""
        print(f"wire_diff: {state(name)} {name}: {counts[name][0]} new, {counts[name][1]} removed{note}")
    for name in sorted(set(rewired) - wanted):
        print(f"wire_diff: connections differ with the same routing: {name}")
    print(f"wire_diff: {len(rows)} new segments, patches and vias written to {args.boxes}; {removed_total} removed "
          f"({time.time() - started:.1f} s)")
    if special_faults:
        sys.exit(f"wire_diff: special nets differ: {' '.join(special_faults)}")
    print(f"wire_diff: special nets equal ({len(new_specials)})")


if __name__ == "__main__":
    main()
