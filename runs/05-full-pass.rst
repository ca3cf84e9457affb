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
(four buffers from ``clkbuf_7_1_0``'s net). On the new placement the tree builder left no leaf more
than 15.2 ps late, and the step moved one leaf to +3.7 ps.

The sign-off timing groups on the new layout (run 23) passed port skew at every corner::

   port_skew/func/SS/core_clk pass 0.047341 ns (at most 0.05),
       u_llr_store.g_half[1].g_beat[2].data_q[153]$_DFF_P_/CLK at 0.5328, mean 0.4855
   setup_slack_func_SS_ns 0.036672   hold_slack_func_FF_ns 0.008565

The margin is 2.7 ps. The latest port registers now sit behind the clock gate of the store's beat 2
of half 1, whose gated branch runs the length of the west strip; the tree stage's estimate put that
branch within 15 ps of the mean, and the routed layout 47 ps. The same registers are the latest of
the block in ``make clock-insertion``.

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

Across the hierarchy
--------------------

On the layout of run 22:

================================ =================================================== ==================
Check                            Figure                                              Limit
================================ =================================================== ==================
``make clock-insertion``         core 430.2 to 529.1 ps over 117,090 flops           595 ps
                                 (113,088 in tiles), skew 99.0 ps                     100 ps
                                 AXI 503.6 to 506.4 ps over 182 flops                 714 ps
``make flat-timing``             func SS setup +21.5 ps, hold +31.5 ps               0
                                 func FF setup +469.6 ps, hold +10.5 ps              0
                                 shift SS setup +9,021.5 ps, FF hold +10.5 ps        0
``make vt-mix``                  SLVT 0% in both levels (top: 21,015 RVT,            25%
                                 10,994 LVT)
``make check-floorplan``         tile 51.8% of the core, top 56.4% of the strips     52%, 58%
``make check-scan``              10 of 10 chains                                     every chain
================================ =================================================== ==================

The core skew keeps 1.0 ps of margin. Its earliest register is in tile 2
(``u_check.g_row[2].row_min2[45]``, 430.2 ps) and its latest the gated store register above.
