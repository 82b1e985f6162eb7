R25: the repaired top through its ECO stages, with a clock tap
================================================================

R25 takes run R24's routed top (``build/tpg_top/route.odb``, commit 9fad283,
0 router violations, 0 antenna nets) through the ECO, final and GDS stages
at commit 4761840, with ``make --no-print-directory THREADS=8 SLICE_VIEWS=
LEVEL=tpg_top BUILD_DIR=build/tpg_top SDC=flow/sdc/tpg_top.sdc
VIEWS_FROM=final gds``. The stamps of the synthesis to route stages were
checked unchanged before the run (the new settings stand in files that
only the ECO stages' stamps read), so the route is R24's. The slices are
R22's, rebuilt at the same commit with byte-identical ``final.odb``,
``final.gds`` and views.

Why R24's ECO stage did not end
-------------------------------

R24's ECO stage (the first one, stopped) found 80 checks inside its
margins, inserted 68 buffers for slew and fanout (with a 10% margin) and
92 hold buffers (margin 0.04 ns), and its detailed route stuck at 92
violations. Read on R24's extracted routes with the flow's corners
(probes, not in the flow):

- The hold misses are the detail returns from ``u_slice0`` into
  ``u_detail_request.return_codes[0..27]`` (slow -0.123 ns, fast
  -0.088 ns). Their gate, ``u_detail_request.slice_request[0].u_return_gate``,
  takes the clock through ``clkbuf_leaf_6_clk_split`` and three more delay
  buffers of the tree stage (``delaybuf_33``, ``_31``, ``_32``), 3.31 ns at
  the slow corner, while ``u_slice0``'s clock pin sits on
  ``clkbuf_leaf_0_clk`` at 0.97 ns. Setup on these paths has 6.64 ns.
- Of the 173 cells that R24's ECO changed, 45 lay in the 80 um squares at
  x 1200-1360 um, y 640-720 um (``u_slice0``'s pin corner), where 37 of the
  last 93 violations were. Another 53 lay at x 1600-1640 um,
  y 800-840 um, on nets rerouted through the sorter's dense logic around
  the repair's new ``wire*`` buffers (for example ``wire14362`` and
  ``wire14377``, at x 1667-1679 um, y 790-793 um).
- Moving that gate's clock pin two delay buffers up (to
  ``delaynet_33_clk``) left 46 endpoints inside the 0.04 ns hold margin at
  the fast corner (66 before), none of the slice 0 returns among them and
  no new one on the paths that those registers launch; three buffers up
  gave the same list. Moving the sorter's ``slice_return[2]`` gate as well,
  by two or three buffers, moved the misses to the next stage
  (``u_sorter.energy``, down to -0.078 ns at the fast corner); by one
  buffer, with ``slice_return[0]`` by one, it left 41 endpoints inside the
  margin. Both were left out.
- A repair in the same order as the ECO stage's, on the same database,
  changed 173 cells without the tap (as R24 did), 129 with it, and 92 with
  it and no slew margin; with the tap, none of the new cells falls at
  ``u_slice0``'s pin corner.

What changed (commit 4761840)
-----------------------------

- ``flow/eco.tcl``: clock taps (``ECO_CLOCK_TAPS``) before the repair; the
  old and the new clock net are rerouted with the repair's nets.
- ``flow/eco_tpg_top.mk``: the top's tap (the slice 0 return gate, two
  delay buffers) and ``ECO_REPAIR_MARGIN`` 0.
- ``flow/eco2.tcl``, ``flow/eco2_tpg_top.mk``: a second timing ECO stage
  on the first one's routed result (setup margin 0.1 ns, hold margin
  0.03 ns), from which the final stage starts.
- ``Makefile``: the per-level ECO files, read only by their stage's stamp,
  and their defaults, so that the slice built from the top's make takes
  none of the top's values. Before the defaults were added, the slice built
  from the top's make took ``ECO_SECOND_ROUND`` from its environment and ran
  the second ECO stage too (2 cells changed); its ``final.*`` and
  ``final.gds`` were put back from a copy taken before, compared equal to
  the slice's rebuild, and the top's GDS was streamed again.

Stage figures
-------------

Slacks are the flow's own, in its merged mode, on its extraction at the
slow corner (maximum RC) and the fast corner (minimum RC).

================================== ========================================
Step                               Result
================================== ========================================
ECO, before                        setup +0.237 ns (slow); hold -0.123 ns
                                   (slow, 7 failing), -0.088 ns (fast, 11);
                                   80 checks inside the margins
ECO, after the tap                 hold +0.079 ns (slow), -0.014 ns (fast,
                                   1 failing, ``u_sorter.arrival_valid``)
ECO, repair                        25 slew and 16 fanout misses: 4 resized,
                                   40 buffers; 46 hold endpoints: 48 hold
                                   buffers; 92 cells changed, 182 nets
                                   rerouted
