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

**Status of main: the repaired top is signed off (run R25, commit
4761840).** Release 1.1's top had two faults at the ports, both repaired on
main since commit 96baf75 (see R10 and R11 in
[doc/design_review.rst](doc/design_review.rst)): a copy of the
configuration requested in the cycle of an apply split the crossing (the
frame named one configuration while the slices computed it with the
next), and a crossing across the release of `rst_n`, from a source that
holds `code_first` in every beat, misframed the code bus. The testbench's
`config_phase`, `ring_reset` and `resets` runs cover both and fail on the
old RTL. The slice's RTL did not change; the slice rebuilt byte for byte
as in R22, whose sign-off figures equal R20's. The repaired top was rebuilt from
synthesis and routed to 0 violations in run R24
([runs/r24_top_route.rst](runs/r24_top_route.rst), commit 9fad283: delay
cells as the code lanes' port cells, antenna repair on every global
route; R22 and R23 record the runs before it). Run R25
([runs/r25_top_eco.rst](runs/r25_top_eco.rst)) took R24's routed database
through the ECO stages at commit 4761840: a clock tap moves the clock
gate of slice 0's detail returns two of the tree's delay buffers earlier
(the returns had missed hold by 0.123 ns), the ECO changed 92 cells and
routed clean in 7 passes, and a second timing ECO on its extraction
repaired what its unrouted-wire sizing broke (setup -0.120 to +0.119 ns,
14 cells). `make signoff THREADS=8 SIGNOFF_FLAGS=--record` then ran on
that build and passed (below). The tables below give R25's figures for
both tops; the slices' figures equal R20's.

