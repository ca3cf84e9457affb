Kiosk-LDPC interface
====================

This document gives what is seen at the ports and registers of ``kiosk_top`` in release 1.1,
fully enough to verify the block from. Release 1.0 differs only in two registers of the register
bank (see Release 1.0), and release 2.0 only in its clock frequencies (see Release 2.0). Releases
2.1 and 3.0 behave at the ports and registers as release 2.0. The decoding rules that decide the
output data are in the specification and in the reference model.

Edges below are ``clk`` edges as seen at the ports, except the edges S and R of an AXI reset and
those counted from them (see Resets). A transfer is taken at an edge when its valid and ready are
both high at that edge.

Ports
-----

All signals are active high unless the name ends in ``_n``. Ports marked ``core_clk`` are sampled
and driven on the rising edge of ``clk``. Ports marked ``axi_clk`` are sampled and driven on the
rising edges of the AXI clock, which are the ``clk`` edges that follow a cycle in which
``axi_phase`` was low (see Clocks).

====================== ====== ======= ========== ===========================================================
Port                   Dir    Width   Clock      Function
====================== ====== ======= ========== ===========================================================
``clk``                in     1                  core clock, 1.0 GHz
``rst_n``              in     1       async      core reset, active low, at least 8 core cycles
``axi_rst_n``          in     1       async      AXI reset, active low, at least 8 core cycles
``axi_phase``          in     1       core_clk   AXI clock phase, toggles every core cycle
``in_valid``           in     1       core_clk   LLR beat valid
``in_ready``           out    1       core_clk   LLR beat accepted when high with ``in_valid``
``in_data``            in     256     core_clk   64 LLRs of one group, 4 bits each
``in_tag``             in     16      core_clk   codeword tag, taken from the first beat
``in_last``            in     1       core_clk   marks the fifth beat of a codeword
``s_axil_awvalid``     in     1       axi_clk    write address valid
``s_axil_awready``     out    1       axi_clk    write address ready
``s_axil_awaddr``      in     12      axi_clk    write byte address
``s_axil_awprot``      in     3       axi_clk    ignored
``s_axil_wvalid``      in     1       axi_clk    write data valid
``s_axil_wready``      out    1       axi_clk    write data ready
``s_axil_wdata``       in     32      axi_clk    write data
``s_axil_wstrb``       in     4       axi_clk    byte strobes; only bit 0 is used
``s_axil_bvalid``      out    1       axi_clk    write response valid
``s_axil_bready``      in     1       axi_clk    write response ready
``s_axil_bresp``       out    2       axi_clk    always OKAY
``s_axil_arvalid``     in     1       axi_clk    read address valid
``s_axil_arready``     out    1       axi_clk    read address ready
``s_axil_araddr``      in     12      axi_clk    read byte address
``s_axil_arprot``      in     3       axi_clk    ignored
``s_axil_rvalid``      out    1       axi_clk    read data valid
``s_axil_rready``      in     1       axi_clk    read data ready
``s_axil_rdata``       out    32      axi_clk    read data
``s_axil_rresp``       out    2       axi_clk    always OKAY
``out_valid``          out    1       core_clk   decoded word valid
``out_ready``          in     1       core_clk   decoded word taken when high with ``out_valid``
``out_data``           out    256     core_clk   decoded data bits
``out_tag``            out    16      core_clk   tag of the codeword
``out_status``         out    8       core_clk   decoding status
``scan_en``            in     1                  scan shift enable, 0 in functional mode
``scan_in``            in     10                 scan chain inputs
``scan_out``           out    10                 scan chain outputs
====================== ====== ======= ========== ===========================================================

LLR input
---------

A codeword is five beats on ``in_data``, taken in cycles with ``in_valid`` and ``in_ready`` both
high. Beat ``b`` carries group ``b``, which is column blocks ``4b`` to ``4b + 3``. The LLR of
codeword bit ``n = 16(4b + j) + k`` lies in ``in_data[4(16j + k) + 3 : 4(16j + k)]``, with bit 3 the
sign (1 for a hard decision of 1) and bits 2 to 0 the magnitude. The tag is taken from the beat
that starts the codeword, and ``in_last`` is high on the fifth beat and only there.

The block has two codeword buffers. It takes the first four beats of a codeword whenever a buffer
is free. It holds the fifth beat (``in_ready`` low) while the codeword ahead of it is still
decoding and has not entered selection, so that every accepted codeword meets the latency bound.
``in_ready`` does not depend on ``in_valid`` in the same cycle.

Framing
~~~~~~~

