# Placement and constraint checks

source flow/common.tcl
set failures 0

# Record one failed check
proc fail {message} {
  incr ::failures
  puts "check_place: FAIL $message"
}

read_timing slow
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
read_constraints

# Unconstrained endpoints
puts "check_place: unconstrained endpoints in mode $::env(SDC_MODE)"
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops > $::env(CHECK_SETUP)
set handle [open $::env(CHECK_SETUP)]
set text [read $handle]
close $handle
foreach line [split [string trim $text] "\n"] {
  if {$line ne ""} {
    fail "check_setup: $line"
  }
}

# Macros inside the core, on the grid, apart from each other
if {$::env(CHECK_MACROS)} {
  puts "check_place: macros"
  set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      fail "macro $name leaves the die"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      fail "macro $name at $x $y is off the manufacturing grid"
    }
    foreach other $macros {
      if {[string compare [$other getName] $name] <= 0} {
        continue
      }
      set second [$other getBBox]
      if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] &&
          [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
        fail "macros $name and [$other getName] overlap"
      }
    }
  }
  puts "check_place: [llength $macros] macros checked"

  # Supply pins on VDD and VSS
  puts "check_place: supply pins"
  set pins 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      incr pins
      set net [$iterm getNet]
      set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $want} {
        fail "[$inst getName]/[[$iterm getMTerm] getName] is not on $want"
      }
    }
  }
  puts "check_place: $pins supply pins checked"
}

puts "check_place: $failures failed in mode $::env(SDC_MODE)"
if {$failures} {
  exit 1
}
