# Diodes for the antenna faults that the router's own check does not count
set ::clock_tree_built 1
source flow/common.tcl
load_stage

set block [ord::get_db_block]
set db [ord::get_db]

# Faults from the side-area check of the routed layout: net, gate pin,
# layer, ratio and which rule
set faults {}
set file [open $::env(ANTENNA_REPORT)]
set net ""
set pin ""
set layer ""
set ratio 0
foreach line [split [read $file] "\n"] {
    if {[regexp {^Net: (\S+)} $line -> net]} continue
    if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} continue
    if {[regexp {^\s+Layer: (\S+)} $line -> layer]} continue
    if {[regexp {Partial area ratio:\s+([0-9.]+)} $line -> ratio]} continue
    if {[regexp {Required ratio:\s+[0-9.]+ \((Side area|Gate area)\) \(VIOLATED\)} $line -> rule]} {
        lappend faults [list $net [string map {\\ ""} $pin] $layer $ratio $rule]
    }
}
close $file

# ratio that a diffusion area allows on a layer, from the technology LEF's
# tables
proc lef_table {layer keyword} {
    set file [open $::env(TECH_LEF)]
    set current ""
    set table ""
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
            set current $name
        } elseif {$current eq $layer && [regexp "$keyword PWL (.*) ;" $line -> points]} {
            set table [regexp -all -inline {[-0-9.]+} $points]
            break
        }
    }
    close $file
    if {$table eq ""} {
        error "antenna_eco: no $keyword table for $layer in the technology LEF"
    }
    return $table
}

proc allowed {table area} {
    set points {}
    foreach {x y} $table { lappend points [list $x $y] }
    set last [lindex $points end]
    if {$area >= [lindex $last 0]} { return [lindex $last 1] }
    for {set i 1} {$i < [llength $points]} {incr i} {
        lassign [lindex $points [expr {$i - 1}]] x0 y0
        lassign [lindex $points $i] x1 y1
        if {$area <= $x1} {
            return [expr {$y0 + ($area - $x0) * ($y1 - $y0) / ($x1 - $x0)}]
        }
    }
}

set diode [$db findMaster $::env(DIODE_CELL)]
set diode_area ""
set file [open $::env(SC_LEF)]
set inside 0
while {[gets $file line] >= 0} {
    if {[regexp {^MACRO (\S+)} $line -> name]} {
        set inside [expr {$name eq $::env(DIODE_CELL)}]
    } elseif {$inside && [regexp {ANTENNADIFFAREA\s+([0-9.]+)} $line -> diode_area]} {
        break
    }
}
close $file
if {$diode_area eq ""} {
    error "antenna_eco: no diffusion area for $::env(DIODE_CELL)"
}

puts "antenna_eco: [llength $faults] faults in the side-area check"
# Decaps go too, not only the fill cells that remove_fillers takes, so that
# the slew repair below has room for its buffers.
set fill_masters $::env(FILL_CELLS)
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $fill_masters} {
        odb::dbInst_destroy $inst
    }
}
global_route -start_incremental

# Each fault gets as many diodes beside its gate pin as the table needs, with
# the margin of the flow settings on top.
set placed {}
set touched {}
foreach fault $faults {
    lassign $fault net_name pin_name layer ratio rule
    set keyword [expr {$rule eq "Side area" ? "ANTENNADIFFSIDEAREARATIO" : "ANTENNADIFFAREARATIO"}]
    set table [lef_table $layer $keyword]
    set target [expr {$ratio * (1 + $::env(ANTENNA_MARGIN) / 100.0)}]
    set count 1
    while {[allowed $table [expr {$count * $diode_area}]] < $target} {
        incr count
    }
    set net [$block findNet $net_name]
    set iterm [$block findITerm $pin_name]
    if {$net eq "NULL" || $iterm eq "NULL"} {
        error "antenna_eco: no net $net_name or pin $pin_name"
    }
    set box [$iterm getBBox]
    set index 0
    for {set i 0} {$i < $count} {incr i} {
        while {[$block findInst "antenna_eco_${net_name}_$index"] ne "NULL"} {
            incr index
        }
        set inst [odb::dbInst_create $block $diode "antenna_eco_${net_name}_$index"]
        $inst setLocation [$box xMin] [$box yMin]
        $inst setPlacementStatus PLACED
        set held [$net isDoNotTouch]
        $net setDoNotTouch 0
        [$inst findITerm DIODE] connect $net
        $net setDoNotTouch $held
        lappend placed $inst
    }
    lappend touched $net
    puts [format "antenna_eco: %s at %s, %s ratio %.0f, %d diodes" $net_name $pin_name $layer $ratio $count]
}

# Only the diodes move: every other cell is locked while they are legalized.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $placed $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
global_connect

foreach net $touched {
    odb::dbWire_destroy [$net getWire]
}
foreach {layer adjust} $::env(ROUTE_ADJUST) {
    set_global_routing_layer_adjustment $layer $adjust
}
global_route -end_incremental

detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $::env(REPORTS)/antenna_eco.drc.rpt -verbose 1

# The diodes and the new routes load the nets again, so slew is repaired on
# the result. A buffer that this adds can bring a new antenna fault, which the
# next round's check finds.
repair_routed_slew antenna_eco
repair_routed_setup antenna_eco

# A hold buffer of the timing repair can drive a long net, as one did into an
# output buffer at 1.24 ns, so slew is repaired once more.
repair_routed_slew antenna_eco

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

set antennas [check_antennas -report_file $::env(REPORTS)/antenna_eco.antenna.txt]
set file [open $::env(REPORTS)/antenna_eco.drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $file]]
close $file
puts "antenna_eco: [llength $placed] diodes, $markers router violations, $antennas antenna violations"
report_design_area
save_stage

if {$markers || $antennas} {
    error "antenna_eco: the layout is not clean"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(STAGE_OUTPUT).spef
read_spef $::env(STAGE_OUTPUT).spef
report_stage_timing antenna_eco

# slew and load at max RC, as sign-off extracts them
extract_parasitics -ext_model_file $::env(MAX_RC_RULES)
write_spef $::env(STAGE_OUTPUT).max.spef
read_spef $::env(STAGE_OUTPUT).max.spef
unset_case_analysis [get_ports {scan_en scan_mode}]
set counts {}
foreach check {max_slew max_capacitance} {
    set report $::env(REPORTS)/antenna_eco.$check.txt
    report_check_types -$check -violators > $report
    set file [open $report]
    lappend counts [regexp -all -line {VIOLATED} [read $file]]
    close $file
}
puts [format "antenna_eco: %d slew and %d capacitance violations at max RC" {*}$counts]
