# Functional ECO of the revision on the routed base
set ::clock_tree_built 1
source flow/common.tcl
load_stage
source $::env(ECO_EDITS)

set block [ord::get_db_block]
set db [ord::get_db]

# Every connection change goes through here, so that the nets to route again
# are known.
set touched {}
# The clk reset tree's nets are dont_touch, which refuses the edit, so the
# flag is lifted for the edit alone.
proc attach {iterm net} {
    global touched
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set touched [$old getName] 1
        set held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $held
    }
    if {$net ne "NULL"} {
        set held [$net isDoNotTouch]
        $net setDoNotTouch 0
        $iterm connect $net
        $net setDoNotTouch $held
        dict set touched [$net getName] 1
    }
}

proc escaped {name} {
    string map {\[ \\\[ \] \\\]} $name
}

proc signal_iterms {inst} {
    lmap iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set iterm
    }
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# fill out, as in the antenna ECO
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} {
        odb::dbInst_destroy $inst
    }
}
set existing {}
foreach inst [$block getInsts] {
    dict set existing [$inst getName] 1
}
global_route -start_incremental

# registers by RTL name, and the free spares
set by_register {}
set free_spares {}
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    set master [[$inst getMaster] getName]
    if {[regexp {^spare_([a-z0-9]+)_} $name -> cluster]} {
        if {$cluster in $::env(ECO_SPARE_CLUSTERS) && $master ne "sky130_fd_sc_hd__conb_1"} {
            dict lappend free_spares $master $inst
        }
    } elseif {[regexp {^sky130_fd_sc_hd__s?e?df} $master]} {
        dict set by_register [lindex [split $name "\$"] 0] $inst
    }
}

# New registers are scan twins. They start at their sibling's place, move
# with the cone cells, and get their clock, reset, scan enable and chain
# once they have a place.
set new_cells {}
set new_flops {}
foreach entry $eco_registers {
    lassign $entry name instance_name cell d_key state
    if {$state ne "new"} continue
    set sibling_name ""
    foreach {prefix sibling_prefix} $::env(ECO_SIBLINGS) {
        set suffix [string range $name [string length $prefix] end]
        if {[string equal -length [string length $prefix] $prefix $name] && ($suffix eq "" || [string index $suffix 0] eq "\[")} {
            set sibling_name $sibling_prefix$suffix
        }
    }
    if {![dict exists $by_register $sibling_name]} {
        error "eco: no sibling register for $name (ECO_SIBLINGS gives '$sibling_name')"
    }
    set sibling [dict get $by_register $sibling_name]
    set twin [$db findMaster [regsub {__} $cell {__s}]]
    if {$twin eq "NULL"} {
        error "eco: no scan twin of $cell for $name"
    }
    set inst [odb::dbInst_create $block $twin [escaped $instance_name]]
    $inst setOrient [$sibling getOrient]
    $inst setLocation {*}[$sibling getLocation]
    $inst setPlacementStatus PLACED
    attach [$inst findITerm Q] [odb::dbNet_create $block [escaped $name]]
    dict set by_register $name $inst
    lappend new_cells $inst
    lappend new_flops [list $inst $sibling]
}

# boundary nets of the cones
foreach entry $eco_nets {
    lassign $entry key kind name pin
    switch $kind {
        new {
            set net [odb::dbNet_create $block $key]
        }
        port {
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL"} { error "eco: no port $name" }
            set net [$bterm getNet]
        }
        net {
            set net [$block findNet [escaped $name]]
            if {$net eq "NULL"} { set net [$block findNet $name] }
            if {$net eq "NULL"} { error "eco: no net $name in the layout" }
        }
        register {
            if {![dict exists $by_register $name]} { error "eco: no register $name in the layout" }
            set iterm [[dict get $by_register $name] findITerm $pin]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block [escaped $name]]
                attach $iterm $net
            }
        }
        instance {
            set inst [$block findInst [escaped $name]]
            if {$inst eq "NULL"} { set inst [$block findInst $name] }
            if {$inst eq "NULL"} { error "eco: no instance $name in the layout" }
            set net [[$inst findITerm $pin] getNet]
            if {$net eq "NULL"} { error "eco: $name/$pin drives no net in the layout" }
        }
        default {
            error "eco: unknown kind $kind of $key"
        }
    }
    set nets($key) $net
}

