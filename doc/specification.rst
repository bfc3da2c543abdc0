Specification
=============

The phase-detect autofocus correlator of the AF co-processor takes the A and
B pupil line images of up to 16 autofocus windows per frame, corrects their
vignetting, filters each line with the other pupil's line-spread function,
and searches 48 relative shifts for the best match. A loop controller turns
the best shift into a defocus estimate and reruns the window with the
line-spread functions rescaled to that estimate, until the shift settles or
four iterations have run. One 64-bit result word per window goes to the
lens-control CPU.

The block ``pdaf_top`` is built flat in sky130hd. It runs at 82.5 MHz on
``clk_core`` and receives the sensor link on ``clk_link`` at 62.5 MHz. It
holds seven SRAM macros and about 31,000 standard cells before scan and
layout. A speed grade of the same function runs ``clk_core`` at 100 MHz in
the same outline (Speed grade pdaf_100), and a low-power revision gates the
SRAM clocks and two register groups of the same function at 82.5 MHz
(Low-power revision pdaf_lp). Everything seen at the ports is
specified in the interface document (Interface). This document describes
how the block is built.

Data flow
---------

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Unit
     - Module
     - Job
   * - link receiver
     - ``pdaf_link_rx``
     - Asynchronous FIFO of 8 beats from ``clk_link`` to ``clk_core``, with
       ``link_ready`` from its fill level.
   * - packet parser
     - ``pdaf_packet``
     - Splits beats into line writes, table loads, register writes and
       frame events, and drops malformed packets.
   * - configuration
     - ``pdaf_config``
     - Two register sets and the state of the two frames, one of each bound
       to each line-buffer bank.
   * - line buffer
     - ``pdaf_line_buffer``
     - Five ``pdaf_lb_ram`` macros with a write port for the parser and a
       read sequencer for processing.
   * - table unit
     - ``pdaf_table``
     - Two ``pdaf_tb_ram`` macros, the zone cache and the resampler that
       gives 8 taps per pupil.
   * - pixel fetch and vignetting
     - ``pdaf_vignette``
     - Unpacks three pixels per word and applies each pupil's gain ramp.
   * - dual convolver
     - ``pdaf_convolver``
     - Filters A with B's taps and B with A's taps.
   * - correlator
     - ``pdaf_correlator``, ``pdaf_sad_lane``
     - 48 lanes, each summing the absolute differences for one shift.
   * - minimum search
     - ``pdaf_min_search``
     - Finds the least of the 48 sums and its two neighbours.
   * - loop controller
     - ``pdaf_loop``
     - Window and iteration sequencing, subpixel fit, defocus, settle test
       and the result word.
   * - result queue
     - ``pdaf_result``
     - Four result words toward the CPU.

Memories, clock gates and synchronizers are used only through the wrappers
``pdaf_lb_ram``, ``pdaf_tb_ram``, ``pdaf_clock_gate``, ``pdaf_sync`` and
``pdaf_reset_sync``.

Processing schedule
-------------------

One iteration streams the window's 120 A and 120 B pixels through the
vignetting stage and the convolvers, one pixel of each per cycle. With 8 taps
a line gives 113 convolved pixels. The B stream passes down a delay line of
one stage per lane, and the A stream is broadcast to all lanes 23 pixels
behind it, so that lane k compares A'(i) with B'(i + 23 - k) and tests shift
23 - k. Every lane adds a term in the same 66 cycles, from the 47th to the
112th convolved pixel, so the last sum update comes 112 cycles after the first
convolved B pixel.

The turnaround is the time from the last sum update to the first convolved
pixel of the next iteration. It must not exceed 52 cycles.

.. list-table:: Turnaround plan
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Cycles
   * - lane sums to the minimum, two tree levels per stage, with neighbours
     - 4
   * - fit numerator and denominator, then a 9-bit radix-2 divide
     - 10
   * - shift to defocus and settle test
     - 3
   * - width to tap step (divide) and tap positions
     - 8
   * - interpolation from the zone cache into the tap registers
     - 10
   * - first convolved pixel, with the delay lines already filled
     - 4
   * - total
     - 39

The processing pipeline never stalls within an iteration. Line-buffer reads
have priority over writes, zone-cache reads never meet table loads, and every
step has a fixed length. The loop controller therefore starts the next
iteration's line-buffer reads a fixed number of cycles after the last sum
update, so that the convolver's delay lines are full when the new taps load.
The pixel fetch, vignetting and delay-line stages are clock-gated only
between windows, and the multiply-add stages open before the taps load.

A repeat iteration takes 112 + 39 = 151 cycles. The first iteration of a
window adds the zone copy (64 reads) and the first resample, about 190 cycles
in all. Both are within the limit of 230. The last iteration of a window ends
with its result word instead of a resample. These figures count the schedule
inside the block; the interface document (Throughput) gives the counts
between result words at the port, 379 cycles for a window of two iterations
and 153 for each further one.

The number of lanes is the parameter ``LANES``. Below 48 lanes the stream
would have to run twice, once for each part of the shift range, and an
iteration would take about 265 cycles, which breaks the 230-cycle limit. The
block is therefore built at 48 lanes only, and the correlator and minimum
search stop elaboration with an error for any other value, so that a
two-pass schedule that was never built cannot be selected by mistake.

Units
-----

This section gives the signals between units. All are on ``clk_core``
unless stated. A pulse is high for one cycle.

Link receiver
~~~~~~~~~~~~~

The FIFO storage and the write pointer are on ``clk_link``. The read side
takes a word from the storage under the write pointer, synchronized by three
stages (``u_write_gray_sync``). The read pointer returns through two stages
(``u_read_gray_sync``). ``link_ready`` is a flop on ``clk_link``, high when
the link side is out of reset, the core side is up (``u_core_up_sync``) and
the FIFO has room for another beat.

Toward the parser the receiver offers ``beat_valid`` and ``beat_data``, and
takes a beat when ``beat_ready`` is high. It also gives ``link_up``, the
link side's reset state synchronized into ``clk_core`` by two stages
(``u_link_up_sync``). While ``link_up`` is low, the read side offers no beat
and holds its read pointer at zero, and the parser flushes.

Resets
~~~~~~

``u_core_reset_sync`` releases the core reset on ``clk_core``.
``u_link_reset_sync`` releases the link-side reset on ``clk_link``. Its
input is the AND of both reset pins, so either pin clears the whole link
side at once. No flop on ``clk_core`` is cleared by ``rst_link_n``.

A link reset clears the write pointer and ``link_side_up`` at once through
their asynchronous clears, and the core side learns of it through
``link_up``. The read side must stop before it sees any cleared bit of the
pointer, because a pointer that moves back reads as a FIFO full of stale
words. It then clears its read pointer and the parser's packet state
synchronously. Clearing the parser this way, and not by the asynchronous
reset, keeps the parser's writes to the register sets, the line buffer and
the tables clean when the reset arrives close to a clock edge.

That order rests on the stage counts and on one delay. A pointer bit taken
by the first stage of ``u_write_gray_sync`` at a core clock edge reaches the
read side two edges later, and ``link_up`` stops the read side one edge after
its own first stage takes the cleared level. ``link_up`` may therefore be
taken one edge after the earliest cleared pointer bit, and no later. A level
that arrives inside a first stage's setup and hold window is taken at that
edge or the next, as the stage settles, and the stage settles before its
second stage samples it. In the worst case a pointer bit arrives at the end
of its first stage's hold window and is taken at once, and the cleared
``link_side_up`` must then reach its own first stage a setup time before the
next edge. It must therefore arrive within one core period of the earliest
cleared pointer bit, less the clock uncertainty of 0.3 ns, its own setup
time, the hold time of the pointer's first stage and the skew between the
two first stages. No pointer bit can clear before a reset pin falls, so the
order holds if the cleared ``link_side_up`` arrives within that time of the
pin, and the pointer's own delays need no bound. The same holds for a core
reset, which reaches the link side through the AND. How the order is checked
is given under Clocks, resets and test.

A core reset clears the core side asynchronously and the link side through
the AND. ``link_ready`` is cleared at once by either reset, and rises only
after the link side has seen the core side up through ``u_core_up_sync``.

The minimum reset length of 8 ``clk_link`` cycles (128 ns) covers the two
link-side synchronizer stages, the three core-side stages that stop the read
side, and the cycle that clears the read pointer, with margin.

Packet parser
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 32 10 58

   * - Signal
     - Dir
     - Use
   * - ``frame_start``, ``frame_tag``
     - out
     - Opens the next bank. Issued only while ``next_bank_free``.
   * - ``frame_end``
     - out
     - Ends the open frame.
   * - ``packet_dropped``
     - out
     - Pulse for every malformed packet, for the open frame's status.
   * - ``reg_write``, ``reg_address``, ``reg_data``
     - out
     - Register write to the open frame's set.
   * - ``line_write``, ``line_address``, ``line_data``, ``line_write_ready``
     - out, in
     - Line-buffer word write. The write happens in a cycle in which
       ``line_write_ready`` is high.
   * - ``line_done``, ``line_window``, ``line_pupil``
     - out
     - The 40th word of a line has been written.
   * - ``load_start``, ``load_byte_valid``, ``load_byte``, ``load_end``
     - out
     - Table load. ``load_start`` is issued only while ``load_allowed``.
       Bytes follow in order. ``load_end`` follows byte 1023. A load that is
       cut off ends without ``load_end``, so its store stays invalid.
   * - ``frame_open``, ``open_bank``, ``open_present``, ``next_bank_free``
     - in
     - From the configuration unit.
   * - ``load_allowed``
     - in
     - From the table unit.

Configuration and frame state
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each bank has a register set, a frame tag, the index and validity of its
bound table store, present flags for its 32 lines, a packet-dropped flag, a
per-window packet-dropped flag captured when the window's second line is
done, and in-flight and ended flags. At ``frame_start`` the new bank's set is
loaded from the other bank's set, and the bound store and its validity are
taken from the table unit's ``table_current`` and ``table_current_valid``.
The register groups of each set sit behind clock gates opened by writes, by
the copy and in reset.

