R21: trials of the tuned hook-up and the clock tuning step
==========================================================

R21 is a set of trials of ``make eco-slice`` on the closed databases of
R19 and R20 (byte for byte the same), made to bring the late change's new
``clk_ring`` registers inside the closed slice's range of that clock's
latency (0.265 to 0.290 ns at the slow corner, 0.174 to 0.193 ns at the
typical and 0.122 to 0.138 ns at the fast; see Open items in the README).
No trial was signed off, and none is released: the default of commit
9239928 is R20's rule (``ECO_CLOCK_HOOKUP=gated``, ``ECO_CLOCK_TUNE=0``).
``make eco-slice THREADS=3`` at that commit, in a copy of R20's build
folder, gave R20's ``final.def``, ``final.v``, abstract, three timing
models and ``reports/eco_clock.txt`` of the ECO'd slice byte for byte;
``make signoff`` was not run again. The tuned hook-up and the tuning step
of ``flow/eco_change.py``,
``flow/eco_tune.tcl`` and ``flow/eco_tune.py`` stay selectable (see Late
change in *Tonale-TPG integration notes*). Each trial ran in a build
folder of its own; a trial takes 17 to 25 minutes. Two runs of the same
files at 4 and at 8 threads gave the tuning step's figures to the digit.

What the trials measured
------------------------

Figures are latencies of the late change's slice after extraction as its
timing models are written, against the closed slice's models, unless
noted; "outside" counts a register at one corner.

- In R20's ECO'd slice the closed ring root buffer's stage is 0.1332 ns at
  the slow corner, against 0.1194 ns in the closed slice. The ECO routed
  the port's net again, through the new branch's pin: the port wire's
  delay to the root buffer rose from 0.0064 to 0.0124 ns, and its input
  transition from 0.0129 to 0.0248 ns.
- The ratio of slow to fast latency sets how far a register can lie
  inside both ranges. The closed ring registers lie at 2.11 to 2.21 (mean
  of each leaf). R20's new registers on the branch from the port's end lie
  at 2.29 to 2.38; with the branch's buffer at ``sg13g2_buf_16`` at 2.22.
  On R20's ECO'd slice with that buffer, an input transition set on the
  port (0, 0.02, 0.05 and 0.08 ns) took ``u_ring.gray_ring[0]_reg`` from a
  ratio of 2.19 to 2.15, 2.09 and 2.04: the closed root buffer takes its
  input transition from 310 um of port wire, nearly equal at both corners
  (0.026 and 0.019 ns at slow and fast in R20), and a copy at the port has
  none.
- Sizing alone on R20's structure: the tuning step's search over the four
  copies with ``sg13g2_buf_4`` to ``sg13g2_buf_16`` left 32 of 47 outside
  (predicted and timed); with ``sg13g2_buf_1`` to ``sg13g2_buf_16`` on the
  copies that clock the gray count, the count synchronizer and the void
  synchronizer (18 registers), the best set left 12 of their 54 latencies
  outside, each group within 2 to 5 ps of one end of a range at one corner
  and the other end at another.

The trials
----------

=== ============================================== ============== =========== ============== ========== ============
    Trial                                          Ring outside,  ``clk``     ``clk_ring``   ``clk``    Final setup
                                                   slow/typ/fast  outside     range, slow    max, slow  of the flow
                                                                                             (ns)       (ns)
=== ============================================== ============== =========== ============== ========== ============
R20 ``gated`` (the release)                        22/16/9        0           0.267 to 0.312 1.557      +0.079
h2  ``tuned``, top copy beside the closed root     27/26/19       10 a corner 0.289 to 0.327 1.565      -0.009
    buffer, closed clock wires kept, tuning
g2  ``gated`` with the tuning step                 15/8/9         0           0.275 to 0.312 1.557      +0.078
p   ``tuned``, top copy at the median of the new   9/4/3          10 a corner 0.265 to 0.305 1.564      -0.044
    registers, closed clock wires kept, tuning
p2  as p, wires not kept, leaves shared evenly     17/2/0         10 a corner 0.282 to 0.314 1.566      +0.171
    and moved to their registers after
    legalization
p3  as p2, ``sg13g2_buf_2`` among the masters      18/2/0         10 a corner 0.283 to 0.324 1.566      +0.172
p4  as p2, the early leaves of ``clk`` kept, the   21/6/4         0           0.284 to 0.371 1.559      +0.069
    port's net keeping its wires
p6  as p4, port wires not kept, no register        22/9/3         0           0.277 to 0.312 1.560      +0.172
    farther outside than as routed
p7  as p6, the port's net keeping its wires        25/10/2        0           0.275 to 0.311 1.559      +0.075
p11 as p6, the closed port wire set aside before   2/11/27        0           0.255 to 0.288 1.560      +0.172
    the ECO's routes and put back before the
    detailed route (not in the flow)
p12 as p11, the top copy beside the closed root    18/20/20       0           0.267 to 0.316 1.558      +0.159
    buffer (not in the flow)
=== ============================================== ============== =========== ============== ========== ============

