Integration notes
=================

The block is hardened flat and handed to the chip's top level as a hard macro of 2062.05 x 1381.43 um
with its six SRAMs inside. Its ports, registers and link words are in the Barnaul-FBC interface
description. These notes give what the top needs to place, connect and time it.

Every figure below comes from the signed layout of release 1.2, run route-7: a clean checkout of
commit b549b0e built from synthesis to the ECO variant in an empty build folder, and names that run.
Where a section compares with release 1.1, it names route-5, that release's layout. Run route-8 lays
out the RTL changes after the freeze with the same outline, pins, grid and flow. Its own figures are in
runs/route-8.rst, and where it changes what the top sees (the reset's edges, the scan chains) the
section says so.
This command prints the clock, port, strap, pin and chain figures again from any routed database (DB, default the ECO variant's ``6_final.odb``), on two
threads and without writing into the flow's folders::

    openroad -exit -no_splash scripts/integration_figures.tcl

Hand-off views
--------------

``make views`` writes the views of the signed layout into one folder, build/views, with one tool session
for each corner. The view checks in tests/views compare them with the layout.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - contents
   * - GDS
     - ``fbc.gds``
     - the whole layout, SRAM macros and metal fill included
   * - LEF abstract
     - ``fbc.lef``
     - outline, every signal pin on its layer and edge with the gate and diffusion areas of its net, the
       supply pins on TopMetal1, obstructions over Metal1 to Metal5 and TopMetal1
   * - Liberty
     - ``fbc_slow.lib``, ``fbc_fast.lib``, ``fbc_typ.lib``
     - ``func`` mode: setup and hold of each input and clock-to-output delay of each output against
       ``clk``
   * - netlist
     - ``fbc.v``, ``fbc_without_fill.v``
     - the final netlist with the scan chains, and the same without fill, decap and tap cells
   * - SPEF
     - ``fbc_slow.spef``, ``fbc_fast.spef``, ``fbc_typ.spef``
     - one file for each extraction corner
   * - SDC
     - ``fbc_func.sdc``, ``fbc_shift.sdc``
     - one file for each mode, readable without the sign-off tools
   * - spare cells
     - ``fbc_spares.txt``
     - every spare cell with its master, placed origin and orientation

The kit's extraction rules hold one nominal corner, so the slow and fast SPEF scale the extracted
capacitance by 1.12 and 0.88, as sign-off does.

Pins
----

Figures from route-7.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layer
     - count
   * - west, between the two SRAM rows
     - ``rx_*`` above ``out_*``
     - Metal3
     - 58
   * - north, between ``u_history`` and ``u_spectrum_b``
     - ``ref_*``, ``alarm``
     - Metal2
     - 32
   * - east, south end
     - ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - Metal3
     - 19
   * - south, centre 20.13 um from the east edge
     - ``clk``
     - Metal2
     - 1

Clock
-----

``clk`` runs at 120 MHz in ``func`` and at 25 MHz in ``shift``. The block's tree starts at the ``clk``
pin, and the top balances its own registers on the channelizer and transmit path against the block's
flip-flops. The table gives the late arrival of the rising edge at the block's clock sinks after the pin,
with routed parasitics, in ``func``. The sinks are every flip-flop and SRAM clock pin. The mean is taken
over the flip-flops, midway between early and late arrival, and it is the reference of the port budgets
below.

.. list-table:: Clock insertion delay in ns, run route-7
   :header-rows: 1

   * - corner
     - earliest sink
     - latest sink
     - mean over flip-flops
   * - slow (1.08 V, 125 C)
     - 1.561
     - 1.908
     - 1.698
   * - fast (1.32 V, -40 C)
     - 0.710
     - 0.878
     - 0.784
   * - typical (1.2 V, 25 C)
     - 1.023
     - 1.254
     - 1.115

The earliest sink is the ``A_CLK`` pin of the spectrum A SRAM (``u_spectrum_a.u_macro``) at every
corner, and the latest a flip-flop of the refresh engine's butterfly (``u_refresh.u_butterfly.m1_d_high[9]``
at the slow corner, ``u_refresh.u_butterfly.m1_a_low[24]`` at the fast and typical ones). The mean
counts the 134 spare flip-flops too, which sit on leaves of the tree like the others. The requirements
allow at most 2.7 ns of insertion delay and 0.6 ns of skew, and the slow corner has 0.347 ns of skew
over flip-flops and SRAM clock pins (``make clock-tree``).

Timing at the boundary
----------------------

Each budget is the external delay that the SDC sets against the block's mean clock arrival (see the
interface description, section Ports). At the slow corner an ``rx_*`` input must therefore arrive at the
pin no later than 1.698 + 3.3 = 4.998 ns after the edge at ``clk``, and an ``out_*`` output gives the top
3.75 ns before the next edge at the mean arrival. The minimum external delay is 0, so the top holds each
input until the mean arrival. The slack is what the block has left inside it with those budgets.

