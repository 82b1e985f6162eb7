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
                detail fold, parity check and failure count, ring
                segment of 28 bits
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

Parity check
~~~~~~~~~~~~

Every detail read checks the even parity of both words that it reads, as
they leave the SRAMs. All eight bytes of each word are checked, not only the
four codes of the requested group, so a read checks 16 bytes. If any of them
has an odd count of ones, the read fails. A failed read returns four zero
cells in the cycle and with the slot of a good read, so the frame carries a
zero detail and the return keeps its timing at the slice pins.

Each bank registers the parities of the eight bytes in its word stage,
beside the lane that it keeps, and ORs them after the register. The word's
failure bit travels with the word through the hold registers of its request
to the fold stage, which marks the read as failed if either word failed. The
encode stage then loads zero instead of the four codes. The check of a
whole word would not fit between the SRAM's read access and the word
register at the slow corner, which is why only the byte parities are
computed ahead of it (see Late change).

Failure count
~~~~~~~~~~~~~

Each slice counts its failed reads in an 8-bit counter on ``clk``. A failed
read adds one, whether one byte or all 16 failed, and the count saturates
at 255. Only ``rst_n`` clears it, asynchronously like the rest of the
``clk`` domain. ``rst_ring_n`` leaves it alone.

The count is read over the ring as a status field of the slice segment. A
Gray-coded copy is registered on ``clk``, passes two synchronizer stages on
``clk_ring`` and is converted back to binary for the capture. The
synchronizer is kept out of the ring reset, like that of the misalignment
flags, so the first capture after a ring reset already reads the count.

The capture also loads a void bit, which is 1 while the slice's ``rst_n`` is
asserted and for two ``clk_ring`` cycles after its release. It comes from a
two-stage synchronizer on ``clk_ring`` that ``rst_n`` clears asynchronously
and that ``test_mode`` bypasses, like the reset synchronizers. A reset
clears every bit of the count at once, so a capture near the reset can read
a mix of old and cleared bits. The count's synchronizer has passed the
cleared value by the time the void bit clears, so a count read with the void
bit clear is the count since the reset. The exact rules are given under
Register ring in *Tonale-TPG interface*.

Top
~~~

The top registers the code bus at the south edge in the input register and
forwards each lane to its slice through the distribution register. The
registers that find beat 0 have no reset, so they follow the bus through
``rst_n`` and a crossing that began in reset never restarts at its beat 1
or 2. It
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
are 1 and the tester drives both clocks at 25 MHz. Scan capture has
``test_mode`` 1 and ``scan_en`` 0.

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
                configuration, the failure counts and the
                frame count, sets the void bits, loses
                frames in flight, leaves the ring alone
``rst_ring_n``  clears the shift stages, configuration         2 ``clk_ring``
                registers and update flag, traffic goes on     periods
                and the reset configuration comes into force,
                leaves the failure counts alone
=============== ============================================== ==================

The exact rules are given under Resets in *Tonale-TPG interface*. The ring
buffer keeps its contents through ``rst_n``. They are never read before they
are written again, because a detail request can only name a crossing that
the slice has reported since the reset. A ring reset of the minimum length
lasts more than 26 ``clk`` periods, so the top sees it for many cycles.

After ``rst_n`` the top accepts no crossing until the configuration has been
copied and has stayed unchanged for eight cycles. The synchronizer takes two
cycles and the copy request one, and the quiet period is counted from the
copy request, so the earliest accepted crossing has its beat 0 in cycle 12
(edge 1 being the first edge that samples ``rst_n`` high). The partitions
see ``cfg_copy`` in cycle 5 and that crossing's ``cfg_apply`` in cycle 14.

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

A ring reset raises the copy request at any time in a cycle, so the top
samples the request in one register and takes the copy, the quiet count and
the apply from that register alone. A copy requested in the cycle of an
apply goes first, and the apply waits for eight more cycles. Taken the other
way, its ``cfg_copy`` would load the staging registers one edge before the
slices take them into use.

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
failure count to the ring              main to ring       Gray-coded register on ``clk``,
                                                          two-stage synchronizer per bit
