Release 3.0: the compact block
==============================

The controller carries four blocks, so the block's area is paid four times. Release 3.0 is release
2.1 on a smaller outline, with the top's die at most 163,900 um2 (88% of release 2.1's 408.240 x
456.300 um, 186,280 um2) and every other target as in release 2.1. It is built by ``compact.mk``
into ``build/kiosk_tile_compact`` and ``build/kiosk_top_compact`` (the top over the compact tile)
from the 2.1 patched sources (release 3.0's own sources, with the shift-mode mend of
``runs/12-shift.rst``, came later and give the same netlists), and signed off by ``signoff/kiosk_tile_compact.toml`` and
``signoff/kiosk_top_compact.toml``. The floorplan figures are derived in the specification's
section on the release 3.0 outline.

Release 2.1, measured before any change
---------------------------------------

``make measure`` (``flow/study``) reads release 2.1's final DEFs. Area of the top by region
(``top_area.py``, widths read from the placements and the floorplan plan):

    ======================  =========  ========
    Region                  um2        % of die
    ======================  =========  ========
    tiles (16)              138,669.1  74.4
    spines (2)              26,694.7   14.3
    west strip and channel  7,029.2    3.8
    column channels         4,814.9    2.6
    row channels            1,668.4    0.9
    edge channels           3,477.7    1.9
    north strip             209.7      0.1
    die margin              3,716.2    2.0
    die                     186,279.9  100.0
    ======================  =========  ========

The spines are 34.560 um each, the west strip 6.912 um with its 8.640 um channel, and the column,
row and edge channels 4.320, 4.320 and 2.160 um.

The tile's cells by class (``tile_cells.py``: each class by the names and stages that add it, and
the classes add up to the final total):

    =============================  ======  ========  =========
    Class                          Cells   um2       % of core
    =============================  ======  ========  =========
    logic, as synthesized          26,941  4,337.56  52.5
    scan multiplexers (in flops)   7,068   515.26    6.2
    port buffers                   377     32.99     0.4
    clock tree                     551     105.59    1.3
    repair buffers, placement      1,999   152.58    1.8
    repair buffers, routing        110     9.04      0.1
    rebuilt logic                  578     68.69     0.8
    hold buffers                   2,880   217.74    2.6
    spares (with their ties)       481     51.25     0.6
    resized cells, net             2,948   33.73     0.4
    total                          33,917  5,524.42  66.8
    =============================  ======  ========  =========

Scan multiplexers count the area that the swap to scan flops adds. Taps, fill and decap
(2,745 um2) are not cells here.

The spines' routed tracks (``spine_tracks.py``): at every cross-section along each spine, the M4
and M6 tracks that routed wires and via pads take, beside the tracks that the via stacks under
the top's M7 straps take somewhere along the spine:

    =======  =====  ======  ===========  ======  ==========  =========  ===============
    Spine    Layer  Tracks  Under power  Usable  Taken mean  Taken max  Free at busiest
    =======  =====  ======  ===========  ======  ==========  =========  ===============
    0        M4     720     240          480     114.5       207        273
    0        M6     540     460          80      40.0        63         17
    1        M4     720     240          480     120.5       214        266
    1        M6     540     460          80      38.1        58         22
    =======  =====  ======  ===========  ======  ==========  =========  ===============

M6 in a spine is nearly all taken by the stacks' landing pads, whose width needs the wide-metal
spacing. At most 637 nets cross a cross-section of a spine on any layer (18.4 per um), against the
545 nets a spine that the floorplan script counts. The spines left 266 free M4 tracks and 17 free
M6 tracks at their busiest cross-sections, so they were sized by the script's 16 wires per um,
not by their routing.

The tile's first global route, rerun from the stage's input with the stage's settings
(``tile_route.tcl``; its slack on the first routes equals the stage's own log, +5.720 and
+6.184 ps, and a second run gave the same figures):

    =====  ========  =======  =======  ========
    Layer  Resource  Demand   Usage %  Overflow
    =====  ========  =======  =======  ========
    M2     201,041   62,067   30.87    0
    M3     324,787   108,160  33.30    0
    M4     250,190   126,541  50.58    0
    M5     236,817   63,301   26.73    0
    =====  ========  =======  =======  ========

The congestion map is drawn from the open router's heat map on the same placement
(``doc/congestion_tile_2.1.png``). That router puts more wire on M2 and M3 than the flow's, so the
picture shows where the demand is, and the table above how it splits by layer.

The outlines
------------

