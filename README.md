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

![Placed concentrator: slots along the north edge, crossbar and admission at the centre, eight SRAMs turned R270 with their lanes above and read registers beside them, formatter at the south centre](doc/images/placed.png)

The picture is the detailed placement, drawn and scaled by
`make readme-image`, from commit 751be36.

## Targets and results

Figures are from the first whole sign-off run (`signoff run
signoff/concentrator.toml`, recorded in `runs/first_signoff.rst`) on the
layout built at commit 934b623 from the RTL frozen at b6d60bf, unless the row
names another source. Timing is at ss 1.60 V 100 C with 5% derates and
extracted parasitics, hold at ff.

| target | specification | measured | source |
|---|---|---|---|
| clk period, setup at ss with OCV, func | 12.475 ns | slack +0.326 ns | sign-off slack |
| setup at ss, shift (50 ns) | met | slack +1.756 ns | sign-off slack |
| hold at ss, tt and ff, both modes | met | worst +0.128 ns (ff) | sign-off slack |
| admission loop slack | 1.5 ns at placement, kept for the hysteresis revision | +2.51 ns at placement, +1.75 ns routed | trial placement at 751be36; first routed layout record |
| port registers around the mean clock arrival | within 0.5 ns | 0.287 ns | sign-off clocks |
| link throughput, `link_busy_permille` | at least 990 | 1000 | bench, test=workload |
| admission trace against the model | every clk edge | 22,962 edges match on RTL, synthesized, stitched and routed netlists | trace check |
| input port to bank write | at most 6 cycles | 6 edges by construction (E1 to E7) | specification, not measured |
| placed cells | about 34,000 (limit 68,000) | 45,407 (26,759 synthesized) | sign-off placement |
| utilization | 46% at floorplan | 46.0% at floorplan, 50.4% routed | floorplan check, sign-off |
| outline | 4:1, long edges north and south | 4729.7 x 1183.2 um core | floorplan check |
| scan | eight chains, 20 MHz | 7 clk chains of 1,012 to 1,013 flops, 1 pclk chain of 53; shift simulation passes on the routed netlist | scan check |
| signal layers | met1 to met4, met5 grid only | met1 to met4 | sign-off routing |
| static IR drop | 3% per rail | 2.51% (estimate: SRAM typical model plus 6 mW each) | sign-off ir |
| DRC and antennas | none | 140 DRC markers, 2 antenna nets | sign-off drc, antenna (open) |
| equivalence | proved | synthesized, stitched and final netlists | `make equiv-synth equiv`, sign-off equiv |

## What is closed and what is open

Closed: the specification, interface and review documents, the reference
model, the RTL at N = 8 (frozen at b6d60bf), the self-checking testbench with
coverage (100% of lines and branches) and mutants (30 of 30, 17 of 20 in
control), the admission trace check on RTL and every netlist, constraints for
both modes, the flow from synthesis to a merged GDS, and the project's own
scan shift, reset-from-X and clock checks.

Open, each with its figure in `signoff/pending`: 128 DRC markers of rule
ct.1_b on scan flops with an asynchronous set, 12 of rule npc.2 beside
decap fillers, and two antenna nets into SRAM data pins. The hysteresis
revision is not built yet. The design is not signed off.

## Building and testing

The tools are listed, with their versions and the step each runs, in
[tools/README.rst](tools/README.rst). The sign-off command `signoff` is needed
to judge the design; the project writes no check of its own that the command
makes.

The test command is

    signoff run signoff/concentrator.toml --only lock,design,bench,coverage,mutants

and continuous integration (`bash .ci/run`) runs it, with coverage, then the admission
trace check (`tests/trace/run.sh`), the flow through global placement and
scan stitching with its own checks (`make ci-flow`), the equivalence checks
(`make equiv-synth equiv`) and the early sign-off on the placed layout.

`make gds` builds from synthesis through routing to a merged GDS in
`build/`, one stage at a time with a saved database; a stage is redone only
when the content of its inputs or settings changes. `make signoff` runs the
sign-off command on the result and then the project's own checks on the
final netlist (scan shift, reset from X, admission trace, clock report).

## Where things are

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review |
| `rtl/` | the RTL, one module per file |
| `model/` | reference model |
| `tb/` | testbench |
| `tests/` | admission trace check and its planted fault |
| `constraints/` | SDC for the functional and shift modes |
| `flow/` | layout scripts and settings by stage |
| `tools/` | synthesis script, tool commands and versions |
| `signoff/` | sign-off configuration and limits |
| `runs/` | run table and run records |