.. list-table:: Worst slack in ns at the ports, ``func`` mode, run route-7
   :header-rows: 1

   * - interface
     - external delay
     - setup slack, slow / fast / typical
     - hold slack, slow / fast / typical
   * - ``rx_*`` in
     - 3.3
     - 2.240 / 3.873 / 3.287
     - 0.638 / 0.152 / 0.336
   * - ``ref_*`` in
     - 4.2
     - 1.351 / 2.974 / 2.391
     - 0.681 / 0.198 / 0.387
   * - ``out_*`` out
     - 3.75
     - 1.948 / 3.450 / 2.903
     - 0.903 / 0.332 / 0.520
   * - ``alarm`` out
     - 4.5
     - 2.640 / 3.189 / 2.999
     - 0.603 / 0.243 / 0.363

The test and scan ports take 30% of the period on the top's side. ``rst_n`` has no budget and is bounded
at 8.0 ns to the reset synchroniser, and in test mode to every register's reset.

Range of the timing models
~~~~~~~~~~~~~~~~~~~~~~~~~~

The Liberty views hold ``func`` mode at one operating point: every input driven by one ``sg13g2_buf_4``
from an ideal edge, ``clk`` included. The view script records the slew that this driver gives at each
port of the routed block and takes every arc at those slews. Setup and hold are single numbers, so a
top-level timer uses them at any slew without warning, and only the clock-to-output delays are tables.
The model carries no ``max_transition`` or ``max_capacitance`` on its pins.

.. list-table:: Form and operating point of each arc, views of run route-7
   :header-rows: 1

   * - arc
     - form
     - slow
     - typical
     - fast
   * - ``clk`` slew at the pin, under every arc
     - one value for each edge
     - 166.3 ps rise, 140.4 ps fall
     - 100.2 ps rise, 81.3 ps fall
     - 60.5 ps rise, 50.1 ps fall
   * - setup and hold of ``rx_*`` and ``ref_*``
     - scalar for each data edge
     - rising data slew 32 to 56 ps
     - 20 to 34 ps
     - 13 to 22 ps
   * - setup and hold of ``scan_in`` (``scan_en`` = 0)
     - scalar for each data edge
     - 37 to 292 ps
     - 23 to 165 ps
     - 15 to 89 ps
   * - clock to ``out_*``, ``alarm``, ``scan_out``
     - delay and output slew over the total load, seven points from 1 fF to the output buffer's
       maximum capacitance (0.3 pF on ``buf_1``, 0.6 pF on ``buf_2``, 2.4 pF on ``buf_8``), one value
       for early and late
     - the same load axes at every corner
     - as slow
     - as slow
   * - ``clk`` insertion, early and late
     - scalar
     - 1.393 and 1.723 ns
     - 0.924 and 1.144 ns
     - 0.650 and 0.810 ns

