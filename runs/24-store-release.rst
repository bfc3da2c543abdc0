Store-release fix
=================

A table-load header that reached the parser in the cycle right after a frame
end found that frame's table store still bound, although the end let the
frame leave the block. The loop releases the bank in the cycle after
``bank_ended`` is set, and the release takes effect at the edge after that.
With a fresh table current in the other store, the load wrote the current
store in place, and when the next frame start cut it off every later frame
reported table errors. All revisions carried it. This record covers the
test, the two forms of the fix, the metal-only changes and the layouts and
sign-off runs of all eight revisions at the fix.

The test
--------

``tests/unit/pdaf_load_after_end_tb.sv`` drives the whole block at its
ports, both resets released and every beat offered as soon as the one before
it is taken. Each case loads a table, opens a frame, loads a second table,
ends the frame, sends a load header and 20 data beats, and cuts that load off
with the next frame start, whose four windows must then give processed
words:

* A, the first frame has no enabled window;
* B, its one window's word is taken 341 core cycles before its frame end;
* C, the CPU takes its last word, held back by a full result queue, while
  its frame-end beat waits in the full receive FIFO behind table-load data
  beats;
* D, the control, a register write between the frame end and the header.

A probe of the receiver's handshake inside the block checks that the frame
end and the next beat reach the parser back to back, and fails the case
otherwise; each such check was seen to fail on a bench changed to break it.
On the RTL before the fix, A, B and C fail with the table-error bit alone in
the words of the last frame (``0000200000000000`` for window 0) and D
passes; ``tests/cases/load_after_end`` keeps that failure among the check
cases. Each run takes about 15 s, 0.4 s of it simulation.

A bench of its own, not committed, measured the count that the interface
document now gives under Throughput, with ``res_ready`` high: 379 core
cycles between the words of windows of two iterations (42 intervals), 532 at
three (70) and 685 at four (53), on the block's RTL, and 226 for a window of
one iteration in ECO 2 (75), every interval exactly one of these.

Two forms of the fix
--------------------

The first form (commit ``e5ab301``) left the bank that ``bank_release``
frees out of ``store_bound`` in the same cycle. The test passed on it. It
puts the release, which settles about 8.5 ns into the 12.12 ns cycle, in
front of ``load_allowed`` and the parser's and receive FIFO's long paths.
The block's flow closed it at +0.445 ns, but made in metal on release 1.5's
base layers, where the nearest spares stand 175 um or more from that logic,
it did not close (table below).

The registered form (commit ``41aa596``) holds ``frame_end`` for one cycle
in ``end_before``, and in that cycle both stores count as bound. A load right
behind a frame end waits one cycle. The test passes all four cases on it,
with the load taken two core cycles after the frame end in A, B and C and
the register write of D one cycle after.

Metal-only attempts
-------------------

Each attempt is the stage ``flow/eco_metal.tcl`` on ``pdaf_eco1_metal`` of
release 1.5 with an edit of the routed netlist, timed in the stage on its
own extraction at the slow corner. A patch copied from synthesis takes 113
spares for the first form and 142 for the registered one on ECO 1 in metal,
and more than ECO 2 in metal has left, so every attempt is an edit.

.. list-table::
   :header-rows: 1
   :widths: 6 44 12 14 24

   * - Run
     - Edit
     - Setup (ns)
     - Worst slew (ns)
     - Outcome
   * - 1
     - first form: ``binds`` from the release, into the AND-OR and OR-AND
       that build ``store_bound``
     - -2.119
     - 0.866
     - release path through four spares, not kept
   * - 2
     - first form: ``store_bound`` rebuilt from ``binds`` for the table, the
       release at a multiplexer's select on ``load_allowed``
     - -0.869
     - -
     - not kept
   * - 3
     - as 2, with ``binds`` reading the release from ``oldest_bank``'s next
       value
     - -
     - -
     - the stage's buffer round overflowed global route by one track
   * - 4
     - registered form: NOR of ``!frame_open`` (AND2_1) and the frame-header
       term (INV_2) into a spare register, ``load_allowed`` held low
     - +0.078
     - 1.051
     - weak 262 um wire, 0.979 ns with the stage's repeaters
   * - 5
     - registered form: NAND of the banks' inverted frame-end terms,
       ``load_allowed`` held low
     - +0.077
     - none new
     - equivalence undecided: the table's valid bits
   * - 6
     - as 5, ``store_bound`` itself held by two multiplexers
     - +0.078
     - 0.622
     - the AND-OR's and OR-AND's weak outputs, not kept
   * - 7
     - as 5, with the table's no-load term held high at its two gates
     - +0.077
     - none new
     - kept, EQUIVALENT

