# Late change: a control enable qualified by the nearest other register of its unit
set clusters {link|m[0-9]+|read[0-9]+}
foreach name {u_formatter.marker_pending u_admission.drop u_config_regs.watermark1\[0\]
              u_apb_bridge.busy u_crossing_counter.apply_armed g_lane\[0\].u_lane.staging_write
              g_lane\[7\].u_lane.staging_write g_slot\[0\].u_slot.offset_copy\[0\]} {
    set register [register $name]
    set unit [lindex [split $name .] 0]
    set best ""
    dict for {other inst} $registers {
        if {$other eq $name || [string first $unit. $other] != 0} continue
        set gap [distance [center $inst] [center $register]]
        if {$best eq "" || $gap < [lindex $best 0]} { set best [list $gap $inst] }
    }
    set label [regsub -all {[^a-z0-9]+} $name _]

    set gate [take nand2 [center $register] $clusters 2]
    connect $gate A [pin_net $register D]
    connect $gate B [pin_net [lindex $best 1] Q]
    connect $gate Y [new_net qualified_${label}_n]
    set inverter [take inv [center $gate] $clusters 2]
    connect $inverter A [pin_net $gate Y]
    set net [new_net qualified_$label]
    connect $inverter Y $net
    connect $register D $net
}
