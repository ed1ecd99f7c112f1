# Metal-only change: rewire free spares by a gate-level patch and route the changed nets, no cell added
source flow/common.tcl
load_stage

set block [ord::get_db_block]
set reach [dbu $::env(SPARE_REACH)]
set weak_reach [dbu $::env(METAL_WEAK_REACH)]

# A dry run maps and connects the patch on the layout given and routes the
# changed nets globally, then reports their slew and load at ss. It writes
# nothing back.
set dry [expr {[info exists ::env(METAL_DRY_RUN)] && $::env(METAL_DRY_RUN)}]

proc plain {name} {
    string map {\\ ""} $name
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc centroid {points} {
    set count [llength $points]
    list [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / $count}] \
        [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / $count}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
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
    plain [$inst getName]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { error "metal: [inst_name $inst]/$pin has no net" }
    return $net
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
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

# Spares by cluster, kind and drive. Kind and drive are those of the cell,
# since a repair of the base layers may have resized a spare since it was
# named.
set spares {}
set resized {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_([a-z0-9]+)_\d+_(.+)$} [$inst getName] -> cluster named]} continue
    if {![regexp {__(([a-z0-9]+)_(\d+))$} [[$inst getMaster] getName] -> cell kind drive]} continue
    lappend spares [list $inst $cluster $kind $drive]
    if {$cell ne $named} { dict lappend resized "$named to $cell" [$inst getName] }
}
dict for {change names} $resized {
    puts "metal: [llength $names] spares resized from $change in the base layers, [join [lrange $names 0 2] {, }]"
}

proc candidates {kind cluster least} {
    global spares taken
    set found {}
    foreach spare $spares {
        lassign $spare inst spare_cluster spare_kind drive
        if {$spare_kind ne $kind || $drive < $least || ![regexp "^($cluster)\$" $spare_cluster]} continue
        if {[dict exists $taken [$inst getName]] || ![free $inst]} continue
        lappend found $inst
    }
    return $found
}

proc use {inst distance} {
    global taken used
    $inst setDoNotTouch 0
    dict set taken [$inst getName] 1
    lappend used [list [$inst getName] [format %.1f [um $distance]]]
}

# Nearest free spare of a kind and of drive least or more, within reach of
# a point, or anywhere in its cluster with limit any.
set taken {}
set used {}
proc take {kind point cluster {least 1} {limit ""}} {
    global reach
    set bound [expr {$limit eq "any" ? "Inf" : $reach}]
    set best ""
    foreach inst [candidates $kind $cluster $least] {
        set distance [distance [center $inst] $point]
        if {$distance <= $bound && ($best eq "" || $distance < [lindex $best 1])} {
            set best [list $inst $distance]
        }
    }
    if {$best eq ""} {
        set where [format "within %s um of (%.0f, %.0f)" $::env(SPARE_REACH) [um [lindex $point 0]] [um [lindex $point 1]]]
        error "metal: no free $kind spare of drive $least or more in cluster $cluster[expr {$limit eq "any" ? "" : " $where"}]"
    }
    use {*}$best
    lindex $best 0
}

# one spare for each point, nearest pairs first
proc take_each {kind points cluster {least 1}} {
    global reach
    set pairs {}
    foreach inst [candidates $kind $cluster $least] {
        set index 0
        foreach point $points {
            set distance [distance [center $inst] $point]
            if {$distance <= $reach} { lappend pairs [list $distance $index $inst] }
            incr index
        }
    }
    set chosen {}
    set busy {}
    foreach pair [lsort -integer -index 0 $pairs] {
        lassign $pair distance index inst
        if {[dict exists $chosen $index] || [dict exists $busy $inst]} continue
        dict set chosen $index [list $inst $distance]
        dict set busy $inst 1
    }
    set result {}
    for {set index 0} {$index < [llength $points]} {incr index} {
        if {![dict exists $chosen $index]} {
            error "metal: no free $kind spare of drive $least or more in cluster $cluster for point $index"
        }
        use {*}[dict get $chosen $index]
        lappend result [lindex [dict get $chosen $index] 0]
    }
    return $result
}

proc half_perimeter {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [center [$iterm getInst]] x y
        lappend xs $x
        lappend ys $y
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [$box xMin]
        lappend ys [$box yMin]
    }
    if {[llength $xs] < 2} { return 0 }
    expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

