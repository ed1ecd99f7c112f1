# Detailed route, slew repair on the routed wires, fill and the checks
set ::clock_tree_built 1
source flow/common.tcl
load_stage

# met5 carries the grid alone
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $::env(REPORTS)/route.drc.rpt -verbose 1

# SRAM clock pins
# The tree builder balances the SRAM clock pins with the registers on
# estimated wires, and after routing some read clocks come out more than
# 0.5 ns ahead of the mean register arrival at ss. Each SRAM clock pin that
# is further ahead than SRAM_CLOCK_AHEAD gets one clock buffer beside it.
set block [ord::get_db_block]
foreach {layer ohms} $::env(VIA_RESISTANCE) {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(STAGE_OUTPUT).clock.spef
read_spef $::env(STAGE_OUTPUT).clock.spef

proc clock_arrival {pin} {
    with_output_to_variable text [list report_arrival -scene slow -digits 4 $pin]
    if {![regexp -line {^\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return ""
    }
    expr {($early + $late) / 2}
}
set total 0.0
set count 0
set sram_pins {}
foreach pin [all_registers -clock clk -clock_pins] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {[[$inst getMaster] isBlock]} {
        lappend sram_pins [list $inst [get_name $pin] $pin]
        continue
    }
    set time [clock_arrival $pin]
    if {$time eq ""} continue
    set total [expr {$total + $time}]
    incr count
}
set mean [expr {$total / $count}]
set added {}
foreach entry $sram_pins {
    lassign $entry inst pin_name pin
    set ahead [expr {$mean - [clock_arrival $pin]}]
    puts [format "route: %s/%s %.3f ns ahead of the mean register arrival" [$inst getName] $pin_name $ahead]
    if {$ahead <= $::env(SRAM_CLOCK_AHEAD)} continue
    set box [[$inst findITerm $pin_name] getBBox]
    set name [regsub -all {[^A-Za-z0-9]+} "[$inst getName]_$pin_name" _]_delay
    lappend added [insert_buffer -buffer_cell $::env(SRAM_CLOCK_CELL) -load_pins [list $pin] \
        -location [list [um [$box xMin]] [um [$box yMin]]] -buffer_name $name -net_name $name]
}
puts "route: [llength $added] clock buffers in front of SRAM clock pins"
if {[llength $added]} {
    foreach {layer adjust} $::env(ROUTE_ADJUST) {
        set_global_routing_layer_adjustment $layer $adjust
    }
    global_route -start_incremental
    set new {}
    foreach buffer $added {
        lappend new [$block findInst [get_full_name $buffer]]
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new $inst] < 0} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    global_connect
    foreach inst $new {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
        -output_drc $::env(REPORTS)/route.drc.rpt -verbose 1
}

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
