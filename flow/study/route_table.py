#!/usr/bin/env python3
import argparse
import re
import sys

from layout_files import LayoutError, number, open_text, rst_table

LAYER_ROW = re.compile(r"^(M\d+)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$")
RESOURCE_ROW = re.compile(r"^(M\d+)\s+(Horizontal|Vertical)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s*$")


def read_log(path, layers):
    """The router's resources and final congestion by layer, from a log of a verbose global route."""
    with open_text(path) as file:
        lines = [line.rstrip("\n") for line in file]
    resources = {}
    congestion = {}
    section = None
    facts = {}
    for line in lines:
        if "Routing resources analysis" in line:
            section = resources
            continue
        if "Final congestion report" in line:
            section = congestion
            continue
        if line.startswith("[ERROR") or "Segmentation fault" in line or "Abort" in line:
            raise LayoutError(f"{path}: {line.strip()}")
        match = re.search(r"Total wirelength: (\d+) um", line)
        if match:
            facts["wirelength"] = int(match.group(1))
        match = re.search(r"Routed nets: (\d+)", line)
        if match:
            facts["nets"] = int(match.group(1))
        match = re.match(r"before repair: setup (\S+), hold (\S+)$", line)
        if match:
            facts["slack"] = (float(match.group(1)), float(match.group(2)))
        match = re.search(r"Tightest area (.*)$", line)
        if match:
            facts["tightest"] = match.group(1).strip().rstrip(".")
        if section is resources:
            match = RESOURCE_ROW.match(line.strip())
            if match:
                resources[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)),
                                             float(match.group(5)))
        elif section is congestion:
            match = LAYER_ROW.match(line.strip())
            if match:
                congestion[match.group(1)] = (int(match.group(2)), int(match.group(3)), float(match.group(4)),
                                              int(match.group(5)), int(match.group(6)), int(match.group(7)))
    for name, table in (("routing resources", resources), ("final congestion", congestion)):
        missing = [layer for layer in layers if layer not in table]
        if missing:
            raise LayoutError(f"{path}: no {name} row for {', '.join(missing)}")
    if "wirelength" not in facts or "nets" not in facts:
        raise LayoutError(f"{path}: no total wirelength or routed nets")
    return resources, congestion, facts


def stage_slack(path):
    with open_text(path) as file:
        for line in file:
            match = re.match(r"before repair: setup (\S+), hold (\S+)$", line.strip())
            if match:
                return float(match.group(1)), float(match.group(2))
    raise LayoutError(f"{path}: no 'before repair' line")


def rows(resources, congestion, layers):
    table = []
    for layer in layers:
        direction, original, derated, _ = resources[layer]
        resource, demand, usage, max_h, max_v, total = congestion[layer]
        if resource != derated:
            raise LayoutError(f"{layer}: {derated} derated resources and {resource} in the congestion report")
        table.append((layer, direction.lower(), f"{original:,}", f"{resource:,}", f"{demand:,}", f"{usage:.2f}",
                      f"{max_h} / {max_v} / {total}"))
    resource = sum(congestion[layer][0] for layer in layers)
    demand = sum(congestion[layer][1] for layer in layers)
    table.append(("total", "", f"{sum(resources[layer][1] for layer in layers):,}", f"{resource:,}",
                  f"{demand:,}", f"{100 * demand / resource:.2f}",
                  str(sum(congestion[layer][5] for layer in layers))))
    return table


HEADER = ("layer", "direction", "raw resource", "resource", "demand", "usage %", "overflow H / V / total")


def main():
    parser = argparse.ArgumentParser(description="Global-route use of a level by layer, from verbose router logs.")
    parser.add_argument("--log", required=True, help="the flow's router, rerun on the stage's database")
    parser.add_argument("--open-log", help="the open router on the same placement, for the picture")
    parser.add_argument("--same-as", help="another run of the flow's router, whose figures must be the same")
    parser.add_argument("--stage-log", help="the stage's own log, whose slacks on the first routes must be the same")
    parser.add_argument("--layers", default="M2 M3 M4 M5")
    parser.add_argument("--out")
    args = parser.parse_args()
    layers = args.layers.split()
    try:
        resources, congestion, facts = read_log(args.log, layers)
        if args.same_as:
            again = read_log(args.same_as, layers)
            if (resources, congestion, facts) != again:
                raise LayoutError(f"{args.log} and {args.same_as} differ")
            print(f"{args.same_as}: the figures of {args.log} repeat")
            return
        table = rows(resources, congestion, layers)
        summary = (f"{facts['nets']:,} nets, {number(facts['wirelength'], 0)} um of wire. "
                   f"Tightest area: {facts.get('tightest', 'not reported')}.")
        if args.stage_log:
            stage = stage_slack(args.stage_log)
            if facts.get("slack") != stage:
                raise LayoutError(f"setup and hold on these routes {facts.get('slack')} differ from "
                                  f"{stage} in {args.stage_log}")
            summary += (f" Setup {stage[0]:.3f} ps and hold {stage[1]:.3f} ps on these routes, as the stage "
                        "read them on its own.")
        parts = ["Global route of the tile by layer", summary, rst_table(HEADER, table)]
        if args.open_log:
            open_resources, open_congestion, open_facts = read_log(args.open_log, layers)
            parts += ["The open router on the same placement, for the congestion picture: "
                      f"{open_facts['nets']:,} nets, {number(open_facts['wirelength'], 0)} um of wire.",
                      rst_table(HEADER, rows(open_resources, open_congestion, layers))]
    except LayoutError as error:
        sys.exit(f"route table: {error}")
    text = "\n\n".join(parts) + "\n"
    if args.out:
        with open(args.out, "w") as file:
            file.write(text)
    print(text, end="")


if __name__ == "__main__":
    main()
