Floorplan
=========

Tonale-TPG is built on two levels. The slice ``tpg_slice`` is hardened once,
with its four ring-buffer SRAMs, and placed four times in ``tpg_top``. The top
holds its own logic in a horizontal strip between two rows of slices and in a
spine that runs from the strip to the south edge. This document derives the
outlines, the pin order, the power grids, the clock entry and the scan chains,
and tells you how to build each level up to placement.

Slice
-----

Outline
~~~~~~~

The outline is rectangular with an aspect ratio near 2:1. It was sized from
the routed area of run R09 and is frozen.

==================================== ==========
Figure                               Area (um2)
==================================== ==========
Standard cells, routed (R09)         260,773
Four SRAMs (784.48 x 64.36 um)       201,957
Cells and SRAMs                      462,730
==================================== ==========

The utilization target of 52% counts standard cells and SRAMs over the core,
so the core needs 889,865 um2. It is 1330.08 x 669.06 um (2771 sites by 177
rows, 889,913 um2, aspect 1.99), which reads 52.0%. A margin of 4.80 um (10
sites) on the west and east and 3.78 um (one row) on the south and north
gives a die of 1339.68 x 676.62 um.

SRAM stack
~~~~~~~~~~

The SRAMs are stacked at the south-west corner, flush with the core's west
and south edges. Each is placed in orientation MX, so that its Metal2 pins,
which are all on one long side, face north into the channel above it. The
stack pitch is 28 rows (105.84 um), which leaves channels of 41.48 um and
puts the foot of every SRAM on a row boundary. The stack ends at y = 385.66
um.

============================== ============ ============ =============
Instance                       x (um)       y (um)       Orientation
============================== ============ ============ =============
``u_buffer.ram[0]``            5.22         3.78         MX
``u_buffer.ram[1]``            5.22         109.62       MX
``u_buffer.ram[2]``            5.22         215.46       MX
``u_buffer.ram[3]``            5.22         321.30       MX
============================== ============ ============ =============

The x position is snapped by ``place_macro`` so that the SRAM pins sit on the
Metal2 tracks. Rows are cut 4.8 um around every SRAM. Soft placement
blockages cover the three channels, because the global placer would
otherwise fill them with logic and choke the pin escape. The detailed placer
may still use them, so the tie cells of the SRAMs' unused BIST and mask pins
end up in the channels next to their pins.

Logic placement
~~~~~~~~~~~~~~~

No region guides are used. The placer puts the input registers, linearizers,
group sums, peak finders and fold units along the north band, which is
263 um tall above the stack, because the pins pull them there. The ring
buffer control and the detail fold settle east of the stack, in a 509 um wide
area beside the channel mouths. If a later RTL loses this arrangement, you
can fence the ring buffer control into that area with a region.

Pin order
~~~~~~~~~

All slice pins are on the north edge, on Metal4, in the east half of the edge.
They are placed from ``flow/tpg_slice.pins``. Offsets count from the centre of
the edge towards the east.

========================= ==================================================== =========== ======
Group                     Pins                                                 Offsets     Pitch
========================= ==================================================== =========== ======
Ring, scan and test       ``scan_*``, ``test_mode``, ``clk_ring``,             12 to 62    2.6 um
                          ``rst_ring_n``, ``ring_*`` (19)
Clock and beat control    ``clk``, ``rst_n``, ``cfg_*``, ``code_valid``,       62 to 78    2.7 um
                          ``code_first`` (6)
Code lane                 ``code_data[0:63]`` (64)                             78 to 290   3.3 um
Group energies            ``grp_*`` (60)                                       290 to 490  3.3 um
Detail request, return    ``det_req_*``, ``det_ret_*`` (39)                    490 to 640  3.8 um
========================= ==================================================== =========== ======

The detail pins sit at the east end, above the ring buffer control, and the
slow ring and scan pins at the west end of the cluster. One pin order serves
all four placements, because every orientation below puts the slice's east
edge against the die's vertical centre line.

=========== ============ ============= ====================
Instance    Position     Orientation   Pin edge faces
=========== ============ ============= ====================
u_slice0    south-west   R0            north
u_slice1    south-east   MY            north
u_slice2    north-west   MX            south
u_slice3    north-east   R180          south
=========== ============ ============= ====================

Power grid
~~~~~~~~~~

