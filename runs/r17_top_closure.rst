R17: the top routed with the flow slew limit, and the late change
=================================================================

R17 rebuilt the top from synthesis at commit 8dbdce0 on 8 threads, with the
flow fixes of R16 and the settings of R16's trial t4: a flow slew limit of
1.0 ns, the slow corner's estimated wire capacitance 20% above the rules'
values, clock nets split at the tree, and 30%, 15% and 5% kept back on
Metal2, Metal3 and above. The slice was not rebuilt; its views are R15's.

Stages
------

=========================== ============================================================
Stage                       Result
=========================== ============================================================
cts                         377,237 um2 of cells, +0.024 ns setup, +0.154 ns hold (slow)
route, global               7 congested cells, cleared by repair on the global routes
route, repair               +0.148 ns setup, +0.135 ns hold at slow, +0.047 ns hold at fast
route, detailed             41 minutes, 2 violations after 10 iterations (R15: 95 minutes, 35)
route, antenna round        8 nets repaired, one more detailed route, 2 violations
eco                         -0.345 ns before, 87 cells changed, 173 nets rerouted, 11 minutes
final                       -0.111 ns setup on one endpoint, +0.164 ns hold at slow, +0.026 ns at fast
=========================== ============================================================

The whole route stage took 59 minutes, against 159 in R15. Sign-off of this
database (commit ccc52ce, with ``--record``)::

   OPEN  slack       setup/func/slow_1p08V_125C: -0.10903 ns (at least 0), u_sorter.rank_low[12]_reg/Q to result_entries[24]_reg/D; 1 of 5690 endpoints miss

Every other check passed, including the five that R15 failed: electrical,
clocks (pin slew), routing, LVS and DRC. Hold came to +0.033 ns and power to
109.6 mW. The project's own scripts passed on it, but for flat timing, which
missed on the same endpoint (-0.120 ns at slow in ``func``; hold +0.034 ns).

The missing path runs through a ``nand3_1`` on 48 fF and a ``nand4_1`` on
40 fF of extracted wire in the result select. The ECO's repair, which times
the nets it changes on estimates, read it as met (+0.056 ns). A second round
of the same repair on the ECO's own extracted database ended at -0.128 ns
(run R17b, by the flow's scripts in a folder of their own).

ECO margin
----------

The ECO and final stages were run once more on R17's routed database with a
setup margin of 0.2 ns (R17c, by the flow's scripts with the setting on the
command line, then committed as the top's ``ECO_SETUP_MARGIN`` in commit
545fef0)::

   tpg_top: eco changed 90 cells and reroutes 179 nets
   tpg_top: final slow setup wns 0.051 tns 0.000 failing 0
   tpg_top: final fast hold wns 0.026 tns 0.000 failing 0

R17c's databases took the place of R17's in the build folder, and its GDS
was streamed by the flow's stream-out script. The earlier stages are R17's,
which the committed configuration repeats.

====================================== ============ ============ ============
Figure                                 R15          R17          R17c
====================================== ============ ============ ============
Setup at sign-off, slow, maximum RC    -0.629 ns    -0.109 ns    see README
Hold at sign-off, fast, minimum RC     -0.081 ns    +0.033 ns    see README
Clock-pin slew, typical                376 ps       pass         see README
Pins over 300 fF                       1            0            see README
Shorts and DRC faults                  1 and 2      0            see README
Cell area                              372,451 um2  384,841 um2  see README
Route stage                            159 min      59 min       59 min
====================================== ============ ============ ============

Late change
-----------

The ECO of the closed slice (``make eco-slice``) ran on the slice of R15/R16,
whose closed database is the same in both runs. It added 625 cells, among
them 86 flops, removed 4, resized 3 and moved none, rerouted 762 nets and
left no router violation. The slice's pins and outline compare identical.
The flow's extracted timing read +0.093 ns of setup and +0.056 ns of hold
(slow), +0.031 ns of hold at fast. The proof of the ECO's final netlist
against the patched synthesis passed on 7,080 compare points with
``scan_en`` at 0.

A first run of the ECO tied the void bit's synchronizer to the ``rst_n`` port
ahead of its input buffer, which sign-off's electrical check rejected
(``port_buffers``). New loads of a buffered input port now connect behind the
buffer.

The top was reassembled with the ECO'd slice (``make eco-top``) from R17c's
database.
