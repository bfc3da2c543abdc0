ECO 2 in metal alone
====================

``pdaf_eco2_metal`` makes ECO 2 on the routed database of
``pdaf_eco1_metal`` with the spares that ECO 1 left (ECO document, ECO 2 as
a metal-only change). The plan was written from the patch computed on the
netlists and reviewed before the first mapping on the database (design
review cases 91 to 99). Six mappings were routed, and a seventh, which was
not kept. Each kept every cell of the block in place, and none changed
``pdaf_eco1_metal``: its DEF built with the extended stage equals release
1.4's byte for byte. The stage took about
90 s from the start database to GDS at eight threads.

Spares after ECO 1
------------------

The spare report of ``pdaf_eco1_metal``, rebuilt with the extended stage,
lists 651 of the 652 spares free at the start of ECO 1 and 467 after it.
The spare registers are counted now, 31 ``sdfrtp_1`` and 4 ``sdfstp_1``. One
configuration ``sdfrtp_1`` drives its chain through a hold buffer and does
not count as free. The budget that the plan restates from it is in the ECO
document.

.. code-block:: text

   config     sky130_fd_sc_hd__mux2_2          32      0     32
   config     sky130_fd_sc_hd__sdfrtp_1        11      0     11
   config     sky130_fd_sc_hd__sdfstp_1         4      0      4
   loop       sky130_fd_sc_hd__mux2_2           6      3      3
   result     sky130_fd_sc_hd__buf_4            4      4      0
   result     sky130_fd_sc_hd__mux2_2           8      2      6
   search     sky130_fd_sc_hd__buf_4           12     12      0
   total: 651 spares, 184 used, 467 left

The patch
---------

Every mapping found the same change. Of the 7,969 registers, 18 change
their data cones (``u_loop.iteration[0..2]``, ``not_settled``,
``state[1]``, ``taps_start`` and ``u_result.entry[0..3][50..52]``), 6 are
new (``limit_q`` of both register sets) and none go. Both ``u_global_gate``
cells keep their enables, and the solver shows the 24 ``width_q`` registers
behind them unchanged, so no cell of the clock tree is touched (design
review case 93).

.. code-block:: text

   registers changed 18
   registers added 6
   clock gates kept 2
   registers behind kept gates proved unchanged 24
   cells added 0
   cells removed 0

Mappings
--------

The first mapping took each new gate onto the free spare of its kind
nearest to its connections, in the order of the patch. The queue's hold
multiplexers found the result cluster's six ``mux2_2`` taken and came from
the configuration cluster, 540 um away, on the path from ``res_ready``,
which enters 6.0 ns into the period. The loop's multiplexers came from there
too, and their nets crossed 400 to 700 um between the clusters.

.. code-block:: text

   Startpoint: res_ready (input port clocked by clk_core)
   Endpoint: u_result.entry[3][51]$_DFFE_PP_
     13.792 ^ spare_minimum_buf_4/X (sky130_fd_sc_hd__buf_4)
     15.151 v spare_config_mux2_21/X (sky130_fd_sc_hd__mux2_2)
     16.678 v u_result.entry[3][51]$_DFFE_PP_/D (sky130_fd_sc_hd__sdfxtp_1)
     -2.208   slack (VIOLATED)

The second mapping rebuilt every multiplexer whose spare lay more than
150 um from the cells that it connects to from three NAND2 spares and an
inverter, which a drive-2 output holds over about 300 um of wire there and
back. The rebuilt hold multiplexers of ``entry[3]`` then found the result
and loop clusters' NAND2 spares taken by gates earlier in the patch's order
and came from the search cluster, 500 um away. The third mapping let the 42
new cells that ``res_ready`` reaches choose their spares first, which met
the queue's paths but left the loop's NAND2 spares to them, so the loop's
own gates came from the configuration cluster. The fourth built the NAND
gates from A21OI spares with B1 low and O21AI spares with A2 low as well,
choosing for each gate the kind with most free spares within reach. That
met setup and halved the misses. The fifth repeated a weak net with two
spare inverters where no spare buffer served, and the sixth held the second
inverter within 40 um of the first, after the fifth had paired inverters
470 um apart.

