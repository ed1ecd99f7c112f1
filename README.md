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
from the base layout that release 1.0 builds.

## Release 1.0

Release 1.0 is commit 47231de (tag `release-1.0`). A clean checkout of it,
with an empty build folder and an empty HOME, ran `make signoff`, which
rebuilt the base from synthesis to GDS, ran the whole sign-off and the
project's own scripts on it, then built the hysteresis revision by its ECO
on that routed database and did the same for it. Both configurations gave
SIGNOFF PASS, every own script passed, and `signoff run --release` then
passed on both. The record, with the sign-off lines of both revisions, is
`runs/release_1.0.rst`.

## Targets and results

Every figure below is from that release run of 47231de unless the source
names another run. Timing is at ss 1.60 V 100 C with 5% derates and
extracted parasitics, hold at ss, tt and ff. The base layout equals the one
that commit b2daf11 builds, and the revision's the one that a2cc5cb builds.
Figures resting on the SRAM's typical-only model are estimates.

| target | specification | base | hysteresis revision | source |
|---|---|---|---|---|
| clk period, setup at ss with OCV, func | 12.475 ns | slack +0.216 ns | slack +0.181 ns | sign-off slack |
| setup at ss, shift (50 ns) | met | slack +0.915 ns | slack +0.918 ns | sign-off slack |
| hold at ss, tt and ff, both modes | met | worst +0.152 ns (ff) | worst +0.154 ns (ff) | sign-off slack |
| admission loop in one cycle at ss with OCV and uncertainty | 1.5 ns at placement; met in the revision | +1.829 ns to `occupancy`, +2.021 ns to `level` | +1.501 ns to `occupancy`, +0.291 ns to `level` | own timing (`flow/eco_timing.tcl`) on the release run's ss parasitics, `runs/release_1.0.rst` |
| port registers around the mean clock arrival | within 0.5 ns | 0.329 ns | 0.336 ns | sign-off clocks |
| clock slew at tt | at most 150 ps | 115 ps | 115.5 ps | sign-off clocks |
| slew, capacitance, fanout | within limits | met | met | sign-off electrical |
| link throughput, `link_busy_permille` | at least 990 | 1000 | 1000 | bench, test=workload |
| admission trace against the model | every clk edge | 22,962 workload and 7,837 lanes edges match on RTL, synthesized and final netlists | 22,962 and 7,837 edges match the revision's model on RTL, synthesized and final netlists | trace check |
| input port to bank write | at most 6 cycles | at most 6 edges over 33,937 SRAM words | at most 6 edges over 33,936 SRAM words | trace check |
| placed cells | about 46,000 (limit 68,000) | 45,785 | 47,071 | sign-off placement |
| cells moved from the base | at most 300 | -- | 1 (1,525 added, 239 removed, 4 resized, fill left out) | `make eco-count`, sign-off frozen |
| clock tree and placement of the base | unchanged but the listed cells | -- | no clock buffer moved or added | sign-off frozen |
| outline | 4:1 core at 46%, die at most 5,724,000 um2 | 4,749.96 x 1,204.96 um die (5,723,512 um2), netlist at 45.97% of the core | the same outline, pins and grid | sign-off goals, floorplan check |
| utilization | 46% at floorplan | 50.6% routed | 50.8% routed | sign-off placement |
| scan | eight chains, 20 MHz | 7 clk chains of 1,013 to 1,014 flops, 1 pclk chain of 53; shift of 7,658 bits passes | 7 clk chains of 1,013 to 1,019 flops, 1 pclk chain of 53; shift of 7,670 bits passes | floorplan and scan check, scan shift simulation |
| signal layers | met1 to met4, met5 grid only | met1 to met4 | met1 to met4 | sign-off routing |
| static IR drop | 3% per rail | 2.51% (estimate) | 2.51% (estimate) | sign-off ir |
| DRC, LVS and antennas | clean | 0 DRC markers, LVS clean, no antenna fault | 0 DRC markers, LVS clean, no antenna fault | sign-off drc, lvs, antenna |
| equivalence | proved | final netlist with the synthesized one; synthesized and stitched netlists with the RTL | final netlist with the synthesized one and with the patched RTL | sign-off equiv; `make equiv-synth equiv` (CI), `make eco-equiv` |
| bench, coverage, mutants | every run passes; 90% of lines and branches; 85% of 30 mutants and 70% of 20 in control | 12 runs pass; 100% and 100%; 30 of 30, 18 of 20 | 12 runs pass; 100% and 100%; 30 of 30, 18 of 20 | sign-off bench, coverage, mutants |
| power | reported | 155.2 mW (estimate) | 155.7 mW (estimate) | sign-off power |

The hysteresis revision adds HYSTERESIS (WATERMARK_CONTROL bits 5:0) and the
level hold of the specification's section Hysteresis revision. It is a
functional ECO on the routed base database: the RTL, model and testbench
changes are patches in `eco/`, and `make eco-gds` carries the changed
registers' cones into the base layout (`runs/hysteresis_eco.rst`).

## What is closed and what is open

Closed: the specification, interface, review and integration documents, the
reference model, the RTL at N = 8 (frozen at 5f70674), the self-checking
testbench with coverage and mutants, the admission trace and port-to-bank
latency check on RTL and every netlist, constraints for both modes, the flow
from synthesis through routing and an antenna ECO to a merged GDS with the
outline fixed in the settings, the hysteresis ECO on the routed base, the
hand-off views of both revisions (`make handoff`), the project's own scan
shift, reset-from-X, clock and floorplan checks, whose planted faults the
sign-off run's faults check judges, and release 1.0: both revisions signed
off from one clean-checkout `make signoff`, with `--release` passed on both.
`signoff/pending` is empty.

Open, and known weaknesses that stand:

- The admission loop keeps only +0.291 ns to `level` in the hysteresis
  revision (+0.029 ns on the flow's own max-RC extraction, which reads more
  than sign-off's), since its new flip-flops sit beside their clock leaves,
  away from the loop's cone.
- The ECO adds about 1,500 cells where the change itself is about 120
  gates; most are repair buffers on the copied cones.
- Two control mutants survive in each revision (101 and 103 in the base,
  102 and 104 in the revision); their equivalence is argued case by case in
  `tb/README.rst`, not proved.
- A bench bug planted in the revision's testbench, an active HYSTERESIS copy
  kept over `rst_n`, is not caught; `eco/README.rst` argues that it cannot be
  seen at the ports.
- The revision's clk chains hold 1,013 to 1,019 flops, no longer balanced
  within one flop as in the base, since each new flip-flop joins the chain
  of a neighbour on its clock leaf; the shift simulation passes on them. The
  floorplan check, whose chain rule would fail on that spread, is run on the
  base only.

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
eco-scripts`); last, `make eco-timing-signoff` gives the admission loop's
slack in both revisions on the ss parasitics of those two runs. `make handoff` writes the views for chip integration (GDS,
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
