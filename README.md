# Tonale-TPG

Tonale-TPG is the trigger concentrator of a calorimeter front-end ASIC in IHP
SG13G2. It takes the trigger cells of 24 readout-chip links, finds the
crossing at which each group of four cells peaks, ranks the 24 group energies
of every crossing and sends the best eight, with the folded cells of the best
two, as six 32-bit words per crossing. The main clock is 133.6 MHz (7.485 ns),
three crossings every ten cycles. The slice `tpg_slice` (six links, four
64x64 SRAMs) is hardened once and placed four times under `tpg_top`. The
late change adds a parity check to every detail read, zeroes the cells of a
failing read and counts the failures per slice over the register ring.

**Release 1.1** is commit 3bf8be8, built and signed off in the release run
R20 ([runs/r20_release.rst](runs/r20_release.rst)): `make signoff
THREADS=8 SIGNOFF_FLAGS=--record` in a clean checkout with an empty build
folder, then `signoff run --release` on the four configurations of that
build. The closed levels of that build were made at commit 4394d53 and the
checkout then moved to 3bf8be8, which changes only the late change's ECO;
the closed stages' stamps did not change, and both closed levels are byte
for byte those of R19 (commit bc6ed07, the first release run of 1.1) and of
R18 (release 1.0, commit 620568d). 1.1 clocks the late change's new flops
from leaves near them (placing the parity registers among their gated
tree's registers), balances its scan chains, repairs the top's last slew
misses in a second ECO round and writes the top's timing models from flat
timing.

**Status of main: the top's RTL is repaired and not yet signed off.**
Release 1.1 is signed off (below), but its top has two faults at the ports,
both repaired on main since commit 96baf75 (see R10 and R11 in
[doc/design_review.rst](doc/design_review.rst)): a copy of the
configuration requested in the cycle of an apply split the crossing (the
frame named one configuration while the slices computed it with the
next), and a crossing across the release of `rst_n`, from a source that
holds `code_first` in every beat, misframed the code bus. The testbench's
`config_phase`, `ring_reset` and `resets` runs cover both and fail on the
old RTL. The slice's RTL did not change. In run R22
([runs/r22_top_repair.rst](runs/r22_top_repair.rst)) both slice
configurations, rebuilt from an empty build folder, gave SIGNOFF PASS with
R20's figures, and their release runs passed in R23. The top, rebuilt
from synthesis, needed flow repairs to reach detailed routing (its input
registers held above their pins through global placement, a congestion
limit of 30 cells, and a global route after antenna repair). With those
alone its detailed route converged slowly (run R23,
[runs/r23_top_route.rst](runs/r23_top_route.rst): 12 violations after 31
passes, 4 h 24 min, then 4,391 reopened by 75 antenna diodes), with its
last violations in front of the frame bus's pins, where the code lanes'
port and hold buffers had been pushed. Run R24
([runs/r24_top_route.rst](runs/r24_top_route.rst), commit 9fad283) makes
each code lane's port cell a delay cell fixed over its pin through global
placement, and repairs antennas on every global route: its detailed route
ended at 0 violations after 17 passes (2 h 25 min), and at 0 again after
one antenna repair round; the route stage left hold at -0.092 ns (slow)
and -0.064 ns (fast) on 4 endpoints each to the ECO stage. R24's ECO
stage did not end: it added 159 hold buffers, most of them at the
junction, and its detailed route of the 329 changed nets stayed at 93 and
92 violations after passes 7 to 9 (32 minutes a pass) and was stopped. The
top's final and GDS stages and its sign-off are not yet run on R24 (see
Open items). Until the repaired top is signed off, the released
layout is 1.1's, with the faults, and the targets below are R20's.

