Run route-8: the RTL changes after the freeze
=============================================

Route-8 lays out the RTL of commit 3920ea7, which mends four design faults of the frozen RTL
(runs/rtl-freeze.rst, section Changes after the freeze), with the flow, floorplan, grid, pin plan,
spare cells and fill of release 1.2. It was built in a fresh clone in an empty build folder with
``NUM_CORES=12``.

The faults
----------

Each fault was shown at the ports by a test that fails on the frozen RTL and passes on 3920ea7:

.. list-table::
   :header-rows: 1

   * - fault
     - test, and what the frozen RTL does there
     - mend
   * - a just-aligned ensemble starts its late candidate group and then its next group, so a group
       of another ensemble at D - T = 7 waits behind three groups (264 cycles against 234)
     - second part of ``startup``: sample 4675 of ensemble 2 leaves uncancelled at cycle 91298
     - the scheduler skips the candidate at the first alignment after an enable
   * - a configuration tap word stalls the FIR engine for a cycle, so tap words at one control word
       a cycle leave the engine half its cycles
     - second part of ``stalls``: sample 5198 of ensemble 2 uncancelled at cycle 101531
     - a tap word waits for a cycle in which the engine does not read its bank, and a
       ``TAP_DATA_HI`` that finds the write register busy is refused
   * - the refresh refers the window to the peak's index only, so the step carries the direct path's
       phase
     - four refreshes in ``refresh`` with the direct path at 0, 90, 180 and 270 degrees: the old
       steps point +91, -179 and -90 degrees off the leak at 90, 180 and 270 degrees
     - each window point is multiplied by the conjugate of the peak and shifted by the peak's bit
       length, on the butterfly's multiplier; the update takes 213 cycles (138 before)
   * - ``rst_n`` clears the registers that drive the SRAM pins as it falls, so a reset inside a
       macro's setup window moves its pins during a write
     - ``make sram-reset``: 37 pin changes 0.5 ns before a clock edge, on both tap banks, the pattern
       memory and spectrum bank B
     - the synchroniser samples ``rst_n`` at the clock, and every macro enable is gated off one edge
       before the registers clear

Two more RTL commits came out of the checks on the way. The mutant check's run without a mutant
failed ``refresh`` on the netlist that Yosys reads (a variable part-select of ``refresh_peak``, see
runs/mutants.rst), mended in db85e4d, and Icarus could not elaborate the refresh engine because
``best_index`` was used above its declaration, mended in 3920ea7. The layout was started three times:
at 9fb5920 (stopped at placement), at db85e4d (stopped in detailed routing) and at 3920ea7.

Flow stages
-----------

Synthesis to the routed base took 50 minutes (02:35 to 03:25; detailed routing 32 minutes on 12
threads, 0 violations), and the finish 8 minutes more. Global routing ended with no overflow, Metal2
to Metal5 at 61.03, 60.30, 19.10 and 14.52% of their resources and 5.38 m of wire; after its repair the
estimate read setup +0.25 ns and hold +0.15 ns. The flow's own synthesis gives 77,804 logic cells.

ECO stage
---------

The stage read the routed base at setup +0.1483 ns and hold +0.1221 ns (func, slow and fast), no slew,
capacitance or fanout miss, and setup -0.0755 ns with the base's fill at the slow corner. Round 1 ran
``repair_design`` (11 buffers in 21 nets), setup repair (1 buffer) and no hold repair, rerouted the 45
nets that the edits changed and added two antenna diodes. Its layout met every limit but one slew
(both modes, slow corner)::

    u_history.u_macro/B_MEN                 0.5952    0.5961   -0.0009 (VIOLATED)

The pin's nor2_1 is the gate of the history's read enable with the SRAM access enable (section Reset
of the specification), and its input came from a buf_1 that drives eight such gates (0.968 ns). In
the first run of the stage on this layout, round 2's ``repair_design`` changed no net and the stage
ended with the miss (FLW-0974). The stage now sizes up the driver of each pin that its sign-off
reading finds over the slew limit, with the buffers and inverters that drive that driver's inputs
(commit abf3cf2). Its second run, on the same routed base, repeated round 1 exactly and then:

