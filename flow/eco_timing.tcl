# Admission loop slack at ss on a layout's max-RC parasitics
set ::clock_tree_built 1
source flow/common.tcl
load_stage

if {![file exists $::env(TIMING_SPEF)]} {
    error "eco_timing: no parasitics $::env(TIMING_SPEF)"
}
read_spef $::env(TIMING_SPEF)

set report $::env(REPORTS)/[file tail [file rootname $::env(STAGE_INPUT)]].loop.txt
file delete $report
set figures {}
foreach register {occupancy level} {
    set pins {}
    foreach pin [get_pins u_admission.*/D] {
        if {[regexp "^u_admission\\.$register\\\\?\\\[" [get_full_name $pin]]} {
            lappend pins $pin
        }
    }
    if {![llength $pins]} {
        error "eco_timing: no D pins of u_admission.$register"
    }
    set path [find_timing_paths -path_delay max -corner slow -to $pins]
    if {![llength $path]} {
        error "eco_timing: no timed path to u_admission.$register"
    }
    lappend figures [format "%s %+.3f ns" $register [get_property [lindex $path 0] slack]]
    report_checks -path_delay max -corner slow -to $pins -fields {slew capacitance fanout} >> $report
}
puts "admission loop: [join $figures {, }] ([llength [get_cells -hierarchical *]] cells)"
