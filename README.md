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

**Status: not signed off as a release, and release 1.0 not made.** The
closed slice and the closed top sign off (SIGNOFF PASS), and so does the
slice with the late change; flat timing and the top reassembled with the
late change have open items. The
figures below name their runs, which are described in
[runs/README.rst](runs/README.rst).

| Configuration | Verdict | Run, commit |
| --- | --- | --- |
| `signoff/tpg_slice.toml` (closed slice) | SIGNOFF PASS, 30 checks | R16, 187b43f |
| `signoff/tpg_top.toml` (closed top) | SIGNOFF PASS, 30 checks (setup +0.053 ns, hold +0.033 ns) | R17c, 545fef0 |
| `signoff/tpg_slice_eco.toml` (slice with the late change) | SIGNOFF PASS, 30 checks | R17c, 80043bd |
| `signoff/tpg_top_eco.toml` (top reassembled with it) | not signed off: 24 checks passed in its first run; its abstract check fails (see Open items), and the frozen check cannot take the unchanged top as its start | R17c, 80043bd |
| flat timing, closed levels (`make check-flat-timing`) | fails on one scan hop, -0.121 ns | R17c |
| flat timing, with the late change (`make check-flat-timing-eco`) | passes, 8 of 8 checks | R17c |

The closed slice was rebuilt twice in R16 to the same netlist, DEF, GDS and
views as R13 and R15. The top of R17 routed in 59 minutes to two router
violations with the flow fixes of R16: a flow slew limit of 1.0 ns, the slow
corner's estimated wire capacitance 20% above the rules' values, clock nets
split at the tree, and no clock buffering after routing. R17c is R17's
routed database taken through the ECO and final stages again with a setup
margin of 0.2 ns, by the flow's scripts with the setting that commit 545fef0
then made the top's own. The late change was built as a scripted ECO on the
closed slice (`make eco-slice`) and the top reassembled from R17c's database
(`make eco-top`). `make handoff` built all 20 hand-off views from those
databases.

**RTL freeze** holds since commit 55c924d. The late change is a patch in
`eco/` that make applies to a copy in the build folder, so `make` still
rebuilds the closed design.

![tpg_top after routing](runs/tpg_top_route.png)

## Targets

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Clock, slow corner with OCV and 250 ps uncertainty | 7.485 ns | closed slice: +0.413 ns setup, +0.063 ns hold; top: +0.053 ns setup, +0.033 ns hold; slice with the late change: +0.301 ns setup, +0.015 ns hold; top with it: +0.052 ns setup, +0.033 ns hold | R16, R17c |
| Throughput | at least 300 crossings per 1,000 cycles | 300 | bench, test=workload |
| Latency, last beat of crossing t+1 in to last beat of crossing t out | at most 31 cycles | 26 | bench, test=workload |
| Slice size | estimate 16,000 cells, at most 48,000 synthesized | 16,419 synthesized (16,670 with the late change) | R10, R17c |
| Top's own size | estimate 14,000 cells, at most 42,000 synthesized | 16,779 synthesized, 14,618 without buffers and ties | R15 |
| Slice utilization, cells and SRAMs over the core | 52% | 52.0% after routing, 53.6% with the late change | R16, R17c |
| Slice outline | rectangular, near 2:1, frozen | die 1339.68 x 676.62 um, core 1330.08 x 669.06 um, aspect 1.99; the late change keeps outline and pins | R16, R17c |
| Channels between slices without logic | at most 50 um | 39.84 um | R17 |
| Static IR drop | 1.5% per level | slice 0.08%; top 0.25% (R15) | R16, R15 |
| Power, workload | | slice 19.64 mW (20.59 mW with the late change), top with four slices 109.6 mW, at the typical corner | R16, R17 |
| Parity check | failing reads zeroed and counted | 522 failing reads injected, counted and zeroed, 52 counts and 27 void bits checked against the model | bench of the late change |
| Mutants caught | 85% of 30, 70% of 20 in control | passed at every configuration | R16, R17c |
| Coverage | 90% of lines and branches | 100% of lines, 100% of branches (frozen bench) | CI |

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
| `make signoff THREADS=8` | `make all-levels`, the late change (`make eco-slice eco-top`), then `signoff run` on the four configurations and the own checks; fails where any fails |
| `make own-checks` | the project's own scripts (outline, the top's floorplan and scan targets, scan shift, four-state reset, flat timing, TopMetal2 spacing, channels) |
| `make own-checks-fault` | each own script on a faulty copy, which it must reject |
| `make route-trial LEVEL=tpg_top` | a short global route of the placed top, its overflow summed by region |
| `make eco-src` | the frozen sources with the late change's patches applied, in `build/eco/src/` |
| `make eco-bench` | the late change's testbench (twelve runs) on the patched RTL |
| `make eco-bench-frozen` | the committed testbench on the patched RTL, each run against its expected result |
| `make eco-slice THREADS=8` | the late change as an ECO on the closed slice's database, to GDS and views, in `build/eco/tpg_slice/` |
| `make eco-top` | the top's closed database streamed again with the ECO'd slice, in `build/eco/tpg_top/` |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF at both RC corners and SDC per mode of both levels, in `build/handoff/` |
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

- Flat timing of the closed levels fails on the scan hop from `u_slice0`'s
  lockup latch into `u_slice1`'s first scan flop (-0.121 ns in `func`). The
  top's SDC cuts the hops between partitions with `-to u_slice1/scan_in*`,
  and in the flat netlist that pin is hierarchical, so the cut does not
  reach the flop. Stating the cut with `-through` fixes the view, and needs a
  new sign-off run of the top.
- The top with the late change fails its abstract check: the ECO routed one
  new scan-enable branch in the slice's die margin, so the ECO'd slice's
  obstructions start at x = 0.86 um instead of 2.255 um. The ECO needs a
  routing blockage outside the closed slice's occupied area, and a new run.
- The fast-corner SPEF that the ECO and final stages write for the flow's
  own reports carries 0.786 of nominal RC instead of 0.88. Sign-off and the
  hand-off extract their own parasitics; the fix changes the slice's ECO
  stage and waits for a full rebuild of both levels.
- The ECO's scan stitching leaves the slice's chains uneven (364, 333, 344,
  332 and 73 flops).
- Release 1.0: the release run (`make signoff THREADS=8` from a clean
  checkout with an empty build folder, then `signoff run --release` on each
  configuration) has not been run.

See `signoff/pending`, [runs/r16_top_slew_clock.rst](runs/r16_top_slew_clock.rst)
and [runs/r17_top_closure.rst](runs/r17_top_closure.rst).
