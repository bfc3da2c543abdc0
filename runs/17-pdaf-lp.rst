Low-power revision pdaf_lp
==========================

The low-power revision runs the block's function at 82.5 MHz in the block's
outline and pins with less workload power (Specification, Low-power revision
pdaf_lp). Power is sign-off's: the workload run on the final netlist with
its extracted parasitics at the typical corner, plus 3 mW for each SRAM.
The flow cannot give it before routing, because the activity comes from
sign-off's simulation of the final netlist, and the flow takes under two
minutes from synthesis to GDS, so each change was judged on the routed
layout. The classes are those of ``scripts/power_breakdown.py``. Every
build below ended global routing with no overflow.

Run 0, the block
----------------

The sign-off run of ``pdaf`` in the clean-checkout run of release 1.2,
whose layout is that of release 1.1, gave the plan's breakdown: 84.36 mW, of
which 29.11 mW went to the SRAM clock pins, 9.49 mW to the 2,513 flops on
free-running leaves and 6.13 mW to the free-running part of the clock tree.
The workload makes 80 windows of 2.40 iterations in 36,868 cycles, and the
line-buffer macros are selected in 9.6 to 14.5% of the cycles.

Run 1, the block's RTL with the buf tree
----------------------------------------

``pdaf_lp`` with an empty RTL patch, so that only its flow settings
(``CLOCK_TREE_CELLS``, the ``buf`` family) differ from the block's. It gave
84.28 mW. The ``buf`` tree spends 0.2 mW more on its free-running part and
0.3 mW less behind the gates than the block's ``clkbuf`` tree, 0.08 mW less
in all.

Run 2, SRAM gates on the selected edges alone
---------------------------------------------

The first RTL patch gated only the SRAM clocks, as the plan stood before its
review: port 0 clocked at the selected edges alone, port 1 from a gate
enabled by a register cleared by reset that loads 0, written as a cell so
that synthesis kept it. The SRAM clock pins fell from 29.11 to 1.81 mW and
the total to 56.90 mW, but the logic stayed at 34.09 mW. The review then
showed that the macro keeps its word line on while its clock is low
(design review case 79), so this wrapper was not kept.

Run 3, the reviewed plan
------------------------

The full patch: port 0 also clocked at the deselected edge after each run
of accesses and in reset, port 1's gate enabled by a register that reset
sets, and the gates on the minimum search's node registers and the line
buffer's pin and read registers. It gave 51.40 mW, with 27.96 mW of logic.
The deselected edges raised the port 0 duty of the line-buffer macros from
0.096 to 0.145 to 0.142 to 0.207, which cost 0.63 mW on the SRAM pins.

Sign-off failed two checks. The RTL check could not read the design: with a
clock per macro, the line buffer's unpacked arrays of read and address
registers became a memory (``$mem_v2``) for its reader. The same memory
kept the mutants' prover from modelling the design, so no survivor was
tried for equivalence, and six of 30 drawn mutants survived (86.7%, at the
bar of 26). Four of them were in the SRAM wrappers' enables, which change
only when the macros are clocked. The scan simulation measured chains 0, 1
and 15 short by 15 flops and found one SRAM word unlike its model, which
the next section explains.

.. list-table:: Workload power by class, mW
   :header-rows: 1
   :widths: 40 12 12 12 12

   * - Class
     - Run 0
     - Run 1
     - Run 2
     - Run 3
   * - SRAM model, 3 mW each
     - 21.00
     - 21.00
     - 21.00
     - 21.00
   * - SRAM clock pins
     - 29.11
     - 29.11
     - 1.81
     - 2.44
   * - flops on free-running leaves
     - 9.49
     - 9.49
     - 9.52
     - 5.25
   * - flops behind clock gates
     - 8.24
     - 8.24
     - 8.26
     - 8.40
   * - clock tree, free-running part
     - 6.13
     - 6.32
     - 6.10
     - 4.48
   * - clock tree, behind gates
     - 3.81
     - 3.52
     - 3.78
     - 3.73
   * - logic and repair buffers
     - 6.41
     - 6.44
     - 6.25
     - 5.88
   * - clock gates
     - 0.17
     - 0.16
     - 0.19
     - 0.22
   * - total (``power_mw``)
     - 84.36
     - 84.28
     - 56.90
     - 51.40
   * - logic (``logic_power_mw``)
     - 34.25
     - 34.18
     - 34.09
     - 27.96

Shift simulation
----------------

The scan simulation runs the routed netlist with the kit's cell models and
no delays. On run 3 it measured chains 0, 1 and 15 at 472, 481 and 477 flops
against 481, 482 and 482 listed. A dump of every flop of the three chains
over 600 shift cycles showed 15 flops that took their predecessor's value of
the same edge, each right after a select, write-enable, previous-select or
port 1 register of an SRAM wrapper, whose outputs reach the SRAM gates'
enables. The simulator turns the kit's flop primitives into blocking
updates and evaluates the flops that feed a clock gate's enable with the
clock logic, ahead of the rest. In the block no flop feeds an enable in
shift, because every gate's SCE pin is 1 there. The stitching, scan enables
and clocks of the three chains were traced in the netlist and are correct.
The bench now replaces the kit's three edge primitives of its flops with
nonblocking ones, and all 17 chains pass on ``pdaf_lp`` and the block,
while the broken-chain copy still fails.

