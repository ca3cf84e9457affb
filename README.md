# Kiosk-LDPC

Kiosk-LDPC is the ensemble LDPC decoder block of a CXL storage-class-memory expander. It decodes
320-bit quasi-cyclic LDPC codewords (256 data bits, circulant size 16, column weight 3) that the
first-pass hard decoder has failed. Sixteen copies of one hardened decoder tile (`kiosk_tile`)
decode each codeword at once, each under its own code automorphism and schedule, with up to 8
bit-flipping iterations and, for the four best tiles, up to 4 layered offset min-sum iterations.
A control top (`kiosk_top`) holds the double-buffered LLR store, the halt and selection control,
the output unpermute and an AXI4-Lite register bank. The block is built on ASAP7 at 1.0 GHz, and
its release 2.0 grade at 1,100 MHz, whose power release 2.1 brings back within release 1.1's.

![Placed cells of the top by unit: the 4 x 4 tile array with outlines, the two spines between rows 0 and 1 and rows 2 and 3, the west strip and the north strip](doc/layout.png)

The picture draws every placed cell of the final layout, without metal, coloured by unit. In the
top: LLR store blue, control orange, register bank magenta, output register green (the north strip).
In each tile: datapath teal, posterior file purple, check-node file olive, metric red-pink, tile
control brown. Repeaters and hold buffers are grey, the clock tree yellow and the spare cells red.
It is made by `make layout-picture` (`doc/layout_picture.py`) from the release layout.

## Status

The newest release comes first below, each with its own figures. Closed: release 1.0 (both levels
with ECO spare cells), release 1.1 (a metal-only ECO of the top), release 2.0 (the 1,100 MHz grade
of both levels) and release 2.1 (the grade with its power brought back to 49.97 mW at most), each
signed off by the sign-off command with its release bars and with the project's own checks within
their limits; `signoff/pending` is empty. The release 1.0 RTL was frozen at commit `8c5feab`; the
1.1 change lives in `eco/kiosk_1.1.patch` and the 2.1 change in `eco/kiosk_2.1.patch`. Open:

- The sign-off command counts every tile at tile 0's power, 2.653 mW. Sixteen power runs of the
  command, one on each tile's own activity (`make tile-power-2.1`), give a mean of 2.404 mW, so the
  block's own figure on the workload is about 4.0 mW below the signed-off 46.76 mW. Release 2.0's
  mean is only estimated from phases (2.970 mW).
- The 2.1 tile's equivalence with release 2.0's at its outputs, registers unmatched, is
  inconclusive in the equivalence tool (`tools/excerpts.rst`); the lockstep simulation of every
  locked bench run (0 differences) stands in its place.
- Thin margins: hold at FF is +7.2 ps in the 2.0 tile, +8.7 ps in the 1.0 tile and +8.4 ps in the
  2.1 top, beyond the 8 ps of uncertainty already taken; the 2.1 tile has +13.2 ps of setup at SS
  and flat timing of release 2.1 +10.4 ps.
- The DRC deck judges a sample of windows at each run. Extra draws (`--seed 2` and `--seed 3`)
  passed on the tile four more times and the 1.0 top twice before release 1.0, on the ECO twice,
  on each 2.0 level twice, and on each 2.1 level twice (`runs/10-power.rst`), all passed.
- The mutant survivors of each draw are listed, with the reason each is not seen, in
  `doc/verification.rst`. Four tile survivors remain argued, without a proof.
- Three survivors of the 2.1 top's default draw (mutants 4, 12 and 109, new with the patched
  sources) are caught by five new records, which the locked bench cannot send (it takes exactly
  three survivor records). A survivor bench generated from it sends them, and the 2.1 top
  configuration runs it as an extra bench: its draw then catches 29 of 30 and 18 of 20 (run 82).
  The sign-off command leaves an extra bench out at a release, so a release run still counts the
  three as survivors (`doc/verification.rst`).
- CI took 956 s (16 minutes) on a clean checkout of commit `4bee9d1` with an empty HOME and
  nothing else running, within its aim of 20 minutes; on a clean checkout of the release 2.1
  documentation commit `513d8a8`, beside a DRC run, it passed in 1,023 s, and on a clean checkout
of `4b6ff8e` (with the survivor bench), on a quiet machine, in 971 s.

## Release 2.1

