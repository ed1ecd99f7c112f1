Runs
====

One row for each run that decided something. Slacks are at ss 1.60 V 100 C
with 5% derates, from placement parasitics and ideal clocks until a clock
tree exists. Hold is at ff. Overflow is the global route's count of gcell
edges above the adjusted capacity, with ROUTE_ADJUST in effect. Where a
second figure follows the slash, it counts the edges above the raw tracks,
with no adjustment. Area is the movable instance area that the detailed
placer reports.

==================  ========  ============  ======  =======  =====  ========  ===  ==========  ===========================
run                 commit    stage         WNS     TNS      hold   overflow  DRC  area (um2)  record
==================  ========  ============  ======  =======  =====  ========  ===  ==========  ===========================
N = 6 trial         0c6fa90   placement     +2.80   0.00     +0.05  --        --   410,105     bank_count.rst
N = 7 trial         0c6fa90   placement     +1.79   0.00     +0.05  --        --   438,207     bank_count.rst
N = 8 trial         0c6fa90   placement     +2.51   0.00     +0.05  --        --   448,261     bank_count.rst
N = 10 trial        0c6fa90   placement     +2.04   0.00     +0.04  --        --   474,626     bank_count.rst
N = 8 placement     b6d60bf   placement     +2.34   0.00     +0.06  15,817    --   447,398     trial_placement.rst
N = 8 first route   934b623   signoff       +0.33   0.00     +0.13  18,038    140  492,357     first_signoff.rst
N = 8 second route  4d5be40   route         +0.20   0.00     +0.08  --        0    --          second_route.rst
N = 8 antenna ECO   c401115   ECO, signoff  +0.18   0.00     +0.10  --        0    493,722     second_route.rst
N = 8 third route   f5a8c3d   signoff       +0.27   0.00     +0.12  --        0    511,290     third_route.rst
N = 8 SRAM clocks   9278726   signoff       +0.27   0.00     +0.10  --        0    511,352     third_route.rst
N = 8 NDR on tree   b2daf11+  route         +0.53   0.00     -0.11  --        0    --          closure_layout.rst
N = 8 data buffers  b2daf11   signoff       +0.22   0.00     +0.15  --        0    504,190     closure_layout.rst
hysteresis ECO      970833a   signoff       +0.12   0.00     +0.14  --        0    516,898     hysteresis_eco.rst
ECO, leaf flops     a2cc5cb   signoff       +0.18   0.00     +0.15  --        0    514,370     hysteresis_eco.rst
release 1.0 base    47231de   release       +0.22   0.00     +0.15  18,736/0  0    504,190     release_1.0.rst
release 1.0 ECO     47231de   release       +0.18   0.00     +0.15  0/0       0    514,370     release_1.0.rst
threshold gates     867aa2d   antenna_eco   +1.18   0.00     +0.12  16,993/0  --   --          power_recovery.rst
payload held        c03fed0   signoff part  +0.39   0.00     +0.14  --        --   516,650     power_recovery.rst
release 1.1 base    8c3bc2f   release       +0.43   0.00     +0.14  16,465/0  0    523,851     release_1.1.rst
release 1.1 ECO     8c3bc2f   release       +0.42   0.00     +0.14  0/0       0    532,034     release_1.1.rst
1.2 fixed modules   9a60489+  global route  -0.94   --       --     --        --   --          spares_metal.rst
1.2 base layers     8a6843b   signoff       +0.11   0.00     +0.10  16,538/0  0    --          spares_metal.rst
1.2 revision        8a6843b   signoff       +0.09   0.00     +0.09  --        0    --          spares_metal.rst
1.2 revision, leaf  e197e2e   signoff       +0.08   0.00     +0.09  --        0    --          spares_metal.rst
1.2 base marker     8a6843b   signoff       +0.11   0.00     +0.10  --        0    --          spares_metal.rst
1.2 revision mark.  e197e2e   signoff part  +0.08   0.00     +0.09  --        --   --          spares_metal.rst
1.2 ungated spares  8a6843b+  antenna_eco   -0.03   -0.05    +0.13  --        --   --          spares_metal.rst
1.2b tree, gates    56bc225   antenna_eco   +0.39   0.00     +0.15  --        0    --          spares_metal.rst
1.2b loop margin    f62d347   antenna_eco   +0.04   0.00     +0.13  --        0    --          spares_metal.rst
1.2b weak buffers   bafaa70   signoff part  +0.63   0.00     +0.11  --        --   --          spares_metal.rst
1.2b rev. of it     bafaa70   antenna_eco   -0.05   -0.05    +0.13  --        0    --          spares_metal.rst
1.2b restored       da8309f   antenna_eco   +0.71   0.00     +0.13  --        0    --          spares_metal.rst
1.2b row nodes      c53e782   signoff part  +0.19   0.00     +0.13  23,318/0  --   --          spares_metal.rst
1.2b rev. of it     c53e782   signoff part  +0.20   0.00     +0.10  --        --   --          spares_metal.rst
release 1.2 base    0f8dd87   release       +0.19   0.00     +0.13  23,318/0  0    543,927     release_1.2.rst
release 1.2 ECO     0f8dd87   release       +0.20   0.00     +0.10  0/0       0    557,151     release_1.2.rst
1.2 base marker     72edb0a   release       +0.19   0.00     +0.12  --        0    543,927     release_1.2.rst
1.2 ECO marker      72edb0a   release       +0.19   0.00     +0.10  --        0    557,151     release_1.2.rst
ECO marker tap      a32d0ed   metal         --      --       --     --        --   --          spares_metal.rst
==================  ========  ============  ======  =======  =====  ========  ===  ==========  ===========================

The two release 1.0 figures come from ``make route-overflow`` on the saved
databases of that build, the base's global_route stage and the revision's
ECO stage, whose incremental global route is its last. The reports
(``global_route.overflow.txt`` and ``eco.overflow.txt``) split them by layer.
On the base, met1 holds 11,639 of the 18,736 edges and met3 6,213, and no
layer has an edge above its raw tracks. The ECO's session cuts the layers by
ROUTE_ADJUST but sets no met4 strips at the SRAM data pins. Note that the
grid of a later session shows no overflow on the base either (the database
of its route stage gives 0/0), so the revision's 0 does not mean that the
crossbar is less crowded. The figures of the N = 8 placement and the first
route are from their logs. The databases of the other runs are gone, so
their overflow stays "--". From release 1.1 on, the global_route stage
writes its own overflow report, and the figures of the threshold-gate run
and of release 1.1 come from those reports (for the revision, from ``make
route-overflow`` in the release run). The run marked "signoff part" is a
sign-off run of the timing, clock, electrical, placement, routing,
antenna and power checks alone.

``signoff.csv`` is written by the sign-off command's ``--record`` and holds
the figures that its record check compares.

The release 1.2 rows come from the release runs: the base layers and the
revision from ``make signoff`` on a clean clone of 0f8dd87, the marker
layouts from their whole runs on a clean clone of 72edb0a (the same
layouts). The row of the marker tap is the revision's marker change made
again with ``METAL_SNAPSHOT_TAP=buffer``; it was judged by its loop on the
flow's max-RC extraction and not signed off.

``continuous_integration.rst`` gives the steps of ``.ci/run`` with their
times on a clean clone, and the scratch branches on which the marker
revisions' steps were seen failing.
