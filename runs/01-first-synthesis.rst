First synthesis
===============

The full RTL at 48 lanes was synthesized at the slow corner with registers
kept by name and the instantiated clock gates kept (``make synth``, commit
``ebb4c7b`` RTL). Synthesis took 6 s on 8 threads.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
   * - ``u_config``
     - 5,391
     - 1,701
   * - ``u_correlator``
     - 7,101
     - 2,172
   * - ``u_min_search``
     - 5,790
     - 963
   * - ``u_convolver``
     - 4,512
     - 693
   * - ``u_table``
     - 2,582
     - 908
   * - ``u_loop``
     - 1,867
     - 235
   * - ``u_vignette``
     - 1,195
     - 214
   * - ``u_result``
     - 937
     - 260
   * - ``u_line_buffer``
     - 784
     - 380
   * - ``u_link_rx``
     - 610
     - 332
   * - ``u_packet``
     - 243
     - 71
   * - reset synchronizers
     - 6
     - 4
   * - total
     - 31,018
     - 7,933

The netlist is flat, so gates without a unit in their name are counted with
the unit that they drive. The plan estimated 40,000 cells and 7,100 flops.
The configuration unit is larger than planned (5,391 against 3,500 cells)
because of the copy of a whole register set at frame start and the 16-way
field multiplexers, and the minimum search (5,790 against 4,000) because the
neighbours of each candidate travel with it through the tree. The
correlator, the loop controller and the table unit came out smaller. The
planned size in the specification is corrected to 31,000 cells before scan,
and about 41,000 after scan, repair and taps.

A trial synthesis at 32 lanes was not run. The two-pass schedule that fewer
lanes would need was not built, because it breaks the 230-cycle iteration
limit, and the correlator stops elaboration for any lane count but 48.

Synthesis estimated that the clock of 12.12 ns is met with 0.14 ns to spare,
and warned that it trades spare time for area.
