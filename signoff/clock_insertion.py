#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import tempfile

# every register's clock pin, with its early and late arrival, and whether the register drives a clock
DUMP = r"""
source signoff/flat_design.tcl

# registers behind a generated clock's source, through its buffers and inverters
set registers {}
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
set dividers {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[get_ports -quiet [get_full_name $source]] ne ""} continue
    set cells [get_cells -of_objects $source]
    for {set depth 0} {$depth < 4 && [llength $cells]} {incr depth} {
      set drivers {}
      foreach input [get_pins -of_objects $cells -filter "direction == input"] {
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"] {
          set cell [get_cells -of_objects $driver]
          if {[dict exists $registers [get_full_name $cell]]} {
            dict set dividers [get_full_name $cell] 1
          } else {
            lappend drivers $cell
          }
        }
      }
      set cells $drivers
    }
  }
}
puts "dividers: [dict keys $dividers]"

set out [open $::env(ARRIVALS) w]
foreach pin [all_registers -clock_pins] {
  set drives_clock [dict exists $dividers [get_full_name [get_cells -of_objects $pin]]]
  with_output_to_variable text {report_arrival -digits 3 $pin}
  foreach {all clock early late} [regexp -all -inline {\((\w+) \^\) r ([-\d.]+):([-\d.]+)} $text] {
    puts $out "[get_full_name $pin]\t$clock\t$early\t$late\t$drives_clock"
  }
}
close $out
"""


def main():
    parser = argparse.ArgumentParser(description="Clock insertion delay and skew of every flop across the hierarchy, at the slow corner.")
    parser.add_argument("--timer", required=True, help="command that runs a Tcl script in the timer")
    parser.add_argument("--libs", required=True, help="Liberty files of the slow corner")
    parser.add_argument("--core-cap", type=float, default=595.0, help="ps from the block pin to a core flop")
    parser.add_argument("--axi-cap", type=float, default=714.0, help="ps from the block pin to an AXI flop")
    parser.add_argument("--skew", type=float, default=100.0, help="ps between the earliest and latest flop of a clock")
    parser.add_argument("--out", required=True, help="table of every flop's latency")
    args = parser.parse_args()

    # a table left by an earlier run would pass for this one if the timer wrote none
    if os.path.exists(args.out):
        os.remove(args.out)
    with tempfile.TemporaryDirectory() as scratch:
        script = os.path.join(scratch, "dump.tcl")
        with open(script, "w") as file:
            file.write(DUMP)
        environment = dict(os.environ, FLAT_LIB_FILES=args.libs, FLAT_MODE="func", ARRIVALS=args.out)
        run = subprocess.run(args.timer.split() + [script], env=environment, capture_output=True, text=True)
        if run.returncode != 0 or not os.path.exists(args.out):
            sys.exit(f"the timer failed ({run.returncode}):\n{run.stdout[-2000:]}{run.stderr[-2000:]}")
    for line in run.stdout.splitlines():
        if line.startswith("read: "):
            print(line)

    # latency midway between early and late, as the port budgets take it; dividers belong to the tree
    latency = {"core_clk": {}, "axi_clk": {}}
    for line in open(args.out):
        pin, clock, early, late, drives_clock = line.rstrip("\n").split("\t")
        if clock in latency and drives_clock == "0":
            latency[clock][pin] = (float(early) + float(late)) / 2
    caps = {"core_clk": args.core_cap, "axi_clk": args.axi_cap}
    missed = []
    for clock, pins in latency.items():
        if not pins:
            sys.exit(f"no flop of {clock} was timed")
        latest = max(pins, key=pins.get)
        earliest = min(pins, key=pins.get)
        tiles = sum(1 for pin in pins if re.match(r"g_tile\[\d+\]", pin))
        skew = pins[latest] - pins[earliest]
        print(f"{clock}: {len(pins)} flops ({tiles} in tiles), insertion {pins[earliest]:.1f} to {pins[latest]:.1f} ps "
              f"(cap {caps[clock]:.0f}), skew {skew:.1f} ps (limit {args.skew:.0f})")
        print(f"  earliest {earliest}, latest {latest}")
        if pins[latest] > caps[clock]:
            missed.append(f"{clock} insertion {pins[latest]:.1f} ps")
        if skew > args.skew:
            missed.append(f"{clock} skew {skew:.1f} ps")
    if missed:
        sys.exit("clock insertion missed: " + ", ".join(missed))
    print("clock insertion met")


if __name__ == "__main__":
    main()