**Release 1.1: signed off.** All four configurations give SIGNOFF PASS under
the release bars: the closed slice, the closed top, the slice with the late
change and the top reassembled with it. Flat timing of the closed levels and
of the reassembled top passes 8 of 8 checks, every own script passes
(among them the scan shift of the late change at both levels and the
comparison of the top's hand-off models with flat timing), and each of
them rejects its faulty copy. One aim of
1.1 is not met: 22, 16 and 9 of the late change's 27 new `clk_ring` flops
lie outside the closed slice's range of that clock's latency at the slow,
typical and fast corners, by up to 0.022 ns late and 0.010 ns early, while
all 59 new `clk` flops lie inside it at every corner (see Open items).
Since R20, a tuned hook-up of the ring's new flops and a clock tuning step
after the ECO's route are in the flow as options, not signed off
(`ECO_CLOCK_HOOKUP=tuned ECO_CLOCK_TUNE=1`; trials in
[runs/r21_trials.rst](runs/r21_trials.rst)); the default is R20's rule.

| Configuration | Record run (`--record`) | Release run (`--release`) |
| --- | --- | --- |
| `signoff/tpg_slice.toml` (closed slice) | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks |
| `signoff/tpg_slice_eco.toml` (slice with the late change) | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 31 checks |
| `signoff/tpg_top.toml` (closed top) | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 31 checks |
| `signoff/tpg_top_eco.toml` (top reassembled with the late change) | SIGNOFF PASS, 31 checks | SIGNOFF PASS, 32 checks |
| flat timing, closed levels (`make check-flat-timing`) | PASS, 8 of 8 | |
| flat timing, reassembled top (`make check-flat-timing-eco`) | PASS, 8 of 8 | |
| scan shift of the late change, both levels (`make check-scan-eco`) | PASS, and each faulty copy rejected | |
| top's hand-off models against flat timing (`make check-models`) | PASS, 4,146 items within 0.05 ns, and the faulty copy rejected | |
| own scripts (`make own-checks`), and their faulty copies (`make own-checks-fault`) | PASS, PASS | |

The record runs mark the record check not applicable, because they write
`runs/signoff.csv`; the release runs compare their figures with it. The
release runs were started by hand, with the command of `make
signoff-release`, as soon as each record run had ended, so that those of
the slices and of the closed top ran beside the rest of `make signoff`,
which took 119 minutes on 15 cores after the closed levels' build (134
minutes). R19 took 203 minutes for both.

Both closed levels rebuilt byte for byte as in R19. The closed slice is
R18's; the top is R18's layout up to its ECO stage, whose second round
(since R19), on the ECO's own extraction, resized the one buffer that left
four pins of a 600 um net at 1.20 to 1.22 ns of slew; no net of the top is
over the flow's 1.0 ns limit. The late change is a scripted ECO on the
closed slice (`make eco-slice`). By sign-off's frozen check it adds 604
cells, removes 4, resizes 14 and moves 5 (R19: 600, 4, 4 and 2), and keeps
pins and outline; the ECO'd slice's abstract is R19's byte for byte. The
top is reassembled on the changed slice's abstract (`make eco-top`).

**RTL freeze** was set at commit 55c924d. Since then only the top's two
repairs of commit 96baf75 have changed the RTL; the slice's RTL is the
frozen one. The late change is a patch in `eco/` that make applies to a
copy in the build folder, so `make` still rebuilds the closed design.

![tpg_top with the late change, release 1.1 (runs R19 and R20, the same picture)](runs/tpg_top_release.png)

The picture shows the released top: the four slices as blocks, the strip of
top logic between the two rows and the spine to the south pins.

## Targets

Figures are sign-off's, from run R20 at commit 3bf8be8, unless a row names
another source.

| Target | Limit | Measured |
| --- | --- | --- |
| Clock, slow corner with OCV and 250 ps uncertainty | 7.485 ns | closed slice +0.413 ns setup, +0.063 ns hold; slice with the late change +0.165 ns, +0.050 ns; closed top +0.040 ns, +0.036 ns; top with the late change +0.039 ns, +0.041 ns |
| Throughput | at least 300 crossings per 1,000 cycles | 300 (bench, test=workload) |
| Latency, last beat of crossing t+1 in to last beat of crossing t out | at most 31 cycles | 26 (bench, test=workload) |
| Slice size | estimate 16,000 cells, at most 48,000 synthesized | 16,415 synthesized, 15,148 without buffers and ties; 16,670 and 15,437 with the late change |
| Top's own size | estimate 14,000 cells, at most 42,000 synthesized | 16,775 synthesized, 14,614 without buffers and ties |
| Slice utilization, cells and SRAMs over the core | 52% | 52.0% after routing (own outline check), 53.5% with the late change (flow report) |
| Slice outline | rectangular, near 2:1, frozen | die 1339.68 x 676.62 um, core 1330.08 x 669.06 um, aspect 1.99; the late change keeps outline and pins |
| Channels between slices without logic | at most 50 um | 39.84 um (own channel check) |
| Static IR drop | 1.5% per level | slice 0.085%, top 0.184% |
| Power, workload, typical corner | | slice 19.64 mW (20.54 mW with the late change), top with four slices 109.6 mW (113.3 mW with the late change), an estimate, because sign-off counts each slice with its own run's figure |
| Parity check | failing reads zeroed and counted | 522 failing reads injected, counted and zeroed, 52 counts and 27 void bits checked against the model; goals on these figures pass at both levels of the late change |
| Mutants caught | 85% of 30, 70% of 20 in control | slice 96.7% and 80%, slice with the late change 96.7% and 70%, top 86.7% and 85%, top with the late change 90% and 85% |
| Coverage | 90% of lines and branches | 100% of lines and 100% of branches at every configuration |

