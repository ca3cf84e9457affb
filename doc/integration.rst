Kiosk-LDPC integration notes
============================

The block is delivered as a hardened macro, ``kiosk_top``, which contains sixteen copies of the
hardened tile ``kiosk_tile``. A controller instantiates four blocks, each serving the failed reads
of two media channels. This document lists what chip integration needs beyond the interface
document.

Views
-----

``make views`` builds the hand-off views of both levels from the routed layouts into ``build/views/``,
reads each one back, and lists every file in ``manifest.tsv`` with its kind, level, corner or mode, size
and SHA-256. ``LEVEL`` stands for ``kiosk_tile`` or ``kiosk_top``, and the views name no file outside
the folder.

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

The insertion delay inside the block is at most 595 ps to any core-clock flop and 714 ps to any AXI
flop, with skew within 100 ps. The media read path and the host-side cache port close against the
same budget, so the chip's tree must deliver ``clk`` to the block pin at the same arrival as to
those neighbours.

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

The budgets are counted from the mean clock arrival at the block's port registers.

Placement and pins
------------------

The LLR input, AXI4-Lite and the clock pin (at mid-height) are on the west edge, the decoded output
is on the north edge and scan is on the south edge. Place the block with its west edge towards the
read buffers and its north edge towards the host-side cache port.

Routing and power
-----------------

The block routes signals on M1 to M7. M8 and M9 carry its power mesh, which the chip grid meets
from M9. The static drop inside the block is within 2.0% at the top and 1.0% in the tiles, so the
chip's own grid may use at most the remaining share of the 3% budget to the block pins.

Scan
----

The block has ten chains. Chains 0 to 7 hold the core-domain flops and shift on ``clk``, and chains
8 and 9 hold the AXI-domain flops and shift on the AXI clock. The chain lengths are in the scan
report of the build.
