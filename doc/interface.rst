Interface
=========

The correlator receives A and B pupil line images and configuration over the
sensor link, and returns one 64-bit result word per enabled autofocus window
to the lens-control CPU. This document gives everything that can be seen at
the ports: the link beats and packets, the register map, the result word and
how each of its fields is computed, back-pressure, resets, and the outcome
wherever two requests meet on one resource.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 12 56

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk_core``
     - in
     - 1
     -
     - Core clock, 82.5 MHz (12.12 ns).
   * - ``clk_link``
     - in
     - 1
     -
     - Sensor-link clock, 62.5 MHz (16.0 ns), asynchronous to ``clk_core``.
   * - ``rst_core_n``
     - in
     - 1
     - async
     - Core reset, active low.
   * - ``rst_link_n``
     - in
     - 1
     - async
     - Link reset, active low.
   * - ``link_valid``
     - in
     - 1
     - ``clk_link``
     - A beat is offered on ``link_data``.
   * - ``link_data``
     - in
     - 32
     - ``clk_link``
     - Link beat.
   * - ``link_ready``
     - out
     - 1
     - ``clk_link``
     - The block takes the offered beat.
   * - ``res_valid``
     - out
     - 1
     - ``clk_core``
     - A result word is offered on ``res_data``.
   * - ``res_data``
     - out
     - 64
     - ``clk_core``
     - Result word.
   * - ``res_ready``
     - in
     - 1
     - ``clk_core``
     - The CPU takes the offered result word.
   * - ``test_mode``
     - in
     - 1
     - static
     - 0 in operation. 1 bypasses the reset synchronizers for scan test.
   * - ``scan_en``
     - in
     - 1
     - static
     - 0 in operation. 1 shifts the scan chains and opens every clock gate.
   * - ``scan_in``
     - in
     - 17
     - scan
     - Scan chain inputs. Chains 0 to 15 hold ``clk_core`` flops, chain 16
       holds ``clk_link`` flops.
   * - ``scan_out``
     - out
     - 17
     - scan
     - Scan chain outputs.

A beat is transferred at each rising edge of ``clk_link`` at which both
``link_valid`` and ``link_ready`` are high. A result word is transferred at
each rising edge of ``clk_core`` at which both ``res_valid`` and
``res_ready`` are high. Once ``res_valid`` is high, it stays high and
``res_data`` stays unchanged until the word is transferred. The sender may
lower ``link_valid`` or change ``link_data`` at any edge at which no beat is
transferred. Except as given under Acceptance rate, ``link_ready`` can fall
at any edge, and the sender must not rely on it staying high.

In operation ``test_mode`` and ``scan_en`` are tied to 0. Scan shift holds
both at 1 and clocks ``clk_core`` and ``clk_link`` at 25 MHz.

Link beats
----------

Bits 31:30 of every beat give its kind, so that the parser can find the next
header after a damaged packet.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits 31:30
     - Kind
     - Use
   * - ``11``
     - header
     - Starts a packet. Bits 29:26 give the packet type.
   * - ``00``
     - data
     - Payload of a line or table-load packet.
   * - ``01``, ``10``
     - reserved
     - Never sent. Such a beat makes the packet in progress malformed.

Header fields that a packet type does not use are ignored, and so are bits
29:24 of table-load data beats.

.. list-table:: Packet types
   :header-rows: 1
   :widths: 10 18 32 40

   * - Type
     - Packet
     - Header fields
     - Data beats
   * - 1
     - frame start
     - 3:0 frame tag
     - none
   * - 2
     - frame end
     -
     - none
   * - 3
     - register write
     - 23:16 address, 15:0 data
     - none
   * - 4
     - line
     - 3:0 window, 4 pupil (0 is A, 1 is B)
     - exactly 40, three pixels each
   * - 5
     - table load
     -
     - exactly 342, three samples each

A pixel data beat carries pixels 3j, 3j + 1 and 3j + 2 of the line in bits
9:0, 19:10 and 29:20, where j is the beat's position in the packet (0 to 39).
Pixels are unsigned 10-bit values, and a line has 120 of them.

A table-load data beat carries table bytes 3j, 3j + 1 and 3j + 2 in bits 7:0,
15:8 and 23:16. The last beat (j = 341) carries byte 1023 in bits 7:0, and
its bits 23:8 are ignored. Byte n of the table is sample n mod 32 of pupil
(n div 32) mod 2 in image-height zone n div 64. Samples are unsigned 8-bit
values of the pupil's line-spread function.

Packet rules
~~~~~~~~~~~~

