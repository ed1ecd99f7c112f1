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
from the layout that commit b2daf11 builds.

## Targets and results

Figures are from the whole sign-off runs of the layout that commit b2daf11
builds, from the RTL frozen at 5f70674 (`runs/closure_layout.rst`), unless
the row names another source. Both runs ended in SIGNOFF PASS apart from the
record check of the first, which the second renewed, and the project's own
scripts pass on the same layout. Timing is at ss 1.60 V 100 C with 5%
derates and extracted parasitics, hold at ff.

| target | specification | measured | source |
|---|---|---|---|
| clk period, setup at ss with OCV, func | 12.475 ns | slack +0.216 ns | sign-off slack |
| setup at ss, shift (50 ns) | met | slack +0.915 ns | sign-off slack |
| hold at ss, tt and ff, both modes | met | worst +0.152 ns (ff) | sign-off slack |
| admission loop slack | 1.5 ns at placement, kept for the hysteresis revision | +1.83 ns to `occupancy`, +2.02 ns to `level` (own timing on sign-off's ss parasitics) | `runs/closure_layout.rst` |
| port registers around the mean clock arrival | within 0.5 ns | 0.329 ns | sign-off clocks |
| slew, capacitance, fanout | within limits | met | sign-off electrical |
| link throughput, `link_busy_permille` | at least 990 | 1000 | bench, test=workload |
| admission trace against the model | every clk edge | 22,962 workload and 7,837 lanes edges match on RTL, synthesized and final netlists | trace check |
| input port to bank write | at most 6 cycles | at most 6 edges over 33,937 SRAM words (5 on the workload, 6 on the lanes run) on RTL, synthesized and final netlists | trace check |
| placed cells | about 46,000 (limit 68,000) | 45,785 (26,757 synthesized) | sign-off placement, classes in `runs/closure_layout.rst` |
| outline | 4:1 core at 46%, die at most 5,724,000 um2 | 4,749.96 x 1,204.96 um die (5,723,512 um2), netlist at 45.97% of the core | sign-off goals, floorplan check |
| utilization | 46% at floorplan | 50.6% routed | sign-off placement |
| scan | eight chains, 20 MHz | 7 clk chains of 1,013 to 1,014 flops, 1 pclk chain of 53; shift simulation passes on the final netlist | scan check |
| signal layers | met1 to met4, met5 grid only | met1 to met4 | sign-off routing |
| static IR drop | 3% per rail | 2.51% (estimate: SRAM typical model plus 6 mW each) | sign-off ir |
| DRC, LVS and antennas | clean | 0 DRC markers, LVS clean, no antenna fault; no side-area fault after routing | sign-off drc, lvs, antenna |
| equivalence | proved | synthesized, stitched and final netlists | `make equiv-synth equiv`, sign-off equiv |
| power | reported | 155.2 mW (estimate, SRAM typical model) | sign-off power |

## Hysteresis revision

The hysteresis revision adds HYSTERESIS (WATERMARK_CONTROL bits 5:0) and the
level hold of the specification's section Hysteresis revision. It is made as
a functional ECO on the base layout of tag `eco-base` (the layout of b2daf11,
signed off from a clean checkout of f050385): the RTL, model and testbench
changes are patches in `eco/`, and `make eco-gds` carries the changed
registers' cones into the routed base database. Figures are from the whole
sign-off run with `--record` of the revision built by commit a2cc5cb
(`runs/hysteresis_eco.rst`); the whole run that followed at da8a8a4, with
the record compared, gave SIGNOFF PASS with the same figures.

| target | specification | measured | source |
|---|---|---|---|
| setup at ss, func and shift | met | slack +0.181 ns, +0.918 ns | sign-off slack |
| hold, both modes | met | worst +0.154 ns (ff) | sign-off slack |
| admission loop in one cycle | met at ss with OCV and uncertainty | +1.501 ns to `occupancy`, +0.291 ns to `level` (base +1.829, +2.021; own timing on sign-off's ss parasitics) | `runs/hysteresis_eco.rst` |
| cells moved from the base | at most 300 | 1 (1,525 added, 239 removed, 4 resized) | `make eco-count`, sign-off frozen |
| clock tree and placement of the base | unchanged except the listed cells | no clock buffer moved or added | sign-off frozen |
| clock slew | at most 150 ps | 115.5 ps | sign-off clocks |
| equivalence with the patched RTL | proved | final netlist equivalent | sign-off equiv, `make eco-equiv` |
| bench, coverage, mutants on the revision | pass | 12 runs, 100% lines and branches, 30 of 30 (18 of 20 in control) | sign-off bench, coverage, mutants |
| admission trace and latency | every clk edge, at most 6 cycles | 22,962 and 7,837 edges match on RTL, synthesized and final netlists, 6 edges at most | `make eco-scripts` |
| scan | shift passes | 7,670 bits, clk chains of 1,013 to 1,019 | `make eco-scripts` |
| DRC, LVS, antennas, IR drop | clean, 3% | clean, 2.51% (estimate) | sign-off |

## What is closed and what is open

Closed: the specification, interface, review and integration documents, the
reference model, the RTL at N = 8 (frozen at 5f70674), the self-checking
testbench with coverage (100% of lines and branches) and mutants (30 of 30,
18 of 20 in control, the two survivors argued equivalent case by case in
`tb/README.rst`), the admission trace and port-to-bank latency check on RTL
and every netlist, constraints for both modes, the flow from synthesis
through routing and an antenna ECO to a merged GDS with the outline fixed in
the settings, the hand-off views of both revisions (`make handoff`), and the
project's own scan shift, reset-from-X, clock and floorplan checks, whose
planted faults the sign-off run's faults check judges.

The base revision is signed off: `make signoff` from a clean checkout of
f050385 gives SIGNOFF PASS with the lock, record, faults and die-area goal
judged, and the project's own scripts pass (`runs/closure_layout.rst`).

The hysteresis revision is signed off on the layout of a2cc5cb: its whole
sign-off run after da8a8a4 gives SIGNOFF PASS with the lock, record, frozen,
faults and die-area goal judged, and its own scripts pass
(`runs/hysteresis_eco.rst`). `signoff/pending` is empty.

Open: release 1.0, a clean-checkout `make signoff` of both revisions in one
run followed by `signoff run --release` on both, has not been made.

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
`make signoff` runs the sign-off command on the base and then the project's
own checks on its final netlist (scan shift, reset from X, admission trace
and latency, clock report, floorplan and scan check), and then builds the
revision and does the same for it (`signoff/concentrator_eco.toml`, `make
eco-scripts`). `make handoff` writes the views for chip integration (GDS,
LEF abstract, netlist, constraints, and Liberty and SPEF at ss and ff) of
both revisions to `build/handoff/`; `doc/integration.rst` describes them.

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
