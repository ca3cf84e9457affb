Scan shift and halt latency in simulation
=========================================

Two checks of the project's own were added in ``tests/scan.mk``: a shift simulation through every
scan chain of the placed netlists (``make check-scan``) and a measurement of the halt latency of
every tile on the RTL (``make check-halt``). Both run in Verilator.

Scan shift
----------

The bench (``tests/scan/kiosk_scan_tb.sv``) runs the top's netlist after detailed placement with
the tile's netlist in all sixteen copies. Cell models are written from the kit's Liberty at SS
(RVT and LVT) by Yosys's ``read_liberty``, which leaves out the clock gate, so its model is taken
from ``tb/cells``. The tile is verilated once as a hierarchical block. ``scan_en`` is held high,
``clk`` runs at 100 MHz and ``axi_phase`` toggles every shift cycle, so the AXI chains shift at
50 MHz. Every flop starts from a random value. Each chain gets its own pseudo-random pattern, and
the bench finds the delay and polarity at which the pattern leaves ``scan_out``. The expected
length and inversion of every chain come from ``tests/scan/scan_chains.py``, which traces the
chains through both netlists, checks that every scan flop is on exactly one chain, that the
top's own flops come before tile 0 to 15 in index order, and that the core chains are clocked from
``clk`` and the AXI chains from the divider.

======= ====== ======================== ============= ==========
Chain   Domain Flops                    Inversion     Result
======= ====== ======================== ============= ==========
0, 2, 4, 6 core 14,628 (500 + 16 x 883) none          pass
1, 3, 5, 7 core 14,644 (500 + 16 x 884) none          pass
8, 9    AXI    90                       none          pass
======= ====== ======================== ============= ==========

The tile's chains hold 883 flops (even chains, inverting) and 884 (odd chains, not inverting),
which agrees with the stitch stage's report. The shift took 33 to 49 s after a build of 6 to 9
minutes (2.1 GB at most), on a shared machine.

A whole build of the top in one piece was stopped after 31 minutes at 12 GB, which is why the tile
is verilated as a hierarchical block. Verilator's hierarchy makefile then verilated the block
twice at once under ``-j`` and failed on a half-written header, so the block's makefile is made
first on its own.

The check was seen to fail on a netlist whose clock gate ``u_posterior.g_block[3].u_decision_gate``
had its test enable tied low in the tile. The trace passed, and the shift failed on the chain
that runs through those 16 flops in every copy::

   chain 5 (core): no length up to 14644 flops passes the pattern, 14644 expected
   scan chains 9 of 10 pass
   SCAN FAIL

A tile netlist in which one flop was bypassed failed in the trace already::

   scan chains: kiosk_tile: 1 scan flops on no chain, such as \u_check.g_row[0].g_group[0].group_sign[0]$_DFF_P_

Halt latency
------------

The bench (``tests/halt/kiosk_halt_tb.sv``) runs the RTL on every file in ``tests/cases/``,
programs CONFIG before each codeword, and checks each output against the vector. It reaches
into each tile by hierarchical names. A halt event is a tile's ``st_converged`` seen high while
the top runs bit flipping or min-sum, and the flag's edge is the first edge at which both hold.
For every event and every tile the bench measures the edges from the flag to the tile's halt
input register (``halt_q``) and to the last edge of the tile's sequencer clock, and checks that no
decoding state (posterior file, check file, sequencer) changes from the third edge after the
earliest flag of the codeword until the next load.

============================================ =======
Item                                         Value
============================================ =======
Codewords                                    253
Halt events, bit flipping                    359
Halt events, min-sum                         126
Halt register, edges after the flag          2
Halt latency (first edge with no clock)      3
============================================ =======

The figure printed is ``halt latency max 3 cycles``: every tile's halt register rises at the
second edge after the flag and its gates pass no edge from the third, which meets the
specification's 3 cycles with nothing to spare.

The check was seen to fail on a copy of the RTL with one more register between the top's halt
register and ``ctl_halt``, the fourth register of the design review's case R6. The design's own
assertion ``halt_follows_flag`` stopped that run first. With assertions turned off at run time
(``+verilator+noassert``) the bench's own checks failed on their own::

   cycle 93: tile 0 changed its decoding state 3 edges after the flag of tile 3
   halt register max 3 edges after the flag
   halt latency max 4 cycles
   HALT FAIL
