RTL freeze
==========

The RTL is frozen at commit e31e71e, the state that runs place-3, cts-2 and route-2 were built from.
From here on an RTL change needs a reason from a report, a review finding or a failing test, and
coverage runs in CI (``make ci``).

Last changes
------------

The runs after the first synthesis called for two RTL changes, both made before the freeze:

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - reason
   * - 154083c
     - receive path registers the estimate after the lookup and subtracts ahead of the output register
     - placed setup slack of the lookup path -0.589 ns (run place-1)
   * - e31e71e
     - estimate lookup matches each ensemble's slot from its own counters, and the tag only selects
     - placed setup slack -2.14 ns at resizing (run place-2)

The later runs called for none. The setup miss of route-1 (-0.002 ns into ``u_sched.wait_ref``) and its
hold, slew and load misses at the SRAM pins are met by the clock tree and the repair settings of
cts-2, and the scan shift failure of the placed netlist came from the Icarus models, not from the
chains (tests/scan_shift now runs on Verilator and passes on route-1).

Changes after the freeze
------------------------

Four design faults, each shown at the ports by a test that fails on e31e71e, called for RTL changes
after the freeze. They went in together so that the block is laid out once (run route-8), and the RTL
of that layout is the state at commit 9fb5920.

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - reason
   * - 158de39, da8704d
     - the scheduler skips the candidate group at an alignment, so the first group of a just-aligned
       ensemble is the first whose slot frees after the alignment
     - a just-aligned ensemble put three groups ahead of another ensemble's group at D - T = 7, which
       needs 264 cycles against 234 (``startup`` run)
   * - 158de39, da8704d
     - a configuration tap word waits for a cycle without a FIR read of its bank instead of stalling
       the engine, and a TAP_DATA_HI that finds the write register busy is refused
     - tap words at one control word a cycle stalled the engine every other cycle and starved the
       running ensembles (``stalls`` run)
   * - 500390b
     - the refresh multiplies each window point by the conjugate of the direct-path peak, shifted by the
       peak's bit length, on the butterfly's multiplier
     - the step carried the direct path's phase and could point away from the leak (``refresh`` run,
       direct paths at 0, 90, 180 and 270 degrees)
   * - 82e381e
     - the reset synchroniser samples ``rst_n`` at the clock, and every SRAM enable is gated off one
       edge before the registers clear
     - a reset that fell inside an SRAM's setup window moved its pins while it wrote
       (``make sram-reset``)

Outline
-------

At 53% starting utilization and an aspect ratio of 1.5:1 the floorplan of the frozen RTL gives:

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 2062.0 x 1381.4 um, 2.849 mm2
   * - core
     - 2041.9 x 1357.0 um (10 um margin, snapped to the rows), 2.771 mm2
   * - standard cells after scan replacement, ABC buffers removed
     - 1,075,363 um2
   * - SRAM macros (five 416.64 x 118.78 um, one 685.49 x 219.77 um)
     - 398,092 um2
   * - starting utilization
     - 53.2%

The figures are from the floorplan log of run route-2 (``IFP-0100`` to ``IFP-0104``)::

    [INFO IFP-0100] Die BBox:  (  0.000  0.000 ) ( 2062.045 1381.430 ) um
    [INFO IFP-0101] Core BBox: ( 10.080 11.340 ) ( 2052.000 1368.360 ) um
    [INFO IFP-0102] Core area:                      2770926.278 um^2
    [INFO IFP-0103] Total instances area:           1473454.854 um^2
    [INFO IFP-0104] Effective utilization:                0.532
