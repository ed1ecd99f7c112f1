Hysteresis revision by ECO
==========================

The hysteresis revision is built on the base layout tagged ``eco-base``
(the layout of b2daf11, signed off from a clean checkout of f050385). The RTL
change is ``eco/rtl.patch``; ``make eco-gds`` synthesizes the patched copy
with the base's own script, carries the changed registers' cones into the
routed base database, routes them incrementally, runs the antenna rounds and
merges the GDS. The first sections give the run of bffac10 (flow) and
970833a (sign-off configuration and bench), whose sign-off failed on clock
slew; the last section gives the fix (a2cc5cb) and its sign-off.

What the ECO changed
--------------------

Twenty registers change: the six bits of ``pending_hysteresis`` and of
``hysteresis`` are new, and ``u_admission.level`` and bits 5:0 of
``u_apb_bridge.access_rdata`` get new next-state logic. Eight of the new
flip-flops are the spare sdfrtp_1 cells beside admission_control, and the
other four are new cells. Each new flip-flop takes the clock leaf, reset and
scan enable of the nearest base flip-flop with the same clock, reset and
enable source and goes into the scan chain just ahead of it. No clock buffer
moved and none was added.

The cones hold 401 cells. A cone signal is taken from the layout instead of
being copied where a layout net computes the same function on three sets of
random states, reads the same registers and ports, and is not reached by a
new register. The spare gates lie farther than 100 um from where the cones
landed and were not used. Repair, limited to the nets that the ECO changed
and those that feed the changed registers, added or resized 1,587 cells on
the global routes and 17 more on the extracted layout.

=====================================  ==========
figure (``make eco-count``)            cells
=====================================  ==========
added                                  1,788
removed (dead gates and used spares)   247
resized                                12
moved                                  2 (limit 300)
=====================================  ==========

The two moved cells (``rebuffer10994``, ``rebuffer26264``) were resized by the
slew repair that the antenna stage reuses, and legalizing the larger cell
moved them. Both are in the sign-off configuration's ``except`` list with the
removed cells, which ``make eco-frozen`` writes from the count.

Routing
-------

The first router call left 24 shorts, all within 10 um of (2,290, 795) um,
just above the top edge of SRAM 3, where many rerouted nets from the lane
registers cross into the north band. Further calls on the same wires left
24, 3 and 2 of them, and the layout could not be extracted. The stage now
takes the nets of the remaining
markers off from the third call on (31 nets here) and routes them again from
new guides, and that call came out clean. The antenna check found no fault
after routing, so the antenna stage added no diode.

Admission loop
--------------

Slack at ss with the SDC's OCV and uncertainty, from our own timing
(``make eco-timing``) on the flow's max-RC extraction:

==============  ==========  ==========
endpoint        base        revision
==============  ==========  ==========
``occupancy``   +1.563 ns   +0.895 ns
``level``       +1.834 ns   +0.387 ns
==============  ==========  ==========

The loop still closes in one cycle. The level path now runs through the hold
compares of the copied cone, placed some way from the rest of
admission_control, and that takes most of the 1.5 ns that the base kept for
this change.

On the sign-off run's own ss parasitics the loop has +1.197 ns to
``occupancy`` and +0.563 ns to ``level``, against +1.829 and +2.021 ns on the
base.

Checks of the project's own
---------------------------

``make eco-scripts`` on the revision's final netlist: scan shift of 7,670
bits through the eight chains (clk chains of 1,013 to 1,023), reset from X
(978 samples), the admission trace and the latency check on the revision's
RTL, synthesized and final netlists against the revised model (22,962
workload and 7,837 lanes edges match, 33,936 SRAM words within 6 edges of the
ports), the cell count above, the loop timing above, and equivalence of the
final netlist with the patched RTL (EQUIVALENT, scan_en held at 0).

The floorplan check's rule that the clk chains differ by at most one flop
was not run on the revision, whose chains now differ by ten.

Whole sign-off
--------------

``signoff run signoff/concentrator_eco.toml`` on this layout:

.. code-block:: text

   PASS  frozen       6 of 6 items passed   (2 moved, 247 removed, 1,771 added, 12 resized)
   PASS  equiv        6 of 6 items passed
   PASS  slack        45 of 45 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  clocks       14 of 16 items passed
         fail slew/func/tt_025C_1v80: 158.26 ps (at most 150), u_config_regs.pending_hysteresis[2]$_DFFE_PP0P_/CLK; 10 of 7158 pins over
         fail slew/shift/tt_025C_1v80: 158.26 ps (at most 150), u_config_regs.pending_hysteresis[2]$_DFFE_PP0P_/CLK; 10 of 7158 pins over
   FAIL  record       runs/signoff.csv has no row for concentrator_eco
   figures: setup_slack_ns=0.12415 hold_slack_ns=0.14068 power_mw=156.01 die_area_um2=5.7235e+06 ...
   SIGNOFF FAIL concentrator_eco (not signed off): 30 passed; failed: clocks, record