Release 2.1 is commit `fe024b3`. It is release 2.0 with its power at TT on the workload brought from
55.30 mW to 46.76 mW, within release 1.1's 49.97 mW, as a drop-in for release 2.0: the same
function (REVISION reads 0x00000011), ports, pins, pin order, outline, layers, power grid and scan
chains, at 0.909 ns and 1.818 ns (`runs/10-power.rst`). For chip integration:

- Power at TT on the workload: 46.76 mW (231.4 nJ over the workload, against 273.4 nJ), each
  tile counted at tile 0's run (2.653 mW); from a power run of each tile's own activity, the
  tiles' mean is 2.404 mW (about 42.8 mW for the block).
- Clocks: unchanged at the pins. Inside the tile the broadcast, read-out and metric registers take
  their clock through gates of their own; the tile's timing views carry the new arrivals (broadcast
  registers about 31 ps after the tile's mean, read-out registers about 16 ps before it).
- Cells: both levels placed and routed again on the released floorplans; SLVT 5.8% of the tile's
  cells and 2.5% of the top's.
- Views: every view of both levels is new, in `build/views/2.1` (`make views`); the earlier
  releases' views keep their bytes.

The RTL change is `eco/kiosk_2.1.patch`, applied after the 1.1 patch to a copy of its own
(`lp.mk`); `make lockstep` shows it cycle-exact with release 2.0 at every tile's output registers
and the top's outputs on every locked bench run. The levels are built by `lp.mk` into
`build/kiosk_tile_1100_lp` and `build/kiosk_top_1100_lp`. At that commit, in the working build
whose layouts the recording runs 76 and 77 had signed off, `make signoff-2.1
SIGNOFF_FLAGS=--release` ran the sign-off command with its release bars on the 2.1 tile and top,
with the project's own checks beside them (runs 78 and 79, 6,426 s). Then, from a clean checkout
of that commit with an empty build folder, `make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8`
rebuilt releases 1.0, 1.1 and 2.0, found all ten final DEF and GDS files equal to their recorded
sums, built release 2.1 to the same bytes as the working build, and signed it off (runs 80 and 81)
in 8,739 s (2 h 26 min), exit 0:

    SIGNOFF PASS kiosk_tile_1100_lp: 30 passed; not applicable: macros, antenna, rebuilt, levels
    SIGNOFF PASS kiosk_top_1100_lp: 32 passed; not applicable: antenna, rebuilt

The builds and byte checks took 34 minutes, the tile's sign-off 36 and the top's 75, of which its
DRC 74 (beside it, power runs of the tile at a lower priority). The top's power goal read
46.758 mW against at most 49.97 mW. A first attempt of that run was lost when the kernel's
out-of-memory killer stopped the top's sign-off after 16 checks had passed, with other runs
beside it; the earlier releases' bytes and the tile's SIGNOFF PASS had already been reached
(`runs/10-power.rst`). The 2.1 DEF and GDS sums are now recorded too (`signoff/bytes/2.1.md5`),
and `make signoff-2.1` compares them first. Two extra DRC
draws of each 2.1 level (`--seed 2` and `--seed 3`) are listed in `runs/10-power.rst`. The first
attempt of the plan's RTL lever met the goal, so the tree and sizing levers were not tried.

![Placed cells of the 2.1 top by unit, drawn as the release 1.0 picture](doc/layout_2.1.png)

The figures of release 2.1 (runs 78 and 79, and the own checks of the same run; the clean-checkout
runs 80 and 81 gave the same) beside release 2.0's (runs 64 and 65).

