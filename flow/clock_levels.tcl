# clk tree by level: buffers, arrival spread and wire of each level
set ::clock_tree_built 1
source flow/common.tcl
load_stage

set block [ord::get_db_block]
set spef $::env(CLOCK_LEVELS_SPEF)
if {$spef eq "placement"} {
    estimate_parasitics -placement
} elseif {$spef eq "global_route"} {
    estimate_parasitics -global_routing
} else {
    read_spef $spef
}

proc arrival {pin} {
    with_output_to_variable text [list report_arrival -scene slow -digits 4 $pin]
    if {![regexp -line {^\(clk \^\) r (-?[0-9]+\.[0-9]+):(-?[0-9]+\.[0-9]+)} $text -> early late]} {
        return ""
    }
    expr {($early + $late) / 2}
}

# wire length of a net from its routed shapes, or half its pins' box
proc wire_length {net} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        return [um [$wire getLength]]
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    if {![llength $xs]} { return 0 }
    return [um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

# walk the tree from the port, one level per clock cell
set level 0
set nets [list [[$block findBTerm clk] getNet]]
set rows {}
while {[llength $nets]} {
    set next {}
    set cells {}
    set sinks {}
    set length 0.0
    foreach net $nets {
        set piece [wire_length $net]
        if {![string is double -strict $piece]} { error "clock levels: no length for [$net getName]: $piece" }
        set length [expr {$length + $piece}]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {__(clkbuf|clkinv|buf|inv|clkdlybuf)} $master]} {
                lappend cells $inst
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend next [$out getNet]
                    }
                }
            } else {
                lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    set times {}
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set time [arrival [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]]
                if {$time ne ""} { lappend times $time }
            }
        }
    }
    set sink_times {}
    foreach pin $sinks {
        set time [arrival [get_pins $pin]]
        if {$time ne ""} { lappend sink_times $time }
    }
    set spread [expr {[llength $times] ? [tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times] : 0}]
    set sink_spread [expr {[llength $sink_times] ? [tcl::mathfunc::max {*}$sink_times] - [tcl::mathfunc::min {*}$sink_times] : 0}]
    set mean [expr {[llength $times] ? [tcl::mathfunc::max {*}$times] : 0}]
    puts [format "clock level %2d: %4d cells, arrival %.3f to %.3f ns (spread %.3f), %5d sinks (spread %.3f), wire %.0f um" \
        $level [llength $cells] \
        [expr {[llength $times] ? [tcl::mathfunc::min {*}$times] : 0}] $mean $spread \
        [llength $sink_times] $sink_spread $length]
    set nets $next
    incr level
    if {$level > 40} { error "clock levels: no end to the tree" }
}
puts "clock levels done"
