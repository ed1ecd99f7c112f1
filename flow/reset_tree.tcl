# clk reset distribution, built before timing repair and held out of it
#
# The reset of the clk domain leaves the synchronizer at the west edge and
# reaches about 2,860 reset and set pins over the whole die. Left to repair,
# it became 454 buffers up to 48 deep, whose farthest pins kept only 0.03 ns
# of recovery slack at ss. Here it is a tree: trunks from the synchronizer to
# a north spine above the SRAM row and a south spine below it, one node of
# each under every SRAM column, one driver per band in each column, and one
# leaf buffer per cluster of sinks. Nothing repairs the tree later, so its
# drivers are sized here with room for the pins that the ECO and a metal
# change add.

proc reset_cell {name} {
    return [[ord::get_db] findMaster sky130_fd_sc_hd__$name]
}

proc reset_center {inst} {
    set box [$inst getBBox]
    list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A buffer at (x, y) um driving a new net named after it. A net of the same
# name as a cell breaks the netlist that sign-off reads.
proc reset_buffer {name cell input x y} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set inst [odb::dbInst_create $block [reset_cell $cell] $name]
    set x [expr {max([um [$core xMin]], min([um [$core xMax]] - 10, $x))}]
    set y [expr {max([um [$core yMin]], min([um [$core yMax]] - 5, $y))}]
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block ${name}_out]
    [$inst findITerm X] connect $output
    return $inst
}

# sinks of a net through the buffers below it, which are removed
proc reset_strip {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set cell [[$inst getMaster] getName]
        if {[regexp {__(clk)?buf_\d+$|__dlygate} $cell]} {
            set output [[$inst findITerm X] getNet]
            lappend sinks {*}[reset_strip $output]
            $iterm disconnect
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
        } elseif {[[$iterm getMTerm] getName] in {RESET_B SET_B}} {
            lappend sinks $iterm
        } else {
            error "reset_tree: [$inst getName]/[[$iterm getMTerm] getName] ($cell) is on the clk reset"
        }
    }
    return $sinks
}

# groups of at most size sinks and span um across, by halving the longer side
proc reset_clusters {sinks size span} {
    set xs [lmap sink $sinks { lindex [reset_center [$sink getInst]] 0 }]
    set ys [lmap sink $sinks { lindex [reset_center [$sink getInst]] 1 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $sinks] <= $size && $width + $height <= $span} {
        return [list $sinks]
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -real -index 0 [lmap sink $sinks { list [lindex [reset_center [$sink getInst]] $axis] $sink }]]
    set half [expr {[llength $sorted] / 2}]
    concat [reset_clusters [lmap entry [lrange $sorted 0 [expr {$half - 1}]] { lindex $entry 1 }] $size $span] \
        [reset_clusters [lmap entry [lrange $sorted $half end] { lindex $entry 1 }] $size $span]
}

