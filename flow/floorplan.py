#!/usr/bin/env python3
import argparse
import fnmatch
import math
import re
import sys

# asap7 grid: site 0.054 x 0.270, vertical tracks M3 0.036, M5 0.048, horizontal M4 0.048, M6 0.064
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270
X_GRID = 0.432
Y_GRID = 0.540
TRACKS = {
    "M3": (0.036, 0.009),
    "M4": (0.048, 0.012),
    "M5": (0.048, 0.012),
    "M6": (0.064, 0.016),
    "M7": (0.064, 0.016),
}


def read_settings(path):
    settings = {}
    for line in open(path):
        source = re.match(r"\s*source\s+(flow/\S+\.tcl)\s*$", line)
        if source:
            settings.update(read_settings(source.group(1)))
            continue
        match = re.match(r"\s*set\s+(\w+)\s+(.*?)\s*$", line)
        if match:
            value = match.group(2)
            if value.startswith("{") and value.endswith("}"):
                value = value[1:-1]
            settings[match.group(1)] = value
    return settings


def read_macro_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[name] = (float(words[1]), float(words[3].rstrip(";")))
                name = None
    return sizes


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        self.ports = []
        self.directions = {}
        for match in re.finditer(r"^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s*)?([^;]+);", text, re.M):
            for name in match.group(5).split(","):
                name = name.strip()
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    step = 1 if high >= low else -1
                    bits = [f"{name}[{i}]" for i in range(low, high + step, step)]
                else:
                    bits = [name]
                self.ports.append((name, bits))
                self.directions[name] = match.group(1)
        self.instances = []
        pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);", re.M | re.S)
        for match in pattern.finditer(text):
            master, name, body = match.groups()
            if master in ("module", "input", "output", "inout", "wire", "assign"):
                continue
            self.instances.append((master, name.lstrip("\\"), body))

    def bits(self, patterns):
        chosen = []
        for pattern in patterns:
            for name, bits in self.ports:
                if fnmatch.fnmatchcase(name, pattern):
                    chosen.extend(bit for bit in bits if bit not in chosen)
        return chosen


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def snap_down(value, grid):
    return math.floor(value / grid + 1e-9) * grid


def snap_round(value, grid):
    return max(round(value / grid), 1) * grid


def on_track(value, layer):
    pitch, offset = TRACKS[layer]
    return round((value - offset) / pitch) * pitch + offset


def cell_area(netlist, sizes, patterns=None, exclude=(), blocks=()):
    area = 0.0
    for master, name, _ in netlist.instances:
        if master not in sizes or master in blocks:
            continue
        if patterns is not None and not any(fnmatch.fnmatchcase(name, p) for p in patterns):
            continue
        if any(fnmatch.fnmatchcase(name, p) for p in exclude):
            continue
        area += sizes[master][0] * sizes[master][1]
    return area


def strap_intervals(settings, layer, along):
    """Stretches of an edge where the supply straps of the pin layer lie, with a track of clearance."""
    strap = settings.get(f"PDN_STRAP_{layer}")
    if not strap:
        return []
    width, spacing, pitch, offset = (float(v) for v in strap.split())
    start = float(settings["CORE_MARGIN"]) + offset
    clearance = TRACKS[layer][0]
    intervals = []
    while start < along:
        for low in (start, start + width + spacing):
            intervals.append((low - clearance, low + width + clearance))
        start += pitch
    return intervals


