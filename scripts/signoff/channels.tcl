# Channels between slices

set_thread_count $::env(THREADS)
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set limit 50.0

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# Find the slices
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SLICE_NAME)} {
    lappend slices $inst
  }
}
set slices [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $slices]
puts "channels: [llength $slices] slices in $::env(CHECK_ODB)"
if {[llength $slices] < 2} {
  error "channels: fewer than two $::env(SLICE_NAME) instances"
}

# Channel between two facing slices: {x0 y0 x1 y1} in database units, or nothing
proc channel {a b} {
  set box_a [$a getBBox]
  set box_b [$b getBBox]
  set x0 [expr {max([$box_a xMin], [$box_b xMin])}]
  set x1 [expr {min([$box_a xMax], [$box_b xMax])}]
  set y0 [expr {max([$box_a yMin], [$box_b yMin])}]
  set y1 [expr {min([$box_a yMax], [$box_b yMax])}]
  if {$x1 > $x0 && $y1 <= $y0} {
    return [list $x0 $y1 $x1 $y0]
  }
  if {$y1 > $y0 && $x1 <= $x0} {
    return [list $x1 $y0 $x0 $y1]
  }
  return {}
}

# Count the cells that overlap a rectangle, leaving out fill, decap, taps and diodes
proc logic_cells {rect} {
  lassign $rect x0 y0 x1 y1
  set count 0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}
        || [string match ENDCAP* [$master getType]]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      incr count
    }
  }
  return $count
}

# Judge each channel that no third slice blocks
set failures 0
set channels 0
foreach a $slices {
  foreach b $slices {
    if {[string compare [$a getName] [$b getName]] >= 0} {
      continue
    }
    set rect [channel $a $b]
    if {$rect eq ""} {
      continue
    }
    set blocked 0
    foreach other $slices {
      set box [$other getBBox]
      lassign $rect x0 y0 x1 y1
      if {$other ne $a && $other ne $b && [$box xMax] > $x0 && [$box xMin] < $x1
          && [$box yMax] > $y0 && [$box yMin] < $y1} {
        set blocked 1
      }
    }
    if {$blocked} {
      continue
    }
    incr channels
    lassign $rect x0 y0 x1 y1
    set width [um [expr {min($x1 - $x0, $y1 - $y0)}]]
    set length [um [expr {max($x1 - $x0, $y1 - $y0)}]]
    set cells [logic_cells $rect]
    set name "[$a getName] to [$b getName]"
    if {$cells > 0} {
      puts [format "channels: pass %s, %.2f um wide, %.1f um long, %d cells" $name $width $length $cells]
    } elseif {$width <= $limit} {
      puts [format "channels: pass %s, %.2f um wide, %.1f um long, no cells, at most %.0f" $name $width $length $limit]
    } else {
      incr failures
      puts [format "channels: FAIL %s, %.2f um wide, %.1f um long, no cells, over %.0f" $name $width $length $limit]
    }
  }
}
if {$channels == 0} {
  error "channels: no two slices face each other"
}
puts "channels: $failures failed of $channels"
if {$failures} {
  exit 1
}
