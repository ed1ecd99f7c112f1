# Orbit marker occupancy, at gate level on the spare kinds
#
# A spare flop beside each occupancy bit holds the snapshot. Its clock gate
# opens on orbit_f, so it loads at the edge at which the orbit count rises,
# and the reset is that of the occupancy register. A mux beside each output
# register bit of the marker's field puts the snapshot in when the slot
# carries the marker. The old D is 0 then, because a marker's bits 28:16
# were zero. The selects come from the formatter's framing registers:
#   marker in slot 0 = !crc_due & !packet_open & marker_pending
#   marker in slot 1 =  crc_due & !packet_open & marker_pending
# (slot 1 carries a marker only after a CRC word in slot 0). Each select is
# built inverted and drives S, so A1 keeps the old D.

set bits {0 1 2 3 4 5 6 7 8 9 10 11 12}
set occupancy [lmap bit $bits { register u_admission.occupancy\[$bit\] }]
set snapshot [take_each sdfrtp [lmap register $occupancy { center $register }] adm]
foreach flop $snapshot register $occupancy {
    connect $flop D [pin_net $register Q]
    connect $flop RESET_B [pin_net $register RESET_B]
}

# orbit_f to the snapshot's clock gates, through a repeater where the wire
# crosses the SRAM row
set gates {}
foreach flop $snapshot {
    set gate [gate_of $flop]
    if {[lsearch -exact $gates $gate] < 0} { lappend gates $gate }
}
set orbit [register u_formatter.orbit_f]
set crossing [channel_point $::env(METAL_CHANNEL)]
set repeater [take buf $crossing "channel$::env(METAL_CHANNEL)\[ab\]"]
connect $repeater A [pin_net $orbit Q]
set enable [new_net marker_snapshot_enable]
connect $repeater X $enable
foreach gate $gates {
    connect $gate GATE $enable
}

# framing selects, beside the output register
set marker_pending [pin_net [register u_formatter.marker_pending] Q]
set crc_due [pin_net [register u_formatter.crc_due] Q]
set packet_open [pin_net [register u_formatter.packet_open] Q]
set anchor [center [register u_formatter.link_frame\[48\]]]

set closed [take nor2 $anchor link]
connect $closed A $crc_due
connect $closed B $packet_open
connect $closed Y [new_net marker_no_crc_no_packet]
set slot0 [take nand2 $anchor link]
connect $slot0 A [pin_net $closed Y]
connect $slot0 B $marker_pending
set slot0_n [new_net marker_slot0_n]
connect $slot0 Y $slot0_n

set not_pending [take inv $anchor link]
connect $not_pending A $marker_pending
connect $not_pending Y [new_net marker_pending_n]
set between [take nor2 $anchor link]
connect $between A $packet_open
connect $between B [pin_net $not_pending Y]
connect $between Y [new_net marker_between_packets]
set slot1 [take nand2 $anchor link]
connect $slot1 A [pin_net $between Y]
connect $slot1 B $crc_due
set slot1_n [new_net marker_slot1_n]
connect $slot1 Y $slot1_n

# snapshot bits across the SRAM row and into the output register: each
# snapshot flop drives a repeater where the wire crosses the row, and the
# repeater drives the two muxes of its bit. A second buffer beside each flop
# would add a net a bit in the admission region, where the held wires leave
# the router no room for it.
foreach flop $snapshot bit $bits {
    set repeater [take buf $crossing "channel$::env(METAL_CHANNEL)\[ab\]"]
    connect $repeater A [pin_net $flop Q]
    set far [new_net marker_occupancy_$bit]
    connect $repeater X $far
    foreach index [list [expr {48 + $bit}] [expr {16 + $bit}]] select [list $slot0_n $slot1_n] {
        set register [register u_formatter.link_frame\[$index\]]
        set mux [take mux2 [center $register] link]
        connect $mux A1 [pin_net $register D]
        connect $mux A0 $far
        connect $mux S $select
        set frame [new_net marker_frame_$index]
        connect $mux X $frame
        connect $register D $frame
    }
}
