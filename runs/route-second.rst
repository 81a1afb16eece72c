Second routed layout
====================

Run route-2 is the first full pass of the frozen RTL (commit e31e71e) through the flow: synthesis,
floorplan, placement with the chains kept on one clock net each, the cts-2 clock tree, global and
detailed routing, fill and GDS (``make finish``, 8 threads). ``make signoff`` judged that layout (the
base variant) first; the ECO stage (``make eco``, variant ``eco``) then ran twice on it, and its second
run, eco-2, is the signed layout: ``make signoff`` now runs the ECO stage and judges its variant.

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - step
     - figure
   * - synthesis to detailed placement
     - 20 minutes; 6,760 scan flip-flops in six chains of 851 to 852 (free clock) and two of 825 and
       826 (refresh clock)
   * - clock tree
     - 7 to 8 buffers a path; SRAM clock pins on twins of leaves 28 to 436 um away; 498 hold buffers
   * - global routing
     - no overflow (Metal2 60.7%, Metal3 59.0%, Metal4 18.0%, Metal5 13.2%), 5.24 m of wire
   * - detailed routing
     - 0 violations after 35 minutes; 12 antenna violations repaired and routed again

Sign-off timing on the base layout
----------------------------------

Before the ECO, ``signoff run --only timing`` on the base variant passed setup and hold in both modes at
every corner, and failed one slew item:

.. list-table::
   :header-rows: 1

   * - item
     - worst
     - path or pin
   * - setup, func, slow
     - +0.029 ns
     - ``u_sched.grp_tag[0]`` to ``u_sched.wait_ref``
   * - hold, func, fast
     - +0.023 ns
     - ``u_tap_read.write_data[12]`` to ``u_tap_b`` ``A_DIN[12]``
   * - hold, func, slow
     - +0.154 ns
     - ``u_tap_read.tap_k[5]`` to ``u_tap_a`` ``A_ADDR[5]``
   * - slew, slow
     - 0.670 ns against 0.595 ns
     - ``u_pattern.u_macro/A_DIN[1]``

The clock-tree check (``make clock-tree``) measured, at the slow corner in ``func``:

.. list-table::
   :header-rows: 1

   * - item
     - value
     - limit
   * - insertion delay, latest pin
     - 1.869 ns (``u_refresh.ring[0][13]``)
     - 2.7 ns
   * - insertion delay, earliest pin
     - 1.561 ns
     -
   * - skew over flip-flops and SRAM clock pins
     - 0.309 ns
     - 0.6 ns
   * - port register from the mean arrival
     - 0.152 ns (``u_ref_in.port_q[6]``)
     - 0.3 ns
   * - ``B_CLK`` after the earliest capture register
     - +0.032 ns: missed
     - 0

The tree arrives 0.5 ns earlier on the routed layout than the placement estimate of cts-2 gave. ``B_CLK``
hung directly on a leaf whose parent already drove eight pins, so it came with that leaf, 0.032 ns after
``u_window.capture[23]`` on a neighbouring one. The ECO moves it to a twin of the leaf's parent buffer.
The scan shift simulation passed on the base netlist (chains of 851, 852, 851, 852, 851, 852, 825 and
826), and the four-state reset check passed.

ECO stage
---------

``flow/eco.tcl`` reads the routed database, extracts it, repairs slew, load, setup and hold against the
extracted parasitics, moves ``B_CLK`` onto a twin of its leaf's parent buffer, and routes again. On
route-2 the repair added 5 buffers (one slew, four fanout-over-8 drivers that sign-off had not flagged)
and one hold buffer, so 24 nets changed.

The router could not take the changed nets alone. Read back from the database, it stopped on its own
diagonal patches at the off-grid SRAM and port pins (``DRT-1010``), and with the old wires kept it met
278,000 violations in its first pass (tried on route-1). So the stage destroys every signal wire and
routes all 92,644 nets again from their global routes.

The first run (eco-1) moved ``B_CLK`` before the incremental global routing started, so the twin's net
kept no guide and stayed unrouted; the clock-tree check could not measure it and sign-off was stopped.
The second run (eco-2) moves it after, and fails on any net left without a wire. It routed to 0
violations in 22 minutes, and on its layout:

.. list-table::
   :header-rows: 1

   * - check
     - eco-2
     - route-2 (base)
   * - ``signoff --only timing``: slack, electrical, clocks, sdc, constrained, exceptions
     - all pass: setup +0.138 ns, hold +0.025 ns, no slew, load or fanout item
     - all pass but one slew item
   * - ``signoff --only routing``
     - pass (0 router markers, no open or short)
     - pass
   * - ``B_CLK`` after the earliest capture register, slow / fast / typical
     - -0.155 / -0.070 / -0.100 ns
     - +0.032 / +0.008 / +0.017 ns
   * - insertion delay and skew, slow
     - 1.862 and 0.310 ns
     - 1.869 and 0.309 ns

