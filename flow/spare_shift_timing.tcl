# Shift timing of the chain links that start at spare flops behind a tied-off clock gate
#
# In shift mode scan_en holds the gates' test enable high, and with it held
# by case analysis no edge passes the gate in timing, so those links are left
# untimed. Here scan_en is left free, which lets the clock through the gate.
set ::clock_tree_built 1
source flow/common.tcl
load_stage
unset_case_analysis [get_ports scan_en]
read_spef -corner slow $::env(TIMING_SPEF_SLOW)
read_spef -corner fast $::env(TIMING_SPEF_FAST)

set block [ord::get_db_block]
set starts {}
set ends {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || ![regexp {__s?df} [[$inst getMaster] getName]]} continue
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL" || ![string match *gclk* [$clock getName]]} continue
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} continue
    lappend starts [$inst getName]
}
if {![llength $starts]} {
    error "spare shift timing: no spare flop behind a clock gate"
}

set untimed 0
set worst_setup ""
set worst_hold ""
foreach name $starts {
    foreach kind {max min} corner {slow fast} {
        set paths [find_timing_paths -path_delay $kind -corner $corner -from [get_cells $name] -group_path_count 1]
        if {![llength $paths]} {
            if {$kind eq "max"} { incr untimed }
            continue
        }
        set slack [get_property [lindex $paths 0] slack]
        if {$kind eq "max" && ($worst_setup eq "" || $slack < $worst_setup)} { set worst_setup $slack }
        if {$kind eq "min" && ($worst_hold eq "" || $slack < $worst_hold)} { set worst_hold $slack }
    }
}
puts [format "spare shift timing: %d gated spare flops, %d untimed, worst setup %+.3f ns at ss, worst hold %+.3f ns at ff" \
    [llength $starts] $untimed $worst_setup $worst_hold]
if {$untimed || $worst_setup < 0 || $worst_hold < 0} {
    puts "SPARE SHIFT TIMING FAIL"
    exit 1
}
puts "spare shift timing passed"
