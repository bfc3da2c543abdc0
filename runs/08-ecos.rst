Functional ECOs
===============

Both ECOs of the ECO specification were made by ``make eco1`` and
``make eco2`` (commit ``fcba26c``) on the routed database of the revision
before, and each revision was signed off whole with ``--record``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``pdaf_eco1``
     - ``pdaf_eco2``
   * - start
     - frozen block, 41,694 placed cells
     - ``pdaf_eco1``, 41,711 placed cells
   * - registers changed
     - 117
     - 44
   * - registers added
     - 0
     - 6 (``u_config.g_set[*].limit_q``)
   * - patch cells added and removed
     - 396 and 598
     - 135 and 87
   * - cells added, limit 625
     - 615
     - 226
   * - cells moved, limit 625
     - 21
     - 7
   * - global route overflow
     - 0
     - 0, after one spreading of the new cells
   * - router and antenna violations
     - 0 and 0
     - 0 and 0
   * - setup, slow corner
     - +1.159 ns
     - +1.157 ns
   * - hold, fast corner
     - +0.095 ns
     - +0.095 ns
   * - equivalence with the revision's RTL
     - proved
     - proved
   * - sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - scan shift check
     - 17 chains passed
     - 17 chains, 7,939 flops, passed

ECO 1 changes 112 bits of the minimum search's first stage, the loop
controller's out-of-range test and bit 49 of the result queue. Resynthesis
restructures logic that did not change, so the patch compares cells by
function and keeps every net of the database that already computes a wanted
function. About 220 of the 615 added cells are buffers and repair on the
long wires from lanes 0 and 47 to the loop controller, which leaves ECO 1
only 10 cells under its limit.

ECO 2's six new flops were swapped for scan flops and joined chain 7 beside
``u_config.g_set[*].defocus_q[10]``, on the clock leaves of their register
set's gate. The legalizer placed one of them 77 um from its neighbour,
because no nearer site was free; timing passes.

The first sign-off run of ECO 1 failed only its record check, since the
figures file had no row for the new revision. The floorplan check, which is
written for placed designs, was also run on the routed revisions and reported
li1 wires, which the router uses for pin access; all its other checks
passed.

ECO 1 remade
------------

Bounded as one count, cells added and moved, the ECO 1 above failed::

   fail eco_changed_cells: 636 (at most 625)
   figures: cells_added=615 cells_removed=598 cells_resized=2 cells_moved=21

The patch had resynthesized the first stage of the minimum search, so that
about 600 cells were swapped to drop two leaves, and its compare gates stood
halfway between lanes 0 and 47 and the loop controller, so that repair
buffered the wires on both sides of them.

The remade patch keeps the cells of the search. Node 0 of its first level is
held to lane 1 and node 23 to lane 46: every net that compares the sums of
lanes 0 and 1, or of lanes 46 and 47, goes to a tie cell, and every net that
computes a bit of their minimum takes that bit of the kept lane. The second
rule is needed because synthesis computes the top bit of the minimum as the
AND of the two top bits, without the select. The holds are listed in
``eco/eco1/orders.txt`` and found by register name and net function, and
the compare logic left without loads is removed. Copied gates start beside
the register that they feed, so the out-of-range compare stands beside
``outermost`` and only the 36 sum bits of lanes 0 and 47 are long wires. Two
faults of the patch's net signatures were fixed on the way: an input that
reached a gate by two paths was taken for a loop, and a tie cell's high
output stood for one test pattern instead of all of them.

The figures below are the whole sign-off runs of both revisions on the
rebuilt block (clock trees from the plan, commit ``f7304ee``).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``pdaf_eco1``
     - ``pdaf_eco2``
   * - start
     - ``pdaf``, 41,375 placed cells
     - ``pdaf_eco1``, 41,393 placed cells
   * - patch cells added and removed
     - 65 and 145
     - 146 and 94
   * - cells added and moved, limit 620
     - 161 and 7, 168
     - 195 and 7, 202
   * - setup, slow corner
     - +0.521 ns
     - +0.505 ns
   * - hold, fast corner
     - +0.071 ns
     - +0.071 ns
   * - power
     - 85.7 mW
     - 85.7 mW
   * - equivalence with the revision's RTL
     - proved
     - proved
   * - frozen macros and grid (own check)
     - 20 items held
     - 20 items held
   * - sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS

Of the 163 cells that ECO 1 added on the old base, 2 were tie cells and 6
inverters of the holds, 52 the out-of-range compare and 9 the logic of bit 49
in the result queue. The other 94 were repair buffers: 41 on the sum bits of
lanes 0 and 47, 31 on the compare's own nets, 19 on nets near the last stage
of the search that the compare reads, and 3 on lane 46's sum bits that the
hold reuses. The moved cells are the two result-queue flops of bit 49, which
gained an enable and changed master, and inverters that the router shifted
by a few sites.

On the rebuilt block the routes read back from the routed database already
exceeded the reserved capacity of the full route by 18 to 46 tracks, so the
patch's incremental global route overflowed by 1 to 2 tracks, and spreading
the new cells made it worse (up to 21 tracks). The patch is now routed
against the whole track supply, and the detailed route and the sign-off
routing check judge the result: both revisions route with no violation.

The floorplan check, written for placed designs, reported li1 wires on the
routed revisions of the first run, and that was read as a pass. It now
reads routed DEFs and passes on both revisions (Closure of the signed-off
revisions).
