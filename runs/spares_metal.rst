Spare cells and the metal-only marker change
============================================

Release 1.2 lays both revisions out again with spares across the die and
then makes the orbit marker's occupancy change in metal alone. The spare
plan is in the specification (section Spare cells). This record keeps the
runs that decided the flow, in the order they ran. Loop figures are the
admission loop's slack to ``occupancy`` and to ``level`` at ss on the flow's
own max-RC extraction (``flow/eco_timing.tcl``), not on sign-off parasitics.

Where the spares go
-------------------

The first layout fixed every module in the floorplan, as the 1.1 strip was.
Global placement then read -4.50 ns (1.1: -2.06) and global route -0.94 ns
(1.1: +0.39), on level and offset broadcasts into the slots. The modules and
the clusters now follow global placement and are legalized among the placed
cells. A second cause showed in the floorplan DEF: the strip's tie cells
took the flops first, so the strip's nets differed from 1.1's. With ties in
the order of placement the floorplan is that of 1.1 but for the names, and
global placement gives -2.06 ns again, equal to 1.1.

=========================================  ==========  =================  =================
occupancy cluster, rest as planned         global      base loop          revision loop
                                           route WNS   occupancy / level  occupancy / level
=========================================  ==========  =================  =================
release 1.1 (no spares but the strip)      +0.393      +2.538 / +2.581    +1.493 / +0.572
68 cells east of it, in admission_control  -0.02       +1.761 / +2.315    +1.072 / +0.282
13 flops, 2 gates, 2 diodes west of it     -0.279      +1.859 / +2.399    +1.462 / -0.041
no occupancy cluster                       -0.372      +1.466 / +1.870    not run
=========================================  ==========  =================  =================

The loop moves by about 0.5 ns from one legalization of the spares to the
next, and not in step with the cluster beside the register, so the cluster
was not its cause. The worst path to ``occupancy`` now starts at the
crossbar's ``half_packed`` registers, whose clock leaf comes 0.5 ns after
that of ``occupancy``. The base keeps the 13-flop cluster west of the
register. On the sign-off run's own ss parasitics its loop reads +2.160 ns
to ``occupancy`` and +2.563 ns to ``level``, so the base keeps the 2.0 ns
that it must.

Adding a buffer beside each occupancy flop, 8 more buffers at the output
register and 4 more in each channel cluster left the base at -0.539 ns after
the antenna stage: the recovery path from ``u_clk_reset.stage2`` to
``u_formatter.buffer_head`` runs through 55 repair buffers (12 ns). Those
buffers were taken out again and the base is the one of the row above.

Routing the change
------------------

The first stage routed the changed nets in a scratch session with every
other net held as special wiring and spliced them into the patched DEF.

====================================================  =======================================
held nets                                             result of the first rounds
====================================================  =======================================
all (buffer beside each snapshot flop)                2 spare pins unreachable, then 16 shorts
all (snapshot flop drives the channel repeater)       5 shorts in admission_control, 7 antenna
all, plus the held nets within 2 um of each marker    646 violations after releasing 33 nets
every net beyond 3 um of a changed pin                0 after 4 rounds of 10 min on one base,
                                                      1,625 on the next
clock nets only                                       0, but new nets ran up to 2.9 mm for
                                                      0.7 mm (no global routes for the rest)
====================================================  =======================================

The stage now routes in the session of the patch, on the base's own global
routes: the patch runs inside an incremental global route, and the router
routes the changed nets and moves other signal wires only where they are in
the way. Clock nets are held as special wiring during routing and take their
wires back from the base's DEF; ``flow/metal_compare.py`` fails if a clock
net moved. The router's cure of antennas by metal bridges alone could not
clear faults on met4, which has no layer above it for signals, so a net with
an antenna fault gets a spare diode in the next round.

Electrical checks on the first clean route showed the snapshot flops and
weak gates driving the 0.5 to 0.8 mm runs (110 slew and 14 capacitance
faults at max RC), and 0.26 ns lost on the reset recovery paths into
admission_control from the snapshot's 13 reset pins on that leaf. The patch
now puts an inverting stage of drive 2 beside each snapshot flop and another
near the output register, and takes each snapshot flop's reset from the
nearby clk reset net with the most recovery slack.

Results on 8a6843b
------------------

The base layers and the hysteresis ECO on them were built by 8a6843b's flow,
and each marker change by ``make metal-gds`` and ``make eco-metal-gds`` on
them. Every route closed in its first round, with no router or antenna
fault and no side-area fault, and ``flow/metal_compare.py`` found no clock
net moved.

