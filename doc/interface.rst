Tonale-TPG interface
====================

This document gives everything that can be seen at the ports and registers of
``tpg_top`` and ``tpg_slice``. You can verify the design from it alone. Cycle
numbers count rising edges of ``clk``. A signal "in cycle n" is present during
the cycle that ends with edge n and is sampled by that edge.

Formats
-------

Cell code
~~~~~~~~~

A trigger cell is a 7-bit float: exponent ``e = code[6:3]`` and mantissa
``m = code[2:0]``. Its linear value is

* ``L = m`` when ``e = 0`` (denormal),
* ``L = (8 + m) << (e - 1)`` when ``e >= 1``.

The linear value is carried in 19 bits. The largest value is 245,760
(code 0x7F).

Encoding a linear value ``L`` back into a 7-bit code truncates and saturates.
If ``L < 8`` the code is ``L``. Otherwise let ``p`` be the index of the leading
one of ``L``; then ``e = p - 2`` and ``m = (L >> (p - 3)) & 7``. If ``e > 15``
the code is 0x7F.

Energy code
~~~~~~~~~~~

A group energy ``F`` (21 bits) is sent as a 9-bit float with a 5-bit exponent
and a 4-bit mantissa, truncated. If ``F < 16`` the code is ``F``. Otherwise let
``p`` be the index of the leading one of ``F``; the code is
``{p - 3, (F >> (p - 4)) & 15}``. The largest exponent is 17. Codes order as
their values do, so a larger code never stands for a smaller energy.

Link word
~~~~~~~~~

Each readout-chip link carries one group of four cells per crossing as a
32-bit link word.

======== ===========================================
Bits     Content
======== ===========================================
31:28    crossing tag of the link
27:21    cell 3 code
20:14    cell 2 code
13:7     cell 1 code
6:0      cell 0 code
======== ===========================================

Code bus
~~~~~~~~

Slice ``s`` (0 to 3) owns lanes ``code_data[64*s+63:64*s]`` of the top's bus.
A crossing takes three beats in consecutive cycles. Beat ``b`` (0 to 2)
carries link ``2b`` in lane bits 31:0 and link ``2b+1`` in lane bits 63:32.
Link ``g`` of slice ``s`` carries group ``g`` of that slice, whose address is
``{s[1:0], g[2:0]}`` (0 to 23 in use).

Ring buffer word
~~~~~~~~~~~~~~~~

Each beat that a slice accepts is stored as one 64-bit word. Byte ``k``
(bits ``8k+7:8k``) holds code ``k`` of the beat in bits ``8k+6:8k`` and its
parity in bit ``8k+7``, which makes the byte's count of ones even. Codes 0 to
3 are link ``2b``'s cells 0 to 3 and codes 4 to 7 link ``2b+1``'s. Every
detail read checks this parity (see Parity check).

Frame
~~~~~

Each crossing gives one 192-bit frame ``F[191:0]``.

============ ================================================================
Bits         Content
============ ================================================================
191:184      module ID
183:180      tag of the crossing, as counted by slice 0
179:176      misaligned flags of the crossing, bit ``176+s`` for slice ``s``
175:168      frame count
167:56       eight entries, rank ``r`` (0 to 7) in bits ``167-14r:154-14r``
55:28        detail of rank 0
27:0         detail of rank 1
============ ================================================================

An entry is ``{energy[8:0], address[4:0]}``. A detail holds the four folded
cell codes of its group, cell ``k`` in bits ``7k+6:7k`` of the 28-bit field.

The frame leaves as three beats in consecutive cycles: beat ``k`` is
``frame_data = F[191-64k:128-64k]``, so word ``2k`` is ``frame_data[63:32]``
and word ``2k+1`` is ``frame_data[31:0]``. ``frame_valid`` is high for the
three beats and ``frame_first`` for beat 0 alone.

The frame count is 0 in the first frame after ``rst_n`` and counts frames
modulo 256.

Function
--------

Crossing acceptance
~~~~~~~~~~~~~~~~~~~

