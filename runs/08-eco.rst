Release 1.1: metal-only ECO on the top
======================================

Release 1.1 changes two things that software sees in the register bank. MINSUM counts the outputs
with status bits 1 and 0 both set, the codewords that the min-sum phase found, and REVISION at
0x020 reads 0x00000011. The change is made as a metal-only ECO on the released top. No cell is
added, removed, moved or resized, the tiles are untouched, and only M2, M3 and the vias V1 and V2
change. Release 1.0 is still built byte for byte by ``make signoff``.

Change
------

The RTL and bench change is ``eco/kiosk_1.1.patch``, which make applies to a copy of ``rtl/`` and
``tb/`` in ``build/eco/src``. In the RTL it adds one case item to the read decode of
``kiosk_axil_regs`` and one term to the min-sum event in ``kiosk_top``. The patched synthesis
(``make eco-synth``) is the reference for sign-off's equivalence check.

``eco/derive_patch.py`` reads the released netlist and the patched RTL's address and value, and
writes the gate-level difference:

- a full 12-bit decode of ``s_axil_araddr`` for 0x020, taken from the input buffers' outputs,
- the decode ORed into the net that the read enable gates in front of ``rdata_q[0]`` and
  ``rdata_q[4]``, the two bits that REVISION sets, so that each flop takes it only in a read,
- status bit 0 into the min-sum event, cut into the buffer chain of status bit 1 at a net that
  feeds the min-sum logic alone and has no wire above M3.

``eco/map_spares.py`` maps the difference onto the spare kinds that the clusters hold, choosing for
each gate the nearest free spare to the logic that it joins. AOI22 and OAI22 with both inputs of a
pair tied together stand in for NOR2 and NAND2, and AO22 with one pair tied together gives the
OR of a net with an AND. Sixteen spares in four clusters are used:

================== ============= ================== =============================================
Spare              Used as       Centre (um)        Nets
================== ============= ================== =============================================
``spare_2_inv_0``  INV           (19.87, 99.23)     araddr[5] to ``eco_decode_1``
``spare_2_aoi_0``  NOR2          (16.90, 99.23)     araddr[0], araddr[1]
``spare_2_aoi_1``  NOR2          (17.44, 99.23)     araddr[2], araddr[3]
``spare_2_nor_0``  NOR2          (19.28, 99.23)     araddr[4], ``eco_decode_1``
``spare_2_nor_1``  NOR2          (19.60, 99.23)     araddr[6], araddr[7]
``spare_10_aoi_0`` NOR2          (16.90, 126.77)    araddr[8], araddr[9]
``spare_10_aoi_1`` NOR2          (17.44, 126.77)    araddr[10], araddr[11]
``spare_2_oai_0``  NAND2         (17.98, 99.23)     decode 2 and 3
``spare_2_nand_0`` NAND2         (18.95, 99.23)     decode 4 and 5
``spare_10_oai_0`` NAND2         (17.98, 126.77)    decode 6 and 7
``spare_1_aoi_0``  NOR2          (16.25, 44.69)     decode 8 and 9, to ``eco_decode_11``
``spare_2_inv_1``  INV           (20.09, 99.23)     decode 10, to ``eco_decode_12``
``spare_2_mux_0``  AO22          (16.39, 99.23)     read term of bit 0 OR both decodes
``spare_1_mux_0``  AO22          (15.85, 43.88)     read term of bit 4 OR both decodes
``spare_21_inv_2`` INV           (16.42, 292.82)    status bit 1, inverted
``spare_21_aoi_0`` NOR2          (15.93, 292.55)    with status bit 0 inverted, to the min-sum event
================== ============= ================== =============================================

The mapper weights the released logic that a gate joins three times its new neighbours. Without
that weight three clusters served, but the bit 4 read path kept 103 ps of setup. The weighted
mapping gives it 268 ps, for a fourth cluster and one more touched net.

Routing
-------

``eco/metal_eco.tcl`` reads the released DEF into a scratch design, connects the spares and lifts
their used inputs off the tie net, and makes every other net a special net whose shapes are its
routed wires. The router then sees them as fixed shapes and routes only the 36 touched nets on M2
and M3. ``eco/splice_def.tcl`` replaces those nets' entries in the released DEF text, so every other
line keeps its bytes. ``eco/eco_final.tcl`` writes the database, netlist and parasitics and times
the result as the final stage of the flow does.

The touched nets are the 16 new nets, the 12 decoded address nets, the two read terms, the two
status nets, and the tie nets of clusters 1, 2, 10 and 21, whose wires must no longer reach a lifted
pin. The new wiring is 703.9 um, 176.0 on M2 and 527.9 on M3, where the 20 existing nets had
71.4 um before. The router reported no violation and no wiring fault. The DEF differs from release
1.0 in M2, M3, V1 and V2 shapes only, and the frozen check keeps V3 to M9.

