Tonale-TPG sign-off scripts
===========================

Tonale-TPG is signed off by the installed ``signoff`` command at both levels
and by short scripts of its own. They cover what the command does not judge:
the slice's outline and utilization, the floorplan and scan targets of the
top, shifting through every scan chain, the state of the control outputs
after reset from an unknown start, timing across the hierarchy with the
slices flattened into the top, the spacing beside wide TopMetal2 lines, and
the width of empty channels between the slices.

Each script prints its progress, ends with a line that holds ``PASS`` or
``FAIL`` and returns a non-zero status on failure. A missing file, a line it
cannot parse, a tool that stops and a time-out are failures. Each script has
a fault target that plants an error in a copy of its input and requires the
script to reject it with the expected message.

Running the checks
------------------

The targets are defined in ``scripts/signoff/checks.mk``, which the root
``Makefile`` includes. Build the databases of both levels first, because the
targets read them and never start the flow. Work files go to ``build/checks/``.

======================== ============== =========================================================
Target                   Level          What it runs
======================== ============== =========================================================
``check-outline``        slice          utilization and aspect of the routed slice
``check-targets``        ``LEVEL``      floorplan and scan targets (run on the slice in CI)
``check-scan``           ``LEVEL``      scan shift simulation of the level's netlist
``check-scan-eco``       ``LEVEL``      scan shift of the ECO'd slice or of the top reassembled with it
``check-reset-x``        top            reset simulation on the RTL, then on the netlists
``check-flat-timing``    top            flat timing in both modes at both corners
``check-tm2``            ``LEVEL``      TopMetal2 spacing beside wide lines
``check-channels``       top            width of the channels between the slices
``check-models``         top            the top's hand-off timing models against flat timing
``own-checks``           both           all of the above at every level that applies
``own-checks-fault``     both           every fault target
======================== ============== =========================================================

Every target has a twin with ``-fault`` appended to its name. ``own-checks``
goes on after a failure and names every failed target at the end. Until both
levels are routed, the flat timing targets need ``ESTIMATE=1`` (see Flat
timing), and so does ``own-checks-fault``. ``check-scan-eco`` and
``check-flat-timing-eco`` read ``build/eco/``, which exists only after ``make
eco-slice eco-top``, and ``check-models`` reads ``build/handoff/``, so
``own-checks`` leaves them out. ``make signoff`` runs all three with their
fault targets. The model check is described under Timing model check in
*Tonale-TPG integration notes*.

The following variables select the inputs.

===================== ================================================================ ==========================
Variable              Meaning                                                          Default
===================== ================================================================ ==========================
``LEVEL``             ``tpg_slice`` or ``tpg_top``                                     ``tpg_slice``
``CHECK_STAGE``       database of ``LEVEL`` that is read (``place`` or ``final``)      ``final`` once it exists
``CHECK_SLICE_STAGE`` slice database that is read together with the top                ``final`` once it exists
``TM2_INPUT``         layout for the spacing check, a GDS or a database                ``final.gds``, else the database
``ESTIMATE``          1 lets flat timing run on placement parasitics                   0
===================== ================================================================ ==========================

For example, the scan check of the top and the flat timing estimate are run
with::

    make LEVEL=tpg_top check-scan
    make check-flat-timing ESTIMATE=1

Scan shift
----------

``scan_shift.sh`` writes the Verilog netlist of the level from its database
with OpenROAD and, at the top, the netlist of the slice as well. Yosys reads
the netlists against the Liberty views and ``scan_chains.py`` traces every
chain from ``scan_in[k]`` to ``scan_out[k]``. It follows buffers, delay cells
and lockup latches, counts each scan flop once and adds the slice's chain
length for every slice instance on the way. A chain that ends, forks, loops or
inverts fails the trace.

Icarus then simulates the netlist with the kit's cell and SRAM models
(``FUNCTIONAL``), with ``test_mode`` and ``scan_en`` at 1 and both clocks at
25 MHz. The flops are cleared through ``rst_n`` and ``rst_ring_n``, which
``test_mode`` routes straight to them. Every chain is shifted with a walking
one, 32 alternating bits and then runs of 64 ones and zeros, in all longer
than the chain. Bit ``n`` must appear at ``scan_out[k]`` in cycle
``n + L``, where ``L`` is the chain's flop count. Lockup latches add no cycle.
Before the walking one arrives the output may be unknown, because some
synchronizer flops have no reset, but it must never be 1.

The kit's flop and latch models have no clock-to-output delay in Icarus. A
flop whose clock passes more buffers than its neighbour's then samples the
neighbour's new output, and a bit is lost. The script therefore simulates a
copy of the cell models in which every flop and latch output is delayed by
0.1 ns. Icarus cannot compile the kit's timing checks, so they are left out
with ``-gno-specify``.