Toward the loop controller the unit gives ``bank_in_flight``,
``bank_ended``, ``oldest_bank`` and, for the oldest bank, its present flags,
frame tag, table store and validity, and the fields of the window that the
loop selects (``window_select``): enable, zone, gains, slopes and the
captured packet-dropped flag. It also gives the global registers of that
bank. The loop frees the oldest bank with ``bank_release``. Toward the table
unit it gives ``store_bound``, one bit per store.

Line buffer
~~~~~~~~~~~

The word address is 1280 x bank + 80 x window + 40 x pupil + word. The
memory is address bits 11:9 and the row bits 8:0. Four lines cross from one
memory into the next (bank 0 window 6 A and window 12 B, bank 1 window 3 A
and window 9 B), so the read sequencer switches memory within a line.

``fetch_start`` with ``fetch_base_a`` and ``fetch_base_b`` starts the reads
of one iteration. A word j is read at cycle 3j and B word j at cycle 3j + 1
after the start, and cycle 3j + 2 is left to writes. The pair is given as
``word_valid``, ``word_a`` and ``word_b`` a fixed number of cycles later. A
write to a memory is performed only in a cycle in which that memory is not
read, and ``line_write_ready`` is low in the cycles in which the addressed
memory is read. Every memory follows this rule, because a window starts as soon as its lines are present and
reads can meet writes of the same frame in any memory.

Every read data bus is registered by flops at the memory's pins with no logic
in front of them, because read data follow the falling clock edge and
``dout0`` may carry at most 27.6 fF.

Table unit
~~~~~~~~~~

The unit keeps the current store, each store's validity and the load
target, and gives ``load_allowed`` when a store may be written (see Tables in
the interface document). ``zone_start`` with the bound store and zone copies
the zone's 64 bytes into the zone cache (64 reads on port 0) and ends with
``zone_done``. ``taps_start`` with the width ``a`` computes the step by a
radix-4 divide, the tap positions and the interpolated taps, one tap of each
pupil per cycle, and ends with ``taps_valid`` and ``taps_a``, ``taps_b``.
The table stores never meet reads and writes at once, because a load writes
only a store that no frame is bound to.

Vignetting, convolver, correlator and minimum search
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These units form a stream with a fixed latency per unit and no stalls.
``pdaf_vignette`` takes word pairs and gives ``pixel_valid``, ``pixel_a`` and
``pixel_b`` once a cycle for 120 cycles, with the gains and slopes of the
window. ``pdaf_convolver`` loads ``taps_a`` and ``taps_b`` and gives
``conv_valid``, ``conv_first``, ``conv_a`` and ``conv_b`` for t = 0 to 112.
``pdaf_correlator`` gives ``sums_valid`` and the 48 sums of 18 bits.
``pdaf_min_search`` gives ``min_valid``, ``min_index``, and the sums at the
minimum and its two neighbours four cycles later. Its comparison tree follows
the lane order, so each level joins neighbouring lanes, and ties keep the
lower lane.

Loop controller
~~~~~~~~~~~~~~~

The loop controller picks the next enabled window of the oldest bank, waits
for its turn, and either issues a result word at once (missing data, table
error) or runs the zone copy and its iterations. It computes the fit, the
defocus and the settle test, starts each iteration's taps and reads, and
passes the result word to ``pdaf_result`` when that has room. After the last
enabled window of an ended frame it pulses ``bank_release``.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 40 8 16 36

   * - Macro
     - Count
     - Instance
     - Contents
   * - ``sky130_sram_2kbyte_1rw1r_32x512_8`` (683.1 x 416.5 um)
     - 5
     - ``u_line_buffer``
     - 2 banks x 16 windows x 2 lines x 40 words = 2,560 words
   * - ``sky130_sram_1kbyte_1rw1r_8x1024_8`` (455.3 x 446.5 um)
     - 2
     - ``u_table``
     - One table each, 16 zones x 2 pupils x 32 samples = 1,024 bytes

Every macro is used through port 0 alone, whose pins lie on the south edge
and the lower part of the west edge. Port 1 has pins on the north, east and
south edges, so a macro that used it would need routing on three or four
sides. Its inputs are tied off in the wrappers.

The macros have typical Liberty only. Timing that rests on them is an
estimate. Their address and mask pins carry a 0.04 ns slew limit that no
cell meets. They are driven from flops beside the pins and are listed as
macro pins with that reason in the sign-off configuration.

Clocks, resets and test
-----------------------

``clk_core`` clocks everything except the write side of the link FIFO and
``link_ready``. ``clk_link`` clocks about 300 flops next to the link pins.
The only crossings are the FIFO's Gray pointers, its storage read under the
synchronized write pointer, and the two status signals ``link_up`` and
``core_up``. They are bounded by ``set_max_delay`` of one core period,
without clock latency, with ``set_false_path -hold``. ``link_up`` is held to
2 ns, so that the wire from ``link_side_up`` takes little of the margin of
the link reset order (Resets). That order runs through the asynchronous
clears of ``link_side_up`` and the write pointer, which the sign-off timer
does not follow, so no bound on the clocked crossings times it, and the
write pointer keeps the one-period bound.
``scripts/reset_order.tcl`` (``make reset-order``, and
``reset-order-REVISION`` for the ECO revisions) times the order on the routed
layout with the clear arcs enabled, at the slow and fast corners. It bounds
the path from either reset pin through the clear of ``link_side_up`` to the
first stage of ``u_link_up_sync`` by the core period less the clock
uncertainty, 0.4 ns of hold time (above every entry of the kit's tables for
these flops) and the skew between the two first stages. On the layout
of release 1.0 the path took 3.11 ns of a budget of 11.05 ns at the slow
corner and 0.94 ns of 11.29 ns at the fast corner, and both ECO revisions
gave the same figures within 0.01 ns. Scan shift needs no such bound,
because the chains load every flop while the resets are held released.
Resets are described under Units.

Every flop is scanned. In scan shift ``test_mode`` and ``scan_en`` are 1,
the reset synchronizers pass the reset pins straight through, and every
clock gate is open through its SCE pin. The chains are stitched by placement
after global placement, one clock per chain: 16 chains on ``clk_core`` and
one on ``clk_link``. No chain ends on a synchronizer's first stage. The scan
inputs drive nothing when the flow buffers the ports, so the stitching puts
an input buffer at each ``scan_in`` pin, as every other input has.

Clock gates sit on each group of eight lanes' accumulators, the convolver's
multiply-add stages, the pixel fetch and delay lines, the register groups of
each set, the zone cache and the FIFO storage.

Clock trees
~~~~~~~~~~~

``clk_core`` reaches 7,669 sinks: 2,455 flops directly, 5,200 flops behind 47
clock gates, and the clock pins of the seven SRAMs. Each SRAM has two, because
the wrappers tie the unused port 1 to the same clock with its select held
off. The flops spread over the whole 3.1 mm strip. The middle region holds the
lanes, the convolver, the configuration sets and the table unit, and the two
cluster channels hold the pin registers of the macros.

The SRAM clock pins follow the floorplan. The macros of each cluster are
mirrored so that their port 0 clock pins face each other across the 40 um gap
between the macros of a row, next to the channel. The four west pins meet at
x = 713 um, and the east pins lie at x = 2,463 um (line buffer) and 2,670 um
(tables), all within 80 um of the channel. The pin registers of each macro
stand in the channel beside these pins, so an SRAM clock pin and the
registers that talk to it are leaves of the same region of the tree. The
clock pins of the tied-off port 1 lie in the corridors at the die edge. They
have no timed path, but the tree still reaches them.

The tree is built as follows (``flow/clock_tree.tcl``, run before the tree
step, and the trunk rule in ``flow/cts_repair.tcl``).

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Part
     - Plan
   * - root
     - ``clk_core`` enters on the south edge at x = 1,802 um. A
       ``clkbuf_16`` stands in the second row above the pin, so that the pin
       wire is short and no repair buffer joins it.
   * - trunk
     - From the root a single net runs 447 um north to a second ``clkbuf_16``
       on the core's centre line (y = 464 um). The centre line lies inside
       both cluster channels (west 427 to 500 um, east 457 to 500 um), so the
       branches run east and west along the channels toward the SRAM pins and
       their registers, and north and south into the middle region.
   * - branches
     - Built by the tree builder from the trunk buffer. It balances gated
       against free branches and may spend skew on data paths. Built for
       balance alone with its skew bound at 0.1 ns, the routed tree had more
       skew (0.297 against 0.264 ns) and less setup slack, because routing
       and extraction moved its estimate by 0.2 ns. The builder chooses
       its cell family for each placement, ``buf`` cells for release 1.0
       and ``clkbuf`` cells for release 1.1, and sizes them by load. The ``clkbuf`` tree of release 1.1 has more skew by
       the builder's own estimate (``runs/16-block-clock-skew.rst``). Leaves drive up to 64 pins
       and aim at the builder's slew of 0.16 ns at the slow corner, about
       0.11 ns at the typical corner, where sign-off limits it to 0.15 ns.
   * - clock gates
     - Stay beside their enable logic, at the root of their branches, and
       the builder balances gated against free branches. Gates at their
       leaves' centres were tried and cost 0.1 ns of latency and 150 more
       buffers.
   * - SRAM pins
     - Leaves of the same balanced tree as their pin registers. Read data
       follow the falling edge at the SRAM pin and are captured at the next
       rising edge, half a period later, so an early SRAM clock gains on the
       read side and costs only write setup, which has a full period. The
       port 0 clock pins must therefore arrive no later than 0.05 ns after
       the mean of all sinks. Sign-off times the read paths from the falling
       edge, duty-cycle distortion of the tree included.
   * - trunk routing
     - Every net that drives only tree cells gets the rule ``clock_trunk``:
       double width and double spacing on met3 to met5. Global routing keeps
       clock nets that reach no register pin on met3 to met5. Leaf nets keep
       the default rule, since their pins are reached on met1 and met2.
   * - ``clk_link``
     - 278 sinks next to the link pins on the north edge (x = 1,886 to
       2,018 um, y = 650 to 835 um). The pin is on the south edge at
       x = 1,809 um. A ``clkbuf_16`` root stands in the second row above
       the pin, and the builder takes the branches north to the eight FIFO
       gates and the flops. A trunk to the centre of the link receiver's
       registers was tried and added about 0.5 ns of latency and 0.02 ns of skew.

