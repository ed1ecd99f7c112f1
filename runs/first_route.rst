First routed layout
===================

The placed design of the trial placement went through the clock tree, global
routing with repair, detailed routing, fill and the GDS merge (``make cts
global_route route gds THREADS=8``), with the flow of 934b623. Each stage
takes about a minute. Timing is at ss 1.60 V 100 C for setup and ff for
hold, with 5% derates.

==============================  ==============  ===============  ============
stage                           setup WNS (ns)  setup TNS (ns)   hold WNS (ns)
==============================  ==============  ===============  ============
clock tree, before repair       +2.005          0                -0.206
clock tree, after repair        +1.677          0                +0.151
global route, before repair     -1.753          -82.30           -0.011
global route, after repair      -0.169          -0.17            +0.149
detailed route, own extraction  +0.446          0                +0.124
sign-off slack check            +0.326          0                +0.128
==============================  ==============  ===============  ============

Clock tree. Building all clock nets in one call let the tree builder delay
the gated trees of the read-register strips to save hold buffers, and those
registers ended 3.5 ns late (skew 3.66 ns). We now build the eight gated
trees first and then the clk tap tree and pclk, so the clk tree sees the
delay behind each gate and balances against it. Skew fell to 0.154 ns after
the tree and hold repair needed 40 buffers instead of 173. Leaving the gated
nets out of the list gave 1.44 ns of slew on them, and building without the
double-width clock rules made global-route timing worse (skew 0.78 ns, WNS
-0.53 ns), so both were dropped.

Scan enable slew. On the first routed layout the sign-off electrical check
failed on about 200 SCE pins at 0.967 ns against the 0.75 ns limit. Case
analysis holds ``scan_en`` constant, so repair never sized its tree. The
global-route stage now lifts the case analysis on the scan controls, repairs
slew with 20% and capacitance with 15% margin, and reads the constraints
again. Electrical then passed, and sign-off setup slack fell from +0.470 to
+0.326 ns.

Routing. 1,081 antenna violations on the global routes were repaired with
86 diodes and repeaters, and none was left after detailed routing. The
detailed router went from 9,586 violations to 0 in six iterations. The
global route still has 18,038 gcell edges above the adjusted capacity, none
short of raw tracks, peaking at 131% just south of the fourth SRAM.
Utilization is 50.7% of the core with the SRAMs, 96% with fill.

Clocks after routing (sign-off ``clocks`` check, passes): latency 5.75 ns,
skew 0.589 ns, port registers within 0.287 ns of the mean against the
0.5 ns that a block with macros is allowed, clock slew 115 ps against 150.
Skew grew from 0.15 ns after the tree to 0.55 ns after routing, with
registers near the crossbar about 0.3 ns late, most likely from clock wires
that detour around the crowded centre. We left it, since it passes.

The admission loop keeps 1.75 ns of slack on the routed layout (at
``u_admission.level[0]``, with the flow's extraction; 1.96 ns at the
occupancy), above what the hysteresis revision is expected to take.

On the routed netlist the scan shift simulation (7,652 bits through eight
chains), the reset-from-X check and the admission trace (22,962 edges)
pass.

Not run here: routing, antenna, DRC, LVS, power and IR checks of the sign-off
command; those are in the whole sign-off run.
