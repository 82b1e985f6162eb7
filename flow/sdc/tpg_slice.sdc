# Slice constraints

# Select the mode
set sdc_mode merged
if {[info exists ::env(SDC_MODE)]} {
  set sdc_mode $::env(SDC_MODE)
}
if {$sdc_mode ni {func shift merged}} {
  error "tpg_slice.sdc: unknown SDC_MODE '$sdc_mode' (func, shift or merged)"
}
puts "tpg_slice.sdc: mode $sdc_mode"

# Clocks
if {$sdc_mode eq "shift"} {
  set clk_period 40.0
  set ring_period 40.0
} else {
  set clk_period 7.485
  set ring_period 100.0
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name clk_ring -period $ring_period [get_ports clk_ring]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Test controls
if {$sdc_mode eq "func"} {
  # Hold test_mode low in function, so the reset synchronizers are in the path
  set_case_analysis 0 [get_ports test_mode]
  # Hold scan_en low in function, so the scan muxes pass functional data
  set_case_analysis 0 [get_ports scan_en]
} elseif {$sdc_mode eq "shift"} {
  # Hold test_mode high in shift, so scan controls every reset from the port
  set_case_analysis 1 [get_ports test_mode]
  # Hold scan_en high in shift, so every flop and clock gate shifts
  set_case_analysis 1 [get_ports scan_en]
} else {
  # Leave test_mode and scan_en free in the flow, so that repair also sees the
  # shift paths and the reset bypass, whose bound is one clk period in every mode
}

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
if {![info exists ::env(SDC_VIEWS)] || !$::env(SDC_VIEWS)} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {clk clk_ring}]
}
set_load 0.020 [all_outputs]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival clk_ring]
set clk_inputs [get_ports {code_* cfg_* det_req_*}]
set clk_outputs [get_ports {grp_* det_ret_*}]
set ring_inputs [get_ports {ring_in ring_shift ring_update ring_capture}]
set clk_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]

# Select the budgets of the mode
# Ring and scan inputs come from the previous partition's lockup latch, which
# opens on the falling edge, so they get 70% where that hop is timed.
if {$sdc_mode eq "shift"} {
  set main_input_max 16.0
  set main_output_max 16.0
  set ring_input_share 0.4
  set ring_output_share 0.4
  set scan_input_share 0.7
  set scan_output_share 0.4
} else {
  set main_input_max 2.0
  set main_output_max 2.0
  set ring_input_share 0.7
  set ring_output_share 0.4
  set scan_input_share 0.4
  set scan_output_share 0.2
}

# Main clock ports
set_input_delay {*}$clk_edge -max $main_input_max $clk_inputs
set_input_delay {*}$clk_edge -min 0.0 $clk_inputs
set_output_delay {*}$clk_edge -max $main_output_max $clk_outputs
set_output_delay {*}$clk_edge -min 0.0 $clk_outputs

# Ring ports
set_input_delay {*}$ring_edge -max [expr {$ring_input_share * $ring_period}] $ring_inputs
set_input_delay {*}$ring_edge -min 0.0 $ring_inputs
set_output_delay {*}$ring_edge -max [expr {$ring_output_share * $ring_period}] [get_ports ring_out]
set_output_delay {*}$ring_edge -min 0.0 [get_ports ring_out]

# Scan ports
set_input_delay {*}$clk_edge -max [expr {$scan_input_share * $clk_period}] $clk_scan_in
set_input_delay {*}$clk_edge -min 0.0 $clk_scan_in
set_input_delay {*}$ring_edge -max [expr {$scan_input_share * $ring_period}] [get_ports {scan_in[4]}]
set_input_delay {*}$ring_edge -min 0.0 [get_ports {scan_in[4]}]
set_output_delay {*}$clk_edge -max [expr {$scan_output_share * $clk_period}] $clk_scan_out
set_output_delay {*}$clk_edge -min 0.0 $clk_scan_out
set_output_delay {*}$ring_edge -max [expr {$scan_output_share * $ring_period}] [get_ports {scan_out[4]}]
set_output_delay {*}$ring_edge -min 0.0 [get_ports {scan_out[4]}]

# Scan enable
set_input_delay {*}$clk_edge -max [expr {0.4 * $clk_period}] [get_ports scan_en]
set_input_delay {*}$clk_edge -min 0.0 [get_ports scan_en]

# Crossings between clk and clk_ring
# Bound each crossing by one clk period and cut its hold check. The staging
# registers sample the held configuration only on cfg_copy, and the status
# flags enter clk_ring through two-stage synchronizers.
set_max_delay 7.485 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk]
set_max_delay 7.485 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_ring]

# Asynchronous resets
# Bound both reset inputs by one clk period and cut their hold checks. They
# assert asynchronously and release through two-stage synchronizers, which
# test_mode bypasses in shift.
set_max_delay 7.485 -ignore_clock_latency -from [get_ports {rst_n rst_ring_n}]
set_false_path -hold -from [get_ports {rst_n rst_ring_n}]
