#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
import floorplan

KIT_LEFS = ["asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef"]


def outline(tile_netlist, top_netlist, sizes, tile_settings, top_settings, utilization, wires_per_um, rounding):
    tile = dict(tile_settings, CORE_UTILIZATION=str(utilization))
    tile_plan = floorplan.plan_tile(tile_netlist, sizes, tile)
    tile_size = tile_plan["die_area"][2:]
    top = dict(top_settings, SPINE_WIRES_PER_UM=str(wires_per_um))
    if rounding:
        top["STRIP_ROUNDING"] = rounding
    else:
        top.pop("STRIP_ROUNDING", None)
    top_sizes = dict(sizes, **{top["BLOCK_MASTER"]: tile_size})
    top_plan = floorplan.plan_top(top_netlist, top_sizes, top)
    slots = top_plan["tile_slots"]
    spine = round(slots[4][1] - slots[0][1] - tile_size[1], 4)
    west = top_plan["regions"][-1][2][0]
    die = top_plan["die_area"][2:]
    return tile_size, spine, west[2] - west[0], die, 100 * top_plan["cell_area"] / top_plan["strip_area"]


def main():
    parser = argparse.ArgumentParser(description="Outlines of the block for tile utilizations and spine densities.")
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--tile-settings", required=True)
    parser.add_argument("--top-settings", required=True)
    parser.add_argument("--kit-lefs", required=True, help="folder of the kit's cell abstracts")
    parser.add_argument("--reference", type=float, required=True, help="die area that the outlines are compared with, um2")
    parser.add_argument("--point", action="append", required=True,
                        help="tile utilization %, spine wires per um and west strip rounding (up or nearest)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = floorplan.read_macro_sizes([os.path.join(args.kit_lefs, lef) for lef in KIT_LEFS])
    tile_netlist = floorplan.Netlist(args.tile_netlist)
    top_netlist = floorplan.Netlist(args.top_netlist)
    tile_settings = floorplan.read_settings(args.tile_settings)
    top_settings = floorplan.read_settings(args.top_settings)

    rows = []
    for point in args.point:
        fields = point.split(",")
        if len(fields) != 3 or fields[2] not in ("up", "nearest"):
            sys.exit(f"unread point: {point}")
        utilization, wires = float(fields[0]), float(fields[1])
        tile, spine, west, die, strips = outline(tile_netlist, top_netlist, sizes, tile_settings, top_settings,
                                                 utilization, wires, "nearest" if fields[2] == "nearest" else None)
        area = die[0] * die[1]
        rows.append([f"{utilization:g}", f"{wires:g}", fields[2], f"{tile[0]:.3f} x {tile[1]:.3f}", f"{spine:.2f}",
                     f"{west:.3f}", f"{strips:.1f}", f"{die[0]:.3f} x {die[1]:.3f}", f"{area:,.0f}",
                     f"{100 * area / args.reference:.1f}"])

    header = ["tile %", "wires/um", "strip", "tile um", "spine um", "west um", "strips %", "die um", "die um2", "% of ref"]
    widths = [max(len(header[i]), *(len(row[i]) for row in rows)) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = ["Outlines from the floorplan script", "", f"Reference die {args.reference:,.0f} um2.", "", rule,
             "  ".join(h.ljust(w) for h, w in zip(header, widths)), rule]
    lines += ["  ".join(value.ljust(w) for value, w in zip(row, widths)) for row in rows]
    lines.append(rule)
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
