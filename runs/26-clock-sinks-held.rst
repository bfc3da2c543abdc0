Clock sinks held to release 1.5's figures
=========================================

The store-release fix made as an ECO on release 1.5's layouts
(``runs/25-store-release-eco.rst``, commit ``d113b4a``) still left most of
the clock figures that ``signoff/pending`` lists as missed a few
picoseconds worse than release 1.5's, and the slew miss of ``pdaf_eco2_metal`` 5 ps
worse. This record gives the cause, the runs that followed and the figures
of the kept stages, whose layouts are those of commit ``bf7347e``.

Cause
-----

The clock paths of the block at commit ``d113b4a`` were compared stage by
stage with release 1.5's (timer's clock path of the latest and earliest
sinks, slow corner, extracted wires, no derates):

- The latest four sinks, configuration registers of window 12 of set 1 on
  ``clknet_leaf_5__00395_``, end more than 20 ps after every other leaf, so the
  latency and the top of the skew are those of one path.
- On that path the trunk net gained 0.43 fF (+0.44 ps) and
  ``clknet_2_1__f_clk_core_trunk``, ``clknet_0__00395_`` and
  ``clknet_2_1__f__00395_`` together 0.4 fF; ``clknet_1_0__f_clk_core_trunk``,
  which the earliest sinks share, lost 0.84 fF, which made the earliest
  sinks 0.9 ps earlier. The whole move of each figure is coupling to
  signal wires that the patch added or rerouted.
- The private nets of the latest path (from the window gate to the four
  sinks) carry 45 fF of coupling to signal wires, about 3 ps per fF on the
  branch ``clknet_2_1__f__00395_``, so the figure can be bought back by
  moving neighbours, not only by keeping new wires away.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 6 48 46

   * - Run
     - Change
     - Outcome
   * - 1
     - on the routed block of ``d113b4a``, the 125 signal nets beside the
       latest path's private clock nets routed again once with their own
       places blocked
     - latency 3.5105 ns, worse: the nets took other tracks beside the
       same wires (coupling of ``clknet_2_1__f__00395_`` 18.6 to 22.4 fF)
   * - 2
     - as 1, with the blocks kept over four rounds
     - latency 3.4848 ns; the router left one to four violations with the
       blocks in place
   * - 3
     - in the ECO stages: ``clk_core`` at the slow corner measured after
       each route on the stage's DEF, against the start's DEF
     - the stage's DEF has no metal fill, which adds 23 to 29 ps, so the
       limit was wrong: ``pdaf_100`` ended at 3.3391 and 0.2172 ns, worse;
       ``pdaf_eco1`` and ``pdaf_lp`` worse at the fast corner; a state with
       a short could not be extracted; ``pdaf_eco2_metal`` stopped on a
       global route that overflowed beside the blocks
   * - 4
     - both clocks and both corners, the fill added in the measure as the
       stage's end adds it, the start measured in the session before the
       patch, the blocks taken away and the route run once more before each
       measure, a state with a short routed again
     - the start's measure gives release 1.5's clock report to the last
       digit (3.18818 to 3.50251 ns, fast 1.1374 to 1.2560 ns); every
       figure no worse but ``pdaf_lp``'s fast skew (0.1062 ns); the step
       also held ``clk_link``'s latency, which no pending row lists, and
       chased it in ``pdaf_3to2``
   * - 5
     - as 4, with only ``clk_core``'s latest arrival held besides every
       spread, and the signal wires beside the earliest sinks' clock nets
       kept where they are
     - kept: every listed figure no worse than release 1.5's at both
       corners (below)

The kept step is ``lower_latest_sinks`` in ``flow/eco_database.tcl``, with
the measure in ``flow/clock_arrivals.tcl`` and the neighbours from
``flow/clock_neighbours.py``. It runs in the stages that make the fix
(``pdaf_fix``, ``eco1``, ``eco2``, ``REVISION_fix``, ``eco1_metal`` and
``eco2_metal``), after the patch's route and again after each slew and
load round. The metal-only stages first route the fix's new wires off the
nets that miss the slew limit in their own extraction (33 on
``pdaf_eco2_metal``).

Rounds of the step and the nets that it routed again (counted once a round
of blocks, so a net may count more than once):

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Stage
     - Rounds
     - Nets routed again
   * - ``pdaf_fix``
     - 1
     - 546
   * - ``eco1``
     - 6 (two calls)
     - 4,123
   * - ``eco2``
     - 1
     - 543
   * - ``pdaf_100_fix``
     - 2
     - 501
   * - ``pdaf_lp_fix``
     - 6 (two calls)
     - 2,857
   * - ``pdaf_3to2_fix``
     - 3
     - 867
   * - ``eco1_metal``
     - 1
     - 503
   * - ``eco2_metal``
     - 1
     - 524

