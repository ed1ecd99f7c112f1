# Dry run: a qualifier on a control enable, in each unit's own logic
foreach register {u_formatter.marker_pending u_admission.drop u_config_regs.watermark1\[0\]
                  u_apb_bridge.busy u_crossing_counter.apply_armed g_lane\[0\].u_lane.staging_write
                  g_lane\[7\].u_lane.staging_write g_slot\[0\].u_slot.offset_copy\[0\]} {
    set anchor [center [register $register]]
    take nand2 $anchor any
    take inv $anchor any
}