Run 5 held ``load_allowed`` alone. The table's choice of store gates
``store_bound`` with ``_00831_``, high unless a load header is taken, so in
the waiting cycle a load header could still clear a valid bit. The
equivalence checker named the table's gates as suspects and stayed
inconclusive, which fails the step. Run 7 (``eco/store_release/metal_edit.txt``) takes
four spares of the configuration cluster: the NAND2, the register, and two
multiplexers, and every net that leaves the block's logic for them has a
drive of two or more. On ECO 2 in metal the same edit takes four spares of
that cluster too, the nearer multiplexers being ECO 2's, and the stage lists
four new nets over the slew limit with no free spare buffer between driver
and loads: both multiplexers' outputs, ``load_allowed``'s NAND2_2 and one
frame-end inverter's net.

Layouts
-------

The block, ``pdaf_eco1``, ``pdaf_eco2``, ``pdaf_100``, ``pdaf_lp`` and
``pdaf_3to2`` were laid out again from the fixed RTL by their own flows, at
eight threads each, two to four side by side; each flow took a few minutes
to GDS. Their flow figures at the slow and fast corners were:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

   * - Revision
     - Setup (ns)
     - Hold (ns)
     - Note
   * - ``pdaf``
     - +0.235
     - +0.066
     - 0 router violations
   * - ``pdaf_eco1``
     - +0.234
     - +0.099
     - ECO on the new block
   * - ``pdaf_eco2``
     - +0.105
     - +0.099
     - ECO on ``pdaf_eco1``
   * - ``pdaf_100``
     - +0.361
     - +0.105
     - at 10.0 ns
   * - ``pdaf_lp``
     - +0.250
     - +0.088
     - 0 router violations
   * - ``pdaf_3to2``
     - +0.384
     - +0.081
     - die 2,085.64 x 1,392.64 um, 3.22 um narrower

The derivative's outline follows its scan netlist, whose cell area fell from
406,077 to 404,171 um2, at 45% start utilization, so its die is 2,904,546
um2 and its feed points moved with the east edge
(``signoff/pdaf_3to2.sources.toml``).

``make base`` lays out the RTL before the fix in ``build/base``. Its DEF and
those of ECO 1 and ECO 2 in metal made on it, with their release 1.5 names
and settings, are byte for byte release 1.5's:

.. code-block:: text

   313c09c49f63ba31a44a9f690e9feda4  base/flow/final/pdaf_top.def
   de3e0a85fd366db25dc994fbf2267ec1  eco1_metal_base/final/pdaf_top.def
   bf0496e63c8c37c757e1c5eec921720c  eco2_metal_base/final/pdaf_top.def

Before the fix, all eight routed DEFs built on this machine from an empty
build folder were release 1.5's byte for byte, the two constraint patches
with their corrected comments included.

Sign-off
--------

Sign-off ran in the working build on the sources and configuration of
commit ``df9ff4f``. It records figures only in a run of its own, not at the
release bars (SIGNOFF ERROR: CI and releases compare figures with the
record; write it in a run of your own), so each revision was first recorded
and then run at the release bars. The recording runs, one to three side by
side, took 15 to 22 minutes each and wrote ``runs/signoff.csv``; those of
``pdaf_100``, ``pdaf_lp`` and ``pdaf_3to2`` ran in a second clone of the
same commit on the same build folder, and their rows were copied in.

.. code-block:: text

   SIGNOFF PASS pdaf: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS pdaf_eco1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS pdaf_eco2: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS pdaf_eco1_metal: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF OPEN pdaf_eco2_metal (not signed off): 29 passed; open: electrical; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS pdaf_100: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS pdaf_lp: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS pdaf_3to2: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every line but ``pdaf_eco2_metal``'s is a run at the release bars;
