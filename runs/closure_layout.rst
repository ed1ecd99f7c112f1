Closure of the base layout
==========================

These runs start from the layout of 9278726, which passed sign-off, and look
at three things that it left unexplained: the antenna fault on lane 0's SRAM
data pins, the growth of clock skew after routing, and the placed cell count.
The outline is now fixed in the settings (55cfa7b). That floorplan is
byte for byte the one the earlier derivation gave, so every figure of the old
layout still holds for it.

Antenna faults on the SRAM data pins
------------------------------------

Every layout so far came out of detailed routing with a side-area fault on a
``din0`` pin of lane 0. On the layout of 55cfa7b it was ``din0[1]`` again:

.. code-block:: text

   Net: net469
     Pin:   g_lane\[0\].u_lane.u_sram.u_macro/din0[1]
       Layer: met4
         Partial area ratio: 2864.53
         Required ratio:  400.00 (Side area) (VIOLATED)

The routed net starts at a repair inverter (``rebuffer469``, inv_4) in the
north band, 150 um east of the channel, runs west on met1, and then comes
down the channel west of SRAM 0 on met4 in two pieces of 54 and 50 um,
joined by a met3 jumper, to the pin at y = 673 um. The SRAM's data pins are
on met4 and carry a gate of only 0.06 um2, so every um of met4 counts 28 in
the side-area ratio. Repeaters join no region and the channel has a soft
blockage, so the last driver of every data net sits above the SRAM, and the
nets run 100 um and more down the channel. The met4 cut in front of the pins
(``DATA_PIN_MET4_CUT``) reaches only 40 um beyond the pins, so the upper
part of the run stays on met4.

Such a run passes only by its driver's diffusion. Of 125 data pins that the
check reported on met4, 122 were credited their driver's diffusion, and the
longest of them stood at 93 to 97% of the allowance it gives (3,548 against
3,830, 3,176 against 3,313, 2,938 against 3,030). On three nets, all of
lane 0, the check found no diffusion on the pin's side at met4 and held them
to the bare 400, and ``net469`` was the one with a long run. A diode round
did not always help, because the diodes that the ECO put near the top of the
channel left the met4 run in place; the ratio rose from 2,865 to 3,400 on the
first round, and the second round's diodes near the pin moved the run onto
met2.

The fix (b2daf11) puts a buf_8 beside every SRAM data pin, just outside the
halo. The long run now ends on a gate of 0.74 um2, where even 120 um of met4
stays under the bare 400 without any diffusion, and the pin's own net is only
as long as the halo.

============================  =====================  =====================
figure                        layout of 55cfa7b      layout of b2daf11
============================  =====================  =====================
side-area faults after route  1 (lane 0, din0[1])    0
ECO rounds, diodes            2, 7 then 11           0 diodes
setup slack at ss (func)      +0.275 ns              +0.216 ns
hold slack at ff              +0.102 ns              +0.152 ns
port registers from the mean  0.352 ns               0.329 ns
clock skew at ss              0.774 ns               0.672 ns
hold buffers                  1,963                  638
SRAM clock buffers            6                      1
placed cells                  46,833                 45,793
============================  =====================  =====================

The figures of 55cfa7b are from the whole sign-off run of its identical
layout (``third_route.rst``). Those of b2daf11 come from two whole sign-off
runs of its layout, the first (``make signoff``) comparing with the record
and the second writing it, and from the flow's own logs. Both gave the same
figures, and every check passed but the record check of the first:

.. code-block:: text

   FAIL  record       15 of 16 items passed
         excepted_endpoints: 5876, recorded as 5880 (within 0.02)
   SIGNOFF PASS concentrator: 29 passed; not applicable: lock, frozen, rebuilt, levels, record

The exceptions are the same eight, each with its reason and each matching
paths, and the record check counts the endpoints that they cover exactly.
Four fewer endpoints sit behind them on this layout, and timed endpoints fell
by two in each mode. We did not trace which four; the netlist that layout
repair leaves differs, and the count follows it. The second run wrote
``signoff.csv``. The project's own scripts passed after the first run (scan
shift of 7,658 bits, reset from X, the admission trace and the latency check
on RTL, synthesized and final netlists, the clock report with SRAM pins
within 0.226 ns, the floorplan check and the four planted faults), and the
sign-off run's own faults check caught the same four. Both runs were made
from a second working copy that has no lock beside it, so their lock check
stood not applicable; the release run from a clean checkout judges it. The buffers also add delay in front of the
SRAM data pins, so hold repair needs 1,300 fewer buffers. Setup lost 59 ps
on a reset recovery path to lane 5, which passes.

Clock skew by tree level
------------------------

``make clock-levels`` walks the clk tree from its pin and gives, for each
level, the arrival of the latest cell and the spread of the arrivals at the
registers hung on that level, at ss. The table compares placement estimates
after the tree (``cts``) with the max-RC extraction of the routed layout of
55cfa7b. Inverter levels are left out.

