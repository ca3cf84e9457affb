#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys
import tomllib

from floorplan import Netlist, read_settings

KIT_LEFS = [
    "platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
]
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
GRID = 0.001
ORIENT_OF_DEF = {"N": "R0", "FS": "MX", "S": "R180", "FN": "MY"}


def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "pins": {}, "class": ""}
            elif name and words[0] == "CLASS" and pin is None:
                masters[name]["class"] = " ".join(words[1:])
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION":
                masters[name]["pins"][pin] = words[1]
            elif name and words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return masters


class Def:
    def __init__(self, path):
        text = open(path).read()
        self.dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
        self.die = [v / self.dbu for v in die]
        self.rows = [
            (float(x) / self.dbu, float(y) / self.dbu, int(count) * float(step) / self.dbu)
            for x, y, count, step in re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)
        ]
        self.components = {}
        section = self.section(text, "COMPONENTS")
        for match in re.finditer(r"- (\S+) (\S+)(.*?);", section, re.S):
            name, master, rest = match.groups()
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
            location = (int(place.group(2)) / self.dbu, int(place.group(3)) / self.dbu, place.group(4)) if place else None
            self.components[name] = (master, location)
        self.pins = {}
        section = self.section(text, "PINS")
        for match in re.finditer(r"- (\S+) \+ NET (\S+)(.*?);", section, re.S):
            name, _, rest = match.groups()
            direction = re.search(r"DIRECTION (\w+)", rest)
            layers = re.findall(r"LAYER (\S+)", rest)
            place = re.search(r"(PLACED|FIXED) \( (-?\d+) (-?\d+) \)", rest)
            self.pins[name.replace("\\", "")] = {
                "direction": direction.group(1) if direction else "",
                "layers": layers,
                "location": (int(place.group(2)) / self.dbu, int(place.group(3)) / self.dbu) if place else None,
                "special": "+ SPECIAL" in rest,
            }
        self.nets = {}
        section = self.section(text, "NETS")
        for match in re.finditer(r"- (\S+)(.*?);", section, re.S):
            name, rest = match.groups()
            self.nets[name] = re.findall(r"\( (\S+) (\S+) \)", rest)
        self.regions = {}
        section = self.section(text, "REGIONS")
        for match in re.finditer(r"- (\S+)((?: \( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \))+)", section):
            boxes = [int(v) / self.dbu for v in re.findall(r"-?\d+", match.group(2))]
            self.regions[match.group(1)] = [boxes[i:i + 4] for i in range(0, len(boxes), 4)]
        self.groups = {}
        section = self.section(text, "GROUPS")
        for match in re.finditer(r"- (\S+)(.*?)(?:\+ REGION (\S+))?\s*;", section, re.S):
            self.groups[match.group(1)] = (match.group(2).split(), match.group(3))

    @staticmethod
    def section(text, name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        return match.group(1) if match else ""


class Checker:
    def __init__(self):
        self.faults = []
        self.notes = []

    def require(self, condition, fault):
        if not condition:
            self.faults.append(fault)

    def note(self, text):
        self.notes.append(text)


def cell_box(design, masters, name):
    master, location = design.components[name]
    width, height = masters[master]["size"]
    x, y, orient = location
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def unescape(name):
    return name.replace("\\", "")


def check_utilization(design, masters, settings, check, level, netlist):
    target = float(settings["CORE_UTILIZATION"])
    limit = float(settings["PLACED_UTILIZATION_LIMIT"])
    strips = [box for boxes in design.regions.values() for box in boxes]
    area = 0.0
    for name, (master, location) in design.components.items():
        info = masters.get(master)
        if not info or not info["class"].startswith("CORE") or "WELLTAP" in info["class"] or location is None:
            continue
        if level == "top":
            x1, y1, x2, y2 = cell_box(design, masters, name)
            if not any(b[0] - GRID <= x1 and x2 <= b[2] + GRID and b[1] - GRID <= y1 and y2 <= b[3] + GRID for b in strips):
                continue
        area += info["size"][0] * info["size"][1]
    if level == "tile":
        room = sum(width for _, _, width in design.rows) * 0.270
        where = "the core"
    else:
        room = sum((b[2] - b[0]) * (b[3] - b[1]) for b in strips)
        where = "the strips"
    check.require(room > 0, f"no room in {where}")
    if room:
        synthesized = sum(masters[master]["size"][0] * masters[master]["size"][1]
                          for master, _, _ in netlist.instances
                          if master in masters and masters[master]["class"].startswith("CORE"))
        start = 100 * synthesized / room
        used = 100 * area / room
        check.note(f"utilization of {where}: {start:.1f}% synthesized, {used:.1f}% placed there")
        check.require(abs(start - target) <= 2.0, f"starting utilization of {where} {start:.1f}%, the target is {target:.0f}%")
        check.require(used <= limit, f"placed utilization of {where} {used:.1f}% is over {limit:.0f}%")


def check_pins(design, settings, check, level):
    x1, y1, x2, y2 = design.die
    sides = {}
    for name, pin in design.pins.items():
        if pin["special"] or pin["location"] is None:
            continue
        x, y = pin["location"]
        side = "north" if abs(y - y2) < 0.5 else "south" if abs(y - y1) < 0.5 else "west" if abs(x - x1) < 0.5 else "east" if abs(x - x2) < 0.5 else "inside"
        sides[name] = side
        layer = pin["layers"][0] if pin["layers"] else "?"
        check.require(
            layer in LAYER_ORDER and LAYER_ORDER.index(layer) <= LAYER_ORDER.index(settings["MAX_ROUTING_LAYER"]),
            f"pin {name} on {layer}, above {settings['MAX_ROUTING_LAYER']}")
    def listed_on(name, edge):
        patterns = settings.get(f"PINS_{edge.upper()}", "").split() + [settings.get(f"PIN_CENTER_{edge.upper()}", "")]
        return any(fnmatch.fnmatchcase(name.split("[")[0], pattern) for pattern in patterns if pattern)

    for edge in ("north", "south", "west", "east"):
        center = settings.get(f"PIN_CENTER_{edge.upper()}")
        for name, side in sides.items():
            if listed_on(name, edge):
                check.require(side == edge, f"pin {name} lies on the {side} edge, not {edge}")
        if center:
            x, y = design.pins[center]["location"]
            middle, position, length = ((x1 + x2) / 2, x, x2 - x1) if edge in ("north", "south") else ((y1 + y2) / 2, y, y2 - y1)
            check.require(abs(position - middle) <= 0.02 * length,
                          f"{center} lies {position - middle:+.1f} um from the middle of the {edge} edge")
    for name in sides:
        check.require(any(listed_on(name, edge) for edge in ("north", "south", "west", "east")),
                      f"pin {name} has no edge in the settings")
    if level == "tile":
        used = set(sides.values())
        check.require(used == {"north"}, f"tile pins lie on {sorted(used)}, not on the north edge alone")
    check.note(f"{len(sides)} signal pins, by edge: " + ", ".join(
        f"{edge} {list(sides.values()).count(edge)}" for edge in ("north", "south", "west", "east")))


def check_routing_layers(settings, limits, check):
    top_layer = limits.get("routing", {}).get("top_layer")
    check.require(top_layer is not None, "the limits name no routing top layer")
    if top_layer:
        check.require(settings["MAX_ROUTING_LAYER"] == top_layer,
                      f"routing stops at {settings['MAX_ROUTING_LAYER']}, the limit is {top_layer}")


def check_blocks(design, masters, settings, check):
    block = settings["BLOCK_MASTER"]
    tiles = sorted(((name, location) for name, (master, location) in design.components.items() if master == block),
                   key=lambda entry: int(re.search(r"\d+", entry[0]).group()))
    columns = int(settings["BLOCK_COLUMNS"])
    check.require(len(tiles) > 0, "no hardened tiles placed")
    halo = float(settings["BLOCK_HALO"])
    boxes = []
    for index, (name, location) in enumerate(tiles):
        check.require(location is not None, f"{name} is not placed")
        if location is None:
            continue
        row = index // columns
        orient = ORIENT_OF_DEF.get(location[2], location[2])
        wanted = "R0" if row % 2 == 0 else "MX"
        check.require(orient == wanted, f"{unescape(name)} in row {row} is {orient}, not {wanted}")
        boxes.append((row, index % columns, cell_box(design, masters, name)))
    channels = []
    for row, column, box in boxes:
        for other_row, other_column, other in boxes:
            if other_row == row and other_column == column + 1:
                channels.append(("column", other[0] - box[2]))
            if other_column == column and other_row == row + 1 and row % 2 == 1:
                channels.append(("row", other[1] - box[3]))
    for kind, width in channels:
        check.require(0 < width <= 10.0, f"{kind} channel of {width:.2f} um, not above 0 and at most 10")
    if channels:
        check.note("channels: " + ", ".join(sorted({f"{kind} {width:.2f} um" for kind, width in channels})))
    keepouts = [(box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo) for _, _, box in boxes]
    intruders = 0
    for name, (master, location) in design.components.items():
        info = masters.get(master)
        if master == block or location is None or not info or not info["class"].startswith("CORE"):
            continue
        x1, y1, x2, y2 = cell_box(design, masters, name)
        if any(x1 < k[2] - GRID and x2 > k[0] + GRID and y1 < k[3] - GRID and y2 > k[1] + GRID for k in keepouts):
            intruders += 1
    check.require(intruders == 0, f"{intruders} cells within the {halo} um keep-out of the tiles")


def check_regions(design, masters, check):
    for group, (members, region) in design.groups.items():
        boxes = design.regions.get(region or group, [])
        outside = 0
        for name in members:
            if name not in design.components or design.components[name][1] is None:
                continue
            x1, y1, x2, y2 = cell_box(design, masters, name)
            cx, cy = (x1 + x2) / 2, (y1 + y2) / 2
            if not any(b[0] <= cx <= b[2] and b[1] <= cy <= b[3] for b in boxes):
                outside += 1
        check.require(outside == 0, f"{outside} cells of {group} lie outside its region")
        check.note(f"region {group}: {len(members)} cells")


def check_chains(design, masters, settings, check):
    driver = {}
    loads = {}
    for net, terms in design.nets.items():
        for inst, pin in terms:
            if inst == "PIN":
                direction = design.pins.get(unescape(pin), {}).get("direction", "")
                outward = direction == "INPUT"
            else:
                master = design.components.get(inst, ("", None))[0]
                outward = masters.get(master, {}).get("pins", {}).get(pin) == "OUTPUT"
            if outward:
                driver[net] = (inst, pin)
            else:
                loads.setdefault(net, []).append((inst, pin))
    net_of = {}
    for net, terms in design.nets.items():
        for term in terms:
            net_of[term] = net

    def predecessor(term):
        seen = 0
        while seen < 64:
            net = net_of.get(term)
            if net is None or net not in driver:
                return None
            inst, pin = driver[net]
            master = design.components.get(inst, ("", None))[0]
            if re.match(r"(BUF|INV|HB)", master):
                term = (inst, "A")
                seen += 1
                continue
            return driver[net]
        return None

    scan_flops = {name for name, (master, _) in design.components.items() if master.startswith("SDFH")}
    block = settings.get("BLOCK_MASTER")
    blocks = sorted((name for name, (master, _) in design.components.items() if master == block),
                    key=lambda name: int(re.search(r"\d+", name).group()))
    covered = set()
    lengths = {}
    for group in re.findall(r"\{(\S+) \{([\d ]+)\}\}", settings["SCAN_GROUPS"]):
        clock, ports = group[0], [int(p) for p in group[1].split()]
        for chain, port in enumerate(ports):
            term = ("PIN", f"scan_out[{port}]")
            flops = 0
            hops = 0
            through = clock == settings.get("SCAN_BLOCK_CLOCK") and blocks
            expected_blocks = list(reversed(blocks)) if through else []
            while True:
                source = predecessor(term)
                if source is None:
                    check.require(False, f"chain {port} breaks at {unescape(term[0])}/{term[1]}")
                    break
                inst, pin = source
                if inst == "PIN":
                    check.require(unescape(pin) == f"scan_in[{port}]", f"chain {port} starts at {unescape(pin)}")
                    break
                if inst in scan_flops:
                    if inst in covered:
                        check.require(False, f"{unescape(inst)} sits on two chains")
                        break
                    covered.add(inst)
                    flops += 1
                    term = (inst, "SI")
                elif design.components[inst][0] == block:
                    wanted = expected_blocks.pop(0) if expected_blocks else None
                    check.require(inst == wanted and unescape(pin) == f"scan_out[{chain}]",
                                  f"chain {port} passes {unescape(inst)}/{unescape(pin)} out of order")
                    term = (inst, f"scan_in[{chain}]")
                    hops += 1
                else:
                    check.require(False, f"chain {port} meets {unescape(inst)}/{pin}")
                    break
            check.require(not expected_blocks, f"chain {port} misses {len(expected_blocks)} tiles")
            lengths[port] = flops
            check.note(f"chain {port}: {flops} flops" + (f", {hops} tiles" if hops else ""))
    missing = scan_flops - covered
    check.require(not missing, f"{len(missing)} scan flops on no chain, such as {unescape(next(iter(missing)))}" if missing else "")
    if lengths:
        for group in re.findall(r"\{(\S+) \{([\d ]+)\}\}", settings["SCAN_GROUPS"]):
            sizes = [lengths[int(p)] for p in group[1].split() if int(p) in lengths]
            check.require(max(sizes) - min(sizes) <= 1, f"chains of {group[0]} are unbalanced: {sizes}")
    plain = [name for name, (master, _) in design.components.items() if master.startswith("DFF")]
    check.note(f"flops kept off the chains: {len(plain)}")
    expected_plain = int(settings.get("SCAN_PLAIN_FLOPS", "0"))
    check.require(len(plain) == expected_plain, f"{len(plain)} flops without scan, {expected_plain} expected")


def main():
    parser = argparse.ArgumentParser(description="Holds a placed level to its floorplan and scan targets.")
    parser.add_argument("--level", required=True, choices=["tile", "top"])
    parser.add_argument("--settings", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--netlist", required=True, help="the synthesized netlist, for the starting utilization")
    parser.add_argument("--lef", action="append", default=[])
    args = parser.parse_args()

    settings = read_settings(args.settings)
    limits = tomllib.load(open(args.limits, "rb"))
    masters = read_lef([os.path.join(os.environ["FLOW_HOME"], lef) for lef in KIT_LEFS] + args.lef)
    design = Def(args.def_file)
    check = Checker()

    check_routing_layers(settings, limits, check)
    check_utilization(design, masters, settings, check, args.level, Netlist(args.netlist))
    check_pins(design, settings, check, args.level)
    if args.level == "top":
        check_blocks(design, masters, settings, check)
        check_regions(design, masters, check)
    else:
        width, height = design.die[2] - design.die[0], design.die[3] - design.die[1]
        check.require(0.8 <= width / height <= 1.25, f"tile of {width:.1f} x {height:.1f} um is not square-ish")
    check_chains(design, masters, settings, check)

    for note in check.notes:
        print(note)
    for fault in check.faults:
        print(f"FAULT {fault}")
    if check.faults:
        print(f"{args.def_file}: {len(check.faults)} faults against the floorplan and scan targets")
        sys.exit(1)
    print(f"{args.def_file}: floorplan and scan targets met")


if __name__ == "__main__":
    main()
