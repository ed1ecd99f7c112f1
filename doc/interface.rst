Concentrator interface
======================

This is what an integrator sees of the concentrator at its ports and
registers. The behaviour behind it is in the Concentrator specification. Every
input is sampled and every output driven on the rising edge of its clock.

Ports
-----

==================  =====  ======  =====  =====================================
port                width  dir     clock  side and use
==================  =====  ======  =====  =====================================
``clk``             1      in      --     west; core clock, 80.16 MHz
``rst_n``           1      in      --     west; clk-domain reset, active low,
                                          asynchronous assert
``pclk``            1      in      --     west; APB clock, 8 to 10 MHz
``presetn``         1      in      --     west; pclk-domain reset, active low
``dig_data``        792    in      clk    north, slot order, slot 0 west;
                                          36 slots of charge (12) and time (10)
``dig_valid``       1      in      clk    north, centre; the half is valid
``dig_half``        1      in      clk    north, centre; 0 for channels 0-35,
                                          1 for channels 36-71
``fc_bcr``          1      in      clk    west; crossing-counter reset
``fc_orbit``        1      in      clk    west; orbit signal
``apb_psel``        1      in      pclk   west
``apb_penable``     1      in      pclk   west
``apb_pwrite``      1      in      pclk   west
``apb_paddr``       12     in      pclk   west; byte address
``apb_pwdata``      32     in      pclk   west
``apb_prdata``      32     out     pclk   west
``apb_pready``      1      out     pclk   west
``apb_pslverr``     1      out     pclk   west
``link_frame``      64     out     clk    south, centre; bits 63:32 go first
``scan_en``         1      in      --     west; scan shift enable
``scan_mode``       1      in      --     west; test mode, bypasses the reset
                                          synchronizers
``scan_in``         8      in      --     west; one per chain
``scan_out``        8      out     --     west; one per chain
==================  =====  ======  =====  =====================================

Timing at the ports: ``dig_*`` arrive at most 5.0 ns and ``fc_*`` at most
6.2 ns after the clk edge; ``link_frame`` must be valid 5.6 ns before the next
edge; APB inputs and outputs take 40 ns of the 100 ns pclk cycle. ``scan_en``,
``scan_mode`` and the scan data are used in shift mode only and are held at 0
in functional use.

``fc_bcr`` and ``fc_orbit`` are one-cycle pulses in clk, sent in the cycle of
the A half of the crossing that they mark. Each sampled 1 counts as one
command.

Register map
------------

Registers are 32 bits wide at word addresses. Unused bits read 0 and ignore
writes. RW settings are written to a pending copy and read back from it; they
take effect at the apply edge that follows the next ``fc_orbit`` (see
Concentrator specification, section Settings and when they apply). N below is
N_BANKS and SIZE is 512 x N.

==============  ======================  ====  =====  ==========================
address         name                    kind  bits   reset and meaning
==============  ======================  ====  =====  ==========================
0x000 + 4c      THRESHOLD[c], c 0-71    RW    11:0   0xFFF; channel c passes
                                                     when charge exceeds it
                                                     plus the level's offset
0x200 + 4l      OFFSET[l], l 0-3        RW    11:0   0; added at level l
0x210           WATERMARK1              RW    12:0   SIZE/2 (2048)
0x214           WATERMARK2              RW    12:0   5 x SIZE/8 (2560)
0x218           WATERMARK3              RW    12:0   3 x SIZE/4 (3072)
0x21C           WATERMARK_CONTROL       RW    5:0    0; HYSTERESIS in the
                                                     hysteresis revision,
                                                     read back from its
                                                     pending copy; reserved
                                                     in the base revision,
                                                     where it reads 0 and
                                                     ignores writes
0x220           CONTROL                 W     0      writing 1 to bit 0 clears
                                                     the three counters and
                                                     the peak occupancy at
                                                     once; reads 0
0x300           TRUNCATED_CROSSINGS     RO    15:0   crossings stored with the
                                                     truncation flag,
                                                     saturating
0x304           DROPPED_CROSSINGS       RO    15:0   crossings dropped whole,
                                                     saturating
0x308           DROPPED_CELLS           RO    15:0   passing channels not
                                                     stored, saturating
0x30C           PEAK_OCCUPANCY          RO    12:0   largest occupancy since
                                                     reset or clear
0x310           OCCUPANCY               RO    12:0   occupancy now
0x314           STATUS                  RO    1:0    level now
                                              8      an apply is armed and not
                                                     yet done, from the edge
                                                     that samples ``fc_orbit``
                                                     until its apply edge
