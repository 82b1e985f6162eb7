# Faulty copy for the channel check

set_thread_count $::env(THREADS)
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set inst [$block findInst u_slice3]
if {$inst eq "NULL"} {
  error "channels_fault: no u_slice3 in $::env(CHECK_ODB)"
}

# Move the north-east slice 60 um further east
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + 60 * [$block getDbUnitsPerMicron]}] $y
puts "channels_fault: moved u_slice3 60 um east"
write_db $::env(FAULT_ODB)
