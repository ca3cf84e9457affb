#!/usr/bin/env python3
import argparse
import sys

from layout_files import LayoutError, number, read_def, read_lef, rst_table
from plan_file import plan_boxes


def distinct(values):
    return sorted(set(values))


def gaps(starts, size):
    return [b - (a + size) for a, b in zip(starts, starts[1:])]


def same(values, what):
    if max(values) - min(values) > 1e-6:
        raise LayoutError(f"the {what} differ: {', '.join(f'{v:.3f}' for v in values)}")
    return values[0]


def tile_array(design, lef):
    """Tile slots of the top in microns: columns, rows, the array's box and the bands between rows.

    Rows alternate with a spine after every even row and a row channel after every odd one.
    """
    units = design.units
    blocks = {name: entry for name, entry in design.components.items()
              if lef.macros.get(entry["master"], {}).get("class", "").startswith("BLOCK")}
    if not blocks:
        raise LayoutError(f"{design.path}: no instance of a block of the LEFs")
    masters = {entry["master"] for entry in blocks.values()}
    if len(masters) != 1:
        raise LayoutError(f"{design.path}: blocks of more than one master: {', '.join(sorted(masters))}")
    master = masters.pop()
    width, height = lef.macros[master]["size"]
    slots = []
    for name, entry in blocks.items():
        if entry["x"] is None:
            raise LayoutError(f"{design.path}: block {name} is not placed")
        if entry["orient"] in ("E", "W", "FE", "FW"):
            raise LayoutError(f"{design.path}: block {name} is turned ({entry['orient']})")
        slots.append((entry["x"] / units, entry["y"] / units))
    columns = distinct(round(x, 4) for x, _ in slots)
    rows = distinct(round(y, 4) for _, y in slots)
    if len(columns) * len(rows) != len(slots):
        raise LayoutError(f"{design.path}: the {len(slots)} blocks do not fill a grid of {len(columns)} columns "
                          f"and {len(rows)} rows")
    return {
        "master": master, "width": width, "height": height, "tiles": len(slots), "columns": columns, "rows": rows,
        "box": (columns[0], rows[0], columns[-1] + width, rows[-1] + height),
        "column_gaps": gaps(columns, width),
        "spines": [(rows[i] + height, rows[i + 1]) for i in range(0, len(rows) - 1, 2)],
        "row_channels": [(rows[i] + height, rows[i + 1]) for i in range(1, len(rows) - 1, 2)],
    }


def measure(def_path, lef_paths, plan_path):
    lef = read_lef(lef_paths)
    design = read_def(def_path)
    units = design.units
    grid = tile_array(design, lef)
    width, height, rows, columns = grid["width"], grid["height"], grid["rows"], grid["columns"]

    die = tuple(v / units for v in design.die)
    plan_die, core, regions = plan_boxes(plan_path)
    if any(abs(a - b) > 1e-6 for a, b in zip(die, plan_die)):
        raise LayoutError(f"{plan_path}: die {plan_die} differs from the DEF's {die}")
    for name in ("west_strip", "north_strip"):
        if name not in regions:
            raise LayoutError(f"{plan_path}: no region {name}")

    array = grid["box"]
    array_width = array[2] - array[0]
    column_gaps = grid["column_gaps"]
    spines = grid["spines"]
    row_channels = grid["row_channels"]
    west_boxes = regions["west_strip"] + regions.get("control", [])
    west_left = min(box[0] for box in west_boxes)
    west_right = max(box[2] for box in west_boxes)
    north = regions["north_strip"]

    die_area = (die[2] - die[0]) * (die[3] - die[1])
    core_height = core[3] - core[1]
    areas = [
        (f"tiles ({grid['tiles']})", grid["tiles"] * width * height),
        (f"spines ({len(spines)})", sum((top - bottom) * array_width for bottom, top in spines)),
        ("west strip and channel", (array[0] - core[0]) * core_height),
        ("column channels", sum(column_gaps) * len(rows) * height),
        ("row channels", sum((top - bottom) * array_width for bottom, top in row_channels)),
    ]
    # the north strip's part west of the array lies in the west strip's channel
    north_area = sum((box[2] - max(box[0], array[0])) * (box[3] - box[1]) for box in north)
    margin_area = die_area - (core[2] - core[0]) * core_height
    inside = sum(area for _, area in areas)
    edge_area = die_area - margin_area - north_area - inside
    if edge_area < -1e-6:
        raise LayoutError("the regions add up to more than the die")
    areas += [("edge channels", edge_area), ("north strip", north_area), ("die margin", margin_area)]
    rows_out = [(name, number(area), f"{100 * area / die_area:.1f}") for name, area in areas]
    rest = edge_area + north_area + margin_area
    rows_out.append(("rest (last three)", number(rest), f"{100 * rest / die_area:.1f}"))
    rows_out.append(("die", number(die_area), "100.0"))

    widths = [(f"spine {index} (rows {2 * index} and {2 * index + 1})", top - bottom)
              for index, (bottom, top) in enumerate(spines)]
    widths.append(("west strip", west_right - west_left))
    widths.append(("west channel", array[0] - west_right))
    widths.append(("column channel", same(column_gaps, "column channels")))
    if row_channels:
        widths.append(("row channel", same([top - bottom for bottom, top in row_channels], "row channels")))
    widths.append(("south edge channel", array[1] - core[1]))
    widths.append(("east edge channel", core[2] - array[2]))
    widths.append(("north strip height", same([box[3] - box[1] for box in north], "north strip boxes")))
    widths.append(("gap from the array to the north strip", min(box[1] for box in north) - array[3]))
    widths.append(("core margin", same([core[0] - die[0], core[1] - die[1], die[2] - core[2], die[3] - core[3]],
                                       "core margins")))
    summary = (f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, {grid['tiles']} tiles of {grid['master']} "
               f"({width:.3f} x {height:.3f} um) in {len(columns)} columns and {len(rows)} rows, "
               f"array {array_width:.3f} x {array[3] - array[1]:.3f} um")
    return summary, rows_out, [(name, f"{value:.3f}") for name, value in widths]


def main():
    parser = argparse.ArgumentParser(description="Area of the top by region, from its DEF, the tile abstract "
                                                 "and the floorplan plan.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        summary, areas, widths = measure(args.def_path, args.lef, args.plan)
    except LayoutError as error:
        sys.exit(f"top area: {error}")
    text = "\n\n".join([
        "Area of the top by region",
        summary + ".",
        rst_table(("region", "um2", "% of die"), areas),
        rst_table(("width", "um"), widths),
    ]) + "\n"
    with open(args.out, "w") as file:
        file.write(text)
    print(text, end="")


if __name__ == "__main__":
    main()
