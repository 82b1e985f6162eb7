R18: the release run
====================

R18 is the release run of Tonale-TPG 1.0: ``make signoff THREADS=8
SIGNOFF_FLAGS="--release --record"`` from a clean checkout of commit
620568d, with an empty build folder. It builds both closed levels from
synthesis, the late change's ECO of the slice and the top's reassembly,
and runs ``signoff run --release --record`` on the four configurations,
the project's own scripts, their faulty copies and flat timing of the
reassembled top (``flow/signoff.sh``).

Fixes ahead of the run
----------------------

Each fix was tried on R17c's databases before the run; those trials are
partial runs and are not the release's figures.

Flat timing (commit 9d4e7b3)
   R17c's flat timing missed by -0.121 ns in ``func`` at slow, on the scan
   hop from ``u_slice0``'s lockup latch into ``u_slice1``'s first scan flop.
   The top's SDC cut that hop with ``-to u_slice1/scan_in*``; the slices are
   blocks in the flow and in sign-off, where the pin ends the path, but flat
   timing reads it as a hierarchical pin, which ends no path. The cut is now
   stated ``-through`` those pins as well. ``make check-flat-timing`` on
   R17c's databases with the new SDC::

      flat_timing: pass func  slow setup WNS     0.085 ns TNS       0.000 ns
      flat_timing: pass func  fast hold  WNS     0.034 ns TNS       0.000 ns
      flat_timing: PASS no negative slack in 8 checks

Fast-corner SPEF of the flow (commit 6a2e60c)
   ``adjust_rc`` scales the parasitics as extracted, not as last adjusted.
   The ECO and finish stages scaled the fast corner relative to the slow
   one, so ``eco_fast.spef`` and ``final_fast.spef`` carried 0.786 of
   nominal RC instead of 0.88, and the ECO stage repaired hold against
   them. Each corner is now scaled from nominal. This changes the ECO stage
   of both levels, so both are rebuilt in R18.

The ECO's routes in the slice's die margin (commits 95d5e43, bc852b0)
   R17c's ECO routed one new scan-enable branch along x 0.96 to 1.92 um, west
   of the SRAM stack and outside the box of the closed slice's wires, so the
   ECO'd abstract's obstructions started at x 0.86 um instead of 2.255 um
   and the reassembled top's abstract check failed. The slice's ECO now
   places routing obstructions on the die outside that box, on each layer
   of the closed abstract, set back by the layer's minimum spacing and with
   its minimum width as their design-rule width. They stand during the
   detailed routes of the ECO's change and timing stages and are taken out
   before the database is saved. A first version, in place from the global
   route on, rerouted the closed net ``net8303`` (the data input
   ``A_DIN[31]`` of ``ram[2]``, routed at x 2.4 um) the long way round::

      fail slew/func/slow_1p08V_125C: 1 pins over; worst u_buffer.ram[2].u_sram.u_macro/A_DIN[31] 0.7804 ns (at most 0.5952)

   The cause was not traced further; the comment in the flow takes it to be
   the obstructions' share of the edge gcells' capacity in the global
   router. With the obstructions in place for the detailed router only,
   ``net8303`` keeps its closed route, and the ECO'd abstract's obstructions
   equal the closed ones (``cmp`` of the two OBS sections). The flow's final
   report of that ECO::

      tpg_slice: final slow setup wns 0.072 tns 0.000 failing 0
      tpg_slice: final fast hold wns 0.019 tns 0.000 failing 0
      tpg_slice: final slew 0 capacitance 0 fanout 0 violations

   and ``signoff run signoff/tpg_slice_eco.toml --only
   electrical,slack,corners,routing,macros`` passed all five.

The top's reassembly (commit 95d5e43)
   ``make eco-top`` copied the closed top's ``final.odb`` byte for byte, so
   the database kept the closed slice's abstract, and the frozen check
   refused it as equal to its own start. It now reads the closed top's DEF
   again against the ECO'd slice's LEF (``flow/eco_top.tcl``), sets the
   closed database's core area, which a DEF does not carry, and compares
   die, core and the counts of cells, nets and pins with the closed top.
   On R17c: ``signoff run signoff/tpg_top_eco.toml --only
   frozen,macros,placement,routing`` passed frozen (4 of 4), macros,
   placement and routing. The pending row ``tpg_top_eco:frozen`` ('tool:')
   was taken out.

Sign-off in parallel (commit 620568d)
   ``flow/signoff.sh`` runs the slice's sign-off, its ECO and the ECO'd
   slice's sign-off beside the top's build, then both tops' sign-off beside
   the own scripts.

The run
-------

