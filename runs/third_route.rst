Third routed layout: second review, slew and the first SRAM's channel
=====================================================================

This layout is built from the RTL of 5f70674 (orbit parity in the header and
the bridge's longer ready low after rst_n) with the flow of f5a8c3d, from
synthesis (``make gds THREADS=8``, about 6 minutes). The whole sign-off run
(``signoff run signoff/concentrator.toml --record``) and the project's own
scripts (``make signoff-scripts``) ran on it, and again on the layout of
9278726, which adds clock buffers at six SRAM clock pins (last section).

Slew
----

The layout of c401115 broke the 0.75 ns limit on ten pins after extraction,
worst 1.077 ns at ``antload52/A``. Those nets were long single-stage nets
from setup repair (``rebuffer*`` inverters driving far loads) that the router
ran at nearly twice their straight length in the north band. Four things
added up::

    antload52/A  0.603 ns on the global-route estimate
                 0.858 ns with the flow's own extraction
                 1.099 ns with the kit's max-RC rules
                 1.077 ns at sign-off

Setup repair at global route resized 7,182 cells after the slew repair, the
antenna repair added load buffers, and no stage looked at slew after
routing. The flow now repairs slew once more after the antenna repair at
global route, and in up to three rounds on the routed layout and in the
antenna ECO, each on max-RC extraction with the PDK's cut resistances, which
the technology LEF leaves out. Only new and resized cells move and only
their nets are routed again. On this layout the routed rounds changed 62, 3
and 0 cells.

The first SRAM's write channel
------------------------------

Every antenna fault of the earlier layouts sat on din0 pins of lane 0's
SRAM. Its write pins face the channel between the core's west edge and the
SRAM, and the west pins then ran down the whole edge, so the APB logic sat in
that channel and the data wires went round it on met4. The west pins now sit
beside the north band, and the channel has a soft blockage like the others.
The antenna ECO also checks its own result and runs again, up to three
rounds, and the stage fails unless the last check is clean.

============================  =====================  =====================
figure                        layout of c401115      this layout
============================  =====================  =====================
side-area faults after route  3                      1 (lane 0, din0[1])
ECO rounds, diodes            1, 20                  1, 7
slew over 0.75 ns at ss       10, worst 1.077 ns     0
setup slack at ss (func)      +0.182 ns              +0.267 ns
setup slack at ss (shift)     +0.631 ns              +0.281 ns
hold slack at ff              +0.098 ns              +0.121 ns
port registers from the mean  0.430 ns               0.349 ns
clock skew at ss              0.826 ns               0.770 ns
IR drop (estimate)            2.50%                  2.53%
placed cells                  44,793                 46,815
============================  =====================  =====================

Sign-off
--------

On the layout of f5a8c3d the whole run passed every check that applies (63 minutes, DRC 63 of them)::

    PASS  bench        16 of 16 items passed, 171 s
    PASS  antenna      1 of 1 items passed, 299 s
    PASS  electrical   19 of 19 items passed, 312 s
    PASS  slack        45 of 45 items passed, 323 s
    PASS  mutants      2 of 2 items passed, 472 s
    PASS  clocks       16 of 16 items passed, 856 s
    PASS  lvs          10 of 10 items passed, 1863 s
    PASS  drc          3 of 3 items passed, 3784 s
    figures: ... power_mw=156.81 period_ns=12.475 setup_slack_ns=0.26736 hold_slack_ns=0.12098 ...
    SIGNOFF PASS concentrator: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The worst setup paths at ss run from ``dig_valid`` to the offset copies of
the eastern slots (``g_slot[32].u_slot.offset_copy[10]``, +0.267 ns). The
admission loop, timed on the run's ss parasitics with the flow's own timer,
has +2.09 ns to ``occupancy`` and +2.57 ns to ``level``, so the 1.5 ns kept
for the hysteresis revision is still there after routing. The record check
was written (``--record``) and not compared.

The project's scripts
---------------------

Scan shift (7,658 bits through 8 chains), reset from X, the admission trace
on the synthesized and final netlists (22,962 edges each) and the three
planted faults pass. The floorplan and scan check stopped on the final
layout: antenna repair hangs load buffers with an open output on some nets,
one of them on a scan chain, and the chain walk took the open output for a
net. It now steps past them (f6a3d32) and passes.

The clock report fails: the SRAM clock pins lie within 0.552 ns of the mean
register arrival at ss (lane 7's read clock, 0.55 ns early), against the
0.5 ns that the report allows them. Port registers are within 0.293 ns and
sign-off's clocks check passes. This stands in ``signoff/pending``.

Continuous integration (``bash .ci/run`` in a clean clone at f17aebe, with
HOME empty) passed its 5 steps in 11 minutes 22 seconds.

SRAM clock pins
---------------

The tree builder balances the SRAM clock pins with the registers on
estimated wires. After the first detailed route, the route stage of 9278726
now extracts the layout, measures each SRAM clock pin against the mean
register arrival at ss, and puts one clkbuf_2 beside every pin that is more
than 0.3 ns ahead, then routes only their nets again. Six pins took one::

    route: g_lane\[6\].u_lane.u_sram.u_macro/clk1 0.416 ns ahead of the mean register arrival
    route: g_lane\[7\].u_lane.u_sram.u_macro/clk1 0.552 ns ahead of the mean register arrival
    route: 6 clock buffers in front of SRAM clock pins

The clock report then finds every SRAM pin within 0.328 ns at ss (was
0.552), and the antenna ECO closed in two rounds (lane 0 din0[1] again, 7
and then 11 diodes). The whole sign-off run on this layout passed as well,
and so did every one of the project's scripts::

    PASS  slack        45 of 45 items passed, 323 s
    PASS  clocks       16 of 16 items passed, 850 s
    PASS  lvs          10 of 10 items passed, 1752 s
    PASS  drc          3 of 3 items passed, 3551 s
    figures: ... power_mw=156.84 period_ns=12.475 setup_slack_ns=0.27455 hold_slack_ns=0.10209 ...
    SIGNOFF PASS concentrator: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=============================  ==================  ==================
figure                         layout of f5a8c3d   layout of 9278726
=============================  ==================  ==================
SRAM clock pins from the mean  0.552 ns            0.328 ns
setup slack at ss (func)       +0.267 ns           +0.275 ns
setup slack at ss (shift)      +0.281 ns           +0.280 ns
hold slack at ff               +0.121 ns           +0.102 ns
port registers from the mean   0.349 ns            0.352 ns
clock skew at ss               0.770 ns            0.774 ns
IR drop (estimate)             2.53%               2.53%
placed cells                   46,815              46,833
admission loop, occupancy      +2.09 ns            +2.10 ns
=============================  ==================  ==================

Continuous integration at c074c9f passed its 5 steps in 10 minutes 9
seconds.

Tried and not kept
------------------

Clock buffers in front of every SRAM clock pin more than 0.15 ns ahead of
the mean after the tree (two were needed) brought all SRAM pins within
0.11 ns at the tree, but on that layout the antenna ECO did not converge
(lane 0 din0[1] again, ratio 2,929, then 3,611 and 3,529 after 7, 13 and 12
diodes). Keeping the SRAM input nets from repair as well, so that no repair
buffer sits away from a pin, left hold at -0.108 ns after routing (hold
repair could not buffer those nets) and the ECO could not connect a diode to
a kept net. Neither change is in the flow.
