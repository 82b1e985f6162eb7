# Faulty copy for the TopMetal2 spacing check

set_thread_count $::env(THREADS)
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer TopMetal2]
set dbu [$block getDbUnitsPerMicron]

# Find the longest horizontal TopMetal2 strap
set strap ""
set best 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer && [$box getDX] > [$box getDY] && [$box getDX] > $best} {
        set best [$box getDX]
        set strap $box
        set owner $net
      }
    }
  }
}
if {$strap eq ""} {
  error "tm2_fault: no horizontal TopMetal2 strap in $::env(CHECK_ODB)"
}

# Widen it to 6 um and run a 4 um line 4 um above it for 200 um
set x0 [$strap xMin]
set y0 [$strap yMin]
set swire [odb::dbSWire_create $owner ROUTED]
odb::dbSBox_create $swire $layer $x0 $y0 [$strap xMax] [expr {$y0 + 6 * $dbu}] STRIPE
odb::dbSBox_create $swire $layer $x0 [expr {$y0 + 10 * $dbu}] [expr {$x0 + 200 * $dbu}] [expr {$y0 + 14 * $dbu}] STRIPE
puts [format "tm2_fault: widened the [$owner getName] strap at y %.2f um to 6 um, with a line 4 um above it" \
  [expr {$y0 / double($dbu)}]]
write_db $::env(FAULT_ODB)
