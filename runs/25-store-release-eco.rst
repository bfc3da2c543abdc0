Store-release fix as an ECO on release 1.5
==========================================

At commit ``ae857a8`` the block, ``pdaf_100``, ``pdaf_lp`` and
``pdaf_3to2`` were laid out again from the fixed RTL, and ``pdaf_eco1`` and
``pdaf_eco2`` made on the new block. Each got a new placement and clock
tree, and several clock-plan misses that ``signoff/pending`` lists came out
worse than in release 1.5, as did the slew miss of ``pdaf_eco2_metal``,
whose edit took the configuration cluster's multiplexers. Every revision is
now its layout of release 1.5 with the fix made on it as an ECO, so that
macros, pins, power grid and clock tree are release 1.5's.

Release 1.5's layouts
---------------------

make lays out release 1.5 again from the sources with the fix taken back:
the block in ``build/base`` (``make base``), its ECO 1 and ECO 2 made on it
as then (stages ``eco1_base``, ``eco2_base``), and the three other
revisions by their own flows (``make pdaf_100_base`` and so on). The speed
grade's patch of the configuration meets the fix, so it takes the fix back
with a patch of its own (``eco/base/pdaf_100/rtl.patch``). All eight DEFs,
the two metal-only revisions' bases included, are release 1.5's byte for
byte:

.. code-block:: text

   313c09c49f63ba31a44a9f690e9feda4  base/flow/final/pdaf_top.def
   8aee301b9388fe1f960dd87bb7b2b0ae  eco1_base/final/pdaf_top.def
   3871cb91d4b7aefee42a240768ac4d22  eco2_base/final/pdaf_top.def
   de3e0a85fd366db25dc994fbf2267ec1  eco1_metal_base/final/pdaf_top.def
   bf0496e63c8c37c757e1c5eec921720c  eco2_metal_base/final/pdaf_top.def
   68d87182e56198ae97e5fe64702d8aea  pdaf_100_base/flow/final/pdaf_top.def
   ccf10dd3dd3f9b61fb1cf169963715e1  pdaf_lp_base/flow/final/pdaf_top.def
   df37a927a81d0c4a6612cee0e7e70d97  pdaf_3to2_base/flow/final/pdaf_top.def

The ECO on the block
--------------------

The fix's patch, between the syntheses before and after it, adds 92 cells
and removes 82 on the block and touches 203 nets, among the configuration
registers, where the trunk of the clock tree stands. The block's clock
report was read after each run at the slow corner (latency and skew over
all sinks, four decimals from the report's table file; release 1.5:
3.5025 ns and 0.3143 ns).

.. list-table::
   :header-rows: 1
   :widths: 6 46 12 12 24

   * - Run
     - Stage
     - Latency (ns)
     - Skew (ns)
     - Outcome
   * - 1
     - the ECO stage as for ECO 1
     - 3.505
     - 0.314
     - every sink 3 ps later: new wires beside the trunk, 1.2 fF on it,
       and 18 clock nets rerouted by the router
   * - 2
     - free tracks within two pitches of every clock wire blocked
     - 3.507
     - 0.315
     - the blocks met clock wires' pin access, the router rerouted 254
       clock nets and left walled-in pins, not kept
   * - 3
     - nets with new wires beside a trunk or branch wire routed again with
       those places blocked, three times
     - 3.5018
     - 0.3148
     - 18 clock nets rerouted, and the earliest sink 1.2 ps earlier
   * - 4
     - as 3, with every clock wire held fixed, and one set free where it
       walls a pin in
     - 3.5038
     - 0.3150
     - one clock net changed, the new register's leaf; a leaf held fixed
       left a pin of the speed grade's patch without access
   * - 5
     - as 4, with the leaves left free
     - 3.5028
     - 0.3155
     - kept for every revision with new cells

