The top's open items and the whole sign-off runs
================================================

This round took the top's open items of ``runs/03-back-end.rst`` in turn, rebuilt the top from
global placement (``make top THREADS=8``), and made the whole sign-off run on both levels.

Scan chains after the tiles
---------------------------

The sign-off equivalence of the earlier layout failed on the tiles' inputs::

   fail macros: 8 of 4528 macro inputs differ from the synthesised netlist: g_tile[0].u_tile/scan_in[0], ...

The RTL already runs chains 0 to 7 from ``scan_in`` through the tiles in index order to
``scan_out``. The stitch stage had put the top's own flops ahead of tile 0, which rewired tile 0's
scan inputs, and left the repair buffers of the old tile-to-tile nets with neither driver nor load
(the 120 undriven pins of the structure check). The stitch stage now keeps the tiles' scan pins on
their synthesized nets and continues each chain from the net that reached ``scan_out`` into the
top's own flops.

A first build (run 18) started each chain's flops where the serpentine over the top's flops put
them, and missed by 77 ps at placement: tile 15's ``scan_out[6]`` comes 399 ps after its clock pin,
and the way from the tile array's north-east corner to the middle of the west strip took 18
buffers. It was routed to see its cost (setup +10.9 ps, 34,543 cells) and then replaced. In the
second build (run 19) each chain first takes the free flop nearest the last tile's scan output,
and the long way to the rest of its flops starts from that flop with a whole cycle. Placed slack
went back to +77.2 ps.

The first structure run of that build failed on the output ports::

   fail drivers: 8 nets with drivers that can fight ...: scan_out[0], scan_out[1], ...

The net from the last tile kept the name ``scan_out[k]`` after the port moved to the top's own
chain, so the written netlist drove the port from two places. The stitch stage now renames it
(``scan_out_k_through_blocks``); the layout was otherwise unchanged (every stage summary equal).

``tests/scan/scan_chains.py`` now checks that the tiles come before the top's flops, and
``tests/test_scan_chains.py`` runs it on two small netlists: the new order passes, and the old one
fails with ``the tiles do not all come before the top flops``. ``make check-scan`` passed on the
new netlists: 10 of 10 chains, core chains of 14,628 and 14,644 flops (500 in the top and 16 tiles),
AXI chains of 90.

Port skew and the clock tree
----------------------------

In the earlier layout the north strip's output registers were clocked up to 64 ps after the mean of
the top's port registers. The trace of the tree from the root to the late leaves showed the cause:
the branch to the west half of the north strip went from the strip down the west strip and back
(``clkbuf_7_1_0`` at (146, 454) um, ``clkbuf_8_2_0`` at (8, 355), ``clkbuf_9_3_0`` at (8, 409),
``clkbuf_10_4_0`` at (105, 454)), because the tree's buffers can only stand in the strips and
channels. The east half's leaf inputs were reached about 75 ps earlier through the same number of buffers.

