# Kiosk-LDPC

Kiosk-LDPC is the ensemble LDPC decoder block of a CXL storage-class-memory expander. It decodes
320-bit quasi-cyclic LDPC codewords (256 data bits, circulant size 16, column weight 3) that the
first-pass hard decoder has failed. Sixteen copies of one hardened decoder tile (`kiosk_tile`)
decode each codeword at once, each under its own code automorphism and schedule, with up to 8
bit-flipping iterations and, for the four best tiles, up to 4 layered offset min-sum iterations.
A control top (`kiosk_top`) holds the double-buffered LLR store, the halt and selection control,
the output unpermute and an AXI4-Lite register bank. The block is built on ASAP7 at 1.0 GHz, and
its release 2.0 grade at 1,100 MHz, whose power release 2.1 brings back within release 1.1's, and
which release 3.0 puts on 87% of release 2.1's die.

![Placed cells of the top by unit: the 4 x 4 tile array with outlines, the two spines between rows 0 and 1 and rows 2 and 3, the west strip and the north strip](doc/layout.png)

The picture draws every placed cell of the final layout, without metal, coloured by unit. In the
top: LLR store blue, control orange, register bank magenta, output register green (the north strip).
In each tile: datapath teal, posterior file purple, check-node file olive, metric red-pink, tile
control brown. Repeaters and hold buffers are grey, the clock tree yellow and the spare cells red.
It is made by `make layout-picture` (`doc/layout_picture.py`) from the release layout.

## Status

The newest release comes first below, each with its own figures. Closed: release 1.0 (both levels
with ECO spare cells), release 1.1 (a metal-only ECO of the top), release 2.0 (the 1,100 MHz grade
of both levels), release 2.1 (the grade with its power brought back to 49.97 mW at most) and
release 3.0 (release 2.1 on a die of 161,932 um2, at most 163,900 um2), each signed off by the
sign-off command with its release bars and with the project's own checks within their limits.
The release 1.0 RTL was frozen at commit `8c5feab`; the 1.1 change lives in `eco/kiosk_1.1.patch`,
the 2.1 change in `eco/kiosk_2.1.patch`, and release 3.0's sources add `eco/kiosk_3.0.patch`, which
disables the tile's halt assertion in scan shift mode and changes no logic. Open:

- The sources of releases 1.0 to 2.1 keep the tile's halt assertion as it was. On release 2.1's, a
  simulation that enters scan shift mode after a codeword with the assertions on stops on it
  (`make check-shift-fault`); the earlier releases' sources were not run in shift mode, and their
  assertion is the same. Only release 3.0's sources carry the mend, which changes no logic.
- Release 3.0's core clock skew across the block is 97.7 ps, 2.3 ps inside its 100 ps limit
  (release 2.1: 83.2 ps). A trial that moved the tile's broadcast registers earlier made it
  100.7 ps (`runs/11-compact.rst`).
- Release 2.1's tile abstract obstructs only the tile's own shapes on M3 to M5, and its top routes
  2,649 um of wire inside the tiles there, up to 32 um deep. The tile extracted with the top's
  wires over its most covered slot loses 0.78 ps of setup and 0.09 ps of hold, within its margins.
  This stands in `signoff/pending` as a weakness of release 2.1; release 3.0's abstract covers M1
  to M5, and its own cost is 0.46 ps of setup. The extraction counts the top's wires as quiet
  ground, so crosstalk is not measured.
- The sign-off command counts every tile at tile 0's power, 2.653 mW. Sixteen power runs of the
  command, one on each tile's own activity (`make tile-power-2.1`), give a mean of 2.404 mW, so the
  block's own figure on the workload is about 4.0 mW below the signed-off 46.76 mW. Release 2.0's
  mean is only estimated from phases (2.970 mW). Release 3.0 counts every tile at its tile 0's
  2.647 mW; its phase estimate is 2.428 mW (`make tile-mean-3.0`), and the sixteen own-activity
  runs were not made for it.