reset releases                         port to each clock two-stage synchronizer per partition
``rst_n`` release for the void bit     port to ring       two-stage synchronizer per slice
====================================== ================== ======================================

Each of these paths is bounded by ``set_max_delay -ignore_clock_latency`` of
one ``clk`` period (7.485 ns), with ``set_false_path -hold``. The copy samples
the configuration at least two ``clk`` edges after the flag that marks it has
toggled, so a path shorter than one period has settled when it is sampled.
The sticky flags change once until cleared, so a two-stage synchronizer per
bit is enough. The failure count steps by at most one per ``clk`` cycle, and
each step changes one bit of its Gray copy. Because every path is shorter
than one ``clk`` period, two steps cannot reach the synchronizer out of
order, and a capture always reads a value that the count has held.
*Tonale-TPG constraints* lists the paths.

Contention
----------

================================== ==================================================
Requests meeting                   Outcome
================================== ==================================================
write and read on one bank         the write wins and the read waits in its queue
two reads on one bank              served in arrival order
ring commands in one cycle         only the first of capture, update, shift acts
flag set and clear in one cycle    the flag stays set
failed read in a capture's cycle   the capture misses the read, every capture two
                                   ``clk_ring`` and two ``clk`` periods later shows it
failed read at a count of 255      the count stays at 255
copy while an apply is pending     the apply waits eight cycles from the newer copy
copy in the cycle of an apply      the copy goes first and the apply waits
``code_first`` in beat 1 or 2      ignored, also when beat 0 was in ``rst_n``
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

The parity check, the failure count and the void bit were added after the
slice had been closed, as an ECO on the closed database, and release 1.0
includes them. The frozen design without the late change has an 84-stage
ring and no parity check.

The RTL change is a patch applied to a copy of the frozen sources. It
touches only the slice, whose ports stay exactly as they were, so the top's
RTL and netlist are unchanged and the top is only reassembled around the
changed slice. The slice keeps its outline, pins and pin order. Every
register of the frozen slice keeps its name, because the ECO matches
registers by name and copies the input cones of the new and changed ones
into the routed database. Zero cells are loaded by the existing encode
registers, so the return keeps its timing at the pins. The change adds
86 flip-flops per slice.

============================== ====== ======================================================
Registers                      Flops  Content
============================== ====== ======================================================
``word_odd``                   32     parity of each byte of the word read, 8 per bank
``this_fail``, ``next_fail``   10     failure of the held words, one of each per request
``read_fail``                  1      failure of the read in the fold stage
``fail_count``                 8      failure count on ``clk``
``fail_gray``                  8      Gray copy of the count on ``clk``
``u_count_sync``               16     two synchronizer stages of the count on ``clk_ring``
``u_void_sync``                2      synchronizer of the void bit on ``clk_ring``
``stages[27:19]``              9      status stages of the ring segment, ``G[27:19]``
============================== ====== ======================================================

Two groups of frozen registers change their next-state logic. The 28 encode
registers of the returned cells load zero after a failed read, and stage
``G[18]`` of each segment shifts from ``G[19]`` instead of ``ring_in``.

The SRAM read access takes most of the cycle at the slow corner, which is
why the parity is split across two stages. In R15's closed slice the read
data reach the word registers with a worst slack of 0.66 ns at the slow
corner (bank 2, the other banks 0.72 to 0.82 ns). The same paths have
1.45 ns in the synthesized netlist without wires, so placement, wires and
the scan flops take about 0.8 ns. Timed the same way, a check of the whole
word ahead of the register (five gate levels) leaves 0.70 ns, about
-0.1 ns once routed, and the byte parities alone (three levels) leave
1.07 ns, about +0.3 ns once routed. The numbers before routing come from
the flow's synthesis script on the patched sources, timed with OpenSTA at
the slow corner. The ECO's own timing of the routed slice is the check.
