# Trial global route of a placed database

source flow/common.tcl
read_db $::env(TRIAL_ODB)
set_routing_layers -signal Metal2-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 $::env(GRT_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(GRT_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) $::env(GRT_ADJUST_UPPER)
file mkdir $::env(TRIAL_OUT)
global_route -congestion_iterations $::env(TRIAL_ITERATIONS) -allow_congestion \
  -congestion_report_file $::env(TRIAL_OUT)/congestion.rpt