The slew ranges cover the rising edges of the bits of each group (falling edges are 10 to 20% faster),
and each pin's own value is in
``logs/input_slew_<corner>.tcl`` of the views folder. Setup and hold carry the block's 5% derate and no
uncertainty. The clock-to-output and insertion values carry no derate and leave out the board driver,
which with the late derate gives the 1.561 and 1.908 ns of the clock table above. The ``rst_n`` arc is
not the 8.0 ns bound: the model writer turned that bound into an ordinary setup check against ``clk``,
so the top bounds ``rst_n`` with its own constraint.

Each output pin's capacitance is the block's own port net, up to 265 fF on ``out_*`` at the slow
corner. The timer adds it to the top's load before it looks up the table, so the load that the top may
add before the lookup leaves the table (and the output buffer exceeds its limit) is the axis end less
that pin capacitance:

.. list-table:: Largest load the top may add at an output, views of run route-7
   :header-rows: 1

   * - outputs
     - slow
     - typical
     - fast
     - limiting pin
   * - ``out_*``
     - 83 fF
     - 106 fF
     - 129 fF
     - ``out_q[5]`` on ``sg13g2_buf_1``
   * - ``alarm``
     - 275 fF
     - 278 fF
     - 280 fF
     - ``alarm[0]``
   * - ``scan_out``
     - 202 fF
     - 213 fF
     - 223 fF
     - ``scan_out[7]``

The flat block of run route-3 (netlist, SPEF and ``fbc_func.sdc``) was timed with the recorded slews
replaced, to see what the scalar models miss; route-5 and route-7 were not swept. A slower data input costs setup and gains hold at about 0.5 ps per ps of
extra slew (150 ps at every ``rx_*`` and ``ref_*`` input cost 40 to 72 ps of setup at the slow corner),
and a faster one does the reverse (``scan_in`` at 50 ps lost up to 44 ps of hold). A ``clk`` slew of
50 ps moved the insertion 48 to 53 ps earlier at the slow corner, and 300 ps moved it 45 to 50 ps later
at both corners. The port budgets count from the registers and barely moved, but every fixed arc of the
model is off by that change. The typical corner was not swept.

The models therefore hold while each data and clock slew at the pins stays within 50 ps of the recorded
value, which keeps the error under the 25 ps bar of the view checks, and while each output load stays
within the table above. Outside that range the top adds these figures to its margins or asks for views
written at its own drivers (the driving cell in the layout step of scripts/write_views.tcl). The
``shift`` mode and the ``rst_n`` bound are timed from the netlist, SPEF and ``fbc_shift.sdc``.

Power
-----

The block's grid is Metal1 rails fed through via stacks from vertical TopMetal1 straps, horizontal
Metal5 straps of both nets across the core, each joined by a TopVia1 to every TopMetal1 strap of its
net that it crosses, and a Metal5 grid over the SRAMs (doc/floorplan.rst, section Power grid). The
TopMetal1 straps are the block's supply pins. TopMetal2 carries nothing in the block.

.. list-table:: Core supply straps, run route-7
   :header-rows: 1

   * - net
     - layer
     - straps
     - width
     - pitch
     - first centre
     - span
   * - ``VSS``
     - TopMetal1, vertical
     - 27
     - 4.00 um
     - 75.60 um
     - 23.68 um from the west edge
     - 10.71 to 1368.58 um from the south edge
   * - ``VDD``
     - TopMetal1, vertical
     - 27
     - 4.00 um
     - 75.60 um
     - 61.48 um from the west edge
     - 11.12 to 1368.99 um from the south edge
   * - ``VSS``
     - Metal5, horizontal
     - 18
     - 1.40 um
     - 75.60 um
     - 32.13 um from the south edge
     - 21.68 to 1991.28 um from the west edge
   * - ``VDD``
     - Metal5, horizontal
     - 18
     - 1.40 um
     - 75.60 um
     - 66.15 um from the south edge
     - 59.48 to 2029.08 um from the west edge

