R16: slew limit, capacitance margin and clock splits at the top
==============================================================

R16 took the top's misses of R15 to their causes in the flow and rebuilt the
top from synthesis. The slice was rebuilt twice on the way, since the shared
flow files changed, and came out identical to R15 each time (netlist, DEF,
GDS, LEF and Liberty; the SPEF files differ only in their date line).

Diagnosis of R15
----------------

The sorter's worst path, from ``u_sorter.energy[40]_reg`` to
``u_sorter.higher[102]_reg``, read +1.258 ns on the global routes and
-0.618 ns after routing and the ECO. Its data path grew by 1.6 ns. The
drivers on it were small cells on long nets::

   fanout11430/X (sg13g2_buf_1)      8 loads  0.217 pF  1.114 ns slew
   u_sorter.energy[74]_reg/Q         2 loads  0.218 pF  1.378 ns slew
   _24751_/Y (sg13g2_o21ai_1)        1 load   0.080 pF  1.219 ns slew

Liberty limits every pin to 2.5 ns of slew and 0.3 pF, so neither the route
stage's repair nor the ECO's saw a fault there, and the flow's SDC set no
tighter limit. The ECO's repair also sized its own new buffers on estimated
parasitics. The global routes underestimated long nets: over the 12,747 nets
common to R15's global routes and its extraction, the extracted
capacitance was 1.03 times the estimate at the median, 1.24 times for nets
estimated at 0.1 to 0.2 pF and 1.29 times above 0.2 pF (1.72 at the 90th
percentile). 1,245 nets read over 0.6 ns of slew already on the global
routes, and 2,191 after the ECO.

The clock-slew misses of R15 came from tree nets whose loads spread along
the spine, for example ``clknet_3_5_0_u_code_input.slice_clk`` at 262 ps
(typical) after routing. The ECO's buffer at the centre of such loads did
not shorten the far wires and moved the code registers' clock after hold
repair.

Fixes
-----

* A flow-only slew limit, set with ``set_max_transition`` on the design
  after the SDC (``FLOW_MAX_TRANSITION``), repaired on the global routes
  with a margin of 25%. Sign-off still reads Liberty's limits.
* The slow corner's estimated wire capacitance 20% above the rules'
  values (``EST_CAP_SCALE_SLOW``), on top of the 12% of maximum RC.
* The tree stage splits a clock net whose register, latch or clock-gate
  pins read over 0.13 ns at the slow corner: the driving buffer is copied on
  its input net and each copy takes the half of the loads on its side, ahead
  of hold repair. Nine nets were split, with pins at 0.146 to 0.383 ns::

     tpg_top: clock net clknet_2_1_0_clk_ring_regs read 0.383 ns, clkbuf_2_1_0_clk_ring_regs_split split off 3 of 6 loads
     tpg_top: 9 clock nets split for a pin slew of 0.13 ns

* The ECO stage no longer buffers clocks, and its design repair keeps a
  margin of 10% (``ECO_REPAIR_MARGIN``).

Routing
-------

With a limit of 0.8 ns the tree stage ended at 388,175 um2 of cells, 7.7%
over R15's 360,567 um2, with setup +0.005 ns and hold +0.104 ns at the slow
corner. The spine's south end, 90 to 99% full below the 326 south pins, then
overflowed on the global routes.

=================================== ====================== ============================
Kept back on Metal2, Metal3, above   Global route            Result
=================================== ====================== ============================
40%, 15%, 5% (as R15)                68 congested cells      stopped (GRT-0116)
35%, 15%, 0%                         1 congested cell        stopped (GRT-0116)
30%, 15%, 0%, up to 10 cells passed  7, cleared by repair    detailed route stalled
=================================== ====================== ============================

The third run repaired to +0.036 ns of setup in the flow's merged mode
(+0.227 ns in ``func``, with the sorter's compare paths at +0.77 ns) and
+0.138 ns of hold at the slow corner, -0.009 ns on one endpoint at the fast
one. Detailed routing then came down to 724 violations by iteration 8
(R15: 218) and did not move::

   Viol/Layer      Metal2 Metal3 Metal4 Metal5
   Metal Spacing      172     12     13      8
   Short              276    115     48     80

Iteration 9 spent over 30 minutes on one worker at 90% of the die, and the
run was stopped there, since it was not converging.

Trials for the next run
-----------------------

Each trial ran from synthesis to the start of detailed routing, on 4
threads, with settings on the command line:

======= ========== ================ ============== ========================== ================
Trial   Slew (ns)  Kept back        Cells after    Global route               Setup, hold at
                                    the tree (um2)                            slow (ns)
======= ========== ================ ============== ========================== ================
t1      1.0        40%, 15%, 5%     377,237        8 congested cells, repair  +0.034, +0.151
                                                   cleared them; the router
                                                   refused the guides after
                                                   antenna repair (DRT-0352)
t2      0.8        40%, 15%, 5%     388,175        40 congested cells         stopped
t3      1.0        35%, 15%, 5%     377,237        5, cleared by repair       -0.002, +0.133
t4      1.0        30%, 15%, 5%     377,237        7, cleared by repair; no   +0.148, +0.135
                                                   antenna net left
======= ========== ================ ============== ========================== ================

The settings of t4 became the top's configuration for run R17 (commit
8dbdce0).

Not done in R16
---------------

No routed database of R16 exists, so the top was not signed off, and the
sign-off figures of the top remain R15's. The fast-corner SPEF that the ECO
and final stages write is scaled from the slow one's factor and carries
0.786 of nominal RC instead of 0.88 (R15, both levels), so the flow's own
fast-corner hold figures are pessimistic. Sign-off extracts its own
parasitics and is not affected. The fix changes the slice's ECO stage and
waits for the next full rebuild of both levels.
