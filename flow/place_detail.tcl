# Repair and detailed placement
source flow/common.tcl
load_stage

set block [ord::get_db_block]

# conb_1 beside some cells breaks npc.2 in the kit's rules
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

estimate_parasitics -placement
report_stage_timing place_detail_before_repair

# clk reset tree, ahead of repair
source flow/reset_tree.tcl
build_reset_tree

# Every switching port gets its own buffer; repair then sizes the nets, the
# scan enable tree among them, against slew, capacitance and fanout.
buffer_ports -inputs -outputs
repair_design
repair_tie_fanout sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout sky130_fd_sc_hd__conb_1/HI
detailed_placement

# Timing is repaired on legal places, because the regions and the SRAM rows
# push some repair buffers far from where they were put.
estimate_parasitics -placement
with_loop_margin {
    repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer,clone,split"
}
detailed_placement

# Rebuffering can leave long nets on small drivers, so slew is repaired
# again and the paths it slowed are looked at once more.
estimate_parasitics -placement
repair_design
with_loop_margin {
    repair_timing -setup
}

# Unbuffering can take a port's own buffer away again (rst_n lost it, since
# only its synchronizer and one gate sit behind it), so every read input that
# no longer drives a lone buffer gets one back, which later repair must keep.
foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {[$bterm getIoType] ne "INPUT" || $port in {clk pclk}} continue
    set net [$bterm getNet]
    set loads [$net getITerms]
    if {![llength $loads]} continue
    if {[llength $loads] == 1} {
        set master [[[lindex $loads 0] getInst] getMaster]
        if {[regexp {__(clk)?buf_[0-9]+$} [$master getName]]} continue
    }
    set name port_[regsub -all {[^A-Za-z0-9_]} $port _]
    set buffer [insert_buffer -net [$net getName] -buffer_cell $::env(PORT_BUFFER) -buffer_name $name -net_name $name]
    set_dont_touch $buffer
    puts "place_detail: buffer added on $port"
}

# The SRAM data pins are on met4 with a gate of 0.06 um2, and their nets come
# 100 um and more down the channel beside the SRAM. On met4 such a run passed
# the side-area rule only by its driver's diffusion, with 3 to 7% to spare,
# and failed where the antenna check credited none. Each data pin gets a
# large buffer beside it, so the long run ends on a gate of 0.74 um2 and the
# pin's own net is only as long as the macro's halo.
set halo $::env(MACRO_HALO)
set data_buffers 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set pin_name [[$iterm getMTerm] getName]
        if {![string match din0* $pin_name] || [$iterm getNet] eq "NULL"} continue
        set box [$iterm getBBox]
        set macro [$inst getBBox]
        set x [expr {[um [$box xMin]] - $halo - 4}]
        if {[$box xMin] > ([$macro xMin] + [$macro xMax]) / 2} {
            set x [expr {[um [$box xMax]] + $halo + 1}]
        }
        set name [regsub -all {[^A-Za-z0-9]+} "[$inst getName]_$pin_name" _]_buffer
        set buffer [insert_buffer -buffer_cell $::env(SRAM_DATA_BUFFER) \
            -load_pins [list [get_pins [$inst getName]/$pin_name]] \
            -location [list $x [um [$box yMin]]] -buffer_name $name -net_name $name]
        set_dont_touch $buffer
        incr data_buffers
    }
}
puts "place_detail: $data_buffers buffers beside SRAM data pins"

source flow/spares.tcl
restore_spares
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage_timing place_detail
report_design_area
save_stage
