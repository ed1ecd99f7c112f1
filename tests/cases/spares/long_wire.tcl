# Dry run: a 16-bit status word from admission_control to the formatter,
# across the SRAM row, with a driver at each end and a repeater in the
# middle channel
foreach bit {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} {
    set from [center [register u_admission.header_number\[[expr {$bit % 12}]\]]]
    set to [center [register u_formatter.link_frame\[$bit\]]]
    take buf $from admission
    take buf [midpoint $from $to] channel
    take buf $to link
}
