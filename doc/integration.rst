Integration notes
=================

The correlator is delivered as a hard block with its own power grid, placed
between the sensor receiver on its north side and the image pipeline on its
south side. This document lists what the chip level must provide and what it
can rely on. Signal behaviour is specified in the interface document
(Interface).

Revisions
---------

Eight revisions are delivered, each as a complete set of views built from
its own routed layout: ``pdaf``, the frozen block, ``pdaf_eco1``,
``pdaf_eco2``, ``pdaf_eco1_metal``, ``pdaf_eco2_metal``, the speed grade
``pdaf_100``, the low-power revision ``pdaf_lp`` and the 3:2 derivative
``pdaf_3to2``. Each is its layout of release 1.5 with the store-release
fix made on it as an ECO, so its macros, pins, ports, power grid and clock
tree are that release's (ECO document, Store-release fix). In release 1.5
``pdaf_eco1`` was made on the routed database of ``pdaf`` and
``pdaf_eco2`` on that of ``pdaf_eco1``. The metal-only revisions keep the
base layers of release 1.5's ``pdaf``: ``pdaf_eco1_metal`` is ECO 1 in
metal on them, ``pdaf_eco2_metal`` ECO 2 in metal on that, and each takes
the fix in metal too. The speed grade and the low-power revision have
``pdaf``'s function in ``pdaf``'s outline and pins (Speed grade, Low-power
revision), and the derivative in an outline and pins of its own (3:2
derivative). Each revision is signed off on its own. A chip uses one
revision and the views of that revision only.

.. list-table:: What a CPU sees in each revision
   :header-rows: 1
   :widths: 22 26 26 26

   * - Item
     - ``pdaf``
     - ``pdaf_eco1``
     - ``pdaf_eco2``
   * - Shifts used by the fit
     - all 48
     - 1 to 46
     - 1 to 46
   * - Status bit 46, low confidence
     - minimum at an outermost shift
     - the last iteration was out of range
     - as ``pdaf_eco1``
   * - Status bit 49, out of range
     - 0
     - the last iteration was out of range
     - as ``pdaf_eco1``
   * - Status bits 52:50, iteration count
     - 0
     - 0
     - iterations run, 1 to 7, and 0 for a window not processed
   * - Register 0x43
     - reserved, writes have no effect
     - reserved, writes have no effect
     - ``ITERATION_LIMIT``, bits 2:0, reset 4, 0 acts as 1
   * - Iterations of a window
     - 2 to 4
     - 2 to 4
     - min(2, N) to N, with N the limit

The ECO specification (Functional ECOs) gives the exact rules.
``pdaf_eco1_metal`` behaves as ``pdaf_eco1`` in every row, and
``pdaf_eco2_metal`` as ``pdaf_eco2``. With
``ITERATION_LIMIT`` at its reset value of 4, ``pdaf_eco2`` gives the same
words as ``pdaf_eco1`` but for the iteration count.

Speed grade
-----------

``pdaf_100`` is ``pdaf`` at 100 MHz on ``clk_core`` (Specification, Speed
grade pdaf_100). It has ``pdaf``'s function, with neither ECO, so a CPU sees
it as it sees ``pdaf`` in every row above, and its outline, pins, macros and
power grid are ``pdaf``'s, so it drops into the same place on the chip. A
chip that takes it differs from one that takes ``pdaf`` in these points.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Item
     - ``pdaf``
     - ``pdaf_100``
   * - ``clk_core``
     - 82.5 MHz (12.12 ns)
     - 100 MHz (10.0 ns)
   * - Result port, inside the block
     - 6.12 ns of the period
     - 4.0 ns of the period, with 6.0 ns outside as before
   * - ``clk_core`` insertion delay, slow corner (mean, min to max)
     - 3.323 (3.188 to 3.487) ns
     - 3.240 (3.118 to 3.321) ns
   * - Reset ports and crossings, bound without clock latency
     - 12 ns
     - 10 ns
   * - Power, workload run at the slow corner
     - 84.4 mW
     - 103.0 mW, with each SRAM at 3.64 mW
   * - Static IR drop within the block
     - 0.36%
     - 0.44%
   * - Views
     - ``build/views/pdaf``
     - ``build/views/pdaf_100``, from its own layout and constraints

The link port, scan shift, resets and test pins are as for ``pdaf``. The
speed grade's views must be used together: its Liberty models carry its own
arcs and its SDC the 10 ns period, and its LEF abstract gives ``pdaf``'s
outline and pins. No ECO revision exists for the speed grade.

