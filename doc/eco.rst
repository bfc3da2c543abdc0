Functional ECOs
===============

Two functional changes follow the freeze of the RTL and the outline. Each is
made on the routed database of the revision before it, with macros, pins,
the power grid and the clock tree left as they are. Each adds or moves at
most 1.5% of the instances, and its new flops join existing clock leaves and
scan chains. Both revisions ship.

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - Revision
     - Starts from
     - Change
   * - ``pdaf``
     - RTL freeze
     - The frozen block, with the store-release fix made on release 1.5's
       layout.
   * - ``pdaf_eco1``
     - ``pdaf``
     - Minima at the two outermost shifts are flagged out of range.
   * - ``pdaf_eco2``
     - ``pdaf_eco1``
     - An iteration limit set by register, and the iteration count in the
       result word.
   * - ``pdaf_eco1_metal``
     - ``pdaf`` of release 1.5
     - The change of ``pdaf_eco1`` and the store-release fix in metal and
       vias alone, on the spare cells, for chips with release 1.5's base
       layers.

The RTL and testbench changes of each ECO are patches in ``eco/``, which
make applies to a copy of the sources.

After release 1.5 the block's RTL took one fix, the store-release fix
(below), which every revision carries as an ECO on its layout of release
1.5. make rebuilds those layouts from the sources before the fix
(``eco/base/``). The metal-only revisions serve chips whose base layers are
those of release 1.5's block and take the fix in metal as well.

ECO 1: out-of-range minima
--------------------------

The minimum search ignores the two outermost shifts, +23 (k = 0) and -24
(k = 47). The fit uses the least sum over k = 1 to 46, with ties to the
lower lane, and its two neighbours, which always exist. A window whose least
sum over all 48 shifts lies at an outermost shift, under the same tie rule,
is out of range.

