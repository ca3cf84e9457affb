Spare cells, hold ECO and the closure checks
============================================

This round put ECO spare cells into both levels, mended the top's hold on the routed database,
timed the port paths in the flat run, showed the project's own checks failing on bad inputs, drew
more DRC windows and mutants, and repeated the whole sign-off of both levels from a clean checkout.

Spare cells
-----------

``flow/spares.tcl`` runs in the detailed placement stage, ahead of legalization. It counts the
placed cells, takes 1.5% of them in clusters of twelve cells and a tie cell, and sets each cluster
at a point of an even grid over the core outside the tiles' keep-out. The mix is one cell of each
kind and the rest by the synthesized netlist's shares (the specification, Spare cells). A first
version took the mix from every placed cell, and at the top five of the twelve became buffers,
because 12,400 of the top's 25,400 placed cells are the repair's buffers; the mix now comes from
the synthesized netlist::

   kiosk_tile spares: 36 clusters of 12 cells and a tie cell, 468 cells against 28750 logic cells (1.63%),
              mix mux 1 aoi 2 oai 3 nand 2 nor 1 inv 2 buf 1
   kiosk_top  spares: 32 clusters of 12 cells and a tie cell, 416 cells against 25929 logic cells (1.60%),
              mix mux 1 aoi 2 oai 2 nand 1 nor 2 inv 3 buf 1

The spares are fixed after legalization and kept from repair. Of the final cells they are 1.5% in
the tile (468 of 31,511) and 1.3% at the top (416 of 33,342). The top's clusters fell in the west
strip (9) and along the two spines (23).

========================================= ============= ============= =============== ==============
Figure                                    tile before   tile with     top before      top with
                                                        spares        (run 33)        spares, ECO
========================================= ============= ============= =============== ==============
Final cells                               31,574        31,511        32,075          33,342
Cell area (um2)                           5,246         5,254         4,708           4,825
Sign-off setup at SS (ps)                 +33.3         +28.4         +68.3           +58.9
Sign-off hold at FF (ps)                  +11.4         +8.7          +7.7            +11.1
Port skew at SS (ps)                      ..            ..            30.6            40.0
========================================= ============= ============= =============== ==============

The tile's setup fell by 4.9 ps and its hold by 2.7 ps. The spares take 468 sites spread over the
core, so legalization and the timing-driven steps after it placed the logic differently. The worst
hold paths are the broadcast inputs (``bc_data[5]`` to ``bc_data_q[5]``, +8.7 ps), which the flow
repaired to its 10 ps margin and read at 9.4 ps after routing. The tile was left as routed, since
any change to it changes its views and rebuilds the top. The top's port skew rose from 30.6 to
40.0 ps (limit 50) with the tree that the new placement gave.

Hold at the top
---------------

The first build with spares (runs 38 and 39) read +5.5 ps of hold at FF in sign-off::

   in_data[111] -> u_llr_store.g_half[1].g_beat[4].data_q[111]   slack 0.0055 (MET)
   capture clock 0.3626 ns through the gate of beat 4, launch reference 0.3148 ns

