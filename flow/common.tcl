# Libraries, corners and constraints for every layout stage

proc load_stage {} {
    set input $::env(STAGE_INPUT)
    set netlist [expr {[file extension $input] eq ".v"}]
    if {$netlist} {
        read_lef $::env(TECH_LEF)
        read_lef $::env(SC_LEF)
        read_lef $::env(SRAM_LEF)
    } else {
        read_db $input
    }

    # Setup is repaired at the slow corner and hold at the fast one. The SRAM
    # has only a typical view, which stands in at both.
    define_corners slow fast
    read_liberty -corner slow $::env(LIB_SLOW)
    read_liberty -corner slow $::env(SRAM_LIB)
    read_liberty -corner fast $::env(LIB_FAST)
    read_liberty -corner fast $::env(SRAM_LIB)

    if {$netlist} {
        read_verilog $input
        link_design $::env(DESIGN_TOP)
    }

    read_sdc $::env(SDC_FILE)
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_dont_use $::env(DONT_USE_CELLS)
    if {!$netlist} {
        set_layers
    }
}

# Signals stay on met1 to met4, since met5 carries the grid alone.
proc set_layers {} {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
        -clock met3-$::env(MAX_ROUTING_LAYER)
}

proc save_stage {} {
    set output $::env(STAGE_OUTPUT)
    write_db $output.odb
    write_def $output.def
    puts "stage $::env(STAGE) done"
}

proc um {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc dbu {value} {
    expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc report_stage_timing {name} {
    set file $::env(REPORTS)/$name.timing.txt
    report_worst_slack -max > $file
    report_tns -max >> $file
    report_worst_slack -min >> $file
    report_checks -path_delay max -corner slow -group_path_count 10 -format end >> $file
    report_checks -path_delay max -corner slow -fields {slew capacitance fanout} >> $file
    report_checks -path_delay min -corner fast >> $file
    puts [format "%s: wns %.3f ns, tns %.2f ns, hold wns %.3f ns" $name \
        [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
}

# Slew repair on the routed wires. The global-route estimate reads long
# detoured wires at about half the slew that extraction at max RC finds, and
# the router detours the wires of new buffers too. Slew is therefore repaired
# on the extracted layout, and again after each route, until repair changes
# nothing or SLEW_ROUNDS is reached. Only new and resized cells move, and only
# their nets are routed again.
proc repair_on_routes {stage what rounds repair} {
    set block [ord::get_db_block]
    foreach {layer ohms} $::env(VIA_RESISTANCE) {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    foreach {layer adjust} $::env(ROUTE_ADJUST) {
        set_global_routing_layer_adjustment $layer $adjust
    }
    for {set round 1} {$round <= $rounds} {incr round} {
        extract_parasitics -ext_model_file $::env(MAX_RC_RULES)
        write_spef $::env(STAGE_OUTPUT).repair.spef
        read_spef $::env(STAGE_OUTPUT).repair.spef

        set before {}
        foreach inst [$block getInsts] {
            dict set before [$inst getName] [[$inst getMaster] getName]
        }
        global_route -start_incremental
        uplevel #0 $repair

        set changed {}
        set locked {}
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
                lappend changed $inst
            } elseif {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
        puts "$stage: round $round, [llength $changed] cells added or resized by the $what repair"
        if {[llength $changed]} {
            detailed_placement
        }
        foreach inst $locked {
            $inst setPlacementStatus PLACED
        }
        if {![llength $changed]} {
            global_route -end_incremental
            break
        }
        global_connect

        set touched {}
        foreach inst $changed {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                    dict set touched [$net getName] $net
                }
            }
        }
        foreach net [dict values $touched] {
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
        global_route -end_incremental
        detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
            -output_drc $::env(REPORTS)/$stage.drc.rpt -verbose 1
    }
}

# The routed repair works on long detoured wires, where a buf_2 that it
# chose as a wire repeater left the next input at 0.78 ns, so the weakest
# buffers are kept out of it.
proc repair_routed_slew {stage} {
    repair_on_routes $stage slew $::env(SLEW_ROUNDS) {
        set weak [get_lib_cells $::env(ROUTED_REPAIR_DONT_USE)]
        set_dont_use $weak
        unset_case_analysis [get_ports {scan_en scan_mode}]
        repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
        read_sdc $::env(SDC_FILE)
        unset_dont_use $weak
    }
}

# Setup on the routed wires at max RC, by sizing alone, and hold where it is
# missed. Repair is only called with a miss, because it resizes cells all
# over the design even when every path meets its margin.
proc repair_routed_setup {stage} {
    repair_on_routes $stage timing $::env(SETUP_ROUNDS) {
        with_loop_margin {
            if {[sta::worst_slack -max] < $::env(SETUP_MARGIN)} {
                repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -sequence "sizeup,swap"
            }
        }
        if {[sta::worst_slack -min] < 0} {
            repair_timing -hold -hold_margin $::env(SETUP_MARGIN)
        }
    }
}

# The clk reset tree's cells and nets are dont_touch, so that repair leaves
# them alone. A script that connects to them lifts this for its edit.
proc reset_tree_objects {} {
    set objects {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match clk_reset_tree_* [$inst getName]]} continue
        lappend objects $inst
        foreach pin {A X} {
            set net [[$inst findITerm $pin] getNet]
            if {$net ne "NULL"} { lappend objects $net }
        }
    }
    lsort -unique $objects
}

proc hold_reset_tree {flag} {
    foreach object [reset_tree_objects] {
        $object setDoNotTouch $flag
    }
}

# Setup repair holds some registers to a margin on top of the clock's own
# uncertainty (REPAIR_MARGINS, a pattern and ns each): the admission loop,
# since the hysteresis ECO later spends about 2 ns of the level path, and
# the registers whose fan-in that ECO takes over. Repair would otherwise not
# work on paths that merely meet the clock.
proc with_loop_margin {script} {
    set held {}
    foreach {pattern margin} $::env(REPAIR_MARGINS) {
        set pins [get_pins -of_objects [get_cells $pattern] -filter "name == CLK"]
        if {![llength $pins]} {
            error "no registers $pattern to hold a repair margin at"
        }
        set_clock_uncertainty -setup [expr {$::env(CLK_SETUP_UNCERTAINTY) + $margin}] $pins
        lappend held {*}$pins
    }
    uplevel 1 $script
    unset_clock_uncertainty -setup $held
}