## Building and testing

You need the installed tools of the machine: `signoff` (the project's
sign-off command), OpenROAD, Yosys, Verilator, Icarus Verilog and KLayout,
with the IHP SG13G2 kit in `$PDK_ROOT`. Make `build/` a link to a folder
outside the checkout if you want results to survive a clean clone.

The test command, which CI runs through `.ci/run`, is:

    make ci THREADS=8

It runs the lock, design, testbench, coverage and mutant checks of `tpg_top`, takes
`tpg_slice` through global placement with its constraint, macro, supply and
scan checks, holds the placed slice to its floorplan and scan targets (and
shows that a faulty copy fails), and runs the early sign-off of both levels.

Other targets:

| Command | Result |
| --- | --- |
| `make place LEVEL=tpg_slice` | slice through placement, in `build/tpg_slice/` |
| `make views` | slice abstract and timing views per corner |
| `make place LEVEL=tpg_top` | top through placement, with the slice as a macro |
| `make gds LEVEL=tpg_slice` | slice through the clock tree, routing, the timing ECO and fill to its GDS |
| `make all-levels THREADS=8` | slice to GDS, its views from the routed database, then the top to GDS |
| `make signoff THREADS=8` | both levels to GDS, the late change (`make eco-slice eco-top`), `signoff run` on the four configurations, the own checks and their faulty copies, flat timing and scan shift of the late change, the hand-off views and the model check; fails where any fails (`SIGNOFF_FLAGS=--record` records the figures) |
| `make signoff-release` | `signoff run --release` on the four configurations, after `make signoff SIGNOFF_FLAGS=--record` |
| `make own-checks` | the project's own scripts (outline, the top's floorplan and scan targets, scan shift, four-state reset, flat timing, TopMetal2 spacing, channels) |
| `make own-checks-fault` | each own script on a faulty copy, which it must reject |
| `make check-scan-eco LEVEL=...` | the scan shift simulation of the ECO'd slice or of the top reassembled with it, after `make eco-slice eco-top` (and `check-scan-eco-fault`) |
| `make check-models` | the top's hand-off timing models against flat timing of the hand-off's netlists and SPEFs at each corner, after `make handoff` (and `check-models-fault`) |
| `make route-trial LEVEL=tpg_top` | a short global route of the placed top, its overflow summed by region |
| `make port-budgets LEVEL=tpg_top` | the top's side of every slice main clock pin against the slice's 2.0 ns budgets, at the slow corner of a built checkpoint (`PORT_STAGE`, `final` by default), in `reports/port_budgets.txt` |
| `make eco-src` | the frozen sources with the late change's patches applied, in `build/eco/src/` |
| `make eco-bench` | the late change's testbench (twelve runs) on the patched RTL |
| `make eco-bench-frozen` | the committed testbench on the patched RTL, each run against its expected result |
| `make eco-slice THREADS=8` | the late change as an ECO on the closed slice's database, to GDS and views, in `build/eco/tpg_slice/`, with the new flops' clock latency in `reports/eco_clock.txt` |
| `make eco-slice ECO_CLOCK_HOOKUP=tuned ECO_CLOCK_TUNE=1` | the same with the tuned hook-up of the ring's new flops and the clock tuning step, a trial (see Late change in `doc/integration.rst`) |
| `make eco-top` | the top's closed layout read again on the ECO'd slice's abstract and streamed with the ECO'd slice, in `build/eco/tpg_top/` |
| `make picture LEVEL=... BUILD_DIR=...` | a picture of a built stage (`PICTURE_STAGE`, `final` by default) |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF at both RC corners and SDC per mode of both levels, in `build/handoff/`; the top's Liberty is written from flat timing of the top with its slices |
| `make bench` | the twelve testbench runs in Verilator |
| `make -f tb/bench.mk model-check` | hand-computed cases against the reference model |

