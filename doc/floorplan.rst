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

The outline is sized from the placed area of the current RTL. It is kept
rectangular with an aspect ratio of 2:1 and is frozen at RTL freeze.

==================================== ============ ==========
Figure                               Cells        Area (um2)
==================================== ============ ==========
Synthesis, with ABC buffers          16,325       194,051
Floorplan, scan flops, no buffers    15,879       212,680
Placement, after repair              17,842       229,562
Four SRAMs (784.48 x 64.36 um)       4            201,957
==================================== ============ ==========

The utilization target of 52% counts standard cells and SRAMs over the core.
The placed cells and SRAMs (431,519 um2) need a core of 829,844 um2 at 52%.
The core is made slightly larger, 1298.40 x 650.16 um (2705 sites by 172
rows, 844,168 um2), so that it reads 51.1% after placement. The clock tree
and hold buffers can then add about 7,400 um2 before 52% is passed. A margin
of 4.80 um (10 sites) on the west and east and 3.78 um (one row) on the south
and north gives a die of 1308.00 x 657.72 um.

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

The top is sized around the slice's abstract (1308.00 x 657.72 um).

=================== =========== ==========================================================
Dimension           Value       Reason
=================== =========== ==========================================================
Spine width         200.16 um   326 south pins at 0.58 um on two layers, plus the code registers
Strip height        241.92 um   64 rows, so that the sorter fits at the junction (see below)
North gap           39.84 um    between u_slice2 and u_slice3, under the 50 um limit
Die                 2816.16 x   2 x 1308.00 + 200.16, and 2 x 657.72 + 241.92
                    1557.36 um
=================== =========== ==========================================================

The south slices are flush with the die's corners and leave the spine between
them. The north slices are moved towards the centre line until the gap
between them is 39.84 um, which leaves a strip of 80.16 um at the west and
east ends of the north half. The gap holds no rows, so it carries only
wires, and the grid needs no strap in it.

============ ================== =============
Instance     Origin (um)        Orientation
============ ================== =============
u_slice0     0, 0               R0
u_slice1     1508.16, 0         MY
u_slice2     80.16, 899.64      MX
u_slice3     1428.00, 899.64    R180
============ ================== =============

Everything the top's logic connects to lies near the die's vertical centre
line: the slices' pin clusters, the spine and the south pins. Soft placement
blockages therefore keep the global placer to the central 1600.32 um of the
strip (``STRIP_WINDOW``) and to the spine, and out of the end columns beside
the north slices. Repair buffers may still go anywhere. Spread over the
whole strip, the sorter's select stage once missed by 5.74 ns on a wire that
crossed the die; kept at the junction, the top places at +0.655 ns. The
window and the spine hold 518,000 um2 of rows for 313,000 um2 of placed
cells, about 60%. The strip was first 132.30 um high, which made the sorter
spread along it, and its comparator inputs missed by 1.0 ns.

Pins
~~~~

The pins are placed from ``flow/tpg_top.pins``. The code bus, the main clock
and reset and the frame bus leave the south edge within 95 um of the centre
line, in lane order, with Metal2 and Metal4 in turn. The same-layer pitch is
then 1.17 um. The ring, scan and test pins sit on the west edge at the strip,
on Metal3.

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

Clock tree and routing
----------------------

The clock tree stage (``flow/cts.tcl``) builds the trees of ``clk`` and
``clk_ring`` with leaf clusters of at most eight sinks, because the kit's
Liberty limits every net to a fanout of 8, and splits any tree buffer that
ends above that limit. The SRAMs are taken off the tree and clocked from a
branch of their own (``flow/sram_clock.tcl``) that leads the registers' mean
arrival by ``SRAM_CLOCK_LEAD``, since their read access of 5.15 ns binds the
read path while their inputs keep slack. The SDC is then read again, so that
the clocks are propagated and the port budgets count from the mean arrival,
and setup and hold are repaired at the slow and fast corners
(``flow/corners.tcl``).

The SRAMs block Metal1 to Metal4, so a net can pass from one channel of the
stack to the next only around its east end. ``flow/channels.tcl`` moves each
tie cell beside its SRAM pin and splits every net that reaches more than one
band of the stack with a buffer east of the stack. The routing stage
(``flow/route.tcl``) routes globally with adjustments of 0.65 on Metal2,
``GRT_ADJUST_METAL3`` on Metal3 and 0.15 above, repairs design rules with a
margin of ``REPAIR_MARGIN`` percent and timing on the global routes, repairs
antennas with diodes, and routes in detail. At the top it first puts a
diode beside every slice input and beside every top gate that a slice output
drives, because the slice's abstract carries no antenna figures. The finish
stage (``flow/finish.tcl``) places plain fill cells (decap cells break
Metal1 spacing beside routed wires), writes the DEF, netlist and database,
and extracts the wires. ``flow/gds.py`` streams the GDS from the DEF and the
kit's cell and SRAM layouts with KLayout.

The slice routed with no global-routing overflow and no router violations
(runs R06 and R07). The top's first global route did not converge within
this state of the flow.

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
the RTL's tie. At the top it drives ``u_slice0/scan_in[K]``, so that chain K
passes the top's flops and then slices 0 to 3.

======== =============== =================
Chain    Slice flops     Top flops
======== =============== =================
0        328             659
1        329             660
2        328             660
3        329             660
4        46              19
======== =============== =================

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
================= ====================== ==========================================

You build a level with ``make place LEVEL=tpg_slice`` or ``make place
LEVEL=tpg_top``. The top builds the slice's views first (``make views``), one
OpenROAD session for the abstract and one for each corner. ``make ci-place``
takes the slice through global placement and checks it. ``THREADS`` sets the
thread count of every tool (4 by default), and results repeat exactly for a
given count.

A stage is redone only when the content of its inputs changes. Each stage
keeps a stamp file (``STAGE.sha1``) with the sha1 of every input and of its
settings, and the stamp is rewritten only when that content differs. The
stamp's message names the inputs that changed. Reports go to
``build/LEVEL/reports`` and the picture of the placement to
``build/LEVEL/place.png``.