The supply nets are VDD and VSS. The SRAMs' ``VDD!`` and ``VDDARRAY!`` join
VDD, and ``VSS!`` joins VSS. The TopMetal1 straps are the slice's supply pins.

=========== =========== ========= ========= ======================================
Layer       Direction   Width     Pitch     Use
=========== =========== ========= ========= ======================================
Metal1      horizontal  0.44 um   3.78 um   rails on every row
Metal5      horizontal  1.60 um   60.48 um  straps over the core, VSS 30.24 um above VDD
Metal5      horizontal  1.60 um   15.12 um  straps over each SRAM, VSS 7.56 um above VDD
TopMetal1   vertical    4.00 um   100.80 um straps and block pins, VSS 50.40 um east of VDD
=========== =========== ========= ========= ======================================

The rails join the TopMetal1 straps through via stacks, and so do the Metal5
straps. The SRAM supply pins run upright on Metal4 and are crossed by the
Metal5 straps of the SRAM grid. ``VDDARRAY!`` covers only an 18.9 um band at
the far side of each SRAM from its signal pins, so those straps repeat every
15.12 um, which puts a VDD strap (1.6 um wide) inside every such band.

The drop is small at these sizes. At the typical corner, with ideal clocks and
an input activity of 0.2, a slice draws about 59 mW (49 mA), a third of it in
the SRAMs. That is 58 nA per um2 of core. A VDD rail between two VDD straps
100.8 um apart then drops below 0.2 mV, and the via stack at each crossing
carries 44 uA through about 14 ohm, another 0.6 mV. The slice's own drop is
therefore about 0.1% of the supply, far inside its 1.5% share. This is an
estimate from the placed database. The drop analysis at sign-off replaces it.

Top
---

Outline
~~~~~~~

The top is sized around the slice's abstract (1339.68 x 676.62 um) and
around the routing that its own logic needs (run R10, see below).

=================== =========== ==========================================================
Dimension           Value       Reason
=================== =========== ==========================================================
Spine width         280.32 um   code and frame buses and the code registers; 200.16 um overflowed
Strip height        423.36 um   112 rows, so that the strip carries the horizontal wires
North gap           39.84 um    between u_slice2 and u_slice3, under the 50 um limit
Die                 2959.68 x   2 x 1339.68 + 280.32, and 2 x 676.62 + 423.36
                    1776.60 um
=================== =========== ==========================================================

The south slices are flush with the die's corners and leave the spine between
them. The north slices are moved towards the centre line until the gap
between them is 39.84 um, which leaves a column of about 120 um at the west
and east ends of the north half. The north slices stand on the 0.48 um
grid, at 120.48 um and 1500.00 um. The gap and the end columns hold no
rows, so they carry only wires, and the grid needs no strap in them.

============ ================== =============
Instance     Origin (um)        Orientation
============ ================== =============
u_slice0     0, 0               R0
u_slice1     1620.00, 0         MY
u_slice2     120.48, 1099.98    MX
u_slice3     1500.00, 1099.98   R180
============ ================== =============

Everything the top's logic connects to lies near the die's vertical centre
line: the slices' pin clusters, the spine and the south pins. Soft placement
blockages therefore keep the global placer to the central 1100.16 um of the
strip (``STRIP_WINDOW``) and to the spine. Repair buffers may still go
anywhere in the strip. Spread over the whole strip, the sorter's select
stage once missed by 5.74 ns on a wire that crossed the die; kept at the
junction, the top placed at +0.655 ns (run R05).

The strip's height and the spine's width were set by global routing, judged
on the placed top with a short global route (5 to 30 iterations) and a
map of each overflowing cell by region:

=============================================== ============ =========================================
Strip height, window, spine, Metal2/3/upper     Overflow     Where
=============================================== ============ =========================================
241.92, 1600.32, 200.16, 35/70/85% (R05)        110,562      strip (horizontal), junction
483.84, 1000.32, 200.16, 35/70/85%              6,248        spine (vertical), spilling over slices
483.84, 1000.32, 200.16, 60/70/85%              1,278        spine
483.84, 1000.32, 200.16, 70/70/85%              620          spine
423.36, 1100.16, 280.32, 60/70/85%              457          one column of the strip, Metal5
423.36, 1100.16, 280.32, 60/80/90%              0            none
=============================================== ============ =========================================

