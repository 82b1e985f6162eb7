Tonale-TPG verification
=======================

The top-level testbench ``tpg_top_tb`` drives ``tpg_top`` at its ports and
checks every frame, every bit of the register ring and the reset behaviour
against *Tonale-TPG interface*. It never looks inside the design, so the same
bench runs on the RTL, on the synthesized netlist and on the final netlist.
The expected frames come from the reference model, the package ``tpg_model``
in ``model/tpg_model.sv``.

Running the testbench
---------------------

The bench is built with Verilator (``--binary --timing``) from the files in
the ``bench`` entry of ``design.json``, and each entry of its ``plusargs``
list is one run. The make targets call ``tb/run_bench.py``:

============================== =================================================
Command                        Action
============================== =================================================
``make bench``                 build, then run every entry
``make bench-one TEST=name``   build, then run ``+test=name`` alone
``make bench-build``           build only
``make model-check``           build and run the self-check of the model
============================== =================================================

``BENCH_OUT`` sets the build and log folder (``build/bench`` by default).
The bench is built with ``--x-initial unique --x-assign unique``, and every
run starts with ``+verilator+rand+reset+2`` and a fixed ``+verilator+seed``
(its position in the list, from 1). Every flop, latch and SRAM word therefore
starts from a random value, and a failing run can be repeated exactly with
the command in its log. ``tb/run_bench.py --seed N`` adds ``N`` to every seed
to try other starts.

The stimulus does not depend on these seeds. The bench has its own random
generator, which ``+seed=N`` reseeds, so a run offers the same crossings and
ring commands on the RTL and on any netlist.

A run passes when its last line is ``BENCH PASS``. A failing run ends with
``BENCH FAIL`` and its first error, either at its end, after 20 errors, or
when the watchdog reaches 60,000 cycles.

How the checks work
-------------------

The model is a package of functions without timing. ``model_reset`` starts a
reset period, and ``model_accept`` takes one accepted crossing with the
configuration in force for it and returns the frame of the crossing before
it. The bench keeps a list of every crossing it offers and of every
configuration change it makes. A change is timed at the ``clk_ring`` edge that
samples ``ring_update``, or at the rise of ``rst_ring_n``. After each release of
``rst_n`` the offered crossings whose beat 0 is in cycle 12 or later are the
candidates. When the ring has been idle around the release, the first
accepted crossing must be the one in cycle 12. Otherwise it is found from the
tag of the first frame and a note is printed.

For each accepted crossing the bench works out which changes can be in force
(at least 9 ``clk`` periods old, and no newer change that is 14 periods old).
The copy of an update overwrites a change that still waits for its crossing,
so after the first crossing of a reset period a change no longer has to be in
force once a newer edge is at least two ``clk`` periods older than the end of
the crossing's beat 0. Where two are possible, the module ID in the crossing's
frame tells which one was taken, and a crossing must never return to an older
change. The model
then takes the crossing with that configuration and gives the frame of the
crossing before it. All 192 bits are compared, and a difference is reported
by field.

The following checks run in every test:

* every frame is compared with the model, and none is missing, cut or out of
  its three consecutive beats,
* every frame has the same latency, at most 31 cycles,
* ``frame_valid`` and ``frame_first`` are low while ``rst_n`` is asserted,
* ``ring_out`` is compared with a model of ``R`` at every rising edge of
  ``clk_ring``,
* the status bits shown after a capture match the flags of the model, unless
  a flag changed less than two ``clk_ring`` periods and ten ``clk`` periods
  before the capture. A flag that ``rst_n`` cleared must read as cleared in
  any capture at least two ``clk_ring`` periods after the clear,
* ``ring_out`` is 0 one nanosecond after ``rst_ring_n`` falls,
* ``ring_out`` holds while ``clk_ring`` is high. It is sampled a quarter
  period after each edge, because its latch opens only while the clock is
  low.

Runs
----

Every run starts with both resets, and most then write a configuration over
the ring while crossings arrive at the full rate of three in ten cycles.