The stages of release 1.5 (``eco1_base``, ``eco2_base``,
``eco1_metal_base``, ``eco2_metal_base``) ran again with the changed
scripts, the step off, and gave their DEFs byte for byte:
``8aee301b``, ``3871cb91``, ``de3e0a85`` and ``bf0496e6``.

Figures before and after
------------------------

Clock reports (``make clock-report`` and its revisions), four decimals from
their table files. Release 1.5 is the layouts rebuilt by make, the middle
column the layouts of commit ``d113b4a`` and the last the layouts of this
record.

.. list-table::
   :header-rows: 1
   :widths: 26 18 17 17 22

   * - Listed miss
     - Revision
     - Release 1.5
     - ``d113b4a``
     - Now
   * - ``clk_core`` latency, slow
     - ``pdaf``
     - 3.5025 ns
     - 3.5028 ns
     - 3.4870 ns (met)
   * -
     - ``pdaf_eco1``
     - 3.5130 ns
     - 3.5170 ns
     - 3.5112 ns
   * -
     - ``pdaf_eco2``
     - 3.5160 ns
     - 3.5175 ns
     - 3.4913 ns (met)
   * -
     - ``pdaf_eco1_metal``
     - 3.5023 ns
     - 3.5025 ns
     - 3.4697 ns (met)
   * -
     - ``pdaf_eco2_metal``
     - 3.5139 ns
     - 3.5147 ns
     - 3.4795 ns (met)
   * - ``clk_core`` skew, slow (fast)
     - ``pdaf``
     - 0.3143 (0.1186) ns
     - 0.3155 ns
     - 0.2991 (0.1163) ns
   * -
     - ``pdaf_eco1``
     - 0.3218 (0.1206) ns
     - 0.3233 ns
     - 0.3155 (0.1184) ns
   * -
     - ``pdaf_eco2``
     - 0.3240 (0.1212) ns
     - 0.3247 ns
     - 0.2981 (0.1173) ns
   * -
     - ``pdaf_eco1_metal``
     - 0.3135 (0.1183) ns
     - 0.3136 ns
     - 0.2807 (0.1145) ns
   * -
     - ``pdaf_eco2_metal``
     - 0.3235 (0.1192) ns
     - 0.3239 ns
     - 0.2887 (0.1154) ns
   * -
     - ``pdaf_100``
     - 0.2137 (0.0792) ns
     - 0.2154 (0.0795) ns
     - 0.2036 (0.0747) ns
   * -
     - ``pdaf_lp``
     - 0.2800 (0.1029) ns
     - 0.2892 (0.104) ns
     - 0.2678 (0.1001) ns
   * -
     - ``pdaf_3to2``
     - 0.2701 (0.1287) ns
     - 0.2736 (0.1289) ns
     - 0.2692 (0.1273) ns
   * - ``clk_core`` latency, slow (fast)
     - ``pdaf_100``
     - 3.3316 (1.1816) ns
     - 3.3304 ns
     - 3.3215 (1.1773) ns
   * - SRAM port 0 pins after the mean, slow
     - ``pdaf_lp``
     - +0.1902 ns
     - +0.1895 ns
     - +0.1685 ns
   * - ``clk_link`` skew, slow
     - ``pdaf_3to2``
     - 0.1268 ns
     - 0.127 ns
     - 0.1257 ns
   * - slew pins over 0.5 ns (worst)
     - ``pdaf_eco2_metal``
     - 126 (1.291 ns); typical 22 (0.678 ns)
     - 126 (1.296 ns); typical 22 (0.680 ns)
     - 126 (1.305 ns); typical 22 (0.683 ns), worse

Moves that no pending row lists: ``pdaf_3to2``'s ``clk_link`` latency went
from 1.7329 to 1.7478 ns (plan 2.0 ns), since nets moved off ``clk_core``'s
wires land beside ``clk_link``'s; ``pdaf_100``'s from 1.3491 to 1.3557 ns.
At the slow corner no earliest sink arrives more than 1 ps before release
1.5's but ``pdaf_lp``'s, 6.2 ps earlier, since the patch rerouted nets
beside its branch before the step ran.

The slew miss of ``pdaf_eco2_metal``
------------------------------------

