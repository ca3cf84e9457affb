Runs
====

All figures at SS (0.63 V, 100 C) with 5% OCV, 30 ps setup and 8 ps hold uncertainty, scan flops
and clock gates in, and ideal clocks before the clock tree. Slack in ps, area in um2 of placed
cells. Overflow is the global router's estimate in tracks. Rows 1 to 7 have ideal clocks; from row 8
the clock tree is built and slack is the flow's own report at SS, except where a sign-off run is
named.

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
8   tile     clock tree                     clock tree    \+34.9  0      10.0  ..        ..    5176    30701
9   tile     routing                        global route  \+18.2  0      10.0  1         ..    5214    31136
10  tile     routing                        final         \+21.5  0      11.9  ..        0     5246    31574
11  tile     whole sign-off                 sign-off      \+33.3  0      11.4  ..        0     5246    31574
12  top      clock tree                     clock tree    \+29.3  0      10.2  ..        ..    3435    24556
13  top      routing                        global route  \+20.6  0      10.3  4         ..    4134    27914
14  top      routing                        final         \+15.3  0      10.0  ..        0     4202    28780
15  top      sign-off, timing groups        sign-off      \+12.6  0      7.5   ..        ..    4202    28780
16  top      sign-off, logic and layout     sign-off      ..      ..     ..    ..        0     4202    28870
17  top      sign-off, timing and decks     sign-off      \+12.6  0      7.5   ..        ..    4202    28870
18  top      chains from the last tile      detail place  -77.1   -634   30.2  39        ..    3862    25305
19  top      head flop by the last tile     detail place  \+77.2  0      30.3  24        ..    3916    25034
20  top      clock tree, late leaves        clock tree    -100.9  -267   10.2  ..        ..    3865    28016
21  top      routing                        global route  \+42.2  0      9.6   3         ..    4632    31375
22  top      routing                        final         \+33.4  0      10.5  ..        0     4676    31919
23  top      sign-off, timing groups        sign-off      \+36.7  0      8.6   ..        ..    4676    31919
24  tile     whole sign-off, second         sign-off      \+33.3  0      11.4  ..        0     5246    31574
25  top      whole sign-off, first          sign-off      \+36.7  0      8.6   ..        53245 4680    31919
26  top      grid cuts 78 nm apart          detail place  \+48.1  0      32.0  34        ..    3919    25123
27  top      clock tree                     clock tree    \+55.0  0      10.1  ..        ..    4298    28243
28  top      routing                        global route  \+75.5  0      10.5  4         ..    4658    31425
29  top      routing                        detail route  \+85.5  0      10.3  ..        0     4708    32074
30  top      sign-off, timing groups        sign-off      \+68.3  0      7.7   ..        ..    4708    32074
31  top      ECO for slew                   ECO           \+85.5  0      10.3  ..        0     4708    32075
32  top      ECO for slew                   final         \+69.2  0      10.4  ..        0     4708    32075
33  top      whole sign-off, second         sign-off      \+68.3  0      7.7   ..        0     4712    32075
34  tile     make signoff, clean checkout   sign-off      \+33.3  0      11.4  ..        0     5246    31574
35  top      make signoff, clean checkout   sign-off      \+68.3  0      7.7   ..        0     4712    32075
36  tile     spares                         final         \+18.5  0      9.4   ..        0     5254    31511
37  tile     sign-off, timing groups        sign-off      \+28.4  0      8.7   ..        ..    5254    31511
38  top      spares                         final         \+62.5  0      8.0   ..        0     4791    32901
39  top      sign-off, timing groups        sign-off      \+57.6  0      5.5   ..        ..    4791    32901
40  top      hold margins 12 and 13 ps      final         \+80.0  0      -7.0  ..        0     4086    27353
41  top      ECO for hold                   final         \+62.9  0      13.2  ..        0     4825    33342
42  top      sign-off, timing groups        sign-off      \+58.9  0      11.1  ..        ..    4825    33342
43  tile     make signoff, clean checkout   sign-off      \+28.4  0      8.7   ..        0     5255    31547
44  top      make signoff, clean checkout   sign-off      \+58.9  0      11.1  ..        0     4830    33464
45  top      whole sign-off, recorded       sign-off      \+58.9  0      11.1  ..        0     4830    33464
46  top      whole sign-off, recorded       sign-off      \+58.9  0      11.1  ..        0     4830    33464
47  tile     release 1.0                    sign-off      \+28.4  0      8.7   ..        0     5255    31547
48  top      release 1.0                    sign-off      \+58.9  0      11.1  ..        0     4830    33464
49  tile     release 1.1, make signoff      sign-off      \+28.4  0      8.7   ..        0     5255    31547
50  top      release 1.1, release 1.0 top   sign-off      \+58.9  0      11.1  ..        0     4830    33464
51  top      release 1.1, metal-only ECO    sign-off      \+58.9  0      11.1  ..        0     4830    33464
52  tile     grade, synthesis at 0.909 ns   synthesis     -9      ..     ..    ..        ..    4274    26605
53  top      grade, synthesis at 0.909 ns   synthesis     \+8     ..     ..    ..        ..    1871    10355
54  tile     grade, released floorplan      detail place  \+42.2  0      17.5  1         ..    4996    28625
55  top      grade, released floorplan      detail place  \+23.8  0      29.5  36        ..    3650    24565
56  tile     grade, SLVT at the tree        final         \+25.6  0      8.3   ..        0     5293    31802
57  top      grade, SLVT at the tree        final         \+4.6   0      13.2  ..        0     4563    29063
58  top      grade, SLVT on the routes      final         \+13.6  0      13.2  ..        0     4563    29063
59  top      grade, sign-off of run 58      sign-off      ..      ..     ..    ..        ..    ..      ..
60  top      grade, gate-safe trunks        final         \+19.9  0      13.1  ..        0     4405    28722
61  tile     grade, whole sign-off          sign-off      \+40.6  0      7.2   ..        0     5294    31837
62  tile     grade, figures recorded        sign-off      \+40.6  0      7.2   ..        ..    5294    31837
63  top      grade, figures recorded        sign-off      \+18.4  0      11.6  ..        ..    4410    28844
64  tile     release 2.0                    sign-off      \+40.6  0      7.2   ..        0     5294    31837
65  top      release 2.0                    sign-off      \+18.4  0      11.6  ..        0     4410    28844
66  tile     2.1, pin register gates        synthesis     -125    ..     ..    ..        ..    4394    27452
67  tile     2.1, pin register gates        global route  \+17.2  0      10.0  1         ..    5464    33091
68  tile     2.1, pin register gates        final         \+17.3  0      10.9  ..        0     5497    33536
69  top      2.1, over run 68               clock tree    -6.0    -8.8   10.2  ..        ..    3577    24840
70  tile     2.1, broadcast gate delayed    final         \+14.1  0      10.1  ..        0     5521    33918
71  top      2.1, over run 70               clock tree    -4.8    -18.5  9.9   ..        ..    3393    24040
72  tile     2.1, read-out gate ICGx2       final         \+14.7  0      10.1  ..        0     5536    34059
73  tile     2.1, read-out gate moved up    final         \+10.6  0      10.2  ..        0     5523    33880
74  top      2.1, over run 73               routed ECO    \+20.7  0      12.6  ..        0     4423    27603
75  top      2.1, hold repair to 15 ps      final         \+21.6  0      14.9  ..        0     4454    28001
76  tile     2.1, sign-off --record         sign-off      \+13.2  0      9.8   ..        0     5524    33917
77  top      2.1, sign-off --record         sign-off      \+18.8  0      8.4   ..        0     4459    28123
78  tile     2.1, release                   sign-off      \+13.2  0      9.8   ..        0     5524    33917
79  top      2.1, release                   sign-off      \+18.8  0      8.4   ..        0     4459    28123
80  tile     2.1, make signoff, clean       sign-off      \+13.2  0      9.8   ..        0     5524    33917
81  top      2.1, make signoff, clean       sign-off      \+18.8  0      8.4   ..        0     4459    28123
82  top      2.1, survivor bench, mutants   bench         ..      ..     ..    ..        ..    ..      ..
83  tile     3.0, start at 60%              global route  \+13.8  0      10.2  3         ..    5497    33479
84  tile     3.0, start at 60%              final         \+19.8  0      9.9   ..        0     5530    33939
85  top      3.0, over run 84               clock tree    ..      ..     ..    ..        ..    ..      ..
86  top      3.0, chains from 300 um        global route  -37.8   -462   10.3  2         ..    3747    26233
87  top      3.0, chains from 300 um        final         \+22.8  0      15.2  ..        0     3814    27087
88  tile     3.0, sign-off --record         sign-off      \+23.2  0      9.4   ..        0     5532    33976
89  tile     3.0, broadcast gate 1 buffer   final         \+18.3  0      10.2  ..        0     5493    33592
90  top      3.0, over run 89               final         \+10.7  0      13.8  ..        0     4476    30034
91  top      3.0, sign-off --record         sign-off      \+13.0  0      9.6   ..        0     3819    27207
92  tile     3.0, release                   sign-off      \+23.2  0      9.4   ..        0     5532    33976
93  top      3.0, release                   sign-off      \+13.0  0      9.6   ..        0     3819    27207
94  tile     3.0, clean rebuild, release    sign-off      \+23.2  0      9.4   ..        0     5532    33976
95  top      3.0, clean rebuild, release    sign-off      \+13.0  0      9.6   ..        0     3819    27207
=== ======== ============================== ============= ======= ====== ===== ========= ===== ======= ======

Synthesis slack is the synthesis tool's layout estimate. Records: runs 1 and 2 in
``01-first-synthesis.rst``, runs 3 to 7 in ``02-placement.rst``, runs 8 to 17 in
``03-back-end.rst``, runs 18 to 35 in ``05-full-pass.rst``, runs 36 to 46 in ``06-spares-and-closure.rst``, runs 47 and 48 in
``07-release.rst``, runs 49 to 51 in ``08-eco.rst``, runs 52 to 65 in ``09-grade.rst``, runs 66 to 82 in ``10-power.rst``, runs 83 to 93 in
``11-compact.rst``, runs 94 and 95 in ``12-shift.rst``. Run 85 stopped at its own spread check (30.0 ps over 24 ps). From run 52
the period is the grade's, 0.909 ns. Sign-off hold is the worst over the corners
(FF); DRC is the router's count, and the sign-off deck's count in rows 11 and 24 on. Run 18 was also
routed to see its cost (setup +10.9 ps, 34,543 cells) and then replaced by run 19.