A crossing starts with a cycle in which ``code_valid`` and ``code_first`` are
both high. That cycle and the next two are its beats 0, 1 and 2, and
``code_valid`` must be high in all three. Crossings start at least three
cycles apart and at most three start in any ten cycles. A ``code_first``
during beat 1 or 2 of a crossing is ignored, whether the crossing is
accepted or dropped, and so is ``code_valid`` outside a crossing.

After ``rst_n`` the top accepts no crossing until the configuration has been
copied and has settled (see Configuration). Let edge 1 be the first edge of
``clk`` at which ``rst_n`` is sampled high. The first crossing accepted is the
first whose beat 0 is in cycle 12 or later, provided that ``rst_ring_n`` stays
high and no change has its T (see Configuration) within the 14 ``clk``
periods before that beat 0's cycle ends. A crossing whose beat 0 is in cycle
11 or earlier is dropped whole, and a ``code_first`` in its beat 1 or 2 is
ignored even when the crossing began while ``rst_n`` was asserted. Accepted
crossings are numbered in order of arrival.

Crossing count and alignment
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each slice keeps a 4-bit crossing count. At its first accepted crossing after
``rst_n`` the count is loaded from link 0's tag. Each later crossing
increments it by one, modulo 16. The count is the crossing's tag in the
slice.

In every crossing, each link's tag is compared with the count. A link whose
tag differs sets its sticky misalignment flag, and the slice reports
``misaligned`` for that crossing. The first crossing after ``rst_n`` compares
links 1 to 5 against link 0's tag. A flag is cleared only by ``rst_n`` or by
applying a configuration whose clear bit is set. A flag that a mismatch sets
in the same cycle as such a clear stays set. The clear removes the
mismatches of every earlier crossing and keeps those of the crossing that
applies it.

Energies
~~~~~~~~

For each group the slice sums the linear values of the four cells,
``S(t)``, in 21 bits. A group whose bit is set in the group mask in force for
crossing ``t`` has ``S(t) = 0``.

Crossing ``t`` is a peak of a group when ``S(t) > S(t-1)``,
``S(t) >= S(t+1)`` and ``S(t) > 0``. A peak reports

``F(t) = S(t) + ((frac(t) * S(t+1)) >> 6)``

where ``frac(t)`` is the fold fraction in force for crossing ``t``. A crossing
that is not a peak reports ``F(t) = 0``. The energy of the group is the energy
code of ``F(t)``. For the first accepted crossing after ``rst_n``,
``S(t-1) = 0``.

The energies of crossing ``t`` are computed once crossing ``t+1`` has
arrived. A crossing is therefore reported only after the next accepted
crossing, however long that takes.

Sorting
~~~~~~~

The top ranks the 24 energies of a crossing by energy code, the larger
first, and on equal codes the lower address first. The best eight, ranks 0 to
7, go into the frame. Groups with zero energy take part like any other.

Detail
~~~~~~

For ranks 0 and 1 of every crossing the frame carries the group's four cells
folded over crossings ``t`` and ``t+1``:

``c = lin(code(t)) + ((frac(t) * lin(code(t+1))) >> 6)``

encoded as a 7-bit code (truncated, saturating at 0x7F). The codes are the
ones received on the link, whatever the mask and whether or not ``t`` is a
peak. ``frac(t)`` is the fraction in force for crossing ``t``, even when a
later configuration is in force by the time the detail is read.

Parity check
~~~~~~~~~~~~

A detail request reads two ring buffer words, the group's beat of crossing
``t`` and of crossing ``t+1``, and checks all eight bytes of both as they
come out of the SRAMs. The bytes of the other link in the beat count too, so every
read checks 16 bytes. If any byte has an odd count of ones, the read fails.

A failed read returns ``det_ret_codes`` = 0, so the frame carries a detail
of 0 for that rank. ``det_ret_valid`` and ``det_ret_slot`` are exactly those
of a good read, in the same cycle, and the frame keeps its latency. Note
that a good read can also return zero codes. Only the failure count tells
the two apart.

