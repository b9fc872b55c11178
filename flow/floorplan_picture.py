"""Floorplan picture of a placed DEF, with the standard cells coloured by unit."""

import argparse
import os
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

STD_LEFS = [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
BANK_LEF = "fakeram_256x128.lef"
BANK_MASTER = "fakeram_256x128"
SKIPPED_MASTERS = re.compile(r"^(FILLER|TAPCELL)")

# units in drawing order, each with its legend text and colour
UNITS = [
    ("other", "rebuffer, remap, other", 0xB4B4B4),
    ("input", "u_input", 0x17BECF),
    ("bound", "u_bound", 0xD62728),
    ("lane0", "g_lane[0] with u_merge, banks", 0x1F5FD0),
    ("lane1", "g_lane[1] with u_merge, banks", 0xFF8C1A),
    ("lane2", "g_lane[2] with u_merge, banks", 0x2CA02C),
    ("lane3", "g_lane[3] with u_merge, banks", 0x9A4FD0),
    ("output", "u_output", 0xF06EC0),
    ("l2", "u_l2_pipe (L2 stages)", 0x9C9C10),
    ("hold", "hold buffers", 0x8C564B),
    ("scan", "scan enable tree, scan ports", 0x303030),
    ("clock", "clock tree, reset sync", 0xFFD21F),
    ("spare", "spare cells (spare_*), framed by cluster", 0x000000),
]

# first match wins, so the clock buffers named after a lane are not lane cells
UNIT_PATTERNS = [
    ("spare", re.compile(r"^spare_")),
    ("clock", re.compile(r"^(clkbuf|fabric_clock|bank_clock|u_raster_reset\.|u_fabric_reset\.)")),
    ("hold", re.compile(r"^hold")),
    ("scan", re.compile(r"^scan_")),
    ("input", re.compile(r"^u_input\.")),
    ("bound", re.compile(r"^u_bound\.")),
    ("output", re.compile(r"^u_output\.")),
    ("l2", re.compile(r"^u_l2_pipe\.")),
    ("lane0", re.compile(r"^g_lane\[0\]\.")),
    ("lane1", re.compile(r"^g_lane\[1\]\.")),
    ("lane2", re.compile(r"^g_lane\[2\]\.")),
    ("lane3", re.compile(r"^g_lane\[3\]\.")),
]

PIN_GROUPS = [
    ("L2 in", re.compile(r"^l2_in_")),
    ("L2 out", re.compile(r"^l2_out_")),
    ("raster in", re.compile(r"^ras_")),
    ("result out", re.compile(r"^res_")),
    ("scan in", re.compile(r"^scan_in")),
    ("scan out", re.compile(r"^scan_out")),
    ("control", re.compile(r".")),
]

BANK_NAME = re.compile(r"g_lane\[(\d+)\]\.u_lane\.g_bank\[(\d+)\]")


class InputError(Exception):
    pass


def unit_of(name):
    for unit, pattern in UNIT_PATTERNS:
        if pattern.match(name):
            return unit
    return "other"


def read_lef_sizes(paths):
    sizes = {}
    site_height = None
    for path in paths:
        try:
            text = path.read_text()
        except OSError as error:
            raise InputError(f"cannot read LEF {path}: {error}")
        found = 0
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", match.group(2), re.M)
            if not size:
                raise InputError(f"{path}: macro {match.group(1)} has no SIZE")
            sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
            found += 1
        if found == 0:
            raise InputError(f"{path}: no MACRO with an END found")
        site = re.search(r"^SITE\s+\S+.*?^\s*SIZE\s+[\d.]+\s+BY\s+([\d.]+)\s*;", text, re.S | re.M)
        if site:
            site_height = float(site.group(1))
    if BANK_MASTER not in sizes:
        raise InputError(f"no LEF defines {BANK_MASTER}")
    if site_height is None:
        raise InputError("no LEF defines the standard cell site")
    return sizes, site_height


def statements(lines):
    """DEF statements as token lists."""
    tokens = []
    for line in lines:
        words = line.split()
        # END lines carry no semicolon
        if not tokens and words[:1] == ["END"]:
            yield words
            continue
        for token in words:
            if token == ";":
                yield tokens
                tokens = []
            elif token.endswith(";"):
                tokens.append(token[:-1])
                yield tokens
                tokens = []
            else:
                tokens.append(token)
    if tokens:
        yield tokens


def placement(tokens):
    for keyword in ("PLACED", "FIXED", "COVER"):
        if keyword in tokens:
            at = tokens.index(keyword)
            if tokens[at + 1 : at + 5 : 3] != ["(", ")"]:
                raise InputError(f"cannot parse the location of {tokens[1]}")
            return int(tokens[at + 2]), int(tokens[at + 3]), tokens[at + 5]
    return None


def read_def(path):
    design = {"units": None, "die": None, "rows": [], "components": [], "pins": []}
    section = None
    expected = {}
    done = set()
    try:
        handle = path.open()
    except OSError as error:
        raise InputError(f"cannot read DEF {path}: {error}")

    with handle:
        for tokens in statements(handle):
            if not tokens:
                continue
            head = tokens[0]

            if section is None:
                if head == "UNITS" and tokens[1:3] == ["DISTANCE", "MICRONS"]:
                    design["units"] = int(tokens[3])
                elif head == "DIEAREA":
                    numbers = [int(t) for t in tokens[1:] if t not in ("(", ")")]
                    if len(numbers) != 4:
                        raise InputError(f"{path}: only a rectangular DIEAREA is drawn")
                    design["die"] = db.Box(*numbers)
                elif head == "ROW":
                    design["rows"].append(tokens)
                elif head in ("COMPONENTS", "PINS"):
                    section = head
                    expected[head] = int(tokens[1])
                continue

            if head == "END":
                done.add(section)
                section = None
                if len(done) == 2:
                    break
                continue
            if head != "-":
                raise InputError(f"{path}: cannot parse {section} entry: {' '.join(tokens[:8])}")

            name = tokens[1].replace("\\", "")
            if section == "COMPONENTS":
                where = placement(tokens)
                if where is None:
                    raise InputError(f"{path}: component {name} is not placed")
                design["components"].append((name, tokens[2], *where))
            else:
                if "SPECIAL" in tokens or "POWER" in tokens or "GROUND" in tokens:
                    design["pins"].append(None)
                    continue
                where = placement(tokens)
                if where is None:
                    raise InputError(f"{path}: pin {name} is not placed")
                design["pins"].append((name, where[0], where[1]))

    if design["units"] is None or design["die"] is None:
        raise InputError(f"{path}: UNITS or DIEAREA missing")
    for head in ("COMPONENTS", "PINS"):
        if head not in done:
            raise InputError(f"{path}: no complete {head} section")
    if len(design["components"]) != expected["COMPONENTS"]:
        raise InputError(f"{path}: {len(design['components'])} components read, "
                         f"{expected['COMPONENTS']} declared")
    if len(design["pins"]) != expected["PINS"]:
        raise InputError(f"{path}: {len(design['pins'])} pins read, {expected['PINS']} declared")
    design["pins"] = [pin for pin in design["pins"] if pin]
    return design


def core_box(rows, site_height, units):
    core = db.Box()
    height = round(site_height * units)
    for tokens in rows:
        try:
            x, y = int(tokens[3]), int(tokens[4])
            count, step = int(tokens[7]), int(tokens[11])
        except (IndexError, ValueError):
            raise InputError(f"cannot parse {' '.join(tokens)}")
        core += db.Box(x, y, x + count * step, y + height)
    if core.empty():
        raise InputError("DEF has no ROW")
    return core


def cell_box(x, y, orient, size, units):
    width, height = round(size[0] * units), round(size[1] * units)
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(x, y, x + width, y + height)


def add_text(shapes, text, x, y, height, anchor="left", rotate=False):
    generator = db.TextGenerator.default_generator()
    region = generator.text(text, 1.0, height / generator.dheight())
    box = region.bbox()
    shift_x = {"left": 0, "centre": -box.width() // 2, "right": -box.width()}[anchor]
    region.move(shift_x, -box.height() // 2)
    if rotate:
        region.transform(db.Trans(db.Trans.R90))
    region.move(x, y)
    shapes.insert(region)


def build(design, sizes, site_height):
    units = design["units"]
    die = design["die"]
    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("floorplan")
    um = units

    layers = {unit: layout.layer(index + 1, 0) for index, (unit, _, _) in enumerate(UNITS)}
    outline = layout.layer(100, 0)
    core_layer = layout.layer(101, 0)
    bank_layer = layout.layer(102, 0)
    pin_layer = layout.layer(103, 0)
    text_layer = layout.layer(104, 0)
    control_pin_layer = layout.layer(105, 0)
    cluster_layer = layout.layer(106, 0)

    # die and core
    top.shapes(outline).insert(db.Path([die.p1, db.Point(die.left, die.top), die.p2,
                                        db.Point(die.right, die.bottom), die.p1],
                                       round(0.6 * um)))
    core = core_box(design["rows"], site_height, units)
    top.shapes(core_layer).insert(db.Path([core.p1, db.Point(core.left, core.top), core.p2,
                                           db.Point(core.right, core.bottom), core.p1],
                                          round(0.3 * um)))

    # cells and banks
    counts = {unit: 0 for unit, _, _ in UNITS}
    banks = []
    clusters = {}
    for name, master, x, y, orient in design["components"]:
        if master not in sizes:
            raise InputError(f"component {name}: master {master} not in the LEFs")
        if SKIPPED_MASTERS.match(master):
            continue
        box = cell_box(x, y, orient, sizes[master], units)
        if master == BANK_MASTER:
            banks.append((name, box))
            continue
        unit = unit_of(name)
        counts[unit] += 1
        top.shapes(layers[unit]).insert(box)
        if unit == "spare":
            cluster = name.rsplit("_", 1)[0]
            clusters[cluster] = clusters.get(cluster, db.Box()) + box

    # A spare cell is a few sites wide, so each cluster gets a frame.
    margin = round(1.5 * um)
    for box in clusters.values():
        top.shapes(cluster_layer).insert(box.enlarged(margin, margin))

    for name, box in banks:
        top.shapes(bank_layer).insert(box)
        match = BANK_NAME.search(name)
        label = f"L{match.group(1)}/B{match.group(2)}" if match else name
        add_text(top.shapes(text_layer), label, box.center().x, box.center().y,
                 round(3.2 * um), "centre")

    # pins, drawn outwards from the die edge
    mark = round(4.0 * um)
    thick = round(0.35 * um)
    spans = {}
    for name, x, y in design["pins"]:
        group = next(label for label, pattern in PIN_GROUPS if pattern.match(name))
        edge = min((x - die.left, "W"), (die.right - x, "E"),
                   (y - die.bottom, "S"), (die.top - y, "N"))[1]
        if edge == "W":
            box = db.Box(die.left - mark, y - thick, die.left, y + thick)
        elif edge == "E":
            box = db.Box(die.right, y - thick, die.right + mark, y + thick)
        elif edge == "S":
            box = db.Box(x - thick, die.bottom - mark, x + thick, die.bottom)
        else:
            box = db.Box(x - thick, die.top, x + thick, die.top + mark)
        top.shapes(control_pin_layer if group == "control" else pin_layer).insert(box)
        spans.setdefault((group, edge), []).append(box)

    # label each pin group at its first run of marks, so that the raster
    # label does not sit on the control pins in the middle of the north edge
    label_height = round(3.6 * um)
    gap = round(1.5 * um)
    for (group, edge), boxes in spans.items():
        vertical = edge in ("W", "E")
        boxes.sort(key=lambda b: b.bottom if vertical else b.left)
        box = boxes[0]
        for next_box in boxes[1:]:
            distance = next_box.bottom - box.top if vertical else next_box.left - box.right
            if distance > round(5 * um):
                break
            box += next_box
        if edge == "W":
            add_text(top.shapes(text_layer), group, box.left - gap - label_height // 2,
                     box.center().y, label_height, "centre", rotate=True)
        elif edge == "E":
            add_text(top.shapes(text_layer), group, box.right + gap + label_height // 2,
                     box.center().y, label_height, "centre", rotate=True)
        elif edge == "N":
            add_text(top.shapes(text_layer), group, box.center().x,
                     box.top + gap + label_height // 2, label_height, "centre")
        else:
            add_text(top.shapes(text_layer), group, box.center().x,
                     box.bottom - gap - label_height // 2, label_height, "centre")

    # legend below the die, lanes in the first column
    texts = {unit: text for unit, text, _ in UNITS}
    texts["bank"] = f"{BANK_MASTER} bank Ln/Bm"
    texts["spare"] = f"{counts['spare']} spare cells (spare_*), {len(clusters)} clusters framed"
    legend = ["lane0", "lane1", "lane2", "lane3", "bank",
              "input", "bound", "output", "l2", "other",
              "clock", "hold", "scan"] + (["spare"] if clusters else [])
    rows = 5
    row_pitch = round(6.5 * um)
    columns = [die.left, die.left + die.width() * 38 // 100, die.left + die.width() * 68 // 100]
    swatch = round(4.0 * um)
    legend_height = round(3.8 * um)
    legend_top = die.bottom - round(16 * um)
    for index, unit in enumerate(legend):
        x = columns[index // rows]
        y = legend_top - (index % rows) * row_pitch
        layer = bank_layer if unit == "bank" else layers[unit]
        top.shapes(layer).insert(db.Box(x, y - swatch // 2, x + swatch, y + swatch // 2))
        if unit == "spare":
            frame = db.Box(x, y - swatch // 2, x + swatch, y + swatch // 2).enlarged(gap // 2, gap // 2)
            top.shapes(cluster_layer).insert(frame)
        add_text(top.shapes(text_layer), texts[unit], x + swatch + gap, y, legend_height)

    return layout, top, layers, counts


def layer_props(layer_index, layout, colour, frame=None, hollow=False, width=1):
    props = lay.LayerProperties()
    props.source_layer = layout.get_info(layer_index).layer
    props.source_datatype = 0
    props.fill_color = colour
    props.frame_color = colour if frame is None else frame
    props.dither_pattern = 1 if hollow else 0
    props.width = width
    return props


def render(layout, top, layers, out, width):
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()

    # later entries of the layer list are painted on top
    stack = [(layers[unit], dict(colour=colour)) for unit, _, colour in UNITS]
    stack += [
        (layout.layer(103, 0), dict(colour=0x000000)),
        (layout.layer(105, 0), dict(colour=0xE00000)),
        (layout.layer(101, 0), dict(colour=0x707070)),
        (layout.layer(100, 0), dict(colour=0x000000)),
        (layout.layer(102, 0), dict(colour=0xF2F2F2, frame=0x000000, width=2)),
        (layout.layer(104, 0), dict(colour=0x000000)),
        (layout.layer(106, 0), dict(colour=0xFFFFFF, frame=0x000000, hollow=True, width=2)),
    ]
    for layer_index, style in stack:
        view.insert_layer(view.end_layers(), layer_props(layer_index, layout, **style))

    frame = top.bbox().enlarged(round(3 / layout.dbu), round(3 / layout.dbu))
    height = round(width * frame.height() / frame.width())
    view.save_image_with_options(str(out), width, height, 0, 2, 0,
                                 frame.to_dtype(layout.dbu), False)


def main():
    default_lef_dir = Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")) / "lef"
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, type=Path)
    parser.add_argument("--lef-dir", type=Path, default=default_lef_dir)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    try:
        sizes, site_height = read_lef_sizes([args.lef_dir / name for name in STD_LEFS + [BANK_LEF]])
        design = read_def(args.def_file)
        layout, top, layers, counts = build(design, sizes, site_height)
    except (InputError, ValueError, IndexError, UnicodeDecodeError) as error:
        print(f"floorplan_picture: {error}", file=sys.stderr)
        return 1

    args.out.parent.mkdir(parents=True, exist_ok=True)
    render(layout, top, layers, args.out, args.width)
    if not args.out.is_file() or args.out.stat().st_size == 0:
        print(f"floorplan_picture: no image written to {args.out}", file=sys.stderr)
        return 1
    for unit, _, _ in UNITS:
        print(f"{unit:8} {counts[unit]:7d}")
    print(f"wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