================== =============================================================== ========
Run                What it covers                                                  Cycles
================== =============================================================== ========
``workload``       random codes at the full rate for 2,000 cycles, a configuration  3,393
                   written during traffic, rate and latency figures
``frame_fields``   module ID 255, the frame count past 255, all four slices         3,300
                   misaligned, full-scale codes, then single small cells with
                   fraction 1 and the clear bit
``ring_reset``     ``rst_ring_n`` alone after one and two updates, and 0 to 8      34,944
                   cycles after an update, and while ``clk_ring`` is high with
                   a 1 in ``R[0]``, then 11 to 16 periods after an update, in
                   the first crossing that can apply it (below)
``config_phase``   an update in each of the ten cycles of the start pattern,       11,387
                   then updates two ``clk_ring`` cycles apart, then a second
                   update 0 to 7 ``clk`` edges before the crossing that the
                   first one waits for (below)
``alignment``      ``rst_n`` at a random tag, a slipped link, link 0 slipped        6,333
                   across ``rst_n``, a clear applied with a new mismatch
``bank_wait``      the latest legal starts with both best groups in one slice,      3,473
                   then two peaks of one slice in every crossing (below)
``ties_zero``      all-zero crossings, equal sums, equal codes from different       2,473
                   sums, single peaks, stray beats and random spacing, one
                   crossing after a pause of 300 cycles. Its stimulus seed
                   (``+seed=2``) puts a stray ``code_first`` into beat 1 of
                   the crossing that is dropped in cycle 11 after ``rst_n``
``resets``         crossings from cycle 1 and 2 after ``rst_n``, ring commands     38,103
                   at the first edges after ``rst_ring_n``, ``rst_n`` during a
                   ring write, both resets together, ``rst_n`` in
                   ``test_mode``, resets from a random state and at every
                   cycle after an update or a misaligned crossing,
                   ``rst_n`` 0.5 to 3.2 ns before a ``clk_ring`` edge with a
                   capture two ring cycles later, ``rst_n`` released in
                   full-rate traffic with ``code_first`` held in beats 1 and
                   2, and ``rst_ring_n`` as the crossing in cycle 12 applies
                   the copy (below)
``ring_access``    all 84 bits written and read back, capture of flags in three     7,333
                   slices, capture after the clear, several commands in one cycle
``frac_wrap``      the fraction of each crossing kept across the tag wrap, and      3,955
                   changes in quick succession before a ring reset
``fold_range``     every fraction from 1 to 63 on every slice, with peaks of tiny,  20,730
                   small, wide and carry-chain sums in every group (below)
``detail_carry``   every pair of cell codes whose detail sum carries through 7 or  5,596
                   more bits (473 pairs, 16 fractions), in every cell, with a
                   full-scale cell so that the group takes rank 0 or 1
================== =============================================================== ========

All twelve runs take about 6 s of processor time together.

Read queue schedule
~~~~~~~~~~~~~~~~~~~

The second part of ``bank_wait`` keeps one slice's read queue as full as legal
traffic allows. Two groups of the slice peak in every crossing, so both detail
requests of every crossing go to that slice. The groups alternate in two
pairs, high codes (0x60 to 0x7F) when they peak and lower ones (0x30 to 0x5F)
in the crossing after, so the successor word is never zero. The two groups of
a pair are in different beats, and their words are at different addresses.
Each slice is run with three start patterns (3 3 4, 3 3 6 3 3 4 and 3 4 3
cycles) and 40 crossings each.

With this schedule the queue holds up to four requests and wraps, and for
every bank a wrapped entry is next in line both in cycles where the bank is
idle and in cycles where it is written. A word served in a written cycle, or later
than the return bound, gives a wrong detail in the frame, because the top
collects the returns at a fixed latency. Pairs in the same beat would hide
such a fault, because the stale word is then the partner's, which is the same
word.

Fold range
~~~~~~~~~~

``fold_range`` shifts 19 bits into the ring for each update. This moves every
slice segment on to the next slice and puts the old module ID into the
fraction of slice 0, so each update brings a new fraction to every slice. The
module IDs are 1 to 63 in random order, so every slice sees every fraction
once in 66 updates.

