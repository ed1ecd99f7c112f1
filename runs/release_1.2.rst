Release 1.2
===========

Release 1.2 is commit 72edb0a, tagged ``release-1.2``. It lays both
revisions out again on the second 1.2 base layers (designed clk reset
tree, open spare clock gates, spares sized by load, loop margin in repair;
``runs/spares_metal.rst``) and makes the orbit marker's occupancy in metal
only on each of them, so it has four layouts: the base layers, the
hysteresis revision on them, and the marker change on each.

What ran
--------

A fresh clone of 0f8dd87 beside the lock, with a build folder that was a
link to an empty folder, an empty HOME and 8 threads, ran

.. code-block:: text

   make signoff THREADS=8 SIGNOFF_FLAGS=--release

on 2026-12-21. It rebuilt the base layers from synthesis to the merged GDS,
the hysteresis ECO on them, and the marker change in metal on both, then
ran the whole sign-off of the four configurations with the release bars,
two side by side (``SIGNOFF_JOBS`` 2), and then the project's own scripts.
The working copy had no edits at any point. Build times: base layers 8
minutes, ECO 26 and its antenna stage 9, metal stage 15 on the base layers
and 22 on the revision (three router calls).

The base layers and the revision passed. The run of the base marker layout
failed the record check alone: ``runs/signoff.csv`` lacked two of its
figures, ``bench_link_busy_permille`` and ``timed_endpoints``, because the
``--record`` runs that had written its rows left out the bench and the
constrained check. The run of the revision's marker layout would have
failed alike, and was stopped a few minutes in to free the machine for the
runs below. The steps of ``make signoff`` that read that run's folder (its
power classes, its reset report and its marker loop) then failed for want
of its files.

``--record`` runs of the bench and the constrained check on the two marker
layouts (``signoff run ... --only bench,constrained --record``) wrote the
four rows, and 72edb0a commits them and nothing else. A fresh clone of
72edb0a beside the lock, with its build folder linked to the release run's
folder, then ran

.. code-block:: text

   signoff run signoff/concentrator_metal.toml --release --out build/signoff/r2_metal
   signoff run signoff/concentrator_eco_metal.toml --release --out build/signoff/r2_eco_metal

on the layouts that ``make signoff`` had built at 0f8dd87. The layouts do
not depend on ``runs/signoff.csv``, so they are the layouts of 72edb0a.
The steps of ``make signoff`` that had failed were then run by hand in the
release clone on these runs: ``make power-classes`` on both, ``make
reset-reports`` and ``make marker-scripts MARKER=eco``.

So every configuration is signed off with the release bars from a clean
checkout, but not all four by one ``make signoff``.

Base layers
-----------

.. code-block:: text

   figures: bench_link_busy_permille=1000 synth_cells=25872 die_area_um2=5.7235e+06 core_area_um2=5.5962e+06 cell_area_um2=5.4393e+05 wire_length_um=5.857e+06 power_mw=130.89 period_ns=12.475 setup_slack_ns=0.19087 hold_slack_ns=0.12533 timed_endpoints=36602 exceptions=8 excepted_endpoints=5974 max_delays_ns=62.475 logic_power_mw=47.286
   SIGNOFF PASS concentrator: 31 passed; not applicable: frozen, rebuilt, levels

Its report gives ``release: true`` and no check left out. DRC took 69 of its
minutes, beside the other run's. Other figures: setup in shift +2.289 ns,
port registers within 0.212 ns of the mean clk arrival, clock slew 139 ps
at tt, IR drop 2.49% (an estimate), clock power 16.17 mW, 48,487 placed
cells, mutants 30 of 30 and 17 of 20 in control.

The project's own scripts (``make signoff-scripts``):

