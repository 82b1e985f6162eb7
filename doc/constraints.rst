Tonale-TPG constraints
======================

Each level is timed by one SDC file that serves every mode:
``flow/sdc/tpg_slice.sdc`` for the slice and ``flow/sdc/tpg_top.sdc`` for
the top. The environment variable ``SDC_MODE`` selects the mode when you read
the file, and the file stops with an error on any other value. The sign-off
configurations ``signoff/tpg_slice.toml`` and ``signoff/tpg_top.toml`` read
the same files in modes ``func`` and ``shift``.

Modes
-----

=========== ============= =========== ============ ============ =========================
Mode        ``test_mode`` ``scan_en`` ``clk``      ``clk_ring`` Used by
=========== ============= =========== ============ ============ =========================
``func``    0             0           7.485 ns     100 ns       sign-off
``shift``   1             1           40 ns        40 ns        sign-off
``merged``  free          free        7.485 ns     100 ns       the flow (the default)
=========== ============= =========== ============ ============ =========================

The flow places, builds the clock tree and repairs in ``merged`` mode. It has
the functional clocks and budgets and sets no case analysis, so
``test_mode`` and ``scan_en`` are free. Repair then sees the functional
paths, the scan shift paths and the reset bypass at the same time, and hold
is fixed on all of them. The reset ports' ``set_max_delay`` of one ``clk``
period bounds the bypassed resets as it bounds the synchronized ones. At the
top, ``merged`` also cuts the paths from ``scan_en`` to ``clk_ring`` and to
the slices' ``scan_en`` pins, because ``scan_en`` is static in ``func`` and
``shift`` times it against both clocks at 25 MHz.

Once the clock tree is built, set the Tcl variable ``::clock_tree_built`` to
1 and read the file again. The clocks are then propagated, and every port
delay counts from the register nearest the mean clock arrival of its clock
(``at_mean_arrival`` from the sign-off tool's ``sdc.tcl``). A budget
therefore means the same before and after the tree, whatever the insertion
delay.

Set ``SDC_VIEWS=1`` when you write the slice's timing models. The clock ports
then get no driving cell, because ``write_timing_model`` would add that
cell's delay to every arc of the model.

Clocks and variation
--------------------

The two clocks are asynchronous to each other, and no clock is divided or
generated inside the design.

============== ============== ============== ==============
Clock          Port           ``func``       ``shift``
============== ============== ============== ==============
``clk``        ``clk``        7.485 ns       40 ns
``clk_ring``   ``clk_ring``   100 ns         40 ns
============== ============== ============== ==============

Every clock has a setup uncertainty of 250 ps and a hold uncertainty of
50 ps. A derate of 5% early and late is applied to every cell and net delay.
Sign-off times each mode at slow_1p08V_125C, typ_1p20V_25C and
fast_1p32V_m40C.

Every input is driven by ``sg13g2_buf_4``. Outputs of the top are loaded
with 10 fF. Outputs of the slice are loaded with 20 fF, which stands for
about 100 um of the top's wire up to its first repeater (17 fF) and the
input of an ``sg13g2_buf_4`` (3.5 fF).

Port budgets
------------

Every budget counts from the mean clock arrival at the level's own registers.
An input delay is the time used outside the level after that arrival, and the
level must capture the input within the rest of the period, less the
uncertainty. Minimum delays are 0 throughout. In ``merged``, ``scan_en`` has
an input delay of 40% of the ``clk`` period.

Top
~~~

These budgets are the specification's.

==================================================== ============ ================ ================
Ports                                                Clock        ``func``         ``shift``
==================================================== ============ ================ ================
``code_data``, ``code_valid``, ``code_first``        ``clk``      input 3.7 ns     input 16 ns
``frame_data``, ``frame_valid``, ``frame_first``     ``clk``      output 3.3 ns    output 16 ns
``ring_in``, ``ring_shift``, ``ring_update``,        ``clk_ring`` input 40 ns      input 16 ns
``ring_capture``
``ring_out``                                         ``clk_ring`` output 40 ns     output 16 ns
``scan_in[3:0]``                                     ``clk``      input 2.994 ns   input 16 ns
``scan_in[4]``                                       ``clk_ring`` input 40 ns      input 16 ns
``scan_out[3:0]``                                    ``clk``      cut              output 16 ns
``scan_out[4]``                                      ``clk_ring`` cut              output 16 ns
``rst_n``, ``rst_ring_n``                            none         7.485 ns bound   7.485 ns bound
``scan_en``                                          ``clk``      held at 0        held at 1
``test_mode``                                        none         held at 0        held at 1
==================================================== ============ ================ ================

Scan ports take 40% of their clock period. Note that ``scan_out[k]`` leaves
the top's lockup latch on the falling edge, 20 ns into a shift period, so the
40% budget leaves 3.75 ns for the latch, the wire to the west edge and the
output buffer. ``scan_in[k]`` feeds the first flop of ``u_slice0`` directly.

Slice
~~~~~

The slice's budgets are derived below. They are written in
``flow/sdc/tpg_slice.sdc`` and, as limits, in ``signoff/tpg_slice.toml``.

==================================================== ============ ================ ================
Ports                                                Clock        ``func``         ``shift``
==================================================== ============ ================ ================
``code_*``, ``cfg_copy``, ``cfg_apply``,             ``clk``      input 2.0 ns     input 16 ns
``det_req_*``
``grp_*``, ``det_ret_*``                             ``clk``      output 2.0 ns    output 16 ns
``ring_in``, ``ring_shift``, ``ring_update``,        ``clk_ring`` input 70 ns      input 16 ns
``ring_capture``
``ring_out``                                         ``clk_ring`` output 40 ns     output 16 ns
``scan_in[3:0]``                                     ``clk``      input 2.994 ns   input 28 ns
``scan_in[4]``                                       ``clk_ring`` input 40 ns      input 28 ns
``scan_out[3:0]``                                    ``clk``      output 1.497 ns  output 16 ns
``scan_out[4]``                                      ``clk_ring`` output 20 ns     output 16 ns
``rst_n``, ``rst_ring_n``                            none         7.485 ns bound   7.485 ns bound
``scan_en``                                          ``clk``      held at 0        held at 1
``test_mode``                                        none         held at 0        held at 1
==================================================== ============ ================ ================

Derivation of the slice budgets
-------------------------------

The main clock ports are budgeted for the worst of the four placements. The
slices sit in two rows with their pin edges facing a central strip of top
logic, and the north slices (``u_slice2``, MX, and ``u_slice3``, R180) face
south onto it. The top drives every slice input from a register of its own
and registers every slice output twice. These registers sit at the junction
of the strip and the spine, next to the die's vertical centre line, and the
wide pins sit in the east half of the slice's pin edge, next to the same
line.

The farthest wide pin is therefore at the west end of the east half. With a
slice of 1.34 x 0.68 mm and a spine 0.28 mm wide, it lies about 0.81 mm from
the registers along the strip, and up to 0.24 mm across it. The Manhattan
distance is 1.05 mm, and with 20% for detours the route is taken as
1.26 mm long.

The wire was timed in OpenSTA at the slow corner as a chain from an
``sg13g2_sdfrbpq_1`` through repeaters to a second one
(``scripts/budget_wire.tcl``, run with ``sta -no_init -exit``). Each segment was an
RC ladder with the platform's signal wire values (2.07 ohm and 0.173 fF per
um), both raised by 10% for the maximum-RC extraction, and the 5% late
derate applied. The hold figures use the fast corner, the values lowered by
10%, and the 5% early derate.

