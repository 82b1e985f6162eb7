Tonale-TPG integration notes
============================

Tonale-TPG is the trigger concentrator of the front-end ASIC. It takes the
256-bit code bus from the link deserializers, three beats per crossing, and
sends one 192-bit frame per crossing to the serializers as three 64-bit
beats. It is delivered as one hard block, ``tpg_top``, which contains four
placements of the hardened slice ``tpg_slice``. Its function and ports are
specified in *Tonale-TPG specification* and *Tonale-TPG interface*.

The figures and views named here come from the runs recorded under
``runs/``. Where a run has not been made yet, this document gives no figure.

Ports and edges
---------------

=================================================== ========================== ==============
Ports                                               Edge                       Clock
=================================================== ========================== ==============
``code_data``, ``code_valid``, ``code_first``       south, at the spine        ``clk``
``frame_data``, ``frame_valid``, ``frame_first``    south, at the spine        ``clk``
``clk``, ``rst_n``                                  south, at the spine
``clk_ring``, ``rst_ring_n``                        west
``ring_in``, ``ring_shift``, ``ring_update``,       west                       ``clk_ring``
``ring_capture``, ``ring_out``
``scan_en``, ``scan_in``, ``scan_out``              west                       shift clocks
``test_mode``                                       west                       static
=================================================== ========================== ==============

The code and frame pins follow the lane order of the deserializers and the
serializers along the south edge, so the buses can be routed to the block
without crossing. The input and output delays that the block is closed
against are derived in *Tonale-TPG constraints*. Your paths to and from these
pins must fit in the rest of the period.

Clocks
------

``clk`` must be 133.6 MHz in ``func`` mode, ten cycles for each three crossings
of the 40.08 MHz crossing clock, and it enters at the south end of the spine.
The block divides and generates no clock, so it takes ``clk`` from the chip's
clock generation as it is. ``clk_ring`` runs at 10 MHz and may come from any
source, because the block treats it as asynchronous to ``clk``. In shift mode
the tester drives both clocks at 25 MHz.

The block's clock insertion delay and skew are reported by the clock tree and
sign-off runs under ``runs/``.

Reset sequence
--------------

Both resets are active low, assert asynchronously and are released through
synchronizers inside the block, so both clocks must run while a reset is
released. Hold ``rst_n`` for at least three ``clk`` periods and
``rst_ring_n`` for at least two ``clk_ring`` periods.

A normal start-up is as follows:

#. Assert both resets with both clocks running.
#. Release ``rst_ring_n``. The ring takes commands from the third rising
   edge of ``clk_ring`` after the release.
#. Write the configuration over the ring and pulse ``ring_update``.
#. Release ``rst_n``. The block copies the configuration and applies it with
   the first crossing that it accepts. Count the first ``clk`` edge that
   samples ``rst_n`` high as edge 1. A crossing whose beat 0 is sampled by
   edge 11 or earlier is dropped, so present the first beat 0 that must be
   kept at edge 12 or later.

A ring update during step 4 delays the first accepted crossing until the
configuration has been unchanged for eight cycles. The first frame follows
the second accepted crossing, because a crossing is reported only once the
next one has arrived. ``frame_valid`` stays low until then.

Either reset can be asserted alone later. ``rst_n`` loses the frames in
flight, and the configuration held in the ring is applied again with the
first crossing after the release. ``rst_ring_n`` puts the reset
configuration in force and lets traffic go on.

Configuration
-------------

The configuration is written over the serial register ring on ``clk_ring``,
84 stages through the top and then slices 0 to 3. Shift a value in with
``ring_shift``, then pulse ``ring_update`` to copy it into the configuration
registers. To read the ring, pulse ``ring_capture`` and shift the value out at
``ring_out``. The bit map and the command priority are given under Register
ring in *Tonale-TPG interface*.

A change never splits a crossing. The bounds under Configuration in
*Tonale-TPG interface* come to about 67 ns and 105 ns after the ``clk_ring``
edge that samples ``ring_update``. A change is therefore in force for each
crossing whose beat 0 is sampled 105 ns or more after that edge, which is
just over one ``clk_ring`` period. For crossings between the two bounds,
change the module ID in the same update if you need to know from the frames
which values were used.

The clear bit of the misalignment flags acts with every apply while it is set.
Write it to 1 in the update that must clear the flags, and back to 0 in the
next. A capture shows a flag two ``clk_ring`` cycles after it was set.

Hand-off views
--------------

The views are written outside the repository, under ``build/``, and the pin
order is kept in the repository. ``make all-levels`` writes the slice's
views from its routed database (``VIEWS_FROM=final``), with extracted wires
and the built clock tree, and builds the top on them (runs R10 to R14).
``make views`` alone writes them from the placed database, which serves the
top's floorplan and placement only.

============================ ================= =============================================== ==================
View                         Level             Where                                           Built
============================ ================= =============================================== ==================
LEF abstract                 slice             ``build/tpg_slice/views/tpg_slice.lef``         from the routed slice
Liberty timing model         slice             ``build/tpg_slice/views/tpg_slice_CORNER.lib``  from the routed slice
SPEF per corner              slice             ``build/tpg_slice/views/tpg_slice_CORNER.spef`` from the routed slice
Netlist                      slice, top        ``build/LEVEL/synth.v``, ``final.v``            synthesis, final stage
SDC, per mode                slice, top        ``flow/sdc/LEVEL.sdc`` (``SDC_MODE``)           in the repository
Port budgets                 slice             ``signoff/tpg_slice.toml``                      in the repository
Pin order                    slice, top        ``flow/tpg_slice.pins``, ``flow/tpg_top.pins``  in the repository
GDS, DEF, routed database    slice, top        ``build/LEVEL/final.*``                         final and gds stages
Timing ECO                   slice, top        ``flow/eco.tcl`` (``make eco``)                 after routing
============================ ================= =============================================== ==================

The Liberty models are written for the corners ``slow``
(slow_1p08V_125C), ``typ`` (typ_1p20V_25C) and ``fast`` (fast_1p32V_m40C),
each in an OpenROAD session of its own. Note that the PDK characterizes the
SRAM's fast model at -55 C, and that model is used at the fast corner.

The ECO for the parity check of detail reads is planned but not built.

Power grid
----------

The top's grid is horizontal TopMetal2 straps over the whole block, and you
connect the chip's grid to them. Inside, they are joined to each slice's
vertical TopMetal1 straps, which are the slice's supply pins. The SRAMs'
supply pins are joined to the slice's Metal5 straps.

The static IR drop allowed for the block is 3% per rail, shared as 1.5% for
the top and 1.5% for the slice, because the drops of the two levels add. The
drop in the chip's grid up to the TopMetal2 straps is outside that share.
Where the chip's TopMetal2 lines run beside the block's straps, keep the
PDK's TM2.bR spacing of 5 um between lines wider than 5 um that run side by
side for more than 50 um.

Scan
----

Every flip-flop is a scan flop. The block has five chains, with their
inputs and outputs on ``scan_in[4:0]`` and ``scan_out[4:0]``. Chains 0 to 3
are clocked by ``clk`` and chain 4 by ``clk_ring``. Each chain runs through
slices 0 to 3 and then through the top's own segment, with a lockup latch at
each partition's output.

To shift, set ``test_mode`` and ``scan_en`` to 1 and run both clocks at
25 MHz. ``test_mode`` bypasses the reset synchronizers, so the reset pins act
on the flip-flops directly, and you must hold ``rst_n`` and ``rst_ring_n``
high while you shift. The chain lengths are reported by the scan
insertion runs under ``runs/``.
