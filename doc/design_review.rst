Design review
=============

The plan was reviewed before design work against the requirements alone, by working concrete cases
through it. A second set of cases was raised later against the plan and the requirements. Each fault
that held is listed below with the fix that was made and the test or run that covers it. A serious
finding whose test or run does not exist yet is marked open.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Codewords back to back: the second loads at once and waits for the first's worst case, so it
       leaves about 693 cycles after its last beat.
     - serious
     - The store takes four beats of the next codeword at any time and holds the fifth until the
       codeword in the tiles has entered selection. The bound is stated with ``out_ready`` high.
     - bench run ``workload`` (``FIGURE max_latency_cycles``, held to 400 by the sign-off
       command's goals check in a whole run); ``make check-load``, which checks each codeword's
       latency and the hold of each fifth beat at the ports, in CI
   * - R2
     - A tile converges after the group 1 write of a min-sum layer and keeps writing groups 2 to 4
       during the halt window, leaving a non-zero syndrome.
     - serious
     - A tile stops its own posterior, decision and syndrome writes in the cycle its syndrome reads
       zero.
     - bench run ``ms`` with ``tests/cases/ms_midlayer.hex``, chosen where the result would
       differ without the stop
   * - R3
     - The AXI clock divider register on a scan chain makes ``axi_clk`` follow the shifted data.
     - serious
     - The divider register and the synchronizers are kept off the chains, and the tester toggles
       ``axi_phase`` every shift cycle.
     - ``make check-scan``: all ten chains shift a pattern end to end, the AXI chains on the
       divided clock
   * - R4
     - A core reset in mid-codeword leaves the store out of step with the input framing for good.
     - serious
     - ``in_last`` marks the fifth beat, beats are counted from zero after reset, a fragment is
       discarded, and the synchronized reset forces ``in_ready``, ``out_valid`` and the AXI ready
       signals low.
     - bench run ``resets``
   * - R5
     - A pin register on ``scan_en`` in the tiles puts their chains one cycle out of step with the
       top's.
     - serious
     - ``clk``, ``scan_en``, ``scan_in`` and ``scan_out`` are exempt from the tile's pin-register rule.
     - ``make check-scan``: the core chains run through the top and all sixteen tile copies and
       shift in step
   * - R6
     - A separate tile halt register behind the pin register makes the halt take four cycles.
     - serious
     - The flag register is the tile's ``st_converged`` output register and the halt register is its
       ``ctl_halt`` input register, which drives the clock-gate enables directly.
     - assertions in ``kiosk_top`` and ``kiosk_tile``, checked in every bench run; ``make check-halt``
       measures at most 3 cycles over 485 halt events for every tile
   * - R7
     - A tile chosen for min-sum twice in a row starts with the first codeword's check messages and
       flip counts.
     - serious
     - The reseed clears the check state of all 64 checks, and the load clears the flip counts.
     - bench run ``ms`` with ``tests/cases/ms_repeat.hex``, chosen where stale state would change
       the result
   * - R8
     - The layer limit for a two-cycle bit-flipping step was given as 13.
     - minor
     - Corrected to 15 (16 for a one-cycle step) in the cycle budget.
     - specification, cycle budget
   * - R9
     - Group-aligned starts give the same schedule under different rotations.
     - minor
     - Schedules are compared as step sequences of original column blocks, and a group-aligned start
       is used by one tile at most.
     - ``tests/test_model.py``
   * - R10
     - A one-cycle core event is missed by the AXI clock, and an AXI strobe is seen on two core edges.
     - minor
     - Core events are held two core cycles, and AXI strobes are qualified by the core-side phase
       register.
     - bench run ``axi`` (counters and registers at both phases)
   * - R11
     - The top's utilization cannot be measured over the spines, which are routing channels.
     - minor
     - The top's utilization is measured over the west and north strips.
     - ``flow/check_floorplan.py``
   * - R12
     - Sixteen tiles stay nearest 466,000 cells only while a tile is at most about 28,900 cells.
     - minor
     - No change. The counts compared are synthesized cells at both levels, and below 16 tiles the
       array keeps its pitch.
     - first synthesis, recorded in ``runs/``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - With the rule of dropping beats through the next ``in_last`` after every core reset, the first
       whole codeword after a reset is taken and then dropped, and its requester waits for ever.
     - serious
     - After a reset the store counts beats from zero. ``in_last`` before the fifth beat discards
       the fragment, so only the remainder of a cut codeword is lost.
     - bench run ``resets`` (reset between codewords, just after a fifth beat and in mid-codeword,
       each followed by a whole codeword that must be decoded)
   * - S2
     - An asynchronous reset assertion pulls ``in_ready`` and ``out_valid`` low inside the
       neighbours' setup window, and reaches the synchronous resets of running logic untimed.
     - serious
     - Each synchronizer synchronizes assertion as well as release, and the synchronous resets and
       the ready and valid gating are driven from its clocked output. The two added cycles are in the
       minimum reset length.
     - bench run ``resets`` (resets at the minimum length, alone and together); sign-off crossings
       check (passed at the tile; at the top in the layout run of the top)
   * - S3
     - A FRAMING_ERROR clear written during a core reset is acknowledged and lost.
     - serious
     - The clear is held pending in the AXI domain until the core is out of reset and has taken it,
       and the write response is given only then.
     - bench run ``resets``

Release 1.1 change
------------------

The metal-only change of release 1.1 (MINSUM counting the codewords that min-sum found, and the
REVISION register) was read against the plan of the change before it was made. The findings below
were fixed in the plan, and each has the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The release 1.0 run ``axi`` reads 0x020 as an unlisted address expecting 0, and its read
       checker rejects any other value, so it fails on REVISION.
     - high
     - The patch moves that read to 0x02C and teaches the checker REVISION, and says so. Every
       other run keeps its stimulus.
     - the patched run ``axi`` on the patched RTL (sign-off bench) and on the ECO netlist
       (sign-off gatesim), ``runs/08-eco.rst``
   * - E2
     - CI already took 21 to 23 minutes against an aim of 20, so a second mutant or coverage run
       of the patched design would push it further.
     - medium
     - CI adds the patched bench alone (``make check-bench-eco``), and the ECO configuration's
       mutants and coverage run in ``make signoff``.
     - the time of ``make check-bench-eco``, ``runs/08-eco.rst``
   * - E3
     - Copying the changed registers' cones from a new synthesis into the layout adds cells, which
       a metal-only change cannot have.
     - medium
     - The gate-level difference alone is derived and mapped onto spare cells by script.
     - sign-off frozen check (cells added, removed, moved and resized 0) and equiv and rtl against
       the patched RTL and its synthesis, ``runs/08-eco.rst``
   * - E4
     - MINSUM also counts a min-sum miscorrection, a valid codeword other than the one written,
       which firmware could take for a correct decode.
     - low
     - The interface says so, because the block cannot tell the two apart.
     - interface, Status and counters; the patched run ``axi`` counts a miscorrection record of
       ``eco/cases/minsum.hex`` by its status
   * - E5
     - The scan chain order was given two ways: the interface had the tiles first and a chain that
       may invert, the integration notes had the top's flops first and no chain inverting.
     - low
     - The scan report prints each chain's order, and both documents give what the release
       build's report shows: tiles 0 to 15, then 500 top flops, with no chain inverting end to end.
     - ``make check-scan`` (``build/scan/chains.log``)
   * - E6
     - Three tile mutant survivors of the default draw were listed as unreached flip-count corners
       without a search over changed inputs, and four as equivalent without a proof.
     - low
     - A search under the code's automorphism found a record for each of the three, now sent by
       the patched run ``axi``. The equivalence check proved none of the four, which are marked as
       argued.
     - ``model/search_survivors.py``, ``eco/gen_survivors.py --check``; verification, Mutants
       and coverage

The 1,100 MHz grade
-------------------

The plan of release 2.0, the 1,100 MHz grade of both levels on the released floorplans, was read
against the released project before the grade was built. The findings below were fixed in the plan.
The last three rows come from reading release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The floorplan script sizes each level from the netlist's area. Synthesis at 0.909 ns would
       move the outline, the tile pitch and the pins, and a tile of 4,301 um2 of cells would fail
       the outline goal.
     - high
     - The grade copies the plan of the released floorplan (die, core, rows, tile slots, strips
       and pins) in place of the script's (``grade.mk``, ``kiosk_*_1100_PLAN``).
     - sign-off frozen check of both grade configurations (ports, pins, pin order, outline: 0
       changes), ``runs/09-grade.rst``
   * - G2
     - Sign-off's port register spread bar falls to 45.4 ps, where release 1.0 read 40.0 ps, and
       the clock balance step corrects only late leaves.
     - high
     - The tree step can delay early leaves and clock gates, and the grade holds the port
       registers' spread to 35 ps at the tree (``PORT_SPREAD``). The final stage reports the spread
       on extracted wires.
     - the spread at the tree and on the routed top in ``runs/09-grade.rst``, and sign-off's port
       skew
   * - G3
     - Flat timing, clock insertion and the SLVT count read ``build/kiosk_tile``, so the grade's
       top would be timed over the 1.0 tile and its SLVT share read as 0%.
     - high
     - Every own check takes the tile build, the top's constraints and the flavours loaded
       (``FLAT_TILE``, ``FLAT_CONSTRAINTS``, ``FLAT_FLAVOURS``), prints what it read, and the SLVT
       count fails on a flavour that the checks do not load.
     - ``make own-checks-2.0`` in ``make signoff-2.0``, ``runs/09-grade.rst``
   * - G4
     - AXI-domain and AXI port paths lose 182 ps at 550 MHz, not 91 ps.
     - medium
     - The AXI clock is the core clock divided by two in the grade's constraints, and the interface
       and integration notes give 550 MHz with the 1.0 ns port budget.
     - sign-off of ``kiosk_top_1100`` in ``func`` at SS and FF
   * - G5
     - A two-cycle bit-flipping step would move the halt window, and the ``window`` vectors would
       give another winner.
     - medium
     - The grade keeps release 1.1's RTL. No RTL stage was needed.
     - the locked bench on the grade's RTL and netlists (sign-off bench and gatesim of both grade
       configurations)
   * - G6
     - The equivalence checks of the release 1.0 top and of the ECO gave no answer, 282 registers
       unknown, because the AXI clock is made by a register, which the tool does not follow.
     - medium
     - The check cuts the AXI clock at its buffer into a second clock port and compares the
       divider's net at a new output.
     - ``make equivalence-top``, ``make equivalence-eco`` and ``make equivalence-grade``, each
       exit 0, and a netlist with one gate changed fails
   * - G7
     - The ECO's second extra DRC draw (``--seed 3``) had been stopped part way.
     - low
     - The draw is run whole on the release 1.1 bytes with an output folder of its own.
     - ``runs/09-grade.rst``
   * - G8
     - The tile's own configuration runs the release 1.0 bench, so its default draw keeps three
       survivors that the release 1.1 bench catches.
     - low
     - The grade's tile configuration runs the release 1.1 bench.
     - sign-off mutants of ``kiosk_tile_1100`` (mutants 30, 96 and 106 caught; 10, 19, 91 and 97
       survive)

