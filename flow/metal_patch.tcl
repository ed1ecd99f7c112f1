# Metal-only change: rewire free spares by a gate-level patch and route the changed nets, no cell added
source flow/common.tcl
load_stage

set block [ord::get_db_block]
set reach [dbu $::env(SPARE_REACH)]

# A dry run, on a layout without spares, only lists the cells that the patch
# asks for: each stands in as dry_<n>_<kind>_<x>_<y> and connects nothing.
set dry [expr {[info exists ::env(METAL_DRY_RUN)] && $::env(METAL_DRY_RUN)}]
set needs {}
proc dry_cell {kind point cluster} {
    global needs
    lassign $point x y
    set name "dry_[llength $needs]_${kind}_${x}_$y"
    lappend needs [list $kind $cluster $x $y]
    return $name
}

proc plain {name} {
    string map {\\ ""} $name
}

proc center {inst} {
    if {[regexp {^dry_\d+_[a-z0-9]+_(-?\d+)_(-?\d+)$} $inst -> x y]} { return [list $x $y] }
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc midpoint {a b} {
    list [expr {([lindex $a 0] + [lindex $b 0]) / 2}] [expr {([lindex $a 1] + [lindex $b 1]) / 2}]
}

# middle of the channel east of SRAM k, where a wire crosses the SRAM row
proc channel_point {k} {
    global block
    set srams {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend srams [list [[$inst getBBox] xMin] $inst] }
    }
    set srams [lmap entry [lsort -integer -index 0 $srams] { lindex $entry 1 }]
    set west [[lindex $srams $k] getBBox]
    set east [[lindex $srams [expr {$k + 1}]] getBBox]
    list [expr {([$west xMax] + [$east xMin]) / 2}] [expr {([$west yMin] + [$west yMax]) / 2}]
}

# registers by RTL name
set registers {}
foreach inst [$block getInsts] {
    if {[regexp {__s?e?df} [[$inst getMaster] getName]]} {
        dict set registers [lindex [split [plain [$inst getName]] "\$"] 0] $inst
    }
}

proc register {name} {
    global registers
    if {![dict exists $registers $name]} { error "metal: no register $name" }
    dict get $registers $name
}

proc inst_name {inst} {
    if {[string match dry_* $inst]} { return $inst }
    plain [$inst getName]
}

proc pin_net {inst pin} {
    if {[string match dry_* $inst]} { return "dry_net" }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { error "metal: [plain [$inst getName]]/$pin has no net" }
    return $net
}

proc tied {iterm} {
    set net [$iterm getNet]
    expr {$net ne "NULL" && [regexp {^spare_[a-z0-9]+_\d+_conb_1_(LO|HI)$} [$net getName]]}
}

# A spare is free while its data inputs are tied: D and RESET_B of a flop,
# GATE of a clock gate, every input of the others. Spares whose pins the
# router found shut in by held wires, listed in METAL_EXCLUDE, are passed
# over.
set excluded {}
if {[info exists ::env(METAL_EXCLUDE)] && [file exists $::env(METAL_EXCLUDE)]} {
    set handle [open $::env(METAL_EXCLUDE)]
    foreach name [split [read $handle] "\n"] {
        if {$name ne ""} { dict set excluded $name 1 }
    }
    close $handle
}

proc free {inst} {
    global excluded
    if {[dict exists $excluded [$inst getName]]} { return 0 }
    set cell [[$inst getMaster] getName]
    if {[regexp {__s?e?df} $cell]} {
        return [expr {[tied [$inst findITerm D]] && [tied [$inst findITerm RESET_B]]}]
    }
    if {[string match *dlclkp* $cell]} {
        return [tied [$inst findITerm GATE]]
    }
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL" && ![tied $iterm]} { return 0 }
    }
    return 1
}

# nearest free spare of a kind (any drive) within reach of a point
set taken {}
set used {}
proc take {kind point cluster {drive {\d+}}} {
    global block reach taken used dry
    if {$dry} { return [dry_cell $kind $point $cluster] }
    lassign $point x y
    set best ""
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![regexp "^spare_($cluster)_\\d+_${kind}_($drive)\$" $name]} continue
        if {[dict exists $taken $name] || ![free $inst]} continue
        lassign [center $inst] spare_x spare_y
        set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
        if {$distance <= $reach && ($best eq "" || $distance < [lindex $best 1])} {
            set best [list $inst $distance]
        }
    }
    if {$best eq ""} {
        error "metal: no free $kind spare of cluster $cluster within $::env(SPARE_REACH) um of ([um $x], [um $y])"
    }
    lassign $best inst distance
    $inst setDoNotTouch 0
    dict set taken [$inst getName] 1
    lappend used [list [$inst getName] [format %.1f [um $distance]]]
    return $inst
}