Low-power revision
------------------

``pdaf_lp`` is ``pdaf`` with its SRAM clocks gated and two register groups
loaded only when used (Specification, Low-power revision pdaf_lp). It has
``pdaf``'s function, with neither ECO, so a CPU sees it as it sees ``pdaf``
in every row above, and its outline, pins, macros and power grid are
``pdaf``'s, so it drops into the same place on the chip. A chip that takes
it differs from one that takes ``pdaf`` in these points.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Item
     - ``pdaf``
     - ``pdaf_lp``
   * - Power, workload run at the typical corner
     - 84.4 mW
     - 51.6 mW
   * - of which SRAMs, on ``vccd1`` and ``vssd1`` of the macros
     - 50.1 mW (21 mW modeled, 29.1 mW clock pins)
     - 23.4 mW (21 mW modeled, 2.4 mW clock pins)
   * - of which cells, on ``VPWR`` and ``VGND``
     - 34.3 mW
     - 28.2 mW
   * - Static IR drop within the block
     - 0.36%
     - 0.25%
   * - ``clk_core`` insertion delay, slow corner (mean, min to max)
     - 3.323 (3.188 to 3.487) ns
     - 3.263 (3.163 to 3.431) ns
   * - SRAM port 1
     - clocked in every cycle, select held off
     - clocked only during the core reset and at the first edge after it
   * - SRAM contents over a scan test
     - lost
     - lost
   * - Views
     - ``build/views/pdaf``
     - ``build/views/pdaf_lp``, from its own layout

Each SRAM's port 0 is clocked only in the cycles in which it is selected,
at the first edge after each run of accesses and during the core reset.
``clk_core`` must therefore run while ``rst_core_n`` is asserted, for the
reset's minimum length (Resets), so that every macro starts deselected. In
scan shift the SRAM gates follow the select registers, which carry scan
data, so the macros are clocked and written at random. Line-buffer contents
are rebuilt by the next frame, but a lens table must be loaded again after
a scan test, before the next frame starts.

The macros' supply pins join the block's grid, so the chip sees one supply
pair for both rows of the table above. The link port, resets, scan and
test pins, the port budgets and the SDC are as for ``pdaf``. The revision's
views must be used together, and its LEF abstract gives ``pdaf``'s outline
and pins.

3:2 derivative
--------------

``pdaf_3to2`` is ``pdaf``'s function, with neither ECO, in an outline of
about 3 to 2 for a slot that is squarer than the block's strip
(Specification, Derivative pdaf_3to2). A CPU sees it as it sees ``pdaf`` in
every row above, and its ports, pin order, modes, port budgets and SDC are
``pdaf``'s. Its layout is its own, so a chip takes it with its own views
and floorplan. It differs from ``pdaf`` in these points.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Item
     - ``pdaf``
     - ``pdaf_3to2``
   * - Die
     - 3,156.06 x 927.52 um (2,927,309 um2)
     - 2,088.86 x 1,392.64 um (2,909,030 um2)
   * - Macros
     - two rows, the line buffer at the west end, one line-buffer and two
       table macros at the east end
     - a column of three line-buffer macros against the west edge, a
       column of two line-buffer macros and a table macro against the east
       edge, and the second table macro beside it at the north edge
   * - South pins (results, clocks, resets, scan), 106
     - x = 1,443.7 to 2,168.2 um at 6.9 um
     - x = 730.7 to 1,358.6 um at 5.98 um; ``clk_core`` at 1,041.7 um
   * - North pins (link), 34
     - x = 1,692.1 to 1,919.8 um at 6.9 um
     - x = 728.4 to 1,092.7 um at 11.04 um
   * - Feed of the met5 straps
     - both ends of each strap, west and east edges
     - both ends of each strap, west and east edges, 100 points a net
       (``signoff/pdaf_3to2.sources.toml``)
   * - Static IR drop within the block
     - 0.36%
     - 0.17%
   * - ``clk_core`` insertion delay, slow corner (mean, min to max)
     - 3.323 (3.188 to 3.487) ns
     - 3.361 (3.204 to 3.474) ns, fast 1.183 (1.112 to 1.239) ns
   * - ``clk_link`` insertion delay, slow corner (mean, min to max)
     - 1.313 (1.286 to 1.369) ns
     - 1.723 (1.622 to 1.748) ns, fast 0.609 (0.575 to 0.616) ns
   * - Power, workload run
     - 84.4 mW
     - 84.4 mW
   * - Views
     - ``build/views/pdaf``
     - ``build/views/pdaf_3to2``, from its own layout (``make
       views-pdaf_3to2``)