Every other check passed, among them bench, coverage and mutants on the
revision's RTL, faults, goals and IR drop (2.51%, an estimate). The clock
slew miss comes from the way the new flip-flops were hung on the tree: each
took the leaf of the nearest base flop of its kind, so one leaf took several
of them, one 131 um out, and its ten pins went over the limit at tt; only
the tt items failed. Both misses stand in ``signoff/pending`` with their
figures.

One attempt at the slew miss was run and is not in the flow: each leaf was
allowed one new flip-flop at most. The leaves of the right kind near the
spare flops ran out, so most new flip-flops went to leaves 150 to 260 um
away, and the miss grew:

============================  =====================  =====================
figure                        nearest flop's leaf    one new flop a leaf
============================  =====================  =====================
clock slew at tt              158.26 ps, 10 pins     197.07 ps, 84 pins
cells moved                   2                      4
router calls, nets rerouted   3, 31                  5, 17
============================  =====================  =====================

The spare flip-flops sit in a fixed strip east of admission_control, and
every new flip-flop there hangs a branch of 50 to 260 um on some leaf. The
next step is to place the new flip-flops that need no spare beside a flop of
their leaf, and to leave a spare unused where its branch would be long.

The fix
-------

A new flip-flop now takes a spare only within ``ECO_SPARE_REACH`` (100 um),
like the gates, and one in no spare is put beside the base flip-flop whose
clock leaf, reset and chain it joins. None of the spares was near enough, so
all twelve are new cells, each a few microns from a flop of its leaf. Their
data wires are longer instead: the loop lost 0.27 ns on ``level``.

=================================  ====================  ====================
figure                             970833a               a2cc5cb
=================================  ====================  ====================
clock slew at tt                   158.26 ps, 10 pins    115.5 ps, none over
setup slack at ss (func)           +0.124 ns             +0.181 ns
hold slack at ff                   +0.141 ns             +0.154 ns
loop to ``occupancy`` (sign-off    +1.197 ns             +1.501 ns
parasitics)
loop to ``level``                  +0.563 ns             +0.291 ns
cells added, removed, resized      1,771, 247, 12        1,518, 239, 4
cells moved (limit 300)            2                     1
spares used                        8 flip-flops          none
clk chains                         1,013 to 1,023        1,013 to 1,019
=================================  ====================  ====================

The whole sign-off run with ``--record`` on the layout of a2cc5cb passed
every check but two, and those two failed only because the pending rows
of the earlier misses no longer had anything under them:

.. code-block:: text

   FAIL  clocks       16 of 17 items passed
         fail pending/slew/*/tt_025C_1v80: nothing fails under the pending row ...: remove the row
   FAIL  record       0 of 1 items passed
         fail pending/*: nothing fails under the pending row concentrator_eco:record: remove the row
         note: 14 figures were written to runs/signoff.csv, not compared
   figures: setup_slack_ns=0.18148 hold_slack_ns=0.15391 power_mw=155.73 die_area_um2=5.7235e+06 ...

The rows were removed (da8a8a4). The project's own checks passed on this
layout (``make eco-scripts``): scan shift of 7,670 bits, reset from X, the
trace and latency check on RTL, synthesized and final netlists (33,936 words
within 6 edges), the cell count, and equivalence of the final netlist with
the patched RTL. The loop closes with +0.291 ns to ``level`` on the sign-off
run's ss parasitics (+0.029 ns on the flow's own max-RC extraction, which
reads more).

A whole run without the removed rows (da8a8a4), comparing with the record:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  frozen       6 of 6 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        2 of 2 items passed
   PASS  faults       4 of 4 items passed
   PASS  record       16 of 16 items passed
   figures: bench_link_busy_permille=1000 synth_cells=26792 die_area_um2=5.7235e+06 core_area_um2=5.5962e+06 cell_area_um2=5.1437e+05 wire_length_um=5.9512e+06 power_mw=155.73 period_ns=12.475 setup_slack_ns=0.18148 hold_slack_ns=0.15391 timed_endpoints=35948 exceptions=8 excepted_endpoints=5900 max_delays_ns=62.475
   SIGNOFF PASS concentrator_eco: 32 passed; not applicable: rebuilt, levels
