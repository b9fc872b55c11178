"""Stream the final DEF to GDS, with the platform's cell layouts merged in."""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

# The banks have an abstract only and stay empty cells in the GDS.
EMPTY_ALLOWED = re.compile(r"^fakeram_")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", required=True, type=Path)
    parser.add_argument("--def", dest="def_file", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--top", default="apatite_hiz")
    args = parser.parse_args()

    platform = args.platform.resolve()
    lefs = [platform / "lef/asap7_tech_1x_201209.lef"]
    lefs += [platform / f"lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
    lefs.append(platform / "lef/fakeram_256x128.lef")
    gds_files = [platform / f"gds/asap7sc7p5t_28_{vt}_220121a.gds" for vt in ("R", "L", "SL")]

    # layer map and LEF/DEF options of the platform's technology
    # The .lyt names its LEFs relative to the DEF's folder; we give absolute
    # paths, since a LEF that is not found costs the GDS its vias with only
    # a warning.
    technology = db.Technology()
    technology.load(str(platform / "KLayout/asap7.lyt"))
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [str(lef) for lef in lefs]
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(str(args.def_file.resolve()), options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"no cell {args.top} in {args.def_file}")

    # Cell abstracts from the LEFs give way to the cells' layouts; the via
    # cells of the DEF stay.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for gds in gds_files:
        layout.read(str(gds))

    streamed = db.Layout()
    streamed.dbu = layout.dbu
    streamed_top = streamed.create_cell(args.top)
    streamed_top.copy_tree(top)

    empty = []
    for cell in streamed.each_cell():
        if cell.cell_index() == streamed_top.cell_index():
            continue
        if cell.is_empty() and not EMPTY_ALLOWED.match(cell.name):
            empty.append(cell.name)
    if empty:
        sys.exit(f"{len(empty)} cells have no layout, first {sorted(empty)[:5]}")

    streamed.write(str(args.out))
    print(f"wrote {args.out}: {streamed.cells()} cells")


if __name__ == "__main__":
    main()
