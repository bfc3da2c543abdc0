Slew of pdaf_eco2_metal against its neighbours
==============================================

With the store-release fix and the clock step of
``runs/26-clock-sinks-held.rst`` (layouts of commit ``bf7347e``),
``pdaf_eco2_metal``'s worst slew pin stayed 14 ps worse than before the
fix: 126 pins over the 0.5 ns limit at the slow corner, worst 1.305 ns,
against 1.291 ns on release 1.5's layout of the revision. This record gives
the cause, the tries made on it in the metal-only stage, and the kept one,
try 18, whose scripts are those of commit ``ee49b80``.

Measure
-------

The slews below come from a scratch measure outside the repository: the
kit's maximum extraction rules with sign-off's via resistances, the slow
library and the constraints' 0.5 ns limit, on the stage's DEF. On release
1.5's layout of the revision it gives 126 pins and 1.2909 ns, and on the
layout of ``bf7347e`` 126 pins and 1.3048 ns, sign-off's figures of both.
Clock figures are the stage's own measure of the sinks (``flow/clock_arrivals.tcl``,
the clock report's measure); the stage logs them after each step.

Cause
-----

The worst pins, ``spare_config_nand2_7/B`` and ``spare_config_nand2_3/B``,
are loads of ECO 2's net ``_00439_``, driven by a NAND2 of drive 1 through
308 um of wire. Its route is the same as in release 1.5's layout, and the
inputs of its driver switch within 2 ps as fast, but its wire capacitance
rose from
62.4 to 63.3 fF: 0.55 fF more to ground and 0.33 fF more coupling. Signal
wires that the clock step moved now run beside it where release 1.5's
layout has free tracks: ``scan_chain3_q265`` for 11.2 um on met3,
``net13950`` for 6.1 um, ``_21536_`` and ``_21780_`` for 4.1 um each, and
others on met1. Each femtofarad on the net costs about 15 ps. The next
worst net misses the limit at 0.98 ns, so the worst pin is this net's
alone.

Tries
-----

Each try changed ``flow/eco_metal.tcl`` and ran the metal-only stage on
release 1.5's routed database with the fix's edit, as make does. The
scripts of tries 1 to 5 are at commit ``f4c447a`` (try 5), those of tries
6 to 17 at commit ``9be7587`` (try 17), and try 18's at ``ee49b80``.
Commit ``41c351b`` took the stage back to its form at ``5bda05a`` between
them, and a rebuild of every ECO stage with it gave each DEF of
``bf7347e`` again (SHA-256).

.. list-table::
   :header-rows: 1
   :widths: 5 45 25 25

   * - Try
     - Change to the stage
     - Slew, slow: pins (worst)
     - ``clk_core``, slow: first to last sink (skew); fast skew
   * - 1
     - the free places beside the 33 nets that miss the limit blocked
       after the fix's new wires are routed off them, and kept during the
       clock step
     - 126 (1.303 ns)
     - 3.1910 to 3.4756 ns (0.2846); 0.1147 ns
   * - 2
     - as 1, the blocks laid before the new wires are routed off
     - 120 (1.319 ns): the router rerouted ``_00439_`` itself
     - 3.1914 to 3.4883 ns (0.2969); 0.1148 ns
   * - 3
     - as 2, the 33 nets' wires held fixed and never moved
     - 120 (1.316 ns): new wires on met1 beside it
     - 3.1904 to 3.4859 ns (0.2955); 0.1229 ns, since the router rerouted
       the branch of window 6's gate
   * - 4
     - as 3, the clock step moving only wires that are not in the start
     - 120 (1.313 ns)
     - 3.1907 to 3.5114 ns (0.3207); 0.1250 ns, 38 sinks later than the
       start and not mended
   * - 5
     - as 3, with the clock trunk and branches held fixed, and every signal
       wire beside the two nets over twice the limit (``_00439_``,
       ``_00447_``) routed elsewhere before the clock step
     - 116 (1.252 ns); typical 18 (0.657 ns), both confirmed by a
       sign-off recording run, which passed the other 29 checks (setup
       +0.304 ns, hold +0.074 ns)
     - 3.1944 to 3.4948 ns (0.3004); 0.1169 ns: wider than the 0.2887 and
       0.1154 ns that the pending list gives
   * - 6
     - as 5, with the clock step holding the spreads to those figures
     - -
     - did not converge: 3.1967 to 3.5005 ns after four rounds
   * - 7
     - the clock step first, as kept; then the two nets' neighbours routed
       elsewhere with the 33 nets' places blocked, and the places beside
       the clock nets within 50 um
     - 126 (1.241 ns)
     - 3.1935 to 3.4919 ns (0.2984); 0.1160 ns
   * - 8
     - as 7, the places beside every clock net blocked
     - 126 (1.242 ns)
     - 3.1936 to 3.4993 ns (0.3057); 0.1174 ns: the blocks missed met3 and met4
       tracks wherever a via of the layers below stood
   * - 9
     - as 8, the vias counted on their own layers only
     - 126 (1.255 ns)
     - 3.1941 to 3.4950 ns (0.3009); 0.1173 ns: a moved net ran 44 um on
       met1 between two met1 wires of the trunk
   * - 10
     - as 9, with places beside met1 wires of 5 um or more blocked too
     - -
     - 3.1896 to 3.4966 ns (0.3070); 0.1223 ns, after the clock step's four
       rounds
   * - 11
     - as 10, moving only the neighbours' wires that are not in the start
     - 126 (1.266 ns)
     - 3.1897 to 3.4953 ns (0.3056); 0.1183 ns: two clock leaves on the
       latest path were rerouted
   * - 12
     - as 11, with every clock net's wires held fixed, leaves included
     - 132 (1.263 ns)
     - 3.1888 to 3.4809 ns (0.2921); 0.1173 ns
   * - 13
     - as 12, moving every neighbour's wires
     - 132 (1.236 ns): one net that stood at 0.49 ns rose to 0.525 ns
     - 3.1889 to 3.4802 ns (0.2913); 0.1169 ns, the earliest sinks 2 ps
       earlier
   * - 14
     - as 13, the wires of the nets over 0.4 ns held and their places
       blocked, the neighbours of the earliest sinks' clock nets kept,
       and the sinks then held to their figures before this step
     - -
     - the router left 12,310 violations against the blocks and the
       sinks could not be measured
   * - 15
     - as 14, the blocks keeping the spacing of the clock's non-default
       rule and of the supply rails and stripes
     - -
     - 3.1914 to 3.5104 ns after moving the neighbours; stopped during the
       clock step
   * - 16
     - as 15, nets over 0.45 ns held
     - -
     - 3.1911 to 3.5099 ns after moving the neighbours: the router does
       not keep the non-default spacing beside fixed clock wires, so
       moved nets took the first track beside the trunk; stopped
   * - 17
     - as 16, the clock nets' wires left free
     - -
     - 3.1905 to 3.4843 ns after moving the neighbours, 3.1905 to 3.4964 ns
       (0.3059) after the clock step's four rounds
   * - 18
     - as 16, every clock net's wires held fixed, with the wires taken at
       the layer's own width in the blocks, so that the first track beside
       a fixed trunk wire is blocked too: kept
     - 126 (1.248 ns); typical 18 (0.654 ns)
     - 3.1907 to 3.4777 ns (0.2871); 0.1153 ns

