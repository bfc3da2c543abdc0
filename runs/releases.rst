Releases
========

A release is one commit whose ``make signoff``, run once from a clean
checkout with an empty build folder, passed every step and ended SIGNOFF
PASS at the release bars (``--release``, nothing open) for every revision
that it builds, except a revision that the README names as not signed off:
that revision's step accepts SIGNOFF OPEN, which still fails on any miss
that ``signoff/pending`` does not list (``pdaf_eco2_metal`` from release
1.5). Each release is named by its commit and its run record. The current
release, its closed and open items and its figures are in the README.

.. list-table::
   :header-rows: 1
   :widths: 10 12 38 22 18

   * - Release
     - Commit
     - Added
     - Run record
     - Steps, time
   * - 1.5
     - ``91fbbed``
     - ``pdaf_eco2_metal``, ECO 2 in metal on ``pdaf_eco1_metal``, not
       signed off: open on 126 slew pins.
     - `23-release-1.5.rst <23-release-1.5.rst>`_
     - 84 passed, 148 min 7 s
   * - not cut
     - ``7b317cb``
     - ``pdaf_eco2_metal``, ECO 2 in metal on ``pdaf_eco1_metal``, not
       signed off.
     - `22-clean-run-eco2-metal.rst <22-clean-run-eco2-metal.rst>`_
     - 83 passed, 1 failed, 186 min 45 s
   * - 1.4
     - ``dd5aa49``
     - The 3:2 derivative ``pdaf_3to2``.
     - `20-release-1.4.rst <20-release-1.4.rst>`_
     - 70 passed, 149 min 35 s
   * - 1.3
     - ``e9703ca``
     - The low-power revision ``pdaf_lp``.
     - `18-release-1.3.rst <18-release-1.3.rst>`_
     - 60 passed, 110 min 56 s
   * - 1.2
     - ``ead5f13``
     - The speed grade ``pdaf_100``.
     - `15-release-1.2.rst <15-release-1.2.rst>`_
     - 47 passed, 104 min 23 s
   * - 1.1
     - ``300401c``
     - Spare cells, the metal-only revision ``pdaf_eco1_metal`` and the
       hand-off corrections.
     - `13-release-1.1.rst <13-release-1.1.rst>`_
     - 37 passed, 65 min 21 s
   * - 1.0
     - ``f7304ee``
     - The block ``pdaf`` and the ECO revisions ``pdaf_eco1`` and
       ``pdaf_eco2``.
     - `11-release.rst <11-release.rst>`_
     - 24 passed, 45 min 45 s

Release 1.5
-----------

Release 1.5 is commit ``91fbbed`` and adds ``pdaf_eco2_metal``, ECO 2 made
in metal and vias alone on the spare cells of the routed
``pdaf_eco1_metal`` (``runs/21-eco2-metal.rst``). ``make signoff`` run once
from a clean checkout of it passed all 84 steps in 148 min 7 s
(``runs/23-release-1.5.rst``). The seven revisions of release 1.4 ended
SIGNOFF PASS at the release bars with the same routed layouts and figures.
``pdaf_eco2_metal`` ended SIGNOFF OPEN: it passes 30 checks, among them
setup +0.300 ns and hold +0.074 ns, equivalence, DRC, LVS, antennas and the
frozen check with the base layers held, and misses the slew limit on 126
pins at the slow corner (worst 1.291 ns), after seven mappings. The
project's own proof of it against ECO 2's RTL runs in two parts, both
passing. The earlier run of ``7b317cb`` had failed that proof, and no
release was cut from it.

Release 1.4
-----------

Release 1.4 is commit ``dd5aa49`` and adds the 3:2 derivative
``pdaf_3to2``. ``make signoff`` run once from a clean checkout of it passed
all 70 steps in 149 min 35 s and ended SIGNOFF PASS at the release bars for
all seven revisions (``runs/20-release-1.4.rst``). The six earlier revisions
build the same routed layouts as in release 1.3 and keep their recorded
figures.

