# Routing of the changed nets of a metal-only change, every other net held
source flow/common.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(STAGE_INPUT)
set_layers

set block [ord::get_db_block]
set file [open $::env(METAL_NETS)]
set changed {}
foreach name [split [read $file] "\n"] {
    if {$name eq ""} continue
    if {[$block findNet $name] eq "NULL"} {
        error "metal_route: no net $name in $::env(STAGE_INPUT)"
    }
    dict set changed $name 1
}
close $file

# Signal nets with a wire within METAL_SOFT_WINDOW um of a pin of a changed
# net ("all": every signal net) keep their wires as they are but stay free,
# so that the router may move them aside where the change is crowded. Clock
# nets are always held.
set bin [dbu 20]
set all_soft [expr {$::env(METAL_SOFT_WINDOW) eq "all"}]
set window [expr {$all_soft ? 0 : [dbu $::env(METAL_SOFT_WINDOW)]}]
set windows {}
if {!$all_soft} {
    foreach name [dict keys $changed] {
        foreach iterm [[$block findNet $name] getITerms] {
            set box [$iterm getBBox]
            set area [list [expr {[$box xMin] - $window}] [expr {[$box yMin] - $window}] \
                [expr {[$box xMax] + $window}] [expr {[$box yMax] + $window}]]
            for {set i [expr {[lindex $area 0] / $bin}]} {$i <= [lindex $area 2] / $bin} {incr i} {
                for {set j [expr {[lindex $area 1] / $bin}]} {$j <= [lindex $area 3] / $bin} {incr j} {
                    dict lappend windows $i,$j $area
                }
            }
        }
    }
}
set areas [concat {*}[dict values $windows]]
proc near_change {wire} {
    global windows bin shape shapes areas all_soft
    if {$all_soft} { return 1 }
    set box [$wire getBBox]
    set near 0
    foreach area $areas {
        lassign $area ax0 ay0 ax1 ay1
        if {[$box xMax] >= $ax0 && [$box xMin] <= $ax1 && [$box yMax] >= $ay0 && [$box yMin] <= $ay1} {
            set near 1
            break
        }
    }
    if {!$near} { return 0 }
    $shapes begin $wire
    while {[$shapes next $shape]} {
        set x0 [$shape xMin]; set y0 [$shape yMin]; set x1 [$shape xMax]; set y1 [$shape yMax]
        for {set i [expr {$x0 / $bin}]} {$i <= $x1 / $bin} {incr i} {
            for {set j [expr {$y0 / $bin}]} {$j <= $y1 / $bin} {incr j} {
                if {![dict exists $windows $i,$j]} continue
                foreach area [dict get $windows $i,$j] {
                    lassign $area ax0 ay0 ax1 ay1
                    if {$x1 >= $ax0 && $x0 <= $ax1 && $y1 >= $ay0 && $y0 <= $ay1} { return 1 }
                }
            }
        }
    }
    return 0
}

# Held nets become special, their wires copied shape by shape into special
# wires. The router moves the regular wires of other nets to make way,
# whatever their wire type or dont_touch, but never a special wire.
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set held 0
set held_shapes 0
set soft {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[dict exists $changed [$net getName]]} {
        if {[$net getWire] ne "NULL"} {
            error "metal_route: changed net [$net getName] has wires in $::env(STAGE_INPUT)"
        }
        continue
    }
    set wire [$net getWire]
    set clock [expr {[$net getSigType] eq "CLOCK" || [string match *clk* [$net getName]]}]
    if {$wire ne "NULL" && !$clock && [near_change $wire]} {
        lappend soft [$net getName]
        continue
    }
    if {$wire ne "NULL"} {
        set special [odb::dbSWire_create $net ROUTED]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                odb::dbSBox_create $special $via {*}[$shape getViaXY] NONE
            } else {
                odb::dbSBox_create $special [$shape getTechLayer] \
                    [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
            incr held_shapes
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts "metal_route: $held nets held with $held_shapes shapes, [llength $soft] free beside the change, [dict size $changed] nets to route"
set handle [open $::env(STAGE_OUTPUT).soft w]
puts $handle [join $soft "\n"]
close $handle

set cells [llength [$block getInsts]]
global_route

# A call that leaves violations is followed by another, which goes on from
# its wires. METAL_ROUTE_OPTIONS may ask the router to cure antennas by
# metal alone, since no cell may be added.
for {set call 1} {$call <= 3} {incr call} {
    detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
        -output_drc $::env(REPORTS)/$::env(STAGE).drc.rpt -verbose 1 {*}$::env(METAL_ROUTE_OPTIONS)
    set file [open $::env(REPORTS)/$::env(STAGE).drc.rpt]
    set markers [regexp -all -line {^\s*violation type} [read $file]]
    close $file
    puts "metal_route: router call $call, $markers violations"
    if {!$markers} break
}

# Only wires go back into the patched DEF, so the cells must stay exactly as
# they are. A router that cures antennas with cells would break that.
if {[llength [$block getInsts]] != $cells} {
    error "metal_route: the routers changed the cell count from $cells to [llength [$block getInsts]]"
}

set antennas 0
set unrouted {}
set handle [open $::env(STAGE_OUTPUT).antenna w]
foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        lappend unrouted $name
    }
    set faults [check_antennas -net $name]
    if {$faults} { puts $handle $name }
    incr antennas $faults
}
close $handle
puts "metal_route: $markers router violations, $antennas antenna violations, [llength $unrouted] nets without wires"

# The held wires go before the DEF is written, because the writer refuses
# special wires of odd width, such as the short stubs at pins.
foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    foreach special [$net getSWires] {
        odb::dbSWire_destroy $special
    }
}
write_def $::env(STAGE_OUTPUT).routed.def

if {$markers || $antennas || [llength $unrouted]} {
    error "metal_route: the changed nets are not clean"
}
puts "stage $::env(STAGE) done"
