# Clock trees, then timing repair against the built trees
source flow/common.tcl
load_stage

set block [ord::get_db_block]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# The clk tree is a trunk from the west pin to the middle of the die, and from
# there a spine along the north edge of the SRAM row that splits in two at
# every level, so every path from the root to a tap has the same buffers and
# the same wire. There is one tap over each lane column, and every clk sink
# hangs on its nearest tap. The tree builder balances below each tap, and
# delay cells in front of the quicker taps even the taps out.

# lane columns
set columns {}
set sram_top 0.0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend columns [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set sram_top [expr {max($sram_top, [um [$box yMax]])}]
}
set columns [lsort -real $columns]
if {![llength $columns]} {
    error "cts: no SRAM columns to put the taps over"
}
set spine_y [expr {$sram_top + $::env(CTS_SPINE_OFFSET)}]

proc input_pin {buffer} {
    if {[string match *dlclkp* [get_property $buffer ref_name]]} {
        return [get_pins -of_objects $buffer -filter "name == CLK"]
    }
    get_pins -of_objects $buffer -filter "direction == input"
}

proc output_net {buffer} {
    get_name [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
}

proc place_buffer {cell net loads x y name} {
    insert_buffer -buffer_cell $cell -net $net -load_pins $loads \
        -location [list $x $y] -buffer_name $name -net_name $name
}

proc pin_location {pin} {
    set inst [[ord::get_db_block] findInst [get_full_name [get_property $pin instance]]]
    set box [[$inst findITerm [get_name $pin]] getBBox]
    list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# sinks by nearest column
# The admission loop's registers sit over the middle channel, halfway
# between two taps, and the settings and the drain count that feed it lie
# further off. On two taps the level register was clocked 0.75 ns before the
# watermark registers that start its worst path, so all of them hang on the
# tap nearest the loop.
set loop_x {}
foreach pin [get_pins -of_objects [get_nets clk] -filter "direction == input"] {
    if {[string match u_admission.* [get_full_name [get_property $pin instance]]]} {
        lappend loop_x [lindex [pin_location $pin] 0]
    }
}
if {![llength $loop_x]} {
    error "cts: no admission_control registers on clk"
}
set loop_x [expr {[tcl::mathop::+ {*}$loop_x] / [llength $loop_x]}]
set sinks {}
foreach pin [get_pins -of_objects [get_nets clk] -filter "direction == input"] {
    lassign [pin_location $pin] x y
    set name [get_full_name [get_property $pin instance]]
    foreach pattern $::env(CTS_LOOP_SINKS) {
        if {[string match $pattern $name]} {
            set x $loop_x
            break
        }
    }
    set nearest 0
    for {set k 1} {$k < [llength $columns]} {incr k} {
        if {abs($x - [lindex $columns $k]) < abs($x - [lindex $columns $nearest])} {
            set nearest $k
        }
    }
    dict lappend sinks $nearest $pin
}

# taps
set taps {}
set nodes {}
foreach k [lsort -integer [dict keys $sinks]] {
    set x [lindex $columns $k]
    set tap [place_buffer $::env(CTS_TRUNK_CELL) clk [dict get $sinks $k] $x $spine_y clk_tap_$k]
    dict set taps $k $tap
    lappend nodes [list $x $tap]
    puts [format "cts: tap %d at x = %.1f um with %d sinks" $k $x [llength [dict get $sinks $k]]]
}

# spine
# Each node sits halfway between its two children and drives each of them
# through the same number of repeaters, which keeps both paths equal. An odd
# node at the end of a level goes up unchanged.
set cell $::env(CTS_TRUNK_CELL)
set pitch $::env(CTS_TRUNK_PITCH)
set trunk {}
set level 0
while {[llength $nodes] > 1} {
    incr level
    set next {}
    set index 0
    foreach {left right} $nodes {
        if {$right eq ""} {
            lappend next $left
            continue
        }
        set x [expr {([lindex $left 0] + [lindex $right 0]) / 2}]
        set loads [list [input_pin [lindex $left 1]] [input_pin [lindex $right 1]]]
        set node [place_buffer $cell clk $loads $x $spine_y clk_trunk_spine${level}_$index]
        lappend trunk $node
        set span [expr {abs([lindex $left 0] - $x)}]
        set count [expr {int(ceil($span / $pitch)) - 1}]
        foreach child [list $left $right] side {w e} {
            set target [lindex $child 1]
            for {set step $count} {$step >= 1} {incr step -1} {
                set along [expr {$x + ([lindex $child 0] - $x) * $step / ($count + 1.0)}]
                set target [place_buffer $cell [output_net $node] [list [input_pin $target]] \
                    $along $spine_y clk_trunk_spine${level}_${index}${side}$step]
                lappend trunk $target
            }
        }
        lappend next [list $x $node]
        incr index
    }
    set nodes $next
}
set root [lindex $nodes 0 1]
set root_x [lindex $nodes 0 0]

# trunk
# It runs east at the pin's own height and turns south to the spine's root,
# one buffer a pitch, the first beside the pin.
set port_box [[$block findBTerm clk] getBBox]
set port_x [um [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set port_y [um [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
set east [expr {$root_x - $port_x}]
set length [expr {$east + abs($port_y - $spine_y)}]
set count [expr {int(ceil($length / $pitch))}]
set target $root
for {set k [expr {$count - 1}]} {$k >= 0} {incr k -1} {
    set along [expr {$length * $k / $count}]
    if {$along <= $east} {
        set location [list [expr {$port_x + $along}] $port_y]
    } else {
        set location [list $root_x [expr {$port_y + ($spine_y - $port_y) * ($along - $east) / ($length - $east)}]]
    }
    set target [place_buffer $cell clk [list [input_pin $target]] {*}$location clk_trunk_$k]
    lappend trunk $target
}
puts [format "cts: trunk of %d buffers over %.0f um, spine of %d levels to %d taps at y = %.1f um" \
    $count $length $level [dict size $taps] $spine_y]

# Trunk and spine are routed at double width and spacing, which halves their
# resistance and their coupling to neighbours.
set factor $::env(CTS_TRUNK_RULE)
create_ndr -name clk_trunk -width *$factor -spacing *$factor
foreach net [concat clk [lmap buffer $trunk { output_net $buffer }]] {
    assign_ndr -ndr clk_trunk -net $net
}
set_dont_touch [concat $trunk [dict values $taps]]
detailed_placement

# Each clock gate gets its own tree, built first, so that the trees below the
# taps see the delay behind every gate and feed the gates early. The trees
# get no rules of their own, since repair stops on clock nets that carry one
# (ODB-0445). Without -no_tree_balance the builder delays a whole tree to
# spare hold buffers, which put the read strips 3.5 ns behind the other clk
# registers. A skew limit of 0 keeps it from skewing the trees on purpose:
# at 0.15 ns, with the gate enables close to their limit, it spread a gate
# of 32 registers over 14 leaf buffers.
set gated {}
foreach inst [$block getInsts] {
    if {[string match sky130_fd_sc_hd__*dlclkp* [[$inst getMaster] getName]]} {
        lappend gated [[[$inst findITerm GCLK] getNet] getName]
    }
}
set options [list -max_skew $::env(CTS_MAX_SKEW) -no_tree_balance -apply_ndr none]
estimate_parasitics -placement

# The crossbar's payload registers of one slot lie along the band, up to 300
# um from their gate, and its first inverter's net then missed the 0.75 ns
# slew limit at ss, so gated trees get a buffer at least every
# CTS_GATE_DISTANCE.
clock_tree_synthesis -clk_nets $gated {*}$options -distance_between_buffers $::env(CTS_GATE_DISTANCE)
clock_tree_synthesis -clk_nets [lmap tap [dict values $taps] { output_net $tap }] {*}$options
clock_tree_synthesis -clk_nets pclk -max_skew $::env(CTS_MAX_SKEW) -no_tree_balance -apply_ndr none
detailed_placement
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# latency of the rising clk edge at a pin at ss, midway between early and late
proc latency {pin} {
    with_output_to_variable text [list report_arrival -scene slow -digits 4 $pin]
    if {![regexp -line {^\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return ""
    }
    expr {($early + $late) / 2}
}

# registers below a clock net, through clock buffers and gates
proc registers_below {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {__(clkbuf|buf|clkinv|inv)_|dlclkp} $master]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend found {*}[registers_below [$out getNet]]
                }
            }
        } elseif {[string match *__*df* $master]} {
            lappend found [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        }
    }
    return $found
}

# mean latency of the registers below each cell, by name
proc mean_latencies {cells} {
    set block [ord::get_db_block]
    set means {}
    foreach cell $cells {
        set name [get_full_name $cell]
        set inst [$block findInst $name]
        set output [expr {[string match *dlclkp* [[$inst getMaster] getName]] ? "GCLK" : "X"}]
        set times {}
        foreach pin [registers_below [[$inst findITerm $output] getNet]] {
            set time [latency $pin]
            if {$time ne ""} {
                lappend times $time
            }
        }
        if {[llength $times]} {
            dict set means $name [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        }
    }
    return $means
}

# Cells that come out earlier than the latest of them get a chain of delay
# cells at their clock input. One cell goes in front of each cell that is
# short by more than half a guessed step, the median gain of these gives the
# step, and the chains are then lengthened to the count that comes nearest.
proc balance {cells step} {
    set block [ord::get_db_block]
    global_route -start_incremental
    set means [mean_latencies $cells]
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    set chains {}
    for {set round 1} {$round <= 3} {incr round} {
        set added {}
        foreach cell $cells {
            set name [get_full_name $cell]
            if {![dict exists $means $name]} continue
            set short [expr {$latest - [dict get $means $name]}]
            set more [expr {$round == 1 ? $short > $step / 2 : int(round($short / $step))}]
            set length [expr {[dict exists $chains $name] ? [llength [dict get $chains $name]] : 0}]
            set more [expr {min($more, $::env(CTS_DELAY_MOST) - $length)}]
            set box [[$block findInst $name] getBBox]
            for {set j 0} {$j < $more} {incr j} {
                set input [input_pin $cell]
                dict lappend chains $name [place_buffer $::env(CTS_DELAY_CELL) [get_name [get_nets -of_objects $input]] \
                    [list $input] [um [$box xMin]] [um [$box yMin]] [regsub -all {[^A-Za-z0-9]+} $name _]_delay$length]
                lappend added $name
                incr length
            }
        }
        if {![llength $added]} break
        detailed_placement
        global_route -end_incremental
        estimate_parasitics -global_routing
        global_route -start_incremental
        set before $means
        set means [mean_latencies $cells]
        if {$round == 1} {
            set gains [lsort -real [lmap name [lsort -unique $added] { expr {[dict get $means $name] - [dict get $before $name]} }]]
            set step [expr {max($step / 2, [lindex $gains [expr {[llength $gains] / 2}]])}]
        }
        puts [format "cts: round %d, %d delay cells, %s, %.3f ns a cell" $round [llength $added] [spread $means] $step]
    }
    global_route -end_incremental
    set cells [concat {*}[dict values $chains]]
    if {[llength $cells]} {
        set_dont_touch $cells
    }
    return [list [llength $cells] $means]
}

proc spread {means} {
    set times [dict values $means]
    format "%.3f to %.3f ns" [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]
}

# tap balance
# Latencies are taken on global routes. The trees of the middle columns come
# out up to 0.3 ns later once routed round the crossbar, which placement
# estimates do not show, while the mean below each tap on global routes
# tracked the routed one to about 0.1 ns.
foreach {layer adjust} $::env(ROUTE_ADJUST) {
    set_global_routing_layer_adjustment $layer $adjust
}
global_route
estimate_parasitics -global_routing
unset_dont_touch [dict values $taps]
lassign [balance [dict values $taps] $::env(CTS_DELAY_STEP)] count means
puts "cts: taps at [spread $means] at ss with $count delay cells"
set_dont_touch [dict values $taps]

# Useful skew on the admission loop. The level registers end the loop's
# paths, while the paths that they start keep about 8 ns. Behind the tap
# the loop's launch and capture leaves split at once, so derating on both
# branches costs the loop some 0.7 ns. Each register group of CTS_LOOP_SKEW
# gets that many CTS_DELAY_CELL cells between its leaf and its clock pins.
# More than a few make hold repair put delay cells in front of level's D and
# the removal repair one behind the reset synchronizer, which took back the
# gain and 1 ns of recovery on every reset pin.
set skewed {}
foreach {pattern count} $::env(CTS_LOOP_SKEW) {
    set by_leaf {}
    set glob "[string map {[ \\[ ] \\]} $pattern]*"
    foreach inst [$block getInsts] {
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL" || ![string match $glob [string map {\\ ""} [$inst getName]]]} continue
        dict lappend by_leaf [[$clock getNet] getName] [get_pins [$inst getName]/CLK]
    }
    if {![dict size $by_leaf]} {
        error "cts: no registers $pattern for the loop's skew"
    }
    dict for {leaf pins} $by_leaf {
        set name [regsub -all {[^A-Za-z0-9]+} [string trimright $pattern {*[]}] _]
        set net $leaf
        for {set k 0} {$k < $count} {incr k} {
            lassign [pin_location [lindex $pins 0]] x y
            set buffer [place_buffer $::env(CTS_DELAY_CELL) $net $pins $x $y clk_loop_${name}_[llength $skewed]]
            lappend skewed $buffer
            set net [get_name [get_nets -of_objects [lindex $pins 0]]]
        }
    }
}
set_dont_touch $skewed
detailed_placement
puts "cts: [llength $skewed] delay cells ahead of the loop's registers"

# Port budgets count from the built tree, so the constraints are read again.
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
report_stage_timing cts_before_repair

# Setup at the slow corner, only with a miss, since repair otherwise
# rebuffers and resizes all over the design (6,330 buffers added with no
# endpoint failing). Hold at the fast one.
with_loop_margin {
    if {[sta::worst_slack -max] < 0} {
        repair_timing -setup
    }
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew > $::env(REPORTS)/cts.skew.txt
report_clock_latency >> $::env(REPORTS)/cts.skew.txt
report_stage_timing cts
report_design_area
save_stage
