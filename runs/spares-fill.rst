Spare cells and metal fill
==========================

Run route-6 puts spare cells and metal fill into the layout of the frozen RTL (commit e31e71e), with
the outline, the grid, the pin plan and the limits of release 1.1. It ran at 8 threads in the working
build folder, from synthesis on, with the flow files of commit 6f43a56. Synthesis gave the netlist of
route-5 byte for byte. The figures of route-5 come from its signed layout and its sign-off run.

Placement and global routing
----------------------------

Spare cells are inserted after global placement (flow/spares.tcl, doc/floorplan.rst, section Spare
cells). The flow now repairs setup with a margin of 0.3 ns after the clock tree and after global
routing, for the fill's capacitance (below). Both were judged at global routing before detailed
routing went on.

.. list-table:: Placement and global routing
   :header-rows: 1

   * - item
     - route-5
     - route-6
   * - spare cells
     - none
     - 1,608 in 67 clusters, 20,301 um2 (1.73%), farthest cell 181 um from a cluster
   * - setup at placement (estimate, ideal clock)
     - -0.535 ns
     - -0.540 ns (the same placement run without the flow margin)
   * - Metal2 to Metal5 use at global routing
     - 60.50%, 58.58%, 18.49%, 14.27%
     - 60.81%, 58.81%, 18.68%, 14.34%
   * - overflow
     - none on any layer
     - none on any layer
   * - setup and hold at the global-route estimate, after repair
     - -0.04 ns, +0.12 ns
     - +0.25 ns, +0.14 ns
   * - detailed routing
     - 0 violations, 3,850,669 um after the ECO stage
     - 0 violations, 3,871,363 um before it, 51 min 36 s

Metal fill on route-5
---------------------

The fill script was first run on route-5's signed GDS, and each fill was timed with
``scripts/fill_timing.sh``, which draws the fill as grounded shapes in a copy of the database and times
it as sign-off does. Sign-off itself extracts the database and never reads the GDS, so it does not see
the fill.

.. list-table:: Fill variants on route-5's GDS (func, slow corner; without fill setup +0.038 ns)
   :header-rows: 1

   * - fill
     - Metal2 to Metal5 after fill
     - net capacitance
     - worst setup with fill
   * - every tile to 40%, keep-outs 1.5 to 0.45 um, densest pattern
     - 40.1%, 37.9%, 45.6%, 48.9%
     - +12.4%
     - -0.375 ns (59 endpoints under 0)
   * - keep-outs of 2 to 1 um only
     - 27.1%, 27.1%, 37.8%, 39.8%, so Metal2 and Metal3 fail
     - not timed
     - not timed
   * - each tile to 37%, sparsest pattern first, 2 um keep-out first on Metal4 and Metal5, none on
       Metal5 over the SRAMs (flow/metal_fill.json)
     - 39.2%, 36.4%, 39.9%, 37.7%
     - +10.9%
     - -0.319 ns (42 endpoints under 0)

The losses are in the register-to-register class, on the fan-out of ``u_config.cfg_enable[1]`` into
``u_tap_read.flip_point[*]`` (up to 0.48 ns at one endpoint). Into the SRAMs setup lost up to 0.36 ns
from slack of over 1.7 ns. Hold only gained, by 0.03 ns at the fast corner at the worst endpoint, and
register-to-register hold lost at most 3 ps there. Metal2 and Metal3 cannot reach 35% with keep-outs
much above the rule's 0.42 um, so the fill's coupling could only be reduced so far and is carried into
the repair instead.

The kit's density deck (14 min 52 s) and its filler rules (main deck tables and the extra deck's filler
rules, run by hand) gave no marker on the first fill apart from ``TM2.c``. A sign-off configuration with
the density rules on (signoff/fbc-density.toml) read the same, with ``TM2.c`` open for the top. The
final fill changed the pattern, and its own density run is below.

ECO stage against sign-off
--------------------------

On route-5 the ECO stage ended hold repair at +0.055 ns, and sign-off then read +0.0075 ns at
``u_pattern`` ``A_DIN[29]`` (from ``u_config.pat_wr_data[29]``), which the stage had not listed. The stage's
``repair_design`` had put a ``max_cap`` buffer on the driver's net and cut its load from 203 to 71 fF. The
session's parasitics came from a SPEF and no estimate was set for edited nets, so the split net kept
its extracted 0.23 pF, hold repair read the endpoint at +0.166 ns, and the stage never timed the
rerouted layout.

.. list-table:: Hold at u_pattern A_DIN[29], fast corner (ns)
   :header-rows: 1

   * - reading
     - slack
     - data arrival
   * - stage, before repair, its own SPEF
     - 0.192
     - 1.309
   * - stage, after repair_design, stale load on the split net
     - 0.166
     - 1.283
   * - stage's way of timing, on the final database
     - 0.0075
     - 1.145
   * - sign-off's way, on the final database
     - 0.0075
     - 1.145