The groups take turns in three sets of eight. In each crossing one set peaks,
the set that peaked before sends a lower or equal successor, and the third set
is zero. Every peak of a crossing is then one of the eight ranks in its frame,
and ranks 0 and 1 carry its detail. Each crossing draws one of five scales:

================ ============================================================
Scale            Sums
================ ============================================================
tiny             codes up to 7, sums up to 28, details exact
small            codes up to 15, sums up to 60
medium           codes up to a limit drawn from 8 to 31
wide             codes up to a limit drawn from 1 to 127, sums of every magnitude
carry chain      ``S(t) * 64 + frac * S(t+1)`` just above a power of two
================ ============================================================

For the carry chain, ``S(t+1)`` is drawn first and ``S(t)`` is then the
smallest sum that lifts ``S(t) * 64 + frac * S(t+1)`` to at least ``2^k``,
with ``k`` from 7 to 22 and the fraction in force for the slice. A long carry
of the fold's final adder then runs into bit ``k``, and a lost carry lowers
the exponent of the energy code. The sums stay below 65536, where four cells
can hold any value exactly.

Updates and ring resets at the apply
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The last part of ``config_phase`` stops the traffic, so that an update is
copied and then waits for a crossing. A second update is made while it waits,
and the next crossing's beat 0 is sampled by one of the ``clk`` edges 0 to 7
after the second update's ``clk_ring`` edge (edge 0 is the last one before
it). The first case writes module ID 06 (fraction 0, no mask), then module ID
07 (fraction 63, mask 0x15) with beat 0 at edge 2. The other 24 cases take
each edge at three parts of the ``clk`` cycle. They use a ring with a one in
every third stage, which a single shift turns into the next of three values
with module IDs, fractions and masks of their own, so each case needs only two
shifts and two updates.

Either the waiting value or the one before it may be in force for that
crossing, and the frame's module ID tells which. The run prints how often
each was taken for each edge. The RTL takes the waiting value with beat 0 at
edges 0 to 2 and skips it from edge 3 on.

The last part of ``ring_reset`` writes fraction 63 and mask 0x2A to every
slice and lets ``rst_ring_n`` fall 11 to 16 ``clk`` periods after the update's
edge, for two ``clk_ring`` periods. The crossings stop after the eleventh
cycle from the update and resume with the one whose beat 0 (at three parts of
the cycle) or beat 1 holds the fall, so that this crossing is the first that
can apply the update. The run prints how many of the 24 crossings took the
update. ``resets`` ends with the same fall in cycles 11 to 13 after ``rst_n``,
while the crossing in cycle 12 applies the configuration copied after
``rst_n``.

Resets in traffic
~~~~~~~~~~~~~~~~~

``resets`` also releases a ``rst_n`` of three cycles in full-rate traffic
whose source holds ``code_first`` high in beats 1 and 2. The crossings keep
their spacing of 3, 3 and 4 cycles through the reset, and the one after the
gap of four cycles has its beat 0 in cycle 0 to 4 after ``rst_n`` (cycle 0 is
the last one in reset). The same five cases run with ``code_first`` in beat 2
alone and in beat 1 alone, and ten more with it in random beats, one for each
cycle of the pattern. In every case the first accepted crossing must be the
one in cycle 12 or later, with frame count 0, and the capture at the end must
show no misalignment flag.

Figures
-------

Each run prints its progress and a summary:

==================== ==========================================================
Line                 Meaning
==================== ==========================================================
``frames:``          frames received, frames compared with the model, and the
                     latency in cycles
``ring:``            ring bits compared, captured flags compared, and flags
                     left out because they changed close to a capture
``config:``          the range of delays from each change's edge to the first
                     crossing under it, in ``clk`` periods
``note:``            a first crossing found from the tag of its frame
``FIGURE cycles``    the length of the run in cycles
==================== ==========================================================

``workload`` also prints ``FIGURE crossings_per_kcycle`` (300) and
``FIGURE latency_cycles`` (26), and ``bank_wait`` prints
``FIGURE bank_wait_latency_cycles`` (26), the latency under the latest legal
returns.

