Runs
====

Each row is one run of the flow at full size. Timing is at the slow corner
(slow_1p08V_125C) with 5% derates and 250 ps setup uncertainty, in the
``func`` mode unless noted. Before the clock tree the clocks are ideal and the
wires are estimated from placement, so hold is not judged yet. Overflow and
DRC counts come from routing. From R06 on, figures are the sign-off
command's own, with extracted parasitics, the slow corner at maximum RC and
hold at the fast corner at minimum RC.

====== ========= =========== ========= ============ ============ ========== ============ ========== =================
Run    Commit    Level       Stage     WNS (ns)     TNS (ns)     Hold (ns)  Overflow     DRC        Cell area (um2)
====== ========= =========== ========= ============ ============ ========== ============ ========== =================
R01    20aabd8+  tpg_slice   place     +0.051       0            not run    not run      not run    229,562
R01    20aabd8+  tpg_top     place     +0.336       0            not run    not run      not run    332,491
R02    bd7a9f8+  tpg_top     place     -1.009       -8.909       not run    not run      not run    347,068
R03    bd7a9f8+  tpg_top     place     +0.001       0            not run    not run      not run    not recorded
R04    76005c3   tpg_slice   place     +0.053       0            not run    not run      not run    229,574
R04    76005c3   tpg_top     place     -5.742       -8.188       not run    not run      not run    not recorded
R05    db1c6f3   tpg_top     place     +0.655       0            not run    not run      not run    313,354
R06    931cd15+  tpg_slice   final     -0.150       -0.572       +0.044     0            0          253,855
R07    931cd15+  tpg_slice   final     -0.225       -0.997       +0.043     0            0          254,435
R08    d24dd1d+  tpg_slice   final     +0.054       0            +0.081     0            0          259,800
R09    d24dd1d+  tpg_slice   final     -0.048 (1)   -0.062 (1)   +0.069 (1) 0            0          260,773
R10    13e091f   tpg_slice   final     +0.413       0            +0.063     0            0          261,294
R10    13e091f   tpg_top     route     not run      not run      not run    213          not run    not recorded
R11    13e091f+  tpg_top     route     not run      not run      not run    42           not run    not recorded
R12    00084b4   tpg_top     route     not run      not run      not run    0            not run    not recorded
R13    55c924d   tpg_slice   final     +0.413       0            +0.063     0            0          261,294
R14    157f58b   tpg_top     final     +0.072 (1)   0            +0.022 (1) 0            11 shorts  370,047
R15    2ed5581   tpg_slice   final     +0.413       0            +0.063     0            0          261,294
R15    520d1ed   tpg_top     final     -0.764       -3.376       -0.143     0            3          372,763
R15    ea2129b   tpg_top     final     -0.629       -2.542       -0.081     0            3          372,451
R16    187b43f   tpg_slice   final     +0.413       0            +0.063     0            0          261,294
R16    017a61c   tpg_top     route     +0.036 (2)   0            +0.138 (2) 7 (2)        724 (3)    388,175 (2)
R17    8dbdce0   tpg_top     final     -0.109       -0.109       +0.033     7 (2)        0          384,841
R17c   545fef0   tpg_top     final     +0.051 (1)   0            +0.026 (1) 7 (2)        0          not recorded
R17c   80043bd   slice ECO   final     +0.301       0            +0.015     0            0          274,613
R18    620568d   tpg_slice   final     +0.413       0            +0.063     0            0          261,294
R18    620568d   slice ECO   final     +0.301       0            +0.015     0            0          274,613
R18    620568d   tpg_top     final     +0.040       0            +0.037     7 (2)        0          384,667
R19    bc6ed07   tpg_slice   final     +0.413       0            +0.063     0            0          261,294
R19    bc6ed07   slice ECO   final     +0.287       0            +0.062     0            0          273,856
R19    bc6ed07   tpg_top     final     +0.040       0            +0.036     7 (2)        0          384,669
R20    3bf8be8   tpg_slice   final     +0.413       0            +0.063     0            0          261,294
R20    3bf8be8   slice ECO   final     +0.165       0            +0.050     0            0          274,110
R20    3bf8be8   tpg_top     final     +0.040       0            +0.036     7 (2)        0          384,669
R22    49d4df6   tpg_slice   final     +0.413       0            +0.063     0            0          261,294
R22    49d4df6   slice ECO   final     +0.165       0            +0.050     0            0          274,110
R22    96baf75   tpg_top     cts (4)   -0.432 (1)   -4.470 (1)   +0.177 (1) not routed   not run    383,882
R22    1b2e520   tpg_top     cts       +0.019 (1)   0            +0.150 (1) 14 (5)       not run    378,932
R22    49d4df6   tpg_top     route     not run      not run      not run    22 (5)       204 (6)    not recorded
R23    09c27d3   tpg_top     route     not run      not run      not run    22 (5)       12 (7)     not recorded
R24    9fad283   tpg_top     route     +0.222 (2)   0            -0.092 (2) 18 (5)       0          387,960 (8)
R25    4761840   tpg_slice   final     +0.413       0            +0.063     0            0          261,294
R25    4761840   slice ECO   final     +0.165       0            +0.050     0            0          274,110
R25    4761840   tpg_top     final     +0.314       0            +0.027     18 (5)       0          388,762 (9)
====== ========= =========== ========= ============ ============ ========== ============ ========== =================

