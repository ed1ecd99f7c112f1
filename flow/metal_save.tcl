# DEF of a metal-only change, read back as the stage's database
source flow/common.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(STAGE_INPUT)

set block [ord::get_db_block]
set file [open $::env(METAL_DONT_TOUCH)]
foreach name [split [read $file] "\n"] {
    if {$name eq ""} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "metal_save: no instance $name to hold dont_touch"
    }
    $inst setDoNotTouch 1
}
close $file
set file [open $::env(METAL_PROPERTIES)]
foreach {name value} [read $file] {
    odb::dbDoubleProperty_create $block $name $value
}
close $file
save_stage

# The DEF written from the database must be the spliced one. Only the order
# of the members of a group may differ, since the reader reverses it.
proc def_parts {path} {
    set file [open $path]
    set text [read $file]
    close $file
    set start [string first "\nGROUPS " $text]
    set end [string first "\nEND GROUPS" $text]
    if {$start < 0 || $end < 0} {
        return [list $text {}]
    }
    set groups {}
    foreach entry [split [string range $text $start $end] ";"] {
        set words [regexp -all -inline {\S+} $entry]
        if {[lindex $words 0] ne "-"} continue
        lappend groups [lsort $words]
    }
    list "[string range $text 0 $start][string range $text $end end]" [lsort $groups]
}
lassign [def_parts $::env(STAGE_INPUT)] spliced spliced_groups
lassign [def_parts $::env(STAGE_OUTPUT).def] saved saved_groups
if {$spliced ne $saved || $spliced_groups ne $saved_groups} {
    error "metal_save: $::env(STAGE_OUTPUT).def differs from the spliced DEF"
}
puts "metal_save: $::env(STAGE_OUTPUT).def holds the spliced DEF"
