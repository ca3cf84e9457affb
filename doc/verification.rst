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
``kiosk_tile``) are live in every run. Both state functional mode. In release 3.0's sources the
tile's property is disabled while ``scan_en`` is high, since shift mode opens every clock gate and
the decoding state of a halted tile then loads; the top's property reads only registers behind no
clock gate and holds in shift mode as it stands.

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

The bench of release 1.1 is the same file with the patch ``eco/kiosk_1.1.patch`` applied, which
also changes the RTL. Its shared checker counts MINSUM by the new definition and expects REVISION at
0x020, and only run ``axi`` gains stimulus. That run reads 0x02C in place of 0x020 among the unlisted
addresses, and then reads and writes REVISION alone and in the same AXI cycle as another access,
reads twelve aliases of 0x020 (each one-bit neighbour and 0xC20) as 0, and counts the eight records
of ``eco/cases/minsum.hex`` (min-sum found three times, once a miscorrection, failed twice, and
off three times) across a counter clear and an AXI reset. It ends with the three records of
``eco/cases/survivors.hex`` described below. The 1.1 vectors are written by ``eco/gen_cases.py``
and ``eco/gen_survivors.py``, and ``tests/cases`` is unchanged. On the ECO configuration the
default mutant draw caught 27 of 30 and 17 of 20 (run 51), and a second draw (``--seed 2``) 28 of 30
and 19 of 20. Neither draw placed a mutant in the changed logic, so eight were made by hand (the
min-sum event as bit 1 and not bit 0, bit 0 alone and stuck at 0, REVISION's value as 0x10 and
0x111, its address as 0x021 and 0x420, and a decode of address bits 7:0 alone), and the patched run
``axi`` caught each of them.

The twelve runs take about 19 s of CPU together in Verilator, and the worst latency measured by
``workload`` is 303 cycles against the limit of 400. ``make check`` also runs ``resets_core``,
``resets_axi`` and ``workload`` in the four-state simulator, where the bench's check that no control
output is unknown after reset has its full meaning.

Mutants and coverage
--------------------

The sign-off mutant check is run on two draws, the default one and the one given by ``--seed 2``.
At the tile level each mutant is placed in the tile module and judged through the top's bench, so
all sixteen copies carry it. The configuration's instance (``dut.g_tile[0].u_tile``) names the copy
whose activity gives the tile's power. The bars are 26 of 30 mutants over all modules and 14 of 20 control mutants.

======= ===== ============ ============ ===========
Draw    Level All          Control      Run
======= ===== ============ ============ ===========
default top   27 of 30     17 of 20     ``top_s1``
2       top   28 of 30     19 of 20     ``top_s2``
2       tile  30 of 30     17 of 20     ``tile_s2``
default tile  27 of 30     16 of 20     run 47 (release)
======= ===== ============ ============ ===========

Each run is ``signoff run`` on the level's configuration with ``-j 4``, ``--only bench,mutants``
and ``--seed 2`` for the second draw, and ``--only bench,coverage,mutants`` for ``top_s1``. Before
the records below were added, the second draw caught 23 of 30 and 13 of 20 at the top, below both
bars, and 30 of 30 and 14 of 20 at the tile.

Most mutants of the second draw lie in one tile copy. The output carries only the winner's result,
so a fault in one tile is seen only on a codeword whose outcome that tile's own result decides. The
bench keeps to the top's ports and registers and cannot read a tile's status, so each such fault is
answered by a record of ``faults.hex`` (run ``tiles``) on which the faulty tile's result changes the
output. ``model/gen_cases.py`` finds the records with a fault model of one tile (``TileFault``),
which follows the RTL cycle by cycle for these faults. Where no pool codeword reaches the corner,
one to three channel LLRs of a pool codeword are changed.

====== ==== ========= ===========================================================================
Record Tile Mutant    Checked behaviour
====== ==== ========= ===========================================================================
15     14   top 8     a flip count changes only when its bit flips (block 4, lane 7)
16     10   top 100   the same on block 15, lane 15
17     14   top 91    a bit flipped once is reseeded with its channel magnitude, not magnitude 1
18     8    top 94    the same on another tile and block
19     14   top 106   the same for a count that would step from 0 to 2
20     0    tile 92   a bit flipped twice or more is reseeded with magnitude 1
21     0    tile 110  the same for a count that would not pass 1
22     0    tile 108  the load clears the flip count to 0
23     13   top 109   a low bit with exactly its first two checks unsatisfied flips
24     12   top 18    the read pass subtracts the old message with its own sign (check 11, diagonal 1)
25     6    top 25    the same on check 9, diagonal 2
26     0    top 28    a write of groups 1 to 4 on diagonal 2 takes nothing from group 0's rotation
27     5    top 90    a tile that converges at layer 15, group 1 writes no further group
28     5    top 24    the reseed of slot 1 takes only its own flip count
====== ==== ========= ===========================================================================

