Hysteresis revision
===================

The hysteresis revision adds the field HYSTERESIS (WATERMARK_CONTROL, bits
5:0) and the level hold of the Concentrator specification, section
Hysteresis revision. It is kept as patches on the base. The build copies
``rtl/``, ``model/`` and ``tb/`` to ``build/eco/src/`` and applies
``rtl.patch`` and then ``bench.patch``, and ``design.json`` here names the
files of that copy.

Testbench
---------

The model gets the field with a pending and an active copy, both cleared by
``rst_n``, and the hold rule. Its ports are unchanged, so the admission trace
runs on it as before (22,962 workload edges match on the revision RTL). Note
that with the field at 0 it is not the base model, because it holds the level
while the occupancy equals WM_L. Run with the base RTL and the base bench,
the revised model fails ten of the twelve base runs, mostly on header levels.

In every run of the revision the bench also works out the level rule itself,
at every edge, from the model's occupancy and level. It takes the settings
from the model's write port and finds the apply edges from the orbits and
crossing starts at the ports, and it fails the run when the model's level
differs. The RTL is compared with the model through the frames, where each
header carries the level its crossing started with, and through STATUS
reads.

The new parts run alone with ``+test=NAME``, all eight with
``+test=hysteresis``, or after any other test with the plusarg
``+hysteresis``. The occupancy is steered with full crossings, crossings of
three cells and bare headers, so it can be held at a level or walked down a
word every few edges.

==============  ============================================================
part            what it checks
==============  ============================================================
hold_fall       Watermarks 300/600/900 with HYSTERESIS 37 and 0,
                1000/1400/1800 with 63, 250/262/274 with 40 and a random
                ordered set with 8 to 62. The FIFO fills to level 3 and then
                empties at a word per three edges. Each fall must come at
                the first occupancy below WM_L - HYSTERESIS and go to the
                level the watermarks give (3 to 0 at once for 250/262/274),
                and every level must show held in some header. At 0 the
                occupancy first hovers on each watermark for 600 edges, so
                that the one-word hold at WM_L shows in headers.
empty_fall      WATERMARK1 = 40 with HYSTERESIS 63, 40, 41, 39 (bound 1) and
                30 (bound 10). With bound 1 the level must hold while the
                FIFO holds a word and fall at the edge that empties it.
                Some 56 to 96 headers per case carry the held level 1 below
                WATERMARK1.
field_apply     Level 1 held at about 272 words with 63 active. A write of 0
                (then 20) reads back at once and does not act. With
                ``fc_orbit`` on the A half of crossing K at edge e the apply
                edge is e+2 (K+1 starts), and on its B half it is e+3 (K+2
                starts). The level after the apply edge must still be 1 and
                one edge later 0. The header of the crossing that starts two
                edges after the apply edge must carry level 1, and the one
                four edges after it level 0.
field_reset     ``presetn`` alone with 45 active and 12 pending: the field
                reads 12, the level stays held, and the next orbit applies
                12, which lets the level fall one edge after the apply edge.
                ``rst_n`` alone with the same values: the field reads 0, and
                once the thresholds, offsets and watermarks (not the field)
                are written again the level falls at 298 or 299 words
                (bound 300).
field_readback  Eleven writes, among them 0x40, 0xFFFFFFFF, 0xFFFFFFC0 and
                four random words, each read back as bits 5:0 alone. An
                unaligned write (0x21E) ends with PSLVERR and changes
                nothing.
field_random    Six fill and drain rounds with watermarks in order, out of
                order or random, and a random word written to the field at
                each orbit.
full_hold       The FIFO is kept full with full crossings at level L (1, 2
                and 3) and WM_L is raised from 3000 to 4096, 4100 and 4120
                with HYSTERESIS 40, 63 and 63. The new WM_L is not below any
                occupancy, but every crossing cut to the free space leaves
                SIZE - 2 or SIZE words, which is within the band, so the level
                must stay at L for the 300 edges that follow (about 170 of
                them at a cut crossing). Every header stored after the apply
                must carry L, and once the FIFO drains each fall must come at
                its bound.
