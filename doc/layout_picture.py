"""Floorplan picture of the routed top level, with the units in colour.

Reads the final DEF of both levels and the cell sizes from the LEF files, and draws each placed cell as
a box coloured by the unit that holds it; no metal is drawn. Registers keep their unit's name in the
netlist; the other synthesized gates take the unit that most of their net neighbours belong to. Cells
that the layout added (repeaters, hold buffers, port buffers) are grey, the clock tree yellow and the
spare cells red. Each tile copy is drawn in its own orientation, with its outline.

    $PYTHON_EXE doc/layout_picture.py --top-def build/kiosk_top/final.def \
      --tile-def build/kiosk_tile/final.def --lef LEF ... --out doc/layout.png
"""
import argparse
import re
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay

TOP_UNITS = {"u_llr_store": "#3f7fff", "u_control": "#ff9f1f", "u_output": "#2fcf4f", "u_axil_regs": "#ff3fff"}
TILE_UNITS = {"u_datapath": "#1fafaf", "u_posterior": "#9f6fff", "u_check": "#bfbf2f",
              "u_metric": "#ff6f6f", "u_control": "#cf7f2f"}
ADDED = ("rebuffer", "hold", "load_slew", "max_length", "input", "output", "remap", "wire", "split")
CLOCK = "#ffff00"
SPARE = "#ff0000"
REPAIR = "#808080"
OUTLINE = "#ffffff"
SKIPPED = ("FILLER", "TAP", "PHY", "DECAP")
ORIENT = {"N": db.Trans.R0, "S": db.Trans.R180, "FN": db.Trans.M90, "FS": db.Trans.M0,
          "W": db.Trans.R90, "E": db.Trans.R270, "FW": db.Trans.M45, "FE": db.Trans.M135}


def read_sizes(lefs):
    sizes = {}
    for lef in lefs:
        macro = None
        with open(lef) as stream:
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    """Die, units per micron, placed components and the nets' connections."""
    components = {}
    nets = []
    units = 1000
    die = None
    section = None
    net = None
    connecting = False
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(w) for w in words if re.fullmatch(r"-?\d+", w)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                match = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if not match:
                    raise SystemExit(f"{path}: unplaced component {words[1]}")
                components[words[1]] = (words[2], int(match.group(2)), int(match.group(3)), match.group(4))
            elif section == "NETS":
                if words[0] == "-":
                    net = []
                    nets.append(net)
                    connecting = True
                    line = line.split(None, 2)[2] if len(words) > 2 else ""
                if connecting:
                    head = line.split("+")[0].split(";")[0]
                    net.extend(inst for inst, _ in re.findall(r"\( (\S+) (\S+) \)", head) if inst != "PIN")
                    if "+" in line or ";" in line:
                        connecting = False
    if die is None:
        raise SystemExit(f"{path}: no DIEAREA")
    return units, die, components, nets


def plain(name):
    return name.replace("\\", "")


def classify(components, nets, units, tile_master):
    """Unit of each drawn component: a unit name, 'clock', 'spare', 'repair' or 'tile'."""
    kind = {}
    for name, (master, *_rest) in components.items():
        text = plain(name)
        if text.startswith(SKIPPED) or master.startswith(SKIPPED):
            continue
        if master == tile_master:
            kind[name] = "tile"
        elif text.startswith("clkbuf") or text.startswith("clkload") or master.startswith("ICG"):
            kind[name] = "clock" if text.startswith("clk") else None
        elif text.startswith("spare_"):
            kind[name] = "spare"
        elif text.split(".")[0].split("/")[0] in units:
            kind[name] = text.split(".")[0].split("/")[0]
        elif text.startswith(ADDED):
            kind[name] = "repair"
        else:
            kind[name] = None
    # gates without a unit name take their neighbours' unit
    neighbours = defaultdict(list)
    for net in nets:
        if 2 <= len(net) <= 24:
            for inst in net:
                neighbours[inst].extend(other for other in net if other != inst)
    for _ in range(30):
        changed = False
        for name in [n for n, k in kind.items() if k is None]:
            votes = Counter(kind.get(other) for other in neighbours[name])
            votes = Counter({k: v for k, v in votes.items() if k in units})
            if votes:
                kind[name] = votes.most_common(1)[0][0]
                changed = True
        if not changed:
            break
    return {name: (k if k is not None else "repair") for name, k in kind.items()}


