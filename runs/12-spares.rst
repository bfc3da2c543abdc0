Spare cells and the metal-only ECO
==================================

Release 1.1 adds spare cells to the block so that ECO 1 can be made again
in metal alone, as ``pdaf_eco1_metal``. The plan (Specification, Spare
cells) was reviewed before it was built, and its six findings became design
review cases 42 to 47.

Spare base
----------

The first build followed the plan as first written, 448 spares in windows
twice their area. It routed without overflow only for some counts of tie
cells. The overflow sat at (1,600 to 1,680, 680 to 750) um, where the tree
builder gathers the 32 configuration clock gates at the centres of their
registers. The configuration window lay beside that spot at a density of
1.02, legalization pushed the logic around it from 0.597 to 0.636, and one
tie cell served 150 inputs with nets across the spot. The same spot also
overflows by 1 to 2 tracks without any spares in two of four placement
seeds, so the block's own margin there is thin.

The revised plan (548 spares) keeps each window under 0.70 with its logic,
20 um clear of the clock roots, the trunk buffer and the clock gates'
places, with one tie cell per 40 inputs in compact groups. The spares are
fixed after legalization and stitched into the chains. That build routes
without overflow and with no DRC violation. No overflowing edge of the
first routes carried a spare net.

.. list-table:: Block before and after the spares
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0 (``f7304ee``)
     - With spares (``b8e5c7a``)
   * - Placed cells (sign-off count)
     - 41,375
     - 43,098
   * - Utilization, placed and routed
     - 52.1%, 53.1% (same flow without spares)
     - 52.6%, 54.4%
   * - Setup, slow corner
     - +0.602 ns
     - +0.516 ns
   * - Hold, fast corner
     - +0.071 ns
     - +0.105 ns
   * - Power, workload run
     - 85.6 mW
     - 84.5 mW
   * - ``clk_core`` latency and skew, slow corner
     - 3.631 ns, 0.264 ns
     - 3.747 ns, 0.277 ns

Setup, hold and power of the spare base come from its recording sign-off
run (``runs/signoff.csv``). Both ECO revisions were remade on it by the
same scripts and add and move 211 (eco1) and 193 (eco2) cells as one count,
against the bound of 646.

Metal-only ECO 1
----------------

On the spare base the metal-only patch took 129 spares: 113 for the logic
(24 A21OI, 31 O21AI, 22 NAND2, 17 NOR2, 14 inverters, 5 multiplexers) and
16 buffers for long nets. It added, removed and moved no cell and changed
no fill, and sign-off's frozen check with the base layers held passes, as
do equivalence, the bench, gate simulation, slack (setup +0.584 ns, hold
+0.096 ns), antennas (no spare diode was needed), routing, DRC and LVS. The
longest new wire is 1,040 um.

It fails the electrical check::

   fail slew/func/ss_100C_1v60: 393 pins over; worst spare_search_o21ai_29/A2 2.352 ns (at most 0.5)
   fail capacitance/func/ss_100C_1v60: 13 pins over; worst u_correlator.g_lane[0].u_lane.sum[15]$_DFF_P_/Q 160.4 fF (at most 102.5)

The patch compares the sums of lanes 0 and 47, whose registers stand at
(2,014, 724) and (2,064, 381) um, 350 to 940 um of wire from the spares that
take the compare. Their own registers now drive those wires, and no spare
buffer lies nearer to them than the new loads, so the stage cannot repeat
them. The plan was therefore sized again from this failure: two more
groups of 24 buffers and 4 diodes beside the sum registers of lanes 0 and
47. That base overflowed global routing by 3 tracks at the configuration
clock gates' spot described above, and there was no time left in this
release for a fourth attempt at that spot. ``pdaf_eco1_metal`` therefore
stays open, with its electrical check failing, and the revised groups are
not in the committed plan.

Not covered
-----------

The metal-only stage counts a spare register as free only when its output
drives nothing, so a chained spare register cannot yet be taken for a new
register; ECO 1 needs none. The hand-off views of ``pdaf_eco1_metal`` are
not built. The sign-off runs of release 1.1 recorded their figures but were
not run at the release bars, and ``make signoff`` was not run from a clean
checkout for this release.
