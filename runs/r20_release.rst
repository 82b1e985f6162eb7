R20: the release run of 1.1 with the gated clock hook-up
========================================================

R20 is a release run of Tonale-TPG 1.1 at commit 3bf8be8, which changes
only the late change's clock hook-up after R19 (commit bc6ed07). The build
folder started empty with a clean checkout of commit 4394d53, where the
closed levels were built to their GDS and views (the first two commands of
``flow/signoff.sh``). The checkout was then moved to commit 3bf8be8, whose
changes lie in the ECO's files only (``flow/eco_change.py``,
``flow/eco_change.tcl``, ``flow/eco_latency.tcl``, ``eco/flow.mk``) and in
documents, and ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran there:
the closed stages' stamps were unchanged, so the closed levels were not
rebuilt, and everything from the late change's ECO on was. The closed
slice and the closed top rebuilt byte for byte as in R19 (``final.def``
and ``final.v`` of both levels have R19's sha1).

Clock hook-up of the new flops
------------------------------

In R19, 40, 39 and 22 of the 86 new flops lay outside the closed slice's
range of their clock's latency at the slow, typical and fast corners. Two
causes were found:

- The eight parity registers of each SRAM word (``word_odd``) sat by the
  word's far read pins, 600 to 730 um from the registers of their gated
  tree, and their copied leaf drove that wire: up to 0.042 ns after the
  closed slice's latest register at the slow corner.
- ``clk_ring``'s tree has one root buffer, ``clkbuf_0_clk_ring``, with all
  eight places of its fanout taken, 310 um of wire from the port. Any new
  branch hangs on the port's net, and the ECO then reroutes that net. In
  the trials the closed ring registers moved by 0.015 to 0.027 ns at the
  slow corner, more than half of the closed range of 0.265 to 0.290 ns;
  one ``sg13g2_buf_8`` input at the root buffer's end of the port wire made
  the root buffer's stage 0.019 ns slower (0.119 to 0.138 ns).

Six trials of ``make eco-slice`` (THREADS=6, on R19's closed databases,
about 25 minutes each) were judged on ``reports/eco_clock.txt``:

=== ========================================== ============ ========== ================ =========== ==========
    Trial                                      Outside,     ``clk``    ``clk_ring``     Setup,      Hold,
                                               slow/typ/    max, slow  range, slow (ns) slow (ns)   fast (ns)
                                               fast         (ns)
=== ========================================== ============ ========== ================ =========== ==========
R19 ``nearest``                                40/39/22     1.557      0.235 to 0.332   +0.203      +0.058
b   ``model``: copies sized by the estimate    43/43/40     1.564      0.292 to 0.326   -0.013      +0.056
c   ``model``: leaf copies keep their master,  37/37/37     1.554      0.281 to 0.324   -0.092      +0.054
    the ring's root copy at the port
d   ``gated``: parity registers placed among   32/23/18     1.552      0.266 to 0.308   +0.171      +0.054
    their tree's, repeated data wire
e   as d, joins within 60 um of the leaf's     33/24/21     1.575      0.254 to 0.307   -0.061      +0.058
    buffer
f   as d, port trees offer only early leaves   22/16/9      1.557      0.267 to 0.312   +0.079      +0.048
=== ========================================== ============ ========== ================ =========== ==========

Setup and hold are the flow's final report of the ECO'd slice (the ECO
stage's own extraction), not sign-off's. The closed slice's ranges are
0.905 to 1.515 ns (``clk``) and 0.265 to 0.290 ns (``clk_ring``) at the
slow corner. In trials d to f all 42 new registers behind clock gates lay
inside the closed range at every corner. Trial f, the rule of commit
3bf8be8, also put the 16 new ``clk`` registers of ``u_detail`` inside it
(1.388 to 1.399 ns at the slow corner, against 1.538 to 1.552 ns in trial
d, where they had joined the latest leaves of ``clk``), so that every one
of the 59 new ``clk`` registers lay inside; the misses left are the ring's
new registers. The ``model`` hook-up's estimate was 0.05 to 0.07 ns early
on copies that drove spread registers after legalization, and 0.05 ns late
on the 450 um wire from the port to the ring's registers, which the
estimate puts on the clock wire's resistance; neither trial beat R19.

A seventh trial, g, ran trial f's rule with one edit to the ECO's route
step that is not in the flow: the 38 closed clock nets that the ECO loads
kept their wires, and only the new connections were routed (0 router
violations). It left 23, 12 and 9 new flops outside the range,
``clk_ring`` at 0.261 to 0.310 ns at the slow corner, and the flow's final
setup at -0.026 ns, so keeping the clock wiring did not bring the ring's
new flops inside.

Trials b and c repeated the parity registers' data wire with
``sg13g2_buf_4`` every 200 um; from trial d on, one ``sg13g2_buf_8`` sits
beside the cone's output and one more every 400 um, and the global-route
slack of the ECO after its repair rose from -0.003 ns to +0.130 ns.

The ECO of R20
--------------

R20's ECO (``make eco-slice`` inside ``make signoff``, THREADS=8) gave
trial f's figures to the digit. Each new flop's latency, after extraction
as the views are written, against the closed slice's models:

========================================== ============== ============== ==============
Slice, late change                         R18            R19            R20
========================================== ============== ============== ==============
``clk`` insertion, slow (ns)               0.912 to 2.038 0.917 to 1.557 0.918 to 1.557
``clk`` insertion, typical (ns)            0.584 to 1.312 0.588 to 1.001 0.589 to 0.995
``clk`` insertion, fast (ns)               0.402 to 0.894 0.405 to 0.688 0.405 to 0.692
``clk_ring`` insertion, slow (ns)          0.290 to 0.387 0.235 to 0.332 0.267 to 0.312
``clk_ring`` insertion, typical (ns)       0.193 to 0.264 0.149 to 0.225 0.167 to 0.208
``clk_ring`` insertion, fast (ns)          0.133 to 0.185 0.103 to 0.162 0.112 to 0.148
new flops outside the closed range,        not timed      40, 39, 22     22, 16, 9
slow, typical, fast
of which ``clk`` (59 flops)                not timed      19, 26, 12     0, 0, 0
buffers added to the clock trees           36             21             10
repeaters on the parity registers' data    0              0              61
other branch buffers on far or full nets   not counted    67             24
farthest new flop from its leaf buffer     171 um         817 um         189 um
scan chains 0 to 4                         364, 333,      343, 344,      343, 344,
                                           344, 332, 73   343, 343, 73   343, 343, 73
flat timing of the reassembled top,        +0.014 ns      +0.041 ns      +0.041 ns
fast hold
========================================== ============== ============== ==============

The closed slice's insertion delays are 0.905 to 1.515 ns (``clk``) and
0.265 to 0.290 ns (``clk_ring``) at the slow corner, 0.579 to 0.966 ns and
0.174 to 0.193 ns at the typical and 0.399 to 0.673 ns and 0.122 to
0.138 ns at the fast. R20's differ from them by +0.042 ns at most for
``clk`` and +0.023 ns for ``clk_ring`` (R19: +0.042 ns for both). The new
``clk_ring`` flops outside the range lie at most 0.022 ns late (the count
synchronizer's first stages, 0.302 to 0.310 ns at the slow corner, on a
branch copied onto the port's net, and ring stages that joined closed
leaves 29 to 87 um from the leaf buffer, up to 0.312 ns) and 0.010 ns
early (the void synchronizer, 0.167 ns typical and 0.112 ns fast). The
farthest flop is ``u_detail.fail_count[6]_reg``, 189 um from its copied
leaf buffer. ``eco_change.log`` counts the repeaters (``sg13g2_buf_8``)
and the other branch buffers (``sg13g2_buf_4``) together, 85 in R20; the
split is read from the ECO's edits (``eco_change/edits.txt``).

The ECO'd slice signed off with setup +0.165 ns and hold +0.050 ns (R19:
+0.287 ns and +0.062 ns), 274,110 um2 of cells and 20.54 mW. Sign-off's
frozen check counts 604 cells added, 4 removed, 14 resized and 5 moved
(R19: 600, 4, 4 and 2), with pins, pin order and outline unchanged, and
the ECO'd slice's abstract is R19's byte for byte.

Scan, models and sign-off
-------------------------

The scan chains and shift cycles are R19's::

   scan_shift: PASS tpg_slice from build/eco/tpg_slice, chains of 343 344 343 343 73 flops, 728 shift cycles, 14 s
   scan_shift: PASS tpg_top from build/eco/tpg_top, chains of 2032 2036 2032 2033 311 flops, 4112 shift cycles, 156 s
   scan_shift: the faulty copy is rejected as expected

``make handoff`` wrote the 20 views (190 MB) in 8 minutes, and ``make
check-models`` passed 4,146 items at three corners within 0.05 ns, the
worst a clock-to-output arc at -0.0029 ns, as in R19; its faulty copy was
rejected. The top's models give ``clk`` 1.660 to 2.644 ns and
``clk_ring`` 1.101 to 1.219 ns at the slow corner (R19: 1.659 to 2.645 ns
and 1.105 to 1.220 ns).

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ended after 119 minutes
on 15 cores, the closed levels' build not counted (134 minutes before it)::

   signoff: tpg_slice: SIGNOFF PASS tpg_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   signoff: tpg_top: SIGNOFF PASS tpg_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   signoff: tpg_slice_eco: SIGNOFF PASS tpg_slice_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   signoff: tpg_top_eco: SIGNOFF PASS tpg_top_eco: 31 passed; not applicable: rebuilt, faults, record
   signoff: PASS, four configurations, the own checks, their faulty copies, flat timing and scan shift of the reassembled top, and the hand-off models against flat timing

Each configuration's release run (``signoff run --release``, the command of
``make signoff-release``) was started by hand as soon as its record run had
ended:

