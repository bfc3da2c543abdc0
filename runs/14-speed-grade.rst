Speed grade pdaf_100 at 10 ns
=============================

The speed grade runs the block's function at 100 MHz in the block's outline
and pins (Specification, Speed grade pdaf_100). These runs took it from the
unchanged RTL to the layout that release 1.2 signs off. Each was laid out
anew from the floorplan on, and from synthesis where the sources or the
constraints changed. The flow takes about 2 minutes 10 seconds from
synthesis to GDS on 8 threads.
Placed classes are read at the slow corner with the placement estimate and
the clock plan's skew of 0.17 ns in the setup uncertainty. Routed classes
are read at the slow corner with extraction by the kit's maximum rules and
propagated clocks.

Run 0, the unchanged RTL at 10 ns
---------------------------------

The block's RTL with the period, the crossing bounds and the test-pin bound
of the speed grade's constraints, before any other change (commit
``08fe1b7``). Synthesis at 10 ns gave 34,254 cells against the block's
31,630, with faster adders and compares. The placement filled 53.8% of the
area beside macros and halos, and routing demand peaked at 0.64 of the
tracks at (1,635, 475) um.

.. list-table:: Worst placed classes of run 0, with 0.17 ns of planned skew
   :header-rows: 1
   :widths: 60 12 14

   * - Class
     - Slack
     - Endpoints
   * - ``u_min_search.stage_1`` to ``stage_2``
     - -0.227 ns
     - 44 below +0.13 ns
   * - lane sums to ``u_min_search.stage_1``
     - +0.057 ns
     - 6 below +0.13 ns
   * - ``u_convolver.line_b`` to ``product_b``
     - +0.104 ns
     - 1 below +0.13 ns
   * - ``u_config.oldest_bank`` to ``u_loop.product_high``
     - +0.153 ns
     -
   * - ``u_correlator.add_first`` to the lane sums
     - +0.286 ns
     -
   * - ``res_ready`` to ``u_result.entry``
     - +0.415 ns
     -

The two routing hot spots of the block were read on the placed DEFs, each in
a window found by query: the configuration clock gates' box with the flow's
12 um margin, and 200 um around the mean place of the 720 registers of
``u_min_search.stage_1``, where the lane sums meet the minimum search.
Utilization is the cell area in the window over its area, and demand the
RUDY map's share of the tracks (``flow/congestion_maps.py``). Run 0 was
placed again from commit ``08fe1b7`` for these figures, which moved its
demand peak to 0.65 at (1,665, 475) um. Global routing of every build below
ended with no overflow.

.. list-table:: Hot spots at placement
   :header-rows: 1
   :widths: 28 24 24 24

   * - Window
     - ``pdaf`` (release 1.1)
     - run 0
     - run 3 (release 1.2 placement)
   * - configuration clock gates, utilization
     - 0.569
     - 0.582
     - 0.595
   * - configuration clock gates, demand mean and peak
     - 0.255, 0.432
     - 0.228, 0.398
     - 0.259, 0.340
   * - lane sums into the minimum search, utilization
     - 0.615
     - 0.616
     - 0.620
   * - lane sums into the minimum search, demand mean and peak
     - 0.219, 0.444
     - 0.199, 0.407
     - 0.230, 0.422

The estimates made from the release 1.1 reports named ``add_first`` (-1.7
ns), the table resampler (-1.6 ns) and ``res_ready`` (-0.7 ns). All three
met at placement, because synthesis built them for the shorter clock. The
resampler was not among the classes within 0.73 ns of failing.

The placement missed the gate, but the routed layout was built once to see
what routing and the tree do at 10 ns. Sign-off's timing checks passed on it
with +0.578 ns of setup and +0.105 ns of hold, ``clk_core`` skew 0.244 ns and
latency 3.345 ns. The constraints check failed in scan shift::

    FAIL  sdc          22 of 23 items passed, 117 s
            fail limits/shift: set_max_delay: 12 (at most 10)

