#!/usr/bin/env python3
import argparse
import os
import statistics
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
from check_floorplan import Def

EDGES = ("west", "north", "south", "east")


def edge_of(location, die):
    x, y = location
    x1, y1, x2, y2 = die
    sides = {"west": abs(x - x1), "east": abs(x - x2), "south": abs(y - y1), "north": abs(y - y2)}
    side = min(sides, key=sides.get)
    if sides[side] > 0.5:
        sys.exit(f"pin at ({x}, {y}) is on no edge")
    return side


def main():
    parser = argparse.ArgumentParser(description="Signal pins of a level by edge: count, layer, span and pitch.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = Def(args.def_file)
    edges = {edge: [] for edge in EDGES}
    for name, pin in design.pins.items():
        if pin["special"] or name in ("VDD", "VSS"):
            continue
        if pin["location"] is None or not pin["layers"]:
            sys.exit(f"pin {name} has no placement")
        edge = edge_of(pin["location"], design.die)
        along = pin["location"][1] if edge in ("west", "east") else pin["location"][0]
        edges[edge].append((along, name, pin["layers"][0]))
    if not any(edges.values()):
        sys.exit(f"{args.def_file}: no signal pins")

    width, height = design.die[2] - design.die[0], design.die[3] - design.die[1]
    rows = []
    for edge in EDGES:
        pins = sorted(edges[edge])
        if not pins:
            rows.append([edge.capitalize(), "0", "", "", "", "", ""])
            continue
        layers = sorted({layer for _, _, layer in pins})
        steps = [b[0] - a[0] for a, b in zip(pins, pins[1:])]
        pitch = f"{statistics.median(steps):.3f}" if steps else ""
        clock = [along for along, name, _ in pins if name == "clk"]
        rows.append([edge.capitalize(), str(len(pins)), " ".join(layers), f"{pins[0][0]:.3f}", f"{pins[-1][0]:.3f}",
                     pitch, f"{clock[0]:.3f}" if clock else ""])

    header = ["Edge", "Pins", "Layer", "First um", "Last um", "Pitch um", "clk um"]
    widths = [max(len(header[i]), *(len(row[i]) for row in rows)) for i in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [f"{os.path.basename(args.def_file)}: outline {width:.3f} x {height:.3f} um, positions along each edge "
             "from its west or south end", "", rule, " ".join(h.ljust(w) for h, w in zip(header, widths)), rule]
    lines += [" ".join(value.ljust(w) for value, w in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
