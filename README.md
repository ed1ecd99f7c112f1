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
from the base layers that release 1.2 builds (in the release run's clone of
0f8dd87).

## Release 1.2

Release 1.2 lays both revisions out again with spare cells across the die
(the base layers, specification section Spare cells) and then adds the
orbit marker's occupancy (section Occupancy in the orbit marker) in metal
only, on each revision's routed database. The base layers are those of the
second 1.2 build: the clk reset is a designed tree (section Floorplan), the
spare flops' clock gates are open, setup repair holds the admission loop and
the APB read data to a margin, and the hysteresis ECO takes the strip's
spare flops on the loop's clock tap (`runs/spares_metal.rst`).

Release 1.2 is commit 72edb0a (tag `release-1.2`). A clean checkout of
0f8dd87, with an empty build folder, an empty HOME and 8 threads, ran `make
signoff THREADS=8 SIGNOFF_FLAGS=--release`, which rebuilt the four layouts
to GDS and ran the whole sign-off of all four, two side by side, with the
release bars, and then every script of the project's own. The base layers
and the revision passed (SIGNOFF PASS, release true, nothing left out).
The runs of the two marker layouts failed one check, the record, because
two of their figures (link throughput and timed endpoints) were missing
from `runs/signoff.csv`. 72edb0a adds those rows, written by `--record`
runs, and changes nothing else. Whole runs with the release bars from a
clean checkout of 72edb0a, on the layouts that the first run had built,
then passed for both marker layouts. So all four are signed off, but not
by one `make signoff` alone. The record is `runs/release_1.2.rst`.

| figure | 1.1 base | 1.2 base layers | 1.2 base, marker in metal | 1.1 revision | 1.2 revision layers | 1.2 revision, marker in metal | source |
|---|---|---|---|---|---|---|---|
| logic power (all but the SRAMs), tt, workload | 44.15 mW | 47.29 mW | 47.22 mW | 44.62 mW | 48.11 mW | 48.04 mW | sign-off power, `power_mw - macro_power_mw` |
| clock power (aim 12.5 mW) | 14.03 mW | 16.17 mW | 16.10 mW | 14.08 mW | 16.24 mW | 16.17 mW | sign-off power, `clock_power_mw` |
| spare cells' own power (open gates, spare flops and gates) | -- | 0.77 mW | 0.71 mW | -- | 0.72 mW | 0.67 mW | `make power-classes`, class spares |
| placed cells | 47,072 | 48,487 | 48,487 | 48,175 | 50,007 | 50,007 | sign-off placement |
| free spares besides tie cells | -- | 1,233 | 1,126 | -- | 1,221 | 1,114 | `make spare-report` |
| spares used by the change | -- | -- | 105 | -- | 12 strip flops | 105 | ECO and metal stage logs |
| cells changed against the start layout | -- | -- | 0 added, removed, resized or moved | 1,188 added, 89 removed | 1,605 added, 97 removed, 107 resized, 69 moved | 0 added, removed, resized or moved | sign-off frozen |
| masks changed against the base layers | -- | -- | mcon, met1 to met4, via to via3 | -- | every layer (cells added) | mcon, met1 to met4, via to via3 | `make metal-masks`; sign-off frozen (cells, met5, via4) |
| admission loop to `occupancy` / `level`, ss, sign-off parasitics | +2.745 / +2.697 ns | +2.843 / +3.711 ns | +2.832 / +3.692 ns | +1.614 / +0.812 ns | +2.148 / +1.766 ns | +2.124 / +1.593 ns | `make eco-timing-signoff`, `make marker-scripts` |
| loop slack lost to the marker change (at most 0.05 ns) | -- | -- | 0.019 ns | -- | -- | 0.173 ns (missed) | `make marker-scripts` |
| setup at ss (func) | +0.426 ns | +0.191 ns | +0.189 ns | +0.420 ns | +0.196 ns | +0.194 ns | sign-off slack |
| hold (worst corner) | +0.138 ns | +0.125 ns | +0.117 ns | +0.138 ns | +0.100 ns | +0.100 ns | sign-off slack |
| clk reset: worst recovery at ss / removal at ff | not reported | +5.257 / +0.581 ns | +5.257 / +0.581 ns | not reported | +5.191 / +0.581 ns | +5.193 / +0.581 ns | `make reset-reports` on sign-off parasitics |
| clk reset tree: worst slew at ss, load against the limit | -- | 0.496 ns, 0.21 | 0.507 ns, 0.33 | -- | 0.559 ns, 0.36 | 0.607 ns, 0.40 | `make reset-reports` |