"Final setup" is the flow's own final report of the ECO'd slice (its own
extraction, with the flow's margins), not sign-off's. In h2, p, p2 and p3
the ``clk`` rule of ``gated`` for trees from a port (only leaves that
arrive early) was not applied, and ten new ``clk`` registers
(``fail_gray`` and two of ``u_detail.fail_count``) joined late leaves at
1.539 to 1.566 ns against the closed 1.515 ns; p4 restored the rule.

Readings of the trials:

- A copy beside the closed root buffer (h2) gave the closed ratio (2.11 to
  2.14 on the far groups) but loaded the end of the port's wire: the
  closed ring registers came 0.024 to 0.028 ns later at the slow corner,
  and the new ones up to 0.037 ns after the closed range.
- A top copy at the median of the new registers (p to p6) put the gray
  count and eight of the ring's nine new stages inside at every corner in
  p; the
  count synchronizer came late at the slow corner (0.295 to 0.301 ns in
  p), because legalization spread its crowded registers up to 140 um from
  their planned places and its leaf drove 0.128 pF; p2 moves the leaves
  after legalization.
- The outcome moves by about ten latencies between trials that differ in
  small ways (p2 and p4: 32 and 45 outside as routed, before tuning),
  since every change reroutes the port's net and the ECO's clock nets.
- The tuning step took the count outside from 31 as routed to 16 after
  the slice's final extraction (p), 32 to 19 (p2), 45 to 31 (p4) and 44 to
  34 (p6). After the swapped buffers' nets were routed again, the count
  differed from the timed prediction by up to 15 (p4: 21 timed on the
  routed wires, 36 after round 1; p6: 21 and 36): a master swap moves the
  buffer's pins, and the new routes of its nets change the latencies by
  several picoseconds. In p4 the step took a set
  with fewer latencies outside and one register 0.081 ns late, beyond the
  0.05 ns that the insertion delays may move; since commit 9239928 no set
  may put any register farther outside than the farthest as routed.
- Keeping the port's wires before the global route (p, p4, p7) did not
  keep them: after the ECO's repair step, ``flow/eco_change.tcl`` removes
  the wires of every net that a new, resized or moved cell touches, and
  the top copy is new, so the port's net was routed again in every trial
  that added a pin to it. Three more trials, stopped early, tried to keep
  it: p8 and p9 also set the port net's wire type to ``FIXED`` before the
  detailed route, whose route of that net was p7's all the same (p9
  printed it; the wire had been removed after the repair step), and in p8
  the antenna repair then stopped with ANT-0016 on that net; p10 also
  skipped the second removal for the port's net, and the repair step
  crashed with signal 11. Trial p11 set the closed port wire aside
  (``odb::dbWire_detach``) before the ECO's first global route and put it
  back (``odb::dbWire_attach``) just before the detailed route, which then
  kept it (5 vias before and after) and joined the new pin to it: the
  closed ring registers stayed inside the closed range (0.288 ns at most at
  the slow corner) and the new ones came 0.01 to 0.02 ns earlier than in
  p6, so that only 2 latencies lay outside at the slow corner, but 27 at
  the fast, where every new register came early (0.107 to 0.120 ns against
  0.122 ns): with the top copy fed by a short stub from the closed wire,
  their ratio of slow to fast latency was 2.29 to 2.39, and the tuning
  step found no set that the ratio left better than the masters as
  routed. Trial p12 put the top copy beside the closed root buffer as well,
  so that it takes its input from the end of the kept port wire: 39
  latencies lay outside as routed, the tuning step's first round timed 22
  for its best set on those wires, and after that set's buffers were routed
  again 55 lay outside (18/20/20 after the final extraction); the step
  does not go back to the masters as routed when a round ends worse. In p7
  its new route runs down Metal4 from
  the port to y = 547 um and west with jogs over Metal3, Metal4 and
  Metal5, where the closed route runs down to y = 611 um and west on
  Metal3 alone, with 5 vias. In p6 the port wire's delay to the closed
  root buffer was 0.0172 ns at the slow corner, against 0.0064 ns in the
  closed slice, and the closed ``u_ring.stages[18]_reg`` came 0.020 ns
  later (0.3007 against 0.2804 ns); the new registers' top copy, fed over
  the same kind of wire, took 0.0119 ns. The summed resistance of the port
  net's wires in the SPEF rose from 279 ohm (6 resistors) in the closed
  slice to 488 to 529 ohm (11 to 13) in the ECO'd slices of R20 and h2,
  for about the same length (337 and 342 um). This is the largest single
  cause left: every ring register comes 0.01 to 0.02 ns later at the slow
  corner, and 0.002 ns at the fast.

p6 is the rule of commit 9239928 with ``ECO_CLOCK_HOOKUP=tuned
ECO_CLOCK_TUNE=1``: 34 ring latencies outside against R20's 47, every
``clk`` register inside, insertion delays within 0.045 ns (``clk``) and
0.022 ns (``clk_ring``) of the closed slice's at the slow corner, and the
flow's final setup +0.172 ns against R20's +0.079 ns. It was not signed
off, so it is not the default.

``flow/eco_tune.py pick`` was run by hand on the tables of R20's
database with a line of a congestion report put into the slow table, and
with one register taken out of the typical table: it stopped with exit 1
on both ("unreadable line", "trial 'base' misses 1 registers"). In one
trial, a timing table of the step was found overwritten by a global-route
congestion report during the incremental route of its buffers' nets, after
it had been read; the step's route now names no congestion file.

A release run of the tuned defaults (commit 1490500, p4's rule) was
started and stopped when p4 showed the clk_ring insertion 0.081 ns beyond
the closed slice's at the slow corner; its ECO stage had given p4's tuning
figures to the digit.
