Tonale-TPG specification
========================

Tonale-TPG is the trigger concentrator of a calorimeter front-end ASIC. It
receives the trigger cells of 24 readout-chip links, finds the crossings at
which each group of four cells peaks in time, ranks the 24 group energies of
each crossing and sends the best eight, with the cell detail of the best two,
as one 192-bit frame per crossing. It is built in IHP SG13G2 with the PDK's
standard cells and its 64x64 single-port SRAM, and runs at 133.6 MHz
(7.485 ns).

The ports, data formats, register ring and reset behaviour are specified in
*Tonale-TPG interface*, which is the contract for verification. This document
describes how the design meets it. The placement of the partitions is given in
*Tonale-TPG floorplan* and the timing constraints in *Tonale-TPG constraints*.

Partitions
----------

The design has two levels. The slice is hardened once and placed four times
under the top as ``u_slice0`` to ``u_slice3``, and each slice serves six
links.

=============== ===================================================== ================
Level           Contents                                              Estimate
=============== ===================================================== ================
``tpg_slice``   linearizers, group sums, peak finders, fold units,    16,000 cells,
                encoder, crossing count, ring buffer of four SRAMs,   4 SRAMs
                detail fold, ring segment of 19 bits
``tpg_top``     input and distribution registers, collection,         14,000 cells of
                sorter, detail requests, packer, ring segment of      its own
                8 bits, the four slices
=============== ===================================================== ================

The whole design is about 78,000 cells and 16 SRAMs
(RM_IHPSG13_1P_64x64_c2_bm_bist).

Data flow
---------

Links and beats
~~~~~~~~~~~~~~~

Three crossings arrive every ten cycles. Each crossing is three beats on the
256-bit code bus, and each slice owns one 64-bit lane of it. A beat carries
two link words, so beat ``b`` brings links ``2b`` and ``2b+1`` of each slice,
and a link carries one group of four cells with its 4-bit crossing tag. The
lane assignment and the word layout are given under Code bus and Link word in
*Tonale-TPG interface*.

Slice datapath
~~~~~~~~~~~~~~

Each 7-bit cell code is linearized to 19 bits and the four cells of a group
are summed in 21 bits. A group whose mask bit is set sums to zero. The group
history keeps each group's sums for crossings ``t-1``, ``t`` and ``t+1``, and
the peak finder decides whether ``t`` is a peak once crossing ``t+1`` has
arrived.

The fold multiply-add computes ``S(t) + ((frac(t) * S(t+1)) >> 6)`` for a
peak. The number of multiply-adds per slice is the parameter ``FOLD_UNITS``,
from 2 to 6. The units are time-shared over the three beats of crossing
``t+1``. Two groups complete their sums with each beat, so any value from 2 to
6 keeps up with one crossing per three cycles. The value is set after the first synthesis of the
slice, to bring it nearest to the estimate of 16,000 cells. The multiply-add
ahead of the three-way compare is the deepest logic of the slice.

The encoder turns each group energy into a 9-bit code. The slice presents the
six codes of crossing ``t`` on ``grp_energy`` with its tag four cycles after
beat 2 of crossing ``t+1`` reaches its ports.

Crossing count and alignment
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slice counts crossings in 4 bits. The count is loaded from link 0's tag at
the first accepted crossing after ``rst_n`` and then increments with each
crossing. The tag of each link is compared with the count. A mismatch sets that
link's sticky flag and the slice's ``grp_misaligned`` for the crossing. The
count is the crossing's tag in the ring buffer and on ``grp_tag``.

Ring buffer
~~~~~~~~~~~

Each accepted beat is written as one 64-bit word (eight codes, each with an
even-parity bit) into one of four SRAM banks. Bank ``tag[1:0]`` holds the
crossing at address ``{00, tag[3:2], beat}``, so the banks together hold the
last 16 crossings. Writes never stall.

Each bank has a read queue and serves it in arrival order, in the first
cycle in which the bank is not being written. A write lasts the three beats of
a crossing, so a read waits at most 3 cycles, or 4 for the second of two
requests in consecutive cycles. The words of crossings ``t`` and ``t+1`` lie
in different banks and are read independently, and the first word is held
until the second arrives.

A word cannot be overwritten before it is read. Crossing ``t+16``, which
reuses the word of crossing ``t``, starts at least 50 cycles after crossing
``t+1``, while the detail read of ``t`` ends within 20 cycles of it.

Detail read and fold
~~~~~~~~~~~~~~~~~~~~

