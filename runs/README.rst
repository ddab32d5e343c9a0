Runs
====

One line for each run that decided something. Placement runs are at SS with 5% OCV and 28 ps
uncertainty, ideal clocks, scan flops swapped in. Later runs have propagated clocks; hold is
the worst of SS and FF, and DRC counts the router's markers.

===  ============  =========  ========  =========  =====  ========  ===  ===========  ===========================
run  level         stage      WNS (ps)  TNS (ps)   hold   overflow  DRC  cell area    record
===  ============  =========  ========  =========  =====  ========  ===  ===========  ===========================
1    ``slc_part``  synthesis  \-        \-         \-     \-        \-   \-           `first synthesis`_
2    ``slc_part``  placement  -18.5     \-         \-     6,342     \-   12,716 um2   `placement`_, channels open
3    ``slc_part``  placement  -11.6     -52.9      \-     0         \-   12,366 um2   `placement`_
4    ``slc_top``   placement  -193.8    -211,632   \-     0         \-   189,547 um2  `placement`_
5    ``slc_part``  placement  -123.9    -1,374.9   \-     \-        \-   12,729 um2   `placement`_, second round
6    ``slc_part``  placement  -71.8     -3,464.9   \-     \-        \-   12,809 um2   `placement`_, second round
7    ``slc_top``   placement  -83.6     -2,031.9   \-     \-        \-   193,416 um2  `placement`_, second round
8    ``slc_part``  placement  -5.6      -8.8       \-     \-        \-   12,840 um2   `placement`_, third round
9    ``slc_top``   placement  -133.1    -12,486.5  \-     \-        \-   193,907 um2  `placement`_, third round
10   ``slc_top``   placement  -27.4     -592.8     \-     \-        \-   194,148 um2  `placement`_, fourth round
11   ``slc_part``  tree       -270.6    -591.7     -229   \-        \-   \-           `clock tree`_, round 11, stopped
12   ``slc_part``  tree       0.4       0          -51    \-        \-   \-           `clock tree`_, round 12, stopped
13   ``slc_part``  tree       0.7       0          -85    0         \-   \-           `clock tree`_, round 13, stopped
14   ``slc_part``  routed     -27.6     -105.3     6.2    0         4    7,728 um2    `first pass`_, signed off: FAIL
15   ``slc_top``   tree       -265.0    -14,358.3  \-     0         \-   196,564 um2  `clock tree`_, `first pass`_
16   ``slc_top``   routed     -186.7    -36,720    -914   0         0    \-           `first pass`_, sign-off run partial
17   ``slc_part``  routed     -13.5     -22.3      1.8    0         0    7,522 um2    `second pass`_, signed off: FAIL
18   ``slc_part``  ECO        \-        \-         \-     \-        \-   \-           `second pass`_, withdrawn
19   ``slc_top``   tree       -308.7    -8,845.8   -201   \-        \-   197,357 um2  `clock tree`_, `second pass`_
20   ``slc_top``   gl. route  -352.0    -15,559.7  -40    0         \-   197,765 um2  `second pass`_
21   ``slc_top``   routed     -254.1    -14,470    -894   0         0    \-           `second pass`_, signed off: FAIL
22   ``slc_top``   tree       -310.2    -9,700.8   -311   \-        \-   \-           `clock tree`_, own trunk trial
23   ``slc_top``   tree       -289.7    -5,280.8   -363   \-        \-   \-           `clock tree`_, enable registers' buffers
24   ``slc_part``  ECO        \-        \-         \-     \-        \-   \-           `second pass`_, stopped in routing
25   ``slc_part``  tree       3.5       \-         29     \-        \-   \-           `clock tree`_, BUFx24 tree trial
26   ``slc_part``  tree       -5.8      \-         -10    \-        \-   \-           `clock tree`_, 60-register clusters
27   ``slc_part``  tree       -44.7     \-         -66    \-        \-   \-           `clock tree`_, tree of our own, no repair
28   ``slc_top``   tree       -1,119.3  \-         -81    \-        \-   \-           `clock tree`_, tree of our own, no repair
29   ``slc_part``  routed     -62.3     -735.2     -3.9   0         0    7,575 um2    `third pass`_, signed off: FAIL
30   ``slc_top``   gl. route  -102.9    -6,559.0   -467   0         \-   \-           `third pass`_, tree of our own
31   ``slc_part``  routed     -55.2     -905.8     -0.6   0         0    7,634 um2    `third pass`_, signed off: FAIL
32   ``slc_part``  tree       \-        \-         \-     \-        \-   \-           `fourth pass`_, hold margin 20 ps, stopped
33   ``slc_part``  routed     -75.9     -735.8     2.6    0         0    7,626 um2    `fourth pass`_, signed off: FAIL
34   ``slc_top``   gl. route  -137.1    -6,464.0   -214   0         \-   \-           `fourth pass`_, lockup latches
35   ``slc_part``  ECO        -111.6    -1,020     -15    \-        0    \-           `fourth pass`_, withdrawn
36   ``slc_top``   gl. route  -136.2    -920.9     10     0         \-   \-           `fourth pass`_, enable registers cloned
37   ``slc_part``  routed     -77.4     -786.7     2.6    \-        \-   \-           `correlation`_, run 33 timed again
38   ``slc_top``   tree       -1,062.3  \-         -114   \-        \-   \-           `clock tree`_, north entry trial, no repair
39   ``slc_part``  ECO        11.4      0          9.6    \-        0    7,622 um2    `ECO`_, wires kept
40   ``slc_part``  ECO        \-        \-         \-     \-        0    \-           `ECO`_, stopped at extraction
41   ``slc_part``  ECO        \-        \-         \-     \-        \-   \-           `ECO`_, newer constraints, stopped
42   ``slc_part``  tree       -36.5     \-         -34    \-        \-   \-           `clock tree`_, SLVT tree trial, no repair
43   ``slc_part``  tree       -150.8    \-         -86    \-        \-   \-           `clock tree`_, a driver for each branch, no repair
44   ``slc_part``  ECO        11.2      0          9.6    \-        0    7,623 um2    `ECO`_, timing and layout pass
45   ``slc_top``   gl. route  -55.7     -670.7     10     0         \-   \-           `fifth pass`_, north entry, trunk off M6 and M7
46   ``slc_part``  gl. route  \-        \-         \-     \-        \-   \-           `fifth pass`_, stopped
47   ``slc_part``  routed     -1.4      -1.4       3.2    0         0    7,518 um2    `fifth pass`_, signed off: OPEN
48   ``slc_part``  ECO        \-        \-         \-     \-        \-   \-           `fifth pass`_, DRT-1231, stopped
49   ``slc_part``  ECO        \-        \-         \-     \-        7    \-           `fifth pass`_, shorts and fillers, stopped
50   ``slc_part``  ECO        10.0      0          10.1   \-        7    \-           `fifth pass`_, seven shorts left, stopped
51   ``slc_part``  ECO        10.0      0          10.1   \-        7    7,520 um2    `sixth pass`_, run 50 signed off: PASS
52   ``slc_top``   gl. route  -55.8     -2,855.8   10     0         \-   \-           `sixth pass`_, routed partition's views, trunk on M4
53   ``slc_part``  ECO        \-        \-         \-     \-        7    \-           `sixth pass`_, every net routed again, stopped
54   ``slc_part``  gl. route  -5.8      \-         \-     0         \-   \-           `sixth pass`_, tree in zones
55   ``slc_part``  tree       \-        \-         \-     \-        \-   \-           `sixth pass`_, tree trial, not kept
56   ``slc_part``  tree       \-        \-         \-     \-        \-   \-           `sixth pass`_, tree trial, not kept
57   ``slc_part``  tree       \-        \-         \-     \-        \-   \-           `sixth pass`_, tree trial, not kept
58   ``slc_top``   gl. route  -46.3     -567.6     10     0         \-   \-           `sixth pass`_, trunk on M6 and M7
59   ``slc_part``  ECO        10.0      0          \-     \-        0    \-           `sixth pass`_, clear site beside new cells
60   ``slc_part``  ECO        10.0      0          10.1   \-        0    7,520 um2    `sixth pass`_, run 59 signed off: PASS
61   ``slc_top``   routed     \-        \-         \-     \-        \-   \-           `sixth pass`_, two router iterations (2,671 markers), stopped
62   ``slc_top``   gl. route  -17.8     -123.0     10     0         \-   \-           `sixth pass`_, balance on a global route
63   ``slc_top``   tree       \-        \-         \-     \-        \-   \-           `sixth pass`_, the tree step's route against the flow's
65   ``slc_part``  routed     -16.4     -16.4      -2.5   0         0    \-           `sixth pass`_, tree in zones, flow's final report
66   ``slc_part``  ECO        5.1       0          \-     \-        0    \-           `sixth pass`_, ECO on run 65
67   ``slc_part``  ECO        5.9       0          9.8    \-        0    7,523 um2    `sixth pass`_, run 66 signed off: PASS
68   ``slc_part``  hand-off   5.9       0          9.8    \-        0    7,523 um2    `sixth pass`_, hand-off signed off: PASS
69   ``slc_top``   routed     \-        \-         \-     \-        3    \-           `seventh pass`_, run 62 routed, Rect Only at the clock pin
70   ``slc_top``   tree       \-        \-         \-     \-        \-   \-           `seventh pass`_, lost with the machine, no figures
71   ``slc_part``  ECO        5.1       0          \-     \-        0    \-           `seventh pass`_, rebuilt from an empty build folder
72   ``slc_part``  hand-off   5.9       0          9.8    \-        0    \-           `seventh pass`_, run 71 signed off: PASS
73   ``slc_top``   tree       \-        \-         \-     \-        \-   \-           `seventh pass`_, rebuilt, latest register 523.6 ps; global route stopped
74   ``slc_part``  ECO        5.1       0          \-     \-        0    \-           `eighth pass`_, rebuilt again from an empty build folder
75   ``slc_part``  hand-off   5.9       0          9.8    \-        0    7,523 um2    `eighth pass`_, run 74 signed off: PASS
76   ``slc_top``   routed     -24.3     -43.9      \-     0         0    \-           `eighth pass`_, flow's final report; routed in 22 min
77   ``slc_top``   routed     -24.2     -43.8      -404   \-        10   \-           `eighth pass`_, run 76 signed off: FAIL
78   ``slc_top``   routed     -24.2     -43.8      -89    \-        \-   \-           `eighth pass`_, run 77's slack check, shift constraints mended
79   ``slc_top``   routed     -50.7     -201.7     -76    0         0    \-           `eighth pass`_, trunk at three times the width, signed off: FAIL, DRC clean
80   ``slc_top``   routed     -60.4     -182.6     -22    0         0    \-           `ninth pass`_, flow's final report; run 79 again with the placed abstract mended
81   ``slc_top``   ECO        12.9      0          3.7    \-        0    \-           `ninth pass`_, the top's ECO on run 79; sign-off's timing checks (run 82): slack and clocks pass, 10 slew pins
82   ``slc_top``   ECO        12.9      0          3.7    \-        \-   \-           `ninth pass`_, run 81's sign-off, parasitics, slack, clocks and electrical only
83   ``slc_top``   ECO        -428.3    -6,286.9   -13    \-        466  \-           `ninth pass`_, ECO on run 80 with splits into the partitions: failed
84   ``slc_top``   ECO        16.6      0          \-     \-        0    \-           `ninth pass`_, ECO on run 80, the ECO's own report with sign-off's parasitics
85   ``slc_top``   gl. route  \-        \-         \-     0         \-   \-           `ninth pass`_, grid of `IR grid`_ and tree of `tree balance`_ from the floorplan; stopped in global route
86   ``slc_top``   routed     16.6      0          5.1    \-        0    7,935 um2    `ninth pass`_, run 84 signed off: FAIL on 1 slew pin and IR drop, 24 checks pass
87   ``slc_top``   routed     \-        \-         \-     0         0    \-           `ninth pass`_, run 80's placement through the new tree, no ECO
88   ``slc_top``   routed     -133.5    \-         -12    \-        \-   \-           `ninth pass`_, run 87's sign-off timing checks: skew 111.3 ps, setup at the register file
89   ``slc_top``   gl. route  \-        \-         \-     0         \-   \-           `tenth pass`_, new grid from the floorplan, run 80's tree: stalled after hold repair
90   ``slc_top``   gl. route  \-        \-         \-     0         \-   \-           `tenth pass`_, as 89 with the views' pin slew limit: stalled after hold repair
91   ``slc_top``   routed     -43.3     -203.2     \-     0         0    \-           `tenth pass`_, run 90's placement, tap feed buffers; flow's final report; sign-off's ir check 1.77% / 1.88%
92   ``slc_top``   ECO        -89.3     -240.2     \-     \-        0    \-           `tenth pass`_, first ECO round on run 91, its own session with sign-off's parasitics
93   ``slc_top``   gl. route  \-        \-         \-     \-        \-   \-           `tenth pass`_, run 90's tree with congestion allowed: failed (EST-0005)
94   ``slc_top``   ECO        -5.9      -5.9       \-     \-        0    \-           `tenth pass`_, second ECO round on run 92, its own session with sign-off's parasitics
95   ``slc_top``   routed     -2.9      -2.9       4.3    \-        0    7,968 um2    `tenth pass`_, run 94 signed off: FAIL on port skew, clock slew at TT and one output; IR and slew pass
96   ``slc_part``  routed     -16.4     \-         \-     \-        0    \-           `eleventh pass`_, rebuilt by make from an empty build folder, flow route, then its ECO
97   ``slc_part``  routed     5.9       0          9.8    \-        0    7,523 um2    `eleventh pass`_, run 96's ECO signed off: PASS, run 75's figures
98   ``slc_top``   gl. route  \-        \-         \-     \-        \-   \-           `eleventh pass`_, commit 24d33d1's RTL, stopped in hold repair: its prefetcher fault was found
99   ``slc_top``   gl. route  \-        \-         \-     \-        \-   \-           `eleventh pass`_, commit 27162cb's RTL: the tree step's routes end congested after about 20 minutes each, global route fails (GRT-0116)
100  ``slc_top``   tree       \-        \-         \-     \-        \-   \-           `eleventh pass`_, run 99's placement with clock nets from M5: first tree route not ended after 20 minutes, stopped
101  ``slc_top``   gl. route  -24.0     -98.1      \-     0         \-   \-           `eleventh pass`_, run 99's netlist placed at 45% density: tree routes and global route clean
102  ``slc_top``   gl. route  -52.3     -2,963     \-     0         \-   \-           `eleventh pass`_, commits c22c32f and 7fee054 from synthesis: overflow-free, setup still on the origin clamp; stopped
103  ``slc_top``   gl. route  -34.4     -388.8     \-     0         \-   \-           `twelfth pass`_, commit 2b335b7 from synthesis: hold repair stuck at -55.8 ps under the prefetch gate's single feed; stopped
104  ``slc_top``   gl. route  -29.9     -125.2     \-     0         \-   \-           `twelfth pass`_, run 103's placement, feeds split: hold repair stuck at -66.1 ps, the root gate 120 um from its unit; stopped
105  ``slc_top``   routed     -3.0      -3.0       -10.9  0         0    \-           `twelfth pass`_, feeds split and root gates moved: hold repair met, flow's final report
106  ``slc_top``   ECO        5.6       0          0.7    \-        0    \-           `twelfth pass`_, first ECO round on run 105, sign-off's parasitics
107  ``slc_top``   ECO        2.5       0          8.4    \-        5    \-           `twelfth pass`_, second ECO round, sign-off's parasitics; five router markers at two new hold buffers
108  ``slc_top``   routed     2.5       0          8.4    \-        0    8,038 um2    `twelfth pass`_, run 107 signed off: FAIL only on stale pending rows, levels and the moved wire length
109  ``slc_top``   routed     2.5       0          8.4    \-        0    8,038 um2    `twelfth pass`_, run 107 signed off again: 29 checks pass, FAIL only on levels (run 110 ended during it)
110  ``slc_part``  routed     5.9       0          9.8    \-        0    7,523 um2    `twelfth pass`_, run 96's ECO signed off again after the top's RTL change: PASS
111  ``slc_top``   routed     2.5       0          8.4    \-        0    8,038 um2    `thirteenth pass`_, run 107 signed off after run 110: SIGNOFF PASS
112  ``slc_top``   routed     2.5       0          8.4    \-        \-   8,038 um2    `thirteenth pass`_, run 107's figures recorded (``--only`` with ``--record``)
===  ============  =========  ========  =========  =====  ========  ===  ===========  ===========================