================================  ===========================  ===========================
figure                            base, marker in metal        revision, marker in metal
================================  ===========================  ===========================
spares used                       85                           85
changed nets / others moved       168 / 1,323                  168 / 1,711
frozen (sign-off)                 7 of 7, 0 cells added,       7 of 7, 0 cells added,
                                  removed, moved or resized    removed, moved or resized
nets rerouted (sign-off)          1,474                        1,870
equiv with the marker RTL         6 of 6                       6 of 6
setup / hold (sign-off)           +0.109 / +0.103 ns           +0.092 / +0.095 ns
changed paths at ss (flow)        setup +2.543 ns, hold        setup +2.554 ns, hold
                                  +0.229 ns at ff              +0.241 ns at ff
loop to occupancy / level         +2.159 / +2.543 ns           not measured
                                  (base layers +2.160 /
                                  +2.563, loses 0.020 ns)
electrical (sign-off)             84 slew and 7 capacitance    92 slew and 6 capacitance
                                  faults at ss                 faults at ss
================================  ===========================  ===========================

Spares used on the base, by cluster and kind, with the farthest distance
from the point that the patch asked for: at ``adm`` 13 sdfrtp (86 um); at
``link`` 26 mux2 (38 um), 1 buf, 2 inv, 2 nand2, 2 nor2, 2 a21oi, 2 o21ai
and 1 xor2 (up to 366 um); in the channel east of SRAM 3 14 buffers
(135 um); in the south module ``m15`` 7 gates (57 um); in the north modules
``m16`` and ``m17`` 9 gates (up to 263 um); in the strip ``hys`` 4 gates
(293 um). No diode was needed. Each snapshot flop takes its reset from a
net with 4.4 to 5.0 ns of recovery slack.

What was missing, by kind and place: a flop of drive 4 or a buffer beside
each occupancy bit (the snapshot flops of drive 1 carry 0.12 to 0.21 pF),
and buffers rather than inverting gates near the output register and in
the north band (the drive-2 a21oi, o21ai and xor2 that stood in exceed
their 78 to 82 fF). Those faults carry into the slew at the channel
repeaters, up to 2.17 ns at ss.

A revised plan was built in a scratch copy: module flops on clk without a
gate, a sdfrtp_4 and a hold mux beside each occupancy bit, and 16 buffers at
the output register. Its base read -0.029 ns after the antenna stage on a
reset recovery path (``u_clk_reset.stage2`` to ``g_lane[6].u_lane.sel1``),
and +1.163 / +1.507 ns on the loop at max RC, so it was not carried on; the
reset tree's chain of about 55 repair buffers is where such a rebuild
loses.

The revision's clock slew
-------------------------

The revision's whole run on these base layers failed sign-off's clock slew
at tt: 18 pins up to 157.8 ps against 150 ps, on the leaf that took six of
the ECO's new ``pending_hysteresis`` flops beside one slot's threshold
copies. The ECO now puts at most one new flop on a clock leaf (e197e2e). The
six went to three slots' leaves instead, 187 to 293 um from their siblings,
and the partial run of the rebuilt revision passed clocks (16 of 17, the
one fail being the pending row that no longer had anything under it),
slack (setup +0.075 ns, hold +0.091 ns), electrical and frozen. The ECO
added 1,388 cells, removed 82 and moved 26, and the loop to ``level`` read
+0.201 ns at max RC, against -0.041 ns before. Its whole run then passed 29
checks, clocks, DRC and LVS among them, with only the spare chain links
open; the faults check errored there because the scratch copy that ran it
lacked the base netlist, and passed 5 of 5 in a run of its own with it. On
that run's ss parasitics the loop keeps +1.820 ns to ``occupancy`` and
+0.527 ns to ``level``, still short of the +0.812 ns of release 1.1.

On that revision the marker change used the same 85 spares, moved 1,709
other nets, kept every cell and the clock nets, and is equivalent to its
RTL; its own scan shift (7,809 bits), reset from X, trace, equivalence and
floorplan and scan checks pass, and its partial sign-off leaves only
electrical open (87 slew and 7 capacitance faults).

Second base-layer build
-----------------------

The first build left no 1.2 layout signed off. A reading of its paths and
of the reset net named five causes, and the second build removes each
before the base layers are fixed again. Figures in this section are from
the flow's own max-RC extraction unless a sign-off run is named.

