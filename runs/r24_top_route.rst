R24: the repaired top routed, with delay cells as the code lanes' port cells
============================================================================

R24 builds the repaired top (the RTL of R22) from synthesis at commit
9fad283, with two flow changes that R23's record pointed to: each code
lane's port cell is a delay cell fixed over its pin through global
placement, and the route stage repairs the antenna nets of every new global
route before the detailed route. The slices were not rebuilt: their
databases and views are those of R22 (release runs in R23). The build ran
with ``make --no-print-directory THREADS=8 SLICE_VIEWS= LEVEL=tpg_top
BUILD_DIR=build/tpg_top SDC=flow/sdc/tpg_top.sdc VIEWS_FROM=final gds``,
first on a branch whose working tree held the change, which commit 9fad283
then took in unchanged (the four files compared equal), so its stamps are
the commit's.

What changed
------------

- ``flow/global_place.tcl``: after ``buffer_ports``, the port buffer of
  every ``code_data`` lane becomes ``sg13g2_dlygate4sd3_1``
  (``CODE_PORT_CELL``) and is fixed over its pin through global placement,
  the lanes dealt over the first seven rows in turn (``CODE_PORT_ROWS``),
  one site clear of its row neighbour on each side. The input registers
  are stacked above those rows in R23's 16 um columns. The script stops if
  a lane's port net has more than one load or its port buffer does not
  drive the lane's input register. The delay cell gives the lane the hold
  delay that R23's ``sg13g2_buf_2`` and one hold buffer gave (about
  0.24 ns at the fast corner, against about 0.07 ns for the buffer).
- ``flow/route.tcl``: where congestion is allowed (the top), each global
  route after antenna repair is followed by another repair round
  (``repair_antennas -iterations 1``) and another global route, up to
  ``ANTENNA_ITERATIONS`` (five) rounds or until the global routes leave no
  antenna net; the congestion limit holds for each of them.

A first try kept the port cells from the resizer (``setDoNotTouch``): the
route stage's hold repair then stopped with RSZ-3009 (``insert_buffer
failed on drvr_pin 'code_data[33]'``), since it put a hold buffer at the
port, in front of the untouchable cell. The committed script leaves them
to the resizer.

Stage figures
-------------

Slacks are the flow's, in its merged mode, at the slow and fast corners.

============================== ======================== ========================
Figure                         R23 (commit 09c27d3)     R24 (commit 9fad283)
============================== ======================== ========================
synthesized cells              17,104                   17,104
cells after global placement   not recorded             20,661
place stage setup              +0.202 ns                +0.007 ns
tree stage setup (slow)        +0.019 ns                -0.084 ns, 27 failing
tree stage hold (slow, fast)   +0.150 ns, +0.050 ns     +0.089 ns, +0.050 ns
hold buffers of the tree stage 444                      230
code lanes with a hold buffer  182                      0
after the tree stage
port buffer from its pin,      91 um, 251               56 um, 177
mean, and over 30 um
congested cells, first global  14                       24
route
hold on the global routes      +0.040 ns, -0.004 ns     -0.231 ns, -0.107 ns
(slow, fast)
hold after repair on the       +0.095 ns, +0.035 ns     -0.092 ns, -0.064 ns
global routes (slow, fast)                              (4 endpoints each)
antenna nets on the global     64 (left to the          37, then 24, 14, 18, 13
route after antenna repair     detailed router)         and 17 after the five
                                                        rounds
detailed route                 12 violations after 31   0 violations after 17
                               passes, 4 h 24 min       passes, 2 h 25 min
antenna nets after it          70 (75 diodes)           23 (34 diodes)
route after antenna repair     237 after 8 passes,      0 after 11 passes,
                               stopped with the         79 min
                               session
route stage                    did not end              13,365 s (3 h 43 min);
                                                        0 violations, 0 antenna
                                                        nets, 1,111 antenna
                                                        cells, 23,449 cells
============================== ======================== ========================

The detailed route's passes (violations, elapsed time):

====== ============ ======== ===========================
Pass   Violations   Elapsed  After antenna repair
====== ============ ======== ===========================
0      25,432       11:58    1,396 (2:03)
1      14,132       11:10    197 (1:54)
2      13,558       10:51    145 (0:43)
3      2,110        12:46    39 (3:54)
4      512          4:15     25 (5:45)
5      289          2:59     25 (5:36)
6      222          3:37     1 (13:22)
7      199          4:10     1 (4:21)
8      175          13:28    1 (14:09)
9      77           11:31    1 (0:38)
10     61           16:52    0 (12:25)
11     48           13:57
12     48           13:00
13     1            11:32
14     1            0:00
15     1            0:00
16     0            1:45
====== ============ ======== ===========================

R23's route was at 441 violations after pass 8 and 204 after pass 9;
R24's at 175 and 77.

What the change did not do
--------------------------