The trial routes ran on placed databases, without the clock tree and the
antenna diodes at the slices' pins. The flow's own global route (50
iterations, run R10) then left 213 cells of overflow at the spine's south
end, where the 326 south pins were packed within 190 um. Spread over 260 um
of the spine, they left 42 in one column of the strip, just east of the
spine. The top now keeps 85% of Metal3 and 95% of the upper layers.

In the first floorplan the strip was 241.92 um high and the logic spread
along 1600 um of it. The placed nets then needed 1.48 m of horizontal wire
against about 1.4 m of horizontal track in the window, so the strip could
not route. A taller strip with a narrower window gives more horizontal
tracks and shorter horizontal nets. The spine then bound: it carries the
256 code lanes, the frame bus and the spine's own logic upright, and at
200.16 um it had about 560 upright tracks with Metal2 at 35%. At 280.32 um
and with 60% of Metal2, the placed top routed globally without overflow in
the trials above. The flow keeps 70% (see Routing).

Pins
~~~~

The pins are placed from ``flow/tpg_top.pins``. The code bus, the main clock
and reset and the frame bus leave the south edge within 130 um of the centre
line, in lane order, with Metal2 and Metal4 in turn. Packed within 95 um
(1.17 um pitch), the pins and the code registers behind them left 213 cells
of overflow at the spine's south end after the full global route (run R10).

The TopMetal1 straps run to the south edge, and the via stacks that join them
to the edge row's VSS rail have pads on Metal2 to Metal5 at the die's edge.
Pins spread evenly over the whole 260 um shorted to those pads in run R14, so
the pins now keep 1.5 um clear of every strap column (``PIN_STRAP_CLEARANCE``).
pdngen centres each strap on the grid's offsets (20 um plus multiples of
50.4 um), and a keep-out that took them as the straps' west edges still left
one pin inside a strap in run R15. Five columns fall within the group, which
leaves 225 um for the 326 pins, a same-layer pitch of 1.38 um. The ring, scan and test pins sit on the west edge
at the strip, on Metal3.

Power grid
~~~~~~~~~~

=========== =========== ========= ========= ======================================
Layer       Direction   Width     Pitch     Use
=========== =========== ========= ========= ======================================
TopMetal2   horizontal  4.00 um   50.40 um  over the whole die and block pins, VSS 25.20 um above VDD
TopMetal1   vertical    4.00 um   100.80 um straps in the top's logic
Metal5      horizontal  1.60 um   60.48 um  straps in the top's logic
Metal1      horizontal  0.44 um   3.78 um   rails on every row
=========== =========== ========= ========= ======================================

The TopMetal2 straps cross every slice and join its TopMetal1 pins through
TopVia2. They are 4 um wide, so the wide-line spacing rule of TopMetal2
(5 um between lines wider than 5 um that run side by side for over 50 um)
does not apply, and the gap between a VDD and a VSS strap is 21.2 um in any
case.

The four slices and the top's own logic draw about 245 mA together. Spread
over the die that is 60 nA per um2, or 3.0 uA per um of each VDD strap of
TopMetal2 (3.6 mohm per um). Fed from both ends of the die only, a strap drops
10.7 mV at its middle, which is 0.9% of the supply and inside the top's 1.5%
share. Fed over its whole length, as the block pins allow, it drops far less.

Clock structure
---------------

The main clock enters each slice in its pin cluster, 63 um east of the
centre of its north edge, so that the slice's own tree starts near the middle
of its flops. At the top, ``clk`` enters at the south end of the spine
between the code and frame pins, runs up the spine to the junction and from
there along the strip to the four slice clock pins, which lie 610 to 690 um
from the centre line. The top's tree must allow for the insertion delay that each
slice's timing view gives. ``clk_ring`` enters both levels beside the ring
pins. The clock gates (``sg13g2_slgcp_1``) come from the RTL of both levels.

Scan chains
-----------

Synthesis maps every flop to ``sg13g2_dfrbpq_1``. The floorplan stage
replaces each with ``sg13g2_sdfrbpq_1`` and ties its scan enable to
``scan_en``. This must happen before the power grid is built, because
``scan_replace`` fails on this kit once the grid exists.

