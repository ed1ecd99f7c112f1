# Spare cells, as modules over the logic areas and clusters where late changes land
#
# Every spare is named spare_<cluster>_<index>_<cell>, the cluster name made
# of letters and digits, and every script finds spares by that rule. A
# cluster's flops sit behind clock gates of their own, eight flops to a gate,
# whose GATE is tied low and whose test enable is scan_en: the flops then
# shift in scan and take no clock until a metal change reties GATE. Every
# other input is tied through the cluster's tie cells, eight cells to a tie
# cell, so that a change can retie it either way.

# cell list of a spec such as "nand2_2 2 buf_4 4"
proc spare_cell_list {spec} {
    set cells {}
    foreach {cell count} $spec {
        for {set i 0} {$i < $count} {incr i} {
            lappend cells sky130_fd_sc_hd__$cell
        }
    }
    return $cells
}

# spans taken in the row at y between x0 and x1, in um
proc spare_taken_spans {block x0 x1 y fixed_only} {
    set taken {}
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} continue
        if {$fixed_only && [$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER} && ![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {[$box yMax] <= [dbu $y] || [$box yMin] > [dbu $y]} continue
        if {[um [$box xMax]] < $x0 || [um [$box xMin]] > $x1} continue
        lappend taken [list [um [$box xMin]] [um [$box xMax]]]
    }
    return $taken
}

proc spare_row {block x0 x1 y} {
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] == [dbu $y] && [$box xMin] <= [dbu $x0] && [$box xMax] >= [dbu $x1]} {
            return $row
        }
    }
    return NULL
}

# Place a cluster's cells row by row between x0 and x1, from the row at or
# above y upward, around what is already there. Without gates the flops hang
# on clk itself. Cells placed after global placement avoid only fixed cells,
# and are legalized later.
proc place_spare_cluster {cluster spec x0 x1 y {status FIRM} {gated 1}} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set core [$block getCoreArea]
    set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
    set site_width [um [[[lindex [$block getRows] 0] getSite] getWidth]]
    set core_x0 [um [$core xMin]]
    set core_y0 [um [$core yMin]]
    set fixed_only [expr {$status ne "FIRM"}]

    set cells [spare_cell_list $spec]
    set flops [lsearch -all -inline -glob $cells *__sdf*]
    set gate_count [expr {$gated ? ([llength $flops] + 7) / 8 : 0}]
    for {set i 0} {$i < $gate_count} {incr i} {
        lappend cells sky130_fd_sc_hd__$::env(SPARE_GATE_CELL)
    }
    set tie_count [expr {([llength $cells] + 7) / 8}]
    for {set i 0} {$i < $tie_count} {incr i} {
        lappend cells sky130_fd_sc_hd__conb_1
    }

    set row_index [expr {int(ceil(($y - $core_y0) / $row_height - 1e-6))}]
    set cursor_x $x0
    set cursor_y [expr {$core_y0 + $row_index * $row_height}]
    set taken [spare_taken_spans $block $x0 $x1 $cursor_y $fixed_only]
    set insts {}
    set index 0
    set tries 0
    foreach cell $cells {
        set master [$db findMaster $cell]
        if {$master eq "NULL"} { error "no cell $cell for the spares" }
        # tie cells keep a site clear on each side, as placement pads them
        set pad [expr {$cell eq "sky130_fd_sc_hd__conb_1" ? $site_width : 0.0}]
        set width [expr {[um [$master getWidth]] + 2 * $pad}]
        while 1 {
            set moved 0
            foreach span $taken {
                if {$cursor_x < [lindex $span 1] && $cursor_x + $width > [lindex $span 0]} {
                    set cursor_x [lindex $span 1]
                    set moved 1
                }
            }
            if {$moved} continue
            if {$cursor_x + $width > $x1} {
                if {[incr tries] > 200} { error "no room for spare cluster $cluster near ($x0, $y) um" }
                set cursor_y [expr {$cursor_y + $row_height}]
                set cursor_x $x0
                set taken [spare_taken_spans $block $x0 $x1 $cursor_y $fixed_only]
                continue
            }
            set row [spare_row $block $cursor_x [expr {$cursor_x + $width}] $cursor_y]
            if {$row ne "NULL"} break
            set cursor_x [expr {$cursor_x + $site_width}]
        }
        set name [format "spare_%s_%02d_%s" $cluster $index [string map {sky130_fd_sc_hd__ ""} $cell]]
        set inst [odb::dbInst_create $block $master $name]
        set x [expr {$core_x0 + ceil(($cursor_x - $core_x0) / $site_width - 1e-6) * $site_width}]
        $inst setOrient [$row getOrient]
        $inst setLocation [dbu [expr {$x + $pad}]] [dbu $cursor_y]
        $inst setPlacementStatus $status
        lappend taken [list $x [expr {$x + $width}]]
        set cursor_x [expr {$x + $width}]
        lappend insts $inst
        incr index
    }
    spare_connect $cluster $insts
    return $insts
}

