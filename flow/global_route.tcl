# Global route, repair on the routes and antenna repair
set ::clock_tree_built 1
source flow/common.tcl
load_stage

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Routing capacity is cut here and not before placement, because the placer
# reads the adjustments too and would spread the cells by them.
foreach {layer adjust} $::env(ROUTE_ADJUST) {
    set_global_routing_layer_adjustment $layer $adjust
}
global_route -congestion_report_file $::env(REPORTS)/global_route.congestion.rpt

estimate_parasitics -global_routing
report_stage_timing global_route_before_repair

# repair on the routes
# Case analysis hides the scan_en and scan_mode trees from repair, which
# then leaves their slew alone, while sign-off still counts it. They are
# repaired with it lifted, and the constraints are read again after. The
# margins cover sign-off's extraction at max RC, which sees more than the
# estimate from the routes.
global_route -start_incremental
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
read_sdc $::env(SDC_FILE)
repair_timing -setup
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS)/global_route.congestion.rpt

# antennas
repair_antennas $::env(DIODE_CELL) -iterations $::env(ANTENNA_ITERATIONS) -ratio_margin $::env(ANTENNA_MARGIN)
check_placement -verbose
check_antennas -report_file $::env(REPORTS)/global_route.antenna.txt

estimate_parasitics -global_routing
report_stage_timing global_route
report_design_area
save_stage
