# Power grid

source flow/common.tcl
set start [clock seconds]
read_db $build/floorplan.odb
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Make the supply ports that carry the grid's pins
foreach {name type} {VDD POWER VSS GROUND} {
  set net [[ord::get_db_block] findNet $name]
  if {[llength [$net getBTerms]] == 0} {
    set term [odb::dbBTerm_create $net $name]
    $term setSigType $type
    $term setIoType INOUT
    $term setSpecial
  }
}

# Slice: Metal1 rails, Metal5 straps across the SRAM supply pins, TopMetal1 straps as the block pins
if {$level eq "tpg_slice"} {
  define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
  add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
  add_pdn_stripe -grid core -layer Metal5 -width 1.60 -spacing 28.64 -pitch 60.48 -offset 6.0
  add_pdn_stripe -grid core -layer TopMetal1 -width 4.00 -spacing 46.40 -pitch 100.80 -offset 20.0 \
    -extend_to_boundary
  add_pdn_connect -grid core -layers {Metal1 TopMetal1}
  add_pdn_connect -grid core -layers {Metal5 TopMetal1}

  # Cross every SRAM's upright Metal4 pins with Metal5 straps. VDDARRAY! covers
  # only an 18.9 um band of the macro, so the straps repeat every 15.12 um.
  define_pdn_grid -macro -name sram -cells $::env(SRAM_NAME) -voltage_domains CORE \
    -grid_over_pg_pins -halo {0 0 0 0}
  add_pdn_stripe -grid sram -layer Metal5 -width 1.60 -spacing 5.96 -pitch 15.12 -offset 2.0
  add_pdn_connect -grid sram -layers {Metal4 Metal5}
  add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
}

# Top: TopMetal2 straps over the whole die, TopMetal1 and Metal5 straps and Metal1 rails in the top's logic
if {$level eq "tpg_top"} {
  define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
  add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
  add_pdn_stripe -grid core -layer Metal5 -width 1.60 -spacing 28.64 -pitch 60.48 -offset 6.0
  add_pdn_stripe -grid core -layer TopMetal1 -width $::env(TM1_WIDTH) -spacing $::env(TM1_SPACING) \
    -pitch $::env(TM1_PITCH) -offset $::env(TM1_OFFSET)
  add_pdn_stripe -grid core -layer TopMetal2 -width $::env(TM2_WIDTH) -spacing $::env(TM2_SPACING) \
    -pitch $::env(TM2_PITCH) -offset $::env(TM2_OFFSET) -extend_to_boundary
  add_pdn_connect -grid core -layers {Metal1 TopMetal1}
  add_pdn_connect -grid core -layers {Metal5 TopMetal1}
  add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

  # Join the slices' TopMetal1 pins to the TopMetal2 straps
  define_pdn_grid -macro -name slice -cells $::env(SLICE_NAME) -voltage_domains CORE \
    -grid_over_pg_pins -halo {0 0 0 0}
  add_pdn_connect -grid slice -layers {TopMetal1 TopMetal2}
}

pdngen
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage pdn
elapsed $start pdn
