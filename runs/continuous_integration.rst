Continuous integration
======================

``bash .ci/run`` on a clean clone of 9c8c8ef, with an empty build folder,
HOME unset (the script makes an empty one) and 8 threads, on this project's
15-core machine, with nothing else running: 11 passed, 0 failed, 8 min 47 s
in all.

====================  ========  ==================================================
step                  time (s)  what it runs
====================  ========  ==================================================
function              161       the test command: lock, design, bench, coverage,
                                mutants of ``signoff/concentrator.toml``
trace                 2         admission trace on the RTL
flow                  17        ``make ci-flow``: synthesis through global
                                placement and scan stitching, with its checks
equiv                 14        ``make equiv-synth equiv``
eco-function          86        ``make eco-src``; lock, design, bench of
                                ``signoff/concentrator_eco.toml``
eco-trace             1         admission trace on the revision's RTL
metal-function        53        ``make metal-src``; lock, design, bench of
                                ``signoff/concentrator_metal.toml``
metal-trace           2         admission trace on the base marker RTL
eco-metal-function    93        ``make eco-metal-src``; lock, design, bench of
                                ``signoff/concentrator_eco_metal.toml``
eco-metal-trace       1         admission trace on the revision's marker RTL
early                 94        early sign-off on the stitched placement
====================  ========  ==================================================

The four marker steps take 149 s of the 526 s. The CI host reported 843 s
for the seven earlier steps on the landing before them, which ran in about
375 s here, so the whole script may take about 1,200 s there (an estimate
from that ratio, not a run).

The marker benches check bits 28:16 of every orbit marker against the
occupancy that the model gives (specification, section Occupancy in the
orbit marker); the admission trace compares the admission registers with the
model and does not read the link.

Seen failing
------------

Two scratch branches, not landed, each one change on top of the same
``.ci/run``, whole script on a clean clone (the two ran at the same time,
so their times are not comparable with the table):

* ``rtl/link_formatter.sv`` writing the base marker word with ``13'b0`` in
  place of ``13'd0``, the same function with the marker patch's context gone:
  7 passed, 4 failed. metal-function, metal-trace, eco-metal-function and
  eco-metal-trace fail because hunk 4 of ``eco/marker_rtl.patch`` does not
  apply; the base and revision steps pass.
* ``eco/marker_rtl.patch`` loading the snapshot with ``occupancy + 1``:
  9 passed, 2 failed. Both marker benches fail on all 12 runs ("orbit marker
  occupancy, 0 words expected"); the two marker traces pass, as they do not
  read the link.
