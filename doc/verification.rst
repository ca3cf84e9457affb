Kiosk-LDPC verification
=======================

The block is verified at the top level by one self-checking testbench, ``tb/kiosk_tb.sv``, which
was written from the specification and the interface document. The tile is tested where it stands,
through the top's bench. Expected outputs come from the reference model by way of the vectors in
``tests/cases/``, which ``model/gen_cases.py`` writes.

Bench runs
----------

The sign-off command builds the bench in Verilator and runs each entry of the design description.
Every run has a watchdog, checks every delivered output against the vectors in order, checks that
no port takes a transfer while its logic is in reset, and reads the registers and counters at its
end. The RTL assertions (the halt loop in ``kiosk_top`` and the frozen decoding state in
``kiosk_tile``) are live in every run.

================ =================================================================================
Run              Contents
================ =================================================================================
``workload``     ``worst.hex`` back to back with ``out_ready`` high; prints ``FIGURE max_latency_cycles``
``backpressure`` ``random.hex`` with random input gaps and output stalls, counter reads in traffic
``bf``           ``bf.hex``, ``zero.hex``, ``ties.hex``
``ms``           ``ms.hex``, ``ms_midlayer.hex`` (R2), ``ms_repeat.hex`` (R7)
``fail``         ``fail.hex``, ``window.hex`` (tiles converging inside and just outside the halt window)
``config``       ``config.hex`` with CONFIG written between codewords, and writes during a codeword
``axi``          every register, strobes, unmapped addresses, same-cycle read and write, both phases (R10)
``framing``      ``in_last`` on beats 1 to 4, a fifth beat without ``in_last``, the sticky flag
``resets_core``  core resets in mid-codeword and mid-traffic, at minimum length in every cycle of an AXI transfer, the held FRAMING_ERROR clear (R4, S1, S3)
``resets_axi``   AXI resets during decoding and transfers, both resets together (S2)
``random_start`` mixed traffic from a random initial state with both resets at minimum length
``tiles``        ``tiles.hex`` (each tile the only eligible one) and ``faults.hex``
================ =================================================================================

The twelve runs take about 19 s of CPU together in Verilator, and the worst latency measured by
``workload`` is 303 cycles against the limit of 400. ``make check`` also runs ``resets_core``,
``resets_axi`` and ``workload`` in the four-state simulator, where the bench's check that no control
output is unknown after reset has its full meaning.

Mutants and coverage
--------------------

The sign-off mutant check (run ``mutants_b`` of the top configuration, at commit ``76b8184``)
caught 27 of 30 mutants and 17 of 20 control mutants, against bars of 26 and 14. Six mutants
survive. Each is argued below to change no output, but the proof that would show it did not run,
because the design is too large for it, so they stand as survivors.

======================================================== ============================================================
Survivor                                                 Reason it is not seen
======================================================== ============================================================
tile 11 ``st_done`` stuck at 1                           every tile runs the same commands in lockstep, so the top's
                                                         reading of tile 11's flag never differs when it is used
``tile_reset_q`` stuck at 0                              all that the tile reset sets is written again by the next
                                                         LOAD, METRIC or READ before it is read
tile 15 flip-count enable widened                        the flip input is zero outside bit flipping
store ``beat_q[1]`` stuck at 0 in the dropping branch    the beat count is 0 whenever beats are dropped
tile 14 flip count 0, 1, 3, 3                            only the high bit is read, and it is the same at every count
tile 8 second minimum not reset at group 0               matters only when all 15 edges of a check are at magnitude
                                                         15, which no vector reaches
======================================================== ============================================================

Coverage over all runs is 99.2% of lines and 98.6% of branches (bars 90%). Four branches are not
reached: ``kiosk_axil_regs.sv`` line 113 and ``kiosk_control.sv`` lines 163, 179 (a default case
item) and 354.

Project checks
--------------

================================ ==============================================================
Check                            Contents
================================ ==============================================================
``tests/test_model.py``          the code's girth, rank and systematic encoder, the automorphism,
                                 schedule distinctness, each tile alone in both phases, the fault
                                 cases; each negative case seen to fail on a broken input
``flow/check_floorplan.py``      utilization, pin sides, tile orientations, routing layers and
                                 scan chains of a placed DEF against the settings
``flow/check_constraints.tcl``   no unconstrained endpoint, no constraint that matches nothing,
                                 no unconnected supply, in both modes
``tests/test_scan_chains.py``    the scan chain tracer on two small netlists: tiles then the top's
                                 flops pass, the top's flops ahead of the tile fail
equivalence                      the tile's netlist after global placement against the RTL
================================ ==============================================================

``make check-scan`` (``tests/scan/``) shifts a pattern through all ten chains of the placed
netlists, the sixteen tile copies included, with the AXI clock made from ``axi_phase`` as in shift
mode, and checks each chain's length and inversion. ``make check-halt`` (``tests/halt/``) runs the
RTL over every vector file and measures, for every tile and halt event, the edges from the flag to
the tile's halt register, and checks that no decoding state changes after the third edge. Both were
seen to fail on a planted fault (a tile clock gate whose test enable is tied low, a flop
bypassed in the chain, and the top's halt
register delayed by one more register).
