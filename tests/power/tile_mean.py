#!/usr/bin/env python3
"""The sixteen tiles' mean power on the workload, from each tile's own power run (--tiles) or
estimated from each tile's own phases.

The sign-off command counts every tile at the power of one tile's run (tile 0's activity). This
reads, from a bench run with the phase counter beside it, each tile's core cycles in min-sum and
outside it, and moves tile 0's figure by the difference in min-sum cycles, priced at the difference
between two measured windows of the same tile (min-sum against not chosen). It prints a line a tile
and the mean. Every tile's line must be read, and the figures must be positive."""
import argparse
import json
import re
import sys

TILES = 16


def report_power(path):
    figures = json.load(open(path)).get("figures", {})
    if "power_mw" not in figures:
        sys.exit(f"ERROR: no power_mw in {path}")
    return figures["power_mw"]


def measured(prefix, report):
    power0 = report_power(report)
    print("tile  power mW  clock mW  internal mW  switching mW  leakage mW")
    total = 0.0
    for tile in range(TILES):
        path = f"{prefix}{tile}/report.json"
        data = json.load(open(path))
        figures = data.get("figures", {})
        status = data.get("checks", {}).get("power", {}).get("status")
        if status != "pass":
            sys.exit(f"ERROR: the power check of {path} says {status!r}")
        keys = ("power_mw", "clock_power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw")
        if any(key not in figures for key in keys):
            sys.exit(f"ERROR: {path} lacks one of {', '.join(keys)}")
        values = [figures[key] for key in keys]
        if values[0] <= 0:
            sys.exit(f"ERROR: {path} gives no positive power")
        total += values[0]
        print(f"{tile:4d}  " + "  ".join(f"{value:{len(key) - 1}.3f}" for value, key in
                                           zip(values, ("power mW", "clock mW", "internal mW", "switching mW", "leakage mW"))))
    mean = total / TILES
    print(f"mean of {TILES} tiles' own runs: {mean:.3f} mW against the sign-off figure {power0:.3f} mW ({report}): "
          f"{mean - power0:+.3f} mW a tile, {TILES * (mean - power0):+.2f} mW over the block")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="the tile's sign-off report (power_mw)")
    parser.add_argument("--tiles", help="folder prefix of the sixteen power runs, one a tile (PREFIX0 to PREFIX15)")
    parser.add_argument("--log", help="bench log with PHASES lines")
    parser.add_argument("--min-sum", help="sign-off report of the tile's power in a min-sum window")
    parser.add_argument("--not-chosen", help="the same in a window where the tile is not chosen")
    args = parser.parse_args()
    if args.tiles:
        return measured(args.tiles, args.report)
    if not (args.log and args.min_sum and args.not_chosen):
        sys.exit("ERROR: --log, --min-sum and --not-chosen are needed without --tiles")

    phases = {}
    for line in open(args.log):
        if line.startswith("PHASES"):
            m = re.fullmatch(r"PHASES tile (\d+) cycles (\d+) load (\d+) flip (\d+) minsum (\d+)\s*", line)
            if not m:
                sys.exit(f"ERROR: unparsed line: {line.strip()}")
            tile, cycles, load, flip, minsum = map(int, m.groups())
            phases[tile] = (cycles, load, flip, minsum)
    if sorted(phases) != list(range(TILES)):
        sys.exit(f"ERROR: phases of tiles {sorted(phases)} read, not of all {TILES}")
    if not re.search(r"^BENCH PASS", open(args.log).read(), re.M):
        sys.exit("ERROR: the bench run did not pass")
    power0, min_sum, not_chosen = (report_power(path) for path in (args.report, args.min_sum, args.not_chosen))
    step = min_sum - not_chosen
    print(f"windows: min-sum {min_sum:.3f} mW ({args.min_sum}), not chosen {not_chosen:.3f} mW ({args.not_chosen})")
    if power0 <= 0 or min_sum <= 0 or not_chosen <= 0 or step <= 0:
        sys.exit("ERROR: a power figure is not positive")

    cycles0, _, _, minsum0 = phases[0]
    print(f"tile 0 at {power0:.3f} mW ({args.report}); a min-sum cycle over a not-chosen one costs {step:.3f} mW x cycle")
    print("tile  cycles  load  flip  min-sum  estimate mW")
    total = 0.0
    for tile in range(TILES):
        cycles, load, flip, minsum = phases[tile]
        if cycles != cycles0:
            sys.exit(f"ERROR: tile {tile} counted {cycles} cycles against tile 0's {cycles0}")
        power = power0 + (minsum - minsum0) * step / cycles
        total += power
        print(f"{tile:4d}  {cycles:6d}  {load:4d}  {flip:4d}  {minsum:7d}  {power:11.3f}")
    mean = total / TILES
    print(f"mean of {TILES} tiles: {mean:.3f} mW against tile 0's {power0:.3f} mW ({mean - power0:+.3f} mW a tile, "
          f"{TILES * (mean - power0):+.2f} mW over the block)")


if __name__ == "__main__":
    main()