The chains are stitched by location after a first, connectivity-only
placement. The flops of each clock are ordered along bands ten rows tall that
alternate in direction. The ``clk`` flops are cut into chains 0 to 3 of equal
length, and the ``clk_ring`` flops form chain 4. Every synchronizer's second
stage follows its first stage, so that the first stage feeds only the next
flop and never ends a chain. Each chain ends on a lockup latch
(``sg13g2_dllrq_1``, open while its clock is low, reset tied off) named
``scan_lockup_K``. In the slice the latch drives ``scan_out[K]`` in place of
the RTL's tie. At the top, chain K enters ``u_slice0`` straight from
``scan_in[K]``, passes slices 0 to 3 as the RTL joins them, and then the top's
own flops, whose latch drives ``scan_out[K]``. Every slice pin thus keeps the
connection that the RTL gives it, and only the top's ``scan_out`` ports
change, which the equivalence check allows. With the top's segment first, the
latch drove ``u_slice0/scan_in[K]``, and equivalence failed on those five
pins (run R14).

======== =============== =================
Chain    Slice flops     Top flops
======== =============== =================
0        328             659
1        329             660
2        328             660
3        329             660
4        46              19
======== =============== =================

Clock tree
----------

Both levels build their trees with the tree builder of OpenROAD from the
``clk`` and ``clk_ring`` ports. Liberty limits every net to a fanout of 8,
clock nets included, so the registers are clustered in groups of at most 8
within 60 um, and the trunk is buffered every 100 um. The builder uses
``sg13g2_buf_16`` for the root, the trunk and the leaves. It can still leave
a branch buffer of a gated subtree with 16 loads. The flow then clones that
buffer on its own input net and shares the loads out by position. Each clock
gate (``sg13g2_slgcp_1``) gets a subtree of its own, and the builder balances
the gate against the rest of the tree by that subtree's delay.

In the slice, the four SRAMs are taken off the tree before it is built and
are clocked from a branch of their own. The SRAM's read access takes 5.15 ns
at the slow corner and binds the read path, while its address and data inputs
keep about a nanosecond of slack. The branch therefore leads the registers by
0.4 ns (``SRAM_CLOCK_LEAD``). It has a root buffer east of the stack and one
buffer in front of each channel, so that no clock wire has to cross an SRAM.
The flow taps the register tree for the branch's input at the net whose
arrival gives that lead, and prints the arrival of each tap that it tries.
The latencies of the routed slice, from its extracted parasitics, are as
follows.

=================== ========================= =========================
Sinks               Slow corner (ns)          Fast corner (ns)
=================== ========================= =========================
``clk`` registers   1.30 to 1.55 (1.44)       0.58 to 0.70 (0.65)
SRAM clock pins     0.96 to 0.98              0.44 to 0.46
``clk_ring``        0.60 to 0.64              0.27 to 0.29
=================== ========================= =========================

The figure in parentheses is the median. The slice's timing models carry this
latency to the top as the ``clk`` pin's clock tree path (1.34 ns at the slow
corner and 0.62 ns at the fast corner, rising).

At the top, the tree builder treats each slice's ``clk`` pin as a macro sink
and reads its latency from the slice's timing model. It places the slice pins
about 1.34 ns ahead of the top's registers at the slow corner, so that the
slice's own registers and the top's registers see the same clock. The clock
tree stage prints each slice pin's arrival, the model's latency and the mean
arrival of the top's registers.

Once the tree is built, the stage sets ``::clock_tree_built`` to 1 and reads
the constraints again, so that the clocks are propagated and every port
budget counts from the registers' mean arrival. It then repairs setup and
hold at the slow and the fast corner, with a hold margin of 0.05 ns, and
legalizes the new cells.

Routing
-------

The slice routes its signals on Metal2 to Metal5, with Metal1 used for pin
access only. The top routes on Metal2 to TopMetal1 and keeps TopMetal2 for its
power straps. The tracks lie on the cells' grid (0.48 um by 0.42 um on Metal1
to Metal5). In the slice the global router keeps 35% of Metal2, 70% of Metal3
and 85% of the upper layers, because a crowded Metal2 slows detailed routing
most. The top needs more room in its spine and strip, and keeps 70% of
Metal2, 85% of Metal3 and 95% of the upper layers (``GRT_ADJUST_METAL2``
0.3, ``GRT_ADJUST_METAL3`` 0.15 and ``GRT_ADJUST_UPPER`` 0.05). These are
the settings of run R16's trial t4, whose global route left 7 congested
cells at the spine's south end that repair on the global routes cleared
(run R17). With nothing kept back above Metal3 (R16), the detailed router
stalled at 720 violations. The top allows up to 30 congested cells on its
global routes (``ROUTE_OVERFLOW_LIMIT``): the repaired top of run R22 left
14 on the first and 22 on the route after antenna repair, each one track
over, and where congestion is allowed the route stage routes globally once
more after antenna repair, since the detailed router refuses guides that
the antenna repair's own routes mark as congested. Each such global route
leaves new antenna nets, so the route stage repairs them and routes
globally again, up to ``ANTENNA_ITERATIONS`` (five) rounds. In run R24 the
global route after antenna repair left 37 antenna nets and the five rounds
left 24, 14, 18, 13 and 17; the detailed route left 23, which one repair
round after it cleared. R23, without these rounds, left 64 to the detailed
router, which left 70, and their 75 diodes reopened 4,391 violations. The
top's detailed route runs up to 30 passes (``DRT_END_ITERATION``) and
leaves at most 50 violations to the ECO stage
(``ROUTE_VIOLATIONS_TO_ECO``).