Each slice counts its failed reads in an 8-bit failure count, which you read
over the ring (see Register ring) and cannot write.

* A failed read adds one, however many of its 16 bytes fail.
* The count saturates at 255 and stays there.
* Only ``rst_n`` clears it, asynchronously like every register of the
  ``clk`` domain. ``rst_ring_n`` does not clear it.

Configuration
~~~~~~~~~~~~~

The configuration is written over the register ring (see Register ring). A
``ring_update`` copies the ring's shift stages into the configuration
registers and toggles the top's update flag. The top synchronizes the flag
and its copy of ``rst_ring_n`` into ``clk``. When the flag changes, and in
every cycle in which the synchronized ring reset is asserted, the top strobes
``cfg_copy``, and every partition copies its configuration registers into its
staging registers in the same cycle.

When eight cycles have passed since the last copy, the top asserts
``cfg_apply`` with the next accepted crossing's beat 0. Every partition then
takes its staged values into use for that crossing and every later one. A
copy that comes before the apply restarts the eight cycles, so the
partitions never apply different values and a change never splits a
crossing. A change that is overwritten before it is applied is never in
force.

Let T be the ``clk_ring`` edge that makes a change: the edge at which
``ring_update`` is sampled, or the rise of ``rst_ring_n``. The new values
are in force for every crossing whose beat 0 is in a cycle that ends at least
14 ``clk`` periods after T, unless a later change has its T at least two
periods before that cycle ends or ``rst_ring_n`` falls before that cycle
ends, and for no crossing whose beat 0 ends less than 9 periods after T. A crossing in between can take either, and the frame
header's module ID shows which.

After ``rst_n`` the top copies the configuration once and applies it with
the first accepted crossing. This crossing always carries ``cfg_apply``.

Register ring
~~~~~~~~~~~~~

The ring is one shift register of 120 stages on ``clk_ring``,
``R[119:0]``. In a cycle with ``ring_shift`` high,
``R <= {ring_in, R[119:1]}`` and ``ring_out`` shows ``R[0]``. Write a ring
value ``V`` by shifting in ``V[0]`` first and ``V[119]`` last. After
``ring_capture``, ``ring_out`` shows ``V[0]`` and each shift brings the next
bit.

The commands have a priority: in a cycle with several high, only
``ring_capture`` acts, else ``ring_update``, else ``ring_shift``.

``ring_update`` copies the configuration fields of ``R`` into the
configuration registers and toggles the update flag. ``ring_capture`` loads
every field of ``R`` from the register it names: configuration fields read
back the configuration registers, status fields the status.

=========== ================ ================================================
``R`` bits  Partition        Field
=========== ================ ================================================
119:112     top              module ID (configuration)
111:84      slice 0          slice segment
83:56       slice 1          slice segment
55:28       slice 2          slice segment
27:0        slice 3          slice segment
=========== ================ ================================================

A slice segment ``G[27:0]``:

========= ============ ==============================================
``G``     Kind         Field
========= ============ ==============================================
5:0       config       fold fraction ``frac``
11:6      config       group mask, bit ``g`` for group ``g``
12        config       clear of the misalignment flags on apply
18:13     status       sticky misalignment flag, bit ``13+g`` for link g
26:19     status       failure count of the detail reads, binary
27        status       void bit of the failure count
========= ============ ==============================================

``ring_update`` writes only the configuration fields. Whatever you shift
into a status field is overwritten by the next capture and has no effect.

Every configuration register and shift stage, the status fields included,
resets to 0 on ``rst_ring_n``, and ``ring_out`` is 0 while ``rst_ring_n`` is
asserted. The status fields are synchronized into ``clk_ring`` by stages
that ``rst_ring_n`` does not reset, so the first capture after a ring reset
already reads the flags, the failure count and the void bit. The flags pass
two stages, so a capture shows a flag that was set at least two
``clk_ring`` cycles before. A mismatch sets its flag at the third ``clk``
edge after the edge that samples the beat at the top's ``code_*`` (the
first edge after the slice samples it).