Release 2.1: power recovery of the grade
----------------------------------------

The plan of release 2.1, the 1,100 MHz grade brought back to release 1.1's 49.97 mW, was read
against release 2.0 before any change. The findings below were fixed in the plan, and each row
names the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - Release 1.1's power scaled to 1,100 MHz is 54.97 mW and 2.0 reads 55.30 mW, so the gap is
       switching and internal power, and sizing or threshold recovery could return at most the
       0.33 mW of SLVT leakage while spending the margins that SLVT bought.
     - high
     - The aim is also stated as workload energy, recovery is sought in the tiles' clock and
       register power, and sizing recovery comes last.
     - the measured table by group, unit, register class and phase, before any change
       (``runs/10-power.rst``: tile leakage 0.030 of 3.193 mW, clock and clock pins 63%)
   * - H2
     - The workload chooses tile 0 for min-sum in 6 of 20 codewords against a mean of 5, so a
       saving in the phases where a tile is not chosen counts at 14/15 of its mean effect.
     - medium
     - The record gives the sixteen tiles' mean from each tile's own activity beside the command's
       figure.
     - ``make tile-power-2.1`` (``tests/power``): the command's power check on each 2.1 tile's
       own activity, sixteen runs, mean 2.404 mW against tile 0's 2.653 mW. Release 2.0's mean is
       an estimate from phases (``make tile-mean-2.0``: 2.970 against 3.193 mW), not sixteen runs
       (``runs/10-power.rst``)
   * - H3
     - An RTL parameter set in synthesis alone leaves the bench and rtl checks on the default
       logic, and a top edit near the 1.1 patch's hunks stops 1.1 and 2.0 from building.
     - high
     - The RTL change is ``eco/kiosk_2.1.patch``, applied after the 1.1 patch to a copy of its own
       (``build/eco21/src``) that the 2.1 design files name; it changes the tile alone.
     - the 2.1 tile's and top's bench and rtl checks on the patched copy (both passed), and
       ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of release 2.1 (runs 80 and
       81): releases 1.0, 1.1 and 2.0 rebuilt, every final DEF and GDS equal to its recorded MD5
       sum, then release 2.1 signed off
   * - H4
     - A gate that reopens a cycle late in a tile that is not chosen changes its weight with no
       output moving in most runs, and register-matched equivalence fails on any held register.
     - high
     - ``make lockstep`` runs every locked bench run on 2.0's and 2.1's code at once and compares
       the top's outputs and every tile's ``st_`` and ``rd_`` registers in every cycle.
     - ``make lockstep`` (12 runs, 0 differences), ``make lockstep-fault`` (the broadcast gate
       opened a cycle late: differences from the first codeword on, the run fails)
   * - H5
     - The tree step's spread estimate read 17.9 ps where the routes gave 33.0 ps, so a tree that
       passes 35 ps can route to about 47 ps and fail 45.4 ps.
     - medium
     - The 2.1 top's tree step holds the estimate to 24 ps (``flow/kiosk_top_1100_lp.tcl``), and
       each tree attempt is judged on its routed port skew, insertion and skew.
     - the 2.1 top's tree step read 13.9 ps and the routed top 29.2 ps of port skew at SS
       (release 2.0: 17.9 and 33.4 ps), insertion and skew by ``make clock-insertion``
       (``runs/10-power.rst``)
   * - H6
     - The broadcast register's clock gate takes its enable from ``bc_valid`` at the tile's pin, so
       ``bc_valid`` no longer meets the pin-register rule that row R5 limits to ``clk``,
       ``scan_en``, ``scan_in`` and ``scan_out``.
     - minor
     - The specification's pin-register rule (Units) names ``bc_valid``'s path to the gate's
       enable from release 2.1 on, and the comment on the command inputs in the 1,100 MHz tile
       constraints says that it is timed against the gate's clock pin, inside the tile's 30% share.
     - the sign-off command's timing checks of the 2.1 and 3.0 tiles, whose functional mode times
       the path from the ``bc_valid`` pin to the gate's enable (runs 80, 81 and the release 3.0
       runs)

