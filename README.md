# Madeira-CONC concentrator

The concentrator is the zero-suppressing data concentrator of a 72-channel
calorimeter front-end ASIC in sky130hd, clocked at 80.16 MHz. Every 25 ns
bunch crossing it compares each channel's charge with its threshold, packs
the channels that pass into 32-bit cell words behind a header, and stores the
packet in a FIFO of eight 512x32 SRAM banks. A link formatter drains the FIFO
into 64-bit frames with CRC-16, idles and orbit markers, and an admission loop
raises the thresholds as the FIFO fills and drops what does not fit. Settings
and counters are reached over APB. The design is one flat level,
`concentrator`.

![Concentrator layout: slots along the north edge, crossbar and admission at the centre, eight SRAMs turned R270 with their lanes above and read registers beside them, formatter at the south centre](doc/images/placed.png)

The picture shows the cells of the final routed layout (wires and the grid
left out), drawn and scaled by `make readme-image IMAGE_STAGE=antenna_eco`
from the base layout that release 1.1 builds.

## Release 1.1

Release 1.1 is commit 8c3bc2f (tag `release-1.1`). It recovers power on
the frozen function. The threshold copies of the slots are clocked only on a
write or at an apply edge, the slots' and the crossbar's payload registers
only when their channel passes, the clk tree is a trunk and spine with a tap
over each lane column, and setup and hold are repaired on the routed layout.
A clean checkout, with an empty build folder and an empty HOME, ran `make
signoff SIGNOFF_FLAGS=--release`, which rebuilt both revisions to GDS, the
ECO included, and ran the whole sign-off of both configurations with the
release bars and every script of the project's own. The record is
`runs/release_1.1.rst`, and the power steps are in `runs/power_recovery.rst`.
Release 1.0 (commit 47231de, tag `release-1.0`) stays buildable from its tag;
its record is `runs/release_1.0.rst`.

| figure | 1.0 base | 1.1 base | 1.0 revision | 1.1 revision | source |
|---|---|---|---|---|---|
| logic power (all but the SRAMs), tt, workload | 71.55 mW | 44.15 mW | 72.13 mW | 44.62 mW | sign-off power, `power_mw - macro_power_mw` |
| clock power | 16.65 mW | 14.03 mW | 16.73 mW | 14.08 mW | sign-off power, `clock_power_mw` |
| setup and slew repeaters | 15,150 cells, 19.27 mW | 14,673 cells, 8.85 mW | 16,036 cells, 19.62 mW | 15,319 cells, 9.13 mW | `make power-classes` |
| clk skew at ss, routed | 0.571 ns | 0.559 ns | -- | -- | own clock report (`make clocks`) |
| clk insertion at ss / ff | 5.24 to 5.81 / 2.11 to 2.35 ns | 6.28 to 6.84 / 2.48 to 2.73 ns | -- | -- | own clock report |
| placed cells | 45,785 | 47,072 | 47,071 | 48,175 | sign-off placement |
| admission loop to `level`, ss, sign-off parasitics | +2.021 ns | +2.697 ns | +0.291 ns | +0.812 ns (missed: at least 1.0) | `make eco-timing-signoff` |
| setup at ss (func) | +0.216 ns | +0.426 ns | +0.181 ns | +0.420 ns | sign-off slack |
| hold (worst corner) | +0.152 ns | +0.138 ns | +0.154 ns | +0.138 ns | sign-off slack |

Figures of 1.0 come from its release run. Figures of 1.1 come from the
release run of 8c3bc2f, and the SRAM part that the logic power leaves
out, with the power and IR drop as a whole, rests on the SRAM's typical-only
model and is an estimate.

## Release 1.2, in progress