The failure count passes a Gray-coded register on ``clk`` and two stages on
``clk_ring``. Let T be the rising edge of ``clk`` that ends the cycle in
which the slice returns a failed read (``det_ret_valid`` high with zero
codes). Every capture at a ``clk_ring`` edge at least two ``clk_ring``
periods and two ``clk`` periods after T includes that read in the count,
which is 215 ns in ``func`` mode. A capture closer to T may or may not
include it. A read that fails in the cycle of a capture is therefore
missing from that capture and shows in the next one after a full read of
the ring. Apart from a reset, which the void bit marks, a capture always
reads a value that the count has held.

The void bit tells you whether the count is valid:

========== ============================================================
Void bit   Capture
========== ============================================================
1          while the slice's ``rst_n`` is asserted
1          at the first or second rising edge of ``clk_ring`` at which
           ``rst_n`` is sampled high after its release
0          at every later edge
``~rst_n`` while ``test_mode`` is 1 (scan shift and capture), which
           bypasses the synchronizer
========== ============================================================

A count read with the void bit set is not valid, because a reset clears all
bits of the count at once and the capture can read a mix of old and cleared
bits. A count read with the void bit clear is the count since the last
release of ``rst_n``, that is 0 plus the failed reads since then, under the
timing rule above. ``rst_ring_n`` changes neither the count nor the void
bit, so after a ring reset alone the first capture that the ring accepts
reads the count as it was.

Each partition launches its ring output from a latch that is open while
``clk_ring`` is low. The ring still shifts one stage a cycle.

Resets
------

Both resets assert asynchronously and release through a two-stage
synchronizer in each partition. In ``test_mode`` the synchronizers are
bypassed.

====================== ==============================================================================================
Reset                  What it does
====================== ==============================================================================================
``rst_n``              Clears the ``clk`` domain of every partition: pipelines, crossing counts, history, misalignment flags, request queues, staged and in-use configuration, the failure counts, the frame count. Frames in flight are lost. The ring buffer's contents are kept but never read before they are written again. The void bits read 1 as stated under Register ring.
``rst_ring_n``         Clears the ring: shift stages, configuration registers and the update flag. Traffic goes on. The reset configuration comes into force as stated under Configuration. The failure counts and void bits are not affected.
====================== ==============================================================================================

The minimum lengths are three ``clk`` periods for ``rst_n`` and two
``clk_ring`` periods for ``rst_ring_n``. No port accepts a transfer while the
logic behind it is in reset. The code bus accepts crossings as stated under
Crossing acceptance. The ring takes commands from the third rising edge of
``clk_ring`` at which ``rst_ring_n`` is sampled high. Commands sampled by the
first two such edges are ignored.

``frame_valid`` and ``frame_first`` are 0 while ``rst_n`` is asserted and
until the first frame after it. A slice's ``grp_valid`` and
``det_ret_valid`` are 0 while its ``rst_n`` is asserted.

Top ports
---------

=================== ===== ====== ===========================================================
Port                Dir   Width  Function
=================== ===== ====== ===========================================================
``clk``             in    1      main clock, 133.6 MHz
``rst_n``           in    1      reset of the ``clk`` domain, active low
``clk_ring``        in    1      ring clock, at most 10 MHz, may stop between ring accesses
``rst_ring_n``      in    1      reset of the ring, active low
``code_data``       in    256    code bus, four 64-bit lanes
``code_valid``      in    1      beat valid
``code_first``      in    1      beat 0 of a crossing
``frame_data``      out   64     frame beat
``frame_valid``     out   1      frame beat valid
``frame_first``     out   1      beat 0 of a frame
``ring_in``         in    1      ring serial input
``ring_shift``      in    1      shift the ring one stage
``ring_update``     in    1      copy the ring into the configuration
``ring_capture``    in    1      load the ring from configuration and status
``ring_out``        out   1      ring serial output
``test_mode``       in    1      0 in function, 1 in test
``scan_en``         in    1      scan shift enable
``scan_in``         in    5      scan chain inputs, chains 0 to 3 on ``clk``, chain 4 on ``clk_ring``
``scan_out``        out   5      scan chain outputs
=================== ===== ====== ===========================================================