The remaining moves are the crossings of the tree's nets by the patch's
wires and the nets that it reroutes away from them. On the block the trunk
gains 0.38 fF, the branch ``clknet_2_1__f__00395_`` to the latest sink
0.56 fF, and ``clknet_1_0__f_clk_core_trunk`` loses 0.85 fF. In
``pdaf_lp`` the earliest sink, ``u_table.ram_write_data[13]``, arrives
9.8 ps earlier, since the branch ``clknet_2_4_0_clk_core_trunk`` above it
lost 2.3 fF of neighbours that the patch rerouted.

In metal
--------

Each metal-only revision has an edit of its own
(``eco/store_release/metal_edit_eco1.txt``, ``metal_edit_eco2.txt``). Both
use named spares, no tie cell, and keep their long nets to met1 and met2,
where a crossing of the tree's met3 and met4 wires couples about a third as
much as met4 over met3. Coupling on the latest sink's path, the trunk,
``clknet_1_0__f`` (met3 at y 500 um), ``clknet_2_1__f`` (met4 at x 1,645
um) and the ``_00395_`` branch, costs about 1.7 ps per fF on the trunk's
nets and 3 ps per fF on the branch, which predicts the moves within 0.01 ps.
Every spare of the configuration cluster lies outside the ring of the root,
the trunk and branch ``2_1__f``, at least 195 um away, so some wires must
cross.

On ``pdaf_eco1_metal`` the edit went from 3.5054 ns to 3.5041 ns with named
spares and no tie wires, to 3.5026 ns with its long nets on met1 and met2,
and to 3.5025 ns with the register's reset taken from ``net10194``, which
it then reroutes on met2 off its met4 trunk crossing.

On ``pdaf_eco2_metal``, with the slew figures from the stage's extraction,
which gives sign-off's 126 pins and 1.2909 ns on the base:

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Edit
     - Latency, skew (ns)
     - Pins over, worst slew (ns)
   * - O21AI as NOR output
     - 3.5163, 0.3256
     - O21AI output 1.0 ns
   * - XOR2 as the last inverter
     - 3.5142, 0.3235
     - 129, 1.302
   * - spares north of ``_00439_``
     - 3.5148, 0.3241
     - 137, 1.292
   * - spares south of the cluster, NOR2 inverter
     - 3.5152, 0.3244
     - 126, 1.295
   * - XOR2 for ``end_before_n``
     - 3.5164, 0.3256
     - 126, 1.292
   * - INV of drive 7 for ``load_allowed``
     - 3.5150, 0.3242
     - 129, 1.299
   * - kept: O21AI NAND gates, NOR2 and INV_2 for ``load_allowed``
     - 3.5147, 0.3239
     - 126, 1.296
   * - as kept, ``_47999_`` A on the no-load term
     - 3.5146, 0.3239
     - 130, 1.304

The worst slew stays on ECO 2's own net ``_00439_`` (about 19 ps per fF),
which runs along the cluster's south edge beside the only spares near
enough to ``_02550_``'s drive. Holding the trunk and branch wires fixed in
the metal-only stage, as in the stage that adds cells, moved the latest sink
1.2 ps later (3.5159 ns), so the metal-only stages route as judged above.

Figures before and after
------------------------

Clock reports at the slow corner unless marked fast; slew from sign-off.
Release 1.5 is the layouts above, the re-laid column the layouts of commit
``ae857a8``, and the last column the layouts of this record.

