Clock trees from a plan
=======================

The clock trees of the signed-off block came from the stock tree step with
its defaults, and the specification had no clock plan. The plan now stands in
the specification (Clock trees), with its targets, and was reviewed before it
was built (design review, cases 24 to 33). ``flow/clock_tree.tcl`` places a
``clkbuf_16`` root above each clock pin and a ``clk_core`` trunk buffer on the
core's centre line, inside both cluster channels, and leaves the branches to
the tree builder. After the tree, every net that drives only tree cells gets
double width and spacing on met3 to met5 (7 nets).

The before column is the frozen block of commit ``4ae41ab``, rebuilt and
measured with the same clock report; it reproduced the recorded sign-off
layout. The after column is the block of commit ``ff40f1d``. Both are
``make clock-report`` on the routed, extracted layout, rising edge, without
the derates. The slack figures are sign-off's.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (slow corner unless stated)
     - Target
     - Before
     - After
   * - ``clk_core`` latency, min to max
     - at most 3.5 ns
     - 2.321 to 2.595 ns
     - 3.367 to 3.631 ns
   * - ``clk_core`` latency, fast corner
     - at most 1.3 ns
     - 0.954 ns
     - 1.277 ns
   * - ``clk_core`` skew over all sinks
     - 0.20 ns
     - 0.274 ns
     - 0.264 ns
   * - ``clk_core`` skew, fast corner
     - 0.10 ns
     - 0.114 ns
     - 0.087 ns
   * - port register skew
     - 0.20 ns
     - 0.066 ns
     - 0.067 ns
   * - latest SRAM port 0 clock pin against the mean of all sinks
     - at most +0.05 ns
     - -0.075 ns
     - -0.045 ns
   * - latest gated leaf less earliest gate
     - at most 3.0 ns
     - 1.590 ns
     - 2.093 ns
   * - ``clk_link`` latency, slow and fast
     - 2.0 and 0.8 ns
     - 1.152 and 0.429 ns
     - 1.421 and 0.511 ns
   * - ``clk_link`` skew, slow and fast
     - 0.12 and 0.06 ns
     - 0.058 and 0.036 ns
     - 0.042 and 0.023 ns
   * - tree cells, ``clk_core`` and ``clk_link``
     - 
     - 1,028 and 36
     - 959 and 48
   * - setup slack and hold slack (sign-off)
     - not negative
     - +1.153 and +0.096 ns
     - +0.602 and +0.071 ns
   * - power (sign-off)
     - 
     - 84.8 mW
     - 85.6 mW

What the plan kept from the stock step, and why: the tree builder chooses
the branches and the cell sizes, and may spend skew on data paths. The
trials below measured the other choices:

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - Trial
     - Result
   * - tree built for balance alone, skew bound 0.1 ns
     - 3.307 to 3.604 ns, skew 0.297 ns, setup slack +0.34 ns in the flow.
       The builder estimated 98 ps of skew.
   * - as above, with leaf clusters held to 50 um
     - global route overflowed.
   * - root at the pin without the trunk buffer
     - global route overflowed; the builder estimated 2.90 to 3.09 ns and
       198 ps of skew.
   * - ``clk_link`` trunk to the centre of the link receiver
     - 1.851 to 1.910 ns, skew 0.059 ns, about 0.5 ns more than from a root
       at the pin.
   * - clock gates moved to their leaves' centre, and gates upsized to
       ``sdlclkp_4`` (placement stage only)
     - 0.1 ns and 0.6 ns more estimated latency, and 150 and 250 more
       buffers, against the balanced tree on that placement.

Two targets stay open and are listed in ``signoff/pending``: ``clk_core``
skew at the slow corner (0.264 against 0.20 ns) and ``clk_core`` latency at
the slow corner (3.631 against 3.5 ns). The builder adds its whole depth below
the trunk buffer, and routing and extraction moved its estimate by up to
0.15 ns of skew and 0.3 ns of latency. The block still meets every timing
check, because the port budgets count from the mean arrival and hold is
repaired on the built tree. The SRAM clock pins arrive early, as the plan
wants for the read side.

The rebuild also needed two changes outside the clock tree. The outline was
derived from the netlist's cell area at each floorplan, so a constraint
change that moved synthesis by 200 um2 widened the die by one site and broke
the die-width goal; the core is now held to the frozen 3,135.82 x 905.76 um.
A met1 reserve of 0.3 left one track of global-route overflow where the
branches of the configuration sets' gates meet; 0.25 clears it.