The tree builder may spend skew on data paths, so the skew over all sinks
includes skew placed on purpose. Its target bounds how far the tree may
part neighbouring registers, and setup and hold slack at sign-off judge
what the skew costs. The targets are set by what the tree costs the data
paths. Port budgets
count from the mean arrival at the registers: the constraints place the
outside clock edge at the registers' mean arrival once the tree is built,
so the inside part of each budget (9.7 ns on the link, 5.82 ns on the
result port) also carries the derate and the register's offset from the
mean. Under the 5% derate a path
within the block pays only for the part of the tree that its launch and
capture do not share, at most 10% of the latency (0.35 ns at 3.5 ns) for a
path that parts at the trunk. A port path shares nothing with the outside
and pays 5% of the whole latency, up to 0.175 ns, plus its register's offset
from the mean. Hold is repaired after the tree is built and again after
global routing, with propagated clocks, the derates and both corners, and
with the test pins free so that the scan-shift paths are repaired too.
Skew therefore costs hold buffers but no margin, and sign-off judges hold on
the extracted layout in both modes. Clock gates stand at the root of their branches, so their
enable paths lose the delay from the gate to its leaves.

.. list-table:: Clock tree targets, slow corner unless stated
   :header-rows: 1
   :widths: 44 20 36

   * - Figure
     - Target
     - Reason
   * - ``clk_core`` skew over all sinks
     - 0.20 ns (0.10 ns fast)
     - 1.7% of the period, paid by setup on paths that part at the trunk.
   * - ``clk_core`` port register skew
     - 0.20 ns
     - Comes off a port budget, with the 0.175 ns derate within 0.4 ns.
   * - SRAM port 0 clock pins, latest against the mean of all sinks
     - at most +0.05 ns
     - An early SRAM clock gains on the read side.
   * - ``clk_core`` latency
     - at most 3.5 ns (1.3 ns fast)
     - At most 0.35 ns of derate on a path that parts at the trunk.
   * - clock gate to its leaves, latest gated leaf less earliest gate
     - at most 3.0 ns
     - A quarter of the period, the part that a gate's enable path gives up.
   * - ``clk_link`` skew
     - 0.12 ns (0.06 ns fast)
     - 0.75% of its 16 ns period.
   * - ``clk_link`` latency
     - at most 2.0 ns (0.8 ns fast)
     - Its port paths pay 5% of it, 0.1 ns.
   * - slew at register clock pins
     - 0.15 ns at the typical corner
     - The sign-off limit.

``make clock-report`` measures insertion delay and skew per clock and per
group (SRAM clock pins, port registers, gated leaves, the rest) at the slow
and fast corners on the routed layout, one corner per timing session, and
checks its figures against timing paths. A latency target holds for the
latest sink, and the report gives the mean beside it. The clock pins of the
tied-off port 1 have no timed path and are reported apart, outside the skew
over all sinks. Slew at the clock pins, at the typical corner, is judged by
the sign-off clock check.

Sizes and margins
-----------------

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - Quantity
     - Value
     - Derivation
   * - cells
     - 31,000
     - First synthesis at 48 lanes (7,933 flops). The requirements'
       estimate was 38,000 and the plan's 40,000.
   * - receive FIFO
     - 8 beats
     - Covers the pointer round trip of two link and three core cycles with
       the link at one beat per cycle, so that the link runs at full rate
       when the parser keeps up.
   * - result queue
     - 4 words
     - A processed window takes at least 340 cycles (two iterations), so
       four words give the CPU more than 1,300 cycles before processing
       stops.
   * - reset length
     - 8 ``clk_link`` cycles
     - Two link-side stages, three core-side stages and one clearing cycle,
       with margin, at the slower clock.
   * - link input budget
     - 9.7 ns
     - 16.0 ns period less 6.0 ns outside, less 0.3 ns uncertainty inside.
   * - result output budget
     - 5.82 ns
     - 12.12 ns period less 6.0 ns outside and 0.3 ns uncertainty.
   * - turnaround
     - 40 cycles
     - 52 allowed, see Processing schedule.
   * - iteration
     - 190 cycles
     - 230 allowed. The bench's longest interval between the result words
       of two windows of one frame, divided by the later window's
       iterations and rounded up (Interface, Throughput).

Floorplan
---------

The RTL was frozen at commit ``a167df5`` with the outline below, and took
one fix after release 1.5, the store-release fix of commit ``41aa596``,
made as an ECO on release 1.5's layout (ECO document, Store-release fix). The die is
3,156.1 x 927.5 um (2.927 mm2) and the core 3,135.8 x 905.8 um.

The outline is a rectangle of about 3.5 to 1. Its area is the macros and
their halos plus the standard-cell area of the first scan netlist divided by
0.45. With 0.404 mm2 of cells in the scan netlist, 1.829 mm2 of macros and
0.112 mm2 of keep-out, the core is 3,135.8 x 905.8 um and the die 3,156.1 x
927.5 um, an aspect of 3.40. At 3.5 to 1 the same area would give a core
893 um tall, lower than the east cluster, so the core takes the cluster's
height and the width follows from the area.

The macros are not turned, because their ports have pins on three or four
edges and their met4 ring runs north and south, where the met5 straps cross
it. They stand in two rows, one along the north edge and one along the south
edge, each with its port 0 edge toward the channel between the rows.
North-row macros are placed R0 or MY and south-row macros MX or R180. The
two macros of a row in a cluster are mirrored against each other (MY and R0
in the north row, R180 and MX in the south row), so that their port 0 clock
pins face each other across the gap between them. Each macro keeps a
corridor of about 10 um between the core and the die edge, so that the tied
port 1 pins there can be reached.

Four line-buffer macros form a two-by-two cluster at the west end, with a
channel of 72 um between its rows. The fifth line-buffer macro and the two
table macros form the east cluster, the line-buffer macro in the north row
and the table macros side by side in the south row, with a channel of 42 um.
Both clusters are then 906 um tall. The plan's channels of 90 and 60 um
needed a core 925 um tall, which at the 3.4 aspect that the outline allows
gave a start utilization of only 40%. The macros keep a halo of 6 um toward
the channels, where the pin registers stand, and 20 um elsewhere.

The logic fills the middle of the strip and the cluster channels. The pin
registers and address drivers of each macro stand in its channel, at its
port 0 edge. The link pins are on the north edge of the middle region, with
the link receiver and parser below them. The correlator lanes fill the
centre, with the convolvers on the side toward the line-buffer channel
mouths and the minimum search and loop controller toward the south. Result,
clock, reset and scan pins are on the south edge of the middle region.

The power grid has met1 rails, met4 straps over the logic and channels, and
met5 straps over the whole block, joined to the macros' met4 rings where they
cross them. Signal routing uses met1 to met5. Routing demand and pin-density
maps of the placed design are used to find hotspots before routing.

.. image:: images/placed.png
   :alt: Placed block

The routing demand and pin density of the placed design are drawn by
``flow/congestion_maps.py``. Routing demand spreads each net's
bounding-box wire estimate over its box (RUDY), and pin density counts pins
per area. Both are image features of the kind described in "Multimodal Chip
Physical Design Engineer Assistant", section 3.1.1 Initial Feature Types.

.. image:: images/routing_demand.png
   :alt: Routing demand of the placed block

.. image:: images/pin_density.png
   :alt: Pin density of the placed block

On the placement of the signed-off block (release 1.1) the demand peaks at
0.52 of the tracks at (755, 455) um, on the channel axis in the west
cluster, where the line-buffer buses run to the middle. It runs along that
axis from the west cluster to the east cluster, and in the middle region it
is highest where the lane sums meet the minimum search, around (2,000, 480)
um. Its 99th percentile is 0.36. It stays below the track supply everywhere,
and global routing has no overflow. Pin density peaks at 57 pins per 100 um2
at (2,055, 575) um in the middle region and is even elsewhere.

The configuration registers of all 32 windows are spread over one area, so
the tree builder brings all 32 window clock gates to nearly one centre, the
mean place of the registers of each, and their branches leave from there.
The demand there stays under the supply on average, but global routing has
overflowed there by one to three tracks in some placements, with and without
spares. After the first global placement the flow therefore finds the gates'
places by the same query and holds the logic to a density of 0.30 in a box
12 um beyond them, by a second, incremental global placement while the
channel blockages still stand (``flow/global_place.tcl``). Where the
incremental route updates after the repairs still leave overflow, the whole
design is routed once more before the flow stops on it.


Spare cells
~~~~~~~~~~~

The block carries spare cells so that a late fix can be made in metal and
vias alone once the base layers are fixed. Spares are set in four clusters
beside the logic that a late change is most likely to touch: the minimum
search with the out-of-range compare, the loop controller, the configuration
registers and the result word at the result pins. Five groups of buffers
stand beside registers with weak outputs that such a change reads from afar.

The kinds follow from that logic. The minimum search and the loop controller
compare 18-bit sums, and ECO 1 (Functional ECOs) showed the size of such a
change: its out-of-range compare is a pair of 18-bit magnitude compares and
an OR. Mapped by synthesis onto two-input gates, inverters and AND-OR-invert
gates alone (a run of the compare pair by itself, for area, at the slow
corner), the pair takes 117 cells: 23 NAND2, 18 NOR2, 27 inverters, 23 A21OI
and 26 O21AI. The search and loop clusters each hold these kinds with about
a quarter more, since a mapping for timing or a slightly different change
takes a few more gates, and the OR needs one or two. A field of a
configuration register exists in both register sets, which are copied at
frame start, so an 8-bit field takes 16 registers, a hold multiplexer and a
source multiplexer for each, and some decoding. Some fields reset to 1,
which needs a register with a set. A change to the result word moves or adds
a status bit, which needs a few gates and, in the result queue, a register
per word.

