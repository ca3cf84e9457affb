#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
from collections import defaultdict

from wire_over_tiles import DefReader, LAYERS, LayoutError, clip, fail, read_tech_lef, table, wire_rect

CHECKS = [("func", "setup", "SS"), ("func", "hold", "FF"), ("shift", "setup", "SS"), ("shift", "hold", "FF")]
ENDPOINT = re.compile(r"^(\S+) \(([^)]*)\)\s+(\S+) \(([^)]*)\)\s+(-?\d+\.\d+)$")
SUMMARY = re.compile(r"^setup (\S+) (\S+) hold (\S+) (\S+)$")
CLOCK = re.compile(r"^clock (\S+) mean (\S+) reference (\S+)$")
MAPPED = re.compile(r"^\*\d+ ")
BIN = 2000


def read_text(path):
    if not os.path.isfile(path):
        fail(f"{path}: no such file")
    with open(path) as stream:
        return stream.read()


def read_summary(path):
    lines = read_text(path).split("\n")
    match = SUMMARY.match(lines[0])
    if not match:
        fail(f"{path}: unparsed summary {lines[0]!r}")
    setup, setup_total, hold, hold_total = (float(value) for value in match.groups())
    clocks = {}
    for line in lines[1:]:
        if not line:
            continue
        clock = CLOCK.match(line)
        if not clock:
            fail(f"{path}: unparsed clock line {line!r}")
        clocks[clock.group(1)] = (float(clock.group(2)), clock.group(3))
    if not clocks:
        fail(f"{path}: no clock line")
    return {"setup": (setup, setup_total), "hold": (hold, hold_total), "clocks": clocks}


def read_endpoints(path):
    endpoints = {}
    headers = 0
    for number, line in enumerate(read_text(path).split("\n"), 1):
        text = line.strip()
        if not text or set(text) == {"-"}:
            continue
        if text.startswith("Startpoint"):
            headers += 1
            continue
        match = ENDPOINT.match(text)
        if not match:
            fail(f"{path}:{number}: unparsed path {text[:80]!r}")
        start, _, end, _, slack = match.groups()
        endpoints[end] = (start, float(slack))
    if not headers or not endpoints:
        fail(f"{path}: no path report")
    return endpoints


def read_spef(path):
    """Total capacitance of each net in fF."""
    names = {}
    totals = {}
    scale = None
    in_map = False
    for number, line in enumerate(read_text(path).split("\n"), 1):
        if line.startswith("*C_UNIT"):
            words = line.split()
            scale = float(words[1]) * {"PF": 1000.0, "FF": 1.0}[words[2].upper()]
        elif line.startswith("*NAME_MAP"):
            in_map = True
        elif line.startswith("*D_NET"):
            in_map = False
            words = line.split()
            if len(words) != 3 or scale is None:
                fail(f"{path}:{number}: unparsed net {line!r}")
            totals[words[1]] = float(words[2]) * scale
        elif in_map and MAPPED.match(line):
            words = line.split()
            if len(words) != 2:
                fail(f"{path}:{number}: unparsed name {line!r}")
            names[words[0]] = words[1].replace("\\", "")
        elif line.startswith("*"):
            in_map = False
    if not totals:
        fail(f"{path}: no nets")
    return {names.get(key, key): value for key, value in totals.items()}


def read_shapes(path):
    shapes = defaultdict(list)
    for number, line in enumerate(read_text(path).split("\n"), 1):
        if not line:
            continue
        words = line.split()
        if len(words) != 5 or words[0] not in LAYERS:
            fail(f"{path}:{number}: unparsed shape {line!r}")
        shapes[words[0]].append(tuple(int(value) for value in words[1:]))
    if not shapes:
        fail(f"{path}: no shapes")
    return shapes


