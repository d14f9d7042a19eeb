#!/usr/bin/env python3

import argparse
import os
import re
import sys

from check_spares import BUFFER, INVERTER, NOT_LOGIC, SRAM_GATE, SPARE, Layout, read_lef_dir, read_spares


def stop(text):
    sys.exit(f"spare_faults: {text}")


def centre(layout, name):
    box = layout.box(name)
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


# one free logic input onto the output net of the nearest working logic cell
def working_net_fault(layout, spares):
    logic = [name for name, entry in sorted(spares.items()) if entry["state"] == "free"
             and entry["clock_leaf"] == "-" and SPARE.match(name) and not SPARE.match(name).group(2).startswith("tie")]
    if not logic:
        stop("no free spare logic cell")
    spare = logic[0]
    pin = sorted(pin for pin, direction in layout.macros[layout.master(spare)][2].items() if direction == "INPUT")[0]
    if pin not in layout.pins[spare]:
        stop(f"{spare} {pin} is unconnected")
    here = centre(layout, spare)
    best = None
    for name, (master, status, x, y, orient) in layout.components.items():
        kind = layout.macros[master][0]
        if name.startswith("spare_") or x is None or kind[:1] != ["CORE"] or (kind[1:2] and kind[1] in NOT_LOGIC):
            continue
        if master.startswith(("ICG", "SDF")) or name.startswith(("clkbuf_", "clkinv_")):
            continue
        gap = distance(here, centre(layout, name))
        if best is None or gap < best[0]:
            outputs = [layout.pins[name][output] for output, direction in layout.macros[master][2].items()
                       if direction == "OUTPUT" and output in layout.pins[name]]
            if outputs and len(layout.nets[outputs[0]]) > 1:
                best = (gap, name, outputs[0])
    if best is None:
        stop("no working net found")
    gap, driver, net = best
    old = layout.pins[spare][pin]
    print(f"working_net: {spare} {pin} moved from {old} to {net}, driven by {driver} "
          f"({layout.master(driver)}) {gap:.1f} um away")
    return {old: ([], [(spare, pin)]), net: ([(spare, pin)], [])}, spares


# one free flop clock onto the leaf under the nearest SRAM clock gate
def sram_gate_fault(layout, spares):
    flops = [name for name, entry in sorted(spares.items()) if entry["state"] == "free" and entry["clock_leaf"] != "-"]
    if not flops:
        stop("no free spare flop")
    spare = flops[0]
    here = centre(layout, spare)
    leaves = []
    for name in layout.components:
        if not SRAM_GATE.search(name) or "GCLK" not in layout.pins[name]:
            continue
        frontier = [layout.pins[name]["GCLK"]]
        while frontier:
            net = frontier.pop()
            below = [instance for instance, pin in layout.nets[net] if instance != "PIN"
                     and (BUFFER.match(layout.master(instance)) or INVERTER.match(layout.master(instance)))
                     and pin == layout.input_pin(instance)]
            if not below:
                leaves.append((distance(here, centre(layout, name)), net, name))
            for instance in below:
                frontier.extend(net for pin, net in layout.pins[instance].items()
                                if layout.direction(instance, pin) == "OUTPUT")
    if not leaves:
        stop("no clock net under an SRAM gate")
    gap, leaf, gate = min(leaves)
    if "CLK" not in layout.pins[spare]:
        stop(f"{spare} CLK is unconnected")
    old = layout.pins[spare]["CLK"]
    print(f"sram_gate: {spare} CLK moved from {old} to {leaf} under {gate}, {gap:.1f} um away")
    changed = dict(spares)
    changed[spare] = dict(spares[spare], clock_leaf=leaf, clock_gate=gate)
    return {old: ([], [(spare, "CLK")]), leaf: ([(spare, "CLK")], [])}, changed


# a second free flop of the same region onto the first one's leaf
def shared_leaf_fault(layout, spares):
    flops = [name for name, entry in sorted(spares.items()) if entry["state"] == "free" and entry["clock_leaf"] != "-"]
    for first in flops:
        for second in flops:
            if second != first and spares[second]["clock_gate"] == spares[first]["clock_gate"] \
                    and spares[second]["region"] == spares[first]["region"]:
                break
        else:
            continue
        break
    else:
        stop("no two free spare flops of one region")
    leaf = spares[first]["clock_leaf"]
    old = layout.pins[second]["CLK"]
    print(f"shared_leaf: {second} CLK moved from {old} to {leaf}, the leaf of {first}")
    changed = dict(spares)
    changed[second] = dict(spares[second], clock_leaf=leaf)
    return {old: ([], [(second, "CLK")]), leaf: ([(second, "CLK")], [])}, changed


def write_list(path, source, spares):
    with open(source) as text, open(path, "w") as out:
        for line in text:
            words = line.split()
            if len(words) > 4 and words[4] in spares and not line.lstrip().startswith("#"):
                entry = spares[words[4]]
                words[8], words[9] = entry["clock_leaf"], entry["clock_gate"]
                line = " ".join(words) + "\n"
            out.write(line)


def write_layouts(source, targets):
    outputs = [(open(path, "w"), edits) for path, edits in targets]
    pending = [{net: list(removals) for net, (_, removals) in edits.items()} for _, edits in targets]
    try:
        with open(source) as text:
            section = None
            header = False
            net = None
            for line in text:
                stripped = line.lstrip()
                if section is None and stripped.startswith("NETS "):
                    section = "NETS"
                elif section and stripped.startswith("END NETS"):
                    section = None
                elif section and stripped.startswith("- "):
                    words = stripped.split()
                    net = words[1].replace("\\", "")
                    header = True
                for (out, edits), left in zip(outputs, pending):
                    edited = line
                    if header and net in edits:
                        additions, _ = edits[net]
                        if additions and stripped.startswith("- "):
                            extra = " ".join(f"( {instance} {pin} )" for instance, pin in additions)
                            edited = edited.replace(f"- {words[1]} ", f"- {words[1]} {extra} ", 1)
                        for instance, pin in list(left.get(net, ())):
                            edited, hits = re.subn(r"\( " + re.escape(instance) + " " + pin + r" \) ?", "", edited)
                            if hits:
                                left[net].remove((instance, pin))
                    out.write(edited)
                if header and re.search(r"(^|\s)[+;](\s|$)", line):
                    header = False
    finally:
        for out, _ in outputs:
            out.close()
    for (path, _), left in zip(targets, pending):
        if any(left.values()):
            stop(f"{path}: connections not found {left}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    spares = read_spares(args.spares)
    layout = Layout(args.def_path, read_lef_dir(args.lef_dir))
    os.makedirs(args.work, exist_ok=True)

    # the routes are left as they were, only the connections change
    targets = []
    for name, build in (("working_net", working_net_fault), ("sram_gate", sram_gate_fault),
                        ("shared_leaf", shared_leaf_fault)):
        edits, listed = build(layout, spares)
        write_list(os.path.join(args.work, f"{name}.txt"), args.spares, listed)
        targets.append((os.path.join(args.work, f"{name}.def"), edits))
    write_layouts(args.def_path, targets)


if __name__ == "__main__":
    main()