The top's 256 code input registers are stacked above their pins in columns
of 16 um from the eighth row up, and held there through global placement
(``flow/global_place.tcl``): left to the global placer, some went up to
the junction and the spine's global route overflowed (R22). Each code
lane's port cell is a delay cell (``CODE_PORT_CELL``,
``sg13g2_dlygate4sd3_1``) instead of a ``sg13g2_buf_2``, fixed over its pin
through global placement, with the lanes dealt over the first seven rows in
turn (``CODE_PORT_ROWS``); the delay cell gives the lane the hold delay
that a port buffer and a hold buffer gave before. With the registers two
rows up and ``sg13g2_buf_2`` port buffers (R23), the port buffers and the
hold buffers of 182 lanes lay 91 um and 159 um from their pins on average
after the tree stage, many in front of the frame bus's pins, where the
detailed route spent most of its 31 passes. In R24 the place stage's
legalizer still moved many port cells off their pins (56 um from the pin
on average after the tree stage, 177 of 256 more than 30 um). No lane had
a hold buffer after the tree stage; the route stage's hold repair on the
global routes gave 54 lanes one (115 um from the pin on average). The
detailed route ended at 0 violations after 17 passes.

Wire corners
~~~~~~~~~~~~

Sign-off times the slow corner with maximum RC and the fast corner with
minimum RC, 12% above and below the extraction rules' nominal values. The
flow does the same: every stage that times both corners scales the
platform's layer resistance and capacitance by ``RC_SCALE_SLOW`` (1.12) at
the slow corner and ``RC_SCALE_FAST`` (0.88) at the fast corner, and the
extracted parasitics are scaled alike (``final_slow.spef`` and
``final_fast.spef``; ``final.spef`` stays nominal). Repaired at nominal RC,
the slice had read +0.131 ns in the flow and -0.150 ns at sign-off (run
R06).

SRAM channels
~~~~~~~~~~~~~

The SRAMs block Metal1 to Metal4 and the slice has no signal layer above
Metal5, so no wire can cross the stack upright. A net can pass from one
channel to the next only around the stack's east end, and the global router
does not find that detour by itself. Before global routing, the route stage
therefore prepares the channels as follows.

#. Every tie cell of an SRAM pin is moved beside that pin (824 cells).
#. Every SRAM output whose load is more than 150 um away is buffered beside
   its pin, because the read data pins allow only 0.06 pF (103 outputs).
#. Every net that reaches more than one band of the stack is split by a
   buffer just east of the stack, one for each band that its driver is not
   in. This is mostly the write data bus, which reaches all four SRAMs
   (64 nets, 193 buffers).
#. Every SRAM input whose driver is more than ``CHANNEL_REPEAT_REACH``
   (500 um) away gets a repeater halfway along its channel. Without it, the
   far end of a 790 um channel wire reached the data input ``A_DIN[0]`` with
   a slew of 0.61 ns at maximum RC, over the macro's 0.6 ns (91 nets).

The bands are the channels between the SRAMs, the space above the stack and
the area east of it. The slice's global route went as follows while these
steps were added.

=================================================== ================
Global route of the slice                           Overflow
=================================================== ================
No preparation, Metal3 at 50%                       8,324
Tie cells moved, nets split, Metal3 at 50%          548
All steps, SRAM clock branch, Metal3 at 70%         0
=================================================== ================

Global routing
~~~~~~~~~~~~~~

Global routing must end with no overflow. If any is left, the stage stops,
writes ``build/LEVEL/route_failed.odb`` and leaves the congested cells in
``build/LEVEL/reports/route_congestion.rpt``, which you can load into the
DRC viewer. You judge a change of the floorplan or of the layer adjustments
there, because detailed routing takes about fifteen times as long.