======================================= =======================================================================
Input                                   Outcome
======================================= =======================================================================
``in_last`` on the fifth beat           the codeword is decoded
``in_last`` on beat 1 to 4              the beats taken so far form a fragment, which is discarded; the next beat starts a new codeword; a framing error is recorded
fifth beat without ``in_last``          the codeword is discarded, and beats are dropped up to and including the next beat with ``in_last``; a framing error is recorded
======================================= =======================================================================

A codeword cut by a core reset leaves fewer than five beats, which end with ``in_last``, so the
remainder is discarded as a fragment and the next codeword is decoded. A core reset also ends the
dropping of beats.

Decoded output
--------------

Each accepted codeword produces exactly one output, in the order the codewords were accepted.
``out_valid`` stays high with stable ``out_data``, ``out_tag`` and ``out_status`` until
``out_ready`` is high. ``out_data[n]`` is data bit ``n`` (``n = 16c + k``, column blocks 0 to 15).

============ ==================================================================================
Status bit   Meaning
============ ==================================================================================
0            a tile found a codeword; ``out_data`` is its data part
1            the min-sum phase ran for this codeword
3:2          0
7:4          index of the winning tile, 0 when bit 0 is 0
============ ==================================================================================

When bit 0 is 0, ``out_data`` carries the channel hard decisions (the sign bits) of the 256 data
bits.

Latency
~~~~~~~

With ``out_ready`` high from the cycle that took its last beat, the output beat of a codeword comes
at most 400 cycles after that cycle, also while the next codeword loads. With ``out_ready`` low the
block holds the finished word and stops taking new codewords once both buffers are full.

Clocks
------

``clk`` is the core clock. The AXI clock is ``clk`` divided by 2: a register samples ``axi_phase``
on every ``clk`` edge and its output clocks the AXI domain. The AXI clock therefore rises on the
``clk`` edges at which ``axi_phase`` is sampled high. ``axi_phase`` must toggle on every core cycle,
also during and after resets, and its phase must not be changed while the block runs.

In scan shift mode ``clk`` runs at 100 MHz, ``axi_phase`` toggles on every shift cycle and
``scan_en`` is high.

Resets
------

Both resets are asynchronous inputs, synchronized inside the block for assertion and release. Each
must be held low for at least 8 core cycles while ``clk`` runs and ``axi_phase`` toggles. With S
and R the edges of its own clock that first sample a reset low and high, the ports of that domain
take no transfer at edges S + 2 to R + 1, and from edge R + 2 they behave as outside a reset.
For the AXI reset these are edges of the AXI clock, so S + 2 is the fourth ``clk`` edge after S.

================================= ============================================================================================
Event                             Outcome
================================= ============================================================================================
``rst_n`` low                     ``in_ready`` and ``out_valid`` are low at edges S + 2 to R + 1; codewords being loaded or decoded and a pending output are lost; the AXI bank keeps its configuration and counters; STATUS[1] reads 1
``axi_rst_n`` low                 ``awready``, ``wready``, ``arready``, ``bvalid`` and ``rvalid`` are low during the reset; a transfer in progress is lost; CONFIG returns to its reset value and the counters to 0; FRAMING_ERROR keeps its value; decoding continues, and a codeword already started keeps the configuration sampled at its start
both low                          both of the above
edge R + 2 on                     the block takes transfers as usual on the ports of that domain
================================= ============================================================================================

Register bank
-------------

The AXI4-Lite slave has 12-bit byte addresses and 32-bit data. Every response is OKAY. Addresses
that are not listed, unaligned ones included, read 0 and ignore writes. A write changes a
register only when ``wstrb[0]`` is set, since every field lies in byte 0.

========== ================ ========= ===================== ==================================================================
Offset     Name             Access    Reset                 Fields
========== ================ ========= ===================== ==================================================================
0x000      ID               RO        0x4B4C4450            identification
0x004      CONFIG           RW        0x00000048            [3:0] BF_ITERATIONS, [6:4] MS_ITERATIONS; other bits read 0
0x008      STATUS           RO, W1C   0 after a core reset  [0] FRAMING_ERROR, write 1 to clear; [1] CORE_RESET, read only
0x00C      COUNTER_CLEAR    WO        0                     write 1 to bit 0 to set all four counters to 0; reads 0
0x010      CODEWORDS        RO        0                     outputs delivered (``out_valid`` and ``out_ready``)
0x014      FAILURES         RO        0                     outputs delivered with status bit 0 clear
0x018      MINSUM           RO        0                     outputs delivered with status bits 1 and 0 both set
0x01C      FRAMING          RO        0                     framing errors
0x020      REVISION         RO        0x00000011            [7:4] major revision, [3:0] minor revision; other bits read 0
========== ================ ========= ===================== ==================================================================

