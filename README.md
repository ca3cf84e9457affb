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

Both levels pass their whole sign-off runs in both modes at SS, TT and FF (`SIGNOFF PASS
kiosk_tile`, `SIGNOFF PASS kiosk_top`): first stage by stage (runs 24 and 33 of `runs/table.rst`),
then again in `make signoff` from a clean checkout (runs 34 and 35), which rebuilt both levels to
the same final DEF, netlist and GDS bytes. The top's run takes the sixteen tiles as hardened blocks
and checked that the tile's own whole run judged the same GDS. The project's own checks across the
hierarchy meet their limits (table below); in that `make signoff` the clock insertion check failed
for want of its output folder, which the Makefile now makes, and it met its limits when run again.
Still open:

- The release run (`signoff run --release`) has not been made.
- Thin margins: hold at FF is +7.7 ps at the top against 8 ps of uncertainty already taken, and the
  flat core skew is 88.2 ps against 100.
- `signoff/pending` keeps one project row: the locked planned sizes are twice the specification's
  estimates.

RTL freeze is declared at commit `8c5feab`: later RTL changes need a reason from a report, a review
or a failing test. None was made since.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 1.0 ns, 5% OCV, 30 ps | tile +33.3 ps, top +68.3 ps, flat +21.5 ps | runs 24, 33; `make flat-timing` |
| Hold, worst corner (FF) | 8 ps uncertainty | tile +11.4 ps, top +7.7 ps, flat +10.4 ps | runs 24, 33; `make flat-timing` |
| Scan shift, 100 MHz | met | tile +5.76 ns, top +0.38 ns setup at SS | runs 24, 33 |
| Latency, last beat to output | 400 cycles | 303 cycles | bench run `workload` |
| Clock insertion, core | 595 ps | 417.1 to 505.2 ps | `make clock-insertion` |
| Clock insertion, AXI | 714 ps | 442.1 to 445.5 ps | `make clock-insertion` |
| Skew across the block | 100 ps | 88.2 ps | `make clock-insertion` |
| Port skew at the top (sign-off) | 50 ps | 30.6 ps at SS | run 33 |
| SLVT share | at most 25% | 0% at both levels | `make vt-mix` |
| Static IR drop | 3% per rail: 1.0% tile, 2.0% top | tile 0.203%, top 0.637% | runs 24, 33 |
| Halt latency | 3 cycles | at most 3 cycles over 485 events, every tile | `make check-halt` in `make signoff` |
| Scan chains | every chain shifts | 10 of 10 | `make check-scan` |
| DRC, LVS | stock block's classes only | both pass at both levels | runs 24, 33 |
| Mutants caught | 85% and 70% | tile 90% and 75%, top 90% and 85% | runs 24, 33 |
| Coverage | 90% | 99.2% of lines, 98.6% of branches | run 33 |
| Synthesized cells | about 466,000 | 442,978 logic cells over both levels, 16 tiles | run 33 |
| Utilization at start | 52% tile, 58% top strips | tile 51.8%, top 56.4% | `make check-floorplan` |

Run numbers refer to `runs/table.rst`, whose records (`runs/05-full-pass.rst` for runs 18 on) give
the report lines. The figures come from the layout of runs 26 to 32 and the sign-off runs 24 and
33, made at commits `a0822df` to `ab32ced`, and from `make signoff` at commit `cb6808a` (runs 34
and 35 and the halt latency), which gave the same figures.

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
halt latency). The recorded layouts were built with `THREADS=8`, which pins the layout's threads;
`SIGNOFF_JOBS` gives the sign-off runs more jobs, as in `make signoff THREADS=8 SIGNOFF_JOBS=11`.

## Tools needed

- `signoff` (the machine's sign-off command), the project's sign-off: only SIGNOFF PASS is signed
  off.
- Synthesis, layout, simulation and equivalence tools as listed in `tools/README.rst`.
- OpenROAD for pictures, Verilator, Python 3 with the packages in `requirements.txt`, and the
  ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.