Mutants and coverage
--------------------

The sign-off mutant check draws 30 mutants over the whole design and 20 in
its control logic, and a mutant is caught when a run fails. Its second draw
(``--seed 2``) gives another set.

============== ================= =================
Draw           All               Control
============== ================= =================
first          26 of 30 (86.7%)  17 of 20 (85%)
second         27 of 30 (90%)    20 of 20 (100%)
============== ================= =================

The runs together reach 100% of the RTL's lines (540) and branches (204).
The ``test_mode`` branch of the reset synchronizers is reached by the
``rst_n`` pulse in ``test_mode`` in the ``resets`` run.

Survivors no port test can catch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutants below survived the first or the second draw. Each one changes
nothing at the ports of ``tpg_top`` in a simulation without delays, for the
reason given.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Mutant
     - Reason
   * - No reset of ``slice_cfg_apply`` in ``tpg_code_input``
     - It is loaded from the apply request in every cycle, and the request is
       low while the top is in reset. It is low from the first edge of
       ``rst_n``, and the slices are in reset too.
   * - No reset of ``in_use_frac`` in ``tpg_slice_config``
     - Every reset period starts with ``cfg_apply`` on the first accepted
       crossing, which loads it. The value before is used only for the fold
       of the crossing before the first, which is never reported.
   * - No reset of ``det_ret_valid`` in ``tpg_slice_detail``
     - It follows ``encode_valid``, which is reset, so it is low from the
       first edge of ``rst_n`` (at least three edges long) and the top is in
       reset as well.
   * - No reset of ``reading`` of a bank in ``tpg_slice_buffer``
     - It is loaded in every cycle from the bank's read request, which is low
       in reset, and it only opens the gate of the word register, which has
       its own reset.
   * - No reset of ``update_flag`` in ``tpg_ring_segment``
     - After a ring reset the flag keeps its value, and the top sees one more
       change of it two cycles after the reset's own copies. That copy loads
       the same reset values and moves the apply two cycles later. Over 60
       ring resets at random phases, the last crossing under the old values
       began at most 11.0 periods after the rise of ``rst_ring_n``, and 12.8
       with the mutant. Both are inside the 14 periods that the interface
       allows.
   * - Clock inverted at a fold unit's clock gate (``tpg_clock_gate`` in ``tpg_slice_energy``)
     - The unit then loads half a cycle early, at the falling edge, from the
       same inputs. It is enabled once per crossing, at least three cycles
       apart, and the energy registers read it only in the next cycle, so
       they see the same values. This is a timing fault, which the timing
       analysis covers.
   * - Enable of an energy register's clock gate inverted (``tpg_slice_energy``)
     - The registers of groups 2 and 3 then load in every cycle but the right
       one. The correct code is loaded one cycle late, at the start of the
       ``grp_valid`` cycle, and the top samples it at the end of that cycle,
       before the next load clears it.
   * - Latch gate inverted in the top's own ring lockup latch
     - The latch drives the first ring stage of slice 0, which samples it at
       the rising edge of ``clk_ring``. Without delays the flop takes the
       value from before the latch opens, so the ring shifts as before. This
       is a hold fault. The same fault in slice 3, whose latch drives
       ``ring_out``, is caught by the check that ``ring_out`` holds while the
       clock is high.
   * - A stuck bit in the parity of a ring buffer byte (``tpg_slice_buffer``)
     - The parity is stored but never read back or checked, and no port shows
       the buffer.
   * - Order of a bank's reads with the read pointer at entry 1 (``tpg_slice_buffer``)
     - The changed order takes effect only when entry 0 waits while the read
       pointer is at entry 1, which needs five requests in the queue. A
       request leaves the queue two cycles before its return, so a fifth one
       needs the second request of a crossing to wait the full four cycles
       while the next two crossings follow at the shortest spacing. Measured
       at the slice's ports, no request waited more than three cycles, the
       second of two included, and a count of the queue's entries over 24,000
       crossings of random legal spacing, all with both requests in one
       slice, never found more than four.
   * - Other changes that need five requests in a slice's read queue (``tpg_slice_buffer``)
     - The read order stuck for every entry, and a request allocated to entry 4
       without ``det_req_valid``, take effect only with five requests queued,
       which legal traffic does not reach (see the row above).
   * - A bank read served out of order for entry 1 (``tpg_slice_buffer``)
     - Some returns come one cycle late, 4 cycles after the request for a
       first request. The top waits for the latest legal second return, so no
       frame changes. Only a bench at the slice's ports can see it.
   * - No reset of ``staged_frac`` in ``tpg_slice_config``
     - Its clock gate is open in reset, so it loads the ring's fraction anyway,
       and the top copies the configuration in the first cycle after
       ``rst_n``, before the first apply.
   * - No reset of ``this_reading`` of a read queue entry (``tpg_slice_buffer``)
     - It is loaded from the entry's issue request at the first edge with
       ``rst_n`` high, and nothing reads it before then.
   * - Entry 1 of the fraction table written whenever the count is 1 (``tpg_slice_config``)
     - The fraction in force changes only at the edge where the count
       changes, so the value written is always the same.

