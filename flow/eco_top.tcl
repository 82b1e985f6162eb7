# Reassembly of the top with the changed slice
#
# The top keeps its closed layout: every cell, net, wire, pin and the outline.
# Only the slice's abstract changes, so the closed top's DEF is read again
# against the changed slice's LEF and written as the reassembled database.
# A DEF carries no core area (the reader takes it from the rows, which the
# top leaves out in its north gap), so the closed database's core is read in
# a first session and set again.

source flow/common.tcl
set start $::env(ECO_TOP_START)
set core_file $build/closed_core.txt

if {$::env(ECO_TOP_STEP) eq "core"} {
  read_db $start/final.odb
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set handle [open $core_file.tmp w]
  puts $handle "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"
  puts $handle "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
  puts $handle "insts [llength [$block getInsts]]"
  puts $handle "nets [llength [$block getNets]]"
  puts $handle "bterms [llength [$block getBTerms]]"
  close $handle
  file rename -force $core_file.tmp $core_file
  puts "$level: closed top's core and counts written to $core_file"
  exit
}

# Read the kit, the SRAMs and the changed slice's abstract, then the closed top
read_physical
read_def $start/final.def
set block [ord::get_db_block]

# Set the core again, and compare outline and counts with the closed database
set handle [open $core_file]
set closed [dict create]
while {[gets $handle line] >= 0} {
  dict set closed [lindex $line 0] [lrange $line 1 end]
}
close $handle
odb::Rect core {*}[dict get $closed core]
$block setCoreArea core
set die [$block getDieArea]
set now [dict create \
  core [list [[$block getCoreArea] xMin] [[$block getCoreArea] yMin] [[$block getCoreArea] xMax] [[$block getCoreArea] yMax]] \
  die [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] \
  insts [llength [$block getInsts]] nets [llength [$block getNets]] bterms [llength [$block getBTerms]]]
dict for {key value} $closed {
  if {[dict get $now $key] ne $value} {
    error "eco_top: $key is [dict get $now $key] in the reassembled top, $value in the closed one"
  }
  puts "$level: eco_top $key $value, as in the closed top"
}

# Every slice instance now stands on the changed slice's abstract
set master [[ord::get_db] findMaster tpg_slice]
set slices 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tpg_slice"} {
    incr slices
  }
}
if {$slices != 4} {
  error "eco_top: $slices slice instances, not 4"
}
puts "$level: eco_top 4 slices on the abstract $::env(SLICE_LEF), [llength [$master getObstructions]] obstructions"
save_stage final
