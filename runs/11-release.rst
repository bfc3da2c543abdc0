Release 1.0 from a clean checkout
=================================

Release 1.0 is commit ``f7304ee``. ``make signoff`` was started once in a
fresh clone of that commit, beside the project lock, with an empty build
folder. It synthesized the RTL of all three revisions, ran the layout flow
of the block to GDS, made both ECO revisions on the routed databases, ran
the sign-off of each revision at the release bars (``--release``, nothing
open), the clock reports and hand-off views of all three, and the project's
own checks with their cases. It took 45 min 45 s on 8 cores and ended::

   SIGNOFF PASS pdaf: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS pdaf_eco1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS pdaf_eco2: 31 passed; not applicable: rebuilt, levels, faults
   24 passed, 0 failed

The steps were route, equivalence, power-sources, signoff, four-state,
turnaround, floorplan, floorplan-routed, scan-shift, clock-report, eco1,
eco2, signoff-eco1, signoff-eco2, frozen-layout-eco1, frozen-layout-eco2,
floorplan-routed-eco1, floorplan-routed-eco2, scan-shift-eco1,
scan-shift-eco2, clock-report-eco1, clock-report-eco2, views (all three
revisions) and check-cases.

The release runs compared their figures with ``runs/signoff.csv`` and found
them within 2%; they were equal to the recording runs (setup +0.602,
+0.521 and +0.505 ns, hold +0.071 ns, 85.6, 85.7 and 85.7 mW). The clock
reports gave the same figures as in the working build, and both ECO
revisions' LEF abstracts were equal to the block's in header, pins and
obstructions. Each timing view agreed with flat timing of its routed layout
within 0.007 ns at every corner. The regenerated feed points were equal to
the committed ones, and the clone's tree stayed clean.

Not covered by these runs: the turnaround unit test runs on the frozen RTL
only, and the two clock targets of the plan that ``signoff/pending`` lists
(``clk_core`` skew 0.264 against 0.20 ns and latency 3.631 against 3.5 ns
at the slow corner) stay open. They are the project's own targets and no
sign-off check fails on them.