A detail request names the slice's tag of crossing ``t``, a group and a slot.
The slice reads words ``t`` and ``t+1``, folds each of the group's four cells
as ``lin(code(t)) + ((frac(t) * lin(code(t+1))) >> 6)``, encodes the results
as 7-bit codes and returns them with the slot, in request order.

The fraction must be the one in force for crossing ``t``, although a later
configuration may be in force by the time of the read. Each slice therefore
keeps a table of 16 fractions, indexed by tag. Each crossing writes the
fraction in force into the entry of its tag, and a detail request reads the
entry of its tag.

The parity bits are written but not checked. The check is the late change
described below.

Top
~~~

The top registers the code bus at the south edge in the input register and
forwards each lane to its slice through the distribution register. It
collects the 24 energy codes of a crossing with their 5-bit addresses
``{slice, group}``, the four tags and the four misalignment bits.

The sorter ranks the 24 entries in three stages: all-pairs compare, rank count
and select. It takes one crossing per cycle. On equal codes the lower address
wins. Ranks 0 to 7 go to the packer.

For ranks 0 and 1 the top sends a detail request to the owning slice, with that
slice's tag of the crossing, the group and the slot (0 or 1). A slice takes at
most one request per cycle, so when both ranks belong to one slice the second
request follows one cycle later.

The packer builds the frame from a 24-bit header (module ID, slice 0's tag,
the four misalignment bits and the frame count), the eight entries of
14 bits and the two details of 28 bits, which is 192 bits. The output stage
sends it as three 64-bit beats with ``frame_valid`` and ``frame_first``.

Latency and throughput
----------------------

The frame of crossing ``t`` must finish at most 31 cycles after the last
input beat of crossing ``t+1``. The planned latency is 26 cycles.

============================== ======
Step                           Cycles
============================== ======
Input register                 1
Distribution                   1
Slice datapath                 4
Return of energies             2
Sort                           3
Detail request                 2
Bank wait, at most             3
Read and fold                  4
Return of detail               2
Second request to one slice    1
Pack and send                  3
Total                          26
============================== ======

The frame latency is fixed. The packer sends each frame at the same offset
from the last beat of the following crossing, sized for the longest bank
wait, so frames keep the spacing of the input. Because crossings start at
least three cycles apart, the three-beat frames cannot overlap.

The design sustains 3 crossings per 10 cycles and has no back-pressure. Each
stage takes one crossing per three cycles or faster.

Clocks and modes
----------------

=============== ============== ============= =================================
Clock           ``func``       ``shift``     Logic
=============== ============== ============= =================================
``clk``         133.6 MHz      25 MHz        datapath, sorter, ring buffer
``clk_ring``    10 MHz         25 MHz        register ring
=============== ============== ============= =================================

``clk`` gives ten cycles per three crossings at 40.08 MHz. The two clocks are
asynchronous to each other. No clock is divided or generated inside the
design.

In ``func`` mode ``test_mode`` and ``scan_en`` are 0. In ``shift`` mode both
are 1 and the tester drives both clocks at 25 MHz.

Resets
------

``rst_n`` resets the ``clk`` domain and ``rst_ring_n`` the ``clk_ring``
domain. Both assert asynchronously and release through a two-stage
synchronizer in each partition, the top and each slice separately.
``test_mode`` bypasses the synchronizers.

=============== ============================================== ==================
Reset           Effect when asserted alone                     Minimum length
=============== ============================================== ==================
``rst_n``       clears pipelines, crossing counts, history,    3 ``clk`` periods
                flags, queues, staged and in-use
                configuration and the frame count, loses
                frames in flight, leaves the ring alone
``rst_ring_n``  clears the shift stages, configuration         2 ``clk_ring``
                registers and update flag, traffic goes on     periods
                and the reset configuration comes into force
=============== ============================================== ==================

The exact rules are given under Resets in *Tonale-TPG interface*. The ring
buffer keeps its contents through ``rst_n``. They are never read before they
are written again, because a detail request can only name a crossing that
the slice has reported since the reset. A ring reset of the minimum length
lasts more than 26 ``clk`` periods, so the top sees it for many cycles.

After ``rst_n`` the top accepts no crossing until the configuration has been
copied and has stayed unchanged for eight cycles. The synchronizer takes two
cycles, the copy one and the quiet period eight, so the earliest accepted
crossing has its beat 0 in cycle 12 (edge 1 being the first edge that samples
``rst_n`` high).