Corner, Liberty, rules file and the SRAM's hold arc (0.310 ns in every reading) made no difference.
The stage's own fast SPEF was scaled to 0.79 of nominal instead of 0.88 (``adjust_rc`` scales from the
extracted values), which made it 16 ps pessimistic on hold but not the cause. The stage now extracts
with the technology LEF's cut resistances and scales each corner's SPEF by its ``C_UNIT`` as sign-off
does, times each mode and corner in a session of its own, estimates the nets that it edits, and
extracts and times the rerouted layout again, with a second round when a limit is still missed. Run on
a copy of route-5's base, it ended within 0.1 ps of sign-off in every mode and corner.

.. list-table:: ECO stage against sign-off on a copy of route-5's base (ns)
   :header-rows: 1

   * - mode, corner
     - stage setup
     - sign-off setup
     - stage hold
     - sign-off hold
   * - func, slow
     - 0.0211
     - 0.0211
     - 0.2260
     - 0.2260
   * - func, fast
     - 2.9088
     - 2.9088
     - 0.0140
     - 0.0140
   * - shift, slow
     - 3.9028
     - 3.9028
     - 0.2260
     - 0.2260
   * - shift, fast
     - 6.4834
     - 6.4834
     - 0.0140
     - 0.0140

The stage also places the fill on the base GDS, draws it as grounded shapes into a copy of the routed
database, and reads that copy's extraction at the slow corner, so that setup is repaired with the
fill's capacitance. Around the nets that a round has rerouted, the base's fill is dropped before the
next reading.

Route-6 ECO stage
-----------------

.. list-table:: ECO stage on route-6 (ns; setup with the fill at the slow corner)
   :header-rows: 1

   * - layout
     - func setup, slow
     - func setup with fill
     - hold, fast
     - capacitance misses
   * - routed base
     - +0.112
     - -0.090
     - +0.036
     - 1
   * - round 1 (12 buffers in 26 nets, 1 setup buffer, 2 resized, 2 hold buffers, 43 nets rerouted,
       1 antenna diode)
     - +0.207
     - +0.138
     - +0.058
     - 1
   * - round 2 (16 nets repaired, 8 rerouted)
     - +0.207
     - +0.158
     - +0.058
     - 1

The stage took 60 minutes with two rounds, each with two detailed routes, then finished and filled
the GDS. The capacitance miss is ``u_tap_a`` ``A_DOUT[23]``: the SRAM output drives its capture register
223 um away over 64 fF of wire (67 fF against the pin's 64 fF, slow corner). ``repair_design`` buffers
such a net at its Steiner estimate, which leaves out the coupling, and both rounds left it over the
limit. The stage therefore ended with FLW-0974.

The stage's own reading with the fill (+0.158 ns) drops the base's fill around every rerouted net's pin
box, which around the scheduler's long nets takes away more fill than the reroute moved, so it read
0.12 ns better than ``make fill-timing`` on the final fill below. The final check is the one that
counts. A copy of the stage's result, run through the stage once more with the fill fixed (an SRAM
output over its limit now gets a ``sg13g2_buf_4`` at the pin), cleared the capacitance miss in one round
with 4 nets rerouted and left setup and hold as they were. Route-6's own layout, judged below, is the
one without that fix.

Route-6 with its fill
---------------------

``make fill-timing`` on route-6's final layout and filled GDS (part of ``make signoff``, 4 min) passed.
The fill added 10.8% to the nets' capacitance (592.5 to 656.4 pF at nominal).

.. list-table:: Worst slack by endpoint class, func mode, without and with the fill (ns)
   :header-rows: 1

   * - class
     - route-5 setup, slow (with fill)
     - route-6 setup, slow
     - route-6 setup with fill
     - route-6 hold, fast
     - route-6 hold with fill
   * - register to register
     - +0.038 (-0.319)
     - +0.207
     - +0.034
     - +0.134
     - +0.136
   * - into SRAM
     - +2.059 (+1.757)
     - +1.971
     - +1.809
     - +0.058
     - +0.096
   * - SRAM to register
     - +0.646 (+0.612)
     - +0.594
     - +0.563
     - +1.693
     - +1.694
   * - input to register
     - +1.236 (+1.170)
     - +1.326
     - +1.274
     - +0.174
     - +0.196
   * - register to output
     - +1.946 (+1.825)
     - +1.973
     - +1.865
     - +0.212
     - +0.229
   * - clock gating
     - +4.241 (+4.091)
     - +4.177
     - +4.010
     - +0.788
     - +0.815

