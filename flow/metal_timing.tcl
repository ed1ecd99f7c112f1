# Parasitics and timing of a metal-only change, with its new paths at ss and ff
set ::clock_tree_built 1
source flow/common.tcl
load_stage

foreach {layer ohms} $::env(VIA_RESISTANCE) {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(STAGE_OUTPUT).spef
extract_parasitics -ext_model_file $::env(MAX_RC_RULES)
write_spef $::env(STAGE_OUTPUT).max.spef
read_spef $::env(STAGE_OUTPUT).max.spef
report_stage_timing metal

# endpoints and starts of the changed nets
set block [ord::get_db_block]
set file [open $::env(METAL_NETS)]
set nets [lmap name [split [read $file] "\n"] { if {$name eq ""} continue; set name }]
close $file
set ends {}
foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[regexp {__s?e?df} [[$inst getMaster] getName]] && $pin eq "D"} {
            lappend ends [get_pins -of_objects [get_cells [$inst getName]] -filter "name == D"]
        }
    }
}
set report $::env(REPORTS)/metal.paths.txt
file delete $report
foreach {corner kind} {slow max fast min slow min} {
    set paths [find_timing_paths -path_delay $kind -corner $corner -to $ends -group_path_count 1000 -endpoint_path_count 1]
    set worst ""
    foreach path $paths {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    puts [format "metal timing: %d changed endpoints, worst %s slack at %s %+.3f ns" [llength $paths] \
        [expr {$kind eq "max" ? "setup" : "hold"}] $corner $worst]
    report_checks -path_delay $kind -corner $corner -to $ends -group_path_count 5 -fields {slew capacitance fanout} >> $report
}

# slew and load at max RC on the whole layout
unset_case_analysis [get_ports {scan_en scan_mode}]
foreach check {max_slew max_capacitance} {
    set file $::env(REPORTS)/metal.$check.txt
    report_check_types -$check -violators > $file
    set handle [open $file]
    set count [regexp -all -line {VIOLATED} [read $handle]]
    close $handle
    puts "metal timing: $count $check violations at max RC"
}
puts "metal timing done"
