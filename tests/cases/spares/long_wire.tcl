# Late change: a 16-bit status word from admission_control to the formatter,
# across the SRAM row, ending on the spare mux beside each bit of link_frame[15:0]
set channel channel$::env(METAL_CHANNEL)
foreach bit {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} {
    set source [register u_admission.header_number\[[expr {$bit % 12}]\]]
    set across [relay [pin_net $source Q] [center $source] [list {adm|m[0-9]+} ${channel}c ${channel}b ${channel}a link] \
        status_word_$bit]
    connect [take mux2 [center [register u_formatter.link_frame\[$bit\]]] link] A0 $across
}