The worst path with the fill is ``u_refresh.capture_a[0]`` to ``u_refresh.ring[2][4]`` (+0.331 ns without,
+0.034 ns with), ahead of the scheduler's ``u_config.cfg_enable[1]`` to ``u_sched.wait_ref`` (+0.207 and
+0.035 ns). Hold only gains with the fill at the worst endpoints (``u_spectrum_b`` ``A_DIN[13]`` +0.058 to
+0.096 ns), and register-to-register hold loses at most 8 ps at any one endpoint (slow corner). The fill delays the
clock tree by 0.09 ns on the mean at the slow corner (1.698 to 1.786 ns), and widens the spread of
arrivals from 0.347 to 0.358 ns.

runs/route-6.png is route-6's routed layout, drawn from the final DEF by scripts/layout_picture.py, so
it shows no metal fill.

Stricter antenna deck
---------------------

``make strict-antenna`` (scripts/strict_antenna.sh) on route-6's filled GDS took 34 minutes and passed.
It marked three gates, two shapes each, all under the cumulative rule up to Metal4 and above, at ratios
of 213.9 (1068.3, 118.0 um), 208.4 (147.9, 122.2 um) and 200.2 (1081.5, 166.9 um) against 200, so none
is over the 220 that may stand and no diode was added. Route-5 had four such gates, at up to 213.9.
Its first run stopped without a report, because the deck wrote it relative to the GDS's folder, and the
script failed on the missing report.

Sign-off of route-6
-------------------

``make signoff SIGNOFF_ARGS="--record -j 8"`` on route-6 ended SIGNOFF FAIL, with 27 checks passed and two
failed (runs/signoff-route-6.txt). The reset, clock-tree, floorplan, layer-plan and fill-timing checks
passed. The scan-shift check failed because it counted the 134 spare flip-flops as missing from the
chains, and it passed once it counted them apart. LVS passed with the fill, and so did slack in
every mode and corner.

- ``electrical``: ``u_tap_a`` ``A_DOUT[23]`` at 66.66 fF against 64 fF, slow corner, both modes (the miss
  that the ECO stage left).
- ``drc``: 797 markers of the filler rules, ``MnFil.a1``, ``a2`` and ``b`` on Metal2 to Metal5. The
  patterns that each tile chose had their own pitch, so squares of neighbouring tiles met or nearly met
  at the tile edges. The first fill of route-5 used one pitch everywhere and was clean. The script now
  thins one grid (every cell, a checkerboard, or one cell in four), so every tile's squares lie on the
  same pitch. On route-6's GDS filled again that way, the filler rules of the kit's extra deck, run by
  hand from a run-time extract of the deck, gave 0 errors, against 192 on route-6's own fill.

The figures that the run wrote to runs/signoff.csv were not kept, because the run did not sign off.
Setup +0.207 ns and hold +0.058 ns are its worst slacks, 78.5 mW its power, 1.287 mm2 its cell area and 3.87 m its
wire.

.. list-table:: ECO stage's final report against sign-off on route-6 (ns)
   :header-rows: 1

   * - mode, corner
     - stage setup
     - sign-off setup
     - stage hold
     - sign-off hold
   * - func, slow
     - 0.2067
     - 0.2067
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
     - 3.4265
     - 3.4265
     - 0.2984
     - 0.2984
   * - shift, typical
     - 5.2494
     - 5.2494
     - 0.1463
     - 0.1463
   * - shift, fast
     - 6.2887
     - 6.2887
     - 0.0580
     - 0.0580

``make check-views`` passed on route-6's views (LEF, antenna areas, netlists within 1.6 ps of the signed
slacks, Liberty within 20.8 ps). The port budgets of the views' SDC now count from a spare flip-flop's
clock pin (``spare_r0c01_dfrbp_1_0``), the register nearest the mean clock arrival.

The same GDS, filled again, judged with the density rules on by a scratch copy of the density
configuration that points at it (``--only drc``, 27 minutes), failed ``TM2.c`` alone (TopMetal2 at 0%,
the top's): every density rule of Metal1 to TopMetal1 and the main deck's filler rules passed.
``scripts/fill_timing.sh`` on route-6 with that fill passed too: the fill adds 11.2% to the nets'
capacitance, and func setup at the slow corner reads +0.032 ns with it (+0.207 ns without).

``tests/eco/run.sh`` (what ``make eco-test`` runs) with the changed stage, on the copy of route-6's
result that the fixed stage had repaired, passed: the resized buffer's 2 nets were rerouted, the other
93,365 nets kept their wires, and the router ended with 0 violations.

Route-7
-------

Run route-7 built the final commit of these changes (b549b0e) from a fresh clone in an empty build folder
and signed off; its record is runs/route-7.rst.
