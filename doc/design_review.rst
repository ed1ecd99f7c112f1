Design review
=============

Before any RTL was written, the plan was read by reviewers who had no part in
it and had only the requirements and the plan. Each worked concrete cases
through it and reported the faults that they could show. The plan was then
fixed. Each row gives the failing case, its severity, what changed, and the
test or run that covers it. "Open" in the last column means that the covering
test or run has not passed yet.

A second review of the plan against the requirements, made after the RTL
freeze, gave R14 to R17. Each was tried on the design as it stood with the
test named in the last column before anything was changed.

A review of the power-recovery plan for both revisions gave R18 to R21. Its
cases use the figures of the release 1.0 layouts.

A review of the spare-cell and metal-change plan of release 1.2 gave R22 to
R26. Its cases use the figures of the release 1.1 layouts.

The first 1.2 build left no layout signed off. A review of its run records,
pending list and scripts gave F1 to F4, and a second reading of the revised
plan against the requirements and the same scripts gave R27 to R31. The
second base-layer build carries each fix.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - N = 8, write bank 0, four A cells and four B cells: at E5 lane 0 must
       take the header (first row) and the B cell at offset 8 (second row)
       over one 32-bit path. This happens whenever min(C_A, H) < N <= K,
       which is most busy crossings.
     - serious
     - A header bus from admission_control reaches every lane. The lane at
       the write bank loads the header into its pin register, and the
       crossbar word goes to staging. The bus is counted in the track budget.
     - Bench run test=lanes: every write bank with min(C_A, H) < N <= K,
       frames compared with the model (passes).
   * - R2
     - The RTL subtracts the drain of the same cycle where the model uses
       the cycle before. The occupancy is off by up to two on most cycles,
       yet every frame and header matches while the level stays put.
     - serious
     - Our own trace check compares admission_control's occupancy, level,
       admitted count and drop register with the model on every clk edge.
       These registers keep their names through synthesis.
     - Trace check over the sustained workload: passes on the RTL and on the
       synthesized, stitched and routed netlists (22,962 edges each) and
       fails on the planted early drain (passes).
   * - R3
     - With a toggle handshake, after a write req = ack = 1. rst_n alone
       clears ack, the bridge takes that for an acknowledge, and on release
       the clk side sees req against 0 and runs a write from whatever is on
       the bus. presetn alone is the mirror case.
     - serious
     - Four-phase level handshake. Each reset clears its own side. The clk
       side accepts a request only after it has seen the request low since
       its reset, and the bridge raises the request only while the clk side
       reports ready, ending the transfer with PSLVERR otherwise.
     - Bench runs test=reset (two seeds): each reset alone mid-transfer and
       mid-traffic, an access in the first cycle after each reset ends, and
       a sweep of every register against OKAY writes (passes).
   * - R4
     - WM1 = 1,000 and the occupancy goes 1,001 then 999 one cycle later. A
       free-running level pipeline gives the A half level 1 and the B half
       level 0, and the header reports a third sample.
     - serious
     - Each slot loads its offset only at the edge that starts a crossing
       and holds it for the B half. The same level rides with the crossing
       to its header.
     - Bench run test=watermark: the level moves at both crossing phases,
       frames and header levels compared with the model (passes).
   * - R5
     - Hysteresis revision with WM1 = 40 and HYSTERESIS = 63. The literal
       rule never lets the level fall on an empty FIFO, and a 13-bit
       unsigned difference wraps to 8,169, so the level falls at once.
     - serious (hysteresis revision)
     - The difference is formed signed and one bit wider and taken as at
       least 1, so the level falls once the FIFO is empty. The specification
       states this outcome.
     - Bench run of the hysteresis revision with HYSTERESIS at, above and
       below the lower watermark (open; hysteresis revision not yet built).
   * - R6
     - N = 10 and ten channels pass in the A half. "At most N per half"
       would store ten cells where a half may pack at most eight words.
     - serious at N >= 9
     - A half packs at most min(8, N) cells and a crossing stores at most
       min(15, 2N-1).
     - Bench run test=lanes: every channel passing in one half and in both
       (passes at N = 8; N = 9 and 10 not run).
   * - R7
     - At N = 6 the 46% core is about 1,070 um tall, which leaves about
       265 um above rotated SRAMs for about 510 wires on each side.
     - serious at N = 6
     - The bands are derived again for the chosen N. At N = 6 the SRAMs go
       unrotated (MX) in one row, and N = 7 is checked at trial placement
       before it is accepted.
     - Trial placements at N = 6, 7, 8 and 10 with their cut usage, in the
       bank-count run record; N = 8 chosen (passes).
   * - R8
     - 100 - 8 x 12.475 = 0.2 ns, so about one APB write in 62 lands near a
       clk edge. RTL and netlist then apply a threshold one half apart, and
       the frames differ from the model.
     - serious
     - Settings are written to pending copies and loaded into the active
       copies at an apply edge: the first crossing start at least two edges
       after fc_orbit. Writes during traffic never split a crossing.
     - Bench run test=settings: thresholds, offsets and watermarks written
       during traffic and applied at fc_orbit, compared with the model
       (passes).
   * - R9
     - Light traffic of one cell a crossing: with a read latency of 3 the
       figure counts the previous packet's words (1,000), with 4 it counts
       idles (0).
     - minor
     - The specification states the read latency (5) and counts the frame
       at t + 5 for each cycle t with at least two committed words.
     - The workload run prints the figure: 1000. Bench run test=halves,
       part idle_gap: one cell a crossing with idle gaps of 1 to 40 cycles.
       The figure is 1000 at read latency 5 against 941, 464 and 500 at 3,
       4 and 6, and after every gap of 8 cycles or more the first packet is
       in the frame five cycles after its commit (passes).
   * - R10
     - One CRC word per one-crossing packet leaves 3 FIFO words a crossing,
       not 4. Watermarks set from 4 would sit 25% too high.
     - minor
     - The specification derives the net drain, 4(m+1)/(m+2) words a
       crossing, and sets the watermarks and the workload from it.
     - Specification, section Read latency and throughput. Bench run
       test=workload measures 3.0115 words a crossing over its 16,000
       cycles against 4(m+1)/(m+2) = 3.0117 at its mean of 2.0473 cells a
       packet, with no idle slot (passes).
   * - R11
     - dout1 may drive 27.6 fF. 550 um of met2 down to the south band is
       about 75 fF, 2.8 times over, for about 28 of 32 bits.
     - minor
     - The read registers sit in a strip beside each SRAM's dout1 pins, left
       open by the soft blockage.
     - Electrical check of the first whole sign-off run: 19 of 19 items
       pass (passes).
   * - R12
     - buf_16 at ss gives 0.048 ns into about 8.5 fF, against the 0.04 ns
       limit on all 144 SRAM address pins.
     - minor
     - Each address pin is driven by a register of its own in its lane, the
       repair steps read a run-time Liberty copy without the limit, and the
       pins are listed as macro pins with the reason.
     - Electrical check of the first whole sign-off run, with the 176 SRAM
       address and mask pins held to the constraints' limit (passes).
   * - R13
     - About 710 wires cross the cut west of the crossbar against about 600
       allowed, once watermarks and counters sit in the west.
     - minor
     - Settings and counters sit beside admission_control. Usable tracks are
       derived from the pitches (about 1,550 in 400 um) and we aim under 50%.
     - Trial placement: 33.6% of the tracks at the cut west of the
       crossbar. The first routed layout routes clean with 0 router
       violations, though the global route still reports edges above the
       adjusted capacity inside the crossbar (passes).
   * - R14
     - A threshold write is in flight and the first clk synchronizer flop has
       caught the request when presetn falls. The master drops paddr and
       pwdata with the bus reset, but the caught request still starts an
       access one or two clk edges later, which samples changing or zero
       address and data. A bench that keeps the bus steady while it pulses
       presetn passes.
     - serious
     - None needed. The bridge copies address, direction and write data into
       pclk registers without reset when it raises the request, and holds
       them until the next request, so a cut write lands whole or not at
       all. The specification now says so.
     - Bench run test=races, part apb_cut: 64 writes cut by presetn while
       the master zeroes the bus or drives another address with random data;
       every register holds the old or the new value (passes, with no
       change to the design).
   * - R15
     - A short rst_n pulse ends while the bridge still shows the clk side
       as ready. The clk side's ready flag went low for only a few clk
       cycles, the bridge raises a request on its stale view, the clk side
       runs the write, and the bridge then sees the late low and answers
       PSLVERR for a write that took effect.
     - serious
     - The clk side holds its ready flag low for at least 32 clk edges after
       each reset, and then until it sees the request low, and starts no
       access meanwhile. The bridge sees every reset before a request raised
       in the meantime can run.
     - Bench run test=races, part clk_cut: the review's exact case passed as
       built, but pulses that start after the setup phase and end 48 to
       169 ns later failed on 3 of 54 writes (PSLVERR with the value
       written). With the fix every seed from 12 to 20 passes.
   * - R16
     - With 2,000 words queued, the orbit marker goes out about 500
       crossings before the old orbit's last packets. The header had no
       orbit identity, so a receiver that reads the marker as the orbit
       boundary in the stream puts every queued packet in the next orbit.
     - serious
     - Header bit 9 carries the orbit parity, fixed at the edge that starts
       the crossing. The specification states that the marker shows time
       and the parity shows the data's orbit, and why one bit is enough at
       3,564 crossings an orbit.
     - Bench run test=races, part orbit_queue: 128 to 856 packets of the old
       orbit follow each marker with the old parity, and every header's
       parity is checked against the bench's own orbit count (passes).
   * - R17
     - fc_bcr comes with the B half of crossing K. Taking the count with the
       A half numbers K+1 as 0, and reading the counter when the header is
       formed numbers K as 0. Both are natural, and they differ by one on
       every crossing of the orbit.
     - serious
     - None needed in the design. The specification already gave the
       number to the crossing that starts at the edge that samples fc_bcr,
       or else to the next one. It now also states that fast commands are
       one clk cycle long and come with the A half, that a longer pulse is
       several commands, and that the number travels with the crossing.
     - Bench run test=races, part bcr_phase: fc_bcr with the A half, the B
       half, missing, lone and repeated halves and held two cycles, each
       number checked against a literal value (passes, with no change to
       the design).
   * - R18
     - A clock gate enabled by apply_now fails setup. apply_now is
       start_now & apply_armed, and start_now comes from dig_valid through
       the port logic. At 1.0 the worst path is dig_valid to a slot's offset
       copy, at +0.267 ns. A path that ends at a gate's enable is checked
       against the gate's early clock, which costs 0.26 to 0.7 ns at ss, and
       about 2 ns for a shared gate above a 4.7 mm subtree.
     - serious
     - The gate of the active copies is enabled by the registered
       apply_armed. apply_now stays their load enable on the data side.
     - Setup at ss on the gated layouts of release 1.1 (+0.426 ns in the
       base, +0.420 ns in the revision). The bench runs that apply
       thresholds during traffic pass on the RTL and, through gatesim, on
       the synthesized and final netlists of both revisions.
   * - R19
     - The revision's HYSTERESIS cannot be written behind a gated leaf. The
       ECO hangs pending_hysteresis on the clock leaf of pending_watermark1.
       If that leaf sits behind a gate that opens only on watermark writes,
       a write to WATERMARK_CONTROL, which the base reserves, clocks nothing.
       The field then reads back 0 and the level never holds.
     - serious
     - The settings beside admission_control stay ungated. Any gate behind
       which the leaf of a new flip-flop can sit opens on every write to the
       settings block, the reserved address included.
     - The revision's bench parts for the field's write and read-back and
       for the held level pass on its final netlist (gatesim of its release
       run). The ECO takes as anchors only flip-flops whose clock traces to
       the sibling's source through buffers and inverters, so no new
       flip-flop hangs behind a gate.
   * - R20
     - Power recovery takes the loop slack that the revision needs. At 1.0
       the loop to level has +2.021 ns on the base and +0.291 ns in the
       revision, so the change cost 1.73 ns. Recovery downsizes cells on
       paths with slack, and the ECO cannot touch base cells, so a base left
       with a margin m gives a revision with about m - 1.73 ns.
     - serious
     - The loop's cone is kept out of power recovery. The base keeps at
       least 2.0 ns on the loop before it is frozen, and the revision at
       least 1.0 ns.
     - Loop timing on the sign-off parasitics of both revisions (release
       1.1: base +2.697 ns to level, revision +0.812 ns, short of the 1.0 ns aimed at). Power recovery by downsizing was tried and is not
       in the flow, so the loop's cone was never downsized.
   * - R21
     - Long band nets held to met3 and met4 overfill met3. met1 and met3
       carry the east-west runs. About 560 such wires cross the cut west of
       the crossbar, where met3 is already at 51.7%, and 107% through the
       crossbar. Holding them to met3 and met4 puts met3 near 96%.
     - minor
     - Band nets keep met1 to met4. Upper-layer rules are given only to
       north-south runs into the SRAM channels, where the congestion map
       has room.
     - Global route overflow against the adjusted and the raw capacity for
       each routed run, in the run table (release 1.1 base: 16,465 gcells
       above the adjusted capacity, none above raw tracks).
   * - R22
     - Too few spares at the link output register. The marker can leave in
       either slot, so 26 D inputs of the output register change (26 mux2
       or about 52 simple gates), with 2 to 4 gates for the slot selects
       and 13 snapshot flops. Spares spread evenly at 2% would put one or
       two mux2 near the 64 output flops.
     - serious
     - Spares sized from dry runs of five classes of late change on the
       1.1 layout, a mux2 beside each output flop and a pool of gates and
       buffers there.
     - ``make spare-report`` on the base layers (70 free mux2 within reach
       of the output register), and sign-off's frozen check on both marker
       layouts of 8a6843b (0 cells added). Open: the buffers and the flop
       drive that the change needed were short (``runs/spares_metal.rst``).
   * - R23
     - The hysteresis ECO's mapping needs cells that a metal change cannot
       add: it puts a cell only into a spare of its own type and adds repair
       buffers, and a patch from the whole library holds cells that no
       spare has.
     - serious
     - The marker patch is written at gate level on the spare kinds
       (``eco/marker_gates.tcl``), matched to free spares of a kind at any
       drive by distance, with no repair step.
     - Sign-off's frozen check with ``base_layers`` (7 of 7, 0 cells added,
       removed or moved) and equiv with the marker RTL (6 of 6), on both
       marker layouts of 8a6843b.
   * - R24
     - The occupancy tap and the run across the SRAM row have no buffers:
       a millimetre on a weak flop costs the loop 0.5 to 1.4 ns, and the run
       to the output register needs a repeater in the middle channel.
     - serious
     - A flip-flop and a buffer beside each occupancy bit, repeaters where
       the wire crosses the SRAM row and buffers beside the output
       register; those clusters are kept out of the hysteresis ECO.
     - Loop timing on sign-off parasitics: the base marker layout loses
       0.020 ns (+2.160 to +2.159 ns). Open: sign-off's slew check fails on
       the new nets (84 pins at ss), and the revision's marker loop is not
       measured yet.
   * - R25
     - Chained spare flops break the hysteresis ECO, which disconnected
       every pin of a spare flop it took, the scan input and output
       included.
     - serious
     - One naming rule for spares in every script; a taken spare flop keeps
       its clock, scan enable, scan input and its place in the chain, and
       only its data, reset and functional loads change.
     - Scan shift on the revision's base layers (``make eco-scan-sim``,
       7,809 bits). On these layouts the ECO takes no spare flop, so the
       kept links are not exercised by a run.
   * - R26
     - A module clock gate with every input tied stops the chains in
       shift.
     - serious
     - The gate's test enable is ``scan_en``; only GATE is tied.
     - Scan shift on the base layers (7,797 bits) and the planted fault of a
       module gate's test enable tied low (``spare_gate_blocked``), caught
       (2,194 bits wrong). With GATE tied high (F2) the test enable alone
       no longer shuts the gate, so the planted fault ties GATE and the
       test enable low (1,098 bits wrong on the second build's final
       netlist). Sign-off times the links from those flops, and the
       stand-in script that timed them with scan_en free is gone. A GATE
       planted low alone is not caught by shift, which holds the test
       enable high (7,805 bits pass), so CI's placement check covers it.
   * - F1
     - The clk reset release is left to timing repair, which made it 454
       buffers up to 48 deep, with 1,814 reset pins under 4.0 ns of
       recovery slack at ss (worst +0.026 ns on the flow's max-RC
       extraction).
     - serious
     - A designed reset tree along the SRAM row, built before timing
       repair and held out of it (specification section Floorplan).
     - ``make reset-report`` on all four layouts (aims: recovery 4.0 ns at
       ss, removal 0.1 ns at ff, slew 0.625 ns, load 85%), seen failing on
       the first build's base layers; sign-off slack and electrical.
   * - F2
     - The spare flops behind a module gate with GATE tied low are not
       timed in either mode, and the pending row blamed the command for
       the design's choice.
     - serious
     - GATE tied high: the gate is open and the flops clock, shift and are
       timed; a metal change reties GATE to its load enable.
     - Sign-off constrained with no pending row; CI's placement check,
       which no longer counts spare items apart and fails on 5 items with
       one GATE planted low.
   * - F3
     - Spares were sized by count: the marker patch drove 0.5 to 0.8 mm
       legs from drive-1 flops and drive-2 inverting gates (84 slew and 7
       capacitance faults at ss).
     - serious
     - Drive-4 flops beside the occupancy bits, buf_4 and buf_8 at the
       output register and at three heights of the middle channels, and
       dry runs of the real patches judged by slew and capacitance.
     - ``make spare-dry-runs`` and sign-off electrical on both marker
       layouts.
   * - F4
     - The revision's loop to ``level`` fell to +0.527 ns (1.1: +0.812 ns)
       and the base's setup to +0.108 ns.
     - serious
     - Cause from the paths: repair left about 2 ns of repeaters on loop
       paths that merely met the clock. Setup repair now holds the loop's
       registers 1.5 ns and the ECO's read data 0.8 ns above the clock's
       uncertainty, in the base and in the ECO.
     - ``make eco-timing-signoff`` and the marker layouts' loop on their
       sign-off parasitics: in the release run of release 1.2 the base
       keeps +3.711 ns and the revision +1.766 ns to ``level``, and the
       base marker change loses 0.019 ns.
   * - R27
     - Module flops without a gate leave the marker patch no load enable:
       it finds the gate by walking up the clock net.
     - serious
     - Module flops keep their gate, with GATE tied high.
     - Metal stage on both revisions; sign-off constrained.
   * - R28
     - Every inverting spare is drive 2, so a patch that takes one at each
       end of a long leg recreates the electrical faults.
     - serious
     - The patch drives and receives each long leg with a non-inverting
       spare of drive 4 or more, takes a repeater at each height of the
       channel, and refuses a net longer than 130 um from a drive-2 gate.
     - Sign-off electrical on both marker layouts (release runs of
       release 1.2).
   * - R29
     - The revision's loop needs the ECO to cost less: it took no spare
       flop and put its flops on slots' leaves 187 to 293 um away.
     - serious
     - The strip's 16 flops hang on the loop's tap and the ECO takes them
       at any distance for its 12 new flops.
     - The ECO's log of spares taken (12 of 16) and the revision's loop on
       its sign-off parasitics.
   * - R30
     - A reset tree held by dont_touch refuses the ECO's attach and the
       antenna step's diodes.
     - serious
     - Every script that connects to a reset net lifts the hold for its
       edit and restores it: the ECO's attach and repair, the antenna
       repair and diodes, the metal patch.
     - The ECO and the antenna stages on the new base (12 flops attached
       to tree nets).
   * - R31
     - A tree sized to the limit has no room for the pins that later
       changes add; nothing repairs it after it is built.
     - serious
     - Drivers sized on the placement estimate to 0.5 ns (leaves 0.3 ns)
       and half their capacitance limit, below the routed margins; at
       most three new reset pins a net from the ECO and from the metal
       patch.
     - ``make reset-report`` after the base, the ECO and each metal
       change.

Noted without a change: the power check adds the 6 mW of each SRAM to what its
typical Liberty already charges (about 4.4 mW), so the IR drop figure is
pessimistic by that much. The estimated drop is still well under 3%, so the
limit stays as the requirements state it.
