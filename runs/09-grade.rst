Release 2.0: the 1,100 MHz grade
================================

Release 2.0 is the 1,100 MHz grade of both levels, a drop-in for release 1.1. The core clock is
constrained at 0.909 ns and the AXI clock, still the core clock divided by two, at 1.818 ns. The
function is release 1.1's (its RTL with the 1.1 patch, and its patched bench), and the die, core,
rows, tile slots, strips, pins and layers are those of the released layouts. Every other target is
the specification's, in absolute terms. The grade is built by ``grade.mk`` into
``build/kiosk_tile_1100`` and ``build/kiosk_top_1100``, the top over the grade's tile, and signed
off by ``signoff/kiosk_tile_1100.toml`` and ``signoff/kiosk_top_1100.toml``.

Slack in this record is at the grade's period, at SS with 5% OCV, 30 ps setup and 8 ps hold
uncertainty, scan flops and clock gates in, and hold at FF.

Floorplan
---------

The floorplan script sizes each level from its netlist's area. The grade copies the plan of the
released floorplan instead (``kiosk_tile_1100_PLAN``, ``kiosk_top_1100_PLAN``), so die, core, rows,
tile slots, strips and pin positions are the released ones, and each grade configuration's frozen
table, started from the released DEF (the 1.0 tile, the 1.1 top), holds ports, pins, pin order and
outline. Both read 0 changes.

Synthesis at 0.909 ns gave 26,605 tile cells (4,274.3 um2, against 27,024 and 4,285.4 at 1.0 ns)
and 10,355 top cells (1,871.4 um2, against 10,764 and 1,882.9). Its own estimate left the tile 9 ps
short and the top 8 ps over.

Trial at placement
------------------

Placed with the release settings and timed at SS with ideal clocks, both levels met the period, so
both were taken on to the tree and the routes:

===== ======= ===== ====== ====== ======== ===================================
Level Setup   Hold  Cells  Area   Overflow Worst path
===== ======= ===== ====== ====== ======== ===================================
tile  \+42.2  17.5  28,625 4995.7 1        ``beat_select`` to ``slot_sum_q``
top   \+23.8  29.5  24,565 3649.5 36       ``in_data`` into the LLR store
===== ======= ===== ====== ====== ======== ===================================

Slack and hold are in ps, area in um2 and overflow in tracks (runs 54 and 55).
The release layouts read at 0.909 ns were about 63 ps short in the tile and 32 ps at the top. The
grade's synthesis at the shorter period took most of that back before placement.

Attempts
--------

Each attempt was judged at the tree or on the routes, from the worst paths below. The levers
after the first (a repeater and layer plan for the top's long nets, placement of the tile's
min-sum read pass, and a pipeline stage in the RTL) were not needed, and were not tried.

**1. SLVT at the tree** (runs 56 and 57). A step of its own between the tree and the routes (``flow/vt_swap.tcl``)
frees the SLVT cells, runs the setup repair with threshold swaps alone to a margin, sets SLVT
don't-use again and mends hold with RVT cells alone. Every other stage loads SLVT as don't-use.

- Tile, margin 20 ps: 2,018 cells to SLVT (6.6%). Worst path before, ``beat_select[2]`` to
  ``slot_sum_q[12]`` at +27.6 ps; after, ``slot_sum_q[9]`` to ``metric[11]`` at +36.2 ps. Routed,
  the tile ended at +25.6 ps (``posterior_check[120]`` to ``group_second_q[32]``) with hold
  +8.3 ps, and 1,712 SLVT cells (5.4%).
- Top, margin 20 ps: the repair took 4,410 cells (17.9%) and the step stopped on its budget of
  12%. With the margin at 0 it took 2,311 (9.4%), from +8.0 to +17.4 ps. Routed, the top ended at
  only +4.6 ps, on ``in_data[105]`` into ``u_llr_store...data_q[105]``. That path runs through the
  input buffer, two repeaters and four hold buffers, about 200 ps of buffering, and captures on the
  LLR store's register about 70 ps before the port budget's reference with the OCV of a 500 ps
  tree. The repairs of the routes had also set some 1,500 of the swapped cells back to RVT or LVT,
  since they may not pick SLVT, so that the top held 773 SLVT cells when routed.

**2. SLVT on the routed top** (runs 58 and 59). The same swap on the routed database, with extracted wires and a
margin of 20 ps (``flow/vt_route.tcl``). A flavour has the same footprint, so no cell moves and no
wire changes. 833 cells were SLVT afterwards (2.9%), and the top went from +4.7 to +13.5 ps
(final +13.6 ps), with hold unchanged at +13.2 ps.

Sign-off of that top failed its equiv and rtl checks on nine registers of the LLR store. The late
leaf balance of the tree (``balance_clock_leaves``) groups leaves by place and chains a group from
an ancestor of its middle leaf. One group held leaves of two beat gates, ``g_beat[1]`` and
``g_beat[2]`` of half 1, and the chain moved leaves of ``g_beat[2]`` behind the gate of
``g_beat[1]``. Release 1.0 has no such group. A chain now stays only where its source lies behind
the same gate as every leaf of the group. That group now keeps its +17.4 ps, and the top was
built again from the tree.