| Target | Limit | 2.0 | 2.1 |
|---|---|---|---|
| Power at TT, workload | 49.97 mW | 55.30 mW (tile 3.193 mW) | 46.76 mW (tile 2.653 mW; the sixteen tiles' own mean 2.404 mW) |
| Workload energy | 247.1 nJ | 273.4 nJ | 231.4 nJ |
| Tiles' mean | none | 2.970 mW (estimate from phases) | 2.404 mW (sixteen runs; 2.432 mW from phases) |
| Core clock, setup at SS | 0.909 ns, 5% OCV, 30 ps | tile +40.6 ps, top +18.4 ps, flat +25.6 ps | tile +13.2 ps, top +18.8 ps, flat +10.4 ps |
| Hold, worst corner (FF) | 8 ps uncertainty | tile +7.2 ps, top +11.6 ps, flat +10.1 ps | tile +9.8 ps, top +8.4 ps, flat +10.2 ps |
| Scan shift, 100 MHz | met | top +0.39 ns | top +0.38 ns |
| Port skew at the top | 45.4 ps | 33.4 ps | 29.2 ps |
| Clock insertion, core / AXI | 595 / 714 ps | 550.6 / 543.9 ps | 530.3 / 513.7 ps |
| Skew across the block | 100 ps | 71.7 ps | 83.2 ps |
| SLVT share | at most 25% | tile 5.4%, top 2.8% | tile 5.8%, top 2.5% |
| Static IR drop | 1.0% tile, 2.0% top | 0.197%, 0.714% | 0.193%, 0.677% |
| Latency, last beat to output | 400 cycles | 303 cycles | 303 cycles |
| Halt latency | 3 cycles | 3 cycles | 3 cycles |
| Scan chains | every chain shifts | 10 of 10 | 10 of 10 |
| Lockstep with release 2.0 | no difference | .. | 0 differences in 12 runs |
| Mutants caught, default draw | 85% and 70% | tile 93.3% / 90%, top 90% / 85% | tile 93.3% / 95%, top 90% / 85% (three new top survivors, caught by the survivor bench outside a release: 96.7% / 90%, run 82) |
| Coverage, top | 90% | 99.2% / 98.6% | 99.2% / 98.2% |
| Outline, ports, pins, pin order | as released | 0 changes | 0 changes at both levels against 2.0 |
| Cells, cell area, wire (tile) | none | 31,837, 5,294 um2, 194 mm | 33,917, 5,524 um2, 208 mm |
| Cells, cell area, wire (top) | none | 28,844, 4,410 um2, 885 mm | 28,123, 4,459 um2, 885 mm |
| DRC, LVS | stock block's classes only | pass | pass, and two extra DRC draws of each level |

## Release 2.0

Release 2.0 is commit `0e75167`. It is the 1,100 MHz grade of both levels, a drop-in for release
1.1: the same function, ports, pins, pin order, outline, layers, power grid and scan chains, with
the core clock at 0.909 ns and the AXI clock, still the core clock divided by two, at 1.818 ns
(`runs/09-grade.rst`). For chip integration:

- Clocks: `clk` at 1,100 MHz and the block's AXI clock at 550 MHz. The port budgets, insertion
  limits and skew limit keep their values in picoseconds (`doc/integration.rst`, Release 2.0).
- Cells: both levels are placed and routed again on the released floorplans, with SLVT cells on
  the paths that needed them, 5.4% of the tile's cells and 2.8% of the top's.
- Power at TT on the workload rises from 49.97 mW to 55.30 mW.
- Views: every view of both levels is new, in `build/views/2.0` (`make views`).

The grade is built by `grade.mk` into `build/kiosk_tile_1100` and `build/kiosk_top_1100`. At that
commit, from a clean checkout, `make signoff-grade SIGNOFF_FLAGS=--release` built both levels of
the grade and ran the sign-off command with its release bars on each, with the project's own checks
of the grade beside them:

    SIGNOFF PASS kiosk_tile_1100: 30 passed; not applicable: macros, antenna, rebuilt, levels
    SIGNOFF PASS kiosk_top_1100: 32 passed; not applicable: antenna, rebuilt

![Placed cells of the grade's top by unit, drawn as the release 1.0 picture](doc/layout_2.0.png)

The figures of release 2.0 (runs 64 and 65, and the own checks of the same run) beside release
1.1's (runs 49 and 51). The grade's tile is signed off with its own port budgets at 70% of the
period outside the tile.

| Target | Limit | 1.1 | 2.0 |
|---|---|---|---|
| Core clock, setup at SS | 1.0 ns in 1.1, 0.909 ns in 2.0; 5% OCV, 30 ps | tile +28.4 ps, top +58.9 ps, flat +21.3 ps | tile +40.6 ps, top +18.4 ps, flat +25.6 ps |
| AXI clock, setup at SS | 2.0 ns in 1.1, 1.818 ns in 2.0 | .. | +177.7 ps at worst |
| Hold, worst corner (FF) | 8 ps uncertainty | tile +8.7 ps, top +11.1 ps, flat +10.1 ps | tile +7.2 ps, top +11.6 ps, flat +10.1 ps |
| Scan shift, 100 MHz | met | top +0.40 ns | top +0.39 ns |
| Port skew at the top | 5% of the period: 50 / 45.4 ps | 40.0 ps | 33.4 ps |
| Clock insertion, core / AXI | 595 / 714 ps | 551.0 / 538.2 ps | 550.6 / 543.9 ps |
| Skew across the block | 100 ps | 89.2 ps | 71.7 ps |
| SLVT share | at most 25% | 0% | tile 5.4%, top 2.8% |
| Static IR drop | 1.0% tile, 2.0% top | 0.175%, 0.748% | 0.197%, 0.714% |
| Power at TT, workload | none | 49.97 mW (tile 2.88 mW) | 55.30 mW (tile 3.19 mW) |
| Latency, last beat to output | 400 cycles | 303 cycles | 303 cycles |
| Halt latency | 3 cycles | 3 cycles | 3 cycles |
| Scan chains | every chain shifts | 10 of 10 | 10 of 10 |
| Mutants caught, default draw | 85% and 70% | tile 90% / 80%, top 90% / 85% | tile 93.3% / 90%, top 90% / 85% |
| Coverage, top | 90% | 99.2% / 98.6% | 99.2% / 98.6% |
| Outline, ports, pins, pin order | as released | .. | 0 changes at both levels |
| Cells, cell area, wire (top) | none | 33,464, 4,830 um2, 869 mm | 28,844, 4,410 um2, 885 mm |
| DRC, LVS | stock block's classes only | pass | pass, and two extra DRC draws of each level |

## Release 1.1

Release 1.1 is commit `05254eb`. It changes the register bank as a metal-only ECO on the release
1.0 top, built from the top's spare cells (`runs/08-eco.rst`):

- For software, MINSUM (0x018) counts the outputs with status bits 1 and 0 both set, that is the
  codewords that the min-sum phase found, a min-sum miscorrection included. REVISION (0x020) reads
  0x00000011, where release 1.0 reads 0 (`doc/interface.rst`).
- For the chip, the top's M2, M3, V1 and V2 masks change. Cells, placement, pins, the clock tree,
  every other layer and the tiles are those of release 1.0.

The change is `eco/kiosk_1.1.patch`, applied by make to a copy of the RTL and bench, and the ECO is
a scripted stage on the released layout (`make eco-layout`). At that commit, from a clean checkout,
`make signoff SIGNOFF_FLAGS=--release` rebuilt release 1.0 to its recorded bytes and then the ECO,
and ran the sign-off command on all three configurations:

    SIGNOFF PASS kiosk_tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
    SIGNOFF PASS kiosk_top: 31 passed; not applicable: frozen, antenna, rebuilt
    SIGNOFF PASS kiosk_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

The last is release 1.1, signed off at the specification's targets with cells added, removed,
moved and resized all 0 and 36 nets rerouted. The record is `runs/08-eco.rst` (runs 49 to 51), and
`make views` wrote the 1.1 top views into `build/views/1.1` beside release 1.0's.

![The ECO's spare clusters beside tile 0 with the new M2 and M3 nets](doc/eco_1.1.png)

The picture shows the address decode's spare clusters beside tile 0 with only the ECO's nets
drawn (`make eco-picture`). The figures of release 1.1 (run 51 and the own checks of the same
run) beside release 1.0's:

| Target | Limit | 1.0 | 1.1 |
|---|---|---|---|
| Core clock, setup at SS | 1.0 ns, 5% OCV, 30 ps | +58.9 ps, flat +21.3 ps | +58.9 ps, flat +21.3 ps |
| Hold, worst corner (FF) | 8 ps uncertainty | +11.1 ps, flat +10.1 ps | +11.1 ps, flat +10.1 ps |
| Hold on the new address paths (FF) | met | none | +55.3 ps at worst |
| Scan shift, 100 MHz | met | +0.40 ns | +0.40 ns |
| Port skew at the top | 50 ps | 40.0 ps | 40.0 ps |
| Clock insertion, core / AXI | 595 / 714 ps | 551.0 / 538.2 ps | 551.0 / 538.2 ps |
| Skew across the block | 100 ps | 89.2 ps | 89.2 ps |
| SLVT share | at most 25% | 0% | 0% |
| Static IR drop at the top | 2.0% | 0.748% | 0.748% |
| Power at TT, workload | none | 49.96 mW | 49.97 mW |
| Halt latency | 3 cycles | 3 cycles | 3 cycles |
| Scan chains | every chain shifts | 10 of 10 | 10 of 10 |
| Mutants caught, default draw | 85% and 70% | 90% and 85% | 90% and 85% |
| Coverage | 90% | 99.2% / 98.6% | 99.2% / 98.6% |
| Cells added, removed, moved, resized | 0 | .. | 0, 0, 0, 0 |
| Nets rerouted, layers changed | none | .. | 36; M2, M3, V1, V2 |
| DRC, LVS | stock block's classes only | pass | pass |

## Release 1.0

Release 1.0 is commit `e090a4d`. At that commit, from a clean checkout, `make signoff
SIGNOFF_FLAGS=--release` rebuilt both levels and ran the sign-off command with its release bars on
each, and `make views` built and read back the hand-off views (`doc/integration.rst`):

    SIGNOFF PASS kiosk_tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
    SIGNOFF PASS kiosk_top: 31 passed; not applicable: frozen, antenna, rebuilt

Both levels are signed off at the specification's targets. The record is `runs/07-release.rst`
(runs 47 and 48 of `runs/table.rst`), and the figures below come from that run where the table
names no other.

The figures of release 1.0:

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 1.0 ns, 5% OCV, 30 ps | tile +28.4 ps, top +58.9 ps, flat +21.3 ps | runs 47, 48; flat timing |
| Hold, worst corner (FF) | 8 ps uncertainty | tile +8.7 ps, top +11.1 ps, flat +10.1 ps | runs 47, 48; flat timing |
| Scan shift, 100 MHz | met | tile +5.75 ns, top +0.40 ns setup at SS, flat +392.6 ps | runs 47, 48; flat timing |
| Latency, last beat to output | 400 cycles | 303 cycles | run 48, bench run `workload` |
| Clock insertion, core | 595 ps | 461.7 to 551.0 ps | clock insertion |
| Clock insertion, AXI | 714 ps | 534.7 to 538.2 ps | clock insertion |
| Skew across the block | 100 ps | 89.2 ps | clock insertion |
| Port skew at the top | 50 ps | 40.0 ps at SS | run 48 |
| SLVT share | at most 25% | 0% at both levels | SLVT share |
| Static IR drop | 3% per rail: 1.0% tile, 2.0% top | tile 0.175%, top 0.748% | runs 47, 48 |
| Power at TT, workload | none | 49.96 mW (tiles 46.06 mW) | run 48 |
| Halt latency | 3 cycles | at most 3 cycles over 496 events, every tile | halt latency |
| Scan chains | every chain shifts | 10 of 10 | scan shift |
| DRC, LVS | stock block's classes only | both pass at both levels | runs 47, 48 |
| Mutants caught, default draw | 85% and 70% | tile 90% and 80%, top 90% and 85% | runs 47, 48 |
| Mutants caught, second draw | 85% and 70% | tile 100% and 85%, top 93.3% and 95% | `--seed 2`, commit `3ef38c4` |
| Coverage | 90% | 99.2% of lines, 98.6% of branches | run 48 |
| Outline | tile 8,667 um2, top 186,280 um2 | 8,666.8 and 186,280 um2 | runs 47, 48 |
| ECO spares | 1 to 2% of cells | tile 468 (1.5%), top 416 (1.3%) | `flow/spares.tcl` |
| Utilization at start | 52% tile, 58% top strips | tile 51.8%, top 56.4% | `make check-floorplan` |

Run numbers refer to `runs/table.rst`. Clock insertion, flat timing, SLVT share, scan shift and
halt latency are the project's own checks that `make signoff` ran in the release run. The second
mutant draw was made at commit `3ef38c4` on the same RTL and bench, and the utilization at start
comes from the floorplan check of the same layout.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review table |
| `model/` | bit-exact reference model, code-table search, vector generator |
| `rtl/` | SystemVerilog: `common/`, `tile/`, `top/` |
| `tb/` | self-checking top-level testbench and models of the instantiated kit cells |
| `tests/` | the model's self-checks, the generated vectors in `tests/cases/`, scan and halt benches, the lockstep comparison and the tiles' phase counter |
| `eco/` | release 1.1: the RTL and bench patch, its vectors and their generators, and the ECO's scripts; release 2.1's RTL patch |
| `constraints/` | SDC by level and mode (`func`, `shift`), the grade's in `*_1100/`; later releases link to them |
| `flow/` | stage scripts and settings by stage, floorplan and check scripts; the grade's settings in `*_1100.tcl` and its threshold swaps, release 2.1's in `*_1100_lp.tcl`, release 3.0's in `*_compact.tcl`; the floorplan study's measurements in `flow/study/` |
| `tools/` | the tool commands, the synthesis script and the tools' versions (see `tools/README.rst`) |
| `signoff/` | sign-off configurations, the locked limits, the pending list, the earlier releases' recorded MD5 sums and the power table scripts |
| `runs/` | the run table and a record of each run that decided something |

## Building and testing

The test command, which CI runs on every landing:

    make check

It runs the model's self-checks, the bench and its mutants through the sign-off command, the
patched bench of release 1.1, the lock and design checks of the grade's, release 2.1's and release
3.0's configurations, the lockstep comparison of release 2.0's and 2.1's code (`make lockstep`),
release 3.0's tile through global placement with its constraint, supply, floorplan and equivalence
checks, and the early sign-off of both levels. `make tile top` builds both levels, and
a stage is rebuilt only when the content of its inputs changes. `make all` builds both levels
to GDS, `make eco-layout` builds release 1.1's ECO on the release 1.0 top, `make grade` builds
both levels of the 1,100 MHz grade (`grade.mk`). `make signoff` rebuilds releases 1.0, 1.1, 2.0 and 2.1
and compares each one's final DEF and GDS with the MD5 sums recorded in `signoff/bytes`
(`make release-bytes` and `release-bytes-2.1`; `make release-bytes-fault` shows it failing on one
changed byte), then builds release 3.0 and runs the sign-off command on its tile and top with the
project's own checks across the hierarchy (clock insertion, flat timing, SLVT share, scan shift,
halt latency and the floorplan check of both compact levels). `make signoff-1.0`, `signoff-1.1`,
`signoff-2.0` and `signoff-2.1` sign off an earlier release again (`signoff-2.1` with the lockstep
comparison), with its own checks (`signoff-1.1` reads the tile run that `signoff-1.0` writes;
`signoff-grade` is `signoff-2.0`). `make equivalence-top`, `equivalence-eco` and `equivalence-grade`
check the final netlists against their RTL. `THREADS` (8 by default, as every recorded layout was built) pins the layout's
threads, so a plain `make all` repeats the recorded bytes; `SIGNOFF_JOBS` gives the sign-off runs
more jobs, and `SIGNOFF_FLAGS=--release` applies the release bars. `make views` writes the
hand-off views of release 1.0 into `build/views`, and those of releases 1.1, 2.0, 2.1 and 3.0 into
`build/views/1.1`, `2.0`, `2.1` and `3.0` (`doc/integration.rst`), and `make layout-picture`,
`layout-picture-2.0`, `layout-picture-2.1` and `layout-picture-3.0` draw the floorplan pictures
into `build/`. For release 3.0, `make compact` builds both levels (`compact.mk`), `make
check-floorplan-compact` holds them to their own floorplan settings and
`check-floorplan-compact-fault` shows the tile failing release 2.1's, `make measure`,
`study-outlines`, `pin-table`, `wire-over-tiles` and `over-tile-timing` give the floorplan study's
measurements of a release's layouts (`flow/study`, release 2.1's by default; `STUDY_TILE`,
`STUDY_TOP`, `STUDY_OUT` and the `OVER_` variables name another), and `make power-table-3.0`
groups its power. For release 2.1, `make lp` builds both levels (`lp.mk`), `make lockstep-fault` shows the
lockstep comparison failing on a late gate, `make power-table-2.0` and `power-table-2.1` group each
level's power from its sign-off run by group, unit and register class, `make clock-groups` gives
the clock arrival of the tile's pin register groups, `make tile-mean-2.0` and `tile-mean-2.1`
estimate the sixteen tiles' mean power from each tile's phases, and `make tile-power-2.1` runs the
command's power check on each 2.1 tile's own activity (`tests/power`). CI
runs `make -j 8 -k --output-sync=target check THREADS=4`, its parts side by side.

## Tools needed

- `signoff` (the machine's sign-off command), the project's sign-off: only SIGNOFF PASS is signed
  off.
- Synthesis, layout, simulation and equivalence tools as listed in `tools/README.rst`.
- OpenROAD for pictures, KLayout with its Python module (GDS merge and the floorplan picture),
  Verilator, Python 3 with the packages in `requirements.txt`, and the
  ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.
