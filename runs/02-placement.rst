Placement of both levels
========================

The tile and then the top were taken through floorplan, power grid, scan flop swap, global
placement with chains stitched by location, and detailed placement, with timing read at SS.

Top: output unit in the north strip
-----------------------------------

With the whole output unit fenced into the north strip, the top missed by 105 ps. The worst path
ran from the broadcast register ``u_llr_store.bc_data_q[134]`` through 21 small repeaters to
``g_tile[3]/bc_data[134]``, arriving at 981 ps against 876 ps required. The fence had pulled the
1,024 read-out wires of the OR tree into the north strip, where they crowded the broadcast's
routes. Only the output registers are now fenced there, and the OR stages sit in the spines next to
the tiles they collect from. The top then met with +54.7 ps.

Top: trunk at mid-height
------------------------

That run showed 987 tracks of global-routing overflow where the west strip meets the first column
of tiles at mid-height, which is the trunk from the control unit to both spines. A separate 8.64 um
channel between the west strip and the array took it to 15 tracks, and 5 in the final run.

Scan flops
----------

The swap stage left the scan flops out of repair, because the cell exclusion list also named them.
Once they could be sized, slack stayed about the same and the results below are the final ones.

================ ======== ======== ====== ========= ======= ======
Level            WNS ps   TNS ps   Hold   Overflow  Area    Cells
================ ======== ======== ====== ========= ======= ======
tile             +45.9    0        +17.9  0         4,950   28,579
top              +76.8    0        +30.0  5         3,989   26,069
================ ======== ======== ====== ========= ======= ======

Shift mode: tile setup +5,768 ps and hold +17.8 ps; top setup +341 ps and hold +34.8 ps.

Worst paths (all met): in the tile, ``u_check.syndrome[37]`` to ``st_weight[5]`` through the
syndrome count; in the top, the broadcast ``u_llr_store.bc_data_q[112]`` to ``g_tile[15]``,
which is the top's critical path as planned.

The supply check caught scan flops and repair buffers without supply connections, and
``global_connect`` now runs before every save.

Not run: the clock tree, routing, FF hold, IR drop and DRC. The top uses the tile's views from
placement with ideal clocks, so the tile's clock latency is not yet in the broadcast path.
