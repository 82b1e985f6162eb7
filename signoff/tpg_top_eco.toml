include = "signoff/tpg_top_eco.limits.toml"
design = "eco/tpg_top_eco.json"

# The RTL comparison of the sorter needs more than the default time-outs
patience = 3

[files]
synth = "build/tpg_top/synth.v"
odb = "build/eco/tpg_top/final.odb"
gds = "build/eco/tpg_top/final.gds"

# The top is only reassembled with the ECO'd slice
[frozen]
start = "build/tpg_top/final.odb"
keep = ["logic", "pins", "pin_order", "outline"]
reason = "the late change is made inside the slice, whose outline and pins stay, so the top's database is taken unchanged"

# Modes
[[mode]]
name = "func"
sdc = ["flow/sdc/tpg_top.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["flow/sdc/tpg_top.sdc"]
vars = { SDC_MODE = "shift" }

# Ring buffer banks inside the slices
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
model = ["build/eco/src/tb/cells/RM_IHPSG13_1P_64x64_c2_bm_bist.sv"]

# Hardened slice, placed four times
[[macro]]
name = "tpg_slice"
lef = "build/eco/tpg_slice/views/tpg_slice.lef"
gds = "build/eco/tpg_slice/final.gds"
lib = { slow = "build/eco/tpg_slice/views/tpg_slice_slow.lib", typical = "build/eco/tpg_slice/views/tpg_slice_typ.lib", fast = "build/eco/tpg_slice/views/tpg_slice_fast.lib" }
report = "build/signoff/tpg_slice_eco/report.json"

# Scan ports in function, 40% of their clock period
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

# Clock-domain crossings
[[crossing]]
scheme = "synchronizer"
from = ["u_config_control.u_update_sync.d_reg"]
reason = "update flag enters clk through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["module_id"]
reason = "module ID held in clk_ring and copied on cfg_copy after the synchronized update flag changes"

[[crossing]]
scheme = "other"
from = ["rst_n", "rst_ring_n"]
to = ["u_slice*.rst_n", "u_slice*.rst_ring_n"]
reason = "each slice releases both resets through synchronizers of its own, checked at its level"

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
names = ["u_ring_lockup.u_cell", "scan_lockup_*"]
reason = "lockup latches launch ring_out and every scan output of the top's segment while the clock is low"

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
