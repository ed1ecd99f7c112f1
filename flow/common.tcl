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