The scan-shift constraints bound the crossings by the block's 12 ns. The
speed grade's patch now sets 10 ns there too. The flow's own timing also
showed two groups that sign-off does not time, ``path delay`` at -0.758 ns
and ``asynchronous`` at -0.363 ns, from the free test pins into the reset
bypass and into ``clk_link`` registers.

Run 1, the fixes
----------------

The minimum search takes the lowest of four nodes from six compares at once,
the lane sums take the first term after the adder with a copy of
``add_first`` per group of eight lanes, the loop's operands are selected by
a copy of ``oldest_bank``, and the flow adds the planned skew of 0.17 ns to
the setup uncertainty until the tree is built (commit ``5262499``, before
its test-pin bound of run 2). The
bench passes at 10 ns, the iteration is 190 cycles and the turnaround 40.
Synthesis gave 34,104 cells and placement 54.9%.

.. list-table:: Worst placed classes of run 1
   :header-rows: 1
   :widths: 60 12

   * - Class
     - Slack
   * - ``u_min_search.stage_1`` to ``stage_2``
     - +0.049 ns
   * - lane sums to ``u_min_search.stage_1``
     - +0.244 ns
   * - ``res_ready`` to ``u_result.entry``
     - +0.267 ns

Placement met the gate. Routed, sign-off's timing checks passed with +0.582
ns of setup (the 2 ns bound of ``link_up``) and +0.088 ns of hold, skew
0.198 ns and latency 3.203 ns. The flow's own timing still read -0.670 ns
(``path delay``) and -0.522 ns (``asynchronous``)::

    Startpoint: test_mode (input port clocked by clk_core)
    Endpoint: u_link_rx.write_gray[2]$_DFF_PP0_
    Path Group: asynchronous
              6.000    9.172 v input external delay
              ...
                      10.951   data arrival time
             10.000   10.000   max_delay
                      -0.525   slack (VIOLATED)

The test pins toward ``clk_link`` registers kept the block's crossing bound,
now 10 ns, with 6 ns of input delay at the core clock's mean arrival. Sign-off
holds both pins constant in each mode, so the flow now bounds them by the
scan ports' shift budget of 32 ns toward both clocks.

Run 2, the test pins bounded
----------------------------

With that bound (commit ``5262499``) the flow's timing was clean in every group (+0.526 ns over
all, +0.717 ns on ``clk_core``, hold +0.100 ns). Placement read +0.173 ns.
A whole sign-off run passed every check but the record, which had no row
yet: setup +0.526 ns, hold +0.086 ns, IR drop 0.44%, 103.5 mW, DRC and LVS
clean, 56.1% routed. Its RTL check noted 413 of 24,240 compare points that
rest on random cycles, all in registers behind products and sums of several
terms.

Clock trees
-----------

The tree of run 0 was read sink by sink at the slow corner with extraction,
against the builder's own estimate after the tree step. 96% of the 7,698
sinks lie between x = 1,400 and 2,500 um, and about 320 are spread over the
2.1 mm of the cluster channels. The builder spans one tree over the whole
strip: its top nets run 585, 721 to 824 and 552 to 734 um at about 0.4 ns
each, so the middle sinks reach level 4 at 1.62 ns, and every branch is
padded to nine or ten cells. The root-to-trunk run adds 0.32 ns to all.

.. list-table:: Arrivals of run 0 by region, slow corner
   :header-rows: 1
   :widths: 34 22 20 24

   * - Sinks
     - Extracted mean
     - Estimate mean
     - Extracted less estimate
   * - x 0 to 600 um (west end)
     - 3.25 to 3.27 ns
     - 3.11 ns
     - +0.13 to +0.15 ns
   * - x 800 to 1,400 um
     - 3.33 to 3.35 ns
     - 3.12 ns
     - +0.21 to +0.23 ns
   * - x 1,400 to 1,800 um (middle)
     - 3.335 to 3.340 ns
     - 3.12 ns
     - +0.22 ns
   * - x 2,000 to 2,400 um
     - 3.27 to 3.30 ns
     - 3.11 ns
     - +0.16 to +0.19 ns
   * - x 2,800 to 3,145 um (east end)
     - 3.23 to 3.26 ns
     - 3.11 ns
     - +0.12 to +0.14 ns
   * - all sinks
     - 3.317 ns (max 3.465)
     - 3.114 ns
     - +0.203 ns