The SRAM word came from time 0: a gated ``clk0`` fell from its power-up
value after the bench had preloaded the macro, and the macro wrote the
random data in its input registers. The word moved with the seed. The
preload now waits a quarter period.

Run 4, the release build
------------------------

Run 3's RTL with the line buffer's per-macro registers in packed arrays,
which keeps them plain registers for every reader (commit ``2f87042``). The
recording sign-off run passed all 30 checks. Placement filled 52.7% of the
area beside macros and halos and the routed layout 54.5%, against the
block's 52.8% and 53.9%.

.. list-table:: pdaf_lp against the block, sign-off and clock report
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - ``pdaf`` (release 1.1)
     - ``pdaf_lp`` (run 4)
   * - workload power
     - 84.36 mW
     - 51.59 mW
   * - logic and clock tree (``logic_power_mw``)
     - 34.25 mW
     - 28.15 mW (-17.8%)
   * - SRAMs (``macro_power_mw``)
     - 50.11 mW
     - 23.44 mW
   * - synthesized cells
     - 31,623
     - 31,252
   * - placed cells
     - 42,453
     - 43,433
   * - routed utilization
     - 53.9%
     - 54.5%
   * - setup slack, slow corner
     - +0.411 ns
     - +0.540 ns
   * - hold slack, fast corner
     - +0.074 ns
     - +0.082 ns
   * - ``clk_core`` skew, slow and fast
     - 0.314 and 0.121 ns
     - 0.280 and 0.103 ns
   * - ``clk_core`` latency, slow and fast
     - 3.502 and 1.259 ns
     - 3.450 and 1.195 ns
   * - SRAM port 0 pins, latest against the mean
     - within the target
     - +0.191 ns
   * - static IR drop
     - 0.36%
     - 0.25%
   * - mutants caught
     - 96.7% and 100%
     - 90.0% and 95.0%

The power by class is within 0.2 mW of run 3 in every class (51.59 mW in
all). The minimum search takes 0.75 mW against 4.40 mW, and its three gates
are open in 0.5% of the cycles. Three mutants of the drawn 30 survive in
the SRAM wrappers' enables: the reset term stuck at 1, and the previous
select stuck at 0 or at 1. Each changes only when a macro is clocked, which
the macro's model and so the bench cannot see. The prover could not show
them equivalent, since the macro's clock pin is an output of the cut
design. The SRAM wrapper unit test fails on each (``tests/cases/
sram_clock``).

Clock tree trials
-----------------

The clock report of run 4 put the port 0 clock pins at up to 0.191 ns after
the mean of all sinks, against the plan's +0.05 ns, and the skew at
0.280 ns against 0.20 ns. The latest pin was ``u_line_buffer.u_ram_1``'s, at
3.450 ns. The placer had put that macro's port 0 gate 424 um from its
``clk0`` pin and its port 1 gate at the far corner beside ``clk1``, and the
builder buffered the gated net to both and balanced ``clk0`` against the
port 1 gate's branch, as design review case 81 foresaw. Two changes were
tried on run 4's placement, each built to GDS and read by the clock report.

.. list-table:: Clock trials on run 4's placement, slow corner
   :header-rows: 1
   :widths: 46 14 14 14

   * - Trial
     - Skew
     - Latency
     - SRAM pins
   * - placer's gates, port 1 gate clocked by port 0's gate (run 4)
     - 0.280 ns
     - 3.450 ns
     - +0.191 ns
   * - both gates moved to the ``clk0`` pin before the tree step
     - 0.393 ns
     - 3.783 ns
     - +0.222 ns
   * - both gates at ``clk0``, port 1 gate clocked by ``clk_core``
     - 0.437 ns
     - 3.512 ns
     - +0.174 ns

Moving 14 gates changed the whole tree: the builder's other branches moved
by as much as the SRAM pins gained. Run 4 keeps the placer's gates, which
gave the lowest skew and latency, and the skew and the SRAM pins' target
stay open (``signoff/pending``). Sign-off times the read paths from the
falling edge at the pins as built, and they meet with the block's margin.

Unclocked registers in the flow
-------------------------------

Before the plan was built, the synthesized netlist of the reviewed RTL was
timed once in each mode with the revision's constraints (``scan_en`` and
``test_mode`` at 0 and at 1): all 14 SRAM clock pins carried ``clk_core``,
``check_setup`` found no unclocked pin and no unconstrained endpoint, and
the SRAM pins without a timed path were the 104 tied ones of the block. The
port 1 registers stayed in the netlist as set flops.

The flow's checks after global placement now also fail on a register or
macro clock pin without a clock (``check_setup -no_clock``), because a
constant enable on a clock gate removes the clock without leaving an
unconstrained endpoint where the data pins are tied. On the placed
databases of the block and ``pdaf_lp`` the check passes. With the seven
port 1 gates' enables held at 0 by case analysis on ``pdaf_lp``'s placed
database it fails::

   check: clocks: Warning: There are 7 unclocked register/latch pins.
   u_line_buffer.u_ram_0.u_macro/clk1, u_line_buffer.u_ram_1.u_macro/clk1, ...
   [ERROR FLW-0931] 1 failed checks after global placement, listed in 3_checks.rpt
