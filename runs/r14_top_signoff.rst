R13 and R14: RTL freeze, and the top routed and signed off
==========================================================

R13: the slice at RTL freeze
----------------------------

The last RTL change before freeze came from a failing test:
``test=ties_zero`` failed for stimulus seeds 2, 3, 4, 7 and 10::

   BENCH FAIL 20 errors, the first: first frame after rst_n has tag 3 of no offered crossing

A crossing whose beat 0 is in cycle 11 after ``rst_n`` is dropped, and the
top took a stray ``code_first`` in its beat 1 as a new crossing. The
interface drops such a crossing whole, so ``tpg_code_input`` now keeps the
beats of every started crossing, accepted or dropped, out of the start
detection. The run now uses ``+seed=2``, which fails on the old RTL and
passes on the new. The bench also gained the ``detail_carry`` run and two
checks on the resets, which catch three more slice mutants.

The slice was signed off again at commit 55c924d, on the same database and
GDS as R10, with the new RTL and bench::

   SIGNOFF PASS tpg_slice: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

Its mutant draw caught 29 of 30 and 16 of 20 in control logic (26 of 30
and 16 of 20 before the new checks).

R14: the top to GDS
-------------------

R14 took the top from synthesis to GDS at commit 157f58b (8 threads), on the
slice views of R10 to R13. Its stages:

=============================== =====================================================
Stage                           Result
=============================== =====================================================
place                           +0.867 ns setup (ideal clocks), 74.9% of the die's rows
cts                             setup +0.003 ns at most, hold repaired at 0.05 ns
route, global                   no overflow, 40 s
route, repair                   -0.152 ns on 1 endpoint, no congested cell
route, detailed                 10 iterations, 47 minutes, 7 markers left
eco                             20 cells changed, 42 nets rerouted, 5 markers left
final                           +0.072 ns setup at max RC, +0.022 ns hold at min RC
=============================== =====================================================

The detailed router's markers all sit in one place, where the clock net
``clknet_2_2_0_u_packer.queue_entry[2].gated_clk`` meets ``net10021`` on
Metal2 at (1409.76, 485.50) um, in the spine. Ten iterations of the route
stage and the ECO's own route did not clear them.

The sign-off command ran in full on 12 cores. Its misses::

   FAIL  clocks   fail slew/func/typ_1p20V_25C: 192.12 ps (at most 150),
                  slice_code_data[128]_reg/CLK; 2 of 2666 pins over
   FAIL  equiv    fail macros: 5 of 376 macro inputs differ from the synthesised
                  netlist: u_slice0/scan_in[0] ... u_slice0/scan_in[4]
   FAIL  routing  fail rules/Short/Metal2: 2 ... at 1409.760 485.500 um
                  fail shorts: 11 shorts: ... VSS to code_data[100] on Metal2 at
                  1431.385 0.048 um ...
   FAIL  rtl      error registers: 88 of 2661 registers' next states are
                  undecided ... u_sorter.best[10] ...
   FAIL  lvs      fail shorts: 2 shorts: VSS ... with code_data[227] ...,
                  net10021 ... with clknet_2_2_0_u_packer.queue_entry[2].gated_clk

The causes, as far as they were read:

* All shorts but one join VSS to south pins on Metal2 under a TopMetal1 strap. Spread
  over 260 um of the spine, some pins now lie under the via stacks that join
  the bottom row's VSS rail to the strap, whose Metal2 pads reach the die's
  edge. The pin order must skip the strap columns on Metal2.
* The other short is the router's leftover in the spine.
* The flow stitches the top's own scan segment ahead of the slices, so
  ``u_slice0/scan_in`` is driven by a lockup latch that the RTL does not
  have. ``[[inserted]]`` names ports only. Putting the top's segment after
  ``u_slice3`` would leave every slice input as in the RTL.
* Two clock pins behind the gate of the slices' code registers see 192 ps
  at the typical corner. The flow does not hold clock pins to 150 ps.
* The RTL comparison left 88 of the sorter's registers undecided within
  the tool's time. The synthesized and final netlists compare equal apart
  from the scan inputs above.

Everything else passed: slack at every mode and corner, electrical, power,
IR drop, grid, antennas, crossings, gate simulation, coverage and mutants.

The project's own scripts on the routed databases (``make own-checks``):
outline, scan shift through all five chains at both levels, the four-state
reset simulation, TopMetal2 spacing and channels passed. Flat timing missed
hold by 1 ps at the fast corner in both modes, on the input
``code_data[153]`` to ``u_code_input.edge_data[153]_reg`` (RC scaled by
0.89 in resistance and capacitance, against sign-off's capacitance only).

The layout pictures are ``tpg_top_route.png`` and ``tpg_slice_route.png``.
