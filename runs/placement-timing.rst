Placed timing of the first full netlists
========================================

Three placements of the whole design on the planned floorplan, each timed at the slow corner in the
``func`` mode with ``scripts/placed_timing.tcl`` (slow Liberty of cells and SRAMs, the project's SDC with
5% derates and 0.25 ns setup uncertainty, ideal clocks, placement parasitics).

Run place-1: the estimate lookup
--------------------------------

The first placement met timing everywhere but on the receive path. Its worst paths all ran from the
receive port register through the estimate lookup, the subtraction and the saturation into the subtract
stage::

    Startpoint: u_rx_path.cw_tag[1]$_DFF_PN0_
    Endpoint: u_rx_path.sub_i[0]$_DFF_P_
       7    0.101    0.643    0.546    1.265 ^ place24635/X (sg13g2_buf_1)
       1    0.077    1.390    1.250    4.619 v _241250_/Y (sg13g2_nand4_1)
                                       8.208   data arrival time
                                      -0.589   slack (VIOLATED)

The lookup selected the ensemble's 22-bit group counter by the sample's tag, compared it with the
slot's group, and only then chose the estimate, so the tag register drove a long chain. The
subtraction moved behind the lookup: stage P now registers the sample and its estimate, and the subtraction
and saturation run ahead of the output register. The latency stays at two edges.

Run place-1 also showed the reset failing its bound in the ``shift`` mode by 8.76 ns, because the SDC gave
``rst_n`` an input delay of 30% of the 40 ns period on top of its 8 ns bound. An asynchronous input needs
no input delay, so the SDC now gives ``rst_n`` only the bound; the shift mode then met with 3.24 ns.

Run place-2: the lookup alone
-----------------------------

With the subtraction moved, the lookup alone still failed at the resizing step, by 2.14 ns, with a
different mapping of the same cone (a ``sg13g2_nor2_1`` driving six loads at 1.2 ns of slew). The tag still
selected the group counter before the compare. The estimate buffer now matches each ensemble's current
slot and entry from that ensemble's own counters, which are registers, and the sample's tag only selects
among the three answers.

Other paths of place-2, worst at each unit's registers:

.. list-table::
   :header-rows: 1

   * - unit
     - worst slack (ns)
     - path
   * - history capture (review finding O7)
     - +0.548
     - ``u_history.u_macro/B_DOUT[23]`` to ``u_window.capture[23]``, ideal clocks
   * - lanes
     - +0.818
     - lane bias into the accumulator
   * - scheduler
     - +0.371
     - receive position into ``cand_ready``
   * - tap read path
     - +0.802
     - group tag into the flip point
   * - refresh engine
     - -0.507
     - spectrum capture register into the tap update ring
   * - reference input
     - -0.331
     - pending tag into the next index

Run place-3 is the placement with both fixes; its figures are in the run table.

Run place-3: both fixes
-----------------------

With the estimate lookup restructured, the placed design meets setup at the slow corner with ideal
clocks in both modes.

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - ``func`` worst slack (ns)
     - ``func`` TNS (ns)
     - ``shift`` worst slack (ns)
   * - place-1
     - detailed placement
     - -0.589
     - -13.15
     - -8.760, then +3.240 with the reset bound fixed
   * - place-2
     - resizing after global placement
     - -2.140
     - -41.22
     - not timed
   * - place-3
     - resizing after global placement
     - +0.059
     - 0
     - not timed
   * - place-3
     - detailed placement
     - +0.198
     - 0
     - +3.680

The paths that the plan and its review single out, in place-3 after detailed placement::

    history read (O7)    u_history.u_macro/B_DOUT[23] -> u_window.capture[23]     7.25 of 7.73 ns   +0.47
    advance copies       u_sched.adv_window, u_sched.adv_tap (D pins)             7.34 of 7.69 ns   +0.35
                         from adv_window: u_sched.started_group[9]                                  +2.13
                         from adv_tap: u_tap_read.flip_point[29]                                    +3.58
    tap word             u_tap_read.tap_word[3] (D)                                                 +5.61
                         u_tap_read.g_lane_tap[3].tap_copy[24] (D)                                  +5.38
                         tap copies into g_lane[2].u_lane.qq_high[19]                               +0.80
    worst overall        u_ref_in.next_index[47]                                                    +0.20
                         u_refresh.ring[3][5]                                                       +0.30
                         u_sched.wait_ref                                                           +0.31

The tap word crosses the lane area in its own cycle (about 2.1 ns into each per-lane copy), and the
copies reach the lanes' first multiply stage with 0.8 ns to spare. The history read path keeps 0.47 ns
with ideal clocks, against the review's estimate of 0.65 ns at zero skew, so the clock tree must bring
``B_CLK`` no later than the capture registers' clock.

What was not checked here: hold (no clock tree yet), the fast corner, slew and capacitance after repair
(two SRAM data inputs of ``u_tap_b`` are 10 ps over the 0.6 ns slew limit before repair), and routed
parasitics.