Each record was seen to fail on its mutant, both in the sign-off's mutated netlist and with the
same change written into a copy of the RTL, and to pass on the RTL. The tile mutants' numbers are
those of the second draw.

The survivors of both draws follow. Those marked as argued change no output of the block, by the
reason given, and have no proof. The top is too large for a proof, and at the tile the equivalence
check proved none of the default draw's, as described after the table.

======= ===== ====================================================== ==========================================================
Draw    Level Survivor                                               Reason it is not seen
======= ===== ====================================================== ==========================================================
default top   tile 11 ``st_done`` stuck at 1                         every tile runs the same commands in lockstep, so the
                                                                     top's reading of tile 11's flag never differs when it is
                                                                     used (argued)
default top   ``tile_reset_q`` stuck at 0                            all that the tile reset sets is written again by the next
                                                                     LOAD, METRIC or READ before it is read (argued)
default top   tile 15 flip-count enable widened                      the flip input is zero outside bit flipping (argued)
default top   store ``beat_q[1]`` stuck at 0 in the dropping branch  the beat count is 0 whenever beats are dropped
                                                                     (argued)
default top   tile 14 flip count 0, 1, 3, 3                          only the high bit is read, and it is the same at every
                                                                     count (argued)
default top   tile 8 second minimum not reset at group 0             matters only when all 15 edges of a check are at magnitude
                                                                     15, which no vector reaches
2       top   tile 12 flip-count enable on every posterior write     the flip input is zero outside bit flipping, and the load
              (16)                                                   clears the count on every beat in either case (argued)
2       top   tile 4 metric busy set by a read command (20)          the tile then sums the next codeword's load beats into its
                                                                     metric, but the next METRIC command restarts the sum and
                                                                     the top reads metrics only after the guard that follows
                                                                     that command (argued)
2       top   winner register loaded in every cycle (101)            after the comparison the tiles are halted and their status
                                                                     holds until the next LOAD, which clears the register, and
                                                                     where no tile is eligible the comparison gives the cleared
                                                                     values (argued)
2       tile  block 12 flip count of lane 10 never counts (102)      needs that bit to flip twice in the tile that is then
                                                                     chosen for min-sum; no pool codeword, and no change of up
                                                                     to three LLRs tried, reaches it
2       tile  block 12 flip count of lane 15 stays 0 (107)           as above
2       tile  lane 6 second minimum not reset at group 0 (106)       as the default draw's tile 8 survivor
default tile  flip-count enable of block 2 kept on while halted (10) a tile is halted with bit flipping still selected only
                                                                     after a tile converged there, no min-sum follows, the
                                                                     counts are read only at the min-sum reseed, and the next
                                                                     LOAD clears them (argued)
default tile  metric busy not cleared after the fifth metric beat    as the second draw's top survivor (20) (argued)
              (19)
default tile  block 14 flip count of lane 8 never reaches 2 (30)     no release 1.0 vector reaches it, and ``survivors.hex``
                                                                     record 1 shows it
default tile  metric summed in every cycle, ``pending`` stuck at 1   the extra sum comes in the cycle before the first
              (91)                                                   re-broadcast beat, when no beat is selected, and every
                                                                     tile adds the same amount, so order and ties of the
                                                                     metrics are kept (argued)
default tile  block 11 flip count of lane 10 never counts (96)       as for 30, and ``survivors.hex`` record 2 shows it
default tile  lane 9 position not reset at group 0 (97)              a stale position lasts only when all 15 edges of a check
                                                                     are at magnitude 15, where both minima are 15 and the
                                                                     position chooses between equal values (argued)
default tile  block 11 flip count of lane 5, bit 0 inverted at each  as for 30, and ``survivors.hex`` record 3 shows it
              step (106)
======= ===== ====================================================== ==========================================================

The default tile draw's survivors were also run with each mutant written into tile 0 alone, in a copy
of the RTL. Mutant 91 then fails run ``bf`` (``bf.hex`` record 2, the winner moves from tile 0 to
tile 1), because it is equivalent only while every tile carries it. Mutant 10 changes no output,
but fails the RTL's assertion that a halted tile's decoding state holds, which the mutant check
does not read, since it takes the RTL without assertions. The others pass every run.