.. list-table:: Spare cells per cluster
   :header-rows: 1
   :widths: 20 9 9 9 9 9 9 9 17

   * - Cell (``sky130_fd_sc_hd__``)
     - search
     - loop
     - config
     - result
     - lane 0
     - lane 47
     - least sum
     - Serves
   * - ``a21oi_2``
     - 30
     - 30
     - 4
     - 4
     - 0
     - 0
     - 0
     - compare and carry chains
   * - ``o21ai_2``
     - 32
     - 32
     - 4
     - 4
     - 0
     - 0
     - 0
     - compare and carry chains
   * - ``nand2_2``
     - 30
     - 30
     - 12
     - 8
     - 0
     - 0
     - 0
     - general logic, decoding
   * - ``nor2_2``
     - 24
     - 24
     - 8
     - 8
     - 0
     - 0
     - 0
     - general logic, decoding
   * - ``inv_2``
     - 34
     - 34
     - 8
     - 8
     - 0
     - 0
     - 0
     - inversions
   * - ``xor2_2``
     - 4
     - 4
     - 2
     - 2
     - 0
     - 0
     - 0
     - sums, parity, bit flips
   * - ``xnor2_2``
     - 4
     - 4
     - 2
     - 2
     - 0
     - 0
     - 0
     - equality compares
   * - ``mux2_2``
     - 6
     - 6
     - 32
     - 8
     - 0
     - 0
     - 0
     - selections, register hold
   * - ``buf_4``
     - 12
     - 12
     - 4
     - 4
     - 32
     - 24
     - 24
     - repeaters of new wires
   * - ``conb_1``
     - 2
     - 2
     - 2
     - 2
     - 0
     - 0
     - 0
     - new constants
   * - ``sdfrtp_1``
     - 4
     - 8
     - 12
     - 8
     - 0
     - 0
     - 0
     - new registers that reset to 0
   * - ``sdfstp_1``
     - 0
     - 0
     - 4
     - 0
     - 0
     - 0
     - 0
     - new registers that reset to 1
   * - ``diode_2``
     - 16
     - 16
     - 4
     - 4
     - 4
     - 4
     - 4
     - antenna repair of new wires
   * - Total
     - 198
     - 202
     - 98
     - 62
     - 36
     - 28
     - 28
     - 652 cells, 5,555 um2

A change of ECO 1's size takes the spares nearest to its connections, which
for ECO 1 are mostly those of the search cluster, and leaves the loop
cluster nearly free for a second change. The configuration cluster holds one
8-bit field in both register sets, and the result cluster a status bit
across the four words of the result queue with room to spare. ECO 2, made
on top of ECO 1 in metal (ECO document, ECO 2 as a metal-only change),
finds a spare for every gate and register, since its count enters the
queue's existing constant registers, but not enough buffers: 126 pins miss
the slew limit. The buffers repeat new outbound wires of several hundred
micrometres. New inbound wires, such as the sums of lanes 0
and 47 and the least sum of the search's last stage, start at registers with
weak outputs, 100 to 400 um from the loop controller. The plan as first
built had no buffer near them, and ECO 1 made in metal alone broke the slew
and load limits on them. A first resize gave each of lanes 0 and 47 one
group of 24 buffers, and ECO 1 still missed the slew limit where a lane's
registers lay up to 100 um from its group and where it took all 24 of lane
0's, since it also taps that lane's repair buffers. The groups now stand
beside the west and the east half of each lane's registers, 16 and 16 for
lane 0 and 12 and 12 for lane 47, with one diode each, and a group of 24
with 4 diodes stands beside the 18 registers of the least sum (``least sum``
above). The search and loop clusters hold 12 buffers each, since ECO 1 took
all six of the search cluster's and still needed more. These sizes follow
from ECO 1 alone. A change that reads other far registers, such as the sums
of lanes 1 and 46, has only the clusters' buffers. A new wire into a small
gate can break the antenna rule, and a new diode would change the base
layers, so each cluster keeps diodes that a fix can connect, the search and
loop clusters one for every few of their gates.

A later base that is to take both changes in metal alone needs more
buffers where ECO 2 missed, and a quarter more of what the two changes
took. ECO 1 took 184 spares (113 gates, 71 buffers) and ECO 2 on top of it
176: 47 in the configuration cluster, 6 spare registers and 4 buffers among
them, 115 in the loop cluster and 14 in the result cluster, with 9 buffers
and 5 pairs of inverters as repeaters. Its 29 missing nets have weak drivers at three places with no
free buffer within 250 um. The table gives the changes against the plan
above. The released bases keep their spares.

.. list-table:: Spares for a base that takes ECO 1 and ECO 2 in metal
   :header-rows: 1
   :widths: 36 22 42

   * - Cluster or group
     - Change
     - Reason
   * - loop, ``inv_2``
     - 34 to 44
     - ECO 1 and ECO 2 took 32 as gates and repeaters
   * - loop, ``buf_4``
     - 12 to 20
     - both changes took 12, and ``u_loop.iteration`` missed
   * - result, ``mux2_2``
     - 8 to 12
     - the queue's selects and hold multiplexers of bits 50 to 52
   * - result, ``buf_4``
     - 4 to 12
     - ECO 1 took all 4, and ``entry[2..3][50..52]`` missed
   * - configuration, ``buf_4``
     - 4 to 12
     - ECO 2 took all 4, and the six limit registers missed
   * - new group of 8 ``buf_4`` and 2 diodes
     - beside the configuration decode at about (1,735, 494) um
     - the decode gates that feed the limit registers' enables missed

The clusters are placed after the first global placement, when the places of
the logic and its routing demand are known. The centre of each cluster is
found by query: the mean place of the registers of ``u_min_search``,
``u_loop`` and ``u_config``, of the ``res_*`` pins for the result cluster,
of each half, west or east by place, of the registers of lanes 0 and 47, and
of the least sum's registers for the repeater groups. Around each centre the
routing demand (RUDY, as above) and the cell density are computed from the
global placement. Each cluster needs a window in which its cells and the
logic already there stay below a density of 0.70. The global placement
spreads the logic at 0.57 to 0.59 around the clusters, so the window starts
at four times the cluster's area and grows in steps of half that until it
qualifies, which gave seven to eight and a half times. For the four clusters
the window with the lowest demand within 150 um of the centre is chosen, and
for the repeater groups the window nearest to the centre within 60 um, since
they serve only if they stand close to their weak drivers; all windows stay
clear of the macros and their halos and of the rows that the clock plan
gives the clock roots and the trunk buffer. The spares are set in compact
groups around one tie cell for every 40 tied inputs, legalized with the rest
of the design and then marked fixed, so that later stages and ECOs leave
them where they are. The windows also keep 20 um from the clock roots, the
trunk buffer and the places to which the tree builder moves the clock gates,
the centres of the registers that each gate clocks.

.. image:: images/spares.png
   :alt: Routed block with the spare cells highlighted

With 652 spares and 33 tie cells the block holds 42,453 placed cells (its
recording sign-off run in release 1.1), of which the spares are 1.5%. With
their ties they take 5,680 um2 of the 898,802 um2 beside the macros and
halos, 0.6 of a point of utilization. The placed block is at 52.8% and the
routed block at 53.9%. The 36 spare registers sit on the ungated
``clk_core`` tree and deepen it.

Every input of a spare gate is tied low by a ``conb_1`` of its cluster, and
every output is left unconnected. The gates, their tie cells and the tie
nets are marked dont_touch, so that timing repair neither sizes nor removes
them. The spare registers are left free, because the tree builder cannot
connect a dont_touch register. Each has its clock pin on ``clk_core``, so
that the tree builder gives it a leaf of the ungated tree like any other
register, and each is stitched into a scan chain by place with the other
registers. Its D pin is tied low and its reset or set pin is tied to the
inactive level. Every register of the block, spares included, is therefore
in a chain.

A fix that needs a new register takes a spare register, which is already
clocked by the tree and already in a chain. It connects D to the new logic,
the reset or set pin to the core reset net of its neighbours where the
register needs one, and the new loads to its output, which keeps driving
the next scan data pin. A register that must stay on a gated clock is built
instead with a spare multiplexer holding its value.

A metal-only fix keeps the base layers exactly. Its patch is mapped onto the
spare kinds, each new gate takes the nearest free spare of its kind, and
gates that the change leaves without loads stay in place with their outputs
open. No cell is added, removed, moved or sized, fill cells included, and no
diode or buffer is inserted: only the touched nets are routed again. A new
or extended net that breaks a slew or load limit, or lies on a failing path,
at the slow corner with the kit's extraction rules for that corner, hands
its new loads to a spare buffer. The nets share the free buffers so that the
longest wire from a driver to its buffer is as short as it can be, and a
buffer's own net that still misses takes a further buffer on the way to its
loads. An antenna fault on a new wire is mended by connecting a spare diode
or by a change of layer. Its revision is signed off with the base layers and
the clock tree frozen (Functional ECOs). The ECO flow that adds cells leaves
the spares untouched. The metal-only stage does not yet take a spare
register for a new register, since it counts a register whose output feeds
the next scan data pin as in use, and the ``clk_link`` domain has no spare
register.

Speed grade pdaf_100
--------------------

``pdaf_100`` is the frozen block's function with ``clk_core`` at 100 MHz
(10.0 ns), which shortens every autofocus iteration by 17.5%. It has neither
ECO, so a CPU sees it as it sees ``pdaf``. It takes the block's outline,
pins, macros, macro sides and power grid, so that it drops into the block's
place on the chip, and keeps every other target: ``clk_link`` at 62.5 MHz,
scan shift at 25 MHz, the uncertainties, the derates, the corners and the
cycle budgets of 230 cycles an iteration and 52 cycles of turnaround. Its
sources are the block's, changed by the patches in ``revisions/pdaf_100``,
which make applies to a copy. Its flow settings
(``revisions/pdaf_100/config.mk``) include the block's and add the clock
plan's skew.

Timing at 10 ns
~~~~~~~~~~~~~~~

The unchanged RTL was first synthesized and placed at 10 ns with scan, clock
gates, the derates and the uncertainty. Synthesis builds its adders, compares
and selects for the clock it is given, so the lane accumulators, the table
resampler and the result queue came out faster than in the block's netlist,
and estimates made by moving each of the block's full-period checks 2.12 ns
earlier overstate them. The table gives each path class that an estimate
named or that came within 0.5 ns of failing, at the slow corner. Placed
slacks count the clock plan's skew of 0.17 ns into the setup uncertainty, as
the placement gate does. Routed slacks are from the extracted layout with
propagated clocks. All figures are from runs recorded in ``runs/``.