Frame latency
~~~~~~~~~~~~~

Frames leave in the order of their crossings, at a fixed latency that keeps
the input's spacing. The latency counts from the cycle of the last beat of
crossing ``t+1`` at ``code_*`` to the cycle of the last beat of crossing
``t``'s frame at ``frame_*``. It is at most 31 cycles.

Slice ports
-----------

All ports but the clocks and resets are on the slice's pin edge.

======================= ===== ====== ==================================================
Port                    Dir   Width  Function
======================= ===== ====== ==================================================
``clk``                 in    1      main clock
``rst_n``               in    1      reset of the ``clk`` domain
``clk_ring``            in    1      ring clock
``rst_ring_n``          in    1      reset of the ring
``test_mode``           in    1      test mode
``code_data``           in    64     the slice's lane of the code bus
``code_valid``          in    1      beat valid
``code_first``          in    1      beat 0
``cfg_copy``            in    1      copy the configuration registers to staging
``cfg_apply``           in    1      with ``code_first``: staged values in force
``grp_valid``           out   1      energies of one crossing
``grp_tag``             out   4      the slice's tag of that crossing
``grp_energy``          out   54     six energy codes, group ``g`` in bits ``9g+8:9g``
``grp_misaligned``      out   1      a link of that crossing was misaligned
``det_req_valid``       in    1      detail request
``det_req_tag``         in    4      the slice's tag of the crossing
``det_req_group``       in    3      group, 0 to 5
``det_req_slot``        in    1      slot of the return, 0 or 1
``det_ret_valid``       out   1      detail return
``det_ret_slot``        out   1      slot of the request
``det_ret_codes``       out   28     four folded codes, cell ``k`` in bits ``7k+6:7k``, 0 after a failed read
``ring_in``             in    1      ring input
``ring_shift``          in    1      shift
``ring_update``         in    1      update
``ring_capture``        in    1      capture
``ring_out``            out   1      ring output
``scan_en``             in    1      scan shift enable
``scan_in``             in    5      scan chain inputs
``scan_out``            out   5      scan chain outputs
======================= ===== ====== ==================================================

The top drives the slice with accepted crossings only: ``code_valid`` in
their three beats alone, ``code_first`` in beat 0 alone and ``cfg_apply``
only together with ``code_first``. After ``rst_n`` the top strobes
``cfg_copy`` in cycle 5 and presents the first crossing, with ``cfg_apply``,
with beat 0 in cycle 14 or later. If beat 2 of crossing ``t+1`` is at the slice's
ports in cycle c, ``grp_valid`` and the other ``grp_`` outputs for crossing
``t`` are presented in cycle c+4, for one cycle.

A detail request is presented for one cycle. The top sends a slice at most
one request per cycle, two for each crossing and two in any three cycles,
each for a crossing whose energies the slice has reported and that is at
most 12 crossings older than the newest crossing at the slice's
``code_*``. The slice reads words ``t``
and ``t+1`` of the group from bank ``tag[1:0]`` at address
``{00, tag[3:2], beat}``, one word from each of two banks. A bank being
written in a cycle cannot be read in it, so each bank serves its reads in
arrival order in the first cycle that it is not written. A request in cycle
r is returned in cycle r + 5 + w, where the bank wait w is at most 3 for a
request and 4 for the second of two requests made in consecutive cycles.
Returns come in request order, one a cycle.

Scan
----

Every flip-flop is a scan flop. Each partition has four chains on ``clk``
and one on ``clk_ring``. At the top, chain k runs through slices 0 to 3 and
then the top's own segment. Each partition's scan outputs and
``ring_out`` are launched from a latch open while their clock is low. In
``shift`` mode, ``test_mode`` and ``scan_en`` are 1 and both clocks run at
25 MHz. In scan capture ``test_mode`` is 1 and ``scan_en`` is 0. In the RTL the scan outputs are tied low, and the flow stitches the
chains.