The fault target ties the scan input of the middle flop of chain 1 low in a
copy of the netlist and keeps the lengths of the intact netlist. Chain 1
must fail.

Every run prints each chain's length and the number of shift cycles over
which it is compared (twice the length plus 40), then the total, and closes
with the lengths, the total and the run time. These lines go to stdout and
to ``scan_shift.log`` in the work folder.

``check-scan-eco`` runs the same script on the late change. It reads
``build/eco/tpg_slice/final.odb`` and, at the top,
``build/eco/tpg_top/final.odb`` with the ECO'd slice's netlist. It also
compares the slice's traced lengths with the lengths that the ECO logged
(``scan chain N: ... flops before, ... after``), and a difference or a
missing chain fails the trace. The script takes its inputs from these
variables.

==================== ======================================================= ==============================
Variable             Meaning                                                 Default
==================== ======================================================= ==============================
``SCAN_LEVEL_DIR``   folder of the level's database                          ``build/LEVEL``
``SCAN_SLICE_DIR``   folder of the slice's database, read at the top         ``build/tpg_slice``
``SCAN_WORK_DIR``    work folder                                             ``build/checks/scan_LEVEL``
``SCAN_ECO_LOG``     ECO log whose slice chain lengths must match the trace  none
``SCAN_TIMEOUT``     limit of the simulation in seconds                      900
==================== ======================================================= ==============================

The simulation checks the shift path alone. Capture, the functional mux
inputs of the scan flops and the shift timing are not covered. With
``THREADS=3`` a run takes 135 s to 152 s at the top and 12 s to 15 s at the
slice.

Reset from an unknown state
---------------------------

``reset_x.sh`` simulates ``tpg_top`` in Icarus, first the RTL of
``design.json`` and then the netlists of the top and the slice written from
their databases. Both use the kit's cell and SRAM models. Every register
starts unknown. Both resets are asserted 1 ns after the start, ``rst_n`` is
released after 3 ``clk`` periods and ``rst_ring_n`` after 2 ``clk_ring``
periods, with both clocks running in ``func`` mode. After ``rst_n`` a crossing
with random codes is sent every four cycles for 600 cycles, and after
``rst_ring_n`` the ring is shifted, updated and captured once.

The controls below are sampled on every falling edge of ``clk`` and on both
edges of ``clk_ring``, from the first sample after their own reset ends. Any
unknown or floating value fails.

=============================================================== ============ ================
Controls                                                        Instances    Reset
=============================================================== ============ ================
``frame_valid``, ``frame_first``                                top ports    ``rst_n``
``code_valid``, ``code_first``, ``cfg_copy``, ``cfg_apply``     each slice   ``rst_n``
``grp_valid``, ``det_req_valid``, ``det_ret_valid``             each slice   ``rst_n``
``ring_out``                                                    top, slices  ``rst_ring_n``
=============================================================== ============ ================

The slice signals are read through hierarchical references to the slice
instances' ports, which exist in the RTL and in the netlists alike. The fault
target deletes the reset of ``config_active`` in a copy of
``tpg_config_control.v``, which leaves the crossing acceptance unknown until
the first apply.

Data buses, the content of the SRAMs and scan mode are not checked. The run
tests one reset order at the minimum lengths, not every phase of the resets
against the clocks. The testbench in ``tb/`` covers the reset behaviour
itself.

Flat timing
-----------

``flat_timing.sh`` times the top with the four slices flattened into it.
OpenSTA links the top's netlist with the slice's netlist, reads the top's
SPEF and the slice's SPEF once for each instance (``read_spef -path
u_sliceN``), and applies ``flow/sdc/tpg_top.sdc`` with propagated clocks and
derates of 0.95 early and 1.05 late. Each mode (``func``, ``shift``) is timed
at each corner in a session of its own.

============ ======================================= ===============
Corner       Liberty                                 Parasitics
============ ======================================= ===============
slow         1.08 V, 125 °C, cells and SRAM          RC x 1.11
fast         1.32 V, -40 °C (SRAM -55 °C)            RC x 0.89
============ ======================================= ===============

The parasitics are extracted from ``final.odb`` of each level with OpenRCX
and the flow's ``IHP_rcx_patterns.rules``. These rules hold one model, so the
corners are made by scaling every resistance and capacitance by 11% up or
down with ``adjust_rc``. ``FLAT_RC_SPREAD`` sets that spread. Any negative
setup or hold slack fails, and the worst paths go to
``build/checks/flat/MODE_CORNER.rpt``.

