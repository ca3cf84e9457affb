Release 1.0
===========

Release 1.0 is commit ``e090a4d``. The layout is the one judged in runs 43 and 46, built again from
a clean checkout of that commit. Nothing in the design or the layout scripts changed since: the
commit adds the per-interface arrival table of the flat timing run, the floorplan picture and a
make variable that passes ``--release`` to the sign-off runs.

Runs
----

From a clean checkout with an empty build folder::

   make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=14
   make views

``make signoff`` built both levels at the default ``THREADS`` of 8, ran the sign-off command with
``--release`` on the tile (run 47, its own ``--out``) and then on the top (run 48, its own ``--out``),
and then the project's own checks. It ended with exit 0 after 6,222 s on an otherwise idle machine.
The final DEF, netlist and GDS of both levels have the same bytes as in runs 43 and 46 (tile
``final.def`` MD5 ``680c9224``, top ``final.def`` ``9f3ef413``, top ``final.gds`` ``f5f34b43``).
``make views`` then passed its read-back checks in 109 s, and its manifest lists the same 23 files
with the same SHA-256 sums as a ``make views`` run on the working build of the same layout.

Sign-off lines::

   SIGNOFF PASS kiosk_tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
   SIGNOFF PASS kiosk_top: 31 passed; not applicable: frozen, antenna, rebuilt

   PASS  drc          3 of 3 items passed, 2681 s
           note: the deck ran on 378 of the die's 1886 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 1962 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s

The project's own checks in the same run::

   core_clk: 117090 flops (113088 in tiles), insertion 461.7 to 551.0 ps (cap 595), skew 89.2 ps (limit 100)
   axi_clk: 182 flops (0 in tiles), insertion 534.7 to 538.2 ps (cap 714), skew 3.4 ps (limit 100)
   flat timing func SS: setup 21.3 ps, TNS 0.0 ps, hold 30.6 ps, hold TNS 0.0 ps
   flat timing func FF: setup 281.7 ps, TNS 0.0 ps, hold 10.1 ps, hold TNS 0.0 ps
   flat timing shift SS: setup 392.6 ps, TNS 0.0 ps, hold 30.6 ps, hold TNS 0.0 ps
   flat timing shift FF: setup 448.9 ps, TNS 0.0 ps, hold 10.1 ps, hold TNS 0.0 ps
   build/kiosk_tile/final.def: 31547 cells, RVT 28809, LVT 2738, SLVT 0 (0.0%, limit 25%)
   build/kiosk_top/final.def: 33464 cells, RVT 21431, LVT 12033, SLVT 0 (0.0%, limit 25%)
   scan chains 10 of 10 pass
   267 codewords, 496 halt events (360 in bit flipping, 136 in min-sum), 16 tiles each
   halt latency max 3 cycles

Figures
-------

=============================== ============== ==============
Figure                          Tile (run 47)  Top (run 48)
=============================== ============== ==============
Setup at SS, func (ps)          +28.4          +58.9
Hold, worst corner FF (ps)      +8.7           +11.1
Setup at SS, shift (ns)         +5.75          +0.40
Port skew at SS (ps)            9.0            40.0
Static IR drop                  0.175%         0.748%
Power at TT, workload (mW)      2.88           49.96
Mutants caught, all / control   90% / 80%      90% / 85%
Lines / branches covered        100% / 100%    99.2% / 98.6%
Placed cells                    31,547         33,464
Die area (um2)                  8,666.8        186,279.9
=============================== ============== ==============

The tile's control mutants read 80% here against 75% in run 43. The bench gained the fourteen fault
records after run 43, and run 47 is the tile's first whole run with them. The other figures equal
those of runs 43 and 46.

Not run or not judged
---------------------

- The DRC deck judges a sample of windows (36 of 100 in the tile, 378 of 1,886 in the top). The
  extra draws of runs 43 and 46 (four of the tile, two of the top) were made on the same bytes and
  were not repeated here.
- The top's timing reads the tile's Liberty views, and the project's flat timing run covers the
  paths across both levels.
- The mutant survivors are listed in the verification document, Mutants.