A frame start, frame end or register write is complete at its header. A
line or table load is complete at its last data beat. A header that arrives
before then cuts the packet off, and is then taken as the start of the next
packet.

The following packets are malformed and are dropped: a packet of an unknown
type, a packet that contains a reserved beat, a line or table load that is
cut off, a data beat outside a packet, a second line for the same window and
pupil in one frame, and a register write that follows a line packet of the
same frame. A malformed packet that arrives while a frame is open is recorded for
that frame. A window's packet-dropped status bit is set when such a packet
was dropped before both of the window's lines were present, or, for a window
with a missing line, before its frame ended. The order of beats on the link
decides this, not the time at which the window is processed. A packet that
is cut off is dropped when the beat that cuts it off arrives. A data or reserved beat outside a packet is
discarded with the beats after it up to the next header.

A line header counts as a line packet of its frame for the register-write
rule even when the line is then dropped. A line that was cut off is not
present, so the same window and pupil can be sent again in that frame.

Acceptance rate
~~~~~~~~~~~~~~~

The parser takes beats from the receive FIFO in order, at most one per
``clk_core`` cycle. A beat takes the number of ``clk_core`` cycles given
below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Beat
     - ``clk_core`` cycles
   * - Line data beat
     - 1
   * - Table-load data beat
     - 3, and 1 for the last beat of the load
   * - Frame-start header
     - 1, and 2 when it ends an open frame
   * - Any other beat, including a reserved beat that cuts off a packet
     - 1

A header that cuts off a line or a table load takes one cycle more. A beat
that reaches the parser in the cycle after a line data beat, or after the
last data beat of a table load, takes one cycle more, unless it is the next
data beat of the same line. While a line write waits (see Back-pressure),
the beat after it waits as well. A frame-start or table-load header waits as
given under Frames and Tables; a table-load header waits at least one cycle
when it reaches the parser in the cycle after a frame ends.

The receive FIFO holds 8 beats, which covers the round trip of its pointers
between the two clocks. When the parser has taken every beat sent before,
and the sender then offers one beat per ``clk_link`` cycle, each beat is
taken at the first edge at which it is offered, with ``link_ready`` high,
for as long as every beat offered takes the parser one ``clk_core`` cycle.
A run of line or table-load headers, each cut off at once by a reserved
beat, is taken at this rate.

Frames
------

A frame is sent as a frame-start packet, its register writes, the line
packets of its enabled windows in any order, and a frame-end packet. Table
loads may come anywhere between packets.

The block holds two frames in its line buffer, one in each of two banks.
Frames take the banks in turn, starting with bank 0 after a core reset, and
a frame keeps its bank from its frame-start packet until it leaves the
block (below).

Frame start
   If a frame is open, it is first ended as by a frame-end packet. The
   packet then waits until the next bank is free, and holds every packet
   behind it while it waits. A link reset drops a frame-start packet that
   is waiting. It then opens the frame in that bank: the
   frame's register set is loaded with a copy of the previous frame's set,
   the frame tag is recorded, no line is present, and the frame is bound to
   the current table.
Register write
   Writes the open frame's register set. With no frame open, the packet is
   dropped.
Line
   Stores the line in the open frame's bank. The line counts as present
   once its 40th beat has arrived. With no frame open, the packet is
   dropped.
Frame end
   Ends the open frame. With no frame open, the packet is dropped.

Registers therefore keep their values from frame to frame until they are
written. A register write with no frame open, and the packets dropped after
a reset (see Resets), do not set any status bit.

Windows are processed in ascending order, one at a time, and frames in the
order of their frame-start packets. A disabled window is skipped and gives
no result word. An enabled window's turn comes when the previous enabled
window of its frame has finished and either both of its lines are present
or its frame has ended. Processing starts only when the window's frame is
the oldest frame in the block. At its turn:

- If a line is missing, the window's result has the missing-data status and
  the window is not processed.
- If the frame is bound to no complete table, the result has the
  table-error status and the window is not processed.
- Otherwise the window is processed as described in Result computation.

Both status bits are set when both conditions hold. A window that is not
processed gives zero in its shift, defocus and minimum-SAD fields.

Frames leave the block in the order of their frame-start packets. A frame
leaves, and frees its bank and its table store, once it has ended, all its
enabled windows have finished and every older frame has left.

Tables
------

The block has two table stores. Each holds one complete table and is either
valid or not. One of them is the current table. After a core reset neither
is valid and store 0 is current. A store is bound while a frame in the block
is bound to it, whether the store is valid or not. A window has finished
once its result word is in the result queue, so a load sent before the CPU
has taken the last word of an ended frame may find that frame's store bound
or free.

