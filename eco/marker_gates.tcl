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

# The reset of each snapshot flop comes from the clk reset net, among those
# of the registers within 300 um outside admission_control, whose recovery
# slack on the base's own parasitics is largest, at most three flops on one
# net. The recovery paths at the end of the reset tree have little slack,
# and thirteen more loads on the leaf of admission_control cost them
# 0.26 ns.
read_spef [file rootname $::env(STAGE_INPUT)].spef
set reset_nets {}
foreach flop $snapshot register $occupancy {
    connect $flop D [pin_net $register Q]
    lassign [center $flop] x y
    set best ""
    dict for {name inst} $registers {
        if {![regexp {^(u_(crossbar|config_regs|crossing_counter|formatter)|g_slot|g_lane)} $name]} continue
        lassign [center $inst] rx ry
        if {abs($rx - $x) + abs($ry - $y) > [dbu 300]} continue
        set pin [$inst findITerm RESET_B]
        if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
        set net [$pin getNet]
        if {[dict exists $reset_nets [$net getName]] && [dict get $reset_nets [$net getName]] >= 3} continue
        set slack [get_property [get_pins -of_objects [get_cells [$inst getName]] -filter "name == RESET_B"] slack_max]
        if {$best eq "" || $slack > [lindex $best 1]} { set best [list $net $slack] }
    }
    if {$best eq ""} { error "metal: no clk reset net within 300 um of [inst_name $flop]" }
    set net [lindex $best 0]
    dict incr reset_nets [$net getName]
    puts [format "metal: [inst_name $flop] takes its reset from [$net getName], %+.3f ns of recovery slack" [lindex $best 1]]
    connect $flop RESET_B $net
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
set driver [take buf [center $orbit] link]
connect $driver A [pin_net $orbit Q]
set near [new_net marker_snapshot_enable_near]
connect $driver X $near
set repeater [take buf $crossing "channel$::env(METAL_CHANNEL)\[ab\]"]
connect $repeater A $near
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

# snapshot bits across the SRAM row and into the output register: an
# inverting stage beside each snapshot flop, a repeater where the wire
# crosses the row and a second inverting stage near the output register,
# which drives the two muxes of the bit
foreach flop $snapshot bit $bits {
    lassign [take_inverter [center $flop] {adm|hys|m[0-9]+}] first input output
    connect $first $input [pin_net $flop Q]
    set near [new_net marker_occupancy_near_$bit]
    connect $first $output $near
    set repeater [take buf $crossing "channel$::env(METAL_CHANNEL)\[ab\]"]
    connect $repeater A $near
    set across [new_net marker_occupancy_across_$bit]
    connect $repeater X $across
    set outputs [lmap index [list [expr {48 + $bit}] [expr {16 + $bit}]] { register u_formatter.link_frame\[$index\] }]
    lassign [take_inverter [midpoint [center [lindex $outputs 0]] [center [lindex $outputs 1]]] {link|m[0-9]+}] second input output
    connect $second $input $across
    set far [new_net marker_occupancy_$bit]
    connect $second $output $far
    foreach register $outputs select [list $slot0_n $slot1_n] {
        set mux [take mux2 [center $register] link]
        connect $mux A1 [pin_net $register D]
        connect $mux A0 $far
        connect $mux S $select
        set frame [new_net marker_frame_[regsub -all {\D} [lindex [split [plain [$register getName]] "$"] 0] ""]]
        connect $mux X $frame
        connect $register D $frame
    }
}