The Metal5 straps stay inside the block and are no pins. They take 4.5% of the core's Metal5 tracks.

The top joins the straps from its own horizontal TopMetal2 straps, with a TopVia2 at every crossing of
a strap of the same net. Every one of the 54 TopMetal1 straps must be joined, because the block's drop was
computed with the supply held on all 27 pin shapes of each net, and each pin shape is a whole strap.
The drop along a strap between two of the top's TopMetal2 straps therefore belongs to the top's
analysis. The top's TopMetal2 straps keep
5 um between lines where one is wider than 5 um and they run side by side for over 50 um (the kit's rule
TM2.bR), over the block as elsewhere.

The requirements allow 3% of static drop on each rail for block and top together, since their drops
add. The block measured 0.177% on ``VDD`` and 0.073% on ``VSS`` (route-7, sign-off's static analysis with
ideal supplies at the TopMetal1 pins; route-5 gave 0.100% and 0.061%). The block keeps 0.2% for itself, so
the top's grid and pads may take up to 2.8% on each rail to the block's straps. Sign-off gave 78.5 mW for
the block in the bench's workload at the typical corner (route-7), of which 30.4 mW is in the clock tree.
The fill holds 62,419 ``sg13g2_decap_8`` and 18,523 ``sg13g2_decap_4`` cells across the core.

Layers and keep-outs
--------------------

The abstract obstructs Metal1 to Metal5 and TopMetal1 over the whole outline, so the top routes over
the block on TopMetal2 alone. The core sits at least 10 um inside the outline and the pins are on the
outline, so the block needs no halo of its own. The top places no cell inside the outline.

The GDS holds the block's own metal fill on Metal2 to Metal5 and TopMetal1, drawn as plain shapes on
the kit's filler datatype in the top cell ``fbc``. Fill on Metal2 to Metal5 stays out of the SRAM
outlines. Metal1, Activ and GatPoly are over their minimums with the cells alone and have no fill.
TopMetal2 has no shape inside the outline. The top draws its straps there and fills the rest of
TopMetal2 over the block to the kit's 25% (rule ``TM2.c``), as it does over the rest of the die.

.. list-table:: Density inside the outline, route-7's GDS (ECO stage's fill)
   :header-rows: 1

   * - layer
     - without fill
     - with fill
     - lowest 800 um window
     - fill
   * - Metal1
     - 39.1%
     - 39.1%
     - 38.6%
     - none
   * - Metal2
     - 13.3%
     - 39.3%
     - 38.1%
     - 740,300 um2 in 85,901 shapes
   * - Metal3
     - 17.6%
     - 37.1%
     - 34.0%
     - 555,933 um2 in 59,429 shapes
   * - Metal4
     - 11.6%
     - 41.5%
     - 39.6%
     - 849,654 um2 in 63,335 shapes
   * - Metal5
     - 10.9%
     - 39.9%
     - 36.1%
     - 827,431 um2 in 58,131 shapes
   * - TopMetal1
     - 10.3%
     - 38.5%
     - no window rule
     - 803,088 um2 in 13,090 shapes

The rules are 35% to 60% on Metal1 to Metal5, 25% to 70% on TopMetal1, and 25% to 75% of metal and fill
in every 800 um window. The fill is in the GDS alone, so the database, the DEF and the SPEF views hold
none of it. Its capacitance was bounded by drawing it as grounded shapes in a copy of the database
(``make fill-timing``), and the ECO stage repairs setup against that bound, so the Liberty and SPEF
views, which leave it out, are optimistic by up to the figures of that check (route-7: worst setup
+0.207 ns without the fill and +0.032 ns with it, hold at the worst endpoint better with it).

Spare cells
~~~~~~~~~~~

