Design review
=============

The plan was reviewed before design work by reading it against the
requirements and working concrete cases through it. A second reading added
cases 13 to 18. Each row gives the failing case, its severity, the fix made
to the specification, and the bench run or layout run that covers it. Bench
runs are named by their ``+test`` plusarg.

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
