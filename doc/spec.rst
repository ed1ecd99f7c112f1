Concentrator specification
==========================

The concentrator is the zero-suppressing data concentrator of a 72-channel
calorimeter front-end in sky130hd. Every 25 ns bunch crossing it takes the
digitizer's 72 channels in two halves, keeps the channels whose charge is above
threshold, packs them into 32-bit cell words behind a header word, and stores
the packet in a FIFO of eight 512x32 SRAM banks. A link formatter drains the
FIFO at two words per core cycle into 64-bit frames for the serializer. An
admission loop watches the FIFO occupancy, raises the channel thresholds in
four levels as the FIFO fills, and drops what does not fit.

The block is one flat level, ``concentrator``, with the parameter ``N_BANKS``
(default 8, legal 6 to 10). Figures below are for N = 8 unless a formula is
given. ``SIZE`` is the FIFO size in words, 512 x N.

Clocks, resets and modes
------------------------

=========  ==========  ===========  ===========  ==============================
clock      port        func         shift        domain
=========  ==========  ===========  ===========  ==============================
clk        ``clk``     12.475 ns    50 ns        all datapath, settings, SRAMs
pclk       ``pclk``    100 ns       50 ns        APB bridge, pclk side only
=========  ==========  ===========  ===========  ==============================

clk is twice the bunch clock. pclk comes from slow control, runs at 8 to 10 MHz
in func and is asynchronous to clk. The modes are ``func`` and ``shift``. In
shift, ``scan_en`` and ``scan_mode`` are held at 1. Eight scan chains shift at
20 MHz. Chains 0 to 6 hold the clk flip-flops, balanced, and chain 7 holds the
pclk flip-flops, so no chain crosses domains. In the base the clk chains differ
by at most one flip-flop. A revision made as a change to the laid-out base does
not balance them again. Each flip-flop that it adds joins the chain of a
neighbour on its clock leaf, so its clk chains may differ by at most the number
of flip-flops that it adds plus one (13 for the hysteresis revision, which adds
12).

Each domain has its own active-low reset: ``rst_n`` for clk and ``presetn``
for pclk. A reset is asserted asynchronously and released through a two-stage
reset synchronizer (``reset_sync``). ``scan_mode`` bypasses both synchronizers. The clk reset reaches its pins
through a tree of its own (section Floorplan).

We count clk edges as E1, E2 and so on from the edge that samples a half at the
port, and we say "cycle n" for the time between edge n and edge n+1. A register
"after edge n" is its value in cycle n.

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

``rst_n`` low resets every clk-domain register: occupancy, pointers, level,
counters, every setting (pending and active copies, to the reset values of
the register map), the crossing and orbit counters, the formatter, and
``link_frame`` (all zeros, which is two idle words). SRAM contents are not
reset and need not be, because only committed positions are read. While the
clk domain is in reset the ports accept no crossing, and the APB bridge ends
every transfer with PSLVERR and no effect.

When ``rst_n`` rises between edges k-1 and k, the synchronizer releases the clk
domain after edge k+1. Edge k+2 is the first edge at which the port registers
accept a half, so a half presented in the cycle before edge k+2 is the first
that counts.