::

    [INFO FLW-0978] fanout30280 sized up from sg13g2_buf_1 to sg13g2_buf_2 for a slew limit.
    [INFO FLW-0978] _304035_ sized up from sg13g2_nor2_1 to sg13g2_nor2_2 for a slew limit.
    [INFO FLW-0941] Round 2: 4 nets changed by the edits: _034061_ _067446_ net25977 net30272

.. list-table:: ECO stage's final reading on route-8 (ns; each column the worst of its kind)
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
     - setup endpoint
   * - func, slow
     - 0.2265
     - 0.3400
     - ``u_window.hist_raddr[7]``
   * - func, typical
     - 2.3418
     - 0.2167
     - ``u_ref_in.port_q[4]``
   * - func, fast
     - 2.9189
     - 0.1164
     - ``u_ref_in.port_q[4]``
   * - shift, slow
     - 4.6526
     - 0.3400
     - ``u_refresh.window_pipe[4]`` (reset recovery)
   * - shift, typical
     - 5.9874
     - 0.2167
     - as above
   * - shift, fast
     - 6.7496
     - 0.1164
     - as above
   * - func, slow, with the base's fill
     - 0.0395
     -
     - ``u_refresh.ring[3][16]``

The worst hold endpoint is ``u_spectrum_b`` ``A_DIN[13]`` at the fast corner, as in route-7, now at
+0.1164 ns (+0.058 ns on route-7). The stage took 49 minutes in its second run (04:09 to 04:58),
including the finish, the GDS, the fill and its fill timing.

