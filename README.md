# Kiosk-LDPC

Kiosk-LDPC is the ensemble LDPC decoder block of a CXL storage-class-memory expander. It decodes
320-bit quasi-cyclic LDPC codewords (256 data bits, circulant size 16, column weight 3) that the
first-pass hard decoder has failed. Sixteen copies of one hardened decoder tile (`kiosk_tile`)
decode each codeword at once, each under its own code automorphism and schedule, with up to 8
bit-flipping iterations and, for the four best tiles, up to 4 layered offset min-sum iterations.
A control top (`kiosk_top`) holds the double-buffered LLR store, the halt and selection control,
the output unpermute and an AXI4-Lite register bank. The block is built on ASAP7 at 1.0 GHz.

![Routed top level, M2 to M5 and M7: sixteen tiles in a 4 x 4 array, the two spines and the west strip](doc/layout.png)

## Status

The design is **not signed off**. The tile passes the whole sign-off run (SIGNOFF PASS). The top is
routed, has GDS, meets setup and hold at every corner in both modes and its static drop is within
its share, but its whole sign-off run has not been made. Its port skew misses by 14 ps, its DRC
deck was not run, and its structure, macro-input equivalence and level checks fail on causes
listed in `signoff/pending`, with the next fixes in `runs/03-back-end.rst`. RTL freeze is declared at commit `8c5feab`: later RTL changes need a reason
from a report, a review or a failing test.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 1.0 ns, 5% OCV, 30 ps | tile +33.3 ps, top +12.6 ps, flat +21.5 ps | runs 11, 15; `make flat-timing` |
| Hold, worst corner (FF) | 8 ps uncertainty | tile +11.4 ps, top +7.5 ps, flat +10.0 ps | runs 11, 15; `make flat-timing` |
| Scan shift, 100 MHz | met | tile +5.76 ns, top +0.37 ns setup at SS | runs 11, 15 |
| Latency, last beat to output | 400 cycles | 303 cycles | bench run `workload` |
| Clock insertion, core | 595 ps | 457.7 to 556.7 ps | `make clock-insertion` |
| Clock insertion, AXI | 714 ps | 507.4 to 508.9 ps | `make clock-insertion` |
| Skew across the block | 100 ps | 99.1 ps | `make clock-insertion` |
| Port skew at the top (sign-off) | 50 ps | 64 ps at SS, open | run 15 |
| SLVT share | at most 25% | 0% at both levels | `make vt-mix` |
| Static IR drop | 1.0% tile, 2.0% top | tile 0.203%, top 0.449% | runs 11, 16 |
| Halt latency | 3 cycles | at most 3 cycles over 485 events, every tile | `make check-halt` |
| Scan chains | every chain shifts | 10 of 10 | `make check-scan` |
| DRC, LVS | stock block's classes only | tile: both pass; top: LVS passes, DRC not run | runs 11, 17 |
| Synthesized cells | about 466,000 | 443,148 (27,024 x 16 + 10,764), 16 tiles | run 1 |
| Utilization at start | 52% tile, 58% top strips | tile 51.8% | `flow/check_floorplan.py` |

Run numbers refer to `runs/table.rst`, whose records give the report lines. The figures come from
the runs at commits `dbc02e2` to `d94d95b`; the databases rebuild from these commits with
`make all`, and the tile's final DEF rebuilt byte for byte.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review table |
| `model/` | bit-exact reference model, code-table search, vector generator |
| `rtl/` | SystemVerilog: `common/`, `tile/`, `top/` |
| `tb/` | self-checking top-level testbench and models of the instantiated kit cells |
| `tests/` | the model's self-checks and the generated vectors in `tests/cases/` |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | stage scripts and settings by stage, floorplan and check scripts |
| `tools/` | the tool commands, the synthesis script and the tools' versions (see `tools/README.rst`) |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `runs/` | the run table and a record of each run that decided something |

## Building and testing

The test command, which CI runs on every landing:

    make check

It runs the model's self-checks, the bench and its mutants through the sign-off command, the tile
through global placement with its constraint, supply, floorplan and equivalence checks, and the
early sign-off of both levels. `make tile top` builds both levels, and
a stage is rebuilt only when the content of its inputs changes. `make all` builds both levels
to GDS, and `make signoff` rebuilds them and runs the sign-off command on both levels and the
project's own checks across the hierarchy (clock insertion, flat timing, SLVT share, scan shift and
halt latency).

## Tools needed

- `signoff` (the machine's sign-off command), the project's sign-off: only SIGNOFF PASS is signed
  off.
- Synthesis, layout, simulation and equivalence tools as listed in `tools/README.rst`.
- OpenROAD for pictures, Verilator, Python 3 with the packages in `requirements.txt`, and the
  ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.
