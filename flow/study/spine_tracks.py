#!/usr/bin/env python3
import argparse
import math
import sys

from layout_files import LayoutError, Wiring, read_def, read_lef, resolve, rst_table
from top_area import tile_array


class Band:
    """One spine on one layer: its tracks, and the x intervals in which shapes take each of them."""

    def __init__(self, name, layer, box, tracks, half_width):
        self.name = name
        self.layer = layer
        self.box = box
        start, count, step = tracks
        self.start = start
        self.step = step
        self.first = max(0, math.ceil((box[1] - start) / step))
        self.last = min(count - 1, math.floor((box[3] - start) / step))
        if self.last < self.first:
            raise LayoutError(f"{name}: no {layer} track in the band")
        self.half_width = half_width
        self.special = {}
        self.regular = {}

    def take(self, rect, spacing, store):
        """Marks the tracks that a shape takes, with its spacing, over the x range it covers."""
        _, x0, y0, x1, y1, _ = rect
        low = max(x0 - spacing, self.box[0])
        high = min(x1 + spacing, self.box[2])
        if high <= low:
            return
        reach = self.half_width + spacing
        first = max(self.first, math.floor((y0 - reach - self.start) / self.step) + 1)
        last = min(self.last, math.ceil((y1 + reach - self.start) / self.step) - 1)
        for track in range(first, last + 1):
            store.setdefault(track, []).append((low, high))

    @property
    def tracks(self):
        return self.last - self.first + 1


def merge(intervals):
    merged = []
    for low, high in sorted(intervals):
        if merged and low <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], high)
        else:
            merged.append([low, high])
    return merged


def occupancy(groups, x0, x1):
    """Min, length-weighted mean and max over x0..x1 of the number of groups of intervals that cover x, with
    the x where the most do."""
    events = []
    for intervals in groups:
        for low, high in merge(intervals):
            events.append((low, 1))
            events.append((high, -1))
    events.sort()
    count = 0
    position = x0
    lowest, highest, busiest = math.inf, -1, x0
    weighted = 0.0
    index = 0
    while True:
        x = events[index][0] if index < len(events) else x1
        if x > position:
            weighted += count * (x - position)
            lowest = min(lowest, count)
            if count > highest:
                highest, busiest = count, position
            position = x
        if index == len(events):
            break
        while index < len(events) and events[index][0] == x:
            count += events[index][1]
            index += 1
    return lowest, weighted / (x1 - x0), highest, busiest


def spacing_for(lef, layer, shape_width, units, rule_spacing=None):
    """The spacing a shape of this width needs, from the layer's table where it has one."""
    entry = lef.layers[layer]
    spacing = entry["spacing"]
    for threshold, value in entry.get("spacing_table", []):
        if shape_width / units >= threshold - 1e-9:
            spacing = max(spacing, value)
    spacing = round(spacing * units)
    return max(spacing, rule_spacing or 0)


