First routed layout
===================

Run route-1 took the cts-1 database through the flow's global routing (with its timing repair), detailed
routing and the finishing step. It is the first routed layout of the block, on the stock clock tree, so
it is not the design to sign off; it shows how far routing and timing are from closure. The figures are
the flow's own (OpenROAD with its RC extraction rules, both corners in one session), not sign-off's.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - global routing overflow
     - 0 (Metal2 59.8%, Metal3 59.8%, Metal4 17.8%, Metal5 12.4% of the resources)
   * - global routing wire length
     - 5.20 m
   * - detailed routing violations
     - 0 after the last iteration (33 minutes on 8 threads)
   * - setup worst slack, slow corner
     - +0.15 ns, TNS 0
   * - hold worst slack
     - -0.10 ns, slow corner, ``u_refresh.spa_wdata[0]`` into ``u_spectrum_a`` ``A_DIN``
   * - slew over the limit
     - 3 pins, worst ``u_tap_a.u_macro/A_ADDR[1]`` 0.64 ns against 0.60 ns
   * - capacitance over the limit
     - 3 SRAM outputs, worst ``u_tap_b.u_macro/A_DOUT[2]`` 0.08 pF against 0.06 pF
   * - fanout over 8
     - 13 drivers, up to 13 loads (``u_config.pat_wr_data``)
   * - static IR drop (the flow's estimate)
     - 3.95% on VDD and 4.47% on VSS, against 3%
   * - cells after routing
     - 225,909 instances including fill, 2.75 mm2

The hold miss is the SRAM input hold of review finding B2: the spectrum bank's clock sits 2.67 ns down
the gated branch of the stock tree, later than its launching register, so the 0.84 ns of macro hold is
not covered. The planned tree, with each SRAM clock pin on the leaf of its own registers, is the fix for
this and for the history read path of cts-1. The fanout misses need a fanout limit of 8 in the repair
settings. The drop is over the limit on both rails with core straps on TopMetal1 only; the core has no
Metal5 straps (floorplan notes, section Power grid), so the grid pitch is the first thing to revisit.

Not run on this layout: the sign-off checks themselves (timing with sign-off's extraction, DRC, LVS,
antennas, power and drop on a workload), the scan shift simulation, and the clock tree check.

Sign-off checks on route-1
--------------------------

``signoff run`` was then run on the route-1 database with a copy of the configuration that points at
it, for the groups that need no GDS (``--only corners,parasitics,slack,clocks,electrical,placement,macros,grid``).
Its verdict was SIGNOFF FAIL on slack and electrical; placement, parasitics, corners, grid, macros and
clocks passed. Its lines::

    fail setup/func/slow_1p08V_125C: -0.002036 ns, u_config.cfg_enable[1]$_DFFE_PN0P_/Q to u_sched.wait_ref$_DFF_PN0_/D; 1 of 13781 endpoints miss
    fail hold/func/slow_1p08V_125C: -0.048798 ns, u_refresh.spa_wdata[0]$_DFF_P_/Q to u_spectrum_a.u_macro/A_DIN[0]; 3 of 13780 endpoints miss
    fail hold/func/fast_1p32V_m40C: -0.071339 ns, u_refresh.spb_wdata[21]$_DFF_P_/Q to u_spectrum_b.u_macro/A_DIN[21]; 30 of 13780 endpoints miss
    fail slew/func/slow_1p08V_125C: 5 pins over; worst u_tap_a.u_macro/A_ADDR[1] 0.7099 ns (at most 0.5952)
    fail capacitance/func/slow_1p08V_125C: 8 pins over; worst u_tap_b.u_macro/A_DOUT[2] 87.63 fF (at most 64)
    figures: die_area_um2=2.8486e+06 cell_area_um2=1.2609e+06 setup_slack_ns=-0.002036 hold_slack_ns=-0.071339

The shift mode shows the same hold misses. Routing, antennas, power, drop, DRC and LVS were not run.
