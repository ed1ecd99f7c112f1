Release 1.0
===========

Release 1.0 is commit 47231de, tagged ``release-1.0``. This record gives the
run that signs it off: a fresh clone of that commit, with a build folder
that was a link to an empty folder, an empty HOME and 8 threads, ran

.. code-block:: text

   make signoff THREADS=8
   make handoff THREADS=4
   signoff run signoff/concentrator.toml --release --out build/signoff/release_concentrator
   signoff run signoff/concentrator_eco.toml --release --out build/signoff/release_concentrator_eco

one after the other on 2026-12-20. The working copy had no edits at any
point (``git status`` was empty before the release runs), and the lock
beside it was judged by every run.

make signoff
------------

``make signoff`` rebuilt the base from synthesis to the merged GDS (about
four minutes of layout stages), ran the whole sign-off of
``signoff/concentrator.toml`` and the project's own scripts on its final
netlist, then built the hysteresis revision by its ECO on that routed
database (``make eco-gds eco-netlist``), ran the whole sign-off of
``signoff/concentrator_eco.toml`` and the revision's own scripts. It took
85 minutes and ended with exit status 0. The routed layouts came out equal,
DEF for DEF, to those that b2daf11 (base) and a2cc5cb (revision) build, and
the revision's final netlist equal to that of a2cc5cb.

Base, whole sign-off:

.. code-block:: text

   figures: bench_link_busy_permille=1000 synth_cells=26757 die_area_um2=5.7235e+06 core_area_um2=5.5962e+06 cell_area_um2=5.0419e+05 wire_length_um=5.7605e+06 power_mw=155.15 period_ns=12.475 setup_slack_ns=0.21645 hold_slack_ns=0.15239 timed_endpoints=35876 exceptions=8 excepted_endpoints=5876 max_delays_ns=62.475
   SIGNOFF PASS concentrator: 31 passed; not applicable: frozen, rebuilt, levels

Base, the project's own scripts:

.. code-block:: text

   SCAN PASS: 7658 bits through 8 chains (1 s)
   XCHECK PASS: 978 samples of link_frame, apb_pready and apb_pslverr (1 s)
   TRACE PASS: 22962 edges compared on the workload and 7837 on lanes, 33937 SRAM words within 6 edges of the ports
   TRACE PASS: 22962 edges compared on the workload and 7837 on lanes, 33937 SRAM words within 6 edges of the ports
   clocks: clk at slow, insertion 5.241 to 5.812 ns (mean 5.560), skew 0.571 ns, port registers within 0.301 ns, SRAMs within 0.226 ns (limit 0.500)
   clocks: every SRAM clock pin within its limit
   check: netlist utilization at floorplan 45.97%, at most 46.00%
   floorplan checks passed
   caught: clock gate blocked in shift
   caught: buffer count without reset
   caught: occupancy bit stuck low
   caught: extra write stage in the RTL

The two trace lines are the synthesized and the final netlist; the RTL
trace runs in continuous integration.

Hysteresis revision, ECO and whole sign-off:

.. code-block:: text

   eco: 20 registers, 401 cone cells, 0 spares used, 239 dead cells removed
   eco: 1312 cells added or resized by repair on the global routes
   eco: 0 router violations, 0 antenna violations
   antenna_eco: wns 0.150 ns, tns 0.00 ns, hold wns 0.145 ns
   figures: bench_link_busy_permille=1000 synth_cells=26792 die_area_um2=5.7235e+06 core_area_um2=5.5962e+06 cell_area_um2=5.1437e+05 wire_length_um=5.9512e+06 power_mw=155.73 period_ns=12.475 setup_slack_ns=0.18148 hold_slack_ns=0.15391 timed_endpoints=35948 exceptions=8 excepted_endpoints=5900 max_delays_ns=62.475
   SIGNOFF PASS concentrator_eco: 32 passed; not applicable: rebuilt, levels

Hysteresis revision, the project's own scripts (``make eco-scripts``):

.. code-block:: text

   SCAN PASS: 7670 bits through 8 chains (1 s)
   XCHECK PASS: 978 samples of link_frame, apb_pready and apb_pslverr (1 s)
   TRACE PASS: 22962 edges compared on the workload and 7837 on lanes, 33936 SRAM words within 6 edges of the ports
   TRACE PASS: 22962 edges compared on the workload and 7837 on lanes, 33936 SRAM words within 6 edges of the ports
   TRACE PASS: 22962 edges compared on the workload and 7837 on lanes, 33936 SRAM words within 6 edges of the ports
   eco count: 1525 added, 239 removed, 4 resized of 87835 cells, fill left out
   eco count: 1 moved of 87596 kept cells, at most 300
   build/concentrator/antenna_eco: admission loop: occupancy +1.563 ns, level +1.834 ns (323235 cells)
   build/eco/concentrator/antenna_eco: admission loop: occupancy +1.187 ns, level +0.029 ns (325067 cells)
   Verdict: EQUIVALENT (exit 0)

