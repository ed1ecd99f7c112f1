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

Figures are from the build of commit 751be36 unless the row says otherwise.
Timing is at ss 1.60 V 100 C with 5% derates and 0.35 ns setup uncertainty,
from placement parasitics and ideal clocks: there is no clock tree or routing
yet, so every timing figure here is a placement estimate.

| target | specification | measured | source |
|---|---|---|---|
| clk period at ss with OCV | 12.475 ns | WNS +2.34 ns, TNS 0 | placement |
| admission loop slack at placement | at least 1.5 ns | +2.51 ns | placement |
| hold at ff | 0 ns or more | +0.055 ns (ideal clocks) | placement |
| link throughput, `link_busy_permille` | at least 990 | 1000 | bench, test=workload |
| admission trace against the model | every clk edge | 22,962 edges match on the RTL | trace check |
| input port to bank write | at most 6 cycles | 6 edges by construction (E1 to E7) | specification, not measured |
| placed cells | about 34,000 (limit 68,000) | 42,619 (26,767 synthesized) | placement |
| utilization at floorplan | 46% | 46.0% | floorplan check |
| outline | 4:1, long edges north and south | 4729.7 x 1183.2 um core | floorplan check |
| scan | eight chains, 20 MHz | 7 clk chains of 1,012 to 1,013 flops, 1 pclk chain of 53 | floorplan check |
| cut west of the crossbar | under 50% of the tracks | 33.6% (577 of 1,719 tracks) | global route guides |
| signal layers | met1 to met4, met5 grid only | set in the flow; not routed | -- |
| static IR drop | 3% per rail (SRAM power an estimate) | not run | -- |
| setup and hold with extracted parasitics, both modes | met | not run | -- |
| equivalence, synthesized and stitched netlists | proved | both equivalent | `make equiv-synth equiv` |

## What is closed and what is open

Closed: the specification and interface documents, the review table, the
reference model, the full RTL at N = 8, the self-checking testbench (eleven
runs, all passing under the sign-off bench check), coverage (passes) and the
mutant bars (pass, with five survivors still to be answered by better tests), the admission
trace check on the RTL, constraints for both modes, and the flow through
detailed placement on a designed floorplan, with equivalence proved on the
synthesized and stitched netlists.

Open: clock tree, routing, GDS and the whole sign-off run; the trace check on
netlists; gate-level simulation; the hysteresis revision. The design is not
signed off. Items that the sign-off command reports as failing are listed in
`signoff/pending` once a whole run has been made.

## Building and testing

The tools are listed, with their versions and the step each runs, in
[tools/README.rst](tools/README.rst). The sign-off command `signoff` is needed
to judge the design; the project writes no check of its own that the command
makes.

The test command is

    signoff run signoff/concentrator.toml --only lock,design,bench,mutants

and continuous integration (`bash .ci/run`) runs it, then the admission
trace check (`tests/trace/run.sh`), the flow through global placement and
scan stitching with its own checks (`make ci-flow`), the equivalence checks
(`make equiv-synth equiv`) and the early sign-off on the placed layout.

`make place` builds through detailed placement into `build/`, one stage at a
time with a saved database; a stage is redone only when the content of its
inputs or settings changes. `make congestion` and `make image` give the cut
report and the picture.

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