Not covered
-----------

The bench holds ``scan_en`` low and does not check ``scan_out``, because the
flow stitches the scan chains after placement and the netlist's scan outputs
then differ from the RTL's. Scan shift is therefore not exercised here.

Late change
-----------

The parity check of detail reads is verified by its own copy of the bench,
which ``make eco-src`` builds from the committed bench and the patches in
``eco/``. You run it with ``make eco-bench``. The copy replaces the kit's SRAM
model with ``tb/cells/RM_IHPSG13_1P_64x64_c2_bm_bist.sv``, which flips stored
bits on the requests that a test puts into the package ``tpg_sram_fault``,
either at once or right after the next write of the address. The model follows
the 120-stage ring and predicts the zeroed cells of every failing read and
every captured count and void bit.

The copy has twelve runs, the limit that sign-off allows. Nine are the frozen
runs with the longer ring. ``detail`` runs ``frac_wrap``, ``fold_range`` and
``detail_carry`` in turn, and ``parity`` runs the five parity tests below in
turn, each with its own start-up, resets and closing checks.

==================== ================================================================
Test                 What it covers
==================== ================================================================
``parity_this``      one flipped bit in word t of the rank-0 group, 33 cases over
                     every slice and beat, data and parity bits of all eight bytes
``parity_next``      the same in word t+1
``parity_both``      flips in both words of one read, three failing bytes in one
                     word, both ranks of one frame, failures in two slices at once
``parity_untouched`` flips in words that no detail read touches: the count stays 0
                     and the frames are unchanged
``parity_saturate``  100 to 376 failing reads on slice 0, the count held at 255
                     through ``rst_ring_n`` and a ring write, then cleared by
                     ``rst_n``
``r6_void``          ``rst_n`` asserted in each ``clk_ring`` cycle from four before a
                     capture to two after it, 29 cases, including two in ``test_mode``
==================== ================================================================

With eco/10-rtl.patch and eco/20-bench.patch applied, ``make eco-bench`` passes
all twelve runs in about 12 s. The parity run prints ``FIGURE parity_failing_reads
522``, ``FIGURE parity_counts_checked 52`` and ``FIGURE parity_zeroed_returns
522``, and ``r6_void`` prints ``FIGURE void_checks 27``. Each of four wrong
copies of the RTL fails at least one run: a counter without saturation (parity),
failing reads not zeroed (parity, r6_void), only word t checked (parity) and the
void bit without its synchronizer (resets, r6_void).

``make eco-bench-frozen`` runs the committed bench on the patched RTL. All
twelve of its runs fail, as expected, because each one writes or reads the
84-stage ring, so no frozen run is left that shows the unchanged behaviour
directly. The frozen stimulus passes in the patched bench with the longer ring.

The bench cannot show a torn Gray-coded read, which zero-delay simulation never
produces, nor two flipped bits in one byte, which the parity check does not
detect by design. The SRAM model's write-through, bit masks and BIST port are
not exercised.