==================================================== ================
Case                                                 Result
==================================================== ================
clock to Q, lightly loaded, slow                     0.30 ns
flop and 1.26 mm with two ``sg13g2_buf_4``, slow     1.51 ns
flop and 1.26 mm with three ``sg13g2_buf_4``, slow   1.56 ns
flop and 1.26 mm with two ``sg13g2_buf_8``, slow     1.32 ns
setup of the capturing flop, slow                    0.36 ns
clock to Q and 0.2 mm of wire, fast                  0.17 ns
hold of the capturing flop, fast                     -0.10 ns
==================================================== ================

The skew between the top's registers and the slice's registers is taken as
0.30 ns at the slow corner and 0.15 ns at the fast corner, because the top's
tree is balanced to the insertion delay in the slice's timing model. The
budgets follow with the ``sg13g2_buf_4`` repeaters, which the flow's repair
uses most.

====================== ============================================= ========== ==========
Budget                 Sum                                           Result     Set
====================== ============================================= ========== ==========
input, maximum         1.56 (flop, wire) + 0.30 (skew)               1.86 ns    2.0 ns
output, maximum        1.26 (wire) + 0.36 (setup) + 0.30 (skew)      1.92 ns    2.0 ns
input, minimum         0.17 (flop, wire) - 0.15 (skew)               0.02 ns    0
output, minimum        0.06 (wire) + 0.10 (hold) - 0.15 (skew)       0.01 ns    0
====================== ============================================= ========== ==========

The slice keeps 7.485 - 2.0 - 0.25 = 5.2 ns of every main clock port path,
less the setup time. The slice registers its inputs next to the pins, so
this leaves a wide margin, and the top keeps the rounding for its own
placement.

The ring and scan ports follow from the lockup latches. Each partition
launches ``ring_out`` and every ``scan_out`` from a latch that opens on the
falling edge, so the next partition sees the data half a period late. An
output delay ``X`` and the next partition's input delay ``Y`` leave room for
the top's wire ``w`` only if ``X + Y`` is at least the period plus ``w``.

