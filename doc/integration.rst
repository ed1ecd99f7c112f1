Concentrator integration notes
==============================

The concentrator is delivered as a hard block for the front-end chip, placed
between the digitizer block to the north and the serializer to the south. It
is one flat level in sky130hd with eight SRAM macros inside. Its ports,
register map and the outcome of every race at the ports are in the
Concentrator interface document, and its behaviour in the Concentrator
specification. These notes cover what the chip needs to place, power, clock
and time the block.

Revisions
---------

Both revisions ship, and the chip takes one of them. The hysteresis revision
is a functional change made on the routed layout of the base, so outline,
pins, pin layers, the power grid and the clock trees are the same in both,
and one floorplan at the chip level serves either. The ports are the same
too. The only difference at the registers is WATERMARK_CONTROL (0x21C): in
the base it reads 0 and ignores writes, and in the hysteresis revision bits
5:0 hold HYSTERESIS, which holds the level up as the FIFO drains (see the
Concentrator specification, section Hysteresis revision). Software that
leaves the register at 0 and writes the watermarks in ascending order sees
the same thresholds in both, except that with HYSTERESIS at 0 a level falls
one word later, when the occupancy goes below its watermark rather than down
to it.

Release 1.2 adds a third and a fourth layout: each revision with the orbit
marker's occupancy made in metal only (the Concentrator specification,
section Occupancy in the orbit marker). Every cell, the pins, the outline,
met5 and the clock trees stay as in that revision's base layers, so the
chip's floorplan serves all four. At the ports, only ``link_frame`` changes,
and only in orbit marker words: bits 28:16 carry the 13-bit FIFO occupancy
of the cycle that the specification names, where they were zero. Markers lie
outside the CRC, so a receiver that ignores bits 28:16 is not affected.

Views
-----

``make handoff`` writes the views of each of the four routed layouts, with
the same file names, to ``build/handoff/concentrator/`` (base),
``concentrator_eco/`` (hysteresis revision), ``concentrator_metal/`` and
``concentrator_eco_metal/`` (each with the marker in metal):

============================================  ===================================
file                                          contents
============================================  ===================================
``concentrator.gds``                          merged layout, SRAMs and cells
                                              included
``concentrator.lef``                          abstract: outline, pins, and every
                                              used layer blocked over the die
``concentrator_ss_100C_1v60.lib``             timing view at ss, 1.60 V, 100 C,
                                              with max-RC parasitics
``concentrator_ff_n40C_1v95.lib``             timing view at ff, 1.95 V, -40 C,
                                              with min-RC parasitics
``concentrator_ss_100C_1v60.spef``,           parasitics of the block at each
``concentrator_ff_n40C_1v95.spef``            view's corner
``concentrator.v``                            routed netlist
``concentrator.sdc``                          the block's functional
                                              constraints as timed
============================================  ===================================

Each timing view is written in a session with that corner alone, so the fast
view carries fast clock-to-output figures. The views are written without the
port drivers and loads that the block was laid out against (a buf_4 on every
input, 10 fF on every output), because the chip brings its own. The SRAMs have
only a typical Liberty model, which stands in at both corners with twice the
derate of the cells, so any figure that passes through an SRAM is an
estimate. The views model paths inside one clock. The bounds on the APB
crossing (one clk period between pclk and clk registers) are set inside the
block and are not in the views.

Placement and pins
------------------

The outline is 4,749.96 x 1,204.96 um, long edges north and south. The
digitizer pins run along the north edge in slot order, slot 0 at the west
end, on met2, so that the digitizer's wires come straight down. The link
pins sit at the centre of the south edge on met2. Clocks, resets, fast
commands, APB and scan pins are on the west edge on met3, within its top
400 um (beside the north band). Signals inside the
block use met1 to met4, and met5 carries only the power grid. The abstract
blocks every one of these layers over the whole die, so the chip's wires go
around the block.

Power
-----

The block has one supply pair, ``VPWR`` and ``VGND``, which also feeds the
SRAMs (their ``vccd1`` and ``vssd1``). The grid is met1 rails, met4 straps
north to south and met5 straps east to west at a 55.2 um pitch. Every met5
strap ends in a pin on the west and east edges, and the chip's grid joins
the block there. The block's own static drop is 2.51% of the supply on that
feed (an estimate, from the SRAM's typical model plus 6 mW for each SRAM).
The specification allows 3% per rail in all, so the chip's grid up to these
pins has about 0.5% left.

Clocks and resets
-----------------

``clk`` (80.16 MHz) and ``pclk`` (8 to 10 MHz) are asynchronous to each other.
Each enters on the west edge and has its own tree inside the block, so the
chip delivers them as plain clock inputs. The port budgets of the interface
document count from the mean arrival of the clock at the block's port
registers, and the timing views give the insertion delay of each tree. The
clk tree runs the length of the block, so its insertion delay is long. The
clock tree path arcs of release 1.1's views (`make handoff` on the layout
that release 1.1 builds) give, for the base (ns, from the clock pin with a
sharp rising edge):