``pdaf_3to2`` is ``pdaf``'s unchanged RTL and bench with a constraints
patch that acts in the layout flow only (``revisions/pdaf_3to2``). Its
outline is worked out from the scan netlist and the halos of a macro
arrangement in two columns (``flow/outline_columns.tcl``,
``flow/macros_columns.tcl``), at 44.98% start utilization and a die of
2,909,030 um2 against the block's 2,927,309 um2. The plan was reviewed
before the first placement (design review cases 83 to 90). Two arrangements
were placed and judged there, and the one with the table macros at the
north-east was taken (``runs/19-pdaf-3to2.rst``). Its recording sign-off
run passed all checks with setup +0.631 ns and hold +0.092 ns. Its
``clk_core`` skew (0.270 ns) and ``clk_link`` skew (0.127 ns) miss the
clock plan and are open.

Release 1.3
-----------

Release 1.3 is commit ``e9703ca`` and adds the low-power revision
``pdaf_lp``. ``make signoff`` run once from a clean checkout of it passed
all 60 steps in 110 min 56 s and ended SIGNOFF PASS at the release bars for
all six revisions (``runs/18-release-1.3.rst``). The five earlier revisions
build the same layouts and keep their recorded figures.

``pdaf_lp`` is ``pdaf``'s function at 12.12 ns, built from the patches in
``revisions/pdaf_lp`` with the speed grade's make rules. Each SRAM clocks
port 0 through a clock gate that passes the selected edges, the deselected
edge after each run of accesses and the edges in reset, and port 1 through
a gate that passes only the edges in reset. The minimum search's node
registers and the line buffer's pin and read registers are loaded only when
used. The tree is built from ``buf`` cells. Its recording sign-off run at
commit ``5b776b0`` passed all 30 checks with 51.6 mW on the workload and
28.15 mW of logic, 17.8% below the block's 34.25 mW
(``runs/17-pdaf-lp.rst``). Its clock skew and its SRAM pins' arrival miss
the clock plan and are open.

Release 1.2
-----------

Release 1.2 is commit ``ead5f13`` and adds the speed grade ``pdaf_100``,
which is ``pdaf``'s function with ``clk_core`` at 10.0 ns. It is built from
the patches in ``revisions/pdaf_100`` on a copy of the frozen sources, with
its own flow settings and sign-off configuration. Synthesis at 10 ns met
most of the period on the unchanged RTL. The minimum search now takes the
lowest of four nodes from six compares at once, the lane sums take the
first term after the adder with a copy of ``add_first`` per group of eight
lanes, and the loop reads its operands through a copy of the bank select,
none of which costs a cycle. Products and sums of several terms are written
as carry-save trees, so that sign-off's RTL check proves every compare
point of the speed grade, and its clock tree is built from ``buf`` cells
for balance (``runs/14-speed-grade.rst``). ``make signoff`` run once from a
clean checkout of it passed all 47 steps in 104 min 23 s and ended SIGNOFF
PASS at the release bars for all five revisions
(``runs/15-release-1.2.rst``). The four released revisions build the same
layouts as in release 1.1.

Release 1.1
-----------

Release 1.1 is commit ``300401c``. It adds the spare cells of the
specification (Spare cells), the revision ``pdaf_eco1_metal``, and the
hand-off corrections. These are the turnaround test on every revision's own
RTL, a netlist view with every cell of the layout and a variant with supply
pins, derated timing models held to never optimistic, a timed link reset
order (``scripts/reset_order.tcl``) and the worst paths of each sign-off run
(``make worst-paths``, ``runs/worst-paths/``). ``make signoff`` run once
from a clean checkout of it passed all 37 steps in 65 min 21 s and ended
SIGNOFF PASS at the release bars for ``pdaf``, ``pdaf_eco1``, ``pdaf_eco2``
and ``pdaf_eco1_metal`` (``runs/13-release-1.1.rst``). The spare plan was
sized twice again from the metal-only ECO's failures
(``runs/12-spares.rst``).

Release 1.0
-----------

Release 1.0 is commit ``f7304ee``. ``make signoff`` run once from a clean
checkout of it passed all 24 steps in 45 min 45 s, and the sign-off of each
revision at the release bars ended SIGNOFF PASS for ``pdaf``, ``pdaf_eco1``
and ``pdaf_eco2`` (``runs/11-release.rst``). All three revisions were signed
off. Its figures are in that record. Two clock targets of the plan were
open in it, ``clk_core`` skew at the slow corner (0.264 against 0.20 ns)
and ``clk_core`` latency at the slow corner (3.631 against 3.5 ns).
