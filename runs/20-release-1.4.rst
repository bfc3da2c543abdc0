Release 1.4 from a clean checkout
=================================

Release 1.4 is commit ``dd5aa49``. ``make signoff`` was started once in a
fresh clone of that commit, beside the project lock, with an empty build
folder. It built the block, its three ECO revisions, the speed grade
``pdaf_100``, the low-power revision ``pdaf_lp`` and the 3:2 derivative
``pdaf_3to2`` from their sources to GDS, ran the sign-off of each at the
release bars (``--release``, nothing open) and the project's own checks of
each, and built the hand-off views of all seven. It took 149 min 35 s on 8
cores, beside CI for part of it, and ended::

   SIGNOFF PASS pdaf: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS pdaf_eco1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS pdaf_eco2: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS pdaf_eco1_metal: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS pdaf_100: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS pdaf_lp: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS pdaf_3to2: 30 passed; not applicable: frozen, rebuilt, levels, faults
   70 passed, 0 failed

The steps of release 1.3 ran as before, and the derivative added
pdaf_3to2 (layout and equivalence of the routed netlist), power-sources,
signoff, turnaround, four-state, floorplan (with the start utilization
worked out from its scan netlist), floorplan-routed, scan-shift,
clock-report and reset-order of ``pdaf_3to2``, and its hand-off views. The
check cases now include the floorplan check's thirteen derivative cases.

The routed DEFs of the six released revisions were byte for byte those of
the release 1.3 run, and ``pdaf_3to2``'s was byte for byte that of the
working build:

.. code-block:: text

   313c09c49f63ba31a44a9f690e9feda4  flow/final/pdaf_top.def
   8aee301b9388fe1f960dd87bb7b2b0ae  eco1/final/pdaf_top.def
   3871cb91d4b7aefee42a240768ac4d22  eco2/final/pdaf_top.def
   de3e0a85fd366db25dc994fbf2267ec1  eco1_metal/final/pdaf_top.def
   68d87182e56198ae97e5fe64702d8aea  pdaf_100/flow/final/pdaf_top.def
   ccf10dd3dd3f9b61fb1cf169963715e1  pdaf_lp/flow/final/pdaf_top.def
   df37a927a81d0c4a6612cee0e7e70d97  pdaf_3to2/flow/final/pdaf_top.def

The release runs found every recorded figure equal to ``runs/signoff.csv``.
``pdaf_3to2`` gave setup +0.631 ns, hold +0.092 ns, 84.42 mW and a wire
length of 1.683 m, and its clock report the working figures (``clk_core``
skew 0.270 ns, 0.129 ns fast, latency 3.475 ns; ``clk_link`` skew 0.127 ns,
latency 1.733 ns). Its views passed the abstract, netlist and timing-model
checks at all three corners. The clone's tree stayed clean, so the feed
points that the run wrote again equal the committed ones. Compare points
left to random cycles by sign-off's RTL check in this run: ``pdaf`` 181,
``pdaf_eco1`` 390, ``pdaf_eco2`` 395, ``pdaf_eco1_metal`` 392,
``pdaf_100`` none, ``pdaf_lp`` 394 and ``pdaf_3to2`` 388; the count moves
between runs on the same netlist.

CI passed 23 of 23 steps in 13 min 37 s on the same commit, in a second
fresh clone, from an empty build folder with an empty home folder, while
this run was going.
