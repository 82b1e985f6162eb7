# TopMetal2 shapes of a database

set_thread_count $::env(THREADS)
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer TopMetal2]
set dbu [$block getDbUnitsPerMicron]
set handle [open $::env(CHECK_SHAPES).tmp w]
set count 0

proc emit {handle box dx dy} {
  incr ::count
  puts $handle [format "%.3f %.3f %.3f %.3f" \
    [expr {([$box xMin] + $dx) / double($::dbu)}] [expr {([$box yMin] + $dy) / double($::dbu)}] \
    [expr {([$box xMax] + $dx) / double($::dbu)}] [expr {([$box yMax] + $dy) / double($::dbu)}]]
}

# Write the special wires, with the TopMetal2 part of each via
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        if {[$box getTechLayer] eq $layer} {
          emit $handle $box 0 0
        }
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      lassign [$box getViaXY] x y
      foreach shape [$via getBoxes] {
        if {[$shape getTechLayer] eq $layer} {
          emit $handle $shape $x $y
        }
      }
    }
  }
}

# Write the port pins
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box getTechLayer] eq $layer} {
        emit $handle $box 0 0
      }
    }
  }
}

close $handle
file rename -force $::env(CHECK_SHAPES).tmp $::env(CHECK_SHAPES)
puts "tm2_shapes: $count TopMetal2 boxes from $::env(CHECK_ODB)"
