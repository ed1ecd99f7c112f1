# Late change: a new 6-bit settings field beside the watermark registers,
# written from the bus data and read back through the bridge's response data
set clusters {m[0-9]+|read[0-9]+}
set anchor [center [register u_config_regs.watermark1\[0\]]]

# The bridge's outputs reach config_regs through buffers. A new load taps
# the copy with a load nearest to it.
proc tap {register point} {
    set best ""
    set nets [list [pin_net $register Q]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set gap [distance [center $inst] $point]
            if {$best eq "" || $gap < [lindex $best 0]} { set best [list $gap $net] }
            if {[regexp {__(clk)?buf_\d+$} [[$inst getMaster] getName]]} { lappend nets [pin_net $inst X] }
        }
    }
    lindex $best 1
}

# write strobe
set strobe [take nand2 $anchor $clusters 2]
connect $strobe A [tap [register u_apb_bridge.cfg_access] [center $strobe]]
connect $strobe B [tap [register u_apb_bridge.cfg_write] [center $strobe]]
connect $strobe Y [new_net settings_field_strobe_n]
set inverter [take inv [center $strobe] $clusters 2]
connect $inverter A [pin_net $strobe Y]
connect $inverter Y [new_net settings_field_strobe_near]
set write [relay [pin_net $inverter Y] [center $inverter] [list $clusters] settings_field_strobe]

# The field's flops are clocked through open gates and hold by their muxes.
set flops [take_each sdfrtp [lrepeat 6 $anchor] $clusters]
set reset [pin_net [register u_config_regs.watermark1\[0\]] RESET_B]
foreach flop $flops bit {0 1 2 3 4 5} {
    set hold [take mux2 [center $flop] $clusters 2]
    connect $hold A0 [pin_net $flop Q]
    connect $hold A1 [tap [register u_apb_bridge.cfg_wdata\[$bit\]] [center $hold]]
    connect $hold S $write
    connect $hold X [new_net settings_field_next_$bit]
    connect $flop D [pin_net $hold X]
    connect $flop RESET_B $reset

    set readback [register u_apb_bridge.access_rdata\[$bit\]]
    set field [relay [pin_net $flop Q] [center $flop] [list $clusters] settings_field_$bit]
    set merge [take a21oi [center $readback] $clusters 2]
    connect $merge A1 $field
    connect $merge A2 $write
    connect $merge B1 [pin_net $readback D]
    connect $merge Y [new_net settings_field_read_n_$bit]
    set inverter [take inv [center $merge] $clusters 2]
    connect $inverter A [pin_net $merge Y]
    set net [new_net settings_field_read_$bit]
    connect $inverter Y $net
    connect $readback D $net
}
