# Tonale-TPG

Tonale-TPG is the trigger concentrator of a calorimeter front-end ASIC in IHP
SG13G2. It takes the trigger cells of 24 readout-chip links, finds the
crossing at which each group of four cells peaks, ranks the 24 group energies
of every crossing and sends the best eight, with the folded cells of the best
two, as six 32-bit words per crossing. The main clock is 133.6 MHz (7.485 ns),
three crossings every ten cycles. The slice `tpg_slice` (six links, four
64x64 SRAMs) is hardened once and placed four times under `tpg_top`.

![tpg_top after placement](runs/tpg_top_place.png)

**Status: not signed off.** The RTL, testbench and flow through placement are
complete at full size at both levels. The slice has been routed to GDS once
and signed off in full: 26 checks pass, and setup slack (-0.225 ns) and the
figure record stand open in `signoff/pending` (run R07). The top has not been routed yet, and RTL freeze is not declared.

## Targets

Layout figures come from runs R04 (commit 76005c3), R05 (commit db1c6f3) and R07 (the routed slice, working tree after 931cd15), testbench figures from CI at the commit of this README. Runs are
described in [runs/README.rst](runs/README.rst).

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Clock, slow corner with OCV and 250 ps uncertainty | 7.485 ns | slice routed: -0.225 ns setup, +0.043 ns hold at fast (sign-off); top after placement: +0.655 ns (func), +1.215 ns (shift) | R07, R05 |
| Throughput | at least 300 crossings per 1,000 cycles | 300 | bench, test=workload |
| Latency, last beat of crossing t+1 in to last beat of crossing t out | at most 31 cycles | 26 | bench, test=workload |
| Slice size | estimate 16,000 cells, at most 48,000 synthesized | 16,419 synthesized, 15,152 without buffers and ties, 1,360 flops | R04 |
| Top's own size | estimate 14,000 cells, at most 42,000 synthesized | 16,974 synthesized, 14,820 without buffers and ties, 2,658 flops | R04 |
| Slice utilization, cells and SRAMs over the core | 52% | 51.1% after placement, 54.1% after routing | R04, R07 |
| Slice outline | rectangular, near 2:1 | 1308.00 x 657.72 um, core aspect 2.00 | R04 |
| Channels between slices without logic | at most 50 um | 39.84 um | R04 |
| Static IR drop | 1.5% per level | slice 0.08% from its own pins; top not measured | R07 |
| Mutants caught | 85% of 30, 70% of 20 in control | 26 of 30, 17 of 20 (a second draw: 27 of 30, 20 of 20) | CI at c787b66 |
| Coverage | 90% of lines and branches | 100% of lines, 100% of branches | CI at c787b66 |
| Sign-off at both levels and flat | SIGNOFF PASS | slice: 26 pass, slack and record open; top and flat not run | R07 |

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
| `make bench` | the eleven testbench runs in Verilator |
| `make -f tb/bench.mk model-check` | hand-computed cases against the reference model |

## Documents

- `doc/specification.rst`: the design, data flow, clocks, resets and configuration
- `doc/interface.rst`: ports, formats, registers and timing, enough to verify from
- `doc/floorplan.rst`: outlines, pin order, power grid and clock entry
- `doc/constraints.rst`: constraints by mode and the slice's port budgets
- `doc/design_review.rst`: faults found in the plan and the tests that cover them
- `doc/integration.rst`: notes for chip integration

## Open items

- Slice: setup slack after routing (`signoff/pending`),
  utilization of 54.0% after routing against the 52% target, and the outline
  to freeze.
- Top: clock tree, routing, GDS and the full sign-off run; flat timing and the
  project's scripts on routed data; IR drop of the whole.
- The late change (parity check of detail reads) is not built.