The three trace lines are the revision's RTL, synthesized and final
netlists against its own model. The two loop lines are on the flow's own
max-RC extraction, which reads more than sign-off's.

Admission loop on sign-off's parasitics
---------------------------------------

The loop's slack at ss with OCV and uncertainty, from ``flow/eco_timing.tcl``
on the ss parasitics that the two whole runs above extracted, run by hand
in the release clone after them:

.. code-block:: text

   build/concentrator/antenna_eco on build/signoff/concentrator: admission loop: occupancy +1.829 ns, level +2.021 ns (323235 cells)
   build/eco/concentrator/antenna_eco on build/signoff/concentrator_eco: admission loop: occupancy +1.501 ns, level +0.291 ns (325067 cells)

Commit 794c35b makes this step ``make eco-timing-signoff`` and the last
step of ``make signoff``. Run in the release clone at 3c929d1 (which adds
only that target and the tool table's row for it), after the release runs,
on the same parasitics, it printed:

.. code-block:: text

   build/concentrator/antenna_eco on build/signoff/concentrator/parasitics/ss_100C_1v60.spef: admission loop: occupancy +1.829 ns, level +2.021 ns (323235 cells)
   build/eco/concentrator/antenna_eco on build/signoff/concentrator_eco/parasitics/ss_100C_1v60.spef: admission loop: occupancy +1.501 ns, level +0.291 ns (325067 cells)

Hand-off views
--------------

``make handoff`` then wrote the views of both revisions to
``build/handoff/concentrator/`` and ``build/handoff/concentrator_eco/``: GDS,
LEF abstract, netlist, constraints, and Liberty and SPEF at ss and ff, each
corner in a session of its own. The Liberty, LEF and constraints came out
byte for byte equal to those that the working copy had built from the same
layouts; the GDS files differ from the working copy's only in the header's
time stamp. The insertion delays in the integration notes are read from the
clock tree path arcs of these views.

Release runs
------------

Base, ``--release``:

.. code-block:: text

   figures: bench_link_busy_permille=1000 synth_cells=26757 die_area_um2=5.7235e+06 core_area_um2=5.5962e+06 cell_area_um2=5.0419e+05 wire_length_um=5.7605e+06 power_mw=155.15 period_ns=12.475 setup_slack_ns=0.21645 hold_slack_ns=0.15239 timed_endpoints=35876 exceptions=8 excepted_endpoints=5876 max_delays_ns=62.475
   SIGNOFF PASS concentrator: 31 passed; not applicable: frozen, rebuilt, levels

Its report gives ``release: true`` and no check left out. It took 40
minutes, DRC most of it.

Hysteresis revision, ``--release``:

.. code-block:: text

   figures: bench_link_busy_permille=1000 synth_cells=26792 die_area_um2=5.7235e+06 core_area_um2=5.5962e+06 cell_area_um2=5.1437e+05 wire_length_um=5.9512e+06 power_mw=155.73 period_ns=12.475 setup_slack_ns=0.18148 hold_slack_ns=0.15391 timed_endpoints=35948 exceptions=8 excepted_endpoints=5900 max_delays_ns=62.475
   SIGNOFF PASS concentrator_eco: 32 passed; not applicable: rebuilt, levels

Its report gives ``release: true`` and no check left out; frozen passed with
240 placement and 12 clock tree changes allowed under except. It took 37
minutes.

Both release runs repeat, figure for figure, the whole runs of
``make signoff`` above, and the record check compared each with
``runs/signoff.csv``.

What the runs left out
----------------------

The sign-off command's notes in both release runs say what its checks did
not cover; none of them failed a check, and they stand as limits of this
sign-off:

- Paths through the SRAMs, power and IR drop rest on the SRAM's typical-only
  model and are estimates; power leaves glitch power out.
- The equivalence check compares with ``scan_en`` held at 0, and 9 of about
  22,000 compare points (``u_crossbar.half_count``) rest on 20,000 random
  cycles, not on a proof.
- DRC does not check density; the SRAMs are black boxes in LVS and DRC.
- ``rst_n`` is listed as a crossing with a reason and not verified; the
  resets are timed by their maximum delay alone.
- The router's checker skips some LEF58_ENCLOSURE rules of the LEF.
- The project's build is over 3 GB, so the faults check's copies lacked
  101 (base) and 100 (revision) built files of over 1 MB; all four planted
  faults were still caught in each run.