A table load writes the store that is not current, if that store is not
bound. Otherwise it writes the current store, if that one is not bound.
While both stores are bound, the load waits, and holds every packet behind
it. A link reset drops a waiting load, and no store changes. In the cycle
after a frame ends, by a frame-end or frame-start packet or a link reset,
both stores count as bound, so a load right behind the end waits one cycle
and then finds the frame's store free if the frame has left. The store that a load writes is not valid from the load's header on.
A complete load makes its store valid and current. A load that is cut off,
by a header, a reserved beat or a reset, leaves its store not valid.

Each frame uses the table that was current at its frame-start packet, for
all its windows, so a load serves the frames whose start packets follow it.
A load that overwrites the current store makes the following frames report
table errors if it is cut off.

Registers
---------

Addresses are 8 bits. Each frame has its own register set, written only by
register-write packets of that frame. Writes to addresses not listed, and to
unlisted bits, have no effect. ``w`` is the window number, 0 to 15.

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 14 46

   * - Address
     - Name
     - Bits
     - Reset
     - Description
   * - 0x00 + w
     - ``WIN_CTRL``
     - 0
     - 0
     - Window enable.
   * -
     -
     - 7:4
     - 0
     - Image-height zone of the window's table entries.
   * - 0x10 + w
     - ``WIN_GAIN_A``
     - 11:0
     - 1024
     - Vignetting gain of pupil A at pixel 0, 1024 is 1.0.
   * - 0x20 + w
     - ``WIN_GAIN_B``
     - 11:0
     - 1024
     - Vignetting gain of pupil B at pixel 0.
   * - 0x30 + w
     - ``WIN_SLOPE``
     - 7:0
     - 0
     - Gain slope of pupil A, signed, in 1/64 gain steps per pixel.
   * -
     -
     - 15:8
     - 0
     - Gain slope of pupil B, signed.
   * - 0x40
     - ``DEFOCUS_GAIN``
     - 15:0
     - 256
     - Defocus per shift, unsigned.
   * - 0x41
     - ``SETTLE_LIMIT``
     - 7:0
     - 16
     - Largest shift change, in 1/256 pixel, that counts as settled.
   * - 0x42
     - ``START_WIDTH``
     - 11:0
     - 256
     - Width of the line-spread function for the first iteration, in 1/16
       pixel.
   * - 0x43
     - reserved
     -
     -
     - Reserved for an iteration limit. Writes have no effect.

Result word
-----------

.. list-table::
   :header-rows: 1
   :widths: 14 24 62

   * - Bits
     - Field
     - Description
   * - 63:60
     - frame tag
     - The tag of the window's frame-start packet.
   * - 59:56
     - window
     - Window number.
   * - 55:44
     - status
     - See below.
   * - 43:30
     - shift
     - Signed, in 1/256 pixel.
   * - 29:17
     - defocus
     - Signed.
   * - 16:0
     - minimum SAD
     - Unsigned, 131071 when the sum is larger.

.. list-table:: Status bits
   :header-rows: 1
   :widths: 14 24 62

   * - Bit
     - Name
     - Set when
   * - 44
     - missing data
     - A line of the window was not present when its frame ended.
   * - 45
     - table error
     - The frame was bound to no complete table.
   * - 46
     - low confidence
     - The last iteration's minimum was at an outermost shift.
   * - 47
     - not settled
     - The shift had not settled after four iterations.
   * - 48
     - packet dropped
     - A malformed packet of the frame was dropped before the window's lines
       were present (see Packet rules).
   * - 49
     - reserved
     - Reserved for an out-of-range flag, 0.
   * - 52:50
     - reserved
     - Reserved for an iteration count, 0.
   * - 55:53
     - reserved
     - 0.

Result words leave in the order in which their windows are processed.

Result computation
------------------

All arithmetic is on integers. ``>>`` is a shift toward minus infinity,
``clamp(x, lo, hi)`` limits x to the range, and division truncates toward
zero. The window's register fields are those of its frame's register set.

Vignetting
~~~~~~~~~~

For pixel x (0 to 119) of pupil P with gain G0 and slope D::

   g(x) = clamp(G0 + ((D * x) >> 6), 0, 4095)
   v(x) = min(1023, (p(x) * g(x)) >> 10)

Taps
~~~~

Each iteration uses 8 taps for each pupil, taken from the 32 samples
S(0) to S(31) of that pupil in the window's zone of the frame's table, with
S(j) = 0 for j below 0 or above 31. With a width ``a``::

   step   = 131072 / a
   pos(k) = 4096 + (((2k - 7) * step) >> 1)      for k = 0 to 7
   i(k)   = pos(k) >> 8
   f(k)   = pos(k) - 256 * i(k)
   tap(k) = (S(i) * (256 - f) + S(i + 1) * f) >> 8

