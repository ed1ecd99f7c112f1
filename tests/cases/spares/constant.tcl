# Dry run: a field tied to a new constant, one tie cell beside the register
foreach register {u_formatter.link_frame\[0\] u_config_regs.watermark1\[0\] g_lane\[3\].u_lane.strip_data\[0\]} {
    take conb [center [register $register]] any
}
