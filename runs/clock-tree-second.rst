Second clock tree
=================

Run cts-2 rebuilt the tree on the place-3 database in four steps, each the flow's ``make do-cts`` with the
project's hooks, and timed with ``scripts/placed_timing.tcl`` (TREE=1, placement parasitics, ``func``).
The stock tree of cts-1 had two faults: 14 to 15 ``sg13g2_buf_16`` on every register path, and the six
SRAM clock pins on a macro tree of their own that the tree builder delayed to 3.46 ns.

Three things changed:

- ``flow/pre_cts.tcl`` takes the seven SRAM clock pins off their nets before the tree is built, and
  ``flow/sram_clocks.tcl`` hangs each one on a twin of a leaf buffer after it. The leaf is the one nearest
  the pin among the leaves of the pin's own registers (the capture registers of the history's read
  port, the launching registers elsewhere), or the nearest leaf of the same clock where those lie over
  200 um away. The twin sits at the pin and drives it alone.
- ``CTS_BUF_DISTANCE`` went from 100 to 300 um, which cut the paths to 7 to 8 buffers.
- ``HOLD_SLACK_MARGIN`` went from 0.05 to 0.15 ns, and slew and load are repaired again after hold.

.. list-table::
   :header-rows: 1

   * - step
     - change
     - insertion, slow (min to max)
     - setup WNS
     - hold WNS slow / fast
   * - cts-1
     - stock tree
     - 2.60 to 3.46 ns
     - -0.049 ns
     - +0.067 / +0.052 ns
   * - a
     - buffers 200 um apart, SRAM pins on the leaf with most of their registers
     - 1.93 to 2.61 ns
     - +0.124 ns
     - +0.058 / +0.013 ns
   * - b
     - buffers 300 um apart
     - 1.77 to 2.46 ns
     - +0.109 ns
     - +0.053 / +0.021 ns
   * - c
     - SRAM pins on a twin beside the leaf buffer, hold margin 0.15 ns
     - 1.77 to 2.47 ns
     - +0.109 ns
     - +0.203 / +0.113 ns
   * - d
     - twin at the pin, nearest leaf
     - 1.76 to 2.45 ns
     - +0.109 ns
     - +0.213 / +0.014 ns

Insertion here is the timer's ``report_clock_latency``, which takes the early (0.95) arrival at the
earliest pin and the late (1.05) one at the latest, so its spread of 0.69 ns is not the skew of the
requirements. Without derates, step d puts the 6,760 flip-flops between 1.98 and 2.43 ns and the SRAM
clock pins between 1.94 and 2.45 ns.

In step c the twin stood at its leaf buffer, up to 850 um from the spectrum A clock pin, and drove
0.169 pF with 0.36 ns of slew at the pin::

    1    0.169    0.066    0.268    2.336 ^ clkbuf_sram_u_spectrum_a_u_macro_A_CLK/X (sg13g2_buf_16)
                  0.358    0.138    2.473 ^ u_spectrum_a.u_macro/A_CLK (RM_IHPSG13_1P_256x32_c2_bm_bist)

Step d moved the twin to the pin and the choice to the nearest leaf. The pattern SRAM's nearest leaf is
still 296 um away, and its clock is the latest pin at 2.45 ns. The fast-corner hold of step d is held by
input port registers and one pattern data pin (+0.014 ns), which the routed run repairs again.

Not checked in cts-2: routed parasitics, the shift mode, clock slew at the typical corner. The clock-tree
check (``make clock-tree``) runs only on a routed layout.
