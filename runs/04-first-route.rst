First route
===========

The placed block of the outline at 45% was taken through the clock trees,
timing repair, global and detailed routing, antenna repair, fill and the GDS
merge (flow at commit ``ff02493``, netlist of the first synthesis).

The first global route overflowed by 2,174 tracks, all horizontal, in the
west channel and at the exit of the east channel. The congestion report and
the routing-demand map showed two causes. The placer had filled the channel
bodies with logic at full density, and raising the south macro row onto the
6.9 um routing grid had cut the east channel from 43 to 37 um. A density
limit of 30% on the channel bodies during global placement brought the
overflow to about 270 tracks. Placing both south rows flush with the core
edge and lowering the routing reserves on met1 to met3 from 0.45, 0.35 and
0.1 to 0.3, 0.25 and 0.05 brought it to zero.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - clock tree
     - ``clk_core`` 7,669 sinks with the 14 SRAM clock pins, 891 buffers,
       latency 3.02 to 3.13 ns, skew 107 ps. ``clk_link`` 278 sinks, skew
       23 ps.
   * - after repair
     - setup +0.796 ns, hold +0.101 ns, no negative slack
   * - global route
     - overflow 0, setup +0.47 ns
   * - antennas
     - 67 on the global routes, cured by 8 diodes and 7 repeaters
   * - detailed route
     - 1,437 violations after the first pass, 0 after five
   * - after extraction
     - setup +0.464 ns, hold +0.090 ns
   * - size
     - 41,519 cells (7,933 flops, 55 clock gates, 941 clock buffers, 9,557
       repair cells), 478,823 um2, 53.3% of the area free of macros and
       halos

The flow ran from floorplan to GDS in 61 to 76 s on 8 threads. The margin at
global route is thin: the next tighter reserves left one to three tracks
over, so a changed netlist can stop the run at its overflow check.