The builder's own spread was 0.16 ns (3,015 to 3,172 ps). Extraction added
0.083 ns in the two trunk stages, which all sinks share, and more on
wire-heavy branches below them. The latest 2% of the sinks are all leaves
of the 32 configuration window gates near x = 1,670 um, whose leaf nets span
159 um and their inner nets 228 um (276 um as routed). They gained 0.26 ns
on the estimate, against 0.12 to 0.15 ns at the padded ends of the strip.

Two trunks along the centre line were tried on the speed grade, with tap
buffers placed by query and the builder run below each tap. The nets behind
the clock gates were built first, since the builder balances a tap's tree
against gated branches only when they exist.

.. list-table:: Tree trials on the speed grade, slow corner unless stated
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Tree
     - Skew (fast)
     - Latency
     - Setup, hold
     - Result
   * - block's tree (run 0)
     - 0.244 ns (0.106 ns)
     - 3.345 ns
     - +0.578, +0.105 ns
     - routed, checks pass
   * - four taps, 1,491 to 2,113 um
     - 0.888 ns
     - 3.227 ns
     - +0.399, +0.079 ns
     - electrical check fails
   * - two taps, 1,594 and 2,010 um
     - 0.404 ns (estimate)
     - 2.86 to 3.26 ns (estimate)
     - -
     - global route overflows
   * - tree of ``buf`` cells (run 4)
     - 0.214 ns (0.079 ns)
     - 3.332 ns (1.182 ns fast)
     - +0.565, +0.083 ns
     - routed, all checks pass

With four taps the builder did not balance the taps against each other.
The tap with the compact middle sinks reached 2.72 ns at the tree step and
the taps that carry the channel ends 3.31 ns, and that spread is the skew.
The builder's gated trees in the hook also ran before the flow's repair of
clock inverters, which cloned their inverters once per register (5,213
``clkinv_8``), and the leaves of one gated net saw 1.3 ns of slew. With two
taps the global route overflowed by one track at (1,615 to 1,642, 455 to
483) um, 109% full, beside the west tap on the centre line, where the
channel axis carries the most demand. The block's tree was kept, and the
clock plan's targets stay open (signoff/pending).

The reading of the block's trees (``runs/16-block-clock-skew.rst``) then
found that the builder's choice of cell family sets much of its balance: it
takes ``clkbuf`` cells for these placements, and its own estimate of a
``buf`` tree's skew on the same placement is half as large. The speed
grade's tree built from ``buf`` cells, named by ``-buf_list``, is run 4 (its
row in the table by the project's clock report, with the latest sink as the
latency; sign-off's own skew figure is 0.165 ns). It meets the fast-corner
skew and the SRAM clock pins' target (+0.008 ns after the mean) and comes
0.25 ns closer on latency, but the slow-corner skew stays at 0.214 ns and
the latency at 3.332 ns, which stay open (signoff/pending).

Equivalence
-----------

On the layout of release 1.1, sign-off's RTL check left 181 of 24,225 compare
points to random cycles in a run of this session (391 in the recording run
of release 1.1), in ``u_convolver.product_a`` and ``product_b``,
``u_loop.product_high`` and ``product_low`` and ``u_vignette.product_low_b``.
The proof stops at a fixed effort per point, and the middle bits of a product
built by synthesis's own adder tree, whose inner sums match no signal of the
RTL, stay undecided. Registering the products would not help, since they are
registered already.

