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

# The SRAM data pins are on met4 with a small gate, so a long met4 run down
# the channel into one breaks the side-area antenna rule, which the flow's
# own antenna check does not count. met4 is kept nearly closed in front of
# the data pins, so those runs go on met2 and meet met4 only at the pin.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box {}
    foreach iterm [$inst getITerms] {
        if {![string match din0* [[$iterm getMTerm] getName]]} continue
        set pin [$iterm getBBox]
        if {$box eq ""} {
            set box [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]]
        } else {
            lassign $box x0 y0 x1 y1
            set box [list [expr {min($x0, [$pin xMin])}] [expr {min($y0, [$pin yMin])}] \
                [expr {max($x1, [$pin xMax])}] [expr {max($y1, [$pin yMax])}]]
        }
    }
    lassign $box x0 y0 x1 y1
    set strip $::env(DATA_PIN_STRIP)
    set_global_routing_region_adjustment [list [expr {[um $x0] - $strip}] [expr {[um $y0] - $strip}] \
        [expr {[um $x1] + $strip}] [expr {[um $y1] + $strip}]] -layer met4 -adjustment $::env(DATA_PIN_MET4_CUT)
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
with_loop_margin {
    repair_timing -setup
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS)/global_route.congestion.rpt

# antennas
# Diodes may join the clk reset tree's nets, so its hold is lifted meanwhile.
hold_reset_tree 0
repair_antennas $::env(DIODE_CELL) -iterations $::env(ANTENNA_ITERATIONS) -ratio_margin $::env(ANTENNA_MARGIN)
hold_reset_tree 1

# slew after timing and antenna repair
# Setup repair resizes thousands of cells after the slew repair above, and
# antenna repair adds repeaters and load gates, so slew is repaired once more.
# Antennas are repaired again for the buffers that this adds.
estimate_parasitics -global_routing
global_route -start_incremental
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
read_sdc $::env(SDC_FILE)
source flow/spares.tcl
restore_spares
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS)/global_route.congestion.rpt
hold_reset_tree 0
repair_antennas $::env(DIODE_CELL) -iterations $::env(ANTENNA_ITERATIONS) -ratio_margin $::env(ANTENNA_MARGIN)
hold_reset_tree 1

check_placement -verbose
check_antennas -report_file $::env(REPORTS)/global_route.antenna.txt

estimate_parasitics -global_routing
report_stage_timing global_route
report_design_area
source flow/route_overflow.tcl
save_stage