A step of the clock tree stage (``flow/clock_balance.tcl``) now compares, after the tree is built,
the mean arrival at each leaf buffer's registers with the mean over all the top's registers. Late
leaves are grouped by place, and each group gets a chain of one to six ``BUFx16f`` from an ancestor
net within 150 um, the chain being chosen by trying each at the placement estimate. Moving the
leaves onto an ancestor net alone was tried first and did not serve: the long, loaded net left
them 43 to 77 ps late. On the old placement the step brought 11 leaves from +87.8 ps to -0.5 ps
(four buffers from ``clkbuf_7_1_0``'s net). On the placement of run 19 the tree builder left no leaf
more than 15.2 ps late, and the step moved one leaf to +3.7 ps.

The sign-off timing groups on the new layout (run 23) passed port skew at every corner::

   port_skew/func/SS/core_clk pass 0.047341 ns (at most 0.05),
       u_llr_store.g_half[1].g_beat[2].data_q[153]$_DFF_P_/CLK at 0.5328, mean 0.4855
   setup_slack_func_SS_ns 0.036672   hold_slack_func_FF_ns 0.008565

The margin was 2.7 ps on that layout. The latest port registers sat behind the clock gate of the
store's beat 2 of half 1, whose gated branch runs the length of the west strip, its buffers going
up and down the strip (at y = 152, 256, 146, 174 and 271 um); the tree stage's estimate put that
branch within 15 ps of the mean, and the routed layout 47 ps. On the layout rebuilt for the grid
(run 30 below) the tree builder left no leaf more than 13.5 ps late, the step added nothing, and
port skew was 30.6 ps at SS (``u_output.out_data_q[165]`` at 0.432 ns, mean 0.4625).

Whole sign-off of the tile
--------------------------

The tile's GDS was merged again without time stamps (the same bytes on a second merge) and its
whole run repeated (run 24, 03:22 to 04:05, ``-j 6``): SIGNOFF PASS with 27 checks passed and
frozen, macros, antenna, rebuilt, levels, goals and faults not applicable. Its figures repeat run 11::

   setup_slack_func_SS_ns 0.033253     hold_slack_func_FF_ns 0.011353
   clock_latency_ns 0.207              clock_skew_ns 0.0198
   ir_drop_pct 0.203                   power_mw 2.89
   drc_violations 0 (36 of 100 windows; 13,365 markers in 9 rules that stock blocks break too)
   mutants_percent 90.0                control_mutants_percent 75.0
   SIGNOFF PASS kiosk_tile

Whole sign-off of the top, first
--------------------------------

The top's whole run on the layout of run 22 (run 25, 04:09 to 05:03, ``-j 12``) passed 28 checks
and failed one::

   FAIL  drc          3 of 4 items passed, 3236 s
         fail rule/V6.S.1-2-3: 53245 of 'Min. spacing between V6 : 45nm' at (15.75, 225.99) ...
         note: the deck ran on 378 of the die's 1886 windows; --seed draws others
   SIGNOFF FAIL kiosk_top (not signed off): 28 passed; failed: drc

The markers' edge pairs are 32 nm cuts 34 nm apart on the m2 rails under the m7 straps: the via
stack of ``add_pdn_connect -layers {M2 M7}`` used the default V6 array
(``via6_7_544_36_1_8_66_66``, cut spacing 34). The tiles' macro grid already had a cut pitch of
78 nm. The top's stack now has it too (``via6_7_544_36_1_7_78_78``, cut spacing 46, and 54 by 46
on V5). The deck took 54 minutes for the top, not the eight hours estimated before: its windows
ran side by side on twelve jobs.

Rebuild on the new grid
-----------------------

The grid change moved the placement, and the top was built again from the grid (runs 26 to 29).
The sign-off timing groups on it (run 30) gave setup +68.3 ps at SS, hold +7.7 ps at FF and port
skew 30.6 ps (limit 50), and failed one slew::

   fail slew/func/SS: 1 pins over; worst rebuffer112/A 0.3337 ns (at most 0.32)

``rebuffer112`` takes the scan enable from ``rebuffer194`` in the west strip, some 165 um away, on
a net that also feeds tiles 8 and 12. The flow's own extraction read 281.6 ps there. A scripted
ECO stage on the routed database (``flow/eco.tcl``, between routing and fill) now takes every pin
within 25% of the limit on extracted wires (three on the top). The routed repair's own limit pass
was tried first and buffered some 1,900 nets into the tiles, and both its rounds were undone for
the setup they lost. Making the net's driver stronger, three sizes up, left the pin at 280 ps,
since the wire sets that slew. The stage now puts a buffer at the nearer load, tile 8's pin, to
drive the far pin alone, and makes the drivers of the other two pins stronger; in two rounds no pin
was left within the margin, with no router violation (runs 31 and 32). The tile has no such pin,
and its final DEF and GDS came out byte for byte the same.

Whole sign-off of the top, second
---------------------------------

