# Orbit marker occupancy, at gate level on the spare kinds
#
# A spare flop beside each occupancy bit holds the snapshot. Its clock gate
# opens on orbit_f, so it loads at the edge at which the orbit count rises.
# A mux beside each output register bit of the marker's field puts the
# snapshot in when the slot carries the marker. The old D is 0 then, because
# a marker's bits 28:16 were zero. The selects come from the formatter's
# framing registers:
#   marker in slot 0 = !crc_due & !packet_open & marker_pending
#   marker in slot 1 =  crc_due & !packet_open & marker_pending
# (slot 1 carries a marker only after a CRC word in slot 0). Each select is
# built inverted and drives S, so A1 keeps the old D.
#
# Every wire that crosses the SRAM row starts and ends on a cell of drive 4
# or more and is repeated at three heights of the middle channel. Gates of
# drive 2 only make the selects beside the framing registers.

set bits {0 1 2 3 4 5 6 7 8 9 10 11 12}
set channel channel$::env(METAL_CHANNEL)
set beside [dbu 100]

# snapshot flops
set occupancy [lmap bit $bits { register u_admission.occupancy\[$bit\] }]
set snapshot [take_each sdfrtp [lmap register $occupancy { center $register }] adm 4]
#
# The occupancy flops are of drive 1 and their Q starts the loop's paths to
# level. A pin and its wire on Q cost the revision's loop 0.17 ns on sign-off
# parasitics (occupancy[1], whose Q slew went from 0.15 to 0.27 ns). With
# METAL_SNAPSHOT_TAP = buffer, the snapshot takes the bit after the strongest
# non-inverting buffer of drive 4 or more that Q drives, and Q only where
# there is none; with q, the release 1.2 layouts' choice, it takes Q.
proc strong_copy {net} {
    set best ""
    set best_drive 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {__(buf|clkbuf)_(\d+)$} [[$inst getMaster] getName] -> kind drive] || $drive < 4} continue
        set out [[$inst findITerm X] getNet]
        if {$out ne "NULL" && $drive > $best_drive} {
            set best $out
            set best_drive $drive
        }
    }
    if {$best eq ""} { return $net }
    return $best
}
if {$::env(METAL_SNAPSHOT_TAP) ni {q buffer}} {
    error "metal: METAL_SNAPSHOT_TAP is $::env(METAL_SNAPSHOT_TAP), not q or buffer"
}
foreach flop $snapshot register $occupancy bit $bits {
    set gap [distance [center $flop] [center $register]]
    if {$gap > $beside} {
        error [format "metal: %s stands %.0f um from occupancy bit %d" [inst_name $flop] [um $gap] $bit]
    }
    set source [pin_net $register Q]
    if {$::env(METAL_SNAPSHOT_TAP) eq "buffer"} {
        set source [strong_copy $source]
    }
    puts "metal: snapshot of occupancy bit $bit from [$source getName]"
    connect $flop D $source
}

# Each snapshot flop takes, among the reset nets of the registers within
# 300 um, the one with the fewest pins, at most three flops to a net. The
# nearest net was a leaf beside occupancy that the hysteresis ECO had
# already loaded with three flops, and six more pins put it at 0.76 ns.
set resets {}
dict for {name inst} $registers {
    if {[string match spare_* $name]} continue
    set pin [$inst findITerm RESET_B]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL" || [tied $pin]} continue
    lappend resets [list [center $inst] [$pin getNet] $name]
}
set loads {}
foreach flop $snapshot {
    set best ""
    foreach candidate $resets {
        lassign $candidate point net name
        set added [expr {[dict exists $loads [$net getName]] ? [dict get $loads [$net getName]] : 0}]
        if {$added >= 3} continue
        set gap [distance $point [center $flop]]
        if {$gap > [dbu 300]} continue
        set pins [expr {[llength [$net getITerms]] + $added}]
        if {$best eq "" || $pins < [lindex $best 0] || ($pins == [lindex $best 0] && $gap < [lindex $best 1])} {
            set best [list $pins $gap $net $name]
        }
    }
    if {$best eq ""} { error "metal: no reset net within 300 um of [inst_name $flop]" }
    lassign $best pins gap net name
    dict incr loads [$net getName]
    puts [format "metal: %s takes its reset from %s (%d pins), the net of %s %.1f um away" \
        [inst_name $flop] [$net getName] $pins $name [um $gap]]
    connect $flop RESET_B $net
}

