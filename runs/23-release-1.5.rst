Release 1.5 from a clean checkout
=================================

Release 1.5 is commit ``91fbbed``. ``make signoff`` was started once in a
fresh clone of that commit, beside the project lock, with an empty build
folder and an empty home folder. It built the block, its four ECO
revisions, the speed grade ``pdaf_100``, the low-power revision ``pdaf_lp``
and the 3:2 derivative ``pdaf_3to2`` from their sources to GDS, ran the
sign-off of each and the project's own checks of each, and built the
hand-off views of all eight. Sign-off ran at the release bars
(``--release``, nothing open) for seven revisions and without them for
``pdaf_eco2_metal``, whose step accepts SIGNOFF OPEN with its misses listed
in ``signoff/pending``. It took 148 min 7 s on 8 cores, beside CI for part
of it, and ended::

   SIGNOFF PASS pdaf: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS pdaf_eco1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS pdaf_eco2: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS pdaf_eco1_metal: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF OPEN pdaf_eco2_metal (not signed off): 30 passed; open: electrical; not applicable: rebuilt, levels, faults
   SIGNOFF PASS pdaf_100: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS pdaf_lp: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS pdaf_3to2: 30 passed; not applicable: frozen, rebuilt, levels, faults
   84 passed, 0 failed

The steps of the clean run of ``7b317cb`` (``runs/22-clean-run-eco2-metal.rst``)
ran as there. The step ``eco2_metal``, which failed there on the undecided
proof, now runs that proof in two parts and passed:

.. code-block:: text

   config_proof: PASS, 4017 of 4017 pairs proved, limit_q, width_q of both sets among them
   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, ...

The check cases now include ``config_proof``, which passed::

   ok    config_proof: the proof fails with the limit loaded on the width's address

``pdaf_eco2_metal``'s sign-off is open on the electrical check alone, with
the 126 slow-corner and 22 typical-corner slew pins that
``signoff/pending`` lists (worst 1.291 ns at ``spare_config_nand2_7/B``).

The routed DEFs of the seven revisions of release 1.4 were byte for byte
those of the release 1.4 run, and ``pdaf_eco2_metal``'s was byte for byte
that of the working build and of the run of ``7b317cb``:

.. code-block:: text

   313c09c49f63ba31a44a9f690e9feda4  flow/final/pdaf_top.def
   8aee301b9388fe1f960dd87bb7b2b0ae  eco1/final/pdaf_top.def
   3871cb91d4b7aefee42a240768ac4d22  eco2/final/pdaf_top.def
   de3e0a85fd366db25dc994fbf2267ec1  eco1_metal/final/pdaf_top.def
   bf0496e63c8c37c757e1c5eec921720c  eco2_metal/final/pdaf_top.def
   68d87182e56198ae97e5fe64702d8aea  pdaf_100/flow/final/pdaf_top.def
   ccf10dd3dd3f9b61fb1cf169963715e1  pdaf_lp/flow/final/pdaf_top.def
   df37a927a81d0c4a6612cee0e7e70d97  pdaf_3to2/flow/final/pdaf_top.def

Every figure of the eight sign-off reports equals ``runs/signoff.csv`` to
the six significant digits that the file holds. The clone's tree stayed
clean, so the feed points that the run wrote again equal the committed
ones. Compare points left to random cycles by sign-off's RTL check in this
run: ``pdaf`` 391 of 24,225, ``pdaf_eco1`` 182, ``pdaf_eco2`` 182 of
24,243, ``pdaf_eco1_metal`` 181, ``pdaf_eco2_metal`` 181 of 24,240,
``pdaf_100`` none, ``pdaf_lp`` 394 of 24,293 and ``pdaf_3to2`` 388; the
count moves between runs on the same netlist.

CI passed 23 of 23 steps in 12 min 38 s on the same commit, in a second
fresh clone, from an empty build folder with an empty home folder, while
this run was going.

After the release, the proof of the configuration was made to fail where
the RTL form differs from ECO 2 outside the configuration (commit
``1df2eb4``). It passed on this run's sources, and CI passed 23 of 23
steps on that commit in 13 min 1 s, again from an empty build folder with
an empty home folder.
