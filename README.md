# Kiosk-LDPC

Kiosk-LDPC is the ensemble LDPC decoder block of a CXL storage-class-memory expander. It decodes
320-bit quasi-cyclic LDPC codewords (256 data bits, circulant size 16, column weight 3) that the
first-pass hard decoder has failed. Sixteen copies of one hardened decoder tile (`kiosk_tile`)
decode each codeword at once, each under its own code automorphism and schedule, with up to 8
bit-flipping iterations and, for the four best tiles, up to 4 layered offset min-sum iterations.
A control top (`kiosk_top`) holds the double-buffered LLR store, the halt and selection control,
the output unpermute and an AXI4-Lite register bank. The block is built on ASAP7 at 1.0 GHz.

![Placed top level: sixteen tiles in a 4 x 4 array with the west strip](doc/layout.png)

## Status

The design is **not signed off**. Both levels are synthesized and placed at full size with
positive setup slack at SS, and the bench passes with the throughput figure. Clock trees, routing,
GDS and the whole sign-off run are the next work. Open items stand in `signoff/pending`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS (placed, ideal clock) | 1.0 ns, 5% OCV, 30 ps | tile +45.9 ps, top +76.8 ps | `runs/02-placement.rst` |
| Hold at SS (placed, ideal clock) | 8 ps | tile +17.9 ps, top +30.0 ps | `runs/02-placement.rst` |
| Hold at FF | met | not measured yet | |
| Latency, last beat to output | 400 cycles | 303 cycles | bench run `workload` |
| Synthesized cells, tile x 16 + top | about 466,000 | 443,148 (27,024 x 16 + 10,764) | `runs/01-first-synthesis.rst` |
| SLVT share | at most 25% | 0% at both levels (RVT and LVT only) | `runs/02-placement.rst` |
| Clock insertion and skew | 595 ps core, 714 ps AXI, 100 ps | not built yet | |
| Static IR drop | 1.0% tile, 2.0% top | not measured yet | |
| Halt latency | 3 cycles | assertions hold in every bench run; per-tile measurement not built yet | bench |
| Utilization | 52% tile, 58% top strips | see `runs/02-placement.rst` | `flow/check_floorplan.py` |
| DRC, LVS | stock block's classes only | not run yet | |

The figures come from the runs named in `runs/` at commit `acd3ce1` and later.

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
early sign-off of both levels. `make tile top` builds both levels through detailed placement, and
a stage is rebuilt only when the content of its inputs changes.

## Tools needed

- `signoff` (the machine's sign-off command), the project's sign-off: only SIGNOFF PASS is signed
  off.
- Synthesis, layout, simulation and equivalence tools as listed in `tools/README.rst`.
- OpenROAD for pictures, Verilator, Python 3 with the packages in `requirements.txt`, and the
  ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.
