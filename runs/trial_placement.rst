Trial placement at N = 8
========================

The first placement of the full design at N = 8, from the RTL of b6d60bf and
the flow of 0c6fa90, run as ``make ci-flow place congestion image THREADS=8``
(1 min 33 s in all). Timing is at ss 1.60 V 100 C with 5% derates, 0.35 ns
setup uncertainty, ideal clocks and placement parasitics, with the scan flops
swapped in and stitched.

=============================  ==============  ==============
figure                         before repair   after repair
=============================  ==============  ==============
setup WNS (ns)                 -5.48           +2.34
setup TNS (ns)                 -647.9          0.00
admission loop slack (ns)      -5.48           +2.51
hold WNS at ff, ideal (ns)     -0.004          +0.055
placed cells, without taps     --              42,619
utilization                    46.0% at        48.2%
                               floorplan
=============================  ==============  ==============

Before repair the worst path was the admission loop itself, from the
crossbar's ``e3_bslot`` register to ``u_admission.occupancy[0]``::

    u_crossbar.e3_bslot/Q (sdfrtp_1)            fanout 2   1.63   1.63
    rebuffer5526/X (buf_2)                      fanout 6   1.26   4.73
    rebuffer5535/Y (inv_2)                      fanout 8   1.39   6.12
    _22374_/Y (a21oi_1)                         fanout 1   2.88  12.20
    _22375_/Y (o21ai_0)                         fanout 1   3.80  16.00
    u_admission.occupancy[0]/D                                   16.89   slack -5.48

The B-cycle flag that starts the admission also makes ``store``, which fans
out to every lane over the band, and the last two gates drive a long wire on
their smallest sizes. Repair sized these up and buffered the broadcast apart
from the loop, and the loop then had 2.51 ns to spare, above the 1.5 ns that
the hysteresis revision needs. A local copy of the B-cycle flag in
admission_control would keep the loop off the broadcast net from the start.
We have not made that change, because the repaired figure already meets the
margin.

After repair the worst endpoints lie between 2.3 and 2.5 ns of slack and are
spread over the lane pin registers, the crossbar's ranks and the formatter's
CRC.

Congestion. Route guides from a global route with the layer adjustments of
the flow settings cross three cuts of the north band:

=================================  =======  =======  ======  ==========
cut                                wires    tracks   usage   met3 usage
=================================  =======  =======  ======  ==========
west of the crossbar (x = 1239)    577      1719     33.6%   51.7%
west of the crossbar (x = 1182)    552      1719     32.1%   51.8%
block middle, through the          1263     1719     73.5%   107.0%
crossbar (x = 2375)
=================================  =======  =======  ======  ==========

The cut that the specification budgets stays under the 50% aim. Inside the
crossbar met3 is over its tracks on guides, and the global route reports
15,817 gcell edges above the adjusted capacity, all with free raw tracks.
This is the first thing to watch at routing.

The early sign-off run on the stitched placement (``signoff run
signoff/concentrator.toml --early build/concentrator/scan_stitch.def``, as in
continuous integration) judged the constraints and taps::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  exceptions   3 of 3 items passed, 57 s
    PASS  constrained  19 of 19 items passed, 58 s
            note: timed by set_max_delay alone, with no port budget: presetn, rst_n
    PASS  sdc          21 of 21 items passed, 60 s
    PASS  placement    2 of 2 items passed, 249 s
    figures: timed_endpoints=35838 exceptions=8 excepted_endpoints=5866 max_delays_ns=62.475
    SIGNOFF PARTIAL concentrator (not signed off): 5 passed

Not run: clock tree, hold repair with a real tree, global and detailed
routing, parasitic extraction, IR drop.
