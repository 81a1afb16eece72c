First clock tree
================

Run cts-1 built the flow's stock tree on the place-3 database (``make cts`` with the project's
``POST_CTS_TCL``, which reads the SDC again with the tree built and repairs timing). It was run to see how
far the stock tree is from the plan before the planned trunk is written. It is not the plan's tree: the
tree builder puts the six SRAM clock pins on a macro tree of their own, away from their registers.

Figures from ``scripts/placed_timing.tcl`` with TREE=1, one corner at a time, propagated clocks and placement parasitics,
``func`` mode:

.. list-table::
   :header-rows: 1

   * - figure
     - slow corner
     - fast corner
     - limit
   * - setup worst slack
     - -0.049 ns
     - +3.024 ns
     - 0
   * - hold worst slack
     - +0.067 ns
     - +0.052 ns
     - 0
   * - insertion delay, registers
     - 2.60 ns (butterfly registers)
     -
     - 2.7 ns
   * - insertion delay, ``u_history`` ``B_CLK``
     - 3.46 ns rise, 3.64 ns fall
     -
     - 2.7 ns
   * - skew as the timer reports it
     - 0.86 ns (rise)
     -
     - 0.6 ns

The only setup miss is the history's read path, as review finding O7 foresaw::

    u_window.capture[23]$_DFF_P_/D (sg13g2_sdfrbpq_1)   10.65   10.69   -0.05 (VIOLATED)

``B_CLK`` arrives 0.86 ns after the earliest register clock, and the read data leave the macro 6.5 to
6.9 ns after ``B_CLK``. The fix is the plan's: hang each SRAM clock pin on the leaf of its own launching
and capture registers, so that ``B_CLK`` arrives no later than the capture registers, and build the
trunk from the south-east corner so that the insertion delay stays under 2.7 ns. That is the next run.

Not checked in cts-1: routed parasitics, slew at the clock pins, the shift mode, port register arrival
against the mean.