* In ``func``, ``ring_out`` keeps 40% of the period (10 ns after the latch
  opens), and the ring inputs take 70%. That leaves 10 ns for the top's wire
  between slices, and covers the top's 40% on its own ring ports with 30 ns
  for its wiring.
* In ``shift``, ``scan_out`` keeps 40% (4 ns after the latch opens) and
  ``scan_in`` takes 70%, which leaves 4 ns for the top's wire.
* In ``func``, ``scan_out`` takes 20% so that the latch and the output buffer
  fit in the 30% after the falling edge. The top cuts the scan hops between
  partitions in ``func``, so these budgets only keep the slice's scan ports
  timed and its model complete.

Exceptions
----------

Each exception in the SDC carries its reason beside it.

================================================ ======== ================= ====================================================
Exception                                        Level    Modes             Reason
================================================ ======== ================= ====================================================
``set_case_analysis`` on ``test_mode``,          both     each              the modes' test settings
``scan_en``
``set_max_delay 7.485 -ignore_clock_latency``    both     all               the configuration is held in ``clk_ring`` and
and ``set_false_path -hold`` from ``clk_ring``                              copied only on ``cfg_copy``, and the update flag
to ``clk``                                                                  passes a two-stage synchronizer
the same from ``clk`` to ``clk_ring``            slice    all               the sticky flags pass two-stage synchronizers
the same from ``rst_n`` and ``rst_ring_n``       both     all               asynchronous resets, released through two-stage
                                                                            synchronizers or bypassed in ``shift``
``set_false_path`` to the ``scan_in`` pins of    top      ``func``,         the hops launch on the falling edge and cross the
``u_slice1`` to ``u_slice3``, through                     ``merged``        die, and ``scan_en`` at 0 means that no scan input
``u_slice3/scan_out`` and to the ``scan_out``                               is captured
ports
================================================ ======== ================= ====================================================

No exception uses clock groups or a full false path between the clocks,
because that would drop the bound on the crossings. The top has no bound
from ``clk`` to ``clk_ring``, because none of its own paths runs that way.
The false path through ``u_slice3/scan_out`` also covers the hop into the
top's own segment, which lies inside ``clk``. It holds because no flop
captures its scan input while ``scan_en`` is 0: the scan flop
(sg13g2_sdfrbpq_1) takes ``D`` whenever its ``SCE`` is low, and the floorplan
and scan target check (``make check-targets``, run on the slice in CI and on
the top by ``make own-checks``) traces the ``SCE`` pin of every scan flop and
clock gate back to the ``scan_en`` port.

Sign-off configuration
----------------------

Both configurations include the specification's locked limits and name the
modes ``func`` and ``shift``, which set ``SDC_MODE`` for the SDC. The top
takes the slice as a macro with its abstract, its GDS and the three timing
models, and both levels list the SRAM as a macro.

The crossings are listed as follows. The reset entries apply in ``func``, and
``shift`` has an entry of its own because ``test_mode`` bypasses the
synchronizers there.

======== ============================================ ================ =============================================
Level    From                                         Scheme           Structure
======== ============================================ ================ =============================================
slice    ``flags``                                    synchronizer     sticky flags into ``clk_ring``
slice    ``ring_config``                              other            copied on the ``cfg_copy`` port, which the
                                                                       top's synchronizer qualifies
top      ``u_config_control.u_update_sync.d_reg``     synchronizer     update flag into ``clk``
top      ``module_id``                                qualified        copied on ``cfg_copy``
top      ``rst_n``, ``rst_ring_n`` to the slices      other            each slice's own synchronizers
both     ``rst_n``, ``rst_ring_n``                    reset            two-stage synchronizers, ``func`` only
both     ``rst_n``, ``rst_ring_n``                    other            bypassed in ``shift``
======== ============================================ ================ =============================================

The names are registers of the synthesized netlist, so a change of the
synchronizers' RTL can move them. The latches ``u_ring.u_out_latch.u_cell``
(slice), ``u_ring_lockup.u_cell`` (top) and the flow's ``scan_lockup_*`` are
allowed by name, and the scan ports are listed as inserted, with ``scan_en``
held at 0 for the functional comparison.

Checks run
----------

The full sign-off of every level passes in release 1.1 (run R20) and in
run R25, the sign-off of the repaired top: the
closed slice, the closed top, the slice with the late change and the top
reassembled with it give SIGNOFF PASS in both modes, with ``sdc``,
``constrained`` and ``exceptions`` passed and no unconstrained endpoint.
The exceptions check counts 10 exceptions at the slice and 13 at the top.
CI runs ``signoff run --early`` on the slice's placed database and on the
top's synthesized netlist with the slice's timing models in place, which
checks the same constraints before layout.
