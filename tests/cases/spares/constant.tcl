# Late change: a field tied to a new constant by the nearest spare tie cell
foreach name {u_formatter.link_frame\[0\] u_config_regs.watermark1\[0\] g_lane\[3\].u_lane.strip_data\[0\]} {
    set register [register $name]
    set tie [take conb [center $register] {adm|link|m[0-9]+|read[0-9]+|channel[0-9][a-c]}]
    connect $register D [pin_net $tie LO]
}
