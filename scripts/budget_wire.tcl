# Wire timing for the slice budgets

# Run with sta -no_init -exit. BUDGET_ROUTE_UM sets the route length, and each
# wire piece is an RC ladder raised by 10% at slow and lowered by 10% at fast.
set route_um [expr {[info exists ::env(BUDGET_ROUTE_UM)] ? $::env(BUDGET_ROUTE_UM) : 1260.0}]
set work [expr {[info exists ::env(BUDGET_OUT)] ? $::env(BUDGET_OUT) : "build/budget_wire"}]
set lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
set ohm_per_um 2.07
set ff_per_um 0.173
set ladder_steps 20
file mkdir $work

# Chains: name, corner, route length, repeater master and count
set chains [list \
  [list two_buf4 slow $route_um sg13g2_buf_4 2] \
  [list three_buf4 slow $route_um sg13g2_buf_4 3] \
  [list two_buf8 slow $route_um sg13g2_buf_8 2] \
  [list none slow 0.0 sg13g2_buf_4 0] \
  [list none_fast fast 0.0 sg13g2_buf_4 0] \
  [list short fast 200.0 sg13g2_buf_4 0]]

# Write every chain between two scan flops in one module
set handle [open $work/chains.v w]
puts $handle "module chains (clk, rst_n, d);"
puts $handle "  input clk, rst_n, d;"
foreach chain $chains {
  lassign $chain name corner route master count
  for {set index 0} {$index <= $count} {incr index} {
    puts $handle "  wire ${name}_w$index;"
  }
  puts $handle "  wire ${name}_q;"
  puts $handle "  sg13g2_sdfrbpq_1 ${name}_launch (.CLK(clk), .D(d), .SCD(1'b0), .SCE(1'b0), .RESET_B(rst_n), .Q(${name}_w0));"
  for {set index 0} {$index < $count} {incr index} {
    puts $handle "  $master ${name}_rep$index (.A(${name}_w$index), .X(${name}_w[expr {$index + 1}]));"
  }
  puts $handle "  sg13g2_sdfrbpq_1 ${name}_capture (.CLK(clk), .D(${name}_w$count), .SCD(1'b0), .SCE(1'b0), .RESET_B(rst_n), .Q(${name}_q));"
}
puts $handle "endmodule"
close $handle

# Write each wire piece as an RC ladder from its driver to its load, per corner
foreach {corner scale} {slow 1.1 fast 0.9} {
  set handle [open $work/chains_$corner.spef w]
  puts $handle "*SPEF \"IEEE 1481-1998\"\n*DESIGN \"chains\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"\"\n*VERSION \"\""
  puts $handle "*DESIGN_FLOW \"\"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[ \]"
  puts $handle "*T_UNIT 1 NS\n*C_UNIT 1 FF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n"
  foreach chain $chains {
    lassign $chain name chain_corner route master count
    set piece_um [expr {$route / ($count + 1.0)}]
    set step_ohm [expr {max($ohm_per_um * $piece_um / $ladder_steps * $scale, 0.001)}]
    set step_ff [expr {$ff_per_um * $piece_um / $ladder_steps * $scale}]
    for {set index 0} {$index <= $count} {incr index} {
      set net ${name}_w$index
      set driver [expr {$index == 0 ? "${name}_launch:Q" : "${name}_rep[expr {$index - 1}]:X"}]
      set load [expr {$index == $count ? "${name}_capture:D" : "${name}_rep$index:A"}]
      puts $handle "*D_NET $net [format %.5f [expr {$step_ff * $ladder_steps}]]"
      puts $handle "*CONN\n*I $driver O\n*I $load I\n*CAP"
      for {set step 1} {$step <= $ladder_steps} {incr step} {
        puts $handle "$step $net:$step [format %.5f $step_ff]"
      }
      puts $handle "*RES"
      set from $driver
      for {set step 1} {$step <= $ladder_steps} {incr step} {
        puts $handle "$step $from $net:$step [format %.5f $step_ohm]"
        set from $net:$step
      }
      puts $handle "[expr {$ladder_steps + 1}] $from $load 0.001"
      puts $handle "*END\n"
    }
  }
  close $handle
}

# Load both corners
define_corners slow fast
read_liberty -corner slow $lib_dir/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $lib_dir/sg13g2_stdcell_fast_1p32V_m40C.lib
read_verilog $work/chains.v
link_design chains
read_spef -corner slow $work/chains_slow.spef
read_spef -corner fast $work/chains_fast.spef
create_clock -name clk -period 100 [get_ports clk]
set_input_transition 0.1 [get_ports clk]
set_timing_derate -late 1.05
set_timing_derate -early 0.95

# Report the data arrival at each capturing flop, and its setup or hold time
puts "budget_wire: route of $route_um um, wire $ohm_per_um ohm and $ff_per_um fF per um"
foreach chain $chains {
  lassign $chain name corner route master count
  set kind [expr {$corner eq "slow" ? "max" : "min"}]
  set path [lindex [find_timing_paths -from [get_pins ${name}_launch/CLK] \
    -to [get_pins ${name}_capture/D] -path_delay $kind -corner $corner] 0]
  set arrival [get_property [lindex [get_property $path points] end] arrival]
  set slack [get_property $path slack]
  if {$kind eq "max"} {
    set check [format "setup %.3f ns" [expr {100.0 - $arrival - $slack}]]
  } else {
    set check [format "hold %.3f ns" [expr {$arrival - $slack}]]
  }
  puts [format "budget_wire: %-10s %s, %6.0f um, %d x %s: arrival %.3f ns, %s" \
    $name $corner $route $count $master $arrival $check]
}