## Documents

- `doc/specification.rst`: the design, data flow, clocks, resets and configuration
- `doc/interface.rst`: ports, formats, registers and timing, enough to verify from
- `doc/floorplan.rst`: outlines, pin order, power grid and clock entry
- `doc/constraints.rst`: constraints by mode and the slice's port budgets
- `doc/design_review.rst`: faults found in the plan and the tests that cover them
- `doc/verification.rst`: the testbench, its runs and checks, and the late change's bench
- `doc/checks.rst`: the project's own sign-off scripts and their results
- `doc/integration.rst`: notes for chip integration and the hand-off views

## Open items

- The top with the repaired RTL is routed (run R24, 0 violations, 0
  antenna nets) but its ECO stage did not end, and its final and GDS
  stages, `make eco-top`, `make signoff` and the release runs of the two
  tops are not yet run on it. The ECO stage's hold repair (margin 0.04 ns
  on the extracted routes) changed 173 cells, 159 of them new
  `sg13g2_buf_1` hold buffers, most at the junction (x = 1200 to 1700 um,
  y = 600 to 1000 um); its detailed route of the 329 changed nets gave
  4,929, 1,247, 1,195, 419, 239, 191, 110, 93, 92 and 92 violations, the
  last passes 32 minutes each, and was stopped. A diagnostic copy of that
  route put 419 violations after pass 3 at the junction, on the
  slices' detail returns and the sorter's energies, and 110 after
  pass 6 in two spots (one at `u_slice0`'s pin corner). The route
  stage's own hold repair stops at -0.126 ns on the slices' detail returns
  into the top's gated `return_clk` registers (RSZ-0064), at a margin of
  0.05 ns (15 buffers) and of 0.1 ns (56 buffers, a trial) alike: those
  registers take the clock 0.28 ns after the tree's mean. What is left to
  do is in the tree (the gated return registers against the slices' clock
  pins), so that the route stage meets hold before the detailed route and
  the ECO changes few cells.
  R24's route stage left hold at -0.092 ns (slow) and -0.064 ns (fast) on
  4 endpoints each, on paths from the slices' detail returns and arrival
  data into the top's registers: the tree changed with the placement, and
  the top's registers now take the clock 0.25 ns later on average than in
  R23. The code lanes' delay port cells did not stay over their pins (the
  place stage's legalizer moved most of them, 56 um on average), and 54
  lanes still got a hold buffer at the route stage; the antenna rounds on
  the global routes do not reach zero (each global route leaves new
  antenna nets). R24's record lists these.
- The slice's port budgets (2.0 ns for the top's side of every wide port)
  are derived for registers at the junction, 1.05 mm from the farthest
  wide pin. In the first placed top of R22 the distribution registers sat
  at the spine's south end, and the farthest wide pin lay 1.58 mm from its
  register (`code_data[1]` of `u_slice3`). A 1.58 mm chain takes 1.78 ns
  from the clock with three `sg13g2_buf_4` (`scripts/budget_wire.tcl`),
  2.08 ns with the 0.30 ns of skew, over the 2.0 ns budget. The top's own
  timing and flat timing time these paths in full, but the budget is not
  what the top's layout gives. `make port-budgets` measures it: on R22's
  tree stage (estimated wires) the top took up to 2.455 ns at an input
  (`u_slice2/code_first`, its register 1,412 um away), 6 of 308 input
  pins over 2.0 ns, and up to 1.931 ns at an output (R23's record).
- The late change's new `clk_ring` flops do not all lie within the closed
  slice's range of that clock's latency (0.265 to 0.290 ns at the slow
  corner). After extraction, 22, 16 and 9 of the 27 lie outside it at the
  slow, typical and fast corners, at most 0.022 ns late (the count
  synchronizer's first stages on a copied branch from the port, and ring
  stages that joined closed leaves) and 0.010 ns early (the void
  synchronizer at the typical and fast corners). All 59 new `clk` flops lie
  inside the closed range at every corner, and the slice's insertion delays
  stay within 0.05 ns of the closed slice's (`clk` +0.042 ns, `clk_ring`
  +0.023 ns at most; `eco/tpg_slice/reports/eco_clock.txt` of R20). The
  closed range is 0.025 ns wide, and the ring's root buffer has no room
  left under the fanout limit, at the end of 310 um of port wire. So the
  27 registers either join the 14 places on closed leaves, where each
  join's wire (29 to 87 um in R20) takes the leaf up to 0.022 ns late, or
  hang on a copied branch from the port's net, which the ECO reroutes: in
  the trials that moved the closed ring registers by 0.015 to 0.027 ns at
  the slow corner, and the registers on such a branch came 0.012 to
  0.034 ns late (R20 and a trial). Keeping the wires of the closed clock
  nets that the ECO loads did not help in a trial (23, 12 and 9 outside).
  The trials of R21 ([runs/r21_trials.rst](runs/r21_trials.rst)), on
  `make eco-slice` alone, found two more causes and built a tuned hook-up
  and a clock tuning step, which sizes the ring's copied buffers against
  their latency timed on the routed database at each corner. A branch
  copied at the port has no input wire, so its registers' latency at the
  slow corner is 2.2 to 2.4 times that at the fast, against 2.1 to 2.2 for
  the closed ring registers, and no size puts them inside both ranges; a
  branch beside the closed root buffer has the closed ratio but loads the
  end of the port's wire (its registers up to 0.037 ns late). With the top
  copy at the median of the new registers, the best trial left 9, 4 and
  3 outside (trial p, which left out the `clk` rule of the gated hook-up
  and put ten new `clk` flops late), and the options of commit
  9239928 (p6) 22, 9 and 3, against R20's 22, 16 and 9, every `clk` flop
  inside and the insertion delays within 0.045 ns. They are not the
  default: they were not signed off, and the count moves by about ten
  between trials that differ in small ways. The largest cause left is the
  port's net: once a pin joins it, it is routed again (after the ECO's
  repair step, the wires of every net that a new cell touches are removed,
  so keeping them at the first global route did not keep them), with jogs
  over three layers where the closed route has 5 vias; its summed
  resistance rose from 279 to about 500 ohm and its wire delay to the
  closed root buffer from 0.0064 to 0.0172 ns (trial p6), which takes
  every ring register 0.01 to 0.02 ns later at the slow corner. A trial
  that set the closed port wire aside before the ECO's routes and put it
  back before the detailed route (p11, not in the flow) kept it, and the
  closed ring registers with it, and left 2 latencies outside at the slow
  corner but 27 at the fast, where every new register came early: fed by a
  short stub from that wire, the new branches have a ratio of slow to fast
  latency of 2.3 to 2.4. After the tuning step's buffers are routed
  again, their latencies also differ from the timed prediction by several
  picoseconds (up to 15 more latencies outside than predicted), and a
  round that ends worse is not undone (p12: 39 outside as routed, 55
  after one round). Keeping the closed port wire as p11 did, feeding the
  new branches from a long enough part of it to give them the closed
  ratio, and undoing a tuning round that ends worse is what the trials
  point to next.
- The ECO'd slice's setup slack is +0.165 ns at sign-off (R19: +0.287 ns):
  the parity registers now sit among their gated tree's registers, and
  their data crosses up to 800 um of repeated wire from the SRAM read pins.
- The slice's hand-off timing models are not compared with flat timing of
  the slice; `make check-models` covers the top's three models.
- The top's power with the late change is an estimate, because sign-off
  counts each slice with its own run's figure.

See [runs/r23_top_route.rst](runs/r23_top_route.rst) and
[runs/r22_top_repair.rst](runs/r22_top_repair.rst) for the repaired top's
rebuild, [runs/r20_release.rst](runs/r20_release.rst) for the release run of 1.1,
[runs/r21_trials.rst](runs/r21_trials.rst) for the trials after it,
[runs/r19_release.rst](runs/r19_release.rst) for its first release run,
[runs/r18_release.rst](runs/r18_release.rst) for that of 1.0 and
[runs/README.rst](runs/README.rst) for the runs before them.