**3. The top with gate-safe trunks** (run 60). At the tree +3.2 ps; after the swap +21.7 ps (2,152 cells,
8.7%); routed +4.3 ps; after the swap on the routes +20.1 ps, final +19.9 ps on ``in_data[123]`` into
``g_half[0].g_beat[3].data_q[123]``, hold +13.1 ps, 816 SLVT cells (2.8%). Equivalence of both
grade netlists with their RTL (``make equivalence-grade``) passed. This is the layout of release 2.0.

SLVT cells
----------

By the unit of the first register, tile or port that each one drives (``make vt-mix``, with
``RELEASE_2_0``):

======= ============= ===========================================================================
Level   SLVT          By unit
======= ============= ===========================================================================
tile    1,712 (5.4%)  datapath 1,374, posterior file 118, metric 80, check-node file 74, control
                      53, ports 13
top     816 (2.8%)    tiles (broadcast and commands) 269, output 211, LLR store 173, control 143,
                      ports 12, register bank 7, core reset 1
======= ============= ===========================================================================

Clock spread at the port registers
----------------------------------

The grade holds the spread of the clock at the 2,893 registers of the top's ``in_`` and ``out_``
ports (the divider register, clocked early on purpose, left out) to 35 ps at the tree, on the
placement's wire estimates, and the final stage reports it on extracted wires:

================= ============ ===============================================
Stage             Spread       Register
================= ============ ===============================================
tree, estimated   17.9 ps      ``u_llr_store.g_half[1].g_beat[1].data_q[21]``
final, extracted  33.0 ps      ``u_output.out_data_q[170]``
================= ============ ===============================================

The estimate reads the spread about half of what the routed wires give, because the output
registers' branches come out faster on the routes than estimated. The delay of early leaves and
clock gates (``CLOCK_DELAY``) works on the estimate too, so it would not have found them, and it is
left unused. Sign-off's port skew, the figure that counts, read 33.4 ps in the release run against
its bar of 45.4 ps.

Own checks
----------

``make own-checks-2.0`` runs the project's checks on the grade's builds, each printing the builds it
read (``read: tile build/kiosk_tile_1100, top build/kiosk_top_1100, constraints
constraints/kiosk_top_1100``), with the RVT, LVT and SLVT libraries loaded:

========================== ============================================================
Check                      Result
========================== ============================================================
clock insertion, core      117,090 flops, 478.9 to 550.6 ps (cap 595), skew 71.7 ps
clock insertion, AXI       182 flops, 541.4 to 543.9 ps (cap 714), skew 2.5 ps
flat timing, func          SS setup +25.6 ps, hold +31.0 ps; FF setup +216.6 ps, hold +10.1 ps
flat timing, shift         SS setup +385.0 ps, hold +31.0 ps; FF hold +10.1 ps
SLVT share                 tile 5.4%, top 2.8% (limit 25%)
scan shift                 10 of 10 chains, on both final netlists
halt latency               at most 3 cycles over 496 halt events, every tile
========================== ============================================================

The worst flat setup path is the tile's own worst path, ``posterior_check[120]`` to
``group_second_q[32]``, at the flow's +25.6 ps, so the tile's margin covered flat timing here.

Findings of release 1.1
-----------------------

- The equivalence checks of the release 1.0 top and of the ECO gave no answer, with 282 registers
  of the reference unknown. The tool follows clocks from input ports only, so no reset reached the
  AXI domain behind the divider register, and the synthesis stages stopped guiding the proof ("the
  golden has several clocks"). The check now cuts the AXI clock at its buffer into a second clock
  port and compares the divider's net at a new output (``tools/README.rst``). ``make
  equivalence-top``, ``equivalence-eco`` and ``equivalence-grade`` each exit 0, in about 10 s for
  a top, and a netlist with one gate changed fails.
- The ECO's second extra DRC draw (``--seed 3``) was run whole on the release 1.1 bytes with its own
  output folder, and passed: 378 windows in 8,235 s at ``-j 4``, beside other runs.
- The grade's tile configuration runs the release 1.1 bench. Its default draw, the tile's 30
  mutants, catches 28 of 30 and 18 of 20 control mutants. Survivors 30, 96 and 106 of the 1.0 bench
  are caught; 10, 19 (all) and 91, 97 (control) survive, for the reasons in the verification notes.

Sign-off
--------

The grade's tile signed off whole on the working build (run 61), which a clean checkout rebuilds to
the same bytes, and failed only its record check, since ``runs/signoff.csv`` had no row for it. The
figures of both grade configurations were then recorded in runs of their own with ``--record``
(runs 62 and 63), on the same bytes. The release run was made at commit ``0e75167`` from a clean
checkout: ``make signoff-grade SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12`` built release 1.0's tile
and top to their recorded bytes (tile final.def ``680c9224``, top ``9f3ef413``) and the ECO
(``11e55b3f``), which the grade's frozen checks start from, then both grade levels (tile final.def
``93510771``, top ``3b48066d``), and ran the sign-off command with the release bars on the grade's
tile and top (runs 64 and 65), with the grade's own checks beside them::

    SIGNOFF PASS kiosk_tile_1100: 30 passed; not applicable: macros, antenna, rebuilt, levels
    SIGNOFF PASS kiosk_top_1100: 32 passed; not applicable: antenna, rebuilt

