Derivative pdaf_3to2
====================

The derivative takes the block's function into an outline of about 3 to 2
(Specification, Derivative pdaf_3to2). Its plan was written and reviewed
before the first placement, and the two arrangements that it found possible
were placed and judged there. Placed timing is the slow corner's with the
scan flops, clock gates, the derates and the uncertainty, plus 0.28 ns of
planned skew on ``clk_core`` setup, and with the test pins bounded by their
32 ns shift budget. Overflow at placement is that of a global route of the
placed database with the flow's layer settings. The flow took about 30 s
from floorplan to placement and under two minutes to GDS at eight threads.

Outline
-------

The outline script worked out the same outline for both arrangements from
the scan netlist (31,623 cells, 406,077 um2), the macros (1,829,239 um2)
and the union of their halos (103,795 um2):

.. code-block:: text

   outline core_width_um              2068.620
   outline core_height_um             1370.880
   outline die_width_um               2088.860
   outline die_height_um              1392.640
   outline die_area_um2               2909029.990
   outline die_aspect                 1.500
   outline start_utilization          0.450
   outline west_channel_at_427_um     42.000
   outline west_channel_at_886_um     79.260
   outline east_channel_at_427_um     42.000
   outline east_channel_at_886_um     49.340

Run 0, arrangements A and B placed
----------------------------------

A puts the table pair at the north-east corner, B at the south-east
corner, both with the block's 40 um channel mouths. The floorplan check
passed on both. Both met the gate, and both global routes ended with no overflow.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - A
     - B
   * - worst setup slack, its path
     - +0.389 ns, into lane 17's sum
     - +0.427 ns, the 2 ns bound on ``link_up``; ``clk_core`` +0.465 ns
       into the minimum search
   * - setup TNS
     - 0
     - 0
   * - placed utilization (floorplan check)
     - 52.7%
     - 52.5%
   * - global route overflow, first routes and final
     - 5,435 tracks, none
     - 3,943 tracks, none
   * - global route wire length
     - 2,326,553 um
     - 2,323,084 um
   * - routing demand, peak and 99th percentile
     - 0.582 at (1,025, 885) um, 0.319
     - 0.510 at (915, 455) um, 0.344
   * - pin density, peak and 99th percentile (pins per 100 um2)
     - 57 at (1,265, 185) um, 37
     - 57 at (805, 185) um, 37

.. image:: ../doc/images/routing_demand_pdaf_3to2_b.png
   :alt: Routing demand of arrangement B, placed

.. image:: ../doc/images/pin_density_pdaf_3to2_b.png
   :alt: Pin density of arrangement B, placed

B's demand is lower at its peak but higher at the 99th percentile, since
the south strip that it leaves between the west column and the table pair
(395 um) carries the minimum search, the result queue, the clock roots and
106 pins at 3.68 um. A was taken by the plan's rule, since it met the gate,
and its clock pin lies at the middle of its sinks (x = 1,041 um, against
909 um in B).

Run 1, A with the tree and global route
---------------------------------------

The tree was built and the design routed globally on A. The global route
then overflowed by one track on one gcell edge:

.. code-block:: text

   violation type: Horizontal congestion
   	comment: capacity:19 usage:20 congestion:1
   	bbox = (1442.1000, 903.9000) - (1449.0000, 910.8000) on Layer -
   [ERROR FLW-0942] global route overflows by 1 tracks on 1 gcell edges, listed in congestion_rerouted.rpt

The edge lies 47 um inside the east channel, which opens beneath the pair
table, just beyond the 40 um that the block's settings keep free at a
channel mouth. The pair table's data pins (x = 1,281 to 1,519 um) reach
down into that mouth as well as the column's. The mouths of the
derivative's channels are now kept free for 60 um (``CHANNEL_MOUTH``).

Run 2, A with 60 um channel mouths
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 1
     - Run 2
   * - placed setup slack
     - +0.389 ns
     - +0.461 ns, into the convolver
   * - routing demand peak, 99th percentile
     - 0.582, 0.319
     - 0.574 at (1,025, 905) um, 0.324
   * - global route overflow after the tree
     - 1 track
     - none
   * - routed setup and hold, flow's own report
     - -
     - +0.624 ns, +0.104 ns
   * - router's DRC
     - -
     - 0

Sign-off of run 2 is below.

Sign-off of run 2
-----------------

