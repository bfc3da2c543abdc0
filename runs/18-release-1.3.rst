Release 1.3 from a clean checkout
=================================

Release 1.3 is commit ``e9703ca``. ``make signoff`` was started once in a
fresh clone of that commit, beside the project lock, with an empty build
folder. It built the block, its three ECO revisions, the speed grade
``pdaf_100`` and the low-power revision ``pdaf_lp`` from their sources to
GDS, ran the sign-off of each at the release bars (``--release``, nothing
open) and the project's own checks of each, and built the hand-off views of
all six. It took 110 min 56 s on 8 cores and ended::

   SIGNOFF PASS pdaf: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS pdaf_eco1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS pdaf_eco2: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS pdaf_eco1_metal: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS pdaf_100: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS pdaf_lp: 31 passed; not applicable: rebuilt, levels, faults
   60 passed, 0 failed

The steps of release 1.2 ran as before, and the low-power revision added
pdaf_lp (layout and equivalence of the routed netlist), power-sources,
signoff, turnaround (with the unit tests of the minimum search and the
loop's products), four-state (with the SRAM clock pins), floorplan,
floorplan-routed, scan-shift (with the SRAM clocks and contents),
sram-clock (the SRAM wrapper test on RTL and netlists), clock-report and
reset-order of ``pdaf_lp``, and the power breakdowns of ``pdaf`` and
``pdaf_lp``. The check cases now include the power breakdown's, the SRAM
wrapper test's and the gated minimum search's. The flow's checks after
global placement, with the new check of unclocked pins, passed on all three
placed revisions.

The release runs found every recorded figure equal to ``runs/signoff.csv``.
The four released revisions and the speed grade gave the figures of release
1.2, and the block's routed DEF was byte for byte that of release 1.1.
``pdaf_lp``'s routed DEF was byte for byte that of the working build, and it
gave 51.6 mW with 28.15 mW of logic, setup +0.540 ns and hold +0.082 ns. Its
clock report gave the working figures (skew 0.280 ns, 0.103 ns fast, latency
3.450 ns, SRAM port 0 pins up to +0.191 ns after the mean). Its LEF abstract
equals the block's, and its timing views passed the check against flat
timing at all three corners. The clone's tree stayed clean, so the feed
points written from the routed straps equal the committed ones.

Sign-off's RTL check left compare points to random cycles in every revision
but the speed grade, all in registers behind products and sums of several
terms. As in release 1.2, the count moves between runs on the same netlist.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Revision
     - Left to random cycles
     - In the recording or release 1.2 run
   * - ``pdaf``
     - 391 of 24,225
     - 391
   * - ``pdaf_eco1``
     - 390 of 24,225
     - 390
   * - ``pdaf_eco2``
     - 182 of 24,243
     - 395
   * - ``pdaf_eco1_metal``
     - 181 of 24,225
     - 392
   * - ``pdaf_100``
     - none of 24,240
     - none
   * - ``pdaf_lp``
     - 185 of 24,293
     - 394

CI (``.ci/run`` with an empty home folder) passed 19 of 19 steps in
9 min 48 s on commit ``3621e86`` from an empty build folder, beside other
runs. The commits after it and before the release add the flow's check of
unclocked pins and documents.
