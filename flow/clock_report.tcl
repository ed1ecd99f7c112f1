# Insertion delay, skew, port registers and SRAM clock pins around the mean clock arrival
set ::clock_tree_built 1
source flow/common.tcl
load_stage

# parasitics of the stage: extracted, from the global routes or from placement
set block [ord::get_db_block]
set spef [file rootname $::env(STAGE_INPUT)].spef
set guided 0
foreach net [$block getNets] {
    if {[llength [$net getGuides]]} {
        set guided 1
        break
    }
}
if {[file exists $spef]} {
    read_spef $spef
} elseif {$guided} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}
set corners [lmap scene [sta::scenes] { $scene name }]

# SRAM clock pins must arrive within a share of the period or a time of the
# mean register arrival, whichever is larger; a block with macros gets the
# wider pair. Registers on port paths are sign-off's clocks check, so their
# spread is printed here and not judged.
set macro_masters {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set macro_masters [[$inst getMaster] getName] 1
    }
}
set limit [expr {[dict size $macro_masters] ? {0.03 0.500} : {0.02 0.300}}]

# Clock, reset and test ports are no port paths.
set skipped {rst_n presetn scan_en scan_mode scan_in* scan_out*}

# A register still on a clock port's own net means that no tree was built,
# and every latency below would be meaningless.
set unbuilt 0
foreach clock [all_clocks] {
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_property $clock sources]]] {
        if {[get_property $pin is_register_clock]} {
            incr unbuilt
        }
    }
}
if {$unbuilt} {
    error "clocks: $unbuilt register clock pins hang on a clock port with no tree"
}

# latency of the clock's rising edge at a pin, midway between early and late
proc latency {pin clock corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
    foreach line [split $text \n] {
        if {[regexp "^\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $line -> early late]} {
            return [expr {($early + $late) / 2}]
        }
    }
    return ""
}

proc port_registers {skipped} {
    set inputs {}
    set outputs {}
    set clock_ports [lmap clock [all_clocks] { get_name [get_property $clock sources] }]
    foreach port [get_ports *] {
        set name [get_name $port]
        if {$name in $clock_ports} continue
        set skip 0
        foreach pattern $skipped {
            if {[string match $pattern $name]} { set skip 1 }
        }
        if {$skip} continue
        if {[get_property $port direction] eq "input"} {
            lappend inputs $port
        } else {
            lappend outputs $port
        }
    }
    set found {}
    foreach pin [get_fanout -from $inputs -endpoints_only -trace_arcs enabled] {
        if {![get_property $pin is_port]} {
            dict set found [get_full_name [get_property $pin instance]] 1
        }
    }
    foreach pin [get_fanin -to $outputs -startpoints_only -trace_arcs enabled] {
        if {![get_property $pin is_port]} {
            dict set found [get_full_name [get_property $pin instance]] 1
        }
    }
    return $found
}

# largest offset from the mean in a group, as {offset name}
proc farthest {times mean} {
    set worst [list 0.0 -]
    dict for {name time} $times {
        set offset [expr {abs($time - $mean)}]
        if {$offset > [lindex $worst 0]} {
            set worst [list $offset $name]
        }
    }
    return $worst
}

set at_ports [port_registers $skipped]
set report [open $::env(REPORTS)/$::env(STAGE).clocks.txt w]
puts $report [format "%-5s %-5s %6s %7s %7s %7s %6s %5s %7s %5s %7s %7s  %s" \
    clock scene sinks min mean max skew ports offset srams offset limit "farthest port register"]
set failed {}

foreach clock [lmap clock [all_clocks] { get_name $clock }] {
    set period [get_property [get_clocks $clock] period]
    set bound [expr {max([lindex $limit 0] * $period, [lindex $limit 1])}]
    set pins [all_registers -clock $clock -edge_triggered -clock_pins]
    foreach corner $corners {
        set flops {}
        set ports {}
        set macros {}
        foreach pin $pins {
            set time [latency $pin $clock $corner]
            if {$time eq ""} continue
            set inst [get_property $pin instance]
            if {[dict exists $macro_masters [get_property $inst ref_name]]} {
                dict set macros [get_full_name $pin] $time
                continue
            }
            dict set flops [get_full_name $pin] $time
            if {[dict exists $at_ports [get_full_name $inst]]} {
                dict set ports [get_full_name $pin] $time
            }
        }
        if {![dict size $flops]} {
            error "clocks: no register of $clock has a latency at $corner"
        }
        set times [dict values $flops]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        lassign [farthest $ports $mean] port_offset port_name
        lassign [farthest $macros $mean] macro_offset macro_name

        puts $report [format "%-5s %-5s %6d %7.3f %7.3f %7.3f %6.3f %5d %7.3f %5d %7.3f %7.3f  %s" \
            $clock $corner [dict size $flops] $low $mean $high [expr {$high - $low}] \
            [dict size $ports] $port_offset [dict size $macros] $macro_offset $bound $port_name]
        puts [format "clocks: %s at %s, insertion %.3f to %.3f ns (mean %.3f), skew %.3f ns, port registers within %.3f ns, SRAMs within %.3f ns (limit %.3f)" \
            $clock $corner $low $high $mean [expr {$high - $low}] $port_offset $macro_offset $bound]
        if {$macro_offset > $bound} {
            lappend failed "$macro_name at $corner"
        }
    }
}
close $report

if {[llength $failed]} {
    error "clocks: beyond the limit from the mean arrival: [join $failed {, }]"
}
puts "clocks: every SRAM clock pin within its limit"
