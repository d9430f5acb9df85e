.. =============================================================================
.. runs.rst  Table of layout runs
.. =============================================================================

===========
Layout runs
===========

.. sectnum::

Runs
====

Every layout run that decided something is listed in the following table,
newest last. Setup is at SS and hold at FF, in the functional mode with 5 %
OCV and the clock's uncertainty, one corner a session (``make flow-timing``).
Slack before the clock tree is with an ideal clock. Utilization counts cells,
taps and memories over the core, as sign-off does. DRC is the detailed
router's own count, and in the sign-off rows the number of the deck's rules
that failed. Sign-off rows give sign-off's own figures.

===  =====================  =========  =========  ========  =========  ========  ===  ======================
Run  RTL, core              Stage      WNS (ps)   TNS (ps)  Hold (ps)  Overflow  DRC  Area, utilization
===  =====================  =========  =========  ========  =========  ========  ===  ======================
1    top, 160 x 100 um      placed     not timed                                      early sign-off PARTIAL
2    22:50, 160 x 100       placed     +7.9       0         -12.4                     5,881 um2, 36.8 %
2    22:50, 160 x 100       tree       +41.0      0         +4.3                      6,152 um2, 38.5 %
2    22:50, 160 x 100       global     +10.2      0         +6.9       1              6,204 um2, 38.8 %
3    23:10, 140.4 x 86.9    placed     +27.8      0         -12.5                     5,885 um2, 48.2 %
3    23:10, 140.4 x 86.9    tree       +43.6      0         +5.1                      6,143 um2, 50.3 %
3    23:10, 140.4 x 86.9    global     +14.7      0         +6.6       2              6,182 um2, 50.6 %
3    23:10, 140.4 x 86.9    routed     not timed                                 420  faults all on the grid
4    23:10, 140.4 x 86.9    extracted  +20.7      0         +5.9                 0
5    23:45, 140.4 x 86.9    placed     -67.9      -1,568    -11.9                     medium effort
6    23:45, 140.4 x 86.9    placed     -65.3      -257                                high effort
7    23:53, 140.4 x 86.9    placed     -32.2      -657      -12.4                     high effort, margin
7    23:53, 140.4 x 86.9    extracted  +23.2      0         +5.5                 0    52.1 %
8    924229f, 141.5 x 89.1  placed     -19.1      -290      -11.9                     48.0 %
8    924229f, 141.5 x 89.1  tree       +21.8      0         +3.1
8    924229f, 141.5 x 89.1  global     -4.2       -4.2      +5.4       1
8    924229f, 141.5 x 89.1  extracted  +11.7      0         +4.8                 0    50.5 %
9    924229f, 141.5 x 89.1  placed     +6.8       0         -12.6                     48.4 %, repair placed
9    924229f, 141.5 x 89.1  tree       +29.5      0         +5.1
9    924229f, 141.5 x 89.1  global     -17.4      -28.4     +5.4       8
9    924229f, 141.5 x 89.1  extracted  +18.0      0         +5.0                 0    50.4 %
9    924229f, 141.5 x 89.1  sign-off   +30.5      0         +4.4                 2    SIGNOFF FAIL, 4 checks
10   924229f, 141.5 x 89.1  extracted  +28.2      0         +6.2                 0    50.4 %, scan buffers
10   924229f, 141.5 x 89.1  sign-off   +36.3      0         +6.3                 0    partial, 12 checks pass
11   924229f, 141.5 x 89.1  ECO        +35.3      0         +6.3                 0    nothing to repair
11   924229f, 141.5 x 89.1  sign-off   +36.3      0         +6.3                 0    SIGNOFF PASS, 50.4 %
11   924229f, 141.5 x 89.1  ECO, 8 ps  +35.3      0         +8.1                 0    65 hold buffers
12   7c1bebc, 141.5 x 89.1  placed     +77.7      0         -12.4                     49.7 %
12   7c1bebc, 141.5 x 89.1  tree       +34.5      0         +5.9
12   7c1bebc, 141.5 x 89.1  global     +6.4       0         +6.4       6
12   7c1bebc, 141.5 x 89.1  ECO        +53.7      0         +5.1                 0    nothing added
12   7c1bebc, 141.5 x 89.1  sign-off   +59.5      0         +6.0                 0    record only, 51.5 %
13   7c1bebc, 141.5 x 89.1  ECO 10 ps  +35.0      0         +10.1                0    51.9 %, 34 cells
14   7c1bebc, 141.5 x 89.1  sign-off   +59.5      0         +6.0                 0    SIGNOFF PASS, 51.5 %
15   7c1bebc, 141.5 x 89.1  sign-off   +59.5      0         +6.0                 0    SIGNOFF PASS, record
16   c3c7f57, 141.5 x 89.1  ECO        +34.5      0         +7.8       14        0    nothing to repair
16   c3c7f57, 141.5 x 89.1  sign-off   +39.8      0         +7.8                      partial, 51.0 %
17   c3c7f57, 141.5 x 89.1  ECO        +43.1      0         +7.9       14        0    nothing to repair
17   c3c7f57, 141.5 x 89.1  sign-off   +45.9      0         +7.9                      partial, 50.7 %
17   c3c7f57, 141.5 x 89.1  ECO 10 ps  +43.1      0         +10.1                0    11 delay cells added
18   8c8ef12, 141.5 x 89.1  ECO        +46.6      0         +5.3       7         0    nothing to repair
18   8c8ef12, 141.5 x 89.1  sign-off   +45.4      0         +5.4                      partial, 51.9 %
19   8c8ef12, 141.5 x 89.1  ECO        +47.7      0         +5.4       5         0    3 cells added or resized
19   8c8ef12, 141.5 x 89.1  sign-off   +48.2      0         +6.8                      partial, 50.8 %
20   cfa9028, 141.5 x 89.1  placed     +43.7      0         -12.2                     49.6 %
20   cfa9028, 141.5 x 89.1  tree       +19.1      0         +6.7
20   cfa9028, 141.5 x 89.1  global     +19.9      0         +8.4       12
20   cfa9028, 141.5 x 89.1  ECO        +37.0      0         +10.1                0    13 cells, 10 ps margin
20   cfa9028, 141.5 x 89.1  sign-off   +40.0      0         +10.1                0    SIGNOFF PASS, 50.9 %
21   f15c211, 141.5 x 89.1  sign-off   +40.0      0         +10.1                0    SIGNOFF PASS, clean clone
22   f15c211, 141.5 x 89.1  sign-off   +40.0      0         +10.1                0    release bars, SIGNOFF PASS
23   8d6b2a0, 141.5 x 89.1  sign-off   +40.0      0         +10.1                0    release bars, clean clone
24a  5497bc2, 141.5 x 89.1  ECO        +34.3      0         +10.1                0    17 cells, spares
24a  5497bc2, 141.5 x 89.1  sign-off   +34.4      0         +10.1                0    partial, 51.2 %
24b  5497bc2, 141.5 x 89.1  ECO        +37.0      0         +10.1                0    13 cells, no spares
24b  5497bc2, 141.5 x 89.1  sign-off   +40.0      0         +10.1                     partial, 50.9 %
24c  057dd9a, 141.5 x 89.1  ECO 40 ps  +34.3      0         +10.1                0    17 cells, 1 VT swap
24c  057dd9a, 141.5 x 89.1  sign-off   +47.5      0         +10.1                0    partial, 51.2 %
24d  77be2a4, 141.5 x 89.1  ECO        +60.8      0         +10.1                0    15 cells, development run
24d  77be2a4, 141.5 x 89.1  sign-off   +62.6      0         +10.0                1    partial, 50.9 %
24e  90c47ae, 141.5 x 89.1  ECO        +49.0      0         +10.0      5         0    37 cells, development run
24e  90c47ae, 141.5 x 89.1  sign-off   +49.5      0         +10.0                0    partial, 50.9 %
25   ce0369d, 141.5 x 89.1  global     +31.9      0                    3              51 %, grid and spares
25   ce0369d, 141.5 x 89.1  ECO 40 ps  +52.7      0         +10.1                0    15 cells
25   ce0369d, 141.5 x 89.1  sign-off   +59.8      0         +10.0                0    views only FAIL, 51.2 %
26   c437cba, 141.5 x 89.1  sign-off   +59.8      0         +10.0                0    release bars, clean clone
27g  c71349f, 141.5 x 89.1  ECO 50 FF  +52.7      0         +10.1                0    410 cells, first patch
27g  c71349f, 141.5 x 89.1  sign-off   +60.5      0         +10.0                0    record only open, 51.6 %
27h  cb949bb, 141.5 x 89.1  sign-off   +60.5      0         +8.8                      equivalence FAIL
27i  d7cf081, 141.5 x 89.1  ECO 35 FF  +52.7      0         +10.1                0    265 cells, 9 removed
27i  d7cf081, 141.5 x 89.1  sign-off   +58.9      0         +7.3                 0    SIGNOFF PASS, 51.5 %
27   8dbdd54, 141.5 x 89.1  ECO round  +52.8      0         +10.1                0    1 cell
27   8dbdd54, 141.5 x 89.1  sign-off   +58.9      0         +10.1                0    SIGNOFF PASS, 51.5 %
28   f369497, 141.5 x 89.1  sign-off   +58.9      0         +10.1                0    release bars, clean clone
29a  f369497, 141.5 x 89.1  routed     -90.8      -9,776                               1.2's layout at 1.111 ns
29b  e754990, 141.5 x 89.1  placed     -0.2       -0.2                                 1.111 ns, ideal clock
29b  e754990, 141.5 x 89.1  tree       +47.1      0                                    1.111 ns
29b  e754990, 141.5 x 89.1  global     +15.1      0                                    1.111 ns
29b  e754990, 141.5 x 89.1  ECO 40 ps  +38.2      0         +10.1                0    1.111 ns, 29 cells
29b  e754990, 141.5 x 89.1  sign-off   +46.2      0         +10.1                0    900 MHz SIGNOFF PASS
29c  5f738b8, 141.5 x 89.1  ECO 40 ps  +34.4      0         +10.2                0    G1 fix, no VT step
29   230e4f9, 141.5 x 89.1  placed     -17.8      -116.9                               1.111 ns, ideal clock
29   230e4f9, 141.5 x 89.1  tree       +25.7      0                                    1.111 ns
29   230e4f9, 141.5 x 89.1  global     +16.6      0                    13              1.111 ns
29   230e4f9, 141.5 x 89.1  ECO 40 ps  +34.4      0         +10.2                0    16 cells, 797 VT swaps
29   230e4f9, 141.5 x 89.1  sign-off   +40.4      0         +10.2                0    900 MHz PASS, 51.4 %
29   230e4f9, 141.5 x 89.1  sign-off   +179.4     0         +10.2                0    800 MHz PASS, 51.4 %
30   f958f63, 141.5 x 89.1  sign-off   +40.4      0         +10.2                0    release bars, clean clone
30   f958f63, 141.5 x 89.1  sign-off   +179.4     0         +10.2                0    800 MHz, release bars
30m  1.3's layout           spare ECO  -356.0               +137.0               0    packer's group
30n  1.3's layout           spare ECO  -214.8               +122.1               0    B pipe's group, adopted
30o  1.3's layout           spare ECO  -246.4               +120.3               0    B pipe's group
30q  1.3's layout           spare ECO  -230.0               +77.9                0    muxes, not kept
30r  1.3's layout           spare ECO  -193.2               +76.2                0    muxes, not kept
30s  1.3's layout           spare ECO  -180.0               +88.6                0    muxes, not kept
30t  1.3's layout           spare ECO  -195.2               +93.6                0    muxes, not kept
31a  270b4a3, 141.5 x 89.1  sign-off   -182.2     -15,570   +10.2                0    ECO, 900 MHz, OPEN
31b  270b4a3, 141.5 x 89.1  sign-off   -43.2      -451.7    +10.2                0    ECO, 800 MHz, OPEN
31c  6ffe59b, 141.5 x 89.1  sign-off   -182.2     -15,570   +10.2                0    chip-feed goals unrun
31d  52fabfc, 141.5 x 89.1  sign-off   -182.2     -15,570   +10.2                0    own checks' line wrong
31   38b9fc7, 141.5 x 89.1  sign-off   +40.4      0         +10.2                0    1.3, 900 MHz, PASS
31   38b9fc7, 141.5 x 89.1  sign-off   +179.4     0         +10.2                0    1.3, 800 MHz, PASS
31   38b9fc7, 141.5 x 89.1  sign-off   -182.2     -15,570   +10.2                0    ECO, 900 MHz, FAIL
31   38b9fc7, 141.5 x 89.1  sign-off   -43.2      -451.8    +10.2                0    ECO, 800 MHz, FAIL
32a  ff574ec, 141.5 x 89.1  ECO 40 ps  +41.7      0         +10.2                0    16 cells, 1.3's layout
32a  ff574ec, 141.5 x 89.1  sign-off   +40.4      0         +10.2                0    partial, 4 threads
32b  55cbb24, 141.5 x 89.1  routed     not timed                       14        0    hold margin alone
32c  55cbb24, 141.5 x 89.1  ECO 40 ps  +45.6      0         +10.2                0    17 cells, SRAM lead
32c  55cbb24, 141.5 x 89.1  sign-off   +51.4      0         +10.1                0    partial, 4 threads
32d  13429ec, 141.5 x 89.1  ECO 40 ps  +45.7      0         +10.2                0    18 cells, route hook
32d  13429ec, 141.5 x 89.1  sign-off   +49.5      0         +10.2                0    partial, 4 threads
32h  eea4e2f, 141.5 x 89.1  routed     +28.1      0                                   retimed sign, 4 threads
32h  eea4e2f, 141.5 x 89.1  sign-off   +33.9      0         +10.1                0    ECO read SDC early
32h  ef70dbc, 141.5 x 89.1  sign-off   +42.3      0         +10.2                0    SDC read after SPEF
32i  d089a0c, 141.5 x 89.1  ECO 40 ps  +41.7      0         +10.2                0    pin plan, 1.3's RTL
32n  3189783, 141.5 x 89.1  ECO 40 ps  +48.5      0         +10.5                0    spare lattice, 1.3's RTL
32q  3189783, 141.5 x 89.1  sign-off   +50.1      0         +10.5                0    partial, 4 threads
32r  58e0251, 141.5 x 89.1  ECO 40 ps  +40.3      0         +10.2                0    all changes, 4 threads
32r  58e0251, 141.5 x 89.1  sign-off   +41.9      0         +10.2                0    partial, 4 threads
33a  242a4c3, 141.5 x 89.1  sign-off   +42.8      0         +10.1                0    900 MHz, workspace
33a  242a4c3, 141.5 x 89.1  sign-off   +181.8     0         +10.1                0    800 MHz, workspace
33b  004de94, 141.5 x 89.1  sign-off   +42.8      0         +10.1                0    900 MHz, PASS, record
33b  004de94, 141.5 x 89.1  sign-off   +181.8     0         +10.1                0    800 MHz, PASS, record
33   dc5f521, 141.5 x 89.1  sign-off   +42.8      0         +10.1                0    1.5, 900 MHz, PASS
33   dc5f521, 141.5 x 89.1  sign-off   +181.8     0         +10.1                0    1.5, 800 MHz, PASS
34w  13c90bb, 141.5 x 89.1  sign-off   +41.7      0         +10.7                0    900 MHz, record, 51.8 %
34w  13c90bb, 141.5 x 89.1  sign-off   +180.7     0         +10.7                0    800 MHz, record
35   fbd0be6, 141.5 x 89.1  sign-off   +41.7      0         +10.7                0    1.6, 900 MHz, PASS
35   fbd0be6, 141.5 x 89.1  sign-off   +180.7     0         +10.7                0    1.6, 800 MHz, PASS
c1   1.6 RTL, 127.2 x 78.8  global     +10.6      0                    57             compact, fence 2.0 : 1
c1a  1.6 RTL, 127.2 x 78.8  global     +16.4      0                    20             fence 2.4 : 1
c1b  1.6 RTL, 127.2 x 78.8  global     +7.5       0                    45             density 0.66
c2   1.6 RTL, 127.2 x 78.8  routed                                               216  A high's pin edge
c3   1.6 RTL, 127.2 x 78.8  global     +17.9      0                    26             M5 track offsets
c3   1.6 RTL, 127.2 x 78.8  routed     +29.5      0                              0
c4   1.6 RTL, 127.2 x 78.8  global     +11.6      0                    22             L2, L3, split taps
c4   1.6 RTL, 127.2 x 78.8  routed     +17.0      0                              0
c4   1.6 RTL, 127.2 x 78.8  ECO 40 ps  +41.5      0         +10.2                0    flow's own timing
36w  0caf483, 127.2 x 78.8  sign-off   +42.2      0         +10.2                0    compact, 900 MHz, 64.5 %
36w  0caf483, 127.2 x 78.8  sign-off   +181.2     0         +10.2                0    compact, 800 MHz, record
36   6bc332a, 141.5 x 89.1  sign-off   +41.7      0         +10.7                0    1.6, 900 MHz, PASS
36   6bc332a, 141.5 x 89.1  sign-off   +180.7     0         +10.7                0    1.6, 800 MHz, PASS
36   6bc332a, 127.2 x 78.8  sign-off   +42.2      0         +10.2                0    compact, 900 MHz, PASS
36   6bc332a, 127.2 x 78.8  sign-off   +181.2     0         +10.2                0    compact, 800 MHz, PASS
g0   1.6 layout at 1 GHz    extracted  -71.0      -37,459                             release 1.6 timed at 1.0 ns
g1   1.6 RTL at 1.0 ns      placed     -82.5      -4,442                              stopped in the tree step
g2   1.6 RTL at 1.0 ns      tree       -82.7      -4,682                              repair taken back
g2   1.6 RTL at 1.0 ns      global     -79.6      -4,568                              scan enable at 285 ps
g3   1.6 RTL at 1.0 ns      placed     -5.9       -12.5     -13.6                     scan enable at 431 ps
g3   1.6 RTL at 1.0 ns      tree       +14.6      0         -1.6
g3   1.6 RTL at 1.0 ns      global     +14.5      0         -5.4       21
g3   1.6 RTL at 1.0 ns      routed     +31.5      0                              0    flow's own extraction
g3   1.6 RTL at 1.0 ns      ECO 20 ps  +20.0      0         +10.1                0    all swaps taken back
g3   1.6 RTL at 1.0 ns      sign-off   +20.4      0         +10.2                0    1 GHz, no record row
g4   1.6 RTL at 1.0 ns      ECO 20 ps  +20.0      0         +9.9                 0    reference leaf kept
37w  6ade4d2, 141.5 x 89.1  sign-off   +20.2      0         +10.4                0    1 GHz, 51.8 %, record
37   8bac81d, 141.5 x 89.1  sign-off   +41.7      0         +10.7                0    1.6, 900 MHz, PASS
37   8bac81d, 141.5 x 89.1  sign-off   +180.7     0         +10.7                0    1.6, 800 MHz, PASS
37   8bac81d, 127.2 x 78.8  sign-off   +42.2      0         +10.2                0    compact, 900 MHz, PASS
37   8bac81d, 127.2 x 78.8  sign-off   +181.2     0         +10.2                0    compact, 800 MHz, PASS
37   8bac81d, 141.5 x 89.1  sign-off   +20.2      0         +10.4                0    1 GHz, PASS
38   68f0fc7, 141.5 x 89.1  sign-off   +41.7      0         +10.7                0    1.6, 900 MHz, PASS
38   68f0fc7, 141.5 x 89.1  sign-off   +180.7     0         +10.7                0    1.6, 800 MHz, PASS
38   68f0fc7, 127.2 x 78.8  sign-off   +42.2      0         +10.2                0    compact, 900 MHz, PASS
38   68f0fc7, 127.2 x 78.8  sign-off   +181.2     0         +10.2                0    compact, 800 MHz, PASS
38   68f0fc7, 141.5 x 89.1  sign-off   +20.2      0         +10.4                0    1 GHz, PASS
40   a55cdc9, 141.5 x 89.1  sign-off   +42.4      0         +9.6                 0    1.6, 900 MHz, PASS
40   a55cdc9, 141.5 x 89.1  sign-off   +181.4     0         +9.6                 0    1.6, 800 MHz, PASS
40   a55cdc9, 127.2 x 78.8  sign-off   +42.7      0         +10.7                0    compact, 900 MHz, FAIL
40   a55cdc9, 127.2 x 78.8  sign-off   +181.7     0         +10.7                0    compact, 800 MHz, FAIL
40   a55cdc9, 141.5 x 89.1  sign-off   +19.7      0         +10.2                0    1 GHz, FAIL
41   c55da9b, 141.5 x 89.1  sign-off   not run                                        --record refused, stopped
41b  68f0fc7 at 1.0 ns      global                                                    release 1.9's, 51.8 %
41c  1.6 RTL at 1.0 ns      global                                                    lead 20 ps, 52.2 %
41d  1.6 RTL at 1.0 ns      ECO 23 ps  +23.3      0         +9.8                 0    hold missed only, 51.8 %
41e  1.6 RTL at 1.0 ns      ECO 23 ps  +23.3      0         +6.7                 0    also after the tree, 51.7 %
41f  1.6 RTL at 1.0 ns      sign-off   +23.7      0         +10.2                     41d, slack and power only
41g  c55da9b, 141.5 x 89.1  sign-off   +42.4      0         +9.6                 0    1.6, 900 MHz, record
41g  c55da9b, 141.5 x 89.1  sign-off   +181.4     0         +9.6                 0    1.6, 800 MHz, record
41g  c55da9b, 127.2 x 78.8  sign-off   +42.7      0         +10.7                0    compact, 900 MHz, record
41g  c55da9b, 127.2 x 78.8  sign-off   +181.7     0         +10.7                0    compact, 800 MHz, record
41g  c55da9b, 141.5 x 89.1  sign-off   +23.7      0         +10.2                0    1 GHz, record, 51.8 %
42   c55da9b, 141.5 x 89.1  sign-off   +42.4      0         +9.6                 0    1.6, 900 MHz, PASS
42   c55da9b, 141.5 x 89.1  sign-off   +181.4     0         +9.6                 0    1.6, 800 MHz, PASS
42   c55da9b, 127.2 x 78.8  sign-off   +42.7      0         +10.7                0    compact, 900 MHz, PASS
42   c55da9b, 127.2 x 78.8  sign-off   +181.7     0         +10.7                0    compact, 800 MHz, PASS
42   c55da9b, 141.5 x 89.1  sign-off   +23.7      0         +10.2                0    1 GHz, PASS
===  =====================  =========  =========  ========  =========  ========  ===  ======================