The grade's tile configuration (release 2.0) runs the release 1.1 bench, so its default draw, the
same 30 mutants as the tile's, catches 30, 96 and 106 through these records: 28 of 30 over all
modules and 18 of 20 control mutants, with 10, 19, 91 and 97 surviving, each for the reason above
(runs 61 and 64 of the run table).

The 2.1 tile configuration runs the same bench on the 2.1 patched copy (run 78 of the run table).
Its default draw catches 28 of 30 over all modules and 19 of 20 control mutants: 10 and 19 survive
over all modules and 97 among the control mutants, the same changes as in release 2.0 and each for
the reason above. 91 (the metric's ``pending`` stuck at 1), which survived in release 2.0, is
caught in run ``random_start``: in 2.1 ``pending`` also opens the metric's gate. The command set
mutant 0 (``start_load`` stuck at 0 in the tile control's next write select) aside in both
releases' draws and did not count it; its report gives no reason, and it was not examined further.

The 2.1 top configuration's default draw on the patched copy (run 79) catches 27 of 30 over all
modules and 17 of 20 control mutants (the bars are 85% and 70%). Its survivors:

======  =======  ======================================================  ========================================
Mutant  Draw     Change                                                  Reason
======  =======  ======================================================  ========================================
4       all      tile 6 ``bc_data_q[152]`` stuck at 1                    record 4, in the survivor bench (below)
12      all      tile 12 ``channel_magnitude[5]`` stuck at 0 in the      record 5, in the survivor bench
                 metric's slot sum
25      all      tile 15 flip-count enable widened (``beat_write``       as release 1.0's top survivor of
                 stuck at 1)                                             the same change (argued)
96      control  store ``beat_q[1]`` stuck at 0 in the dropping branch   as release 1.0's (argued)
106     control  tile flip count, bit 0 of the increment stuck at 1      as release 1.0's tile 14 survivor (argued)
109     control  tile 10 metric gate opened by ``pending`` alone         records 6 to 8 together, from any held
                 (``rst || start`` stuck at 0)                           sum, in the survivor bench
======  =======  ======================================================  ========================================

Mutants 4, 12 and 109 are new to this draw, which the patched copy's sources changed. Each lies in
one tile and changes the output only where that tile's own result decides it. On the 278 records
of ``tests/cases`` and ``eco/cases`` the model gives the design's output under 4 and 12, as the draw
found. Tile 10 is eligible in 37 of them, alone in 8, and beaten by another tile in 29, where a
held sum changes the winner only by wrapping below that tile's metric (at most 14 of the 4,096
sums on any of them).

Mutant 4 sets magnitude bit 0 of beat position 38 (block 2, lane 6 of each group) in tile 6, at the
load and at the metric's re-broadcast. A magnitude of 2 then reads as 3 and is no longer low for
the flip rule, and any even magnitude adds 1 to the tile's metric and to its min-sum reseed.
Mutant 12 drops magnitude bit 2 of slot 0, lane 1 from tile 12's metric (original blocks 0, 4, 8,
12 and 16, since the tile has ``m`` = 0). The tile is then 4 short for each corrected bit there of
magnitude 4 or more, and it can win a comparison that another tile should win. Mutant 109 never
clears tile 10's metric, so the tile enters each comparison with the sum of every earlier metric
pass since power-up, modulo 4,096, added to its own. That sum depends on the register's start
value and on every earlier codeword. A record on which tile 10 wins a tie misses only the held
sums from minus its metric up to 0, so one record cannot catch every case, but three can.

The flip-count survivors 30, 96 and 106 are answered by the three records of
``eco/cases/survivors.hex``, which ``eco/gen_survivors.py`` writes in the format of the vector
files. The bench of release 1.1 sends them at the end of run ``axi``, and the bench and vector
files of release 1.0 are unchanged. The tile's own mutant check still runs the release 1.0 bench,
so its default draw keeps these three survivors, and the records were run against them as below. The records were found by ``model/search_survivors.py``,
which models the mutant's flip counter in all sixteen tiles, as the mutant check places it. Each of
the 3,200 pool codewords is taken under the four block rotations of the code's automorphism, so that
every tile meets it in each block order, and bit flipping is run for bf fields 1 to 8. The decoder
treats the lanes of a block alike, so a corner reached on any lane of the mutant's block is moved
onto the mutant's lane by a cyclic shift of the circulants, which is also an automorphism of the
code. Where a tile chosen for min-sum would then reseed the mutant's bit otherwise than the design,
the shifted input is decoded with and without the mutant for ms fields 1 to 4. No LLR is changed.
The search takes 14 minutes with its four worker processes (56 minutes of CPU).