def nets_under(tile_def, tech, shapes):
    """Area in um2 of each tile net's wiring right under a shape one layer up."""
    bins = defaultdict(list)
    for layer, rects in shapes.items():
        for rect in rects:
            for column in range(rect[0] // BIN, rect[2] // BIN + 1):
                for row in range(rect[1] // BIN, rect[3] // BIN + 1):
                    bins[layer, column, row].append(rect)
    area = defaultdict(float)

    def measure(net, special):
        if special:
            return
        for piece in net["pieces"]:
            if piece[0] != "wire" or piece[1] not in LAYERS[:-1]:
                continue
            above = LAYERS[LAYERS.index(piece[1]) + 1]
            rect = wire_rect(piece)
            seen = set()
            for column in range(rect[0] // BIN, rect[2] // BIN + 1):
                for row in range(rect[1] // BIN, rect[3] // BIN + 1):
                    for shape in bins.get((above, column, row), []):
                        if shape in seen:
                            continue
                        seen.add(shape)
                        overlap = clip(rect, shape)
                        if overlap:
                            area[net["name"]] += (overlap[2] - overlap[0]) * (overlap[3] - overlap[1]) / 1e6

    DefReader(tile_def, tech).read(set(), measure)
    return area


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--runs", required=True)
    parser.add_argument("--slot", required=True)
    parser.add_argument("--shapes", required=True)
    parser.add_argument("--tile-def", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    slot = json.loads(read_text(args.slot))
    shapes = read_shapes(args.shapes)

    # worst and total negative slack, and the register that the port delays refer to
    rows = []
    clock_rows = []
    changes = []
    for mode, check, corner in CHECKS:
        base = read_summary(os.path.join(args.runs, f"base_{corner}_{mode}.summary"))
        over = read_summary(os.path.join(args.runs, f"over_{corner}_{mode}.summary"))
        without, within = base[check], over[check]
        rows.append([mode, check, corner, f"{without[0]:.2f}", f"{within[0]:.2f}", f"{within[0] - without[0]:+.2f}",
                     f"{without[1]:.2f}", f"{within[1]:.2f}", f"{within[1] - without[1]:+.2f}"])
        for clock, (mean, reference) in base["clocks"].items():
            if clock not in over["clocks"]:
                fail(f"{mode} {corner}: clock {clock} is missing with the wires")
            later, moved = over["clocks"][clock]
            clock_rows.append([mode, corner, clock, f"{mean:.2f}", f"{later:.2f}", f"{later - mean:+.2f}",
                               reference, "same" if moved == reference else moved])
        before = read_endpoints(os.path.join(args.runs, f"base_{corner}_{mode}.endpoints"))
        after = read_endpoints(os.path.join(args.runs, f"over_{corner}_{mode}.endpoints"))
        if before.keys() != after.keys():
            fail(f"{mode} {check}: the endpoints differ between the runs ({len(before)} and {len(after)})")
        for end, (start, slack) in before.items():
            changes.append({"delta": after[end][1] - slack, "mode": mode, "check": check, "start": start,
                            "later": after[end][0], "end": end, "slack": slack, "new": after[end][1],
                            "ports": "/" not in start or "/" not in end})
    counts = defaultdict(int)
    for change in changes:
        side = "worse" if change["delta"] < 0 else "better" if change["delta"] > 0 else "same"
        counts[change["mode"], change["check"], side] += 1

    # each endpoint once, in the mode where it moved most
    def path_rows(ranked):
        rows = []
        seen = set()
        for change in ranked:
            if (change["check"], change["end"]) in seen:
                continue
            seen.add((change["check"], change["end"]))
            start = change["start"] if change["start"] == change["later"] else f"{change['start']} / {change['later']}"
            rows.append([change["mode"], change["check"], start, change["end"], f"{change['slack']:.2f}",
                         f"{change['new']:.2f}", f"{change['delta']:+.2f}"])
            if len(rows) == 5:
                break
        return rows

    most = path_rows(sorted(changes, key=lambda change: (-abs(change["delta"]), change["end"], change["mode"])))
    internal = path_rows(sorted((change for change in changes if not change["ports"]),
                                key=lambda change: (change["delta"], change["end"], change["mode"])))

    # capacitance of the nets under the shapes
    before = read_spef(os.path.join(args.runs, "base_SS.spef"))
    after = read_spef(os.path.join(args.runs, "over_SS.spef"))
    if before.keys() != after.keys():
        fail("the extracted nets differ between the runs")
    area = nets_under(args.tile_def, read_tech_lef(args.tech_lef), shapes)
    missing = [name for name in area if name not in before]
    if missing:
        fail(f"nets under the shapes are not in the extraction: {missing[:3]}")
    under = sorted(area, key=lambda name: (-area[name], name))
    cap_rows = [[name, f"{area[name]:.3f}", f"{before[name]:.3f}", f"{after[name]:.3f}",
                 f"{after[name] - before[name]:+.3f}", f"{100 * (after[name] / before[name] - 1):+.1f}"]
                for name in under[:5]]
    gained = [name for name in before if after[name] > before[name] + 1e-6]
    lost = [name for name in before if after[name] < before[name] - 1e-6]
    under_gained = [name for name in area if name in gained]
    added = sum(after.values()) - sum(before.values())

    layers = ", ".join(f"{count} on {layer}" for layer, count in sorted(slot["shapes"].items()))
    text = [
        "The tile under the top's wires",
        "==============================",
        "",
        f"The top's regular wires and vias inside slot {slot['slot']} ({slot['orient']}, "
        f"{slot['upper_um']:.1f} um on M6 and M7) were turned into the tile's coordinates and added to a copy "
        f"of the tile's final database as shapes of a grounded special net ({layers}). Each run extracted the "
        "tile with the platform's rules and timed it with its own constraints, setup with the slow "
        "libraries and hold with the fast ones, one corner and mode to a session.",
        "",
        "Slack",
        "-----",
        "",
        "Slack in ps, without and with the top's wires.",
        "",
        table(["mode", "check", "corner", "worst", "with wires", "change", "TNS", "with wires", "change"], rows),
        "",
        "Port delays refer to the register nearest the clock's mean arrival, in ps, so a change of that "
        "register moves the slack of every port path.",
        "",
        table(["mode", "corner", "clock", "mean", "with wires", "change", "reference register", "with wires"],
              clock_rows),
        "",
        "Most changed paths",
        "------------------",
        "",
        "The worst path to each endpoint, ranked by the change of its slack in ps, over all endpoints and "
        "then over the paths from register to register alone, which no port delay moves.",
        "",
        table(["mode", "check", "startpoint", "endpoint", "slack", "with wires", "change"], most),
        "",
        table(["mode", "check", "startpoint", "endpoint", "slack", "with wires", "change"], internal),
        "",
        "Endpoints worse, better and unchanged: " + "; ".join(
            f"{mode} {check} {counts[mode, check, 'worse']}, {counts[mode, check, 'better']}, "
            f"{counts[mode, check, 'same']}" for mode, check, _ in CHECKS) + ".",
        "",
        "Capacitance",
        "-----------",
        "",
        f"Total net capacitance in fF from the slow corner's extraction. {len(gained)} of {len(before)} nets "
        f"gained capacitance and {len(lost)} lost some, {added:+.1f} fF in all on {sum(before.values()):.1f} fF. "
        f"Of the {len(area)} nets with wiring right under a shape, {len(under_gained)} gained. The five "
        "with the most wire under the shapes (area in um2):",
        "",
        table(["net", "under", "without", "with", "change", "%"], cap_rows),
        "",
    ]
    with open(args.out, "w") as stream:
        stream.write("\n".join(text))


if __name__ == "__main__":
    try:
        main()
    except (LayoutError, ValueError, IndexError, KeyError) as error:
        print(f"over_tile_report: {error}", file=sys.stderr)
        sys.exit(1)