def edge_pins(netlist, settings, edge, die, layers):
    order = netlist.bits(settings.get(f"PINS_{edge.upper()}", "").split())
    center = settings.get(f"PIN_CENTER_{edge.upper()}")
    if center:
        order.insert(len(order) // 2, center)
    if not order:
        return []
    width, height = die
    along = width if edge in ("north", "south") else height
    layer = layers["V"] if edge in ("north", "south") else layers["H"]
    pitch_grid = TRACKS[layer][0]
    span = float(settings.get("PIN_SPAN", "0.9")) * along
    pitch = snap_down(span / max(len(order) - 1, 1), pitch_grid)
    if pitch < 2 * pitch_grid:
        sys.exit(f"{edge} edge: {len(order)} pins do not fit on {layer} over {span:.1f} um")
    middle = on_track(along / 2, layer)
    first = middle - (len(order) // 2) * pitch
    blocked = strap_intervals(settings, layer, along)
    pins = []
    previous = -1.0
    for index, name in enumerate(order):
        position = max(first + index * pitch, previous + 2 * pitch_grid)
        while any(low <= position <= high for low, high in blocked):
            position += pitch_grid
        position = round(position, 4)
        previous = position
        if edge == "north":
            pins.append((name, layer, position, height))
        elif edge == "south":
            pins.append((name, layer, position, 0.0))
        elif edge == "west":
            pins.append((name, layer, 0.0, position))
        else:
            pins.append((name, layer, width, position))
    return pins


def plan_tile(netlist, sizes, settings):
    area = cell_area(netlist, sizes)
    core_area = area / (float(settings["CORE_UTILIZATION"]) / 100)
    aspect = float(settings.get("CORE_ASPECT_RATIO", "1.0"))
    core_width = snap_up(math.sqrt(core_area / aspect), X_GRID)
    core_height = snap_up(core_area / core_width, Y_GRID)
    margin = float(settings["CORE_MARGIN"])
    die = (round(core_width + 2 * margin, 4), round(core_height + 2 * margin, 4))
    plan = {
        "cell_area": area,
        "die_area": (0, 0, die[0], die[1]),
        "core_area": (margin, margin, round(margin + core_width, 4), round(margin + core_height, 4)),
        "tile_slots": [],
        "regions": [],
    }
    layers = {"V": settings["PIN_LAYER_V"], "H": settings["PIN_LAYER_H"]}
    plan["pins"] = []
    for edge in ("north", "south", "west", "east"):
        plan["pins"] += edge_pins(netlist, settings, edge, die, layers)
    return plan


def spine_wires(netlist, tiles, excluded_pins, merged_pins):
    tie_nets = set()
    for master, name, body in netlist.instances:
        if master.startswith("TIE"):
            tie_nets.update(re.findall(r"\.\w+\(\s*(\\?\S+?)\s*\)", body))
    nets = set()
    merged = {}
    for _, _, body in tiles:
        for pin, value in re.findall(r"\.(\w+)\((.*?)\)\s*(?=,\s*\.|$)", body, re.S):
            if pin in excluded_pins:
                continue
            if pin in merged_pins:
                merged[pin] = len([net for net in re.split(r"[{},\s]+", value) if net])
                continue
            for net in re.split(r"[{},\s]+", value):
                if net and not re.match(r"\d+'[bhd]", net) and net not in tie_nets:
                    nets.add(net)
    return len(nets) + sum(merged.values())


def plan_top(netlist, sizes, settings):
    block = settings["BLOCK_MASTER"]
    tile_width, tile_height = sizes[block]
    tiles = [entry for entry in netlist.instances if entry[0] == block]
    tiles.sort(key=lambda entry: int(re.search(r"\d+", entry[1]).group()))
    columns = int(settings["BLOCK_COLUMNS"])
    rows = math.ceil(len(tiles) / columns)
    utilization = float(settings["CORE_UTILIZATION"]) / 100

    west_units = settings["WEST_STRIP_UNITS"].split()
    control_units = settings["CONTROL_UNITS"].split()
    north_units = settings["NORTH_STRIP_UNITS"].split()
    north_area = cell_area(netlist, sizes, north_units, blocks=[block])
    control_area = cell_area(netlist, sizes, control_units, blocks=[block])
    west_area = cell_area(netlist, sizes, exclude=north_units, blocks=[block])

    excluded_pins = settings["SPINE_EXCLUDED_PINS"].split()
    merged_pins = settings["SPINE_MERGED_PINS"].split()
    wires_per_um = float(settings["SPINE_WIRES_PER_UM"])
    spines = []
    for first_row in range(0, rows, 2):
        members = [t for i, t in enumerate(tiles) if i // columns in (first_row, first_row + 1)]
        wires = spine_wires(netlist, members, excluded_pins, merged_pins)
        spines.append((wires, snap_up(wires / wires_per_um, Y_GRID)))

    column_channel = snap_up(float(settings["COLUMN_CHANNEL"]), X_GRID)
    west_channel = snap_up(float(settings["WEST_CHANNEL"]), X_GRID)
    row_channel = snap_up(float(settings["ROW_CHANNEL"]), Y_GRID)
    edge_x = snap_up(float(settings["EDGE_CHANNEL"]), X_GRID)
    edge_y = snap_up(float(settings["EDGE_CHANNEL"]), Y_GRID)
    margin = float(settings["CORE_MARGIN"])

    array_height = rows * tile_height + sum(width for _, width in spines) + (len(spines) - 1) * row_channel
    array_width = columns * tile_width + (columns - 1) * column_channel
    north_height = snap_up(north_area / utilization / (west_channel + array_width + edge_x), Y_GRID)
    core_height = snap_up(edge_y + array_height + row_channel + north_height, Y_GRID)
    strip_rounding = snap_round if settings.get("STRIP_ROUNDING") == "nearest" else snap_up
    west_width = strip_rounding(west_area / utilization / core_height, X_GRID)
    core_width = snap_up(west_width + west_channel + array_width + edge_x, X_GRID)

    cx, cy = margin, margin
    die = (round(core_width + 2 * margin, 4), round(core_height + 2 * margin, 4))
    array_x = cx + west_width + west_channel
    slots = []
    y = cy + edge_y
    row_y = []
    for row in range(rows):
        row_y.append(y)
        y += tile_height
        if row % 2 == 0:
            y += spines[row // 2][1]
        elif row < rows - 1:
            y += row_channel
    for index in range(len(tiles)):
        row, column = divmod(index, columns)
        orient = "R0" if row % 2 == 0 else "MX"
        slots.append((round(array_x + column * (tile_width + column_channel), 4), round(row_y[row], 4), orient))

    array_top = cy + edge_y + array_height
    north_box = (cx + west_width, round(cy + core_height - north_height, 4), round(cx + core_width, 4), round(cy + core_height, 4))
    west_top = cy + core_height
    control_height = snap_up(control_area / utilization / west_width, Y_GRID)
    middle = snap_down(cy + core_height / 2 - control_height / 2, Y_GRID) if spines else cy
    regions = [("north_strip", north_units, [north_box])] if north_area else []
    if control_area:
        regions.append(("control", control_units, [(cx, middle, cx + west_width, middle + control_height)]))
        west_boxes = [(cx, cy, cx + west_width, middle), (cx, middle + control_height, cx + west_width, west_top)]
    else:
        west_boxes = [(cx, cy, cx + west_width, west_top)]
    regions.append(("west_strip", west_units, west_boxes))
    strip_area = west_width * core_height + (north_box[2] - north_box[0]) * (north_box[3] - north_box[1])
    layers = {"V": settings["PIN_LAYER_V"], "H": settings["PIN_LAYER_H"]}
    pins = []
    for edge in ("north", "south", "west", "east"):
        pins += edge_pins(netlist, settings, edge, die, layers)
    return {
        "cell_area": cell_area(netlist, sizes, blocks=[block]),
        "strip_area": strip_area,
        "spine_wires": [wires for wires, _ in spines],
        "die_area": (0, 0, die[0], die[1]),
        "core_area": (cx, cy, round(cx + core_width, 4), round(cy + core_height, 4)),
        "tile_slots": slots,
        "regions": [(name, units, [tuple(round(v, 4) for v in box) for box in boxes]) for name, units, boxes in regions],
        "pins": pins,
        "array_top": array_top,
    }


def tcl_list(values):
    return "{" + " ".join(str(v) for v in values) + "}"


def write_plan(plan, path):
    lines = [
        f"set die_area {tcl_list(plan['die_area'])}",
        f"set core_area {tcl_list(plan['core_area'])}",
        "set block_slots {" + " ".join(tcl_list(slot) for slot in plan["tile_slots"]) + "}",
        "set regions {",
    ]
    for name, units, boxes in plan["regions"]:
        lines.append(f"  {{{name} {tcl_list(units)} {{{' '.join(tcl_list(box) for box in boxes)}}}}}")
    lines.append("}")
    lines.append("set pins {")
    for name, layer, x, y in plan["pins"]:
        lines.append(f"  {{{{{name}}} {layer} {x} {y}}}")
    lines.append("}")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Outline, pins, block slots and regions of one level.")
    parser.add_argument("--level", required=True, choices=["tile", "top"])
    parser.add_argument("--settings", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    sizes = read_macro_sizes(args.lef)
    netlist = Netlist(args.netlist)
    plan = plan_tile(netlist, sizes, settings) if args.level == "tile" else plan_top(netlist, sizes, settings)
    write_plan(plan, args.out)

    die = plan["die_area"]
    core = plan["core_area"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    print(f"die {die[2]:.3f} x {die[3]:.3f} um, cells {plan['cell_area']:.1f} um2, {len(plan['pins'])} pins")
    if args.level == "tile":
        print(f"utilization {100 * plan['cell_area'] / core_area:.1f}% of the core")
    else:
        print(f"utilization {100 * plan['cell_area'] / plan['strip_area']:.1f}% of the strips, spine wires {plan['spine_wires']}")


if __name__ == "__main__":
    main()
