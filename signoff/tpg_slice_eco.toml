include = "signoff/tpg_slice_eco.limits.toml"
design = "eco/tpg_slice_eco.json"

[files]
synth = "build/eco/tpg_slice/synth.v"
odb = "build/eco/tpg_slice/final.odb"
gds = "build/eco/tpg_slice/final.gds"

# The late change is an ECO on the closed slice, whose outline and pins stay
[frozen]
start = "build/tpg_slice/final.odb"
keep = ["pins", "pin_order", "outline"]
reason = "the parity check is added by a scripted ECO on the closed slice, which the top places four times unchanged"

# Modes
[[mode]]
name = "func"
sdc = ["flow/sdc/tpg_slice.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["flow/sdc/tpg_slice.sdc"]
vars = { SDC_MODE = "shift" }

# Ring buffer banks
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
model = ["build/eco/src/tb/cells/RM_IHPSG13_1P_64x64_c2_bm_bist.sv"]

# Scan ports in shift, launched by the previous partition's lockup latch on the falling edge
[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_pct = [0, 70]
output_pct = [0, 40]

# Every other port in shift, 40% of the shift clock period
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# Ring ports in function, after the top's 40% and its wiring or the previous lockup latch
[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_pct = [0, 70]
output_pct = [0, 40]

# Scan ports in function, where the top cuts the hops between partitions
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 20]

# Main clock ports, from the north slices' wiring to the top's registers
[[timing.port]]
name = ["code_*", "cfg_*", "det_req_*"]
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["grp_*", "det_ret_*"]
modes = ["func"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20.0

# Clock-domain crossings
[[crossing]]
scheme = "synchronizer"
from = ["flags"]
reason = "sticky misalignment flags enter clk_ring through two-stage synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["fail_gray"]
reason = "the failure count enters clk_ring Gray-coded through a two-stage synchronizer"

[[crossing]]
scheme = "other"
from = ["ring_config"]
reason = "configuration held in clk_ring and copied into the staging registers only on cfg_copy, which the top strobes after its synchronized update flag changes"

[[crossing]]
scheme = "reset"
from = ["rst_n", "rst_ring_n"]
modes = ["func"]
reason = "asynchronous resets released through two-stage synchronizers"

[[crossing]]
scheme = "other"
from = ["rst_n", "rst_ring_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the reset pins follow the ports"

# Lockup latches
[[allow]]
what = "latch"
names = ["u_ring.u_out_latch.u_cell", "scan_lockup_*"]
reason = "lockup latches launch ring_out and every scan_out while the clock is low"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops and stitches the chains after global placement"

# Late change on the patched bench: parity failures injected, counted and zeroed
[[goal]]
figure = "bench_parity_failing_reads"
min = 1

[[goal]]
figure = "parity_reads_not_zeroed"
value = "bench_parity_failing_reads - bench_parity_zeroed_returns"
min = 0
max = 0

[[goal]]
figure = "bench_parity_counts_checked"
min = 1

[[goal]]
figure = "bench_void_checks"
min = 1
