Release 3.0: the halt assertion in shift mode
=============================================

Release 3.0 was signed off on release 2.1's patched sources, whose tile assertion
``halt_freezes_decoding`` fails in scan shift mode after a codeword. This record gives the runs that
showed the miss, the mend in release 3.0's own sources, and the sign-off of the unchanged layouts on
them.

The miss
--------

A tile's halt input register stays high after a codeword until the next load: in every tile once
one tile has converged, and in the tiles not chosen for min-sum. In shift mode ``scan_en`` opens
every clock gate through its test enable, so the posterior and check files and the tile sequencer
load new values while ``halt_q`` is high. The property was disabled only by the tile's reset
register, so it failed there.

The bench ``tests/shift/kiosk_shift_tb.sv`` was written for it: power-up at 1 GHz with
``axi_phase`` toggling and the resets low for 8 cycles, CONFIG at reset and ``out_ready`` high, one
codeword (the first record of ``bf.hex``, which converges, or of ``fail.hex``, which goes on to
min-sum), then shift mode for 64 cycles (``clk`` at 100 MHz, ``axi_phase`` toggling on every cycle,
random ``scan_in``). It runs in the simulator with the design's assertions on. On release 2.1's
sources (``build/eco21/src``):

============ ========== ================================= ===================================
Tiles        Entry      Tiles halted at entry             Halt assertion
============ ========== ================================= ===================================
16           power-up   0 of 16                           passes
16           idle       16 of 16 (50 cycles after output) fails, 464 checks
16           decoding   12 of 16 (100 cycles after beat)  fails, 12 checks
12           power-up   0 of 12                           passes
12           idle       12 of 12                          fails, 348 checks
12           decoding   8 of 12                           fails, 8 checks
============ ========== ================================= ===================================

The failures come in the first shift cycles. In the 16-tile decoding run they name twelve tiles,
as many as were halted, and not tiles 5, 6, 7 and 12, which ran min-sum; in the idle runs they name
every tile. The bench checks that the block is still decoding at its point of entry.

The top's ``halt_follows_flag`` reads the control's halt registers and the tiles' flag pin
registers, none of which sits behind a clock gate: a flag during decoding sets every halt register
at the next edge whatever ``scan_en`` is. It did not fail in any of the six runs, and it is left
as it was, with that reason as a comment.

The mend
--------

``eco/kiosk_3.0.patch`` applies after the 1.1 and 2.1 patches to a copy of its own
(``build/eco30/src``, ``make cp-sources``), which the compact levels, their design files and release
3.0's own checks now read. It disables the tile's property while ``scan_en`` is high
(``disable iff (rst_q || scan_en)``) and adds the two comments; it changes no logic. ``rtl/`` and
the earlier patches keep their bytes. The same six runs then all pass (``make check-shift``), and
``make check-shift-fault`` requires the four runs that halt tiles first to fail on the property's
line with release 2.1's sources, which they do (4 seconds for both targets).

The tile's functional constraints of the 1,100 MHz levels, which releases 2.0, 2.1 and 3.0 use,
said only that the pin registers sit at the tile's pins; their comment now says that from release
2.1 on ``bc_valid`` also drives the broadcast gate's enable from its pin and is timed against the
gate's clock pin. No constraint changed.

The layouts stand
-----------------

In the working build, synthesis of both compact levels from the mended sources gave netlists
byte-identical to those from release 2.1's sources. The equivalence check (``make
equivalence-3.0``) proved the released final netlists of both levels equal to the mended sources,
the top with its AXI clock cut at its buffer: EQUIVALENT (exit 0) for both.

Clean rebuild and sign-off (runs 94 and 95)
-------------------------------------------

From a clean checkout of commit ``aba1679``, with an empty build folder linked under /var/cache
and an empty HOME, ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8
THREADS=8`` rebuilt every release and found all eighteen final DEF and GDS files equal to their
recorded sums (releases 1.0 to 2.1, and release 3.0 from the mended sources), in 1,721 s. It then
signed off release 3.0 with the release bars, with ``make own-checks-3.0`` beside it, run 94 (tile)
and run 95 (top)::

    SIGNOFF PASS kiosk_tile_compact: 30 passed; not applicable: macros, antenna, rebuilt, levels
    SIGNOFF PASS kiosk_top_compact: 32 passed; not applicable: antenna, rebuilt
    release 3.0: sign-off passed

It exited 0 after 6,091 s (1 h 41 min) with nothing else of weight running beside it. The top's
goals read ``die_area_um2`` 161,932.2, ``power_mw`` 46.482 and ``period_ns`` 0.909, with the latency
303 cycles; the frozen check found every port and the pin order unchanged from release 2.1's DEFs
at both levels. Setup at SS tile +23.2 ps and top +13.0 ps, hold at FF +9.4 and +9.6 ps, static
drop 0.183% and 0.853%, port skew 29.0 ps at the top, tile power 2.647 mW: equal to runs 92 and 93.
The mutant draws on the mended sources count as before: tile 28 of 30 and 19 of 20 (survivors 10,
19 and 97), top 27 of 30 and 17 of 20 (survivors 4, 12, 25, 96, 106 and 109), the same survivors
by number as runs 92 and 93.

Own checks of release 3.0 in that run, each printing the builds it read: clock insertion (core
387.0 to 484.7 ps over 117,090 flops, skew 97.7 ps; AXI 482.7 to 485.2 ps, skew 2.5 ps), flat
timing (func SS setup +18.1 ps, func FF hold +10.4 ps, shift SS setup +363.9 ps, shift FF hold
+10.4 ps), SLVT share (tile 6.0%, top 1.2%), scan shift 10 of 10 chains on the final netlists, halt
latency at most 3 cycles on the mended RTL, the compact floorplan check (tile 59.9% at the start and
70.7% placed, strips 57.8%), the six shift-mode runs passed, and the equivalence of both final
netlists with the mended sources, EQUIVALENT. Every figure equals the release runs 92 and 93.