.. list-table:: Mappings of ECO 2 on ``pdaf_eco1_metal``
   :header-rows: 1
   :widths: 30 12 12 12 12 22

   * - Mapping
     - Spares
     - Setup (ns)
     - Worst slew (ns)
     - Nets missing
     - Longest new wire
   * - 1, literal
     - 153
     - -2.247
     - 2.44
     - 66
     - 928 um
   * - 2, multiplexers beyond 150 um from NAND2
     - 183
     - -3.347
     - 2.37
     - 65
     - 909 um
   * - 3, ``res_ready`` cone first
     - 175
     - -1.159
     - 2.19
     - 51
     - 810 um
   * - 4, NAND gates from A21OI and O21AI too
     - 166
     - +0.110
     - 1.43
     - 33
     - 572 um
   * - 5, inverter pairs
     - 185
     - +0.110
     - 1.43
     - 28
     - 572 um
   * - 6, pairs held together
     - 176
     - +0.110
     - 1.43
     - 29
     - 572 um
   * - 7, logic spares as repeaters (not kept)
     - 211
     - +0.116
     - 1.90
     - 26
     - 572 um

Setup, slew and the longest wire are the stage's, from its extraction with
the kit's rules for the slow corner. Nets missing are the new or extended
nets that still miss a limit or lie on a failing path after the stage's
buffers.

Mapping 7 was run on the databases of the clean build of ``7b317cb``, from a copy of the
stage in which the free ``mux2_2`` (input A0) and ``xor2_2`` (input A)
spares served as buffers and the free ``nor2_2`` and ``xnor2_2`` (input A)
as inverters, their other inputs staying on their tie-low nets, beside the
``buf_4`` and ``inv_2`` spares. ``pdaf_eco1_metal`` built with that copy
gave the same DEF as before. Sign-off's electrical and slack checks on its
database (``--only electrical,slack``) passed slack (setup +0.302 ns, hold
+0.074 ns) and failed electrical with 99 pins over the slew limit at the
slow corner, 21 at the typical and 3 at the fast, and one over the
capacitance limit:

.. code-block:: text

   fail slew/func/ss_100C_1v60: 99 pins over; worst spare_loop_xnor2_0/B 1.974 ns (at most 0.5)
   fail capacitance/func/ss_100C_1v60: 1 pins over; worst spare_config_xor2_1/X 109.7 fF (at most 80.58)

Fewer pins missed, but the logic spares drive 2 with a lower capacitance
limit than ``buf_4``, and the stage took them for repeats of 440 to 490 um,
while the configuration decode's NAND2 of drive 1 still reached 1.295 ns
with no spare near it. The copy was not kept, and mapping 6 stays. What is
left needs the weak drivers copied beside their loads rather than repeated:
the decode gates from their address registers on spare NAND and NOR gates in
the configuration cluster, and the iteration and limit registers on the
free spare registers of the loop and configuration clusters. The decode's
inputs, however, come from drive-1 registers and buffers beside it
(``write_address[0]``, ``write_bank`` and ``write_pending`` are
``sedfxtp_1`` and ``sdfrtp_1``), so a copy of a decode gate beside the
loads would move the 150 to 250 um wires onto those nets; a copied register
would also have to power up as its original for the proof. Neither was
tried.

Sign-off
--------

Mappings 5 and 6 were signed off. Both fail only the electrical check.
Mapping 6's recording run passed the other 29 checks, bench, mutants,
coverage and gate simulation among them, and wrote its figures to
``runs/signoff.csv``.
Mapping 5's whole run, without the bench group, passed equivalence against
ECO 2's synthesis, the RTL check, the frozen check with the base layers
held, slack in both modes at every corner, antennas, routing, DRC, LVS,
power and IR drop.

.. code-block:: text

   FAIL  electrical   15 of 19 items passed
     fail slew/func/ss_100C_1v60: 126 pins over; worst spare_config_nand2_7/B 1.291 ns (at most 0.5)
     fail slew/func/tt_025C_1v80: 22 pins over; worst spare_config_nand2_7/B 0.6777 ns (at most 0.5)
   PASS  frozen       6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        45 of 45 items passed

.. list-table:: ``pdaf_eco2_metal`` against ``pdaf_eco1_metal``
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``pdaf_eco1_metal``
     - ``pdaf_eco2_metal``, mapping 5
   * - Setup, hold
     - +0.284, +0.074 ns
     - +0.300, +0.074 ns
   * - Slew pins over 0.5 ns, slow corner
     - 0
     - 122 (126 in mapping 6)
   * - Power on the workload
     - 84.5 mW
     - 84.51 mW
   * - IR drop
     - -
     - 0.36%
   * - Wire length
     - 1.743 m
     - 1.761 m
   * - Cells added, moved, resized
     - 0
     - 0
   * - Spares used by the ECO
     - 184
     - 185 (176 in mapping 6)
   * - ``clk_core`` skew and latency, slow corner
     - 0.314, 3.502 ns
     - 0.324, 3.514 ns (mapping 6)