Every outline of the study is worked through the floorplan script's rounding
(``make study-outlines``, ``flow/study/outlines.py``, on 2.1's synthesized netlists of both
levels, with the strips at 58%):

    ======  ========  =======  ===============  ========  =======  ========  =================  =======  ========
    Tile %  Wires/um  Strip    Tile um          Spine um  West um  Strips %  Die um             Die um2  % of 2.1
    ======  ========  =======  ===============  ========  =======  ========  =================  =======  ========
    52      16        up       94.176 x 93.960  34.56     6.912    55.5      411.696 x 460.620  189,635  101.8
    60      16        up       88.128 x 87.480  34.56     7.344    55.6      387.936 x 434.700  168,636  90.5
    63      16        up       85.968 x 85.860  34.56     7.344    56.5      379.296 x 428.220  162,422  87.2
    52      21.2      up       94.176 x 93.960  25.92     7.344    54.4      412.128 x 443.340  182,713  98.1
    60      21.6      up       88.128 x 87.480  25.38     7.776    54.9      388.368 x 416.340  161,693  86.8
    60      21.2      up       88.128 x 87.480  25.92     7.776    54.8      388.368 x 417.420  162,113  87.0
    60      21.2      nearest  88.128 x 87.480  25.92     7.344    57.8      387.936 x 417.420  161,932  86.9
    ======  ========  =======  ===============  ========  =======  ========  =================  =======  ========

Release 2.1 itself keeps release 1.0's plan (tile 93.312 x 92.880 um from 1.0's smaller netlist);
at 52% 2.1's own netlist would give the first row. Neither lever alone reaches the goal: the
spines alone leave the die at 98.1%, and the tile alone needs 63% at the start. The plan's point
(60%, 25.92 um spines) gives 162,113 um2 with the west strip rounded up, where the strips start at
54.8%, outside the floorplan check's two points of 58%. Rounded to the nearest step the strip is
7.344 um, the strips start at 57.8%, and the die is 161,932 um2, 1.2% under the goal.

The spine width comes from the measured tracks. At the busiest cross-section release 2.1's spines
used at most 214 M4 tracks and 63 M6 tracks, 277 in all. A spine of 25.92 um has 540 M4 and 405 M6
tracks, of which 360 and 60 are clear of the power stacks, 420 in all, so release 2.1's routing
would fill two thirds of it. At 21.2 wires per um the floorplan script's 545 nets give 25.71 um,
rounded up to 25.92 um.

Attempt 1: the plan's point (one attempt)
-----------------------------------------

