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

**Release 1.0** is commit 620568d, built and signed off in the release run
R18 ([runs/r18_release.rst](runs/r18_release.rst)): `make signoff
THREADS=8` from a clean checkout with an empty build folder, the sign-off
command with `--record` on the four configurations of that build, then
`signoff run --release` on each.

**Status: signed off.** All four configurations give SIGNOFF PASS under
the release bars: the closed slice, the closed top, the slice with the late
change and the top reassembled with it. Flat timing of the closed levels and
of the reassembled top passes 8 of 8 checks, every own script passes, and
each of them rejects its faulty copy. `signoff/pending` holds no row.

| Configuration | Record run (`--record`) | Release run (`--release`) |
| --- | --- | --- |
| `signoff/tpg_slice.toml` (closed slice) | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks |
| `signoff/tpg_slice_eco.toml` (slice with the late change) | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 31 checks |
| `signoff/tpg_top.toml` (closed top) | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 31 checks |
| `signoff/tpg_top_eco.toml` (top reassembled with the late change) | SIGNOFF PASS, 31 checks | SIGNOFF PASS, 32 checks |
| flat timing, closed levels (`make check-flat-timing`) | PASS, 8 of 8 | |
| flat timing, reassembled top (`make check-flat-timing-eco`) | PASS, 8 of 8 | |
| own scripts (`make own-checks`), and their faulty copies (`make own-checks-fault`) | PASS, PASS | |

The record runs mark the record check not applicable, because they write
`runs/signoff.csv`; the release runs compare their figures with it. The
first attempt gave `--release` and `--record` together to `make signoff`,
which the sign-off command refuses, and the sign-off parts were then run by
hand on the same build with the commands that `make signoff
SIGNOFF_FLAGS=--record` and `make signoff-release` now run (commit 13def7d).
The scan-order fault copy of the top stopped at a placement buffer in
R18 and was fixed in commit 5a96a16; the own scripts' faulty copies were
then run again on R18's databases and all were rejected. A second
`make signoff THREADS=8` on R18's build at commit db2802c, with every
stage up to date and the record checks comparing with R18's figures, ended
with `signoff: PASS, four configurations, the own checks, their faulty
copies and flat timing of the reassembled top`.

The slice rebuilt to the same cell area, slack and sign-off figures as R13,
R15 and R16. The top rebuilt to R17's placement, tree and global route, and
its ECO stage, now timing hold on correctly scaled fast-corner parasitics,
changed 62 cells where R17c's changed 90. The late change is a scripted ECO
on the closed slice (`make eco-slice`). By sign-off's frozen check it adds
618 cells, removes 4, resizes 3 and moves 1, and keeps pins and outline.
The top is reassembled on the changed slice's abstract (`make eco-top`).

**RTL freeze** holds since commit 55c924d. The late change is a patch in
`eco/` that make applies to a copy in the build folder, so `make` still
rebuilds the closed design.

![tpg_top with the late change, release 1.0 (run R18)](runs/tpg_top_release.png)

The picture shows the released top: the four slices as blocks, the strip of
top logic between the two rows and the spine to the south pins.

## Targets

Figures are sign-off's, from run R18 at commit 620568d, unless a row names
another source.