def draw_cells(layout, cell, components, kind, sizes, dbu_per_def, layers):
    for name, unit in kind.items():
        if unit == "tile":
            continue
        master, x, y, _orient = components[name]
        if master not in sizes:
            raise SystemExit(f"no size for {master}")
        width, height = sizes[master]
        box = db.Box(round(x * dbu_per_def), round(y * dbu_per_def),
                     round(x * dbu_per_def + width / layout.dbu), round(y * dbu_per_def + height / layout.dbu))
        cell.shapes(layers[unit]).insert(box)


def outline(cell, layer, die, scale):
    """A frame 0.6 um wide just inside the die."""
    left, bottom, right, top = (round(value * scale) for value in die)
    cell.shapes(layer).insert(db.Path([db.Point(left + 300, bottom + 300), db.Point(right - 300, bottom + 300),
                                       db.Point(right - 300, top - 300), db.Point(left + 300, top - 300),
                                       db.Point(left + 300, bottom + 300)], 600))


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--tile-def", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--tile", default="kiosk_tile")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=480)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    layout = db.Layout()
    layout.dbu = 0.001
    colours = {}
    layers = {}
    for number, (unit, colour) in enumerate(list(TOP_UNITS.items()) + [("tile_" + u, c) for u, c in TILE_UNITS.items()]
                                            + [("clock", CLOCK), ("spare", SPARE), ("repair", REPAIR),
                                               ("outline", OUTLINE)]):
        layers[unit] = layout.layer(100 + number, 0)
        colours[unit] = colour

    # one tile, its units in colour
    tile_units, tile_die, tile_components, tile_nets = read_def(args.tile_def)
    tile_kind = classify(tile_components, tile_nets, set(TILE_UNITS), None)
    tile_kind = {name: ("tile_" + unit if unit in TILE_UNITS else unit) for name, unit in tile_kind.items()}
    tile_cell = layout.create_cell(args.tile)
    draw_cells(layout, tile_cell, tile_components, tile_kind, sizes, 1000 / tile_units, layers)
    outline(tile_cell, layers["outline"], tile_die, 1000 / tile_units)

    # the top, with the tile copies in their orientations
    top_units, top_die, top_components, top_nets = read_def(args.top_def)
    top_kind = classify(top_components, top_nets, set(TOP_UNITS), args.tile)
    top_cell = layout.create_cell("kiosk_top")
    draw_cells(layout, top_cell, top_components, top_kind, sizes, 1000 / top_units, layers)
    tile_box = db.Box(*(round(value * 1000 / tile_units) for value in tile_die))
    copies = 0
    for name, unit in top_kind.items():
        if unit != "tile":
            continue
        _master, x, y, orient = top_components[name]
        rotation = db.Trans(ORIENT[orient], 0, 0)
        moved = tile_box.transformed(rotation)
        offset = db.Trans(round(x * 1000 / top_units) - moved.left, round(y * 1000 / top_units) - moved.bottom)
        top_cell.insert(db.CellInstArray(tile_cell.cell_index(), offset * rotation))
        copies += 1
    outline(top_cell, layers["outline"], top_die, 1000 / top_units)

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.create_layout(False)
    view.cellview(index).layout().assign(layout)
    view.select_cell(view.cellview(index).layout().cell("kiosk_top").cell_index(), index)
    view.clear_layers()
    for unit, layer in layers.items():
        info = layout.get_info(layer)
        properties = lay.LayerPropertiesNode()
        properties.source = f"{info.layer}/{info.datatype}@1"
        colour = int(colours[unit].lstrip("#"), 16)
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
        properties.width = 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    box = top_cell.dbbox()
    height = int(args.width * box.height() / box.width())
    view.save_image(args.out, args.width, height)

    counts = Counter(top_kind.values())
    tile_counts = Counter(tile_kind.values())
    print(f"{args.out}: {copies} tile copies; top cells by unit " +
          ", ".join(f"{unit} {count}" for unit, count in sorted(counts.items()) if unit != "tile") +
          "; tile cells by unit " + ", ".join(f"{unit} {count}" for unit, count in sorted(tile_counts.items())))
    if copies == 0:
        raise SystemExit("no tile copy placed in the top")


if __name__ == "__main__":
    main()