The capturing branch sits behind the LLR store's clock gate and arrives 48 ps after the register
that the port budget counts from. Raising the flow's hold margins (12 ps in the tile, 13 at the
top) was tried first (run 40, where the tile read +23.0 ps of setup and +10.8 ps of hold in the flow): the tile's new views moved the top's placement, the tree came out
with other latencies, and the final stage read -7.0 ps of hold and 9 pins over the slew limit, so
the change was dropped. The ECO stage now extracts the routed wires, reads the constraints again
(the port budgets' reference register follows the extracted arrivals) and repairs hold up to
``ECO_HOLD_MARGIN`` (13 ps at the top, none in the tile)::

   [INFO RSZ-0046] Found 19 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 441 hold buffers.
   hold: 7.9 ps before, 13.1 ps after
   kiosk_top final: setup 62.9 ps, TNS 0.0 ps, hold 13.2 ps, 33342 cells, 4825.0 um2, router violations 0

Sign-off's timing groups on it (runs 41 and 42) read setup +58.9 ps and hold +11.1 ps. The top's figures
changed only from the ECO stage on: rebuilt from the clock tree stage in another folder, the top
came out with the same final DEF, netlist and GDS bytes.

Flat timing of the port paths
-----------------------------

The flat run no longer drops the paths from inputs and to outputs. It keeps the constraints' port
budgets and counts them from the mean clock arrival at the top's own port registers, measured in the
same session at that corner, as the top's own sign-off counts them from its registers. On the layout
of run 33 the means were 455.5 ps (core, 2,893 registers) and 444.2 ps (AXI, 173 registers) at SS,
283.3 and 254.0 ps at FF. The figures of that layout before and after the change:

=========== ================== ================== ============ ============
Run         setup before (ps)  setup after (ps)   hold before  hold after
=========== ================== ================== ============ ============
func SS     +21.5              +21.5              +33.1        +33.1
func FF     +475.5             +280.0             +10.4        +10.4
shift SS    +9,021.5           +376.1             +33.1        +33.1
shift FF    +9,475.5           +438.7             +10.4        +10.4
=========== ================== ================== ============ ============

The worst port paths at func SS were ``in_data[227]`` to ``data_q[227]`` (setup +101.7 ps) and
``s_axil_arvalid`` to ``rvalid_q`` (hold +83.0 ps), and at FF ``s_axil_arvalid`` (hold +32.9 ps).
Shift now times the reset bound that the old exceptions had dropped (``axi_rst_n`` to
``u_axi_reset_sync.stage_q[0]``). A first try without ``-source_latency_included`` counted the AXI
clock's insertion at its divider twice and missed hold at FF by 154.8 ps on ``s_axil_rdata``.

Own checks on bad inputs
------------------------

``tests/test_own_checks.py`` feeds the clock insertion check a stand-in timer with late, skewed and
empty arrival tables and a failing timer, the SLVT check DEFs over the limit and with no cell, and
the floorplan check a two-flop tile with a pin on the wrong edge, a broken chain, a looped chain, a
wrong utilization and a wrong routing layer; each fails with its own message. Two checks were
mended on the way. The clock insertion check passed on a table left by an earlier run when the
timer wrote none, and the floorplan check never ended on a chain that runs in a circle. Before the
fixes the two new cases failed (``assert 0 != 0 ... clock insertion met`` and a 20 s time-out).

Sign-off plants three faults of the checks that need a layout, and a trial run caught each::

   PASS  faults       2 of 2 items passed, 19 s      (kiosk_tile: unmatched_port, scan_out_unconstrained)
   PASS  faults       1 of 1 items passed, 148 s     (kiosk_top: late_llr_input)

The constraint check reports ``FAULT constraint matches nothing: get_ports no_such_port`` and
``FAULT unconstrained: scan_out[0]``, and flat timing with the LLR input budget at 990 ps misses
(setup -438.3 ps). The supply part of the constraint check was not given a bad input. The hand-off
views' checks failed on a planted SDC with a ``source`` line, an unknown port, a Liberty pin
renamed, a supply pin moved to M8 and a wrong GDS. The GDS merge ended with exit 0 on a missing
cell layout, since KLayout takes ``sys.exit`` with a message as success. It now exits 1, as a merge
of the tile given only the RVT cells' GDS showed.

DRC draws
---------

The deck judges a sample of windows, 36 of the tile's 100 and 378 of the top's 1,886. On the final
layout it was run again with other draws (``signoff run ... --only drc --seed N``):

========== ===== ================ ========= ==============================================
Level      Seed  Run             Verdict   Note
========== ===== ================ ========= ==============================================
kiosk_tile 2     ``tile_drc_s2``  pass      13,184 markers in 10 stock classes, not judged
kiosk_tile 3     ``tile_drc_s3``  pass      13,760 markers in 10 stock classes
kiosk_tile 4     ``tile_drc_s4``  pass      12,981 markers in 10 stock classes
kiosk_tile 5     ``tile_drc_s5``  pass      13,364 markers in 10 stock classes
kiosk_top  2     ``top_drc_s2``   pass      324,583 markers in 16 stock classes
kiosk_top  3     ``top_drc_s3``   pass      324,446 markers in 16 stock classes
========== ===== ================ ========= ==============================================

Each tile draw took 14 to 60 minutes and each top draw 93 minutes on six jobs, with other runs
beside them. The default draw is part of each whole run below. No marker was found, so nothing in
the flow changed for DRC.

CI side by side
---------------

``make check`` now runs its parts as separate targets under ``make -j 8 -k --output-sync=target``,
each sign-off run with its own share of cores and its own log. On a clean clone, with the machine
loaded by other runs (load 12 to 25), CI took 22 min 54 s against about 35 min before. The top's
bench, coverage and mutants chain (22 min 48 s) sets that time; every other part had finished by
minute 9. The time on a quiet machine was not measured.

Second mutant draw
------------------

The mutant check was run again with ``--seed 2`` on both levels (``-j 4``). The tile passed (30 of
30, and 14 of 20 control mutants against a bar of 14), and the top failed both bars::

   FAIL  mutants      0 of 2 items passed, 1862 s
         all: 76.667 % (at least 85), 23 of 30 caught
         control: 65 % (at least 70), 13 of 20 caught

Most of the draw's mutants sit in one tile copy, and the output carries only the winner's result.
Fourteen records added to ``tests/cases/faults.hex`` give codewords on which the faulty tile
decides the output (``doc/verification.rst``, Mutants and coverage). Each failed on its mutant and
passed on the design. With them the second draw caught 28 of 30 and 19 of 20 at the top and 30 of
30 and 17 of 20 at the tile, and the default draw still 27 of 30 and 17 of 20, with coverage
99.2% of lines and 98.6% of branches. Five survivors remain, three argued equivalent and two that
no vector reached. These bench runs were made on the RTL alone, after the whole runs below had
started, so the whole runs judged the bench without the fourteen records.

Hand-off views
--------------

``make views`` builds the GDS, LEF, netlist, Liberty at SS, TT and FF, SPEF at each corner and a
self-contained SDC of each mode for both levels into ``build/views`` with a manifest, and reads each
view back first. On the layout of run 33 it built 22 views in 1 min 34 s on four threads, and every
read-back passed. It was not run on the final layout.

make signoff from a clean checkout
----------------------------------

``make signoff``, with default settings, ran on a fresh clone at commit ``99a9627`` with an empty
build folder (11:55 to 14:16, beside the DRC draws and the bench work). The layout took about 11
minutes at the default eight threads, and the final DEF, netlist and GDS of both levels were the
same bytes as those of runs 36 and 41 that the stage-by-stage checks judged. Then::

   SIGNOFF PASS kiosk_tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
   FAIL  record       15 of 16 items passed, 0 s
         fail cell_area_um2: 4830.3, recorded as 4712 (within 94.2)
   SIGNOFF FAIL kiosk_top (not signed off): 30 passed; failed: record; not applicable: frozen, antenna, rebuilt

The top's cell area rose by the 416 spares and the ECO stage's 441 hold buffers, past the 2% that
the record allows, and every other check of the top passed (faults 1 of 1, goals 2 of 2, DRC on
378 windows, LVS). The top's whole run was made again with ``--record`` on the same layout and the
later bench (run 45). It gave SIGNOFF FAIL with 29 checks passed and levels failed, because that check took the newest tile report in the build folder, a DRC draw that says PARTIAL, and the tile's power was then left out of the top's (3.9 mW against 50.0). The top's configuration now names the tile's whole run (``report`` of its ``[[macro]]``), with which the levels check passed, and the figures of that run were not kept. The whole run
made again at commit ``d5c0f32`` (run 46, 15:00 to 15:51, ``-j 14``) passed::

   PASS  drc          3 of 3 items passed, 2820 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  faults       1 of 1 items passed, 64 s
   setup_slack_ns 0.05886   hold_slack_ns 0.011055   port_skew_ns 0.0400
   ir_drop_pct 0.748        power_mw 49.96           mutants 90.0 / 85.0
   SIGNOFF PASS kiosk_top: 30 passed; not applicable: frozen, antenna, rebuilt, record

Its ``--record`` wrote the top's figures into ``runs/signoff.csv``.

========================== ============================================= ====================
Check                      Figure                                        Limit
========================== ============================================= ====================
``make clock-insertion``   core 461.7 to 551.0 ps over 117,090 flops     595 ps
                           (113,088 in tiles), skew 89.2 ps              100 ps
                           AXI 534.7 to 538.2 ps over 182 flops          714 ps
``make flat-timing``       func SS setup +21.3 ps, hold +30.6 ps         0
                           func FF setup +281.7 ps, hold +10.1 ps        0
                           shift SS setup +392.6 ps, FF hold +10.1 ps    0
``make vt-mix``            SLVT 0% in both levels                        25%
``make check-scan``        10 of 10 chains, core 14,628 and 14,644 flops every chain
``make check-halt``        at most 3 cycles over 485 events              3 cycles
========================== ============================================= ====================

Clock insertion rose by about 45 ps in the core (417.1 to 505.2 ps before) and 90 ps at the AXI
flops (442.1 to 445.5 ps). The top's tree was built on the placement that the spares gave, and the
tree stage read its latency as 317.7 to 592.7 ps before the balance step; the AXI clock comes from
the divider register, which is clocked from that tree. Both stay within their caps. The flat port
budgets counted from a mean arrival of 522.9 ps (core) and 536.1 ps (AXI) at SS.

Not run in this round: the release run, and ``make views`` on the final layout.