.. list-table:: Density inside the outline, route-8 (fill script's report)
   :header-rows: 1

   * - layer
     - without fill
     - with fill
     - lowest 800 um window with fill
   * - Metal1
     - 39.05% (no fill)
     - 39.05%
     - 38.57%
   * - Metal2
     - 13.35%
     - 39.24%
     - 38.13%
   * - Metal3
     - 17.89%
     - 36.69%
     - 33.80%
   * - Metal4
     - 11.75%
     - 41.36%
     - 39.81%
   * - Metal5
     - 10.94%
     - 40.98%
     - 37.44%
   * - TopMetal1
     - 10.29%
     - 38.49%
     - no window rule

Fill in timing
--------------

``make fill-timing`` (inside ``make signoff``) passed: the fill added 11.33% to the nets' capacitance
(601.9 to 670.1 pF at nominal), and no slack went negative. The margin is thin:

.. list-table:: Worst slack by endpoint class, func mode, without and with the fill (ns), route-8
   :header-rows: 1

   * - class
     - setup, slow
     - setup with fill
     - hold, fast
     - hold with fill
   * - register to register
     - +0.2265
     - +0.0033
     - +0.1400
     - +0.1407
   * - into SRAM
     - +1.3252
     - +0.9255
     - +0.1164
     - +0.1529
   * - SRAM to register
     - +0.7669
     - +0.7341
     - +1.5751
     - +1.5704
   * - input to register
     - +1.2962
     - +1.2440
     - +0.1346
     - +0.1596
   * - register to output
     - +2.0871
     - +1.9485
     - +0.2385
     - +0.2718
   * - clock gating
     - +4.1172
     - +3.8478
     - +0.7543
     - +0.7838
   * - reset recovery and removal
     - +4.8171
     - +4.6633
     - +0.3041
     - +0.3115

The worst setup path with the fill is ``u_sched.grp_tag[0]`` to ``u_window.hist_raddr[7]`` (+0.2265 ns
without, +0.0033 ns with), ahead of ``u_sched.cand_group[0]`` to the advance enable copies ``adv_tap``
and ``adv_write`` (+0.3826 and +0.0242 ns). The ECO stage repaired setup against the base's fill
(-0.0755 to +0.0395 ns at its reading), and the final fill, placed around the rerouted wires, takes
most of that back. Hold only gains with the fill. The mean clock arrival at the slow corner moves from
1.697 to 1.786 ns and the arrivals' spread from 0.554 to 0.573 ns.

Density and the stricter antenna deck
-------------------------------------

``signoff run signoff/fbc-density.toml --only drc --out build/signoff/density -j 3`` on route-8's GDS,
beside the sign-off run, took 24 minutes and ended SIGNOFF PARTIAL with ``drc`` open on ``TM2.c``
alone (TopMetal2 at 0%, the top's pending row). The deck's figures: Activ 39.50%, GatPoly 23.49%,
Metal1 39.06%, Metal2 39.24%, Metal3 36.69%, Metal4 41.36%, Metal5 40.98%, TopMetal1 38.49%
(runs/density-route-8.txt).

``scripts/strict_antenna.sh`` on the filled GDS took 28 minutes and passed with no gate marked: every
rule of the deck ran and its report holds no item (runs/strict-antenna-route-8.txt). Route-7 had three
gates between 200 and 214 there.

Sign-off
--------

``make signoff SIGNOFF_ARGS="--record -j 8" NUM_CORES=12`` ran in the clone at commit 69d3fb9, whose flow
inputs are those of 3920ea7 and abf3cf2, so every stage was kept. It took 1 h 04 min: 8 minutes for the
own checks and 58 for ``signoff run``, whose DRC with the kit's extra rules ended last. It ended
**SIGNOFF OPEN**: 28 checks passed, among them the lock, and the mutant check is open on its pending
row (runs/mutants.rst); ``frozen``, ``rebuilt``, ``levels``, ``faults`` and ``record`` were not
applicable (runs/signoff-route-8.txt). The own checks passed: reset-x, sram-reset, scan-shift (chains
of 831 to 853, 6,777 flip-flops), clock-tree (insertion 1.961 ns, skew 0.554 ns), check-routed,
check-floorplan with the spare cells, and fill-timing.

.. list-table:: Sign-off figures, route-8 against route-7 (release 1.2)
   :header-rows: 1

   * - figure
     - route-8
     - route-7
   * - setup, worst (func, slow)
     - +0.2265 ns, ``u_sched.grp_tag[0]`` to ``u_window.hist_raddr[7]``
     - +0.207 ns
   * - hold, worst (fast)
     - +0.1164 ns, ``u_spectrum_b`` ``A_DIN[13]``
     - +0.058 ns, the same pin
   * - slew, worst (slow)
     - 0.458 ns at ``u_history`` ``A_ADDR[3]`` (0.595)
     - 0.427 ns at ``u_history`` ``B_REN``
   * - capacitance, worst (slow)
     - 46.4 fF at ``u_spectrum_a`` ``A_DOUT[2]`` (64)
     - 59.0 fF at ``u_tap_a`` ``A_DOUT[25]``
   * - static IR drop, VDD and VSS
     - 0.105% and 0.054%
     - 0.177% and 0.073%
   * - power, typical corner, ``workload``
     - 78.5 mW, 30.4 mW of it in the clock tree
     - 78.5 mW, 30.4 mW
   * - standard cells
     - 1.291 mm2
     - 1.287 mm2
   * - wire
     - 3.938 m (Metal2 to Metal5: 0.984, 1.633, 0.679, 0.643 m)
     - 3.873 m
   * - clock insertion and skew (slow)
     - 1.961 and 0.554 ns
     - 1.908 and 0.347 ns
   * - coverage, lines and branches
     - 98.9% and 98.1%
     - 98.8% and 98.1%
   * - mutants, all modules and control
     - 25 of 30 (open, ``tool:`` row) and 19 of 20
     - 26 of 30 and 19 of 20

Route-7's VDD drop of 0.177% against route-5's 0.100% was never traced; route-8 reads 0.105% on the same
grid, which leaves that rise unexplained too. The skew rose because the spectrum SRAMs, behind the
refresh engine's clock gate, get their clock 0.55 ns before the latest flip-flop; it stays inside the
0.6 ns limit.

Not run on route-8: a release run (the release bars admit no open item), ``make eco-test``, the
``-D variant=base`` sign-off of the flow's own finish beyond the checks named above (structure,
crossings, equivalence, exceptions, constraints, SDC, RTL and, after the testbench's power-up fix,
gatesim, which all passed on the base), and the integration notes' clock, port, Liberty and IR
figures, which stay route-7's.

Views
-----

``scripts/write_views.sh`` and ``tests/views/run.sh`` ran on route-8 after the sign-off run and passed:
the LEF matches the database with the pins' antenna areas, the Liberty views stay within 17.6 ps of
flat timing (``ref_valid`` hold, slow corner), and the netlists with their SPEF and SDC within 0.84 ps
of the signed slacks.
