#!/usr/bin/env python3
import argparse
import re
import sys

# physical cells that carry no logic
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def count(path):
    """Cells of each threshold flavour among the standard cells placed in a DEF."""
    flavours = {"R": 0, "L": 0, "SL": 0}
    inside = False
    found = False
    with open(path) as file:
        for line in file:
            if line.startswith("COMPONENTS"):
                inside = True
                found = True
                continue
            if line.startswith("END COMPONENTS"):
                inside = False
                continue
            if inside and line.lstrip().startswith("- "):
                master = line.split()[2]
                flavour = FLAVOUR.search(master)
                if flavour and not PHYSICAL.match(master):
                    flavours[flavour.group(1)] += 1
    if not found or not sum(flavours.values()):
        raise ValueError(f"{path} places no standard cell")
    return flavours


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the logic cells of each level's final layout.")
    parser.add_argument("defs", nargs="+", help="final DEF of each level")
    parser.add_argument("--limit", type=float, default=25.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    missed = []
    for path in args.defs:
        try:
            flavours = count(path)
        except (OSError, ValueError, IndexError) as error:
            sys.exit(f"vt mix: {error}")
        cells = sum(flavours.values())
        share = 100.0 * flavours["SL"] / cells
        print(f"{path}: {cells} cells, RVT {flavours['R']}, LVT {flavours['L']}, SLVT {flavours['SL']} ({share:.1f}%, limit {args.limit:.0f}%)")
        if share > args.limit:
            missed.append(f"{path} {share:.1f}%")
    if missed:
        sys.exit("SLVT share over the limit: " + ", ".join(missed))


if __name__ == "__main__":
    main()