The recording sign-off run passed every check (SIGNOFF PASS, 29 passed,
``runs/signoff.csv``), and so did the project's own checks on the routed
layout: the floorplan check, scan shift through all 17 chains, four-state,
turnaround on its RTL (40 cycles), the reset order (4.98 ns of an 11.08 ns
budget at the slow corner, against 3.11 ns in the block, since the link
receiver now stands 1,300 um from the reset pins) and the clock report. The
netlist was proved equal to the RTL by the equivalence run. The table sets
it against the block's release 1.1 figures. The clock figures of both
columns are those of the clock reports of the release 1.4 run
(``runs/20-release-1.4.rst``), whose routed layouts were byte for byte
the block's of release 1.1 and the derivative's of run 2.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``pdaf``
     - ``pdaf_3to2``
   * - die, aspect
     - 3,156.06 x 927.52 um, 3.403
     - 2,088.86 x 1,392.64 um, 1.500
   * - synthesized cells
     - 31,623
     - 31,623 (the same netlist)
   * - placed cells (sign-off)
     - 42,453
     - 42,231
   * - cell area, routed utilization (floorplan check)
     - 484,307 um2, 54.4%
     - 480,571 um2, 53.2%
   * - setup, slow corner
     - +0.411 ns
     - +0.631 ns
   * - hold, fast corner
     - +0.074 ns
     - +0.092 ns
   * - scan shift setup, slow corner
     - +7.73 ns
     - +4.20 ns
   * - ``clk_core`` skew, slow and fast
     - 0.314 and 0.119 ns
     - 0.270 and 0.129 ns
   * - ``clk_core`` latency, slow and fast, latest sink
     - 3.502 and 1.256 ns
     - 3.475 and 1.241 ns
   * - ``clk_link`` skew, slow and fast
     - 0.088 and 0.023 ns
     - 0.127 and 0.043 ns
   * - ``clk_link`` latency, slow, mean and latest sink
     - 1.313 and 1.373 ns
     - 1.707 and 1.733 ns
   * - ``clk_link`` latency, fast, mean and latest sink
     - 0.463 and 0.480 ns
     - 0.604 and 0.612 ns
   * - static IR drop
     - 0.36%
     - 0.17%
   * - wire length
     - 1.711 m
     - 1.683 m
   * - power on the workload
     - 84.36 mW
     - 84.42 mW (34.32 mW logic and tree)
   * - RTL check, compare points left to random cycles
     - 391 of 24,225
     - 388 of 24,225
   * - mutants, coverage
     - 96.7% and 100%, 100% and 100%
     - 96.7% and 100%, 100% and 100%

The block's worst setup path is ``add_first`` into a lane sum. In the
derivative the worst is the 2 ns bound of the ``link_up`` crossing
(+0.631 ns), and the worst path within ``clk_core`` runs between two stages
of the minimum search (+0.728 ns); the lanes sit together in the south of
the middle region, around the minimum search (``runs/worst-paths/pdaf_3to2.txt``). The scan shift slack is the shift budget's
8 ns less the scan enable's tree from the south pin to the link receiver's
chain at the north edge. The IR drop agrees with the plan's estimate of
0.16%.

Clock trees
-----------

.. list-table:: Clock report, run 2 (``buf`` tree) and a trial with the
   builder's own ``clkbuf`` tree on the same placement
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Target
     - ``buf`` (kept)
     - ``clkbuf``
   * - ``clk_core`` skew over all sinks, slow and fast
     - 0.20 and 0.10 ns
     - 0.270 and 0.129 ns
     - 0.344 and 0.144 ns
   * - ``clk_core`` latency, latest sink, slow and fast
     - 3.5 and 1.3 ns
     - 3.475 and 1.241 ns
     - 3.490 and 1.249 ns
   * - SRAM port 0 clock pins, latest against the mean of all sinks
     - +0.05 ns
     - -0.003 ns
     - +0.010 ns
   * - ``clk_link`` skew, slow and fast
     - 0.12 and 0.06 ns
     - 0.127 and 0.043 ns
     - 0.070 and 0.037 ns
   * - ``clk_link`` latency, latest sink, slow and fast
     - 2.0 and 0.8 ns
     - 1.733 and 0.612 ns
     - 2.007 and 0.723 ns
   * - setup slack, flow's own report
     -
     - +0.624 ns
     - +0.32 ns

A third tree, the ``buf`` tree with the builder's skew bounded at 0.15 ns
and no skew spent on purpose (``-max_skew 0.15 -may_skew 0``, a trial copy
of ``flow/clock_tree.tcl`` that was not kept), was built on the same
placement. The builder reported::

   [INFO CTS-0911] The tree is balanced: 249 ps are kept back for what cells, legalizing and routing may add to a tree with skew on purpose (they mostly add less), which takes up the limit of 150 ps. A limit of about 323 ps leaves room.

Its clock report gave a ``clk_core`` skew of 0.301 ns (0.105 ns fast) with
a latency of 3.643 ns (1.291 ns fast), over the plan's 3.5 ns, and a
``clk_link`` skew of 0.156 ns with 1.882 ns of latency; the flow's setup
slack was +0.53 ns.

The ``buf`` tree is kept. Both ``clk_core`` skews miss the plan, as every
tree of this netlist has, with the earliest sinks free-running registers
(3.205 ns) and the latest gated leaves (3.475 ns). The ``clk_link`` skew of
the ``buf`` tree misses by 7 ps, and the ``clkbuf`` tree that meets it
misses the ``clk_link`` latency instead. Both items stay open in
``signoff/pending`` after these three attempts.

Not checked here: a full ``make signoff`` of all seven revisions from a
clean checkout is recorded in the release run, not in this record.
