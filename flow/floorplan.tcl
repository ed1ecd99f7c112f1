# Floorplan: outline, SRAM row, keep-outs, pins, taps and spares
source flow/common.tcl
load_stage

set block [ord::get_db_block]
set tech_lib [lindex [[ord::get_db] getLibs] 0]
set site [$tech_lib findSite unithd]
if {$site eq "NULL"} {
    foreach lib [[ord::get_db] getLibs] {
        set site [$lib findSite unithd]
        if {$site ne "NULL"} break
    }
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]

# cell and macro area
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set bank_count [llength $macros]
if {$bank_count == 0} {
    error "no SRAM macros in the netlist"
}

# Outline and core as the specification derives them for the frozen RTL, so
# that a synthesis change moves neither the die nor the published pins.
lassign $::env(DIE_AREA) die_x0 die_y0 die_x1 die_y1
lassign $::env(CORE_AREA) core_x0 core_y0 core_x1 core_y1
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
puts [format "floorplan: cells %.0f um2, %d SRAMs %.0f um2, core %.1f x %.1f um" \
    $cell_area $bank_count $macro_area $core_width $core_height]

initialize_floorplan -site unithd -die_area $::env(DIE_AREA) \
    -core_area $::env(CORE_AREA)
source $::env(PLATFORM_DIR)/make_tracks.tcl
set_layers

# SRAM orientation
# Turned R270 the SRAM stands 683 um tall with its write port on the west
# face. At small bank counts the core is too low for that and a north band
# of cells, so the SRAMs lie flat, mirrored to put the write port north.
set macro_master [[lindex $macros 0] getMaster]
set macro_w [um [$macro_master getWidth]]
set macro_h [um [$macro_master getHeight]]
set halo $::env(MACRO_HALO)
set north_room [expr {$core_height - $::env(SOUTH_BAND) - $macro_w - 2 * $halo}]
if {$north_room >= $::env(NORTH_BAND_MIN)} {
    set orient R270
    set foot_w $macro_h
    set foot_h $macro_w
} else {
    set orient MX
    set foot_w $macro_w
    set foot_h $macro_h
}

# SRAM row, one bank a slot from the west, at an even pitch
set by_lane {}
foreach inst $macros {
    set name [$inst getName]
    if {![regexp {g_lane\\?\[(\d+)\\?\]} $name -> lane]} {
        set lane [llength $by_lane]
    }
    lappend by_lane [list $lane $inst]
}
set by_lane [lsort -integer -index 0 $by_lane]

set pitch [expr {$core_width / $bank_count}]
set end_gap [expr {($pitch - $foot_w) / 2}]
if {$end_gap < $::env(TAP_DISTANCE)} {
    # Rows under the tap distance beside a macro get no taps, so the end
    # SRAMs go flush with the core edge instead.
    set end_gap 0.0
    set pitch [expr {($core_width - $foot_w) / ($bank_count - 1)}]
}

# Each SRAM top edge sits 0.8 um above a multiple of 6.9 um, an offset at
# which the router reaches the top pins without overflow.
set top_pitch $::env(MACRO_TOP_PITCH)
set top_offset $::env(MACRO_TOP_OFFSET)
set lowest_top [expr {$core_y0 + $::env(SOUTH_BAND) + $foot_h}]
set macro_top [expr {ceil(($lowest_top - $top_offset) / $top_pitch) * $top_pitch + $top_offset}]
set macro_y [expr {round(($macro_top - $foot_h) * 200) / 200.0}]

set placed {}
set slot 0
foreach entry $by_lane {
    set inst [lindex $entry 1]
    set x [expr {$core_x0 + $end_gap + $slot * $pitch}]
    set x [expr {round(($x - $core_x0) / $site_width) * $site_width + $core_x0}]
    $inst setOrient $orient
    $inst setLocation [dbu $x] [dbu $macro_y]
    $inst setPlacementStatus FIRM
    lappend placed $inst
    incr slot
}
puts "floorplan: SRAMs $orient at pitch [format %.1f $pitch] um, bottom [format %.2f $macro_y] um"

# pins of one SRAM face, as a box in microns
proc pin_span {inst pattern} {
    set x0 1e9; set y0 1e9; set x1 -1e9; set y1 -1e9
    foreach iterm [$inst getITerms] {
        if {![string match $pattern [[$iterm getMTerm] getName]]} continue
        set box [$iterm getBBox]
        set x0 [expr {min($x0, [um [$box xMin]])}]
        set y0 [expr {min($y0, [um [$box yMin]])}]
        set x1 [expr {max($x1, [um [$box xMax]])}]
        set y1 [expr {max($y1, [um [$box yMax]])}]
    }
    list $x0 $y0 $x1 $y1
}

