First synthesis and the lane count
==================================

The whole RTL was synthesized with four lanes through the flow's Yosys step (``make synth``, slow-corner
Liberty, ABC with the area script, flat). The aim was to count cells before choosing the lane count
within the accepted four to six.

.. list-table::
   :header-rows: 1

   * - item
     - count
     - area (um2)
   * - cells after mapping, all
     - 151,890
     - 2,155,282
   * - buffers and ties inserted by ABC
     - 78,898
     - 803,915
   * - logic cells (buffers, ties and macros aside)
     - 72,986
     - 953,368
   * - of which flip-flops
     - 6,685
     - 327,000
   * - SRAM macros
     - 6
     - 398,000

The ABC buffers are removed at the floorplan, before the placer sizes the design again.

The requirements estimate about 32,000 cells. Four lanes already give 72,986 logic cells, so every lane
added moves the count further from that estimate: each lane costs about 6,100 cells (one complex 12 by 16
multiply-accumulate with its pipeline). Four lanes are therefore nearest. They also meet the smallest
loop delay, because the specification's deadline table gives a smallest supported D - T of 7 for four
lanes, and the bench run ``stalls`` passes at D - T = 7 and 8 with the worst link phase. The design keeps four
lanes.

The count is well above the requirements' estimate, while the sign-off limits plan 64,000 cells and
allow 1.5 times that. The cells are spread over the lanes (about 24,500), the refresh engine and its
butterfly, and the estimate buffer, scheduler and status logic. No unit is known to be larger than its
function needs, and no reduction was tried for this run.