The first iteration uses a = clamp(``START_WIDTH``, 32, 4095). Each later
iteration uses a = clamp(\|d\|, 32, 4095), where d is the defocus of the
iteration before.

Convolution
~~~~~~~~~~~

A is filtered with B's taps and B with A's taps, for t = 0 to 112::

   A'(t) = (sum over k of tapB(k) * vA(t + k)) >> 10
   B'(t) = (sum over k of tapA(k) * vB(t + k)) >> 10

Correlation
~~~~~~~~~~~

For each of 48 shifts s = 23 - k, k = 0 to 47::

   SAD(k) = sum over i = 24 to 89 of |A'(i) - B'(i + s)|

The minimum is at the smallest k whose SAD is the least.

Fit and defocus
~~~~~~~~~~~~~~~

With the minimum at k, and its sums ``L = SAD(k + 1)``, ``M = SAD(k)`` and
``R = SAD(k - 1)``::

   den   = L + R - 2 * M
   delta = (L - R) * 128 / den
   shift = (23 - k) * 256 + delta
   d     = clamp((shift * DEFOCUS_GAIN) >> 12, -4095, 4095)

When k is 0 or 47, delta is 0 and the low-confidence bit is set. For every
other k, R is larger than M because ties go to the lower lane, and L is not
smaller than M, so den is positive and delta lies between -128 and 128.

Iterations
~~~~~~~~~~

A window runs at least two iterations and at most four. After iteration n,
for n of 2 or more, the shift has settled when the absolute difference
between the shifts of iterations n and n - 1 is at most ``SETTLE_LIMIT``.
The window stops when the shift has settled or after the fourth iteration,
and its result holds the shift, defocus d, minimum SAD (M) and
low-confidence bit of its last iteration. The not-settled bit is set when
the fourth iteration ends unsettled.

Throughput
----------

Processing time is counted at the result port, with ``res_ready`` held
high: from the result word of one window to that of the next enabled window
of the same frame, when both lines of the next window are present before the
first word leaves. A window of two iterations takes 379 core cycles by that
count, and each further iteration adds 153: 532 cycles for three and 685
for four. Divided by its iterations, a window therefore takes at most 190
cycles an iteration (379 / 2, rounded up), within the limit of 230 for one
iteration of one window. The rate at which the link takes beats is given
under Acceptance rate.

Back-pressure
-------------

Outside resets, ``link_ready`` falls only when the receive FIFO fills. The
FIFO fills when the parser takes beats more slowly than the sender offers
them (see Acceptance rate). This happens during a table load offered at one
beat per ``clk_link`` cycle, when a frame-start packet or a table load waits
(see Frames and Tables), and when line writes wait for the line buffer. A
line write waits while the line buffer reads the same memory for
processing, because processing reads keep their schedule.

The block holds up to four result words. While they wait for ``res_ready``,
processing stops before the next window's result, so banks stay bound and
frame-start packets wait in turn.

Resets
------

Both resets are asserted asynchronously and released synchronously to each
clock. Each must stay low for at least 8 cycles of ``clk_link`` with both
clocks running. ``link_ready`` is low while either reset is low, and rises
only when both sides of the receive FIFO are out of reset. The first beat
offered when it rises is taken.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - State
     - Link reset alone
     - Core reset
   * - Receive FIFO
     - Emptied.
     - Emptied.
   * - Parser
     - Drops the packet in progress and ends the open frame as a
       frame-end packet would. The reset counts as a dropped packet of that
       frame.
     - Cleared.
   * - Packets after the reset
     - Line, register-write and frame-end packets are dropped until the
       next frame-start packet. Table loads are taken.
     - As for a link reset.
   * - Register sets
     - Kept.
     - Reset values.
   * - Tables
     - Kept. A load in progress is cut off.
     - Neither valid, store 0 current.
   * - Frames and lines
     - Kept. Frames already in the block are processed.
     - Discarded. The next frame uses bank 0.
   * - Result words
     - Kept.
     - Discarded. ``res_valid`` is low while ``rst_core_n`` is low.

``link_ready`` rises at most 7 ``clk_link`` cycles after the later reset pin
rises: the core side's reset synchronizer and its up flag take three
``clk_core`` cycles, less than three ``clk_link`` cycles, the flag's
two-stage synchronizer and the ``link_ready`` register three more, and one
cycle is allowed for a synchronizer stage that resolves late. After a link
reset alone it rises after 5. Result words kept over a link reset can be
transferred throughout it.
