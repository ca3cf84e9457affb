#!/usr/bin/env python3
"""Writes the lockstep comparison of two copies of the top's sources: every module of each copy
renamed (ref_ and lp_), and a module kiosk_top that drives both with the same inputs, gives the
bench the reference's outputs, and in every core cycle compares the two tops' outputs and every
tile's output pin registers (st_ and rd_), with $error on the first difference of each kind.
Generated files go to --out; nothing here is committed output."""
import argparse
import os
import re
import sys

TILE_OUTPUTS = ["st_converged", "st_done", "st_weight", "st_metric", "st_metric_valid", "rd_valid", "rd_data"]


def modules(files):
    names = []
    for path in files:
        names += re.findall(r"^\s*module\s+(\w+)", open(path).read(), re.M)
    return names


def rename(files, prefix, names, out):
    pattern = re.compile(r"\b(" + "|".join(map(re.escape, names)) + r")\b")
    written = []
    for path in files:
        text = open(path).read()
        target = os.path.join(out, prefix + os.path.basename(path))
        # package names are left alone: both copies share the same packages
        open(target, "w").write(pattern.sub(lambda m: prefix + m.group(1), text))
        written.append(target)
    return written


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ref", nargs="+", required=True, help="the reference's module files")
    parser.add_argument("--lp", nargs="+", required=True, help="the changed copy's module files")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    ref_names, lp_names = modules(args.ref), modules(args.lp)
    if "kiosk_top" not in ref_names or "kiosk_top" not in lp_names or "kiosk_tile" not in lp_names:
        raise SystemExit("ERROR: kiosk_top or kiosk_tile is missing from a copy")
    files = rename(args.ref, "ref_", ref_names, args.out) + rename(args.lp, "lp_", lp_names, args.out)

    top = open([f for f in args.ref if re.search(r"^\s*module\s+kiosk_top\b", open(f).read(), re.M)][0]).read()
    header = top[top.index("module kiosk_top"):]
    header = header[:re.search(r"\)\s*;", header).end()]
    ports = re.findall(r"^\s*(input|output)\s+logic\s*(?:\[[^\]]*\])?\s*(\w+)\s*,?\s*$", header, re.M)
    if len(ports) < 10:
        raise SystemExit("ERROR: the top's port list was not read")
    inputs = [name for kind, name in ports if kind == "input"]
    outputs = [name for kind, name in ports if kind == "output"]
    lines = [header.replace("module kiosk_top", "module kiosk_top", 1), ""]
    for name in outputs:
        width = re.search(r"output\s+logic\s*(\[[^\]]*\])?\s*" + name + r"\b", header).group(1) or ""
        lines.append(f"  logic {width} lp_{name};")
    for prefix in ("ref", "lp"):
        connections = [f"    .{name}({name})" for name in inputs]
        connections += [f"    .{name}({'' if prefix == 'ref' else 'lp_'}{name})" for name in outputs]
        lines += ["", f"  {prefix}_kiosk_top #(.NUM_TILES(NUM_TILES)) u_{prefix} (", ",\n".join(connections), "  );"]
    lines += ["", "  // one count of cycles compared and one of differences, printed at the end",
              "  longint unsigned lockstep_cycles = 0;", "  longint unsigned lockstep_differences = 0;",
              "  always @(posedge clk) begin", "    lockstep_cycles <= lockstep_cycles + 1;"]
    for name in outputs:
        lines += [f"    if ({name} !== lp_{name}) begin",
                  f"      lockstep_differences <= lockstep_differences + 1;",
                  f"      $error(\"LOCKSTEP %0t top output {name} differs: %h against %h\", $time, {name}, lp_{name});",
                  "    end"]
    lines += ["  end", "", "  for (genvar t = 0; t < NUM_TILES; t++) begin : g_compare", "    always @(posedge clk) begin"]
    for name in TILE_OUTPUTS:
        a, b = f"u_ref.g_tile[t].u_tile.{name}", f"u_lp.g_tile[t].u_tile.{name}"
        lines += [f"      if ({a} !== {b}) begin",
                  f"        lockstep_differences <= lockstep_differences + 1;",
                  f"        $error(\"LOCKSTEP %0t tile %0d {name} differs: %h against %h\", $time, t, {a}, {b});",
                  "      end"]
    lines += ["    end", "  end", "",
              "  final begin",
              "    $display(\"LOCKSTEP cycles %0d differences %0d\", lockstep_cycles, lockstep_differences);",
              "    if (lockstep_cycles == 0) $error(\"LOCKSTEP no cycle compared\");",
              "  end", "", "endmodule", ""]
    wrapper = os.path.join(args.out, "kiosk_top_lockstep.sv")
    open(wrapper, "w").write("\n".join(lines))
    open(os.path.join(args.out, "modules.f"), "w").write("\n".join(files + [wrapper]) + "\n")
    print(f"lockstep: {len(ref_names)} and {len(lp_names)} modules, {len(inputs)} inputs, {len(outputs)} outputs compared, "
          f"{len(TILE_OUTPUTS)} tile output registers in each tile")


if __name__ == "__main__":
    main()