Tile at 60% (placer density 0.68, for the same ratio to the start as release 2.1's 0.60 at 52%),
spines of 25.92 um, west strip at 58% rounded to the nearest step, and the tile's abstract covering
M1 to M5 over its outline (``flow/cover_abstract.py``). Every other setting is release 2.1's.

The tile, against release 2.1's tile, in the flow's own figures at SS:

    ==============  ===================================  ===================================
    Stage           2.1 (93.312 x 92.880 um)             3.0 (88.128 x 87.480 um)
    ==============  ===================================  ===================================
    placement       -34.2 ps, 5,195 um2, 6 tracks est.   -37.3 ps, 5,185 um2, 53 tracks est.
    clock tree      -81.3 ps, hold +2.3 ps               -82.7 ps, hold +1.3 ps
    threshold swap  +28.1 ps, SLVT 7.5%                  +22.2 ps, SLVT 8.0%
    global route    +16.4 ps, 0 tracks overflow          +13.8 ps, 3 tracks overflow
    routed          +14.7 ps, hold +10.1 ps, 0 faults    +15.2 ps, hold +10.3 ps, 0 faults
    final           +10.6 ps, hold +10.2 ps, 5,523 um2   +19.8 ps, hold +9.9 ps, 5,530 um2
    ==============  ===================================  ===================================

The estimate at placement is the timing stage's route at 0.25 adjustment. The tile placed at 70.7%
of its core and ended at 75.4%. The global route's three tracks of overflow sit at two places and
the detailed router left no violation. Its first global route by layer:

    =====  ========  =======  =======  ========
    Layer  Resource  Demand   Usage %  Overflow
    =====  ========  =======  =======  ========
    M2     171,396   59,838   34.91    2
    M3     289,680   101,749  35.12    0
    M4     222,754   122,278  54.89    1
    M5     211,171   60,071   28.45    0
    =====  ========  =======  =======  ========

The demand fell by 4.5% with the shorter wires (343,936 against 360,069) while the resource fell
by 11.6%, so every layer is 2 to 4 points fuller; M4 carries the most at 54.9%. The map
(``doc/congestion_tile_3.0.png``) has its hottest gcells along the north edge, where the 378 pins
stand, and over the middle of the core. The cells by class move little: hold buffers 3,112 (241.7
um2) against 2,880 (217.7 um2), the clock tree 518 buffers against 551, and the total 5,531.9 um2
against 5,524.4 um2.

The top's first tree failed its own spread check: ``port register spread 30.0 ps over 24.0 ps``.
Eleven leaves at (57.7, 396.9) um stood 23.7 ps late, and the two ancestors within the balance's
reach of 150 um arrive later than the mean, so no chain could bring them in. With the reach at
300 um a chain of three BUFx16f from ``clknet_8_1_0_clk`` brought the group to -0.4 ps and the
port registers' spread to 21.9 ps. The top then routed:

    ==============  ==================================  ==================================
    Stage           2.1                                 3.0
    ==============  ==================================  ==================================
    placement       -49.0 ps, 36 tracks est.            +57.0 ps, 13 tracks est.
    clock tree      +10.2 ps, hold +10.1 ps             +1.1 ps, hold +10.1 ps
    global route    +29.4 ps, 2 tracks overflow         -37.8 ps, 2 tracks overflow
    routed          +32.0 ps, 0 faults                  +28.3 ps, 0 faults
    final           +21.6 ps, hold +14.9 ps, 4,454 um2  +22.8 ps, hold +15.2 ps, 3,814 um2
    ==============  ==================================  ==================================

The top's cells fell from 4,454 to 3,814 um2 with the shorter spines and the smaller die, most of
it in the routed repair. The compact spines' routed tracks at their busiest cross-sections: M4
220 and 189 of 360 usable, M6 55 and 45 of 60. The goal was met at the first attempt, so no second
outline was tried and no cell area recovery was run.

The block's clock skew from the ``clk`` pin (``make clock-insertion``) came out at 97.7 ps against
the limit of 100 ps (release 2.1: 83.2 ps). The tiles' clock pins spread over 34.6 ps (20 ps in
2.1) and each tile's registers over 63 ps (49 ps), because the compact tile's broadcast registers
stand 42 ps after its mean arrival behind the two buffers that release 2.1 put after their gate
(31 ps in 2.1; ``make clock-groups``). A trial in a separate build with one buffer there brought
them to 21.7 ps after the mean and the tile's spread to 44 ps, but the top's broadcast paths then
lost about 19 ps: the top's global route overflowed by 18 tracks, its routed repair added 660 um2
(4,476 against 3,814 um2), its final setup fell to +10.7 ps, and the block's skew rose to 100.7 ps,
over the limit. The trial was dropped, and the build keeps release 2.1's two buffers and its
97.7 ps.

Routing over the tiles (review finding C3)
------------------------------------------

``make wire-over-tiles`` sums the top's routed wiring inside each tile's outline by layer.
Interior is wiring deeper than the tile's empty 1.08 um edge band, and pin access is a net's own
wire within 1.08 um of its pin:

    =====  =============  =============  ====================  =============
    Layer  2.1 inside     2.1 interior   3.0 inside            3.0 interior
    =====  =============  =============  ====================  =============
    M2     7,286          0              0                     0
    M3     988            49 (71 nets)   0                     0
    M4     5,369          554 (371)      0                     0
    M5     4,127          2,046 (761)    126, pin access only  0
    M6     50,576         37,618         52,677                37,866
    M7     78,668         74,462         75,968                71,377
    =====  =============  =============  ====================  =============

Release 2.1's tile abstract obstructs M1 and M2 whole but only the tile's own shapes on M3 to M5,
and the 2.1 top routed 2,649 um of wire between the tile's wires there, up to 32 um deep, and about
14,900 um in the edge bands on M2 to M5. Release 3.0's abstract covers M1 to M5 over the outline,
and its top has no wire inside a tile on those layers beyond its pins.

``make over-tile-timing`` adds the top's wires and vias over the most covered slot (``g_tile[8]``
in both releases: 34.5 mm on M6 and M7 in 2.1, 31.3 mm in 3.0) to a copy of the tile's final
database as a grounded net, extracts it with the flow's rules and times it with its own
constraints, one corner and mode a session, against the same script without them:

    ====================  ====================  ====================
    Check                 2.1, g_tile[8]        3.0, g_tile[8]
    ====================  ====================  ====================
    func setup at SS, ps  +10.37 to +9.59       +19.83 to +19.37
    func hold at FF, ps   +10.16 to +10.07      +10.30 to +10.31
    shift setup at SS     -3.58 ps              -1.65 ps
    clock mean at SS      +1.69 ps              +2.58 ps
    ====================  ====================  ====================