.. list-table:: Carry-save trees in the speed grade
   :header-rows: 1
   :widths: 44 18 18 20

   * - Trees
     - Cells
     - Unproved points
     - Result
   * - none (run 2)
     - 34,104
     - 412
     - routed
   * - convolver products and sums of four
     - 33,583
     - 27
     - routed
   * - and the loop's two products
     - 33,634
     - -
     - placement stopped
   * - and the vignetting and table products (run 3)
     - 34,171
     - 0
     - routed

The second trial stopped in the spare placement (FLW-0955): no window within
60 um of lane 0's east repeater group stayed under the 0.70 density limit.
That is the placement near lane 0, not the loop's logic, and the third trial
placed it.

Run 3, carry-save trees
-----------------------

The third trial's trees on the sources of run 2 (commit ``fb03fc7``).
Synthesis gave 34,171 cells, placement 54.8% and routing 56.0%, with no
overflow, routing demand peaking at 0.53 of the tracks at (1,885, 595) um,
and no DRC violation. Placement read +0.198 ns, worst on
``u_config.window_slope_b`` to ``u_vignette.ramp_b``. Routed, the worst
classes are the bank select into the selected window's zone (+0.329 ns) and
the lane accumulators (+0.333 ns). Sign-off's RTL check proves every compare
point. The clock report reads skew 0.219 ns (0.082 ns fast) and latency
3.583 ns (1.279 ns fast), and the SRAM clock pins arrive up to 0.063 ns
after the mean of all sinks.

A recording sign-off run of run 3 passed all 30 checks that apply, with
setup +0.427 ns, hold +0.090 ns, 104.1 mW and 0.44% of IR drop. Its mutants
check left three survivors of 30. Two are the block's own (a stuck
``!header`` in the parser, and a window slope register of bank 0 that is
never reset, whose reset value is never seen). The third is new::

    survivor 28 (all): .../rtl/pdaf_pkg.sv:12: bit 11 of 'first ^ second ^ third'
      stuck at 1 in 'second[30:0] & third[30:0]', in the logic of
      u_loop.product_high

It sits in a carry term of the loop's high product that only a gain with
bit 14 set reaches below saturation, and the bench's gains reach 0x2ff and
65,535, which saturates. The bench is locked, so the answer is a unit test
of the loop's products for every bit of the gain (``unit-loop-gain``), which
fails with that carry bit stuck at 1 (``tests/cases/loop_gain``). Sign-off's
mutant count at the release bars takes the bench alone, so the survivor
stays in its count.

Run 4, release 1.2
------------------

Run 3's sources with the clock tree built from ``buf`` cells
(``CLOCK_TREE_CELLS``, commit ``ead5f13``). The block's routed DEF stayed
byte for byte the same. Placement is run 3's. The tree has 710 buffers
against 1,132, and routing filled 55.5% against 56.0%. Routed, the worst
classes by the table's extraction are the selected window's slope into the
vignetting ramp (+0.470 ns) and the lane accumulators (+0.497 ns). The
recording sign-off run passed all 30 checks that apply, with
``runs/signoff.csv`` written by it: setup +0.565 ns on the 2 ns bound of
``link_up`` and +0.673 ns on ``clk_core`` from ``res_ready``, hold
+0.083 ns. Its mutants check left the same three survivors as run 3.

.. list-table:: Speed grade against the block, recording sign-off runs
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``pdaf`` (release 1.1)
     - ``pdaf_100`` (run 4)
   * - core period
     - 12.12 ns
     - 10.0 ns
   * - synthesized cells
     - 31,623
     - 34,164
   * - routed utilization
     - 53.9%
     - 55.5%
   * - setup slack
     - +0.411 ns
     - +0.565 ns
   * - hold slack
     - +0.074 ns
     - +0.083 ns
   * - ``clk_core`` skew (clock report)
     - 0.314 ns
     - 0.214 ns
   * - ``clk_core`` latency (clock report)
     - 3.502 ns
     - 3.332 ns
   * - power, workload run
     - 84.4 mW
     - 103.0 mW
   * - static IR drop
     - 0.36%
     - 0.44%
   * - mutants caught
     - 96.7%, 100%
     - 90.0%, 100%