ECO, detailed route                1,865, 494, 435, 20, 17, 17, 0
                                   (7 passes, 2,367 s; R24's ECO: 4,929 ...
                                   92, 92 after 10, stopped)
ECO, rules round, before           setup -0.491 ns (slow, 10 failing);
                                   hold +0.108 ns (slow), -0.002 ns (fast,
                                   2); 108 slew or load limits broken
ECO, rules round                   17 slew misses: 12 resized, 4 buffers;
                                   16 cells, 32 nets; route 765, 226, 207,
                                   12, 7, 7, 0 (1,295 s)
final without the second ECO       setup -0.120 ns (1 failing, sorter
                                   ``u_sorter.higher[160]``), hold +0.108
                                   (slow), -0.002 ns (fast, 2:
                                   ``return_codes[21]`` and ``[3]``)
second ECO, before                 16 endpoint checks inside its margins,
                                   13 slew or load limits broken
second ECO                         2 setup endpoints: 2 cells upsized; hold
                                   at 0.024 ns on estimates after the
                                   repair, no hold buffer (RSZ-0064 at the
                                   0.03 ns margin); 14 cells, 28 nets; route
                                   740, 178, 172, 1, 1, 0 (1,082 s)
final                              setup +0.119 ns (slow), +2.615 ns (fast);
                                   hold +0.164 ns (slow), +0.028 ns (fast);
                                   6 pins over the flow's 1.0 ns slew limit
                                   (at most 1.35 ns), no capacitance or
                                   fanout miss; 23,552 cells,
                                   388,762 um2 of cells, 76.3% of the core
================================== ========================================

The rules round's setup miss came from the first ECO's buffers: a buffer
that the repair sized on an unrouted wire (``load_slew15149``,
``sg13g2_buf_1``) drove 0.21 pF at 1.34 ns of slew once routed, on the
path from ``u_sorter.energy[119]``. The six slews over the flow's limit
are on two nets (the one that ``_20805_`` drives and the one into
``_21094_/B2``); the Liberty limit is the sign-off's.

Port budgets
------------

``make port-budgets LEVEL=tpg_top`` on the final database (slow corner,
2,646 top registers on ``clk``, mean clock arrival 3.033 ns): inputs,
308 pins, worst 2.808 ns against the 2.0 ns budget (``u_slice0/cfg_copy``
from ``cfg_copy_reg``, 1,164 um), 4 over (``cfg_copy`` of ``u_slice0`` and
``u_slice2``, ``u_slice2/cfg_apply`` at 2.046 ns,
``u_slice2/code_data[20]`` at 2.016 ns); outputs, 360 pins, worst
1.717 ns, none over. The farthest register lies 1,738 um from its pin.

Picture
-------

``make picture LEVEL=tpg_top BUILD_DIR=build/tpg_top`` on the final
database: ``runs/tpg_top_route.png``.

Sign-off
--------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on this build, at commit
4761840, took 182 minutes on 15 cores and ended with ``signoff: PASS``.
Before it, the slice's stages from global placement to its GDS had run
again at that commit where their stamps had changed, with byte-identical
databases, GDS and views; inside it, the slice's global placement and
placement ran once more (the top's settings in the environment, since
mended by commit 6a36dad), with identical results, and the top's stages
were already built.

================================= ======================= =====================
Configuration                     Record run              Release run
================================= ======================= =====================
``tpg_slice``                     SIGNOFF PASS, 29 checks SIGNOFF PASS, 30
``tpg_slice_eco``                 SIGNOFF PASS, 30 checks SIGNOFF PASS, 31
``tpg_top``                       SIGNOFF PASS, 30 checks SIGNOFF PASS, 31
``tpg_top_eco``                   SIGNOFF PASS, 31 checks SIGNOFF PASS, 32
================================= ======================= =====================

Sign-off's figures: closed top setup +0.314 ns, hold +0.027 ns, 17,100
synthesized cells (14,933 without buffers and ties), 388,762 um2 of cells,
2.42 m of wire, 108.7 mW, IR drop 0.186% (VSS) and 0.140% (VDD); top with
the late change setup +0.316 ns, hold +0.032 ns, 112.4 mW; mutants 86.7%
(26 of 30) and 85% (17 of 20) at both tops. The slices' figures equal
R20's (``runs/signoff.csv`` unchanged for them).

The rest of ``make signoff``: flat timing of the closed levels 8 of 8
(``func`` slow setup +0.332 ns, fast hold +0.036 ns) and of the
reassembled top 8 of 8 (+0.172 ns, +0.036 ns); scan shift of the late
change at the slice (343, 344, 343, 343 and 73 flops) and at the top (2032,
2037, 2032, 2033 and 311 flops); ``make handoff``; ``make check-models``,
4,146 items within 0.05 ns (worst -0.0022 ns at the typical corner);
``make own-checks``; and each faulty copy rejected. The release runs ran
with ``signoff run signoff/CONFIG.toml --release -j 4 --out
build/release/CONFIG``, each started once its record run had ended.