Reset distribution. On the first build's base layers the clk reset
(``u_clk_reset`` to 2,860 reset and set pins) was 454 repair buffers, up to
48 deep, and ``make reset-report`` failed there with 1,814 pins under the
4.0 ns recovery aim (worst +0.026 ns at ss). The 0.771 ns slew pin of that
base (``load_slew43881/A``) was not on the reset, as we first wrote, but on
a crossbar-to-lane data wire from ``u_crossbar.payload3[739]``, where the
routed slew repair had taken a buf_2 as a wire repeater. The reset is now a
tree built before timing repair and held with dont_touch
(``flow/reset_tree.tcl``, specification section Floorplan). A first tree
fed each column's strip band from one driver on both sides of the SRAM,
and its net ran 1,287 um at 0.658 ns, so the strip bands are split by side
and the south band has a spine of its own below the row. The routed slew
repair no longer uses buf_1, buf_2, clkbuf_1 or clkbuf_2.

Spare flip-flops. The module gates' GATE is tied high. The placed database
then has no unconstrained endpoint (CI's placement check, which no longer
counts spare items apart), and sign-off's constrained check passed 19 of 19
with no pending row on the candidate base built by bafaa70. With one
module gate's GATE planted low on the placed database, the same CI check
fails on 5 items (both flops' clock pins and scan inputs and the scan
output of chain 0). Scan shift does not catch that fault, because shift
holds the gate's test enable high: on the final netlist with
``spare_m0_19_sdlclkp_1``'s GATE tied low it passed 7,805 bits. With GATE tied
high the test enable alone no longer shuts the gate either, so the planted
scan fault of R26 ties both GATE and the test enable low, which shift
catches (1,098 of 7,805 bits wrong), and GATE tied low alone is covered by
the placement check. Repair resized spares once they
were timed: the 13 sdfrtp_4 beside the occupancy bits became sdfrtp_1 in
placement repair, so spares smaller than their names are given their own
cell back after placement and global-route repair.

The loop. On the first candidate the worst path to ``occupancy`` started at
``u_admission.a_packed`` (+1.476 ns) and the path to ``level`` at
``occupancy`` (+1.494 ns). Both had about 2 ns of repeaters that repair
had left, because those paths met the clock: behind the drive-1
``occupancy`` flops a buf_2, inv_2, buf_4 and two inv_2 came before the
adders. Setup repair now holds the loop's registers to 1.5 ns on top of the
clock's uncertainty, and the APB read data, whose fan-in the ECO takes
over, to 0.8 ns (``REPAIR_MARGINS``). Useful skew on ``level`` was tried
at 12 delay cells: hold repair then put 1.77 ns of delay cells in front of
``level``'s D and the removal repair a dlygate4sd3 behind the reset
synchronizer, which took back the gain and 1 ns of recovery on every reset
pin, so four cells remain. The crossbar's ``half_packed`` registers, the
start of the worst path to ``occupancy`` on the first build, hang on the
loop's tap with its other registers.

The ECO. The strip has 16 flops on the loop's tap, and the ECO now takes
them for its 12 new flops at any distance (the relaxation had put the new
flops 683 to 1,409 um from the nearest spare flop, beyond the old reach of
100 um). A reset net of the tree takes at most three new flops. With the
loop margin held at ``level`` alone, the ECO's repair of the shared fan-in
took 1.4 ns from the paths to ``occupancy``, so the ECO holds the same
margins as the base.

Candidate bases. Each candidate was built to GDS and the hysteresis ECO run
on it before the next change. Loop figures are on the flow's max-RC
extraction, setup is the flow's own after the antenna stage.

=================  ========  ===============  ===============  =================  ==================
candidate          commit    base setup       base loop        revision setup     revision loop
                                              occ. / level                        occ. / level
=================  ========  ===============  ===============  =================  ==================
tree, open gates   56bc225   +0.394           +1.476 / +1.494  -0.840             not measured
loop margin 1.5    f62d347   +0.038, 1 slew   +3.302 / +3.873  stopped             --
weak buffers out   bafaa70   +0.432           +3.304 / +3.874  -0.048 (read data)  +1.846 / +1.109
spares restored    da8309f   +0.707           +3.210 / +3.816  +0.317             +2.533 / +1.655
read data margin   c5b37d7   +0.807           +3.387 / +3.851  stopped             --
row nodes split    c53e782   +0.260           +2.626 / +3.536  +0.306             +1.999 / +1.600
nets renamed       0c157d6   +0.260           as c53e782       +0.306             as c53e782
=================  ========  ===============  ===============  =================  ==================