# ties, clock gates and clocks of a cluster
proc spare_connect {cluster insts} {
    set block [ord::get_db_block]
    set clock_net [[$block findBTerm clk] getNet]
    set scan_en [[$block findBTerm scan_en] getNet]
    set ties {}
    set gates {}
    set flops {}
    set others {}
    foreach inst $insts {
        set cell [[$inst getMaster] getName]
        if {[string match *__conb_1 $cell]} {
            lappend ties $inst
        } elseif {[string match *dlclkp* $cell]} {
            lappend gates $inst
        } elseif {[string match *__sdf* $cell]} {
            lappend flops $inst
        } else {
            lappend others $inst
        }
    }

    # gate k clocks flops 8k to 8k+7
    set gate_nets {}
    foreach gate $gates {
        set net [odb::dbNet_create $block "spare_${cluster}_gclk[llength $gate_nets]"]
        [$gate findITerm GCLK] connect $net
        [$gate findITerm CLK] connect $clock_net
        [$gate findITerm SCE] connect $scan_en
        lappend gate_nets $net
    }

    # ties in the order of placement, eight cells to a tie cell
    set index 0
    foreach inst $insts {
        if {[lsearch -exact $ties $inst] >= 0} continue
        set tie [lindex $ties [expr {$index / 8}]]
        foreach level {LO HI} {
            set net_name "[$tie getName]_$level"
            set net [$block findNet $net_name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $net_name]
                [$tie findITerm $level] connect $net
            }
            set tie_net($level) $net
        }
        set flop_index [lsearch -exact $flops $inst]
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ni {SIGNAL CLOCK}} continue
            if {[$iterm getNet] ne "NULL"} continue
            set pin [$mterm getName]
            if {$pin eq "CLK" && $flop_index >= 0 && [llength $gate_nets]} {
                $iterm connect [lindex $gate_nets [expr {$flop_index / 8}]]
            } elseif {$pin eq "CLK"} {
                $iterm connect $clock_net
            } elseif {$pin in {RESET_B SET_B GATE}} {
                $iterm connect $tie_net(HI)
            } else {
                $iterm connect $tie_net(LO)
            }
        }
        if {$flop_index < 0 && [lsearch -exact $gates $inst] < 0} {
            $inst setDoNotTouch 1
        }
        incr index
    }
    foreach tie $ties {
        $tie setDoNotTouch 1
    }
}

