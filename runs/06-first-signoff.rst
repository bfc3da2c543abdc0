First whole sign-off
====================

The block was rebuilt from the RTL with synthesis holding 0.5 ns of setup in
hand (commit ``80b22b1``), routed in 65 s, and signed off whole with
``signoff run signoff/pdaf.toml --record``. The run took 12 minutes on 8
cores.

The run before it, on the layout of the first route, failed only the power
and drop checks, because the power workload was named without the seed that
the bench run carries, and the record check, because no figures had been
recorded. The workload is now named as the run is, and the supplies are fed
at both ends of the met5 straps.

Lines of the report::

  PASS  slack        45 of 45 items passed
          pass setup/func/ss_100C_1v60: 1.1531 ns (at least 0), u_correlator.add_first$_DFF_PP0_/Q to u_correlator.g_lane[45].u_lane.sum[14]$_DFF_P_/D
          pass hold/func/ff_n40C_1v95: 0.095815 ns (at least 0), scan_in[16] to u_link_reset_sync.stage[0]$_DFF_PN0_/SCD
  PASS  clocks       16 of 16 items passed
          pass slew/func/tt_025C_1v80: 100.94 ps (at most 150), u_min_search.stage_1[453]$_DFF_P_/CLK; 0 of 7933 pins over
          pass port_skew/func/ss_100C_1v60/clk_core: 0.079589 ns (at most 0.5), 0 of 292 port registers over
  PASS  ir           2 of 2 items passed
          pass drop/VGND: 0.3345 % (at most 3), 6.02 mV at _37908_ (1772.61, 32.64)
          pass drop/VPWR: 0.3625 % (at most 3), 6.53 mV at clkbuf_3_0_0__00369_ (1730.52, 29.92)
  PASS  power        4 of 4 items passed
          pass total: 84.78 mW on the run test=workload,seed=11, mode func, corner tt_025C_1v80
  PASS  routing      6 of 6 items passed
          pass rules: 0 violations
  PASS  drc          3 of 3 items passed
          pass deck: ran 236 KLayout rules
  PASS  mutants      2 of 2 items passed
  PASS  coverage     3 of 3 items passed
  SIGNOFF PASS pdaf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup, slow corner, functional
     - +1.153 ns
   * - hold, fast corner
     - +0.096 ns
   * - die
     - 3,156.1 x 927.5 um (2.927 mm2), aspect 3.403
   * - core
     - 3,135.8 x 905.8 um
   * - placed cells
     - 41,694, 0.480 mm2
   * - synthesized cells
     - 31,175
   * - power, typical corner, workload
     - 84.8 mW, of which 50.1 mW in the SRAMs
   * - static drop
     - 0.36% on VPWR, 0.33% on VGND
   * - wire length
     - 1.78 m
   * - router and DRC violations
     - 0 and 0
   * - lines and branches covered
     - 100% and 100%
   * - mutants caught
     - 28 of 30, and 20 of 20 in control logic

The SRAM timing rests on their typical-only views and is an estimate. The
power of the SRAMs is the 3 mW each that the specification models (21 mW)
added to what their Liberty gives for the workload. The drop is static, with
the supplies ideal at the 66 feed points of each rail.

Not judged by this run and checked by the project's own scripts: the scan
shift through every chain, the four-state check, the turnaround and the
floorplan targets. All of them passed on this layout.