proc reset_centroid {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

proc build_reset_tree {} {
    set block [ord::get_db_block]

    # root: the mux behind the synchronizer's last stage
    set root ""
    foreach inst [$block getInsts] {
        if {![string match {u_clk_reset.stage2*} [string map {\\ ""} [$inst getName]]]} continue
        foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
            set load [$iterm getInst]
            if {[string match *__mux2_* [[$load getMaster] getName]]} { set root $load }
        }
    }
    if {$root eq ""} { error "reset_tree: no reset mux behind u_clk_reset.stage2" }
    set root_net [[$root findITerm X] getNet]
    set sinks [reset_strip $root_net]
    puts "reset_tree: [llength $sinks] reset pins behind [$root getName]"

    # SRAM columns and the row's edges
    set srams {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend srams [list [lindex [reset_center $inst] 0] $inst] }
    }
    set srams [lsort -real -index 0 $srams]
    set columns [lmap entry $srams { lindex $entry 0 }]
    set row_bottom [um [[[lindex $srams 0 1] getBBox] yMin]]
    set row_top [um [[[lindex $srams 0 1] getBBox] yMax]]
    set lane_top [expr {$row_top + $::env(MACRO_HALO) + $::env(LANE_DEPTH) + 20}]

    # sinks by band and column
    set regions {}
    foreach sink $sinks {
        lassign [reset_center [$sink getInst]] x y
        set band [expr {$y < $row_bottom ? "south" : $y < $row_top ? "strip" : $y < $lane_top ? "lane" : "north"}]
        set column 0
        for {set k 1} {$k < [llength $columns]} {incr k} {
            if {abs($x - [lindex $columns $k]) < abs($x - [lindex $columns $column])} { set column $k }
        }
        if {$band eq "strip"} {
            append band [expr {$x < [lindex $columns $column] ? "west" : "east"}]
        }
        dict lappend regions [list $column $band] $sink
    }

    # trunks from the root to the west ends of the north and south spines
    set spine_y [expr {$row_top + $::env(RESET_TREE_SPINE_OFFSET)}]
    set south_y [expr {$row_bottom - $::env(RESET_TREE_SPINE_OFFSET)}]
    lassign [reset_center $root] root_x root_y
    set tree {}
    set ends {}
    foreach side {north south} target_y [list $spine_y $south_y] {
        set target_x [lindex $columns 0]
        set hops [expr {max(1, int(ceil((abs($target_x - $root_x) + abs($target_y - $root_y)) / $::env(RESET_TREE_HOP))))}]
        set net $root_net
        for {set hop 0} {$hop < $hops} {incr hop} {
            set share [expr {double($hop) / $hops}]
            set cell [reset_buffer clk_reset_tree_trunk_${side}_$hop $::env(RESET_TREE_TRUNK_CELL) $net \
                [expr {$root_x + $share * ($target_x - $root_x)}] [expr {$root_y + $share * ($target_y - $root_y)}]]
            lappend tree $cell
            set net [[$cell findITerm X] getNet]
        }
        dict set ends $side $net
    }

    # A north spine node over each column feeds the next one and a column
    # node beside it, which feeds the north and lane bands and a row node at
    # mid-row in the channel on the busier side of the SRAM. The row node
    # feeds that side's strip band and a row node across the SRAM, which
    # feeds the other side's. A south spine node under each
    # column feeds the next one and the south band. No net of the tree then
    # runs much beyond 600 um.
    set leaves 0
    set leaf_names {}
    set cell $::env(RESET_TREE_TRUNK_CELL)
    set net [dict get $ends north]
    set south_net [dict get $ends south]
    for {set column 0} {$column < [llength $columns]} {incr column} {
        set x [lindex $columns $column]
        set spine [reset_buffer clk_reset_tree_spine_$column $cell $net $x $spine_y]
        set net [[$spine findITerm X] getNet]
        set node [reset_buffer clk_reset_tree_column_$column $cell $net [expr {$x + 10}] $spine_y]
        set south [reset_buffer clk_reset_tree_south_spine_$column $cell $south_net $x $south_y]
        set south_net [[$south findITerm X] getNet]
        lappend tree $spine $node $south
        set feeds [list north [[$node findITerm X] getNet] lane [[$node findITerm X] getNet] south $south_net]
        set counts {}
        foreach band {stripwest stripeast} {
            set count 0
            if {[dict exists $regions [list $column $band]]} {
                set count [llength [dict get $regions [list $column $band]]]
            }
            dict set counts $band $count
        }
        if {[tcl::mathop::+ {*}[dict values $counts]]} {
            set sram [[lindex $srams $column 1] getBBox]
            set east [list east [expr {[um [$sram xMax]] + $::env(MACRO_HALO) / 2.0}]]
            set west [list west [expr {[um [$sram xMin]] - $::env(MACRO_HALO) / 2.0 - 10}]]
            set sides [concat $east $west]
            if {[dict get $counts stripwest] > [dict get $counts stripeast]} {
                set sides [concat $west $east]
            }
            set feed [[$node findITerm X] getNet]
            foreach {side row_x} $sides {
                if {![dict get $counts strip$side]} continue
                set row [reset_buffer clk_reset_tree_row_${side}_$column $cell $feed \
                    $row_x [expr {($row_bottom + $row_top) / 2}]]
                lappend tree $row
                set feed [[$row findITerm X] getNet]
                lappend feeds strip$side $feed
            }
        }
        foreach {band feed} $feeds {
            if {![dict exists $regions [list $column $band]]} continue
            set clusters [reset_clusters [dict get $regions [list $column $band]] $::env(RESET_TREE_CLUSTER) $::env(RESET_TREE_SPAN)]
            set points [lmap cluster $clusters { reset_centroid [lmap sink $cluster { reset_center [$sink getInst] }] }]
            lassign [reset_centroid $points] band_x band_y
            set driver [reset_buffer clk_reset_tree_${band}_$column $::env(RESET_TREE_BAND_CELL) $feed $band_x $band_y]
            lappend tree $driver

            # leaves in groups of at most RESET_TREE_FANOUT, each behind a branch
            # The clusters come in the order of the halving, so neighbours in
            # the list are neighbours on the die.
            set order [lsearch -all $points *]
            set groups [list $order]
            if {[llength $points] > $::env(RESET_TREE_FANOUT)} {
                set groups {}
                set count [expr {int(ceil(double([llength $points]) / $::env(RESET_TREE_FANOUT)))}]
                set size [expr {int(ceil(double([llength $points]) / $count))}]
                for {set start 0} {$start < [llength $order]} {incr start $size} {
                    lappend groups [lrange $order $start [expr {$start + $size - 1}]]
                }
            }
            set branch_index 0
            foreach group $groups {
                set parent [[$driver findITerm X] getNet]
                if {[llength $groups] > 1} {
                    lassign [reset_centroid [lmap index $group { lindex $points $index }]] branch_x branch_y
                    set branch [reset_buffer clk_reset_tree_${band}_${column}_branch$branch_index \
                        $::env(RESET_TREE_BAND_CELL) $parent $branch_x $branch_y]
                    lappend tree $branch
                    set parent [[$branch findITerm X] getNet]
                    incr branch_index
                }
                foreach index $group {
                    set leaf [reset_buffer clk_reset_tree_${band}_${column}_$index $::env(RESET_TREE_LEAF_CELL) \
                        $parent {*}[lindex $points $index]]
                    lappend tree $leaf
                    dict set leaf_names [$leaf getName] 1
                    foreach sink [lindex $clusters $index] {
                        $sink connect [[$leaf findITerm X] getNet]
                    }
                    incr leaves
                }
            }
        }
    }
    # spine nodes past the last column with sinks of their band drive nothing
    set pruned 1
    while {$pruned} {
        set pruned 0
        foreach inst $tree {
            set output [[$inst findITerm X] getNet]
            if {[llength [$output getITerms]] > 1} continue
            set tree [lsearch -all -inline -not -exact $tree $inst]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
            set pruned 1
        }
    }
    puts "reset_tree: [llength $tree] buffers, $leaves leaves"
    global_connect
    detailed_placement
    size_reset_tree $tree $leaf_names
    hold_reset_tree 1
}

