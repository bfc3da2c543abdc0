Clean-checkout run with pdaf_eco2_metal
=======================================

``make signoff`` was started once in a fresh clone of commit ``7b317cb``,
beside the project lock, with an empty build folder. It built all eight
revisions from their sources to GDS, ran the sign-off of each and the
project's own checks, and built the hand-off views of all eight. It took
186 min 45 s on 8 cores, beside CI for part of it, and ended with 83 steps
passed and one failed::

   SIGNOFF PASS pdaf: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS pdaf_eco1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS pdaf_eco2: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS pdaf_eco1_metal: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF OPEN pdaf_eco2_metal (not signed off): 30 passed; open: electrical; not applicable: rebuilt, levels, faults
   SIGNOFF PASS pdaf_100: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS pdaf_lp: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS pdaf_3to2: 30 passed; not applicable: frozen, rebuilt, levels, faults
   eco2_metal: FAILED
   83 passed, 1 failed

The seven released revisions ran at the release bars and passed.
``pdaf_eco2_metal`` ran without them, since its slew misses stand in
``signoff/pending``, and its verdict is open. Its record check passed, so
the run's figures equal those of the recording run of mapping 6
(``runs/21-eco2-metal.rst``).

The failed step is the layout and the project's own proof of
``pdaf_eco2_metal`` against ECO 2's RTL. The layout was built, and the
proof ended undecided after 9 min::

   Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

That proof is listed open (``runs/21-eco2-metal.rst``), so the run cuts no
release. The steps new in this run passed: ECO 2's four-state case on its
RTL and on the routed netlists of ``pdaf_eco2`` and ``pdaf_eco2_metal``,
the failing case with a limit register's set pin tied on both, the
frozen-layout, floorplan, scan shift, clock report and reset order checks of
``pdaf_eco2_metal``, the spare reports of both metal-only revisions, the
views of all eight with the handed-off SDC check, and the check cases with
the SDC and limit decode cases.

The routed DEFs of the seven released revisions were byte for byte those of
release 1.4, and ``pdaf_eco2_metal``'s was that of the working build:

.. code-block:: text

   313c09c49f63ba31a44a9f690e9feda4  flow/final/pdaf_top.def
   8aee301b9388fe1f960dd87bb7b2b0ae  eco1/final/pdaf_top.def
   3871cb91d4b7aefee42a240768ac4d22  eco2/final/pdaf_top.def
   de3e0a85fd366db25dc994fbf2267ec1  eco1_metal/final/pdaf_top.def
   bf0496e63c8c37c757e1c5eec921720c  eco2_metal/final/pdaf_top.def
   68d87182e56198ae97e5fe64702d8aea  pdaf_100/flow/final/pdaf_top.def
   ccf10dd3dd3f9b61fb1cf169963715e1  pdaf_lp/flow/final/pdaf_top.def
   df37a927a81d0c4a6612cee0e7e70d97  pdaf_3to2/flow/final/pdaf_top.def

Compare points that sign-off's RTL check left to random cycles: pdaf 391
of 24,225, pdaf_eco1 390, pdaf_eco2 395 of 24,243, pdaf_eco1_metal 392,
pdaf_eco2_metal 392 of 24,240, pdaf_100 none, pdaf_lp 394 of 24,293 and
pdaf_3to2 388. CI passed 23 of 23 steps on the same commit in 13 min 28 s
from an empty build folder with an empty home folder.