Outcome
-------

Moving the neighbours of ``_00439_`` lowers its worst pin by 40 to 70 ps.
The moves reach the clock tree in three ways, which the tries found one by
one: nets that the router reroutes to mend a violation, clock leaves
included (tries 3, 11); new wires beside the trunk and branches, on met1 as
well (tries 9, 10); and, with the clock wires held fixed, the first track
beside a trunk wire of the wider clock rule, whose spacing the router does
not keep beside a fixed wire (tries 15, 16). Try 18 holds every clock net's
wires fixed and blocks the free places beside them at the layer's own
width, so that nothing routed again lands beside the tree, and it keeps the
nets over 0.45 ns where they are, so that no pin crosses the limit (try
13). Its clock step then held the sinks to their figures before it in four
rounds.

Figures before and after
------------------------

``pdaf_eco2_metal``, from sign-off's electrical check and the clock report
(slow corner unless stated). Before the fix is release 1.5's layout of the
revision, at ``bf7347e`` the layout of ``runs/26-clock-sinks-held.rst``,
and now the layout of try 18.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Before the fix
     - At ``bf7347e``
     - Now
   * - Slew pins over 0.5 ns (worst)
     - 126 (1.291 ns)
     - 126 (1.305 ns)
     - 126 (1.248 ns)
   * - Slew pins over 0.5 ns at the typical corner (worst)
     - 22 (0.678 ns)
     - 22 (0.683 ns)
     - 18 (0.654 ns)
   * - ``clk_core`` latency
     - 3.5139 ns
     - 3.4795 ns
     - 3.4777 ns
   * - ``clk_core`` skew, slow (fast)
     - 0.3235 (0.1192) ns
     - 0.2887 (0.1154) ns
     - 0.2871 (0.1154) ns
   * - ``clk_link`` skew, slow (fast)
     - 0.0869 (0.0235) ns
     - 0.0829 (0.0221) ns
     - 0.0819 (0.0217) ns
   * - Setup, hold
     - +0.300, +0.074 ns
     - +0.302, +0.074 ns
     - +0.301, +0.074 ns

Checks
------

On the kept layout, from the working build: a rebuild of every ECO stage
with the scripts of ``ee49b80`` gave try 18's DEF for ``pdaf_eco2_metal``
and each other DEF of ``bf7347e`` again (SHA-256), ``pdaf_eco1_metal``
included, which has no net over twice the limit. The routed netlist of
``pdaf_eco2_metal`` is that of ``bf7347e`` byte for byte (the stage moves
wires only), so its equivalence proofs stand; the frozen-layout, routed
floorplan, scan-shift, four-state and reset-order checks, the spare report,
the clock report, the check cases and the hand-off views of
``pdaf_eco2_metal`` ran again and passed.

Sign-off
--------

One recording run of ``pdaf_eco2_metal`` on the kept layout, which wrote
its figures into ``runs/signoff.csv``: SIGNOFF OPEN, open on the electrical
check alone, with the 29 other checks passed (setup +0.301 ns, hold
+0.074 ns, power 84.5 mW, antennas, DRC and LVS clean). Excerpt:

.. code-block:: text

   OPEN  electrical   15 of 19 items passed
         fail slew/func/ss_100C_1v60: 126 pins over; worst spare_config_nand2_7/B 1.248 ns (at most 0.5)
         fail slew/func/tt_025C_1v80: 18 pins over; worst spare_config_nand2_7/B 0.6543 ns (at most 0.5)
   PASS  slack        45 of 45 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   SIGNOFF OPEN pdaf_eco2_metal (not signed off): 29 passed; open: electrical

Try 5 also had one recording run (figures in the table above); its
figures in ``runs/signoff.csv`` have been replaced by those of try 18. The
other seven revisions' layouts, sign-off runs and figures are those of
``runs/26-clock-sinks-held.rst``.