The pins keep ``pdaf``'s order along each edge, west to east, so a chip's
bus routing needs no crossing. They lie on met2, 0.28 x 1.0 um, as in
``pdaf``, but at other places, so the chip must route to the derivative's
LEF and not to ``pdaf``'s. The macros stand flush with the core on every
side but keep a corridor of about 10 um to the die edge, and the met5
straps run from the west to the east core edge, 10.1 um inside the die,
where the chip must join every strap of both nets. Its LEF blocks every layer over the whole
block, as ``pdaf``'s does. The line-buffer and table contents behave as in
``pdaf``.

Spare cells and late fixes
--------------------------

From release 1.1 the block carries 652 spare cells (Specification, Spare
cells): four clusters beside the minimum search, the loop controller, the
configuration registers and the result pins, and five groups of buffers
beside the registers of lanes 0 and 47 and of the minimum search's least
sum. Their inputs are tied, their outputs are open, and the 36 spare
registers are clocked by ``clk_core`` and stitched into the scan chains, so
the spares are invisible at the ports and in every mode. They are 1.5% of
the placed cells, add about 0.6 of a point of utilization, and change no
view at the ports.

Until the base layers of the chip are fixed, a change to the block is made
by the ECO flow that adds cells, as for ``pdaf_eco1`` and ``pdaf_eco2``, and
the chip takes the new revision's GDS whole. Once the base layers are fixed,
a change must be made on the spares in metal and vias alone, as
``pdaf_eco1_metal`` shows for ECO 1: its layout keeps every cell and fill
cell of release 1.5's ``pdaf`` in place, so the base masks of a chip that
taped out with release 1.5 stay valid and only the block's metal and via
layers change. ``pdaf_eco1_metal`` has the function of ``pdaf_eco1``, the
store-release fix included, and a chip uses one of the two, not both:
``pdaf_eco1`` for base layers not yet taped out, ``pdaf_eco1_metal`` on
release 1.5's. The fix adds cells to the block's base layers, so a chip
that tapes out its base layers now takes ``pdaf_eco1`` or a metal change made
on the new base. Its views are built like the others' and its LEF equals the
block's.

``pdaf_eco2_metal`` takes ECO 2 to a chip that has ``pdaf_eco1_metal``: it is
made on that revision's routed database of release 1.5 with the spares that
ECO 1 left, takes the store-release fix in metal too, and keeps every cell
and fill cell of release 1.5's ``pdaf`` in place. Between the two, eight
masks change: ``mcon``, ``met1``, ``via``, ``met2``, ``via2``, ``met3``,
``via3`` and ``met4``. The front-end layers, ``li1``, ``via4`` and ``met5``
are the same, by an XOR of the two GDS files per layer.
It is not signed off. Sign-off passes it in every check but the electrical
one, in which 126 pins exceed the 0.5 ns slew limit at the slow corner
(worst 1.30 ns) and 22 at the typical corner, because some weak drivers
have no free spare buffer within reach (ECO document, ECO 2 as a metal-only
change). Setup and hold are met at both corners with those slews. A chip
that takes it accepts those slews or waits for a base with the spare plan
for both changes (Specification, Spare cells).

Firmware selects the iteration limit by writing ``ITERATION_LIMIT``
(register 0x43, bits 2:0) in a configuration packet, like any register of
the set being filled. A write applies to every window of the frame that
carries it and stays for the later frames until it is written again. It
resets to 4, which gives the block's iteration rule, and 0 acts as 1. The
iteration count of each window is returned in bits 52:50 of its result
word in ``pdaf_eco2`` and ``pdaf_eco2_metal`` alike.

Views
-----

``make views-all`` builds the hand-off views of all eight revisions, each
from its own routed layout and extraction, in ``build/views/REVISION``.