.. code-block:: text

   SCAN PASS: 7805 bits through 8 chains (3 s)
   XCHECK PASS: 978 samples of link_frame, apb_pready and apb_pslverr (1 s)
   TRACE PASS: 22962 edges compared on the workload and 7837 on lanes, 33937 SRAM words within 6 edges of the ports
   TRACE PASS: 22962 edges compared on the workload and 7837 on lanes, 33937 SRAM words within 6 edges of the ports
   clocks: clk at slow, insertion 6.350 to 7.366 ns (mean 6.574), skew 1.016 ns, port registers within 0.206 ns, SRAMs within 0.274 ns (limit 0.500)
   clocks: clk at fast, insertion 2.498 to 2.917 ns (mean 2.616), skew 0.419 ns, port registers within 0.090 ns, SRAMs within 0.124 ns (limit 0.500)
   check: netlist utilization at floorplan 45.90%, at most 46.00%
   check: clk chains differ by 1 flops, at most 1
   floorplan checks passed
   caught: clock gate blocked in shift
   caught: spare module clock gate blocked in shift
   caught: buffer count without reset
   caught: occupancy bit stuck low
   caught: extra write stage in the RTL
   spares: 1233 cells besides ties, 1233 free
   spare report passed

Power by class (``make power-classes``): clock tree 1,983 cells 15.34 mW,
flip-flops and latches 7,370 cells 15.17 mW, setup and slew repeaters
14,876 cells 9.67 mW, hold buffers 1,739 cells 1.00 mW, spares 1,284 cells
0.77 mW, logic 47.29 mW in all.

Hysteresis revision
-------------------

.. code-block:: text

   eco: 20 registers, 362 cone cells, 12 spares used, 85 dead cells removed
   antenna_eco: 0 diodes, 0 router violations, 0 antenna violations
   antenna_eco: wns 0.306 ns, tns 0.00 ns, hold wns 0.117 ns
   antenna_eco: 0 slew and 0 capacitance violations at max RC
   SIGNOFF PASS concentrator_eco: 32 passed; not applicable: rebuilt, levels

Its report gives ``release: true`` and no check left out. Figures: setup
+0.196 ns, hold +0.100 ns, setup in shift +2.261 ns, port registers within
0.275 ns, clock slew 140 ps at tt, logic power 48.11 mW, clock power 16.24
mW, 50,007 placed cells, mutants 30 of 30 and 18 of 20 in control. Frozen:
1,605 added, 97 removed, 107 resized, 69 moved, all within the except list.

The revision's own scripts (``make eco-scripts``):

.. code-block:: text

   SCAN PASS: 7805 bits through 8 chains (3 s)
   XCHECK PASS: 978 samples of link_frame, apb_pready and apb_pslverr (0 s)
   TRACE PASS: 22962 edges compared on the workload and 7837 on lanes, 33936 SRAM words within 6 edges of the ports
   TRACE PASS: 22962 edges compared on the workload and 7837 on lanes, 33936 SRAM words within 6 edges of the ports
   TRACE PASS: 22962 edges compared on the workload and 7837 on lanes, 33936 SRAM words within 6 edges of the ports
   eco count: 1617 added, 97 removed, 107 resized of 90537 cells, fill left out
   eco count: 69 moved of 90440 kept cells, at most 300
   build/concentrator/antenna_eco: admission loop: occupancy +2.626 ns, level +3.536 ns (322886 cells)
   build/eco/concentrator/antenna_eco: admission loop: occupancy +1.999 ns, level +1.600 ns (324804 cells)
   equiv: equiv exit 0 in 14 s
   eco-check: the revision adds 12 scan flops
   check: clk chains differ by 1 flops, at most 13
   floorplan checks passed
   overflow: 23318 gcells (49597 tracks) above the adjusted capacity, 0 gcells (0 tracks) above raw tracks
   overflow: 0 gcells (0 tracks) above the adjusted capacity, 0 gcells (0 tracks) above raw tracks
   spares: 1221 cells besides ties, 1221 free

The three trace lines are the revision's RTL, synthesized and final
netlists against its own model, and the loop lines are on the flow's max-RC
extraction. The 12 flops that the ECO adds are the strip's spare flops,
which were stitched already, so the chains keep their lengths.

Marker layouts
--------------