====== ============== =================== ======================== ==============
Mutant Inputs         Reseeds that differ Runs with another output Pool codewords
====== ============== =================== ======================== ==============
30     12,800         7,161               28                       8
96     12,800         8,324               42                       11
106    12,800         13,688              88                       22
====== ============== =================== ======================== ==============

Reseeds and runs are counted once for each input, bf field, chosen tile and lane. The earlier
search, with the fault in tile 0 alone and without rotations or shifts, found no such run. Because
records were found without changes, changes of two or three LLRs were not searched.

====== ====== ================================================== =========== ====== ===============================
Record Mutant Input                                              Fields      Status With the mutant
====== ====== ================================================== =========== ====== ===============================
1      30     ``main`` pool 910, rotation 2, lanes shifted by 4  bf 8, ms 4  02     43, tile 4 converges
2      96     ``main`` pool 1073, lanes shifted by 10            bf 8, ms 4  d3     02, tile 13 no longer converges
3      106    ``minsum`` pool 15, lanes shifted by -3            bf 8, ms 4  02     c3, tile 12 converges
4      4      ``minsum`` pool 467, rotation 3                    bf 8, ms 4  02     61, tile 6 converges
5      12     ``main`` pool 382, rotation 2, lanes shifted by 9  bf 1, ms 4  23     c3, tile 12 wins
6      109    ``main`` pool 1370, rotation 1                     bf 1, ms 4  a3     b3 unless the held sum is -3 to 0
7      109    ``main`` pool 150                                  bf 8, ms 4  a1     b1 unless the held sum is -1 or 0
8      109    ``main`` pool 404, rotation 2                      bf 8, ms 4  a1     b1 unless the held sum is 0
====== ====== ================================================== =========== ====== ===============================

Records 4 to 8 are sent only by the survivor bench (below).

With each change written into a copy of the RTL, where every tile carries it, the patched run
``axi`` fails at that mutant's record with the status in the table, and it passes on the RTL. The
records were also seen to fail in the sign-off's mutated netlists of 30, 96 and 106, sent from run
``tiles`` of a trial copy of the bench. ``python3 eco/gen_survivors.py --check`` fails where the file differs from the
records or where the fault model gives the design's output on one of them.

The 2.1 top survivors 4, 12 and 109 were searched by ``model/search_survivors.py --top --bf 1 8``,
with each mutant modelled in its one tile (``BroadcastMutant``, ``MetricLaneMutant`` and
``HeldMetricMutant``). Every pool codeword is taken under the four block rotations with bf fields 1
and 8 and ms field 4, and decoded once as designed. Mutant 4 is decoded again, without lane shifts.
Mutants 12 and 109 change only metrics, which are taken from the design's run, and 12 is tried
under all 16 lane shifts. The search took 252 s with two worker processes (8 minutes of CPU).
Other bf and ms fields, LLR changes and lane shifts for mutant 4 were not searched, because records
were found without them.

====== ============== ========================================================== ==============
Mutant Inputs         Runs found                                                 Pool codewords
====== ============== ========================================================== ==============
4      12,800         53 with another output                                     44
12     12,800         166 with another output                                    113
109    12,800         352 where tile 10 wins beside another tile, 12 of them     247
                      missing only a held sum of 0
====== ============== ========================================================== ==============

On record 4, bit 166 (beat 2, position 38) has magnitude 2. Tile 6 reads it as 3 under the mutant
and no longer flips it on two unsatisfied checks, and it converges at step 23 where no tile
converged. On record 5 tiles 2 and 12 converge in min-sum at metric 5, and under the mutant tile 12
reads 1 and wins. On records 6 to 8 tile 10 wins a tie with tile 11 at metrics 3, 1 and 0. A held
sum escapes record 6 only from -3 to 0, and record 7 only where record 6 left 0 or -1, so only -3
escapes both. Record 6 clears that sum to 0, record 7 raises it to 1, and record 8 catches it. The
middle record must add to the sum, since one that added nothing would leave a cleared sum cleared.