# cone cells
foreach entry $eco_cells {
    lassign $entry name master pins
    set cell [$db findMaster $master]
    if {$cell eq "NULL"} { error "eco: no cell $master" }
    set inst [odb::dbInst_create $block $cell $name]
    foreach {pin key} $pins {
        attach [$inst findITerm $pin] $nets($key)
    }
    lappend new_cells $inst
}

# changed registers take their new D
set old_d {}
foreach entry $eco_registers {
    lassign $entry name instance_name cell d_key state
    set d [[dict get $by_register $name] findITerm D]
    if {[$d getNet] ne "NULL"} {
        lappend old_d [$d getNet]
    }
    attach $d $nets($d_key)
}

# Dead logic goes, starting from the old D nets. A cell is dead once every
# output has lost its last load. Diodes are no load, and cells that drive
# nothing (repair hangs some on nets for antennas) go with the net they hang
# on.
proc kept {inst} {
    set master [[$inst getMaster] getName]
    if {[string match spare_* [$inst getName]] || [string match clk_reset_tree_* [$inst getName]] || [$inst isBlock] || [regexp {__(tapvpwrvgnd|diode|clk|s?e?df|dl[xr]|s?dlclkp)} $master]} {
        return 1
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 1 }
    }
    return 0
}

proc outputs {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend found [$iterm getNet]
        }
    }
    return $found
}

proc loads {net} {
    if {[llength [$net getBTerms]]} { return live }
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set inst [$iterm getInst]
        if {[string match *__diode* [[$inst getMaster] getName]]} continue
        if {[kept $inst] || [llength [outputs $inst]]} { return live }
        lappend found $inst
    }
    return $found
}

set removed {}
set queue $old_d
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[catch {$net getName}]} continue
    set hanging [loads $net]
    if {$hanging eq "live"} continue
    set drivers $hanging
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] }
    }
    foreach inst $drivers {
        if {[catch {$inst getName}] || [kept $inst]} continue
        set dead 1
        foreach output [outputs $inst] {
            if {$output ne $net && [loads $output] eq "live"} { set dead 0 }
        }
        if {!$dead} continue
        foreach iterm [signal_iterms $inst] {
            set input [$iterm getNet]
            if {$input eq "NULL"} continue
            dict set touched [$input getName] 1
            if {![$iterm isOutputSignal]} { lappend queue $input }
        }
        lappend removed [list [$inst getName] [[$inst getMaster] getName]]
        odb::dbInst_destroy $inst
    }
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        dict unset touched [$net getName]
        odb::dbNet_destroy $net
    }
}
set file [open $::env(REPORTS)/eco.removed.txt w]
foreach entry $removed { puts $file $entry }
close $file

