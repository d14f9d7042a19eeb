"""Check that a layout differs from its base in the metal layers of a metal-only change alone.

Run with a Python that has the klayout module. The check compares two routed layouts, the base and
the changed one, by their DEF and their GDS:

- DEF: the die area, the rows, the pins, the components (name, master, status, place and
  orientation) and the special nets (the supply grid) must be equal.
- GDS: every layer that is not named as changeable must be equal. A layer counts as changeable by
  its GDS layer number, all data types included, with the names taken from the platform's KLayout
  technology file. A via layer's landing (M1 under a V1 via) may change only inside a via cell
  that the top places: those layers are named apart, and the top's own shapes on them must stay
  equal. The comparison is structural: every cell below the top must be equal on the layers that
  are not changeable, the top's instances of cells that carry other layers than the changeable and
  landing ones must be equal as a multiset of cell and placement, and the top's own shapes on the
  layers that are not changeable must be equal. This is a sufficient condition for the flattened
  layers outside the vias to be equal; a layout that draws the same shapes in another hierarchy
  fails it.

For each changeable layer the script prints the area that changed (the exclusive-or of the top's
own shapes and the via instances that differ), and then the mask layers that changed, from the
flattened layers in the places where via instances or the top's shapes differ. It exits non-zero on any difference outside them, on
a layout it cannot read, or on a DEF section that it finds in one file and not in the other.
"""

import argparse
import collections
import re
import sys

import klayout.db as db

SECTIONS = ("DIEAREA", "ROWS", "PINS", "COMPONENTS", "SPECIALNETS")


def stop(message):
    print(f"metal-only check: cannot run: {message}")
    sys.exit(2)


def def_sections(path):
    """The statements of the compared sections, and the rows and die area, of one DEF."""
    found = collections.defaultdict(list)
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if not stripped or stripped.startswith("#"):
                continue
            words = stripped.split()
            if section is None:
                if words[0] == "DIEAREA":
                    found["DIEAREA"].append(stripped)
                elif words[0] == "ROW":
                    found["ROWS"].append(stripped)
                elif words[0] in SECTIONS[2:] and len(words) > 1:
                    section = words[0]
                    found[section]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement += " " + stripped
            if stripped.endswith(";"):
                found[section].append(" ".join(statement.split()))
                statement = ""
    for name in SECTIONS:
        if name not in found:
            stop(f"{path} has no {name}")
    return found


def compare_def(before, after):
    faults = []
    old = def_sections(before)
    new = def_sections(after)
    for name in SECTIONS:
        left = collections.Counter(old[name])
        right = collections.Counter(new[name])
        if left != right:
            gone = sorted((left - right).elements())
            added = sorted((right - left).elements())
            faults.append(f"DEF {name}: {len(gone)} statements only in the base, {len(added)} only in the change"
                          f"{', first ' + (gone or added)[0][:160] if gone or added else ''}")
        print(f"DEF {name}: {len(old[name])} statements in the base, {len(new[name])} in the change, "
              f"{'equal' if left == right else 'DIFFERENT'}")
    return faults


def layer_names(lyt):
    """GDS layer number by name, from the layer map of the technology file."""
    technology = db.Technology()
    technology.load(lyt)
    text = open(lyt).read()
    names = {}
    for name, number in re.findall(r"'([A-Za-z0-9_.]+) : (\d+)/\d+'", text):
        names.setdefault(name, int(number))
    if not names:
        stop(f"{lyt} has no layer map")
    return names