mark_raise      The level is at L (1, 2, 3, then 2 again) at about 1,100 words
                and WM_L is written as the occupancy plus 1024 plus half the
                field (63, 40, 63, 63). One edge after the apply edge the
                remaining occupancy must lie 1024 to 1024 + HYSTERESIS below
                WM_L, no crossing is stored there, and the level must already
                be L - 1. The header of the crossing that starts two edges
                after the apply edge must carry L and the one four edges after
                it L - 1.
==============  ============================================================

An example from the folded run, field_apply with the orbit on an A half::

    orbit at edge 66007, apply edge 66009, crossing 1693 from edge 66011
    carries level 1, crossing 1694 from edge 66013 level 0

The last two parts reach hold decisions that steady traffic never makes.
When the FIFO is full, the admission cuts a crossing to the free space and
the new occupancy is SIZE less the drain (4094 or 4096). For the level to
fall at such a crossing, WM_L would have to be 4095 with the field at 0, and
the level would have to be at L on exactly 4095 words. With that watermark
the level reaches L only at 4096 words, and a full FIFO drains 0 or 2 words
an edge, so that state never comes. full_hold takes the other side of the
compare instead. WM_L is raised above SIZE at an apply edge, so that the rule
holds the level at every cut crossing, where a WM_L read 1024 higher would
let it fall.

mark_raise needs a gap of more than 1024 words between WM_L and the
occupancy while the level is still L. The occupancy moves at most two words
an edge, so only an apply edge can open such a gap, and the edge after it
stores no crossing while crossings start every second edge. In the folded run::

    mark_raise level 2 hysteresis 40: watermark 2147, apply edge 109404,
    occupancy 1097 after it and 1097 one edge later (gap 1050)
    mark_raise level 2 hysteresis 40: crossing 3817 carries level 2,
    crossing 3818 level 1

field_random now ends with one empty crossing when an orbit is still armed,
because every later setting write would wait for that apply.

The bench allows twelve runs, so ``+test=random +seed=10`` becomes
``+test=random +seed=10 +hysteresis``. The random test runs first, exactly as
alone, because the parts draw nothing from the seed's streams until it ends
(at edge 37,782 in both runs). The first part then starts from a reset of
both domains. The other eleven runs are the base runs unchanged.

On the revision every base run passes, with the revision's model and bench
(sign-off bench item, the twelve base plusargs). Nine of them leave the field
at 0. The settings run (seed 7) and the two random runs (seeds 9 and 10)
write WATERMARK_CONTROL at random, which the base ignores, so on the
revision they run with a nonzero field for part of the time (22,662, 16,862
and 30,740 edges).

==========================================  ==================================
run                                         result
==========================================  ==================================
revision runs (``design.json`` here)        12 of 12 pass, link_busy_permille
                                            1000, 22.0 s of simulation in all
base runs on the revision                   12 of 12 pass
folded run                                  115,489 edges, 4.8 s
parts, seeds 1 to 14                        all pass
folded run through ``tools/simulate.sh``    passes
admission trace on the revision             22,962 edges match
==========================================  ==================================

We planted bugs in copies of the patched RTL and ran every part on each. All
eight parts fail on the unpatched base RTL, which reads the field as 0 and never
holds a level, and so does the folded run in the sign-off bench item (at edge
7,038, on a read of the field).

=================  ==========================================================
planted bug        caught by
=================  ==========================================================
unsigned bound     The bound is formed in 13 bits and wraps when HYSTERESIS
                   is above WM_L. empty_fall fails, with headers at 1 to 40
                   words carrying level 0 where the model holds 1 (237 frame
                   mismatches). In the sign-off bench item the folded run
                   fails at edge 60,950.
<= for <           The level falls when the occupancy equals the bound.
                   hold_fall (53 frame mismatches), empty_fall, field_reset
                   and field_random fail. In the folded run the random part
                   fails first, at edge 7,187, because seed 10 writes
                   HYSTERESIS 33.
no floor           The bound is not raised to 1. empty_fall fails, with the
                   level left at 1 on an empty FIFO.
pending kept       ``rst_n`` leaves the pending copy. field_reset fails, with
                   the field reading 0xC after the reset.
reads active       The field reads back from the active copy. field_readback,
                   field_apply and field_reset fail.
no apply           The active copy follows the pending one at every edge.
                   field_apply fails, with header levels 0 and 0 where 1 and
                   0 are due, and so does field_reset.
