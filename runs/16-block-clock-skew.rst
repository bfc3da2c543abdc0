Clock skew of the block, release 1.0 against 1.1
================================================

``clk_core`` skew at the slow corner rose from 0.264 ns in release 1.0 to
0.314 ns in release 1.1, and from 0.087 to 0.119 ns at the fast corner. No
setting of the tree changed between the two. Release 1.0 (``f7304ee``) was
built again to GDS for this reading and gave its recorded figures exactly.
Both routed trees were read sink by sink with ``flow/clock_report.tcl``, one
corner per session with the kit's extraction rules, and against the tree
builder's own estimate in each ``4_cts.odb``. The seven unused SRAM port 1
clock pins are left out.

.. list-table:: Arrivals at the slow corner, ns
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Sinks
     - 1.0 mean, max
     - 1.0 estimate
     - 1.1 mean, max
     - 1.1 estimate
     - 1.1 extracted less estimate
   * - all (7,662 and 7,698)
     - 3.486, 3.631
     - 3.295, 3.353
     - 3.321, 3.502
     - 3.017, 3.143
     - +0.304
   * - configuration window leaves (1,440)
     - 3.560, 3.631
     - 3.307, 3.353
     - 3.385, 3.502
     - 3.061, 3.143
     - +0.324
   * - west channel (257)
     - 3.406, 3.469
     - 3.304, 3.330
     - 3.271, 3.416
     - 3.006, 3.100
     - +0.265
   * - free registers
     - 3.485, 3.567
     - 3.289, 3.348
     - 3.321, 3.463
     - 3.002, 3.115
     - +0.319

In release 1.0 the latest 2% of the sinks were all leaves of the 32
configuration window gates and the earliest all free line-buffer registers
in the west channel. The builder had put them 0.038 ns apart, and extraction
added 0.226 ns. In release 1.1 the latest are again mostly window leaves,
with free result, table and loop registers among them, and the earliest are
free table registers at x = 2,200 um and line-buffer registers in the west
channel. The builder put them 0.130 ns apart, and extraction added 0.184 ns.

The cause is the builder's choice of cells. With the same script, settings
and dont-use list, it built the tree of release 1.0 from ``buf`` cells (957
of them, 10 to 11 levels) and that of release 1.1 from ``clkbuf`` cells (820,
8 to 10 levels), and its own estimate of the skew went from 115 to 220 ps.
The tree step run again on each placement, without routing, gave 80 ps for
the release 1.1 placement with ``buf`` cells named by ``-buf_list`` and
182 ps for the release 1.0 placement with ``clkbuf`` cells. The spares
flipped the choice: with all 685 spare cells taken out of the release 1.1
placement the builder chose ``buf`` again (157 ps), while taking out only the
36 spare registers' clock pins or only the 112 spare buffers did not.

The cell choice also reaches the trunk rule. ``flow/cts_repair.tcl`` gives
double width and spacing to nets that drive only clock cells, found by the
names ``clkbuf``, ``clkinv`` and ``sdlclkp``. In release 1.0 the ``buf``
cells stopped that search at 3 nets. In release 1.1 it covers 292 of the
tree's nets, 79% of them on met3 and met4, and extraction adds more to every
stage (about 0.04 ns against 0.01 to 0.03 ns), so the mean arrival came out
0.304 ns above the estimate against 0.192 ns. The share of each effect was
not separated, since no variant was routed.

The configuration window branches did not grow: their leaf nets are slightly
shorter in release 1.1 (192 um mean half-perimeter against 206 um), so the
density hold around the gates did not stretch them. The 36 spare registers
on the ungated tree arrive in mid-range (3.292 to 3.391 ns) and are neither
among the latest nor the earliest sinks.

The block's layout is frozen, so release 1.2 keeps its tree. The cell
family named by ``-buf_list`` and the trunk rule's search are the levers for
a later tree of the block or the speed grade. A ``buf`` tree costs latency:
the builder's estimate on the release 1.1 placement rose from 2.93 to 3.15 ns
to 3.25 to 3.33 ns.
