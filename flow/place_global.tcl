# Global placement, timing driven at the slow corner
source flow/common.tcl
load_stage

global_placement -timing_driven -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)

estimate_parasitics -placement
report_stage_timing place_global
save_stage
