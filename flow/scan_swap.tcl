# Scan: every flop becomes its scan twin, under its own name
source flow/common.tcl
load_stage

set block [ord::get_db_block]
set db [ord::get_db]

# Spares keep their own cells and ties, and the SRAMs hold no flops.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell [$master getName]
    if {![regexp {^sky130_fd_sc_hd__(e?df[a-z]+_[0-9]+)$} $cell -> base]} continue
    if {[string match spare_* [$inst getName]]} continue
    set twin [$db findMaster sky130_fd_sc_hd__s$base]
    if {$twin eq "NULL"} {
        lappend kept [$inst getName]
        continue
    }

    # odb swaps only between like pin sets, so the twin is made afresh
    set name [$inst getName]
    set group [$inst getGroup]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend nets [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $nets {
        [$inst findITerm $pin] connect $net
    }
    if {$group ne "NULL"} {
        $group addInst $inst
    }
    incr swapped
}
if {[llength $kept]} {
    error "flops without a scan twin: [lrange $kept 0 9]"
}
puts "scan_swap: $swapped flops swapped"

global_connect
save_stage
