Release 2.1: power recovery of the 1,100 MHz grade
==================================================

Release 2.0 draws 55.30 mW at TT on the workload at 1,100 MHz (run 65), against 49.97 mW for
release 1.1 at 1.0 GHz. Release 2.1 is to bring the grade back to at most 49.97 mW, 247.1 nJ over the
workload's 4,944 ns against 2.0's 273.4 nJ, with every other target as in release 2.0. It is built
by ``lp.mk`` into ``build/kiosk_tile_1100_lp`` and ``build/kiosk_top_1100_lp`` (the top over the
2.1 tile) and signed off by ``signoff/kiosk_tile_1100_lp.toml`` and
``signoff/kiosk_top_1100_lp.toml``.

Power of release 2.0, measured before any change
------------------------------------------------

Made by ``make power-table-2.0`` from the sign-off runs of release 2.0 (runs 64 and 65): the
sign-off command's per-instance power (its ``power/instances.tsv``) is grouped by
``signoff/power_table.py`` over the netlist that the command read. Each register's internal power is
split into its clock pin's share and the rest by ``signoff/power_split.tcl``, which computes each
register's power with the workload's activity (the command's activity file of the same run) and
again with every pin but the clock held still, on the flow's extracted parasitics. The registers'
internal power it computes, 1.2083 mW for the tile and 2.0766 mW for the top, equals the command's.
A register counts as gated when a clock gate stands between it and the clock port; the top's AXI
registers, behind the divider, count as ungated.

The tile, 3.193 mW (tile 0's activity in the workload):

    ===================================  ===========  ============  ==========  ========  =====
    Group                                Internal mW  Switching mW  Leakage mW  Total mW  Share
    ===================================  ===========  ============  ==========  ========  =====
    clock: tree buffers above the gates  0.217        0.360         0.000       0.577     18.1%
    clock: tree buffers below the gates  0.086        0.156         0.002       0.245     7.7%
    clock: gates                         0.048        0.005         0.000       0.053     1.6%
    clock: pins of ungated registers     0.482        0.000         0.000       0.482     15.1%
    clock: pins of gated registers       0.340        0.000         0.000       0.340     10.7%
    registers: data, ungated             0.089        0.004         0.001       0.094     2.9%
    registers: data, gated               0.298        0.070         0.004       0.372     11.6%
    combinational: logic                 0.338        0.434         0.017       0.788     24.7%
    combinational: repair buffers        0.047        0.189         0.006       0.242     7.6%
    combinational: spare cells           0.000        0.000         0.000       0.000     0.0%

    
    ===========================================  ===========  ============  ==========  ========  =====
    Unit                                         Internal mW  Switching mW  Leakage mW  Total mW  Share
    ===========================================  ===========  ============  ==========  ========  =====
    pin registers and logic without a unit name  0.803        0.438         0.017       1.258     39.4%
    clock tree                                   0.303        0.516         0.002       0.822     25.7%
    u_datapath                                   0.290        0.051         0.001       0.342     10.7%
    repair buffers                               0.047        0.189         0.006       0.242     7.6%
    u_control                                    0.191        0.015         0.001       0.207     6.5%
    u_posterior                                  0.171        0.006         0.001       0.178     5.6%
    u_check                                      0.084        0.003         0.001       0.088     2.8%
    u_metric                                     0.055        0.000         0.000       0.055     1.7%
    spare cells                                  0.000        0.000         0.000       0.000     0.0%
    ===========================================  ===========  ============  ==========  ========  =====

"Pin registers and logic without a unit name" holds the pin registers and the logic that synthesis
left without a hierarchical name, so the units below it are their registers and named cells only.
Registers on the ungated clock, and the gates with the most clock pin power:

    
    =========================  ====  ========
    Ungated register           Bits  Total mW
    =========================  ====  ========
    bc_data_q                  256   0.330
    rd_data                    64    0.086
    u_metric.slot_sum_q        28    0.035
    u_control.start_select     20    0.027
    st_metric                  12    0.016
    u_metric.metric            12    0.016
    u_control.beat_select      5     0.012
    u_control.rotation_select  4     0.010
    =========================  ====  ========
    
    ==========================================  =========  =============
    Clock gate                                  Registers  Clock pins mW
    ==========================================  =========  =============
    u_control.u_sequencer_gate.u_icg            186        0.099
    u_datapath.u_read_gate.u_icg                480        0.046
    u_datapath.u_message_gate.u_icg             288        0.028
    u_datapath.u_update_gate.u_icg              240        0.023
    u_datapath.u_merge_gate.u_icg               208        0.020
    u_check.u_syndrome_gate.u_icg               64         0.018
    u_datapath.u_subtract_gate.u_icg            176        0.017
    u_datapath.g_buffer[2].u_buffer_gate.u_icg  192        0.004
    ==========================================  =========  =============

The top, 4.255 mW (its own cells, the tiles apart):

    ===================================  ===========  ============  ==========  ========  =====
    Group                                Internal mW  Switching mW  Leakage mW  Total mW  Share
    ===================================  ===========  ============  ==========  ========  =====
    clock: tree buffers above the gates  0.582        0.833         0.000       1.415     33.3%
    clock: tree buffers below the gates  0.021        0.036         0.001       0.059     1.4%
    clock: gates                         0.004        0.000         0.000       0.005     0.1%
    clock: pins of ungated registers     1.692        0.000         0.000       1.692     39.8%
    clock: pins of gated registers       0.005        0.000         0.000       0.005     0.1%
    registers: data, ungated             0.315        0.009         0.002       0.325     7.6%
    registers: data, gated               0.072        0.001         0.001       0.074     1.8%
    combinational: logic                 0.053        0.068         0.007       0.127     3.0%
    combinational: repair buffers        0.215        0.303         0.033       0.552     13.0%
    combinational: spare cells           0.000        0.000         0.000       0.000     0.0%

    spare cells                                  0.000        0.000         0.000       0.000     0.0%
    g_tile[0]                                    0.000        0.000         0.000       0.000     0.0%
    g_tile[1]                                    0.000        0.000         0.000       0.000     0.0%
    g_tile[2]                                    0.000        0.000         0.000       0.000     0.0%
    g_tile[4]                                    0.000        0.000         0.000       0.000     0.0%
    g_tile[8]                                    0.000        0.000         0.000       0.000     0.0%
    g_tile[10]                                   0.000        0.000         0.000       0.000     0.0%
    g_tile[12]                                   0.000        0.000         0.000       0.000     0.0%
    g_tile[3]                                    0.000        0.000         0.000       0.000     0.0%
    g_tile[5]                                    0.000        0.000         0.000       0.000     0.0%
    g_tile[6]                                    0.000        0.000         0.000       0.000     0.0%
    g_tile[9]                                    0.000        0.000         0.000       0.000     0.0%
    g_tile[11]                                   0.000        0.000         0.000       0.000     0.0%

The tile by phase. Three windows of the workload, each one phase of tile 0 in one codeword, were
run by the sign-off command's power check alone with a window set (``signoff/measure/``,
``signoff run signoff/measure/kiosk_tile_1100_NAME.toml --only power``). The windows' times come
from a run of the workload on the register-transfer code with tile 0's phase registers printed:
bit flipping of the first codeword (120.6 to 157.0 ns), the min-sum phase of the first codeword, in
which tile 0 is chosen (162.4 to 341.7 ns), and the min-sum phase of the second codeword, in which
tile 0 is halted and not chosen (418.1 to 622.0 ns).

==============  =======  ========  =========  =======  ==========  ==========  =============
Window          ns       Total mW  Clock mW   Sequ mW  Combi mW    Leakage mW  Energy nJ
==============  =======  ========  =========  =======  ==========  ==========  =============
bit flipping    36.4     3.849     1.037      1.519    1.293       0.035       0.140
min-sum         179.3    7.626     1.330      2.931    3.364       0.029       1.367
not chosen      203.8    1.475     0.650      0.670    0.154       0.037       0.301
whole workload  4,949.7  3.193     0.875      1.287    1.031       0.030       15.80
==============  =======  ========  =========  =======  ==========  ==========  =============

("Clock", "Sequ" and "Combi" are the command's clock, sequential and combinational figures, which
group cells otherwise than the table above.) A tile that is not chosen draws 1.47 mW, of which
0.65 mW is clock network and 0.67 mW registers, nearly all clock pins: its decoding registers are
behind gates that are closed, so what keeps drawing is the tree above the gates and the ungated
registers.

What the table says
-------------------

- The clock network and the registers' clock pins are 63% of the tile (2.00 of 3.19 mW): the tree
  above the gates 0.577 mW, the clock pins of the 434 ungated registers 0.482 mW, the tree below
  the gates 0.245 mW, the gated registers' clock pins 0.340 mW.
- Of the ungated registers, the broadcast pin register (``bc_data_q``, 256 bits, 0.330 mW) and the
  read-out register (``rd_data``, 64 bits, 0.086 mW) are nine tenths. The broadcast register is
  read only in the cycle after a valid beat, and the read-out register loads zero in every cycle
  without read-out; both take something new in a few cycles a codeword.
- The tree above the gates drives the 434 ungated registers and the 96 gates' clock pins: the
  ungated registers are most of its load, so gating them shrinks that tree too. A tree built from
  smaller buffers alone would reach only the tree's internal power (0.217 mW above the gates).
- Leakage is 0.030 mW of the tile (0.9%): as the plan's review said, the gap is switching and
  internal power, not SLVT leakage.
- The top's own 4.255 mW is mostly clock too: 1.69 mW in the clock pins of 1,411 ungated registers
  and 1.42 mW in its tree. The plan leaves the top's RTL as it is unless the tiles fall short.

Not measured: the sixteen tiles' mean power from each tile's own activity (review finding H2) was
not run; the command counts every tile at tile 0's activity.

The order of the levers
-----------------------

The plan puts the clock trees first, then the register-transfer code, then sizing. The table shows
that the tree above the gates is driven mostly by the ungated registers' clock pins, and that a
tree of smaller buffers reaches only its internal power (0.217 mW of the tile). The first attempt
therefore takes the register-transfer lever, which takes those registers off the free-running tree
and so shrinks it as well; no attempt on the tree alone has been run.

Attempt 1: gates on the idle pin registers (runs 66 to 69)
----------------------------------------------------------

Aimed at the rows "clock: pins of ungated registers" (0.482 mW) and "clock: tree buffers above the
gates" (0.577 mW). ``eco/kiosk_2.1.patch`` puts four of the tile's ungated register groups behind
gates of their own, each opened only where the register takes something that is read:

- ``bc_data_q`` (256 bits): opened by the broadcast's valid at the pin, so the register loads on a
  valid beat alone. Its value is read only in the cycle after a valid beat: load writes are enabled
  by the valid register, and the metric's beat is the metric phase and the valid register.
- ``rd_data`` (64 bits): opened in a read-out cycle, the cycle after one (``rd_valid``) and reset.
  It loads zero in every other cycle, so it already holds zero there.
- the metric's slot sums (28 bits): opened on a metric beat; they are read only in the cycle after
  one (``pending``).
- the metric's sum and valid flag (13 bits): opened on a reset, a start or a pending beat, the only
  cycles in which they change.

Checks of the change, on the register-transfer code:

- ``make lockstep``: all twelve locked bench runs on 2.0's and 2.1's code at once, comparing the
  top's 14 outputs and each tile's ``st_`` and ``rd_`` registers in every cycle: 0 differences
  over 57,545 cycles, and every bench run passed. ``make lockstep-fault``, the broadcast gate
  opened by the valid register (a cycle late): tile 0's ``st_converged`` differs at 113 ns, and
  the run fails.
- The bench's ``workload`` run on the 2.1 code alone passed (latency 303 cycles).
- Equivalence of the 2.1 tile's synthesized netlist with the grade's at the outputs, registers
  unmatched, from reset (``make equivalence-lp-outputs``): the tool gave no answer after 510 s,
  when its search budget ran out (exit 2, inconclusive); it found no relation between the held registers and their
  counterparts, and named the four new gates as registers without a partner
  (``tools/excerpts.rst``). The lockstep comparison stands for it.

Synthesis gave 27,452 cells (4,394 um2) against 26,605 (4,274 um2), with its estimate 125 ps short
on the metric's slot sums (from ``beat_select`` to ``slot_sum_q``, now behind their gate), where
the grade's was 9 ps short; why the estimate moved on an unchanged path was not found. The layout
closed it: the tile routed with +17.3 ps of setup and +10.9 ps of hold in the flow (run 68;
release 2.0's tile routed +25.6 / +8.3 ps), 33,536 cells, 5,497 um2 (31,802 and 5,293 um2 in
2.0), SLVT 7.0% at the swap step.

The sign-off command's power and clocks checks on the 2.1 tile (``--only power,clocks``):

==========================  =========  =========
Figure                      2.0        2.1
==========================  =========  =========
power, mW                   3.193      2.640
internal, mW                1.945      1.493
switching, mW               1.218      1.108
leakage, mW                 0.030      0.040
clock network, mW           0.875      0.748
sequential, mW              1.287      0.845
combinational, mW           1.031      1.048
workload energy, nJ         15.80      13.07
clock latency at SS, ps     204.7      202.6
clock skew, ps              23.8       22.6
port skew, ps               7.6        9.9
==========================  =========  =========

The 2.1 tile's table, made as release 2.0's (``signoff/power_table.py`` and ``signoff/power_split.tcl``
on this run):

    ===================================  ===========  ============  ==========  ========  =====
    Group                                Internal mW  Switching mW  Leakage mW  Total mW  Share
    ===================================  ===========  ============  ==========  ========  =====
    clock: tree buffers above the gates  0.214        0.231         0.000       0.445     16.9%
    clock: tree buffers below the gates  0.088        0.158         0.003       0.248     9.4%
    clock: gates                         0.049        0.005         0.000       0.054     2.1%
    clock: pins of ungated registers     0.087        0.000         0.000       0.087     3.3%
    clock: pins of gated registers       0.350        0.000         0.000       0.350     13.2%
    registers: data, ungated             0.019        0.000         0.001       0.019     0.7%
    registers: data, gated               0.308        0.072         0.010       0.389     14.7%
    combinational: logic                 0.331        0.440         0.018       0.788     29.9%
    combinational: repair buffers        0.049        0.203         0.008       0.260     9.8%
    combinational: spare cells           0.000        0.000         0.000       0.000     0.0%

The ungated registers' clock pins fell from 0.482 to 0.087 mW and the tree above the gates from
0.577 to 0.445 mW, its switching power alone: its internal power (0.214 mW) is that of the same
buffers, which a tree attempt could still reach.

The tile falls by 0.553 mW (17.3%), beyond the 10.4% the plan asked of it. Counted as the command
counts the top (sixteen tiles at tile 0's activity and the top's own 4.255 mW of release 2.0), that
is 16 x 2.640 + 4.255 = 46.5 mW against the goal of 49.97 mW; this is an estimate from the tile's
run, not the top's, which has not run. Leakage rose 0.010 mW with the larger tile and its SLVT.

The top over this tile did not build. Its tree step ended 6.0 ps short (run 69; the grade's top
ended it +3.2 ps over), and the threshold swap step began 13.9 ps short on the
broadcast into tile 15 (``bc_data[76]``) where the grade's began +4.9 ps over, swapped 23.3% of the
cells and stopped on its own budget of 12%. The cause is in the tile: the broadcast register now
takes its clock through the new gate, and the tree builder clocked it early, 185.2 ps at SS in the
routed tile against the tile's mean of 202.6 ps, so its input budget at the tile's pins, which is
set against the mean, leaves the top's broadcast 17 ps less. A delay on early leaves at the tree
step (the existing ``delay_early_leaves`` with a threshold of 15 ps, then 8 ps) found the
broadcast leaves within 12 ps of the mean by the placement estimate and did not reach them; that
trial was dropped and the settings are as committed.

A second step then aimed at that clock: the tree step takes a new setting, ``CLOCK_GATE_DELAY``
(``flow/cts.tcl``), that puts buffers after a named gate, and the 2.1 tile puts BUFx4f cells after
the broadcast gate. With one buffer the routed broadcast register was clocked at 194.2 ps; with two
at 213.5 ps against the SDC's mean of 225.0 ps (run 70: +14.1 ps setup, +10.1 ps hold in the flow,
33,918 cells, 5,521 um2; the broadcast inputs remain the tile's worst paths, through hold buffers).
Over that tile the top's tree step ended 4.8 ps short (run 71), now on the read-out from the tiles
(``u_output.readout_q[51]``) and no longer on the broadcast, and the threshold swap again stopped on
its budget (16.9% against 12%). The read-out register sits behind the new read-out gate: the 2.1 tile's SS timing view gives
``rd_data[51]`` a clock-to-output 8 ps later than release 2.0's (303.7 against 295.5 ps at the
table's first load), where a delay after the gate cannot help. The tile's power was not measured again after this step.

The read-out branch and the top (runs 72 to 75)
-----------------------------------------------

``make clock-groups`` (``flow/clock_groups.tcl``) gives the clock arrival at SS of the tile's pin
register groups, as the middle of early and late arrival, from the routed tile with its view
constraints and parasitics. Release 2.0's tile clocks the broadcast register at 189.7 ps, the
read-out register at 187.3 ps and all registers at 191.0 ps on average; run 70 clocked the
read-out register at 191.8 ps, 4.5 ps after release 2.0's, and its clock-to-output in the SS view
is the rest of the 8 ps.

- A stronger gate cell (run 72). ICGx1 into the branch's first buffer took 29 ps; swapped to ICGx2
  on the routed tile it brought the branch to 183.9 ps by the same report. Set ahead of the tree
  (``replace_cell`` before the builder), it did not: the builder balances the gated branch to the
  mean, and took the faster gate's input from a later point of the tree, so the routed read-out
  register came to 202.2 ps (+14.7 ps setup). The setting was dropped.
- Moving the gate up the tree (run 73). A new tree setting, ``CLOCK_GATE_HOIST`` (``flow/cts.tcl``),
  moves a named gate's clock input to the net ahead of its tree buffer after the tree is built; the
  2.1 tile moves the read-out gate up one buffer and, by ``CLOCK_GATE_DELAY``, puts one BUFx4f
  after it. The routed read-out register is clocked at 174.2 ps, 13 ps before release 2.0's, and
  its clock-to-output in the SS view is 288.9 ps at the first load, 6.6 ps less than release 2.0's
  295.5 ps. The tile routes with +10.6 ps of setup and +10.2 ps of hold in the flow, 33,880 cells,
  5,523 um2. Its broadcast register is clocked at 220.6 ps against a mean of 189.9 ps: later than
  the mean, which gives the top's broadcast paths the setup that run 69 lacked, and the tile keeps
  the broadcast's hold within its own input budget.

The top over run 73 (run 74): the tree step ended with +10.2 ps of setup (the grade's top +3.2 ps)
and the port registers' spread estimate at 13.9 ps, within the 24 ps that H5 set (the grade's
read 17.9 ps). The threshold swap step swapped to 8.2% SLVT and ended +22.9 ps. The routed stage's
hold repair, aimed at the 13 ps margin that the routed swap step holds, reached 13.0 ps by its
estimate and 12.6 ps once routed, on shift paths into the LLR store's scan inputs, and the swap step
stopped on it. ``ECO_HOLD_REPAIR_MARGIN`` (``flow/eco.tcl``, set to 15 ps by the 2.1 top alone)
aims that repair above the margin: the top then routed with +21.6 ps of setup and +14.9 ps of hold
in the flow, 28,001 cells (the grade's 28,722), 4,454 um2, 2.5% SLVT (run 75).

``flow/cts.tcl`` and ``flow/eco.tcl`` changed for these settings, which are inert where unset;
``make release-bytes`` rebuilt releases 1.0, 1.1 and 2.0 through the changed stages and found every
final DEF and GDS equal to its recorded MD5 sum.

The sign-off command's timing, frozen and clocks checks on the 2.1 top (``--only
timing,frozen,clocks``, before the tile's whole run): setup +18.8 ps at SS (the grade's +18.4 ps),
hold +8.4 ps at FF (+11.6 ps), port skew 29.2 ps at SS against the limit of 45.4 ps (the grade's
33.4 ps), frozen ports, pins, pin order and outline unchanged from the grade's DEF.

Finding 4 of the release 2.0 reading, the port leaves not balanced early: with the tree step's
estimate held to 24 ps, the 2.1 top's tree read 13.9 ps and the routed top 29.2 ps, against 17.9
and 33.4 ps in release 2.0.

The 2.1 tile's power (run 76)
-----------------------------

The 2.1 tile of run 73, signed off whole by the command with ``--record`` (run 76: SIGNOFF PASS,
29 passed, the record check not applicable to a recording run): 2.653 mW at TT on the workload
(13.13 nJ), against 3.193 mW (15.80 nJ) in release 2.0 and 2.640 mW in run 68 before the gated
branches were moved. Its table (``make power-table-2.1``) differs from run 68's by at most 0.005 mW
a row: the two delay buffers and the moved read-out gate cost next to nothing.

    ===================================  ===========  ============  ==========  ========  =====
    Group                                Internal mW  Switching mW  Leakage mW  Total mW  Share
    ===================================  ===========  ============  ==========  ========  =====
    clock: tree buffers above the gates  0.214        0.232         0.000       0.446     16.8%
    clock: tree buffers below the gates  0.088        0.158         0.003       0.248     9.3%
    clock: gates                         0.049        0.005         0.000       0.054     2.0%
    clock: pins of ungated registers     0.087        0.000         0.000       0.087     3.3%
    clock: pins of gated registers       0.351        0.000         0.000       0.351     13.2%
    registers: data, ungated             0.019        0.000         0.001       0.019     0.7%
    registers: data, gated               0.309        0.071         0.012       0.392     14.8%
    combinational: logic                 0.330        0.442         0.019       0.791     29.8%
    combinational: repair buffers        0.051        0.206         0.008       0.265     10.0%
    combinational: spare cells           0.000        0.000         0.000       0.000     0.0%
    ===================================  ===========  ============  ==========  ========  =====

The tile by phase, from the command's power check with the same windows as release 2.0's
(``signoff/measure/kiosk_tile_1100_lp_*.toml``):

==============  =======  ===========  ===========
Window          ns       2.0 mW       2.1 mW
==============  =======  ===========  ===========
min-sum         179.3    7.626        7.048
not chosen      203.8    1.475        0.953
==============  =======  ===========  ===========

A tile that is not chosen now draws 0.95 mW, a third less than in release 2.0: the broadcast and
read-out registers idle there.

The sixteen tiles' mean (review finding H2)
-------------------------------------------

``make tile-phases`` runs the locked workload on the 2.1 code with a counter beside the bench
(``tests/power/tile_phases.sv``) that counts each tile's core cycles loading, bit flipping and in
min-sum. Every tile loads for 100 cycles and flips bits for 800 of the 5,437; min-sum takes 1,182
cycles in tile 0 (6 codewords), 1,773 in tile 4 (9), 394 in tile 10 (2), and 985 on average (5).
``tests/power/tile_mean.py`` moves the command's figure for tile 0 by each tile's difference in
min-sum cycles, priced at the difference of the two windows above:

============  ===========  ===========  =============
Release       Tile 0 mW    Mean mW      Over 16 tiles
============  ===========  ===========  =============
2.0           3.193        2.970        -3.57 mW
2.1           2.653        2.432        -3.53 mW
============  ===========  ===========  =============

This is an estimate from phases. On release 2.0 it is consistent with the whole-workload figure:
priced at its three windows, tile 0's cycles give 3.16 mW against the command's 3.193 mW. The
script stops on a bench log with any tile's line missing (seen on a truncated log).

For release 2.1 the tiles' own activity was then run. ``make tile-power-2.1`` writes sixteen
configurations that differ from the tile's only in the bench's named instance
(``tests/power/tile_configs.py``, under the build folder) and runs the command's power check alone
on each, 1,615 to 2,122 s a run, two or three side by side. ``tile_mean.py --tiles`` reads the sixteen reports and stops on a
missing report or a power check that did not pass (seen when a first run of tile 13 was stopped by
the out-of-memory killer in its compile; the run was repeated):

====  ========  ========  ===========  ============  ==========  ============
Tile  Total mW  Clock mW  Internal mW  Switching mW  Leakage mW  Min-sum cyc.
====  ========  ========  ===========  ============  ==========  ============
0     2.653     0.748     1.498        1.113         0.043       1,182
1     2.655     0.746     1.500        1.113         0.043       1,182
2     2.653     0.746     1.498        1.113         0.043       1,182
3     2.895     0.774     1.635        1.218         0.043       1,379
4     3.396     0.829     1.919        1.434         0.043       1,773
5     2.645     0.746     1.493        1.110         0.043       1,182
6     2.404     0.718     1.355        1.006         0.043       985
7     2.398     0.718     1.352        1.004         0.043       985
8     2.643     0.746     1.491        1.109         0.043       1,182
9     2.646     0.746     1.493        1.111         0.043       1,182
10    1.671     0.637     0.938        0.689         0.044       394
11    1.911     0.663     1.073        0.795         0.043       591
12    2.151     0.690     1.211        0.897         0.043       788
13    1.915     0.665     1.078        0.794         0.043       591
14    1.912     0.663     1.076        0.794         0.043       591
15    1.911     0.665     1.075        0.793         0.043       591
====  ========  ========  ===========  ============  ==========  ============

Tile 0's run repeats the sign-off figure exactly (2.653 mW). The mean is 2.404 mW, 0.249 mW a tile
and 3.99 mW over the block below the command's count, so the block draws about 42.8 mW on the
workload against the signed-off 46.76 mW. The phase estimate (2.432 mW) was 1.2% high. Power
follows min-sum cycles almost linearly, about 1.25 uW a cycle of the 5,437. Release 2.0's mean was
not run this way and stays an estimate.

The 2.1 top and sign-off (runs 77 to 79)
----------------------------------------

The 2.1 top of run 75 over that tile, signed off whole with ``--record`` (run 77): SIGNOFF PASS, 31
passed, 46.76 mW at TT on the workload against the goal of 49.97 mW, of which the sixteen tiles
42.45 mW (16 x 2.653) and the top's own cells 4.31 mW (4.255 mW in release 2.0). Over the
workload's 4,950 ns that is 231.4 nJ against the 247.1 nJ that the goal allows and 273.4 nJ in
release 2.0 (-15.4%). The first attempt meets the goal, so no second or third attempt was made;
the sizing and threshold recovery step was not needed and was not run.

The top's own power by group (``make power-table-2.1``): the tree above its gates 1.450 mW and the
clock pins of its ungated registers 1.750 mW (1.415 and 1.692 mW in release 2.0) are still three
quarters of it; the plan left the top's RTL as it was, and these rows remain the top's largest lever.

The release runs, at commit ``fe024b3`` in the working build whose layouts are those above
(``make signoff-2.1 SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8``, with ``make own-checks-2.1`` beside
it): run 78 (tile) and run 79 (top)::

    SIGNOFF PASS kiosk_tile_1100_lp: 30 passed; not applicable: macros, antenna, rebuilt, levels
    SIGNOFF PASS kiosk_top_1100_lp: 32 passed; not applicable: antenna, rebuilt

with the top's goals ``power_mw`` 46.758 (at most 49.97), ``period_ns`` 0.909 and the latency 303
cycles, the frozen ports, pins, pin order and outline unchanged from release 2.0's DEFs at both
levels, and every figure within 2% of the recorded runs 76 and 77. It exited 0 after 6,426 s; the
layouts were not rebuilt. The mutant draws ran on the patched copy: tile 28 of 30 and 19 of 20,
top 27 of 30 and 17 of 20, with the survivors in ``doc/verification.rst``. Three of the top's
(4, 12 and 109) are new; the survivor bench catches them outside a release (run 82, below).

Own checks of release 2.1 in that run (``make own-checks-2.1``, each printing the builds it read):

- clock insertion from the ``clk`` pin at SS, both levels extracted: core clock 447.1 to 530.3 ps
  over 117,090 flops (limit 595 ps), skew 83.2 ps (limit 100 ps; 71.7 ps in release 2.0); AXI
  clock 512.0 to 513.7 ps over 182 flops (714 ps), skew 1.7 ps.
- flat timing, both netlists with their parasitics: func at SS setup +10.4 ps, hold +25.7 ps; func
  at FF setup +223.0 ps, hold +10.2 ps; shift at SS setup +374.0 ps; shift at FF hold +10.2 ps
  (release 2.0: +25.6 ps setup, +10.1 ps hold).
- SLVT share: tile 1,972 of 33,917 cells (5.8%), top 714 of 28,123 (2.5%), limit 25%.
- scan shift through every chain on the final netlists: 10 of 10. A first run stopped in the chain
  tracer on a CKINVDCx20 cell on the tile's chain 5, which the tracer did not yet read as an
  inverter (``tests/scan/scan_chains.py``, fixed this session).
- halt latency: at most 3 cycles over 496 halt events in 267 codewords, every tile.
- lockstep: 12 locked bench runs, 0 differences over 57,545 cycles.

Two extra DRC draws of each 2.1 level, each with its own ``--out``
(``signoff run signoff/kiosk_LEVEL_1100_lp.toml --only drc --seed N``): all four passed, on the same bytes as
the release runs: the tile with ``--seed 2`` (1,422 s) and ``--seed 3`` (1,215 s), the top with
``--seed 2`` (6,557 s) and ``--seed 3`` (5,075 s), both beside other runs.

``make signoff`` from a clean checkout (runs 80 and 81)
----------------------------------------------------

The release target in full was run from a clean checkout of commit ``fe024b3`` (tag 2.1), beside
the shared folder that the lock check reads, with an empty build folder and the environment kept
(``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8 THREADS=8`` under ``time``). It rebuilt
release 1.0 (9.5 minutes), the 1.1 ECO (3 minutes), release 2.0 (11 minutes) and release 2.1
(10.5 minutes), and all ten earlier DEF and GDS files matched ``signoff/bytes``::

    release 1.0: final DEF and GDS against signoff/bytes/1.0.md5
    kiosk_tile/final.def: OK
    ...
    release 2.0: final DEF and GDS against signoff/bytes/2.0.md5
    kiosk_top_1100/final.gds: OK

The 2.1 tile and top came out byte-for-byte equal to the working build that runs 78 and 79 signed
off; their sums are now ``signoff/bytes/2.1.md5``, which ``make signoff-2.1`` checks first. The
sign-off then ran on the tile (run 80, 36 minutes) and the top (run 81, 75 minutes, of which its
DRC 4,439 s), with the own checks beside them::

    SIGNOFF PASS kiosk_tile_1100_lp: 30 passed; not applicable: macros, antenna, rebuilt, levels
    SIGNOFF PASS kiosk_top_1100_lp: 32 passed; not applicable: antenna, rebuilt
    release 2.1: sign-off passed

Wall time 8,739 s (2 h 26 min), exit 0, peak resident memory of one process 13.6 GB. Every figure
equals runs 78 and 79 (top 46.758 mW, setup +18.8 ps, hold +8.4 ps; tile 2.653 mW, +13.2 ps,
+9.8 ps; mutants tile 28 of 30 and 19 of 20, top 27 of 30 and 17 of 20), and the own checks read
the same (insertion 447.1 to 530.3 ps, skew 83.2 ps, flat setup +10.4 ps and hold +10.2 ps, SLVT
5.8% and 2.5%, scan 10 of 10, halt 3 cycles, lockstep 0 differences). Beside it ran two, then
one, of the tile power runs above at a lower priority, so the time is that of a busy machine.

A first attempt of the same command is not counted: the byte checks of 1.0, 1.1 and 2.0
and the tile's SIGNOFF PASS were reached, but the kernel's out-of-memory killer stopped the top's
sign-off after 16 checks (at 786 s), while three tile power runs, a mutant run and a survivor
search ran beside it. The second attempt ran with the power runs marked to be killed first.

The survivor bench (run 82)
---------------------------

The 2.1 top configuration now runs the survivor bench (``doc/verification.rst``) as an extra
bench. ``signoff run signoff/kiosk_top_1100_lp.toml --only bench,mutants`` in the working build:
bench 15 of 15, mutants 29 of 30 over all modules (96.7%) and 18 of 20 control mutants (90%), with
4, 12 and 109 caught in ``kiosk_survivor_tb.test=axi`` and 25, 96 and 106 surviving as before. The
command leaves an extra bench out at a release, so runs 79 and 81 count the three as survivors.

``make views`` wrote the 2.1 views of both levels into ``build/views/2.1`` and read them back (the
pins of each Liberty view against its abstract at SS, TT and FF, each SDC on its netlist, one top
cell in each GDS); the manifests of releases 1.0, 1.1 and 2.0 were byte-for-byte the same before
and after.

Before and after
----------------

Release 2.0 is runs 64 and 65 with ``make own-checks-2.0``; release 2.1 is runs 78 and 79 with the
own checks above. SS is 0.63 V, 100 C; power at TT.

==================================  ====================  ====================
Figure                              2.0                   2.1
==================================  ====================  ====================
power, top, mW                      55.30                 46.76
power, tile (tile 0's run), mW      3.193                 2.653
power, top's own cells, mW          4.255                 4.306
tiles' mean from their phases, mW   2.970                 2.432
clock network, tile, mW             0.875                 0.748
sequential, tile, mW                1.287                 0.849
combinational, tile, mW             1.031                 1.056
leakage, tile / top own, mW         0.030 / 0.042         0.043 / 0.043
workload energy, top, nJ            273.4                 231.4
setup at SS, tile / top / flat, ps  +40.6 / +18.4 / +25.6 +13.2 / +18.8 / +10.4
hold at FF, tile / top / flat, ps   +7.2 / +11.6 / +10.1  +9.8 / +8.4 / +10.2
port skew at the top, ps            33.4                  29.2
tile clock latency / skew, ps       204.7 / 23.8          203.7 / 48.7
tile port skew, ps                  7.6                   32.0
insertion, core, ps                 478.9 to 550.6        447.1 to 530.3
skew across the block, ps           71.7                  83.2
SLVT share, tile / top              5.4% / 2.8%           5.8% / 2.5%
IR drop, tile / top                 0.197% / 0.714%       0.193% / 0.677%
cells, tile / top                   31,837 / 28,844       33,917 / 28,123
cell area, tile / top, um2          5,294 / 4,410         5,524 / 4,459
wire, tile / top, mm                194 / 885             208 / 885
latency, cycles                     303                   303
halt latency, cycles                3                     3
mutants, tile                       93.3% / 90%           93.3% / 95%
mutants, top                        90% / 85%             90% / 85%
coverage, top, lines / branches     99.2% / 98.6%         99.2% / 98.2%
DRC, LVS                            pass                  pass
==================================  ====================  ====================

The tile's skew and port skew rose with the gated branches moved away from its mean (the broadcast
register 31 ps after it, the read-out register 16 ps before it), within the command's limits; its
setup margin fell from +40.6 to +13.2 ps and its hold rose to +9.8 ps.
