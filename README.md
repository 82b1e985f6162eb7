# Tonale-TPG

Tonale-TPG is the trigger concentrator of a calorimeter front-end ASIC in IHP
SG13G2. It takes the trigger cells of 24 readout-chip links, finds the
crossing at which each group of four cells peaks, ranks the 24 group energies
of every crossing and sends the best eight, with the folded cells of the best
two, as six 32-bit words per crossing. The main clock is 133.6 MHz (7.485 ns),
three crossings every ten cycles. The slice `tpg_slice` (six links, four
64x64 SRAMs) is hardened once and placed four times under `tpg_top`.

**Status: not signed off.** The slice is signed off: `signoff run` gives
SIGNOFF PASS on `signoff/tpg_slice.toml` (run R15, commit 2ed5581, rebuilt
from an empty build folder to the same figures as R13). The top is routed to
GDS, and its full sign-off run (R15, routed at commit 2ed5581, ECO and final
stages at ea2129b) passes equivalence, the RTL comparison, structure, power,
IR drop and the testbench, but misses setup and hold slack, one capacitance
limit and clock-pin slew, and has one short at a south pin with two Metal2
spacing faults beside it. Each miss stands in `signoff/pending` with its
figure and cause. The pin fault is corrected in the flow (commit e60e0ae)
but not yet rebuilt. **RTL freeze** is declared at commit 55c924d: from
there on an RTL change needs a reason from a report, a review or a failing
test, given in its commit message. The slice outline is frozen at the same
commit.

![tpg_top after routing](runs/tpg_top_route.png)

## Targets

Figures come from the runs named in the last column, described in
[runs/README.rst](runs/README.rst): R15 (the slice at commit 2ed5581; the
top routed at 2ed5581 and taken through its second ECO run at ea2129b; both
signed off in full), and R10 at 13e091f. Testbench figures come from CI at
the commit of this README.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Clock, slow corner with OCV and 250 ps uncertainty | 7.485 ns | slice: +0.413 ns setup at maximum RC, +0.063 ns hold at minimum RC; top: -0.629 ns setup at maximum RC (12 endpoints), -0.081 ns hold at minimum RC (9 endpoints); flat: -0.578 ns setup, -0.063 ns hold | R15 |
| Throughput | at least 300 crossings per 1,000 cycles | 300 | bench, test=workload |
| Latency, last beat of crossing t+1 in to last beat of crossing t out | at most 31 cycles | 26 | bench, test=workload |
| Slice size | estimate 16,000 cells, at most 48,000 synthesized | 16,419 synthesized, 15,152 without buffers and ties, 1,360 flops | R10 |
| Top's own size | estimate 14,000 cells, at most 42,000 synthesized | 16,779 synthesized, 14,618 without buffers and ties, 2,660 flops | R15 |
| Slice utilization, cells and SRAMs over the core | 52% | 52.0% after routing (462,733 um2 over 889,903 um2, own outline check) | R15 |
| Slice outline | rectangular, near 2:1 | die 1339.68 x 676.62 um, core 1330.08 x 669.06 um, aspect 1.99 | R15 |
| Channels between slices without logic | at most 50 um | 39.84 um (own check on the routed top) | R15 |
| Static IR drop | 1.5% per level | slice 0.08% from its own pins; top 0.25%, fed over its TopMetal2 pins | R15 |
| Power, workload | | slice 19.64 mW, top with four slices 110.6 mW, at the typical corner | R15 |
| Mutants caught | 85% of 30, 70% of 20 in control | top 26 of 30, 17 of 20; slice 29 of 30, 16 of 20 | CI, R15 |
| Coverage | 90% of lines and branches | 100% of lines, 100% of branches | CI |
| Sign-off at both levels and flat | SIGNOFF PASS | slice: PASS; top: not signed off, misses on slack, electrical, clocks, routing, lvs and drc, all pending; flat timing: fails | R15 |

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
| `make bench` | the twelve testbench runs in Verilator |
| `make -f tb/bench.mk model-check` | hand-computed cases against the reference model |

## Documents

- `doc/specification.rst`: the design, data flow, clocks, resets and configuration
- `doc/interface.rst`: ports, formats, registers and timing, enough to verify from
- `doc/floorplan.rst`: outlines, pin order, power grid and clock entry
- `doc/constraints.rst`: constraints by mode and the slice's port budgets
- `doc/design_review.rst`: faults found in the plan and the tests that cover them
- `doc/integration.rst`: notes for chip integration

## Open items

- Top timing: setup misses by 0.629 ns on the sorter's compare stage, where
  the detailed routes of some nets on weak drivers came out far longer than
  their global routes, and hold by 0.081 ns on the scan links of the code
  registers, whose clock the ECO stage's clock-slew buffer moved.
- Top: clock-pin slew of 376 ps at the typical corner on three code
  registers, and one net over 300 fF.
- Top: one short and two Metal2 spacing faults at the south pins beside the
  TopMetal1 straps; the pin keep-out is corrected (commit e60e0ae), and the
  top needs a new route.
- Flat timing fails with the top's misses.
- The late change (parity check of detail reads) is not built.

See `signoff/pending` and [runs/r15_top_pins_scan.rst](runs/r15_top_pins_scan.rst).
