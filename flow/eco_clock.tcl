# Clock latency of the ECO's new registers

source flow/common.tcl
source flow/clock_latency.tcl
set corner $::env(CORNER)

# Time the changed slice at one corner as its timing model is written
define_corners $corner
set ::corner_names [list $corner]
foreach lib $::env(LIB_[string toupper $corner]) {
  read_liberty -corner $corner $lib
}
read_db $build/final.odb
set ::env(SDC_VIEWS) 1
set ::clock_tree_built 1
read_spef -corner $corner $build/views/tpg_slice_$corner.spef
read_constraints
read_spef -corner $corner $build/views/tpg_slice_$corner.spef
set_clock_latency -source 0 [all_clocks]

# Take the derates off, since the models' clock-tree figures leave them out
set_timing_derate -early 1.0
set_timing_derate -late 1.0

# Compare with the closed slice's model of the same corner
set registers [new_registers $build/eco_change/edits.txt]
if {[llength $registers] == 0} {
  error "eco_clock: no new register in $build/eco_change/edits.txt"
}
set ranges [dict create $corner [model_ranges $::env(ECO_CLOSED_VIEWS)/tpg_slice_$corner.lib]]
report_new_clocks $registers $ranges eco_clock $build/reports/eco_clock_$corner.txt

# Compare the insertion delays of both models
set handle [open $build/reports/eco_clock_$corner.txt a]
foreach clock {clk clk_ring} {
  lassign [tree_range $::env(ECO_CLOSED_VIEWS)/tpg_slice_$corner.lib $clock] closed_min closed_max
  lassign [tree_range $build/views/tpg_slice_$corner.lib $clock] eco_min eco_max
  set worst [expr {max(abs($eco_min - $closed_min), abs($eco_max - $closed_max))}]
  set line [format "%s %s insertion closed %.3f to %.3f, changed %.3f to %.3f, differences %+.3f %+.3f, %s 0.05 ns" \
    $corner $clock $closed_min $closed_max $eco_min $eco_max [expr {$eco_min - $closed_min}] [expr {$eco_max - $closed_max}] \
    [expr {$worst <= 0.05 ? "within" : "BEYOND"}]]
  puts "$level: eco_clock $line"
  puts $handle $line
}
close $handle

# Report how far each new register lies from the buffer that drives its clock
set farthest 0.0
set block [ord::get_db_block]
foreach name $registers {
  set inst [$block findInst $name]
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf [$iterm getInst]
    }
  }
  set a [$inst getBBox]
  set b [$leaf getBBox]
  set distance [expr {(abs([$a xMin] + [$a xMax] - [$b xMin] - [$b xMax]) + abs([$a yMin] + [$a yMax] - [$b yMin] - [$b yMax])) \
    / 2.0 / [$block getDbUnitsPerMicron]}]
  if {$distance >= $farthest} {
    set farthest $distance
    set pair "[$inst getName] from [$leaf getName]"
  }
}
set line [format "farthest new register from its leaf buffer %.0f um (%s)" $farthest [string map {\\ {}} $pair]]
puts "$level: eco_clock $line"
set handle [open $build/reports/eco_clock_$corner.txt a]
puts $handle $line
close $handle
