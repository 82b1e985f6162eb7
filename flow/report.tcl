# Timing of one mode

source flow/common.tcl
set stage $::env(STAGE)
open_stage $stage
estimate_parasitics -placement

# Report slack and the worst paths of this mode alone
set mode $::env(SDC_MODE)
set name ${stage}_$mode
report_stage $name
report_worst_paths $build/reports/${name}_paths.txt 60
