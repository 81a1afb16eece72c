Mutants
=======

The mutant check draws 30 mutants over all modules (26 must be caught) and 20 more in control logic
(14 must be caught). The RTL is frozen, so every survivor is answered with a better test, never with
a design change, and the draw and its configuration stay as they are.

First runs
----------

The first mutant run on the passing bench caught 22 of 30 over all modules and 16 of 20 in control
logic. The tests were extended:

- a ``config`` case that loads shadow taps at the control rate and reads back every fifth active tap,
  for a write that also landed in the other bank;
- one-sample monitor windows in ``monitor``;
- three read responses ahead of the refresh-done word in ``peak_tie``, for the fourth status-queue entry;
- a new run, ``presence``, in which ensemble 0 stalls on its newest reference sample while reference
  words of ensemble 1 with higher indices are written, for the tag compare of the pending-write bypass.

The run after that caught 26 of 30 and 16 of 20. It left three control survivors that a test can
reach (94, 110 and 111) and no margin on the all-modules draw.

Run on the working tree after e31e71e
-------------------------------------

This run is ``make mutants`` on the working tree after e31e71e, with the frozen RTL and the tests
below. The check's own lines:

::

    PASS  mutants      2 of 2 items passed
          all: 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent, 1 set aside)
          control: 90 % (at least 70), 18 of 20 caught (2 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - draw
     - before (e31e71e tests)
     - after
   * - all modules
     - 26 of 30
     - 26 of 30
   * - control
     - 16 of 20
     - 18 of 20

Survivor 110 wrote the bank-flip word into status-queue entry 4 as well as into its own entry. It
shows only when entry 4 still holds a word that has not left. In ``peak_tie`` the refresh is now
followed by a frame mark and the first reference words of ensemble 0, so the pending flip takes
effect. From 80 cycles before the flip word can arise, samples of the disabled ensemble 1 fill every
receive cycle that a read does not take. The output link is then busy, and only the reads' own
cycles let a status word out. Two reads in a row leave two responses waiting, each later read lets
one out and adds one, and the last response waits in entry 4 while the flip word is queued in entry
5. The mutant sends the flip word twice:

::

    cycle 331896: status word 140 expected 48010010 seen 08830000

The read chain is also meant to write a response while the entry before it still waits, around all
eight entries, which covers the read source of the same fault in every entry. That was not run as
a mutant.

Survivor 111 forced bit 2 of the busy counter. Every ``BUSY`` and ``OUTPUTS`` read was loose, because
the model gave no count. The model now counts 60 + L busy cycles and L outputs for each group that
surely completes. It bounds the cycles in which each group can run, and a read is exact when no
group can be running at the read or at the last clear. The ``workload`` run pauses its receive link
for 8 lines after the alignments, where it clears the counters, and for its last 16 lines, where it
reads them. The counts agree with the RTL exactly (322,752 busy cycles for 20,172 outputs), and the
mutant fails the run:

::

    cycle 399622: status word 18 expected 7811ecc0 seen 3811d984

Survivor 94 lets the refresh clock gate close while a fold step is half done. The step then waits for
the next sample of the armed ensemble. Only the last fold can be delayed, because the engine's
compute state keeps the gate open, so the refresh ends at most two cycles later (5,396 cycles instead
of 5,394 in ``peak_tie``, none in ``refresh``). The testbench now fails a run whose refresh-done word
has not left 8,000 cycles after the last captured sample plus 4 cycles for the status path, which is
the specification's deadline. On a copy of the RTL whose engine waits 4,095 cycles before it starts,
both refresh runs fail:

::

    cycle 315454: no refresh-done word 8004 cycles after the last captured sample left at 307449

Mutant 94 stays far inside that bound. Only a cycle-exact refresh latency could catch it, and the
specification gives the cycle budget of the refresh only as an estimate.

Run on the working tree after commit a14af39
--------------------------------------------

This run is the mutant check on the working tree after commit a14af39, with the frozen RTL. It
answers survivor 94 with an exact refresh latency. The specification (section Schedule and latency)
now derives the latency from the engine's schedule. It counts 5 cycles for the fold of the last
sample, 2,620 for the forward transform, 2,628 for the inverse transform, 138 for the tap update, 1 to
queue the refresh-done word and 2 to reach ``out_*``, which makes 5,394 cycles from the last captured
sample. The count is exact while no other user takes a tap bank during the update and the output link
is free. Read against the RTL in ``peak_tie``, it came out at 5,394 cycles, with the transform starting
6 cycles and the tap update 5,254 cycles after the sample.

The model predicts the cycle of every refresh-done word from this count. The refresh marker in the
stimulus now carries the latency, as an exact value or, where a group may run during the update, as
the earliest one. The testbench fails a run whose word leaves in another cycle than the exact one, or
before the earliest one, and keeps the 8,000-cycle deadline. The check's own lines:

::

    PASS  mutants      2 of 2 items passed
          all: 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent, 1 set aside)
          control: 95 % (at least 70), 19 of 20 caught (2 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - draw
     - before (b6c9330 tests)
     - after
   * - all modules
     - 26 of 30
     - 26 of 30
   * - control
     - 18 of 20
     - 19 of 20

Mutant 94 now fails ``peak_tie``, both in the check and on a copy of the RTL with the term
``fold_phase != 2'd0`` removed from the gate enable:

::

    cycle 312844: no refresh-done word 5394 cycles after the last captured sample left at 307449
    FIGURE refresh_cycles 5396

.. list-table::
   :header-rows: 1

   * - RTL
     - ``peak_tie``
     - ``refresh``
   * - frozen
     - 5,394 cycles, due exactly 5,394, pass
     - 5,787 cycles, due at least 5,394, pass
   * - mutant 94
     - 5,396 cycles, fail
     - 5,787 cycles, pass

In ``refresh`` all three ensembles run groups during the update, which takes 531 cycles there instead
of 138 while it waits for the tap banks. The two cycles of the mutant are lost in those waits, and only
the earliest cycle is known there, so that run cannot catch 94. The new comparisons were also run on
cases with a wrong latency in the marker, and each failed the run:

::

    cycle 312843: refresh-done word 5394 cycles after the last captured sample left at 307449, expected 5395
    cycle 313236: refresh-done word 5787 cycles after the last captured sample left at 307449, expected at least 5788

The exact comparison covers only refreshes during which no ensemble is aligned, which is ``peak_tie``
alone. With groups running, the latency is still checked only between its earliest value and the
deadline.

Survivors
---------

.. list-table::
   :header-rows: 1

   * - survivor
     - change
     - reading
   * - 15 (all)
     - refresh clock gate enable stuck at 1
     - the gate only saves power; the engine's registers keep their own enables
   * - 18, 20 (all)
     - bit 12 inverted or stuck in the saturation compares of the butterfly and the tap update
     - no value near the limit has that bit set, so the compare result never differs
   * - 23 (all)
     - ``grp_read`` also high at step 0
     - one stale history word enters the sample chain first and is pushed out before the first tap;
       the SRAM model returns the old word when both ports meet, so nothing else changes
   * - 105 (control)
     - ``window_base`` reloaded on every cycle
     - it reloads the same value, because the peak and the delay cannot change during the update

None of the all-modules survivors changes an output, so no test can raise that draw above 26. The
margin there stays nil, and an RTL edit that moves the draw can fail the check.

Survivor 15 and the gate activity
---------------------------------

The mutant check run again at b6c9330 gives the same figures (26 of 30 and 18 of 20) and the same six
survivors.

Survivor 15 can only be seen on the gated clock itself. A testbench check was tried that lets the gated
clock rise only within 6 edges after a sample leaves on ``out_*``, or from the last captured sample of a
refresh until its refresh-done word leaves. Everywhere else the engine has nothing to fold or compute,
whether it is idle, armed or skipping the null. The 6 edges cover the fold of one sample. The sample
enters the fold queue at the edge after it leaves, the gate opens one edge later, and the read, the add
and the write of the spectrum word take four more gated edges. The last of them performs the write,
which the port enables keep the gate open for.

.. list-table::
   :header-rows: 1

   * - RTL
     - runs passed
     - gate failures in a run
     - largest gap after a sample
   * - frozen
     - 12 of 12
     - 0
     - 6 edges (``refresh``, ``peak_tie``)
   * - gate enable tied to 1
     - 0 of 12
     - 26,523 to 257,477
     - every cycle

Every run of the mutated copy fails from its first cycle:

::

    cycle 0: refresh clock gate open 7 cycles after the last sample left, with no refresh computing
    failures: 0 sample, 0 status, 0 alarm, 0 link, 0 case, 257477 clock gate

The check was not kept, for two reasons:

- The gated clock reaches no port, so the check reads ``dut.gclk`` inside the design, and the sign-off
  design check refuses a bench that does
  (``fail bench/inside: 1 places where the bench reaches inside the design: tb/fbc_tb.sv:160 dut.gclk``).
- The mutant check and gatesim run the bench on a flat netlist, in which the gate output is an unnamed
  net (``_2443_`` in the mutant netlist). The reference then does not elaborate
  (``Can't find definition of 'gclk' in dotted variable/method: 'dut.gclk'``), so the draw could not count
  the catch in any case.

Survivor 15 therefore stays, and no run checks that the refresh clock gate closes while the engine is
idle.

Other draws
-----------

To find weak tests, two other draws ran with ``--seed``, which judge the same tests with other
mutants. Neither is part of the check.

.. list-table::
   :header-rows: 1

   * - draw
     - all modules
     - control
     - tests run against
   * - seed 2
     - 22 of 30
     - 19 of 20
     - e31e71e tests
   * - seed 3
     - 23 of 30
     - 16 of 20
     - tests with the 110 and 111 additions

Their survivors led to three more additions:

- ``config`` reads every register again after one more write and in two adjacent cycles, for a bit
  that toggles on each write or in each cycle (seed 3: a step bit and an overrun counter bit);
- the phase reference symbol of ``refresh`` starts 300 samples into the capture, so the peak lies at
  index 300 and the search passes many lower indices after it (seed 3: the tie-break compare);
- the read chain in ``peak_tie`` (above), for the status-queue faults of the kind of survivor 110.

These were checked by running the seed-3 mutants against the new cases on a bench built from that
draw's mutated netlist, not by another run of the check. Survivors that no short test reaches:

- the ``UNDERRUNS`` saturation compare (65,535 underruns, about 66,000 cycles of samples and 1.7 MB of
  case files);
- bank flips of ensembles 1 and 2, two flips pending at once, or a second flip of one ensemble (a
  second full refresh, about 300,000 cycles);
- the top bits of the 24-bit sample index.

Not covered yet, although a short test can reach them: status-queue entries written by a
missed-refresh word (0x81) or a realignment word (0x82) while another entry waits (seed 3). The read
chain of ``peak_tie`` placed just ahead of those words would do it.

Run on the RTL of route-8
-------------------------

The RTL changes after the freeze (runs/rtl-freeze.rst) moved the draw. The mutant check on the working
tree after commit db85e4d, with the tests of that commit:

::

    FAIL  mutants      1 of 2 items passed
          fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)

The control draw passes with 19 of 20; its survivor 107 reloads ``window_base`` on every cycle of the
update, which writes the same value, as survivor 105 did before. The all-modules draw has five
survivors:

.. list-table::
   :header-rows: 1

   * - survivor
     - change
     - reading
   * - 14
     - the history's read port ignores the SRAM access enable
     - the enable is low only from the edge before the reset clears the registers to the release. The
       read registers are then cleared, so the only extra read is at the first of those edges. Its word
       reaches the capture register, but ``read_valid`` is cleared with the reset, so it never enters
       a valid slot of the sample chain, and the first group after the reset reads its own words
   * - 15, 18, 20, 24
     - the mutations of the earlier survivors 15, 18, 20 and 23 (clock gate enable, the two saturation
       compares, ``grp_read`` at step 0)
     - unchanged from the table above

None of them changes an output, so no test can catch one, and the bar of 26 cannot be reached with
this draw. The proofs of the check ended undecided within their time limit, and again with the
configuration's ``patience`` at 5 (a trial configuration, not committed). The check stands as a
pending row whose reason starts with ``tool:``. The bar was met with the old draw only because it held
no more than four such mutants.

The first run of the check on the new RTL did not reach the draw. With no mutant on, ``refresh`` failed
on the flattened netlist that Yosys reads: the PEAK reads of ensembles 1 and 2 came back wrong. The
write ``refresh_peak[tag * 9 +: 9] <= best_index`` became a shift of the 9-bit index across the
27-bit register, whose out-of-range bits the Verilator model fills at random. The RTL bench never
showed it, and before the phase cases of ``refresh`` no run read the PEAK of ensemble 1 or 2 after a
refresh. Commit db85e4d writes each slot with a constant offset.