``pdaf_eco2_metal``'s is its recording run, since its step takes no release
bars. Four runs at
the release bars started side by side, ``pdaf_eco2_metal``'s second run
among them, brought the load to 48 on 15 cores and 36 GB of memory in use:
the router's rule check of each timed out after 30 minutes or was killed,
and two gate-level simulations gave no verdict within 20 minutes. None of
the four is counted. ``pdaf_100``, ``pdaf_lp`` and ``pdaf_3to2`` ran again,
three side by side, with the lines above.

ECO 1's and ECO 2's runs judged their ECO size, 207 (198 added, 9 moved)
and 192 (184 added, 8 moved) cells, against bounds of 636 and 637, 1.5% of
release 1.5's starts; commit ``65132ed`` set them to 632 and 633, 1.5% of
the new block's 42,168 and ``pdaf_eco1``'s 42,215 placed cells.

``pdaf_eco2_metal`` is open on slew alone: 141 pins at the slow corner
(worst 1.298 ns at ``spare_config_nand2_7/B``) and 22 at the typical corner
(worst 0.682 ns), against 126 and 22 for ECO 2's mapping 6 alone; setup
+0.300 ns and hold +0.074 ns. ``pdaf_eco1_metal`` passes every check with
the fix, setup +0.284 ns and hold +0.074 ns.

The figures of the runs above. ``pdaf_eco2_metal``'s are those of its
second run on the same layout, which timed out in routing and gate-level
simulation; its recording run gave the same slacks and power in
``runs/signoff.csv``:

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 16 14 14

   * - Revision
     - Setup (ns)
     - Hold (ns)
     - Placed cells
     - Power (mW)
     - IR drop
   * - ``pdaf``
     - +0.379
     - +0.056
     - 42,168
     - 84.0
     - 0.35%
   * - ``pdaf_eco1``
     - +0.378
     - +0.092
     - 42,215
     - 84.2
     - 0.36%
   * - ``pdaf_eco2``
     - +0.254
     - +0.092
     - 42,304
     - 84.2
     - 0.36%
   * - ``pdaf_eco1_metal``
     - +0.284
     - +0.074
     - 42,453
     - 84.5
     - 0.36%
   * - ``pdaf_eco2_metal``
     - +0.300
     - +0.074
     - 42,453
     - 84.5
     - 0.36%
   * - ``pdaf_100``
     - +0.484
     - +0.097
     - 46,539
     - 103.8
     - 0.44%
   * - ``pdaf_lp``
     - +0.338
     - +0.078
     - 42,630
     - 51.6
     - 0.24%
   * - ``pdaf_3to2``
     - +0.387
     - +0.084
     - 42,197
     - 84.2
     - 0.18%

The project's own checks
------------------------

All ran in the same build, outside ``make signoff``'s step list but with its
commands: equivalence of the block and of the ECO revisions and the
revisions of their own (``pdaf_eco1_metal`` EQUIVALENT to ECO 1's RTL, and
``pdaf_eco2_metal`` EQUIVALENT to ECO 2's RTL form, whose configuration
proof passed 4,018 of 4,018 pairs), the unit tests, the load-after-end test
on five RTL copies, four-state checks, floorplan checks placed and routed,
scan shift through the chains of all eight, frozen-layout checks of the ECO
revisions, the four-state limit cases, the spare reports, the SRAM clock
test of ``pdaf_lp``, clock reports, reset order, and the check cases. Of 63
steps the views failed once, for ``pdaf_eco2_metal``: the model of
``scan_in[9]`` setup stood 13.6500 ns against 13.6480 ns of flat timing,
exactly the 0.002 ns of optimism allowed, which the difference of two
floats put a hair beyond. The check now judges at the files' 0.1 ps
(commit ``067ff11``), and ``make views-all`` then built and checked all eight
revisions' views with no failure.

The README's picture of the block and of the derivative are those of these
layouts.

CI
--

``.ci/run`` passed 23 of 23 steps on commit ``fd6b7dc`` in 18 min 13 s, in
a fresh clone with an empty build folder and an empty home folder, and 23
of 23 on commit ``58ca6cb`` in 16 min 56 s beside the sign-off runs.
