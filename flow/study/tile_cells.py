#!/usr/bin/env python3
import argparse
import os
import re
import sys

from layout_files import LayoutError, number, open_text, read_def, read_lef, rst_table, unescape

STAGES = ("floorplan", "pdn", "scan", "global_place", "detail_place", "cts", "vt_swap", "global_route", "route",
          "eco", "final")
ROUTING_STAGES = ("global_route", "route", "eco", "final")

# names that the flow and the repairs give the cells they add
ADDED = [
    (r"spare_\d+_", "spares"),
    (r"(clkbuf_|clkload|clock_balance_|clock_delay_|clock_gate_delay)", "clock tree"),
    (r"hold\d+$", "hold buffers"),
    (r"((input|output)\d+|scan_en_port\d*)$", "port buffers"),
    (r"(rebuffer|load_slew|max_cap|max_length|wire|fanout|repeater|split|clone|gate_clone|eco_split)\d*$",
     "repair buffers"),
    (r"remap\d+$", "rebuilt logic"),
]
SCAN_SWAP = re.compile(r"^DFFHQNx(\d)_ASAP7_75t_(\w+)$")
INSTANCE = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)


def netlist_instances(path, masters):
    """Instance names and masters of a flat netlist, for the masters that the LEFs know."""
    with open_text(path) as file:
        text = file.read()
    if "endmodule" not in text:
        raise LayoutError(f"{path}: no endmodule, the file may be cut short")
    found = {}
    for master, name in INSTANCE.findall(text):
        if master in masters:
            found[unescape(name.rstrip())] = master
    if not found:
        raise LayoutError(f"{path}: no instance of a known cell")
    return found


def summary_count(path):
    with open_text(path) as file:
        for line in file:
            words = line.split()
            if len(words) == 2 and words[0] == "cells":
                return int(words[1])
    raise LayoutError(f"{path}: no 'cells' line")


def added_class(name):
    for pattern, kind in ADDED:
        if re.match(pattern, name):
            return kind
    return None