Result computation changes as follows. With M' the least sum over k = 1 to
46 at k', L' = SAD(k' + 1) and R' = SAD(k' - 1)::

   den   = L' + R' - 2 * M'
   delta = (L' - R') * 128 / den
   shift = (23 - k') * 256 + delta

The iteration is out of range when SAD(0) is at most M' or SAD(47) is less
than M', and its delta is then 0. Otherwise R' is larger than M' and L' is
not smaller than M', so den is positive and delta lies between -128 and 128.
An out-of-range iteration needs this rule, because an outermost sum below M'
can make den 0 or negative, or smaller than the difference of L' and R'.

.. list-table:: Status bits changed by ECO 1
   :header-rows: 1
   :widths: 14 24 62

   * - Bit
     - Name
     - Set when
   * - 46
     - low confidence
     - The last iteration was out of range.
   * - 49
     - out of range
     - The last iteration was out of range.

The minimum SAD field holds M'. Defocus, settle test and iteration control
are unchanged.

Netlist change
~~~~~~~~~~~~~~

The patch keeps the cells of the minimum search and changes the registers
below. Node 0 of the first level takes lane 1 and node 23 takes lane 46:
every net that compares the sums of lanes 0 and 1, or of lanes 46 and 47, is
tied to the value of that choice, and every net that computes a bit of their
minimum or maximum takes that bit of lane 1 or lane 46. The compare and
select gates left without loads are removed. The out-of-range compare is
placed beside ``outermost`` in the loop controller, next to the last stage of
the minimum search, so that only the registered sums of lanes 0 and 47 run to
it.

.. list-table:: Registers changed by ECO 1
   :header-rows: 1
   :widths: 36 10 54

   * - Register
     - Bits
     - Next state
   * - ``u_min_search.stage_1`` node 0
     - 56
     - Least sum of lanes 1 to 3, with its neighbours and index.
   * - ``u_min_search.stage_1`` node 11
     - 56
     - Least sum of lanes 44 to 46, with its neighbours and index.
   * - ``u_loop.outermost``
     - 1
     - SAD(0) at most M' or SAD(47) less than M', M' being the sum field of
       ``u_min_search.stage_3``.
   * - ``u_result.entry[0..3][49]``
     - 4
     - Out-of-range bit of the result word, equal to bit 46.

The out-of-range test is equivalent to the least sum over all 48 shifts lying
at lane 0 or lane 47 under the tie rule. The frozen block finds that least sum
only through the index of its 48-lane search, which the held nodes replace,
so no net of the frozen block can serve the test.

ECO 1 as a metal-only change
----------------------------

``pdaf_eco1_metal`` has the RTL, the testbench and the function of
``pdaf_eco1`` and is made on the routed block by rewiring spare cells
(Specification, Spare cells). It ships beside ``pdaf_eco1`` as the form to
use once the base layers of the block are fixed.

The patch is found as for ECO 1, from a synthesis of the changed RTL in
which the only combinational cells are the spare kinds. Each new gate
takes the free spare of its kind nearest to the cells that it connects to,
and gates connected to each other are placed again until the choice no
longer changes. The inputs of a spare that is taken leave their tie net.
The held first-level nodes of the minimum search take their constants
from tie nets and their bits from existing nets, as in ECO 1, and the
gates that they leave without loads stay where they are with open
outputs. The registers of bit 49 in the result queue take the next state
of bit 46, through a spare multiplexer where that next state is not a net
of its own.

The stage (``flow/eco_metal.tcl``) adds, removes, moves and sizes no cell
and leaves the fill as it is. Only the nets whose pins changed are routed
again, with antenna bridges on upper metal. A net that still breaks the
antenna rule takes the nearest free spare diode. The stage then extracts the
wires with the kit's rules for the slow corner, as sign-off does there. A
new or extended net that misses a slew, load or setup limit hands its new
loads to a free spare buffer that lies nearer to its driver than the loads
do. The nets share the buffers so that the longest wire from a driver to its
buffer is as short as it can be, each then taking a nearer free buffer where
one is left. A buffer's net that still misses takes, in up to three rounds,
a further buffer that lies on the way to the loads, the one nearest halfway.
The stage ends with an error if a cell of the start differs, and writes a
report of the spares used and left per kind and cluster and the longest new
wires.

The revision is signed off with ``base_layers``, pins, pin order, outline,
ports and clock tree frozen against the routed block, so that sign-off
itself holds every cell and fill cell in place.

ECO 2: iteration limit
----------------------

Register 0x43 becomes ``ITERATION_LIMIT``. Like every register, it belongs
to the frame's register set and is copied at frame start.

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 14 46

   * - Address
     - Name
     - Bits
     - Reset
     - Description
   * - 0x43
     - ``ITERATION_LIMIT``
     - 2:0
     - 4
     - Largest number of iterations of a window. 0 acts as 1.

With the limit N (1 to 7), a window runs at least min(2, N) and at most N
iterations. It stops when the shift has settled or after the N-th
iteration. The not-settled bit is set when the N-th iteration ends
unsettled, which is always the case for N = 1.

.. list-table:: Status bits added by ECO 2
   :header-rows: 1
   :widths: 14 24 62

   * - Bits
     - Name
     - Value
   * - 52:50
     - iteration count
     - Iterations run for the window, 1 to 7. 0 for a window that was not
       processed.

At the reset value of 4 the block behaves as before, but for the count.

ECO 2 as a metal-only change
----------------------------

``pdaf_eco2_metal`` has the RTL, the testbench and the function of
``pdaf_eco2`` and is made on the routed database of ``pdaf_eco1_metal`` by
rewiring the spares that ECO 1 left, so that a chip built with the block's
base layers and ECO 1 in metal takes ECO 2 as a metal respin. The stage is
that of ECO 1 in metal, extended in three ways:

* A spare register sits in a scan chain. Its scan data and scan enable pins
  and the next scan data pin on its output no longer count as use, so it is
  free while its data and reset or set pins sit on tie cells and its output
  drives only the chain.
* A new register takes a spare register of its reset kind (``sdfrtp_1``
  for reset to 0, ``sdfstp_1`` for reset to 1). Its data pin comes from
  the new logic through a spare multiplexer that holds its value, its reset
  or set pin leaves the tie cell for the core reset, found by its function
  as the output of ``u_core_reset_sync`` and taken from the nearest net of
  that buffer tree, and
  its output keeps the net to the next scan data pin and takes the new
  loads. It keeps its place, its chain position and its clock leaf.
* A clock gate is part of the frozen clock tree and keeps its enable. A
  register behind a kept gate whose next state differs in the new netlist
  is left as it is where a solver shows that it takes the same value at
  every edge under the old enable as under the new one, asynchronous reset
  included. This keeps ``u_global_gate`` and the 24 ``width_q`` registers
  of both register sets (design review case 93).

Spares after ECO 1
~~~~~~~~~~~~~~~~~~

The patch below is the stage's first step run alone: the patch computed
from ECO 1's synthesis onto the spare kinds, ECO 2's synthesis onto the same
kinds and the connectivity of the routed ``pdaf_eco1_metal``, without
writing it back. ECO 2 takes 129 spares. Its logic amounts to 38
multiplexers, 24 inverters, 20 NOR2, 19 NAND2, 11 A21OI, 8 O21AI and 3
XNOR2, and its registers to four ``sdfrtp_1`` and two ``sdfstp_1``. The
spare report of ``pdaf_eco1_metal`` gives the free spares per cluster.

.. list-table:: Spares taken by ECO 2 against those left by ECO 1
   :header-rows: 1
   :widths: 22 26 26 26

   * - Cell (``sky130_fd_sc_hd__``)
     - config
     - loop
     - result
   * - ``mux2_2``
     - 29 of 32
     - 3 of 3
     - 6 of 6
   * - ``inv_2``
     - 4 of 8
     - 17 of 33
     - 3 of 6
   * - ``nor2_2``
     - 3 of 8
     - 16 of 24
     - 1 of 7
   * - ``nand2_2``
     - 9 of 12
     - 10 of 29
     - 0 of 8
   * - ``a21oi_2``
     - 1 of 4
     - 9 of 29
     - 1 of 2
   * - ``o21ai_2``
     - 0 of 4
     - 6 of 28
     - 2 of 4
   * - ``xnor2_2``
     - 0 of 2
     - 3 of 4
     - 0 of 2
   * - ``sdfrtp_1``
     - 4 of 12
     - 0 of 8
     - 0 of 8
   * - ``sdfstp_1``
     - 2 of 4
     - none
     - none
   * - ``xor2_2``
     - 0 of 2
     - 0 of 4
     - 0 of 2
   * - ``conb_1``
     - 0 of 2
     - 0 of 2
     - 0 of 2
   * - ``diode_2``
     - 0 of 4
     - 0 of 16
     - 0 of 4
   * - ``buf_4``
     - 0 of 4
     - 0 of 5
     - none left

The search cluster keeps 9 A21OI, 5 O21AI, 9 NAND2, 8 NOR2, 23 inverters, 6
multiplexers and 4 each of XOR2 and XNOR2, but lies 300 to 500 um from the
loop and the queue. The repeater groups give no logic. The multiplexers
are the tightest kind: the result cluster's six are all taken, and the
three hold multiplexers of the queue's bits that do not fit there come from
the configuration cluster, about 540 um away. Of the 41 free buffers, 4
stand in the configuration cluster, 5 in the loop cluster and 32 in the
repeater groups of lanes 0 and 47 and the least sum. None is left in the
result and search clusters.

Registers
~~~~~~~~~

.. list-table:: New registers of ECO 2 on spare registers
   :header-rows: 1
   :widths: 34 24 8 18 16

   * - Register
     - Spare
     - Reset
     - Clock leaf
     - Chain, position
   * - ``u_config.g_set[0].limit_q[0]``
     - ``spare_config_sdfrtp_0``
     - 0
     - ``clknet_leaf_99``
     - 3, 288
   * - ``u_config.g_set[0].limit_q[1]``
     - ``spare_config_sdfrtp_8``
     - 0
     - ``clknet_leaf_97``
     - 3, 265
   * - ``u_config.g_set[0].limit_q[2]``
     - ``spare_config_sdfstp_1``
     - 1
     - ``clknet_leaf_97``
     - 3, 266
   * - ``u_config.g_set[1].limit_q[0]``
     - ``spare_config_sdfrtp_5``
     - 0
     - ``clknet_leaf_137``
     - 3, 292
   * - ``u_config.g_set[1].limit_q[1]``
     - ``spare_config_sdfrtp_3``
     - 0
     - ``clknet_leaf_97``
     - 3, 267
   * - ``u_config.g_set[1].limit_q[2]``
     - ``spare_config_sdfstp_3``
     - 1
     - ``clknet_leaf_137``
     - 3, 291

The spares run on the ungated ``clk_core`` of the configuration cluster's
leaves, where the RTL puts ``limit_q`` behind ``u_global_gate``. Each takes
the gate's new enable (a bank write of 0x40 to 0x43, the copy at frame
start, or reset, since the register groups' gates also open in reset) on
the select of its hold multiplexer, and the RTL's data
on the other input, so that a write of 0x40 to 0x42 holds it. The
registers keep the core reset net of their neighbours.

The count in the result word needs no register. Synthesis keeps the
constant registers ``u_result.entry[0..3][50..52]`` of the block, and their
data pins take the count through the queue's load select. Those of entries
0 and 3 gain an enable in the new netlist and take a hold multiplexer. The
stop rule changes the data cones of ``u_loop.iteration[0..2]``,
``not_settled``, ``state[1]`` and ``taps_start``.

Wires, timing and antennas
~~~~~~~~~~~~~~~~~~~~~~~~~~

By the half-perimeter of their pins at the spares' places, 40 new or
extended nets exceed 200 um. They fall into three groups:

* The limit's bits and the stop rule between the configuration cluster (y
  about 560 to 630 um) and the loop cluster (y about 150 to 240 um), 370 to
  680 um, driven by ``mux2_2``, ``nor2_2`` and ``inv_2`` spares. Both
  clusters' free buffers stand within 10 to 70 um of these drivers.
* The queue's bits 50 to 52, from the hold multiplexers in the
  configuration cluster to ``u_result.entry[0..3][50..52]`` (540 to 560
  um), and the outputs of ``entry[3][50..52]`` (``sdfxtp_1``, 550 to 580
  um) to their new loads. The configuration cluster's buffers lie 24 to
  45 um from the multiplexers. The registers' own outputs have no free
  buffer nearer than the loop cluster's, about 110 to 150 um away.
* 28 existing nets of the loop and the queue that gain a load, 200 to 500
  um, driven by cells of drive 1 to 6.

ECO 1's runs bound the slews: weak outputs over 100 to 150 um passed 0.5
ns at the slow corner, and drive-2 outputs hold about 300 um. The nets of
the first two groups therefore need a buffer each, about 10 of the 9 free
in the two clusters, and the registers' outputs of ``entry[3]`` can reach
one only over 110 to 150 um, at or beyond the weak outputs' reach. The
stage judges every such net with sign-off's extraction at the slow corner
and buffers the nets that miss, and a net that still misses is the
shortfall of this plan: buffers beside the result queue. The new paths have
no setup risk at 12.12 ns, since the longest crosses about 700 um through
some 15 gates. The shortest new paths are the hold multiplexers' loops from
a register's output to its own data pin on one clock leaf, one
``mux2_2`` at the fast corner, against a hold requirement below 0.05 ns.
No hold cell can be added, so a miss there would stay. Antennas are
bridged on upper metal by the router, and a net that still breaks the rule
takes one of the 24 free diodes of the three clusters.

As built
~~~~~~~~

The review broke the plan's buffer budget (design review case 96): the
queue's hold multiplexers from the configuration cluster and the limit's
wires between the clusters needed more buffers than the nine left. Six
mappings were routed (``runs/21-eco2-metal.rst``), and the stage gained
three rules from them:

* A new multiplexer whose spare lies more than 150 um from the cells that
  it connects to is rebuilt from NAND gates and an inverter, and the spares
  are chosen again. NAND2, A21OI with B1 low and O21AI with A2 low serve as
  NAND gates, the kind with most free spares within reach first.
* The new cells that ``res_ready`` reaches choose their spares first, since
  that port enters 6.0 ns into the period.
* A weak net that no spare buffer serves is repeated by two free spare
  inverters, the first beside its driver and the second within 40 um of the
  first.

The sixth mapping takes 176 spares, 11 multiplexers rebuilt from NAND gates
among them, and meets setup with +0.11 ns in the stage and hold. With the
store-release fix on top, sign-off passes it in every check but the
electrical one: 126 pins miss the 0.5 ns slew limit at the slow corner
(worst 1.248 ns) and 18 at the typical corner (worst 0.654 ns), none of them
on the fix's nets. Each has a weak driver whose new loads lie 50 to 250 um away with no free
buffer nearer: a decode gate of the configuration registers at about (1,735,
494) um, the six spare limit registers, ``u_loop.iteration`` and the queue's
``entry[2..3][50..52]``. ECO 2 therefore does not fit the block's spares in
full. The shortfall is buffers, not logic: the patch's gates and registers
all found spares within their clusters. A seventh mapping, which also took
free multiplexer, XOR, NOR and XNOR spares as repeaters, missed on 99 pins
but with a worse 1.97 ns and one capacitance miss, and was not kept; the
decode's own inputs come from drive-1 registers beside it, so a copy of the
decode beside the loads would move the long wires to them. The revision is
built, signed off with that miss listed and handed off as the best routed
database, and the spare plan for a later base adds the buffers
(Specification, Spare cells).

With an iteration limit of 1 a processed window takes 226 cycles, counted
as in the interface document (Throughput), so the four-word result queue
gives the CPU about 900 cycles before processing stops, against more than
1,500 at the reset value.

Store-release fix
-----------------

A frame that has ended and whose enabled windows have all finished leaves
the block, and frees its bank and its table store, once every older frame
has left (Interface, Frames). A register (``end_before``) holds
``frame_end`` for one cycle, and in that cycle both table stores count as
bound. A table-load header right behind a frame end therefore waits one
cycle and then finds the ended frame's store free, if its end let it leave
(Interface, Tables). The end is registered because the loop's release
settles late in the cycle, in front of the long paths behind
``load_allowed``.

The directed test ``tests/unit/pdaf_load_after_end_tb.sv`` drives the case
at the ports: a frame with no enabled window, a frame whose one word was
taken long before its end, and a frame whose last word the CPU takes while
its frame-end beat waits in the full receive FIFO, each followed by a load
that the next frame start cuts off, and as a control a register write
between the frame end and the load header. It runs on the RTL of every
revision.

Every revision carries the fix as an ECO on its own layout of release 1.5
(commit ``91fbbed``), so its macros, pins, power grid and clock tree are
that release's. make rebuilds those layouts byte for byte from the sources
with the fix taken back (``eco/base/``, ``eco/base.mk``, stages
``eco1_base`` and ``eco2_base``).

With new cells
~~~~~~~~~~~~~~

``pdaf``, ``pdaf_eco1``, ``pdaf_eco2``, ``pdaf_100``, ``pdaf_lp`` and
``pdaf_3to2`` take the fix as ECO 1 and ECO 2 are made: the patch between
the syntheses before and after the fix is placed among the existing cells
and routed (stages ``pdaf_fix``, ``eco1``, ``eco2`` and
``REVISION_fix`` in ``eco/layout.mk``). Synthesis spreads the fix over the
cones of the 56 registers behind ``load_allowed``, so the patch adds
87 to 105 cells and removes 78 to 97 (92 and 82 on the block). The new register joins the clock leaf and the scan chain of its
nearest neighbour.

The trunk of the block's tree stands among the configuration registers,
where the patch lies, and a new wire beside a clock net loads it and moves
the sinks behind it later. While the patch is routed, the wires of the
tree's trunk and branches are therefore held fixed, and a net whose new
wires run beside one of them is routed again with those places blocked, up
to three times. The leaves are left free, since they reach the sinks among
the cells.

The crossings that remain, and the nets that the patch reroutes away from
the tree, still move the arrivals by a few picoseconds either way. The
stage therefore measures every sink of ``clk_core`` and ``clk_link`` at
both corners, as the clock report does (``flow/clock_arrivals.tcl``: the
DEF with the metal fill that the end adds, the kit's extraction rules and
no derates), once before the patch and again after each route. Where the
sinks of a clock spread wider than the start's, or a sink of ``clk_core``
ends later than the start's latest, each with 0.5 ps in hand, the signal
wires beside the clock nets on the way to the late sinks are routed
elsewhere with their places blocked. Only the nets that the earliest sinks
do not share are cleared, and the wires beside the earliest sinks' nets
stay, so that those sinks are not made earlier. Each time the stage routes,
this runs three rounds at most (``lower_latest_sinks`` in
``flow/eco_database.tcl``). The metal-only stages do the same (below). The
integration notes (Clock trees) give the resulting figures.

In metal
~~~~~~~~

``pdaf_eco1_metal`` and ``pdaf_eco2_metal`` take the fix in metal on
spares, by an edit of their routed netlists that the metal-only stage
applies with its usual routing and buffers
(``eco/store_release/metal_edit_eco1.txt``, ``metal_edit_eco2.txt``),
since a patch copied from synthesis would take 142 spares. Each edit names
the spare of every new cell and the pins and nets that it expects:

* a gate of the two banks' inverted frame-end terms into a spare register
  on ``clk_core``, reset from the configuration registers' tree, which
  keeps its clock leaf and its place in its scan chain;
* ``load_allowed`` and not ``end_before``, at the parser's and the receive
  FIFO's gates;
* the table's no-load term, high unless a load header is taken, or
  ``end_before``, at the two gates of the table's choice of store.

Every spare of the configuration cluster lies across the clock trunk or a
branch that reaches the latest sinks, so the edits keep their long nets to
met1 and met2, where a crossing of the tree's met3 and met4 wires couples
least. On ``pdaf_eco1_metal`` the edit takes five spares (a NAND2, the
register, an inverter and two multiplexers). On ``pdaf_eco2_metal``, whose
ECO took most of the cluster's multiplexers and NAND gates, it takes six:
two O21AI gates with both A inputs on one net as NAND gates, the register, a
NOR2 as an inverter, an inverter of drive 2 that drives ``load_allowed``
back over 250 um, and a multiplexer. None of the fix's nets misses the slew
limit on either revision. After the edit is routed, the stage routes the
fix's new wires off the nets that miss the slew limit in its own extraction
(33 on ``pdaf_eco2_metal``, none on ``pdaf_eco1_metal``), with those places
blocked, and then holds the clock sinks to the start's figures as the stages
that add cells do (above).

Where a net still misses the limit by twice or more, as ECO 2's net
``_00439_`` does on ``pdaf_eco2_metal``, the stage then routes the signal
wires beside it elsewhere, but for those beside the earliest sinks' clock
nets. Meanwhile the wires of every clock net and of every net over 0.45 ns
are held fixed and the free places beside them are blocked
(``flow/free_beside.py``), so that nothing that is routed again lands beside
the tree or pushes another pin over the limit, and the clock sinks are held
to their figures before this step. The blocks go at the end
(``runs/27-eco2-metal-slew-neighbours.rst``). The equivalence checker proves ``pdaf_eco1_metal``
equivalent to ECO 1's RTL and ``pdaf_eco2_metal`` to ECO 2's RTL form
(ECO 2 as a metal-only change).