The revision of bafaa70 missed setup by 0.048 ns on ``access_rdata[3]``:
its read mux for bits 0 to 5 is the ECO's copied cone, about 2.5 ns of
nand2_8 and inverters behind 8 ns of the base's address decode across the
die, which the ECO may not touch. The base now gives the read data 0.8 ns
of repair margin, and the base part of that path came out 0.6 ns faster
(+1.251 ns on c5b37d7 against +0.65 before). On da8309f the reset report
failed on a row node at 0.632 ns and, after the ECO, on a leaf at 0.670 ns
that had taken three ECO flops, so the row node on the busier side of an
SRAM now feeds a second one across it, and leaves are sized to 0.3 ns on
the placement estimate. Sign-off's frozen check on c53e782 could not read
the netlist, because a reset buffer and its net shared a name; 0c157d6
renames the nets and leaves the layout as it was.

On 0c157d6 the reset report passes on the base layers (recovery +5.109 ns,
removal +0.618 ns, slew 0.542 ns, load 0.21 of the limit) and on the
revision (recovery +5.043 ns, slew 0.609 ns, load 0.40). The ECO took 12
of the strip's 16 flops, added 362 cone cells and removed 85 dead ones.

The marker in metal. On the second build's base layers the patch used 105
spares: the 13 sdfrtp_4 beside the occupancy bits, 14 buffers at each of
the three heights of the channel east of SRAM 3, 26 mux2 and 16 buffers at
the output register, and 5 gates and 3 buffers of the module nearest the
framing registers. Its route closed in one router call, and the flow's
max-RC extraction found no slew or load fault (worst changed net 0.711 ns,
from ``orbit_f`` to its first relay). On the revision the first route left
52 shorts by SRAM 3's corners in the channel, and calls on the same wires
stalled at 23, so the stage now routes the markers' nets again from new
guides from the third call on; it then closed in four calls. The first
clean revision layout had 18 reset pins at 0.76 ns: the nearest reset net
to the snapshot flops was a leaf beside ``occupancy`` that carried three
ECO flops already. The snapshot flops now take the reset net with the
fewest pins within 300 um, and both marker layouts are clean at max RC
(revision: 177 changed nets, 1,304 others moved, no clock net moved).

The dry runs by load on these base layers (specification section Spare
cells) pass only the constant. The marker's estimate reads 0.802 ns on the
``orbit_f`` relay, where its routed layout reads 0.711 ns. The long wire and
the qualifier are refused, because a drive-2 gate would have to drive more
than 130 um, and the settings field finds no a21oi within 400 um of the
bridge. What the plan still lacks, by the dry runs: gates and buffers within
about 100 um of the framing registers and ``orbit_f``, a link pool nearer
``link_frame[48..60]`` (it stands at the centroid of all 64 bits, 250 to
400 um away), strong buffers at the admission pool for a 16-bit word, and
more a21oi near the bridge. These are listed and were not built again.


After the release: the revision's marker loop
----------------------------------------------

In the release runs (``runs/release_1.2.rst``) the revision's marker change
loses 0.173 ns of loop slack to ``level`` on sign-off parasitics (+1.766 to
+1.593 ns), where 0.05 ns is allowed; the base's loses 0.019 ns. The worst
path starts at ``occupancy[1]``, a drive-1 sdfrtp whose Q net gained the
snapshot flop's D pin and its wire: Q's load went from 0.01 to 0.02 pF, its
slew from 0.15 to 0.27 ns, and the flop and the buffer after it from 0.96 to
1.11 ns; the path is otherwise the same cells.

Attempt 1 (a32d0ed, ``METAL_SNAPSHOT_TAP=buffer``): the snapshot flop takes
the bit after the strongest non-inverting buffer of drive 4 or more on Q,
where Q drives one (7 of the 13 bits; ``occupancy[1]`` from its buf_6), and
Q otherwise. The revision's marker change was made again with it on the
release run's revision layers, and its loop read on the flow's max-RC
extraction of each layout:

==========================  ===============  ===============  ===========
layout                      occupancy        level            lost
==========================  ===============  ===============  ===========
revision layers             +1.999           +1.600           --
marker, release (tap on Q)  +1.980           +1.402           0.198
marker, attempt 1           +1.972           +1.522           0.078
==========================  ===============  ===============  ===========

The metal stage closed in one round of four router calls (35, 21, 1 and 0
violations; 177 changed nets, 1,679 others moved, no clock net moved); its
timing of the 39 changed endpoints
gave setup +1.512 ns at ss and hold +0.190 ns at ff, with no slew or load
fault at max RC. Of the 0.078 ns left, 0.04 ns is a later clock arrival at
``occupancy[1]`` (7.44 to 7.48 ns; no clock net moved, so the extraction of
its leaf changed beside new wires, which was not read further) and the rest
the buffer's second load. The layout was first made from a working copy
of the change and made again from a32d0ed with the setting: the two DEFs
are equal byte for byte. The attempt is not signed off, the release
layouts keep the tap on Q, and the 0.05 ns target stays missed.
