Bank count from the first synthesis
===================================

The bank count N is the block's sizing parameter, accepted from 6 to 10, and
the specification plans about 34,000 placed cells. We synthesized the full RTL
at N = 6, 7, 8 and 10 and took each through the trial flow to detailed
placement (``make place congestion BUILD=build/nN N_BANKS=N THREADS=4``), at
the commit that added the layout flow (0c6fa90) with the unit RTL of 6be463e.

=====  ===========  ============  ============  ===========  =================
N      synthesized  placed cells  core (um)     placed WNS   middle cut usage
       cells        (no taps)                   at ss (ns)   (all / met3)
=====  ===========  ============  ============  ===========  =================
6      24,517       37,050        4155 x 1039   +2.80        63.5% / 88.5%
7      25,786       41,485        4453 x 1113   +1.79        80.8% / 103.8%
8      26,833       42,987        4730 x 1183   +2.51        67.6% / 101.7%
10     29,956       46,104        5244 x 1311   +2.04        not measured
=====  ===========  ============  ============  ===========  =================

Every bank count lands above 34,000 placed cells. The count moves by about
1,500 cells per bank, while some 15,000 of the placed cells at N = 8 are
repeaters and buffers that the placement repair adds on the long wires of a
4.7 mm block (slot to centre, centre to lanes, the scan enable tree). No bank
count removes those.

Decision: N = 8.

* N = 6 is nearest in count, but at a 4:1 core of 46% the six unrotated
  SRAMs fill the width and leave about 11 um between macros. In that
  orientation each macro's port 0 address and control pins (addr0[8:2],
  csb0, web0, clk0) face one gap and the neighbour's port 1 address pins
  (addr1[6:2], csb1) face it from the other side: 16 pins to be reached and
  buffered one by one through 11 um with no tap rows. N = 6 also stores at
  most 11 cells per crossing and holds 3,072 words.
* N = 7 saves 1,500 cells against N = 8, but its north band is 319 um high
  instead of 390 um, and the cut through the crossbar rises from 67.6% to
  80.8% of the tracks.
* N = 8 keeps the channels of about 180 um that the floorplan is designed
  around, stores up to 15 cells per crossing and holds 4,096 words, as the
  requirements describe.

A second N = 6 placement, after the stitching stage began to write a
netlist, gave +1.28 ns instead of +2.80 ns. Placement repair at this bank
count is not stable to small changes, and we did not look further.

What was not checked: global routing at N = 6, 7 and 10, and the placed
count after the clock tree and hold repair.
