Release 1.2: run route-7
========================

Route-7 is the layout of release 1.2: the frozen RTL (commit e31e71e) with spare cells and metal fill,
built by ``make signoff SIGNOFF_ARGS="--record -j 8" NUM_CORES=8`` from a fresh clone of commit b549b0e
in an empty build folder, from synthesis to the end of sign-off, in one make call. The outline, the
grid, the pin plan and the limits are release 1.1's. The spare cells, the fill and the ECO stage are
described in runs/spares-fill.rst, which also holds route-6, the run that tried them first.

Flow stages
-----------

Synthesis, the placed database, the tree and the routed database came out byte for byte as route-6's
(``cmp`` of ``1_2_yosys.v``, ``3_place.odb``, ``4_cts.odb``, ``5_route.odb`` and the base's
``6_final.odb``), so the global-route and detailed-route figures of route-6 are route-7's: overflow 0 on
every layer, Metal2 to Metal5 at 60.81, 58.81, 18.68 and 14.34%, estimate setup +0.25 ns and hold
+0.14 ns after repair, 0 router violations. Synthesis to the routed base took 1 h 24 min (13:40 to
15:04), the ECO stage 38 minutes to its database and 50 minutes with the finish, the GDS, the fill
and its fill timing.

ECO stage
---------

The stage read the routed base at setup +0.1122 ns and hold +0.0360 ns (func, slow and fast), one
capacitance miss (``u_tap_a`` ``A_DOUT[23]``, as in route-6) and setup -0.0901 ns with the base's fill at
the slow corner. It put a ``sg13g2_buf_4`` at that SRAM output pin (FLW-0977), then ``repair_design``
(12 buffers in 25 nets), setup repair (1 buffer, 2 resized) and hold repair (2 buffers), and rerouted
the 47 nets that the edits changed; the router ended at 0 violations and one antenna diode was added.
One round was enough: after it, no limit was missed in any mode or corner, and with the fill as the
stage reads it func slow setup was +0.1388 ns. The stage's check of the final layout with its own fill
passed, so its second pass did not run.

.. list-table:: ECO stage's final reading against sign-off on route-7 (ns; each column the worst of its kind,
   recovery and removal and the output checks included, as the stage reports it)
   :header-rows: 1

   * - mode, corner
     - stage setup
     - sign-off setup
     - stage hold
     - sign-off hold
   * - func, slow
     - 0.2068
     - 0.2068
     - 0.2985
     - 0.2985
   * - func, typical
     - 2.3660
     - 2.3660
     - 0.1464
     - 0.1464
   * - func, fast
     - 2.9398
     - 2.9398
     - 0.0580
     - 0.0580
   * - shift, slow
     - 3.4237
     - 3.4237
     - 0.2984
     - 0.2984
   * - shift, typical
     - 5.2477
     - 5.2477
     - 0.1463
     - 0.1463
   * - shift, fast
     - 6.2880
     - 6.2880
     - 0.0580
     - 0.0580

Fill and its timing
-------------------

The stage filled the GDS with scripts/metal_fill.py and flow/metal_fill.json (report
``metal_fill.txt`` of the stage):

.. list-table:: Density inside the outline, route-7 (fill script's report)
   :header-rows: 1

   * - layer
     - without fill
     - with fill
     - lowest 800 um window with fill
   * - Metal1
     - 39.07% (no fill)
     - 39.07%
     - 38.60%
   * - Metal2
     - 13.33%
     - 39.32%
     - 38.12%
   * - Metal3
     - 17.61%
     - 37.13%
     - 33.95%
   * - Metal4
     - 11.64%
     - 41.46%
     - 39.59%
   * - Metal5
     - 10.88%
     - 39.93%
     - 36.07%
   * - TopMetal1
     - 10.29%
     - 38.49%
     - no window rule

``make fill-timing`` (inside ``make signoff``) passed: the fill added 11.24% to the nets' capacitance
(592.4 to 659.1 pF at nominal), and no slack went negative.

.. list-table:: Worst slack by endpoint class, func mode, without and with the fill (ns), route-7
   :header-rows: 1

   * - class
     - setup, slow
     - setup with fill
     - hold, fast
     - hold with fill
   * - register to register
     - +0.207
     - +0.032
     - +0.134
     - +0.138
   * - into SRAM
     - +1.971
     - +1.802
     - +0.058
     - +0.0965
   * - SRAM to register
     - +0.594
     - +0.563
     - +1.693
     - +1.694
   * - input to register
     - +1.3265
     - +1.273
     - +0.174
     - +0.197
   * - register to output
     - +1.972
     - +1.859
     - +0.212
     - +0.229
   * - clock gating
     - +4.177
     - +4.000
     - +0.788
     - +0.816
   * - reset recovery and removal
     - +3.123
     - +2.865
     - +0.6125
     - +0.6445

The worst setup path with the fill is ``u_refresh.capture_a[0]`` to ``u_refresh.ring[2][4]`` (+0.331 ns
without, +0.032 ns with), ahead of ``u_config.cfg_enable[1]`` to ``u_sched.wait_ref`` (+0.207 and
+0.035 ns), the path that sets sign-off's setup slack. The worst hold endpoint, ``u_spectrum_b``
``A_DIN[13]`` from ``u_refresh.spb_wdata[13]``, gains 60 ps with the fill (+0.058 to +0.119 ns), and the
worst hold with the fill is ``A_DIN[7]`` of the same SRAM at +0.0965 ns. Register-to-register hold lost
at most 8 ps at one endpoint (slow corner). The fill delays the mean clock arrival at the slow corner by
0.089 ns (1.698 to 1.787 ns) and widens the arrivals' spread from 0.347 to 0.355 ns.

Density with sign-off's own deck
--------------------------------

``signoff run signoff/fbc-density.toml --only drc --out build/signoff/density -j 4`` (the
configuration that includes signoff/fbc.toml and sets ``decks.density``) on route-7's GDS, beside the
sign-off run, took 27 minutes and ended SIGNOFF PARTIAL (not signed off) with ``drc`` open on one rule
only: ``TM2.c`` (TopMetal2 at 0% against 25%), the pending row for the top. Every other rule of the
main deck and the density deck passed. runs/density-route-7.txt holds its log and the density deck's
figures by layer: Activ 39.51%, GatPoly 23.54%, Metal1 39.07%, Metal2 39.32%, Metal3 37.13%, Metal4
41.46%, Metal5 39.93%, TopMetal1 38.49%, TopMetal2 0.00%.

Stricter antenna deck
---------------------

``scripts/strict_antenna.sh`` (what ``make strict-antenna`` runs) on route-7's filled GDS took 34
minutes and passed: the same three gates as route-6, two shapes each, at cumulative ratios of 213.9
(1068.3, 118.0 um), 208.4 (147.9, 122.2 um) and 200.2 (1081.5, 166.9 um) against 200, none over the
220 that may stand, so no diode was added (runs/strict-antenna-route-7.txt).

Sign-off
--------

``make signoff SIGNOFF_ARGS="--record -j 8" NUM_CORES=8`` ended **SIGNOFF PASS**: 28 checks passed, and
``lock``, ``frozen``, ``rebuilt``, ``levels``, ``faults`` and ``record`` were not applicable
(runs/signoff-route-7.txt). The clone had no locked limits beside it, so this run compared neither the
lock nor the 16 figures that it wrote to runs/signoff.csv with their bounds; the release run below
compared both. DRC ran the main deck and the kit's extra rules on the filled GDS (0 markers, 85
minutes), LVS passed with the fill. The own checks passed: reset-x, scan-shift (chains of 825 to 852, the
134 spare flip-flops apart), clock-tree, check-routed, check-floorplan with the spare-cell checks, and
fill-timing.