.. list-table:: Path classes at 10 ns, slow corner
   :header-rows: 1
   :widths: 25 9 10 10 10 36

   * - Class
     - Estimate
     - Unchanged RTL, placed
     - Built, placed
     - Built, routed
     - Cause and fix
   * - ``u_min_search.stage_1`` to ``stage_2``
     - none
     - -0.227 ns
     - +0.268 ns
     - above +1.5 ns
     - Two compares of 18 bits and two selects of 60 bits in a row. Each
       stage now takes the lowest of four neighbouring nodes from all six
       compares at once and one select.
   * - lane sums to ``u_min_search.stage_1``
     - none
     - +0.057 ns
     - +0.320 ns
     - +1.478 ns
     - The same two compares in a row, the same fix.
   * - ``u_convolver.line_b`` to ``product_b``
     - none
     - +0.104 ns
     - +0.401 ns
     - +0.709 ns
     - An 8 x 10 product. Written as a carry-save tree (Equivalence), not
       for speed.
   * - ``u_config.oldest_bank`` to ``u_loop.product_high``
     - none
     - +0.153 ns
     - +0.400 ns
     - +0.567 ns
     - The bank select drives the multiplexers of every field ahead of the
       loop's multiplier. The loop's operands are now selected by
       ``u_config.operand_bank``, a copy of ``oldest_bank`` that drives only
       those fields.
   * - ``u_config.window_slope_b`` to ``u_vignette.ramp_b``
     - none
     - above +0.73 ns
     - +0.198 ns
     - +0.470 ns
     - No change. The worst placed class of the speed grade as built.
   * - ``u_correlator.add_first`` to the lane sums
     - -1.7 ns
     - +0.286 ns
     - above +0.6 ns
     - above +1.5 ns
     - One flop drives the first flag of 864 sum bits in front of the
       adder. Each group of eight lanes now has its own copy, and the first
       term replaces the sum after the adder, so the flag no longer waits in
       front of the carry chain.
   * - ``res_ready`` to the result queue
     - -0.7 ns
     - +0.415 ns
     - +0.254 ns
     - +0.646 ns
     - Within the port's inside budget (Port budgets). The queue and its
       transfer rule stay as they are.
   * - table resampler (``u_table.part_high_a``)
     - -1.6 ns
     - above +0.73 ns
     - above +0.6 ns
     - +0.607 ns
     - No change.
   * - SRAM reads, half a period
     - none
     - -
     - -
     - +2.31 ns
     - No change. An estimate, since the macros have typical views only.

On the routed speed grade the worst classes by the table's extraction are
the slope of the selected window into the vignetting ramp (+0.470 ns) and
the lane accumulators (+0.497 ns). Sign-off reads +0.565 ns of setup slack
over every path, on the 2 ns bound of ``link_up``, +0.673 ns on ``clk_core``
from ``res_ready``, and +0.083 ns of hold slack at the fast corner.