The clean checkout built both levels on 8 threads. The slice came out with
the same cell area (261,294 um2), flow slack and sign-off figures as R13,
R15 and R16, so the corrected fast-corner parasitics changed nothing in its
ECO stage. The top rebuilt to R17's tree and global route; its detailed
route took 51 minutes here (the slice's sign-off ran beside it) and left
two router violations to the ECO stage, which now times hold on the
corrected fast parasitics::

   tpg_top: eco_before slow setup wns -0.345 tns -0.345 failing 1
   tpg_top: eco changed 62 cells and reroutes 129 nets
   tpg_top: final slow setup wns 0.038 tns 0.000 failing 0
   tpg_top: final fast hold wns 0.039 tns 0.000 failing 0

R17c's ECO with the same margin had changed 90 cells and rerouted 179 nets.
The slice's ECO gave the same cells as the trial on R16's slice: 625 added
by the flow's count (618 by sign-off's), 4 removed, 3 resized, and chains
of 364, 333, 344, 332 and 73 flops.

The sign-off parts of ``make signoff`` stopped at once, because the run was
given ``--release`` and ``--record`` together::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

They were run again by hand on the same build, first with ``--record``
(the slices beside the top's build, the two tops side by side once it was
done), then with ``--release``; ``make signoff`` and ``make
signoff-release`` now run them so (commit 13def7d). The own scripts passed.
Their faulty copies failed on the top's scan-order copy, whose script
stopped at a buffer that placement had put behind the first top flop of
chain 4 (``no top flops behind u_slice3/scan_out[4]``). With the script
fixed (commit 5a96a16), ``make own-checks-fault`` on R18's databases
rejected every faulty copy.

Results
-------

==================================== =============== =============== ============== ==============
Figure                               tpg_slice       tpg_slice_eco   tpg_top        tpg_top_eco
==================================== =============== =============== ============== ==============
record run                           PASS, 29 checks PASS, 30 checks PASS, 30       PASS, 31
release run                          PASS, 30 checks PASS, 31 checks PASS, 31       PASS, 32
setup slack, slow (ns)               +0.413          +0.301          +0.040         +0.040
hold slack, fast (ns)                +0.063          +0.015          +0.037         +0.037
power, typical (mW)                  19.64           20.59           109.6          113.5
static IR drop                       0.085%          0.085%          0.184%         0.184%
cell area (um2)                      261,294         274,613         384,667        384,667
mutants, all and control             96.7%, 80%      96.7%, 80%      86.7%, 85%     90%, 85%
==================================== =============== =============== ============== ==============

Before and after, at the top:

======================== ================= =================
Figure                   R17c              R18
======================== ================= =================
setup slack, slow        +0.053 ns         +0.040 ns
hold slack, fast         +0.033 ns         +0.037 ns
ECO cells changed        90                62
flat timing, closed      -0.121 ns (fail)  8 of 8 pass
tpg_top_eco              not signed off    SIGNOFF PASS
======================== ================= =================

Own scripts on R18 (``make own-checks``, ``make check-flat-timing-eco``)::

   flat_timing: pass func  slow setup WNS     0.073 ns TNS       0.000 ns
   flat_timing: pass func  fast hold  WNS     0.041 ns TNS       0.000 ns
   flat_timing: PASS no negative slack in 8 checks
   channels: pass u_slice2 to u_slice3, 39.84 um wide, 676.6 um long, no cells, at most 50
   own-checks: PASS

and with the reassembled top, fast hold +0.014 ns, flat timing PASS in 8
checks. The own scan shift simulation runs on the closed levels; the ECO'd
slice's chains were traced by the ECO's own log and not simulated.

The release runs' last lines::

   SIGNOFF PASS tpg_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS tpg_slice_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS tpg_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS tpg_top_eco: 32 passed; not applicable: rebuilt, faults

``make signoff`` again
----------------------

``make signoff THREADS=8`` was then run once more in the release checkout,
brought to commit db2802c, whose later commits change only the sign-off
orchestration, the scan-order fault copy and documents. Every build stage
was up to date, and the sign-off runs compared their figures with R18's
record. It ended in 78 minutes::

   signoff: tpg_slice: SIGNOFF PASS tpg_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff: tpg_top: SIGNOFF PASS tpg_top: 31 passed; not applicable: frozen, rebuilt, faults
   signoff: tpg_slice_eco: SIGNOFF PASS tpg_slice_eco: 31 passed; not applicable: rebuilt, levels, faults
   signoff: tpg_top_eco: SIGNOFF PASS tpg_top_eco: 32 passed; not applicable: rebuilt, faults
   signoff: PASS, four configurations, the own checks, their faulty copies and flat timing of the reassembled top

Hand-off
--------

``make handoff`` was run on R18's databases after the sign-off runs; see
*Tonale-TPG integration notes*.