Configuration
-------------

The configuration lives in the ring registers of each partition on
``clk_ring``. The top holds the module ID, and each slice its fold fraction,
group mask and the clear bit of its misalignment flags.

The top alone detects a change. It synchronizes the update flag, which
``ring_update`` toggles, and its copy of ``rst_ring_n`` into ``clk``. When the
flag changes, and in every cycle in which the synchronized ring reset is
asserted, the top strobes ``cfg_copy``, and all partitions copy their
configuration registers into staging registers in the same cycle. The ring
ignores commands until the third ``clk_ring`` edge after its reset ends, so
the registers still hold their reset values when the last copy is made.

Eight cycles after the last copy the top asserts ``cfg_apply`` with the next
accepted beat 0. All partitions take their staged values into use for that
crossing. A copy during the wait restarts the eight cycles. A change therefore
never splits a crossing, and the slices cannot apply different values.

The time from a ``clk_ring`` edge to the first crossing that uses the change
is made up of the synchronizer, the copy, the eight quiet cycles and the wait
for a beat 0. The bounds are given under Configuration in *Tonale-TPG
interface*.

Clock-domain crossings
----------------------

====================================== ================== ======================================
Path                                   Direction          Scheme
====================================== ================== ======================================
configuration registers to staging     ring to main       held static, copied on ``cfg_copy``,
                                                          which the top's synchronized update
                                                          flag or ring reset qualifies
update flag                            ring to main       two-stage synchronizer in the top
ring reset for the copy                ring to main       two-stage synchronizer in the top
misalignment flags to the ring         main to ring       two-stage synchronizer per flag
reset releases                         port to each clock two-stage synchronizer per partition
====================================== ================== ======================================

Each of these paths is bounded by ``set_max_delay -ignore_clock_latency`` of
one ``clk`` period (7.485 ns), with ``set_false_path -hold``. The copy samples
the configuration at least two ``clk`` edges after the flag that marks it has
toggled, so a path shorter than one period has settled when it is sampled.
The sticky flags change once until cleared, so a two-stage synchronizer per
bit is enough. *Tonale-TPG constraints* lists the paths.

Contention
----------

================================== ==================================================
Requests meeting                   Outcome
================================== ==================================================
write and read on one bank         the write wins and the read waits in its queue
two reads on one bank              served in arrival order
ring commands in one cycle         only the first of capture, update, shift acts
flag set and clear in one cycle    the flag stays set
copy while an apply is pending     the apply waits eight cycles from the newer copy
``code_first`` in beat 1 or 2      ignored
================================== ==================================================

Test and clock gating
---------------------

Every flip-flop is a scan flop (``sg13g2_sdfrbpq_1``). Each partition has
four chains on ``clk`` and one on ``clk_ring``, and no chain crosses between
clocks. At the top, chain ``k`` runs through slices 0 to 3 and then through
the top's own segment, so that every slice pin keeps its RTL connection. The RTL ties the scan outputs low, and the flow
stitches the chains.

Each partition launches its ``scan_out`` bits and ``ring_out`` from a lockup
latch that is open while its clock is low. Hold between partitions with
different clock insertion delays is then met by half a period.

Clock gates are ``sg13g2_slgcp_1`` behind the wrapper ``tpg_clock_gate``,
with ``scan_en`` on the test enable so that gated flops shift. They gate
the group history, the fold and detail pipelines, the sorter stages and the
configuration copies. The SRAM (``tpg_sram_64x64``) and the synchronizers
(``tpg_sync2``, ``tpg_reset_sync``) also have wrappers.

Late change
-----------

A parity check of the detail reads is planned as an ECO after closure. It has
not been built.

Each detail read will check the parity of words ``t`` and ``t+1``. If either
word fails, the four returned cells are zero, and a saturating 8-bit counter
in the slice counts the failing read. The count is Gray-coded into the ring
domain and joins the slice's ring segment with a void bit. The void bit is set
while the slice's ``rst_n`` is asserted and for two ``clk_ring`` cycles after
it ends, and marks a count that a reset may have torn. The ring grows by
9 bits per slice, from 84 to 120 stages, and *Tonale-TPG interface* will give
the new bit map.

The slice's outline, pins and pin order stay identical to the frozen slice,
and the top is only reassembled. The ECO is a script on the frozen database,
and its RTL and testbench changes are a patch applied to a copy. Its
testbench injects errors through the SRAM model and shows them counted and
zeroed.