The metal stage (``make signoff``'s layout step):

.. code-block:: text

   base layers:  metal: 105 spares used, 176 nets to route; router call 1, 0 violations
                 metal compare: 176 changed nets, 1089 other nets moved by the router, 48058 nets as they were
                 metal timing: 39 changed endpoints, worst setup slack at slow +1.485 ns, hold at fast +0.125 ns
                 metal timing: 0 max_slew and 0 max_capacitance violations at max RC
   revision:     metal: 105 spares used, 177 nets to route; router calls 19, 7, 0 violations
                 metal compare: 177 changed nets, 1304 other nets moved by the router, 49362 nets as they were
                 metal timing: 39 changed endpoints, worst setup slack at slow +1.520 ns, hold at fast +0.152 ns
                 metal timing: 0 max_slew and 0 max_capacitance violations at max RC

Both compares pass: no clock net moved. The base marker layout's whole run
at 0f8dd87 (record failed only):

.. code-block:: text

   figures: bench_link_busy_permille=1000 synth_cells=26110 die_area_um2=5.7235e+06 core_area_um2=5.5962e+06 cell_area_um2=5.4393e+05 wire_length_um=5.8811e+06 power_mw=130.82 period_ns=12.475 setup_slack_ns=0.18878 hold_slack_ns=0.11721 timed_endpoints=36658 exceptions=8 excepted_endpoints=6000 max_delays_ns=62.475 logic_power_mw=47.222
   SIGNOFF FAIL concentrator_metal (not signed off): 31 passed; failed: record; not applicable: rebuilt, levels

The whole runs on 72edb0a:

.. code-block:: text

   figures: bench_link_busy_permille=1000 synth_cells=26110 die_area_um2=5.7235e+06 core_area_um2=5.5962e+06 cell_area_um2=5.4393e+05 wire_length_um=5.8811e+06 power_mw=130.82 period_ns=12.475 setup_slack_ns=0.18878 hold_slack_ns=0.11721 timed_endpoints=36658 exceptions=8 excepted_endpoints=6000 max_delays_ns=62.475 logic_power_mw=47.222
   SIGNOFF PASS concentrator_metal: 32 passed; not applicable: rebuilt, levels
   figures: bench_link_busy_permille=1000 synth_cells=26175 die_area_um2=5.7235e+06 core_area_um2=5.5962e+06 cell_area_um2=5.5715e+05 wire_length_um=6.0498e+06 power_mw=131.64 period_ns=12.475 setup_slack_ns=0.19401 hold_slack_ns=0.099934 timed_endpoints=36706 exceptions=8 excepted_endpoints=6024 max_delays_ns=62.475 logic_power_mw=48.041
   SIGNOFF PASS concentrator_eco_metal: 32 passed; not applicable: rebuilt, levels

Both reports give ``release: true`` and no check left out; the frozen
check passes with 0 cells added, removed, resized or moved (1,255 and
1,476 nets rerouted), and met5 and via4 unchanged. The base marker layout's
figures equal those of its run at 0f8dd87. Other figures: setup in shift
+2.289 and +2.261 ns, port registers within 0.214 and 0.273 ns, clock slew
139 and 140 ps at tt, clock power 16.10 and 16.17 mW, mutants 30 of 30 and
17 and 18 of 20 in control. Power by class: spares 0.71 and 0.67 mW, logic
47.22 and 48.04 mW.

The marker scripts (``make marker-scripts``) on the base marker layout,
from ``make signoff``:

.. code-block:: text

   SCAN PASS: 7805 bits through 8 chains (1 s)
   XCHECK PASS: 978 samples of link_frame, apb_pready and apb_pslverr (0 s)
   TRACE PASS: 22962 edges compared on the workload and 7837 on lanes, 33937 SRAM words within 6 edges of the ports
   marker-check: the base layers add 0 scan flops to the base
   check: clk chains differ by 1 flops, at most 1
   floorplan checks passed
   Verdict: EQUIVALENT (exit 0)
   base build/concentrator/antenna_eco: admission loop: occupancy +2.843 ns, level +3.711 ns (322886 cells)
   metal build/metal/concentrator/final: admission loop: occupancy +2.832 ns, level +3.692 ns (322886 cells)
   marker-loop: the change loses +0.019 ns of loop slack, at most 0.05
   spares: 1233 cells besides ties, 1126 free

On the revision's marker layout, the same scripts in ``make signoff`` gave:

.. code-block:: text

   SCAN PASS: 7805 bits through 8 chains (3 s)
   XCHECK PASS: 978 samples of link_frame, apb_pready and apb_pslverr (1 s)
   TRACE PASS: 22962 edges compared on the workload and 7837 on lanes, 33936 SRAM words within 6 edges of the ports
   marker-check: the base layers add 12 scan flops to the base
   check: clk chains differ by 1 flops, at most 13
   floorplan checks passed
   Verdict: EQUIVALENT (exit 0)
   spares: 1221 cells besides ties, 1114 free

and its loop step failed for want of the stopped run's parasitics. Run
again by hand on its whole run of 72edb0a:

.. code-block:: text

   base build/eco/concentrator/antenna_eco: admission loop: occupancy +2.148 ns, level +1.766 ns (324804 cells)
   metal build/eco_metal/concentrator/final: admission loop: occupancy +2.124 ns, level +1.593 ns (324804 cells)
   marker-loop: the change loses +0.173 ns of loop slack, at most 0.05

The revision's marker change misses the 0.05 ns bound. Its worst path to
``level`` starts at ``occupancy[1]``, a drive-1 flop whose Q net gained the
snapshot flop's D pin and its wire: the Q slew went from 0.15 to 0.27 ns
and the flop and the first buffer from 0.96 to 1.11 ns; the rest of the
path is as it was. The base's marker change loses only 0.019 ns because
its occupancy bits keep more slack to ``level`` (+3.711 ns).

``make metal-masks`` (66a4d74, reading the release run's DEFs): on both
marker layouts the counts of contacts (mcon, 85 more on each), met1 to met4
wires and via to via3 differ from the base layers'; met5, via4 and the
cells are unchanged by sign-off's frozen check.

Reset trees
-----------

``make reset-reports`` on the sign-off parasitics of each run (ss for
recovery and slew, ff for removal); clk tree of 429 buffers:

.. code-block:: text

   base layers:   clk: recovery under 4.0 ns on 0 pins (worst +5.257), removal under 0.1 ns on 0 pins (worst +0.581)
                  clk: slew over 0.625 ns on 0 nets (worst 0.496), load over 0.85 of the limit on 0 drivers (worst 0.21)
   revision:      clk: recovery under 4.0 ns on 0 pins (worst +5.191), removal under 0.1 ns on 0 pins (worst +0.581)
                  clk: slew over 0.625 ns on 0 nets (worst 0.559), load over 0.85 of the limit on 0 drivers (worst 0.36)
   base marker:   clk: recovery under 4.0 ns on 0 pins (worst +5.257), removal under 0.1 ns on 0 pins (worst +0.581)
                  clk: slew over 0.625 ns on 0 nets (worst 0.507), load over 0.85 of the limit on 0 drivers (worst 0.33)
   revision marker: clk: recovery under 4.0 ns on 0 pins (worst +5.193), removal under 0.1 ns on 0 pins (worst +0.581)
                  clk: slew over 0.625 ns on 0 nets (worst 0.607), load over 0.85 of the limit on 0 drivers (worst 0.40)

presetn on each: recovery +93.46 ns, removal +0.335 ns, slew 0.319 ns at
most. Each report ends ``reset report: PASS``.

Admission loop on sign-off's parasitics
---------------------------------------

From ``make eco-timing-signoff``:

.. code-block:: text

   build/concentrator/antenna_eco on build/signoff/concentrator/parasitics/ss_100C_1v60.spef: admission loop: occupancy +2.843 ns, level +3.711 ns (322886 cells)
   build/eco/concentrator/antenna_eco on build/signoff/concentrator_eco/parasitics/ss_100C_1v60.spef: admission loop: occupancy +2.148 ns, level +1.766 ns (324804 cells)

The base keeps more than the 2.0 ns asked for, and the revision more than
the +0.812 ns of release 1.1 and the specification's 1.0 ns.

Hand-off views
--------------

``make handoff THREADS=4`` in the release clone, after ``make signoff``,
wrote the views of all four layouts, each corner in a session of its own.
The integration notes give their insertion delays and port timing, read by
``make view-figures``; the 1.1 row there comes from ``make`` of the base's
two Liberty views in a fresh clone of the ``release-1.1`` tag.

What was not run or not met
---------------------------

- All four layouts were not signed off by one ``make signoff``, as said
  above.
- The revision's marker change loses 0.173 ns of loop slack against the
  0.05 ns allowed (above). One attempt at its cause, after the release, is
  in ``runs/spares_metal.rst``; it is not signed off.
- Continuous integration (``bash .ci/run``) passed on a clean clone of
  0f8dd87 with an empty HOME (7 passed, 2026-12-21).
- The clock power (16.17 and 16.24 mW) and the routed clk skew (1.016 ns at
  ss) miss the specification's aims of 12.5 mW and 0.35 ns. These are aims
  that the sign-off command does not judge.
