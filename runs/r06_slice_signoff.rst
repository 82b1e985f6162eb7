R06: the slice to GDS and its first full sign-off run
=====================================================

The slice was taken from placement through the clock tree, routing, fill
and stream-out with the flow's first back-end scripts, on the working tree
after commit 931cd15, and its database and GDS were signed off from a clean
checkout of eb7fa58 (the same RTL, synthesis and constraints). The
back-end scripts changed further before they were committed, so R06 and
R07 cannot be rebuilt exactly. The sign-off
command ran every check in 8.5 minutes on 6 cores. DRC, LVS, routing,
antennas, the grid, IR drop, equivalence, the RTL comparison, crossings,
gate-level simulation, coverage and mutants passed. Three checks failed::

   FAIL  electrical   13 of 19 items passed
         fail capacitance/func/slow_1p08V_125C: 3 pins over; worst
         u_buffer.ram[0].u_sram.u_macro/A_DOUT[43] 82.42 fF (at most 64)
   FAIL  slack        38 of 39 items passed
         fail setup/func/slow_1p08V_125C: -0.15005 ns (at least 0),
         u_buffer.read_ptr[1]_reg/Q to u_detail.fold[0].term_next[2]_reg/D;
         7 of 3040 endpoints miss, by 0.5722 ns in all
   ERROR record       runs/signoff.csv has no row for tpg_slice

The flow's own report after extraction, at nominal RC, read +0.131 ns of
setup slack on the same database. Sign-off times the slow corner at maximum
RC (the rules' capacitance times 1.12), which takes the detail fold's worst
path 0.28 ns further. The SRAM read outputs drive wires to the detail
registers east of the stack, and two of them exceed the macro's 64 fF limit
at maximum RC. Both need margin in the flow's repair (a setup margin of
about 0.3 ns and a capacitance margin of about 30%), or a buffer at each
SRAM output. Both misses stand in ``signoff/pending``.

=============================== ================ ==========================
Figure                          Value            Limit
=============================== ================ ==========================
Setup slack, slow, func         -0.150 ns        0
Hold slack, fast, func          +0.044 ns        0
Setup slack, slow, shift        +2.790 ns        0
Clock latency, clk, slow        1.464 ns
Clock skew                      0.253 ns
Clock slew at registers, typ    77 ps            150 ps
Router violations               0                0
DRC (kit deck)                  0                0
Placed cells                    18,956
Cell area                       253,855 um2
Utilization, with SRAMs         54.0%            52% target
Wire length                     1,126,934 um
Power, workload                 19.16 mW
Static IR drop                  0.08%            1.5%
=============================== ================ ==========================

The utilization rose from 51.1% after placement to 54.0% with the clock
tree, hold buffers and repair, above the 52% target. The outline is not
frozen yet, and the next outline takes this growth into account. IR drop is
fed over the slice's own TopMetal1 pins, so it leaves out the top's grid.
Not run here: the top level, flat timing and the project's scripts on the
routed data.

The layout picture is ``tpg_slice_route.png``.

R07: repair with margins
------------------------

The back-end scripts then repaired design rules with a 50% margin and hold
with 0.1 ns after global routing. On the rebuilt slice the SRAM outputs met
their load limit and the electrical check passed, but setup moved the other
way::

   OPEN  slack        38 of 39 items passed
         fail setup/func/slow_1p08V_125C: -0.2249 ns (at least 0),
         u_buffer.read_ptr[0]_reg/Q to u_detail.fold[0].u_fold.frac[2]_reg/D;
         10 of 3040 endpoints miss, by 0.9969 ns in all
   FAIL  electrical   nothing fails under the pending row tpg_slice:electrical

The row for the electrical check was removed. The failing paths all run
from the read queue's pointer through the selection of the request's
fraction into the first stage of the detail fold. Setup repair at the slow
corner with maximum RC, or a register on the selected fraction (the request
is known a cycle before its words arrive), is the next step.

=============================== ================ ================
Figure                          R06              R07
=============================== ================ ================
Setup slack, slow, func         -0.150 ns        -0.225 ns
Failing endpoints               7                10
Hold slack, fast, func          +0.044 ns        +0.043 ns
SRAM output load, worst         82.4 fF          within 64 fF
Cell area                       253,855 um2      254,435 um2
Utilization                     54.0%            54.1%
Static IR drop                  0.08%            0.08%
DRC, LVS, routing               pass             pass
=============================== ================ ================