# load enable, from orbit_f to the snapshot's clock gates
set gates {}
foreach flop $snapshot {
    set gate [gate_of $flop]
    if {[lsearch -exact $gates $gate] < 0} { lappend gates $gate }
}
set orbit [register u_formatter.orbit_f]
set enable [relay [pin_net $orbit Q] [center $orbit] [list {link|m[0-9]+} link ${channel}a ${channel}b ${channel}c] \
    marker_snapshot_enable]
foreach gate $gates {
    connect $gate GATE $enable
}

# framing selects, beside the framing registers
set framing [lmap name {marker_pending crc_due packet_open} { register u_formatter.$name }]
lassign [lmap register $framing { pin_net $register Q }] marker_pending crc_due packet_open
set anchor [centroid [lmap register $framing { center $register }]]
set local {link|m[0-9]+}

set closed [take nor2 $anchor $local 2]
connect $closed A $crc_due
connect $closed B $packet_open
connect $closed Y [new_net marker_no_crc_no_packet]
set slot0 [take nand2 $anchor $local 2]
connect $slot0 A [pin_net $closed Y]
connect $slot0 B $marker_pending
connect $slot0 Y [new_net marker_slot0_gate]

set not_pending [take inv $anchor $local 2]
connect $not_pending A $marker_pending
connect $not_pending Y [new_net marker_pending_n]
set between [take nor2 $anchor $local 2]
connect $between A $packet_open
connect $between B [pin_net $not_pending Y]
connect $between Y [new_net marker_between_packets]
set slot1 [take nand2 $anchor $local 2]
connect $slot1 A [pin_net $between Y]
connect $slot1 B $crc_due
connect $slot1 Y [new_net marker_slot1_gate]

# Each select reaches the 13 muxes of its slot through a buffer beside its
# gate and a buf_8 of the link pool among the muxes.
set selects {}
foreach gate [list $slot0 $slot1] slot {0 1} first {48 16} {
    set near [relay [pin_net $gate Y] [center $gate] [list $local] marker_slot${slot}_n]
    set muxes [centroid [lmap bit $bits { center [register u_formatter.link_frame\[[expr {$first + $bit}]\]] }]]
    set fanout [take buf $muxes link 8]
    connect $fanout A $near
    set select [new_net marker_slot${slot}_select]
    connect $fanout X $select
    lappend selects $select
}

# snapshot bits across the SRAM row to a buffer between the two output
# register bits, which drives their muxes
foreach flop $snapshot bit $bits {
    set across [relay [pin_net $flop Q] [center $flop] [list ${channel}c ${channel}b ${channel}a] marker_occupancy_$bit]
    set outputs [lmap index [list [expr {48 + $bit}] [expr {16 + $bit}]] { register u_formatter.link_frame\[$index\] }]
    set receiver [take buf [centroid [lmap register $outputs { center $register }]] link 4]
    connect $receiver A $across
    set far [new_net marker_occupancy_$bit]
    connect $receiver X $far
    foreach register $outputs select $selects {
        set mux [take mux2 [center $register] link]
        connect $mux A1 [pin_net $register D]
        connect $mux A0 $far
        connect $mux S $select
        set frame [new_net marker_frame_[regsub -all {\D} [lindex [split [inst_name $register] "$"] 0] ""]]
        connect $mux X $frame
        connect $register D $frame
    }
}