Figures of 1.1 come from its release run (8c3bc2f). Figures of 1.2 come
from the release runs of `runs/release_1.2.rst`: the base layers and the
revision from `make signoff` on 0f8dd87, the marker layouts' sign-off
figures from their whole runs on 72edb0a. The loop and reset figures are
those of `make signoff`'s own scripts on the sign-off parasitics, except
for the revision's marker layout, whose `make reset-reports` and `make
marker-scripts MARKER=eco` were run by hand on its run of 72edb0a. Power and IR drop rest on the
SRAM's typical-only model and are estimates. The spare cells' power is
that of every cell named as a spare, which includes the open module clock
gates and the spare flip-flops that they clock; the clock power stays
above the 12.5 mW aim with or without it. The two marker layouts keep
every cell of their base layers and change the routing only: the sign-off
frozen check finds no cell added, removed, resized or moved and met5 and
via4 unchanged, and `make metal-masks` finds new contacts (mcon) and wires
and vias on met1 to met4 (85 contacts more on each).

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

## Targets and results

Every figure below is from the release run of `make signoff` on 0f8dd87
(the layouts of release 1.2, `runs/release_1.2.rst`) unless the source
names another run; the marker layouts' figures are in the table above.
Timing is at ss 1.60 V 100 C with 5% derates and extracted parasitics, hold
at ss, tt and ff.

| target | specification | 1.2 base layers | 1.2 hysteresis revision | source |
|---|---|---|---|---|
| clk period, setup at ss with OCV, func | 12.475 ns | slack +0.191 ns | slack +0.196 ns | sign-off slack |
| setup at ss, shift (50 ns) | met | slack +2.289 ns | slack +2.261 ns | sign-off slack |
| hold at ss, tt and ff, both modes | met | worst +0.125 ns | worst +0.100 ns | sign-off slack |
| logic power, tt, workload | at most 60.0 mW | 47.29 mW | 48.11 mW | sign-off goals (`logic_power_mw`) |
| clock power | at most 12.5 mW | 16.17 mW (missed) | 16.24 mW (missed) | sign-off power |
| routed clk skew at ss | at most 0.35 ns | 1.016 ns (missed; the `level` registers are clocked four delay cells late on purpose) | -- | own clock report |
| admission loop in one cycle at ss | base at least 2.0 ns, revision at least 1.0 ns | +2.843 ns to `occupancy`, +3.711 ns to `level` | +2.148 ns to `occupancy`, +1.766 ns to `level` | `make eco-timing-signoff` on the release run's ss parasitics |
| clk reset recovery at ss, removal at ff | at least 4.0 ns and 0.1 ns | +5.257 ns, +0.581 ns | +5.191 ns, +0.581 ns | `make reset-reports` |
| port registers around the mean clock arrival | within 0.5 ns | 0.212 ns | 0.275 ns | sign-off clocks |
| clock slew at tt | at most 150 ps | 139 ps | 140 ps | sign-off clocks |
| slew, capacitance, fanout | within limits | met | met | sign-off electrical |
| link throughput, `link_busy_permille` | at least 990 | 1000 | 1000 | bench, test=workload |
| admission trace against the model | every clk edge | 22,962 workload and 7,837 lanes edges match on synthesized and final netlists (RTL in continuous integration); at most 6 edges over 33,937 SRAM words | 22,962 and 7,837 edges match the revision's model on RTL, synthesized and final netlists; at most 6 edges over 33,936 SRAM words | trace check |
| placed cells | about 46,000 (limit 68,000) | 48,487 | 50,007 | sign-off placement |
| cells moved from the base | at most 300 | -- | 69 (1,617 added, 97 removed, 107 resized, fill left out) | `make eco-count`, sign-off frozen |
| outline | 4:1 core at 46%, die at most 5,724,000 um2 | 4,749.96 x 1,204.96 um die (5,723,512 um2) | the same outline, pins and grid | sign-off goals |
| scan | eight chains, 20 MHz | 7 clk chains of 1,034 to 1,035 flops, 1 pclk chain of 53; shift of 7,805 bits passes | the same chains (the ECO's 12 flops are stitched spares); shift of 7,805 bits passes | floorplan and scan check, scan shift simulation |
| signal layers | met1 to met4, met5 grid only | met1 to met4 | met1 to met4 | sign-off routing |
| global route overflow, adjusted / raw | reported | 23,318 / 0 gcells | 0 / 0 gcells on the ECO's incremental grid, which holds only the nets that the ECO routes again, so it cannot be compared with the base's figure | `make route-overflow` |
| static IR drop | 3% per rail | 2.49% (estimate) | 2.49% (estimate) | sign-off ir |
| DRC, LVS and antennas | clean | 0 DRC markers, LVS clean, no antenna fault | 0 DRC markers, LVS clean, no antenna fault | sign-off drc, lvs, antenna |
| equivalence | proved | final netlist with the synthesized one; synthesized and stitched netlists with the RTL | final netlist with the synthesized one and with the patched RTL | sign-off equiv; `make equiv-synth equiv` in continuous integration (passed on a clean clone of 0f8dd87); `make eco-equiv` in the release run |
| bench, coverage, mutants | every run passes; 90% of lines and branches; 85% of 30 mutants and 70% of 20 in control | 16 runs pass; 100% and 100%; 30 of 30, 17 of 20 | 16 runs pass; 100% and 100%; 30 of 30, 18 of 20 | sign-off bench, coverage, mutants |

The figures of release 1.1 and 1.0 are in `runs/release_1.1.rst` and
`runs/release_1.0.rst`.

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
routed base, the project's own scan shift, reset-from-X, clock, reset-tree
and floorplan checks, the global route's overflow report, power by cell
class and unit (`make power-classes`), and releases 1.0 and 1.1. For
release 1.2: the marker change's specification, interface, RTL, model and
bench patches, the spare cells and their report, the reset tree and its
report, the metal stage with its own checks, and release 1.2 itself: all
four layouts signed off with the release bars (the marker layouts by runs of their own on 72edb0a, see above), the reset
report meeting its aims on all four, both revisions' admission loops above
their targets on sign-off parasitics (the revision's +1.766 ns to `level`
now meets the specification's 1.0 ns too), the base's marker change losing
0.019 ns of loop slack, and the hand-off views of all four layouts.

Open in release 1.2:

- The revision's marker change loses 0.173 ns of loop slack to `level` on
  sign-off parasitics (+1.766 to +1.593 ns), where at most 0.05 ns is
  allowed; the base's loses 0.019 ns. The worst path starts at
  `occupancy[1]`, a drive-1 flop whose Q now also feeds the snapshot flop:
  its slew went from 0.15 to 0.27 ns and the path's first two stages from
  0.96 to 1.11 ns. One attempt after the release (`runs/spares_metal.rst`),
  taking the snapshot after the strongest buffer on Q, lost 0.078 ns instead
  of 0.198 ns on the flow's max-RC extraction; 0.04 ns of that is a later
  clock arrival at the launching flop. It is not signed off, and the target
  stays missed.

- All four layouts were not signed off by one `make signoff`: the record
  rows of the marker layouts lacked two figures, so their whole runs were
  made again from a clean checkout of 72edb0a on the layouts that the first
  run built (`runs/release_1.2.rst`).
- The revision's marker layout: its loop and reset figures come from `make
  marker-scripts MARKER=eco` and `make reset-reports` run by hand after its
  whole run on 72edb0a, since the first run of it was stopped (see the
  record).
- The dry runs by load (specification section Spare cells) pass only the
  constant class on these base layers. What the spare plan still lacks:
  gates and buffers within about 100 um of the framing registers and
  `orbit_f`, a link pool nearer `link_frame[48..60]` (it stands 250 to 400
  um away), strong buffers at the admission pool for a 16-bit word, and
  more a21oi near the APB bridge (`runs/spares_metal.rst`).
- The marker's dry run on these base layers estimates 0.802 ns on the net
  from `orbit_f` to its first relay, over the dry runs' 0.625 ns limit. The
  routed marker layouts read 0.711 ns at most there on the flow's max-RC
  extraction, and sign-off's electrical check passes on both.
- The clock power (16.17 mW in the base layers, 16.24 mW in the revision)
  misses the 12.5 mW aim by more than at 1.1 (14.03 mW); the spare cells
  themselves draw 0.77 mW. The routed clk skew at ss is 1.016 ns, most of it
  the four delay cells that clock the `level` registers late on purpose.
- Repair's crosstalk warnings on some reset tree row nodes were read and
  left alone: the reset report passes on sign-off parasitics.
- `flow/eco.mk` and `flow/metal.mk` redo the ECO's antenna stage and the
  metal stage when a script is newer than its result, not only when its
  content changes, unlike the base's stages. A clean build is not affected.
- Hold buffers are 1,739 cells (1.00 mW) in the base layers.
- The ECO adds 1,617 cells where the change itself is about 120 gates; most
  of them are repair buffers on the copied cones.

Open from release 1.1, and known weaknesses that stand in release 1.2:

- Power recovery on paths with slack (downsizing repeaters) saved 0.9 to
  1.6 mW before the payload holds and about 0.3 mW after, and is not in the
  flow.
- Three control mutants survive in the base (102, 104 and 111 in its draw;
  103 and 105 in the revision's), argued case by case in `tb/README.rst`,
  not proved. 111 came with the clock gates, and the testbench, frozen
  since, has no test aimed at it.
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
trace on its patched copy, the same for each marker revision on its
patched copy (`make metal-src`, `make eco-metal-src`; lock, design and
bench of `signoff/concentrator_metal.toml` and
`concentrator_eco_metal.toml`, whose benches check the orbit marker's bits
28:16, and the admission trace), and the early sign-off on the placed
layout. The steps and their times are in `runs/continuous_integration.rst`.

`make gds` builds from synthesis through routing and the antenna ECO to a
merged GDS in `build/`, one stage at a time with a saved database; a stage is
redone only when the content of its inputs or settings changes. `make
eco-gds` builds the hysteresis revision on that layout in `build/eco/`.
`make metal-gds` and `make eco-metal-gds` make the marker change in metal on
each of them (`build/metal/`, `build/eco_metal/`), and `make
marker-scripts MARKER=base` or `MARKER=eco` runs the project's own checks
on the result. `make spare-report` counts the free spares of a layout by
unit and cluster, and `make spare-dry-runs SPARE_DRY_LAYOUT=...` maps each
class of late change onto a layout's spares, routes it globally and judges
its changed nets by slew and load at ss. `make reset-report` reports the
clk and presetn reset trees of a layout against their aims (recovery,
removal, slew and load), and `make reset-reports` does so for all four
layouts on their sign-off runs' parasitics.
`make signoff` builds the four layouts of release 1.2 (the base layers,
the hysteresis revision on them, and the marker change in metal on each),
runs the sign-off command on all four side by side, `SIGNOFF_JOBS` at a
time (`signoff/concentrator.toml`, `concentrator_eco.toml`,
`concentrator_metal.toml`, `concentrator_eco_metal.toml`), splits each
run's power by cell class and unit (`make power-classes`), and then runs
the project's own checks of each (scan shift, reset from X, admission
trace and latency, clock report, floorplan and scan check, spare report;
for the revision also the overflow report and equivalence with its RTL;
for the marker layouts equivalence with the marker RTL and the loop against
their base layers); `make eco-timing-signoff` gives the admission loop's
slack in both revisions on the ss parasitics of their runs, and `make
reset-reports` the reset trees of all four. With `SIGNOFF_FLAGS=--release`
every whole run applies the release bars. `make handoff` writes the views
for chip integration (GDS, LEF abstract, netlist, constraints, and Liberty
and SPEF at ss and ff) of all four layouts to `build/handoff/`;
`doc/integration.rst` describes them, and `make view-figures` reads their
insertion delays and port timing. `make metal-masks` counts the contacts,
vias and wires of each marker layout against its base layers.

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
