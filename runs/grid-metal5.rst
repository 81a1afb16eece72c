Core grid on Metal5
===================

Release 1.0 fed the rails from vertical TopMetal1 straps alone and had Metal5 straps only over the
SRAMs, while the requirements put the grid on Metal5 and TopMetal1. Runs route-4 and route-5 add
horizontal Metal5 straps of both nets across the core. The RTL is the frozen one of commit e31e71e and
the outline is unchanged, so synthesis and placement give what they gave route-3. Every run here used
8 threads.

Grid generator probes
---------------------

The grid generator ran alone on route-3's floorplan (after the tap stage) with Metal5 straps added
to the core grid, 75.6 um apart for each net; what it built:

.. list-table::
   :header-rows: 1

   * - Metal5 straps
     - connects
     - result
   * - 2.0 um, over rails of their own net
     - Metal1 to Metal5, Metal5 to TopMetal1, Metal1 to TopMetal1
     - PDN-0179; the 36 rails under the straps have no via above them (PDN-0178 lists them)
   * - 2.0 um, at arbitrary heights
     - Metal5 to TopMetal1, Metal1 to TopMetal1
     - PDN-0179; 36 rails left without a via
   * - 1.4 um, between rails, 0.7 um below the row midlines (route-4)
     - Metal5 to TopMetal1, Metal1 to TopMetal1
     - built; every rail keeps its stacks (4,131 on ``VDD``, 4,125 on ``VSS``, as route-3), and 420 and
       414 TopVia1 arrays join the straps to the TopMetal1 straps; too close to the rail stacks, see below
   * - 1.5 um, placed as route-4
     - the same
     - 834 rail stacks removed for spacing, PDN-0179
   * - 1.4 um, centred on the row midlines (route-5)
     - the same
     - built, with the same stacks and TopVia1 arrays; the closest Metal5 shapes of the two nets are
       0.88 um apart

PDN-0179 ("Unable to repair all channels") is raised after the vias are placed. The generator then
looks for rails with no via above them and tries to add a repair strap over each one, and it stops
where it cannot. A rail under a Metal5 strap has no crossing with it, since both run horizontally, and
the generator places no TopMetal1 stack through the strap either.

Route-4
-------

Route-4 ran from a clean checkout at commit cb5928d. At global routing it was judged against route-3:

.. list-table:: Global routing (the flow's report, before and after repair at the global-route estimate)
   :header-rows: 1

   * - item
     - route-3
     - route-4
   * - overflow
     - none on any layer
     - none on any layer
   * - Metal5 capacity and use
     - 648,062 tracks, 13.30%
     - 619,131 tracks, 14.36%
   * - Metal2, Metal3, Metal4 use
     - 60.54%, 58.82%, 18.03%
     - 60.26%, 58.35%, 18.43%
   * - wire length
     - 5,236,387 um
     - 5,257,224 um
   * - setup WNS before and after repair
     - -0.703 ns, -0.04 ns
     - -0.605 ns, -0.02 ns
   * - hold after repair
     - +0.11 ns
     - +0.12 ns

The straps took 4.5% of Metal5's capacity and cost nothing in timing, so the run went on to detailed
routing. It routed with 0 violations (3.835 m of wire), and the ECO stage found no broken limit
(``setup 0.323 ns, hold 0.076 ns``) and changed no net.

The grid was wrong all the same. The generator's ``-offset`` places a strap's centre, and the script had
given it the strap's lower edge, so every core strap lay 0.7 um below its row midline. Read from the
routed database, each strap then came 0.18 um from the 0.62 um Metal5 pads of the other net's rail
stacks, under the minimum spacing of 0.21 um:

::

    0.180 VDD STRIPE (59.48, 140.35) - (2029.08, 141.75)   VSS DRCFILL (399.69, 139.55) - (403.67, 140.17)

A geometric query found it while the sign-off run of route-4 was in its first checks (reset, scan shift, clock tree and
the floorplan check had passed), and that run was stopped. The grid generator had not reported it, and
neither had ``make check-floorplan``, which now also measures the clearance between the supply nets'
Metal5 shapes. With the strap centred, the closest Metal5 shapes of the two nets are 0.88 um apart.

Route-5
-------

Route-5 ran from a clean checkout at commit b23218b, with the straps centred. Synthesis, floorplan,
placement and clock tree took 3 min 26 s, 47 s, 13 min 19 s and 4 min 14 s.

.. list-table:: Global and detailed routing
   :header-rows: 1

   * - item
     - route-3
     - route-5
   * - Metal5 capacity and use at global routing
     - 648,062 tracks, 13.30%
     - 619,610 tracks, 14.27%; no overflow on any layer
   * - setup WNS at the global-route estimate, before and after repair
     - -0.703 ns, -0.04 ns
     - -0.741 ns, -0.04 ns
   * - hold after repair
     - +0.11 ns
     - +0.12 ns
   * - routing stage (8 threads)
     - 57 min 40 s
     - 63 min 36 s, with a CI run beside it for 20 minutes
   * - router violations, final
     - 0
     - 0
   * - wire
     - 3,818,503 um (Metal5 615,399 um)
     - 3,848,370 um (Metal5 626,944 um)

The ECO stage reported ``0 slew, 0 capacitance, 0 fanout misses, setup 0.209 ns, hold 0.041 ns`` and
changed nothing. The sign-off run that followed failed on setup alone, while the clock tree, reset,
scan-shift and floorplan checks and every other sign-off check so far had passed:

::

    FAIL  slack        38 of 39 items passed, 257 s
            fail setup/func/slow_1p08V_125C: -0.11316 ns (at least 0), u_ref_in.ref_pend_tag[1]$_DFF_PN0_/Q
            to u_sched.wait_ref$_DFF_PN0_/D; 3 of 13781 endpoints miss, by 0.2907 ns in all

The path crosses the scheduler through three weak cells on long nets: an ``o21ai_1`` on 58 fF (0.79 ns),
a ``nor3_2`` on 87 fF (0.80 ns) and an ``a21o_2`` on 136 fF (0.49 ns). In route-3 the same three nets
had 181, 191 and 17 um of half-perimeter, and in route-5 236, 292 and 550 um, so the cells were placed
further apart. The routes follow their pins closely (routed length 1.02, 1.29 and 1.06 times the
half-perimeter), so the grid cost no detour here. The straps take Metal5 tracks from the global router's
estimate, which the placer reads, and the placement came out different, with this path longer.

Such a miss is what the ECO stage is there to repair, but it timed the routed copy 0.32 ns better than
sign-off did (0.209 ns against -0.113 ns), as it had on route-3 (0.467 ns against 0.131 ns). It read
the kit's nominal extraction at both corners, and sign-off scales the capacitance by 1.12 at the slow
corner and by 0.88 at the fast one. The stage now extracts once and writes both scaled files (commit
febe79a). That sign-off run was stopped, and ``make signoff SIGNOFF_ARGS=--record`` ran again in the same
clone, which reused every flow stage and ran the ECO stage again.

The ECO stage then read the layout as sign-off had (``setup -0.113 ns, hold 0.008 ns``) and repaired
it: 11 buffers in 18 nets from the design repair at its margins, 6 cells resized for setup (estimate
+0.027 ns at the end), 5 hold buffers, and one diode. It took the wires off the 104 nets whose pins
changed or moved, and the router put them back with 0 violations, the other nets' wires kept. The
stage took 46 minutes, 37 of them in the repair and routing.

``make signoff SIGNOFF_ARGS=--record`` at commit febe79a, in the same clone, ran the ECO stage first
and began its checks 46 minutes later. Its own checks, the sign-off timing, the gate-level runs, power,
the RTL checks, IR drop and LVS passed, but the session that ran it ended before the routing check and
DRC did, so that run has no verdict.

Sign-off of route-5
-------------------

``make signoff SIGNOFF_ARGS=--record NUM_CORES=8`` ran again in the same clone at commit 6a28de6, whose
changes after febe79a are documents and run records only. Every flow stage and the ECO stage kept their
results (``eco: unchanged inputs, results kept``), and the run took 1 h 28 min, 81 minutes of it in the
DRC deck with the kit's extra rules. It ended **SIGNOFF PASS**: 29 checks passed, frozen, rebuilt,
levels, faults and record not applicable (runs/signoff-route-5.txt).

.. list-table::
   :header-rows: 1

   * - class
     - route-5, ECO variant
     - route-3
   * - reset, scan shift, clock tree, layer plan (``make check-routed``)
     - pass
     - pass (``check-routed`` fails: no core Metal5 straps)
   * - setup, worst
     - +0.038 ns, func, slow: ``u_ref_in.ref_pend_tag[1]`` to ``u_sched.wait_ref``
     - +0.131 ns
   * - hold, worst
     - +0.0075 ns, fast, both modes: ``u_config.pat_wr_data[29]`` to ``u_pattern`` ``A_DIN[29]``
     - +0.073 ns
   * - slew, capacitance, fanout
     - 0 over; worst ``u_history`` ``B_ADDR[8]`` 0.393 ns (0.595), ``B_DOUT[22]`` 62 fF (64), fanout 7 (8)
     - 0 over; worst slew 0.454 ns
   * - clock tree, slow corner
     - insertion 1.898 ns, skew 0.344 ns; ``B_CLK`` 0.073 ns ahead of its capture at the fast corner
     - 1.898 ns, 0.452 ns; 0.069 ns
   * - DRC (main deck and extra rules), LVS, antennas
     - 0 markers, pass, 0 nets
     - 0 markers, pass, 0 nets
   * - IR drop, ``VDD`` and ``VSS``
     - 0.100% (``clkbuf_7_93__f_clk_regs``), 0.061% (``clkbuf_4_14_0_clk_regs``)
     - 0.105%, 0.054%
   * - power, typical corner, bench run ``workload``
     - 75.2 mW, 28.1 mW of it in the clock tree
     - 75.1 mW, 28.0 mW
   * - wire, cells
     - 3,850,669 um (Metal5 625,041 um), 1.260 mm2 of standard cells
     - 3,818,503 um, 1.258 mm2

Both slacks are thin. The setup path is the one that failed before the repair, which ran to a margin
of 0.02 ns. The hold path ends at the pattern SRAM's ``A_DIN[29]`` with 7.5 ps, under the ECO stage's
hold margin of 0.05 ns; the stage's hold repair began at +0.008 ns on ``u_spectrum_b`` ``A_DIN[27]``,
mended five endpoints and ended at +0.055 ns in its own timing, without this one. The cause was not
traced.

``signoff run signoff/fbc.toml -D variant=base --out build/signoff/base`` then ran alone on the same
clone, judging the flow's finish before the ECO stage's repair. It took 1 h 12 min and ended **SIGNOFF FAIL**
on slack alone: setup -0.113 ns on the three endpoints that the ECO stage then repaired; 29 checks
passed, DRC with the extra rules (0 markers), LVS, IR (the same 0.100% and 0.061%) and the record's 18
figures within their bounds among them. Its worst hold was +0.024 ns at ``u_spectrum_b`` ``A_DIN[27]``,
one of the endpoints the ECO stage mended; the pattern SRAM's ``A_DIN[29]``, the ECO variant's worst at
+0.0075 ns, was above that in the base, so the ECO stage's changes cost it at least 16 ps.

The views (``scripts/write_views.sh``, 8 sessions of one thread) and ``tests/views/run.sh`` ran on the
ECO variant while the record run was in its checks. The view check first ran while that run had
emptied its report, so it compared the views with the record of route-3 and failed as it should
(``setup 0.131476 signed, 0.038343 views, MISS``); run again against route-5's report, it passed
(README, section Hand-off views). ``scripts/integration_figures.tcl`` on the ECO variant gave the
figures of doc/integration.rst.

Rebuild from an empty build folder
----------------------------------

The signed runs above reused route-5's stages by content. To show that an empty build folder gives the
same layout, ``make eco NUM_CORES=8`` ran from a fresh clone of commit a3dbe6d (the commit of the
release run) in an empty build folder, beside the release run and CI. It took 2 h 02 min: synthesis to
the GDS with 45 minutes of detailed routing, and the ECO stage, which again read ``setup -0.113 ns, hold
0.008 ns`` and changed the same 104 nets. Its results against those of the signed checkout:

.. list-table::
   :header-rows: 1

   * - file
     - against the signed checkout
   * - ``3_place.odb``, ``4_cts.odb``, ``5_route.odb``, ``6_1_fill.odb`` of ``base``
     - identical
   * - ``6_final.def``, ``6_final.v`` and ``6_final.odb`` of ``base`` and ``eco``
     - identical
   * - ``6_final.gds`` of ``eco``
     - same 9,770,934 records; differs only in the dates of its library and structure headers
   * - ``6_final.spef`` of ``eco``
     - differs only in its ``*DATE`` line

So the layout that ``make signoff --record`` and the release run judged is the one that a clean
checkout builds; the sign-off run itself was not repeated on the fresh build.

.. image:: route-5.png
   :width: 600
   :alt: route-5 routed, before the ECO stage's repair

Route-5 routed, as the flow's finish left it: Metal3 in yellow, Metal4 in green, Metal5 in blue (the
core straps among the signal routes), TopMetal1 in red.