- The 2.1 tile's equivalence with release 2.0's at its outputs, registers unmatched, is
  inconclusive in the equivalence tool (`tools/excerpts.rst`); the lockstep simulation of every
  locked bench run (0 differences) stands in its place.
- Thin margins: hold at FF is +7.2 ps in the 2.0 tile, +8.7 ps in the 1.0 tile, +8.4 ps in the
  2.1 top and +9.4 ps in the 3.0 tile, beyond the 8 ps of uncertainty already taken; the 2.1 tile
  has +13.2 ps of setup at SS, flat timing of release 2.1 +10.4 ps and the 3.0 top +13.0 ps.
- The DRC deck judges a sample of windows at each run. Extra draws (`--seed 2` and `--seed 3`)
  passed on the tile four more times and the 1.0 top twice before release 1.0, on the ECO twice,
  on each 2.0 level twice, on each 2.1 level twice (`runs/10-power.rst`), and on each 3.0 level
  twice (`runs/11-compact.rst`), all passed.
- The locked bench's check of each codeword's latency never fails, since it is skipped once
  `out_ready` has been seen low, which the bench sees during its first reset. Its workload figure is
  held to 400 cycles by the sign-off command's goals check in a whole run only; in CI the bound is
  held by `make check-load` (`doc/verification.rst`).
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
  of `4b6ff8e` (with the survivor bench), on a quiet machine, in 971 s. With release 3.0's checks
  and the compact tile in place of 2.1's, it passed on a clean checkout of `6d21726` in 1,270 s,
  beside the top's release sign-off, a DRC draw and a power run, and on a clean checkout of
  `c6a7bdb` with nothing else running in 935 s (15.6 minutes). With the shift-mode runs, on a clean
  checkout of `b9314bb` with an empty HOME and nothing else running, it passed in 744 s, and on a
  clean checkout of `f8e88ae` (interface document changes only) in 734 s. With the load bench, on
  a clean checkout of `b1aa371` with an empty HOME, it passed in 753 s.

## Release 3.0

Release 3.0 was signed off first at commit `03c7fea`, and again on its own sources at commit
`aba1679`, whose sources disable the tile's halt assertion in scan shift mode
(`eco/kiosk_3.0.patch`, no logic changed); its netlists and layouts are the same bytes at both. It
is release 2.1 on a smaller outline: 387.936 x 417.420 um,
161,932 um2, 86.9% of release 2.1's die, against a goal of at most 163,900 um2 (88%), with the same
function (REVISION reads 0x00000011), logic, clocks (0.909 ns and 1.818 ns), ports and pin order, at
46.48 mW (`runs/11-compact.rst`). The tile starts at 60% of its core instead of 52% and the
spines are 25.92 um instead of 34.56 um, sized on the tracks that release 2.1's spines used; the
tile's abstract now covers M1 to M5. The first outline of the plan met the goal, so the cell area
recovery lever was not needed. For chip integration (`doc/integration.rst`, Release 3.0):

- Outline and pins: a new outline, abstract and pin positions, not a drop-in. Every port stays on
  its edge and layer in the same order, at a pitch of 0.960 um on the west edge (1.008 um in 2.1)
  and 1.200 um on the north edge (1.296 um); the clock pin is at 208.716 um up the west edge.
- Power at TT on the workload: 46.48 mW (2.1: 46.76 mW), 66.4 mA at 0.7 V; static drop
  0.853% in the top and 0.183% in the tile.
- Clocks: insertion 387.0 to 484.7 ps, skew 97.7 ps, within 595 and 100 ps but 2.3 ps from the
  skew limit.
- Views: every view of both levels is new, in `build/views/3.0` (`make views`); the earlier
  releases' views keep their bytes.