The longest new nets, about 55 um on M3, join cluster 1 to cluster 2. The change would route
shorter with the decode's last NOR2 in cluster 2, which the weighted mapping did not choose.

Runs
----

From a clean checkout of commit ``05254eb`` with an empty build folder::

   make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=14
   make views

``make signoff`` built release 1.0 at the default ``THREADS`` of 8 and then the ECO, and ran the
sign-off command with ``--release`` on the tile (run 49), the release 1.0 top (run 50) and the ECO
(run 51), each with its own ``--out``. The own checks of both releases ran beside them on two
threads. It ended with exit 0 after 8,461 s, with DRC sampling windows on four more cores in the
background. The release 1.0 files have their recorded bytes (tile ``final.def`` MD5 ``680c9224``,
top ``final.def`` ``9f3ef413``, top ``final.gds`` ``f5f34b43``), and the ECO's are ``final.def``
``11e55b3f``, ``final.v`` ``5388b2b3`` and ``final.gds`` ``d37d1121``, the same as in the working
build.

Sign-off lines::

   SIGNOFF PASS kiosk_tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
   SIGNOFF PASS kiosk_top: 31 passed; not applicable: frozen, antenna, rebuilt
   SIGNOFF PASS kiosk_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

   PASS  equiv        6 of 6 items passed, 131 s
   PASS  rtl          6 of 6 items passed, 191 s
   PASS  frozen       19 of 19 items passed, 272 s
   PASS  gatesim      24 of 24 items passed, 530 s
   PASS  lvs          7 of 7 items passed, 1064 s
   PASS  mutants      2 of 2 items passed, 2082 s
   PASS  drc          3 of 3 items passed, 2934 s
           note: the deck ran on 378 of the die's 1886 windows; --seed draws others
   PASS  goals        6 of 6 items passed, 0 s

The frozen check compares the ECO with the released DEF and keeps ports, pins, pin order, outline,
placement, base layers, clock tree and the layers V3 to M9. It gives 0 cells added, removed, moved
and resized, which the goals bound at 0, and 36 nets rerouted. Equiv compares the ECO's netlist
with the patched synthesis and rtl with the patched RTL, in functional mode with ``scan_en`` held
at 0 as for release 1.0. Gatesim runs the patched bench on the patched synthesis and on the ECO's
netlist.

The own checks of release 1.1, on the ECO's netlist, parasitics and DEF over the release tile::

   core_clk: 117090 flops (113088 in tiles), insertion 461.7 to 551.0 ps (cap 595), skew 89.2 ps (limit 100)
   axi_clk: 182 flops (0 in tiles), insertion 534.7 to 538.2 ps (cap 714), skew 3.4 ps (limit 100)
   flat timing func SS: setup 21.3 ps, TNS 0.0 ps, hold 30.6 ps, hold TNS 0.0 ps
   flat timing func FF: setup 281.7 ps, TNS 0.0 ps, hold 10.1 ps, hold TNS 0.0 ps
   flat timing shift SS: setup 392.6 ps, TNS 0.0 ps, hold 30.6 ps, hold TNS 0.0 ps
   flat timing shift FF: setup 448.9 ps, TNS 0.0 ps, hold 10.1 ps, hold TNS 0.0 ps
   build/kiosk_top_eco/final.def: 33464 cells, RVT 21431, LVT 12033, SLVT 0 (0.0%, limit 25%)
   scan chains 10 of 10 pass
   267 codewords, 496 halt events (360 in bit flipping, 136 in min-sum), 16 tiles each
   halt latency max 3 cycles

The release 1.0 checks in the same run gave the same lines, for ``build/kiosk_top/final.def``.

New paths
---------

The decode's paths, from each ``s_axil_araddr`` bit to ``rdata_q[0]`` and ``rdata_q[4]``, taken by
``eco/eco_final.tcl`` with the final stage's extraction (``build/kiosk_top_eco/eco_paths.rpt``).
The ports have a minimum input delay of 0, and hold at FF is met by the spares and their wires
alone:

=============================== ============ ============ ============ ============
Path                            Hold FF, 1.0 Hold FF, 1.1 Setup SS 1.0 Setup SS 1.1
=============================== ============ ============ ============ ============
araddr to ``rdata_q[0]``, worst +23.4        +28.4        +378.3       +218.5
araddr to ``rdata_q[4]``, worst +27.5        +55.3        +404.3       +267.9
status bit 1 to min-sum event   +196.9       +212.8       +322.6       +158.1
=============================== ============ ============ ============ ============

