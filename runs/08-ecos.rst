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