On the global routes, the stage repairs slew and capacitance with a margin of
50%, since the routes leave out the coupling that extraction adds, and holds
every net to a fanout of 8. It repairs setup without removing buffers, so that
no split net is joined again, and repairs hold with a margin of 0.1 ns, which
leaves about 0.05 ns once the routes are extracted.

Antennas
~~~~~~~~

Antenna violations are repaired with ``sg13g2_antennanp`` diodes on the
global routes (5 iterations, 30% margin on the ratio). After detailed routing
they are checked again, and each of up to three more rounds of repair is
followed by another detailed route.
The slice's abstract carries no antenna figures, so at the top the route
stage also puts a diode beside every slice input, just outside the halo, and
beside every top gate that a slice output drives. These diodes are placed
before global routing.

Timing ECO
~~~~~~~~~~

Detailed routing moves some paths by a few tens of picoseconds either way
from their global-route estimate. The ECO stage (``flow/eco.tcl``) extracts
the routed database at both wire corners in a session of its own, because
extraction changes the database's wires and the detailed router then refuses
them (DRT-1010). In a second session it reads those parasitics and counts
the corners whose worst setup slack is below ``ECO_SETUP_MARGIN`` (0.03 ns)
or whose worst hold slack is below ``ECO_HOLD_MARGIN`` (0.02 ns), and any
slew or capacitance miss, and reads the nets of any violation that the route
stage left (``build/LEVEL/reports/route_drc.rpt``). With none of either, it
writes the routed database unchanged. Otherwise it repairs design rules, setup and hold in place with
the global router tracking the changes, legalizes only the new and resized
cells (the others are locked meanwhile), removes the wires of every net that
such a cell touches and of every net with a violation, routes those nets
globally and then in detail, and
repairs antennas as the route stage does. On the slice of run R09 the stage
resized one cell and rerouted three nets, which took the worst setup slack
at maximum RC from -0.048 ns to +0.053 ns, with the detailed router's pass
over the whole design taking about three minutes.

Settings that only the ECO stages use may stand in a file of the level's
own, ``flow/eco_LEVEL.mk`` for the ECO stage and ``flow/eco2_LEVEL.mk`` for
the second one, which only that stage's stamp reads: a change there reruns
the ECO, final and GDS stages on the routed database, and not the route. The
top has both.

Clock taps (``ECO_CLOCK_TAPS``) are pairs of a clock gate and a number of
delay buffers. Before its repair, the ECO stage moves the gate's clock pin
that many of the tree stage's delay buffers (``delaybuf_*``) up its chain,
so that the gate's registers take the clock earlier, and routes the old and
the new clock net again with the repair's nets; it stops with an error if a
skipped driver is not such a buffer. The tree stage balances the top's gated
branches against the slices' clock pins with chains of these buffers. In run
R24 it gave the gate of slice 0's detail returns three of them behind the
split of its leaf, 0.28 ns after the tree's mean, and the returns from
``u_slice0`` missed hold by up to 0.123 ns (slow) on the routed database;
the ECO's hold repair then placed 45 buffers at the slice's pin corner, where
its detailed route stopped at 92 violations. The top skips two of the three
(``flow/eco_tpg_top.mk``), and its ECO repairs slew without the margin of
the level settings.

A level may ask for a second timing ECO (``ECO_SECOND_ROUND``, stage
``eco2``, ``flow/eco2.tcl``). It extracts the first ECO stage's routed
result, repairs the flow's slew and load limits and every endpoint inside
``ECO2_SETUP_MARGIN`` and ``ECO2_HOLD_MARGIN`` on that extraction, and routes
the changed nets as the first does; the final stage then starts from its
database. The first stage sizes its new buffers on wires it cannot time
until they are routed: in run R25, a slew buffer of its rules round drove
0.21 pF at 1.34 ns once routed, and left one sorter path at -0.120 ns.

Detailed routing, fill and stream-out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Detailed routing runs for at most 64 iterations and must end with no
violation. The finish stage fills every row with ``sg13g2_fill_*`` cells.
Decap cells are left out, because they break the Metal1 spacing to routed
wires. It connects the supplies of every new cell, writes ``final.def``,
``final.v`` (without fill) and ``final.odb``, and only then extracts the
parasitics, because extraction drops the router's patches from the database.
It times both corners with the extracted wires at their RC corners.