The bench of release 1.1 takes exactly three records from ``survivors.hex`` and then expects
MINSUM, CODEWORDS and FAILURES at 2, 5 and 3, and the bench and every vector file are locked, so
records 4 to 8 cannot go there. ``eco/gen_survivors.py`` writes them after the three records into
``tests/survivors/survivors.hex``, and its ``--check`` fails where either file differs from the
records, where mutant 4 or 12 gives the design's output on its record, or where any of the 4,096
start values of tile 10's sum escapes records 6 to 8. ``tests/survivors/survivor_bench.py`` writes
the survivor bench (``make lp-sources``): the patched bench as module ``kiosk_survivor_tb``, reading
its survivor records from ``tests/survivors``, with the count at 8 and the three counters at 4, 10
and 4, which it derives from the records' statuses. It stops where any replacement does not match
exactly once (seen on the release 1.0 bench, which has no survivor records, and on a bench with its
module line doubled). The 2.1 top configuration runs it as an extra bench, run ``axi`` alone. The
sign-off command counts an extra bench in its mutant and coverage checks but not at a release, so
a release run still lists 4, 12 and 109 as survivors.

With the survivor bench, the top's default draw (run 82, bench and mutants alone) catches 29 of 30
over all modules and 18 of 20 control mutants, 4, 12 and 109 each in the survivor bench's run
``axi``; 25, 96 and 106 survive as above. Before the survivor bench, the records were run in data
folders of the build, each a copy of the vectors with ``survivors.hex`` replaced:

- The sign-off's own mutated bench of run 79, as ``runs/NUMBER.log.cmd`` repeats it but with
  ``+test=axi``, on three records with the counts that the bench expects: record 4 with records 2
  and 3, and record 5 or 6 with records 1 and 3. Mutant 4 fails at record 4 (status 61 for 02), 12
  at record 5 (c3 for 23) and 109 at record 6 (b3 for a3), and each folder passes without a
  mutant. On the repository's vectors the same bench passes run ``axi`` and run ``tiles`` with each
  mutant, as in the draw, and without a mutant it fails a ``survivors.hex`` of four records
  (``has 4 records, expected 3``).
- Copies of the patched RTL with each mutant in its one tile, selected by ``tile_id``, in the
  simulator as ``bench_run`` runs it. Each mutant passes all twelve runs on the repository's
  vectors and fails at its record in the three-record folders, and the unmutated RTL passes all
  twelve runs and the three folders. With a copy of the bench that takes all eight records
  (count 8, and MINSUM, CODEWORDS and FAILURES at 4, 10 and 4), the unmutated RTL passes, 4 and 12
  fail at records 4 and 5, and 109 fails at record 6 from four start states (four-state, two-state
  from 0 and from 1, and random with seed 5). Records 7 and 8 were therefore not reached in
  the simulator, and the claim that they catch the remaining sums rests on the model.

Release 3.0's configurations, on release 3.0's sources as on 2.1's, count the same mutants caught
and the same survivors by number as release 2.1's. The compact tile's draw (runs 88 and 94) catches 28 of 30 over
all modules and 19 of 20 control mutants, with 10, 19 and 97 surviving as in release 2.1. The
compact top's, with the survivor bench, catches 29 of 30 and 18 of 20 (run 91), with 25, 96 and 106
surviving; at a release, without the survivor bench, it counts 27 of 30 and 17 of 20 (runs 93 and
95).

Survivors 10, 19, 91 and 97 were each written into a copy of the tile's RTL, synthesized, and
compared with the released RTL by the equivalence check in the form that ``make equivalence-tile``
uses, with the tile's inputs free and ``scan_en`` held at 0. The budget was 15 minutes, and the same
check proves the unchanged tile in 22 s. These runs are not a make target.

====== ======================================================= ============================
Mutant Result                                                  Run time
====== ======================================================= ============================
10     not equivalent, ``st_weight[0]`` differs                3 minutes
19     not equivalent, ``st_metric_valid`` differs             1 minute
91     not equivalent, ``st_metric[0]`` differs                1 minute
97     no answer, no relation between the position registers   10 minutes, and 9 with the
       was found                                               reset named
====== ======================================================= ============================

None was proved, so all four stay marked as argued. At the tile's ports 10, 19 and 91 change an
output, because their arguments rest on what the top sends: a halt only after a tile has converged,
metrics read only after the guard of the next METRIC command, and the same change in every tile.
Mutant 97 needs no such condition, but its proof needs the invariant that a stale position comes
only with equal minima, which the check did not find.