0x318           INFO                    RO    3:0    N_BANKS
==============  ======================  ====  =====  ==========================

Any other address, an address with ``apb_paddr[1:0]`` not zero, and a write to
a RO register end with PSLVERR and have no effect. A read of CONTROL returns 0
with OKAY.

Responses
~~~~~~~~~

A transfer ends when ``apb_pready`` is 1 in the access phase. It is held low
while the transfer crosses to clk and back, about four to five pclk cycles, and
up to eight when the previous transfer's handshake has not yet returned to
idle. ``apb_pslverr`` is 1 in the ending cycle for the cases above.
``apb_prdata`` carries the register in the ending cycle of a read that ends
with OKAY, and is 0 otherwise, also on a read that ends with PSLVERR.

Where requests meet
-------------------

==============================  =============================================
case                            outcome
==============================  =============================================
APB read racing a counter       the read returns the counter after the edge
increment                       before the access; an increment at the access
                                edge shows in the next read
CONTROL clear racing a counter  the clear wins: the counter is 0 after the
increment or a new peak         access edge, and the event at that edge is
                                not counted
APB write racing a crossing     settings never change mid-crossing: a write
in compare                      lands in the pending copy, and the active
                                copies load only at an apply edge, which
                                starts a crossing
APB write landing on the        the apply takes the pending values from the
apply edge                      cycle before, so that write waits for the
                                next orbit
``fc_bcr`` and ``fc_orbit``     both act, independently: the crossing count
at the same edge                restarts, a marker becomes pending and an
                                apply is armed
``fc_bcr`` at the edge that     that crossing is number 0
starts a crossing
``fc_bcr`` with a crossing's B  that crossing keeps its number and the next
half, or between crossings      crossing to start is number 0
``fc_orbit`` at the edge that   that crossing's header carries the new
starts a crossing               orbit's parity
``fc_orbit`` while the FIFO     the marker goes out at the next packet
holds packets of the old orbit  boundary, and the queued packets follow it
                                with the old orbit's parity
``fc_orbit`` while a packet     the marker waits until the packet and its CRC
is going out                    word have been sent, and goes in the next
                                slot; a CRC word always comes before the
                                marker
``fc_orbit`` while a marker     no second marker; the pending marker carries
is pending                      the later orbit count, and in the marker
                                revisions the later occupancy snapshot
``fc_orbit`` while an apply is  each ``fc_orbit`` has its apply edge by the
armed                           same rule, the first crossing start at least
                                two edges after it; two orbits may share one
                                apply edge
a read of a FIFO position in    cannot happen: the formatter reads only
its write cycle                 positions behind the commit pointer, which
                                trails the write by two edges
a half or command in reset      ignored; nothing is counted
APB transfer while ``rst_n``    PSLVERR, no effect
is low
APB transfer in the first       PSLVERR with no effect, or a normal ending
cycles after ``rst_n``          with full effect; a transfer whose setup
releases                        phase comes eight or more pclk cycles after
                                ``rst_n`` rises always ends normally
APB transfer while              not accepted; ``apb_pready`` stays 0, and a
``presetn`` is low              transfer held through the release then ends
                                as one in the first cycles after it
transfer cut short by           full effect or none
``presetn``
APB transfer in the first       waits, with ``apb_pready`` low, until the clk
cycles after ``presetn``        side has returned to idle, then ends
releases                        normally
a half in the first cycle       accepted when it is sampled at the second
after ``rst_n`` releases        edge after the one at which ``rst_n`` is seen
                                high (Concentrator specification, section
                                Reset of one domain alone)
==============================  =============================================

Link frames
-----------

Every cycle ``link_frame`` carries two words, slot 0 in bits 63:32. The word
types, the packet layout, the CRC and the orbit marker are in the Concentrator
specification, section Link formatter. A receiver finds packets by their
header word, which gives the cell count, and checks the CRC word that follows
the last cell. Idle words (all zeros) may appear between packets and inside a
packet, and are skipped.

Orbit marker. Bits 15:0 carry the orbit count. In release 1.1 and in the
base layers of release 1.2 bits 28:16 are zero. In the layouts that release
1.2 ships (the marker revisions), bits 28:16 carry the 13-bit FIFO occupancy
(0 to 4,096) that was loaded at the edge at which the marker's count rose.
With ``fc_orbit`` sampled at edge e, the count rises at edge e+2 and the
marker carries the occupancy as it stood after edge e+1 (Concentrator
specification, section Occupancy in the orbit marker). A full FIFO sets bit 28 alone; the type field stays 3'b100.
Markers stay outside the CRC, so a receiver that ignores bits 28:16 is
unaffected.
