Floorplan and clocking
======================

The block is one flat level. Its floorplan follows the data flow: the receive and output links on the
west edge feed the receive path, the lanes sit between the history's read pins and the tap banks' pins,
and the refresh engine sits at the east end beside the spectrum and pattern banks. The clock enters at
the south-east corner.

Outline
-------

The outline is fixed in the flow settings as explicit die and core areas, so that a change of synthesis
or scan cannot move it. It was sized once, on run ``route-2``, by the flow's 53% starting utilization with
the core at 1.5:1, and then frozen at what that run gave. The core's edges sit on the row and site grid
(0.48 um sites, 3.78 um rows), 10.08 um in from the die's west edge and 11.34 um in from its south edge.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die (``DIE_AREA``)
     - 2062.045 x 1381.430 um, 2.849 mm2
   * - core (``CORE_AREA``)
     - 10.08 to 2052.00 um by 11.34 to 1368.36 um, 2041.92 x 1357.02 um, 2.771 mm2, 1.50:1
   * - SRAM macros, five 416.64 x 118.78 and one 685.49 x 219.77
     - 398,093 um2
   * - standard cells at the floorplan, after scan replacement, with taps and ties
     - 1,115,344 um2 in 82,823 cells (run ``route-3``)
   * - utilization of the core at the floorplan
     - 54.6% (run ``route-3``)

The specification's goal on the die area is at most 2,849,000 um2, and the die is 2,848,572 um2. The
plan's estimate of about 32,000 cells would have needed about 500,000 um2 of cells. The Barnaul-FBC
specification, section Size, counts the cells of the frozen RTL by unit.

Macros
------

.. list-table::
   :header-rows: 1

   * - row
     - from the west
     - orientation
   * - north, flush with the top edge
     - ``u_history``, gap for ``ref_*`` and ``alarm``, ``u_spectrum_b``, ``u_pattern``
     - R0
   * - south, flush with the bottom edge
     - ``u_tap_a``, ``u_tap_b``, ``u_spectrum_a``
     - MX

Every SRAM has its pins on the bottom edge of its LEF, so R0 turns the north row's pins down and MX
turns the south row's pins up, both toward the central band. No macro stands in the central band, so
Metal1 to Metal4 are free across it. The south-east corner beyond ``u_spectrum_a`` stays free of macros
for the clock entry. Each macro has a 5 um keep-out, and the 25 um band in front of its pins is held to
half density during global placement, because about 260 SRAM inputs need two ``sg13g2_dlygate4sd3_1``
each for hold at the slow corner (review finding B2) and the capture registers must sit at the pins.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - pins
   * - west, between the macro rows
     - ``rx_*`` above ``out_*``
   * - north, between ``u_history`` and ``u_spectrum_b``
     - ``ref_*``, ``alarm``
   * - east, south end
     - ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
   * - south, 20 um from the east corner
     - ``clk``

Power grid
----------

The grid has Metal1 rails under every row, horizontal Metal5 straps and vertical TopMetal1 straps. The
TopMetal1 straps are the block's supply pins. TopMetal2 is left to the top level. The grid is built by
flow/pdn.tcl.

.. list-table:: Core grid
   :header-rows: 1

   * - layer
     - direction
     - width
     - pitch of each net
     - position
     - joined to
   * - Metal1 rails
     - horizontal
     - 0.44 um
     - 7.56 um (rails alternate every 3.78 um row)
     - row edges
     - a via stack to every TopMetal1 strap of the same net
   * - Metal5 straps
     - horizontal
     - 1.4 um
     - 75.6 um (20 rows)
     - row midlines, ``VSS`` on row 5 and ``VDD`` nine rows above it
     - a TopVia1 to every TopMetal1 strap of the same net
   * - TopMetal1 straps
     - vertical
     - 4.0 um
     - 75.6 um
     - first ``VSS`` at x = 23.68 um, first ``VDD`` at 61.48 um
     - block pins
   * - Metal5 over the SRAMs
     - horizontal
     - 2.0 um
     - 20 um
     - over each SRAM and its 2 um halo
     - each SRAM's Metal4 supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) and TopMetal1