None of the changes adds a pipeline stage. An iteration still takes at most
190 cycles of the 230 allowed, and the turnaround unit test still measures
40 cycles of the 52 allowed (the turnaround plan's table counts 39).

A four-way stage compares every pair of its nodes once. A node is picked
when its sum is strictly less than that of every lower node and no higher
node has a strictly smaller sum. Exactly one node is then picked, the lowest
lane among the equal minima, as in the block's two-level tree. The minimum
search's unit test checks this on 40,000 sets of sums, most of them with
tied minima.

The copies keep the function of the registers that they copy. The six bits
of ``u_correlator.add_first`` and ``u_config.operand_bank`` have the same
next state, the same clock (the ungated core clock) and the same core reset
to 0 as the register that they copy, so they equal it in every cycle after a
reset. Synthesis keeps equal registers, and the netlists hold all seven.

The placement gate is no negative setup slack at the slow corner on the
paths that sign-off times, with the clock plan's skew added to the setup
uncertainty until the tree is built (``CLOCK_PLAN_SKEW``). It does not
reserve the derate on the unshared part of the tree or the time that a clock
gate's enable gives up to its leaves, because placement times ideal clocks.
The runs show that these are covered: from placement to the routed layout
every class in the table kept its slack or gained, by up to more than
1.2 ns. The tree and the routes are built only once placement meets the
gate.

The flow leaves ``test_mode`` and ``scan_en`` free so that hold is repaired
on the shift paths. Sign-off holds both constant in each mode, at 0 in
functional mode and at 1 in scan shift, because the tester changes them only
while the clocks stand still. The flow bounds their paths by 32 ns, the
40 ns shift period less the 8 ns that the scan ports keep outside, so that
the reset bypass and the scan enable tree are neither repaired nor hidden at
10 ns.

Equivalence
~~~~~~~~~~~

Sign-off's RTL check of the block proves all but a few hundred of its
24,225 compare points, and the rest rest on random cycles. All of them are
registers fed by a product or by a sum of three or more terms: synthesis
builds its own adder trees for these, whose inner sums and carries match no
signal of the RTL. In the speed grade the convolver's products and sums of
four, the loop's two products, the vignetting products and the table's
interpolation products are written as carry-save trees with one final adder
(functions in ``pdaf_pkg``). Synthesis keeps those sums and carries, and
the check proves every compare point of the speed grade. The trees cost 67
cells and no cycle.

Area
~~~~

The outline is fixed, so area is a budget. The routed block fills 53.9% of
the 898,802 um2 beside macros and halos, and the floorplan check allows 58%,
which leaves 37,000 um2, about 1,400 scan flops. The speed grade adds no
register stage but the seven copies. Its cost is faster adders and compares
from synthesis at 10 ns, the 46 more compares of the four-way minimum search
and the repair at the shorter period.

.. list-table:: Area of the speed grade against the block
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - ``pdaf``
     - ``pdaf_100``
     - Bound
   * - synthesized cells
     - 31,630
     - 34,171
     - 66,000
   * - placed utilization
     - 52.8%
     - 54.8%
     -
   * - routed utilization
     - 53.9%
     - 55.5%
     - 58%

Of the 37,000 um2, the speed grade takes 14,600 um2 and leaves 22,400 um2.
The two routing hot spots of the block, the configuration clock gates and
the centre of the lane array where the lane sums meet the minimum search,
stay under their supply. Routing demand peaks at 0.53 of the tracks at
(1,885, 595) um, at the north edge of the lane array, against 0.64 for the
unchanged RTL, and global routing ends with no overflow. The configuration
gates keep the block's density hold, and the flow stops on any overflow.

.. image:: images/routing_demand_pdaf_100.png
   :alt: Routing demand of the placed speed grade, release 1.2 build

Port budgets
~~~~~~~~~~~~

The link keeps 6.0 ns of its 16 ns period outside and 9.7 ns inside. The
result port keeps 6.0 ns outside, because the CPU is as far away as before,
which leaves 4.0 ns of the core period inside. The uncertainty of 0.3 ns,
the capture clock's derate (5% of its latency, 0.17 ns at 3.3 ns) and the
port register's offset from the mean arrival (up to the port register skew)
come out of that, so about 3.4 ns remain for the logic. ``res_data`` and
``res_valid`` come straight from flops. ``res_ready`` selects the next state
of the queue's 260 registers through one select, which meets the budget with
the transfer rule unchanged: a word moves at the edge where ``res_valid``
and ``res_ready`` are both high.

Clock plan at 10 ns
~~~~~~~~~~~~~~~~~~~

The targets follow from the period by the block's rules: skew is paid by
setup on paths that part at the trunk and comes off the result port's
budget, and the derate on the unshared part of the tree costs up to 10% of
the latency, so both keep the share of the period that the block gives them.

.. list-table:: Clock tree targets of the speed grade, slow corner unless stated
   :header-rows: 1
   :widths: 44 20 36

   * - Figure
     - Target
     - Reason
   * - ``clk_core`` skew over all sinks
     - 0.17 ns (0.08 ns fast)
     - 1.7% of the period, as for the block.
   * - ``clk_core`` port register skew
     - 0.17 ns
     - Comes off the 4.0 ns inside the result port.
   * - ``clk_core`` latency
     - at most 2.9 ns (1.05 ns fast)
     - At most 0.29 ns of derate on a path that parts at the trunk, 2.9%
       of the period as for the block.
   * - SRAM port 0 clock pins, latest against the mean of all sinks
     - at most +0.05 ns
     - As for the block.
   * - clock gate to its leaves
     - at most 2.5 ns
     - A quarter of the period.
   * - ``clk_link``
     - as for the block
     - Its period is unchanged.

The speed grade's tree has the block's root, trunk and settings, but the
builder is given the ``buf`` cells (``CLOCK_TREE_CELLS``). Left to itself it
takes ``clkbuf`` cells for this placement, as for the block's release 1.1,
and its own estimate of that tree's skew is twice that of a ``buf`` tree on
the same placement (``runs/16-block-clock-skew.rst``). On the speed grade
the ``buf`` tree met the fast-corner skew and the SRAM pins' target and took
0.25 ns off the latency. The trunk rule finds trunk nets by the names of
``clkbuf``, ``clkinv`` and clock-gate cells, so on this tree only the root
and trunk nets carry it.

On the routed layout of the unchanged RTL 96% of the 7,700 sinks lie between
x = 1,400 and 2,500 um, but the builder spans one tree over the whole 3.1 mm
strip, because the pin registers of the SRAMs stand in the cluster channels.
Its top levels are nets of 550 to 820 um at about 0.4 ns each, and every
branch is then padded to the same depth of nine or ten cells, so the middle
sinks reach their fourth level at 1.6 ns and their leaves at about 3.3 ns.
The builder's own spread was 0.16 ns, and extraction added about 0.2 ns to
every sink and 0.08 ns more to the leaves of the 32 configuration window
gates, whose leaf nets are the longest. These were the latest sinks.

Two trunks along the centre line with taps, and the builder below each tap,
were tried. With four taps the builder did not balance the taps against
each other, the taps that carry the channel ends came out 0.6 ns later than
the compact middle tap, and the skew was 0.89 ns. With two taps global
routing overflowed beside the west tap, on the centre line. The tree meets
timing with room, the fast-corner skew, the SRAM pins' and the port
registers' targets, but misses the slow-corner skew (0.214 ns) and the
latency (3.332 ns, 1.182 ns fast), which stay open (README).

Spare cells
~~~~~~~~~~~

The speed grade keeps the block's spare plan: the same clusters, groups,
kinds and counts, placed by the same query. With the logic denser at 10 ns,
the cluster windows come out at 9 to 11 times the clusters' cell area. No
metal-only change was tried on the speed grade, and ECO 1 would map
differently there, because lanes 0 and 47 enter three compares of their
four-way stage instead of one.

Low-power revision pdaf_lp
--------------------------

``pdaf_lp`` is the frozen block's function at 82.5 MHz (``clk_core``
12.12 ns) with its workload power cut from the block's (84.4 mW) to 60 mW
or less. It has neither ECO, so a CPU sees it as it sees ``pdaf``, and it
takes the block's outline, pins, pin order, macros, macro sides and power
grid, so that it drops into the block's place on the chip. Every other target is the
block's: ``clk_link`` at 62.5 MHz, scan shift at 25 MHz, the uncertainties,
derates and corners, 230 cycles an iteration and 52 cycles of turnaround.
The logic and its clock tree (``logic_power_mw``, the workload power less
the SRAMs') must also come out at least 10% below the block's, at
30.8 mW or less. Its sources are the block's, changed by the patches in
``revisions/pdaf_lp``, which make applies to a copy, and its flow settings
(``revisions/pdaf_lp/config.mk``) include the block's.

Power of the block
~~~~~~~~~~~~~~~~~~

Sign-off computes power on the final netlist with the activity of the
workload run (``test=workload,seed=11``, 36,868 core cycles) at the typical
corner, and adds 3 mW for each SRAM. ``scripts/power_breakdown.py`` sums
its instance table by class, unit and clock gate and reads the select and
enable duties from the same activity. The figures below come from the
sign-off run of ``pdaf`` in the clean-checkout run of release 1.2, whose
layout is that of release 1.1.

.. list-table:: Workload power of pdaf by class
   :header-rows: 1
   :widths: 50 14 16

   * - Class
     - Cells
     - mW
   * - SRAM model, 3 mW each
     - 7
     - 21.00
   * - SRAM clock pins (Liberty internal power)
     - 7
     - 29.11
   * - flops on free-running leaves
     - 2,513
     - 9.49
   * - flops behind clock gates
     - 5,456
     - 8.24
   * - clock tree buffers on free-running branches
     - 341
     - 6.13
   * - clock tree buffers behind clock gates
     - 508
     - 3.81
   * - combinational logic and repair buffers
     -
     - 6.41
   * - clock gates
     - 55
     - 0.17
   * - total (``power_mw``)
     -
     - 84.36

The SRAM Liberty charges 13.8 pJ (2 KB macro) or 9.4 pJ (1 KB macro) on
every rise and every fall of ``clk0`` and ``clk1``, whether or not the port
is selected, and nothing for an access. Both clock pins of every macro run
at 82.5 MHz, so 2 x 2.278 mW go to each line-buffer macro and 2 x 1.549 mW
to each table macro. The workload keeps the engine busy: 80 windows of 2.40
iterations each in 36,868 cycles. Of the 2,513 flops on free-running
leaves, 963 are the minimum search's pipeline, whose 960 node registers
take a new set of sums once an iteration but load in every cycle
(3.47 mW with the three valid bits), and 380 are the line buffer's macro
pins and read registers (1.52 mW).

.. list-table:: SRAM selects on the workload
   :header-rows: 1
   :widths: 34 14 14 12 12 14

   * - Macro
     - Select duty
     - Write duty
     - Reads
     - Writes
     - mW
   * - ``u_line_buffer.u_ram_0``
     - 0.145
     - 0.042
     - 3,824
     - 1,536
     - 4.58
   * - ``u_line_buffer.u_ram_1``
     - 0.135
     - 0.042
     - 3,440
     - 1,536
     - 4.58
   * - ``u_line_buffer.u_ram_2``
     - 0.115
     - 0.035
     - 2,976
     - 1,280
     - 4.58
   * - ``u_line_buffer.u_ram_3``
     - 0.098
     - 0.028
     - 2,592
     - 1,024
     - 4.58
   * - ``u_line_buffer.u_ram_4``
     - 0.096
     - 0.028
     - 2,528
     - 1,024
     - 4.58
   * - ``u_table.u_ram_0``
     - 0.083
     - 0.028
     - 2,048
     - 1,024
     - 3.11
   * - ``u_table.u_ram_1``
     - 0.139
     - 0.056
     - 3,072
     - 2,048
     - 3.11

The line buffer makes 80 reads an iteration (two slots of three over 40
words) and 80 line writes a window, so a window of n iterations makes
80n + 80 accesses in 190 + 151(n - 1) cycles of the processing schedule,
0.68 accesses a busy cycle at the workload's n = 2.40. The 80 windows keep
the engine busy for 32,100 of the 36,868 cycles, so the workload averages
0.59 accesses a cycle, shared by five macros. A macro clocked only
when selected therefore sees 0.096 to 0.145 of the edges, and a table macro
0.083 to 0.139.

Power plan
~~~~~~~~~~

.. list-table:: Savings against pdaf on the workload, estimates
   :header-rows: 1
   :widths: 46 12 42

   * - Change
     - mW
     - Cost
   * - port 1 clocks held still
     - -14.49
     - One clock gate and one register in each SRAM wrapper.
   * - port 0 clocks only in selected cycles and the cycle after
     - -11.9
     - One clock gate and one register in each wrapper. 1.69 mW remain at
       the select duties above, and at most as much again for the
       deselected edge after each run of accesses.
   * - minimum search's 960 node registers loaded only when their data
       are new
     - -3.4
     - Three clock gates. No cycle.
   * - free-running clock tree with 963 fewer sinks and no port 1 pins
     - -1.5
     - None.
   * - line buffer read registers, addresses and write data loaded only
       when used
     - -0.8
     - Eleven clock gates and five registers. No cycle.
   * - new gates and registers
     - +0.1
     - 28 gates, 19 registers and about 20 gates of enable logic.
   * - total
     - -32.0
     - 84.4 mW down to about 52.4 mW (53.2 mW at most), logic about
       28.7 mW (-16%).

Built, the revision takes 51.6 mW on the workload, with 28.15 mW of logic
(-17.8%) and 2.44 mW on the SRAM clock pins, whose port 0 gates are open in
8.5 to 20.7% of the cycles with the deselected edges
(``runs/17-pdaf-lp.rst``).

The other clock gates were read on the same workload. The stream gates of
the vignetting, convolver and correlator are open 95% of the cycles and
the lane gates 35%, because the workload runs windows back to back, so
tighter enables there would save little. Leakage is 0.11 mW, so smaller
cells on paths with slack would save little, and are left to timing repair.

SRAM clocks
~~~~~~~~~~~

Each SRAM wrapper clocks port 0 through a clock gate (``sdlclkp``). The
select register that drives ``csb0`` changes at one edge and the macro
samples it at the next, so a gate enabled by the inverted select passes
exactly the edges at which the macro is selected. The macro registers its
select at the rising edge and keeps the addressed word line on while its
clock is low, with precharge off, so a clock that stopped after an access
would leave a word line on through the idle spell. The gate therefore also
passes the first edge after each run of accesses, at which the macro takes
the deselected state, and every edge while the core reset is asserted. Its
enable is the inverted select, or the inverted select of the cycle before
(a register in the wrapper), or the core reset. The enable comes from
registers through one gate and meets the gate's setup at the rising edge
with most of the period to spare. While the clock stops the macro holds
``dout0``, so the read data stay valid for the read register that takes
them at the rising edge after the access. ``clk_core`` must run during the
core reset, which its minimum length in the Resets section already needs.

Port 1 is never read. Its clock comes from a second gate, clocked by port
0's gated clock, whose enable is a register that the core reset sets to 1
and that loads 0. While reset is asserted and at the first edge after it,
port 1 is clocked with its select held off, so it starts deselected, and
afterwards ``clk1`` never toggles in functional mode. The register is not a
constant, so synthesis keeps it and the timer propagates the clock to
``clk1``. A tie cell in its place would leave ``clk1`` without a clock for
the timer, which the constrained check reports. The register is clocked by
``clk_core`` and is scanned like every other.

Both SRAM gates have their SCE pin tied low. In scan shift the select and
write-enable registers carry scan data, so a macro is clocked at each shift
edge at which its select register, the select of the cycle before or the
reset enables the gate, and written where its write-enable register holds
0 and its select 0 too, at the address and data that its pin registers
hold. Line and table contents are therefore lost over a scan test, and
must be loaded again afterwards. Port 1's register carries scan data too,
and port 1 may be clocked in shift, with its select held off.

Clock tree
~~~~~~~~~~

``clk_core`` reaches the seven port 0 gates beside the macros' port 0
clock pins instead of fourteen SRAM clock pins. The port 1 pins stay in the
corridors at the die edge, 0.8 to 1.0 mm of wire around the macro from the
port 0 pins, behind the port 1 gates, but that part of the tree never
toggles in functional mode. The three minimum search gates and the line
buffer's eleven move 960 and 225 registers behind gates, so 6,641 of the
8,000 or so registers stand behind 69 gates, and the 14 SRAM gates hang on
the tree beside them.
The builder is given the ``buf`` cells (``CLOCK_TREE_CELLS``), which gave
the lower skew on the block's placement and on the speed grade
(``runs/16-block-clock-skew.rst``).

The targets are the block's: skew 0.20 ns (0.10 ns fast), latency 3.5 ns
(1.3 ns fast) and the port registers' skew. The SRAM pin target moves to
the gate: each port 0 clock pin, behind its gate, must arrive no later than
0.05 ns after the mean of all sinks, as for the block, because the read
data still follow the falling edge and are captured half a period later.
Port 1's pins carry no timed path, and the clock report shows them as a
group of their own.

As built, the tree has 883 ``buf`` cells and 75 clock gates. Its latency is
3.450 ns (1.195 ns fast) and meets the target, but its skew is 0.280 ns
(0.103 ns fast), and the port 0 pins arrive up to 0.191 ns after the mean.
The placer puts some port 0 gates far from their ``clk0`` pin and the port
1 gate beside ``clk1``, and the builder balances ``clk0`` against the port 1
gate's branch behind it. Both gates moved to the ``clk0`` pin before the
tree step, with the port 1 gate on port 0's clock or on ``clk_core``, gave
a worse tree (``runs/17-pdaf-lp.rst``), so both targets stay open. The read
paths from the falling edge at the SRAM pins are timed as built and meet.

Timing and test
~~~~~~~~~~~~~~~

The gates add a clock gate's delay to each macro's branch and to the
minimum search, which the builder balances. Their enables are registers or
a few gates from registers, far from the critical paths of the block
(+0.41 ns). No register stage or cycle is added, so the iteration stays at
190 cycles and the turnaround at 40. The minimum search, read register,
address and write-data gates take ``scan_en`` on SCE as the block's gates
do, so every scanned register is clocked in shift. The revision adds about
75 cells.

Derivative pdaf_3to2
--------------------

``pdaf_3to2`` is the frozen block's function (the RTL of ``pdaf``, without
either ECO, ``clk_core`` at 12.12 ns) in an outline of about 3 to 2 (aspect
1.4 to 1.6), for a chip whose slot is squarer than the block's strip. The
sensor receiver lies along its north edge and the CPU bus along its south
edge, so the link pins stay on the north edge and the results, clocks,
resets and scan on the south edge, each edge in the block's pin order.
Every other target is the block's: ``clk_link`` at 62.5 MHz asynchronous,
scan shift at 25 MHz, the uncertainties, the 5% derate, the corners, full
scan and clock gating, met1 to met5 with straps on met4 and met5, 3% IR drop
with each SRAM at 3 mW, 230 cycles an iteration, 52 cycles of turnaround,
and a start utilization of 45% of the area that macros and halos leave free.
Its die must be no larger than the block's 2,927,309 um2.

