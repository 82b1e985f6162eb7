# Synthesis

yosys -import

set start [clock seconds]
set top $::env(LEVEL)
set out $::env(BUILD_DIR)
set cell_lib [lindex $::env(LIB_SLOW) 0]
puts "synth: $top, [llength $::env(RTL_FILES)] RTL files"

# Read cells, macros and hardened blocks as black boxes
foreach lib [concat $::env(LIB_SLOW) $::env(BLACK_BOX_LIBS)] {
  read_liberty -lib $lib
}

# Read the RTL
read_slang -j 1 -D SYNTHESIS --top $top --ignore-assertions {*}$::env(RTL_FILES)
hierarchy -check -top $top

# Elaborate and flatten within the level
synth -top $top -flatten -noabc
opt -purge

# Name every flop after the register it holds
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# Map flops to the one kind that scan replacement knows
set dont_use {}
foreach cell $::env(DONT_USE) {
  lappend dont_use -dont_use $cell
}
puts "synth: mapping flops"
dfflibmap -liberty $cell_lib {*}$dont_use
opt

# Map logic for delay
puts "synth: mapping logic with ABC, target $::env(ABC_DELAY_PS) ps"
set constraints $out/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $::env(ABC_DRIVER)"
puts $handle "set_load $::env(ABC_LOAD_FF)"
close $handle
set delay $::env(ABC_DELAY_PS)
set script "+strash;dch;map -D $delay -B 0.9;topo;stime -c;buffer -c;upsize -c -D $delay;dnsize -c -D $delay"
setundef -zero
abc -script $script -liberty $cell_lib {*}$dont_use -constr $constraints

# Clean up and tie constants
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIE_HI) -locell {*}$::env(TIE_LO)
insbuf -buf sg13g2_buf_1 A X

# Report and check
tee -o $out/reports/synth_check.txt check -mapped -assert
tee -o $out/reports/synth_stat.txt stat -liberty $cell_lib
set total [llength [split [string trim [tee -q -s result.string select -list t:*]] "\n"]]
set buffers [llength [split [string trim [tee -q -s result.string select -list t:sg13g2_buf_*]] "\n"]]
set ties [llength [split [string trim [tee -q -s result.string select -list t:sg13g2_tie*]] "\n"]]
set flops [llength [split [string trim [tee -q -s result.string select -list t:sg13g2_*df*]] "\n"]]
set handle [open $out/reports/synth_cells.txt w]
puts $handle "cells $total"
puts $handle "buffers $buffers"
puts $handle "ties $ties"
puts $handle "flops $flops"
puts $handle "logic_cells [expr {$total - $buffers - $ties}]"
close $handle
puts "synth: $total cells, $buffers buffers, $ties ties, $flops flops, [expr {$total - $buffers - $ties}] without buffers and ties"

# Write the netlist
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v.tmp
file rename -force $out/synth.v.tmp $out/synth.v
puts "synth: wrote $out/synth.v in [expr {[clock seconds] - $start}] s"
