Tonale-TPG integration notes
============================

Tonale-TPG is the trigger concentrator of the front-end ASIC. It takes the
256-bit code bus from the link deserializers, three beats per crossing, and
sends one 192-bit frame per crossing to the serializers as three 64-bit
beats. You receive it as one hard block, ``tpg_top``, which contains four
placements of the hardened slice ``tpg_slice``. Its function and ports are
specified in *Tonale-TPG specification* and *Tonale-TPG interface*.

The hand-off views come from run R25, which signed off the top with its
two RTL repairs (commit 4761840, ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` and then ``signoff run --release``) and wrote the
hand-off views from its databases of the late change (see Hand-off views).
R25's slice and late change are R20's byte for byte (R20, the release run
of 1.1 at commit 3bf8be8); its top was synthesized, placed and routed
again (runs R24 and R25), with the same outline, pins and power straps.
Figures of the top's timing, insertion delay and power below are R25's;
figures of the slice, the late change and the top's outline and pins are
named with the run that made them (R18 to R20), which R25 repeated. A figure that rests on the abstract or timing model
of a lower level, or on the typical corner alone, is called an estimate
where it is given.

Outline and pins
----------------

The block is 2959.68 x 1776.60 um. Every signal pin lies on the south or
the west edge, and the pins are placed from ``flow/tpg_top.pins``. The
offsets count from the centre of each edge, towards the east on the south
edge and towards the north on the west edge, and the pins follow the order
of the file.

================================================= ====== ============== ====================== ===========================
Pins, in order                                    Edge   Offsets (um)   Layers                 Position in R18 (um)
================================================= ====== ============== ====================== ===========================
``code_valid``, ``code_first``,                   south  -130 to 130    Metal2 and Metal4      x = 1349.76 to 1609.44
``code_data[0:255]``, ``clk``, ``rst_n``,                               in turn
``frame_valid``, ``frame_first``,
``frame_data[0:63]``
``clk_ring``, ``rst_ring_n``, ``ring_in``,        west   -50 to 50      Metal3                 y = 840.84 to 935.34
``ring_shift``, ``ring_update``,
``ring_capture``, ``ring_out``, ``test_mode``,
``scan_en``, ``scan_in[0:4]``, ``scan_out[0:4]``
================================================= ====== ============== ====================== ===========================

The code and frame pins follow the lane order of the deserializers and the
serializers, so you can route both buses to the block without crossing.
The centre line of every south pin keeps 1.5 um clear of every TopMetal1
strap column of the block's grid (``PIN_STRAP_CLEARANCE``), which leaves
225 um of the 260 um for the 326 pins. The positions above are those of
R18's abstract, ``tpg_top.lef`` of the hand-off. In R18 the south pins
nearest to a strap column (``code_data[226]`` and ``frame_data[29]``) have
their centre lines 1.52 um from its edge, and the LVS, DRC and routing
checks of the top's sign-off passed. In R15, ``code_data[103]`` lay inside
a strap column and shorted to VSS, and the pin placement was corrected
after that run.

Slice placements
~~~~~~~~~~~~~~~~

All slice pins lie on the slice's north edge, on Metal4, in its east half.
They are placed from ``flow/tpg_slice.pins``, with offsets from the centre
of the edge towards the east.

========================= ==================================================== ============ ======
Group                     Pins                                                 Offsets (um) Pitch
========================= ==================================================== ============ ======
Ring, scan and test       ``scan_*``, ``test_mode``, ``clk_ring``,             12 to 62     2.6 um
                          ``rst_ring_n``, ``ring_*`` (19)
Clock and beat control    ``clk``, ``rst_n``, ``cfg_*``, ``code_valid``,       62 to 78     2.7 um
                          ``code_first`` (6)
Code lane                 ``code_data[0:63]`` (64)                             78 to 290    3.3 um
Group energies            ``grp_*`` (60)                                       290 to 490   3.3 um
Detail request, return    ``det_req_*``, ``det_ret_*`` (39)                    490 to 640   3.8 um
========================= ==================================================== ============ ======

One pin file serves all four placements. Each orientation turns the
slice's pin edge towards the strip of top logic between the two rows of
slices, and puts the slice's east half, which holds the pins, next to the
die's vertical centre line, where the top's logic and the spine lie.

=========== ============ ======================= ============= ====================
Instance    Position     Origin in R18 (um)      Orientation   Pin edge faces
=========== ============ ======================= ============= ====================
u_slice0    south-west   0, 0                    R0            north
u_slice1    south-east   1620.00, 0              MY            north
u_slice2    north-west   120.48, 1099.98         MX            south
u_slice3    north-east   1500.00, 1099.98        R180          south
=========== ============ ======================= ============= ====================

The slice is 1339.68 x 676.62 um. The derivation of both outlines and of
both pin orders is given under Slice and Top in *Tonale-TPG floorplan*.

Clocks
------

``clk`` must be 133.6 MHz (7.485 ns) in ``func`` mode, ten cycles for each
three crossings of the 40.08 MHz crossing clock. The block divides and
generates no clock, so it takes ``clk`` from the chip's clock generation as
it is. ``clk_ring`` runs at 10 MHz and can come from any source, because
the block treats it as asynchronous to ``clk``. In ``shift`` mode the tester
drives both clocks at 25 MHz.

``clk`` enters at the south edge between the code and frame pins (at
x = 1556.16 um on Metal2 in R18), runs up the spine to the junction with
the strip and from there along the strip to the four slice clock pins. Each
slice takes ``clk`` in its pin cluster, 63 um east of the centre of its pin
edge, and builds its own tree. The top's tree reaches the slice pins ahead
of its own registers by about the slice's insertion delay, so that the
registers of both levels see the same clock. ``clk_ring`` enters at the
west edge beside the ring pins (y = 840.84 um on Metal3 in R18).

Insertion delay
~~~~~~~~~~~~~~~

The insertion delays below are read out of the Liberty files that ``make
handoff`` wrote from R25's databases of the late change. The slice's are
those of ``tpg_slice_CORNER.lib``, the ECO'd slice's models. The top's are
those of ``tpg_top_CORNER.lib``, which is written from flat timing of the
top with its four slices (see Timing models), so they run from the top's
clock pins to the registers and SRAMs of both levels. Each figure is the
rising edge's ``min_clock_tree_path`` to ``max_clock_tree_path``, from the
clock pin, with no driving cell on the pin and without derates.

==================== ================ ================ ================
Clock                Slow (ns)        Typical (ns)     Fast (ns)
==================== ================ ================ ================
slice ``clk``        0.918 to 1.557   0.589 to 0.995   0.405 to 0.692
slice ``clk_ring``   0.267 to 0.312   0.167 to 0.208   0.112 to 0.148
top ``clk``          1.733 to 2.857   1.132 to 1.828   0.784 to 1.250
top ``clk_ring``     1.103 to 1.316   0.712 to 0.852   0.484 to 0.586
==================== ================ ================ ================

The ECO'd slice's insertion delays lie within 0.042 ns of the closed
slice's (0.905 to 1.515 ns and 0.265 to 0.290 ns at the slow corner), to
which the top's tree was balanced (see Late change); ``clk_ring`` within
0.023 ns (R19: 0.042 ns). In R18 the ECO had taken the slice's ``clk`` to
2.038 ns at the slow corner. The top's own
registers see ``clk`` at up to 2.773 ns at the slow corner with the 5%
derates (R18), and R18's sign-off of the top put the mean ``clk`` arrival
at the top's port registers at 2.58 ns (slow), 1.64 ns (typical) and
1.12 ns (fast), with the buffer of the SDC driving the pin and the derates
applied.

Balance your clock tree to the top's ``clk`` pin with these figures. The
setup, hold and clock-to-output arcs of ``tpg_top_CORNER.lib`` count from
the pin and already contain the insertion delay. The code inputs need 0.97
to 1.80 ns of hold after the edge at the pin at the slow corner and 0.53 to
0.81 ns at the fast corner (R25's models), so the registers that drive ``code_data`` must
be clocked close to the top's own insertion delay, or their paths need hold
delay.

Timing budgets
--------------

Both levels are timed by one SDC file each, ``flow/sdc/tpg_top.sdc`` and
``flow/sdc/tpg_slice.sdc``, in the modes ``func`` and ``shift``. Every
budget counts from the mean clock arrival at the level's own registers.
An input delay is the time used outside the level after that arrival, and
an output delay is the time that the outside needs before the next edge.
Every clock has a setup uncertainty of 250 ps and a hold uncertainty of
50 ps, and every cell and net delay has a derate of 5% early and late.
Minimum delays are 0 throughout.

Top boundary
~~~~~~~~~~~~

These budgets are the specification's. Every input of the top is driven by
``sg13g2_buf_4`` and every output is loaded with 10 fF.

==================================================== ============ ================ ================
Ports                                                Clock        ``func``         ``shift``
==================================================== ============ ================ ================
``code_data``, ``code_valid``, ``code_first``        ``clk``      input 3.7 ns     input 16 ns
``frame_data``, ``frame_valid``, ``frame_first``     ``clk``      output 3.3 ns    output 16 ns
``ring_in``, ``ring_shift``, ``ring_update``,        ``clk_ring`` input 40 ns      input 16 ns
``ring_capture``
``ring_out``                                         ``clk_ring`` output 40 ns     output 16 ns
``scan_in[3:0]``                                     ``clk``      input 2.994 ns   input 16 ns
``scan_in[4]``                                       ``clk_ring`` input 40 ns      input 16 ns
``scan_out[3:0]``                                    ``clk``      cut              output 16 ns
``scan_out[4]``                                      ``clk_ring`` cut              output 16 ns
``rst_n``, ``rst_ring_n``                            none         7.485 ns bound   7.485 ns bound
``scan_en``                                          ``clk``      held at 0        held at 1
``test_mode``                                        none         held at 0        held at 1
==================================================== ============ ================ ================

Your path into a code pin therefore has 3.7 ns after the mean arrival of
``clk`` at the top's registers. Your path from a frame pin to its capturing
register has 3.3 ns before the next such arrival, your setup included. The
top keeps 7.485 - 3.7 - 0.25 = 3.535 ns for its input paths, less the
setup time, and 7.485 - 3.3 - 0.25 = 3.935 ns for its output paths.
``scan_out[k]`` leaves the top's lockup latch on the falling edge, 20 ns
into a shift period, so the 40% budget leaves 3.75 ns for the latch, the
wire to the west edge and the output buffer.

Slice ports
~~~~~~~~~~~

The slice's budgets are derived under Derivation of the slice budgets in
*Tonale-TPG constraints*. The top closes its own paths to the slices
against them, so you need them only if you time the slices apart from the
top.

==================================================== ============ ================ ================
Ports                                                Clock        ``func``         ``shift``
==================================================== ============ ================ ================
``code_*``, ``cfg_copy``, ``cfg_apply``,             ``clk``      input 2.0 ns     input 16 ns
``det_req_*``
``grp_*``, ``det_ret_*``                             ``clk``      output 2.0 ns    output 16 ns
``ring_in``, ``ring_shift``, ``ring_update``,        ``clk_ring`` input 70 ns      input 16 ns
``ring_capture``
``ring_out``                                         ``clk_ring`` output 40 ns     output 16 ns
``scan_in[3:0]``                                     ``clk``      input 2.994 ns   input 28 ns
``scan_in[4]``                                       ``clk_ring`` input 40 ns      input 28 ns
``scan_out[3:0]``                                    ``clk``      output 1.497 ns  output 16 ns
``scan_out[4]``                                      ``clk_ring`` output 20 ns     output 16 ns
``rst_n``, ``rst_ring_n``                            none         7.485 ns bound   7.485 ns bound
==================================================== ============ ================ ================

The main clock ports are budgeted for the farthest wide pin of the worst
placement. It lies about 1.0 mm from the top's registers at the junction,
and the route is taken as 1.2 mm long. That wire was timed in OpenSTA at
the slow corner with the platform's wire values raised by 10%, from an
``sg13g2_sdfrbpq_1`` through ``sg13g2_buf_4`` repeaters to a second one,
and the hold figures at the fast corner. The skew between the top's and
the slice's registers is taken as 0.30 ns at the slow corner and 0.15 ns
at the fast corner. All of these are estimates.

====================== ============================================= ========== ==========
Budget                 Sum                                           Result     Set
====================== ============================================= ========== ==========
input, maximum         1.52 (flop, wire) + 0.30 (skew)               1.82 ns    2.0 ns
output, maximum        1.21 (wire) + 0.36 (setup) + 0.30 (skew)      1.87 ns    2.0 ns
input, minimum         0.17 (flop, wire) - 0.15 (skew)               0.02 ns    0
output, minimum        0.06 (wire) + 0.10 (hold) - 0.15 (skew)       0.01 ns    0
====================== ============================================= ========== ==========

The ring and scan budgets follow from the lockup latches. Each partition
launches ``ring_out`` and every ``scan_out`` from a latch that opens on the
falling edge, so an output delay and the next partition's input delay
must add up to the period plus the top's wire between them. In ``func``,
``ring_out`` keeps 40% and the ring inputs take 70%, which leaves 10 ns for
the top's wire. In ``shift``, ``scan_out`` keeps 40% and ``scan_in`` takes
70%, which leaves 4 ns.

Views by corner
---------------

Each corner's views are built from the following sources. The SRAM's fast
model is characterized at -55 C, because the PDK has none at -40 C.

========= ========================== ================================== ========================== ======================
Corner    Standard cells             SRAM                               Wires                      Slice at the top
========= ========================== ================================== ========================== ======================
slow      slow_1p08V_125C            slow_1p08V_125C                    maximum RC, nominal x 1.12 ``tpg_slice_slow.lib``
typical   typ_1p20V_25C              typ_1p20V_25C                      nominal RC                 ``tpg_slice_typ.lib``
fast      fast_1p32V_m40C            fast_1p32V_m55C                    minimum RC, nominal x 0.88 ``tpg_slice_fast.lib``
========= ========================== ================================== ========================== ======================

The hand-off extracts each level's routed wires at nominal RC and scales
resistance and capacitance alike, as the flow does. Sign-off scales only
the capacitance by the same factors. Since commit 6a2e60c the finish stage
scales each corner from nominal, so the released ``final_slow.spef`` and
``final_fast.spef`` are scaled as their corners need. In R18
``final_fast.spef`` holds 0.8800 of the total capacitance of ``final.spef``
at both levels (176.52 of 200.59 pF in the closed slice, 190.58 of
216.57 pF in the ECO'd slice and 398.87 of 453.26 pF in the top), and
``final_slow.spef`` holds 1.1200. Every resistance above 0.01 ohm in the
closed slice and in the top is scaled by the same factors. Before that commit the fast
corner was scaled from the slow one and carried 0.7857 of nominal (R15).
The hand-off's own SPEFs read 1.1200 and 0.8800 at both levels in R18, and
the slice's equal its released ``final_slow.spef`` and ``final_fast.spef``
but for the date line.

Timing models
~~~~~~~~~~~~~

Each timing model is written by ``write_timing_model`` in a session of its
own, with one corner loaded, the clocks propagated, no driving cell on the
clock ports and the clock source latency set to 0. It is written in the
flow's ``merged`` mode, in which neither ``test_mode`` nor ``scan_en`` is
held, so that one model keeps the arcs of both sign-off modes. A model
carries no derate, and your timing applies its own.

The slice's models are written in OpenROAD from ``final.odb``. The hand-off's
slow and typical models of R18's slice are byte for byte the views that
``make eco-slice`` wrote in R18, and its fast model differs from them in
11 values, by at most 0.00001 ns.

The top's models are written in OpenSTA from the hand-off's own views
(``flow/handoff_top.tcl``). The session links ``tpg_top.v`` with
``tpg_slice.v``, reads the top's SPEF of the corner and the slice's SPEF
once for each instance, and times the slices flat rather than through their
models. With the slices' models, ``write_timing_model`` picked slice clock
pins as the earliest and latest sinks and wrote only the top's part of
their latency, so the clock-tree paths left out the slices' trees (R18 at
the typical corner: ``clk_ring`` from 0.709 to 0.546 ns). Two constraints
are added to the top's SDC, because the slices are no longer blocks:

* ``set_max_delay 7.485 -ignore_clock_latency`` from ``clk`` to
  ``clk_ring`` with its hold check cut, the bound of the slices' own
  crossings in their SDC.
* A false path from ``scan_en`` through the slices' ``scan_en`` pins. The
  SDC cuts it to those pins, which are no endpoints in a flat netlist.
  Without it the ``scan_en`` setup arc at the typical corner grew from
  0.54 ns to 2.17 ns.

Note that the reset arcs (``rst_n``, ``rst_ring_n``) are setup arcs against
the clock pin like every other, with the capture latency subtracted,
although the SDC bounds these paths with ``-ignore_clock_latency``.

Timing model check
~~~~~~~~~~~~~~~~~~

``make check-models`` compares the top's three models with flat timing of
the same netlists and SPEFs (``scripts/signoff/model_check.sh``). For each
corner, an OpenSTA session reads the views as the model session does,
removes derates, clock uncertainty and the SDC's port budgets, and loads
every output with 10 fF, the SDC's load. It then sets an input delay and
an output delay of 0 against each clock in turn and times the following
items, each for a rising and a falling port:

============================ ===================================================================
Item                         Flat figure
============================ ===================================================================
setup of an input            period less the worst setup slack from the port, capture on the
                             rising edge
hold of an input             the worst hold slack from the port, negated
reset bound of an input      the worst arrival less capture latency plus recovery over every
                             endpoint of the bound
clock-to-output, max and min latest and earliest arrival at the output less the launch edge
clock-tree path, min and max ``report_clock_latency -include_internal_latency``
============================ ===================================================================

The model gives each output pin the capacitance of its net inside the
block, and your timer adds that to the load outside when it looks up the
pin's clock-to-output table. OpenSTA does so: with the slow model of R18 in
a one-cell netlist and 10 fF on ``frame_data[49]``, it timed the pin's
driver at 0.0772 pF, the pin's 0.0672 pF and the 10 fF. The check therefore
reads each output table at the pin's capacitance plus 10 fF, and the
model's single table serves both the latest and the earliest figure. The
cut to ``scan_out`` in the SDC is taken out in the check's session, because
the model keeps those arcs. Every item of a model must have a flat figure
and every flat figure an item of the model. The check prints one line per
item and fails on any difference beyond the tolerance, on a missing view,
on a table that it cannot read, on a session that stops or times out
(30 min) and on a corner with no item compared.

The check allows 0.05 ns on every item (``MODEL_CHECK_TOLERANCE``). The
setup, hold and clock-tree figures are the same timing in both sessions, so
they differ only by the rounding of the Liberty values to 0.00001 ns. The
clock-to-output tables are piecewise linear in the load, while the driver's
delay is not, and read between their points they came within 0.003 ns of
flat timing on the databases of R18 and R19. The steepest output table rises by
2.4 ns/pF at the slow corner, so 0.05 ns allows for about 20 fF of load
error, twice the check's load, and it stays a quarter of the 0.2 ns that
the faulty copy moves.

In ``make signoff`` of R25 every item of the three models lay within
0.003 ns of flat timing (``model_check: PASS 4146 items at 3 corners
within 0.05 ns, outputs at 0.010 pF``), as in R19 and R20.

========= ====== =============== =============== =========================
Corner    Items  Setup and hold  Clock-tree      Clock-to-output, worst
                 worst           paths, worst
========= ====== =============== =============== =========================
slow      1382   -0.00001 ns     0.00000 ns      -0.00216 ns
typical   1382   -0.00001 ns     0.00000 ns      -0.00220 ns
fast      1382   -0.00001 ns     0.00000 ns      -0.00186 ns
========= ====== =============== =============== =========================

Each corner has 1086 setup and hold items, 288 clock-to-output items and 8
clock-tree items, and a difference is the model's figure less the flat one.
Each flat session took 3.5 min on 4 threads beside the tops' sign-off runs
(R20).

``make check-models-fault`` copies the typical model with the rising
``max_clock_tree_path`` of ``clk`` 0.2 ns later, and requires the check of
that corner to fail on exactly that item. In R25 it ended as follows::

   model_check: FAIL typ max_tree clk rise model 2.02782 flat 1.82782 diff +0.20000
   model_check: the faulty copy is rejected as expected

The SDC of each mode is the flow's SDC as the timer reads it once the
clocks are propagated. Its port budgets name the register nearest the mean
clock arrival at all three corners, and it keeps the buffer that drives
every input, the clocks included, as sign-off reads it. Sign-off picks
that register at each corner on its own, so its constraints can name
another register of the same clock.

Power
-----

The supply nets are VDD and VSS. The block's supply pins are horizontal
TopMetal2 straps, 4 um wide, at a pitch of 50.4 um, which run across the
whole width of the block. The abstract written from R18's top has 35 VDD
straps, centred at y = 35.2 + 50.4k um, and 36 VSS straps, centred at
y = 10.0 + 50.4k um. TopMetal2 is the kit's top layer, so you join the
chip's grid to these straps at the west and east edges of the block, in
line with them. Where the chip's TopMetal2 lines run beside the block's
straps, keep the PDK's TM2.bR spacing of 5 um between lines wider than
5 um that run side by side for more than 50 um.

Inside, each strap is joined through TopVia2 to the slices' supply pins
and to the top's own TopMetal1 straps. The slice's supply pins are
vertical TopMetal1 straps, 13 for VDD and 13 for VSS in R18's slice
abstract, 4 um wide at a pitch of 100.8 um. The SRAMs' ``VDD!``
and ``VDDARRAY!`` join VDD, and ``VSS!`` joins VSS, on the slice's Metal5
straps.

============================ ============================= ================================
Figure                       Value                         Source
============================ ============================= ================================
slice power                  20.54 mW                      R20 sign-off of the slice with
                                                           the late change (closed slice
                                                           19.64 mW)
top power, slices included   112.4 mW (94 mA at 1.20 V)    R25 sign-off of the top with
                                                           the late change (closed top
                                                           108.7 mW)
============================ ============================= ================================

Both figures are estimates. They are taken at the typical corner alone, on
the testbench's workload, and the top counts each slice with the power of
the slice's own run (4 x 20.59 mW).

IR drop
~~~~~~~

The static drop allowed for the block is 3% of the supply per rail,
shared as 1.5% for the top and 1.5% for the slice, because the drops of
the two levels add. The drop in the chip's grid up to the TopMetal2
straps is outside that share.

============ ====================== ====================== ======================
Rail         Slice (R18)            Top (R18)              Sum
============ ====================== ====================== ======================
VDD          0.085% (1.02 mV)       0.134% (1.61 mV)       0.22%
VSS          0.060% (0.72 mV)       0.184% (2.21 mV)       0.24%
============ ====================== ====================== ======================

These figures are those of the configurations with the late change, and
they are estimates. Sign-off takes them at the typical corner's
workload power, and it feeds each net over every one of its pin shapes, on
TopMetal1 for the slice and on TopMetal2 for the top. At the top each
slice is seen by its abstract. If you feed a strap at its two ends only,
*Tonale-TPG floorplan* estimates 10.7 mV (0.9%) at its middle for 245 mA,
which scales to about 4 mV (0.3%) at R18's 95 mA.

Reset sequence
--------------

Both resets are active low, assert asynchronously and are released through
synchronizers inside the block, so both clocks must run while a reset is
released. Hold ``rst_n`` for at least three ``clk`` periods and
``rst_ring_n`` for at least two ``clk_ring`` periods.

A normal start-up is as follows:

#. Assert both resets with both clocks running.
#. Release ``rst_ring_n``. The ring takes commands from the third rising
   edge of ``clk_ring`` after the release.
#. Write the configuration over the ring and pulse ``ring_update``.
#. Release ``rst_n``. The block copies the configuration and applies it with
   the first crossing that it accepts. Count the first ``clk`` edge that
   samples ``rst_n`` high as edge 1. A crossing whose beat 0 is sampled by
   edge 11 or earlier is dropped, so present the first beat 0 that must be
   kept at edge 12 or later.

A ring update during step 4 delays the first accepted crossing until the
configuration has been unchanged for eight cycles. The first frame follows
the second accepted crossing, because a crossing is reported only once the
next one has arrived. ``frame_valid`` stays low until then.

Either reset can be asserted alone later. ``rst_n`` loses the frames in
flight, and the configuration held in the ring is applied again with the
first crossing after the release. ``rst_ring_n`` puts the reset
configuration in force and lets traffic go on.

Configuration ring
------------------

The configuration is written over the serial register ring on
``clk_ring``. With the late change the ring has 120 stages, ``R[119:0]``,
which run through the top and then slices 0 to 3. Shift a value ``V`` in
with ``ring_shift``, ``V[0]`` first and ``V[119]`` last, then pulse
``ring_update`` to copy it into the configuration registers. To read the
ring, pulse ``ring_capture`` and shift the value out at ``ring_out``, which
shows ``V[0]`` first. The commands, their priority and the encoding of each
field are given under Register ring in *Tonale-TPG interface*.

=========== ================ ================================================
``R`` bits  Partition        Field
=========== ================ ================================================
119:112     top              module ID
111:84      slice 0          slice segment
83:56       slice 1          slice segment
55:28       slice 2          slice segment
27:0        slice 3          slice segment
=========== ================ ================================================

A slice segment ``G[27:0]``:

========= ============ ==============================================
``G``     Kind         Field
========= ============ ==============================================
5:0       config       fold fraction ``frac``
11:6      config       group mask, bit ``g`` for group ``g``
12        config       clear of the misalignment flags on apply
18:13     status       sticky misalignment flags, bit ``13+g`` for link g
26:19     status       parity failure count of the detail reads
27        status       void bit of the count
========= ============ ==============================================

The void bit is set while the slice's ``rst_n`` is asserted and for two
``clk_ring`` cycles after it ends, and marks a count that a reset may have
torn. The closed slice of R18 has the 84-stage ring without the count and
the void bit (``R[83:0]``, segments of 19 bits).

A change never splits a crossing. The bounds under Configuration in
*Tonale-TPG interface* come to about 67 ns and 105 ns after the ``clk_ring``
edge that samples ``ring_update``. A change is therefore in force for each
crossing whose beat 0 is sampled 105 ns or more after that edge, which is
just over one ``clk_ring`` period. For crossings between the two bounds,
change the module ID in the same update if you need to know from the frames
which values were used.

The clear bit of the misalignment flags acts with every apply while it is
set. Write it to 1 in the update that must clear the flags, and back to 0
in the next. A capture shows a flag two ``clk_ring`` cycles after it was
set.

Scan
----

Every flip-flop is a scan flop. The block has five chains, with their
inputs and outputs on ``scan_in[4:0]`` and ``scan_out[4:0]``. Chains 0 to 3
are clocked by ``clk`` and chain 4 by ``clk_ring``. Chain ``k`` enters
``u_slice0`` straight from ``scan_in[k]``, passes slices 0 to 3 and then the
top's own flops. Each partition ends each chain on a lockup latch, which
adds no shift cycle.

======== ============== ============== ============ ============== ==============
Chain    Flops per      Flops per      Top's flops  Flops in the   Flops in the
         slice, closed  slice, late                 chain, closed  chain, late
                        change                                     change
======== ============== ============== ============ ============== ==============
0        328            343            660          1,972          2,032
1        329            344            660          1,976          2,036
2        328            343            660          1,972          2,032
3        329            343            661          1,977          2,033
4        46             73             19           203            311
======== ============== ============== ============ ============== ==============

The lengths are those of R20, the same as R19's. The global placement logs of both levels
print the closed lengths, and the late change's log of the slice
(``eco_change.log``) prints each chain's length before and after the
change. The ECO shares its new ``clk`` flops among chains 0 to 3 so that
they differ by one flop at most, and puts its new ``clk_ring`` flops into
chain 4. Every chain enters ``u_slice0`` from ``scan_in[k]``, passes
slices 0 to 3 and then the top's flops, and ends on the top's lockup latch.

The project's scan shift simulation (see Scan shift in *Tonale-TPG sign-off
scripts*) ran in ``make signoff`` of R20 on the netlists of the ECO'd slice
and of the top reassembled with it, and on the closed levels. Every chain
passed, and every bit left ``scan_out[k]`` as many cycles after it entered
as the chain has flops. Each chain was compared over twice its length plus
40 cycles, and a load and unload of the released block takes 2,036 shift
cycles.

======== ===================== ===================== ===================== =====================
Chain    Slice flops           Slice shift cycles    Top flops             Top shift cycles
======== ===================== ===================== ===================== =====================
0        343                   726                   2,032                 4,104
1        344                   728                   2,036                 4,112
2        343                   726                   2,032                 4,104
3        343                   726                   2,033                 4,106
4        73                    186                   311                   662
======== ===================== ===================== ===================== =====================

To shift, set ``test_mode`` and ``scan_en`` to 1 and run both clocks at
25 MHz. ``test_mode`` bypasses the reset synchronizers, so the reset pins
act on the flip-flops directly, and you must hold ``rst_n`` and
``rst_ring_n`` high while you shift.

Late change
-----------

The late change adds the parity check of the detail reads (see Late change
in *Tonale-TPG specification*). ``make eco-slice`` applies it as a scripted
ECO on the closed slice's database. ``flow/eco_change.tcl`` adds, places,
hooks up and routes the changed logic, and the flow's own ``eco.tcl`` and
``finish.tcl`` then repair timing and write the slice's files. During the
ECO's detailed routes, routing obstructions on the die outside the box of
the closed slice's abstract obstructions keep the new wires inside that
box (12 obstructions on 6 layers in R18), and they are taken out before
the database is saved. The ECO'd slice's abstract therefore has the same
obstructions as the closed one, and in R18 the two abstracts are identical
byte for byte.

The ECO clocks each new register from a leaf buffer of its own clock's
tree (``flow/eco_change.py``). ``ECO_CLOCK_HOOKUP`` selects how; ``gated``
is the default, as released in R20:

- ``nearest``, as in R19: a register joins the nearest leaf net that has
  room under the fanout limit of 8 within 100 um, the tree's buffer
  distance. Otherwise the ECO copies the nearest leaf's buffer, and the
  buffers above it where their input net is full or far, onto the lowest
  input net that has room and is driven by a tree buffer or a port. A clock
  gate's own net is never used, because its weak output slowed a whole
  gated tree by 0.44 ns in a trial. The copies are placed from that net to
  the register, and each is sized by the wire that it drives. A single copy
  far from its register sits at the net and drives the wire itself.
- ``gated``: as ``nearest``, with two rules. A new register behind a
  clock gate whose tree holds at most 64 closed registers is first placed
  at the median of those registers. Its logic cone stays by the cone's own
  pins, and the wire from the cone to the register is repeated: one
  ``sg13g2_buf_8`` (``ECO_REPEATER``) beside the cone's output, which may be
  a weak gate, and one more every 400 um. The parity registers of an SRAM
  word therefore sit among the word's registers, where a leaf with room or
  a copy of one clocks them, and not by the far read pins, 600 to 730 um
  away, where R19 clocked them up to 0.042 ns after the closed slice's
  latest register. On a tree that starts at a port (``clk`` and
  ``clk_ring``), the ECO offers a register only the leaves whose closed
  registers arrive at least 0.03 ns, or a quarter of the closed range if
  that is less, before the latest closed register of that clock; the
  arrivals are those of the closed slice at the slow corner on its own
  extraction, without derates (``flow/eco_latency.tcl``, in a session of
  its own). Without that rule, the new registers of ``u_detail`` joined the
  latest leaves of ``clk`` and came up to 0.037 ns after the closed slice's
  latest register at the slow corner in a trial.
- ``tuned``, a trial with the tuning step below: as ``gated``, except on a
  small tree from a port, one with at
  most 64 closed registers (``clk_ring``, 46 registers). Its new registers
  join no closed leaf. They hang on copies of the tree's buffers: the top
  copy on the port's net at the median of the tree's new registers, and
  copied leaves that share the new registers within the tree's buffer
  distance evenly (the ring's nine new stages take five and four) and
  that move to the mean of their registers once these are legalized,
  since legalization spread the ring's crowded new registers up to 140 um
  from their planned places in a trial. Every copy keeps its original's
  master, and the tuning step below sizes them. The reasons come from the
  trials of run R21 (*R21: trials of the tuned hook-up and the clock
  tuning step*, in the runs' records): a copy beside the port has
  no input wire, and its registers' latency at the slow corner was 2.2 to
  2.4 times that at the fast, against 2.1 to 2.2 for the closed ring
  registers, whose root buffer takes its input transition from 310 um of
  port wire, nearly equal at both corners (0.026 and 0.019 ns in R20); a
  copy beside the closed root buffer gave the closed ratio but loaded the
  end of the port's wire, and its registers came up to 0.037 ns after the
  closed range at the slow corner; and where the port's net was routed
  again, the earliest ring register came 0.017 ns later at the slow corner.
- ``model``, a trial: registers of every tree with at most 64 closed
  registers, the ring's too, are placed so, and each register joins a leaf
  or a copy by an estimate of its latency. The estimate starts from the
  closed slice's clock arrivals at the slow corner on its own extraction
  (``flow/eco_latency.tcl``, a session of its own) and adds each stage that
  the ECO adds or loads from the Liberty tables, with the clock wire's
  resistance and capacitance per um and an Elmore delay for the wire,
  corrected by each original buffer's error against its real arrivals.
  In the trials of run R20 it missed the closed range on the ring and on
  the main tree.

After the ECO's detailed route, the tuning step (``ECO_CLOCK_TUNE``, 0 by
default, 1 to run it) sizes the copied buffers of each small tree from a port against
their registers' measured latency. ``flow/eco_tune.tcl`` extracts the
routed database at one corner as the timing models are written and times
the tree's registers without derates, one session a corner: as routed,
then with each copy given each master of ``ECO_TUNE_MASTERS``
(``CTS_BUFFERS`` by default) in turn. A master swap keeps the extracted
wires, so every trial is timed on the routed parasitics.
``flow/eco_tune.py`` predicts every set of masters by the sum of the single
swaps' changes (729 sets for the ring's six copies) and writes the best
six; these are timed together, and the set that costs least by its timed
latencies is taken, the set as routed among the candidates. Its cost
counts, in this order, whether any of the tree's registers lies farther
outside the closed slice's range than the farthest as routed, the new
registers' latencies (a register at a corner) outside that range, the
squared distances outside it of all the tree's registers, new and closed,
and the squared distances of the new registers from the middle of the
range. The chosen copies are
swapped, legalized alone and their nets routed again, in up to
``ECO_TUNE_ROUNDS`` (2) rounds, and the registers are timed once more.

The log (``eco_change.log``) prints each new register's leaf buffer and its
distance, and its latency on the global routes; with the tuning step, it
also prints each tuned register's latency at the three corners as routed
at the end of the step. ``reports/eco_clock.txt`` gives the latency of each
new register at every corner after extraction against the closed slice's
models, with both levels' insertion delays.

The ECO stitches its new ``clk`` registers into chains 0 to 3 so that their
lengths differ by one flop at most, each where it adds the least wire in a
chain with room, and its new ``clk_ring`` registers into chain 4. The two
stages of a synchronizer stay together, and no register follows a
synchronizer's first stage.

``make eco-top`` then reads the closed top's DEF again against the ECO'd
slice's LEF (``flow/eco_top.tcl``), sets the closed top's core area, which a
DEF does not carry, and writes ``build/eco/tpg_top/final.odb``. It checks
die, core and the counts of cells, nets and pins against the closed top,
and in R18 all of them were equal. The top's cells, wires and pins are
therefore the closed top's, its netlist, DEF and SPEFs are copies of the
closed top's files, and its GDS is streamed again with the ECO'd slice.

Their outputs are ``build/eco/tpg_slice/`` and ``build/eco/tpg_top/``, with
the same file names as a closed level. The slice keeps its outline, its
pins and its pin order, so the slice placements above stay as they are.
The ring grows from 84 to 120 stages, and the longest scan chain from 1,977
to 2,036 flops (see Scan). ``make handoff`` reads these two folders by
default.

Hand-off views
--------------

``make handoff`` writes the views of the released databases under
``build/handoff/``, one folder per level. The views are build outputs and
are never committed.

================================== ===================================================
Variable                           Meaning
================================== ===================================================
``HANDOFF_RELEASE``                ``eco`` (default) reads ``build/eco/tpg_slice/``
                                   and ``build/eco/tpg_top/``, ``closed`` reads
                                   ``build/tpg_slice/`` and ``build/tpg_top/``
``HANDOFF_SLICE``, ``HANDOFF_TOP`` the released folder of each level, to override
``HANDOFF_DIR``                    the output folder, ``build/handoff`` by default
``HANDOFF_THREADS``                threads of each OpenROAD session, 3 by default
================================== ===================================================

Each level's folder holds the following views. ``LEVEL`` is ``tpg_slice``
or ``tpg_top``.

============================ ===================================================================
View                         Made from the released level
============================ ===================================================================
``LEVEL.gds``                a copy of ``final.gds``
``LEVEL.lef``                ``final.odb``, by ``write_abstract_lef -bloat_occupied_layers``
``LEVEL.v``                  a copy of ``final.v``
``LEVEL_slow.spef``          ``final.odb``, extracted at nominal RC and scaled by 1.12
``LEVEL_fast.spef``          ``final.odb``, extracted at nominal RC and scaled by 0.88
``LEVEL_CORNER.lib``         ``final.odb`` with that corner's parasitics, by
                             ``write_timing_model``, and the top's from the hand-off's netlists
                             and SPEFs timed flat (see Timing models)
``LEVEL_MODE.sdc``           the level's SDC read with ``SDC_MODE`` set to ``func`` or
                             ``shift`` on ``final.odb``, by ``write_sdc``
============================ ===================================================================

``MANIFEST.txt`` in the output folder lists every view with its size, its
sha1 and the database that it came from. Each view is stamped by its
inputs' content with ``flow/stamp.sh``, as the flow's stages are, so a
view is written again only when an input changes. The target fails if a
released file is missing, or if any view is missing or empty, and every
view that is written removes the manifest until the whole hand-off has
been checked again. The SPEFs are written without their date and the SDCs
without a time stamp, so the same databases give the same bytes. Each SDC
begins with ``set_units -time ns -capacitance pF``, the units of the kit's
Liberty files, because ``write_sdc`` states none. The nominal SPEF of each
level stays in ``work/``, every session's log in ``logs/`` and the stamps
in ``stamps/``.

In R19 the target ran inside ``make signoff`` on the release's databases,
with the default release and an empty output folder, on 3 threads beside
the sign-off runs of the tops. It took 8 minutes and wrote the 20 views,
190 MB in all.

========================= ============== ========================= ==============
Slice view                Bytes          Top view                  Bytes
========================= ============== ========================= ==============
``tpg_slice.gds``         24,770,986     ``tpg_top.gds``           63,492,146
``tpg_slice.lef``         34,217         ``tpg_top.lef``           74,778
``tpg_slice.v``           2,255,231      ``tpg_top.v``             2,786,883
``tpg_slice_slow.lib``    153,745        ``tpg_top_slow.lib``      228,982
``tpg_slice_typ.lib``     153,743        ``tpg_top_typ.lib``       228,981
``tpg_slice_fast.lib``    153,745        ``tpg_top_fast.lib``      228,982
``tpg_slice_slow.spef``   19,757,967     ``tpg_top_slow.spef``     31,968,861
``tpg_slice_fast.spef``   19,769,918     ``tpg_top_fast.spef``     31,993,321
``tpg_slice_func.sdc``    73,027         ``tpg_top_func.sdc``      151,691
``tpg_slice_shift.sdc``   73,203         ``tpg_top_shift.sdc``     150,211
========================= ============== ========================= ==============

To time the block flat, link ``tpg_top.v`` with ``tpg_slice.v``, read the
top's SPEF of the corner and read the slice's SPEF once for each instance
with ``-path u_sliceN``.

Status of the views
-------------------

The hand-off views are written from R25's databases with the late change.
R25's record sign-off passed all four configurations (SIGNOFF PASS), and
so did its release sign-off (``signoff run --release``), with 30 checks
for the closed slice, 31 for the slice with the late change, 31 for the
closed top and 32 for the top with the late change. R20, the release run
of 1.1, passed the same.

The following was run on the hand-off in R25, inside ``make signoff``:

* ``make handoff`` from an empty folder. It wrote the 20 views and the
  manifest.
* ``make check-models`` and ``make check-models-fault`` on the top's three
  models (see Timing model check).
* The scan shift simulation of the late change at both levels, on the
  netlists of the released databases (see Scan).

The following was run on R18's hand-off only, and not repeated in R19,
R20 or R25:

* A comparison of the hand-off slice views with the ECO'd slice's own
  files. The GDS, the netlist, the abstract and the slow and typical models
  were identical, the fast model differed in 11 values by at most
  0.00001 ns, and both SPEFs equalled ``final_slow.spef`` and
  ``final_fast.spef`` but for the date line.
* A comparison of the hand-off top views with the reassembled top's files.
  The GDS and the netlist were identical, and both SPEFs held the same
  total capacitance as ``final_slow.spef`` and ``final_fast.spef``.
* A comparison of both levels' ``func`` and ``shift`` SDCs with the
  constraints that the release sign-off read at each corner. Sorted line
  by line, they differed only in the number of digits, in the unit of the
  loads (fF in sign-off's) and in the registers that the port budgets
  name.

The following was not run:

* The hand-off of the closed levels (``HANDOFF_RELEASE=closed``), a second
  run from an empty folder, a run with every view up to date and the runs
  with a view emptied. Those were run on R15's databases before commit
  6a2e60c changed the extraction session, and were not repeated.
* Sign-off or any chip-level timing on the hand-off views. Flat timing
  ran on them only in the model check.
* A comparison of the slice's timing models with flat timing of the slice.
* A check of ``tpg_top.lef`` against ``tpg_top.gds``, or of the hand-off
  GDS with the kit's decks. The GDS files are byte copies of the released
  ones.