Both are within the tiles' margins. The added shapes raised the capacitance of every tile net with
wiring under them (3.0: 2,418 nets, +511.5 fF over the tile); the largest register-to-register
loss is 7.3 ps on a path with 139.5 ps of slack. The shapes count as quiet ground: the extraction
for timing gives no coupling capacitors, so crosstalk is not measured, and the via cuts and the
top's M7 straps are left out. On 2.1's mirrored slot ``g_tile[4]`` the setup cost was 1.55 ps.

Release 2.1's routing inside its tiles on M3 to M5 is listed as a weakness of that release in
``signoff/pending`` and the README. Its measured cost is within the tile's margins.

Sign-off (runs 88, 91, 92 and 93)
---------------------------------

The compact tile and top, signed off whole with ``--record`` (runs 88 and 91, 31 and 63 minutes):

    SIGNOFF PASS kiosk_tile_compact: 29 passed; not applicable: macros, antenna, rebuilt, levels, record
    SIGNOFF PASS kiosk_top_compact: 31 passed; not applicable: antenna, rebuilt, record

The top's goals read ``die_area_um2`` 161,932.2 (at most 163,900), ``power_mw`` 46.482 (at most
49.97) and ``period_ns`` 0.909, and the tile's ``die_area_um2`` 7,709.4 (at most 7,709.5). The
frozen check found the ports and their order along each edge unchanged from release 2.1's DEFs at
both levels. ``runs/signoff.csv`` takes their figures.

The release runs, at commit ``03c7fea`` in the working build of runs 88 and 91
(``make signoff-3.0 SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8``, with ``make own-checks-3.0`` beside
it; the layouts were not rebuilt): run 92 (tile) and run 93 (top)::

    SIGNOFF PASS kiosk_tile_compact: 30 passed; not applicable: macros, antenna, rebuilt, levels
    SIGNOFF PASS kiosk_top_compact: 32 passed; not applicable: antenna, rebuilt
    release 3.0: sign-off passed

with the top's goals ``die_area_um2`` 161,932.2, ``power_mw`` 46.482, ``period_ns`` 0.909 and the
latency 303 cycles, the ports and their order unchanged from release 2.1's DEFs at both levels, and
every figure within 2% of the recording runs (equal in fact). It exited 0 after 5,891 s, beside a
DRC draw of the top, the tile's window power runs and a CI run of the same tree. The mutant draws,
without the survivor bench at a release: tile 28 of 30 and 19 of 20, top 27 of 30 and 17 of 20,
with 4, 12, 25, 96, 106 and 109 surviving as in release 2.1 (``doc/verification.rst``).

Own checks of release 3.0 in that run (``make own-checks-3.0``, each printing the builds it read):

- clock insertion from the ``clk`` pin at SS, both levels extracted: core clock 387.0 to 484.7 ps
  over 117,090 flops (limit 595 ps), skew 97.7 ps (limit 100 ps; 83.2 ps in release 2.1); AXI
  clock 482.7 to 485.2 ps over 182 flops (714 ps), skew 2.5 ps.
- flat timing, both netlists with their parasitics: func at SS setup +18.1 ps, hold +29.9 ps; func
  at FF setup +211.4 ps, hold +10.4 ps; shift at SS setup +363.9 ps; shift at FF hold +10.4 ps
  (release 2.1: +10.4 ps setup, +10.2 ps hold).
- SLVT share: tile 2,034 of 33,976 cells (6.0%), top 320 of 27,207 (1.2%), limit 25%.
- scan shift through every chain on the final netlists: 10 of 10.
- halt latency: at most 3 cycles, every tile.
- floorplan check of both compact levels against their own settings: tile 59.9% at the start and
  70.7% placed (72% ceiling), strips 57.8% at the start; pins, orientations, layers and chains met.

Two extra DRC draws of each 3.0 level, each with its own ``--out``
(``signoff run signoff/kiosk_LEVEL_compact.toml --only drc --seed N``), on the bytes of the
release runs: the tile passed with ``--seed 2`` (686 s) and ``--seed 3`` (698 s), and the top with
``--seed 2`` (6,939 s, beside the release runs) and ``--seed 3`` (1,953 s with 12 jobs on a quiet
machine; a first start of it with 3 jobs was stopped after 23 of its 328 windows and run again).

