Runs
====

Each run that decided something has a record beside this table. Setup is
the worst slack at the slow corner (ss, 1.60 V, 100 C) and hold the worst at
the fast corner (ff, 1.95 V, -40 C), both with the specification's derates
and uncertainty. Overflow is the global route's, DRC the count of the kit's
deck on the GDS. Cells are the placed cells that sign-off counts, or the
cells an ECO added, and area is the standard-cell area. A dash marks a
figure that the run did not reach or did not record. The closure items of
the signed-off revisions are recorded in `Closure <09-closure.rst>`_, and
each release, with its commit, what it added and its run record, in
`Releases <releases.rst>`_.

.. list-table::
   :header-rows: 1
   :widths: 22 12 10 10 10 10 8 8 10

   * - Run
     - Stage
     - Setup (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cells
     - Area (mm2)
   * - `First synthesis <01-first-synthesis.rst>`_
     - synthesis
     - +0.14 (estimate)
     - 0
     - -
     - -
     - -
     - 31,018
     - 0.354
   * - `First placement <02-first-placement.rst>`_
     - placement
     - -9.57
     - -83,418
     - +0.036
     - -
     - -
     - 41,359
     - -
   * - `Outline at 45% <03-outline-at-45.rst>`_
     - placement
     - -10.07
     - -82,905
     - -
     - -
     - -
     - -
     - 0.404 (scan netlist)
   * - `First route <04-first-route.rst>`_
     - GDS
     - +0.464
     - 0
     - +0.090
     - 0
     - 0
     - 41,519
     - 0.479
   * - `Placed timing <05-placed-timing.rst>`_
     - placement
     - +0.921
     - 0
     - +0.018
     - -
     - -
     - 41,402
     - -
   * - `First whole sign-off <06-first-signoff.rst>`_
     - sign-off
     - +1.153
     - 0
     - +0.096
     - 0
     - 0
     - 41,694
     - 0.480
   * - `Sign-off from a clean checkout <07-clean-checkout-signoff.rst>`_
     - sign-off
     - +1.153
     - 0
     - +0.096
     - 0
     - 0
     - 41,694
     - 0.480
   * - `ECO 1 <08-ecos.rst>`_
     - sign-off
     - +1.159
     - 0
     - +0.095
     - 0
     - 0
     - 615 added
     - 0.481
   * - `ECO 2 <08-ecos.rst>`_
     - sign-off
     - +1.157
     - 0
     - +0.095
     - 0
     - 0
     - 226 added
     - 0.482
   * - `Clock trees, pdaf <10-clock-trees.rst>`_
     - sign-off
     - +0.602
     - 0
     - +0.071
     - 0
     - 0
     - 41,375
     - 0.480
   * - `ECO 1 remade, pdaf_eco1 <08-ecos.rst>`_
     - sign-off
     - +0.521
     - 0
     - +0.071
     - 0
     - 0
     - 41,393
     - 0.480
   * - `ECO 2 on the rebuilt block, pdaf_eco2 <08-ecos.rst>`_
     - sign-off
     - +0.505
     - 0
     - +0.071
     - 0
     - 0
     - 41,494
     - 0.481
   * - `Release 1.0, pdaf <11-release.rst>`_
     - release sign-off
     - +0.602
     - 0
     - +0.071
     - 0
     - 0
     - 41,375
     - 0.480
   * - `Release 1.0, pdaf_eco1 <11-release.rst>`_
     - release sign-off
     - +0.521
     - 0
     - +0.071
     - 0
     - 0
     - 41,393
     - 0.480
   * - `Release 1.0, pdaf_eco2 <11-release.rst>`_
     - release sign-off
     - +0.505
     - 0
     - +0.071
     - 0
     - 0
     - 41,494
     - 0.481
   * - `Spare base, pdaf <12-spares.rst>`_
     - recording sign-off
     - +0.516
     - 0
     - +0.105
     - 0
     - 0
     - 43,098
     - 0.489
   * - `Spare base, pdaf_eco1 <12-spares.rst>`_
     - recording sign-off
     - +0.515
     - 0
     - +0.105
     - 0
     - 0
     - 177 added
     - 0.489
   * - `Spare base, pdaf_eco2 <12-spares.rst>`_
     - recording sign-off
     - +0.515
     - 0
     - +0.105
     - 0
     - 0
     - 190 added
     - 0.490
   * - `Metal-only ECO 1 <12-spares.rst>`_
     - whole sign-off, fails slew and load
     - +0.064
     - 0
     - +0.106
     - 0
     - 0 (first spare base)
     - 0 added
     - -
   * - `Spares beside lanes 0 and 47 <12-spares.rst>`_
     - global route, 3 tracks over
     - -
     - -
     - -
     - 3
     - -
     - -
     - -
   * - `Lane groups, pdaf <12-spares.rst>`_
     - recording sign-off
     - +0.575
     - 0
     - +0.098
     - 0
     - 0
     - 42,869
     - 0.492
   * - `Lane groups, pdaf_eco1 <12-spares.rst>`_
     - recording sign-off
     - +0.574
     - 0
     - +0.097
     - 0
     - 0
     - 158 added
     - 0.493
   * - `Lane groups, pdaf_eco2 <12-spares.rst>`_
     - recording sign-off
     - +0.574
     - 0
     - +0.082
     - 0
     - 0
     - 203 added
     - 0.494
   * - `Lane groups, pdaf_eco1_metal <12-spares.rst>`_
     - recording sign-off, fails slew
     - +0.575
     - 0
     - +0.093
     - 0
     - 0
     - 0 added
     - 0.492
   * - `Repeater groups, first route <12-spares.rst>`_
     - global route, 1 track over
     - -
     - -
     - -
     - 1
     - -
     - -
     - -
   * - `Release 1.1 base, pdaf_eco1_metal, first stage <12-spares.rst>`_
     - recording sign-off, 25 slew pins over
     - +0.287
     - 0
     - +0.074
     - 0
     - 0
     - 0 added
     - 0.484
   * - `Release 1.1 base, pdaf <12-spares.rst>`_
     - recording sign-off
     - +0.411
     - 0
     - +0.074
     - 0
     - 0
     - 42,453
     - 0.484
   * - `Release 1.1 base, pdaf_eco1 <12-spares.rst>`_
     - recording sign-off
     - +0.409
     - 0
     - +0.074
     - 0
     - 0
     - 181 added
     - 0.485
   * - `Release 1.1 base, pdaf_eco2 <12-spares.rst>`_
     - recording sign-off
     - +0.407
     - 0
     - +0.074
     - 0
     - 0
     - 201 added
     - 0.486
   * - `Release 1.1 base, pdaf_eco1_metal <12-spares.rst>`_
     - recording sign-off
     - +0.284
     - 0
     - +0.074
     - 0
     - 0
     - 0 added
     - 0.484
   * - `Release 1.1, pdaf <13-release-1.1.rst>`_
     - release sign-off
     - +0.411
     - 0
     - +0.074
     - 0
     - 0
     - 42,453
     - 0.484
   * - `Release 1.1, pdaf_eco1 <13-release-1.1.rst>`_
     - release sign-off
     - +0.409
     - 0
     - +0.074
     - 0
     - 0
     - 181 added
     - 0.485
   * - `Release 1.1, pdaf_eco2 <13-release-1.1.rst>`_
     - release sign-off
     - +0.407
     - 0
     - +0.074
     - 0
     - 0
     - 201 added
     - 0.486
   * - `Release 1.1, pdaf_eco1_metal <13-release-1.1.rst>`_
     - release sign-off
     - +0.284
     - 0
     - +0.074
     - 0
     - 0
     - 0 added
     - 0.484
   * - `pdaf_100, unchanged RTL <14-speed-grade.rst>`_
     - sign-off timing
     - +0.578
     - 0
     - +0.105
     - 0
     - -
     - -
     - -
   * - `pdaf_100, fixes <14-speed-grade.rst>`_
     - sign-off timing
     - +0.582
     - 0
     - +0.088
     - 0
     - -
     - -
     - -
   * - `pdaf_100, test pins bounded <14-speed-grade.rst>`_
     - sign-off
     - +0.526
     - 0
     - +0.086
     - 0
     - 0
     - 46,726
     - 0.504
   * - `pdaf_100, four clock taps <14-speed-grade.rst>`_
     - sign-off timing
     - +0.399
     - 0
     - +0.079
     - 0
     - 0
     - -
     - -
   * - `pdaf_100, two clock taps <14-speed-grade.rst>`_
     - global route
     - -
     - -
     - -
     - 1 track
     - -
     - -
     - -
   * - `pdaf_100, carry-save convolver <14-speed-grade.rst>`_
     - GDS
     - -
     - -
     - -
     - 0
     - -
     - 33,583 synthesized
     - -
   * - `pdaf_100, carry-save convolver and loop <14-speed-grade.rst>`_
     - placement (stopped)
     - -
     - -
     - -
     - -
     - -
     - 33,634 synthesized
     - -
   * - `pdaf_100, carry-save trees <14-speed-grade.rst>`_
     - recording sign-off
     - +0.427
     - 0
     - +0.090
     - 0
     - 0
     - 47,082
     - 0.503
   * - `pdaf_100, buf tree, release 1.2 recording <14-speed-grade.rst>`_
     - recording sign-off
     - +0.565
     - 0
     - +0.083
     - 0
     - 0
     - 46,527
     - 0.499
   * - `Release 1.2, pdaf <15-release-1.2.rst>`_
     - release sign-off
     - +0.411
     - 0
     - +0.074
     - 0
     - 0
     - 42,453
     - 0.484
   * - `Release 1.2, pdaf_eco1 <15-release-1.2.rst>`_
     - release sign-off
     - +0.409
     - 0
     - +0.074
     - 0
     - 0
     - 181 added
     - 0.485
   * - `Release 1.2, pdaf_eco2 <15-release-1.2.rst>`_
     - release sign-off
     - +0.407
     - 0
     - +0.074
     - 0
     - 0
     - 201 added
     - 0.486
   * - `Release 1.2, pdaf_eco1_metal <15-release-1.2.rst>`_
     - release sign-off
     - +0.284
     - 0
     - +0.074
     - 0
     - 0
     - 0 added
     - 0.484
   * - `Release 1.2, pdaf_100 <15-release-1.2.rst>`_
     - release sign-off
     - +0.565
     - 0
     - +0.083
     - 0
     - 0
     - 46,527
     - 0.499
   * - `Clock skew of the block, 1.0 against 1.1 <16-block-clock-skew.rst>`_
     - clock tree reading
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - `pdaf_lp, block's RTL with the buf tree <17-pdaf-lp.rst>`_
     - sign-off power
     - -
     - -
     - -
     - 0
     - -
     - -
     - -
   * - `pdaf_lp, SRAM gates on selected edges <17-pdaf-lp.rst>`_
     - sign-off power
     - -
     - -
     - -
     - 0
     - -
     - -
     - -
   * - `pdaf_lp, reviewed plan <17-pdaf-lp.rst>`_
     - sign-off (RTL check failed)
     - +0.483
     - 0
     - +0.095
     - 0
     - 0
     - 42,689
     - 0.485
   * - `pdaf_lp, packed registers, release 1.3 recording <17-pdaf-lp.rst>`_
     - sign-off
     - +0.540
     - 0
     - +0.082
     - 0
     - 0
     - 43,433
     - 0.490
   * - `pdaf_lp, SRAM gates at clk0 <17-pdaf-lp.rst>`_
     - clock report
     - -
     - -
     - -
     - 0
     - -
     - -
     - -
   * - `pdaf_lp, SRAM gates at clk0, port 1 on clk_core <17-pdaf-lp.rst>`_
     - clock report
     - -
     - -
     - -
     - 0
     - -
     - -
     - -
   * - `Release 1.3, pdaf_lp (the other five as in release 1.2) <18-release-1.3.rst>`_
     - release sign-off
     - +0.540
     - 0
     - +0.082
     - 0
     - 0
     - 43,433
     - 0.490
   * - `pdaf_3to2, arrangement A (tables north-east) <19-pdaf-3to2.rst>`_
     - placement
     - +0.389
     - 0
     - -
     - 0
     - -
     - -
     - -
   * - `pdaf_3to2, arrangement B (tables south-east) <19-pdaf-3to2.rst>`_
     - placement
     - +0.427
     - 0
     - -
     - 0
     - -
     - -
     - -
   * - `pdaf_3to2, A with the tree <19-pdaf-3to2.rst>`_
     - global route
     - -
     - -
     - -
     - 1
     - -
     - -
     - -
   * - `pdaf_3to2, A with 60 um channel mouths <19-pdaf-3to2.rst>`_
     - sign-off
     - +0.631
     - 0
     - +0.092
     - 0
     - 0
     - 42,231
     - 0.481
   * - `pdaf_3to2, A with the clkbuf tree <19-pdaf-3to2.rst>`_
     - route, clock report
     - +0.32 (flow)
     - -
     - -
     - 0
     - -
     - -
     - -
   * - `pdaf_3to2, A with a skew-bounded buf tree <19-pdaf-3to2.rst>`_
     - route, clock report
     - +0.53 (flow)
     - -
     - -
     - 0
     - -
     - -
     - -
   * - `Release 1.4, pdaf_3to2 (the other six as in release 1.3) <20-release-1.4.rst>`_
     - release sign-off
     - +0.631
     - 0
     - +0.092
     - 0
     - 0
     - 42,231
     - 0.481
   * - `pdaf_eco2_metal, mapping 1, literal <21-eco2-metal.rst>`_
     - metal-only ECO, stage timing
     - -2.25 (stage)
     - -
     - -
     - 0
     - -
     - 0 added
     - -
   * - `pdaf_eco2_metal, mapping 2, far multiplexers from NAND2 <21-eco2-metal.rst>`_
     - metal-only ECO, stage timing
     - -3.35 (stage)
     - -
     - -
     - 0
     - -
     - 0 added
     - -
   * - `pdaf_eco2_metal, mapping 3, ``res_ready`` cone first <21-eco2-metal.rst>`_
     - metal-only ECO, stage timing
     - -1.16 (stage)
     - -
     - -
     - 0
     - -
     - 0 added
     - -
   * - `pdaf_eco2_metal, mapping 4, NAND gates from A21OI and O21AI <21-eco2-metal.rst>`_
     - metal-only ECO, stage timing
     - +0.11 (stage)
     - 0
     - -
     - 0
     - -
     - 0 added
     - -
   * - `pdaf_eco2_metal, mapping 5, inverter pairs <21-eco2-metal.rst>`_
     - sign-off without bench, fails slew
     - +0.300
     - 0
     - +0.074
     - 0
     - 0
     - 0 added
     - 0.484
   * - `pdaf_eco2_metal, mapping 6, pairs held together <21-eco2-metal.rst>`_
     - recording sign-off, fails slew
     - +0.300
     - 0
     - +0.074
     - 0
     - 0
     - 0 added
     - 0.484
   * - `pdaf_eco2_metal, mapping 7, logic spares as repeaters, not kept <21-eco2-metal.rst>`_
     - sign-off electrical and slack only, fails slew and capacitance
     - +0.302
     - 0
     - +0.074
     - -
     - -
     - 0 added
     - -
   * - `Clean checkout with pdaf_eco2_metal <22-clean-run-eco2-metal.rst>`_
     - sign-off of eight revisions, 83 of 84 steps
     - +0.300
     - 0
     - +0.074
     - 0
     - 0
     - 0 added
     - 0.484
   * - `Release 1.5 <23-release-1.5.rst>`_
     - sign-off of eight revisions, 84 of 84 steps
     - +0.300
     - 0
     - +0.074
     - 0
     - 0
     - 0 added
     - 0.484
   * - `Store-release fix, first form in metal, best edit <24-store-release.rst>`_
     - metal-only ECO, stage timing
     - -0.87 (stage)
     - -
     - -
     - 0
     - -
     - 0 added
     - -
   * - `Store-release fix in metal on pdaf_eco1_metal <24-store-release.rst>`_
     - sign-off at the release bars
     - +0.284
     - 0
     - +0.074
     - 0
     - 0
     - 0 added
     - -
   * - `Store-release fix, pdaf laid out again <24-store-release.rst>`_
     - sign-off at the release bars
     - +0.379
     - 0
     - +0.056
     - 0
     - 0
     - 42,168
     - 0.481
   * - `Store-release fix as an ECO on release 1.5, pdaf <25-store-release-eco.rst>`_
     - sign-off, recording run
     - +0.394
     - 0
     - +0.075
     - 0
     - 0
     - 143 added
     - 0.485
   * - `Store-release fix as an ECO on release 1.5, pdaf_eco1 <25-store-release-eco.rst>`_
     - sign-off, recording run
     - +0.389
     - 0
     - +0.074
     - 0
     - 0
     - 318 added
     - 0.485
   * - `Store-release fix as an ECO on release 1.5, pdaf_eco2 <25-store-release-eco.rst>`_
     - sign-off, recording run
     - +0.391
     - 0
     - +0.074
     - 0
     - 0
     - 336 added
     - 0.486
   * - `Store-release fix as an ECO on release 1.5, pdaf_eco1_metal <25-store-release-eco.rst>`_
     - sign-off, recording run
     - +0.284
     - 0
     - +0.074
     - 0
     - 0
     - 0 added
     - 0.484
   * - `Store-release fix as an ECO on release 1.5, pdaf_eco2_metal <25-store-release-eco.rst>`_
     - sign-off, recording run
     - +0.300
     - 0
     - +0.074
     - 0
     - 0
     - 0 added
     - 0.484
   * - `Store-release fix as an ECO on release 1.5, pdaf_100 <25-store-release-eco.rst>`_
     - sign-off, recording run
     - +0.533
     - 0
     - +0.083
     - 0
     - 0
     - 132 added
     - 0.499
   * - `Store-release fix as an ECO on release 1.5, pdaf_lp <25-store-release-eco.rst>`_
     - sign-off, recording run
     - +0.545
     - 0
     - +0.082
     - 0
     - 0
     - 132 added
     - 0.490
   * - `Store-release fix as an ECO on release 1.5, pdaf_3to2 <25-store-release-eco.rst>`_
     - sign-off, recording run
     - +0.631
     - 0
     - +0.093
     - 0
     - 0
     - 130 added
     - 0.481
   * - `Clock sinks held to release 1.5's figures, pdaf <26-clock-sinks-held.rst>`_
     - sign-off, recording run
     - +0.388
     - 0
     - +0.075
     - 0
     - 0
     - 143 added
     - 0.485
   * - `Clock sinks held to release 1.5's figures, pdaf_eco1 <26-clock-sinks-held.rst>`_
     - sign-off, recording run
     - +0.385
     - 0
     - +0.074
     - 0
     - 0
     - 322 added
     - 0.485
   * - `Clock sinks held to release 1.5's figures, pdaf_eco2 <26-clock-sinks-held.rst>`_
     - sign-off, recording run
     - +0.387
     - 0
     - +0.074
     - 0
     - 0
     - 336 added
     - 0.486
   * - `Clock sinks held to release 1.5's figures, pdaf_eco1_metal <26-clock-sinks-held.rst>`_
     - sign-off, recording run
     - +0.285
     - 0
     - +0.074
     - 0
     - 0
     - 0 added
     - 0.484
   * - `Clock sinks held to release 1.5's figures, pdaf_eco2_metal <26-clock-sinks-held.rst>`_
     - sign-off, recording run
     - +0.302
     - 0
     - +0.074
     - 0
     - 0
     - 0 added
     - 0.484
   * - `Clock sinks held to release 1.5's figures, pdaf_100 <26-clock-sinks-held.rst>`_
     - sign-off, recording run
     - +0.533
     - 0
     - +0.083
     - 0
     - 0
     - 132 added
     - 0.499
   * - `Clock sinks held to release 1.5's figures, pdaf_lp <26-clock-sinks-held.rst>`_
     - sign-off, recording run
     - +0.544
     - 0
     - +0.082
     - 0
     - 0
     - 132 added
     - 0.490
   * - `Clock sinks held to release 1.5's figures, pdaf_3to2 <26-clock-sinks-held.rst>`_
     - sign-off, recording run
     - +0.631
     - 0
     - +0.093
     - 0
     - 0
     - 130 added
     - 0.481
   * - `Slew of pdaf_eco2_metal against its neighbours, try 5 <27-eco2-metal-slew-neighbours.rst>`_
     - sign-off, recording run, not kept
     - +0.304
     - 0
     - +0.074
     - 0
     - 0
     - 0 added
     - 0.484
   * - `Slew of pdaf_eco2_metal against its neighbours, try 18 <27-eco2-metal-slew-neighbours.rst>`_
     - sign-off, recording run
     - +0.301
     - 0
     - +0.074
     - 0
     - 0
     - 0 added
     - 0.484
