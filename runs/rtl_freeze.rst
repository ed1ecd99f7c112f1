RTL freeze
==========

The RTL is frozen at commit b6d60bf, with N_BANKS = 8. The first routed
layout built from it has 45,407 placed cells (26,759 synthesized) and passed
26 of the 30 checks of the first whole sign-off run, including the bench,
gate-level simulation, coverage, mutants, equivalence, crossings and timing
in both modes at every corner (see the first sign-off run record).

The runs since the trial netlist called for one RTL change: STATUS bit 8
showed an armed apply one edge late, which the bench's armed run caught
(b6d60bf). Nothing in the first whole sign-off run asks for another: the
structure misses are register-map bits that the interface leaves unused, and
the antenna and DRC misses are layout faults.

From here on an RTL change needs a reason from a report, a review or a
failing test, and coverage (90% of lines and branches) runs in continuous
integration with the bench and the mutants.
