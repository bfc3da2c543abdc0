First placement
===============

The first synthesized netlist (31,018 cells) was placed with the plan's
channels of 90 um (west) and 60 um (east) and 10 um halos toward them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - die
     - 3,218.6 x 946.6 um, aspect 3.400
   * - start utilization
     - 40.4% of the area free of macros and halos
   * - placed cells
     - 41,359 and 13,472 taps, 49.1% of the free area
   * - setup WNS, slow corner, as constrained
     - -9.57 ns (TNS -83,418 ns)
   * - setup WNS, functional paths only
     - -2.25 ns (TNS -441 ns)
   * - hold, fast corner, ideal clocks
     - +0.036 ns
   * - run time, floorplan to detailed placement
     - 37 s

The stacked macros of the east cluster (416.5 um and 446.5 um with a 60 um
channel) set the core height to 925 um. The 45% rule asks for a core of
2.84 mm2, which at that height is only 3.07 mm wide, an aspect below the
locked minimum of 3.4, so the die was widened to 3.4 times its height and
the start utilization fell to 40.4%. The next run narrowed the channels
(see Outline at 45%).

The setup figure as constrained is set by an artefact of the flow's
constraints: with the test pins left free for scan repair, ``scan_en`` and
``test_mode`` had input delays on both clocks, which made cross-clock paths
0.04 ns apart. The worst functional path ran through an 18-bit ripple-carry
accumulator of a SAD lane. Synthesis had met the clock by its own estimate
with only 0.14 ns to spare and had built its adders for area.

The routing-demand map shows one band along the channel axis, hottest at the
mouth of the west channel (0.64 of the tracks at 1,455, 505 um). Pin density
is even over the middle region, at 20 to 35 pins per 100 um2.
