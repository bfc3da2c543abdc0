Integration notes
=================

The correlator is delivered as a hard block with its own power grid, placed
between the sensor receiver on its north side and the image pipeline on its
south side. This document lists what the chip level must provide and what it
can rely on. Signal behaviour is specified in the interface document
(Interface).

Views
-----

``make views`` builds the hand-off views of each revision from the routed
database.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Use
   * - GDS
     - Layout, merged with the SRAM macros' layout.
   * - LEF
     - Abstract for placement and routing at the chip level.
   * - Liberty
     - Timing views at the slow, typical and fast corners.
   * - Verilog netlist
     - Final netlist with scan, for gate-level simulation and equivalence.
   * - SPEF
     - Parasitics extracted from the routed block.
   * - SDC
     - The block's constraints in the functional and scan-shift modes.

Clocks
------

``clk_core`` and ``clk_link`` are asynchronous. Both enter on the south edge
and have their own trees inside the block, whose insertion delay is given in
the Liberty view. In scan shift both are driven at 25 MHz.

Port timing
-----------

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Ports
     - Clock
     - Budget outside the block
   * - ``link_valid``, ``link_data``
     - ``clk_link``
     - Arrive 6.0 ns after the clock edge.
   * - ``link_ready``
     - ``clk_link``
     - 6.0 ns of the period are reserved outside.
   * - ``res_valid``, ``res_data``
     - ``clk_core``
     - 6.0 ns of the period are reserved outside.
   * - ``res_ready``
     - ``clk_core``
     - Arrives 6.0 ns after the clock edge.
   * - scan ports
     - shift clocks
     - 8 ns of the 40 ns shift period, in and out.

Budgets count from the mean arrival of each clock at the block's registers.
Port loads are 10 fF, and 20 fF on the result port, driven by a
``sky130_fd_sc_hd__buf_4``.

Resets
------

``rst_core_n`` and ``rst_link_n`` may be asserted at any time without regard
to either clock. Each must stay low for at least 8 ``clk_link`` cycles with
both clocks running. The block synchronizes the release in each domain.

Test
----

``test_mode`` and ``scan_en`` are static in each mode. In operation both are
0. For scan shift both are 1, which opens every clock gate and takes the
flops' resets straight from the reset pins. There are 17 chains: 16 on
``clk_core`` flops and one on ``clk_link`` flops.

Power
-----

The block has one supply pair, ``VPWR`` and ``VGND``, reached on the met5
straps. The static IR drop within the block is held to 3% of the supply with
each SRAM at 3 mW. A chip-level drop adds to it, so the chip's own budget
must leave this share to the block.
