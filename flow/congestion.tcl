# Global-route estimate and the wires across the cut west of the crossbar
source flow/common.tcl
load_stage

set block [ord::get_db_block]
set tech [ord::get_db_tech]

foreach {layer adjust} $::env(ROUTE_ADJUST) {
    set_global_routing_layer_adjustment $layer $adjust
}
global_route -allow_congestion -congestion_report_file $::env(REPORTS)/congestion.rpt

# The cut runs north to south just west of the crossbar cells, over the north band.
set crossbar_x {}
set band_y0 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set band_y0 [expr {max($band_y0, [[$inst getBBox] yMax] + [dbu $::env(MACRO_HALO)])}]
    } elseif {[string match u_crossbar.* [$inst getName]]} {
        lappend crossbar_x [[$inst getBBox] xMin]
    }
}
if {![llength $crossbar_x]} {
    error "no u_crossbar cells to find the cut by"
}
set crossbar_x [lsort -integer $crossbar_x]
set band_y1 [[$block getCoreArea] yMax]

# Cuts at the crossbar's western tenth and twentieth and at the block's
# middle; the first is the one the track budget was written for.
set count [llength $crossbar_x]
set cuts [list [lindex $crossbar_x [expr {$count / 10}]] [lindex $crossbar_x [expr {$count / 20}]] \
    [expr {([[$block getCoreArea] xMin] + [[$block getCoreArea] xMax]) / 2}]]

# nets whose route guides cross each cut, by horizontal layer
set crossing {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set layer [$guide getLayer]
        if {[$layer getDirection] ne "HORIZONTAL"} continue
        if {[$box yMax] <= $band_y0 || [$box yMin] >= $band_y1} continue
        foreach cut $cuts {
            if {[$box xMin] < $cut && [$box xMax] > $cut} {
                dict set crossing $cut [$layer getName] [$net getName] 1
            }
        }
    }
}

set report [open $::env(REPORTS)/cut.txt w]
puts $report [format "north band %.1f to %.1f um" [um $band_y0] [um $band_y1]]
puts $report [format "%-9s %-6s %8s %8s %7s" cut layer wires tracks usage]
foreach cut $cuts {
    set total_wires 0
    set total_tracks 0
    foreach grid [$block getTrackGrids] {
        set layer [$grid getTechLayer]
        if {[$layer getDirection] ne "HORIZONTAL"} continue
        if {[$layer getRoutingLevel] > [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]} continue
        set tracks 0
        foreach y [$grid getGridY] {
            if {$y > $band_y0 && $y < $band_y1} { incr tracks }
        }
        set name [$layer getName]
        set wires [expr {[dict exists $crossing $cut $name] ? [dict size [dict get $crossing $cut $name]] : 0}]
        puts $report [format "%-9.1f %-6s %8d %8d %6.1f%%" [um $cut] $name $wires $tracks [expr {100.0 * $wires / $tracks}]]
        incr total_wires $wires
        incr total_tracks $tracks
    }
    puts $report [format "%-9.1f %-6s %8d %8d %6.1f%%" [um $cut] all $total_wires $total_tracks [expr {100.0 * $total_wires / $total_tracks}]]
    if {$cut == [lindex $cuts 0]} {
        puts [format "congestion: %d wires cross the cut west of the crossbar (x = %.0f um) on %d tracks (%.1f%%)" \
            $total_wires [um $cut] $total_tracks [expr {100.0 * $total_wires / $total_tracks}]]
    }
}
close $report