.. list-table::
   :header-rows: 1
   :widths: 26 18 17 17 22

   * - Listed miss
     - Revision
     - Release 1.5
     - Re-laid (``ae857a8``)
     - ECO on release 1.5
   * - slew pins over 0.5 ns (worst)
     - ``pdaf_eco2_metal``
     - 126 (1.291 ns); typical 22 (0.678 ns)
     - 141 (1.298 ns); typical 22 (0.682 ns)
     - 126 (1.296 ns); typical 22 (0.680 ns)
   * - ``clk_core`` latency
     - ``pdaf``
     - 3.5025 ns
     - 3.536 ns
     - 3.5028 ns
   * -
     - ``pdaf_eco1``
     - 3.5130 ns
     - 3.538 ns
     - 3.5170 ns
   * -
     - ``pdaf_eco2``
     - 3.5160 ns
     - 3.539 ns
     - 3.5175 ns
   * -
     - ``pdaf_eco1_metal``
     - 3.5023 ns
     - 3.505 ns
     - 3.5025 ns
   * -
     - ``pdaf_eco2_metal``
     - 3.5139 ns
     - 3.515 ns
     - 3.5147 ns
   * - ``clk_core`` skew
     - ``pdaf``
     - 0.3143 ns
     - 0.244 ns
     - 0.3155 ns
   * -
     - ``pdaf_eco1``, ``pdaf_eco2``
     - 0.3218, 0.3240 ns
     - 0.243 ns
     - 0.3233, 0.3247 ns
   * -
     - ``pdaf_eco1_metal``
     - 0.3135 ns
     - 0.316 ns
     - 0.3136 ns
   * -
     - ``pdaf_100``
     - 0.2137 ns; fast 0.0792 ns
     - 0.305 ns; fast 0.098 ns
     - 0.2154 ns; fast 0.0795 ns
   * -
     - ``pdaf_lp``
     - 0.2800 ns
     - 0.353 ns
     - 0.2892 ns
   * -
     - ``pdaf_3to2``
     - 0.2701 ns; fast 0.1287 ns
     - 0.421 ns; fast 0.174 ns
     - 0.2736 ns; fast 0.1289 ns
   * - SRAM port 0 pins after the mean
     - ``pdaf_lp``
     - +0.1902 ns
     - +0.208 ns
     - +0.1895 ns
   * - ``clk_core`` latency
     - ``pdaf_100``
     - 3.3316 ns; fast 1.1816 ns
     - 3.204 ns; fast 1.125 ns
     - 3.3304 ns; fast 1.1811 ns
   * - ``clk_link`` skew
     - ``pdaf_3to2``
     - 0.1268 ns
     - 0.047 ns (met)
     - 0.1270 ns

The misses that the re-laid layouts had made worse are far nearer release
1.5's figures now, but not all are back to them. The latencies of the block, ``pdaf_eco1_metal`` and
``pdaf_eco2_metal`` stay within 0.8 ps of release 1.5's, ``pdaf_eco1``'s and
``pdaf_eco2``'s within 4.0 and 1.5 ps, and the skews within 1.7 ps but for
``pdaf_lp``'s 9.2 ps and ``pdaf_3to2``'s 3.5 ps. The SRAM pins of
``pdaf_lp`` and the latency of ``pdaf_100`` come out better than release
1.5's. Release 1.5's trees give back the misses that the re-laid trees had
cut: the block's and its ECOs' skew (0.244 ns at ``ae857a8``),
``pdaf_100``'s latency (3.204 ns) and ``pdaf_3to2``'s ``clk_link`` skew,
which is listed again. Each stands in ``signoff/pending`` with these
figures.

Sign-off
--------

Each revision had one recording run in the working build on the layouts of
commit ``9a067ac``, three side by side, in worktrees of their own so that
each wrote its rows of ``runs/signoff.csv`` alone. The table gives these
runs. Each revision but ``pdaf_eco2_metal`` then ran at the release bars on
the same layouts and the merged figures, and ended SIGNOFF PASS with 31
checks passed, the record check among them. The first such run of
``pdaf_100`` ended SIGNOFF FAIL on an error of the routing check: with three
runs side by side, the system killed one of its router checks for memory
(8.5 GB). It ran again beside one other run.

