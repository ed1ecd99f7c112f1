# Holds a placed design and the flow's settings to the floorplan and scan targets
source flow/common.tcl
load_stage

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set failures 0
proc fail {message} {
    global failures
    puts "FAIL: $message"
    incr failures
}
proc note {message} {
    puts "check: $message"
}

set core [$block getCoreArea]
set die [$block getDieArea]
set core_w [um [$core dx]]
set core_h [um [$core dy]]
set macros {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } elseif {![regexp {tapvpwrvgnd|__fill_|__decap_} [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}

# utilization at the floorplan, from the netlist area that the floorplan recorded
set recorded [odb::dbDoubleProperty_find $block floorplan_cell_area]
if {$recorded eq "NULL"} {
    fail "the database holds no floorplan cell area"
} else {
    set area [expr {[$recorded getValue] + [[odb::dbDoubleProperty_find $block floorplan_macro_area] getValue]}]
    set utilization [expr {$area / ($core_w * $core_h)}]
    note [format "netlist utilization at floorplan %.2f%%, at most %.2f%%" [expr {100 * $utilization}] [expr {100 * $::env(CORE_UTILIZATION)}]]
    if {$utilization > $::env(CORE_UTILIZATION)} {
        fail [format "netlist utilization at floorplan %.4f is above %.4f" $utilization $::env(CORE_UTILIZATION)]
    }
}
set aspect [expr {$core_w / $core_h}]
note [format "core %.1f x %.1f um, aspect %.2f" $core_w $core_h $aspect]
if {abs($aspect / $::env(CORE_ASPECT) - 1) > 0.02} {
    fail [format "core aspect %.2f is not %.2f" $aspect $::env(CORE_ASPECT)]
}
note [format "placed utilization %.1f%%" [expr {100 * ($cell_area + $macro_area) / ($core_w * $core_h)}]]

# macro orientation and row
set rotated_height [um [[[lindex $macros 0] getMaster] getWidth]]
set north_room [expr {$core_h - $::env(SOUTH_BAND) - $rotated_height - 2 * $::env(MACRO_HALO)}]
set expected [expr {$north_room >= $::env(NORTH_BAND_MIN) ? "R270" : "MX"}]
set bottoms {}
foreach inst $macros {
    if {[$inst getOrient] ne $expected} {
        fail "[$inst getName] is [$inst getOrient], expected $expected"
    }
    lappend bottoms [[$inst getBBox] yMin]
}
if {[llength [lsort -unique $bottoms]] != 1} {
    fail "the SRAMs do not stand in one row"
}
note "[llength $macros] SRAMs $expected in one row"

# keep-outs: a hard halo round each SRAM and soft blockages in the channels
set halo [dbu $::env(MACRO_HALO)]
set soft 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} { incr soft }
}
foreach inst $macros {
    set box [$inst getBBox]
    set covered 0
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        set keep [$blockage getBBox]
        if {[$keep xMin] <= max([$box xMin] - $halo, [$core xMin]) && [$keep xMax] >= min([$box xMax] + $halo, [$core xMax])
            && [$keep yMin] <= max([$box yMin] - $halo, [$core yMin]) && [$keep yMax] >= min([$box yMax] + $halo, [$core yMax])} {
            set covered 1
        }
    }
    if {!$covered} {
        fail "[$inst getName] has no keep-out of $::env(MACRO_HALO) um"
    }
}
if {$expected eq "R270" && $soft < [llength $macros] - 1} {
    fail "$soft soft blockages for [llength $macros] SRAMs, expected one a channel"
}
note "$soft soft blockages in the channels"

# pins: sides, layers and digitizer order
set north_x {}
set link_x {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        fail "port $name has no pin"
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    if {$layer ni {met2 met3}} {
        fail "port $name is on $layer"
    }
    if {[$box yMax] == [$die yMax]} {
        set side north
    } elseif {[$box yMin] == [$die yMin]} {
        set side south
    } elseif {[$box xMin] == [$die xMin]} {
        set side west
    } else {
        set side east
    }
    if {[string match dig_* $name]} {
        set want north
    } elseif {[string match link_frame* $name]} {
        set want south
    } else {
        set want west
    }
    if {$side ne $want} {
        fail "port $name is on the $side side, expected $want"
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {[regexp {^dig_data\[(\d+)\]$} $name -> bit]} {
        lappend north_x [list $bit $x]
    } elseif {$name in {dig_valid dig_half}} {
        lappend north_x [list [expr {$name eq "dig_valid" ? 395.5 : 395.6}] $x]
    } elseif {[string match link_frame* $name]} {
        lappend link_x $x
    }
}
set previous -1
foreach entry [lsort -real -index 0 $north_x] {
    if {[lindex $entry 1] <= $previous} {
        fail "digitizer pins leave slot order at bit [lindex $entry 0]"
        break
    }
    set previous [lindex $entry 1]
}
if {[llength $link_x]} {
    set mean [expr {[tcl::mathop::+ {*}$link_x] / double([llength $link_x])}]
    set middle [expr {([$die xMin] + [$die xMax]) / 2.0}]
    if {abs($mean - $middle) > 0.02 * [$die dx]} {
        fail "link_frame is not centred on the south edge"
    }
} else {
    fail "no link_frame pins"
}

# routing layers
set top [$tech findLayer $::env(MAX_ROUTING_LAYER)]
if {$::env(MAX_ROUTING_LAYER) ne "met4"} {
    fail "signals may route up to $::env(MAX_ROUTING_LAYER)"
}
set above 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > [$top getRoutingLevel]} {
            incr above
        }
    }
}
if {$above} {
    fail "$above signal wires above $::env(MAX_ROUTING_LAYER)"
}