# After global placement: each register bit matching pattern gets the cells
# of per_bit just east (or west) of it, and the cells of pool stand at the
# bits' centroid (or a module's width west of it). Legalization moves them
# to free sites nearby.
proc place_spare_beside {cluster pattern per_bit pool {side east}} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set anchors {}
    foreach inst [$block getInsts] {
        if {[string match $pattern [string map {\\ ""} [$inst getName]]] && [string match *__*df* [[$inst getMaster] getName]]} {
            lappend anchors $inst
        }
    }
    if {![llength $anchors]} { error "no register $pattern for spare cluster $cluster" }

    set cells {}
    set sum_x 0
    set sum_y 0
    foreach anchor $anchors {
        set box [$anchor getBBox]
        set x [expr {$side eq "east" ? [$box xMax] : [$box xMin]}]
        foreach cell [spare_cell_list $per_bit] {
            set width [[$db findMaster $cell] getWidth]
            if {$side eq "west"} { set x [expr {$x - $width}] }
            lappend cells [list $cell $x [$box yMin]]
            if {$side eq "east"} { set x [expr {$x + $width}] }
        }
        incr sum_x [$box xMin]
        incr sum_y [$box yMin]
    }
    set center_x [expr {$sum_x / [llength $anchors]}]
    set center_y [expr {$sum_y / [llength $anchors]}]
    set pool_cells [spare_cell_list $pool]
    set flop_count [llength [lsearch -all -glob [lmap entry $cells {lindex $entry 0}] *__sdf*]]
    for {set i 0} {$i < ($flop_count + 7) / 8} {incr i} {
        lappend pool_cells sky130_fd_sc_hd__$::env(SPARE_GATE_CELL)
    }
    set all_count [expr {[llength $cells] + [llength $pool_cells]}]
    for {set i 0} {$i < ($all_count + 7) / 8} {incr i} {
        lappend pool_cells sky130_fd_sc_hd__conb_1
    }
    if {$side eq "west"} { set center_x [expr {$center_x - [dbu $::env(SPARE_MODULE_WIDTH)]}] }
    set x $center_x
    set y $center_y
    foreach cell $pool_cells {
        lappend cells [list $cell $x $y]
        set x [expr {$x + [[$db findMaster $cell] getWidth]}]
        if {$x > $center_x + [dbu $::env(SPARE_MODULE_WIDTH)]} {
            set x $center_x
            set y [expr {$y + [[[lindex [$block getRows] 0] getSite] getHeight]}]
        }
    }

    set insts {}
    set index 0
    foreach entry $cells {
        lassign $entry cell x y
        set name [format "spare_%s_%02d_%s" $cluster $index [string map {sky130_fd_sc_hd__ ""} $cell]]
        set inst [odb::dbInst_create $block [$db findMaster $cell] $name]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        lappend insts $inst
        incr index
    }
    spare_connect $cluster $insts
    return $insts
}

