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

**Release 1.1** is commit bc6ed07, built and signed off in the release run
R19 ([runs/r19_release.rst](runs/r19_release.rst)): `make signoff
THREADS=8 SIGNOFF_FLAGS=--record` from a clean checkout with an empty build
folder, then `signoff run --release` on the four configurations of that
build. Release 1.0 (commit 620568d, run R18) is the same closed design. 1.1
clocks the late change's new flops from nearby copies of their tree's
leaves, balances its scan chains, repairs the top's last slew misses in a
second ECO round and writes the top's timing models from flat timing.

**After R19**, the late change's ECO clocks its new flops by a new rule
(`ECO_CLOCK_HOOKUP = gated`, see Late change in the integration notes):
the parity registers of each SRAM word are placed among their gated
tree's registers, and on the trees from the ports new flops go only to
leaves that arrive early in the closed range. In a trial (`make eco-slice`
on R19's closed databases) every one of the 59 new `clk` flops lay inside
the closed slice's range at all three corners. Its release run, R20, has
not ended at this commit; the figures below are R19's, of commit bc6ed07.

**Status: signed off.** All four configurations give SIGNOFF PASS under
the release bars: the closed slice, the closed top, the slice with the late
change and the top reassembled with it. Flat timing of the closed levels and
of the reassembled top passes 8 of 8 checks, every own script passes
(among them the scan shift of the late change at both levels and the
comparison of the top's hand-off models with flat timing), and each of
them rejects its faulty copy. `signoff/pending` holds no row. One aim of
1.1 is not met: some of the late change's new flops lie up to 0.042 ns
outside the closed slice's range of clock latency, although the slice's
insertion delays stay within 0.05 ns of the closed slice's (see Open
items).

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
which took 203 minutes on 15 cores.

The closed slice rebuilt byte for byte as in R18. The top rebuilt to R18's
layout up to its ECO stage, whose new second round, on the ECO's own
extraction, resized the one buffer that left four pins of a 600 um net at
1.20 to 1.22 ns of slew; no net of the top is over the flow's 1.0 ns limit
now. The late change is a scripted ECO on the closed slice (`make
eco-slice`). By sign-off's frozen check it adds 600 cells, removes 4,
resizes 4 and moves 2, and keeps pins and outline. The top is reassembled
on the changed slice's abstract (`make eco-top`).

**RTL freeze** holds since commit 55c924d. The late change is a patch in
`eco/` that make applies to a copy in the build folder, so `make` still
rebuilds the closed design.

![tpg_top with the late change, release 1.1 (run R19)](runs/tpg_top_release.png)

The picture shows the released top: the four slices as blocks, the strip of
top logic between the two rows and the spine to the south pins.

## Targets

Figures are sign-off's, from run R19 at commit bc6ed07, unless a row names
another source.

| Target | Limit | Measured |
| --- | --- | --- |
| Clock, slow corner with OCV and 250 ps uncertainty | 7.485 ns | closed slice +0.413 ns setup, +0.063 ns hold; slice with the late change +0.287 ns, +0.062 ns; closed top +0.040 ns, +0.036 ns; top with the late change +0.039 ns, +0.036 ns |
| Throughput | at least 300 crossings per 1,000 cycles | 300 (bench, test=workload) |
| Latency, last beat of crossing t+1 in to last beat of crossing t out | at most 31 cycles | 26 (bench, test=workload) |
| Slice size | estimate 16,000 cells, at most 48,000 synthesized | 16,415 synthesized, 15,148 without buffers and ties; 16,670 and 15,437 with the late change |
| Top's own size | estimate 14,000 cells, at most 42,000 synthesized | 16,775 synthesized, 14,614 without buffers and ties |
| Slice utilization, cells and SRAMs over the core | 52% | 52.0% after routing (own outline check), 53.5% with the late change (flow report) |
| Slice outline | rectangular, near 2:1, frozen | die 1339.68 x 676.62 um, core 1330.08 x 669.06 um, aspect 1.99; the late change keeps outline and pins |
| Channels between slices without logic | at most 50 um | 39.84 um (own channel check) |
| Static IR drop | 1.5% per level | slice 0.085%, top 0.184% |
| Power, workload, typical corner | | slice 19.64 mW (20.59 mW with the late change), top with four slices 109.6 mW (113.5 mW with the late change), an estimate, because sign-off counts each slice with its own run's figure |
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
| `make eco-src` | the frozen sources with the late change's patches applied, in `build/eco/src/` |
| `make eco-bench` | the late change's testbench (twelve runs) on the patched RTL |
| `make eco-bench-frozen` | the committed testbench on the patched RTL, each run against its expected result |
| `make eco-slice THREADS=8` | the late change as an ECO on the closed slice's database, to GDS and views, in `build/eco/tpg_slice/`, with the new flops' clock latency in `reports/eco_clock.txt` |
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

- The late change's new flops do not all lie within the closed slice's
  range of their clock's latency. After extraction, 40, 39 and 22 of the
  86 new flops' latencies lie outside it at the slow, typical and fast
  corners, at most 0.042 ns late (the `word_odd` registers far from their
  gated trees, and the ring's new registers) and 0.031 ns early (the
  `clk_ring` synchronizer beside the port). The slice's insertion delays
  stay within 0.05 ns of the closed slice's at every corner (+0.042 ns at
  most), and sign-off and flat timing of the reassembled top pass
  (`eco/tpg_slice/reports/eco_clock.txt` of R19).
- The farthest new flop is 817 um from the buffer that drives its clock
  (R18: 171 um by the same measure). A `word_odd` register lies 727 um from
  the nearest register of its gated tree, and its copied leaf sits at the
  tree's first net and drives the wire, because a copy beside the flops
  made the slice's `clk` insertion delay 0.158 ns later than closed in a
  trial, against 0.042 ns.
- The slice's hand-off timing models are not compared with flat timing of
  the slice; `make check-models` covers the top's three models.
- The top's power with the late change is an estimate, because sign-off
  counts each slice with its own run's figure.

See [runs/r19_release.rst](runs/r19_release.rst) for the release run of 1.1,
[runs/r18_release.rst](runs/r18_release.rst) for that of 1.0 and
[runs/README.rst](runs/README.rst) for the runs before them.
