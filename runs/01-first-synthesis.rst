First synthesis and the number of tiles
=======================================

Both levels were synthesized flat at SS with RVT and LVT cells, registers kept by name, the top
with the tile as a black box (``make cells``).

========= ======= ========= ========= ===================
Level     Cells   Registers Area um2  Slack (estimate)
========= ======= ========= ========= ===================
tile      27,024  7,068     4,285     +4 ps
top       10,764  4,185     1,883     +3 ps
========= ======= ========= ========= ===================

The specification sets ``NUM_TILES`` within 12 to 16 to bring the synthesized cells nearest
466,000. Sixteen tiles give 16 x 27,024 + 10,764 = 443,148 and fifteen give 416,124, so
``NUM_TILES`` stays at 16. The tile is below the 28,900 cells at which sixteen tiles would stop
being nearest.

The synthesis log line::

   Note: [FLOW-040] 27024 cells, 7068 of them registers, area 4285.4; the clock of 1000 ps is met with 4 ps to spare

The top's own logic is well under the specification's estimate of 18,000 cells, mainly because
the store is plain flip-flops behind clock gates and the control unit is small.