# scan chains: from each scan input through the flops to its scan output
proc clock_port {net} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        foreach pin {CLK A} {
            set input [$inst findITerm $pin]
            if {$input ne "NULL" && [$input getNet] ne "NULL" && [regexp {clkp|buf|inv} [[$inst getMaster] getName]]} {
                return [clock_port [$input getNet]]
            }
        }
    }
    return none
}

proc next_flop {net {inverted 0}} {
    # the scan flop whose SCD this net drives, else its scan output, through
    # the buffers and inverter pairs that repair may have put in the path
    set stages {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set cell [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD" && !$inverted} { return [list flop $inst] }
        # one-input cells of the kit: X follows A, Y inverts it
        if {$pin ne "A"} continue
        set signals 0
        foreach other [$inst getITerms] {
            if {[[$other getMTerm] getSigType] ni {POWER GROUND}} { incr signals }
        }
        if {$signals != 2} continue
        # Antenna repair hangs load buffers with an open output on some nets.
        foreach {output flip} {X 0 Y 1} {
            set out [$inst findITerm $output]
            if {$out eq "NULL" || [$out getNet] eq "NULL"} continue
            lappend stages [$out getNet] [expr {$inverted ^ $flip}]
        }
    }
    set port {none {}}
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]] && !$inverted} { set port [list port [$bterm getName]] }
    }
    foreach {next parity} $stages {
        set found [next_flop $next $parity]
        if {[lindex $found 0] eq "flop"} { return $found }
        if {[lindex $found 0] eq "port"} { set port $found }
    }
    return $port
}

set lengths {}
set chained {}
for {set k 0} {$k < $::env(SCAN_CLK_CHAINS) + 1} {incr k} {
    set port [$block findBTerm "scan_in\[$k\]"]
    if {$port eq "NULL"} {
        fail "no scan_in\[$k\]"
        continue
    }
    set net [$port getNet]
    set count 0
    set domains {}
    while 1 {
        lassign [next_flop $net] kind target
        if {$kind ne "flop"} break
        incr count
        dict set chained [$target getName] $k
        set clock_net [[$target findITerm CLK] getNet]
        dict set domains [expr {$clock_net eq "NULL" ? "none" : [clock_port $clock_net]}] 1
        set net [[$target findITerm Q] getNet]
        if {$count > 100000} break
    }
    if {$kind ne "port" || $target ne "scan_out\[$k\]"} {
        fail "chain $k does not reach scan_out\[$k\] ($count flops)"
    }
    set want [expr {$k < $::env(SCAN_CLK_CHAINS) ? "clk" : "pclk"}]
    if {[dict keys $domains] ne $want} {
        fail "chain $k holds flops of [dict keys $domains], expected $want alone"
    }
    lappend lengths $count
    note "chain $k: $count flops"
}
# A revision's new flops join the chain of a neighbour on their clock leaf
# and are never balanced, so its clk chains may differ by the number of flops
# that it adds plus one.
set added [expr {[info exists ::env(SCAN_ADDED_FLOPS)] ? $::env(SCAN_ADDED_FLOPS) : 0}]
if {![string is integer -strict $added] || $added < 0} {
    error "SCAN_ADDED_FLOPS is not a count of flops: $added"
}
set clk_lengths [lrange $lengths 0 end-1]
if {[llength $clk_lengths] == $::env(SCAN_CLK_CHAINS)} {
    set spread [expr {[tcl::mathfunc::max {*}$clk_lengths] - [tcl::mathfunc::min {*}$clk_lengths]}]
    note "clk chains differ by $spread flops, at most [expr {$added + 1}]"
    if {$spread > $added + 1} {
        fail "clk chains differ by $spread flops, more than [expr {$added + 1}]"
    }
}
set unchained 0
foreach inst [$block getInsts] {
    if {![regexp {__se?df} [[$inst getMaster] getName]]} continue
    if {![dict exists $chained [$inst getName]]} {
        incr unchained
    }
}
if {$unchained} {
    fail "$unchained scan flops are in no chain"
}

if {$failures} {
    puts "floorplan checks failed: $failures"
    exit 1
}
puts "floorplan checks passed"
