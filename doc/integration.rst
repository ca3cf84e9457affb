Kiosk-LDPC integration notes
============================

The block is delivered as a hardened macro, ``kiosk_top``, which contains sixteen copies of the
hardened tile ``kiosk_tile``. A controller instantiates four blocks, each serving the failed reads
of two media channels. This document lists what chip integration needs beyond the interface
document.

Views
-----

``make views`` builds the hand-off views of both levels from the routed layouts into ``build/views/``,
reads each one back, and lists every file in ``manifest.tsv`` with its kind, level, corner or mode,
release, size and SHA-256. ``LEVEL`` stands for ``kiosk_tile`` or ``kiosk_top``, and the views name
no file outside the folder. The views of release 1.0 lie in ``build/views/``, and those of releases
1.1, 2.0, 2.1 and 3.0 in ``build/views/1.1/``, ``2.0/``, ``2.1/`` and ``3.0/``, each folder with its
own manifest. Release 1.1 changes the top alone, so its tile views have the same bytes as release
1.0's. Release 2.0 is built anew at both levels, and its sessions load the SLVT libraries too.

=========== ======================================= ==================================================
View        Files                                   Contents
=========== ======================================= ==================================================
GDS         ``kiosk_tile.gds``, ``kiosk_top.gds``   each level merged with the standard cells, the top
                                                    with the tile's layout
LEF         ``kiosk_tile.lef``, ``kiosk_top.lef``   abstract of each level, with ``VDD`` and ``VSS``
                                                    on M6 in the tile and on M9 at the top
Liberty     ``LEVEL_SS.lib``, ``_TT``, ``_FF``      timing model of each level at each corner, the
                                                    top's over the tile views of the same corner
Netlist     ``LEVEL.v``                             final Verilog, without tap, fill and decap cells
SPEF        ``LEVEL_SS.spef``, ``_TT``, ``_FF``     extracted parasitics at each sign-off corner
SDC         ``LEVEL_func.sdc``, ``LEVEL_shift.sdc`` the sign-off constraints of each mode as the timer
                                                    resolved them, clocks propagated
=========== ======================================= ==================================================

Each Liberty view is written in a session with its corner alone, from constraints without
``set_driving_cell``, because the timing model would otherwise count the clock port's driver into
every arc. The kit has one set of extraction rules, so the three SPEF files of a level differ only in
rounding. In the SDC views the port delays refer to the register clock pin nearest the mean clock
arrival at SS and FF (``-reference_pin``), and the driving cells name no library, so that each file
loads on its netlist with the Liberty of any corner.

Clocking
--------

``clk`` is the core clock at 1.0 GHz. The AXI clock is made inside the block by dividing ``clk``
with a register that samples ``axi_phase``. The system's clock controller drives ``axi_phase`` so
that the block's AXI clock has the same phase as the fabric's AXI clock, and the AXI4-Lite port
delays are referred to that clock. For chip-level timing, define the block's AXI clock as a
generated clock of the core clock divided by 2, with the phase that ``axi_phase`` gives.

The insertion delay inside the block is limited to 595 ps to any core-clock flop and 714 ps to any
AXI flop, with skew within 100 ps. The media read path and the host-side cache port close against the
same budget, so the chip's tree must deliver ``clk`` to the block pin at the same arrival as to
those neighbours. The released layout gives, at SS with extracted parasitics of both levels, from the
``clk`` pin:

========== ======== ========================== ======== ======
Clock      Flops    Insertion delay            Limit    Skew
========== ======== ========================== ======== ======
core_clk   117,090  461.7 to 551.0 ps          595 ps   89.2 ps
axi_clk    182      534.7 to 538.2 ps          714 ps   3.4 ps
========== ======== ========================== ======== ======

113,088 of the core-clock flops are in the tiles. The AXI clock's insertion delay counts from the
``clk`` pin through the divider register.

In scan shift the tester drives ``clk`` at 100 MHz and toggles ``axi_phase`` on every shift cycle.

Resets
------