.. list-table:: Sign-off figures by class, route-7 against route-5 (release 1.1)
   :header-rows: 1

   * - class
     - route-5
     - route-7
   * - setup (worst, slow, func)
     - +0.038 ns, ``u_ref_in.ref_pend_tag[1]`` to ``u_sched.wait_ref``
     - +0.207 ns, ``u_config.cfg_enable[1]`` to ``u_sched.wait_ref``
   * - hold (worst, fast, both modes)
     - +0.0075 ns at ``u_pattern`` ``A_DIN[29]``
     - +0.058 ns at ``u_spectrum_b`` ``A_DIN[13]``
   * - slew, worst (slow)
     - ``u_history`` ``B_ADDR[8]`` 0.393 ns of 0.595
     - ``u_history`` ``B_REN`` 0.427 ns of 0.595
   * - capacitance, worst (slow)
     - ``u_history`` ``B_DOUT[22]`` 62 fF of 64
     - ``u_tap_a`` ``A_DOUT[25]`` 59.0 fF of 64
   * - fanout, largest
     - 7 of 8
     - 8 of 8
   * - DRC (main deck and extra rules)
     - 0 markers, no fill
     - 0 markers with the fill
   * - LVS
     - pass
     - pass with the fill (226,562 instances, 95,342 nets, 112 ports compared)
   * - antennas (sign-off; stricter deck)
     - pass; four gates at 200.7 to 213.9
     - pass; three gates at 200.2 to 213.9
   * - static IR drop
     - ``VDD`` 0.100%, ``VSS`` 0.061%
     - ``VDD`` 0.177% (2.12 mV at ``g_lane[1].u_lane.ii_high[10]``, 1293.7, 129.0 um), ``VSS`` 0.073%
       (0.88 mV at ``clkbuf_leaf_510_clk_regs``, 1180.6, 1250.8 um)
   * - clock insertion and skew (slow)
     - 1.898 ns, 0.344 ns
     - 1.908 ns, 0.347 ns
   * - power (typical, ``workload``)
     - 75.2 mW, 28.1 mW in the clock tree
     - 78.5 mW, 30.4 mW in the clock tree
   * - standard cell area, wire
     - 1.260 mm2, 3.851 m
     - 1.287 mm2, 3.873 m

The ``VDD`` drop rose by three quarters against route-5 while the power rose by 4%. The cause was not
traced; both rails stay far under the 3% limit.


Views
-----

``scripts/write_views.sh`` (what ``make views`` runs) wrote the views of route-7 in 8 sessions, and
``tests/views/run.sh`` (what ``make check-views`` runs) passed against the recorded sign-off report: the
LEF on size, 112 pins and obstructions; the antenna areas of 110 signal pins; the netlists with and
without fill, with the SPEF and SDC, within 1.63 ps of the signed slacks (typical setup, 2.366 ns); the
Liberty of each corner within 20.8 ps (slow, ``rx_i[6]`` hold), 18.2 ps (typical) and 15.9 ps (fast) of
flat timing. The port budgets of the views' SDC count from ``spare_r0c01_dfrbp_1_0``, a spare flip-flop,
as the register nearest the mean clock arrival.


Release run
-----------

``signoff run signoff/fbc.toml --release -j 8 --out build/signoff/release`` in the same clone, with the
locked limits beside it, ended **SIGNOFF PASS** in 45 minutes: 30 checks passed, ``lock`` among them, and
``record`` with its 18 figures within bounds; ``frozen``, ``rebuilt``, ``levels`` and ``faults`` were not
applicable. As a release of over 10,000 cells it ran DRC without the extra rules (runs/signoff-release-1.2.txt).

runs/route-7.png is route-7's routed layout, drawn from the final DEF by scripts/layout_picture.py, so
it shows no metal fill.