# Every net that gains or loses a pin is routed again. Its half-perimeter
# before the first edit is kept for the check of weak drivers.
set changed {}
set spread {}
proc connect {inst pin net} {
    global changed spread
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "metal: [inst_name $inst] has no pin $pin" }
    set old [$iterm getNet]
    foreach touched [list $old $net] {
        if {$touched ne "NULL" && ![dict exists $spread [$touched getName]]} {
            dict set spread [$touched getName] [half_perimeter $touched]
        }
    }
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
    global block changed
    if {[$block findNet $name] ne "NULL"} { error "metal: net $name exists" }
    set net [odb::dbNet_create $block $name]
    dict set changed $name 1
    return $net
}

# A net carried through a buffer of drive 4 or more in each cluster in turn,
# each the nearest to the last stage. Returns the far net.
proc relay {net point clusters name} {
    set index 0
    foreach cluster $clusters {
        set repeater [take buf $point $cluster 4 any]
        connect $repeater A $net
        set net [new_net ${name}_$index]
        connect $repeater X $net
        set point [center $repeater]
        incr index
    }
    return $net
}

# clock gate behind a flop, through the clock buffers of its tree
proc gate_of {flop} {
    set net [[$flop findITerm CLK] getNet]
    while 1 {
        set output [driver $net]
        if {$output eq ""} { error "metal: no clock gate behind [inst_name $flop]" }
        set inst [$output getInst]
        set cell [[$inst getMaster] getName]
        if {[string match *dlclkp* $cell]} { return $inst }
        set input [$inst findITerm A]
        if {$input eq "NULL"} { error "metal: [inst_name $flop] is clocked by $cell" }
        set net [$input getNet]
    }
}

foreach {layer adjust} $::env(ROUTE_ADJUST) {
    set_global_routing_layer_adjustment $layer $adjust
}
global_route -start_incremental
source $::env(METAL_PATCH)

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
        set output [driver $net]
        if {$count == 1 && $output ne ""} {
            set source [center [$output getInst]]
            set far [lindex [lsort -integer -decreasing -index 0 [lmap iterm $loads {
                list [distance [center [$iterm getInst]] $source] $iterm
            }]] 0 1]
            set loads [list $far]
        } elseif {$count == 1} {
            set loads [lrange $loads 0 0]
        }
        foreach iterm $loads {
            connect [take diode [center [$iterm getInst]] {adm|link|m[0-9]+|read[0-9]+|channel[0-9][a-c]}] DIODE $net
        }
    }
}

# A driver of drive 2 or less may carry a changed net no further than
# METAL_WEAK_REACH. On a net of the base layers only the half-perimeter that
# the patch adds counts, since the rest was signed off with the base. Tie
# cells are left out because their nets never switch.
set nets [lsort [dict keys $changed]]
set spans {}
set weak {}
foreach name $nets {
    set net [$block findNet $name]
    set span [expr {[half_perimeter $net] - ([dict exists $spread $name] ? [dict get $spread $name] : 0)}]
    dict set spans $name $span
    set output [driver $net]
    if {$output eq "" || $span <= $weak_reach} continue
    set cell [[[$output getInst] getMaster] getName]
    if {[string match *__conb_* $cell] || ![regexp {_(\d+)$} $cell -> drive] || $drive > 2} continue
    puts [format "metal: %s, driven by %s (%s), reaches %.0f um further" $name [inst_name [$output getInst]] $cell [um $span]]
    lappend weak $name
}
if {[llength $weak]} {
    error "metal: [llength $weak] nets with a driver of drive 2 or less reach further than $::env(METAL_WEAK_REACH) um"
}

# Clock and grid nets keep their wires, and a changed net with pins has
# exactly one driver.
foreach name $nets {
    set net [$block findNet $name]
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
        error "metal: $name is a [string tolower [$net getSigType]] net and must not change"
    }
    set drivers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { incr drivers }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { incr drivers }
    }
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$drivers > 1 || ($drivers == 0 && $pins > 0)} { error "metal: $name has $drivers drivers" }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
if {!$dry} {
    set handle [open $::env(METAL_NETS) w]
    puts $handle [join $nets "\n"]
    close $handle
}

puts "metal: [llength $used] spares used, [llength $nets] nets to route"
global_route -end_incremental

