R15: south pins clear of the straps, scan segment after the slices
==================================================================

R15 rebuilt both levels from a clean build folder. The slice ran at commit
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

The row of R15 in the runs table gives the figures before the ECO stage, at
the slow corner at maximum RC and the fast corner at minimum RC, as the
flow's own report reads them after extraction.