.. list-table::
   :header-rows: 1
   :widths: 20 34 46

   * - View
     - File in ``build/views/REVISION``
     - Use
   * - GDS
     - ``pdaf_top.gds``
     - Layout, merged with the SRAM macros' layout.
   * - LEF
     - ``pdaf_top.lef``
     - Abstract for placement and routing at the chip level. Every layer in
       use is blocked over the whole block.
   * - Liberty
     - ``pdaf_top_ss_100C_1v60.lib``, ``pdaf_top_tt_025C_1v80.lib``,
       ``pdaf_top_ff_n40C_1v95.lib``
     - Timing models at the slow, typical and fast corners, each written in
       a session of its own. The clock-to-output, setup and hold arcs
       carry the block's 5% derate.
   * - Verilog netlist
     - ``pdaf_top.v``
     - Final netlist with scan and antenna diodes, without supply pins, for
       gate-level simulation and equivalence.
   * - Verilog netlist with supplies
     - ``pdaf_top_power.v``
     - The same netlist with the supply pins of every cell, well taps and
       decaps, for LVS of the chip.
   * - SPEF
     - ``pdaf_top_max.spef``, ``pdaf_top_nom.spef``, ``pdaf_top_min.spef``
     - Parasitics extracted from the routed revision, for the slow, typical
       and fast corners.
   * - SDC
     - ``pdaf_func.sdc``, ``pdaf_shift.sdc``
     - The revision's constraints in the functional and scan-shift modes,
       as sign-off reads them.

.. list-table:: Make targets and folders
   :header-rows: 1
   :widths: 30 30 40

   * - Revision
     - Make target
     - Folder
   * - ``pdaf``
     - ``make views``
     - ``build/views/pdaf``
   * - ``pdaf_eco1``
     - ``make views-eco1``
     - ``build/views/pdaf_eco1``
   * - ``pdaf_eco2``
     - ``make views-eco2``
     - ``build/views/pdaf_eco2``
   * - ``pdaf_eco1_metal``
     - ``make views-eco1_metal``
     - ``build/views/pdaf_eco1_metal``
   * - ``pdaf_eco2_metal``
     - ``make views-eco2_metal``
     - ``build/views/pdaf_eco2_metal``
   * - ``pdaf_100``
     - ``make views-pdaf_100``
     - ``build/views/pdaf_100``
   * - ``pdaf_lp``
     - ``make views-pdaf_lp``
     - ``build/views/pdaf_lp``
   * - ``pdaf_3to2``
     - ``make views-pdaf_3to2``
     - ``build/views/pdaf_3to2``

The LEF abstracts of the six revisions in ``pdaf``'s outline are equal in
outline, pins and obstructions, and the view targets of the ECO revisions,
the speed grade and the low-power revision fail if they are not. The
derivative's abstract is its own and is checked against its own layout, as
every abstract is. The antenna metal areas of the pins follow
each revision's own wiring of the pin nets, which an ECO may reroute, so a
chip's antenna check must read the revision's own LEF.

Both netlists are written from the revision's routed layout. The views
target compares the instances of each with the components of the layout and
fails on any instance that is missing, extra or of another cell, and on a
cell whose supply pins are missing from the netlist with supplies or present
in the plain one. Fill cells are left out of both. They contain no device and
no well or substrate contact, so an extracted layout holds nothing of
theirs.

.. list-table:: Cells in each netlist
   :header-rows: 1
   :widths: 50 25 25

   * - Cells of the layout
     - ``pdaf_top.v``
     - ``pdaf_top_power.v``
   * - Logic, registers, clock cells, ties and SRAMs
     - yes
     - yes
   * - Antenna diodes
     - yes
     - yes
   * - Well taps and decaps, which have supply pins only
     - no
     - yes
   * - Fill cells
     - no
     - no

Each timing view is checked port by port against flat timing of its routed
layout at its corner, with sign-off's derates of 0.95 early and 1.05 late on
cells and wires (0.90 and 1.10 on the SRAMs). A late clock-to-output delay,
a setup requirement or a hold requirement of the model may be up to 0.1 ns
larger than in flat timing, and an early clock-to-output delay up to 0.1 ns
smaller. In the other direction only 2 ps are allowed, for interpolating the
models' tables. The
check times the model without derates, because the derates are part of its
arcs. A chip must therefore set a derate of 1.0 on the block's cell, for
example ``set_timing_derate -early -cell_delay 1.0 [get_lib_cells
pdaf_top_*/pdaf_top]`` and the same with ``-late``, and keep its own derates
for the wires outside. The clock tree arcs of the models give the insertion
delay without derates, since a chip's tree is balanced against it. The reset
ports carry a 12 ns bound without clock latency in the constraints, which the
models cannot express.

The committed constraints hold two switches of the layout flow, read from
the environment. One adds the clock plan's skew to the ``clk_core`` setup
uncertainty until the tree is built (``CLOCK_PLAN_SKEW``, in ``pdaf_100``
and ``pdaf_3to2``), and the other leaves ``test_mode`` and ``scan_en`` free
and bounds their paths, so that the flow also repairs the shift paths
(``TEST_PINS_FREE``). Sign-off reads the constraints with the tree built
and neither switch set. The views target writes each SDC in that state: the
planned skew and the bounds on the test pins are left out, and both test
pins are held at 0 in functional mode. It fails on an SDC that still reads
an environment variable, directly or in a file that it sources. The SDC of
``pdaf_lp`` and ``pdaf_3to2`` is then the same as ``pdaf``'s.