(1) the flow's own report after extraction, where the run was not signed
off or sign-off gives no single figure. Sign-off passed the top's slack at
every mode and corner in R14. The DRC count of R15's top is sign-off's: one
short and two Metal2 spacing faults.

(2) on the global routes after repair, in the flow's merged mode; the
global route left 7 congested cells, which the repair cleared. The cell area
is the tree stage's. (3) detailed routing stopped at iteration 9, not
converging. (4) the global route did not converge and was stopped after
three rounds of 50 iterations. (5) congested cells of the flow's global
route, one track over each; 22 after antenna repair. (6) the detailed
router's violations after its tenth pass (26,159 after the first); the
route ended with the session. (7) after all 31 passes, before antenna
repair; the route after antenna repair was at 701 after four passes when
recorded. (8) R24's hold on the global routes
after repair left 4 endpoints at each corner to the ECO stage; the
congested cells are those of the last global route after antenna repair;
the cell area is the route stage's. (9) R24's route, through the ECO
stage with a clock tap, its rules round and a second ECO stage, signed off
(the flow's own final report: setup +0.119 ns, hold +0.028 ns).

A commit marked + ran on the working tree after that commit, with RTL or
settings that later commits took in with changes. Such a run cannot be
rebuilt exactly. R04 and R05 ran from clean checkouts.

Records of the runs that decided something:

- ``r01_first_placement.rst``: both levels through placement at full size.
- ``r02_top_strip.rst``: the sorter's compare stage and the height of the strip (R02, R03).
- ``r04_top_junction.rst``: the top's logic kept at the junction (R04, R05).
- ``r06_slice_signoff.rst``: the slice to GDS and its first full sign-off runs (R06, R07).
- ``r08_slice_rc_corners.rst``: the slice repaired at the sign-off wire corners, channel repeaters and the timing ECO (R08, R09).
- ``r10_signoff.rst``: the slice signed off, and the top's floorplan sized by global routing (R10 to R12).
- ``r14_top_signoff.rst``: the slice's sign-off at RTL freeze (R13) and the top routed to GDS and signed off (R14).
- ``r15_top_pins_scan.rst``: both levels rebuilt, the south pins kept clear of the straps, the scan segment after the slices and clock-slew repair (R15).
- ``r16_top_slew_clock.rst``: the top's flow slew limit, capacitance margin and clock splits, a detailed route that did not converge, and trials for the next run (R16).
- ``r17_top_closure.rst``: the top routed with the flow slew limit, its ECO margin, and the late change built as an ECO of the closed slice (R17, R17c).
- ``r18_release.rst``: the release run of 1.0, from a clean checkout: both levels, the late change and the reassembled top signed off (R18).
- ``r19_release.rst``: the release run of 1.1: the late change's new flops clocked from copies of nearby leaves, balanced scan chains, the top's second ECO round for slew and its timing models from flat timing (R19).
- ``r20_release.rst``: the release run of 1.1 with the gated clock hook-up of the late change's new flops, and the six trials that chose it (R20).
- ``r21_trials.rst``: trials of a tuned hook-up of the ring's new flops and a clock tuning step, not signed off (R21).
- ``r22_top_repair.rst``: the top's RTL repaired (configuration copy at an apply, start detection across ``rst_n``), both slices signed off again, and the top's rebuild (R22).
- ``r23_top_route.rst``: the repaired top's detailed route with 30 passes, where its last violations lie, placements of the code bus tried, and the slices' release runs (R23).
- ``r24_top_route.rst``: the repaired top routed to 0 violations, with delay cells as the code lanes' port cells and antenna repair on every global route (R24).
- ``r25_top_eco.rst``: the repaired top through its ECO stages, with a clock tap ahead of slice 0's detail returns and a second timing ECO (R25).
- ``f01_function.rst``: the testbench on the RTL as Yosys reads it, and from random starts.

Layout pictures after placement, from R04 (slice) and R05 (top):
``tpg_slice_place.png`` and ``tpg_top_place.png``; after routing, from R13
(slice, the same layout as R15's) and R25's final database (the repaired
top): ``tpg_slice_route.png`` and ``tpg_top_route.png``. The released slice and
top with the late change: ``tpg_slice_release.png`` from R20 and
``tpg_top_release.png`` from R19, whose picture R20 repeated byte for
byte.