The rails take their current from the TopMetal1 straps through via stacks, as in release 1.0 (4,131
stacks on ``VDD`` and 4,125 on ``VSS``). Metal5 runs parallel to the rails, so a Metal5 strap could feed
only the rail right under it, and only through via stacks along that rail, where they would block the
Metal2 to Metal4 tracks that cross the row edge. The grid generator places no via between two parallel
shapes, and it drops the TopMetal1 stack of any rail that lies under a Metal5 strap. After placing the
vias it looks for rails that have no via above them and tries to add a repair strap over each one.
Where it cannot, it stops with PDN-0179 ("Unable to repair all channels"). Release 1.0 gave that error
as its reason for leaving the core Metal5 straps out.

The straps therefore lie centred on row midlines, between two rails, and keep 0.88 um from the 0.62 um
Metal5 pads of the stacks on the rails beside them. The generator's offset places a strap's centre, not
its edge. The first routed run with these straps (``route-4``) had them 0.7 um low, 0.18 um from the
pads of the other net, which breaks the Metal5 spacing of 0.21 um. It was found while that run's
sign-off was starting, and the run was stopped (runs/grid-metal5.rst).

The Metal5 straps tie the TopMetal1 straps of each net together every 75.6 um and join the SRAM grid
through them. A 75.6 um length of a 1.4 um Metal5 strap has about 5.6 ohm (0.103 ohm per square),
against 0.4 ohm for the same length of TopMetal1 strap, so the straps carry only a small part of the
current, and a wider strap would buy little. They are narrow because Metal5 carries the long
horizontal routes of the lane area (13.3% of its tracks in run ``route-3``). Their pitch is the
TopMetal1 pitch, which gives each net a square mesh. They take 144 of the core's 3,232 Metal5 tracks
(4.5%, four tracks a strap). At global routing of run ``route-4`` the Metal5 capacity fell by 4.5% and
its use rose to 14.4%, with no overflow on any layer and no loss of slack at the estimate.

``make check-floorplan`` (placed design) and ``make check-routed`` (signed layout) check that both nets
have core Metal5 straps at most one pitch and a row apart, that each runs from the first to the last
TopMetal1 strap of its net outside the SRAMs, that every crossing with a TopMetal1 strap of the same
net has a TopVia1, and that no Metal5 shape of one supply net comes closer to the other's than the
spacing rule.

Sign-off computes the static drop with ideal supplies on the 27 TopMetal1 pin shapes of each net, and
the limit is 3% on each rail. The block keeps 0.2% of it (Barnaul-FBC integration notes, section Power).

.. list-table:: Static drop and its worst cell
   :header-rows: 1

   * - run
     - rail
     - drop
     - worst cell
     - location (um)
   * - ``eco-2``
     - ``VDD``
     - 0.048% (0.574 mV)
     - ``clkbuf_6_35_0_clk_regs``
     - 949.2, 286.8
   * - ``eco-2``
     - ``VSS``
     - 0.057% (0.678 mV)
     - ``g_lane[0].u_lane.qi_high[19]``
     - 2043.3, 169.8
   * - ``route-3``
     - ``VDD``
     - 0.105% (1.261 mV)
     - ``clkload107``
     - 690.7, 165.9
   * - ``route-3``
     - ``VSS``
     - 0.054% (0.646 mV)
     - ``g_lane[0].u_lane.qi_high[19]``
     - 2043.3, 169.8

On ``route-5``, the first layout with the core Metal5 straps, sign-off measured 0.100% (1.199 mV) on
``VDD``, worst at ``clkbuf_7_93__f_clk_regs`` (1656.7, 354.8 um), and 0.061% (0.734 mV) on ``VSS``, worst at
``clkbuf_4_14_0_clk_regs`` (1283.3, 1009.6 um), in its record run after the ECO repair (SIGNOFF PASS,
runs/grid-metal5.rst). Both worst cells are clock buffers of about 40 uW on a rail 8 to 50 um from
the nearest stack. The straps barely move the figure, because the drop is along the Metal1 rails
between two stacks and the straps do not feed the rails.

