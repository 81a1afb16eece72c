Third routed layout
===================

Run route-3 is the frozen RTL (commit e31e71e) built from a clean checkout, in an empty build folder,
with the closure fixes in the flow itself: each SRAM clock twin fed higher until the pin is ahead of its
earliest capture register, a buffer at every SRAM input that a weak cell drives from afar, decap cells in
the fill, the outline fixed as explicit die and core areas, and an ECO stage that repairs only a layout
that breaks a limit and reroutes only what it changes. The flow stages ran from commit f14d6b6, and
``make signoff SIGNOFF_ARGS=--record`` at commit 978ec5e in the same clone, which reused them because no
flow stage's inputs differ between the two; it ran the ECO stage again, since its script had changed.
Everything ran on 8 threads.

Flow
----

.. list-table:: Wall time of each stage, clean checkout, 8 threads
   :header-rows: 1

   * - stage
     - wall time
     - what it gave
   * - synthesis
     - 3 min 14 s
     - as route-2 (same netlist)
   * - floorplan
     - 35 s
     - die 2062.045 x 1381.430 um and core 2041.92 x 1357.02 um from the settings, 359 rows, as route-2
   * - placement
     - 13 min 28 s
     - 6,760 scan flip-flops in eight chains (851 to 852 on the free clock, 825 and 826 on the gated one)
   * - clock tree
     - 3 min 52 s
     - SRAM clock twins as below
   * - global and detailed routing, fill
     - 57 min 40 s
     - 107 SRAM inputs buffered; no overflow (Metal2 60.5%, Metal3 58.8%, Metal4 18.0%, Metal5 13.3%);
       0 router violations; 11 antenna violations repaired and routed again; 3.82 m of wire
   * - finish and GDS
     - 8 min 14 s
     - 226,678 instances, 133,616 of them fill
   * - ECO stage
     - 8 min 28 s with the first script (40aae28), 8 min 31 s with the final one (978ec5e)
     - ``0 slew, 0 capacitance, 0 fanout misses, setup 0.467 ns, hold 0.054 ns``: nothing repaired,
       0 nets changed

The clock stage timed each SRAM clock pin that has read-data capture registers against the earliest of
them, at the placement estimate, and fed its twin one level higher while it was within 0.05 ns:

