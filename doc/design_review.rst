Design review
=============

The plan was reviewed before any design work by readers who had only the requirements and the plan.
They worked concrete cases through it and reported the faults that they could show. A second reading of
the plan added four cases (R1 to R4). The table keeps each finding with its failing case, its severity,
the fix now in the specification, and the test or run that covers it. Bench runs are named by their
``+test=`` value.

Ordinary operation
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - O1
     - All ensembles on one tap bank. A group reads tap 37 of ensemble 0, the engine stalls, the refresh
       finds the bank free and reads tap 20 of ensemble 1. When the engine resumes, every lane takes
       ``h1[20]`` for k = 37.
     - serious
     - A bank stays busy for the FIR from the first to the last tap read of a group, stalls included.
       Stalls are bubbles, so a word read during a stall is never used.
     - run ``refresh`` (tap update while the reference jitters and stalls the engine, outputs bit-exact)
   * - O2
     - The advance enable was judged at the sample chain, three edges after the history read. With
       L = 4 and D = 8, ``x[395]`` is read at edge 60 and written at edge 61, so output 403 uses the old
       word.
     - serious
     - The enable for cycle c is low unless the sample that the read port reads at edge c + 2 was
       written at or before edge c + 1.
     - run ``stalls`` (reference late by 0 to 4 cycles at the last sample of a group, bit-exact)
   * - O3
     - FIR delay and refresh window used different references. With a transmit latency of 10, the
       window fed tap 10's residual to tap 0.
     - serious
     - A reference sample takes the index of the output sample that it carries, aligned at the frame
       marks that the transmit path returns, so one D places both.
     - run ``refresh`` (transmit latency of several samples, taps move toward the loop's response;
       model self-test of the tap error)
   * - O4
     - Output rounding at exact halves: E = 1, rx = 3, y = 1 must give 3, but ``3 - round_half_up(0.5)``
       gives 2.
     - serious
     - The engine stores ``r = (y + 2^(E-1) - 1) >> E`` and the receive path outputs ``sat12(rx - r)``.
     - run ``rounding`` (exact halves at E = 0, 1, 15); model self-test of the identity
   * - O5
     - The D = 8 deadline assumed the two links in phase. With up to 57 cycles of phase, six lanes with
       two groups ahead underrun.
     - minor
     - The specification derives the start rule and the smallest supported D - T for each lane count
       from the worst phase (section Deadline and the smallest loop delay).
     - run ``stalls`` (D = 8 with the worst phase, no underrun)
   * - O6
     - The last inverse pass emits index 128 before index 1. On equal magnitudes a running compare keeps
       128, while the definition says 1.
     - minor
     - The peak search resolves ties by index.
     - run ``peak_tie``
   * - O7
     - The history macro's slow-corner clock to output is 6.45 to 6.86 ns. Through a 2:1 multiplexer into
       a capture flop, with 0.5 ns of late ``B_CLK`` and OCV, the path fails by about 0.05 ns.
     - serious
     - No logic in front of the history's capture registers (a stall keeps ``B_REN`` low), the registers
       at the pins, and ``B_CLK`` no later than they are.
     - placed and routed slow-corner timing of the history read path, excerpt in runs/

