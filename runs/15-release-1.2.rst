Release 1.2 from a clean checkout
=================================

Release 1.2 is commit ``ead5f13``. ``make signoff`` was started once in a
fresh clone of that commit, beside the project lock, with an empty build
folder. It built the block, its three ECO revisions and the speed grade
``pdaf_100`` from their sources to GDS, ran the sign-off of each at the
release bars (``--release``, nothing open) and the project's own checks of
each, and built the hand-off views of all five. It took 104 min 23 s on 8
cores and ended::

   SIGNOFF PASS pdaf: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS pdaf_eco1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS pdaf_eco2: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS pdaf_eco1_metal: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS pdaf_100: 31 passed; not applicable: rebuilt, levels, faults
   47 passed, 0 failed

The steps of release 1.1 ran as before, and the speed grade added pdaf_100
(layout and equivalence of the routed netlist), power-sources-pdaf_100,
signoff-pdaf_100, turnaround-pdaf_100 (with the unit tests of the minimum
search and the loop's products), four-state-pdaf_100, floorplan-pdaf_100,
floorplan-routed-pdaf_100, scan-shift-pdaf_100, clock-report-pdaf_100 and
reset-order-pdaf_100. The check cases now include the minimum search's and
the loop gain's.

The block's routed DEF and the speed grade's were byte for byte those of the
working build, and the release runs found every figure equal to
``runs/signoff.csv``: setup +0.411, +0.409, +0.407 and +0.284 ns and hold
+0.074 ns for the four released revisions, as in release 1.1, and for
``pdaf_100`` setup +0.565 ns, hold +0.083 ns, 103.0 mW and 0.44% of IR drop.
The clock report of the speed grade gave the recording figures (skew
0.214 ns, 0.079 ns fast, latency 3.332 ns). Its LEF abstract equals the
block's in header, pins and obstructions, with the pins' antenna figures of
its own wiring. Its timing views were at most 0.0014 ns optimistic against
flat timing of its routed layout, within the 0.002 ns allowed. The clone's tree stayed clean, so the feed points written
from the routed straps equal the committed ones.

Sign-off's RTL check left compare points to random cycles in every released
revision, all in registers behind products and sums of several terms:

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Revision
     - Left to random cycles
     - First of them
   * - ``pdaf``
     - 391 of 24,225
     - ``u_convolver.partial_a[10]``
   * - ``pdaf_eco1``
     - 390 of 24,225
     - ``u_convolver.partial_a[10]``
   * - ``pdaf_eco2``
     - 395 of 24,243
     - ``u_convolver.partial_a[10]``
   * - ``pdaf_eco1_metal``
     - 392 of 24,225
     - ``u_convolver.partial_a[10]``
   * - ``pdaf_100``
     - none of 24,240
     -

Each of those points passed 64 random runs of 20,000 cycles. The count moves
between runs of the check on the same netlist, since the proof stops at a
fixed effort per point: 181 for ``pdaf`` in a run of this release's work,
and 182 for ``pdaf_eco1`` in an earlier clean run of commit ``b0741ea``.

That earlier run, of the sources before the speed grade's tree was built
from ``buf`` cells, passed all 47 steps in 97 min 23 s as well, with the
speed grade at its run 3 figures (setup +0.427 ns, hold +0.090 ns).

Not covered by these runs: the clock plan's targets that
``signoff/pending`` lists for the block and the speed grade stay open. They
are the project's own targets and no sign-off check fails on them. The open
cases of the spare plan's review (49, 50 and 56) and of the speed grade's
review (69) are not run.