# one spare for each point, nearest pairs first
proc take_each {kind points cluster} {
    global block reach taken used dry
    if {$dry} { return [lmap point $points { dry_cell $kind $point $cluster }] }
    set pairs {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![regexp "^spare_($cluster)_\\d+_${kind}_\\d+\$" $name]} continue
        if {[dict exists $taken $name] || ![free $inst]} continue
        lassign [center $inst] spare_x spare_y
        set index 0
        foreach point $points {
            set distance [expr {abs($spare_x - [lindex $point 0]) + abs($spare_y - [lindex $point 1])}]
            if {$distance <= $reach} { lappend pairs [list $distance $index $inst] }
            incr index
        }
    }
    set chosen {}
    foreach pair [lsort -integer -index 0 $pairs] {
        lassign $pair distance index inst
        if {[dict exists $chosen $index] || [dict exists $taken [$inst getName]]} continue
        dict set chosen $index [list $inst $distance]
        dict set taken [$inst getName] 1
    }
    set result {}
    for {set index 0} {$index < [llength $points]} {incr index} {
        if {![dict exists $chosen $index]} {
            error "metal: no free $kind spare of cluster $cluster for point $index"
        }
        lassign [dict get $chosen $index] inst distance
        $inst setDoNotTouch 0
        lappend used [list [$inst getName] [format %.1f [um $distance]]]
        lappend result $inst
    }
    return $result
}

# An inverting stage from the nearest free gate that can serve as one, with
# its other inputs retied high through its own tie cell where low will not
# do: a nand2 (B high), an a21oi (A2 high, B1 low), an o21ai (B1 high, A2
# low) or an xor2 (B high), at drive 2 or more. A nor2 would do with its
# inputs as they are, but its pull-up is too weak for a long wire. Returns
# the cell with its input and output pins.
set inverting {inv {A Y {}} nand2 {A Y B} a21oi {A1 Y A2} o21ai {A1 Y B1} xor2 {A X B}}
proc take_inverter {point cluster} {
    global block dry inverting
    if {$dry} { return [list [dry_cell inv $point $cluster] A Y] }
    set best ""
    dict for {kind use} $inverting {
        if {[catch {take $kind $point $cluster {[2-9]|1[0-9]}} inst]} continue
        lassign [center $inst] x y
        set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
        if {$best ne ""} {
            if {$distance >= [lindex $best 1]} { release $inst; continue }
            release [lindex $best 0]
        }
        set best [list $inst $distance $use]
    }
    if {$best eq ""} { error "metal: no free inverting spare of cluster $cluster within $::env(SPARE_REACH) um" }
    lassign $best inst distance use
    lassign $use input output high_pins
    foreach pin $high_pins {
        set low [[$inst findITerm $pin] getNet]
        set high_name [regsub {_LO$} [$low getName] _HI]
        set high [$block findNet $high_name]
        if {$high eq "NULL"} {
            set tie [$block findInst [regsub {_HI$} $high_name ""]]
            set high [new_net $high_name]
            connect $tie HI $high
        }
        connect $inst $pin $high
    }
    return [list $inst $input $output]
}

# gives back a spare that take handed out and the caller did not use
proc release {inst} {
    global taken used
    dict unset taken [$inst getName]
    set index [lsearch -exact -index 0 $used [$inst getName]]
    set used [lreplace $used $index $index]
    $inst setDoNotTouch 1
}

# every net that gains or loses a pin is routed again
set changed {}
proc connect {inst pin net} {
    global changed dry
    if {$dry} return
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "metal: [plain [$inst getName]] has no pin $pin" }
    set old [$iterm getNet]
    # dont_touch refuses the edit, so it is lifted for the edit alone
    set objects [list $inst $net]
    if {$old ne "NULL"} { lappend objects $old }
    set flags [lmap object $objects { $object isDoNotTouch }]
    foreach object $objects { $object setDoNotTouch 0 }
    if {$old ne "NULL"} {
        dict set changed [$old getName] 1
        $iterm disconnect
    }
    $iterm connect $net
    foreach object $objects flag $flags { $object setDoNotTouch $flag }
    dict set changed [$net getName] 1
}

proc new_net {name} {
    global block changed dry
    if {$dry} { return "dry_net" }
    if {[$block findNet $name] ne "NULL"} { error "metal: net $name exists" }
    set net [odb::dbNet_create $block $name]
    dict set changed $name 1
    return $net
}

# clock gate behind a flop, through the clock buffers of its tree
proc gate_of {flop} {
    global dry dry_gate
    if {$dry} {
        if {![info exists dry_gate]} { set dry_gate [dry_cell sdlclkp [center $flop] gate] }
        return $dry_gate
    }
    set net [[$flop findITerm CLK] getNet]
    while 1 {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { error "metal: no clock gate behind [plain [$flop getName]]" }
        set cell [[$driver getMaster] getName]
        if {[string match *dlclkp* $cell]} { return $driver }
        set input [$driver findITerm A]
        if {$input eq "NULL"} { error "metal: [plain [$flop getName]] is clocked by $cell" }
        set net [$input getNet]
    }
}

if {!$dry} {
    foreach {layer adjust} $::env(ROUTE_ADJUST) {
        set_global_routing_layer_adjustment $layer $adjust
    }
    global_route -start_incremental
}
source $::env(METAL_PATCH)