**Sign-off of main (R25).** `make signoff THREADS=8
SIGNOFF_FLAGS=--record` at commit 4761840, on the build of R25 (the
slice's layout byte for byte R22's, the top from R24's routed database): the closed slice, the slice with the late change and
the closed top give SIGNOFF PASS; flat timing of the closed levels and of
the reassembled top passes 8 of 8 checks (closed: setup +0.332 ns at the
slow corner, hold +0.036 ns at the fast corner; reassembled: +0.172 ns
and +0.036 ns), every own script passes (among them the scan shift of
the late change at both levels and the comparison of the top's hand-off
models with flat timing), and each of them rejects its faulty copy. The reassembled top gives SIGNOFF PASS as well, and `make signoff` ended
with PASS after 182 minutes on 15 cores (with the slices' sign-off beside
the top's ECO stages, already built). The release runs (`signoff run
--release`) of all four configurations passed.
One aim of release 1.1 is still not met, since the slice with the late
change is R20's: 22, 16 and 9 of the late change's 27 new `clk_ring`
flops lie outside the closed slice's range of that clock's latency at the
slow, typical and fast corners, by up to 0.022 ns late and 0.010 ns
early, while all 59 new `clk` flops lie inside it at every corner (see
Open items). A tuned hook-up of the ring's new flops and a clock tuning
step after the ECO's route are in the flow as options, not signed off
(`ECO_CLOCK_HOOKUP=tuned ECO_CLOCK_TUNE=1`; trials in
[runs/r21_trials.rst](runs/r21_trials.rst)); the default is R20's rule.

| Configuration | Record run R25 (`--record`) | Release run R25 (`--release`) |
| --- | --- | --- |
| `signoff/tpg_slice.toml` (closed slice) | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks |
| `signoff/tpg_slice_eco.toml` (slice with the late change) | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 31 checks |
| `signoff/tpg_top.toml` (closed top) | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 31 checks |
| `signoff/tpg_top_eco.toml` (top reassembled with the late change) | SIGNOFF PASS, 31 checks | SIGNOFF PASS, 32 checks |
| flat timing, closed levels (`make check-flat-timing`, in `make own-checks`) | PASS, 8 of 8 | |
| flat timing, reassembled top (`make check-flat-timing-eco`) | PASS, 8 of 8 | |
| scan shift of the late change, both levels (`make check-scan-eco`) | PASS, and each faulty copy rejected | |
| top's hand-off models against flat timing (`make check-models`) | PASS, 4,146 items within 0.05 ns, and the faulty copy rejected | |
| own scripts (`make own-checks`), and their faulty copies (`make own-checks-fault`) | PASS, PASS | |

The record runs mark the record check not applicable, because they write
`runs/signoff.csv`; the release runs compare their figures with it. Each
release run was started as soon as its record run had ended, with the
command of `make signoff-release`.

**Release 1.1** (commit 3bf8be8, run R20,
[runs/r20_release.rst](runs/r20_release.rst)) passed the same runs in full,
with the two faults above in its top. Its closed top was R18's layout up
to its ECO stage; the late change is a scripted ECO on the closed slice
(`make eco-slice`), which by sign-off's frozen check adds 604 cells,
removes 4, resizes 14 and moves 5, and keeps pins and outline. The top is
reassembled on the changed slice's abstract (`make eco-top`).

**RTL freeze** was set at commit 55c924d. Since then only the top's two
repairs of commit 96baf75 have changed the RTL; the slice's RTL is the
frozen one. The late change is a patch in `eco/` that make applies to a
copy in the build folder, so `make` still rebuilds the closed design.

![tpg_top with the late change, run R25](runs/tpg_top_release.png)

The picture shows the top of R25, reassembled with the late change (the
closed top's picture is the same): the four slices as blocks, the strip of
top logic between the two rows and the spine to the south pins.

## Targets

Figures are sign-off's, from run R25 (build at commit 4761840) for the
top, and from run R20 at commit 3bf8be8 for the slices, whose figures
R22 and R25 repeated, unless a row names another source.

| Target | Limit | Measured |
| --- | --- | --- |
| Clock, slow corner with OCV and 250 ps uncertainty | 7.485 ns | closed slice +0.413 ns setup, +0.063 ns hold; slice with the late change +0.165 ns, +0.050 ns; closed top +0.314 ns, +0.027 ns; top with the late change +0.316 ns, +0.032 ns |
| Throughput | at least 300 crossings per 1,000 cycles | 300 (bench, test=workload) |
| Latency, last beat of crossing t+1 in to last beat of crossing t out | at most 31 cycles | 26 (bench, test=workload) |
| Slice size | estimate 16,000 cells, at most 48,000 synthesized | 16,415 synthesized, 15,148 without buffers and ties; 16,670 and 15,437 with the late change |
| Top's own size | estimate 14,000 cells, at most 42,000 synthesized | 17,100 synthesized, 14,933 without buffers and ties |
| Slice utilization, cells and SRAMs over the core | 52% | 52.0% after routing (own outline check), 53.5% with the late change (flow report) |
| Slice outline | rectangular, near 2:1, frozen | die 1339.68 x 676.62 um, core 1330.08 x 669.06 um, aspect 1.99; the late change keeps outline and pins |
| Channels between slices without logic | at most 50 um | 39.84 um (own channel check) |
| Static IR drop | 1.5% per level | slice 0.085%, top 0.186% |
| Power, workload, typical corner | | slice 19.64 mW (20.54 mW with the late change), top with four slices 108.7 mW (112.4 mW with the late change), an estimate, because sign-off counts each slice with its own run's figure |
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

- The top's ECO reaches timing through two configured steps, not through
  the tree stage: the clock tap (`flow/eco_tpg_top.mk`) names a gate and a
  count of the tree stage's delay buffers, so a new tree needs it derived
  again, and the tree stage still balances the top's gated branches
  against the slices' clock pins with chains of delay buffers (slice 0's
  detail returns 0.28 ns after the tree's mean in R24). The route stage's
  hold repair stops at -0.126 ns on those returns (RSZ-0064) and leaves them
  to the ECO. The first ECO sizes its new buffers on unrouted wires, which
  its rules round and the second ECO then repair (R25: setup -0.491 ns
  after its route, -0.120 ns after the rules round, +0.119 ns after the
  second ECO). The top's final database has 6 pins over the flow's 1.0 ns
  slew limit, at most 1.35 ns, on two nets; sign-off holds Liberty's limit
  and passes. From R24: the code lanes' delay port cells did not stay
  over their pins (the place stage's legalizer moved most of them, 56 um
  on average), 54 lanes got a hold buffer at the route stage, and the
  antenna rounds on the global routes do not reach zero. R24's and R25's
  records list these.
- The slice's port budgets (2.0 ns for the top's side of every wide port)
  are derived for registers at the junction, 1.05 mm from the farthest
  wide pin, and the top's layout does not keep to them. `make
  port-budgets` on R25's final top (slow corner, extracted wires): inputs
  worst 2.808 ns (`u_slice0/cfg_copy` from `cfg_copy_reg`, 1,164 um), 4 of
  308 pins over 2.0 ns (`cfg_copy` of `u_slice0` and `u_slice2`,
  `u_slice2/cfg_apply` 2.046 ns, `u_slice2/code_data[20]` 2.016 ns);
  outputs worst 1.717 ns, none over; the farthest register lies 1,738 um
  from its pin. The top's own timing and flat timing time these paths in
  full with the slice's models and pass, but the slice's budget is not
  what the top gives.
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

See [runs/r25_top_eco.rst](runs/r25_top_eco.rst),
[runs/r24_top_route.rst](runs/r24_top_route.rst),
[runs/r23_top_route.rst](runs/r23_top_route.rst) and
[runs/r22_top_repair.rst](runs/r22_top_repair.rst) for the repaired top's
rebuild, [runs/r20_release.rst](runs/r20_release.rst) for the release run of 1.1,
[runs/r21_trials.rst](runs/r21_trials.rst) for the trials after it,
[runs/r19_release.rst](runs/r19_release.rst) for its first release run,
[runs/r18_release.rst](runs/r18_release.rst) for that of 1.0 and
[runs/README.rst](runs/README.rst) for the runs before them.