Coverage over all runs (run ``top_s1``) is 99.2% of lines and 98.6% of branches (bars 90%). Four
branches are not reached: ``kiosk_axil_regs.sv`` line 113 and ``kiosk_control.sv`` lines 163, 179
(a default case item) and 354.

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
``make equivalence-top``,        the top's final netlist of release 1.0, of the ECO and of the
``make equivalence-eco``,        grade against their RTL, and the grade's tile, with ``scan_en``
``make equivalence-grade``       at 0 and the AXI clock cut at its buffer; each exits 0
``eco/gen_cases.py --check``,    the 1.1 vector files against a fresh run of their generators,
``eco/gen_survivors.py --check`` in ``make check``; each seen to fail on an edited file
================================ ==============================================================

The top's equivalence first left 282 registers of the reference unknown, on the release 1.0 top as
on the ECO. The tool follows clocks from input ports only, and the 182 flops of the AXI domain run
on a clock that the divider register makes from ``clk``, so no reset reached them and the synthesis
stages stopped guiding the proof. The check now cuts that clock at ``u_clock_div.u_clock_buffer``:
the buffer's input becomes a second clock port in the reference, the netlist and every synthesis
stage, and the net that fed it is compared at a new output, so the divider register is still
checked. The AXI domain then runs on a free clock, which covers the divided one, no reset is
assumed, and the whole top is compared with the tiles as boxes at their pins. The release 1.0 top
and the ECO are proved equal in about 10 s each, and so are the grade's top and tile. A copy of the
ECO netlist with one gate changed fails (first difference at ``s_axil_rdata[0]``), and so does one
whose clock buffer is fed from the divider's inverted output.

The 1.1 scan check traces and shifts the ECO's final netlist, whose clock gates are the LVT cell,
so ``tb/cells`` models both clock gate flavours.

``make check-scan`` (``tests/scan/``) shifts a pattern through all ten chains of the placed
netlists, the sixteen tile copies included, with the AXI clock made from ``axi_phase`` as in shift
mode, and checks each chain's length and inversion. ``make check-halt`` (``tests/halt/``) runs the
RTL over every vector file and measures, for every tile and halt event, the edges from the flag to
the tile's halt register, and checks that no decoding state changes after the third edge. Both were
seen to fail on a planted fault (a tile clock gate whose test enable is tied low, a flop
bypassed in the chain, and the top's halt
register delayed by one more register).

``make check-shift`` (``tests/shift/``) runs the top's RTL in the simulator with its assertions on:
power-up at 1 GHz with CONFIG at reset and ``out_ready`` high, one codeword, then shift mode (``clk``
at 100 MHz, ``axi_phase`` toggling every cycle, random ``scan_in``) for 64 cycles, entered before
any codeword, 50 cycles after the codeword's output (every tile halted), or 100 cycles after its
last beat while min-sum still runs (the tiles not chosen halted), with 16 and with 12 tiles. All six
runs pass on release 3.0's sources. ``make check-shift-fault`` runs the four that halt tiles first on
release 2.1's sources, and requires each to fail on the tile's halt assertion, which it does in
every halted tile from the first shift cycles. Both run in CI, and ``check-shift`` in release 3.0's
own checks.

``make check-load`` (``tests/load/``) runs the top's RTL in the simulator on ``worst.hex``, its
twenty codewords offered back to back with ``out_ready`` high as in run ``workload``, and checks at
the ports that every codeword leaves within 400 cycles of the edge that took its last beat, that
the fifth beat of a codeword is taken at most 23 cycles before the codeword ahead of it leaves (the
halt, the re-broadcast, metric and comparison, and the read-out in the specification's budget), and
every output's tag, data and status against its record. On the sources it measures a largest
latency of 303 cycles and a largest lead of 23 cycles over 19 fifth beats taken ahead.
``make check-load-fault`` requires two bad inputs to fail it: a copy of the sources whose store
takes the fifth beat while the codeword ahead has not entered selection (the assignment of 0 to the
next ready in the store's branch that holds that beat made 1), which fails the hold check with a
lead of 278 cycles and the latency check with 558 cycles, and a copy of ``worst.hex`` whose first
record expects another status, which fails the output check. Both run in CI.

Run ``workload`` prints its largest latency as ``FIGURE max_latency_cycles``, which the sign-off
command's goals check holds to 400 in a whole run. The bench's own check of each codeword's latency
never fails: it is skipped once ``out_ready`` has been seen low, and the bench sees it low at the
first edge at which it judges the core, during the first reset. The bench is locked, so the weakness
stays; CI runs the bench without the goals check, so there the latency bound is held by
``check-load`` alone. With the store fault above, every run of the bench passes, and run
``workload`` prints 558 cycles (in the simulator of ``make check``).
