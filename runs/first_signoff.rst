First whole sign-off run
========================

The first routed layout (RTL of b6d60bf, flow of 934b623) went through the
whole sign-off command in both modes and at the ss, tt and ff corners:
``signoff run signoff/concentrator.toml``, 55 minutes in all, most of it
KLayout's DRC, which ran beside the other checks. Verdict: SIGNOFF FAIL, 26 checks passed,
four failed.

Lines from the report::

    PASS  crossings    8 of 8 items passed, 132 s
    PASS  equiv        6 of 6 items passed, 150 s
    PASS  electrical   19 of 19 items passed, 226 s
    PASS  slack        45 of 45 items passed, 232 s
    PASS  gatesim      22 of 22 items passed, 342 s
    PASS  clocks       16 of 16 items passed, 723 s
    PASS  ir           2 of 2 items passed, 751 s
    PASS  routing      6 of 6 items passed, 794 s
    PASS  lvs          10 of 10 items passed, 1611 s
    FAIL  structure    4 of 6 items passed, 47 s
            fail constant_output: 16 constant outputs not listed under [[allow]] ...: apb_prdata[16] ...
            fail unread_input: 19 unread inputs not listed under [[allow]] ...: apb_pwdata[13] ...
    FAIL  antenna      0 of 1 items passed, 216 s
            fail nets: 2 nets break an antenna rule: net24740 on met4 at g_lane[0].u_lane.u_sram.u_macro/din0[3]
                  (ratio 3206.80, at most 400.00), net455 on met4 at g_lane[0].u_lane.u_sram.u_macro/din0[12] (ratio 2990.67, ...)
    FAIL  drc          3 of 5 items passed, 3300 s
            fail rule/ct.1_b: 128 of 'ct.1_b : maximum length of mcon : 0.17um' ...
            fail rule/npc.2: 12 of 'npc.2 : min. npc spacing, should be manually merged if less than : 0.27um' ...
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for concentrator: run once with --record, and commit it

=============================  =================  =====================
figure                         value              limit
=============================  =================  =====================
setup slack, func, ss          +0.326 ns          0
setup slack, shift, ss         +1.756 ns          0
hold slack, ff (both modes)    +0.128 ns          0
clock latency, ss              5.75 ns            --
clock skew, ss                 0.589 ns           --
port registers from the mean   0.287 ns           0.5 ns
clock slew                     115 ps             150 ps
power, workload                155.6 mW           -- (estimate)
static IR drop                 2.51% (45.1 mV)    3% (estimate)
placed cells                   45,407             68,000
utilization                    50.4%              --
router violations              0                  0
DRC violations                 140                0
lines and branches covered     100% and 100%      90%
mutants caught                 30 of 30, 17 of    26 of 30, 14 of 20
                               20 in control
=============================  =================  =====================

Power and IR drop rest on the SRAM's typical-only model with 6 mW added to
each macro, so both are estimates.

Causes and what follows.

* structure. No register in the map is wider than 16 bits and no writable
  field reaches above bit 12, so ``apb_prdata[31:16]`` are constant and
  ``apb_pwdata[31:13]`` are unread, as the interface document says. They are
  now listed under ``[[allow]]`` with that reason.
* antenna. Both nets run on met4 into din0 pins of lane 0's SRAM, whose pins
  are on met4 with a gate area of 0.06 um2. The side-area ratio of the met4
  wire is 3,207 and 2,991 against 400. The flow's own antenna check passed
  these nets, so the router never cured them. A diode at each such SRAM pin,
  or a layer limit on these nets, is the next thing to try.
* drc ct.1_b. All 128 markers lie on sdfstp scan flops (112 sdfstp_1, 16
  sdfstp_2), the flops with an asynchronous set that hold the thresholds'
  reset value of 0xFFF. The router's li1-to-met1 via overlaps one of the
  cell's own mcons by about 0.13 um, and the merged cut is 0.30 um long. The
  router's checker does not see the cell's mcons.
* drc npc.2. All 12 markers are an and2_0 abutting a decap filler.
* record. The figures were written with ``--record`` afterwards.

The misses stand in ``signoff/pending`` with these figures. Not judged in
this run: DRC density, and the inside of the SRAM macros (the kit's).