cut compare        Bit 10 of WM_L is inverted in the hold compare of a
                   crossing cut to the free space (sign-off mutant 3 does
                   this for WM1). full_hold fails at each level, with STATUS
                   reading L - 1 where the model holds L and the headers
                   after it mismatching. The folded run fails too.
gap bit 10         Bit 10 of the gap of WM_L is taken as 0 in the hold
                   compare of the remaining occupancy (sign-off mutant 28
                   does this for WM2). mark_raise fails at each level, with
                   header levels L and L where L and L - 1 are due. The
                   folded run fails too.
active kept        ``rst_n`` leaves the active copy. Not caught.
=================  ==========================================================

The last one cannot be seen at the ports. After ``rst_n`` every threshold is
0xFFF and every watermark is at its reset value, so no channel passes and the
level stays 0 until the first apply, and that apply loads the pending copy,
which ``rst_n`` did clear, into the active one. The bench does not time a
field write that lands on the apply edge itself, because the access edge of
an APB write cannot be placed from the ports. The parts were run at N = 8
only and on the RTL only.

Sign-off mutants
----------------

The sign-off mutant check on the revision catches all 30 mutants of the
full draw, among them mutants 3 and 28, which survived before full_hold and
mark_raise were added. Both are caught by the folded run. The control draw
is unchanged, with 18 caught, 2 equivalent and 2 surviving (103 and 105 in the draw of release 1.1).

======  =============================================  ======================
mutant  change                                         status
======  =============================================  ======================
3       ``watermark[10]`` inverted in the cut          caught (was survived)
        crossing hold compare
28      ``gap[24]`` stuck at 0 in the remaining        caught (was survived)
        occupancy hold compare
103     ``e3_start`` inverted as the load condition    survived (control)
        of ``header_number``
105     ``request_load`` stuck at 1 in the APB         survived (control)
        bridge, load of ``held_addr``
======  =============================================  ======================

Mutants 103 and 105 are in base logic that the revision does not touch,
and the base's own mutant check leaves them too (there as 102 and 104). We
see no port behaviour that could show either of them.

* Mutant 103 loads ``header_number`` at every edge except the one that
  should load it. ``crossing_number`` only changes at the E1 edge of a
  crossing and crossings start at least two edges apart, so the value held
  after that edge (taken one edge earlier) is still the number of the
  crossing being admitted. The register is read only at the admission edge,
  so every header carries the right number.
* Mutant 105 lets ``held_addr`` follow ``apb_paddr`` at every pclk edge. The
  master holds the address from the setup phase until the transfer ends, and
  the clk side takes the held address within a few clk cycles of the
  synchronized request, long before the next pclk edge (100 ns against
  12.475 ns). A difference would need the address to change within that
  window, which APB does not allow and which the bench cannot place.

Orbit marker occupancy in metal
-------------------------------

The marker change of release 1.2 stands beside the hysteresis patches:
``marker_rtl.patch`` adds ``orbit_occupancy`` to link_formatter,
``marker_model.patch`` and ``marker_bench.patch`` carry it into the model
and the bench (``tb/README.rst``, section Orbit marker occupancy). The base
marker revision applies them to the base sources (``make metal-src``), and
the hysteresis marker revision applies the hysteresis patches first and the
marker patches on top (``make eco-metal-src``); ``metal_design.json`` and
``eco_metal_design.json`` describe the two.

In the layout the change is ``marker_gates.tcl``, a gate-level patch on the
spare kinds that ``flow/metal_patch.tcl`` maps onto free spares of each
revision's routed database: a spare flop beside each occupancy bit holds
the snapshot, its module gate opens on ``orbit_f``, and a mux beside each
output register bit of the marker's field puts the snapshot in when the slot
carries a marker, selected by two nand2 from the framing registers. The old
D input of those bits is 0 whenever the mux selects the snapshot, because a
marker's bits 28:16 were zero, so the mux stands in for an OR. Every wire
that crosses the SRAM row starts and ends on a spare of drive 4 or more and
takes a buffer at each of the three repeater heights of the middle channel.
The enable and the two selects reach their loads through buffers, and
drive-2 gates make only the selects beside the framing registers. The
mapping refuses a changed net of more than 130 um from a drive-2 gate.
Equivalence of each marker layout's netlist with its resynthesized RTL is
sign-off's equiv check.