Run 1 is the top with its memories and no datapath, run 4 the routed run 3
with the grid of the power grid record, timed on extracted parasitics. Runs 2
to 7 used working copies of the RTL at the times given, run 8 the commit
named. Runs 7 to 9 synthesize at high effort with 5 % more derate, and run 9
repairs setup on the global placement. Run 10 adds a buffer at each scan
output and the grid's new via pitch, and run 11 is the same flow from a
clean build by ``make signoff``, with the ECO stage; it gave run 10's
figures exactly. The ECO rows give slack on sign-off's extraction before the
repair (setup) and on the flow's after it (hold); the last one used a margin
of 8 ps under a variant of its own. The file ``signoff.csv`` holds the main
figures of run 11 and is written by sign-off itself (``make signoff
SIGNOFF_ARGS=--record``); its record check holds later runs to them. Run 11
was repeated by ``make signoff`` on a clean clone of commit 824a671, with the
same verdict and figures.

Runs 12 to 14 carry the fixes of design review findings R14 and R15, made
after RTL freeze on the frozen outline. Run 12 is the unchanged flow, whose
sign-off failed only the record check, because runs/signoff.csv still held
run 11's figures. Run 13 raises the hold margin of the tree's repair and of
the ECO to 10 ps, and was not adopted. Run 14 is run 12 built again by
``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit 7c1bebc,
which gave run 12's figures exactly and recorded them in runs/signoff.csv.
Run 15 is sign-off once more on that layout in the project's workspace, where
the lock and record checks also ran and passed.

