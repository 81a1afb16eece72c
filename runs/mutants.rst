Mutants
=======

The first mutant run on the passing bench caught 22 of 30 mutants drawn over all modules (85% needed)
and 16 of 20 in control logic. Each survivor was read, and the tests were extended, never the design:

- a ``config`` case that loads shadow taps at the control rate and reads back every fifth active tap, for a
  write that also landed in the other bank;
- one-sample monitor windows in ``monitor``;
- three read responses ahead of the refresh-done word in ``peak_tie``, for the fourth status-queue entry;
- a new run, ``presence``, in which ensemble 0 stalls on its newest reference sample while reference words
  of ensemble 1 with higher indices are written, for the tag compare of the pending-write bypass.

The run after that (``make mutants``) caught 26 of 30 and 16 of 20, which passes. Survivors of that run,
with what was found by reading them (no proof was run by us, and the check's own proof did not finish):

.. list-table::
   :header-rows: 1

   * - survivor
     - change
     - reading
   * - 15 (all)
     - refresh clock gate enable stuck at 1
     - the gate only saves power; the engine's registers keep their own enables
   * - 18, 20 (all)
     - bit 12 inverted in the saturation compares of the butterfly and the tap update
     - every input value was tried: the compare result never differs
   * - 23 (all)
     - ``grp_read`` also high at step 0
     - one stale history word enters the sample chain first and is pushed out before the first tap
   * - 94 (control)
     - the refresh gate ignores the folding phase
     - a fold step pauses until the next sample reopens the gate; the result is the same, later
   * - 105 (control)
     - ``window_base`` reloaded on every cycle
     - reloads an unchanged value; argued from the code only
   * - 110 (control)
     - status queue entry 4 always selected
     - reachable by a read response just ahead of a bank-flip word with the output link busy; no test yet
   * - 111 (control)
     - bit 2 of the busy counter forced while clearing
     - every busy-counter read is loose in the cases, because the model gives no exact count; no test yet

The margin on the all-modules draw is nil: 26 is exactly the number needed, so an RTL edit that moves
the draw can fail the check.
