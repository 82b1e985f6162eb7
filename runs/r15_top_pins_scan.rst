R15: south pins clear of the straps, scan segment after the slices
==================================================================

R15 rebuilt both levels from an empty build folder. The slice ran at commit
2ed5581 and came out as in R13 (261,294 um2 of cells, 52.1% in the flow's
count, the same slack), and the sign-off command passed it again::

   SIGNOFF PASS tpg_slice: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

The top ran to the route stage at commit 2ed5581 and from the ECO stage on
at commit 520d1ed, on 8 threads, with three changes that follow the misses
of R14.

Changes
-------

* South pins. In R14 the pins lay evenly over 260 um, and those under a
  TopMetal1 strap shorted to the Metal2 pads of the via stacks that join the
  strap to the edge row's VSS rail. The pin placement now keeps 1.5 um clear
  of every strap column, so 225 um of the 260 are used::

     tpg_top: placed 326 pins on the south edge from -130 to 130 um, 225.0 um of it free of straps

* Scan order. The top's own segment now follows ``u_slice3``, so every
  slice pin keeps its RTL connection and only the top's ``scan_out`` ports
  are rewired. The floorplan and scan target check now fails a chain with a
  top flop ahead of the last slice.
* Clock slew. The ECO stage measures every clock pin at the slow corner and
  strengthens the driver of each net with a pin over 0.165 ns, which keeps
  the typical corner under sign-off's 150 ps. A tree buffer takes the next
  size, and a clock gate or a ``buf_16`` gets a ``buf_16`` at the centre of
  its loads.

Stages
------

=============================== =====================================================
Stage                           Result
=============================== =====================================================
place                           +0.018 ns setup (ideal clocks)
cts                             -0.084 ns setup on ``scan_en`` to a clock gate in the flow's merged mode
route, global                   no overflow
route, repair                   +0.008 ns setup, no congested cell
route, detailed                 10 iterations, 95 minutes, 35 markers left
route, antenna rounds           30 and 3 nets repaired, two more detailed routes, 38 markers left
eco                             see below
=============================== =====================================================

The first ECO run stopped::

   tpg_top: eco clock slew on clknet_3_1_0_u_sorter.return_clk: clkbuf_leaf_42_u_sorter.return_clk/A 0.312, ...
   Error: eco.tcl, 166 eco: clock net clknet_3_1_0_u_sorter.return_clk is over the slew limit behind the largest tree buffer

A ``buf_16`` drove a long wire to its leaf buffers, so such nets are now
buffered at their loads like the gates' nets (commit 520d1ed). The ECO
stage then started from -0.874 ns of setup at maximum RC on 42 endpoints,
against +0.008 ns at global route. The worst path, from
``u_sorter.rank_low[9]_reg`` to ``result_entries[24]_reg``, has a
``buf_1`` that drives 0.268 pF and a ``nand4_1`` that drives 0.116 pF
(1.37 and 2.07 ns of slew), so the detailed routes of those nets came out
much longer than their global routes, around the 1,048 antenna diodes.

The ECO stage then inserted 11 clock buffers, rerouted 179 nets in 61
minutes and left 6 router markers. After extraction, the flow read::

   tpg_top: final slow setup wns -1.248 tns -6.782 failing 23
   tpg_top: final fast hold wns -0.078 tns -0.215 failing 5

The worst of these, -1.248 ns, runs from ``scan_en`` to a clock gate's
``SCE`` pin in the flow's merged mode, where ``scan_en`` is timed at
7.485 ns. Sign-off holds it static in ``func`` and times it at 40 ns in
``shift``.

Sign-off of the top
-------------------

The sign-off command ran in full on 14 threads, with ``patience = 3``::

   SIGNOFF FAIL tpg_top (not signed off): 21 passed; failed: equiv, rtl, structure, drc, slack, electrical; open: routing, lvs, clocks

``equiv`` and ``rtl`` failed only because their pending rows of R14 no
longer matched anything: with the scan segment after the slices, both
compare equal, the RTL comparison with 69 of 8,424 points resting on random
cycles. The misses::

   FAIL  slack       setup/func/slow_1p08V_125C: -0.76385 ns, u_sorter.energy[40]_reg/Q to u_sorter.higher[102]_reg/D; 14 of 5690 endpoints miss
                     hold/func/fast_1p32V_m40C: -0.1427 ns, code_data[253] to u_code_input.edge_data[253]_reg/D; 16 of 5669 endpoints miss
   FAIL  electrical  capacitance/func/slow_1p08V_125C: 2 pins over; worst fanout11437/X 381.6 fF (at most 300), wire11444/X 370 fF
   OPEN  clocks      slew/func/typ_1p20V_25C: 496.01 ps (at most 150), u_code_input.edge_data[253]_reg/CLK; 4 of 2666 pins over
   FAIL  structure   drivers: 5 nets with drivers that can fight ...: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4]
   OPEN  routing     shorts: 1 shorts: VSS to code_data[103] on Metal4 at 1429.395 0.048 um
   OPEN  lvs         shorts: 1 shorts: VSS ... with code_data[103]
   FAIL  drc         rule/M2.b: 2 of 'M2.b: Min. Metal2 space or notch: 0.21 um' at (1429.16, 0.07), (1529.96, 0.07)

The causes, as far as they were read:

* The sorter's setup path launches from ``u_sorter.energy[40]_reg``, whose
  clock passes ``clknet_3_1_0_u_sorter.return_clk_slew_buffer`` (0.158 ns),
  one of the ECO's new clock buffers, and it has a ``buf_1`` driving
  0.229 pF (1.18 ns of slew) in the data path. The clock-slew repair judged
  every clock pin at the slow corner against 0.165 ns, buffered 11 nets and
  moved the clocks of the sorter and the code registers. It now judges only
  register, latch and clock-gate pins at the typical corner, in a session of
  its own, against 0.14 ns, and lists three pins on this database
  (commit ea2129b).
* The netlist drove each ``scan_out`` port twice. The stitching moved the
  port off the last slice's ``scan_out`` net, which kept the port's name,
  and the netlist writer gives a net of that name to the port. The top's
  scan shift simulation stopped on the same fork. The final stage now
  renames such nets (commit ea2129b).
* The short and the spacing faults sit beside the TopMetal1 straps at the
  south edge. pdngen centres each strap on the grid's offsets, and the pin
  keep-out took them as the straps' west edges, so ``code_data[103]`` lay
  inside a strap column. On a trial floorplan and grid the closest south pin
  is now 1.42 um from a strap (commit e60e0ae).

Everything else passed: crossings, grid, antennas, placement, gate-level
simulation, coverage, mutants, power (110.9 mW on the workload with the four
slices), IR drop (0.25%), levels and goals. The run wrote the top's figures
to ``runs/signoff.csv``.

The project's own scripts on these databases: the top's floorplan and scan
targets, the four-state reset simulation, TopMetal2 spacing and the
channels passed; the slice's outline (52.0%, aspect 1.99), scan shift and
TopMetal2 spacing passed. The top's scan shift simulation failed on the
doubly driven ``scan_out[0]`` above. Flat timing failed with the top's
misses::

   flat_timing: FAIL func  slow setup WNS    -0.714 ns TNS      -2.937 ns
   flat_timing: FAIL func  fast hold  WNS    -0.174 ns TNS      -0.618 ns
   flat_timing: FAIL shift fast hold  WNS    -0.174 ns TNS      -0.618 ns

Not run on this database: the fault targets of the own scripts, which were
last run in R14, except the target check's, which rejected its faulty copy
of the top (a slice turned to R0).

Second ECO run
--------------

The ECO and final stages ran again on the same routed database at commit
ea2129b, with the clock slew judged at the typical corner::

   tpg_top: eco 3 clock pins over 0.140 ns at the typical corner
   tpg_top: eco clock slew: 0 tree buffers resized, 3 buffers inserted
   tpg_top: eco changed 80 cells and reroutes 177 nets
   tpg_top: net scan_out[0] does not reach its port, renamed scan_out_0_link

The ECO's routing took 43 minutes and left no router marker. Sign-off, in
full on 14 threads::

   OPEN  slack       setup/func/slow_1p08V_125C: -0.62899 ns, u_sorter.energy[40]_reg/Q to u_sorter.higher[102]_reg/D; 12 of 5690 endpoints miss
                     hold/func/fast_1p32V_m40C: -0.081425 ns, slice_code_data[147]_reg/Q to u_code_input.edge_data[147]_reg/SCD; 9 of 5669 endpoints miss
   OPEN  electrical  capacitance/func/slow_1p08V_125C: 1 pins over; worst fanout11437/X 379 fF (at most 300)
   OPEN  clocks      slew/func/typ_1p20V_25C: 376.14 ps (at most 150), u_code_input.edge_data[179]_reg/CLK; 3 of 2666 pins over
   OPEN  routing     shorts: 1 shorts: VSS to code_data[103] on Metal4 at 1429.395 0.048 um
   OPEN  lvs         shorts: 1 shorts: VSS ... with code_data[103]

=============================== ======================= =======================
Figure                          First ECO run           Second ECO run
=============================== ======================= =======================
Setup, slow, maximum RC         -0.764 ns (14)          -0.629 ns (12)
Hold, fast, minimum RC          -0.143 ns (16)          -0.081 ns (9)
Clock-pin slew, typical         496 ps (4 pins)         376 ps (3 pins)
Pins over 300 fF                2                       1
Structure                       scan_out driven twice   pass
Top scan shift simulation       fail                    pass
Flat timing, setup and hold     -0.714, -0.174 ns       -0.578, -0.063 ns
=============================== ======================= =======================

The doubly driven scan outputs are gone, and the other figures improved
but still miss. The new clock buffer of ``clknet_3_4_0_u_code_input.edge_clk``
sits at the centre of loads spread along the spine, so the far register
``edge_data[179]`` still sees 376 ps, and the buffer moves the code
registers' clock against the slice-side registers of their scan links.
What remains for the top's timing is the sorter's compare stage after
detailed routing and the clock tree of the code registers, which are the
next work; the short and the spacing faults need the pin correction of
commit e60e0ae and a new route.

The second run's verdict was ``SIGNOFF FAIL``, because its ``structure``
check found nothing under that check's pending row of the first run; the
row is removed, and every other miss is pending. Power came to 110.6 mW and
the IR drop to 0.25%; the top's figures in ``runs/signoff.csv`` are this
run's.

Both layout pictures were left as they are for the slice, whose layout is
the same as R13's. ``tpg_top_route.png`` shows this database.