The GDS is streamed with KLayout from ``final.def``. The LEF files are given
with absolute paths, so that no via is lost, and every macro is read as an
empty cell that the kit's cell and SRAM layouts fill. At the top, the slice's
own ``final.gds`` fills the slice. Each level names its via cells after
itself, so that the slice's vias stay apart from the top's. Pins are written
on datatype 2 and their labels on datatype 25, as the kit's decks read them.

Results
~~~~~~~

The slice of run R10 (commit 13e091f), with 8 threads, in the ``merged``
mode of the constraints:

=========================== ============== ==================================
Stage                       Run time       Result
=========================== ============== ==================================
cts                         33 s           setup +0.003 ns, hold +0.050 ns
route, global               21 s           no overflow
route, repair               29 s           no slew, capacitance or fanout miss
route, antennas             6 s            none left on the global routes
route, detailed             259 s          no violation, 3 antenna nets
route, antenna round        about 150 s    77 diodes in all, no violation
eco                         15 s           nothing inside the margins
final                       26 s           52.1% of the core, 19,524 cells
=========================== ============== ==================================

======================== ================== ==================
Slack (ns), extracted    Setup              Hold
======================== ================== ==================
Slow corner, max RC      +0.057             +0.262
Fast corner, min RC      +1.645             +0.051
======================== ================== ==================

The slice has 1.17 m of signal wire. Sign-off passes it in full (run R13).

The top (run R14) routes globally without overflow in about 40 s. Its
detailed route is the longest step: about 21,300 violations after the first
pass, a few tens after the sixth iteration, with each later iteration taking
several minutes. The route stage therefore stops after ``DRT_END_ITERATION``
(10) iterations at the top and leaves up to ``ROUTE_VIOLATIONS_TO_ECO`` (50)
violations to the ECO stage, which removes the wires of their nets and routes
them again.

Building
--------

Each stage is one Tcl script in ``flow/`` and writes a checkpoint to
``build/LEVEL/``.

================= ====================== ==========================================
Stage             Checkpoint             Contents
================= ====================== ==========================================
synth             ``synth.v``            Yosys netlist, flops named after their registers
floorplan         ``floorplan.odb``      outline, tracks, macros, pins, ties, scan flops
pdn               ``pdn.odb``            power grid
global_place      ``global_place.odb``   scan chains, port buffers, global placement
place             ``place.odb``          repair, legal placement, setup repair
cts               ``cts.odb``            clock trees, SRAM clock branch, setup and hold repair
route             ``route.odb``          channel preparation, global route, repair, antennas, detailed route
eco               ``eco.odb``            timing ECO on the extracted routed database
eco2              ``eco2.odb``           second timing ECO on the first one's extraction, where the level asks
final             ``final.odb``          fill, ``final.def``, ``final.v``, ``final_*.spef``
gds               ``final.gds``          stream-out with the cells' and SRAMs' layouts
================= ====================== ==========================================

You build a level with ``make place LEVEL=tpg_slice`` or ``make place
LEVEL=tpg_top``. The top builds the slice's views first (``make views``), one
OpenROAD session for the abstract and one for each corner. ``make ci-place``
takes the slice through global placement and checks it. ``THREADS`` sets the
thread count of every tool (4 by default), and results repeat exactly for a
given count.

The stages after placement have targets of the same names (``make cts``,
``make route``, ``make final`` and ``make gds``). ``make all-levels
THREADS=8`` builds the slice to its GDS, writes its views from the final
database (``VIEWS_FROM=final``) and then builds the top to its GDS. The top's
GDS target streams the slice first. The slice's views that the top reads are
written from the stage that ``VIEWS_FROM`` names, ``place`` by default, so you
pass ``VIEWS_FROM=final`` whenever you build the top by hand after the slice
is routed.

A stage is redone only when the content of its inputs changes. Each stage
keeps a stamp file (``STAGE.sha1``) with the sha1 of every input and of its
settings, and the stamp is rewritten only when that content differs. The
stamp's message names the inputs that changed. The settings of both levels
are in ``flow/config.mk`` and those of one level in
``flow/config_tpg_slice.mk`` or ``flow/config_tpg_top.mk``, so that a change
to the top's settings does not rebuild the slice. Reports go to
``build/LEVEL/reports`` and the picture of the placement to
``build/LEVEL/place.png``.
