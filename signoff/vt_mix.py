#!/usr/bin/env python3
import argparse
import os
import re
import sys

# physical cells that carry no logic
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def count(path):
    """Design name, and cells of each threshold flavour among the standard cells placed in a DEF."""
    design = None
    flavours = {"R": 0, "L": 0, "SL": 0}
    inside = False
    found = False
    with open(path) as file:
        for line in file:
            if line.startswith("DESIGN "):
                design = line.split()[1]
                continue
            if line.startswith("COMPONENTS"):
                inside = True
                found = True
                continue
            if line.startswith("END COMPONENTS"):
                inside = False
                continue
            if inside and line.lstrip().startswith("- "):
                words = line.split()
                if len(words) < 3:
                    raise ValueError(f"{path}: no cell on the line '{line.strip()}'")
                master = words[2]
                flavour = FLAVOUR.search(master)
                if flavour and not PHYSICAL.match(master):
                    flavours[flavour.group(1)] += 1
    if not found or not sum(flavours.values()):
        raise ValueError(f"{path} places no standard cell")
    if design is None:
        raise ValueError(f"{path} names no design")
    return design, flavours


OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN"}


def units(path):
    """SLVT cells by the unit of the first register, block or port that each one drives."""
    text = open(path).read()
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    masters = dict(re.findall(r"^\s*- (\S+) (\S+)", components, re.M))
    nets = text[text.index("\nNETS"):text.index("END NETS")]
    loads = {}
    for net in re.split(r"\n\s*- ", nets)[1:]:
        pins = re.findall(r"\( (\S+) (\S+) \)", net.split(";")[0])
        drivers = [inst for inst, pin in pins if inst != "PIN" and pin in OUTPUT_PINS]
        sinks = [(inst, pin) for inst, pin in pins if inst not in drivers or pin not in OUTPUT_PINS]
        for driver in drivers:
            loads.setdefault(driver, []).extend(sinks)

    def unit(inst):
        if inst == "PIN":
            return "ports"
        master = masters.get(inst, "")
        if "." in inst and not master.startswith(("BUF", "INV", "HB")):
            name = inst.replace("\\", "").split(".")[0]
            return "tiles" if name.startswith("g_tile[") else name
        return None

    by_unit = {}
    for inst, master in masters.items():
        if not master.endswith("_SL") or PHYSICAL.match(master):
            continue
        found = unit(inst) if "." in inst and re.match(r"(S?DFF|ICG|DHL|DLL)", master) else None
        seen = {inst}
        front = [inst]
        for _ in range(40):
            if found or not front:
                break
            after = []
            for here in front:
                for sink, _pin in loads.get(here, []):
                    name = unit(sink)
                    if name:
                        found = name
                        break
                    if sink not in seen:
                        seen.add(sink)
                        after.append(sink)
                if found:
                    break
            front = after
        name = found or "none"
        by_unit[name] = by_unit.get(name, 0) + 1
    return by_unit


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the logic cells of each level's final layout.")
    parser.add_argument("defs", nargs="+", help="final DEF of each level")
    parser.add_argument("--limit", type=float, default=25.0, help="largest SLVT share in percent")
    parser.add_argument("--flavours", nargs="+", choices=["RVT", "LVT", "SLVT"],
                        help="flavours whose libraries the other own checks load")
    parser.add_argument("--units", action="store_true", help="SLVT cells by the unit of the logic that each one drives")
    args = parser.parse_args()

    levels = []
    for path in args.defs:
        try:
            levels.append((path, *count(path)))
        except (OSError, ValueError) as error:
            sys.exit(f"vt mix: {error}")
    print("read: " + ", ".join(f"{design.removeprefix('kiosk_')} {os.path.dirname(path) or '.'}"
                               for path, design, flavours in levels))

    missed = []
    unloaded = []
    for path, _, flavours in levels:
        cells = sum(flavours.values())
        share = 100.0 * flavours["SL"] / cells
        print(f"{path}: {cells} cells, RVT {flavours['R']}, LVT {flavours['L']}, SLVT {flavours['SL']} ({share:.1f}%, limit {args.limit:.0f}%)")
        if share > args.limit:
            missed.append(f"{path} {share:.1f}%")
        if args.units and flavours["SL"]:
            shares = units(path)
            print(f"{path}: SLVT by unit driven: " + ", ".join(f"{name} {number}" for name, number in sorted(shares.items(), key=lambda item: -item[1])))
        for suffix, number in flavours.items():
            if args.flavours and number and f"{suffix}VT" not in args.flavours:
                unloaded.append(f"{path} {number} {suffix}VT")
    faults = []
    if missed:
        faults.append("SLVT share over the limit: " + ", ".join(missed))
    # the timing checks would otherwise miss these cells' libraries
    if unloaded:
        loaded = " ".join(args.flavours)
        faults.append(f"cells of a flavour the own checks do not load ({loaded}): " + ", ".join(unloaded))
    if faults:
        sys.exit("\n".join(faults))


if __name__ == "__main__":
    main()
