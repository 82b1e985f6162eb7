Tonale-TPG design review
========================

The plan was reviewed by readers who had no part in writing it. They worked
concrete cases through it and reported only faults that they could show. The
plan was fixed for each fault below, and the last column names the testbench
run that covers it. R10 and R11 were found later in the top's RTL, each with
a failing case worked through at the top's ports in the same way.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 33 15

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Any crossing. A 32-bit header, eight entries of 14 bits and two
       details of 28 bits make 200 bits, and three 64-bit beats hold 192. A
       fourth beat would not keep up with 3 crossings per 10 cycles.
     - high
     - The header is 24 bits (module ID, tag, four misalignment bits, frame
       count), so the frame is 24 + 112 + 56 = 192 bits.
     - ``test=frame_fields``, with every field at its largest value
   * - R2
     - Load ``frac`` = 40 and then reset the ring. With one ``ring_update``
       before the reset, the toggle returns to 0 and the reset value is
       copied. With two, the toggle is already 0 and no change is seen, so
       ``frac`` = 40 stays in use while the ring holds the reset value. A
       reset between a toggle and its copy can also copy a mix of old and
       reset bits.
     - high
     - The ring reset is synchronized into ``clk`` and the configuration is
       copied in every cycle in which it is asserted. The reset
       configuration is then in force a fixed time after the reset,
       whatever came before.
     - ``test=ring_reset``
   * - R3
     - Change ``frac`` from 0 to 32 at full rate. The copy can land inside a
       crossing, so groups 0 and 1 fold with 0 and groups 2 to 5 with 32,
       and another slice switches a cycle later. The detail, folded 13
       cycles after the energy, uses the new value.
     - medium
     - Copies go to staging registers. The staged values come into use
       with ``cfg_apply`` at a beat 0, in all partitions at once, and the
       detail fold uses the fraction in force for its crossing.
     - ``test=config_phase``
   * - R4
     - ``rst_n`` is released while the links run at tag 9. The count leaves
       reset at 0, all six links mismatch in each crossing, and a real slip
       can no longer be seen.
     - medium
     - The count is loaded from link 0's tag at the first accepted crossing.
       A configuration bit clears the flags on apply, and a flag set in the
       same cycle stays set.
     - ``test=alignment``
   * - R5
     - Crossings start at cycles -3, 0, 3, 9, 12, 15 and 19, both best groups
       are in one slice, and a request reads its two words in one cycle. The
       writes of crossings ``t+4`` and ``t+5`` hold both banks, the waits
       reach 6 and 7 cycles, and the latency reaches 30 of 31.
     - medium
     - Each bank has a read queue, served in arrival order when the
       bank is not written. The two words are read independently. The
       longest wait is 3 cycles, plus 1 for a second request, and the
       planned latency is 26 cycles.
     - ``test=bank_wait``, which prints the longest wait, and
       ``test=workload`` for the latency at full rate
   * - R6
     - In the late change the failure count holds 200 (Gray 1010_1100).
       ``rst_n`` asserts inside the setup window of a ``clk_ring`` edge, the
       four falling bits resolve apart, and a capture reads 192 or 8.
     - medium
     - The slice's ring segment captures a void bit with the count. It
       comes from a two-stage ``clk_ring`` synchronizer that ``rst_n``
       clears asynchronously and ``test_mode`` bypasses, so it is 1 while
       ``rst_n`` is asserted and in captures at the first two ``clk_ring``
       edges after the release. By then the count's own synchronizer has
       passed the cleared value, so a count read with the void bit clear is
       the count since the reset. The ring grows by 9 bits per slice, to
       120 stages.
     - late-change testbench, test ``r6_void``
   * - R7
     - One saved fraction and a 4-bit tag cannot give the fraction in force
       for crossing ``t``. It fails when ``frac`` changes at a tag wrap, or
       when ``frac`` is 20 for crossing ``p-1`` and 32 from ``p``, a ring
       reset makes it 0 from ``p+2``, and the detail of ``p-1`` is read
       15 cycles after the first beat of ``p``.
     - medium
     - Each slice keeps the fraction in force for each of the 16 tags, in a
       table written with each crossing and read with the request's tag.
     - ``test=frac_wrap``
   * - R8
     - A pending ``cfg_apply`` can meet a newer copy and leave the slices
       with different configurations, because each slice sees the ring reset
       through its own synchronizer and two can differ by a cycle.
     - medium
     - Only the top detects updates and ring resets. It strobes
       ``cfg_copy`` to all partitions in one cycle and asserts
       ``cfg_apply`` only after eight cycles without a newer copy.
     - ``test=config_phase``
   * - R9
     - The copy after ``rst_n`` is not qualified and can capture a changing
       value, for example a ``ring_update`` that changes ``frac`` from 31 to
       32 in the cycle after ``rst_n`` ends.
     - medium
     - After ``rst_n`` the top accepts no crossing until a copy has been
       followed by eight cycles without change, and copies again on any
       change. The first accepted crossing carries ``cfg_apply``.
     - ``test=resets``
   * - R10
     - Configuration A is copied and waits for a crossing. The update flag of
       a newer change B changes in the cycle in which crossing X applies A.
       The packer labels X with A's module ID, but ``cfg_copy`` loads B into
       the staging registers one edge before the slices take them into use,
       so X is computed with B. A fall of ``rst_ring_n`` in that cycle does
       the same, and raises the request at any time in the cycle, so
       registers that sample it can disagree. The fix of R8 does not cover
       this cycle.
     - high
     - The top samples the copy request in one register and takes the copy,
       the quiet count and the apply from it. A copy requested in the cycle
       of an apply goes first, and the apply waits eight more cycles.
     - ``test=config_phase``, ``test=ring_reset``, ``test=resets``
   * - R11
     - ``rst_n`` is released in full-rate traffic from a source that holds
       ``code_first`` in all three beats, with a beat 0 in cycle 1. The
       top's beat-0 registers are held in reset through edges 1 and 2, take
       beat 2 in cycle 3 as a new crossing and misframe every crossing until
       a gap of four cycles. The first frame then carries a dropped
       crossing's tag and mixed beats.
     - high
     - The beat-0 registers have no reset and follow the bus through
       ``rst_n``, so beats 1 and 2 of a crossing that began in reset are
       known.
     - ``test=resets``

The runs ``test=ties_zero`` (equal and zero energies) and
``test=ring_access`` (ring writes and reads) cover normal operation outside
the table, and ``test=resets`` also covers the reset cases of *Tonale-TPG
interface*.