| Target | Limit | Measured |
| --- | --- | --- |
| Clock, slow corner with OCV and 250 ps uncertainty | 7.485 ns | closed slice +0.413 ns setup, +0.063 ns hold; slice with the late change +0.301 ns, +0.015 ns; closed top +0.040 ns, +0.037 ns; top with the late change +0.040 ns, +0.037 ns |
| Throughput | at least 300 crossings per 1,000 cycles | 300 (bench, test=workload) |
| Latency, last beat of crossing t+1 in to last beat of crossing t out | at most 31 cycles | 26 (bench, test=workload) |
| Slice size | estimate 16,000 cells, at most 48,000 synthesized | 16,415 synthesized, 15,148 without buffers and ties; 16,670 and 15,437 with the late change |
| Top's own size | estimate 14,000 cells, at most 42,000 synthesized | 16,775 synthesized, 14,614 without buffers and ties |
| Slice utilization, cells and SRAMs over the core | 52% | 52.0% after routing (own outline check), 53.6% with the late change (flow report) |
| Slice outline | rectangular, near 2:1, frozen | die 1339.68 x 676.62 um, core 1330.08 x 669.06 um, aspect 1.99; the late change keeps outline and pins |
| Channels between slices without logic | at most 50 um | 39.84 um (own channel check) |
| Static IR drop | 1.5% per level | slice 0.085%, top 0.184% |
| Power, workload, typical corner | | slice 19.64 mW (20.59 mW with the late change), top with four slices 109.6 mW (113.5 mW with the late change), an estimate, because sign-off counts each slice with its own run's figure |
| Parity check | failing reads zeroed and counted | 522 failing reads injected, counted and zeroed, 52 counts and 27 void bits checked against the model |
| Mutants caught | 85% of 30, 70% of 20 in control | slice 96.7% and 80%, top 86.7% and 85%, top with the late change 90% and 85% |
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
| `make signoff THREADS=8` | both levels to GDS, the late change (`make eco-slice eco-top`), `signoff run` on the four configurations, the own checks and their faulty copies, and flat timing of the reassembled top; fails where any fails (`SIGNOFF_FLAGS=--record` records the figures) |
| `make signoff-release` | `signoff run --release` on the four configurations, after `make signoff SIGNOFF_FLAGS=--record` |
| `make own-checks` | the project's own scripts (outline, the top's floorplan and scan targets, scan shift, four-state reset, flat timing, TopMetal2 spacing, channels) |
| `make own-checks-fault` | each own script on a faulty copy, which it must reject |
| `make route-trial LEVEL=tpg_top` | a short global route of the placed top, its overflow summed by region |
| `make eco-src` | the frozen sources with the late change's patches applied, in `build/eco/src/` |
| `make eco-bench` | the late change's testbench (twelve runs) on the patched RTL |
| `make eco-bench-frozen` | the committed testbench on the patched RTL, each run against its expected result |
| `make eco-slice THREADS=8` | the late change as an ECO on the closed slice's database, to GDS and views, in `build/eco/tpg_slice/` |
| `make eco-top` | the top's closed layout read again on the ECO'd slice's abstract and streamed with the ECO'd slice, in `build/eco/tpg_top/` |
| `make picture LEVEL=... BUILD_DIR=...` | a picture of a built stage (`PICTURE_STAGE`, `final` by default) |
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

- The ECO's scan stitching leaves the slice's chains uneven (364, 333,
  344, 332 and 73 flops against 328, 329, 328, 329 and 46 in the closed
  slice), so a load of the top's chains takes longer with the late change.
  The own scan shift simulation runs on the closed levels only.
- The ECO hangs its new flops on existing leaves of the slice's clock tree,
  some of them far away (up to 727 um in `eco_change.log`), so the ECO'd
  slice's `clk` insertion delay reaches 2.038 ns at the slow corner against
  1.515 ns in the closed slice, while the top's tree was balanced to the
  closed slice's views. Sign-off of the reassembled top and its flat timing
  pass with it (hold +0.037 ns and +0.014 ns).
- The top's hand-off timing models (`tpg_top_CORNER.lib`) give
  `min_clock_tree_path` and `max_clock_tree_path` without the slices' own
  trees, because `write_timing_model` picks slice clock pins as the earliest
  and latest sinks and keeps only the top's part of their latency. Their
  setup, hold and clock-to-output arcs were not checked against flat
  timing. *Tonale-TPG
  integration notes* gives the latency to the registers of both levels,
  read with `report_clock_latency -include_internal_latency`, for balancing.
- The flow's merged mode, which leaves `scan_en` free, reads the ECO'd
  slice's scan-enable paths with the least setup slack (+0.072 ns in the
  flow's final report of R18). Sign-off times `func` and `shift`, where
  `scan_en` is constant.
- Four nets of the top leave routing over the flow's own 1.0 ns slew limit
  (1.20 to 1.22 ns in the flow's final report); sign-off's electrical check,
  at the Liberty limits, passes.

See [runs/r18_release.rst](runs/r18_release.rst) for the release run and
[runs/README.rst](runs/README.rst) for the runs before it.