.. list-table:: SRAM clock pins at the placement estimate, slow corner
   :header-rows: 1

   * - pin
     - first twin
     - levels lifted
     - pin / earliest capture register (ns)
   * - ``u_history`` ``B_CLK``
     - parent of its leaf (leaf's parent full)
     - 0
     - 2.001 / 2.157
   * - ``u_spectrum_a`` ``A_CLK``
     - leaf
     - 2
     - 1.904 / 2.051
   * - ``u_spectrum_b`` ``A_CLK``
     - leaf
     - 2
     - 1.931 / 2.095
   * - ``u_tap_a`` ``A_CLK``
     - leaf
     - 1
     - 1.993 / 2.172
   * - ``u_tap_b`` ``A_CLK``
     - leaf
     - 2
     - 1.904 / 1.981

The history's write port and the pattern bank have no capture register within two cells of their read
data, so their pins stay on the leaf twins.

After global routing, a ``sg13g2_buf_4`` went in at each of the 107 SRAM inputs that a ``_1`` or ``_2``
cell drove from over 100 um away. On route-2 one of them, ``u_pattern`` ``A_DIN[1]`` behind a
``buf_1`` 283 um away, came to 67 fF of routed load (46 fF of it coupling) and 0.670 ns against the
pin's 0.595 ns, where the estimate from global routes had given 0.26 ns. With the buffers the estimate
there is 0.07 ns, and setup and hold at the global-route estimate did not move (-0.04 ns and +0.11 ns).

The fill is the platform's list again: 64,760 ``sg13g2_decap_8`` and 18,566 ``sg13g2_decap_4`` with
210,000 um2 of gate between them, and 50,290 ``sg13g2_fill_1`` and ``fill_2`` cells in gaps under
1.92 um.

ECO stage
---------

The stage extracts the routed copy in an OpenROAD session of its own and counts slew, capacitance and
fanout misses (antenna diodes left out), setup and hold. On route-3 it found none, so it changed nothing
and the signed layout is the flow's own finish: the final DEF of the ``eco`` variant is byte for byte
that of ``base``, and the two GDS files differ only in their library and structure dates (compared
record by record).

Extraction had rewritten the wires of 84,741 nets as ordered trees when it ran in the stage's own
session. The router cannot read those back (``DRT-1010`` at the SRAM and port pin stubs, and about
286,000 violations with the old wires kept), which is why eco-2 routed every net again. With the
extraction moved out, ``make eco-test`` resizes one buffer on a routed layout with the stage's
``ECO_EDIT_TCL`` hook:

.. list-table::
   :header-rows: 1

   * - test
     - nets rerouted
     - other nets changed
     - router violations
     - stage time (4 threads)
   * - one buffer resized on eco-2's routed database
     - 2
     - 0
     - 0
     - 24 min
   * - the stage's repair on route-2 (6 buffers) and one resized buffer
     - 23
     - 8 neighbours moved by the router
     - 0
     - 23 min

Kept wires still cost a router run over the whole die (pin access 9 minutes, two passes 11), so the
gain is in the wires kept, not in time. The clock trunks' double-spacing rule is taken off the kept
wires while the router runs, because read back from the database their own pin vias break it against
the ``buf_16`` output fingers; a new wire can therefore pass a trunk at the default spacing.

Sign-off run
------------

``make signoff SIGNOFF_ARGS=--record`` at commit 978ec5e reused the flow's stages, ran the ECO stage
(nothing to repair) and then, in 1 h 12 min:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - four-state reset (``make reset-x``)
     - pass
   * - scan shift (``make scan-shift``)
     - pass: chains of 851, 852, 851, 852, 851, 852, 825 and 826 return the pattern; 6,760 flip-flops
   * - clock tree (``make clock-tree``), worst over corners and modes
     - pass: insertion 1.898 ns, skew 0.452 ns, port register 0.157 ns from the mean, ``B_CLK``
       0.157 ns (slow), 0.069 ns (fast) and 0.101 ns (typical) ahead of its earliest capture register
   * - ``signoff run signoff/fbc.toml --record``
     - **SIGNOFF PASS**: 29 checks passed; frozen, rebuilt, levels, faults and record not applicable

The clock-tree check gave the same figures on the ``base`` variant, run beside the first attempt.

.. list-table:: Figures of ``signoff`` (runs/signoff.csv, log in runs/signoff-route-3.txt)
   :header-rows: 1

   * - item
     - route-3
     - eco-2
   * - setup, worst
     - +0.131 ns, func, slow: ``u_sched.grp_tag[0]`` to ``u_tap_read.flip_point[50]``
     - +0.138 ns, same path
   * - hold, worst
     - +0.073 ns, fast, both modes: ``scan_in[7]`` to the scan input of
       ``u_refresh.u_butterfly.second_top[29]``
     - +0.025 ns, shift, fast, at ``u_spectrum_a`` ``A_ADDR[7]``
   * - slew, capacitance, fanout
     - no pin over; worst slew ``u_history`` ``B_MEN`` 0.454 ns against 0.595 ns (slow)
     - no pin over; worst slew ``u_pattern`` ``A_DIN[2]`` 0.566 ns
   * - DRC
     - 0 markers, main deck and extra rules; density not checked; 4,086 s
     - 0 markers; 10,953 s
   * - LVS, antennas, routing
     - pass
     - pass
   * - IR drop
     - 0.105% VDD, 0.054% VSS
     - 0.048% VDD, 0.057% VSS
   * - power, bench run ``workload``, typical
     - 75.1 mW, 28.0 mW of it in the clock tree
     - 75.1 mW, 28.0 mW
   * - cells, wire
     - 1.258 mm2 of standard cells, 3.82 m of wire
     - 1.259 mm2, 3.82 m

The gate-level simulation of every bench run on the final netlist passed (gatesim, 24 items), and the
mutant draw caught 26 of 30 and 18 of 20.

Latch-up rules and the fill
---------------------------

The extra DRC rules run as six KLayout jobs of one thread each. The job that holds the latch-up rules
LU.c and LU.c1 took 1,623 s on route-3, against 10,297 s on eco-2 and 1,874 s on route-1. Route-1 and
route-3 carry the platform's fill with decap cells, route-2 and eco-2 carried ``sg13g2_fill_1`` and
``sg13g2_fill_2`` alone, and nothing else that these rules read differs as much between the runs, so the
fill was the cause of the slow deck, and putting the decap cells back fixed it. LU.c and LU.c1 grow the
contacts of every abutted tie 6 um through its diffusion in 0.21 um steps, and the likely reason is the
tie diffusion of the many small fill cells along the rails; which shapes cost the time was not measured
rule by rule. The deck as a whole took 68 minutes on route-3 against 3 h 3 min on eco-2. The static drop
on ``VDD`` rose from 0.048% on eco-2 to 0.105% on route-3 (worst at a clock load cell), still far under
the 3% limit; the cause was not examined.

Runs that failed
----------------

- The first CI run with ``make -j4 ci`` (commit f14d6b6 and later) stopped after 388 s: the flow's own
  Makefile, called under the parallel make, lost its stage order (``No rule to make target
  2_1_floorplan.sdc``). The stages now call it with ``-j1``; the next CI run on a clean clone passed in
  1,348 s (22 minutes), with two sign-off runs loading the machine.
- The first ``make signoff`` on route-3 (commit 2bdccab, with the ECO script that still extracted in its
  own session) and ``signoff run -D variant=base`` beside it were both stopped by the kernel's
  out-of-memory killer, with CI and an ECO test running too (each ``signoff`` process held about 6.5 GB).
  The base run had passed 24 checks: lock, design, bench, coverage, placement, structure, size, antenna,
  crossings, equiv, parasitics, electrical, slack, corners, grid, exceptions, constrained, clocks, sdc,
  macros, gatesim, mutants and power. It was not run again, because the layouts of the two variants are
  the same.
- ECO tests on the way to the incremental route (4 threads each): one resized buffer with extraction
  in the stage's session stopped on ``DRT-1010`` at 32 pin stubs; with those nets' wires destroyed the
  router counted 286,239 violations at 60% of its first pass and was stopped; a resize next to another
  net's Metal2 moved that net; the stage's repair on route-2 moved 18 nets, 8 of them clock trunks,
  before the trunks' rule was held off the kept wires.

What was not checked on route-3: DRC density rules, the stricter antenna deck for macro pins, and the
inside of the SRAMs in DRC and LVS.
