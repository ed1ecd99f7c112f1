# Detailed route, slew repair on the routed wires, fill and the checks
set ::clock_tree_built 1
source flow/common.tcl
load_stage

# met5 carries the grid alone
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $::env(REPORTS)/route.drc.rpt -verbose 1

# slew on the routed wires, before fill and before the antenna check that
# the ECO reads
repair_routed_slew route

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

set antennas [check_antennas -report_file $::env(REPORTS)/route.antenna.txt]
set file [open $::env(REPORTS)/route.drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $file]]
close $file
puts "route: $markers router violations, $antennas antenna violations"
report_design_area
save_stage

# The DEF stays for a look, but a layout that is not clean goes no further.
if {$markers || $antennas} {
    error "route: the layout is not clean"
}

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(STAGE_OUTPUT).spef
read_spef $::env(STAGE_OUTPUT).spef
report_stage_timing route
