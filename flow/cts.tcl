# Clock trees, then timing repair against the built trees
source flow/common.tcl
load_stage

set block [ord::get_db_block]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# The clk trunk runs east from the clk pin at the pin's own height, one buffer a
# pitch, and its last buffer at the middle of the core is the tap below which
# the tree builder balances every clk sink, SRAM clock pins included.
set port_box [[$block findBTerm clk] getBBox]
set trunk_y [um [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
set core [$block getCoreArea]
set tap_x [um [expr {([$core xMin] + [$core xMax]) / 2}]]
set pitch $::env(CTS_TRUNK_PITCH)
set count [expr {int(ceil(($tap_x - [um [$core xMin]]) / $pitch))}]

set net clk
set trunk {}
for {set k 0} {$k <= $count} {incr k} {
    set x [expr {$tap_x - ($count - $k) * $pitch}]
    set name [expr {$k == $count ? "clk_tap" : "clk_trunk_$k"}]
    set buffer [insert_buffer -buffer_cell $::env(CTS_TRUNK_CELL) -net $net \
        -location [list $x $trunk_y] -buffer_name $name -net_name $name]
    lappend trunk $buffer
    set net [get_name [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]]
}
set tap_net $net
puts [format "cts: clk trunk of %d buffers from the west pin to x = %.0f um" [llength $trunk] $tap_x]
detailed_placement
set_dont_touch $trunk

# Each lane's read-strip clock gate gets its own tree, built first, so that
# the clk tree sees the delay behind every gate and feeds the gates early.
set gated {}
foreach inst [$block getInsts] {
    if {[string match sky130_fd_sc_hd__*dlclkp* [[$inst getMaster] getName]]} {
        lappend gated [[[$inst findITerm GCLK] getNet] getName]
    }
}

# Without -no_tree_balance the builder delays a whole tree to spare hold
# buffers, which put the read strips 3.5 ns behind the other clk registers.
estimate_parasitics -placement
clock_tree_synthesis -clk_nets $gated -max_skew $::env(CTS_MAX_SKEW) -no_tree_balance
clock_tree_synthesis -clk_nets [list $tap_net pclk] -max_skew $::env(CTS_MAX_SKEW) -no_tree_balance
detailed_placement

# Port budgets count from the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
report_stage_timing cts_before_repair

# setup at the slow corner, hold at the fast one
repair_timing -setup
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew > $::env(REPORTS)/cts.skew.txt
report_clock_latency >> $::env(REPORTS)/cts.skew.txt
report_stage_timing cts
report_design_area
save_stage
