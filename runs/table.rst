Runs
====

All figures at SS (0.63 V, 100 C) with 5% OCV, 30 ps setup and 8 ps hold uncertainty, scan flops
and clock gates in, and ideal clocks before the clock tree. Slack in ps, area in um2 of placed
cells. Overflow is the global router's estimate in tracks.

=== ======== ============================== ============= ======= ====== ===== ========= ===== ======= ======
No. Level    Run                            Stage         WNS     TNS    Hold  Overflow  DRC   Area    Cells
=== ======== ============================== ============= ======= ====== ===== ========= ===== ======= ======
1   tile     first synthesis                synthesis     \+4     0      ..    ..        ..    4285    27024
2   top      first synthesis                synthesis     \+3     0      ..    ..        ..    1883    10764
3   top      output unit fenced whole       detail place  -105.4  -1076  38.8  ..        ..    3823    25710
4   top      output flops fenced only       detail place  \+54.7  0      29.9  987       ..    3877    26058
5   top      west channel 8.64 um           detail place  \+86.8  0      33.4  15        ..    3554    24285
6   tile     scan flops sizeable            detail place  \+45.9  0      17.9  0         ..    4950    28579
7   top      scan flops sizeable            detail place  \+76.8  0      30.0  5         ..    3989    26069
=== ======== ============================== ============= ======= ====== ===== ========= ===== ======= ======

Synthesis slack is the synthesis tool's layout estimate. Records: runs 1 and 2 in
``01-first-synthesis.rst``, runs 3 to 7 in ``02-placement.rst``.