The worst path through the new decode at FF is ``s_axil_araddr[0]`` to ``rdata_q[4]`` at +55.3 ps.
The input delay refers to the register clock pin nearest the mean arrival, so the port's data starts
at 297.7 ps::

   Startpoint: s_axil_araddr[0] (input port clocked by axi_clk)
   Endpoint: u_axil_regs.rdata_q[4]$_DFFE_PP_
                    0.0  297.7 v input external delay
      1.6    7.5    2.3  300.0 v s_axil_araddr[0] (in)
      5.2   17.2   18.2  318.2 v input13518/Y (BUFx2_ASAP7_75t_R)
      1.8    8.0    7.3  325.5 ^ spare_2_aoi_0/Y (AOI22x1_ASAP7_75t_R)
      5.6   14.7    4.3  329.8 v spare_2_oai_0/Y (OAI22x1_ASAP7_75t_R)
     11.0   33.6   18.5  348.3 ^ spare_1_aoi_0/Y (AOI22x1_ASAP7_75t_R)
      4.5   31.7   27.3  375.7 ^ spare_1_mux_0/Y (AO22x1_ASAP7_75t_R)
      0.9    9.6   24.3  400.0 ^ _15920_/Y (AO32x1_ASAP7_75t_R)
             9.6    0.1  400.1 ^ u_axil_regs.rdata_q[4]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
                  341.9  341.9   clock network delay (propagated)
                    8.0  349.9   clock uncertainty
                   -5.1  344.8   library hold time
                          55.3   slack (MET)

The table gives the worst path of any kind into each endpoint, the new decode's or the released one.
The read paths lose 110 to 165 ps of setup to the detour through the spares and keep at least
218 ps, and the whole design's worst slacks do not move.

Figures
-------

=============================== ============== ==============
Figure                          1.0 (run 48)   1.1 (run 51)
=============================== ============== ==============
Setup at SS, func (ps)          +58.9          +58.9
Hold, worst corner FF (ps)      +11.1          +11.1
Setup at SS, shift (ns)         +0.40          +0.40
Port skew at SS (ps)            40.0           40.0
Clock insertion, core (ps)      461.7 to 551.0 461.7 to 551.0
Clock skew across the block     89.2 ps        89.2 ps
Flat timing, setup SS / hold FF +21.3 / +10.1  +21.3 / +10.1
SLVT share                      0%             0%
Static IR drop                  0.748%         0.748%
Power at TT, workload (mW)      49.96          49.97
Mutants caught, all / control   90% / 85%      90% / 85%
Lines / branches covered        99.2% / 98.6%  99.2% / 98.6%
Placed cells                    33,464         33,464
Wire length (um)                868,580        869,212
M2 / M3 wire (um)               139,521 / 91,272 139,667 / 91,759
Vias                            411,705        411,847
Cells added, removed, moved,    ..             0, 0, 0, 0
resized
Nets rerouted                   ..             36
DRC, LVS                        pass           pass
=============================== ============== ==============

Run 50, the release 1.0 top signed off at the same commit, equals run 48 in every figure above. The
1.1 bench counts one more line and branch than 1.0's over the patched RTL, and its mutant draw
differs from 1.0's, with no mutant in the changed logic. Eight hand-made mutants of the change
(MINSUM's event, REVISION's value and address, and a decode of the low address byte alone) were
each caught by the patched run ``axi``.

.. figure:: ../doc/eco_1.1.png

   The decode's clusters at the west edge of the tile array beside tile 0 (x 0 to 60 um, y 30 to
   140 um), with the placed cells and only the ECO's new nets drawn, on M2 and M3. Clusters 2
   (y 99 um) and 10 (y 127 um) hold the address decode and cluster 1 (y 44 um) the bit 4 term, next
   to the register bank. Cluster 21, with the min-sum gate, lies outside the frame at y 293 um. Made by ``make eco-picture``
   (``eco/picture.tcl``) from the ECO's final DEF.

CI
--

``make check`` gains ``check-bench-eco``: the patched sources, the 1.1 vectors' generators in
check mode, and the sign-off command's lock, design and bench checks on the ECO configuration,
with two jobs. From a clean checkout on an otherwise idle machine it took 3 min 50 s
(5 min 44 s of CPU), most of it the Verilator build of the patched bench. In CI it runs beside the
other parts, whose longest, the top's bench, coverage and mutants, set the 21 to 23 minutes
measured before, so the target adds work on two cores rather than length, as long as it ends
first. The CI time of the landing itself was not measured here.

Not run or not judged
---------------------

- The DRC deck judges 378 of the die's 1,886 windows at each draw. Besides the default draw of
  run 51, one more draw (``--seed 2``) passed on the ECO's bytes, run in the working build beside
  the release run. A second extra draw (``--seed 3``) was stopped at 217 of 378 windows, so that
  the first could finish within the session, and was not completed.
- ``make equivalence-eco``, the equivalence check of the ECO's netlist against the patched RTL,
  gives no answer (exit 2), and so does the same check of the release 1.0 top. It is left out of
  ``make signoff``, and sign-off's equiv and rtl stand for it (verification, Project checks).
- The top's timing reads the tile's Liberty views, and the project's flat timing run covers the
  paths across both levels, as for release 1.0.
- The tile's own mutant check still runs the release 1.0 bench, so its default draw keeps
  survivors 30, 96 and 106, which the patched run ``axi`` catches when they are written into the
  RTL (verification, Mutants and coverage).