Runs 16 and 17 order each scan chain by clock leaf after the tree, and run 17
also frees the kit's delay cells for hold repair. The unchanged flow on commit
c3c7f57 first gave run 14's layout again. Their overflow is that of global
routing, and their sign-off rows come from the slack, electrical, power and
placement checks alone. The last row of run 17 is its ECO with a hold margin
of 10 ps, which was not adopted. Runs 18 and 19 are the unchanged flow and
the changes of run 17 on the later commit 8c8ef12.

Run 20 is the register file change of design review finding R13 with the
fixes of findings F1 to F5, the chain order by clock leaf and the delay cells
of run 19, and two changes of its own. The floorplan's setup repair, which
reads no list of cells to avoid, had taken 5,500 flip-flops to RVT and sized
1,000 cells down to the platform's xp cells on the new RTL; it now gets the
list in a hook of its own. The ECO keeps 10 ps of hold, which cost 13 cells.
Its sign-off row is a full run in the project's workspace with ``--record``,
whose figures are now in runs/signoff.csv. Run 21 is ``make signoff
SIGNOFF_ARGS=--record`` on a clean clone of commit f15c211, which rebuilt run
20's layout from nothing and gave its figures exactly, with every own check
passing. Run 22 is sign-off with its release bars on the layout of run 20
and its views, in the project's workspace, whose faults and rebuilt views
are in the release record. Run 23 is ``make signoff SIGNOFF_ARGS=--release``
on a clean clone of the release commit 8d6b2a0, which gave run 22's
figures and views exactly.

