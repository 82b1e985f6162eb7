include = "signoff/tpg_top.limits.toml"
design = "design.json"

# The RTL comparison of the sorter needs more than the default time-outs
patience = 3

[files]
synth = "build/tpg_top/synth.v"
odb = "build/tpg_top/final.odb"
gds = "build/tpg_top/final.gds"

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

# Hardened slice, placed four times
[[macro]]
name = "tpg_slice"
lef = "build/tpg_slice/views/tpg_slice.lef"
gds = "build/tpg_slice/final.gds"
lib = { slow = "build/tpg_slice/views/tpg_slice_slow.lib", typical = "build/tpg_slice/views/tpg_slice_typ.lib", fast = "build/tpg_slice/views/tpg_slice_fast.lib" }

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
