Clock trees, routing and the first sign-off runs
================================================

Both levels were taken from detailed placement through the clock tree, timing repair at SS and FF,
global and detailed routing, fill and the GDS merge (``make all``). The tile's LEF and Liberty
views were written from the routed tile, one corner to a session, and the top was built against
them.

Tile
----

The tile routed with no router violation and one track of global overflow. Its whole sign-off run
(``signoff run signoff/kiosk_tile.toml``, 00:39 to 01:43) gave SIGNOFF PASS. The final DEF of that
run is byte for byte the one that ``make all`` rebuilt afterwards from the committed files. Lines of
the report:

::

   setup_slack_func_SS_ns 0.033253     hold_slack_func_FF_ns 0.011353
   clock_latency_ns 0.207              clock_skew_ns 0.0198
   ir_drop_pct 0.203                   power_mw 2.89
   drc_violations 0                    router_violations 0
   mutants_percent 90.0                control_mutants_percent 75.0
   SIGNOFF PASS kiosk_tile

Top
---

The top routed with no router violation and four tracks of global overflow. A sign-off run of the
timing groups gave setup +12.6 ps at SS and hold +7.5 ps at FF in ``func``, with every slew,
capacitance and fanout limit met. It failed one item:

::

   port_skew/func/SS/core_clk  0.063685 ns (at most 0.05), u_output.out_data_q[70]$_DFFE_PP_/CLK
                               at 0.5695, mean 0.5058; 75 of 2896 port registers over

The output registers in the north strip are clocked up to 64 ps after the mean of the top's port
registers. The top's tree is built for skew at the sixteen tile clock pins, and the far ends of the
thin north strip are reached last. A trunk of its own for the north strip, balanced to the mean, is
the planned fix. The item stands in ``signoff/pending``.

The sign-off DRC deck was not run on the top. It works in windows of 10 um, and the tile's 36
windows took 49 minutes on four cores, so the top's 378 windows of cells would take some eight hours.
The tile's GDS, which the top's holds sixteen times, passed the deck. The item stands in
``signoff/pending``.

A second run of the top took the logic and layout groups (size, equivalence, structure,
crossings, placement, macros, grid, routing, power, drop, levels). Size, crossings, placement,
macros, grid, routing and power passed, and the static drop is 0.449% against the top's share of
2.0%. Three checks failed, and each stands in ``signoff/pending``:

::

   fail constant_output: s_axil_bresp[0], s_axil_bresp[1], s_axil_rresp[0], s_axil_rresp[1]
   fail undriven: 120 undriven nets and pins ...: rebuffer1309.A, rebuffer1310.A, ...
   fail macros: 8 of 4528 macro inputs differ from the synthesised netlist: g_tile[0].u_tile/scan_in[0], ...
   fail kiosk_tile: no run of its own has judged this GDS

The constant responses and the unread protection inputs are as the interface specifies and need
entries with reasons. The 120 undriven buffers (8 chains times 15 links between tiles) were
inserted by repair on the synthesized nets from one tile's ``scan_out`` to the next tile's
``scan_in``. The stitch stage then connected the tiles' scan pins to chain nets of its own, and
left those buffers with no driver and no load (``rebuffer1309`` takes ``_04198_``, which nothing
drives in the final netlist). The stitch stage must remove them, which is the first item of the
next layout round. The tile scan inputs are rewired by the stitch stage, after
synthesis. The level check failed because the GDS merge writes a time stamp, so the tile's rebuilt
GDS differs in bytes from the one its whole run judged, although its final DEF is identical.

A third run of the top (run 17, ending at 02:35) took lock, size, structure, placement, grid,
the timing groups, macros, LVS and routing. LVS passed on the merged GDS with the sixteen tiles,
and the other results repeat runs 15 and 16::

   PASS  lvs          7 of 7 items passed, 446 s
   OPEN  clocks       13 of 16 items passed, 624 s
   FAIL  levels       0 of 1 items passed, 0 s

Across the hierarchy
--------------------

================================ =================================================== ==================
Check                            Figure                                              Limit
================================ =================================================== ==================
``make clock-insertion``         core 457.7 to 556.7 ps over 117,090 flops           595 ps
                                 (113,088 in tiles), skew 99.1 ps                     100 ps
                                 AXI 507.4 to 508.9 ps over 182 flops                 714 ps
``make flat-timing``             func SS setup +21.5 ps, hold +33.2 ps               0
                                 func FF hold +10.0 ps                               0
``make vt-mix``                  SLVT 0% in both levels                              25%
``make check-scan``              10 of 10 chains pass (core 14,628 and 14,644
                                 flops through the top and 16 tiles, AXI 90)
``make check-halt``              485 halt events, at most 3 cycles                    3 cycles
================================ =================================================== ==================

The core skew of 99.1 ps leaves 0.9 ps of margin and is the next item to improve, together with the
north strip's trunk. Not run: the top's whole sign-off (its bench, coverage and mutants ran in CI, its gate-level
simulation and RTL comparison did not), and the DRC deck on the top.