The ``VSS`` worst is at the east end of a row. The last ``VSS`` strap is at x = 1989 um, so the rail
reaches the last 60 um of the row from one end only.

The ``VDD`` figure doubled from ``eco-2`` to ``route-3`` because of the decap cells in the fill (64,760
``sg13g2_decap_8`` and 18,566 ``sg13g2_decap_4``). The grid, layer resistances and feed points are the
same in both runs, and so is the power (75.1 mW). The decaps carry no current in the analysis. The worst
``route-3`` cell sits beside ``clkbuf_leaf_769_clk_regs`` (24.6 uW), 24 um from the nearest via stack,
and its rail carries 19.4 uA there, about as much as in ``eco-2``, where the same place dropped 0.52 mV.
The analysis joins each decap's Metal1 pin shapes into the rail, and along that rail 22 um of the 75.6
um between two stacks is then modelled through decap pin shapes instead of the rail itself, against
3 um in ``eco-2``. The resistor network of ``VDD`` grew from 439,858 to 881,481 elements. Sign-off's
own analysis script, run again on the ``route-3`` database with the decaps removed and nothing else
changed, gave 0.572 mV on ``VDD`` and 0.678 mV on ``VSS``, the figures of ``eco-2``. The decaps only add
Metal1 in parallel with the rails, so the ``route-3`` figure is pessimistic; it is quoted because
sign-off judges it.

Signals route on Metal2 to Metal5. Metal1 carries only the cells' own wiring and the rails.

Spare cells
-----------

Spare cells are placed after global placement by flow/spares.tcl, in clusters of 24 cells, so that a
functional fix after tape-out can be made in the metal layers alone. The mix follows the fixes that
the control and status logic is likely to need: flip-flops for a missed state bit, muxes for a changed
select, gates of two and three inputs and an XOR for a changed decode or compare, and inverters and a
buffer for polarity and drive.

.. list-table:: One spare cluster
   :header-rows: 1

   * - cells
     - count
   * - ``sg13g2_dfrbp_1``, ``sg13g2_mux2_1``, ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_inv_1``
     - 2 each
   * - ``sg13g2_nand3_1``, ``sg13g2_nor3_1``, ``sg13g2_and2_1``, ``sg13g2_or2_1``, ``sg13g2_a21oi_1``,
       ``sg13g2_o21ai_1``, ``sg13g2_buf_2``, ``sg13g2_xor2_1``
     - 1 each
   * - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 5 and 1

Each tie cell drives at most eight inputs, the Liberty fanout limit. The flip-flops' ``RESET_B`` is tied
high, every other input is tied low, and the outputs are left open. The gates, the tie cells and the tie
nets are ``dont_touch``, so that repair neither removes nor buffers them. The flip-flops are left free,
because the tree builder stops on a ``dont_touch`` flip-flop. Their clock pins are put on ``clk``, the net
of the register clock pins, so the tree gives them leaves like any other register. They are in no scan
chain, since the chains are stitched before the spares exist, and a flip-flop taken into use by a fix is
therefore not scanned.

One cluster sits at the centroid of each lane, of ``u_sched``, ``u_config`` and ``u_refresh``, and of the
port registers of the west (``rx_*``, ``out_*``) and north (``ref_*``, ``alarm``) interfaces. The placer
spreads those port registers well inside the core, so each of the two pin groups also gets a cluster on
the core's edge in front of its pins. The rest lie on ten staggered rows over the core (408 um between
clusters in a row, 151 um between rows), and two more (three on route-8) close the gaps that the macros leave. Every
standard cell then has a cluster within 200 um, measured as Manhattan distance to the cluster's centre.
Clusters keep out of the macros' keep-outs and of the half-density bands in front of the SRAM pins.

