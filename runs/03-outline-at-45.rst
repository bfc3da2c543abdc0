Outline at 45%
==============

The channels were narrowed to 72 um (west) and 42 um (east), with halos of
6 um toward them, so that both clusters are 906 um tall. The outline script
then gives the 45% start utilization at an aspect inside the locked range.

.. list-table::
   :header-rows: 1

   * - Figure
     - First placement
     - This run
   * - core
     - 3,198.4 x 924.8 um
     - 3,134.4 x 905.8 um
   * - die
     - 3,218.6 x 946.6 um
     - 3,154.7 x 927.5 um
   * - aspect
     - 3.400
     - 3.401
   * - start utilization
     - 40.4%
     - 45.0%
   * - middle region width
     - 802 um
     - 738 um
   * - routing demand, peak
     - 0.64 (west channel mouth)
     - 0.63 (east channel, 2,545, 475 um)
   * - routing demand, 99th percentile
     - not recorded
     - 0.44
   * - setup WNS as constrained
     - -9.57 ns
     - -10.07 ns

The east channel now carries the highest routing demand, because the fifth
line-buffer memory and both table memories face each other across 42 um. The
demand stays below the track supply everywhere, so routing is judged at
global route before the channel is widened again. The setup figure is still
the constraint artefact of the first placement.
