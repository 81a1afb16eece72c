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