``presetn`` low resets only the pclk side of the APB bridge. While it is low
``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` are 0 and no transfer is
accepted. Settings, counters and the datapath run on untouched. A transfer
that ``presetn`` cuts short takes full effect or none, never part, even when
the master drops the address and write data as it resets the bus. The bridge
copies the address, direction and write data into registers of its own when it
raises the request, and holds them until it raises the next one, so the clk
side only ever sees one complete request. The bridge accepts a new transfer
once the clk side has returned to idle, which takes at most eight pclk cycles
after ``presetn`` is released.

Function
--------

Halves and crossings
~~~~~~~~~~~~~~~~~~~~

Each core cycle brings one half of a crossing on ``dig_data[791:0]``. Slot s
(0 to 35) is ``dig_data[22s+21:22s]``: charge in bits ``[22s+21:22s+10]``,
arrival time in ``[22s+9:22s]``. Slot s carries channel s when ``dig_half`` is
0 (the A half) and channel 36+s when it is 1 (the B half).

An edge starts a crossing when it samples ``dig_valid`` = 1 and ``dig_half`` =
0 and the edge before did not start one. The next edge is that crossing's B
slot: if it samples ``dig_valid`` = 1 and ``dig_half`` = 1 its slots are the B
half, otherwise the crossing's B half is empty. Every other sample is ignored:

* a missing half (``dig_valid`` = 0) carries nothing, and a missing B half
  leaves a crossing with an empty B half;
* a lone B half, outside a B slot, is ignored;
* a repeated A half, sampled in the B slot of the crossing that the previous
  edge started, is ignored, and the crossing's B half is empty.

Crossings therefore start at most every second edge. In normal running they
start every second edge.

Fast commands, crossing number and orbit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``fc_bcr`` (crossing-counter reset) and ``fc_orbit`` are sampled at every clk
edge, and every edge that samples a 1 is one command. Each is sent as a pulse
one clk cycle long, in the same cycle as the A half (``dig_half`` low) of the
crossing that it marks, which is the first crossing of an orbit. A pulse held
for two cycles is two commands.

Each crossing carries a 12-bit crossing number. The number is fixed at the
edge that starts the crossing and travels with it to its header, whatever
commands follow. The first crossing after reset is number 0 and each later
crossing takes the next number, modulo 4096. ``fc_bcr`` restarts the count:
the crossing that starts at the edge that samples it is number 0, and when no
crossing starts at that edge, the next crossing to start is number 0. For
example, if crossing K starts at edge a and ``fc_bcr`` comes with its B half
(sampled at edge a+1), K keeps its number and crossing K+1 is number 0.

Each crossing also carries an orbit parity bit in its header: bit 0 of the
number of ``fc_orbit`` samples since reset, up to and including the edge that
starts the crossing. A crossing that starts at the edge that samples
``fc_orbit`` is therefore the first of the new orbit. The orbit marker on the
link (section Link formatter) shows when the orbit began, measured against
the frames going out, and not where the orbit's data begins. The packets sent
after a marker can have waited in the FIFO since the previous orbit: with
2,000 words queued and a drain of about 4 words a crossing, some 500
crossings of the old orbit follow the marker. A receiver takes a packet's
orbit from its parity bit. After the marker with orbit count k, the packets
with parity (k-1) mod 2 still belong to orbit k-1, and the first packet with
parity k mod 2 opens orbit k.

One bit is enough because orbits are 3,564 crossings apart and a full FIFO
drains in at most 4,096 cycles (2,048 crossings, when every packet is a bare
header and takes a CRC slot as well), so no packet behind a marker is older
than the previous orbit. Orbits closer together than 2,048 crossings, which
only a test produces, can leave packets two orbits old behind a marker, and
their parity then matches the new orbit.

Channel compare
~~~~~~~~~~~~~~~

Channel c passes when its charge is strictly greater than its threshold plus
the offset of the crossing's level: ``charge > THRESHOLD[c] + OFFSET[level]``,
with the sum formed in 13 bits, so a sum of 4096 or more passes nothing. A
threshold of 0xFFF therefore turns a channel off at every level. Both halves of
a crossing use the same level and the same settings.

Level of a crossing
~~~~~~~~~~~~~~~~~~~

The admission level register is carried towards the slots through two pipeline
registers. At an edge that starts a crossing, each slot loads the offset of
that level, and the crossing keeps it for both halves. A crossing that starts
at edge a uses the level held after edge a-3. The same two level bits ride with
the crossing to its header.

Packing
~~~~~~~

A half packs at most H = min(8, N) cells: the first H passing channels of the
half, in channel order. Passing channels beyond H are dropped and counted. The
cell word is:

=========  =======================================
bits       field
=========  =======================================
31:29      type, 3'b010
28:22      channel number, 0 to 71
21:10      charge
9:0        arrival time
=========  =======================================

A packet is one crossing: the header at offset 0, then the A cells, then the B
cells, each in channel order. The header word is:

=========  =======================================
bits       field
=========  =======================================
31:29      type, 3'b001
28:17      crossing number
16:13      cell count m, 0 to 15
12:11      level of the crossing
10         truncation flag
9          orbit parity
8:0        zero
=========  =======================================

Admission
~~~~~~~~~

A crossing that starts at edge a is admitted at edge a+4 (its E5). Let C_A and
C_B be its numbers of passing channels (0 to 36 each), K = min(C_A, H) +
min(C_B, H) the cells packed, CAP = min(15, 2N-1) the most cells a crossing may
store, O the occupancy after edge a+3, and F = SIZE - O the free words.

* If F = 0 the whole crossing is dropped: no header is stored, the dropped
  crossing counter rises by one and the dropped cell counter by C_A + C_B.
* Otherwise the header and m = min(K, CAP, F-1) cells are stored. The
  truncation flag is set when m < C_A + C_B. A truncated crossing raises the
  truncated crossing counter by one and the dropped cell counter by
  C_A + C_B - m.

Cells are dropped from the end of the packet: the stored cells are offsets 1
to m.

Occupancy and level
~~~~~~~~~~~~~~~~~~~

The occupancy O counts words (headers and cells) admitted and not yet fetched
by the formatter. With W(n) the words admitted at edge n (m+1, or 0) and D(n)
the words that the formatter fetched at edge n,

    O(n+1) = O(n) + W(n+1) - D(n).

So the drain lowers the occupancy one edge after the fetch. The level is the
number of active watermarks strictly below the new occupancy,

    level(n+1) = [WM1 < O(n+1)] + [WM2 < O(n+1)] + [WM3 < O(n+1)],

using the watermarks active in cycle n. The watermarks need not be ordered.
The counters in the register map count an admission at edge n at edge n+2,
and the peak occupancy after edge n is the largest occupancy after any edge
before n since reset or the last counter clear.

This whole chain (occupancy, free space, cap, sum, occupancy update, watermark
compares, level) is one clk cycle. The registers that make it are named
``occupancy``, ``level``, ``admitted_count`` and ``drop`` in admission_control,
and they keep these names in every netlist:

==================  ========================================================
register            value after edge n
==================  ========================================================
occupancy           O(n), 13 bits
level               level(n), 2 bits
admitted_count      W(n), 5 bits: m+1 at an edge that stores a crossing,
                    0 at every other edge
drop                1 at an edge that drops a whole crossing, else 0
==================  ========================================================

FIFO positions
~~~~~~~~~~~~~~

The write pointer counts positions modulo 2 x SIZE (an extra lap bit). A
packet stored at edge a+4 takes positions P to P+m, where P is the write
pointer after edge a+3, and the pointer then advances by m+1. Position p lives
in bank p mod N at row (p div N) mod 512. The offsets 0 to N-1 of the packet
are written by the SRAMs at edge a+5 and offsets N to 2N-1 at edge a+6. Any N
consecutive positions fall in N different banks, so each bank takes at most one
word per edge.

The formatter's commit pointer is the write pointer two edges late: after edge
n it equals the write pointer after edge n-2. The committed words are those
between the read pointer and the commit pointer.

Input port to bank write is six edges for the first cells: the A cells at
offsets up to N-1 are written at E6, and the last possible A cell (offset N,
only when the A half packs N cells) at E7, six edges after its E1.

Link formatter
~~~~~~~~~~~~~~

``link_frame[63:32]`` is slot 0 and ``link_frame[31:0]`` slot 1, sent in that
order. Each slot carries one word:

=======  ==========  ==========================================================
type     word        contents
=======  ==========  ==========================================================
3'b000   idle        all 32 bits zero
3'b001   header      as above
3'b010   cell        as above
3'b011   CRC         bits 15:0 the packet's CRC-16, bits 28:16 zero
3'b100   orbit       bits 15:0 the orbit count, bits 28:16 zero in the base
                     layers and the occupancy snapshot in the marker
                     revisions (section Occupancy in the orbit marker)
=======  ==========  ==========================================================

Fetch. Let R be the read pointer, C(n) the committed words in cycle n, and S(n)
the words fetched and not yet placed in a frame. At edge n+1 the formatter
fetches k = min(2, C(n)) words, positions R and R+1, provided S(n) + 2 <= 16;
otherwise it fetches none. k is also D(n+1), the drain of the occupancy, and
the read pointer advances by k. A word fetched at edge f is read by its SRAM at
edge f+1, registered beside the SRAM at f+2, carried over one of two read buses
and held in the formatter's 16-word buffer from edge f+3, so it can go into
the frame that edge f+4 puts on ``link_frame``.

Framing. At each edge the frame for the next cycle is built from the buffered
words available in the cycle before, slot 0 first, then slot 1. For each slot,
the first rule that applies gives its word:

1. a CRC is due: send the CRC word, and restart the CRC;
2. no packet is open and an orbit marker is pending: send the marker and clear
   the pending flag;
3. a buffered word remains: send it, in FIFO order, and fold it into the CRC.
   A header opens a packet of m cells. The packet closes after its last cell,
   or at once when m = 0, and a CRC is then due;
4. otherwise send an idle word.

So a packet goes out as its header, its m cells and its CRC word. Idle words
may fall between a packet's words when the buffer runs dry, and are not part
of the CRC. A marker never falls inside a packet or between a packet and its
CRC word.

CRC-16. Polynomial 0x1021, initial value 0xFFFF, no reflection and no final
XOR (CRC-16/CCITT-FALSE), over the header and the cells of the packet, each
word fed most significant bit first.

Orbit markers. ``fc_orbit`` sampled at edge e makes a marker pending from edge
e+2, so the earliest frame that can carry it is the one that edge e+3 puts out.
The orbit count counts ``fc_orbit`` samples since reset, modulo 65536. It rises
at edge e+2, and a marker carries the count as it stands in the cycle before
the marker is sent. A second ``fc_orbit`` while a marker is still pending does
not add a marker; the one marker carries the later count. In the marker
revisions the marker also carries, in bits 28:16, the occupancy O(e+1) that
was loaded at the edge at which its count rose.

Read latency and throughput
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stated read latency L is 5: a word that is committed in cycle t can be on
``link_frame`` in cycle t+5 (fetch at edge t+1, frame out at edge t+5).

``link_busy_permille`` is measured over the sustained workload after its first
2,000 cycles: for each cycle t in which the FIFO holds at least two committed
words (C(t) >= 2), the frame in cycle t+5 is counted, and the figure is the
share, in thousandths, of the counted slots that carry anything but an idle
word. The specification asks for at least 990.

Net drain. The link carries 2 words a cycle, 4 a crossing. Every stored
crossing of m cells costs m+2 slots (header, cells, CRC), so a busy link
drains 4(m+1)/(m+2) FIFO words per crossing time: 3 words at m = 2, and a
little less once orbit markers are counted (one per 3,564 crossings). The link
keeps pace while the mean stored cells per crossing stay at or below 2. The
watermarks and the sustained workload are set from this figure: at a mean of
more than 2 cells the FIFO fills, the level rises, and the offsets bring the
mean back down.

Settings and when they apply
----------------------------

Every setting has a pending copy, which APB writes and reads, and an active
copy, which the datapath uses. The active copies load from the pending copies
together, at one apply edge, so the crossing at which a change starts is known
at the ports:

* ``fc_orbit`` sampled at edge e arms the apply;
* the apply edge is the first edge at or after e+2 that starts a crossing;
* thresholds and offsets apply from the crossing that starts at the apply
  edge, for both its halves;
* watermarks and HYSTERESIS apply to the level computed at the edge after the
  apply edge and later;
* the pending values used are those after the edge before the apply edge, so a
  write that lands on the apply edge itself waits for the next orbit.

A write always lands at a clk edge before the transfer completes on APB, so a
write that completes before ``fc_orbit`` is presented is applied at that orbit.
The counter clear in CONTROL acts at once, not at an orbit.

APB access
----------

The APB slave follows APB3 with wait states and PSLVERR. The bridge in pclk
holds each transfer with ``apb_pready`` low and passes it to the clk side over
a four-phase level handshake (request and acknowledge, each through a
two-flop synchronizer). The address, write data and direction are held stable
by the protocol and cross as data qualified by the request, and the read data
is registered in clk before the acknowledge and crosses back the same way.

The clk side does each access at one clk edge: a write lands at that edge, and
a read returns register values as they stand in the cycle before it. The
access edge is the fourth clk edge after the pclk edge at which the bridge
raises its request (the edge that samples the access phase, or a later one
while the previous handshake returns to idle), or the fifth when the
request's synchronizer resolves late. A counter read therefore includes every
increment up to the edge before the access, and an increment at the access
edge shows in the next read. A transfer takes about
four to five pclk cycles, and back-to-back transfers about eight each, because
the handshake returns to idle between them.

PSLVERR, with no effect, ends a transfer to an unmapped address, a write to a
read-only register, an address with ``apb_paddr[1:0]`` not zero, and every
transfer while the clk domain is in reset. After the clk domain leaves reset,
the clk side accepts requests only once it has seen the request low, so a
request left over from before the reset never runs. Until the bridge sees the
clk side ready again a transfer may end with PSLVERR; a transfer whose setup
phase comes eight or more pclk cycles after ``rst_n`` rises ends normally.

The clk side reports its reset to the bridge with a ready flag. The flag is low
from the assertion of ``rst_n`` until 32 clk edges after the clk domain is
released, and after that until the clk side sees the request low, and no access
starts while it is low. The bridge sees the flag through a two-flop
synchronizer and answers a pending request with PSLVERR once it sees the flag
low. Because the flag stays low for more than three pclk cycles at 8 MHz and
above, the bridge sees every reset, even a pulse on ``rst_n`` shorter than a
clk cycle, before a request that it raised in the meantime could run. So a
transfer that is in flight when ``rst_n`` is asserted ends with PSLVERR, or
normally if its acknowledge had already reached the bridge, and never waits for
an acknowledge that cannot come. A write that ends with PSLVERR has no effect:
either it never ran, or it ran before the reset, which returned the register to
its reset value. A write that ends normally leaves the written value, or the
reset value if the reset came after the write.

The register map is in the Concentrator interface document.

Pipeline
--------

======  ===============  ======================================================
edge    stage            work
======  ===============  ======================================================
E1      port             ``dig_*`` and ``fc_*`` registered at the pins;
                         crossing start decided
E2      compare          charge > threshold + offset in each slot; pass bit and
                         22-bit payload registered
E3      prefix           pass bits and payloads at the centre; ranks (how many
                         passing slots lie below) and the half's count
E4      select A         the A half's cells compacted by rank and rotated onto
                         the lanes; each lane holds its A cell
E5      admit            the B half compacted and rotated; the crossing
                         admitted; header and write enables into the lane
                         registers
E6      write 1          SRAMs store packet offsets 0 to N-1
E7      write 2          SRAMs store offsets N to 2N-1
======  ===============  ======================================================

Compaction and rotation. The crossbar picks, for each rank r below H, the
passing slot of rank r, and rebuilds the channel number from the slot index
and the half. It then rotates these words onto the lanes so that the cell at
packet offset q goes to lane (P + q) mod N. For the A half q = 1 + r, and for
the B half q = 1 + min(C_A, H) + r.

Lanes. Lane L holds at most two words of a packet: offset q1 = (L - P) mod N in
its first row and q1 + N in its second. The header goes to lane P mod N on its
own bus from admission_control, because the B cell at offset N can land in the
header's lane in the same cycle (whenever min(C_A, H) < N <= K). At E5 the lane
loads its first-row word into the register that drives the SRAM's write pins,
and its second-row word into a staging register, which moves to the pin
register at E6. Row addresses follow from the positions: lane L's first word is
at row P div N when L >= P mod N and one row later otherwise.

Read buses. The formatter reads two consecutive positions a cycle, which lie in
two different banks, over two 32-bit read buses that run along the south band
as AND-OR chains with a tap at each bank. Each bank's port 1 data is registered
in a strip beside its ``dout1`` pins, on the rising edge after the read (the
SRAM gives data after the falling edge). The formatter never reads a position
before its write edge has passed, so no bank reads and writes one row at one
edge.

Sizes and margins
-----------------

==========================  ==================================================
item                        figure
==========================  ==================================================
core area                   (cell area + N x 284,538 um2) / 0.46, aspect 4:1;
                            about 4,820 x 1,205 um at N = 8 and 0.40 mm2 of
                            cells
SRAM                        416.5 x 683.1 um turned R270, 57% of the height;
                            pitch about 603 um, channels about 186 um
north band                  about 400 um: 1,176 met1 and 588 met3 tracks,
                            about 1,550 after the rails
wires at the cut west of    about 630: 414 payload and pass, 128 lane data, 22
the crossbar                header, enables, level and offsets, settings bus;
                            about 41% of the tracks, against an aim of 50%
usable logic per cycle      about 10.5 ns of 12.475 after uncertainty, setup
                            and OCV
repeated wire at ss         about 0.5 ns per mm (to be measured)
longest hops                port to centre 2.4 mm (E2 to E3), centre to lane
                            2.4 mm (E3 to E4 and E4 to E5)
digitizer input             7.5 ns left after the 5.0 ns budget, so the port
                            register sits at the pin
link output                 6.9 ns left after the 5.6 ns budget, so the output
                            register sits at the pin
admission loop slack        at least 1.5 ns at placement, kept for the
                            hysteresis revision
admission peak              2N words in two cycles, one per bank per cycle
==========================  ==================================================

The 400 um band follows from the height left over: 1,205 um less the 683 um
SRAM, its halos and the 100 um south band. At N = 6 the core is only about
1,070 um tall, which leaves about 265 um above rotated SRAMs, so at N = 6 the
SRAMs go unrotated (MX, write port north) in one row. N = 7 needs its band's
track budget checked at trial placement first.

Floorplan
---------

The core is a 4:1 rectangle with its long edges north and south, sized for
46% utilization by the RTL frozen for layout. Its synthesized cells take
296,214 um2 and the eight SRAMs 2,276,308 um2, so the core needs
5,592,439 um2, which at 4:1 is 4,729.7 x 1,182.4 um. Rounded to whole sites
(0.46 um) and rows (2.72 um) the core is 4,729.72 x 1,183.2 um. The margins
are the first whole site and row above 10 um (10.12 and 10.88 um), which gives
a die of 4,749.96 x 1,204.96 um, or 5,723,499 um2. These boxes are fixed
numbers in the floorplan settings, so that a later synthesis change moves
neither the outline nor the pins, and the floorplan check fails when the
netlist needs more than 46% of the core.

The layout holds about 46,000 placed cells besides taps and fill. Synthesis
gives 26,757. Timing repair adds about 15,000 repeaters, most of them in the
north band around the crossbar and admission_control, whose wide selects fan
out to hundreds of mux cells and whose data runs out to lanes up to 2.4 mm
away. The clock trees, port and SRAM data pin buffers, hold buffers, antenna
cells and spares add about 3,000 more.

The digitizer pins run along the north edge in slot order,
slot 0 at the west end, with ``dig_valid`` and ``dig_half`` at the centre, so
that the digitizer's wires stay straight. The link pins sit at the centre of
the south edge. Clocks, resets, fast commands, APB and scan pins are on the
west edge, beside the north band, so that the channel between the west edge
and the first SRAM stays free for that SRAM's write wires. Pins are on met2
or met3.

==============  ===========================================================
band            contents
==============  ===========================================================
north           slot_compare along the edge under its pins, crossbar, prefix
                and admission_control at the centre, config_regs beside
                admission_control, bank_lane above each SRAM
SRAM row        N macros, turned R270, in one row with halos
south           read registers beside each ``dout1``, read buses,
                link_formatter and the output register at the link pins
==============  ===========================================================

Each channel between two SRAMs carries one SRAM's read wires on its west side
and the next SRAM's write wires on its east side, and the channel west of the
first SRAM carries only its write wires. Soft blockages keep filler logic out
of these channels below the lane registers, except for the read register
strips. Spare cells are spread over the die (section Spare cells). Signals use
met1 to met4. met5 carries the power grid only.

Power grid. met1 rails, met4 straps north to south and met5 straps east to
west. The rotated SRAM's ring has its met4 bars running east to west, so met5
straps are laid along those bars with via4 arrays. The grid is fed at the
block's edges, where a chip's grid would join it. The static drop limit is 3%
per rail, with 6 mW for each SRAM added to what its typical Liberty already
charges; this rests on the SRAM's typical-only model and is an estimate.

Clock tree. clk enters on the west edge, in the north-west corner. A trunk
runs east at the pin's height to the middle of the die and then south to the
root of a spine that lies 15 um above the SRAM row. The spine splits in two at
each of three levels and ends in one tap over each lane column, so every path
from the root to a tap has the same cells and the same wire. Trunk and spine
are clkbuf_16 cells at most 1,100 um apart on a rule of double width and
spacing. Every clk sink (register, clock gate or SRAM clock pin) hangs on the
tap of its nearest lane column, and the tree builder builds the tree below
each tap. The gates get their trees first, so that the tree above feeds each
gate early by the delay behind it, and a gate's tree has a buffer at least
every 150 um because the crossbar's payload registers of one slot lie along
the band. The trees below the taps differ in depth, so the quicker taps get a
chain of clkbuf_2 delay cells, sized on global-route parasitics: the middle
columns' trees run round the crossbar and came out up to 0.3 ns later once
routed than placement estimates showed.

The SRAM columns sit on a pitch of 591 um with the middle of the row at
x = 2,375 um, so the spine's nodes are 1,182, 591 and 296 um from their
parents, and the trunk covers 2,750 um. A trunk stage drives about 1 mm of
the wide rule, which keeps its input slew near 0.42 ns at ss, below the
0.6 ns at which the routing stage's slew repair would start to rebuffer it.
Measured on a routed layout of this tree, the trunk takes 0.50 ns per mm at
ss and 0.21 ns per mm at ff. Eight stages lead from the pin to a tap (three
on the trunk, four on the spine and the tap), and four to six levels lie
below a tap, with about 17 sinks per leaf. Port budgets count from the mean
arrival of the clk registers, and the port registers must stay within
0.5 ns of it. The clock's power is aimed at 12.5 mW and its routed skew at
0.35 ns at ss.

Reset tree. The clk reset leaves the synchronizer (``u_clk_reset``) at the
west edge and reaches about 2,860 reset and set pins over the whole die. It is
built like the clock, after placement and before timing repair, and repair
leaves it alone. Two trunks run from the synchronizer's mux, one to a spine
30 um above the SRAM row and one to a spine 30 um below it, each with one
buf_16 node under every lane column, chained from west to east. Beside each
north spine node a column node feeds the north and lane bands and a row node
at mid-row in the channel on the busier side of the SRAM. That row node
feeds its side's read strip band and a second row node across the SRAM,
which feeds the other side's. Each south spine node feeds the south band of
its column. Each band of a column has one driver, which feeds at most six
leaf buffers directly or through branch buffers, and each leaf drives at
most 16 sinks within 250 um. No net of the tree runs much beyond 600 um.

Nothing repairs the tree later, so its drivers are sized on the placement
estimate to 0.5 ns of slew at ss (the leaves to 0.3 ns) and half their
capacitance limit. That leaves a reserve below the routed margins (0.625 ns
at ss on max-RC extraction, 85% of the limit) for the routing and for the
pins that the hysteresis ECO (12 flops) and a metal change (13 flops) add,
at most three of each to a net. The tree is 5 to 13 buffers deep, and its
farthest pins see the release about 5.6 ns after the mux at ss, where the
repair chain of the first 1.2 build was up to 48 buffers deep and left
0.03 ns of recovery slack. The aims are a recovery slack of at least 4.0 ns
at ss and a removal slack of at least 0.1 ns at ff on every clk reset pin,
with the tree's slew and load within the routed margins, and ``make
reset-report`` checks them on every layout. The presetn tree of the bridge
has 25 pins and is left to repair, and the report covers it alike.

Spare cells
-----------

Release 1.2 lays both revisions out again with spare cells across the die, so
that a late change can be made in metal alone. We sized them from the classes
of change that a unit can need late. Each class was written as a gate-level
patch on the spare kinds and run as a dry run (``make spare-dry-runs``) on the
release 1.1 layout, which lists the cells that it asks for and where:

=================================  =====================================  ============================
class                              cells asked for                        where
=================================  =====================================  ============================
field in the link output register  26 mux2, 13 flops behind one gate,     output register, occupancy
(the orbit marker's occupancy)     27 buffers, 2 nor2, 2 nand2, 1 inv     register, middle channel
new 6-bit setting with read-back   6 flops, 6 mux2, 6 a21oi, 7 inv,       settings, bridge
                                   1 nand2
qualifier on a control enable      1 nand2 and 1 inv in each of 8 units   every unit
constant                           1 tie cell                             beside the register
16-bit word across the SRAM row    16 buffers at each end, 16 in the      admission, channel,
                                   channel                                formatter
=================================  =====================================  ============================

The plan follows from that, with the drives that the first layouts showed
to be missing. On the second base-layer build each class is its real
gate-level patch (``tests/cases/spares`` and the marker patch), mapped onto
the candidate base's free spares, routed on global routes and judged at ss by
the slew and load of its changed nets, estimated from max-RC layer values
(``make spare-dry-runs``, limits 0.625 ns and 85% of the load limit). On the
second build's base layers only the constant passes. The marker's estimate
reads 0.802 ns on the net from ``orbit_f`` to its first relay, although its
routed layout keeps every changed net under 0.75 ns on the flow's max-RC
extraction. The long wire and the qualifier are refused, because a drive-2
gate would drive more than 130 um, and the settings field finds no a21oi
within 400 um of the bridge. The shortfalls are named in the release record
(``runs/spares_metal.rst``):

========================  ==========  =========  =========  =================================
class                     longest     worst      worst      result
                          leg (um)    slew (ns)  load
========================  ==========  =========  =========  =================================
marker field              545         0.802      0.53       over the slew limit
constant                  229         0.096      0.00       pass
16-bit word across row    --          --         --         refused: 7 nets from drive 2
qualifier in 8 units      --          --         --         refused: 13 nets from drive 2
6-bit setting             --          --         --         no a21oi within reach of bridge
========================  ==========  =========  =========  =================================

A module of common gates (2 nand2, 2 nor2,
2 inv, 1 a21oi, 1 o21ai, 2 mux2, 1 xor2, 2 buf_4, 1 buf_8, 1 delay cell,
2 diodes and 2 reset flip-flops behind a clock gate, with three tie cells)
stands at 11 places along the south band and at two heights of the north
band, and beside each read strip. Denser clusters stand where the classes
land. A mux2 sits beside each of the 64 link output flops, with a pool of
gates, 16 buf_4 and 4 buf_8 at their centroid. An sdfrtp_4 sits beside each
occupancy bit, on the west side so that it takes no room inside
admission_control, with two clock gates, 4 buf_4, 2 buf_8 and two diodes.
Repeater clusters of 12 buf_4 and 4 buf_8 stand at a quarter, a half and
three quarters of the SRAM row's height in the channels east of SRAMs 2, 3
and 4, so that every long leg across the row starts and ends on a drive of
4 or more, with a repeater at each height. The strip east of
admission_control is kept for the hysteresis ECO, with 16 reset flip-flops
on the loop's own clock tap, more than the 12 that the ECO adds, and the
ECO takes its new flip-flops there. The clusters beside the registers are
placed once global placement has put the registers, and every spare but the
strip is legalized among the placed cells.

Every spare is named ``spare_<cluster>_<n>_<cell>``. A cluster's flip-flops
sit behind clock gates of their own, eight to a gate, whose GATE is tied high
and whose test enable is ``scan_en``. The gate is open, so the flip-flops
clock, shift and are timed in both modes, and a metal change reties GATE to
its load enable, as the orbit marker's snapshot does. A gate tied low would
be taken as off by the timer even in shift, which left the chain links behind
it untimed. The open gates and about 100 more clock sinks cost some tenths of
a milliwatt of clock power. The flip-flops are stitched into the chains like
any flop. Every other input is tied through the cluster's tie cells.
``make spare-report`` counts the free spares by kind within 400 um of each
unit's registers and by cluster, and fails when a unit lacks one of each
common kind; a metal patch takes the nearest free spare of a kind within the
same 400 um.

Timing targets
--------------

Setup at ss, 1.60 V, 100 C with 5% OCV; hold there and at ff. Uncertainty for
setup 0.35 ns on clk and 3 ns on pclk, 50 ps for hold.

==================  ==========  ================================================
port group          clock       delay
==================  ==========  ================================================
``dig_*``           clk         input 5.0 ns
``fc_*``            clk         input 6.2 ns
``apb_*``           pclk        input and output 40 ns
``link_*``          clk         output 5.6 ns
==================  ==========  ================================================

The SRAM address and mask pins carry a 0.04 ns slew limit that no cell meets
at ss. Each address pin is driven by a register of its own in the lane, the
mask pins are tied, and the repair steps read a run-time copy of the Liberty
without that limit. The constraints hold these pins to the design's 0.75 ns
transition limit instead.

Power
-----

Power is judged at tt in the sustained workload, on the routed layout with
its parasitics. The SRAMs take about 84 mW there (Liberty's figure plus the
6 mW each that the grid is sized for), which rests on their typical-only model
and is an estimate. Everything else, the logic, may take at most 60 mW.

Release 1.0 measured 71.55 mW of logic: 28.4 mW in flip-flops, 19.3 mW in
setup and slew repeaters, 16.6 mW in the clock tree and about 7 mW in the
rest. The budget comes from three savings on that layout:

=========================  ========  =======  ==================================================
part                       1.0 mW    budget   how
=========================  ========  =======  ==================================================
flip-flops                 28.4      22.7     the 1,728 threshold copies (5.7 mW) are clocked
                                              only on a write or an apply
clock tree                 16.6      12.5     a designed tree with fewer levels, and no leaves
                                              toggling behind a closed gate
setup and slew repeaters   19.3      12.9     a third cut at the cause, then recovery on paths
                                              with slack
rest                       7.3       7.3      unchanged
sum                        71.6      55.4     4.6 mW of margin under 60 mW
=========================  ========  =======  ==================================================

Only registers that hold for most of the workload get a gate. The threshold
copies of every slot change only on a bus write or at an apply edge. Each
pending copy has its own gate, enabled by the bus write to its channel, so it
needs no hold multiplexer. The active pair is gated by ``apply_armed``, which
is open only from the orbit to the apply edge, and keeps ``apply_now`` as its
load enable on the data side, because ``apply_now`` comes from ``dig_valid``
through the port logic and would miss setup at a gate's early clock. The
settings beside admission_control (watermarks, offsets, control) stay on the
free-running clock, so that a later change finds ungated clock leaves beside
them. Every gate sits behind ``clock_gate``, whose test enable holds it open
in shift, and the reset still sets every bit without a clock. The gates are
also open while the reset is asserted and for one edge after it, and the bus
write data register resets to all ones, so that the copies take their reset
value at that edge.

The admission loop's cone (occupancy, free space, cap, admitted count, drop,
level and write pointer) is kept out of power recovery, and the base keeps at
least 2.0 ns on the loop at ss on sign-off parasitics, so that the hysteresis
revision keeps at least 1.0 ns.

Hysteresis revision
-------------------

Both revisions ship. In the base revision the level follows the occupancy as
above. In the hysteresis revision a 6-bit field HYSTERESIS in
WATERMARK_CONTROL (reserved and reading 0 in the base revision) holds the
level up as the occupancy falls. Let U be the level that the base rule gives
for the new occupancy, and L the current level. When U >= L the level becomes
U. When U < L the level falls to U only once the occupancy is below the
watermark of level L (WM_L) minus HYSTERESIS; otherwise it stays at L. The
difference WM_L - HYSTERESIS is formed signed and one bit wider and is taken
as at least 1. So when HYSTERESIS is at or above WM_L (for example WM1 = 40 and
HYSTERESIS = 63) the level falls only once the FIFO is empty, and no unsigned
wrap can let it fall early. While a crossing starts every second edge the
occupancy stays at 2 or more, so with WM_L - HYSTERESIS at 2 or below the
level holds until the crossings stop.

Note that HYSTERESIS at 0 does not give the base behaviour exactly. When the
new occupancy equals WM_L, the base lets the level fall, because a level
counts the watermarks that the occupancy exceeds, while the revision holds
it, because WM_L is not below itself. WM_L is always the register of level
L, so with watermarks written out of order the hold follows that register
and not the L-th smallest watermark.

Occupancy in the orbit marker
-----------------------------

Release 1.2 ships both revisions with one function change, made in metal
only on each revision's routed layout (the marker revisions). The orbit
marker's bits 28:16, zero until then, carry the FIFO occupancy, so that the
back end's emulator, which replays the occupancy every cycle, gets one
checkpoint per orbit against the concentrator's own figure.

Let ``fc_orbit`` be sampled at edge e. The orbit count rises at edge e+2, and
at that same edge a 13-bit snapshot register in link_formatter,
``orbit_occupancy``, loads O(e+1), the value of the occupancy register after
edge e+1 (section Occupancy and level). A marker carries the count and the
snapshot as they stand in the cycle before it is sent, so the count k always
comes with the occupancy of the orbit sample that made it k. Bit 28 is the
snapshot's top bit and bits 31:29 keep the type 3'b100 whatever the
occupancy. Markers stay outside the CRC, and a receiver that ignores bits
28:16 reads the same packets, counts and parities as before. Note that the
snapshot's reset cannot be seen at the ports: after ``rst_n`` no marker is
pending, and only an orbit makes one pending, which loads the snapshot too.

=====================================  ======================================
case                                   marker
=====================================  ======================================
a second ``fc_orbit`` while a marker   one marker, with the later count and
is pending                             the later snapshot, both of the later
                                       sample
``fc_orbit`` whose count rises at the  the marker sent carries the old count
edge that sends a marker               and the old snapshot; a new marker is
                                       left pending with the new pair
``fc_orbit`` in the first cycles       ``rst_n`` clears the snapshot with the
after ``rst_n`` releases               count, and a sample ignored under
                                       reset loads nothing; the first sample
                                       taken loads O(e+1) as above, which is
                                       0 until a crossing has been admitted
O(e+1) = 0                             bits 28:16 zero, the word of the base
                                       layers
full FIFO (4,096 words)                13'h1000: bit 28 set, bits 27:16 zero,
                                       type field unchanged
``fc_orbit`` while a packet goes out   the marker waits for the packet's CRC
                                       word and keeps the snapshot of its
                                       sample, not the occupancy of the cycle
                                       in which it is sent
=====================================  ======================================

The RTL, model and bench of the change stand as patches beside those of the
hysteresis revision (section Hysteresis revision). The base marker revision
applies the marker patch to the base sources; the hysteresis marker revision
applies the hysteresis patch first and the marker patch on top of it.