if {$dry} {
    # The estimate takes each layer's resistance and capacitance from the
    # max-RC extraction rules (MAX_RC_RULES), for a wire with no neighbour
    # in reach, over the layer below and under the layer above. On the 111
    # pins of the first marker layout's changed nets that extraction at max
    # RC put over the 0.75 ns limit, this estimate on their global routes
    # read 0.86 to 1.29 times the extracted slew, 1.03 in the median, so a
    # dry run's 0.625 ns stays under the limit after extraction. Nets outside
    # the change carry no parasitics here.
    set handle [open $::env(MAX_RC_RULES)]
    set rules [split [read $handle] "\n"]
    close $handle
    set tech [ord::get_db_tech]
    set lowest [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
    set highest [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
    foreach layer [$tech getLayers] {
        set level [$layer getRoutingLevel]
        if {$level < $lowest || $level > $highest} continue
        set start [lsearch -exact $rules "Metal $level OVER [expr {$level - 1}] UNDER [expr {$level + 1}]"]
        if {$start < 0 || ![regexp {^DIST count (\d+) width} [lindex $rules [expr {$start + 1}]] -> rows]} {
            error "metal: no rule for [$layer getName] between its neighbours in $::env(MAX_RC_RULES)"
        }
        lassign [lindex $rules [expr {$start + 1 + $rows}]] spacing coupling fringe resistance
        if {$coupling != 0} { error "metal: the rule for [$layer getName] ends on a coupled wire" }
        set capacitance [expr {2 * $fringe}]
        set_layer_rc -layer [$layer getName] -capacitance $capacitance -resistance $resistance
        puts [format "metal dry run: %s at %.3f fF and %.2f ohm per um" [$layer getName] [expr {$capacitance * 1e3}] [expr {$resistance * 1e3}]]
    }
    estimate_parasitics -global_routing
    unset_case_analysis [get_ports {scan_en scan_mode}]

    # worst slew and load on the changed nets, tie nets left out
    set report [open $::env(STAGE_OUTPUT).limits.txt w]
    set slew {0 none}
    set load {0 none}
    foreach name $nets {
        set output [driver [$block findNet $name]]
        if {$output ne "" && [string match *__conb_* [[[$output getInst] getMaster] getName]]} continue
        set net [get_nets -quiet $name]
        if {[llength $net] != 1} { error "metal: the timer finds no net $name" }
        report_check_types -max_slew -max_capacitance -net $net -corner slow -digits 4 > $::env(STAGE_OUTPUT).net.txt
        set handle [open $::env(STAGE_OUTPUT).net.txt]
        set text [read $handle]
        close $handle
        puts $report "$name\n$text"
        set check ""
        set rows 0
        foreach line [split $text "\n"] {
            if {$line eq "max slew"} { set check slew }
            if {$line eq "max capacitance"} { set check load }
            if {$check eq "" || ![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+ \((MET|VIOLATED)\)} $line -> pin limit value]} continue
            incr rows
            set figure [expr {$check eq "slew" ? $value : $value / $limit}]
            if {$figure > [lindex [set $check] 0]} { set $check [list $figure $pin] }
        }
        if {!$rows} {
            close $report
            error "metal: no slew or load check on $name, see $::env(STAGE_OUTPUT).limits.txt"
        }
    }
    close $report
    file delete $::env(STAGE_OUTPUT).net.txt

    set kinds {}
    foreach entry $used {
        regexp {^spare_[a-z0-9]+_\d+_(.+)$} [lindex $entry 0] -> kind
        dict incr kinds $kind
    }
    set longest [lindex [lsort -stride 2 -index 1 -integer -decreasing $spans] 0]
    puts "metal dry run: cells [join [lmap {kind count} [lsort -stride 2 $kinds] { list $kind $count }] {, }]"
    puts [format "metal dry run: longest leg %.0f um, %s" [um [dict get $spans $longest]] $longest]
    puts [format "metal dry run: worst slew %.3f ns, %s" {*}$slew]
    puts [format "metal dry run: worst capacitance %.2f of the limit, %s" {*}$load]
    set pass [expr {[lindex $slew 0] <= $::env(METAL_DRY_SLEW) && [lindex $load 0] <= $::env(METAL_DRY_LOAD)}]
    puts "metal dry run: [expr {$pass ? "PASS" : "FAIL"}]"
    exit 0
}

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
# From the third call on, the signal nets of the markers that are left lose
# their wires and are routed again from new guides: on the revision, calls
# on the same wires stalled at shorts by the SRAM's corners in the middle
# channel, as the ECO's did.
for {set call 1} {$call <= 6} {incr call} {
    detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
        -output_drc $::env(REPORTS)/metal.drc.rpt -verbose 1 {*}$::env(METAL_ROUTE_OPTIONS)
    set handle [open $::env(REPORTS)/metal.drc.rpt]
    set report [read $handle]
    close $handle
    set markers [regexp -all -line {^\s*violation type} $report]
    puts "metal: router call $call, $markers violations"
    if {!$markers} break
    if {$call < 2} continue
    set rerouted {}
    global_route -start_incremental
    foreach entry [lsort -unique [regexp -all -inline {net:\S+} $report]] {
        set net [$block findNet [string range $entry 4 end]]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        lappend rerouted [$net getName]
    }
    global_route -end_incremental
    puts "metal: [llength $rerouted] nets of the markers routed again"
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
