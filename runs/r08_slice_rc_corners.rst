R08 and R09: the slice repaired at the sign-off wire corners
============================================================

R07 left the slice 0.225 ns short of setup at maximum RC, while the flow's
own report, at nominal RC, read it as met. Sign-off extracts with the
platform's nominal rules and times the slow corner with the capacitance
times 1.12 and the fast corner times 0.88, as its ``corners`` check notes::

   PASS  corners      12 of 12 items passed
         note: IHP_rcx_patterns.rules is nominal only: max and min RC are its
         capacitance times 1.12 and 0.88

The flow now scales resistance and capacitance by 1.12 at the slow corner
and 0.88 at the fast corner in every stage that times both corners, and
scales the extracted parasitics alike (``RC_SCALE_SLOW``,
``RC_SCALE_FAST``). The outline was resized in the same step from the
measured area of R07 (see R10).

R08
---

R08 ran on the working tree after commit d24dd1d with the wire corners and
an outline of 1339.20 x 672.84 um (core 1329.60 x 665.28 um). The flow's
final report read +0.052 ns setup at maximum RC and +0.071 ns hold at
minimum RC. The sign-off command, run in full on 6 cores (8 minutes), passed
every check but two::

   FAIL  electrical   17 of 19 items passed
         fail slew/func/slow_1p08V_125C: 1 pins over; worst
         u_buffer.ram[2].u_sram.u_macro/A_DIN[0] 0.6072 ns (at most 0.5952)
   FAIL  slack        39 of 40 items passed
         fail pending/*: nothing fails under the pending row tpg_slice:slack: remove the row

Setup and hold passed (+0.054 ns and +0.081 ns); the slack check failed only
because the pending row of R07 no longer applied. The slew miss is on a
channel wire: the buffer that splits the write data bus east of the stack
drives ``A_DIN[0]`` at the far west end of SRAM 2, 787 um away, through
0.253 pF of wire. The wire's own resistance sets that slew, so a stronger
driver would not mend it. The channel stage now puts a repeater halfway
along the channel for every SRAM input whose driver is more than 500 um
away.

R09
---

R09 added the repeaters (91 nets). The slew miss was gone (the flow's report
found no slew, capacitance or fanout miss), but setup moved to -0.048 ns at
maximum RC on three endpoints of the detail fold, after +0.038 ns short at
the end of the repair on the global routes::

   tpg_slice: route_repair slow setup wns -0.038 tns -0.062 failing 3
   tpg_slice: final slow setup wns -0.048 tns -0.062 failing 3

The worst path runs from the read queue's pointer through the fraction
select to ``u_detail.fold[0].u_fold.frac[1]_reg`` (23 cells). It has single
drive-strength gates with slews up to 0.85 ns that repair on the global
routes did not resize. A timing ECO stage now follows routing
(``flow/eco.tcl``). Tried on the routed database of R09, it resized one cell
and rerouted three nets, and its report on the result read +0.053 ns.

=============================== ================ ================
Figure                          R08              R09
=============================== ================ ================
Setup slack, slow, max RC       +0.054 ns (1)    -0.048 ns (2)
Hold slack, fast, min RC        +0.081 ns (1)    +0.069 ns (2)
Slew misses                     1 (1)            0 (2)
Cell area                       259,800 um2      260,773 um2
Utilization, with SRAMs         52.2%            52.3%
Power, workload                 19.56 mW (1)     not run
Static IR drop                  0.078% (1)       not run
DRC, LVS, routing               pass (1)         not run
=============================== ================ ================

(1) from the sign-off command; (2) from the flow's own report after
extraction. R09 was not signed off, because the ECO stage came next.
