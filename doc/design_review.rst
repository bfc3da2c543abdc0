Design review
=============

The plan was reviewed before design work by reading it against the
requirements and working concrete cases through it. A second reading added
cases 13 to 18. Each row gives the failing case, its severity, the fix made
to the specification, and the bench run or layout run that covers it. Bench
runs are named by their ``+test`` plusarg. Cases 19 to 23 come from a
reading of the signed-off block and both ECO revisions. Cases 24 to 33 come
from a review of the clock plan, given only the requirements and the plan,
before the clock trees were rebuilt. Cases 34 to 41 come from a second
review of the clock plan as built, given the same documents. Cases 42 to 47
come from a review of the spare-cell plan before it was built, given the
requirements, the plan and the specification. Case 48 comes from a reading
of the reset order for release 1.1. Cases 49 to 56 come from a review of
the spare-cell plan as resized and built, given the same documents; where a
row says open, the case is not handled in release 1.1. Cases 57 to 61 come
from a review of the budgets and limits of the 100 MHz speed grade, and
cases 62 to 74 from a review of its plan (Specification, Speed grade
pdaf_100), given only the requirements, the specification and the plan,
before the speed grade was built for release. Cases 75 to 77 come from a
review of the low-power revision's job, and cases 78 to 82 from a review of
its plan (Specification, Low-power revision pdaf_lp), given only the
requirements, the specification and the plan, before it was built. Cases 83
and 84 come from a review of the 3:2 derivative's job, and cases 85 to 90
from a review of its plan (Specification, Derivative pdaf_3to2), given only
the requirements, the specification and the plan, before it was placed.
Cases 91 to 95 come from a review of the job of making ECO 2 in metal alone,
and cases 96 to 99 from a review of its plan (ECO document, ECO 2 as a
metal-only change), given only the requirements, the specification and the
ECO document, before the first mapping on the database.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Three frames in flight share one configuration shadow and one table
       select, so frame N is finished with frame N + 2's gains and table.
     - serious
     - Two register sets and two frame states, one per bank, and the table
       bound at each frame start. A frame start waits while its bank is busy.
     - ``backpressure``
   * - 2
     - A frame with a missing or cut-off line never finishes and stalls the
       link for good.
     - serious
     - A line counts only when complete, a frame end closes the frame,
       missing lines give a missing-data result, duplicate lines are
       dropped, and the parser discards up to the next frame start after a
       reset.
     - ``frames``, ``resets``
   * - 3
     - A second table load overwrites a pending table, or lands in a store
       in use.
     - serious
     - A load writes only a store that no frame is bound to, waits while both
       are bound, and a cut-off load leaves its store not valid.
     - ``tables``
   * - 4
     - Synchronized reset notices let one FIFO half run against the other's
       reset pointer, and ``link_ready`` stays high during a core reset.
     - serious
     - Either reset clears the link side and ``link_ready`` at once. The core
       side stops reading before the cleared pointer reaches it, and clears
       itself synchronously.
     - ``resets``
   * - 5
     - A flat window or a minimum at an outermost shift divides by zero and
       reports an extreme settled result.
     - moderate
     - Offset 0 and low confidence without both neighbours or with a zero
       denominator, clamped defocus and tap positions, positions beyond the
       table read as zero, ties to the lower lane.
     - ``extremes``
   * - 6
     - Tap positions need the reciprocal of defocus, which the turnaround
       plan left out.
     - moderate
     - A divide of 131072 by the width, in the turnaround plan of 39
       cycles.
     - turnaround unit test, ``workload`` iteration figure
   * - 7
     - Clock-gating the convolver between iterations delays its first
       output past the turnaround limit.
     - moderate
     - Fetch, vignetting and delay lines are gated only between windows,
       and the multiply-add stages open before the taps load.
     - turnaround unit test with the kit's clock-gate model, bench on the
       synthesized and final netlists in sign-off
   * - 8
     - The line-buffer address map as a concatenation overflows the five
       memories.
     - moderate
     - Address 1280 x bank + 80 x window + 40 x pupil + word, with four
       lines crossing a memory boundary.
     - ``memory``
   * - 9
     - The correlator as first described tested shifts 0 to -47.
     - moderate
     - A is read 23 pixels behind B, so lane k tests shift 23 - k.
     - ``extremes``, ``workload``
   * - 10
     - A row of turned macros is wider than the outline.
     - serious
     - Macros unturned in two rows, clustered at both ends.
     - runs Outline at 45% and First whole sign-off, floorplan check in CI
   * - 11
     - Cell-free channels put the SRAM pins out of reach of their registers
       and drivers.
     - serious
     - Pin registers and address drivers in each cluster's channel, read
       data straight into flops, address and mask pins listed with their
       slew limit.
     - sign-off slack and electrical checks (First whole sign-off)
   * - 12
     - Turned line-buffer macros put port 1 pins against the die edge.
     - serious
     - Port 0 only, port 1 tied in the wrappers, a corridor to the die edge,
       and a zone cache so one port serves the table.
     - ``memory``, sign-off routing and LVS (First whole sign-off)
   * - 13
     - Reads and writes meet in every line-buffer memory, not only in the
       one shared by both banks, because a window starts before its frame
       ends.
     - serious
     - Every memory gives reads priority, and a write waits for a cycle in
       which its memory is not read.
     - ``memory``
   * - 14
     - A link reset clears the parser asynchronously while it writes
       registers, lines or bank state that must survive.
     - serious
     - No core flop is cleared by the link reset. The core side learns of
       it through a synchronizer and clears the parser synchronously.
     - ``resets`` (function), crossing check (structure)
   * - 15
     - A lost frame-end packet leaves its bank bound forever.
     - serious
     - A link reset or a frame start ends the open frame, and lines and
       register writes are dropped until the next frame start.
     - ``resets``, ``frames``
   * - 16
     - A load that overwrites the current table and is cut off leaves a
       mixed table in use without an error.
     - serious
     - The store a load writes is not valid from the load's header on, so
       later frames report a table error until a complete load.
     - ``tables``
   * - 17
     - Registers not written in a frame take values from two frames
       earlier.
     - moderate
     - At frame start the new bank's set is loaded from the previous
       frame's set.
     - ``frames``
   * - 18
     - The first table load after a core reset is discarded, so no frame
       can get a table.
     - serious
     - After a reset only lines, register writes and frame ends are dropped
       until the first frame start. Table loads are taken.
     - ``frames``
   * - 19
     - The locked limits changed (62,000-cell ceiling, die-area goal of the
       frozen outline), so the lock check fails and the pending row on the
       old cell estimate no longer applies.
     - moderate
     - The project's copy equals the lock and the row is removed.
     - lock and goals checks of all three revisions
   * - 20
     - ECO 1 adds 615 and moves 21 instances, 636 in all, over the 625 that
       1.5% of the start allows, while the configurations bound each count
       alone.
     - serious
     - One goal bounds cells_added + cells_moved in both ECO
       configurations. ECO 1 is remade as a small patch on the existing
       minimum-search tree (runs record of the ECOs).
     - goals check of ``pdaf_eco1`` and ``pdaf_eco2``
   * - 21
     - Macros, ports, grid and clock tree are frozen in the ECOs, but only
       pins, pin order and outline were checked, and the floorplan check's
       failure on a routed DEF was read as a pass.
     - serious
     - ``ports`` and ``clock_tree`` are kept (ECO 2's new flops excepted as
       new sinks on existing leaves); an own check holds macros and the
       grid's special wires; the floorplan check reads routed DEFs.
     - frozen check, ``frozen-layout-eco1``, ``frozen-layout-eco2`` and
       their cases, ``floorplan-routed`` steps of ``make signoff``
   * - 22
     - The clock trees were the stock step with its defaults, and the plan
       had no clock section.
     - serious
     - A clock plan (Specification, Clock trees) built by
       ``flow/clock_tree.tcl``, and a clock report per revision.
     - ``make clock-report``, clocks and slack checks
   * - 23
     - A parser mutant that delays ``link_ready`` survives, because the
       interface did not fix the link's acceptance rate.
     - moderate
     - The interface gives the parser's acceptance rate, and the bench
       checks ``link_ready`` against it.
     - ``packets``, mutants check
   * - 24
     - The plan's SRAM clock pin positions need mirrored macro pairs, while
       the floorplan text said R0 and MX only.
     - serious
     - The floorplan text gives the mirrored pairs (MY and R0 north, R180
       and MX south), which the layout already had.
     - floorplan check, macro orientation
   * - 25
     - Skew of 0.2 ns plus uncertainty and derate exceeds the hold repair's
       margin of 0.1 ns on registers that part at the trunk, in both modes.
     - moderate
     - The plan states that hold is repaired after the tree with
       propagated clocks, derates and both corners, and that the margin only
       covers placement to extraction.
     - slack check, hold in both modes
   * - 26
     - Matching the SRAM clock pins to their registers gives away margin on
       the read side, whose data follow the falling edge and have half a
       period.
     - moderate
     - The target is an SRAM clock no later than 0.05 ns after the mean of
       all sinks, and sign-off times the read paths from the falling edge.
     - ``make clock-report``, slack check
   * - 27
     - Latency costs port paths their derate (5% of it) and the register's
       offset from the mean; the link input budget was 10.0 ns where it is
       9.7 ns.
     - moderate
     - The plan counts both, adds targets on port-register skew and
       ``clk_link`` latency, and the budget is corrected.
     - clocks and slack checks, ``make clock-report``
   * - 28
     - The leaves aimed at 0.16 ns at the slow corner against a limit of
       0.15 ns stated for the typical corner, with nothing measuring it.
     - minor
     - The plan names the limit's corner and its judge, sign-off's clock
       check, and the slow-corner aim's typical equivalent.
     - clocks check
   * - 29
     - Full leaves of 64 pins leave no room for ECO flops that join them.
     - minor
     - None in the plan. ECO 2's six flops join leaves of the register
       sets, and their slew is judged in the revision's sign-off.
     - clocks and electrical checks of ``pdaf_eco2``
   * - 30
     - A link reset may reach the core through the cleared write pointer
       before ``link_up``, since both crossings were bounded by a whole
       core period.
     - serious
     - Both crossings were held to 2 ns without clock latency. Case 48
       showed that the order runs through the asynchronous clears instead,
       and the write pointer is back at one core period.
     - reset order check, ``resets``
   * - 31
     - The clock pins of the tied-off port 1 have no timed path but count in
       the skew over all sinks and the SRAM mean.
     - minor
     - The clock report lists them apart and leaves them out of those
       figures.
     - ``make clock-report``
   * - 32
     - The builder's skew bound of 0.1 ns and the target of 0.2 ns disagree.
     - minor
     - The plan gives the builder's bound on its estimate and the
       signed-off target after extraction separately.
     - ``make clock-report``
   * - 33
     - Both clock roots stood in one row 7 um apart and both trunks ran in
       one column.
     - minor
     - None in the layout: a link trunk placed 140 um east added about 0.5 ns
       of latency and 0.02 ns of skew, so the link root stays at its pin. The
       nets of both trunks carry the double-spacing rule, and the two clocks
       meet only at the synchronizers.
     - ``make clock-report``, crossings check
   * - 34
     - A tree allowed to spend skew on paths misses the 0.20 ns skew target
       (0.264 ns), and the target's reason no longer holds for skew placed
       on purpose.
     - moderate
     - The plan says that the skew over all sinks includes skew placed on
       purpose and that sign-off slack judges its cost. The target stays,
       and its miss is an open item.
     - ``make clock-report``, slack check, ``signoff/pending``
   * - 35
     - Routing and extraction moved the tree's estimate by 0.2 ns, more
       than the hold repair's margin of 0.1 ns.
     - moderate
     - None in the flow: hold is repaired after the tree and again after
       global routing, and sign-off judges it on the extracted layout
       (+0.071 ns). The plan now says so.
     - slack check, hold at every corner
   * - 36
     - Scan-shift hold across leaves that the builder skews apart is not
       named in the repair.
     - moderate
     - None in the flow: the repair runs with the test pins free, so the
       shift paths are repaired too. The plan now says so.
     - slack check, hold in shift mode
   * - 37
     - The SRAM target compares a macro's clock pin with the mean of all
       sinks, where the read path depends on the pin against its own read
       registers.
     - minor
     - None: the read paths from the falling edge are timed by sign-off,
       with the worst setup slack of the block at +0.60 ns elsewhere; the
       clock report has no per-macro group.
     - slack check
   * - 38
     - The convention that port budgets count from the mean arrival is not
       stated, nor where the derate and offset come from.
     - moderate
     - The plan states that the constraints place the outside edge at the
       registers' mean arrival and that the inside budget carries both.
     - sdc and slack checks (output setup +2.91 ns)
   * - 39
     - The leaves aim at 0.16 ns at the slow corner while the limit is
       0.15 ns at the typical corner.
     - minor
     - None: sign-off limits clock-pin slew at the typical corner, which
       its clock check measures.
     - clocks check
   * - 40
     - The unused port 1 clock pins are clocked, on unbuffered leaf wires
       in the corridors.
     - minor
     - None: the wrappers are part of the frozen RTL. Sign-off's slew and
       capacitance checks cover those wires.
     - electrical check
   * - 41
     - Both clock roots stand in one row 7 um apart and overlap.
     - minor
     - None: legalization places them apart, and the two clocks meet only
       at the synchronizers.
     - placement check, crossings check
   * - 42
     - The ECO 1 procedure removes the gates that the held compares leave
       without loads, places its cells and may insert diodes and buffers,
       so a metal-only revision made the same way changes the base layers.
     - serious
     - A metal-only fix has its own procedure: dead gates stay with open
       outputs, new gates take spares, no fill removal, placement, diode or
       buffer, and only the touched nets are routed again.
     - ``pdaf_eco1_metal`` frozen check (base layers)
   * - 43
     - ECO 1's compare pair uses all the O21AI and NOR2 of one cluster and
       leaves one of each other compare kind, so the OR and any mapping
       for timing spill into the other cluster.
     - moderate
     - The five compare kinds are raised by about a quarter in the search
       and loop clusters, and ECO 1 is assigned to the loop cluster.
     - ``pdaf_eco1_metal`` spare report
   * - 44
     - A configuration field exists in both register sets, so an 8-bit
       field needs 16 registers and 32 multiplexers; no spare register
       resets to 1; ECO 2 does not fit the spares.
     - moderate
     - The configuration cluster holds one 8-bit field in both sets,
       with four set registers, and the plan states that a change of
       ECO 2's size adds cells.
     - spare report of the placement stage
   * - 45
     - A window of twice the cluster's area over logic at 0.45 density ends
       up 95% full, and the search may take the rows of the clock roots.
     - moderate
     - The window keeps the density below 0.70 (four times the cluster's
       area at 0.45), avoids the clock root and trunk rows, and the spares
       are fixed after legalization.
     - spare report of the placement stage, placement check
   * - 46
     - Four diodes per cluster cannot protect the up to 54 new inputs of a
       change of ECO 1's size, and tie cells give new wires no diffusion.
     - moderate
     - The search and loop clusters hold 16 diodes each, and a fault may
       also be mended by a change of layer.
     - ``pdaf_eco1_metal`` antenna check
   * - 47
     - Spare registers outside the chains break the rule that every
       register is scanned, and buffers at the sink end cannot drive the
       inbound lane sums.
     - minor
     - Spare registers are stitched into the chains with the others. The
       inbound wires were first left to their own registers; since ECO 1
       in metal then broke the slew limit on them, repeater groups stand
       beside those registers (cases 50 and 51).
     - scan shift check, ``pdaf_eco1_metal`` electrical check
   * - 48
     - A link reset clears the write pointer and ``link_side_up`` through
       their asynchronous clears, which the sign-off timer does not follow,
       so the 2 ns bounds of case 30 time none of the order. A slow reset
       branch to ``link_side_up`` would let the read side take a cleared
       pointer and read stale words.
     - serious
     - The plan derives the order: the cleared ``link_up`` level may reach
       its first stage up to one core period after the earliest cleared
       pointer bit, less uncertainty, setup, hold and skew. Since no bit
       clears before a reset pin falls, the path from the pins through the
       clear of ``link_side_up`` is timed with the clear arcs on.
     - reset order check of every revision, ``tests/cases/reset_order``
   * - 49
     - ECO 2, the change still awaiting approval, cannot be made on the
       spares: its 3-bit count in four result words needs more registers
       and multiplexers than the result cluster holds, and nothing gives a
       chip that took ``pdaf_eco1_metal`` a way to ECO 2.
     - serious
     - Open for buffers only. ``pdaf_eco2_metal`` makes ECO 2 on
       ``pdaf_eco1_metal`` with every gate and register on a spare and
       passes every sign-off check but the electrical one: 126 pins miss
       the 0.5 ns slew limit (worst 1.248 ns), none of them on the
       store-release fix's nets, on weak drivers with no free buffer within
       reach. Logic spares
       as repeaters (mapping 7, not kept)
       left 99 pins but a worse 1.97 ns. The spare plan for a later base
       adds the buffers.
     - ``pdaf_eco2_metal`` sign-off, ``runs/21-eco2-metal.rst``
   * - 50
     - The buffer counts were fitted to ECO 1 by trial. Other far registers
       with weak outputs, such as the sums of lanes 1 and 46, have only the
       clusters' buffers, and lane 0's extra buffers follow repair buffers
       of one build.
     - moderate
     - The specification states that the sizes follow from ECO 1 alone and
       names the limit. ECO 2, chosen without the spares in view, was mapped
       onto them and lacks buffers beside the configuration decode, the
       limit registers and the loop and queue registers that it reads.
     - electrical checks of ``pdaf_eco1_metal`` and ``pdaf_eco2_metal``
   * - 51
     - The repeater groups were not fully stated: the split between a
       lane's two groups, their centres and the 60 um rule, and what happens
       when no window qualifies.
     - minor
     - The specification gives the split (16 and 16, 12 and 12, with one
       diode each), the centres (the west and east half of a lane's
       registers by place, the least sum's 18 registers) and the rule. The
       placement stops when no window qualifies, as one trial placement did.
     - spare report of every placement
   * - 52
     - The totals, tie count and percentages disagreed between the table,
       the text and the integration notes.
     - minor
     - All figures are taken from the recording sign-off run of release 1.1:
       652 spares, 33 tie cells, 42,453 placed cells, 1.5%, 0.6 of a point.
     - spare report of the placement, ``runs/signoff.csv``
   * - 53
     - The limits of the metal-only method were not stated: which layers,
       what timing budget, and what the stage does when a limit is still
       missed after its buffers.
     - moderate
     - The base layers are those that sign-off's frozen check holds. The
       stage judges new wires at the slow corner with sign-off's extraction
       rules and warns on a net that still misses; sign-off's electrical,
       slack and frozen checks decide.
     - ``pdaf_eco1_metal`` sign-off
   * - 54
     - The spare registers' limits were not stated: none on ``clk_link``,
       gated clocks only through a spare multiplexer, and the order of
       spares and stitching.
     - minor
     - The specification states that ``clk_link`` has no spare register.
       Spares are placed before the chains are stitched. The stage takes
       spare registers since ``pdaf_eco2_metal``, which uses six and keeps
       their chains.
     - scan shift check, ``tests/cases/floorplan_check``
   * - 55
     - Equivalence and the reset state of a revision made on the spares
       were not addressed.
     - minor
     - Sign-off's equivalence check passes on each revision's layout
       netlist, spares included, against its synthesis, which has none. The
       four-state check runs on the routed netlists of ``pdaf_eco2`` and
       ``pdaf_eco2_metal`` too, with a window that stops by the limit.
     - sign-off equivalence of ``pdaf`` and ``pdaf_eco1_metal``
   * - 56
     - The room claimed for a second change was not shown: no used and left
       figures, and one 8-bit field fills the configuration cluster.
     - minor
     - The runs record gives the used and left spares of
       ``pdaf_eco1_metal`` per kind and cluster. ECO 2's 3-bit field in
       both register sets took 20 of the configuration cluster's 32
       multiplexers and 6 of its 15 free registers.
     - spare reports of ``pdaf_eco1_metal`` and ``pdaf_eco2_metal``
   * - 57
     - The fixed outline leaves room for about 1,400 scan flops and nothing
       else: 36,850 um2 between the routed block's 53.9% and the floorplan
       check's 58%, and both routing hot spots lie where new registers go.
     - serious
     - Area is a budget in the plan. The speed grade adds no register stage
       but seven copies, and takes 20,900 um2 (routed 56.1%). Global
       routing ends with no overflow, and the configuration gates keep
       their density hold.
     - first placements at 10 ns in ``runs/``, floorplan check of the
       routed speed grade
   * - 58
     - The result port's inside budget was stated as 4.0 ns, and by an
       estimate ``res_ready`` misses by 0.7 ns at 10 ns on 83 of 374
       endpoints, because the pop selects all 260 queue registers.
     - serious
     - The plan states the budget and what comes out of it, about 3.4 ns
       for the logic. Synthesis at 10 ns built the select faster, and the
       path meets the budget with the transfer rule unchanged.
     - sign-off slack of ``pdaf_100``, bench runs with random ``res_ready``
       on its RTL and netlists
   * - 59
     - A placement gate of 5% of the period lets an unclosable placement go
       on to the tree and routing, and the flow's functional timing carries
       ``test_mode`` with 6.0 ns of input delay into the reset tree.
     - moderate
     - The gate is no negative slack at placement with the planned skew in
       the setup uncertainty (``CLOCK_PLAN_SKEW``), and the flow bounds the
       test pins by the scan ports' shift budget.
     - placement runs of the speed grade with their worst paths
   * - 60
     - The cell setting of 66,000 reads as the planned size, so the size
       check's bar is 99,000 cells while the outline holds about 34,000
       logic cells.
     - minor
     - None to the setting, which is a ceiling at twice the estimate. The
       floorplan check's utilization bound and the die goals limit the area
       first.
     - sign-off size check (34,097 cells), floorplan check of the routed
       speed grade
   * - 61
     - The table resampler (``u_table.part_high_a``) misses by about 1.6 ns
       on the turnaround path by an estimate, and a stage there costs a
       turnaround cycle.
     - moderate
     - The plan names the class. Synthesized at 10 ns it keeps +0.69 ns
       placed and +0.84 ns routed, so no stage is added.
     - turnaround test on the speed grade's RTL, sign-off slack
   * - 62
     - The placement gate reserves only the planned skew, not the derate on
       the unshared tree, the time that a clock gate's enable gives up to
       its leaves, or a routing loss, so a path that just meets it could
       fail after the tree.
     - serious
     - The gate stays as planned. The specification states what it leaves
       out, and the runs give each class placed and routed: every class
       gained at least 0.15 ns from placement to the routed layout.
     - placed and routed slack per class in ``runs/``, sign-off slack
   * - 63
     - The timing table was for the unchanged RTL and for a skew reserve of
       0.30 ns, and the convolver product had no fix.
     - serious
     - The table now gives each class for the unchanged and the built RTL
       at the gate's reserve, placed and routed. The convolver product
       meets the gate without a change.
     - placement and routed runs of the speed grade
   * - 64
     - The area table left out the four-way compares and the repair.
     - moderate
     - The figures are those of the speed grade as built, with all
       changes: 54.9% placed, 56.1% routed.
     - floorplan check of the routed speed grade
   * - 65
     - The route without overflow predated the change at the lane-array hot
       spot, where the four-way stage adds at least 1,728 sink pins.
     - moderate
     - The route and the demand map are of the speed grade as built. Its
       demand peaks lower than the unchanged RTL's (0.51 against 0.64), and
       every build stops on overflow.
     - global route of every speed grade build
   * - 66
     - The clock targets are scaled from the period, but the tree's
       structure is unchanged, and the block's tree already misses the
       scaled figures.
     - moderate
     - The targets stay as derived. The cause of the skew and latency was
       found on the routed tree, and two trunks with taps were tried, both
       worse. The tree is built from ``buf`` cells, which meets the
       fast-corner skew and the SRAM pins' target. The slow-corner skew and
       the latency are open, with their best figures.
     - clock report of the speed grade, open items
   * - 67
     - IR drop at 100 MHz was not addressed: the current rises about 1.3
       times, and the block's drop was not stated.
     - moderate
     - Sign-off's static drop of the speed grade with the SRAMs at 3.64 mW
       and the workload at 10 ns is 0.44% (the block's 0.36%).
     - sign-off IR check of ``pdaf_100``
   * - 68
     - The copied bank select and the ``add_first`` copies were not
       specified: a delayed copy or one without reset disagrees with the
       original, and synthesis may merge an exact copy.
     - moderate
     - Each copy has the original's next state, clock and core reset, so it
       equals it in every cycle after a reset. Synthesis keeps equal
       registers, and the netlists hold all seven.
     - sign-off equivalence and RTL checks, ``resets`` bench run
   * - 69
     - Neither ECO carries over to the speed grade, and ECO 1 would touch
       six compares and their decode in the four-way stage.
     - moderate
     - The speed grade is the frozen block's function, as the integration
       notes state. The spare plan is kept, and no metal-only change was
       tried on it.
     - open
   * - 70
     - The four-way stage's compare rule was not stated, and a symmetric
       rule picks no lane or two lanes on a tie.
     - minor
     - The specification states the rule. A unit test checks the search on
       40,000 sets of sums, most with tied minima.
     - minimum search unit test, ``tests/cases/min_search``
   * - 71
     - About 3.4 ns remain for the logic behind the result port, not 3.5 ns.
     - minor
     - Corrected.
     - sign-off slack of ``pdaf_100``
   * - 72
     - The half-period SRAM reads at 10 ns rest on a typical-only model
       that the plan did not mark.
     - minor
     - The table lists the reads (+1.73 ns routed) as an estimate.
     - sign-off slack, with its note on the SRAM models
   * - 73
     - The flow's 32 ns bound on the test pins had no derivation, and
       sign-off holds both pins constant in scan shift too.
     - minor
     - The specification states that sign-off holds both pins in each mode
       and derives the bound from the scan ports' budget.
     - sign-off ``sdc`` and ``constrained`` checks of ``pdaf_100``
   * - 74
     - The turnaround is stated as 40 cycles, but its plan adds up to 39.
     - minor
     - The specification gives both. The unit test's 40 cycles is the
       figure held to the limit of 52.
     - turnaround unit test
   * - 75
     - A tie cell on port 1's clock leaves the seven macros' ``csb1`` and
       ``addr1`` checks without a clock, which the constrained check and
       the early run fail. Driving ``clk1`` from port 0's gated clock costs
       about 2 mW.
     - serious
     - ``clk1`` comes from a clock gate whose enable is a register that
       loads 0, so the timer propagates the clock and the pin never toggles
       in functional mode (Low-power revision pdaf_lp, SRAM clocks).
     - the flow's check of unclocked pins after global placement, early
       sign-off in CI, sign-off ``constrained`` check of ``pdaf_lp``
   * - 76
     - The line-buffer access rate of the power budget counted 80 line
       writes an iteration, not a window, and overstated the accesses.
     - moderate
     - The plan carries the budget per window from the select duties and
       iterations measured on the workload (2.40 iterations, 0.59 accesses
       a cycle).
     - power breakdown of the block's workload run, ``runs/17-pdaf-lp.rst``
   * - 77
     - In scan shift the select and write-enable registers carry scan
       data, so gates that follow them open on about half of the shift
       edges and write random words, and gates opened by ``scan_en`` write
       at every edge that finds both low.
     - moderate
     - The specification states that the SRAM gates follow the select
       registers in shift and that line and table contents are lost over a
       scan test. The integration notes say so.
     - SRAM shift case of the scan simulation of ``pdaf_lp``
   * - 78
     - The plan counted the minimum search's three valid bits among the
       963 gated registers. Behind the gate enabled by ``sums_valid``,
       ``stage_1_valid`` keeps its 1, the next gates stay open and
       ``min_valid`` sticks at 1, so from the second iteration the loop
       fits the previous minimum.
     - serious
     - Only the 960 node registers are gated; the valid bits stay on the
       free clock.
     - every bench run with more than one iteration, minimum search unit
       test of ``pdaf_lp``
   * - 79
     - The macro keeps the word line of its last access on while its clock
       is low, with precharge off, so a port 0 clock that stops after an
       access leaves a word line on through the idle spell, and a port 1
       clock that never toggles keeps its power-up select.
     - serious
     - Port 0's gate also passes the first edge after each run of accesses
       and every edge in reset; port 1's gate is enabled by a register that
       reset sets and that loads 0, so both ports start and stay
       deselected. The 1.69 mW left on the port 0 pins may double.
     - SRAM wrapper unit test (the edge after each access, the edges in
       reset), sign-off power of ``pdaf_lp``
   * - 80
     - A register cleared by reset that loads 0 is a constant, which
       synthesis removes, so the timer again sees no clock at ``clk1``.
     - moderate
     - The register is set by reset and loads 0 (case 79), which synthesis
       keeps.
     - timing of the synthesized netlist in both modes (all 14 SRAM clock
       pins clocked), the flow's check of unclocked pins, sign-off
       ``constrained`` check of ``pdaf_lp``
   * - 81
     - The port 1 pins are 0.8 to 1.0 mm of wire from the port 0 pins, so
       the tree still reaches into the corridors, and a port 1 gate beside
       port 1's pin would make the builder balance port 0's pin against
       the far one.
     - moderate
     - The plan states that the corridors keep a quiet branch. The clock
       report shows the port 1 pins as a group of their own. Port 0's pins
       miss their target by 0.14 ns, and moving both gates to the ``clk0``
       pin made the tree worse, so the item is open.
     - clock report of ``pdaf_lp``, ``runs/17-pdaf-lp.rst``, open
   * - 82
     - The plan's logic figure (29.4 mW), access rate (0.59 a cycle against
       0.68 by its own formula), gate and register counts and cell count
       did not add up.
     - minor
     - Corrected: 28.7 mW of logic, 0.68 accesses a busy cycle, 69 gates
       over 6,641 registers, about 75 cells.
     - power breakdown of ``pdaf_lp``
   * - 83
     - A placement gate of 5% of the period admits -0.606 ns placed. The
       block gained 0.23 ns from placement to sign-off with the stock tree
       and its planned tree cost 0.55 ns, so such a placement ends near
       -0.9 ns.
     - moderate
     - The gate is no negative slack at placement on the paths that
       sign-off times, with the planned skew added to the setup uncertainty
       and the test pins bounded by their shift budget.
     - placement runs of ``pdaf_3to2`` in ``runs/19-pdaf-3to2.rst``, each
       with its worst path; tree and routing only after a placement that
       meets the gate
   * - 84
     - The die goal admitted a die larger than the block's, and nothing held
       the start utilization: a core of 2,040 x 1,365.4 um puts the scan
       netlist's cells at 47.5% of the free area and the check passed it.
     - minor
     - The die limit is the block's 2,927,309 um2. The floorplan check works
       the start utilization out from the outline, the halos and the scan
       netlist and holds it to 45% within one row and one site.
     - floorplan check of ``pdaf_3to2`` (CI and ``make signoff``), its
       failing cases ``columns_wide_core`` and ``columns_large_die``
   * - 85
     - The gate reserved the 0.20 ns skew target, but every tree built on
       this netlist missed it (0.264 to 0.297 ns), and the ``buf`` tree of
       the low-power revision measured 0.280 ns.
     - moderate
     - The gate reserves 0.28 ns. The placer times clock-gate enables for
       the tree to come.
     - placement runs of ``pdaf_3to2``, its routed sign-off slack
   * - 86
     - Nothing chose between two arrangements that both pass, B had no clock
       figures (its clock pin 270 um off the middle of the sinks) and the
       pins differ between them.
     - moderate
     - A selection rule (A if it meets the gate, then overflow, demand and
       slack), B's clock offset and south strip stated, pins fixed with the
       arrangement taken.
     - ``runs/19-pdaf-3to2.rst``, arrangements A and B
   * - 87
     - The IR estimate started from a block figure that the specification
       did not give, and the feed and the block's share of 3% were not
       stated.
     - minor
     - The source (sign-off of release 1.1) and the feed at both ends of
       every met5 strap are stated, with the one-sided case.
     - sign-off IR drop of ``pdaf_3to2``, integration notes
   * - 88
     - The spare cells were not in the plan, though they take 0.6 points of
       utilization.
     - minor
     - The block's spare plan stays, placed by the same query, and the
       density figure counts it.
     - spare report of the placement, ``runs/19-pdaf-3to2.rst``
   * - 89
     - The floorplan check's row rules do not fit columns.
     - minor
     - The plan states the column rules, and the check holds them.
     - floorplan check of ``pdaf_3to2`` with its failing cases
   * - 90
     - Some figures did not match the geometry: the corridor is 22 sites, the
       channel ends lie 1,130 um from the trunk buffer, A's east channel
       faces three port 0 edges, the ``clk_link`` sinks lie 1,210 to
       1,560 um from the pin, and the SRAM read margin rests on typical
       timing.
     - minor
     - Corrected in the plan.
     - clock report of ``pdaf_3to2``
   * - 91
     - The job's first count asked for 12 registers that the block already
       has: synthesis keeps ``u_result.entry[0..3][50..52]`` as constant
       registers, and spares in their place would pair wrongly in
       equivalence.
     - serious
     - The count enters the data cones of the existing queue registers. ECO
       2 takes six spare registers, four ``sdfrtp_1`` and two ``sdfstp_1``
       of the configuration cluster.
     - register table of the ECO document, sign-off equivalence of
       ``pdaf_eco2_metal``, its spare report
   * - 92
     - The count's wires at the result queue have no free buffer within
       reach, and weak outputs over 100 to 150 um broke the slew limit in
       ECO 1's trials.
     - serious
     - The plan lists the long nets with driver and buffer. Rebuilt
       multiplexers and the ``res_ready`` cone's first choice keep the
       queue's logic in the result and loop clusters. The queue registers'
       own outputs still miss, and the later base's plan adds buffers there.
     - electrical check of ``pdaf_eco2_metal``, ``runs/21-eco2-metal.rst``
   * - 93
     - A literal mapping of the wider global write rewires
       ``u_global_gate``, a clock-tree cell, and lets a write of the limit's
       address load START_WIDTH.
     - moderate
     - The stage keeps clock gates and proves the registers behind them
       unchanged under the old enable, here the 24 ``width_q``. The spare
       limit registers take their own enable on a hold multiplexer.
     - bench run ``globals`` of ``pdaf_eco2`` on RTL and netlists,
       ``tests/cases/limit_decode``, sign-off equivalence
   * - 94
     - The four-state check cannot fail on a limit register left unset: its
       frame never reaches the fit, where the limit is read.
     - serious
     - A four-state case loads a table and both lines of a window that never
       settles, so that it stops by the limit, and requires bits 52 to 50
       of the result word known. It runs on ECO 2's RTL and on the routed
       netlists of ``pdaf_eco2`` and ``pdaf_eco2_metal``. Only bank 1's
       registers can be caught: bank 0's reset value is overwritten by the
       copy at the first frame.
     - four-state check with ``tests/cases/four_state_limit``
   * - 95
     - The budget of spares left after ECO 1 could not be checked from the
       record, which gave no use per cluster.
     - serious
     - The spare report of ``pdaf_eco1_metal`` per kind and cluster was run
       before the mapping and the budget restated from it.
     - spare reports of ``pdaf_eco1_metal`` and ``pdaf_eco2_metal``,
       ``runs/21-eco2-metal.rst``
   * - 96
     - The plan's buffer budget does not close: the queue's hold
       multiplexers from the configuration cluster and the limit's wires
       between the clusters need more than the nine free buffers, and a
       mux2_2 over 370 um reaches 0.62 ns of slew.
     - serious
     - Far multiplexers are rebuilt from NAND gates near their connections,
       the ``res_ready`` cone chooses first and spare inverter pairs repeat
       weak nets. 126 pins still miss, with the store-release fix as
       without it, and the shortfall stays listed.
     - electrical check of ``pdaf_eco2_metal``, ``signoff/pending``
   * - 97
     - Sign-off equivalence of the kept clock gate and the limit registers
       on the ungated clock was not shown, and the solver's argument lies
       outside sign-off.
     - moderate
     - Sign-off proves clock gates as enables and passed equivalence of
       ``pdaf_eco2_metal`` against ECO 2's synthesis, ``u_global_gate``
       and ``width_q`` included. The ECO patches stay as they are. The
       project's own proof against ECO 2's RTL, undecided at ``width_q``
       when run directly, now runs in two steps: the routed netlist against
       the RTL form of the change (``eco/eco2_metal/config.patch``), and
       that configuration against ECO 2's on the configuration alone, both
       passing.
     - sign-off equivalence and RTL check of ``pdaf_eco2_metal``, ``make
       eco2_metal-equivalence``, ``tests/cases/config_proof``
   * - 98
     - The choice of the core reset net for the spare registers was not
       stated, and a choice by place could take ``rst_link_n``'s clear.
     - minor
     - The net is chosen by function, as the output of
       ``u_core_reset_sync``, from the nearest net of its buffer tree.
     - sign-off equivalence (resets), four-state check of the routed netlist
   * - 99
     - The spare table lacked diodes, ties and XOR2 and the search
       cluster, the specification still said that ECO 2 adds cells, the
       queue's depth was derived for at least two iterations, and the
       register gates' opening in reset was not stated.
     - minor
     - The table and the specification were completed, and the ECO
       document gives the queue's margin at a limit of 1.
     - ECO document, Specification (Spare cells)
