F01: the testbench on the RTL as Yosys reads it, and from random starts
=======================================================================

The testbench first passed nine of its ten runs. ``test=resets`` read every
misalignment flag as 0 in the first ``ring_capture`` after a ring reset,
although the flags had been set long before::

   capture in cycle 15290 (114437.3 ns), slice 3 link 0, expected 1, actual 0

The slice's flag synchronizer into ``clk_ring`` was cleared by the ring
reset and refilled two ring cycles after the ring left reset, one cycle
later than the first command it must serve. It is now left out of the ring
reset (its stages are reloaded every ring cycle), and all ten runs passed.

The sign-off tool's mutant check then stopped before drawing any mutant:
with no mutant on, ``test=workload`` failed on the RTL as Yosys reads it::

   ERROR at 9495.980 ns, cycle 1269: crossing in cycle 1238 shows module ID 00, not in force for it

A trace of that build showed the packer's table of module IDs taking only
its first write. The RTL wrote the table through a variable part-select,
``module_id_table[8*table_write +: 8] <= ...``, which Yosys writes out as a
shift by a negative amount, and Verilator evaluates that shift wrongly. The
table is now eight registers, each with a decoded enable, and the build
passes every run. No other variable part-select on a left-hand side is left
in the RTL.

Built with random initial values (``--x-initial unique``), the first frame
after ``rst_n`` was wrong in every run. When a reset synchronizer's output
starts low, the reset net never falls, and registers behind a clock gate
whose enable is held low in reset see neither a reset edge nor a clock
edge. They kept their random values, for example a group's history. The
clock gates now pass the clock while their domain's reset is asserted, and
the lockup latch at ``ring_out`` is reset with the ring, which also removes
an unknown ``ring_out`` after reset. Thirty runs (ten tests, three seeds)
then passed.

============================== ================================= =====================
Check                          Before                            After
============================== ================================= =====================
Bench, Verilator, zero start   9 of 10                           10 of 10
Bench, random starts           first frame wrong in every run    30 of 30
Mutants (first draw)           not drawn, the clean run failed   26 of 30, 17 of 20
============================== ================================= =====================

A later RTL change (separate loop variables in the ring buffer) moved the
draw: at 76005c3 the check caught 25 of 30 and failed the bar of 85%. The
survivors and the tests added for them are listed in the testbench's
document, "Tonale-TPG verification".
