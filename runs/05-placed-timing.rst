Placed timing
=============

The first placements reported a setup WNS of -10 ns at the slow corner. The
paths behind it started at ``test_mode`` and ``scan_en``, which the flow
leaves free so that it repairs the shift paths. Their input delays were
given on both clocks, which made paths between unrelated clocks 0.04 ns
apart. The functional paths alone were at -1.16 ns.

The placer's timing-driven mode keeps the buffers and sizes that it inserts
and steers them by the worst endpoints. With endpoints that could never be
met it spent about 11,800 buffers to no effect. The test pins now count
from ``clk_core`` alone, and in the flow their paths into ``clk_link``
registers get the crossing bound, with a written reason. The sign-off modes
hold both pins by case analysis and are unchanged.

Synthesis had met the clock by its own estimate with 0.14 ns to spare and
built its adders for area. It now keeps 0.5 ns of setup in hand.

.. list-table:: Setup at the slow corner after detailed placement, functional paths, hold at the fast corner
   :header-rows: 1

   * - Run
     - Setup WNS
     - Setup TNS
     - Hold
     - Cells
     - Utilization
   * - original constraints and synthesis
     - -1.157 ns
     - -201.3 ns
     - +0.017 ns
     - 43,665
     - 55.9%
   * - test pins on one clock
     - +0.691 ns
     - 0
     - +0.018 ns
     - 41,617
     - 54.2%
   * - and 0.5 ns held in synthesis
     - +0.921 ns
     - 0
     - +0.018 ns
     - 41,402
     - 58.4%
   * - the same, after the clock tree and repair
     - +1.206 ns
     - 0
     - +0.100 ns
     -
     -

Utilization here is cell area over the core area free of macros and halos.

Four placement seeds of the last netlist gave +0.78 to +1.00 ns. Other
synthesis settings were tried on a frozen flow over three seeds each: 1.3 ns
of uncertainty (+0.26 to +1.05 ns), the tool's area trade-off at 3 (+0.43 to
+0.87 ns), high effort (+0.44 to +0.51 ns, 2.7% fewer cells) and 0.6 ns
(+0.68 to +0.90 ns). Without timing-driven placement the fixed constraints
gave -0.88 ns, and the same netlist placed with OpenROAD's own placer and
repair gave -0.78 ns.

The worst remaining paths are a convolver multiplier
(``u_convolver.filter_b[12]`` to ``product_a[35]``, +0.92 ns) and the SAD
lane adders behind ``u_correlator.add_first``, which fans out to all 48
lanes (+0.94 ns).