.. list-table::
   :header-rows: 1
   :widths: 20 14 11 11 16 14 14

   * - Revision
     - Verdict
     - Setup (ns)
     - Hold (ns)
     - ECO cells
     - Power (mW)
     - IR drop
   * - ``pdaf``
     - SIGNOFF PASS
     - +0.394
     - +0.075
     - 145 of 636
     - 84.4
     - 0.36%
   * - ``pdaf_eco1``
     - SIGNOFF PASS
     - +0.389
     - +0.074
     - 332 of 636
     - 84.5
     - 0.36%
   * - ``pdaf_eco2``
     - SIGNOFF PASS
     - +0.391
     - +0.074
     - 345 of 637
     - 84.5
     - 0.36%
   * - ``pdaf_eco1_metal``
     - SIGNOFF PASS
     - +0.284
     - +0.074
     - 0, metal only
     - 84.5
     - 0.36%
   * - ``pdaf_eco2_metal``
     - SIGNOFF OPEN
     - +0.300
     - +0.074
     - 0, metal only
     - 84.5
     - 0.36%
   * - ``pdaf_100``
     - SIGNOFF PASS
     - +0.533
     - +0.083
     - 133 of 697
     - 103.0
     - 0.44%
   * - ``pdaf_lp``
     - SIGNOFF PASS
     - +0.545
     - +0.082
     - 134 of 651
     - 51.6
     - 0.25%
   * - ``pdaf_3to2``
     - SIGNOFF PASS
     - +0.631
     - +0.093
     - 136 of 633
     - 84.4
     - 0.17%

``pdaf_eco2_metal`` is open on the electrical check alone: 126 pins over
the slew limit at the slow corner (worst 1.296 ns at
``spare_config_nand2_7/B``) and 22 at the typical corner (worst 0.680 ns).
The ECO cells count every cell added or moved since release 1.5's start of
the revision's change, ECO 1 or ECO 2 included. The block's hold of
+0.075 ns is again above release 1.5's +0.074 ns, where the re-laid block
had +0.056 ns.

The first recording runs of the block and of ``pdaf_eco1`` failed the
antenna check on one net each (``net14421``, ratio 454 against 400): the
nets routed again off the clock tree came after the stage's last antenna
check. Commit ``9a067ac`` runs the check and its repairs after them, and the
block, ``pdaf_eco1``, ``pdaf_100`` and ``pdaf_lp`` changed by their antenna
repairs alone, with the same clock figures. The runs of ``pdaf_100`` and
``pdaf_eco2`` that had started on the layouts before it were stopped and
not counted.

The project's own checks passed on the new layouts: the equivalence
checker's proof of each routed netlist of the block, ``pdaf_eco1``,
``pdaf_eco2`` and the three revisions against its RTL, the frozen-layout
check of all eight against their release 1.5 starts, the floorplan checks
of release 1.5's placements and of the six new routed layouts, scan shift
through every chain of the six new layouts, the four-state checks of
``pdaf_eco2``'s routed netlist and its limit case, reset order and clock
reports of all eight, the spare reports of the metal-only revisions, the
worst paths, the power breakdowns, the check cases and the hand-off views
of all eight (``make views-all``, 20 min). The equivalence proofs of
``pdaf_eco1_metal`` and ``pdaf_eco2_metal``, the configuration proof, their
floorplan checks, their scan shift and the
four-state checks of ``pdaf_eco2_metal``'s netlist passed in the runs of
their edits on the same DEFs and were not run again here.

CI and what was not run
-----------------------

``.ci/run`` passed 23 of 23 steps on commit ``8f14e9b`` in 14 min 1 s, in
a fresh clone with an empty build folder and an empty home folder. The
commits after it add the records, documents and pictures of this change.

Not run: ``make signoff`` from a clean checkout, so the fix is not in a
release and ``runs/releases.rst`` is unchanged. The load-after-end test runs
on each revision's RTL, not on the routed netlists. No other placement of
the fix's cells was tried on ``pdaf_eco1`` or ``pdaf_lp``, whose figures
moved most.