Limits, errors and mode changes
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - A late sample read while it is written: the read of cycle 5000 was enabled by a test in cycle
       4999, and port A writes the same word at edge 5001 as port B reads it.
     - serious
     - As O2: a sample counts as present from the cycle after its write.
     - run ``stalls``
   * - L2
     - Reference indices below zero read random or stale SRAM words. With D = 96 and a new enable,
       outputs 0 to 154 need ``x[-155..-1]``.
     - serious
     - Every reference index below the first aligned one reads as 0, forced at the chain input.
     - run ``startup`` (enables at D = 96 and D = 8 after random memory contents, bit-exact from the
       first output)
   * - L3
     - One silent reference link stalls all three ensembles. Ensemble 1's reference stops one sample
       short of a group, the enable stays low, and ensembles 0 and 2 underrun.
     - serious
     - A group that has waited 59 cycles for samples is abandoned and its outputs count as underruns of
       its ensemble. A disabled ensemble's group is abandoned at once.
     - run ``silent``
   * - L4
     - The refresh could never start, because the arm state and mark detector sat behind the refresh
       clock gate. An armed ensemble whose marks stop blocked the rotation for good.
     - serious
     - Arm state, mark detection and counters run on the free clock. A capture that has not ended within
       the limit, or whose ensemble is disabled, is a missed refresh, and the next ensemble is armed.
     - runs ``refresh`` and ``missed``
   * - L5
     - Configuration writes met the engines on one memory: twiddle writes during an inverse transform,
       tap writes lost while the FIR holds a bank, and a pending refresh flip that undoes a host swap.
     - serious
     - Pattern writes only while rotation is off and the refresh engine is idle. Tap words and swaps only
       for a disabled ensemble. Disabling an ensemble cancels its pending flip.
     - run ``config``

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - B1
     - A tap word completed as a group of another ensemble starts on the same bank waits up to 59 cycles,
       and the next control word, 19.5 cycles later, overwrites the single address and data registers.
     - serious
     - A completed tap word waits in a write register for a cycle in which the FIR engine does not read
       its bank (a stall or the first L steps of a group) and never stalls the engine, so the budget of
       16 cycles an output holds at any rate of tap words. A group reads a bank in at most 60 consecutive
       cycles, so the word waits at most 60 cycles. A ``TAP_DATA_HI`` that would overwrite a waiting word
       is refused and counted in ``REJECTED``. It is always taken 62 cycles after the previous one.
     - run ``config`` (taps loaded at one tap word in 62 cycles while two ensembles run, all read back);
       run ``stalls`` (one control word in every free cycle while two ensembles run at D - T = 7)
   * - B2
     - SRAM input hold at the slow corner is about 0.86 ns on ``A_DIN`` and 0.7 to 0.85 ns on addresses.
       A flop beside the pins fails by 0.52 ns at zero skew and about 1.0 ns with the SRAM clock 0.5 ns late.
     - minor
     - Each SRAM clock pin sits on the leaf of its own launching registers, and the halos leave room for
       about 260 inputs with two hold buffers each.
     - routed hold at the slow and fast corners in sign-off
   * - B3
     - Six lanes miss D = 8 with a link lag of up to one sample period.
     - minor
     - The specification states the smallest supported D - T for each lane count.
     - run ``stalls`` at the chosen lane count
   * - B4
     - An ensemble that aligns when its candidate group is already due runs that group and then its
       next group, both with earlier deadlines than a waiting group of another ensemble. With four
       lanes, two ensembles at D - T = 7 and a third re-enabled with its mark as sample 3, a group of
       ensemble 2 has three groups ahead of it, needs 4 (60 + L) + 8 = 264 cycles against 234, and
       underruns. Five and six lanes need 268 and 272.
     - serious
     - The candidate at the first alignment after an enable is skipped, so the first group of the
       ensemble is eligible no earlier than L periods before its deadline, and each other ensemble puts
       at most one group into a waiting group's window (specification, sections Scheduler and Deadline
       and the smallest loop delay).
     - run ``startup`` (the case above, every sample of ensembles 1 and 2 cancelled); model self-test

Second reading of the plan
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Capture registers without a hold lose a word at every stall. Reads at edges 1, 2 and 3 return
       w1, w2 and w3, the stall holds the engine at edge 4 but the capture register takes w3, and the
       sequence used is w1, w3, w3, w4.
     - serious
     - The capture registers take a word at every edge and the stall travels down the pipeline as a
       bubble: the repeated word after a stall is marked invalid, and every register with state behind
       the capture registers holds in that cycle. The history read path keeps no multiplexer.
     - run ``stalls``; run ``silent``
   * - R2
     - A capture has no exit if its ensemble's samples stop after the frame mark. After 4,000 of 5,208
       samples the ensemble goes silent, the engine waits for good, and a later resumption folds
       unrelated samples into the symbol.
     - serious
     - The limit runs in cycles from arming to the end of the capture, and another mark of the same
       ensemble before the capture ends misses the refresh (reasons 1 and 3).
     - run ``missed``
   * - R3
     - A frame mark in flight at the enable aligns the reference to a wrong index. With T = 60 and
       D = 96, a mark that left 20 samples before the enable returns at n = 40 and labels every
       reference sample 20 too high.
     - serious
     - The enable clears the alignment, and a reference mark is ignored until a mark of that ensemble has
       left on the output since the enable.
     - run ``startup``; model self-test
   * - R4
     - A tap bank is released before its last tap word has been captured, if a stall holds the capture
       register in the cycle after the last read, and the refresh reads the bank in that cycle.
     - serious in the plan
     - The capture registers are never held (R1), so the last tap word is taken at the edge after its
       read whatever happens in that cycle, and the bank can be released right after the last read.
     - run ``config`` (tap words during groups and a refresh update)
