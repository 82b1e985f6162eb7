# Top constraints

# Select the mode
set sdc_mode merged
if {[info exists ::env(SDC_MODE)]} {
  set sdc_mode $::env(SDC_MODE)
}
if {$sdc_mode ni {func shift merged}} {
  error "tpg_top.sdc: unknown SDC_MODE '$sdc_mode' (func, shift or merged)"
}
puts "tpg_top.sdc: mode $sdc_mode"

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
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival clk_ring]
set code_inputs [get_ports {code_*}]
set frame_outputs [get_ports {frame_*}]
set ring_inputs [get_ports {ring_in ring_shift ring_update ring_capture}]
set clk_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]

# Select the bus budgets of the mode
if {$sdc_mode eq "shift"} {
  set code_max [expr {0.4 * $clk_period}]
  set frame_max [expr {0.4 * $clk_period}]
} else {
  set code_max 3.7
  set frame_max 3.3
}

# Code and frame buses
set_input_delay {*}$clk_edge -max $code_max $code_inputs
set_input_delay {*}$clk_edge -min 0.0 $code_inputs
set_output_delay {*}$clk_edge -max $frame_max $frame_outputs
set_output_delay {*}$clk_edge -min 0.0 $frame_outputs

# Ring ports
set_input_delay {*}$ring_edge -max [expr {0.4 * $ring_period}] $ring_inputs
set_input_delay {*}$ring_edge -min 0.0 $ring_inputs
set_output_delay {*}$ring_edge -max [expr {0.4 * $ring_period}] [get_ports ring_out]
set_output_delay {*}$ring_edge -min 0.0 [get_ports ring_out]

# Scan ports
set_input_delay {*}$clk_edge -max [expr {0.4 * $clk_period}] $clk_scan_in
set_input_delay {*}$clk_edge -min 0.0 $clk_scan_in
set_input_delay {*}$ring_edge -max [expr {0.4 * $ring_period}] [get_ports {scan_in[4]}]
set_input_delay {*}$ring_edge -min 0.0 [get_ports {scan_in[4]}]
set_output_delay {*}$clk_edge -max [expr {0.4 * $clk_period}] $clk_scan_out
set_output_delay {*}$clk_edge -min 0.0 $clk_scan_out
set_output_delay {*}$ring_edge -max [expr {0.4 * $ring_period}] [get_ports {scan_out[4]}]
set_output_delay {*}$ring_edge -min 0.0 [get_ports {scan_out[4]}]

# Scan enable
set_input_delay {*}$clk_edge -max [expr {0.4 * $clk_period}] [get_ports scan_en]
set_input_delay {*}$clk_edge -min 0.0 [get_ports scan_en]
if {$sdc_mode eq "merged"} {
  # Cut scan_en to the ring registers and slices in the flow's merged mode only.
  # It is static in function, and shift mode times it against both clocks at
  # 25 MHz, whereas here the 7.485 ns and 100 ns clocks share no period.
  set_false_path -from [get_ports scan_en] -to [get_clocks clk_ring]
  set_false_path -from [get_ports scan_en] -to [get_pins {u_slice*/scan_en}]
}

# Crossings from clk_ring into clk
# Bound each crossing by one clk period and cut its hold check. The update
# flag enters clk through a two-stage synchronizer, and the module ID is
# copied only on cfg_copy, after the synchronized flag has changed. No path
# of the top's own runs from clk into clk_ring.
set_max_delay 7.485 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk]

# Asynchronous resets
# Bound both reset inputs by one clk period and cut their hold checks. They
# assert asynchronously and release through two-stage synchronizers in every
# partition, which test_mode bypasses in shift.
set_max_delay 7.485 -ignore_clock_latency -from [get_ports {rst_n rst_ring_n}]
set_false_path -hold -from [get_ports {rst_n rst_ring_n}]
# Bound the slices' reset pins as endpoints, since their timing views hold
# no check on them: each slice synchronizes both resets itself.
set_max_delay 7.485 -ignore_clock_latency -to [get_pins {u_slice*/rst_n u_slice*/rst_ring_n}]

# Scan hops outside shift
if {$sdc_mode ne "shift"} {
  # Cut the scan hops between partitions and to the scan outputs outside shift.
  # They launch from lockup latches on the falling edge and cross the die, and
  # scan_en holds them unused in function. The chains enter u_slice0 straight
  # from the scan_in ports, which stay timed, so that the flow repairs their hold.
  # The cut is stated both -to and -through the slices' scan inputs: -to where
  # the slices are blocks, -through where flat timing reads them as
  # hierarchical pins, which end no path.
  set_false_path -to [get_pins {u_slice1/scan_in* u_slice2/scan_in* u_slice3/scan_in*}]
  set_false_path -through [get_pins {u_slice1/scan_in* u_slice2/scan_in* u_slice3/scan_in*}]
  set_false_path -through [get_pins {u_slice3/scan_out*}]
  set_false_path -to [get_ports scan_out*]
}