``rst_n`` and ``axi_rst_n`` are asynchronous and are synchronized inside the block for assertion
and release. Hold each low for at least 8 core cycles with ``clk`` running and ``axi_phase``
toggling. Either reset can be applied alone: a core reset keeps the configuration and counters, and
an AXI reset leaves decoding running.

Port budgets
------------

=========================== ================ ===========================================
Interface                   Budget           Neighbour
=========================== ================ ===========================================
``in_*`` (LLR input)        450 ps input     adjacent read buffer
``out_*`` (decoded output)  400 ps output    host-side cache port
``s_axil_*``                1.0 ns           AXI fabric, on the AXI clock
=========================== ================ ===========================================

The budgets are counted from the mean clock arrival at the block's port registers. The chip's
timing of these ports should take that mean as the block's clock latency. On the released layout the
clock arrives at the port registers of each interface as follows (ps from the ``clk`` pin, extracted
parasitics of both levels, the registers of the top only):

============ ========= ========= ======== ======== ======== ======== ======== ========
Interface    Clock     Registers SS early SS mean  SS late  FF early FF mean  FF late
============ ========= ========= ======== ======== ======== ======== ======== ========
``in_*``     core_clk  2,603     501.6    526.4    551.0    316.8    332.7    354.0
``out_*``    core_clk  291       477.3    492.0    519.7    294.5    304.2    322.7
all          core_clk  2,893     477.3    522.9    551.0    294.5    329.8    354.0
``s_axil_*`` axi_clk   173       534.7    536.1    538.2    317.9    319.3    321.6
============ ========= ========= ======== ======== ======== ======== ======== ========

One register is both an input and an output register, so the rows add to one more than the total.
The port budgets of the block's own constraints use the mean of all the port registers of each clock
(522.9 ps for ``core_clk`` and 536.1 ps for ``axi_clk`` at SS). The sign-off command times the top over
the tiles' Liberty views and counts 2,897 core-clock port registers. It reads their mean at 531.4 ps
at SS (337.2 ps at FF) and the AXI mean at 542.6 ps (326.5 ps), with a port skew of 40.0 ps against
50 ps for the core clock and 2.2 ps against 100 ps for the AXI clock.

Halt latency
------------

A tile that converges stops every tile within 3 cycles of raising its flag. Measured on the RTL over
267 codewords (496 halt events, 360 in bit flipping and 136 in min-sum, sixteen tiles each), the
halt register in the top is set at most 2 edges after the flag, and the last edge of every tile's
sequencer clock comes at most 3 cycles after it.

Placement and pins
------------------

The LLR input, AXI4-Lite and the clock pin (at mid-height) are on the west edge, the decoded output
is on the north edge and scan is on the south edge. Place the block with its west edge towards the
read buffers and its north edge towards the host-side cache port. The outline is 408.240 x
456.300 um.

====== ===== ===== ============================================================================
Edge   Pins  Layer Ports
====== ===== ===== ============================================================================
West   391   M4    ``in_*`` (275), ``s_axil_*`` (112), ``clk``, ``rst_n``, ``axi_rst_n``, ``axi_phase``
North  282   M5    ``out_*``
South  21    M5    ``scan_en``, ``scan_in`` (10), ``scan_out`` (10)
East   0
====== ===== ===== ============================================================================

``VDD`` and ``VSS`` are pins on the M9 straps of the block's mesh, over its whole height.

Routing and power
-----------------

The block routes signals on M1 to M7. M8 and M9 carry its power mesh, which the chip grid meets
from M9. The power below is measured in functional mode at TT (0.7 V, 25 C), with extracted
parasitics and the activity of the testbench's sustained decoding workload simulated on the final
netlist. The workload decodes 20 codewords in 5,439 cycles. Each tile counts with the power of the
tile's own sign-off run (2.879 mW), which takes tile 0's activity in the same workload. The current is the total power over the supply.

============================== ==================
Item                           Value
============================== ==================
Total power                    49.96 mW
The sixteen tiles              46.06 mW
Clock network of the top       1.36 mW
Leakage of the top             0.04 mW
Current, ``VDD`` and ``VSS``   71.4 mA each
Workload                       5,439 ns, 271.8 nJ
============================== ==================