The levels are built by `compact.mk` into `build/kiosk_tile_compact` and `build/kiosk_top_compact`
from release 3.0's sources (`build/eco30/src`: `rtl/` with the 1.1, 2.1 and 3.0 patches), and signed off by `signoff/kiosk_tile_compact.toml` and
`signoff/kiosk_top_compact.toml`. At that commit, in the working build of the recording runs 88
and 91, `make signoff-3.0 SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8` ran the sign-off command with its
release bars on both compact levels, with the project's own checks beside them (runs 92 and 93,
5,891 s), exit 0:

    SIGNOFF PASS kiosk_tile_compact: 30 passed; not applicable: macros, antenna, rebuilt, levels
    SIGNOFF PASS kiosk_top_compact: 32 passed; not applicable: antenna, rebuilt

The top's goals read `die_area_um2` 161,932.2 (at most 163,900) and `power_mw` 46.482 (at most
49.97), the tile's `die_area_um2` 7,709.4 (at most 7,709.5), and the frozen check found every port
and the pin order along each edge unchanged from release 2.1's DEFs.

At commit `aba1679`, from a clean checkout with an empty build
folder and an empty HOME, `make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8 THREADS=8` rebuilt
every release, found all eighteen final DEF and GDS files of releases 1.0 to 3.0 equal to their
recorded sums (release 3.0's from its own sources), and signed release 3.0 off again with its own
checks, the shift-mode runs and the equivalence of both final netlists with its sources among them
(runs 94 and 95, `runs/12-shift.rst`), in 6,091 s, exit 0:

    SIGNOFF PASS kiosk_tile_compact: 30 passed; not applicable: macros, antenna, rebuilt, levels
    SIGNOFF PASS kiosk_top_compact: 32 passed; not applicable: antenna, rebuilt

Every figure equals runs 92 and 93.

![Placed cells of the 3.0 top by unit, drawn as the release 1.0 picture](doc/layout_3.0.png)

The tile's global-route congestion map (open router on the placed tile, `make measure`) is
`doc/congestion_tile_3.0.png`, beside release 2.1's `doc/congestion_tile_2.1.png`. The top's
(`doc/congestion_top_3.0.png`, `make measure-top-routing`) is the open router's after ten rounds of
its overflow repair: it draws the tiles as full, because their abstract takes M1 to M5, and the
spines at 50 to 80%.

The figures of release 3.0 (runs 94 and 95, the clean rebuild's release runs at commit `aba1679`,
with the own checks of the same run; the release runs 92 and 93 and the recording runs 88 and 91
gave the same) beside release 2.1's (runs 78 and 79).

| Target | Limit | 2.1 | 3.0 |
|---|---|---|---|
| Die area of the top | 163,900 um2 (88% of 2.1) | 186,280 um2 (408.240 x 456.300 um) | 161,932 um2 (387.936 x 417.420 um), 86.9% |
| Tile outline, spine width | study's choice | 93.312 x 92.880 um, 34.56 um | 88.128 x 87.480 um (7,709 um2), 25.92 um |
| Utilization, start and end | 52% tile (3.0: 60%), 58% strips | tile 53.1% to 66.8%, strips 56.0% | tile 59.9% to 75.4%, strips 57.8% |
| Power at TT, workload | 49.97 mW | 46.76 mW (tile 2.653 mW) | 46.48 mW (tile 2.647 mW) |
| Workload energy | 247.1 nJ | 231.4 nJ | 230.1 nJ |
| Tiles' mean from their phases | none | 2.432 mW (sixteen runs: 2.404 mW) | 2.428 mW |
| Core clock, setup at SS | 0.909 ns, 5% OCV, 30 ps | tile +13.2 ps, top +18.8 ps, flat +10.4 ps | tile +23.2 ps, top +13.0 ps, flat +18.1 ps |
| Hold, worst corner (FF) | 8 ps uncertainty | tile +9.8 ps, top +8.4 ps, flat +10.2 ps | tile +9.4 ps, top +9.6 ps, flat +10.4 ps |
| Top's wires over a tile, cost | within the tile's margins | setup 0.78 ps, hold 0.09 ps | setup 0.46 ps, hold none |
| Scan shift, 100 MHz | met | top +0.38 ns | top +0.37 ns |
| Port skew at the top | 45.4 ps | 29.2 ps | 29.0 ps |
| Clock insertion, core / AXI | 595 / 714 ps | 530.3 / 513.7 ps | 484.7 / 485.2 ps |
| Skew across the block | 100 ps | 83.2 ps | 97.7 ps |
| SLVT share | at most 25% | tile 5.8%, top 2.5% | tile 6.0%, top 1.2% |
| Static IR drop | 1.0% tile, 2.0% top | 0.193%, 0.677% | 0.183%, 0.853% |
| Latency, last beat to output | 400 cycles | 303 cycles | 303 cycles |
| Halt latency | 3 cycles | 3 cycles | 3 cycles |
| Scan chains | every chain shifts | 10 of 10 | 10 of 10 |
| Mutants caught, default draw | 85% and 70% | tile 93.3% / 95%, top 90% / 85% | the same draws and survivors |
| Coverage, top | 90% | 99.2% / 98.2% | 99.2% / 98.2% |
| Ports and pin order | as release 2.1 | .. | 0 changes at both levels against 2.1's DEFs |
| Cells, cell area, wire (tile) | none | 33,917, 5,524 um2, 208 mm | 33,976, 5,532 um2, 200 mm |
| Cells, cell area, wire (top) | none | 28,123, 4,459 um2, 885 mm | 27,207, 3,819 um2, 841 mm |
| DRC, LVS | stock block's classes only | pass, and two extra DRC draws of each level | pass, and two extra DRC draws of each level |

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
checks, the shift-mode runs with the RTL's assertions on (`make check-shift`, and
`check-shift-fault`, which must fail on release 2.1's sources), the load hold and latency run at
the top's ports (`make check-load`, and `check-load-fault`, which must fail on a store that takes
the fifth beat early and on a changed record), and the early sign-off of both levels. `make tile top` builds both levels, and
a stage is rebuilt only when the content of its inputs changes. `make all` builds both levels
to GDS, `make eco-layout` builds release 1.1's ECO on the release 1.0 top, `make grade` builds
both levels of the 1,100 MHz grade (`grade.mk`). `make signoff` rebuilds every release
and compares each one's final DEF and GDS with the MD5 sums recorded in `signoff/bytes`
(`make release-bytes`, `release-bytes-2.1` and `release-bytes-3.0`; `make release-bytes-fault`
shows it failing on one changed byte), then runs the sign-off command on release 3.0's tile and top
with the project's own checks across the hierarchy (clock insertion, flat timing, SLVT share, scan
shift, halt latency, the floorplan check of both compact levels, the shift-mode runs and the
equivalence of both final netlists with release 3.0's sources). `make signoff-1.0`, `signoff-1.1`,
`signoff-2.0` and `signoff-2.1` sign off an earlier release again (`signoff-2.1` with the lockstep
comparison), with its own checks (`signoff-1.1` reads the tile run that `signoff-1.0` writes;
`signoff-grade` is `signoff-2.0`). `make equivalence-top`, `equivalence-eco`, `equivalence-grade` and `equivalence-3.0`
check the final netlists against their RTL. `THREADS` (8 by default, as every recorded layout was built) pins the layout's
threads, so a plain `make all` repeats the recorded bytes; `SIGNOFF_JOBS` gives the sign-off runs
more jobs, and `SIGNOFF_FLAGS=--release` applies the release bars. `make views` writes the
hand-off views of release 1.0 into `build/views`, and those of releases 1.1, 2.0, 2.1 and 3.0 into
`build/views/1.1`, `2.0`, `2.1` and `3.0` (`doc/integration.rst`), and `make layout-picture`,
`layout-picture-2.0`, `layout-picture-2.1` and `layout-picture-3.0` draw the floorplan pictures
into `build/`. For release 3.0, `make cp-sources` writes its sources (`build/eco30/src`), `make compact` builds
both levels (`compact.mk`), `make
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