The run exited 0 after 6,433 s, beside other runs. An earlier attempt at commit ``4209e01`` had passed the tile the same way and
stopped the top's frozen check on a missing file, the ECO's DEF, which ``make signoff-grade`` did
not yet build.

From the top's release run:

::

    PASS  slack        setup/func/SS 0.018383 ns, in_data[250] to u_llr_store.g_half[0].g_beat[3].data_q[250]
    PASS  clocks       port_skew/func/SS/core_clk 0.033367 ns (at most 0.04545), u_output.out_data_q[190]
    PASS  ir           drop/VDD 0.71443 % (at most 2)
    PASS  frozen       ports, pins, pin_order, outline: 0 changes
    PASS  goals        period_ns 0.909 (at most 0.909)

The AXI paths, timed at 1.818 ns, keep +177.7 ps of setup at SS (``read_ready_q`` to
``s_axil_arready``) and +19.7 ps of hold at FF, from the recorded run's reports (run 63).

Before and after
----------------

Release 1.1 is run 51 (top) and run 49 (tile), with the own checks of the same run; release 2.0 is
runs 64 and 65 with the own checks of ``make own-checks-2.0``. Setup at SS, hold at FF, each at its
release's period.

=========================== ============================== ==============================
Figure                      Release 1.1                    Release 2.0
=========================== ============================== ==============================
period                      1.0 ns                         0.909 ns
setup at SS, tile           \+28.4 ps                      \+40.6 ps
setup at SS, top            \+58.9 ps                      \+18.4 ps
setup at SS, flat           \+21.3 ps                      \+25.6 ps
hold at FF, tile            \+8.7 ps                       \+7.2 ps
hold at FF, top             \+11.1 ps                      \+11.6 ps
hold at FF, flat            \+10.1 ps                      \+10.1 ps
port skew, top              40.0 ps (bar 50)               33.4 ps (bar 45.4)
insertion, core             461.7 to 551.0 ps              478.9 to 550.6 ps
insertion, AXI              534.7 to 538.2 ps              541.4 to 543.9 ps
skew across the block       89.2 ps                        71.7 ps
SLVT share                  0%, 0%                         tile 5.4%, top 2.8%
IR drop                     tile 0.175%, top 0.748%        tile 0.197%, top 0.714%
power at TT, workload       49.97 mW                       55.30 mW
cells, tile / top           31,547 / 33,464                31,837 / 28,844
cell area, tile / top       5,255 / 4,830 um2              5,294 / 4,410 um2
wire length, tile / top     196,472 / 869,212 um           194,282 / 884,790 um
latency                     303 cycles                     303 cycles
halt latency                3 cycles                       3 cycles
mutants, tile               90% / 80% (1.0 bench)          93.3% / 90% (1.1 bench)
mutants, top                90% / 85%                      90% / 85%
coverage, top               99.2% / 98.6%                  99.2% / 98.6%
DRC, LVS                    pass                           pass
=========================== ============================== ==============================

The top's synthesis at the shorter period gave 10,355 cells against 10,764; where the rest of the
fall in placed cells comes from was not analysed.

Extra DRC draws
---------------

The deck judges 378 windows of the top and a sample of the tile at each run, and ``--seed`` draws
others. Two extra draws of each grade level were run on the release 2.0 bytes, each with its own
output folder:

======= ====== ============ ======== =========
Level   Seed   Windows      Result   Time
======= ====== ============ ======== =========
tile    2      sample       pass     1,456 s
tile    3      sample       pass     1,440 s
top     2      378          pass     7,070 s
top     3      378          pass     5,384 s
======= ====== ============ ======== =========

Each ran at ``-j 2`` (tile) or ``-j 4`` and ``-j 5`` (top) beside the release run.

CI
--

CI runs ``make check``, which now adds the grade's lock and design checks and takes the grade's tile
through global placement and its early sign-off in place of the 1.0 tile's. A run of ``.ci/run`` on
a clean checkout of commit ``4209e01``, with an empty ``HOME``, passed in 1,381 s (23 minutes), on a
machine that was running the release sign-off beside it (load about 27 on 15 cores). The longest
part is still the top's bench, coverage and mutants, as before, which the grade does not change.

Not run or not judged
---------------------

- ``make signoff`` of all five configurations was not run whole from a clean checkout. Its parts
  were: the release 1.1 run for the 1.0 tile and top and the ECO, whose bytes the release 2.0
  checkout rebuilds, and ``make signoff-grade`` for the grade.
- The levers after SLVT (a repeater and layer plan for the top's long nets, placement of the tile's
  worst paths, a pipeline stage in the RTL) were not tried, because the first closed the period.
- The tree step's port register spread is judged on placement estimates, which read about half of
  the routed spread. Early leaves were not delayed, and the routed spread stands at 33.0 ps in the
  flow.
