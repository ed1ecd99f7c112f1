# Reset distribution of a routed layout against its aims
set ::clock_tree_built 1
source flow/common.tcl

proc give_up {message} {
    puts "reset report: FAIL ($message)"
    exit 1
}

foreach spef [list $::env(RESET_SPEF) $::env(RESET_SPEF_FF)] {
    if {![file exists $spef]} {
        give_up "no parasitics $spef"
    }
}
load_stage
read_spef -corner slow $::env(RESET_SPEF)
read_spef -corner fast $::env(RESET_SPEF_FF)
set sta_recovery_removal_checks_enabled 1

# A net missing from the parasitics is timed with no wire at all, so its
# driver fails the report below.
with_output_to_variable unannotated {report_parasitic_annotation -report_unannotated}

set report [open $::env(RESET_REPORT) w]
proc say {line} {
    puts $line
    puts $::report $line
}
say "reset trees of [file tail $::env(STAGE_INPUT)] on [file tail $::env(RESET_SPEF)] (ss)\
    and [file tail $::env(RESET_SPEF_FF)] (ff)"

# SRAM row and bands
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macros [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [$box yMin]] [um [$box yMax]]]
    }
}
if {![llength $macros]} {
    give_up "no SRAM in the layout"
}
set macros [lsort -real -index 0 $macros]
set row_bottom [tcl::mathfunc::min {*}[lmap macro $macros {lindex $macro 1}]]
set row_top [tcl::mathfunc::max {*}[lmap macro $macros {lindex $macro 2}]]
# The lane band reaches 20 um past the lane depth and the halo.
set lane_top [expr {$row_top + $::env(LANE_DEPTH) + $::env(MACRO_HALO) + 20}]

proc region {inst} {
    set box [[sta::sta_to_db_inst $inst] getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set distances [lmap macro $::macros {expr {abs($x - [lindex $macro 0])}}]
    set column [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]
    set band [expr {$y < $::row_bottom ? "south" : $y <= $::row_top ? "strip" : $y <= $::lane_top ? "lane" : "north"}]
    return [list $band $column]
}

# worst slew at a pin at ss, of both edges
proc slew {pin} {
    with_output_to_variable text [list report_slews -corner slow -digits 4 $pin]
    if {![regexp {\^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)} $text -> rise fall]} {
        give_up "no slew at [get_full_name $pin]"
    }
    return [expr {max($rise, $fall)}]
}

# load of a net's driver at ss as a share of its Liberty limit
proc load {net} {
    with_output_to_variable text [list report_check_types -max_capacitance -verbose -net $net -corner slow -digits 4]
    if {![regexp -line {^max capacitance\s+([0-9.]+)} $text -> limit]
        || ![regexp -line {^capacitance\s+([0-9.]+)} $text -> load]} {
        give_up "no capacitance limit on [get_full_name $net]"
    }
    return [expr {$load / $limit}]
}

proc count {values test} {
    llength [lmap value $values {if {[expr "$value $test"]} {set value} else continue}]
}

set repeater {^sky130_fd_sc_hd__(buf_|bufbuf_|clkbuf_|inv_|clkinv_|bufinv_|dlygate|dlymetal|clkdlybuf)}
set recovery_aim $::env(RESET_RECOVERY_MIN)
set removal_aim $::env(RESET_REMOVAL_MIN)
set slew_aim $::env(RESET_SLEW_MAX)
set load_aim $::env(RESET_LOAD_MAX)
set missed {}