def load(path, top_name):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        stop(f"{path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        stop(f"{path} has no cell {top_name}")
    return layout, top


def fixed_layers(layout, changeable):
    return {index: (info.layer, info.datatype) for index, info in
            ((index, layout.get_info(index)) for index in layout.layer_indexes())
            if info.layer not in changeable}


def cell_shapes(layout, cell, layers):
    """Flattened shapes of a cell by layer, on the layers given."""
    shapes = {}
    for index, key in layers.items():
        region = db.Region(cell.begin_shapes_rec(index))
        if not region.is_empty():
            shapes[key] = region
    return shapes


def carries_fixed(layout, layers):
    """Cell names whose layout, children included, has a shape on a layer that is not changeable."""
    carrying = set()
    for index in layout.each_cell_bottom_up():
        cell = layout.cell(index)
        own = any(not cell.shapes(index).is_empty() for index in layers)
        child = any(layout.cell(index).name in carrying for index in cell.each_child_cell())
        if own or child:
            carrying.add(cell.name)
    return carrying


def instance_key(layout, instance):
    array = (instance.na, instance.nb, str(instance.a), str(instance.b)) if instance.is_regular_array() else ()
    return (layout.cell(instance.cell_index).name, str(instance.trans), str(instance.cplx_trans), array)


def compare_gds(before, after, top_name, changeable, landing, names_by_number):
    faults = []
    old, old_top = load(before, top_name)
    new, new_top = load(after, top_name)
    old_layers = fixed_layers(old, changeable)
    new_layers = fixed_layers(new, changeable)
    old_carry = carries_fixed(old, fixed_layers(old, changeable | landing))
    new_carry = carries_fixed(new, fixed_layers(new, changeable | landing))

    # cells below the top
    old_cells = {cell.name: cell for cell in old.each_cell() if cell.cell_index() != old_top.cell_index()}
    new_cells = {cell.name: cell for cell in new.each_cell() if cell.cell_index() != new_top.cell_index()}
    compared = 0
    for name in sorted(set(old_cells) | set(new_cells)):
        if name not in new_cells or name not in old_cells:
            side = "base" if name in old_cells else "change"
            if name in old_carry or name in new_carry:
                faults.append(f"GDS cell {name}: only in the {side}, with shapes on layers that may not change")
            continue
        left = cell_shapes(old, old_cells[name], old_layers)
        right = cell_shapes(new, new_cells[name], new_layers)
        compared += 1
        for key in sorted(set(left) | set(right)):
            a = left.get(key, db.Region())
            b = right.get(key, db.Region())
            if not (a ^ b).is_empty():
                faults.append(f"GDS cell {name}: layer {key[0]}/{key[1]} differs")
    print(f"GDS cells below the top: {len(old_cells)} in the base, {len(new_cells)} in the change, "
          f"{compared} compared on the layers that may not change")

    # the top's instances: those that carry fixed layers must match as a multiset
    fixed_old = collections.Counter()
    fixed_new = collections.Counter()
    free_old = collections.Counter()
    free_new = collections.Counter()
    for layout, top, carry, fixed, free in ((old, old_top, old_carry, fixed_old, free_old),
                                            (new, new_top, new_carry, fixed_new, free_new)):
        for instance in top.each_inst():
            key = instance_key(layout, instance)
            (fixed if key[0] in carry else free)[key] += 1
    if fixed_old != fixed_new:
        gone = sorted((fixed_old - fixed_new).elements())
        added = sorted((fixed_new - fixed_old).elements())
        faults.append(f"GDS top: {len(gone)} instances of cells with fixed layers only in the base, {len(added)} only "
                      f"in the change, first {(gone or added)[0][0]} at {(gone or added)[0][1]}")
    print(f"GDS top instances of cells with fixed layers: {sum(fixed_old.values())} in the base, "
          f"{sum(fixed_new.values())} in the change, {'equal' if fixed_old == fixed_new else 'DIFFERENT'}")
    gone = free_old - free_new
    added = free_new - free_old
    print(f"GDS top instances of via cells (changeable and landing layers only): {sum(free_old.values())} in the base, "
          f"{sum(free_new.values())} in the change, {sum(gone.values())} removed and {sum(added.values())} added")
    for number in sorted(landing):
        for layout, changed, side in ((old, gone, "removed"), (new, added, "added")):
            area = 0.0
            for key, count in changed.items():
                cell = layout.cell(key[0])
                for index in layout.layer_indexes():
                    if layout.get_info(index).layer == number:
                        area += count * db.Region(cell.begin_shapes_rec(index)).area() * layout.dbu * layout.dbu
            print(f"GDS layer {number} {names_by_number.get(number, '')}: {area:.4f} um2 of via landings {side}")

    # the places that changed: the via instances that differ and the top's own shapes that differ
    changed_boxes = []
    for layout, top, changed in ((old, old_top, gone), (new, new_top, added)):
        for instance in top.each_inst():
            if instance_key(layout, instance) in changed:
                changed_boxes.append(instance.bbox())

    # the top's own shapes, layer by layer
    keys = sorted({(info.layer, info.datatype) for layout in (old, new)
                   for info in (layout.get_info(index) for index in layout.layer_indexes())})
    for key in keys:
        old_index = old.find_layer(key[0], key[1])
        new_index = new.find_layer(key[0], key[1])
        a = db.Region(old_top.shapes(old_index)) if old_index is not None else db.Region()
        b = db.Region(new_top.shapes(new_index)) if new_index is not None else db.Region()
        difference = a ^ b
        name = names_by_number.get(key[0], "")
        label = f"{key[0]}/{key[1]}{' ' + name if name else ''}"
        if key[0] in changeable:
            area = difference.area() * old.dbu * old.dbu
            changed_boxes += [polygon.bbox() for polygon in difference.each()]
            print(f"GDS top layer {label}: may change, {area:.3f} um2 changed")
        elif not difference.is_empty():
            faults.append(f"GDS top layer {label}: {difference.count()} shapes differ")
        else:
            print(f"GDS top layer {label}: equal")

    # The mask layers that changed, flattened through the hierarchy in the changed places. A via's
    # landing counts only where it reaches past the shapes that were already drawn there.
    masks = []
    for number in sorted(changeable | landing):
        area = 0.0
        for box in changed_boxes:
            clip = db.Region(box)
            flat = []
            for layout, top in ((old, old_top), (new, new_top)):
                region = db.Region()
                for index in layout.layer_indexes():
                    if layout.get_info(index).layer == number:
                        region += db.Region(top.begin_shapes_rec_touching(index, box))
                flat.append(region.merged() & clip)
            area += (flat[0] ^ flat[1]).area() * old.dbu * old.dbu
        name = names_by_number.get(number, str(number))
        print(f"mask layer {name}: {area:.4f} um2 of the flattened layer differs in the changed places")
        if area > 0:
            masks.append(name)
    print(f"mask layers changed: {' '.join(masks) if masks else 'none'} ({len(changed_boxes)} changed places)")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--before-def", required=True)
    parser.add_argument("--after-def", required=True)
    parser.add_argument("--before-gds", required=True)
    parser.add_argument("--after-gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lyt", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--changeable", required=True, help="names of the layers that may change, by spaces")
    parser.add_argument("--landing", default="", help="names of the layers that may change inside via cells alone")
    args = parser.parse_args()

    names = layer_names(args.lyt)
    changeable = set()
    for name in args.changeable.split():
        if name not in names:
            stop(f"layer {name} is not in the layer map of {args.lyt}")
        changeable.add(names[name])
    landing = set()
    for name in args.landing.split():
        if name not in names:
            stop(f"layer {name} is not in the layer map of {args.lyt}")
        landing.add(names[name])
    names_by_number = {}
    for name, number in names.items():
        names_by_number.setdefault(number, name)
    print(f"layers that may change: {args.changeable} (GDS layers {' '.join(str(n) for n in sorted(changeable))}); "
          f"inside via cells alone: {args.landing or 'none'}")

    faults = compare_def(args.before_def, args.after_def)
    faults += compare_gds(args.before_gds, args.after_gds, args.top, changeable, landing, names_by_number)
    for fault in faults:
        print(f"FAIL  {fault}")
    if faults:
        print(f"metal-only check: FAIL ({len(faults)} faults)")
        sys.exit(1)
    print("metal-only check: PASS")


if __name__ == "__main__":
    main()