============================ ========================= ==========================
Configuration                Record run                Release run
============================ ========================= ==========================
``tpg_slice``                SIGNOFF PASS, 29 checks   SIGNOFF PASS, 30 checks
``tpg_slice_eco``            SIGNOFF PASS, 30 checks   SIGNOFF PASS, 31 checks
``tpg_top``                  SIGNOFF PASS, 30 checks   SIGNOFF PASS, 31 checks
``tpg_top_eco``              SIGNOFF PASS, 31 checks   SIGNOFF PASS, 32 checks
============================ ========================= ==========================

============================== ============== ============== ==============
Figure (sign-off)              R18            R19            R20
============================== ============== ============== ==============
slice setup, hold (ns)         +0.413, +0.063 +0.413, +0.063 +0.413, +0.063
ECO'd slice setup, hold (ns)   +0.301, +0.015 +0.287, +0.062 +0.165, +0.050
ECO'd slice cell area (um2)    274,613        273,856        274,110
ECO'd slice power (mW)         20.59          20.59          20.54
top setup, hold (ns)           +0.040, +0.037 +0.040, +0.036 +0.040, +0.036
reassembled top setup, hold    +0.040, +0.037 +0.039, +0.036 +0.039, +0.041
reassembled top power (mW)     113.5          113.5          113.3
top IR drop                    0.184%         0.184%         0.184%
flat timing, reassembled top,  +0.014 ns      +0.041 ns      +0.041 ns
fast hold
============================== ============== ============== ==============

Flat timing passed 8 of 8 checks on the closed levels (``func`` slow setup
+0.072 ns, fast hold +0.041 ns) and on the reassembled top (+0.071 ns and
+0.041 ns). The late change's goals on the patched bench passed at both
levels (522 failing reads injected and counted, none of them returned
unzeroed, 52 counts and 27 void bits checked). Every own script passed and
rejected its faulty copy. CI (``.ci/run`` with an empty HOME, in a clean
clone) passed at commit 3bf8be8.