foreach {tree synchronizer} {clk u_clk_reset presetn u_pclk_reset} {
    say ""

    # Root of the tree. The second stage's Q also feeds the scan chain, so the
    # walk starts at the scan-mode mux behind it where there is one.
    set stage [get_pins -quiet $synchronizer.stage2*/Q]
    if {[llength $stage] != 1} {
        give_up "no single $synchronizer.stage2 flop"
    }
    # Repair may buffer the net from the stage to the mux.
    set root $stage
    set queue [list $stage]
    while {[llength $queue]} {
        set queue [lassign $queue driver]
        foreach pin [get_pins -of_objects [get_property $driver net] -filter "direction == input"] {
            set cell [get_property [get_property $pin instance] ref_name]
            if {[string match sky130_fd_sc_hd__mux2_* $cell]} {
                set root [get_pins -of_objects [get_property $pin instance] -filter "direction == output"]
            } elseif {[regexp $repeater $cell]} {
                lappend queue [get_pins -of_objects [get_property $pin instance] -filter "direction == output"]
            }
        }
    }

    # walk down through buffers and inverters
    set drivers {}
    set sinks {}
    set depths {}
    set strays 0
    set queue [list $root 0]
    while {[llength $queue]} {
        set queue [lassign $queue driver depth]
        lappend drivers $driver
        foreach pin [get_pins -of_objects [get_property $driver net] -filter "direction == input"] {
            set inst [get_property $pin instance]
            set cell [get_property $inst ref_name]
            if {[regexp $repeater $cell]} {
                lappend queue [get_pins -of_objects $inst -filter "direction == output"] [expr {$depth + 1}]
            } elseif {[get_name $pin] in {RESET_B SET_B} && [string match *__*df* $cell]} {
                lappend sinks $pin
                dict set depths [get_full_name $pin] $depth
            } else {
                say "$tree: sink [get_full_name $pin] ($cell) is no flop reset"
                incr strays
            }
        }
    }
    if {![llength $sinks]} {
        give_up "$tree reset tree from $synchronizer has no sinks"
    }
    set root_name [get_full_name $root]
    say "$tree: root net [get_full_name [get_property $root net]] from $root_name\
        ([get_property [get_property $root instance] ref_name]),\
        [llength $sinks] sinks, [expr {[llength $drivers] - 1}] buffers and inverters"

    # recovery at ss, with the delay from the root, and removal at ff
    set timing {}
    foreach path [find_timing_paths -path_delay max -corner slow -to $sinks -group_path_count [llength $sinks]] {
        set start ""
        foreach point [get_property $path points] {
            if {[get_full_name [get_property $point pin]] eq $root_name} {
                set start [get_property $point arrival]
            }
        }
        set sink [get_full_name [get_property $path endpoint]]
        if {$start eq ""} {
            give_up "$tree: the recovery path to $sink does not pass $root_name"
        }
        dict set timing $sink recovery [get_property $path slack]
        dict set timing $sink delay [expr {[get_property $path arrival] - $start}]
    }
    foreach path [find_timing_paths -path_delay min -corner fast -to $sinks -group_path_count [llength $sinks]] {
        dict set timing [get_full_name [get_property $path endpoint]] removal [get_property $path slack]
    }

    # regions
    set regions {}
    foreach pin $sinks {
        set sink [get_full_name $pin]
        foreach check {recovery removal} {
            if {![dict exists $timing $sink $check]} {
                give_up "$tree: no $check check on $sink"
            }
        }
        set figures [dict get $timing $sink]
        dict set figures depth [dict get $depths $sink]
        dict lappend regions [region [get_property $pin instance]] $figures
    }
    say [format "%-8s %-6s %6s %6s %8s %14s %12s %11s" $tree band column sinks depth "delay ss (ns)" "recovery ss" "removal ff"]
    foreach band {south strip lane north} {
        for {set column 0} {$column < [llength $macros]} {incr column} {
            if {![dict exists $regions [list $band $column]]} continue
            set figures [dict get $regions [list $band $column]]
            foreach key {depth delay recovery removal} {
                set values [lmap item $figures {dict get $item $key}]
                set low($key) [tcl::mathfunc::min {*}$values]
                set high($key) [tcl::mathfunc::max {*}$values]
            }
            say [format "%-8s %-6s %6d %6d %8s %14s %+12.3f %+11.3f" $tree $band $column [llength $figures] \
                "$low(depth)-$high(depth)" [format "%.3f-%.3f" $low(delay) $high(delay)] $low(recovery) $low(removal)]
        }
    }

    # drivers of the tree
    set rows {}
    foreach driver $drivers {
        set net [get_property $driver net]
        if {[string first " [get_full_name $driver]\n" $unannotated] >= 0} {
            give_up "$tree: no parasitics on [get_full_name $net]"
        }
        set worst 0
        foreach pin [get_pins -of_objects $net -filter "direction == input"] {
            set worst [expr {max($worst, [slew $pin])}]
        }
        set share [load $net]
        set cell [get_property [get_property $driver instance] ref_name]
        lappend rows [list [expr {max($worst / $slew_aim, $share / $load_aim)}] [get_full_name $driver] $cell $worst $share]
    }
    set rows [lsort -real -decreasing -index 0 $rows]
    puts $report "\n$tree drivers: pin, cell, worst load slew at ss (ns), load against the limit"
    foreach row $rows {
        puts $report [format "  %s %s %.3f %.2f" {*}[lrange $row 1 end]]
    }
    say "$tree drivers nearest their aims (slew at ss, load against the limit):"
    foreach row [lrange $rows 0 4] {
        say [format "  %-40s %-28s %.3f ns %.2f" {*}[lrange $row 1 end]]
    }

    # aims
    set all [concat {*}[dict values $regions]]
    set recovery [lmap item $all {dict get $item recovery}]
    set removal [lmap item $all {dict get $item removal}]
    set slews [lmap row $rows {lindex $row 3}]
    set shares [lmap row $rows {lindex $row 4}]
    set counts [list $strays [count $recovery "< $recovery_aim"] [count $removal "< $removal_aim"] \
        [count $slews "> $slew_aim"] [count $shares "> $load_aim"]]
    lassign $counts strays low_recovery low_removal slow_nets loaded
    say [format "%s: recovery under %.1f ns on %d pins (worst %+.3f), removal under %.1f ns on %d pins (worst %+.3f)" \
        $tree $recovery_aim $low_recovery [tcl::mathfunc::min {*}$recovery] \
        $removal_aim $low_removal [tcl::mathfunc::min {*}$removal]]
    say [format "%s: slew over %.3f ns on %d nets (worst %.3f), load over %.2f of the limit on %d drivers (worst %.2f)" \
        $tree $slew_aim $slow_nets [tcl::mathfunc::max {*}$slews] $load_aim $loaded [tcl::mathfunc::max {*}$shares]]
    foreach number $counts what {"stray sinks" "recovery pins" "removal pins" "slew nets" "loaded drivers"} {
        if {$number} {
            lappend missed "$tree $number $what"
        }
    }
}

say ""
if {[llength $missed]} {
    say "reset report: FAIL ([join $missed {, }])"
    exit 1
}
say "reset report: PASS"