The first column comes from the recording run of ``pdaf_eco1_metal``
(``runs/signoff.csv``) and its clock report, the second from mapping 5's
sign-off run and mapping 6's clock report.

The missing nets all have weak drivers whose new loads lie 50 to 250 um away
with no free spare buffer nearer than the loads. The worst is a NAND2 of
drive 1 in the configuration decode at (1,735, 494) um that now also feeds
the limit registers' enables in the configuration cluster, 250 um away. The
six spare limit registers (drive 1) each drive five loads, and
``u_loop.iteration`` and ``u_result.entry[2..3][50..52]`` (drive 1) drive
new loads in the loop cluster 100 to 180 um away. The configuration and
loop clusters' nine buffers are taken, and the nearest others stand in the
minimum search's group, 280 um and more from these drivers. The shortfall
is listed in ``signoff/pending``, and the spare plan for a later base adds
buffers beside these drivers (Specification, Spare cells).

Own checks on mapping 6
-----------------------

The scan shift check passed through all 17 chains (7,969 flops), so every
spare register kept its chain. The four-state check passed on the routed
netlist, with the window that stops by the limit, and failed as it must
with the set pin of ``spare_config_sdfstp_3``, the spare of
``g_set[1].limit_q[2]``, tied: ``res_data[52:50] is unknown``. The
frozen-layout check held 20 items with none changed, the routed floorplan
check passed at 53.9% utilization, and the spare report gave 176 spares
used and 291 left.

An XOR of the GDS of ``pdaf_eco1_metal`` and of mapping 6 per layer finds
differences on ``mcon`` (795 polygons), ``met1``, ``via``, ``met2``,
``via2``, ``met3``, ``via3`` and ``met4`` (189 polygons), and none on
``diff``, ``poly``, ``li1``, ``via4`` and ``met5``.

Equivalence with the RTL
------------------------

Sign-off proves the routed netlist equal to ECO 2's plain synthesis and
matches it to the RTL. The project's own proof of the routed netlist
against ECO 2's RTL, which every other revision passes in ``make
signoff``, ended undecided here. The prover pairs no register with the
golden bits of ``width_q`` and ``limit_q`` and reports 37 differing points
at the data pins of ``width_q``, whose clock gate keeps its old enable
where the RTL widens it. Three jobs were run on mapping 6:

.. code-block:: text

   job as for the other revisions        INCONCLUSIVE after 9 min, no relation between the registers found
   spares renamed, gates read as enables INCONCLUSIVE after 9 min, the same 37 points
   and the resets named                  INCONCLUSIVE, budget used up at 2,335 s

Later jobs on the same netlist (working build of ``7b317cb``) looked for
the cause. Against ECO 2's synthesized netlist the prover pairs the gate
cells by name and compares their enables as points (37 points again, with
or without gates read as enables). With the candidate's gate cells renamed
so that they do not pair, 24 points remain, all at the data pins of
``width_q``, each compared without the gate's enable. The prover does not
relate a gate's enable to a register's, so the proof was split where the
change lies:

.. code-block:: text

   against ECO 2's synthesized netlist                INCONCLUSIVE, 37 points (gate enables, limit_q clock and data, width_q data)
   the same, gates read as enables                    INCONCLUSIVE, the same 37 points
   the same, gate cells renamed, with or without      INCONCLUSIVE, 24 points at width_q's data pins
     the golden's renamed too
   the same, resets named                             INCONCLUSIVE, budget of its search used up at 514 s
   against the RTL form of the change, first draft    INCONCLUSIVE, 5 points at limit_q's data pins with the reset on
   against the RTL form with the reset term           EQUIVALENT in under a minute
   RTL form's configuration against ECO 2's (Yosys)   4,017 of 4,017 pairs proved, in a minute

The RTL form (``eco/eco2_metal/config.patch``) is ECO 2's configuration as
the stage built it: the gate keeps ``pdaf_eco1_metal``'s enable, and the
limit runs on the free clock and loads where ECO 2's gate would open, reset
term included, as the spare multiplexer's select does. The first draft left
the reset term out, and the prover compared the limit's data pins while the
reset was on. The second proof takes the configuration alone, with its
clock turning at every step and scan enable held low as in the first; it
fails with 12 unproven pairs when the form loads the limit on the width's
address (``tests/cases/config_proof``). Together the two prove the routed
netlist equal to ECO 2's RTL with scan enable low, and ``make
eco2_metal-equivalence`` runs both. The ``pdaf_eco2_metal_equivalence``
row left ``signoff/pending``.

The bench of ``pdaf_eco2`` passes on this netlist in sign-off's gate
simulation, the ``globals`` run among them, which writes the limit and
checks the other global fields.