def measure(build, lefs, stages):
    lef = read_lef(lefs)
    macros = lef.macros

    def area(master):
        if master not in macros or "size" not in macros[master]:
            raise LayoutError(f"cell {master} is not in the LEFs")
        width, height = macros[master]["size"]
        return width * height

    def physical(master):
        kind = macros.get(master, {}).get("class", "")
        return kind.startswith("CORE WELLTAP") or kind.startswith("CORE SPACER")

    synth = netlist_instances(os.path.join(build, "synth.v"), macros)
    summary = os.path.join(build, "synth.summary")
    if os.path.exists(summary) and summary_count(summary) != len(synth):
        raise LayoutError(f"{build}/synth.v holds {len(synth)} cells and synth.summary counts "
                          f"{summary_count(summary)}")

    placed = {}
    for stage in stages:
        design = read_def(os.path.join(build, f"{stage}.def"))
        placed[stage] = {name: entry["master"] for name, entry in design.components.items()}
    final = placed[stages[-1]]
    core_x0, core_y0, core_x1, core_y1 = core_box(design)
    core_area = (core_x1 - core_x0) * (core_y1 - core_y0) / design.units ** 2

    # the final netlist must name the same cells as the final DEF
    netlist = netlist_instances(os.path.join(build, f"{stages[-1]}.v"), macros)
    logical = {name for name, master in final.items()
               if not physical(master) and not macros.get(master, {}).get("class", "").startswith("BLOCK")}
    if set(netlist) != logical:
        missing = sorted(logical - set(netlist))[:5]
        extra = sorted(set(netlist) - logical)[:5]
        raise LayoutError(f"{stages[-1]}.v and {stages[-1]}.def differ: only in the DEF {missing}, "
                          f"only in the netlist {extra}")

    classes = {}
    other = []
    by_stage = {stage: [0, 0.0, 0.0] for stage in stages}

    def add(kind, cells, value):
        entry = classes.setdefault(kind, [0, 0.0])
        entry[0] += cells
        entry[1] += value

    scan_stage = "scan" if "scan" in stages else None
    for name in logical:
        # the first stage from which the cell stays in the design to the end
        first = len(stages) - 1
        while first > 0 and name in placed[stages[first - 1]]:
            first -= 1
        start = stages[first]
        history = [placed[stage][name] for stage in stages[first:]]
        if first == 0 and name in synth:
            if history[0] != synth[name]:
                raise LayoutError(f"{name} is {synth[name]} in synth.v and {history[0]} at {start}")
            add("logic", 1, area(history[0]))
        else:
            kind = added_class(name)
            if kind is None:
                other.append(name)
                kind = "other"
            if kind in ("repair buffers", "rebuilt logic"):
                kind += " at routing" if start in ROUTING_STAGES else " before routing"
            add(kind, 1, area(history[0]))
            by_stage[start][0] += 1
            by_stage[start][1] += area(history[0])
        changes = {}
        for stage, before, after in zip(stages[first + 1:], history, history[1:]):
            if before == after:
                continue
            change = area(after) - area(before)
            if stage == scan_stage and SCAN_SWAP.match(before) and after.startswith("SDFH"):
                add("scan multiplexers", 1, change)
                continue
            kind = "resized at routing" if stage in ROUTING_STAGES else "resized before routing"
            changes[kind] = changes.get(kind, 0.0) + change
            by_stage[stage][2] += change
        # a cell counts as resized where its area changed, not its threshold flavour alone
        for kind, change in changes.items():
            add(kind, 1 if abs(change) > 1e-9 else 0, change)
            if change > 1e-9:
                add(kind + " up", 1, change)
            elif change < -1e-9:
                add(kind + " down", 1, change)

    removed = [name for name in synth if name not in final]
    removed_buffers = [name for name in removed if re.match(r"(BUF|INV|HB)", synth[name])]
    fill = [master for master in final.values() if physical(master)]
    total_cells = len(logical)
    total_area = sum(area(final[name]) for name in logical)
    counted = sum(value for kind, (_, value) in classes.items() if not kind.endswith((" up", " down")))
    if abs(counted - total_area) > 1e-6:
        raise LayoutError(f"the classes add up to {counted:.3f} um2 and the cells to {total_area:.3f} um2")

    order = ["logic", "scan multiplexers", "port buffers", "clock tree", "repair buffers before routing",
             "repair buffers at routing", "rebuilt logic before routing", "rebuilt logic at routing", "hold buffers",
             "spares", "resized before routing", "resized at routing", "other"]
    table = []
    for kind in order:
        if kind not in classes:
            continue
        cells, value = classes[kind]
        table.append((kind, f"{cells:,}", number(value, 2), f"{100 * value / total_area:.1f}",
                      f"{100 * value / core_area:.1f}"))
        for part in ("up", "down"):
            if f"{kind} {part}" in classes:
                cells, value = classes[f"{kind} {part}"]
                table.append((f"of which {part}", f"{cells:,}", number(value, 2), "", ""))
    table.append(("total", f"{total_cells:,}", number(total_area, 2), "100.0", f"{100 * total_area / core_area:.1f}"))
    fill_area = sum(area(master) for master in fill)
    table.append(("taps, fill and decap (apart)", f"{len(fill):,}", number(fill_area, 2), "",
                  f"{100 * fill_area / core_area:.1f}"))
    removed_gates = [name for name in removed if name not in removed_buffers]
    for label, names in (("synthesized buffers removed", removed_buffers), ("synthesized gates removed", removed_gates)):
        if names:
            table.append((label, f"{len(names):,}", number(-sum(area(synth[name]) for name in names), 2), "", ""))

    stage_table = []
    for stage in stages[1:]:
        cells, added, resized = by_stage[stage]
        if cells or resized:
            stage_table.append((stage, f"{cells:,}", number(added, 2), number(resized, 2)))
    synth_area = sum(area(master) for master in synth.values())
    text = (f"synth.v: {len(synth):,} cells, {number(synth_area, 2)} um2; core "
            f"{(core_x1 - core_x0) / design.units:.3f} x {(core_y1 - core_y0) / design.units:.3f} um "
            f"({number(core_area, 2)} um2)")
    return text, table, stage_table, other


def core_box(design):
    """The rows' extent; each row is one site high, the pitch of the rows."""
    rows = design.rows
    heights = sorted({row["y"] for row in rows})
    if len(heights) < 2:
        raise LayoutError(f"{design.path}: fewer than two rows")
    return (min(row["x"] for row in rows), heights[0],
            max(row["x"] + row["count"][0] * row["step"][0] for row in rows), heights[-1] + heights[1] - heights[0])


def main():
    parser = argparse.ArgumentParser(description="Cell area of a tile build by the step of the flow that added it.")
    parser.add_argument("--build", required=True, help="the tile's build folder")
    parser.add_argument("--lef", action="append", required=True, help="the standard cells' LEF files")
    parser.add_argument("--stages", default=" ".join(STAGES))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        text, table, stage_table, other = measure(args.build, args.lef, args.stages.split())
    except LayoutError as error:
        sys.exit(f"tile cells: {error}")
    lines = ["Cell area of the tile by class", "", text + ".", "",
             rst_table(("class", "cells", "um2", "% of total", "% of core"), table), "",
             "Logic counts the synthesized cells left in the final netlist at their synthesized size. Scan "
             "multiplexers count the flops swapped to scan flops and the area the swap added. Resized rows count "
             "the cells whose size changed, by the net change; threshold swaps alone change no area. Removed "
             "cells are outside the total.", "",
             "Cells added and area resized by stage", "",
             rst_table(("stage", "cells added and kept", "um2 added", "um2 resized"), stage_table), ""]
    if other:
        lines += [f"Not classed by name ({len(other)}): {', '.join(sorted(other)[:10])}", ""]
    text = "\n".join(lines)
    with open(args.out, "w") as file:
        file.write(text)
    print(text, end="")


if __name__ == "__main__":
    main()