The specification allows a static drop of 3% per rail from the block pins to any cell, shared as
2.0% in the top and 1.0% in the tiles. With the block fed over its M9 pins, the drop is 0.748% in
the top and 0.175% in the tile, 0.923% in all. The block's limits take the whole 3%, so by
budget no share is left to the chip's own grid. By the measured figures, a chip grid that drops up to
2.077% (14.5 mV at 0.7 V) at the block pins keeps every cell within 3%.

Scan
----

The block has ten chains, which shift at 100 MHz with ``scan_en`` high. Chains 0 to 7 hold the
core-domain flops and shift on ``clk``. From ``scan_in`` each runs through the same chain of tiles
0 to 15 in order and then through 500 of the top's own flops to ``scan_out``. Chains 8 and 9 hold
the AXI-domain flops and shift on the AXI clock, that is at 50 MHz while ``axi_phase`` toggles
every shift cycle. Inside a tile, chains 0, 2, 4 and 6 invert their data, because ASAP7's scan flop
has only an inverted output. Across the block no chain inverts, since each of those chains passes
an even number of tiles. The order, lengths and inversions are those printed by the scan report
(``build/scan/chains.log``, written by ``make check-scan``) of the release build.

====== ========= ======================= =======
Chain  Clock     Flops                   Tiles
====== ========= ======================= =======
0      core_clk  14,628 (500 + 16 x 883) 0 to 15
1      core_clk  14,644 (500 + 16 x 884) 0 to 15
2      core_clk  14,628                  0 to 15
3      core_clk  14,644                  0 to 15
4      core_clk  14,628                  0 to 15
5      core_clk  14,644                  0 to 15
6      core_clk  14,628                  0 to 15
7      core_clk  14,644                  0 to 15
8      axi_clk   90                      none
9      axi_clk   90                      none
====== ========= ======================= =======

Every chain was shifted in simulation on the netlists of both levels after detailed placement.

Spare cells
-----------

Both levels hold spare cells for a metal-only change: clusters of twelve cells (inverters, a
BUFx4, NAND2, NOR2, AOI22, OAI22 and an AO22 that stands in for a multiplexer) with a TIELOx1 that
ties all their inputs, fixed in place and named ``spare_*``. The tile holds 36 clusters (468 cells),
on a 6 x 6 grid at about 15 um, and the top 32 (416 cells), 9 in the west strip and 23 along the
spines. There are no spare flops. A metal-only change can invert or buffer a signal, add a gate of
up to four inputs into a path, or patch a select, and a state element can be made from two
cross-coupled NAND2 cells. It is routed on the existing metal layers, and the change's inputs are
lifted off the tie net.

Release 1.1
-----------

Release 1.1 is a metal-only change of the top. It is built from spare cells of release 1.0, so its
cells, placement, pins, abstract, clock tree and tiles are those of release 1.0. Of the masks, M2,
M3 and the vias V1 and V2 of the top change, and every other layer keeps its shapes. The top's
GDS, netlist, SPEF, Liberty and LEF views are new. The LEF has the same 696 pins, and its
obstructions differ on M2 and M3 where the new wires run. The SDC views and all tile views have
the same bytes as release 1.0's.
For software, MINSUM counts only the codewords that the min-sum phase found, and REVISION at 0x020
tells the releases apart (interface, Release 1.0).

Every figure of this document holds for release 1.1 as measured for release 1.0. The ECO's own
sign-off (run 51) and own checks gave the same setup, hold and shift slack, port skew, clock
insertion and skew, flat timing, SLVT share, IR drop, scan chains and halt latency, and power at
TT rose from 49.96 to 49.97 mW. The new read paths from ``s_axil_araddr`` keep +55.3 ps of hold at
FF and +218.5 ps of setup at SS at worst. Of the 416 spare cells of the top, 16 in clusters 1, 2, 10
and 21 are used, so 400 remain for a later change, and none of the tile's.

Release 2.0
-----------

Release 2.0 is the 1,100 MHz grade of release 1.1, a drop-in for it. The ports, pin positions and
pin order, outline, layers, power grid and scan chains of both levels are those of release 1.1, and
so is the function. What changes for chip integration:

- Clocks. ``clk`` runs at 1,100 MHz (0.909 ns) and the block's AXI clock, still ``clk`` divided by
  two with the phase that ``axi_phase`` gives, at 550 MHz (1.818 ns). Define it so in the chip's
  constraints. The port budgets keep their values in picoseconds (``in_`` 450 ps, ``out_`` 400 ps,
  ``s_axil_`` 1.0 ns), and so do the limits on insertion delay and skew. Scan shift stays at 100 MHz.
- Cells. Both levels are placed and routed anew on the released floorplans, and use SLVT cells on
  the paths that needed them: 1,712 in the tile (5.4%) and 816 at the top (2.8%). The chip's fill
  and implant rules must accept SLVT cells beside RVT and LVT ones.
- Power at TT on the workload rises from 49.97 mW to 55.30 mW. Leakage, with SLVT about a hundred
  times RVT's per cell, stays small: 0.042 mW in the top's own cells (0.036 mW in release 1.1) and
  0.030 mW in each tile (0.009 mW). Power has no limit.
- Views. The release 2.0 views of both levels lie in ``build/views/2.0/``, with the release column of
  their manifest reading 2.0. Every view is new, the tile's included, and the SDC views carry the
  0.909 ns and 1.818 ns clocks.

From the ``clk`` pin, at SS with extracted parasitics of both levels:

========== ======== ========================== ======== ======
Clock      Flops    Insertion delay            Limit    Skew
========== ======== ========================== ======== ======
core_clk   117,090  478.9 to 550.6 ps          595 ps   71.7 ps
axi_clk    182      541.4 to 543.9 ps          714 ps   2.5 ps
========== ======== ========================== ======== ======

Release 2.1
-----------

Release 2.1 is release 2.0 with its power at TT on the workload brought within release 1.1's
49.97 mW, a drop-in for release 2.0. The ports, pin positions and pin order, outline, layers, power
grid and scan chains of both levels are those of release 2.0, and so are the function, the clocks
(0.909 ns and 1.818 ns), the port budgets and the limits on insertion delay and skew. What changes
for chip integration:

- Power and current. 46.76 mW at TT on the workload, against 55.30 mW in release 2.0: 66.8 mA
  from the 0.7 V supply on average over the workload. The sign-off command counts each tile at
  tile 0's run (2.653 mW); from a power run of each tile's own activity the tiles' mean is
  2.404 mW. A tile that is not chosen for min-sum draws 0.95 mW (1.47 mW in release 2.0), so the
  block's current varies more with the codeword than before: about 7.0 mW for a tile in min-sum
  against 0.95 mW idle.
- Clock tree at the pins. The ``clk`` pin, the insertion limits and skew limit are unchanged. Inside
  each tile, the broadcast, read-out and metric registers now take their clock through gates of
  their own; the tile's timing views carry the new arrivals, and the top is closed against them.
- Cells. Both levels are placed and routed again on the released floorplans; SLVT cells are 5.8% of
  the tile's cells and 2.5% of the top's.
- Views. The release 2.1 views of both levels lie in ``build/views/2.1/``, with the release column
  of their manifest reading 2.1. Every view is new, the tile's included; the views of releases 1.0,
  1.1 and 2.0 keep their bytes.

From the ``clk`` pin, at SS with extracted parasitics of both levels:

========== ======== ========================== ======== ======
Clock      Flops    Insertion delay            Limit    Skew
========== ======== ========================== ======== ======
core_clk   117,090  447.1 to 530.3 ps          595 ps   83.2 ps
axi_clk    182      512.0 to 513.7 ps          714 ps   1.7 ps
========== ======== ========================== ======== ======

Release 3.0
-----------

Release 3.0 is release 2.1 on a smaller outline. It is a new outline for the chip, with a new
abstract and new pin positions, and not a drop-in for release 2.1. The function (REVISION reads
0x00000011), the clocks (0.909 ns and 1.818 ns), the port budgets, the limits on insertion delay and
skew, the layers, the pin edges, every port and the order of the pins along each edge, and the scan
chains are release 2.1's. Its RTL is release 2.1's with the tile's halt assertion disabled in scan
shift mode (``eco/kiosk_3.0.patch``, no logic changed), so that a chip-level simulation that enters
shift mode with the assertions on runs through. What changes for chip integration:

