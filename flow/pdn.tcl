# Power grid: met1 rails, met4 straps north to south, met5 straps east to west
source flow/common.tcl
load_stage

set block [ord::get_db_block]
set tech [ord::get_db_tech]

# supplies
add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VPWR -pin_pattern {^vccd1$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
add_global_connection -net VGND -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -power VPWR -ground VGND

# SRAM ring bars that run east to west on met4, from the macro's own pins
proc transform_box {inst x0 y0 x1 y1} {
    set master [$inst getMaster]
    set width [um [$master getWidth]]
    set height [um [$master getHeight]]
    set box [$inst getBBox]
    set ox [um [$box xMin]]
    set oy [um [$box yMin]]
    switch [$inst getOrient] {
        R0 { set corners [list $x0 $y0 $x1 $y1] }
        MX { set corners [list $x0 [expr {$height - $y1}] $x1 [expr {$height - $y0}]] }
        R270 { set corners [list $y0 [expr {$width - $x1}] $y1 [expr {$width - $x0}]] }
        default { error "no transform for [$inst getOrient]" }
    }
    lassign $corners a b c d
    list [expr {$ox + $a}] [expr {$oy + $b}] [expr {$ox + $c}] [expr {$oy + $d}]
}

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set bars {}
set macro [lindex $macros 0]
foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} continue
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] {
            if {[[$shape getTechLayer] getName] ne "met4"} continue
            lassign [transform_box $macro [um [$shape xMin]] [um [$shape yMin]] \
                [um [$shape xMax]] [um [$shape yMax]]] x0 y0 x1 y1
            if {$x1 - $x0 > $y1 - $y0} {
                lappend bars [list [expr {($y0 + $y1) / 2}] [$net getName]]
            }
        }
    }
}

set core [$block getCoreArea]
set core_y0 [um [$core yMin]]
set m5 [$tech findLayer met5]
set m5_space [um [$m5 getSpacing]]
set bar_strap $::env(PDN_MACRO_STRAP)
set strap $::env(PDN_M5_WIDTH)
set pitch $::env(PDN_M5_PITCH)

# The regular met5 straps must clear the straps laid on the SRAM bars, so
# their offset is searched for the widest clearance.
set offset [expr {$pitch / 4}]
if {[llength $bars]} {
    set best -1e9
    for {set step 0} {$step < round($pitch * 50)} {incr step} {
        set trial [expr {$strap / 2 + $step * 0.01}]
        set clearance 1e9
        foreach bar $bars {
            set center [lindex $bar 0]
            set phase [expr {fmod($center - $core_y0 - $trial, $pitch / 2)}]
            if {$phase < 0} { set phase [expr {$phase + $pitch / 2}] }
            set gap [expr {min($phase, $pitch / 2 - $phase) - ($strap + $bar_strap) / 2 - $m5_space}]
            set clearance [expr {min($clearance, $gap)}]
        }
        if {$clearance > $best} {
            set best $clearance
            set offset $trial
        }
    }
    if {$best < 0} {
        error "no met5 strap offset clears the SRAM bars"
    }
    puts [format "pdn: %d SRAM bars on met4, met5 offset %.2f um, clearance %.2f um" [llength $bars] $offset $best]
}

# core grid
define_pdn_grid -name core
add_pdn_stripe -grid core -layer met1 -width $::env(PDN_RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer met4 -width $::env(PDN_M4_WIDTH) -pitch $::env(PDN_M4_PITCH) \
    -offset [expr {$::env(PDN_M4_PITCH) / 4}] -spacing [expr {$::env(PDN_M4_PITCH) / 2 - $::env(PDN_M4_WIDTH)}] \
    -extend_to_boundary
add_pdn_stripe -grid core -layer met5 -width $strap -pitch $pitch \
    -offset $offset -spacing [expr {$pitch / 2 - $strap}] -extend_to_boundary

# One met5 strap along each SRAM bar, shared by the whole row
set die_height [um [[$block getDieArea] dy]]
foreach bar [lsort -unique $bars] {
    lassign $bar center net
    add_pdn_stripe -grid core -layer met5 -width $bar_strap -pitch $die_height \
        -offset [expr {$center - $core_y0}] -nets $net -number_of_straps 1 -extend_to_boundary
}
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAM pins join the met5 straps above them
define_pdn_grid -name sram -macro -cells $::env(SRAM_NAME) -halo $::env(MACRO_HALO) -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# The grid is fed at the east and west edges, where a chip's grid joins it.
set die [$block getDieArea]
set edge_length [um [$core xMin]]
foreach name {VPWR VGND} {
    set net [$block findNet $name]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $name]
    }
    $bterm setSigType [$net getSigType]
    $bterm setSpecial
    set count 0
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "met5"} continue
            foreach edge [list [$die xMin] [$die xMax]] {
                if {[$box xMin] > $edge || [$box xMax] < $edge} continue
                set pin [odb::dbBPin_create $bterm]
                if {$edge == [$die xMin]} {
                    odb::dbBox_create $pin $m5 $edge [$box yMin] [expr {$edge + [dbu $edge_length]}] [$box yMax]
                } else {
                    odb::dbBox_create $pin $m5 [expr {$edge - [dbu $edge_length]}] [$box yMin] $edge [$box yMax]
                }
                $pin setPlacementStatus FIRM
                incr count
            }
        }
    }
    puts "pdn: $name fed at $count edge pins"
    if {$count == 0} {
        error "$name has no feed at the block edge"
    }
}

check_power_grid -net VPWR
check_power_grid -net VGND
save_stage