The top's whole run on the layout of run 32 (run 33, 05:45 to 06:37, ``-j 13``, commit ``ab32ced``)
gave SIGNOFF PASS with 29 checks passed and frozen, antenna, rebuilt, faults and record not
applicable (record wrote the figures into ``signoff.csv``). Lines of the report::

   PASS  electrical   13 of 13 items passed, 254 s
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed, 3060 s
         note: the deck ran on 378 of the die's 1886 windows; --seed draws others
         note: 325070 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  lvs          7 of 7 items passed, 949 s
   PASS  levels       1 of 1 items passed, 0 s
   setup_slack_func_SS_ns 0.068344     hold_slack_func_FF_ns 0.007696
   setup_slack_shift_SS_ns 0.377083    port_skew_ns 0.030556
   ir_drop_pct 0.637                   power_mw 49.99
   mutants_percent 90.0                control_mutants_percent 85.0
   lines_percent 99.24                 branches_percent 98.57
   SIGNOFF PASS kiosk_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The static drop rose from 0.449% to 0.637% (limit 2.0%) with the fewer cuts of the grid's stacks.
The routing and final stages were then made to call the layout tool's own commands through
``tools/layout_hooks.tcl`` (commit ``df02aa5``), and both levels were rebuilt from routing: the
final DEF, netlist and GDS of both came out the same bytes as those that runs 24 and 33 judged.

make signoff from a clean checkout
----------------------------------

``make signoff THREADS=8 SIGNOFF_JOBS=11`` ran on a fresh clone at commit ``cb6808a`` with an empty
build folder (06:43 to 08:28). It built both levels from synthesis to GDS in about eight minutes,
and the final DEF, netlist and GDS of both levels were the same bytes as those of runs 24 and 33.
Then (runs 34 and 35)::

   SIGNOFF PASS kiosk_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS kiosk_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's record check passed against the figures that run 33 wrote into ``signoff.csv``. Of the
checks across the hierarchy, flat timing, the SLVT share, the scan shift (10 of 10 chains) and the
halt latency (485 events, at most 3 cycles) passed with the figures below. The clock insertion
check failed, since nothing had made the ``build/checks`` folder that it writes into::

   Error: dump.tcl, 32 couldn't open "build/checks/clock_insertion.tsv": no such file or directory
   make signoff exit 2

The rule now makes the folder (commit ``617d275``), and ``make clock-insertion`` run again in the
same clone gave the figures below and ``clock insertion met``.

Across the hierarchy
--------------------

On the layout of run 32, and the same again in the clean checkout's ``make signoff``:

================================ =================================================== ==================
Check                            Figure                                              Limit
================================ =================================================== ==================
``make clock-insertion``         core 417.1 to 505.2 ps over 117,090 flops           595 ps
                                 (113,088 in tiles), skew 88.2 ps                     100 ps
                                 AXI 442.1 to 445.5 ps over 182 flops                 714 ps
``make flat-timing``             func SS setup +21.5 ps, hold +33.1 ps               0
                                 func FF setup +475.5 ps, hold +10.4 ps              0
                                 shift SS setup +9,021.5 ps, FF hold +10.4 ps        0
``make vt-mix``                  SLVT 0% in both levels (top: 21,864 RVT,            25%
                                 10,301 LVT)
``make check-floorplan``         tile 51.8% of the core, top 56.4% of the strips     52%, 58%
``make check-scan``              10 of 10 chains (core 14,628 and 14,644 flops,       every chain
                                 AXI 90)
``make check-halt``              485 halt events over 253 codewords, at most 3        3 cycles
                                 cycles (clean checkout only)
================================ =================================================== ==================

Worst paths of ``make flat-timing`` (reports in ``build/checks/flat_MODE_CORNER.rpt``):

::

   func SS setup +21.5 ps  g_tile[7].u_tile/u_datapath.posterior_check[95]
                           -> g_tile[7].u_tile/u_datapath.group_second_q[13]
   func SS hold  +33.1 ps  u_output.out_data_q[219] -> u_output.out_data_q[27]
   func FF setup +475.5 ps g_tile[13].u_tile/u_control.beat_select[1]
                           -> g_tile[13].u_tile/u_metric.slot_sum_q[11]
   func FF hold  +10.4 ps  u_llr_store.g_half[0].g_beat[1].data_q[135]
                           -> u_llr_store.g_half[0].g_beat[3].data_q[27]

The earliest register of the block is now in the north strip (``u_output.out_data_q[165]``,
417.1 ps), and the latest in tile 13 (505.2 ps). The flat worst setup path lies inside a tile
(the tile alone: +21.5 ps in the flow, +33.3 ps at sign-off).
