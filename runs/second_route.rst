Second routed layout: DRC and antenna fixes
============================================

The first whole sign-off run left three layout misses (first sign-off run
record). The flow of 4d5be40 answers each, and the whole layout was rebuilt
from synthesis (``make gds THREADS=8``, 4 min 11 s, byte for byte the same as
a build in a second folder).

ct.1_b, 128 markers. At every marker the router's li1-to-met1 via on an
sdfstp flop overlapped, by about 0.13 um, an mcon that the cell's layout
draws in its SET_B pin and the cell LEF leaves out. The router could not see
it, and the two cuts merged into one 0.30 um long. The flow now gives the
router a run-time copy of the cell LEF in which every drawn mcon that the
LEF leaves out is an obstruction (41 mcons in 24 cells). On the rebuilt
GDS no merged mcon is longer than 0.17 um, against 64 merged shapes on the
first.

npc.2, 12 markers. Each was an and2_0 beside a decap filler. and2_0 is now
on the don't-use list, and the rebuilt layout has none.

Antenna, 2 nets. Both ran long on met4 into din0 pins of lane 0's SRAM, whose
pins are on met4 with a gate area of 0.06 um2, and broke the side-area ratio
of 400. The flow's own antenna check does not count side area, so the router
never cured them. The flow now cuts met4 capacity by 90% within 40 um of
every SRAM's data pins. Checked with OpenROAD's antenna check on the rebuilt
layout, three nets of lane 0 still break the rule (din0[1], din0[2] and
din0[3], ratios 3,365, 2,938 and 1,938). One diode at the pin is not enough:
a sky130_fd_sc_hd__diode_2 (0.4347 um2 of diffusion) raises the allowed ratio
to about 2,770 by the technology LEF's table, so the worst net would need
five.

Third attempt, an ECO on the routed database (``make antenna_eco``, 34 s,
flow of the antenna ECO commit). OpenROAD's antenna check, which counts side
area, runs on the routed DEF, and each fault gets as many diodes beside its
gate pin as the technology LEF's table needs with the flow's 30% margin. The
three nets took 11, 8 and 1 diodes. Only the diodes moved, the incremental
route stayed clean, and OpenROAD's check then found no fault::

    antenna_eco: net450 at g_lane[0].u_lane.u_sram.u_macro/din0[1], met4 ratio 3365, 11 diodes
    antenna_eco: net460 at g_lane[0].u_lane.u_sram.u_macro/din0[2], met4 ratio 2938, 8 diodes
    antenna_eco: net461 at g_lane[0].u_lane.u_sram.u_macro/din0[3], met4 ratio 1938, 1 diodes
    antenna_eco: 20 diodes, 0 router violations, 0 antenna violations
    antenna_eco: wns 0.200 ns, tns 0.00 ns, hold wns 0.078 ns

=============================  ===============  ================
figure                         first layout     second layout
=============================  ===============  ================
router violations              0                0
merged mcon over 0.17 um       64               0
and2_0 cells                   present          0
antenna nets (met4 side area)  2                3 before the ECO,
                                                0 after (OpenROAD)
setup WNS, own extraction      +0.446 ns        +0.200 ns
hold WNS at ff                 +0.124 ns        +0.078 ns
=============================  ===============  ================

The scan chain tracer stopped on a bufinv cell that repair put on a chain of
the rebuilt layout, since it took bufinv for a plain buffer. It now counts
bufinv as an inverter, and the shift simulation passes on the routed netlist
(7,652 bits), as do the reset-from-X check and the admission trace.

Sign-off on the second layout
-----------------------------

Two partial runs of the sign-off command judged the new layouts. The first
(``--only structure,equiv,placement,routing,antenna,drc,slack,electrical,clocks,lvs``)
ran on the layout before the ECO; the second (every layout and timing check,
on a copy of the configuration that points at a second build folder of the
same commit) ran on the layout after it.

Before the ECO::

    PASS  lvs          10 of 10 items passed, 1478 s
    FAIL  drc          3 of 5 items passed, 3095 s
            fail pending/rule/ct.1_b: nothing fails under the pending row concentrator:drc:rule/ct.1_b: remove the row
            fail pending/rule/npc.2: nothing fails under the pending row concentrator:drc:rule/npc.2: remove the row
    FAIL  electrical   17 of 19 items passed, 234 s

After the ECO::

    FAIL  antenna      1 of 2 items passed, 195 s
            fail pending/nets: nothing fails under the pending row concentrator:antenna:nets: remove the row
    FAIL  electrical   17 of 19 items passed, 202 s
            fail slew/func/ss_100C_1v60: 10 pins over; worst antload52/A 1.077 ns (at most 0.75), remap36928/A 1.077 ns (at most 0.75)
            fail slew/shift/ss_100C_1v60: 10 pins over; worst antload52/A 1.077 ns (at most 0.75), remap36928/A 1.077 ns (at most 0.75)
    PASS  lvs          10 of 10 items passed, 1586 s
    FAIL  drc          3 of 5 items passed, 3117 s
            fail pending/rule/ct.1_b: nothing fails under the pending row concentrator:drc:rule/ct.1_b: remove the row
            fail pending/rule/npc.2: nothing fails under the pending row concentrator:drc:rule/npc.2: remove the row
    figures: ... power_mw=154.37 period_ns=12.475 setup_slack_ns=0.1823 hold_slack_ns=0.097606 ...
    SIGNOFF FAIL concentrator (not signed off): 19 passed; failed: antenna, drc, electrical

On the layout after the ECO, setup slack is +0.182 ns (func) and +0.631 ns
(shift) at ss, hold +0.098 ns at ff, port registers within 0.430 ns of the
mean (limit 0.5 ns), clock skew 0.826 ns, IR drop 2.50% (estimate), 44,793
placed cells and 0 DRC markers. The function checks (bench, coverage,
mutants) were not run again, since the RTL and the bench did not change;
gate-level simulation of the new netlist passed (22 of 22).

So both DRC rules and the antenna rule are clean, and their pending rows are
gone. The new layout breaks the slew limit on ten pins at ss after
extraction, which the first layout did not. The global-route stage repairs
slew on estimated wires, before its antenna repair adds load cells
(``antload52`` sits on the worst net). A slew repair after the antenna
repair, on the detailed routes, is the next step; these pins stand in the
pending list until then.
