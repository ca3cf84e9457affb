#!/usr/bin/env python3
"""Power of one level by group, unit and register class, from the sign-off command's per-instance
power (power/instances.tsv of its run), the level's netlist and the clock pin split of
signoff/power_split.tcl. Prints a table in reStructuredText and exits 1 on anything it cannot read."""
import argparse
import collections
import csv
import re
import sys

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s+\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
OUTPUTS = {"Y", "GCLK", "Q", "QN", "CON", "SN", "H", "L"}
REGISTER = re.compile(r"^(SDF|DFF|ASYNC)")
BUFFER = re.compile(r"^(BUF|INV|HB)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
REPAIR = re.compile(r"^(hold|rebuffer|input|output|remap|split|wire|max_cap|max_length)\d*")
KINDS = ("internal_w", "switching_w", "leakage_w")


def netlist(path):
    cells, driver = {}, {}
    text = open(path).read()
    for cell, name, body in INSTANCE.findall(text):
        if cell in ("module", "wire", "input", "output", "assign", "inout"):
            continue
        name = name.lstrip("\\")
        pins = {p: n.strip().lstrip("\\") for p, n in PIN.findall(body)}
        cells[name] = (cell, pins)
        for pin, net in pins.items():
            if pin in OUTPUTS:
                driver[net] = name
    if not cells:
        raise ValueError(f"{path}: no instance read")
    return cells, driver


def clock_source(net, cells, driver):
    """The clock gate or port above a clock pin, through the tree's buffers."""
    seen = 0
    while net in driver and seen < 100:
        name = driver[net]
        cell, pins = cells[name]
        if cell.startswith("ICG"):
            return name
        if not BUFFER.match(cell) or "A" not in pins:
            return "cell " + name
        net = pins["A"]
        seen += 1
    return "port " + net


def unit(name):
    if REPAIR.match(name):
        return "repair buffers"
    if name.startswith("spare_"):
        return "spare cells"
    if name.startswith(("clkbuf", "clkload", "delaybuf", "cts")):
        return "clock tree"
    if "." in name:
        return name.split(".")[0]
    return "pin registers and logic without a unit name"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--power", required=True, help="the command's power/instances.tsv")
    parser.add_argument("--split", required=True, help="the table of signoff/power_split.tcl")
    parser.add_argument("--registers", type=int, default=12, help="ungated registers listed")
    args = parser.parse_args()

    cells, driver = netlist(args.netlist)
    power = {}
    with open(args.power) as file:
        for row in csv.DictReader(file, delimiter="\t"):
            power[row["instance"]] = [float(row[k]) for k in KINDS]
    if not power:
        raise ValueError(f"{args.power}: no instance read")
    split = {}
    with open(args.split) as file:
        for row in csv.DictReader(file, delimiter="\t"):
            full = float(row["internal_w"])
            split[row["instance"]] = float(row["clock_internal_w"]) / full if full > 0 else 0.0
    missing = [name for name in power if name not in cells and power[name] != [0.0, 0.0, 0.0]]
    if missing:
        raise ValueError(f"{len(missing)} powered instances are not in {args.netlist}, such as {missing[0]}")

    groups = collections.OrderedDict((g, [0.0, 0.0, 0.0]) for g in (
        "clock: tree buffers above the gates", "clock: tree buffers below the gates", "clock: gates",
        "clock: pins of ungated registers", "clock: pins of gated registers",
        "registers: data, ungated", "registers: data, gated",
        "combinational: logic", "combinational: repair buffers", "combinational: spare cells"))
    units = collections.defaultdict(lambda: [0.0, 0.0, 0.0])
    ungated = collections.defaultdict(lambda: [0, 0.0])
    gates = collections.defaultdict(lambda: [0, 0.0])
    for name, values in power.items():
        if name not in cells:
            continue
        cell, pins = cells[name]
        if PHYSICAL.match(cell):
            continue
        add = lambda group, share=1.0, kinds=(0, 1, 2): [groups[group].__setitem__(k, groups[group][k] + values[k] * share) for k in kinds]
        units[unit(name)] = [a + b for a, b in zip(units[unit(name)], values)]
        if REGISTER.match(cell):
            if name not in split:
                raise ValueError(f"register {name} is not in {args.split}")
            source = clock_source(pins.get("CLK", ""), cells, driver)
            gated = not source.startswith(("port", "cell"))
            kind = "gated" if gated else "ungated"
            share = split[name]
            groups[f"clock: pins of {kind} registers"][0] += values[0] * share
            groups[f"registers: data, {kind}"][0] += values[0] * (1 - share)
            groups[f"registers: data, {kind}"][1] += values[1]
            groups[f"registers: data, {kind}"][2] += values[2]
            if gated:
                gates[source][0] += 1
                gates[source][1] += values[0] * share
            else:
                register = re.sub(r"\[\d+\]", "", name.split("$")[0])
                ungated[register][0] += 1
                ungated[register][1] += sum(values)
        elif cell.startswith("ICG"):
            add("clock: gates")
        elif name.startswith(("clkbuf", "clkload", "delaybuf")):
            above = clock_source(pins.get("A", ""), cells, driver).startswith("port")
            add("clock: tree buffers above the gates" if above else "clock: tree buffers below the gates")
        elif REPAIR.match(name):
            add("combinational: repair buffers")
        elif name.startswith("spare_"):
            add("combinational: spare cells")
        else:
            add("combinational: logic")

    mw = lambda x: f"{x * 1e3:.3f}"
    total = sum(sum(v) for v in groups.values())
    print(f"{args.level}: {mw(total)} mW at the workload's activity")
    print()
    rows = [(g, *map(mw, v), mw(sum(v)), f"{100 * sum(v) / total:.1f}%") for g, v in groups.items()]
    table(["Group", "Internal mW", "Switching mW", "Leakage mW", "Total mW", "Share"], rows)
    print()
    rows = [(u, *map(mw, v), mw(sum(v)), f"{100 * sum(v) / total:.1f}%")
            for u, v in sorted(units.items(), key=lambda x: -sum(x[1]))]
    table(["Unit", "Internal mW", "Switching mW", "Leakage mW", "Total mW", "Share"], rows)
    print()
    rows = [(r, str(n), mw(p)) for r, (n, p) in sorted(ungated.items(), key=lambda x: -x[1][1])[:args.registers]]
    table(["Ungated register", "Bits", "Total mW"], rows)
    print()
    rows = [(g, str(n), mw(p)) for g, (n, p) in sorted(gates.items(), key=lambda x: -x[1][1])[:args.registers]]
    table(["Clock gate", "Registers", "Clock pins mW"], rows)


def table(head, rows):
    widths = [max(len(str(x)) for x in column) for column in zip(head, *rows)]
    rule = "  ".join("=" * w for w in widths)
    line = lambda r: "  ".join(str(x).ljust(w) for x, w in zip(r, widths)).rstrip()
    print(rule)
    print(line(head))
    print(rule)
    for r in rows:
        print(line(r))
    print(rule)


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError, KeyError) as error:
        print(f"ERROR: {error}", file=sys.stderr)
        sys.exit(1)