The RTL and the bench are the block's, unchanged. The constraints take one
patch (``revisions/pdaf_3to2/constraints.patch``) that acts in the layout
flow only: until the tree is built, ``clk_core`` setup is timed with the
clock plan's skew added to the uncertainty, and the test pins are bounded by
their 32 ns shift budget, as sign-off treats them. Sign-off reads the
constraints with the tree built, where the patch changes nothing. The
floorplan, pins, power grid and clock tree are designed again for the
shape; the settings that select them are in ``revisions/pdaf_3to2/config.mk``.

This section was written before the first placement, as the plan. What the
placements and routing found is added below it under Placed arrangements.

Outline
~~~~~~~

The outline is derived as the block's: the macros' area, the keep-out of
their halos, and the standard-cell area of the scan netlist divided by 0.45
give the core area, and a corridor of about 10 um between core and die edge
(10.12 um in x, 10.88 um in y, 22 sites and four rows) gives the die.

.. list-table:: Outline of pdaf_3to2, both arrangements
   :header-rows: 1
   :widths: 50 50

   * - Quantity
     - Value
   * - standard cells of the scan netlist
     - 406,077 um2, divided by 0.45: 902,393 um2
   * - macros (five 2 KB, two 1 KB)
     - 1,829,239 um2
   * - keep-out (union of the halos inside the core, less the macros)
     - 103,795 um2
   * - core area target
     - 2,835,427 um2
   * - core at a die aspect of 1.5, rounded up to the row and site grid
     - 2,068.62 x 1,370.88 um
   * - die
     - 2,088.86 x 1,392.64 um = 2,909,030 um2, aspect 1.500 (block
       2,927,309 um2)
   * - start utilization after rounding
     - 44.98%

The keep-out is worked out as the union of each macro's halo box (20 um in
x, 6 um in y, the block's ``MACRO_HALO``) clipped to the core, less the
macros, so that halos which meet in a gap are counted once. The outline
script solves for the core from this figure, and the floorplan check works
the start utilization out again from the placed DEF, the halos and the scan
netlist's cell area and holds it to 45% within the grid rounding.

Macro arrangement
~~~~~~~~~~~~~~~~~

Macros are not turned: their ports have pins on three or four edges and
their met4 supply ring runs north and south, where the met5 straps cross it.
Port 0 has its data, mask and two address pins on the south edge (x = 80 to
530 um of the 683 um 2 KB macro) and its clock, select, write enable and
seven address pins on the lower west edge (y = 40 to 185 um). Port 1 is tied
off; its address pins lie on the east, north and south edges, its select on
the east edge and its clock on the north (2 KB) or east (1 KB) edge.

At this height three 2 KB macros stacked take 1,249.6 um of the 1,370.9 um
core, so the five line-buffer macros cannot share a row, and the macros form
a column against the west core edge and one against the east core edge. The
logic fills the middle region between them, 662.4 um wide (x = 713.2 to
1,375.6 um with the halos). The seventh macro has no room in a column and
stands in the middle region at the north or south edge, as the pair of the
east column's table macro. Every macro stands flush with the core edge
behind it.

West column, line-buffer macros ``u_ram_0`` to ``u_ram_2`` from south to
north (x = 10.1 to 693.2 um): the two upper macros face each other with
their port 0 edges across a channel of 79.3 um (the top one mirrored about
the vertical axis, MY, the middle one turned by 180 degrees, R180, which is
a mirror about both axes and not a turn by 90 degrees), and the bottom one
(R180) faces its own channel of 42 um with port 0. All three are mirrored
about the vertical axis, so that the port 0 pins of the west edge face the
middle region, where the clock pins then stand within 42 um of a channel.

East column (x = 1,395.6 to 2,078.7 um, the table macro 455.3 um wide
against the east edge): line-buffer macros ``u_ram_3`` and ``u_ram_4`` and
table macro ``u_ram_0``, and the second table macro ``u_ram_1`` as its pair
in the middle region, 40 um from it (both halos). The east column keeps its
macros unmirrored about the vertical axis (R0 or MX), so that the west-edge
port 0 pins face the middle region. The table pair faces each other's port
0 clock pins across the 40 um gap, as in the block's east cluster (the pair
table MY or R180).