The layout holds 1,608 spare cells in 67 clusters of 24 (flip-flops, muxes, two- and three-input gates,
an XOR, inverters, a buffer and their tie cells), so that a functional fix can be made in the metal
layers alone. Every standard cell has a cluster within 200 um. ``fbc_spares.txt`` in the views lists
each spare cell with its master and place. Their inputs are tied, their outputs open, and the spare
flip-flops sit on leaves of the clock tree and in no scan chain. A metal-only fix takes the nearest
cluster, clears ``dont_touch`` on the cells and tie nets that it reconnects, moves their inputs from the
tie net onto the logic, connects the outputs and reroutes only the nets that it touched, so Metal1 and
everything below stay as they are. The section Spare cells of the floorplan notes gives the mix and the
spread.

Antennas at the pins
~~~~~~~~~~~~~~~~~~~~

Each signal pin of the abstract carries the gate area (``ANTENNAGATEAREA``) and diffusion area
(``ANTENNADIFFAREA``) of the cells and diodes that its net reaches inside the block, so the top's
antenna check and repair can count them. The abstract gives no partial metal areas, and the block's own
wire on a port net runs from about 50 um (the median) up to 1.37 mm (``scan_out[2]``, with ``out_q[4]``
at 1.31 mm and ``scan_in[4]`` at 1.24 mm, route-7). The top's check therefore counts only its own metal
against the gate area, and a long top net into an input needs a diode at the pin or a jumper to a
higher metal near it.

Scan
----

Every flip-flop is a scan flip-flop in one of eight chains, from ``scan_in[n]`` to ``scan_out[n]``. Each
chain stays on one clock, so no chain crosses the refresh engine's clock gate.

.. list-table:: Scan chains, run route-8 (route-7 in brackets)
   :header-rows: 1

   * - chains
     - clock
     - lengths
   * - 0 to 5
     - free clock
     - 852, 852, 853, 852, 852, 853 (851, 852, 851, 852, 851, 852)
   * - 6 and 7
     - refresh engine's gated clock
     - 831, 832 (825, 826)

The 6,777 flip-flops of route-8 (6,760 on route-7) shift at 25 MHz with ``scan_en`` = 1 and ``test_mode`` = 1. ``scan_en`` holds the
refresh engine's clock gate open. ``test_mode`` bypasses the reset synchroniser, so in test ``rst_n``
reaches every register's reset directly and the tester holds it high while it shifts. ``test_mode``
also holds every SRAM's access enable at 1. In functional operation the top ties ``scan_en`` and
``test_mode`` to 0.

Reset
-----

``rst_n`` may be asserted at any time, asynchronously, and must stay low for at least two rising edges
of ``clk``. The block samples it with its own three-stage synchroniser, which needs the clock to run
during the reset, also at power-up. If f is the first edge with ``rst_n`` low and r the first with it
high again, the block works as usual at f and f + 1, clears its registers just after f + 2 and takes
its first words on ``rx_*`` and ``ref_*`` at r + 3. Words at f to r + 2 are ignored, and words that
have not left on ``out_*`` by f + 1 are lost. ``out_valid`` and ``alarm`` are 0 from f + 3 to r + 2. A
word launched at f + 2 can show on ``out_*`` and ``alarm`` until the clear reaches the output
registers. It is gone before edge f + 3, because the reset tree meets the recovery check at every
edge, so the top must sample these ports only at rising edges of ``clk``.

The SRAM contents survive a reset and are random at power-up. The macros take no access from f + 2 to
r + 2, a write at f + 1 or earlier is made whole, and none of their pins moves inside its setup and
hold window while the registers clear.

Software
--------

The host configures the block in-band through control words on the receive link, and the transmit path
must pass tag and type through, so that the frame marks return on ``ref_*``. It must also drop the
status words (type 2) from the air signal and forward them to the host. The pattern and twiddle memory
is written while rotation is off and the refresh engine idle. Taps are written only while their
ensemble is disabled, and a tap read waits for its answer before the next one.