Release 3.0: the compact block
------------------------------

The plan of release 3.0, release 2.1 on at most 88% of its die, was read against release 2.1's
records, floorplan script, floorplan check, settings, power grids and configurations before any
change. The findings below were fixed in the plan, and each row names the test or run that covers
it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - A draft outline aimed at 85% of release 2.1's die missed it once the floorplan script had
       rounded the 60% tile to 88.128 x 87.480 um (158,404 um2 against 158,300 um2).
     - high
     - Every outline of the study is worked through the script's rounding with the strips at 58%,
       the plan's point lies at least 1% under its goal, and the goal is 88% (163,900 um2).
     - the study's outlines from ``flow/study/outlines.py`` (``runs/11-compact.rst``: the built
       point 161,932 um2, 1.2% under), and the ``die_area_um2`` goal of
       ``signoff/kiosk_top_compact.toml`` in the sign-off runs
   * - C2
     - A 60% tile places at about 70% and ends at about 75%, which breaks a floorplan check that
       holds the start to 52% and the placed utilization to 70%, reading the base tile's settings.
     - medium
     - The compact levels' settings files carry their own start (60%), placed ceiling (72%) and
       strip rounding, each with its reason, and the floorplan script and check read the files they
       source. The release 3.0 figures are derived in the specification's own section for them.
     - ``make check-floorplan-compact`` on both compact builds (tile 59.9% at the start, 70.7%
       placed; strips 57.8%), and ``make check-floorplan-compact-fault``, in which the compact tile
       fails release 2.1's settings on both figures
   * - C3
     - The tile's views come from the tile extracted alone and the top sees the tile as its
       abstract, so a top wire over a tile is in no timing figure; where the abstract obstructs only
       the tile's shapes, the top can route between them.
     - medium
     - The compact tile's abstract covers M1 to M5 over its outline. The top's wire inside the
       tiles is measured by layer, and the tile is extracted once with the top's wires over its
       most covered slot.
     - ``make wire-over-tiles`` and ``make over-tile-timing`` on releases 2.1 and 3.0
       (``runs/11-compact.rst``): 2.1's top has 2,649 um inside its tiles on M3 to M5, listed as a
       weakness of release 2.1; 3.0's has none beyond pin access; the cost over the most covered
       slot is 0.78 ps of setup in 2.1 and 0.46 ps in 3.0, with hold within 0.1 ps
   * - C4
     - Release 2.1's tiles had overflow at global route already, so a tile step judged against
       zero overflow would be judged wrongly; the raw M4 and M6 pitch overstates a spine's room.
     - minor
     - The compact tile is judged against 2.1's tile at global route and routed, and the spine is
       sized on the tracks that 2.1's spines used at their busiest cross-sections.
     - ``make measure`` on both releases (``runs/11-compact.rst``: 2.1's tile 0 tracks of overflow
       on its first route, 3.0's 3; spines 277 of 560 usable tracks in 2.1, 275 of 420 in 3.0)