# keep-outs around the SRAMs
foreach inst $placed {
    set box [$inst getBBox]
    odb::dbBlockage_create $block \
        [expr {max([$box xMin] - [dbu $halo], [dbu $core_x0])}] \
        [expr {max([$box yMin] - [dbu $halo], [dbu $core_y0])}] \
        [expr {min([$box xMax] + [dbu $halo], [dbu $core_x1])}] \
        [expr {min([$box yMax] + [dbu $halo], [dbu $core_y1])}]
}

# Soft blockages keep filler logic out of the channels below the lane
# registers. A strip beside each read port stays open for its 32 read
# registers, since dout1 can drive only a short wire.
set strip $::env(READ_STRIP)
for {set k 0} {$k < $bank_count} {incr k} {
    set inst [lindex $placed $k]
    set box [$inst getBBox]
    set west [expr {[um [$box xMax]] + $halo}]
    if {$k + 1 < $bank_count} {
        set next [lindex $placed [expr {$k + 1}]]
        set east [expr {[um [[$next getBBox] xMin]] - $halo}]
        set write_low [lindex [pin_span $next din0*] 1]
    } else {
        set east $core_x1
        set write_low [um [$box yMax]]
    }
    lassign [pin_span $inst dout1*] read_x0 read_y0 read_x1 read_y1
    if {$read_x0 >= [um [$box xMax]] - 2} {
        set west [expr {$west + $strip}]
    }
    set bottom [expr {[um [$box yMin]] - $halo}]
    if {$write_low <= $bottom || $east - $west < 2 * $site_width} continue
    set blockage [odb::dbBlockage_create $block [dbu $west] [dbu $bottom] [dbu $east] [dbu $write_low]]
    $blockage setSoft
}

# The channel between the core's west edge and the first SRAM carries only
# that SRAM's write wires, so it is kept clear in the same way.
set first [lindex $placed 0]
set box [$first getBBox]
set east [expr {[um [$box xMin]] - $halo}]
set write_low [lindex [pin_span $first din0*] 1]
set bottom [expr {[um [$box yMin]] - $halo}]
if {$write_low > $bottom && $east - $core_x0 >= 2 * $site_width} {
    set blockage [odb::dbBlockage_create $block [dbu $core_x0] [dbu $bottom] [dbu $east] [dbu $write_low]]
    $blockage setSoft
}

# pins
proc on_track {value offset pitch} {
    expr {$offset + round(($value - $offset) / $pitch) * $pitch}
}

proc pin_at {name layer x y} {
    set width [expr {max(0.28, [um [[[ord::get_db_tech] findLayer $layer] getWidth]])}]
    if {[[[ord::get_db_tech] findLayer $layer] getDirection] eq "VERTICAL"} {
        set size [list $width 1.0]
    } else {
        set size [list 1.0 $width]
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
}

# Digitizer slots run west to east in slot order, dig_valid and dig_half at the centre.
set north_layer $::env(PIN_LAYER_NORTH_SOUTH)
set north_pins {}
for {set bit 0} {$bit < 396} {incr bit} {
    lappend north_pins "dig_data\[$bit\]"
}
lappend north_pins dig_valid dig_half
for {set bit 396} {$bit < 792} {incr bit} {
    lappend north_pins "dig_data\[$bit\]"
}
set north_pitch [expr {$core_width / [llength $north_pins]}]
set index 0
foreach name $north_pins {
    set x [on_track [expr {$core_x0 + ($index + 0.5) * $north_pitch}] 0.23 0.46]
    pin_at $name $north_layer $x $die_y1
    incr index
}

# Link frame centred on the south edge
set link_pitch $::env(LINK_PIN_PITCH)
set link_x0 [expr {($core_x0 + $core_x1) / 2 - 32 * $link_pitch}]
for {set bit 0} {$bit < 64} {incr bit} {
    set x [on_track [expr {$link_x0 + ($bit + 0.5) * $link_pitch}] 0.23 0.46]
    pin_at "link_frame\[$bit\]" $north_layer $x 0
}

# Everything else on the west edge, north to south, beside the north band.
# The channel west of the first SRAM carries that SRAM's write wires, and
# the APB logic that follows its pins would crowd them onto met4 there.
set west_pins {fc_bcr fc_orbit clk rst_n pclk presetn apb_psel apb_penable apb_pwrite}
for {set bit 0} {$bit < 12} {incr bit} { lappend west_pins "apb_paddr\[$bit\]" }
for {set bit 0} {$bit < 32} {incr bit} { lappend west_pins "apb_pwdata\[$bit\]" }
for {set bit 0} {$bit < 32} {incr bit} { lappend west_pins "apb_prdata\[$bit\]" }
lappend west_pins apb_pready apb_pslverr scan_en scan_mode
for {set bit 0} {$bit < 8} {incr bit} { lappend west_pins "scan_in\[$bit\]" "scan_out\[$bit\]" }
set west_layer $::env(PIN_LAYER_WEST)
set west_low [expr {$macro_top + $halo}]
set west_pitch [expr {($core_y1 - $west_low) / [llength $west_pins]}]
set index 0
foreach name $west_pins {
    set y [on_track [expr {$core_y1 - ($index + 0.5) * $west_pitch}] 0.34 0.68]
    pin_at $name $west_layer 0 $y
    incr index
}

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "ports without a place: $unplaced"
}