- The port cells did not stay over their pins. The place stage's
  legalizer, which keeps a site free on each side of every cell, moved
  most of them once global placement released them: after the tree stage
  they lay 56 um from their pins on average and 177 of 256 more than
  30 um away (lane 0's cell at y = 125 um; lane 254's 36 um east of its
  pin). The script fixes them through global placement only.
- The code lanes still got hold buffers, later: none after the tree stage,
  but the route stage's hold repair on the global routes gave 54 lanes one
  (115 um from the pin on average, read on the route stage's global-route
  database). The lanes' hold slack at the fast corner is small even with
  the delay cell, because the input registers' clock comes about 0.25 ns
  after the register whose arrival the input delay counts from
  (``code_data[81]``: slack 0.00 ns on estimated wires).
- The tree changed with the placement: the top's registers take the clock
  at 3.001 ns on average (R23: 2.756 ns), the slices' ``clk`` pins at
  1.349 to 1.452 ns (R23: 1.171 to 1.252 ns), and the paths from the slices'
  detail returns and arrival data into the top's registers lost hold on the
  global routes (-0.231 ns at the slow corner, 51 endpoints). The route
  stage's repair left 4 endpoints at each corner, down to -0.092 ns, to
  the ECO stage.
- The antenna rounds did not reach zero on the global routes: each global
  route leaves new antenna nets on other nets (37, 24, 14, 18, 13, 17).
  They cut what the detailed route left from 70 to 23.

Why the route converged is read from the figures above, not proved. In
the area where R23's last violations lay (x = 1540 to 1620 um,
y < 80 um), the databases that the detailed router starts from (the
global routes after antenna repair) hold:

=================================== ======= =======
Cells there                         R23     R24
=================================== ======= =======
code lanes' port cells              74      46
hold buffers                        182     2
frame bus's output buffers          20      25
placement repair buffers            38      28
=================================== ======= =======

ECO stage
---------

The build went on to the ECO stage (``flow/eco.tcl``) on R24's route.
Before repair, on its own extraction, the top read setup +0.237 ns and
hold -0.123 ns (7 endpoints) at the slow corner, setup +2.604 ns and hold
-0.088 ns (11 endpoints) at the fast corner, with 80 checks inside the
ECO's margins. The repair changed 173 cells (160 new cells, 159 of them
``sg13g2_buf_1`` hold buffers, and 13 resized; the legalizer moved a cell
up to 79.8 um) and removed the routes of 329 nets. R18's ECO changed 62 cells.
Its detailed route gave 4,929, 1,247, 1,195, 419, 239, 191, 110 and 93
violations after passes 0 to 7 (about 40 minutes), then 92 and 92 after
passes 8 and 9, 32 minutes each, and was stopped with the session's time
left, so R24 has no ECO, final or GDS database.

Where the ECO's cells and violations lie: the same repair, run again on
a copy of ``route.odb`` and stopped before its detailed route, made the
same 173 changes (160 new cells, 13 resized); 109 of them lie at x = 1200 to
1700 um, y = 600 to 1000 um, the junction, the most (27) in the 100 um
square at x = 1200, y = 700 um. A diagnostic detailed route of that
database with a DRC report per pass (6 threads, not part of the flow)
gave the same counts as the flow's up to pass 3; after pass 3, 419
violations (189 on Metal2, 94 on Metal5, 80 on Metal3, 56 on Metal4) lay
at x = 1300 to 1650 um, y = 650 to 950 um, most on nets of the slices'
detail returns (``det_ret_codes``) and the sorter's energies.
After pass 6 the same diagnostic route had 110 violations (96 shorts, 14
spacing faults) in two spots: 37 at x = 1320 to 1340 um, y = 660 to
680 um, at the north-east corner of ``u_slice0``'s pin edge, on the nets
of its detail returns, where the ECO put 8 of its new cells (y = 714 to
718 um); and 65 at x = 1600 to 1640 um, y = 800 to 840 um, where it put
one. The diagnostic route was stopped there.

Why the hold misses are left to the ECO stage
---------------------------------------------

The route stage's hold repair on the global routes stopped with
RSZ-0064 ("Unable to repair all hold checks within margin") after 15 hold
buffers, with 205 endpoints inside its 0.05 ns margin, at -0.126 ns on
``u_detail_request.return_codes[20]_reg/D``. A trial of the route stage
with ``ROUTE_HOLD_MARGIN=0.1`` on the command line, from R24's tree stage
and stopped before the detailed route, found 782 endpoints inside the
margin, put in 56 hold buffers and stopped at the same endpoint with the
same -0.126 ns. The paths are the slices' detail returns into the top's
gated ``return_clk`` registers at the junction, which take the clock
0.28 ns after the tree's mean at the slow corner on estimated wires
(3.28 ns against 3.00 ns; R23: 2.97 ns against 2.76 ns), while the
slices' ``clk`` pins came 0.10 to 0.28 ns later than in R23. Why the
resizer stops there was not read per path; the missing hold is a matter
of the tree, not of more buffers at the junction.