Each plain run of the stage costs a full detailed route (about 25 minutes on 8 threads).

Sign-off run on route-2
-----------------------

``make signoff SIGNOFF_ARGS=--record`` on route-2 ran the four-state reset check (pass), the scan shift
simulation (pass), the clock-tree check (fails on ``B_CLK`` alone, as above) and then ``signoff run``.
These checks of ``signoff`` passed: lock, design, bench, coverage, size, structure, crossings,
placement, antenna, equiv, grid, macros, parasitics, slack, mutants, corners, constrained, clocks,
exceptions, sdc, gatesim, power, routing, ir (0.05% on VDD, 0.06% on VSS) and lvs. Electrical stayed
open on the one slew item. The DRC deck had run for 115 minutes, with the ECO runs beside it, and had
not finished when the run was stopped, so DRC and the record file were not judged on route-2. On
route-1 the same deck passed in 82 minutes; on eco-2 it took 3 h 3 min (next section).

Sign-off run on eco-2
---------------------

``make signoff SIGNOFF_ARGS=--record`` on eco-2 (commit 6bb6ac8, pending list empty) reused every flow
stage and the ECO stage, since their inputs hashed as before, and then ran:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - four-state reset (``make reset-x``)
     - pass
   * - scan shift (``make scan-shift``)
     - pass: chains of 851, 852, 851, 852, 851, 852, 825 and 826 return the pattern; 6,760 flip-flops
   * - clock tree (``make clock-tree``), worst over corners and modes
     - pass: insertion 1.862 ns, skew 0.310 ns, port register 0.156 ns from the mean, ``B_CLK``
       0.155 ns (slow), 0.070 ns (fast) and 0.100 ns (typical) ahead of its earliest capture register
   * - ``signoff run signoff/fbc.toml --record``
     - **SIGNOFF PASS**: 29 checks passed; frozen, rebuilt, levels, faults and record not applicable

Figures of ``signoff`` on eco-2 (runs/signoff.csv, log in runs/signoff-eco-2.txt):

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - setup, worst
     - +0.138 ns, func, slow: ``u_sched.grp_tag[0]`` to ``u_tap_read.flip_point[50]``
   * - hold, worst
     - +0.025 ns, shift, fast: ``u_refresh.spa_addr[7]`` to ``u_spectrum_a`` ``A_ADDR[7]``
   * - slew, capacitance, fanout
     - no pin over; worst slew ``u_pattern`` ``A_DIN[2]`` 0.566 ns against 0.595 ns (slow)
   * - DRC
     - 0 markers over 862 KLayout rules, the main deck and the kit's extra rules; the SRAMs are black boxes;
       density not checked
   * - LVS, antennas, routing
     - pass
   * - IR drop
     - 0.048% VDD, 0.057% VSS (static, ideal supplies at the TopMetal1 pins)
   * - power
     - 75.1 mW on the bench run ``workload``, func, typical corner (clock 28.0 mW)
   * - areas
     - die 2.849 mm2, core 2.771 mm2, cells 1.259 mm2; 3.82 m of wire

The DRC deck took 10,953 s. Its extra rules run as six KLayout jobs of one thread each; the one that
holds the latch-up rules LU.c and LU.c1 alone took 10,297 s on eco-2, against 1,874 s on route-1's
GDS, and the one with the front-end extra rules 8,406 s against about 4,400 s. Route-1 was filled with
the platform's fill list, which includes decap cells, and route-2 and eco-2 with ``sg13g2_fill_1`` and
``sg13g2_fill_2`` alone; whether the fill is the cause was not tested.

To have a complete verdict in case the deck did not end in time, ``signoff run`` also ran a second
time beside it on the same layout from a configuration that includes signoff/fbc.toml and sets
``decks.extra_rules = false`` (as a release of over 10,000 cells runs the deck). It ended SIGNOFF PASS
with the same figures in 1,415 s of DRC; it is not the recorded run, and runs/signoff.csv was rewritten
by the full run when it ended.

At commit dae5f1d, ``signoff run signoff/fbc.toml --release`` (its own output folder, not recorded) ran
on eco-2 and ended SIGNOFF PASS: 30 checks passed, record among them (every figure within 2% of
runs/signoff.csv); as a release of over 10,000 cells, it left the extra DRC rules out, and the deck
took 1,422 s.
