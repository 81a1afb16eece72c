Runs
====

Each row is one run of the flow on the whole design. WNS and TNS are setup at the slow corner in the
``func`` mode from ``scripts/placed_timing.tcl`` (placement parasitics, ideal clocks), after the clock
tree with propagated clocks, for route-1 the flow's own report after routing, and for route-2, eco-2,
route-3, route-5, route-6, route-7 and route-8 the worst of ``signoff`` over both modes and all corners (with the
fill, the bound of ``make fill-timing`` in brackets).

.. list-table::
   :header-rows: 1

   * - run
     - RTL commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - area
   * - synth-1
     - 511ccb7
     - synthesis
     - not timed
     - not timed
     - none
     - none
     - none
     - 72,986 logic cells, 953,368 um2 before scan
   * - place-1
     - 7c3b733
     - detailed placement
     - -0.589
     - -13.15
     - none
     - none
     - none
     - die 2061.0 x 1380.8 um
   * - place-2
     - 154083c
     - global placement and resizing
     - -2.140
     - -41.22
     - none
     - none
     - none
     - die 2061.0 x 1380.8 um
   * - place-3
     - e31e71e
     - detailed placement
     - +0.198
     - 0
     - none
     - none
     - none
     - die 2061.0 x 1380.8 um, 1,571,224 um2 of cells and macros (57%)

   * - cts-1
     - e31e71e
     - clock tree (stock) and repair
     - -0.049
     - -0.049
     - +0.067 slow, +0.052 fast
     - none
     - none
     - 1,648,958 um2 of cells and macros (60%)

   * - route-1
     - e31e71e
     - detailed routing and finishing (flow figures)
     - +0.15
     - 0
     - -0.10 slow
     - 0
     - 0 (router)
     - 2.75 mm2 of instances with fill

   * - cts-2
     - e31e71e
     - clock tree with SRAM clocks on leaf twins, four steps on place-3
     - +0.109
     - 0
     - +0.213 slow, +0.014 fast
     - none
     - none
     - insertion 1.76 to 2.45 ns (placement parasitics)

   * - route-2
     - e31e71e
     - synthesis to GDS, ``make signoff``
     - +0.029
     - 0
     - +0.023 fast
     - 0
     - deck not finished
     - 2062.0 x 1381.4 um die, 53.2% starting utilization

   * - eco-1
     - e31e71e
     - ECO stage on route-2, all nets rerouted
     - not judged
     - not judged
     - not judged
     - none
     - none
     - the moved ``B_CLK`` net left unrouted; stopped

   * - eco-2
     - e31e71e
     - ECO stage on route-2, all nets rerouted; whole ``make signoff``: SIGNOFF PASS
     - +0.138
     - 0
     - +0.025 fast
     - none
     - 0 (deck with extra rules)
     - 5 buffers and 1 hold buffer added; ``B_CLK`` 0.155 ns ahead of its captures; 75.1 mW

   * - signoff-oom
     - e31e71e
     - ``make signoff`` on route-3 with the earlier ECO script, and ``signoff run -D variant=base`` beside it
     - not judged
     - not judged
     - not judged
     - none
     - not judged
     - both ``signoff`` processes killed by the kernel for memory (about 6.5 GB each, with CI and an ECO
       test running); base had passed 24 checks

   * - route-3
     - e31e71e
     - synthesis to GDS from a clean checkout, ECO stage, whole ``make signoff``: SIGNOFF PASS
     - +0.131
     - 0
     - +0.073 fast
     - 0
     - 0 (deck with extra rules)
     - ECO changed nothing; 107 SRAM input buffers; decap fill; 75.1 mW

   * - release-1.0
     - e31e71e
     - ``signoff run --release`` on route-3 (commit 4ab6b71): SIGNOFF PASS, 30 checks
     - +0.131
     - 0
     - +0.073 fast
     - 0
     - 0 (main deck; a release of this size leaves the extra rules out)
     - record within bounds (18 figures)

   * - route-4
     - e31e71e
     - synthesis to GDS from a clean checkout (commit cb5928d) with core Metal5 straps, ECO stage; sign-off
       started, stopped
     - not judged
     - not judged
     - not judged
     - 0
     - not run
     - straps 0.7 um off their row midlines, 0.18 um from the other net's Metal5 pads (spacing 0.21 um)

   * - route-5
     - e31e71e
     - synthesis to GDS from a clean checkout (commit b23218b), straps centred, ECO stage; ``make signoff``
       at fe708ee: setup failed, run stopped
     - -0.113
     - -0.29
     - passed
     - 0
     - not run (stopped)
     - the ECO stage had timed the layout 0.32 ns better than sign-off and repaired nothing

   * - route-5 with ECO
     - e31e71e
     - route-5's stages reused, ECO stage with sign-off's capacitance scaling (commit febe79a), then
       ``make signoff --record``
     - +0.038
     - 0
     - +0.0075 fast
     - 0
     - not ended (the session ended first)
     - ECO stage: 11 buffers, 6 resized, 5 hold buffers, 104 nets rerouted; own checks and sign-off timing
       pass, and so do gatesim, power, IR (0.100% / 0.061%) and LVS; routing and DRC not ended, no verdict

   * - route-5 signed
     - e31e71e
     - route-5 with ECO, every stage reused; ``make signoff --record`` at 6a28de6: SIGNOFF PASS, 29 checks
     - +0.038
     - 0
     - +0.0075 fast
     - 0
     - 0 (deck with extra rules)
     - the signed layout of release 1.1; IR 0.100% / 0.061%; 75.2 mW; skew 0.344 ns

   * - route-5 base
     - e31e71e
     - ``signoff run -D variant=base`` alone on route-5's finish before the ECO repair
     - -0.113
     - -0.29
     - +0.024 fast
     - 0
     - 0 (deck with extra rules)
     - SIGNOFF FAIL on slack alone; 29 checks pass, record within bounds

   * - release-1.1
     - e31e71e
     - ``signoff run --release`` on route-5 signed (commit a3dbe6d): SIGNOFF PASS, 30 checks
     - +0.038
     - 0
     - +0.0075 fast
     - 0
     - 0 (main deck; a release of this size leaves the extra rules out)
     - record within bounds (18 figures)

   * - route-6
     - e31e71e
     - synthesis to GDS at the flow files of commit 6f43a56 (spare cells, setup margin 0.3 ns, ECO stage
       timed as sign-off with the fill at the slow corner, metal fill in the GDS)
     - +0.207 (+0.034 with the fill)
     - 0
     - +0.058 fast
     - 0
     - 797 filler-rule markers (fill squares of neighbouring tiles at different pitches)
     - ``make signoff``: SIGNOFF FAIL, 27 checks pass, ``drc`` and ``electrical`` fail (``u_tap_a``
       ``A_DOUT[23]`` 66.7 fF against 64 fF, left by the ECO stage); LVS passes with the fill
   * - route-7
     - e31e71e
     - fresh clone of commit b549b0e in an empty build folder, synthesis to sign-off in one
       ``make signoff SIGNOFF_ARGS="--record -j 8" NUM_CORES=8`` (3 h 48 min); stages to routing byte for
       byte as route-6; ECO stage one round, 47 nets rerouted
     - +0.207 (+0.032 with the fill)
     - 0
     - +0.058 fast
     - 0
     - 0 (main deck and extra rules, with the fill); density deck: only ``TM2.c`` open (the top's)
     - SIGNOFF PASS, 28 checks (lock and record not compared: no locked limits beside the clone); own
       checks pass; stricter antenna deck 213.9 at worst; views pass; the layout of release 1.2
   * - route-7 release
     - e31e71e
     - ``signoff run signoff/fbc.toml --release -j 8`` on route-7 (commit b549b0e)
     - +0.207
     - 0
     - +0.058 fast
     - 0
     - 0 (main deck; a release of this size leaves the extra rules out)
     - SIGNOFF PASS, 30 checks, lock compared, record within bounds (18 figures), 45 minutes
   * - route-8
     - 3920ea7
     - fresh clone of commit 3920ea7 in an empty build folder, ``make eco NUM_CORES=12`` (synthesis to
       the finished base 58 minutes, 0 router violations); ECO stage two rounds (45 and 4 nets), its
       second run at abf3cf2; ``make signoff SIGNOFF_ARGS="--record -j 8"`` at 69d3fb9
     - +0.2265 (+0.0033 with the fill)
     - 0
     - +0.1164 fast
     - 0
     - 0 (main deck and extra rules, with the fill); density deck: only ``TM2.c`` open (the top's)
     - SIGNOFF OPEN, 28 checks passed, lock compared, mutants open (``tool:`` row); own checks pass;
       1 h 04 min

Records:

- first-synthesis.rst: the cell count and the choice of four lanes
- placement-timing.rst: the estimate lookup, the reset bound in shift mode, and the paths of place-3
- mutants.rst: the survivors and the tests that caught them
- clock-tree-first.rst: the stock tree, its insertion delay and the late ``B_CLK`` of the history
- route-first.rst: the first routed layout, its hold, slew, fanout and drop misses
- clock-tree-second.rst: the tree of cts-2 and how its SRAM clock pins were placed
- route-second.rst: the first full pass of the frozen RTL, its ECO stage and both sign-off runs
- route-third.rst: the clean-checkout run with the closure fixes in the flow, the ECO stage's
  incremental route, and its sign-off run
- signoff-eco-2.txt: the log of ``make signoff`` on eco-2
- signoff-route-3.txt: the log of ``make signoff`` on route-3, the signed layout of release 1.0
- signoff-release-1.0.txt: the log of ``signoff run --release`` on route-3
- signoff-route-5.txt: the log of ``make signoff`` on route-5, the signed layout of release 1.1, and of
  its base variant
- signoff-release-1.1.txt: the log of ``signoff run --release`` on route-5
- antenna-density-route-5.rst: the stricter antenna deck and the kit's density deck, run by hand on
  route-5's GDS
- grid-metal5.rst: the core Metal5 straps, the grid generator's PDN-0179, route-4's misplaced straps,
  route-5's setup miss and the ECO stage's capacitance scaling; route-5.png is route-5's routed picture
- signoff.csv: the main figures of the last recorded run, written by ``signoff run signoff/fbc.toml --record``
- rtl-freeze.rst: the freeze, its last RTL changes and the outline
- spares-fill.rst: the spare cells, the metal fill and its effect on timing, the ECO stage's hold miss
  on route-5 and its fix, and run route-6
- signoff-route-6.txt: the log of ``make signoff`` on route-6
- route-7.rst: the clean-checkout run of release 1.2: its ECO stage beside sign-off, the fill's timing by
  endpoint class, the density and stricter antenna runs, the sign-off figures by class against route-5,
  the views; route-7.png is its routed picture
- signoff-route-7.txt: excerpt of ``make signoff --record`` on route-7
- density-route-7.txt: ``signoff run signoff/fbc-density.toml --only drc`` on route-7, with the density
  deck's figures by layer
- strict-antenna-route-7.txt: the stricter antenna deck on route-7's GDS
- signoff-release-1.2.txt: the log of ``signoff run --release`` on route-7
- route-8.rst: the layout of the RTL changes after the freeze: the faults and their tests, the ECO
  stage's slew sizing, the fill's timing by endpoint class, the density and stricter antenna runs and
  the sign-off figures against route-7; route-8.png is its routed picture
- signoff-route-8.txt: excerpt of ``make signoff --record`` on route-8
- density-route-8.txt: ``signoff run signoff/fbc-density.toml --only drc`` on route-8
- strict-antenna-route-8.txt: the stricter antenna deck on route-8's GDS