Before both levels are routed the script refuses to run. With ``ESTIMATE=1``
it estimates parasitics from placement, keeps the clocks ideal because no
tree is built, and ends on an ``ESTIMATE`` line, never on ``PASS``. Negative
slack fails in either case. The fault target sets ``clk`` to 1 ns after the
SDC is read, and all four setup checks must fail.

Recovery and removal checks are part of the reported slack. Slew,
capacitance, clock skew and port budgets are left to ``signoff``. The top's
exceptions that name slice pins (``u_slice*/rst_n``, ``u_slice*/scan_in*``)
are not valid endpoints in a flat netlist, so OpenSTA ignores them with
warning 1551. The paths that they cover end at the slice's registers and are
timed there.

TopMetal2 spacing
-----------------

``tm2_spacing.py`` runs in KLayout's Python. Wherever a TopMetal2 line wider
than 5 µm runs beside another TopMetal2 line for more than 50 µm, the gap
must be at least 5 µm (TM2.bR). The shapes are merged into separate lines.
The parts of each line wider than 5 µm are found by shrinking and growing it
by 2.5 µm, and the gap from them to every other line is measured with the
projection metric.

On a GDS the script reads layers 134/0 (drawing) and 134/22 (fill). On a
database, ``tm2_shapes.tcl`` writes out the TopMetal2 boxes of the special
wires, of their vias and of the port pins. Signal routing and macro shapes
are read from the GDS only. The top must have at least one TopMetal2 shape,
and the slice has none by design. The fault target widens the longest strap
to 6 µm and adds a 4 µm line 4 µm beside it for 200 µm.

A gap inside one merged line (a notch) is not measured.

Slice channels
--------------

``channels.tcl`` takes every pair of slice instances in the top's database
whose outlines face each other with no third slice in between. The channel is
the rectangle between them. If it holds no standard cell, it must be at most
50 µm wide. Fill, decap, tap and antenna cells do not count as standard
cells here. A channel that holds any other cell is reported with its cell
count and passes. The fault target moves ``u_slice3`` 60 µm east in a copy.

Results on the routed databases
-------------------------------

The scripts were last run on ``final.odb`` and ``final.gds`` of both levels
in run R25, the sign-off of the repaired top, inside ``make signoff``
(``make own-checks``). Flat
timing was also run on the top reassembled with the late change (``make
check-flat-timing-eco``), and scan shift on the ECO'd slice and that top
(``make check-scan-eco``).

================================ =========================================================== ==========
Check                            Figure                                                      Verdict
================================ =========================================================== ==========
outline, ``tpg_slice``           core 1330.08 x 669.06 µm, aspect 1.99, utilization 52.0%    pass
targets, ``tpg_top``             24 items, chains through slices 0 to 3 and then the top     pass
scan shift, ``tpg_slice``        chains of 328, 329, 328, 329 and 46 flops                   pass
scan shift, ``tpg_top``          chains of 1972, 1977, 1972, 1977 and 203 flops              pass
scan shift, ECO'd slice          chains of 343, 344, 343, 343 and 73 flops, as logged        pass
scan shift, late change top      chains of 2032, 2037, 2032, 2033 and 311 flops              pass
reset, RTL and netlists          35 controls known over 600 cycles, 134 frames               pass
flat timing                      ``func`` slow setup +0.332 ns, fast hold +0.036 ns           pass
flat timing, late change         ``func`` slow setup +0.172 ns, fast hold +0.036 ns           pass
top models against flat timing   4,146 items at 3 corners, worst -0.0022 ns                  pass
TopMetal2, ``tpg_top``           no gap under 5 µm beside a line wider than 5 µm             pass
TopMetal2, ``tpg_slice``         no TopMetal2 line wider than 5 µm                           pass
channels                         north channel 39.84 µm with no cells                        pass
================================ =========================================================== ==========

The top's SDC cuts the scan hops between slices outside shift both ``-to``
and ``-through`` the slices' ``scan_in`` pins, because flat timing reads
those pins as hierarchical pins, which end no path. With the ``-to`` cut
alone, R17c's flat timing failed on the hop into ``u_slice1`` (-0.121 ns).
Shift mode passes at both corners, hold by 0.036 ns at the fast corner.

Every fault target ran on R25's databases (``make own-checks-fault``) and
rejected its faulty copy with the expected message, and so did
``check-scan-eco-fault`` at both levels and ``check-models-fault``. The target check's
first faulty copy turns a slice to R0. A second faulty copy of the top
moves the first top flop, through the buffer that placement put behind it,
of chain 4 ahead of ``u_slice0``, and the check rejects it on the scan
order alone::

   check_targets: chain 4 holds 19 flops and blocks {u_slice0 u_slice1 u_slice2 u_slice3}, 1 flops ahead of the last block
   check_targets: FAIL chain 4 passes slices 0 to 3, then the top's flops
