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
     - The frozen block.
   * - ``pdaf_eco1``
     - ``pdaf``
     - Minima at the two outermost shifts are flagged out of range.
   * - ``pdaf_eco2``
     - ``pdaf_eco1``
     - An iteration limit set by register, and the iteration count in the
       result word.
   * - ``pdaf_eco1_metal``
     - ``pdaf``
     - The change of ``pdaf_eco1`` in metal and vias alone, on the spare
       cells, for use once the base layers are fixed.

The frozen RTL and scripts stay as they are, so that make rebuilds the
frozen database. The RTL and testbench changes of each ECO are patches in
``eco/``, which make applies to a copy of the sources.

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
