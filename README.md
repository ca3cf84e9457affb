# Kiosk-LDPC

Kiosk-LDPC is the ensemble LDPC decoder block of a CXL storage-class-memory expander. It decodes
320-bit quasi-cyclic LDPC codewords (256 data bits, circulant size 16, column weight 3) that the
first-pass hard decoder has failed. Sixteen copies of one hardened decoder tile (`kiosk_tile`)
decode each codeword at once, each under its own code automorphism and schedule, with up to 8
bit-flipping iterations and, for the four best tiles, up to 4 layered offset min-sum iterations.
A control top (`kiosk_top`) holds the double-buffered LLR store, the halt and selection control,
the output unpermute and an AXI4-Lite register bank. The block is built on ASAP7 at 1.0 GHz.

![Routed top level, M2 to M5 only: sixteen tiles in a 4 x 4 array, the two spines between rows 0 and 1 and rows 2 and 3, and the west strip](doc/layout.png)

The picture is made from the top's final GDS by `doc/layout_picture.py` (`--width 480` with layers
20/0, 30/0, 40/0 and 50/0, M2 to M5), so the M7 straps do not hide the floorplan.

## Status

Both levels carry ECO spare cells. `make signoff` from a clean checkout with default settings
(commit `99a9627`) rebuilt both levels to the same final DEF, netlist and GDS bytes as the layout
judged stage by stage, and gave `SIGNOFF PASS kiosk_tile` (run 43 of `runs/table.rst`). The top's
whole run there (run 44) passed every check but one: its record check found the cell area 2.5% over
the figure recorded before the spares and hold buffers. The top's whole run was then made again with
`--record` on the same layout (run 45), and failed only its levels check, which took a DRC draw's
report for the tile's whole run; the configuration now names the tile's report. The whole run made again at commit `d5c0f32`
(run 46) gave `SIGNOFF PASS kiosk_top` with 30 checks passed and wrote the new figures into
`runs/signoff.csv`. Both levels meet the outline goals (tile 8,666.8 um2,
top 186,280 um2). The DRC deck judges a sample of windows; four more draws of the tile and two of the
top passed on the same layout. The project's own checks across the hierarchy meet their limits (table
below), and `signoff/pending` is empty. Still open:

- The release run (`signoff run --release`) has not been made, nor has `make views` on the final
  layout.
- Thin margins: hold at FF is +8.7 ps in the tile (+11.4 before the spares) and +11.1 ps at the top,
  both beyond the 8 ps of uncertainty already taken; the top's port skew is 40.0 ps against 50.
- The tile's whole run judged the bench before the fourteen fault records that catch the second
  mutant draw's survivors; the tile's bench and mutant checks were run again with them, and the
  top's runs 45 and 46 judged them.

RTL freeze is declared at commit `8c5feab`: later RTL changes need a reason from a report, a review
or a failing test. None was made since.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 1.0 ns, 5% OCV, 30 ps | tile +28.4 ps, top +58.9 ps, flat +21.3 ps | runs 43, 46; `make flat-timing` |
| Hold, worst corner (FF) | 8 ps uncertainty | tile +8.7 ps, top +11.1 ps, flat +10.1 ps | runs 43, 46; `make flat-timing` |
| Scan shift, 100 MHz | met | tile +5.75 ns, top +0.40 ns setup at SS | runs 43, 46 |
| Latency, last beat to output | 400 cycles | 303 cycles | bench run `workload` |
| Clock insertion, core | 595 ps | 461.7 to 551.0 ps | `make clock-insertion` |
| Clock insertion, AXI | 714 ps | 534.7 to 538.2 ps | `make clock-insertion` |
| Skew across the block | 100 ps | 89.2 ps | `make clock-insertion` |
| Port skew at the top (sign-off) | 50 ps | 40.0 ps at SS | run 46 |
| SLVT share | at most 25% | 0% at both levels | `make vt-mix` |
| Static IR drop | 3% per rail: 1.0% tile, 2.0% top | tile 0.175%, top 0.748% | runs 43, 46 |
| Halt latency | 3 cycles | at most 3 cycles over 485 events, every tile | `make check-halt` in `make signoff` |
| Scan chains | every chain shifts | 10 of 10 | `make check-scan` |
| DRC, LVS | stock block's classes only | both pass at both levels; DRC also on 4 more tile and 2 more top draws | runs 43, 46 |
| Mutants caught, default draw | 85% and 70% | tile 90% and 75%, top 90% and 85% | runs 43, 46 |
| Mutants caught, second draw | 85% and 70% | tile 100% and 85%, top 93.3% and 95% | `--seed 2`, with the new records |
| Coverage | 90% | 99.2% of lines, 98.6% of branches | run 46 |
| Outline | tile 8,667 um2, top 186,280 um2 | 8,666.8 and 186,280 um2 | runs 43, 46 |
| ECO spares | 1 to 2% of cells | tile 468 (1.5%), top 416 (1.3%) | `flow/spares.tcl` |
| Utilization at start | 52% tile, 58% top strips | tile 51.8%, top 56.4% | `make check-floorplan` |

Run numbers refer to `runs/table.rst`, whose records (`runs/06-spares-and-closure.rst` for runs 36
on) give the report lines. The figures come from `make signoff` on a clean clone at commit
`99a9627` (runs 43 and 44 and the checks across the hierarchy), the top's whole run 46 at `d5c0f32` on the
same layout, the DRC draws on it,
and the second mutant draw at commit `3ef38c4`.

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
halt latency). `THREADS` (8 by default, as every recorded layout was built) pins the layout's
threads, so a plain `make all` repeats the recorded bytes; `SIGNOFF_JOBS` gives the sign-off runs
more jobs. `make views` writes the hand-off views into `build/views` (`doc/integration.rst`). CI
runs `make -j 8 -k --output-sync=target check THREADS=4`, its parts side by side.

## Tools needed

- `signoff` (the machine's sign-off command), the project's sign-off: only SIGNOFF PASS is signed
  off.
- Synthesis, layout, simulation and equivalence tools as listed in `tools/README.rst`.
- OpenROAD for pictures, Verilator, Python 3 with the packages in `requirements.txt`, and the
  ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.
