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

The plan as built first gave that block. Its whole sign-off passed, and
both ECO revisions were remade on it, but ECO 1 made in metal alone did not
sign off (below). The plan was sized again twice from that failure, and the
block was rebuilt each time by the same scripts. The second build added two
groups of 24 buffers and 4 diodes beside the registers of lanes 0 and 47.
Its global route first overflowed by 1 to 3 tracks at the configuration
clock gates' spot. The flow now holds the logic there to a density of 0.30
by an incremental global placement, with the spot found by query, and that
route fits. The third build is the plan as it now stands (Specification,
Spare cells). It has repeater groups beside the west and east half of each
lane's registers and beside the least sum's registers, and 12 buffers each
in the search and loop clusters, 652 spares in all. With those groups the
global route overflowed by one track at the centre of the lane array, with
reserves of 0.25 and of 0.2 on met1 and met2 alike. met4 and met5, which
carry a quarter and a fiftieth of the demand, now keep no reserve, and the
route fits with detailed routing clean. Each scan input also gets an input
buffer at its pin now. A trial without it left ``scan_in[16]`` straight on a
register, which sign-off's electrical check failed.

.. list-table:: Block before and after the spares, recording sign-off runs
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - Release 1.0 (``f7304ee``)
     - First spare base (``b8e5c7a``)
     - Lane groups (``a590c7c``)
     - Release 1.1 (``9fbffed``)
   * - Spares
     - none
     - 548
     - 604
     - 652
   * - Placed cells (sign-off count)
     - 41,375
     - 43,098
     - 42,869
     - 42,453
   * - Utilization, placed and routed
     - 52.1%, 53.1%
     - 52.6%, 54.4%
     - 52.8%, 54.8%
     - 52.8%, 53.9%
   * - Setup, slow corner
     - +0.602 ns
     - +0.516 ns
     - +0.575 ns
     - +0.411 ns
   * - Hold, fast corner
     - +0.071 ns
     - +0.105 ns
     - +0.098 ns
     - +0.074 ns
   * - Power, workload run
     - 85.6 mW
     - 84.5 mW
     - 85.4 mW
     - 84.4 mW
   * - ``clk_core`` latency and skew, slow corner
     - 3.631 ns, 0.264 ns
     - 3.747 ns, 0.277 ns
     - 3.476 ns, 0.285 ns
     - 3.502 ns, 0.314 ns
   * - ECO 1 and ECO 2, cells added and moved
     - 168, 202
     - 188, 198
     - 173, 209
     - 194, 207
   * - ``pdaf_eco1_metal``
     - none
     - SIGNOFF FAIL
     - SIGNOFF FAIL
     - SIGNOFF PASS

Setup, hold and power come from the recording sign-off runs
(``runs/signoff.csv``), utilization from ``make ci-floorplan`` and ``make
floorplan-routed`` on the same layouts, and the clock figures from ``make
clock-report``. The ECO counts stay far under 1.5% of each start (636 for
ECO 1 on the release 1.1 block, 637 for ECO 2). The release 1.1 block lost
0.16 ns of setup against the lane groups' build. Its worst path now runs
from ``add_first`` through seven repair cells into a lane's sum, and the
clock tree is 0.03 ns longer and less even.

Metal-only ECO 1
----------------

The patch is the same in every build: 113 spares for the logic (24 A21OI,
31 O21AI, 22 NAND2, 17 NOR2, 14 inverters, 5 multiplexers), and no cell
added, removed or moved. Each whole sign-off run passed the frozen check
with the base layers held, as well as equivalence, the bench, gate
simulation, antennas, routing, DRC and LVS. The runs differed in the
electrical check.

.. list-table:: Metal-only ECO 1, sign-off runs
   :header-rows: 1
   :widths: 30 40 30

   * - Base
     - Electrical check at the slow corner
     - Spares used, longest new wire
   * - First spare base
     - 393 pins over the 0.5 ns slew limit (worst 2.35 ns), 13 over their
       load limit; SIGNOFF FAIL
     - 129, 1,040 um
   * - Lane groups
     - 112 pins over the slew limit (worst 1.03 ns), and 24 at the typical
       corner; SIGNOFF FAIL
     - 153, 619 um
   * - Release 1.1, stage judged with the flow's own extraction rules
     - 25 pins over the slew limit (worst 0.532 ns); SIGNOFF OPEN
     - 173, 535 um
   * - Release 1.1
     - passed; SIGNOFF PASS, 30 checks passed
     - 184, 505 um

On the first base, the registers of lanes 0 and 47 drove the new wires to
the search cluster themselves, 350 to 940 um. No spare buffer lay nearer to
them than the new loads. On the lane groups' base, weak outputs of lanes
46 and 47, lane 0 and the least sum still drove 100 to 150 um to their
nearest spare. The stage also had two faults. It never repeated a net whose
name holds a bracket, because the timer and the database spell such names
differently. It also gave buffers out in name order. On the release 1.1
base the stage shares the buffers so that the longest wire from a driver
to its buffer is as short as it can be. A chain of buffers must make way
toward its loads. The stage judges new wires at the slow corner with the
kit's extraction rules for that corner, after sign-off had read 6% more
slew on them than the stage's own rules. The release run at the release
bars is in ``runs/13-release-1.1.rst``.

On the release 1.1 block the patch took 71 buffers: 23 of the 32 beside
lane 0, 15 of the 24 beside lane 47, 10 of the 24 beside the least sum, 12
of the search cluster's 12, 7 of the loop cluster's 12 and all 4 of the
result cluster's. 432 of the 616 spare gates, buffers, diodes and tie cells remain free, and
no diode was needed. Setup on the new compare's paths is +0.284 ns, 0.13 ns
less than the block. The worst path runs from the least sum into the
denominator register, whose existing wire now also reaches the new compare.

Worst paths
-----------

``make worst-paths`` keeps the three worst setup paths at the slow corner
and the worst hold path at the fast corner of each sign-off run. The
excerpts of the release 1.1 recording runs are in ``runs/worst-paths/``
(generated by ``scripts/worst_paths.py``).

- Setup, +0.407 to +0.424 ns in ``pdaf``, ``pdaf_eco1`` and
  ``pdaf_eco2``: ``add_first`` into the sums of lane 15. The control signal
  fans out to every accumulator through seven buffers and inverters of the
  repair (2.1 ns). The lane's adder is a ripple of full adders that takes
  another 7.7 ns.
- Setup, +0.448 ns in both ECOs: the least sum of the search's last stage
  into the denominator register, which ECO 1 reaches through the held
  first-level nodes. In ``pdaf`` it is +0.505 ns on the 2 ns
  bound of the ``link_up`` crossing. The wire of that crossing is held short
  for the reset order.
- Setup, +0.284 and +0.328 ns in ``pdaf_eco1_metal``: the least sum into
  the denominator register. The least sum's wires now also reach the spare
  compare, and an inverter of the repair drives 104 fF.
- Hold, +0.074 ns in all four: a line-buffer read register into the scan
  data pin of a vignette register, a shift path without logic, held only by
  the flow's hold margin.

Not covered
-----------

The metal-only stage counts a spare register as free only when its output
drives nothing, so a chained spare register cannot yet be taken for a new
register. ECO 1 needs none. The repeater groups were sized from ECO 1 alone,
and ECO 2 does not fit on the spares (design review cases 49 and 50). The
four-state check runs on the RTL, not on the metal-only netlist.