- Outline. 387.936 x 417.420 um (161,932 um2), against 408.240 x 456.300 um (186,280 um2), 86.9%
  of release 2.1's area. Tiles of 88.128 x 87.480 um, spines of 25.92 um.
- Pins. The same edges, layers and order at a shorter pitch, centred on each edge as before:

  ===== ===== ===== ================= ========= ============
  Edge  Pins  Layer Span (um)         Pitch     ``clk`` at
  ===== ===== ===== ================= ========= ============
  West  391   M4    21.516 to 395.916 0.960 um  208.716 um
  North 282   M5    24.780 to 361.980 1.200 um
  South 21    M5    19.740 to 368.220 17.424 um
  East  0
  ===== ===== ===== ================= ========= ============

  Positions run from the south end of the west edge and from the west end of the north and south
  edges. ``VDD`` and ``VSS`` are pins on the M9 straps of the block's mesh, as before.
- Abstract. The tile's abstract now obstructs M1 to M5 over its whole outline, so the top's wires
  below M6 reach a tile only at its pins. The block's own abstract is new (``kiosk_top.lef``).
- Clock latency. The sign-off command reads the block's clock latency at SS as 489.6 ps (release
  2.1: 525.3 ps); the port budgets count from the mean arrival at the port registers, as before.
- Power and current. 46.48 mW at TT on the workload (release 2.1: 46.76 mW), 66.4 mA from the 0.7 V
  supply on average over the workload, each tile counted at tile 0's run (2.647 mW). The static drop
  is 0.853% in the top (0.677% in release 2.1) and 0.183% in the tile (0.193%), within 2.0% and
  1.0%. The top's worst point is now a clock buffer in the west strip (8.0, 234.6 um), fed over 18
  M9 pin shapes a rail instead of 19.
- Views. The release 3.0 views of both levels lie in ``build/views/3.0/``, with the release column
  of their manifest reading 3.0; the views of earlier releases keep their bytes.

From the ``clk`` pin, at SS with extracted parasitics of both levels:

========== ======== ========================== ======== ======
Clock      Flops    Insertion delay            Limit    Skew
========== ======== ========================== ======== ======
core_clk   117,090  387.0 to 484.7 ps          595 ps   97.7 ps
axi_clk    182      482.7 to 485.2 ps          714 ps   2.5 ps
========== ======== ========================== ======== ======

The core clock's skew is 2.3 ps inside its limit, against 16.8 ps in release 2.1: the tiles' clock
pins spread over 34.6 ps (20 ps in release 2.1) and each tile's own registers over 63 ps (49 ps).

Figures
-------

The figures above come from the release runs at commit ``e090a4d`` (release 1.0): ``make signoff
SIGNOFF_FLAGS=--release`` from a clean checkout, which ran the sign-off command on both levels
(runs 47 and 48 of the run table) and the project's own checks (``make clock-insertion``,
``make flat-timing``, ``make check-scan``, ``make check-halt``). The pins are counted from the top's
final DEF of that run.

The release 1.1 figures come from the same command at commit ``05254eb`` (release 1.1), which
built release 1.0 again to its recorded bytes and then the ECO, and signed off the tile, the
release 1.0 top and the ECO (runs 49, 50 and 51), with the own checks of both releases.

The release 2.0 figures come from ``make signoff-grade SIGNOFF_FLAGS=--release`` at commit
``0e75167`` (release 2.0) from a clean checkout, which signed off the grade's tile and top (runs 64
and 65), and from ``make own-checks-2.0`` on the same layout bytes.

The release 2.1 figures come from the sign-off command's runs of both 2.1 levels with its release
bars at commit ``fe024b3`` (runs 78 and 79 of the run table), and from ``make own-checks-2.1`` on the same layout bytes.
``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of that commit rebuilt the same
bytes and gave the same verdicts and figures (runs 80 and 81).