# output capacitance limit of a buffer at ss, from its Liberty
proc reset_cap_limit {cell} {
    global reset_limits
    if {![info exists reset_limits]} {
        set handle [open $::env(LIB_SLOW)]
        set text [read $handle]
        close $handle
        foreach size {2 4 6 8 12 16} {
            set start [string first "cell (\"sky130_fd_sc_hd__buf_$size\")" $text]
            set pin [string first "pin (\"X\")" $text $start]
            if {$start < 0 || $pin < 0 || ![regexp {max_capacitance\s*:\s*([0-9.]+)} [string range $text $pin [expr {$pin + 4000}]] -> limit]} {
                error "reset_tree: no capacitance limit for buf_$size in $::env(LIB_SLOW)"
            }
            dict set reset_limits sky130_fd_sc_hd__buf_$size [expr {$limit * 1e-12}]
        }
    }
    dict get $reset_limits $cell
}

# Each driver grows until its slew and load sit inside the tree's own
# margins at ss on the placement estimate. The margins leave room for the
# routing and, on the leaves, for the reset pins of later changes, which
# nothing repairs.
proc size_reset_tree {tree leaves} {
    set corner [sta::find_corner slow]
    set sizes {2 4 6 8 12 16}
    estimate_parasitics -placement
    for {set round 0} {$round < [llength $sizes]} {incr round} {
        set grown 0
        foreach inst $tree {
            set name [$inst getName]
            set cell [[$inst getMaster] getName]
            set net [get_nets -of_objects [get_pins $name/X]]
            set slew 0.0
            foreach pin [get_pins -of_objects $net] {
                set slew [expr {max($slew, [get_property $pin slew_max])}]
            }
            set load [$net capacitance $corner max]
            set aim [expr {[dict exists $leaves $name] ? $::env(RESET_TREE_LEAF_SLEW) : $::env(RESET_TREE_SLEW)}]
            if {$slew <= $aim && $load <= $::env(RESET_TREE_CAP) * [reset_cap_limit $cell]} continue
            regexp {_(\d+)$} $cell -> drive
            set next ""
            foreach size $sizes {
                if {$size > $drive} { set next $size; break }
            }
            if {$next eq ""} {
                error [format "reset_tree: %s is at %s with %.3f ns and %.0f fF" $name $cell $slew [expr {$load * 1e15}]]
            }
            $inst swapMaster [reset_cell buf_$next]
            incr grown
        }
        estimate_parasitics -placement
        puts "reset_tree: sizing round $round, $grown drivers grown"
        if {!$grown} return
    }
    error "reset_tree: sizing did not settle"
}