Its worst pins, ``spare_config_nand2_7/B`` and ``spare_config_nand2_3/B``,
are on ECO 2's net ``_00439_``, which runs along the configuration
cluster's south edge. The stage first routes the fix's new wires off the 33
nets that miss the limit in its own extraction, then holds the clock sinks.
Signal nets that the clock step moves off the tree's wires land beside
``_00439_``: in the layout of the second row below, eight nets have wires
beside it that release 1.5's lacks. Sign-off's electrical check on each
try (``--only electrical``):

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Metal-only stage
     - Slow corner, pins (worst)
     - Clock, slow (latency, skew)
   * - kept: new wires off the 33 nets, then the clock step
     - 126 (1.305 ns)
     - 3.4795, 0.2887 ns
   * - as kept, with the 33 nets and the wires beside them held during the
       clock step
     - 126 (1.305 ns)
     - 3.4917, 0.3008 ns
   * - as kept, with new wires routed off the 33 nets again after the clock
       step
     - 129 (1.382 ns)
     - 3.5486, 0.3575 ns
   * - as the second row, then new wires off the 33 nets and the cleared
       clock nets at once, and the clock step again
     - 152 (1.426 ns), 8 pins over at the fast corner
     - 3.4913, 0.2985 ns

The first row is kept: the stage's scripts are those of commit ``bf7347e``,
and a rebuild of ``pdaf_eco1_metal`` and ``pdaf_eco2_metal`` with them gave
the same DEFs (SHA-256) as the runs below. The worst pin stays 14 ps worse
than release 1.5's, listed in ``signoff/pending``.

Checks
------

On the kept layouts, from the working build: equivalence of each routed
netlist with its RTL (the netlists of the block, ``pdaf_eco2``,
``pdaf_100``, ``pdaf_lp`` and ``pdaf_3to2`` are those of commit
``d113b4a``, as the proofs' input hashes showed, and the other three were
proved again), the frozen-layout, routed
floorplan, scan-shift, reset-order and four-state checks of all eight, the
spare reports, the clock reports, the check cases and the hand-off views of
all eight (``make views-all``) passed, and after sign-off the worst paths
(``runs/worst-paths``) and the power breakdowns of the block and
``pdaf_lp`` were written again.

Sign-off
--------

Each revision had one recording run on the layouts of commit ``bf7347e``,
two side by side in worktrees of their own, and then a run at the release
bars, but ``pdaf_eco2_metal``, which is open.

The table gives the recording runs; the release column the verdict of
the run at the release bars that followed on the same layouts, whose
record check held the recorded figures.

.. list-table::
   :header-rows: 1
   :widths: 18 16 14 10 10 12 10 10

   * - Revision
     - Recording run
     - Release bars
     - Setup (ns)
     - Hold (ns)
     - ECO cells
     - Power (mW)
     - IR drop
   * - ``pdaf``
     - SIGNOFF PASS
     - SIGNOFF PASS
     - +0.388
     - +0.075
     - 145 of 636
     - 84.4
     - 0.36%
   * - ``pdaf_eco1``
     - SIGNOFF PASS
     - SIGNOFF PASS
     - +0.385
     - +0.074
     - 336 of 636
     - 84.5
     - 0.36%
   * - ``pdaf_eco2``
     - SIGNOFF PASS
     - SIGNOFF PASS
     - +0.387
     - +0.074
     - 345 of 637
     - 84.5
     - 0.36%
   * - ``pdaf_eco1_metal``
     - SIGNOFF PASS
     - SIGNOFF PASS
     - +0.285
     - +0.074
     - 0
     - 84.5
     - 0.36%
   * - ``pdaf_eco2_metal``
     - SIGNOFF OPEN (electrical)
     - not run: open
     - +0.302
     - +0.074
     - 0
     - 84.5
     - 0.36%
   * - ``pdaf_100``
     - SIGNOFF PASS
     - SIGNOFF PASS
     - +0.533
     - +0.083
     - 133 of 697
     - 103.0
     - 0.44%
   * - ``pdaf_lp``
     - SIGNOFF PASS
     - SIGNOFF PASS
     - +0.544
     - +0.082
     - 134 of 651
     - 51.6
     - 0.25%
   * - ``pdaf_3to2``
     - SIGNOFF PASS
     - SIGNOFF PASS
     - +0.631
     - +0.093
     - 136 of 633
     - 84.4
     - 0.17%

``pdaf_eco2_metal`` was recorded again after the rebuild that confirmed its
DEF, since the rebuilt GDS stream is not byte-identical to the earlier one. ECO cells are
sign-off's count of cells changed from release 1.5's layout against the
configuration's bound.

