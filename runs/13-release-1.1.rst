Release 1.1 from a clean checkout
=================================

Release 1.1 is commit ``300401c``. ``make signoff`` was started once in a
fresh clone of that commit, beside the project lock, with an empty build
folder. It synthesized the RTL of all revisions and ran the layout flow of
the block with its spares to GDS. It made ``pdaf_eco1`` and ``pdaf_eco2``
on the routed databases and ``pdaf_eco1_metal`` on the block's in metal
alone. It then ran the sign-off of each revision at the release bars
(``--release``, nothing open), the turnaround and reset-order checks of
each revision, the clock reports, worst paths and hand-off views of all
four, and the project's own checks with their cases. It took 65 min 21 s
on 8 cores and ended::

   SIGNOFF PASS pdaf: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS pdaf_eco1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS pdaf_eco2: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS pdaf_eco1_metal: 31 passed; not applicable: rebuilt, levels, faults
   37 passed, 0 failed

The steps were route, equivalence, power-sources, signoff, reset-order,
four-state, turnaround, floorplan, floorplan-routed, scan-shift and
clock-report for the block. For the revisions they were turnaround-eco1,
turnaround-eco2, then eco1, eco2 and eco1_metal with their sign-off,
frozen-layout, floorplan-routed, scan-shift, clock-report and reset-order
steps. The run ended with worst-paths, views (all four revisions) and
check-cases.

The release runs compared their figures with ``runs/signoff.csv`` and found
each equal to the recording runs of commit ``9fbffed``: setup +0.411,
+0.409, +0.407 and +0.284 ns, hold +0.074 ns, and 84.4 to 84.5 mW. The ECOs
changed 194 and 207 cells against bounds of 636 and 637, and the
metal-only revision changed none. The clock reports gave the same figures
as in the working build. The three ECO revisions' LEF abstracts were equal
to the block's in header, pins and obstructions. Every timing view was at
most 0.0004 ns optimistic against flat timing of its routed layout, within
the 0.002 ns that the comparison allows. The clone's tree stayed clean.

Not covered by these runs: the two clock targets of the plan that
``signoff/pending`` lists (``clk_core`` skew 0.314 against 0.20 ns and
latency 3.502 against 3.5 ns at the slow corner) stay open. They are the
project's own targets and no sign-off check fails on them. The open cases of
the review of the spare plan (design review cases 49, 50 and 56) are not
run.