The port budgets count from the mean clock arrival at the registers through
``at_mean_arrival``, which the SDC takes from the sign-off command's
constraint procedures (``source /opt/signoff/sdc.tcl``). With
``::clock_tree_built`` set to 1 it refers each budget to a register at the
mean arrival of the built tree, at every corner, and without it to the clock
alone. A chip's timing must therefore source the same procedures and set
``::clock_tree_built`` to 1 before it reads the block's SDC, as sign-off
does.

Clocks
------

``clk_core`` and ``clk_link`` are asynchronous. Both enter on the south
edge, 7 um apart, and have their own trees inside the block (Specification,
Clock trees). Both clocks must run continuously while the block is in use.
In scan shift both are driven at 25 MHz. The chip's tree must
be balanced against the block's insertion delay at its clock pins, measured
by ``make clock-report`` on each routed revision (rising edge, without
derates).

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Revision
     - ``clk_core``, slow (mean, min to max)
     - ``clk_core``, fast
     - ``clk_link``, slow
     - ``clk_link``, fast
   * - ``pdaf``
     - 3.323 (3.188 to 3.487) ns
     - 1.195 (1.137 to 1.254) ns
     - 1.313 (1.286 to 1.369) ns
     - 0.463 (0.456 to 0.478) ns
   * - ``pdaf_eco1``
     - 3.336 (3.196 to 3.511) ns
     - 1.199 (1.139 to 1.258) ns
     - 1.318 (1.289 to 1.373) ns
     - 0.464 (0.458 to 0.479) ns
   * - ``pdaf_eco2``
     - 3.336 (3.193 to 3.491) ns
     - 1.198 (1.138 to 1.255) ns
     - 1.319 (1.290 to 1.374) ns
     - 0.464 (0.458 to 0.479) ns
   * - ``pdaf_eco1_metal``
     - 3.329 (3.189 to 3.470) ns
     - 1.196 (1.138 to 1.252) ns
     - 1.315 (1.288 to 1.370) ns
     - 0.463 (0.457 to 0.478) ns
   * - ``pdaf_eco2_metal``
     - 3.332 (3.191 to 3.478) ns
     - 1.197 (1.138 to 1.253) ns
     - 1.315 (1.288 to 1.370) ns
     - 0.463 (0.457 to 0.478) ns
   * - ``pdaf_100``
     - 3.240 (3.118 to 3.321) ns
     - 1.151 (1.103 to 1.177) ns
     - 1.337 (1.309 to 1.356) ns
     - 0.466 (0.459 to 0.479) ns
   * - ``pdaf_lp``
     - 3.263 (3.163 to 3.431) ns
     - 1.151 (1.094 to 1.194) ns
     - 1.304 (1.290 to 1.322) ns
     - 0.459 (0.452 to 0.478) ns
   * - ``pdaf_3to2``
     - 3.361 (3.204 to 3.474) ns
     - 1.183 (1.112 to 1.239) ns
     - 1.723 (1.622 to 1.748) ns
     - 0.609 (0.575 to 0.616) ns

These are the figures of the clock reports of the layouts recorded in
``runs/26-clock-sinks-held.rst``, and for ``pdaf_eco2_metal`` in
``runs/27-eco2-metal-slew-neighbours.rst``, whose clock trees are release
1.5's. The
clock pins of ``pdaf_3to2`` stand 5.98 um apart.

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
flops' resets straight from the reset pins. In ``pdaf_lp`` the SRAM clock
gates are the exception: they follow the select registers in shift too. There are 17 chains: 16 on
``clk_core`` flops and one on ``clk_link`` flops.

Power
-----

The block has one supply pair, ``VPWR`` and ``VGND``, reached on the met5
straps. The static IR-drop run assumes that the chip feeds both nets at both
ends of every met5 strap, at the block's west and east edges (66 feed points
per net, listed in ``signoff/pdaf.sources.toml``, which
``make power-sources`` writes from the routed straps). Within the block the
drop is held to 3% of the supply with each SRAM at 3 mW. A chip-level drop
adds to it, so the chip's own budget must leave this share to the block and
must reach the straps at both ends.