========  =====  ===========  ==============  ===============  =================
level     cells  wire (um)    latest at cts   latest routed    sink spread
                 routed       (ns)            (ns)             cts / routed (ns)
========  =====  ===========  ==============  ===============  =================
1 to 7    7      2,680        2.43            2.66             --
9         2      451          2.81            3.05             --
13        6      694          3.90            4.16             --
17        17     6,381        4.89            5.34             --
20        28     2,245        5.75            6.22             --
23        282    31,553       6.56            7.02             0.79 / 0.92
24        183    39,276       6.52            6.99             0.13 / 0.74
25        2      21,370       6.55            6.72             0.41 / 0.57
========  =====  ===========  ==============  ===============  =================

The trunk (levels 1 to 7, clkbuf_16 every 400 um) comes out 0.24 ns slower
when routed, evenly, so it adds insertion delay but no skew. The spread
grows in the upper tree: between levels 13 and 20 the arrivals within a
level fan out from 0.09 to 0.93 ns routed, against 0.05 to 0.65 ns
estimated, on branch nets of 700 to 6,400 um a level. Those long branches are
slower routed than estimated, and by different amounts, so the leaf levels
inherit the spread.

One change at that cause was tried on the layout of b2daf11: a rule of twice
the width and spacing on the trunk and on every clock net that drives
another clock cell (201 nets), set after the tree and before repair. Routed,
the tree came out with 19 levels instead of 26, setup at the route stage
rose from +0.348 to +0.534 ns and no SRAM clock pin needed a buffer. Hold at
ff failed by 0.113 ns on digitizer inputs into the slot registers
(``dig_data[332]`` into ``g_slot[15].u_slot.slot_q[2]``): the port
registers' arrival moved against the mean that the input budgets count
from, and the repair at global route, on estimates that do not see the rule,
left it. Closure did not hold, so the change is not in the flow.

Placed cells by class
---------------------

``flow/cell_classes.py`` on the final DEF of b2daf11:

==================================  ========
class                               cells
==================================  ========
logic as synthesized                15,734
logic remapped by timing repair     4,775
flip-flops and latches              7,154
setup and slew repeaters            15,150
hold buffers                        638
clock tree                          809
port buffers                        929
SRAM data pin buffers               256
antenna load buffers and diodes     229
spares and ties                     119
placed, without taps and fill       45,793
taps                                42,042
==================================  ========

The repeaters are a third of the placed cells. 12,662 of them come from the
timing-driven global placement, whose repair keeps its buffers (+37% of the
movable area), and most of the rest from setup repair at placement, where the
worst path missed by 4.4 ns. 9,588 of the 12,958 ``rebuffer`` cells sit in
the north band, and 10,027 of them between x = 1,200 and 3,600 um: the
crossbar and the admission logic, whose wide selects fan out to hundreds of
mux cells and whose data runs out to eight lanes over 4.7 mm. The plan's
estimate of about 34,000 placed cells left some 7,000 cells for everything
that layout adds to the 26,757 synthesized ones. The layout adds 19,000,
15,150 of them repeaters, so the specification now plans about 46,000.

From a clean checkout
---------------------

A fresh clone of f050385 with an empty build folder ran ``make signoff``
(8 threads, an empty HOME), which rebuilt the base from synthesis to GDS in
about four minutes, ran the whole sign-off without ``--record`` and then the
project's own scripts. The layout came out the same as that of b2daf11, and
every figure equals the record:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  faults       4 of 4 items passed
   PASS  record       16 of 16 items passed
   PASS  goals        2 of 2 items passed
   PASS  drc          3 of 3 items passed, 2098 s
   figures: die_area_um2=5.7235e+06 setup_slack_ns=0.21645 hold_slack_ns=0.15239 power_mw=155.15 ...
   SIGNOFF PASS concentrator: 31 passed; not applicable: frozen, rebuilt, levels
   SCAN PASS: 7658 bits through 8 chains
   XCHECK PASS: 978 samples of link_frame, apb_pready and apb_pslverr
   TRACE PASS: 22962 edges compared on the workload and 7837 on lanes, 33937 SRAM words within 6 edges of the ports
   clocks: clk at slow, insertion 5.241 to 5.812 ns (mean 5.560), skew 0.571 ns, port registers within 0.301 ns, SRAMs within 0.226 ns (limit 0.500)
   floorplan checks passed
   caught: clock gate blocked in shift
   caught: buffer count without reset
   caught: occupancy bit stuck low
   caught: extra write stage in the RTL

The base layout is final from here. The hysteresis revision starts from the
layout of this commit, tagged ``eco-base``. The admission loop on this layout
has +1.829 ns to ``occupancy`` and +2.021 ns to ``level`` at ss, from our own
timing on the sign-off run's ss parasitics.