# Regions hold each unit where the data flow puts it: every slot_compare
# under its own pins, every bank_lane at its SRAM's write and read pins.
proc add_region {name boxes members} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    set core [$block getCoreArea]
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        odb::dbBox_create $region [expr {max([dbu $x0], [$core xMin])}] [expr {max([dbu $y0], [$core yMin])}] \
            [expr {min([dbu $x1], [$core xMax])}] [expr {min([dbu $y1], [$core yMax])}]
    }
    set group [odb::dbGroup_create $region $name]
    foreach inst $members {
        $group addInst $inst
    }
}

proc unit_cells {kind} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp "^g_${kind}\\\\?\\\[(\\d+)\\\\?\\\]" [$inst getName] -> index] && ![[$inst getMaster] isBlock]} {
            dict lappend found $index $inst
        }
    }
    return $found
}

# the box beside one face of a macro, reaching depth microns out
proc face_box {inst pattern depth halo} {
    set box [$inst getBBox]
    set mx0 [um [$box xMin]]; set my0 [um [$box yMin]]; set mx1 [um [$box xMax]]; set my1 [um [$box yMax]]
    lassign [pin_span $inst $pattern] px0 py0 px1 py1
    if {$px1 <= $mx0 + 2} {
        return [list [expr {$mx0 - $halo - $depth}] $py0 [expr {$mx0 - $halo}] $py1]
    } elseif {$px0 >= $mx1 - 2} {
        return [list [expr {$mx1 + $halo}] $py0 [expr {$mx1 + $halo + $depth}] $py1]
    } elseif {$py1 <= $my0 + 2} {
        return [list $mx0 [expr {$my0 - $halo - $depth}] $mx1 [expr {$my0 - $halo}]]
    }
    return [list $mx0 [expr {$my1 + $halo}] $mx1 [expr {$my1 + $halo + $depth}]]
}

set slot_depth $::env(SLOT_DEPTH)
set slot_width [expr {$north_pitch * 22}]
dict for {slot members} [unit_cells slot] {
    set first [lsearch -exact $north_pins "dig_data\[[expr {22 * $slot}]\]"]
    set x0 [expr {$core_x0 + $first * $north_pitch}]
    set x1 [expr {min($core_x1, $x0 + $slot_width)}]
    add_region slot_$slot [list [list $x0 [expr {$core_y1 - $slot_depth}] $x1 $core_y1]] $members
}

set lane_depth $::env(LANE_DEPTH)
dict for {lane members} [unit_cells lane] {
    set inst [lindex $placed $lane]
    set boxes [list [face_box $inst din0* $lane_depth $halo] [face_box $inst dout1* $strip $halo]]
    if {$orient eq "R270"} {
        lappend boxes [face_box $inst csb0 $lane_depth $halo]
    }
    add_region lane_$lane $boxes $members
}

# taps, with the rows cut around the SRAM keep-outs
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
    -halo_width_x $halo -halo_width_y $halo

# admission_control sits over the middle channel, midway between the
# digitizer slots, the lanes and the formatter's drain count.
set middle_x [expr {($core_x0 + $core_x1) / 2}]
lassign $::env(ADMISSION_REGION) region_w region_h
set region_x0 [expr {$middle_x - $region_w / 2}]
set region_y0 [expr {$macro_top + $halo}]
set region [odb::dbRegion_create $block admission]
odb::dbBox_create $region [dbu $region_x0] [dbu $region_y0] \
    [dbu [expr {$region_x0 + $region_w}]] [dbu [expr {$region_y0 + $region_h}]]
set group [odb::dbGroup_create $region admission]
set members 0
foreach inst [$block getInsts] {
    if {[string match u_admission.* [$inst getName]]} {
        $group addInst $inst
        incr members
    }
}
if {!$members} {
    error "no u_admission cells for the admission region"
}
puts "floorplan: $members admission_control cells kept to [format %.0f $region_w] x [format %.0f $region_h] um over the middle channel"

# Spare cells: the hysteresis strip just east of admission_control, with
# its flops on clk. The other spares follow after global placement.
source flow/spares.tcl
set spare_x0 [expr {$region_x0 + $region_w + 10}]
set strip_cells [place_spare_cluster hys $::env(SPARE_CELLS) $spare_x0 [expr {$spare_x0 + 80}] $region_y0 FIRM 0]
puts "floorplan: [llength $strip_cells] spare cells near ([format %.0f $spare_x0], [format %.0f $region_y0]) um"

# The netlist's own area is kept for the floorplan check, since repair and
# the clock tree add cells later.
odb::dbDoubleProperty_create $block floorplan_cell_area $cell_area
odb::dbDoubleProperty_create $block floorplan_macro_area $macro_area
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: utilization %.1f%%" [expr {100 * $utilization}]]
save_stage