Runs 24a to 24c are development runs of release 1.1 at four threads, which
add the spare cells. Run 24a has the spares, and run 24b is the same flow
without them, which gave run 20's figures exactly. Run 24c is run 24a's
layout through the ECO at a setup margin of 40 ps, which is adopted. Their
sign-off rows come from runs of some checks only (run record "Spare cells
for metal-only ECOs").

Runs 24d and 24e are development runs of the power grid for the chip feed,
without the spare cells. Their sign-off rows come from the slack,
electrical, grid, routing, drc and placement checks. Run 24d failed the
deck's rule M5.W.3 on the rail stacks, and run 24e is the grid of the
record, with a chip-feed drop of 1.26 % on VSS and 1.01 % on VDD.

Run 25 is ``make signoff SIGNOFF_ARGS=--record`` in the project's workspace
on the merged release 1.1, with the power grid of run 24e, the spare cells
and ECO margin of run 24c and the shift mode models, at 8 threads. Every
check passed but the rebuilt check, since the committed views were still
those of release 1.0, and its figures went into runs/signoff.csv. Its views
were then committed. Run 26 is ``make signoff SIGNOFF_ARGS=--release`` on a
clean clone of the release commit c437cba, which gave SIGNOFF PASS, every
own check and the chip-feed goal passing, and run 25's figures and views
exactly (run record "Releases under the release bars").

Runs 27 and 28 are those of release 1.2 (run records "SRAM reads without
held data (ECO)" and "Releases under the release bars").

Runs 29a to 29c and 29 are those of release 1.3, the 900 MHz grade, at 8
threads (run record "The 900 MHz grade"). Every slack in them is at 1.111 ns
but the last row's. Run 29a times release 1.2's routed layout at 1.111 ns on
the flow's extraction with the path-class report. Run 29b builds the folded
RTL of release 1.2 with the layout's constraints at 1.111 ns, and its
sign-off at 900 MHz (with ``--record``, later replaced) passed every check.
Run 29c is the RTL with the fix of design review finding G1, before the
timing ECO gained its threshold-voltage step. Run 29 is the flow of commit
230e4f9 from a clean build folder (``make flow-clean``, ``flow-final``,
``eco`` and ``views``) and sign-off of both grades with ``--record`` in the
project's workspace, whose figures are in runs/signoff.csv. Slack before the
tree is on an ideal clock, and the ECO rows give setup on sign-off's
extraction before the repair and hold after it. Run 30 is ``make signoff
SIGNOFF_ARGS=--release`` on a clean clone of the release commit f958f63,
which gave run 29's figures and views exactly (run record "Releases under
the release bars").

Runs 30b to 30p are development runs of release 1.4 at 8 threads, and some
at 4. Runs 30b to 30e are the freeing simulation's (run record
"Simulations of the result line freeing"), and runs 30d to 30l the sign
patch's bench, coverage and fault runs (run record "Sign of an overflowed
zero result"), whose names the two records share for different runs. Runs
30m to 30o are the three spare-cell structures of the metal-only ECO on the
workspace's build of release 1.3, with setup at SS and hold at FF of the
changed paths at 1.111 ns on the flow's extraction, and run 30p is the
frozen check with every signal layer held (run record "Metal-only ECO with
spare cells"). Runs 30q to 30t are four further structures with a mux
behind each sign gate, whose scripts were not kept. Runs 31a and 31b are the ECO's configurations at both grades
with ``--record`` in the project's workspace, whose figures are in
runs/signoff.csv. Their verdict is SIGNOFF OPEN, with setup listed in
signoff/pending. Run 31c was ``make signoff SIGNOFF_ARGS=--release`` on a
clean clone of commit 6ffe59b, which failed only the chip-feed run's goals.
Run 31d, on commit 52fabfc, passed every own check but printed them as
failed, since one flag held both the verdicts and the own checks. Run 31 is
the same on a clean clone of the release commit, named in the README (run record "Releases under the release bars"). Under the release
bars the pending setup of the ECO fails its configurations, whose other
checks pass.

Runs 32a to 32d are development runs at 4 threads on release 1.3's RTL (run
record "Hold delay on the memory inputs"). Run 32a is the unchanged flow and
gives release 1.3's netlist again. Run 32b keeps setup slack in hold repair
after the tree alone, run 32c also clocks the stream SRAMs ahead, and run 32d
also moves the repair on the global routes into a hook. Their sign-off rows
ran the parasitics and slack checks at the 900 MHz grade, and for run 32d
the clocks and electrical checks too.

Runs 32e to 32h are the sign rule in the RTL, retimed (run record "Sign rule
in the RTL, retimed"). Run 32h is its layout at 4 threads, timed by sign-off
after the timing ECO before and after the ECO read its constraints again on
the extraction. Runs 32i to 32k hold release 1.3's pins by the pin plan, on
release 1.3's RTL (run record "Release 1.3's pins held"), and runs 32m to
32q spread the spares over the rows, also on release 1.3's RTL (run record
"Spare cells spread over the rows"). Run 32r is the first layout with every
change of release 1.5, at 4 threads. Run 33a is ``make signoff`` in the
project's workspace at 8 threads, which failed only the rebuilt check,
because the views of release 1.4 were still committed, and the faults,
whose copies of the project filled the disk with release 1.3's checkout.
Run 33b is sign-off of run 33a's layout at both grades with ``--record``
and the views committed, which gave SIGNOFF PASS at both grades with every
fault caught and wrote its figures to runs/signoff.csv. Run 33 is ``make
signoff SIGNOFF_ARGS=--release`` on a clean clone of the release commit of
release 1.5, named in the README (run record "Releases under the release
bars"), which gave SIGNOFF PASS at both grades with every own check passing.

Runs 34v0 to 34v9 are development runs of release 1.6's threshold voltage
plan at 4 threads, on a copy of run 33's routed layout before the ECO and
sign-off's extraction of it (run record "Threshold voltage plan"). Their
names are longer than the table's first column, so they are not in it.
Sign-off's slack, electrical and power checks at the 900 MHz grade gave
setup of +41.9, +41.9, +43.2 and +42.7 ps and hold at FF of +10.1, +10.0,
+10.0 and +10.0 ps for runs 34v1, 34v5, 34v8 and 34v9, with no DRC or
routing check run. Run 34v9 is the stage as committed.

Runs 34c1 and 34c2, 34p1 to 34p5, 34r1 to 34r6 and 34k1 and 34k2 are
development runs of release 1.6's port comparison, power report, clock
gating and design review (run records "Port comparison with release 1.5",
"Release 1.5's power on workload and idle" and "SRAM clock gates and idle
unit gates", and the design review). Runs 34a2 to 34a12 are development runs
of release 1.6's layout in the workspace at 8 threads: each ran ``make
eco`` on the flow's routed layout and sign-off's slack, electrical, clock
and power checks at the 900 MHz grade (run record "Threshold voltage plan",
section Release 1.6's layout). Run 34w is a clean rebuild of the layout in
the workspace on the RTL and flow of commit 13c90bb, with the views
committed and sign-off at both grades with ``--record``, which wrote
runs/signoff.csv. Every check passed but the faults, since the fault of
release 1.1's reads no longer applied to the RTL with the design review's
assertions (regenerated in 8676b39 and seen to fail the bench again, run
34f1). Run 35 is ``make signoff SIGNOFF_ARGS=--release`` on a clean clone
of the release commit of release 1.6, named in the README (run record
"Releases under the release bars"). Run 34x1, after run 35, tried the
strongest tree buffer for the stream SRAMs' early clock taps (run record
"Hold delay on the memory inputs", section Release 1.6), and was not taken.

Runs c1 to c4 are development runs of release 1.7's compact derivative, the
second layout of release 1.6's RTL in four fifths of the die, at 8 threads
but for c1a and c1b at 4 (run record "Compact derivative"). Their setup is
the flow's own at 900 MHz. Run c4's ECO row is the flow's timing after the
ECO's two rounds. Run 36w is sign-off of run c4's layout, rebuilt from
nothing under the flow variant ``compact`` with equal routed files, at both
grades in the workspace with ``--record``, on the flow and settings of
commit 0caf483, with its views committed. It wrote the derivative's rows of
runs/signoff.csv, and release 1.6's rows stay those of run 34w.
Run 36 is ``make signoff SIGNOFF_ARGS=--release`` on a clean clone of the
release commit of release 1.7, named in the README, which built and signed
off both layouts (run record "Releases under the release bars").

Runs g0 to g4 are development runs of release 1.8's 1 GHz grade, the third
layout of release 1.6's RTL, synthesized at 1.0 ns in release 1.6's outline
(run record "1 GHz grade"). Their setup is at 1,000 ps, by the path classes
of the functional mode before the ECO and by the ECO's own timing on
sign-off's extraction after it. Run g0 is release 1.6's routed layout
timed at 1.0 ns. Run g4 repeats run g3's ECO on the same routed layout. Run
37w is sign-off of run g4's layout in the workspace with ``--record``, on
the flow and settings of commit 6ade4d2, with its views committed in ec35aef. It wrote
the grade's rows of runs/signoff.csv. Run 37 is ``make signoff
SIGNOFF_ARGS=--release`` on a clean clone of the release commit of release
1.8, named in the README, which built and signed off the three layouts in
1 h 56 min 26 s (run record "Releases under the release bars").

Run 38 is ``make signoff SIGNOFF_ARGS=--release`` on a clean clone of commit
68f0fc7, the release commit of release 1.9, which rebuilt and signed off the
three layouts with run 37's figures and built, checked and simulated each
layout's scan patterns, in 1 h 40 min 20 s. Workspace run 38w and the
development runs t1 to t5 of the pattern generator are recorded in the run
record "Scan patterns and tests".

Run 40 is ``make signoff SIGNOFF_ARGS=--release`` on a clean clone of commit
a55cdc9, the release commit of release 1.10, which rebuilt the three layouts
with the mended packer and the derated SRAM checks. Release 1.6's layout
signs off at both grades; the compact derivative and the 1 GHz grade fail
sign-off's ``faults`` check (run record "SRAM check derate and finals", with
runs 39a to 39n and run 39).

Records
=======

The runs that decided something have records of their own, as listed in the
following table.

============================  ==========  ==========================================================
Record                        Runs        Decision
============================  ==========  ==========================================================
``outline.rst``               2, 3, 7, 8  core resized to 140.4 x 86.94 um, then to 141.48 x 89.1 um
``grt_hold.rst``              3           floorplan kept: 20 hold buffers at the memories
``power_grid.rst``            3, 4        narrow M8 straps off the rail stacks
``equivalence.rst``           3, 8        x of the RTL bound again once the reads past the end went
``checks.rst``                3           each own check of the flow seen to fail
``placed_timing.rst``         5 to 9      synthesis margin, then setup repair at placement
``routed.rst``                9           routed layout given to the full sign-off
``signoff_first.rst``         9, 10       scan output buffers, grid via pitch; drop with a top feed
``eco.rst``                   11          ECO on sign-off's parasitics, nothing to repair
``scan_shift.rst``            9, 10       every chain of the layout netlist flushed
``signoff_rtl_freeze.rst``    11          SIGNOFF PASS at RTL freeze from a clean checkout
``synthesis.rst``             first       planned size corrected to about 26,000 cells
``review_fixes.rst``          12, 13      review fixes laid out, hold margin kept at 5 ps
``signoff_final.rst``         14, 15      SIGNOFF PASS of the review fixes from a clean checkout
``hold_buffers.rst``          16 to 19    chains ordered by clock leaf, delay cells for hold
``closure.rst``               20, 21      register file change signed off, hold margin of 10 ps
``release.rst``               22 to 33    releases 1.0 to 1.5 under the release bars
``views_check.rst``           20, 24v     views committed and compared by sign-off, chip tree
                                          balanced to sign-off's mean clock arrival; shift mode
                                          models in files of their own
``spare_cells.rst``           24a to 24c  spare cells in six groups, ECO setup margin of 40 ps
``power_grid_chipfeed.rst``   24d, 24e    M9 straps every 5.4 um, V5 of several cuts, the
                                          macro's chip-feed drop held to 2.0 %
``sram_read_bench.rst``       27a to 27f  strict SRAM model, release 1.1 fails; stalls and
                                          pauses runs, fault on release 1.1's read logic
``sram_read_eco.rst``         27g to 27i  SRAM reads without held data by an ECO on release
                              and 27      1.1's routed layout, with a timing round
``grade_900.rst``             29a to 29c  the 900 MHz grade on one layout: path classes before
                              and 29      and after, the review's fix, SLVT kept where paths
                                          need it, both grades signed off
``freeing_sims.rst``          30b to 30e  design review G6 and G9 as the freeing simulation in
                                          make sims; release 1.2's freeing fails 6 of its 13
                                          runs, and two further faults fail its directed cases
``overflow_sign.rst``         30d to 30l  the sign rule of release 1.4 as a patch of RTL, model
                                          and case files; release 1.3's packer fails 4 runs
``metal_eco.rst``             30m to 30p  the sign rule in metal with two spares; setup missed
                              and 31      at both grades after three structures, M1 to M7 and
                                          V1 to V6 changed
``memory_hold.rst``           32a to 32d  stream SRAMs clocked ahead, hold repair keeps 125 ps
                                          of setup; memory-input hold cells from 66 to 1
``sign_retime.rst``           32e to 32h  sign rule in the RTL from whole-word flags, timing ECO
                                          reads the constraints after the extraction
``pin_plan.rst``              32i to 32k  release 1.3's pins from a committed plan, frozen check
                                          against release 1.3's rebuilt layout
``spares.rst``                32m to 32q  spares on a lattice, every kind within 20 um of every
                                          cell
``vt_plan.rst``               34v0 to     threshold swap by slack after the timing repair,
                              34v9, 34a2  standard-cell leakage from 0.2487 to 0.1175 mW;
                              to 34a12    swaps after the routing, second round of swaps only
``port_compare.rst``          34c1, 34c2  every port in every cycle of the twelve bench runs
                                          against release 1.5's RTL; a late ready fails it
``power.rst``                 34p1 to     release 1.5's power by class and unit, workload and
                              34p5, 34w   idle, and release 1.6's against it
``clock_gating.rst``          34r1 to     SRAM clock gates and idle gates in the RTL; 3,063
                              34r6, 34w   free-running flip-flops down to 329
``compact.rst``               c1 to c4,   the compact derivative in 10,480.1 um2: fence shape by
                              36w         global route, M5 track offsets of the SRAMs, SRAM clock
                                          taps split between tap and gate
``grade_1000.rst``            g0 to g4,   the 1 GHz grade in release 1.6's outline: an earlier tap
                              37w         for a short SRAM clock pin, the scan enable's layout
                                          budget, the port paths' reference leaf kept through the
                                          threshold swaps
``test.rst``                  t1 to t5,   scan patterns of the three layouts: the SAT search for
                              38w, 38     aborted faults, the memory patterns against the SRAM
                                          shadow, 98.31 %, 98.46 % and 98.27 % test coverage
``derate.rst``                39a to      packer finals queue sized to the hold, SRAM checks derated,
                              39n, 39,    split SRAM clock taps everywhere, ECO guard of 5 ps
                              40
``rebuild.rst``               41a to      spare fault through the fence's group, 1 GHz grade's hold
                              41g, 42     repair on the global routes kept to the endpoints that miss
                                          its margin, utilization 52.04 % down to 51.8 %
============================  ==========  ==========================================================