if {$dry} {
    set by_kind {}
    foreach need $needs {
        lassign $need kind cluster x y
        puts [format "metal dry run: %s for %s at (%.0f, %.0f) um" $kind $cluster [um $x] [um $y]]
        dict incr by_kind $kind
    }
    dict for {kind count} $by_kind {
        puts "metal dry run: $count $kind"
    }
    puts "metal dry run: [llength $needs] cells"
    exit 0
}

# report and hand-over to the router
foreach entry $used {
    puts "metal: [lindex $entry 0] used, [lindex $entry 1] um from its anchor"
}
# A net with an antenna fault in an earlier round gets a free spare diode
# beside the load farthest from its driver, and beside every load once it
# faults again.
if {[info exists ::env(METAL_DIODES)] && [file exists $::env(METAL_DIODES)]} {
    set handle [open $::env(METAL_DIODES)]
    set faults {}
    foreach name [split [read $handle] "\n"] {
        if {$name ne ""} { dict incr faults $name }
    }
    close $handle
    dict for {name count} $faults {
        set net [$block findNet $name]
        if {$net eq "NULL"} { error "metal: no net $name for a diode" }
        set loads [lmap iterm [$net getITerms] {
            if {[$iterm isOutputSignal] || [[[$iterm getInst] getMaster] getName] eq "sky130_fd_sc_hd__diode_2"} continue
            set iterm
        }]
        if {$count == 1} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver [center [$iterm getInst]] }
            }
            if {$driver ne ""} {
                set far [lindex [lsort -integer -decreasing -index 0 [lmap iterm $loads {
                    lassign [center [$iterm getInst]] x y
                    list [expr {abs($x - [lindex $driver 0]) + abs($y - [lindex $driver 1])}] $iterm
                }]] 0 1]
                set loads [list $far]
            } else {
                set loads [lrange $loads 0 0]
            }
        }
        foreach iterm $loads {
            connect [take diode [center [$iterm getInst]] {[a-z0-9]+}] DIODE $net
        }
    }
}

# Clock and grid nets keep their wires, and a changed net has one driver.
set nets [lsort [dict keys $changed]]
foreach name $nets {
    set net [$block findNet $name]
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
        error "metal: $name is a [string tolower [$net getSigType]] net and must not change"
    }
    set drivers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { incr drivers }
    }
    if {$drivers > 1} { error "metal: $name has $drivers drivers" }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
set handle [open $::env(METAL_NETS) w]
puts $handle [join $nets "\n"]
close $handle

puts "metal: [llength $used] spares used, [llength $nets] nets to route"
global_route -end_incremental

# Clock nets are held: their wires become special wires, which the router
# never moves, and are taken off again before the DEF is written, so that
# the clock nets come back from the base layers' own DEF.
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set held {}
foreach net [$block getNets] {
    if {[$net isSpecial] || !([$net getSigType] eq "CLOCK" || [string match *clk* [$net getName]])} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set special [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            odb::dbSBox_create $special $via {*}[$shape getViaXY] NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    lappend held [$net getName]
}
set handle [open $::env(STAGE_OUTPUT).clocks w]
puts $handle [join $held "\n"]
close $handle

# Only the changed nets lack wires, so the router routes them and moves
# other wires only where they are in the way. A call that leaves violations
# is followed by another. METAL_ROUTE_OPTIONS may ask it to cure antennas by
# metal alone, since no cell may be added.
set cells [llength [$block getInsts]]
for {set call 1} {$call <= 3} {incr call} {
    detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
        -output_drc $::env(REPORTS)/metal.drc.rpt -verbose 1 {*}$::env(METAL_ROUTE_OPTIONS)
    set handle [open $::env(REPORTS)/metal.drc.rpt]
    set markers [regexp -all -line {^\s*violation type} [read $handle]]
    close $handle
    puts "metal: router call $call, $markers violations"
    if {!$markers} break
}
if {[llength [$block getInsts]] != $cells} {
    error "metal: the router changed the cell count from $cells to [llength [$block getInsts]]"
}
set antennas 0
set handle [open $::env(STAGE_OUTPUT).antenna w]
foreach name $nets {
    set faults [check_antennas -net $name]
    if {$faults} { puts $handle $name }
    incr antennas $faults
}
close $handle
puts "metal: $markers router violations, $antennas antenna violations, [llength $held] clock nets held"
foreach name $held {
    set net [$block findNet $name]
    foreach special [$net getSWires] { odb::dbSWire_destroy $special }
    $net clearSpecial
}

# The DEF carries no properties, so the floorplan's own areas go beside it
# for the database that is read back.
set handle [open $::env(STAGE_OUTPUT).properties w]
foreach name {floorplan_cell_area floorplan_macro_area} {
    set property [odb::dbDoubleProperty_find $block $name]
    if {$property eq "NULL"} { error "metal: the base layers hold no $name" }
    puts $handle "$name [$property getValue]"
}
close $handle

# The DEF carries no dont_touch, so its cells are listed for the database
# that is read back.
set handle [open $::env(STAGE_OUTPUT).dont_touch w]
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} { puts $handle [$inst getName] }
}
close $handle
write_def $::env(STAGE_OUTPUT).def
if {$markers || $antennas} { error "metal: the changed nets are not clean" }
puts "stage $::env(STAGE) done"