# Modules over the logic areas, after global placement: at SPARE_COLUMNS
# places in the south band and at each share of the north band's height,
# beside each read strip, and repeater clusters in the channels east of
# SPARE_CHANNELS at each of SPARE_CHANNEL_SHARES of the SRAM row's height. A
# module moves up past admission_control and the hysteresis strip.
proc place_spare_modules {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set core_x0 [um [$core xMin]]
    set core_y0 [um [$core yMin]]
    set core_x1 [um [$core xMax]]
    set core_y1 [um [$core yMax]]
    set width $::env(SPARE_MODULE_WIDTH)
    set halo $::env(MACRO_HALO)
    set strip $::env(READ_STRIP)
    set module $::env(SPARE_MODULE)

    set srams {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend srams [list [[$inst getBBox] xMin] $inst]
        }
    }
    set srams [lmap entry [lsort -integer -index 0 $srams] { lindex $entry 1 }]
    set row_top [um [[[lindex $srams 0] getBBox] yMax]]
    set row_bottom [um [[[lindex $srams 0] getBBox] yMin]]

    # admission_control and the strip, as one box
    set busy [list 1e9 1e9 -1e9 -1e9]
    foreach region [$block getRegions] {
        if {[$region getName] ne "admission"} continue
        foreach box [$region getBoundaries] {
            set busy [list [expr {min([lindex $busy 0], [um [$box xMin]])}] [expr {min([lindex $busy 1], [um [$box yMin]])}] \
                [expr {max([lindex $busy 2], [um [$box xMax]])}] [expr {max([lindex $busy 3], [um [$box yMax]])}]]
        }
    }
    foreach inst [$block getInsts] {
        if {![string match spare_hys_* [$inst getName]]} continue
        set box [$inst getBBox]
        set busy [list [expr {min([lindex $busy 0], [um [$box xMin]])}] [expr {min([lindex $busy 1], [um [$box yMin]])}] \
            [expr {max([lindex $busy 2], [um [$box xMax]])}] [expr {max([lindex $busy 3], [um [$box yMax]])}]]
    }
    lassign $busy busy_x0 busy_y0 busy_x1 busy_y1

    set insts {}
    set count 0
    set north_y0 [expr {$row_top + $halo}]
    set north_height [expr {$core_y1 - $north_y0}]
    for {set column 0} {$column < $::env(SPARE_COLUMNS)} {incr column} {
        set x [expr {$core_x0 + ($column + 0.5) * ($core_x1 - $core_x0) / $::env(SPARE_COLUMNS) - $width / 2}]
        set places [list [list $x [expr {$core_y0 + $::env(SOUTH_BAND) / 3.0}]]]
        foreach share $::env(SPARE_NORTH_ROWS) {
            set y [expr {$north_y0 + $share * $north_height}]
            if {$x < $busy_x1 && $x + $width > $busy_x0 && $y < $busy_y1 + 10} {
                set y [expr {$busy_y1 + 10}]
            }
            lappend places [list $x $y]
        }
        foreach place $places {
            lassign $place x y
            lappend insts {*}[place_spare_cluster m$count $module $x [expr {$x + $width}] $y PLACED]
            incr count
        }
    }

    # beside each read strip, at the middle of its dout1 pins
    set k 0
    foreach sram $srams {
        set box [$sram getBBox]
        set y0 1e9
        set y1 -1e9
        set east 0
        foreach iterm [$sram getITerms] {
            if {![string match dout1* [[$iterm getMTerm] getName]]} continue
            set pin [$iterm getBBox]
            set y0 [expr {min($y0, [um [$pin yMin]])}]
            set y1 [expr {max($y1, [um [$pin yMax]])}]
            set east [expr {[$pin xMin] >= [$box xMax] - [dbu 2]}]
        }
        if {$east} {
            set x [expr {[um [$box xMax]] + $halo + $strip + 2}]
        } else {
            set x [expr {[um [$box xMin]] - $halo - $strip - 2 - $width}]
        }
        lappend insts {*}[place_spare_cluster read$k $module $x [expr {$x + $width}] [expr {($y0 + $y1) / 2}] PLACED]
        incr k
    }

    foreach k $::env(SPARE_CHANNELS) {
        set box [[lindex $srams $k] getBBox]
        set x [expr {[um [$box xMax]] + $halo + $strip + $width + 10}]
        foreach share $::env(SPARE_CHANNEL_SHARES) part {a b c d e f} {
            if {$share eq ""} break
            set y [expr {$row_bottom + $share * ($row_top - $row_bottom)}]
            lappend insts {*}[place_spare_cluster channel$k$part $::env(SPARE_CHANNEL) $x [expr {$x + $width}] $y PLACED]
        }
    }
    puts "spares: [llength $insts] cells in $count modules, [llength $srams] read strip modules and [expr {2 * [llength $::env(SPARE_CHANNELS)]}] channel clusters"
    return $insts
}

# Repair sizes spares like any cell once their flops clock, and took the
# sdfrtp_4 beside each occupancy bit down to sdfrtp_1. A spare smaller than
# its name says gets its own cell back; a larger one keeps the size.
proc restore_spares {} {
    set db [ord::get_db]
    set restored 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^spare_[a-z0-9]+_\d+_([a-z0-9]+)_(\d+)$} [$inst getName] -> kind drive]} continue
        if {![regexp {_(\d+)$} [[$inst getMaster] getName] -> now] || $now >= $drive} continue
        $inst swapMaster [$db findMaster sky130_fd_sc_hd__${kind}_$drive]
        incr restored
    }
    puts "spares: $restored spares restored to their own size"
}
