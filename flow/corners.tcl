# Analysis corners

# Read the Liberty of the slow and the fast corner, each as its own corner
proc read_corners {} {
  define_corners slow fast
  set ::corner_names {slow fast}
  foreach corner {slow fast} {
    set name [string toupper $corner]
    foreach lib $::env(LIB_$name) {
      read_liberty -corner $corner $lib
    }
    if {$::level eq "tpg_top"} {
      read_liberty -corner $corner $::env(SLICE_LIB_$name)
    }
  }
}

# Open a checkpoint at both corners, with the clocks propagated once the tree is built
proc open_corners {name tree_built} {
  read_corners
  read_db $::build/$name.odb
  set ::clock_tree_built $tree_built
  read_constraints
  set_routing_layers -signal Metal2-$::env(MAX_ROUTING_LAYER)
}

# Report setup and hold at each corner, with the number of failing endpoints
proc report_corners {name} {
  set handle [open $::build/reports/${name}_corners.rpt w]
  foreach corner {slow fast} {
    foreach {check side} {setup max hold min} {
      set worst 1e30
      set total 0.0
      set failing 0
      foreach path_end [find_timing_paths -path_delay $side -scenes $corner \
          -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0] {
        set slack [get_property $path_end slack]
        set total [expr {$total + $slack}]
        incr failing
      }
      foreach path_end [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1] {
        set worst [expr {min($worst, [get_property $path_end slack])}]
      }
      set line [format "%s %s wns %.3f tns %.3f failing %d" $corner $check $worst $total $failing]
      puts "$::level: $name $line"
      puts $handle $line
    }
  }
  close $handle
}