def measure(def_path, lef_paths, layers):
    lef = read_lef(lef_paths)
    design = read_def(def_path, wanted=("COMPONENTS", "VIAS", "NONDEFAULTRULES"))
    units = design.units
    grid = tile_array(design, lef)
    x0, _, x1, _ = grid["box"]
    if not grid["spines"]:
        raise LayoutError(f"{def_path}: fewer than two rows of tiles, so no spine")

    bands = []
    for index, (bottom, top) in enumerate(grid["spines"]):
        box = (round(x0 * units), round(bottom * units), round(x1 * units), round(top * units))
        for layer in layers:
            if lef.layers.get(layer, {}).get("direction") != "HORIZONTAL":
                raise LayoutError(f"{layer} is not a horizontal routing layer of the LEFs")
            tracks = [t for t in design.tracks if t["axis"] == "Y" and layer in t["layers"]]
            if len(tracks) != 1:
                raise LayoutError(f"{def_path}: {len(tracks)} TRACKS Y statements for {layer}, one expected")
            half = round(lef.layers[layer]["width"] * units) / 2
            bands.append(Band(f"spine {index}", layer, box, (tracks[0]["start"], tracks[0]["count"],
                                                               tracks[0]["step"]), half))
    spines = sorted({band.name: band.box for band in bands}.items())

    def near(rect, box):
        x_low, y_low, x_high, y_high = rect
        return y_high > box[1] - units and y_low < box[3] + units and x_low < box[2] and x_high > box[0]

    counts = {"special": 0, "nets": 0}

    def on_special(name, use, rule, shapes):
        wiring = Wiring(design, lef, rule)
        for rect in resolve(design, lef, wiring, shapes):
            for band in bands:
                if rect[0] == band.layer and near(rect[1:5], band.box):
                    width = min(rect[3] - rect[1], rect[4] - rect[2])
                    band.take(rect, spacing_for(lef, band.layer, width, units), band.special)
                    counts["special"] += 1

    along = {name: {} for name, _ in spines}

    def on_net(name, use, rule, shapes):
        if use not in ("SIGNAL", "CLOCK"):
            return
        counts["nets"] += 1
        wiring = Wiring(design, lef, rule)
        rects = list(resolve(design, lef, wiring, shapes))
        for rect in rects:
            for band in bands:
                if rect[0] == band.layer and near(rect[1:5], band.box):
                    width = min(rect[3] - rect[1], rect[4] - rect[2])
                    band.take(rect, spacing_for(lef, band.layer, width, units, wiring.rule.get(band.layer, {})
                                                .get("spacing")), band.regular)
        for spine, box in spines:
            spans = [(max(r[1], box[0]), min(r[3], box[2])) for r in rects
                     if box[1] <= (r[2] + r[4]) / 2 <= box[3] and r[3] > box[0] and r[1] < box[2]]
            if spans:
                along[spine][name] = merge(spans)

    read_def(def_path, wanted=(), on_net=on_net, on_special=on_special)
    if counts["nets"] == 0:
        raise LayoutError(f"{def_path}: no routed signal or clock net")
    if counts["special"] == 0:
        raise LayoutError(f"{def_path}: no special wiring on {', '.join(layers)} in the spines")

    table = []
    for band in bands:
        height = (band.box[3] - band.box[1]) / units
        special = len(band.special)
        usable = band.tracks - special
        # tracks that special wiring takes somewhere are left out all along
        lowest, mean, highest, busiest = occupancy(
            [intervals for track, intervals in band.regular.items() if track not in band.special],
            band.box[0], band.box[2])
        free = usable - highest
        table.append((band.name, band.layer, band.tracks, special, usable, lowest, f"{mean:.1f}", highest,
                      free, f"{free / height:.2f}"))
        table.append((band.name, f"{band.layer} per um", f"{band.tracks / height:.2f}", f"{special / height:.2f}",
                      f"{usable / height:.2f}", f"{lowest / height:.2f}", f"{mean / height:.2f}",
                      f"{highest / height:.2f}", f"{free / height:.2f}", ""))
        band.busiest = busiest / units
    nets_table = []
    for spine, box in spines:
        length = box[2] - box[0]
        height = (box[3] - box[1]) / units
        spans = along[spine].values()
        long_nets = sum(1 for merged in spans if sum(high - low for low, high in merged) > length / 2)
        lowest, mean, highest, _ = occupancy(spans, box[0], box[2])
        nets_table.append((spine, f"{height:.3f}", f"{len(along[spine]):,}", long_nets, lowest, f"{mean:.1f}",
                           highest, f"{highest / height:.1f}"))
    header = (f"{def_path}: spines across the array from x {x0:.3f} to {x1:.3f} um, "
              + ", ".join(f"{name} from y {box[1] / units:.3f} to {box[3] / units:.3f} um" for name, box in spines)
              + f"; {counts['nets']:,} routed signal and clock nets.")
    notes = ("A track is taken where a shape of the layer, widened by its spacing, comes within half a wire "
             "width of it. Special counts the tracks that power wiring takes anywhere along the spine, so no "
             "wire can run its whole length there. Taken counts, at each cross-section, the other tracks "
             "that routed wires and via pads take. Busiest cross-sections at x (um): "
             + ", ".join(f"{band.name} {band.layer} {band.busiest:.3f}" for band in bands) + ". "
             "Nets counts the nets with wiring whose centre lies in the spine, on any layer, and crossing counts "
             "those whose wiring spans a cross-section.")
    return header, table, nets_table, notes


def main():
    parser = argparse.ArgumentParser(description="Routed track use along the spines of the top.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True, help="the technology LEF and the tile abstract")
    parser.add_argument("--layers", default="M4 M6")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        header, table, nets_table, notes = measure(args.def_path, args.lef, args.layers.split())
    except LayoutError as error:
        sys.exit(f"spine tracks: {error}")
    text = "\n\n".join(["Routed tracks along the spines", header,
                        rst_table(("spine", "layer", "tracks", "special", "usable", "taken min", "taken mean",
                                   "taken max", "free at busiest", "free per um"), table),
                        rst_table(("spine", "height um", "nets", "over half its length", "crossing min",
                                   "crossing mean", "crossing max", "max per um"), nets_table),
                        notes]) + "\n"
    with open(args.out, "w") as file:
        file.write(text)
    print(text, end="")


if __name__ == "__main__":
    main()