.. list-table:: Spare cells, runs ``route-7`` (the same placed database as ``route-6``) and ``route-8``
   :header-rows: 1

   * - item
     - route-7
     - route-8
   * - clusters
     - 67
     - 68
   * - cells
     - 1,608 (134 flip-flops)
     - 1,632 (136 flip-flops)
   * - area
     - 20,301 um2, 1.73% of the other standard cells' area
     - 20,604 um2, 1.74%
   * - farthest standard cell from a cluster
     - 181 um (limit 200 um)
     - 180.4 um

``make check-floorplan`` checks the clusters on the placed database: one at each named area and within
50 um of its centroid, every standard cell within reach, every spare input on a tie net of its own
cluster, no spare output loaded, and ``dont_touch`` on everything but the flip-flops. It failed on a copy
with the scheduler's cluster removed and on one with a single spare input disconnected.

A metal-only fix takes the nearest cluster. It clears ``dont_touch`` on the cells and tie nets that it
reconnects (the database refuses to disconnect a pin on a ``dont_touch`` net), moves their inputs from
the tie net onto the logic, connects the outputs, and reroutes only the nets that it touched.

Metal fill
----------

The block fills its own layers, so that its GDS meets the kit's density rules without help from the
top: Metal2 to Metal5 need at least 35% and TopMetal1 25% over the whole block, and every 800 um window
at least 25% of metal and fill on Metal1 to Metal5. The routing alone leaves Metal2 to Metal5 at 11 to
18% and TopMetal1 at 10%. Metal1, Activ and GatPoly are over their minimums with the cells alone and get
no fill. TopMetal2 belongs to the top.

The fill is added to the GDS alone, after the ECO stage, by scripts/metal_fill.py. The database holds
none of it. The rules are in flow/metal_fill.json, each figure beside the kit rule it meets.

.. list-table:: Fill rules
   :header-rows: 1

   * - layer
     - fill squares
     - patterns tried
     - keep-out from drawn metal tried
     - kit rules met
   * - Metal2, Metal3
     - 5 x 5 um at a 5.5 um pitch, pieces at least 1 um wide
     - one square in four, a checkerboard, every square
     - 1.5, 1.0, 0.7, 0.5 um (Metal3 also 0.45 um)
     - MnFil.a1, a2, b, c, d
   * - Metal4, Metal5
     - 5 x 5 um at a 5.5 um pitch, pieces at least 1 um wide
     - one square in four, a checkerboard, every square
     - 2.0, 1.5, 1.0, 0.7 um
     - MnFil.a1, a2, b, c, d
   * - TopMetal1
     - 8 x 8 um at an 11.5 um pitch
     - every square
     - 4 um
     - TM1Fil.a, a1, b, c, d

The block is cut into tiles of 200 um. In each tile the script takes the widest keep-out and then the
sparsest pattern that bring the layer to 37% (35% on TopMetal1), so that the fill keeps away from the
signal wires where the routing leaves room. Metal2 and Metal3 are routed densely enough that most
tiles need a keep-out of 0.45 to 0.5 um there. Pieces that would break the filler width or spacing rules
are dropped. Every pattern thins the same grid, so squares of neighbouring tiles never meet (route-6's
fill, with a pitch of its own for each pattern, broke the filler rules at 797 places). Fill on Metal2 to
Metal5 stays out of the SRAM outlines, and TopMetal1 fill may pass over them.

