#!/usr/bin/env python3
"""Masks that differ between two GDS files of one block, layer by layer."""

import argparse
import re
import sys
from collections import Counter

import klayout.db as db


def top_shapes(layout, cell):
    """Shapes of the top cell by layer, as polygons in database units."""
    shapes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        found = Counter()
        for shape in cell.shapes(index).each():
            if shape.is_text():
                found[("text", shape.text_string, shape.text_trans.disp.x, shape.text_trans.disp.y)] += 1
            elif shape.is_polygon() or shape.is_box() or shape.is_path():
                found[("polygon", str(shape.polygon))] += 1
        if found:
            shapes[(info.layer, info.datatype)] = found
    return shapes


# Vias are written as cells of their own in the top: they belong to the
# wiring, not to the base layers.
VIA = re.compile(r"^VIA_")


def instances(cell, layout, vias):
    found = Counter()
    for instance in cell.each_inst():
        name = layout.cell(instance.cell_index).name
        if bool(VIA.search(name)) == vias:
            found[(name, str(instance.trans))] += 1
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--layer-properties", help="KLayout layer properties (.lyp) that name the layers")
    parser.add_argument("--out", required=True)
    parser.add_argument("--move-one-cell", action="store_true", help="the bad case: one placed cell of the changed layout moved by a site")
    args = parser.parse_args()

    names = {}
    if args.layer_properties:
        for found in re.finditer(r"<name>\s*(\d+)\s*/\s*(\d+)\s+([^<]*)</name>", open(args.layer_properties).read()):
            names[(int(found.group(1)), int(found.group(2)))] = found.group(3).strip().replace(" ", "_")

    layouts = []
    for path in (args.base, args.changed):
        layout = db.Layout()
        try:
            layout.read(path)
        except RuntimeError as error:
            print(f"FAIL cannot read {path}: {error}")
            return 1
        tops = layout.top_cells()
        if len(tops) != 1:
            print(f"FAIL {path} has {len(tops)} top cells")
            return 1
        layouts.append((layout, tops[0]))

    (base, base_top), (changed, changed_top) = layouts
    if args.move_one_cell:
        for instance in changed_top.each_inst():
            name = changed.cell(instance.cell_index).name
            if not VIA.search(name) and "_ASAP7_" in name:
                instance.transform(db.Trans(db.Vector(54, 0)))
                print(f"bad case: {name} moved by 54 nm")
                break
    failures = []
    if base_top.name != changed_top.name:
        failures.append(f"top cells differ: {base_top.name} and {changed_top.name}")
    if base.dbu != changed.dbu:
        failures.append("database units differ")

    # Cells placed in the top: the same masters in the same places means
    # that no cell, fill included, was added, removed, moved or resized.
    base_cells = instances(base_top, base, False)
    changed_cells = instances(changed_top, changed, False)
    cells_only_base = sum((base_cells - changed_cells).values())
    cells_only_changed = sum((changed_cells - base_cells).values())
    base_vias = instances(base_top, base, True)
    changed_vias = instances(changed_top, changed, True)
    via_rows = Counter()
    for (name, _), count in (base_vias - changed_vias).items():
        via_rows[(name, "removed")] += count
    for (name, _), count in (changed_vias - base_vias).items():
        via_rows[(name, "added")] += count

    # Each cell's own layout must be the same too.
    cells_redrawn = []
    for cell in changed.each_cell():
        if cell.cell_index() == changed_top.cell_index():
            continue
        other = base.cell(cell.name)
        if other is None:
            continue
        if top_shapes(changed, cell) != top_shapes(base, other):
            cells_redrawn.append(cell.name)

    base_shapes = top_shapes(base, base_top)
    changed_shapes = top_shapes(changed, changed_top)
    rows = []
    for key in sorted(set(base_shapes) | set(changed_shapes)):
        old = base_shapes.get(key, Counter())
        new = changed_shapes.get(key, Counter())
        removed = sum((old - new).values())
        added = sum((new - old).values())
        rows.append((key, names.get(key, "-"), sum(old.values()), removed, added))

    with open(args.out, "w") as out:
        out.write("layer\tdatatype\tname\tshapes_base\tremoved\tadded\tchanged\n")
        for (layer, datatype), name, count, removed, added in rows:
            out.write(f"{layer}\t{datatype}\t{name}\t{count}\t{removed}\t{added}\t{'yes' if removed or added else 'no'}\n")

        out.write("via_cell\tremoved\tadded\n")
        for via in sorted({name for name, _ in via_rows}):
            out.write(f"{via}\t{via_rows[(via, 'removed')]}\t{via_rows[(via, 'added')]}\n")

    changed_layers = [f"{name}({layer}/{datatype})" for (layer, datatype), name, _, removed, added in rows if removed or added]
    changed_layers += sorted({name for name, _ in via_rows})
    print(f"cells placed in the top: {sum(base_cells.values())} in the base, {cells_only_base} only there, "
          f"{cells_only_changed} only in the changed layout; cell layouts redrawn: {len(cells_redrawn)}; "
          f"via cells: {sum(base_vias.values())} in the base, {sum((base_vias - changed_vias).values())} removed, "
          f"{sum((changed_vias - base_vias).values())} added")
    print(f"masks changed: {', '.join(changed_layers) or 'none'}")
    for failure in failures:
        print(f"FAIL {failure}")
    if cells_only_base or cells_only_changed or cells_redrawn:
        print(f"FAIL the base layers differ: cells placed or drawn differently ({', '.join(cells_redrawn[:3])})")
        return 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
