# Scan: stitch the chains by location after the first global placement
source flow/common.tcl
load_stage

set block [ord::get_db_block]
set db [ord::get_db]

# Spares over the logic areas and beside the occupancy and link output
# registers, now that those have a place. Their flops join the chains below.
# The occupancy register sits at the west edge of admission_control, and
# its spares go west of it, so that they take no room from the loop.
source flow/spares.tcl
set modules [place_spare_modules]
set adm [place_spare_beside adm u_admission.occupancy* $::env(SPARE_ADMISSION_BIT) $::env(SPARE_ADMISSION_POOL) west]
set link [place_spare_beside link u_formatter.link_frame* $::env(SPARE_LINK_BIT) $::env(SPARE_LINK_POOL)]
puts "scan_stitch: [llength $adm] spare cells beside the occupancy register, [llength $link] beside the link output register"

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {net} {
    global port_of
    set key [$net getName]
    if {[info exists port_of($key)]} { return $port_of($key) }
    set port ""
    foreach bterm [$net getBTerms] {
        set port [$bterm getName]
    }
    if {$port eq ""} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set cell [[$inst getMaster] getName]
            foreach pin {CLK A} {
                set input [$inst findITerm $pin]
                if {$input ne "NULL" && [$input getNet] ne "NULL" && [regexp {clkp|buf|inv} $cell]} {
                    set port [clock_port [$input getNet]]
                    break
                }
            }
        }
    }
    set port_of($key) $port
    return $port
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A first synchronizer stage drives one flop alone and may not end a chain,
# or the scan output would read a signal that has not settled.
proc chain_end_ok {inst} {
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} { return 1 }
    set sinks [lmap iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set iterm
    }]
    if {[llength $sinks] != 1 || [llength [$net getBTerms]]} { return 1 }
    set sink [lindex $sinks 0]
    expr {!([[$sink getMTerm] getName] eq "D" && [string match *df* [[[$sink getInst] getMaster] getName]])}
}

# scan flops by clock
set flops(clk) {}
set flops(pclk) {}
foreach inst [$block getInsts] {
    if {![regexp {^sky130_fd_sc_hd__se?df} [[$inst getMaster] getName]]} continue
    set port [clock_port [[$inst findITerm CLK] getNet]]
    if {$port ni {clk pclk}} {
        error "scan flop [$inst getName] has no clock port behind it"
    }
    lappend flops($port) [concat [center $inst] [list $inst]]
}

# Chains 0 to 6 are bands of clk flops, equal in count from south to north.
# Each runs east along the upper half of its band and back west along the
# lower half, so it starts and ends near its pins on the west edge.
proc serpentine {members} {
    set members [lsort -integer -index 1 $members]
    set half [expr {[llength $members] / 2}]
    set lower [lsort -integer -decreasing -index 0 [lrange $members 0 [expr {$half - 1}]]]
    set upper [lsort -integer -index 0 [lrange $members $half end]]
    lmap member [concat $upper $lower] { lindex $member 2 }
}

set clk_chains $::env(SCAN_CLK_CHAINS)
set by_height [lsort -integer -index 1 $flops(clk)]
set total [llength $by_height]
set chains {}
for {set k 0} {$k < $clk_chains} {incr k} {
    set first [expr {$k * $total / $clk_chains}]
    set last [expr {($k + 1) * $total / $clk_chains - 1}]
    lappend chains [serpentine [lrange $by_height $first $last]]
}
lappend chains [serpentine $flops(pclk)]

set scan_en [[$block findBTerm scan_en] getNet]
set buffer [$db findMaster sky130_fd_sc_hd__buf_2]
set index 0
foreach chain $chains {
    # move the nearest flop that may end a chain to its end
    for {set tail [expr {[llength $chain] - 1}]} {$tail >= 0} {incr tail -1} {
        if {[chain_end_ok [lindex $chain $tail]]} break
    }
    if {$tail < 0} { error "chain $index has no flop that may end it" }
    set chain [concat [lreplace $chain $tail $tail] [list [lindex $chain $tail]]]

    # scan input to the first flop, each flop to the next
    set from [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach inst $chain {
        [$inst findITerm SCD] connect $from
        [$inst findITerm SCE] connect $scan_en
        set from [[$inst findITerm Q] getNet]
        if {$from eq "NULL"} {
            set from [odb::dbNet_create $block "[$inst getName]_scan_q"]
            [$inst findITerm Q] connect $from
        }
    }

    # The RTL ties the scan output low; its driver gives way to a buffer on the last flop.
    set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
    foreach iterm [$out_net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        $iterm disconnect
        set loaded 0
        foreach other [$driver getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL" && [$other getNet] ne $out_net} {
                set loaded 1
            }
        }
        if {!$loaded} { odb::dbInst_destroy $driver }
    }
    set last [lindex $chain end]
    set out [odb::dbInst_create $block $buffer "scan_out_buffer_$index"]
    [$out findITerm A] connect $from
    [$out findITerm X] connect $out_net
    set box [$last getBBox]
    $out setLocation [$box xMin] [$box yMin]
    $out setPlacementStatus PLACED

    puts "scan_stitch: chain $index has [llength $chain] flops, ends at [$last getName]"
    incr index
}

global_connect
estimate_parasitics -placement
report_stage_timing scan_stitch
write_verilog $::env(STAGE_OUTPUT).v
save_stage