Timing does not see the fill, because sign-off extracts the database. Fill couples to the signal wires
beside, above and below it, and drawn as grounded shapes in a copy of the database it added 10.9% to
the nets' capacitance of route-5 and cost the worst setup path 0.36 ns at the slow corner. Three
measures carry that into the layout. The flow repairs setup with a margin of 0.3 ns after the clock
tree and after global routing. The ECO stage places the fill on the base GDS, reads it back as grounded
shapes into its extraction of the slow corner, and repairs setup against that. It then times the final
layout with its own fill and, where a slack misses, repairs its result once more against that fill. ``make fill-timing``
times the final layout with its own fill in the same way and fails on any negative slack. Grounded fill
couples more than floating fill, so the figures it gives are a bound.
On route-7, the layout of release 1.2, the fill added 11.2% to the nets' capacitance and took the worst
setup from +0.207 ns to +0.032 ns; the stage's check passed, so its second repair did not run, and it has
not run on any layout yet (runs/route-7.rst).

Clocking
--------

There is one clock, ``clk`` at 8.333 ns, with a shift mode at 40 ns. The refresh engine runs behind one
clock gate (``sg13g2_slgcp_1``), open while it folds a sample or computes, with ``scan_en`` on its test
input. The spectrum banks hang on the gated clock. The other SRAM clock pins sit on the leaves of their
own launching registers.

The tree is built by the flow's tree builder from the clock pin at the south-east corner, with
``sg13g2_buf_16`` every 300 um on the trunk and leaf clusters of at most eight sinks (the Liberty fanout
limit). The refresh engine's registers get their own tree below the clock gate. The SRAM clock pins are
taken off their nets before the tree is built, because the tree builder would give them a macro tree of
their own and delay it to the registers' latency. After the tree is built, each SRAM clock pin goes on
a twin of the leaf buffer nearest the pin among the leaves of its own registers (the capture registers
of the history's read port, the launching registers elsewhere), or of the nearest leaf of the same
clock where those lie over 200 um away. Where that leaf's parent already drives eight pins, the twin
copies the parent one level up instead. The twin is placed at the pin and drives it alone.

Every SRAM pin whose read data are captured by registers must then arrive no later than the earliest of
them, which keeps the read paths' setup (review finding O7) and the SRAM input hold (B2). The clock stage
times each such pin at the placement estimate and feeds its twin one level higher while the pin is
within 0.05 ns of its earliest capture register. On ``route-3`` this lifted the twins of the spectrum
banks and ``u_tap_b`` two levels and that of ``u_tap_a`` one, and left every such pin 0.08 to 0.18 ns
ahead at the estimate. The pattern bank's read data reach no register within two cells, so its pin keeps
the leaf twin.

The targets are 2.4 ns of insertion delay and 0.5 ns of skew at the slow corner, against limits of
2.7 and 0.6 ns, and the port registers within 0.3 ns of the mean arrival. ``make clock-tree`` measures
them on the routed layout at every corner and mode. On route-3 the slow corner gave 1.898 ns of
insertion and 0.452 ns of skew over flip-flops and SRAM clock pins, the earliest sink being the lifted
twin of ``u_tap_b``, and ``B_CLK`` came 0.157 ns ahead of its earliest capture register
(runs/route-third.rst).

The plan's own trunk on Metal5 and Metal4 at double width and spacing was not built. The tree builder's
trunk meets the insertion and skew targets with room, so it was left as the builder draws it.

Budgets
-------

Port budgets count from the mean clock arrival at the registers.

.. list-table::
   :header-rows: 1

   * - interface
     - external delay
     - left for the block at 8.333 ns, less 0.25 ns uncertainty
   * - ``rx_*`` in
     - 3.3 ns
     - 4.78 ns to the port register
   * - ``out_*`` out
     - 3.75 ns
     - 4.33 ns from the output register
   * - ``ref_*`` in
     - 4.2 ns
     - 3.88 ns to the port register
   * - ``alarm`` out
     - 4.5 ns
     - 3.58 ns from the alarm register
   * - test and scan ports
     - 30% of the period
     - 70% of the period

The history's read data leave the macro 6.5 to 6.9 ns after its clock at the slow corner. With 0.25 ns
of uncertainty, about 0.31 ns of setup and 5% derate, about 0.65 ns remain for the wire into the capture
register, so the capture registers sit at the pins with no logic in front (review finding O7), and
``B_CLK`` must arrive no later than their clock.
