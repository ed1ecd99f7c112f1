# Checks after global placement: constraints, macro placement and supplies
source flow/common.tcl
load_stage

set block [ord::get_db_block]
set failures 0
proc fail {message} {
    global failures
    puts "FAIL: $message"
    incr failures
}

# Constraints that match nothing. Every stage reads the SDC, so the log of
# the stage before this one holds the reader's warnings.
set log_file $::env(STAGE_LOGS)/scan_stitch.log
if {![file readable $log_file]} {
    fail "no log at $log_file to read the constraint warnings from"
} else {
    set channel [open $log_file]
    set finished 0
    while {[gets $channel line] >= 0} {
        if {[regexp {^\[WARNING STA-[0-9]+\] .*(not found|does nothing|matches nothing)} $line]} {
            fail "constraint: $line"
        }
        if {$line eq "stage scan_stitch done"} {
            set finished 1
        }
    }
    close $channel
    if {!$finished} {
        fail "the log at $log_file does not show a finished stage"
    }
}

# Unconstrained endpoints and the rest of check_setup. The headers that
# count each kind of item are left out, since every item is judged.
with_output_to_variable setup_text {
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
}
foreach line [split [string trim $setup_text] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^Warning: There (is|are) [0-9]+ } $line]} continue
    fail "check_setup: $line"
}

# macros: placed and fixed, inside the core, on the grid, apart
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
if {![llength $macros]} {
    fail "no macros in the design"
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        fail "macro $name is off the manufacturing grid"
    }
    set symmetry [[$inst getMaster] getSymmetryR90]
    if {[$inst getOrient] in {R90 R270 MXR90 MYR90} && !$symmetry} {
        fail "macro $name is turned but its LEF allows no R90"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set second [$other getBBox]
        if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
            fail "macro $name overlaps [$other getName]"
        }
    }
}

# supplies: every supply pin on a net of its kind, and each grid whole
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            if {[incr open_pins] <= 10} {
                fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
            }
        }
    }
}
if {$open_pins > 10} {
    fail "$open_pins supply pins in all are not on a supply net"
}
# The rails reach a cell only once it sits in a row, so the grid is judged
# on a legalized copy that this session does not save.
detailed_placement
foreach net {VPWR VGND} {
    if {[catch {check_power_grid -net $net} message]} {
        fail "grid $net: $message"
    }
}

if {$failures} {
    puts "ci checks failed: $failures"
    exit 1
}
puts "ci checks passed"