# New cells start between the pins that they connect to, the drivers of
# their inputs and the loads of their outputs, over a few rounds. They are
# legalized later.
proc relax {cells start} {
    set movable {}
    foreach inst $cells {
        dict set movable $inst 1
        set position($inst) $start
    }
    for {set round 0} {$round < 20} {incr round} {
        foreach inst $cells {
            set sum_x 0.0
            set sum_y 0.0
            set count 0
            foreach iterm [signal_iterms $inst] {
                set net [$iterm getNet]
                if {$net eq "NULL"} continue
                set output [$iterm isOutputSignal]
                foreach other [$net getITerms] {
                    set other_inst [$other getInst]
                    if {$other_inst eq $inst || (!$output && ![$other isOutputSignal])} continue
                    lassign [expr {[dict exists $movable $other_inst] ? $position($other_inst) : [center $other_inst]}] x y
                    set sum_x [expr {$sum_x + $x}]
                    set sum_y [expr {$sum_y + $y}]
                    incr count
                }
                if {!$output && [llength [$net getBTerms]]} {
                    set box [[lindex [$net getBTerms] 0] getBBox]
                    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
                    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
                    incr count
                }
            }
            if {$count} {
                set position($inst) [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
            }
        }
    }
    set core [[ord::get_db_block] getCoreArea]
    foreach inst $cells {
        lassign $position($inst) x y
        set master [$inst getMaster]
        $inst setLocation [expr {max([$core xMin], min([$core xMax] - [$master getWidth], round($x - [$master getWidth] / 2)))}] \
            [expr {max([$core yMin], min([$core yMax] - [$master getHeight], round($y - [$master getHeight] / 2)))}]
        $inst setPlacementStatus PLACED
    }
}
set start [center [dict get $by_register [lindex $eco_registers 0 0]]]
relax $new_cells $start

# A new gate moves into a spare of its own cell only within
# ECO_SPARE_REACH, the nearest pairs first, since a spare further away would
# add wire to the admission loop. A new flop takes a free spare flop of its
# kind at any drive and distance, and the register's name. The strip's flops
# hang on the loop's own clock tap, while new flops put beside a sibling far
# off went onto slots' leaves 187 to 293 um away.
proc spare_kind {master} {
    if {[regexp {^(sky130_fd_sc_hd__s?e?df[a-z]+)_\d+$} $master -> kind]} { return $kind }
    return $master
}
set kinds {}
dict for {master spares} $free_spares {
    dict lappend kinds [spare_kind $master] {*}$spares
}
set pairs {}
foreach inst $new_cells {
    set master [[$inst getMaster] getName]
    set kind [spare_kind $master]
    if {![dict exists $kinds $kind]} continue
    set reach [expr {$kind eq $master ? [dbu $::env(ECO_SPARE_REACH)] : inf}]
    lassign [center $inst] x y
    set nearest ""
    foreach spare [dict get $kinds $kind] {
        lassign [center $spare] spare_x spare_y
        set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
        if {$distance <= $reach} {
            lappend pairs [list $distance $inst $spare]
        }
        if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
    }
    if {$kind ne $master} {
        puts [format "eco: %s starts %.0f um from the nearest spare flop" [string map {\\ ""} [$inst getName]] [um $nearest]]
    }
}
set used_spares {}
set taken {}
set chained_spares {}
foreach pair [lsort -integer -index 0 $pairs] {
    lassign $pair distance inst spare
    if {[dict exists $taken $inst] || [dict exists $taken $spare]} continue
    dict set taken $inst 1
    dict set taken $spare 1
    $spare setDoNotTouch 0
    # A spare flop keeps its clock, scan enable and place in its chain: its
    # next flop's scan input moves onto the register's output net.
    set flop [regexp {__s?e?df} [[$spare getMaster] getName]]
    set kept {}
    if {$flop} {
        set kept {CLK SCE SCD}
        set chain_net [[$spare findITerm Q] getNet]
        set q_net [[$inst findITerm Q] getNet]
        if {$chain_net ne "NULL"} {
            foreach load [$chain_net getITerms] {
                if {![$load isOutputSignal]} { attach $load $q_net }
            }
            foreach bterm [$chain_net getBTerms] {
                error "eco: spare [$spare getName] drives port [$bterm getName] directly"
            }
        }
    }
    foreach iterm [signal_iterms $spare] {
        if {[[$iterm getMTerm] getName] ni $kept} { attach $iterm NULL }
    }
    foreach iterm [signal_iterms $inst] {
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        attach $iterm NULL
        if {$net ne "NULL" && $pin ni $kept} {
            attach [$spare findITerm $pin] $net
        }
    }
    if {$flop} {
        dict set chained_spares $spare 1
    }
    set name [$inst getName]
    lappend used_spares [list [$spare getName] [string map {\\ ""} $name]]
    odb::dbInst_destroy $inst
    if {[regexp {__s?e?df} [[$spare getMaster] getName]]} {
        $spare rename $name
        dict set by_register [lindex [split [string map {\\ ""} $name] "\$"] 0] $spare
        set index [lsearch -index 0 $new_flops $inst]
        lset new_flops $index 0 $spare
    }
}
set kept_cells {}
foreach inst $new_cells {
    if {![dict exists $taken $inst]} { lappend kept_cells $inst }
}
set new_cells $kept_cells
relax $new_cells $start
foreach entry $used_spares {
    puts "eco: [lindex $entry 0] used for [lindex $entry 1]"
}
puts "eco: [llength $eco_registers] registers, [llength $eco_cells] cone cells, [llength $used_spares] spares used, [llength $removed] dead cells removed"

# Clock, reset and scan enable of a new flop come from the nearest flop of
# the base whose nets there start at the same clock, clock gate, reset and
# scan enable as the sibling's, and the new flop goes into the chain just
# ahead of it. The sibling itself may be far off, and its clock leaf would
# then take a long branch.
proc source_of {net} {
    global sources
    set key [$net getName]
    if {[info exists sources($key)]} { return $sources($key) }
    set found "undriven"
    foreach bterm [$net getBTerms] {
        set found "port [$bterm getName]"
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set input [$inst findITerm A]
        if {[regexp {__(clk)?(buf|inv|dlygate|dlymetal|bufbuf|clkdlybuf)} $master] && $input ne "NULL" && [$input getNet] ne "NULL"} {
            lassign [source_of [$input getNet]] kind where parity
            set flip [regexp {inv} $master]
            set found [list $kind $where [expr {$parity ^ $flip}]]
        } else {
            set found [list pin "[$inst getName]/[[$iterm getMTerm] getName]" 0]
        }
    }
    if {[llength $found] == 2} { lappend found 0 }
    set sources($key) $found
    return $found
}

proc flop_kind {inst} {
    lmap pin {CLK RESET_B SET_B SCE} {
        set iterm [$inst findITerm $pin]
        expr {$iterm eq "NULL" || [$iterm getNet] eq "NULL" ? "none" : [source_of [$iterm getNet]]}
    }
}

set anchors {}
foreach inst [$block getInsts] {
    if {![dict exists $existing [$inst getName]] || [string match spare_* [$inst getName]]} continue
    if {![regexp {^sky130_fd_sc_hd__s?e?df} [[$inst getMaster] getName]]} continue
    set scd [$inst findITerm SCD]
    if {$scd eq "NULL" || [$scd getNet] eq "NULL"} continue
    dict set anchors $inst [flop_kind $inst]
}
# One new flop a clock leaf at most: six new flops on one leaf took its
# clock slew to 158 ps at tt, over the 150 ps limit.
# A reset net of the tree takes at most ECO_RESET_LOADS new flops, within
# the reserve that its driver was sized with.
set used_anchors {}
set used_leaves {}
set reset_uses {}
foreach entry $new_flops {
    lassign $entry inst sibling
    set kind [flop_kind $sibling]
    lassign [center $inst] x y
    set best ""
    dict for {anchor anchor_kind} $anchors {
        if {$anchor_kind ne $kind || [dict exists $used_anchors $anchor]} continue
        set leaf [[$anchor findITerm CLK] getNet]
        if {$leaf ne "NULL" && [dict exists $used_leaves [$leaf getName]] && ![dict exists $chained_spares $inst]} continue
        set reset [$anchor findITerm RESET_B]
        if {$reset ne "NULL" && [$reset getNet] ne "NULL" && [dict exists $reset_uses [[$reset getNet] getName]]
            && [dict get $reset_uses [[$reset getNet] getName]] >= $::env(ECO_RESET_LOADS)} continue
        lassign [center $anchor] anchor_x anchor_y
        set distance [expr {abs($anchor_x - $x) + abs($anchor_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 1]} {
            set best [list $anchor $distance]
        }
    }
    if {$best eq ""} {
        error "eco: no flop of the base like [$sibling getName] for [$inst getName]"
    }
    set anchor [lindex $best 0]
    set reset [$anchor findITerm RESET_B]
    if {$reset ne "NULL" && [$reset getNet] ne "NULL"} {
        dict incr reset_uses [[$reset getNet] getName]
    }

    # a spare flop takes only its reset from the anchor
    if {[dict exists $chained_spares $inst]} {
        if {[source_of [[$inst findITerm CLK] getNet]] ne [lindex $kind 0]} {
            error "eco: spare [$inst getName] is not on the clock of [$sibling getName]"
        }
        foreach pin {RESET_B SET_B} {
            set from [$anchor findITerm $pin]
            set to [$inst findITerm $pin]
            if {$from ne "NULL" && $to ne "NULL"} { attach $to [$from getNet] }
        }
        puts [format "eco: %s keeps its spare's clock and chain, reset of %s" \
            [string map {\\ ""} [$inst getName]] [string map {\\ ""} [$anchor getName]]]
        continue
    }
    dict set used_anchors $anchor 1
    dict set used_leaves [[[$anchor findITerm CLK] getNet] getName] 1
    # A new flop in no spare is put beside its anchor, so that its clock
    # branch stays short; the data wires take the distance instead.
    if {[lsearch -exact $new_cells $inst] >= 0} {
        $inst setLocation {*}[$anchor getLocation]
    }
    foreach pin {CLK RESET_B SET_B SCE} {
        set from [$anchor findITerm $pin]
        set to [$inst findITerm $pin]
        if {($from eq "NULL") != ($to eq "NULL")} {
            error "eco: [$inst getName] and [$anchor getName] differ in pin $pin"
        }
        if {$from ne "NULL"} {
            attach $to [$from getNet]
        }
    }
    set anchor_scd [$anchor findITerm SCD]
    attach [$inst findITerm SCD] [$anchor_scd getNet]
    attach $anchor_scd [[$inst findITerm Q] getNet]
    puts [format "eco: %s on the clock leaf, reset and chain of %s, %.0f um away" \
        [string map {\\ ""} [$inst getName]] [string map {\\ ""} [$anchor getName]] [um [lindex $best 1]]]
}

# Only new cells move, and every cell of the base is locked while they are
# legalized. New cells keep a site free on each side, because they land in
# the busiest part of the north band and the router needs room for their
# pins there.
proc legalize {} {
    global existing
    set locked {}
    set new {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $existing [$inst getName]]} {
            lappend new [$inst getName]
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set_placement_padding -instances [get_cells $new] -left 1 -right 1
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# Repair of the new cells, and of the nets that the ECO changed or that lie
# in the fan-in of the changed registers, where buffers may take load off
# the base logic. Every other cell and net is kept from the resizer, and
# the cells of the base are locked too, because repair nudges neighbours to
# make room even with -skip_cell_moves. The admission loop and the read data
# keep the base's repair margins through the new logic, since the base part
# of their paths cannot change. Hold is repaired to a hair
# under 0, because base paths that meet hold narrowly would otherwise take
# buffers.
proc repair_new_cells {} {
    global base_cells existing touched eco_registers by_register
    set block [ord::get_db_block]
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [[$inst getMaster] getName]
    }
    set cone {}
    set queue {}
    foreach entry $eco_registers {
        lappend queue [[[dict get $by_register [lindex $entry 0]] findITerm D] getNet]
    }
    while {[llength $queue]} {
        set net [lindex $queue end]
        set queue [lrange $queue 0 end-1]
        if {$net eq "NULL" || [dict exists $cone [$net getName]]} continue
        dict set cone [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {__(s?e?df|dl[xr]|s?dlclkp)} [[$inst getMaster] getName]] || [$inst isBlock]} continue
            foreach input [signal_iterms $inst] {
                if {![$input isOutputSignal]} { lappend queue [$input getNet] }
            }
        }
    }
    set base_nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        if {[$net getSigType] eq "CLOCK"} {
            lappend base_nets [$net getName]
            continue
        }
        if {[dict exists $touched [$net getName]] || [dict exists $cone [$net getName]]} continue
        set changed 0
        foreach iterm [$net getITerms] {
            if {![dict exists $existing [[$iterm getInst] getName]]} {
                set changed 1
                break
            }
        }
        if {!$changed} { lappend base_nets [$net getName] }
    }
    set_dont_touch [get_cells $base_cells]
    set_dont_touch [get_nets $base_nets]
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact -sorted $base_cells [$inst getName]] >= 0} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    global_route -start_incremental
    unset_case_analysis [get_ports {scan_en scan_mode}]
    repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
    read_sdc $::env(SDC_FILE)
    with_loop_margin {
        repair_timing -setup -skip_cell_moves -skip_last_gasp
    }
    repair_timing -hold -hold_margin -0.001 -skip_cell_moves
    unset_dont_touch [get_cells $base_cells]
    unset_dont_touch [get_nets $base_nets]
    hold_reset_tree 1
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
            lappend changed $inst
        }
    }
    if {[llength $changed]} {
        legalize
        global_connect
    }
    set nets {}
    foreach inst $changed {
        foreach iterm [signal_iterms $inst] {
            if {[$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
        }
    }
    foreach net [lsort -unique $nets] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    return [llength $changed]
}

legalize
global_connect
foreach {layer adjust} $::env(ROUTE_ADJUST) {
    set_global_routing_layer_adjustment $layer $adjust
}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental

set base_cells {}
foreach inst [$block getInsts] {
    if {[dict exists $existing [$inst getName]] && ![$inst isDoNotTouch]} {
        lappend base_cells [$inst getName]
    }
}
set base_cells [lsort $base_cells]
estimate_parasitics -global_routing
report_stage_timing eco_placed
puts "eco: [repair_new_cells] cells added or resized by repair on the global routes"

# A call that leaves violations is followed by another, which goes on from
# its wires; on the rebuilt base one call left 24 of them.
# From the third call on, the nets of the markers that are left lose their
# wires and are routed again from new guides, since further calls on the
# same wires stalled at a few shorts above an SRAM's top edge.
proc route_clean {} {
    set block [ord::get_db_block]
    for {set call 1} {$call <= 6} {incr call} {
        detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
            -output_drc $::env(REPORTS)/eco.drc.rpt -verbose 1
        set file [open $::env(REPORTS)/eco.drc.rpt]
        set report [read $file]
        close $file
        set markers [regexp -all -line {^\s*violation type} $report]
        puts "eco: router call $call, $markers violations"
        if {!$markers} break
        if {$call < 2} continue
        set nets [lsort -unique [regexp -all -inline {net:\S+} $report]]
        global_route -start_incremental
        foreach entry $nets {
            set net [$block findNet [string range $entry 4 end]]
            if {$net ne "NULL" && [$net getWire] ne "NULL" && ![$net isSpecial]} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        global_route -end_incremental
        puts "eco: [llength $nets] nets of the markers routed again"
    }
}
route_clean

# again on the extracted layout, until repair changes nothing
foreach {layer ohms} $::env(VIA_RESISTANCE) {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
for {set round 1} {$round <= $::env(SLEW_ROUNDS)} {incr round} {
    extract_parasitics -ext_model_file $::env(MAX_RC_RULES)
    write_spef $::env(STAGE_OUTPUT).repair.spef
    read_spef $::env(STAGE_OUTPUT).repair.spef
    report_stage_timing eco_round$round
    set changed [repair_new_cells]
    puts "eco: round $round, $changed cells added or resized by repair"
    if {!$changed} break
    route_clean
}

# fill may close up to the new cells again
set new {}
foreach inst [$block getInsts] {
    if {![dict exists $existing [$inst getName]]} { lappend new [$inst getName] }
}
set_placement_padding -instances [get_cells $new] -left 0 -right 0

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

set antennas [check_antennas -report_file $::env(REPORTS)/eco.antenna.txt]
set file [open $::env(REPORTS)/eco.drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $file]]
close $file
puts "eco: $markers router violations, $antennas antenna violations"
save_stage

if {$markers} {
    error "eco: the layout is not clean"
}