Release 1.2 lays both revisions out again with spare cells across the die
(the base layers, specification section Spare cells) and then adds the
orbit marker's occupancy (section Occupancy in the orbit marker) in metal
only, on each revision's routed database. It is not released: the base
layers and the metal layouts are built from committed files, but none of
the four is signed off yet. Figures below come from whole sign-off runs of
the base layers, the revision and the base marker layout, and a partial run
(`--only frozen,equiv,rtl,slack,electrical,structure,routing,placement`) of
the revision's marker layout. The base layers and the base marker layout
were built by the flow of 8a6843b, the revision and its marker layout by
that of e197e2e (one new flop a clock leaf); the record is
`runs/spares_metal.rst`.

| figure | 1.1 base | 1.2 base layers | 1.2 base, marker in metal | 1.2 revision layers | 1.2 revision, marker in metal |
|---|---|---|---|---|---|
| sign-off | PASS | FAIL: 1 slew pin (pending); spare chain links open | 29 passed; electrical and spare chain links open; record written by a later run | 29 passed and faults 5 of 5 in a run of its own; spare chain links open | partial: electrical open (87 slew pins) |
| setup / hold, worst corner | +0.426 / +0.138 ns | +0.108 / +0.103 ns | +0.109 / +0.103 ns | +0.075 / +0.091 ns | +0.075 / +0.090 ns |
| logic power / clock power | 44.15 / 14.03 mW | 45.14 / 15.06 mW | 45.21 / 15.08 mW | 45.62 / 15.12 mW | -- |
| placed cells, of them spares | 47,072, 63 | 49,406, 1,110 besides ties | 49,406 | 50,712 | 50,712 |
| spares the change uses | -- | -- | 85 | 0 of the strip | 85 |
| cells added, removed, moved | -- | -- | 0, 0, 0 | 1,377, 82, 26 (sign-off frozen) | 0, 0, 0 |
| nets rerouted | -- | -- | 1,474 (168 changed) | -- | 1,866 (168 changed) |
| admission loop to `occupancy` / `level`, ss, sign-off parasitics | +2.745 / +2.697 ns | +2.160 / +2.563 ns | +2.159 / +2.543 ns (loses 0.020) | +1.820 / +0.527 ns (1.1: +1.614 / +0.812) | not measured |
| equivalence with the marker RTL | -- | -- | proved | -- | proved |
| frozen: base layers, pins, outline, clock tree, met5, via4 | -- | -- | unchanged | -- | unchanged |
| global route overflow, adjusted / raw | 16,465 / 0 gcells | 16,538 / 0 gcells (router's own count: 16,578 edges, all with free tracks) | routes only the changed nets on the base's grid | not comparable (ECO's incremental grid) | as for the base |

The metal stage (`make metal-gds`, `make eco-metal-gds`) maps the marker's
logic difference onto free spares by kind at any drive and by distance
(`eco/marker_gates.tcl`), routes only the changed nets on the base's own
global routes with the clock nets held, adds no cell and runs no repair.
Where the spares fell short is the finding of this round: the snapshot
flops (drive 1) and the inverting stages that the modules offer are too
weak for the runs across the SRAM row, which gives the slew and
capacitance faults above. Strong flops, hold muxes and buffers beside the
occupancy register and 16 buffers at the output register were tried in a
rebuilt base, whose reset recovery path then missed by 0.029 ns; that
revision of the plan is recorded and not kept.

## Targets and results

Every figure below is from the release run of 8c3bc2f unless the source
names another run. Timing is at ss 1.60 V 100 C with 5% derates and
extracted parasitics, hold at ss, tt and ff.

| target | specification | base | hysteresis revision | source |
|---|---|---|---|---|
| clk period, setup at ss with OCV, func | 12.475 ns | slack +0.426 ns | slack +0.420 ns | sign-off slack |
| setup at ss, shift (50 ns) | met | slack +2.128 ns | slack +2.085 ns | sign-off slack |
| hold at ss, tt and ff, both modes | met | worst +0.138 ns | worst +0.138 ns | sign-off slack |
| logic power, tt, workload | at most 60.0 mW | 44.15 mW | 44.62 mW | sign-off goals (`logic_power_mw`) |
| clock power | at most 12.5 mW | 14.03 mW (missed) | 14.08 mW (missed) | sign-off power |
| routed clk skew at ss | at most 0.35 ns | 0.559 ns (missed) | -- | own clock report |
| admission loop in one cycle at ss | base at least 2.0 ns, revision at least 1.0 ns | +2.745 ns to `occupancy`, +2.697 ns to `level` | +1.614 ns to `occupancy`, +0.812 ns to `level` (missed) | `make eco-timing-signoff` on the release run's ss parasitics |
| port registers around the mean clock arrival | within 0.5 ns | 0.378 ns | 0.386 ns | sign-off clocks |
| clock slew at tt | at most 150 ps | 114 ps | 131 ps | sign-off clocks |
| slew, capacitance, fanout | within limits | met | met | sign-off electrical |
| link throughput, `link_busy_permille` | at least 990 | 1000 | 1000 | bench, test=workload |
| admission trace against the model | every clk edge | 22,962 workload and 7,837 lanes edges match on synthesized and final netlists (RTL in continuous integration); at most 6 edges over 33,937 SRAM words | 22,962 and 7,837 edges match the revision's model on RTL, synthesized and final netlists; at most 6 edges over 33,936 SRAM words | trace check |
| placed cells | about 46,000 (limit 68,000) | 47,072 | 48,175 | sign-off placement |
| cells moved from the base | at most 300 | -- | 0 (1,192 added, 89 removed, 0 resized, fill left out) | `make eco-count`, sign-off frozen |
| outline | 4:1 core at 46%, die at most 5,724,000 um2 | 4,749.96 x 1,204.96 um die (5,723,512 um2) | the same outline, pins and grid | sign-off goals |
| scan | eight chains, 20 MHz | 7 clk chains of 1,018 to 1,019 flops, 1 pclk chain of 53; shift of 7,694 bits passes | 7 clk chains of 1,018 to 1,024 flops (within the 13 a revision of 12 new flops may differ by), 1 pclk chain of 53; shift of 7,706 bits passes | floorplan and scan check, scan shift simulation |
| signal layers | met1 to met4, met5 grid only | met1 to met4 | met1 to met4 | sign-off routing |
| global route overflow, adjusted / raw | reported | 16,465 / 0 gcells (the router's own last count: 16,472 gcell edges over the adjusted capacity, all with free tracks) | 0 / 0 gcells on the ECO's incremental grid, which holds only the nets that the ECO routes again, so it cannot be compared with the base's figure (the router's own last count in the ECO: 68 edges, all with free tracks) | `make route-overflow`, router logs |
| static IR drop | 3% per rail | 2.46% (estimate) | 2.46% (estimate) | sign-off ir |
| DRC, LVS and antennas | clean | 0 DRC markers, LVS clean, no antenna fault | 0 DRC markers, LVS clean, no antenna fault | sign-off drc, lvs, antenna |
| equivalence | proved | final netlist with the synthesized one; synthesized and stitched netlists with the RTL | final netlist with the synthesized one and with the patched RTL | sign-off equiv; `make equiv-synth equiv`, `make eco-equiv` |
| bench, coverage, mutants | every run passes; 90% of lines and branches; 85% of 30 mutants and 70% of 20 in control | 16 runs pass; 100% and 100%; 30 of 30, 17 of 20 | revision's runs pass; 100% and 100%; 30 of 30, 18 of 20 | sign-off bench, coverage, mutants |

The hysteresis revision adds HYSTERESIS (WATERMARK_CONTROL bits 5:0) and the
level hold of the specification's section Hysteresis revision. It is a
functional ECO on the routed base database: the RTL, model and testbench
changes are patches in `eco/`, and `make eco-gds` carries the changed
registers' cones into the base layout (`runs/hysteresis_eco.rst`).

## What is closed and what is open

Closed: the specification, interface, review and integration documents, the
reference model, the RTL at N = 8 (frozen at 5f70674, with the clock gates
and payload holds of release 1.1 recorded as changes after the freeze in
`runs/rtl_freeze.rst`), the self-checking testbench with coverage and
mutants, the admission trace and port-to-bank latency check on RTL and every
netlist, constraints for both modes, the flow from synthesis through routing
and an antenna and timing ECO to a merged GDS, the hysteresis ECO on the
routed base, the hand-off views of both revisions (`make handoff`), the
project's own scan shift, reset-from-X, clock and floorplan checks (the
floorplan check now on both revisions), the global route's overflow report,
power by cell class and unit (`make power-classes`), and releases 1.0 and
1.1. For release 1.2: the marker change's specification, interface, RTL,
model and bench patches (both revisions' benches pass, and the new parts
fail on the RTL without the change), the spare cells and their report, the
metal stage with its own checks, and layouts of all four configurations.

Open for release 1.2, each in `signoff/pending` with its figure:

- No 1.2 layout is signed off. The base layers fail on one slew pin
  (0.771 ns against 0.75 ns on a repeater of the clk reset tree). The
  revision's layers passed every check but the spare chain links below
  once the ECO put at most one new flop on a clock leaf (its faults check
  ran in a run of its own, because the first lacked the base netlist).
- The revision's admission loop keeps +0.527 ns to `level` on the 1.2 base
  layers, below its 1.1 figure of +0.812 ns. The loop moves by about 0.5 ns
  from one legalization of the spares to the next (`runs/spares_metal.rst`).
- Sign-off leaves the 60 chain links from spare flops behind a tied-off
  module gate untimed in both modes. It is listed as a fault of the
  command, and `make spare-shift-timing` times them with `scan_en` free.
- The marker layouts keep every cell, the clock tree and met5 (sign-off's
  frozen check) and are equivalent to the marker RTL, but fail the slew and
  capacitance limits on 84 and 87 pins: the spares near the occupancy
  register and the output register are too weak for the runs across the
  SRAM row. A revised spare plan (strong flops, hold muxes, more buffers)
  lost 0.029 ns on a reset recovery path in its rebuilt base and was not
  carried on (`runs/spares_metal.rst`).
- The marker change reroutes 1,306 and 1,698 nets beside the 168 that it
  changes: with every other net held, the router could not finish in the
  admission region, so only clock nets are held.
- The hysteresis ECO takes no spare flop on these layouts, so its kept
  chain links are not exercised; the 1.2 hand-off views, the clean-checkout
  `make signoff` of all four layouts and the release runs have not been
  made.

Open from release 1.1, and known weaknesses that stand:

- The clock power (14.03 mW) and the routed clk skew (0.559 ns at ss) miss
  the specification's aims of 12.5 mW and 0.35 ns. The spine saved 2 mW
  against the 1.0 tree before the payload holds, but once the crossbar's
  payload registers were gated the single tree became cheaper, and the
  eight trees, the spine and the tap delay cells now cost more
  (`runs/power_recovery.rst`).
- The revision's admission loop keeps +0.812 ns to `level` at ss on
  sign-off parasitics, short of the 1.0 ns that the specification asks (the
  base keeps +2.697 ns). Its worst path starts at a watermark register and
  runs through the base's gap adders and then about 4 ns of copied hold
  compares and level multiplexers, which the ECO may not restructure.
  Putting every loop register on one clock tap took it from +0.10 to +0.55
  ns on the flow's max-RC parasitics; a base loop margin of 3.0 ns did not
  carry over to the revision (`runs/power_recovery.rst`).
- The room for the revision (free rows inside the admission region and
  spare clusters beside it and along the north band) was built and tried,
  but the fenced region left cells outside it, which sign-off's placement
  check failed, and the revision's level path was no faster there. The
  release keeps the 1.0 admission region and spares.
- Power recovery on paths with slack (downsizing repeaters) saved 0.9 to
  1.6 mW before the payload holds and about 0.3 mW after, and is not in the
  flow.
- Hold buffers grew from 638 to 2,473 cells (1.31 mW), mostly for the skew
  between the gated trees and the rest.
- The ECO adds 1,192 cells where the change itself is about 120 gates; 665
  of them are repair buffers on the copied cones.
- Three control mutants survive in the base (102, 104 and 111 in its draw),
  argued case by case in `tb/README.rst`, not proved. 111 came with the
  clock gates, and the testbench, frozen since, has no test aimed at it.
- A bench bug planted in the revision's testbench, an active HYSTERESIS copy
  kept over `rst_n`, is not caught; `eco/README.rst` argues that it cannot be
  seen at the ports.
- `flow/cts.tcl` passes the layout tool's own options `-max_skew` and
  `-no_tree_balance` to the tree builder, as it did at 1.0; they are not
  OpenROAD's.

## Building and testing

The tools are listed, with their versions and the step each runs, in
[tools/README.rst](tools/README.rst). The sign-off command `signoff` is needed
to judge the design; the project writes no check of its own that the command
makes.

The test command is

    signoff run signoff/concentrator.toml --only lock,design,bench,coverage,mutants

and continuous integration (`bash .ci/run`) runs it, then the admission
trace check (`tests/trace/run.sh`), the flow through global placement and
scan stitching with its own checks (`make ci-flow`), the equivalence checks
(`make equiv-synth equiv`), the revision's function checks and admission
trace on its patched copy, and the early sign-off on the placed layout.

`make gds` builds from synthesis through routing and the antenna ECO to a
merged GDS in `build/`, one stage at a time with a saved database; a stage is
redone only when the content of its inputs or settings changes. `make
eco-gds` builds the hysteresis revision on that layout in `build/eco/`.
`make metal-gds` and `make eco-metal-gds` make the marker change in metal on
each of them (`build/metal/`, `build/eco_metal/`), and `make
marker-scripts MARKER=base` or `MARKER=eco` runs the project's own checks
on the result. `make spare-report` counts the free spares of a layout by
unit and cluster, `make spare-dry-runs SPARE_DRY_LAYOUT=...` lists what each
class of late change asks for, and `make spare-shift-timing` times the
chain links from gated spare flops.
`make signoff` builds the four layouts of release 1.2 (the base layers,
the hysteresis revision on them, and the marker change in metal on each),
runs the sign-off command on all four side by side, `SIGNOFF_JOBS` at a
time (`signoff/concentrator.toml`, `concentrator_eco.toml`,
`concentrator_metal.toml`, `concentrator_eco_metal.toml`), splits each
run's power by cell class and unit (`make power-classes`), and then runs
the project's own checks of each (scan shift, reset from X, admission
trace and latency, clock report, floorplan and scan check, spare report
and shift timing; for the revision also the overflow report and
equivalence with its RTL; for the marker layouts equivalence with the
marker RTL and the loop against their base layers); `make
eco-timing-signoff` gives the admission loop's slack in both revisions on
the ss parasitics of their runs. With `SIGNOFF_FLAGS=--release` every
whole run applies the release bars. `make handoff` writes the views for chip
integration (GDS, LEF abstract, netlist, constraints, and Liberty and SPEF at
ss and ff) of both base-layer revisions to `build/handoff/`;
`doc/integration.rst` describes them.

## Where things are

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/` | the RTL, one module per file |
| `model/` | reference model |
| `tb/` | testbench |
| `tests/` | admission trace, scan shift and reset-from-X checks, with their planted faults |
| `constraints/` | SDC for the functional and shift modes |
| `flow/` | layout scripts and settings by stage |
| `tools/` | synthesis script, tool commands and versions |
| `eco/` | the hysteresis revision's RTL, model and testbench patches and design description |
| `signoff/` | sign-off configuration and limits |
| `runs/` | run table and run records |