=====  ==================  ==================
clock  ss, 1.60 V, 100 C   ff, 1.95 V, -40 C
=====  ==================  ==================
clk    6.52 to 7.11        2.34 to 2.57
pclk   0.80 to 0.85        0.31 to 0.34
=====  ==================  ==================

The clk tree of release 1.1 is a trunk and a spine with a tap over each lane
column, which made the insertion about 1.2 ns longer at ss than release
1.0's (5.34 to 5.92 ns at ss and 1.97 to 2.12 ns at ff).

The hysteresis revision keeps every clock buffer in place, its twelve new
flip-flops hang on existing leaf nets, and its routing changes some leaf
wires. In release 1.1 its views gave clk at 6.54 to 7.14 ns at ss and 2.35
to 2.58 ns at ff.

Release 1.2's views (``make handoff`` in the release run of release 1.2)
give, on the same terms (ns):

========================  ===============  ===============  =============  =============
layout                    clk, ss          clk, ff          pclk, ss       pclk, ff
========================  ===============  ===============  =============  =============
base layers               6.56 to 7.62     2.33 to 2.70     1.01 to 1.07   0.39 to 0.41
base, marker in metal     6.56 to 7.63     2.34 to 2.70     1.01 to 1.07   0.39 to 0.41
revision                  6.58 to 7.77     2.34 to 2.74     1.01 to 1.08   0.39 to 0.41
revision, marker          6.58 to 7.78     2.35 to 2.74     1.01 to 1.08   0.39 to 0.41
========================  ===============  ===============  =============  =============

The latest clk arrivals grew by about 0.5 ns against 1.1, because the
admission loop's ``level`` registers are clocked four delay cells late on
purpose (specification section Floorplan) and the loop's tap now carries
the spare flops of the hysteresis strip. The marker change moves no clock
buffer, and its arrivals differ from its base layers' by 0.01 ns at most.
The chip's clock tree balances its other clk sinks against the figures of
the layout that it takes.

Port timing of the same views at each corner's first table point, against
1.1's base (ns from the clk pin; a negative setup means that the input may
arrive that much after the edge). ``make view-figures`` reads them from the
views: the output time is the later of the rise and fall arcs, as the
earliest and the latest bit. The 1.1 row comes from the views of the
``release-1.1`` tag, built again for this table.

==========================  =============  ============  =================  ===============
layout                      link_frame     link_frame    dig_data setup     dig_data hold
                            out, ss        out, ff       ss (ff)            ss (ff)
==========================  =============  ============  =================  ===============
1.1 base                    8.22 to 8.99   2.92 to 3.14  -2.94 (-1.23)      5.83 (2.12)
1.2 base layers             8.09 to 9.08   2.85 to 3.15  -2.78 (-1.19)      5.97 (2.11)
1.2 base, marker in metal   8.12 to 9.13   2.86 to 3.16  -2.79 (-1.19)      5.97 (2.11)
1.2 revision                8.10 to 9.13   2.85 to 3.16  -2.89 (-1.22)      5.98 (2.11)
1.2 revision, marker        8.14 to 9.18   2.86 to 3.18  -2.90 (-1.22)      5.99 (2.11)
==========================  =============  ============  =================  ===============

The dig_data columns give the worst bit. The marker change adds a mux in
front of 26 of the 64 output flops, which is inside the block, so
``link_frame`` still leaves its registers directly and its clock-to-output
moves by at most 0.05 ns.

``rst_n`` and ``presetn`` are asserted asynchronously and released through a
two-stage synchronizer in their own domain. Either can be asserted at any
time and in any order. After ``rst_n`` is released, an APB transfer may end
with PSLVERR; a transfer whose setup phase comes eight or more pclk cycles
after ``rst_n`` rises ends normally. The chip holds ``scan_mode`` and
``scan_en`` low in functional use.

Fast commands
-------------

``fc_bcr`` and ``fc_orbit`` are one-cycle pulses in clk, sent in the cycle of
the A half (``dig_half`` low) of the first crossing of an orbit, and arrive
at most 6.2 ns after the clk edge. A longer pulse counts as several commands.

Test
----

Eight scan chains shift at 20 MHz with ``scan_en`` and ``scan_mode`` high.
Chains 0 to 6 hold the clk flip-flops and shift on ``clk``. Chain 7 holds
the pclk flip-flops (53) and shifts on ``pclk``. Each chain runs from
``scan_in[i]`` to ``scan_out[i]``. In release 1.2 the clk chains hold 1,034
to 1,035 flip-flops each, the spare flip-flops among them. The hysteresis
revision and the marker change take spare flip-flops that are stitched
already and add none, so all four 1.2 layouts have the same chain lengths.
(In release 1.1 the base's clk chains held 1,013 to 1,014 and the
revision's 1,013 to 1,019.) The test program takes the chain lengths of the
layout that the chip carries.