Overflow is global route's. Number 64 was given to no run. The top's area counts the partitions. For the tree rounds 11 to
13, WNS and TNS are after the flow's repair at the tree and hold is the SRAM inputs' worst
before it; run 14's, 16's, 17's, 21's, 29's, 31's, 33's, 35's and 47's figures are sign-off's (35's from its timing checks alone), and runs 15, 19, 20, 22 to 26, 30, 34, 36 and 45 the flow's
(after the tree's repair, and after global route's repair); runs 27, 28, 42 and 43 are before any repair. Run 51's, 60's, 67's, 68's, 75's, 77's, 78's and 79's figures are sign-off's (77's DRC column counts sign-off's markers in its sample of windows), and run 51's DRC column counts the router's markers of run 50,
which sign-off's DRC and LVS do not find; runs 52, 58 and 62 are the global route step's final
report, run 54's WNS is global route's repair, runs 59's and 66's from the ECO's own session with
sign-off's parasitics, and run 65's from the flow's final report, which times a routed level
as sign-off does.
Runs 39 and 44 give sign-off's figures from its timing and electrical checks alone, and run 50 the ECO's own session with sign-off's parasitics of its routed database.

Other records: `release`_ (memory release), `CI gates`_ (bad inputs), `window guard`_ (model, full frames),
`lane credits`_ (bench, slice cycles), `mutants`_, `final RTL figures`_ (bench and unit tests on
the final RTL), `hand-off`_ (views and their read-backs).

.. _first synthesis: first-synthesis.rst
.. _placement: placement.rst
.. _clock tree: clock-tree.rst
.. _first pass: first-pass.rst
.. _second pass: second-pass.rst
.. _third pass: third-pass.rst
.. _fourth pass: fourth-pass.rst
.. _fifth pass: fifth-pass.rst
.. _sixth pass: sixth-pass.rst
.. _seventh pass: seventh-pass.rst
.. _eighth pass: eighth-pass.rst
.. _ninth pass: ninth-pass.rst
.. _IR grid: ir-grid.rst
.. _tree balance: tree-balance.rst
.. _release: release.rst
.. _CI gates: ci-gates.rst
.. _window guard: window-guard.rst
.. _lane credits: lane-credits.rst
.. _mutants: mutants.rst
.. _final RTL figures: final-rtl-figures.rst
.. _hand-off: handoff.rst
.. _ECO: eco.rst
.. _correlation: correlation.rst
.. _tenth pass: tenth-pass.rst
.. _eleventh pass: eleventh-pass.rst
.. _twelfth pass: twelfth-pass.rst
.. _thirteenth pass: thirteenth-pass.rst