``make views`` wrote the 3.0 views of both levels into ``build/views/3.0`` and read them back, and
the manifests of releases 1.0, 1.1, 2.0 and 2.1 were byte-for-byte the same before and after it.
Before that, ``make release-bytes release-bytes-2.1`` rebuilt what the changed floorplan script
touched in the working build of releases 1.0 to 2.1 (their floorplan stages, whose databases came
out the same so that no later layout stage ran, and the GDS merges and tile views, which make
dates by file time) and found all fourteen final DEF and GDS files equal to their recorded sums. ``make signoff`` from
a clean checkout of the release was not run in this session.

Power and the tiles' mean
-------------------------

``make power-table-3.0`` groups the release runs' power. The tile draws 2.647 mW (2.1: 2.653 mW) and
the top's own cells 4.129 mW (4.306 mW), for 46.48 mW at TT on the workload. Every group of the
tile is within 0.02 mW of release 2.1's; the repair buffers fell from 0.265 to 0.250 mW. In the top
the tree above its gates fell from 1.450 to 1.361 mW and the repair buffers from 0.533 to
0.411 mW with the shorter spines, while the clock pins of its ungated registers stay at
1.734 mW (1.750 mW). ``make tile-mean-3.0`` estimates the sixteen tiles' mean from each tile's
phases and two window power runs of the compact tile (``signoff/measure/kiosk_tile_compact_*``):
2.428 mW against tile 0's 2.647 mW, -3.50 mW over the block (release 2.1's estimate: 2.432 mW). The
sixteen own-activity runs that release 2.1 has were not made for release 3.0.

Before and after
----------------

Release 2.1 is runs 78 and 79 with ``make own-checks-2.1``; release 3.0 is runs 92 and 93 with the
own checks above. SS is 0.63 V, 100 C; power at TT.

==========================================  =====================  =====================
Figure                                      2.1                    3.0
==========================================  =====================  =====================
die area, top, um2                          186,280                161,932
die area, tile, um2                         8,667                  7,709
tile outline, um                            93.312 x 92.880        88.128 x 87.480
tile pitch, columns / rows, um              97.632 / 127.44, 97.2  92.448 / 113.4, 91.8
spine width, um                             34.56                  25.92
west strip, um                              6.912                  7.344
tile utilization, start / end               53.1% / 66.8%          59.9% / 75.4%
top strips at the start                     56.0%                  57.8%
power, top, mW                              46.76                  46.48
power, tile (tile 0's run), mW              2.653                  2.647
power, top's own cells, mW                  4.306                  4.129
tiles' mean from their phases, mW           2.432                  2.428
clock network / sequential / combinational  0.748 / 0.849 / 1.056  0.751 / 0.857 / 1.039
  of the tile, mW
workload energy, top, nJ                    231.4                  230.1
setup at SS, tile / top / flat, ps          +13.2 / +18.8 / +10.4  +23.2 / +13.0 / +18.1
hold at FF, tile / top / flat, ps           +9.8 / +8.4 / +10.2    +9.4 / +9.6 / +10.4
top wires over a tile, setup / hold, ps     -0.78 / -0.09          -0.46 / +0.01
port skew at the top, ps                    29.2                   29.0
tile clock latency / skew / port skew, ps   203.7 / 48.7 / 32.0    211.2 / 62.5 / 43.5
insertion, core, ps                         447.1 to 530.3         387.0 to 484.7
skew across the block, ps                   83.2                   97.7
SLVT share, tile / top                      5.8% / 2.5%            6.0% / 1.2%
IR drop, tile / top                         0.193% / 0.677%        0.183% / 0.853%
cells, tile / top                           33,917 / 28,123        33,976 / 27,207
cell area, tile / top, um2                  5,524 / 4,459          5,532 / 3,819
wire, tile / top, mm                        208 / 885              200 / 841
latency, cycles                             303                    303
halt latency, cycles                        3                      3
mutants, tile                               93.3% / 95%            93.3% / 95%
mutants, top                                90% / 85%              90% / 85%
coverage, top, lines / branches             99.2% / 98.2%          99.2% / 98.2%
DRC, LVS                                    pass                   pass
==========================================  =====================  =====================

The die shrank by 13.1%, the tiles by 11.0% each and the spines by a quarter. The tile kept its
timing at 75% utilization, with 8.1% more hold buffers. The top lost 5.8 ps of setup but needed
640 um2 fewer cells, and its static drop rose by a quarter, to 0.853% of the 2.0% it may take. The
skew across the block rose by 14.5 ps, to 2.3 ps inside its limit, because the compact tile's
broadcast registers stand further after its mean and the top's tree spreads the tiles' clock pins
wider.
