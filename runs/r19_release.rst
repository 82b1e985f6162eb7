R19: the release run of 1.1
===========================

R19 is the release run of Tonale-TPG 1.1: ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` from a clean checkout of commit bc6ed07 with an
empty build folder, then ``signoff run --release`` on the four
configurations of that build. ``make signoff`` now also shifts the scan
chains of the late change at both levels, writes the hand-off views and
compares the top's timing models with flat timing, each with its faulty
copy (``flow/signoff.sh``).

Release 1.1 keeps the closed design of 1.0. The closed slice rebuilt byte
for byte (``final.def`` and ``final.v`` have the sha1 of R18's), and the
top's stages up to routing are those of R18. What changed is the late
change's ECO, a second ECO round of the top and the top's hand-off models.

Clock of the ECO's new flops
----------------------------

R18's ECO hung each new flop on an existing leaf, or added a leaf buffer
beside it fed from the nearest tree net with room. Those nets were often a
gated tree's first net, far away, so the long new wires slowed the whole
branch, and the ECO'd slice's ``clk`` insertion delay reached 2.038 ns at
the slow corner against 1.515 ns closed.

The ECO now lets a new flop join a leaf with room within 100 um. Otherwise
it copies the nearest leaf's buffer, and the buffers above it where their
input net is full or far, onto the lowest input net with room that a tree
buffer or a port drives (``clone_branch`` in ``flow/eco_change.py``). Four
trials on R18's databases (``make eco-slice``, 22 minutes each) set the
rules, and a fifth stopped on a gated tree's full first net. They were
judged on ``reports/eco_clock.txt``, which times every new flop at each
corner after extraction, as the views are written:

========================================== ========================== ==========================
Trial                                      ``clk`` max, slow (ns)     ``clk_ring`` range, slow
========================================== ========================== ==========================
R18                                        2.038                      0.290 to 0.387
copies beside the flops, any input net     2.164                      0.185 to 0.315
copies spread from the input net           2.059                      0.195 to 0.329
no clock gate's net, sized copies          1.551                      0.234 to 0.350
as above, a far single copy at the flops   1.673                      0.235 to 0.337
R19 (copies sized by their wire)           1.557                      0.235 to 0.332
closed slice                               1.515                      0.265 to 0.290
========================================== ========================== ==========================

The first trials put copies on a clock gate's output. Its weak drive then
carried four more buffer inputs and slowed every closed register of the
gated tree from 1.458 ns to 1.90 ns (``u_buffer.bank_word[11]_reg``,
slow). A far branch now has one copy, at its input net, that drives the
wire to the flops. The first ``clk_ring`` copy above a leaf drives one
buffer, and its size follows its wire: a 560 um wire on ``sg13g2_buf_8``
left the ring's new registers at 0.350 ns, against 0.285 ns on
``sg13g2_buf_16``.

========================================== ============== ==============
Slice, late change                         R18            R19
========================================== ============== ==============
``clk`` insertion, slow (ns)               0.912 to 2.038 0.917 to 1.557
``clk`` insertion, typical (ns)            0.584 to 1.312 0.588 to 1.001
``clk`` insertion, fast (ns)               0.402 to 0.894 0.405 to 0.688
``clk_ring`` insertion, slow (ns)          0.290 to 0.387 0.235 to 0.332
``clk_ring`` insertion, typical (ns)       0.193 to 0.264 0.149 to 0.225
``clk_ring`` insertion, fast (ns)          0.133 to 0.185 0.103 to 0.162
buffers added to the clock trees           36             21
farthest new flop from its leaf buffer     171 um         817 um
new flops outside the closed range         not timed      40, 39, 22
scan chains 0 to 4                         364, 333,      343, 344,
                                           344, 332, 73   343, 343, 73
========================================== ============== ==============

The closed slice's insertion delays are 0.905 to 1.515 ns (``clk``) and
0.265 to 0.290 ns (``clk_ring``) at the slow corner, 0.579 to 0.966 ns and
0.174 to 0.193 ns at the typical and 0.399 to 0.673 ns and 0.122 to
0.138 ns at the fast. R19's differ from them by +0.042 ns at most, within
the 0.05 ns asked for at every corner. The counts of new flops outside the
closed range are for the slow, typical and fast corners; they lie at most
0.042 ns late and 0.031 ns early. The farthest flop is
``u_buffer.ram[0].word_odd[0]_reg``, 817 um from the copy that sits at the
gated tree's first net, and 727 um from the nearest register of its tree.
R18's farthest measure is the same one, on R18's ``final.odb``.

The ECO'd slice signed off with setup +0.287 ns and hold +0.062 ns (R18:
+0.301 ns and +0.015 ns), 273,856 um2 of cells and 20.59 mW. Sign-off's
frozen check counts 600 cells added, 4 removed, 4 resized and 2 moved, with
pins, pin order and outline unchanged.

Scan of the released design
---------------------------

The ECO stitches each new ``clk`` flop where it adds the least wire in a
chain that still has room for its share, so that chains 0 to 3 end at 343,
344, 343 and 343 flops. ``make signoff`` shifts every chain of the ECO'd
slice and of the reassembled top (``make check-scan-eco``) and rejects the
faulty copy at both levels::

   scan_shift: PASS tpg_slice from build/eco/tpg_slice, chains of 343 344 343 343 73 flops, 728 shift cycles, 15 s
   scan_shift: PASS tpg_top from build/eco/tpg_top, chains of 2032 2036 2032 2033 311 flops, 4112 shift cycles, 145 s
   scan_shift: the faulty copy is rejected as expected

A load of the released block now takes 2,036 shift cycles (R18: 2,116).
The closed levels shifted as before (1,977 flops in the longest chain).

The top's slew after routing
----------------------------

R18's final report of the top listed four pins over the flow's 1.0 ns slew
limit, all on one net: the ECO's repair had driven a 600 um net with an
``sg13g2_buf_1`` (``wire14693``) that read under 0.9 ns on estimated wires
and 1.22 ns once routed. The top's ECO stage now runs a second round on its
own extraction (``ECO_RULES_ROUND``, top only), which repairs only slew and
load limits and exits unchanged when none is broken::

   tpg_top: rules 4 slew or load limits broken after the eco's routing
   [INFO RSZ-0039] Resized 1 instances.
   tpg_top: rules changed 1 cells and reroutes 2 nets
   tpg_top: rules detailed route took 232 s
   tpg_top: final slew 0 capacitance 0 fanout 0 violations

The round took 5 minutes. The top's sign-off moved by a few picoseconds
(setup +0.040 ns, hold +0.036 ns, R18 +0.040 ns and +0.037 ns), with 2 um2
more cell area.

The top's timing models
-----------------------

``tpg_top_CORNER.lib`` is now written by OpenSTA from the hand-off's
netlists and SPEFs of both levels timed flat (``flow/handoff_top.tcl``), so
its clock-tree paths run to the slices' registers:

==================== ===================== =====================
Top model, rising    R18 (ns)              R19 (ns)
==================== ===================== =====================
``clk``, slow        0.668 to 0.718        1.659 to 2.645
``clk``, typical     0.446 to 0.480        1.082 to 1.693
``clk``, fast        0.312 to 0.333        0.748 to 1.153
``clk_ring``, slow   0.804 to 1.220        1.105 to 1.220
``clk_ring``, typ.   0.709 to 0.546        0.709 to 0.815
``clk_ring``, fast   0.490 to 0.383        0.490 to 0.573
==================== ===================== =====================

``make check-models`` compared 4,146 items at the three corners with flat
timing of the same views and passed within its 0.05 ns tolerance, the
worst being a clock-to-output arc at -0.0029 ns. The output tables are
read at the pin's capacitance plus the load, as a timer does: a first
version of the check read them at the load alone and failed 72 arcs at the
slow corner by up to 0.156 ns, which a one-cell netlist in OpenSTA showed
to be the check's error and not the model's. The faulty copy, with one
clock-tree path 0.2 ns late, was rejected::

   model_check: FAIL typ max_tree clk rise model 1.89334 flat 1.69334 diff +0.20000
   model_check: the faulty copy is rejected as expected

Sign-off
--------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ended after 203 minutes
on 15 cores::

   signoff: tpg_slice: SIGNOFF PASS tpg_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   signoff: tpg_top: SIGNOFF PASS tpg_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   signoff: tpg_slice_eco: SIGNOFF PASS tpg_slice_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   signoff: tpg_top_eco: SIGNOFF PASS tpg_top_eco: 31 passed; not applicable: rebuilt, faults, record
   signoff: PASS, four configurations, the own checks, their faulty copies, flat timing and scan shift of the reassembled top, and the hand-off models against flat timing

Each configuration's release run (``signoff run --release``, the command
of ``make signoff-release``) was started by hand as soon as its record run
had ended, the slices' and the closed top's beside the rest of ``make
signoff`` and the reassembled top's after it. All four passed:

============================ ========================= ==========================
Configuration                Record run                Release run
============================ ========================= ==========================
``tpg_slice``                SIGNOFF PASS, 29 checks   SIGNOFF PASS, 30 checks
``tpg_slice_eco``            SIGNOFF PASS, 30 checks   SIGNOFF PASS, 31 checks
``tpg_top``                  SIGNOFF PASS, 30 checks   SIGNOFF PASS, 31 checks
``tpg_top_eco``              SIGNOFF PASS, 31 checks   SIGNOFF PASS, 32 checks
============================ ========================= ==========================

============================== ============== ==============
Figure (sign-off)              R18            R19
============================== ============== ==============
slice setup, hold (ns)         +0.413, +0.063 +0.413, +0.063
ECO'd slice setup, hold (ns)   +0.301, +0.015 +0.287, +0.062
ECO'd slice cell area (um2)    274,613        273,856
ECO'd slice power (mW)         20.59          20.59
top setup, hold (ns)           +0.040, +0.037 +0.040, +0.036
reassembled top setup, hold    +0.040, +0.037 +0.039, +0.036
reassembled top power (mW)     113.5          113.5
top IR drop                    0.184%         0.184%
flat timing, reassembled top,  +0.014 ns      +0.041 ns
fast hold
============================== ============== ==============

The late change's goals on the patched bench passed at both levels: 522
failing reads injected and counted, ``parity_reads_not_zeroed`` (failing
reads less zeroed returns) 0, 52 counts and 27 void bits checked. Flat
timing passed 8 of 8 checks on the closed levels (``func`` slow setup
+0.072 ns, fast hold +0.041 ns) and on the reassembled top (the same
figures). Every own script passed and rejected its faulty copy. The flow's
merged mode, which leaves ``scan_en`` free, reads the ECO'd slice's
scan-enable paths at +0.203 ns (R18: +0.072 ns).

Open
----

* Of the 86 new flops, 40, 39 and 22 lie outside the closed slice's
  latency range of their clock at the slow, typical and fast corners, at
  most 0.042 ns late and 0.031 ns early. The insertion delays meet the
  0.05 ns asked for, the per-flop range does not.
* The farthest new flop is 817 um from its leaf buffer (see above).
* The slice's hand-off models were not compared with flat timing.