.. list-table:: Arrangements to be placed (core coordinates in um, die
   origin)
   :header-rows: 1
   :widths: 16 42 42

   * - Part
     - A: tables at the north-east
     - B: tables at the south-east
   * - west column
     - ``u_ram_0`` R180 at y = 10.9, channel 42 um, ``u_ram_1`` R180 at
       y = 469.4, channel 79.3 um, ``u_ram_2`` MY at y = 965.2
     - as A
   * - east column
     - ``u_ram_3`` MX at y = 10.9, channel 42 um, ``u_ram_4`` MX at
       y = 469.4, channel 49.3 um, table ``u_ram_0`` R0 at (1,623.4, 935.3)
     - table ``u_ram_0`` MX at (1,623.4, 10.9), channel 42 um, ``u_ram_3``
       MX at y = 499.3, channel 49.3 um, ``u_ram_4`` R0 at y = 965.2
   * - table pair
     - ``u_table.u_ram_1`` MY at (1,128.1, 935.3), port 0 data facing south
       into the middle region and the east channel
     - ``u_table.u_ram_1`` R180 at (1,128.1, 10.9), port 0 data facing north
   * - channels serving two port 0 edges or more
     - west 79.3 um (two 2 KB), east 49.3 um (one 2 KB, the column's
       table and the east part of the pair's data edge, about 100 wires)
     - west 79.3 um, east 49.3 um (two 2 KB)
   * - channels serving one
     - west 42 um, east 42 um
     - west 42 um, east 42 um (one 1 KB)
   * - link pins (north)
     - 34 in 394.9 um between the west column and the table pair
     - 34 over the middle region's 662.4 um
   * - result, clock, reset and scan pins (south)
     - 106 over the middle region's 662.4 um
     - 106 in 394.9 um between the west column and the table pair

The channel that two port 0 edges face takes the height that the column
leaves over; a channel that one port 0 edge faces gets 42 um, the block's
east channel, which served 110 macro wires there against about 70 here. The
west two-macro channel serves 140 macro wires in 79.3 um, where the block's
west channel served 280 in 72 um. Soft blockages keep the global placer from
the last 40 um of each channel at its mouth on the middle region, and other
logic is held to a density of 0.30 in the channel bodies, as in the block,
because the pin registers and address drivers stand there.

The data flow decides the rest. The link receiver and parser stand under the
link pins, the line-buffer write data run from the parser to both columns,
the pixel fetch, vignetting and convolvers read the line buffer from the
channel mouths, the correlator lanes fill the middle region, the minimum
search and loop controller lie toward the south and the result queue over
the south pins. The table unit's resampler stands beside the table pair. In
A it shares the north with the link receiver and leaves the whole south
edge to the 106 pins and the result queue. In B the tables take the south
corner, the result pins are packed at 3.7 um, and the link pins spread over
the whole middle region. B also cuts the strip along the south edge, where
the minimum search, the loop controller, the result queue and both clock
roots stand, from about 300,000 to 179,000 um2, and its ``clk_core`` pin
lands at x = 909 um, 270 um off the middle of the sinks, which adds about
0.2 ns to the tree. The plan expects A to be better, but both are possible
and both are placed. A is taken if it meets the placement gate. Otherwise
the arrangement with no global route overflow is taken, then the one with
the lower routing demand peak and 99th percentile, then the one with more
setup slack. The pins are fixed with the arrangement taken.

The block's spare cells stay (Spare cells): the same clusters, groups, kinds
and counts, placed by the same query beside the registers that a late change
is most likely to touch. They add about 0.6 points of utilization, which
brings the middle region's density to about 0.58 to 0.60 after repair, the
density at which the block routed.

The port 1 pins: the tied address, select and clock pins of the column
macros face the die edge corridors (west column's east-edge pins are
mirrored to the west, the column's outer edge) or the channels, and the
north pins of the top macros face the north corridor. Each is reached from a
tie cell or the clock tree through a corridor or a channel, as in the block.

Longest wires
~~~~~~~~~~~~~

The block's routed layout (release 1.1, flow extraction, slow corner) gives
the wire delays: a line-buffer read register to the word registers of the
pixel fetch 1,440 um away took 1.83 ns from the clock pin, about 0.8 ns per
mm of buffered wire beyond the launch; a result queue register to its pin
381 um away took 0.74 ns; the lane sums to the first stage of the minimum
search ran up to 306 um, inside 8.5 to 9.3 ns of logic, with 0.93 ns of
slack.

.. list-table:: Longest wires of arrangement A against 12.12 ns
   :header-rows: 1
   :widths: 34 22 44

   * - Wire
     - Length
     - Estimate
   * - read data of ``u_line_buffer.u_ram_0`` (west, south) to the
       farthest convolver input, north-east of the middle region
     - about 1,300 um (Manhattan)
     - about 1.8 ns from register to register, as the block's 1,440 um;
       these paths had 6.8 ns or more of slack in the block. The SRAM's
       read data reach their pin registers in the channel from the falling
       edge, which the block met with 3.4 ns to spare, an estimate, since
       the macros have typical timing only.
   * - lane sums to the minimum search
     - up to 600 um, against 306 um in the block (lanes over 662 x 900 um)
     - about 0.25 ns more wire than in the block, leaving about 0.6 ns of
       the block's 0.93 ns.
   * - ``add_first`` to all 48 lane sums (the block's worst path, +0.41 ns
       at sign-off)
     - the lanes cover about the same area (0.6 mm2) as in the block
     - the broadcast tree keeps its depth; expected within 0.2 ns of the
       block's figure.
   * - result queue to the south pins
     - up to 330 um
     - under 0.7 ns; 3.9 ns of slack in the block.
   * - link pins to the FIFO
     - about 150 um, the receiver under the pins
     - 8.1 ns of slack in the block, unchanged.
   * - parser to the line-buffer write pins of the east column's bottom
       macro
     - about 1,400 um
     - about 1.9 ns of a full period.
   * - reset and test pins (south) to the link receiver's registers
       (north)
     - about 1,300 um
     - about 1.2 ns of repeated wire; the reset release runs through the
       synchronizers, and the link reset order's budget of 11 ns had 3.1 ns
       used in the block.

No wire of the plan needs a register stage, so the RTL stays unchanged
unless a placed or routed report of this derivative shows a path that the
new distances create.

Pins
~~~~

Pins are on met2 tracks, 0.28 x 1.0 um, evenly spaced over the free span of
their edge between the macros' halos and centred on it, in the block's
order: on the south edge ``scan_in[0:16]``, ``res_data[0:31]``,
``res_valid``, ``res_ready``, ``rst_core_n``, ``clk_core``, ``clk_link``,
``rst_link_n``, ``test_mode``, ``scan_en``, ``res_data[32:63]``,
``scan_out[0:16]``; on the north edge ``link_valid``, ``link_data[0:31]``,
``link_ready``. In A the 106 south pins lie at a pitch of 5.98 um over
x = 713.2 to 1,375.6 um and the 34 north pins at 11.04 um over x = 713.2 to
1,108.1 um. In B the south pitch is 3.68 um over x = 713.2 to 1,108.1 um and
the north pitch 18.86 um. A chip's bus routing needs no crossing, since the
order along each edge is the block's.

Power grid
~~~~~~~~~~

The grid is the block's: met1 rails, met4 straps 1.6 um wide at a pitch of
27.14 um over the middle region and channels (they stop at each macro),
met5 straps 1.6 um wide at 27.2 um over the whole block, crossing the
macros and joined to their met4 rings. The chip feeds the block at both ends
of each of its met5 straps, about 50 a net, on the west and east edges,
since the sensor receiver and the CPU bus take the north and south edges.
The straps are 2,089 um long against the block's 3,156 um, and the drop of
a strap fed at both ends grows with the square of its length at the same
power density, so the block's 0.36% (sign-off of release 1.1) gives an
estimate of 0.36% x (2,089 / 3,156)^2 = 0.16%, say under 0.3% with the
denser middle region. Fed at one edge only, the drop would be four times
that. The 3% limit is the block's own, from its feed points at the strap
ends; the chip's grid up to those points is the chip's share.

Clock plan
~~~~~~~~~~

``clk_core`` enters at the centre of the south edge of the middle region
(about x = 1,044 um). As in the block, a ``clkbuf_16`` root stands in the
second row above the pin and a trunk runs north to a second ``clkbuf_16`` on
the core's centre line (y = 696 um), 685 um against the block's 447 um, from
where the builder spreads the branches. The middle region's registers lie
within about 350 um east and west and 690 um north and south of the trunk
buffer. The pin registers at the far ends of the channels (y = 427 to 469
and 886 to 965 um in the west, 427 to 469 and 886 to 935 um in the east)
lie about 1,130 um from it, and the farthest register about 1,810 um from
the root, against about 2,000 um in the strip.

.. list-table:: Clock tree targets of pdaf_3to2, slow corner unless stated
   :header-rows: 1
   :widths: 40 20 40

   * - Figure
     - Target
     - Reason
   * - ``clk_core`` skew over all sinks
     - 0.20 ns (0.10 ns fast)
     - The period is the block's, so the block's share of it; also the
       skew added to the setup uncertainty at placement.
   * - ``clk_core`` port register skew
     - 0.20 ns
     - Comes off the result port's 5.82 ns inside budget.
   * - ``clk_core`` latency
     - at most 3.5 ns (1.3 ns fast)
     - At most 0.35 ns of derate on a path that parts at the trunk. The
       longer trunk (+0.2 ns) against the shorter spread (about 300 um less
       to the farthest sink) gives an estimate of 3.3 ns.
   * - SRAM port 0 clock pins, latest against the mean of all sinks
     - at most +0.05 ns
     - An early SRAM clock gains on the read side, as in the block.
   * - clock gate to its leaves
     - at most 3.0 ns
     - A quarter of the period.
   * - ``clk_link`` skew
     - 0.12 ns (0.06 ns fast)
     - 0.75% of its period.
   * - ``clk_link`` latency
     - at most 2.0 ns (0.8 ns fast) at the latest sink; estimate 1.8 ns
       (0.65 ns fast) at the mean
     - The link registers stand 1,210 to 1,560 um from the south pin
       against about 740 um in the block, whose root at the pin gave
       1.31 ns at the mean of its sinks and 1.37 ns at the latest; about
       0.5 ns more wire and repeaters on the way north, so about 1.9 ns at
       the latest sink. The port paths pay 5% of it, 0.1 ns.

``clk_link`` keeps its root at its pin, with no trunk: in the block a trunk
to the link receiver's centre added 0.5 ns. The tree builder builds the
branches from the ``buf`` cells, as for the speed grade and the low-power
revision, since its ``clkbuf`` trees had twice the estimated skew on the
block's placement.

Placement gate
~~~~~~~~~~~~~~

Arrangements are judged at placement. Each placed arrangement is recorded
with the routing demand (RUDY) and pin density maps of
``flow/congestion_maps.py`` (image features of the kind described in
"Multimodal Chip Physical Design Engineer Assistant", section 3.1.1 Initial
Feature Types), global route overflow and the worst setup path at the slow
corner with scan flops, clock gates, the derates and the uncertainty. The
tree and routing are built only on a placement with no global route
overflow and no negative setup slack at the slow corner on the paths that
sign-off times, with 0.28 ns of skew added to the setup uncertainty and
the test pins bounded by their shift budget. The skew reserved is what the
``buf`` tree of the low-power revision measured on the block's floorplan,
not the 0.20 ns target, which no tree built on this netlist has met. The
placer times clock-gate enables for the tree to come, with the gate's
leaves later than its clock pin. The block gained only about 0.2 ns from
placement to routing, and its planned tree cost 0.55 ns, so a gate of a few
percent of the period would let through a placement that cannot close.

The floorplan check (``scripts/check_floorplan.py``) holds the derivative
to this plan: a die aspect of 1.4 to 1.6 and a die no larger than the
block's; the start utilization worked out from the outline, the union of
the halos and the scan netlist's cell area, at 45% within one row and one
site of rounding; each macro in its column, from south to north and flush
with its core edges, or as the pair 40 um from its neighbour; each
orientation as listed, with the west column mirrored about the vertical
axis and the east column not; every port 0 data edge facing a channel of
at least 42 um or the middle region; no cell in a halo; the pins on their
edges, inside their edge's free span and in the block's order; the routing
layers; and the scan chains.

Placed arrangements
~~~~~~~~~~~~~~~~~~~

Both arrangements were placed with the outline above and the same settings
(``runs/19-pdaf-3to2.rst``). Both met the placement gate, and both routed
globally with no overflow at placement. A is taken, as the selection rule
gives, and also because its clock is centred on its sinks and its south
edge is free.

.. list-table:: Placement of the two arrangements, slow corner, 0.28 ns of skew in the setup uncertainty
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - A (tables north-east)
     - B (tables south-east)
   * - worst setup slack
     - +0.389 ns (lane 17 sum)
     - +0.427 ns (``link_up`` crossing bound; +0.465 ns on ``clk_core``)
   * - global route overflow at placement (first routes, final)
     - 5,435 tracks, none
     - 3,943 tracks, none
   * - routing demand peak, 99th percentile
     - 0.582 of the tracks at (1,025, 885) um, 0.319
     - 0.510 at (915, 455) um, 0.344
   * - pin density peak, 99th percentile
     - 57 pins per 100 um2 at (1,265, 185) um, 37
     - 57 at (805, 185) um, 37
   * - global route wire length at placement
     - 2.33 m
     - 2.32 m

On A the tree and global route then overflowed by one track at (1,442,
904) um, 47 um inside the mouth of the east channel, which opens beneath
the pair table. The channel mouths are therefore kept free for 60 um
(``CHANNEL_MOUTH``) in place of the block's 40 um. With that change A
placed at +0.461 ns, routed globally with no overflow after the tree, and
routed with no violation. The pictures below are of that placement, whose
pin density peaks at 56 pins per 100 um2 at (1,225, 95) um with a 99th
percentile of 38.

.. image:: images/placed_pdaf_3to2.png
   :alt: Placed pdaf_3to2, arrangement A

.. image:: images/routing_demand_pdaf_3to2.png
   :alt: Routing demand of the placed pdaf_3to2

.. image:: images/pin_density_pdaf_3to2.png
   :alt: Pin density of the placed pdaf_3to2

The placement follows the data flow. The link receiver's registers lie
under the north pins (mean place (981, 1,336) um), the configuration
registers in the north-west of the middle region (891, 1,108), the table
unit below the pair table (1,233, 797), the convolver in the middle (1,191,
584), and the lanes, the minimum search and the result queue in the south
(985, 269), (999, 285) and (1,020, 368). On A the demand peaks at 0.574 of
the tracks at (1,025, 905) um, between the packet parser and the 32
configuration window gates (mean place (1,009, 1,015) um), where the west
two-macro channel opens on the middle region, and it is high again where the
lane sums meet the minimum search in the south. The channels themselves stay
under 0.35 of the tracks.