Configuration
~~~~~~~~~~~~~

BF_ITERATIONS is the number of bit-flipping iterations, used as 1 when written 0 and as 8 when
written above 8. MS_ITERATIONS is the number of min-sum iterations, used as 4 when written above 4,
and 0 turns the min-sum phase off. Both read back as written. A codeword uses the values sampled
when the top starts broadcasting it, so a CONFIG write during a codeword applies from the next one.

Status and counters
~~~~~~~~~~~~~~~~~~~

FRAMING_ERROR is set by every framing error and stays set until a write of 1 clears it. The flag
is kept in the core domain, so the clear is a strobe into the core, and a core reset clears it.
During a core reset the write is held: the bank accepts it, and gives its write response only once
the core is out of reset and has taken the clear. An AXI reset cancels a held clear that the core has
not yet taken. The clear acts one edge after the edge that takes its write, or, when it is held,
at the edge at which the core takes it. The clear removes the framing errors of beats taken before
the edge that takes its write, and an error of a beat taken at that edge or later leaves the flag
set.

CORE_RESET reads 1 while the synchronized core reset is asserted: in reads taken at edges S + 3 to
R + 2 of a core reset, with S and R as in Resets.

MINSUM counts the codewords for which the min-sum phase found a codeword. A min-sum
miscorrection, a valid codeword other than the one written, is counted too, because the block
cannot tell it apart. A codeword on which the min-sum phase ran and failed (status bits 1 and 0 at
1 and 0) is counted in CODEWORDS and FAILURES but not in MINSUM. With MS_ITERATIONS 0 the min-sum phase does not
run, so status bit 1 is 0 and MINSUM counts nothing.

The counters are 32 bits wide and wrap. An output counts at the edge that delivers it, and a framing
error, in the counters and in FRAMING_ERROR, one edge after the beat that causes it. A read taken at
edge T returns STATUS as it stood after edge T − 2 and each counter with the events up to edge
T − 5. A COUNTER_CLEAR taken at edge W zeroes the events up to edge W − 3, and an AXI reset the
events before the edge that first samples ``axi_rst_n`` high. Later events are counted.

Requests on one resource
~~~~~~~~~~~~~~~~~~~~~~~~

The bank serves one write (address and data together) and one read at a time. A write waits until
both ``awvalid`` and ``wvalid`` are high and then takes both in the same cycle. A read and a write
taken in the same cycle are both served, and the read returns the value from before the write, on
the same address too. A new write is not taken while a write response waits for ``bready``, and a
new read is not taken while read data waits for ``rready``.

Release 1.0
~~~~~~~~~~~

Release 1.0 has the same ports, timing and fields as release 1.1 except for two registers.
Software tells the releases apart by reading 0x020.

========== ========================================== ==========================================
Offset     Release 1.0                                Release 1.1
========== ========================================== ==========================================
0x018      MINSUM, outputs delivered with status bit  MINSUM, outputs delivered with status bits
           1 set, whether a codeword was found or not 1 and 0 both set
0x020      not listed, reads 0 and ignores writes     REVISION, reads 0x00000011
========== ========================================== ==========================================

Release 2.0
~~~~~~~~~~~

Release 2.0 is the 1,100 MHz grade of release 1.1. Its ports, pins, registers and fields are those
of release 1.1, and REVISION still reads 0x00000011, because the logic is the same. Only the clocks
are faster:

============ ================ ================ ==========================================
Clock        Release 1.1      Release 2.0      Port budgets
============ ================ ================ ==========================================
``clk``      1.0 GHz          1,100 MHz        ``in_`` 450 ps, ``out_`` 400 ps
AXI clock    500 MHz          550 MHz          ``s_axil_`` 1.0 ns
scan shift   100 MHz          100 MHz
============ ================ ================ ==========================================

The AXI clock is ``clk`` divided by two in both releases, so with ``axi_phase`` from the 1,100 MHz
controller it runs at 550 MHz. The port budgets keep their values in picoseconds, so they take a
larger share of the shorter cycles.

Scan
----

``scan_en`` high shifts every chain by one bit per ``clk`` edge. From ``scan_in``, chains 0 to 7
run through chain ``k`` of each tile in index order and then through 500 of the top's core-domain
flops to ``scan_out``. Chains 8 and 9 hold the AXI-domain flops and shift on the AXI clock. The
synchronizers and the AXI clock divider are on no chain. No chain inverts its data between
``scan_in`` and ``scan_out``. Inside a tile, chains 0, 2, 4 and 6 invert, because ASAP7's scan flop
has only an inverted output, and each crosses sixteen tiles. The chain order, lengths and
inversions of a build are in its scan report (``build/scan/chains.log``).
