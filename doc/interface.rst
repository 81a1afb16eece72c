Barnaul-FBC interface
=====================

The block has three data links, an alarm bus, one clock, one reset and the scan ports. Configuration
arrives in-band as control words on the receive link, and status leaves in-band on the output link.
All inputs are sampled and all outputs launched at the rising edge of ``clk``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - edge
     - function
   * - ``clk``
     - in
     - 1
     - south, east corner
     - 120 MHz clock
   * - ``rst_n``
     - in
     - 1
     - east, south end
     - reset, active low, asynchronous assertion
   * - ``rx_valid``, ``rx_tag``, ``rx_type``, ``rx_i``, ``rx_q``
     - in
     - 1, 2, 2, 12, 12
     - west
     - receive link from the channelizer: samples and control words
   * - ``out_valid``, ``out_tag``, ``out_type``, ``out_i``, ``out_q``
     - out
     - 1, 2, 2, 12, 12
     - west
     - cancelled samples and status words
   * - ``ref_valid``, ``ref_tag``, ``ref_type``, ``ref_i``, ``ref_q``
     - in
     - 1, 2, 2, 12, 12
     - north
     - transmit reference, in the output's format
   * - ``alarm``
     - out
     - 3
     - north
     - one bit an ensemble, to the gain controller
   * - ``test_mode``
     - in
     - 1
     - east, south end
     - 1 in scan shift and capture
   * - ``scan_en``
     - in
     - 1
     - east, south end
     - 1 while shifting
   * - ``scan_in``
     - in
     - 8
     - east, south end
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - east, south end
     - scan chain outputs

Samples are two's complement. A word is transferred in each cycle with ``valid`` high; there is no
back-pressure on any link. ``out_valid`` is low when neither a sample nor a status word leaves.

Input and output timing, counted from the mean clock arrival at the registers:

.. list-table::
   :header-rows: 1

   * - interface
     - budget
   * - ``rx_*`` input
     - 3.3 ns
   * - ``out_*`` output
     - 3.75 ns
   * - ``ref_*`` input
     - 4.2 ns
   * - ``alarm`` output
     - 4.5 ns
   * - ``rst_n``, ``test_mode``, ``scan_*``
     - 30% of the period

Receive link
------------

.. list-table::
   :header-rows: 1

   * - rx_type
     - rx_tag
     - action
   * - 0 or 1
     - 0 to 2
     - sample of that ensemble; cancelled if the ensemble is enabled, passed unchanged otherwise; leaves
       with the same tag and type two edges after its capture
   * - 0 or 1
     - 3
     - dropped
   * - 2
     - 0 to 3
     - control word for that ensemble's registers, or the global registers at tag 3; not forwarded
   * - 3
     - any
     - dropped

A control word carries ``{rx_i, rx_q} = {address[7:0], data[15:0]}``, that is ``rx_i[11:4]`` is the address,
``rx_i[3:0]`` is ``data[15:12]`` and ``rx_q`` is ``data[11:0]``. A control word takes effect at the edge after
its capture, so a sample behind it on the link already sees the new value. A word for a read-only or
unused address is ignored. A write that a register refuses in the present state is dropped and
increments the ``REJECTED`` counter.

Ensemble registers
------------------

Tags 0 to 2. Registers marked "disabled only" accept writes only while ``CTRL.enable`` of that ensemble is
0.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
     - reset
     - function
   * - 0x00
     - ``CTRL``
     - read, write
     - 0
     - 0
     - enable. A 0-to-1 change restarts the sample index at 0 with the next receive sample and clears the
       alignment; a 1-to-0 change abandons the ensemble's groups, drops its estimates, cancels a pending
       bank flip and misses a refresh in progress
   * - 0x01
     - ``DELAY``
     - read, write, disabled only
     - 6:0
     - 8
     - loop delay D, 8 to 96; a value outside is refused
   * - 0x02
     - ``EXPONENT``
     - read, write, disabled only
     - 3:0
     - 0
     - output exponent E
   * - 0x03
     - ``STEP``
     - read, write, disabled only
     - 3:0
     - 0
     - tap update step S
   * - 0x04
     - ``MON_LENGTH``
     - read, write
     - 11:0
     - 0
     - monitor window N in samples, 0 turns the monitor off
   * - 0x05
     - ``MON_THRESHOLD``
     - read, write
     - 15:0
     - 0xFFFF
     - alarm threshold on the window sum shifted right by 16
   * - 0x06
     - ``TAP_ADDR``
     - read, write, disabled only
     - 5:0
     - 0
     - tap index k of the next tap word; increments after each ``TAP_DATA_HI`` write, wrapping at 64
   * - 0x07
     - ``TAP_DATA_LO``
     - write, disabled only
     - 15:0
     -
     - ``h_q`` of the next tap word
   * - 0x08
     - ``TAP_DATA_HI``
     - write, disabled only
     - 15:0
     -
     - ``h_i``; writes ``{h_i, h_q}`` to the ensemble's shadow bank at tap ``TAP_ADDR`` at the second edge
       after the capture of this word
   * - 0x09
     - ``SWAP``
     - write, disabled only
     - any
     -
     - flips the ensemble's bank select, so the shadow bank becomes the active one
   * - 0x0A
     - ``TAP_READ``
     - write
     - 8, 5:0
     -
     - reads tap k (bits 5:0) of the active bank (bit 8 = 0) or the shadow bank (bit 8 = 1); answered by
       the status words 0x90 and 0x91 once the bank has a free cycle, within 250 cycles. The host waits
       for that answer before it sends the next request, because a request that arrives while an
       earlier one still waits replaces it
   * - 0x10
     - ``STATE``
     - read
     - 4:0
     - 0
     - bit 0 enabled, bit 1 bank select, bit 2 flip pending, bit 3 reference aligned, bit 4 refresh
       armed or running for this ensemble
   * - 0x11
     - ``UNDERRUNS``
     - read
     - 15:0
     - 0
     - uncancelled samples of the enabled and aligned ensemble, saturating
   * - 0x12
     - ``OVERRUNS``
     - read
     - 15:0
     - 0
     - reference samples beyond the lead limit, saturating
   * - 0x13
     - ``MON_POWER``
     - read
     - 15:0
     - 0
     - sum of the last closed window shifted right by 16, saturated to 16 bits
   * - 0x14
     - ``PEAK``
     - read
     - 8:0
     - 0
     - direct-path peak index of the last refresh

Global registers
----------------

Tag 3.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
     - reset
     - function
   * - 0x00
     - ``ROTATION``
     - read, write
     - 0
     - 0
     - refresh rotation on
   * - 0x01
     - ``MEM_ADDR``
     - read, write
     - 7:0
     - 0
     - pattern memory word of the next write; increments after each ``MEM_DATA_HI`` write
   * - 0x02
     - ``MEM_DATA_LO``
     - write
     - 15:0
     -
     - bits 15:0 of the next pattern memory word
   * - 0x03
     - ``MEM_DATA_HI``
     - write
     - 15:0
     -
     - bits 31:16; writes the word at ``MEM_ADDR``. Refused unless rotation is off and the refresh engine is
       idle (``ENGINE.busy`` = 0)
   * - 0x04
     - ``READ``
     - write
     - 9:8, 7:0
     -
     - sends a status word with the register at tag ``data[9:8]`` and address ``data[7:0]``; a write-only or
       unused address reads 0
   * - 0x05
     - ``REFRESH_LIMIT``
     - read, write
     - 15:0
     - 5625
     - capture limit from arming, in units of 4,096 cycles (5625 is two frames of 96 ms)
   * - 0x06
     - ``CLEAR``
     - write
     - any
     -
     - clears every counter
   * - 0x10
     - ``ENGINE``
     - read
     - 3:0
     - 0
     - bit 0 rotation on, bit 1 busy (armed, capturing or computing), bits 3:2 ensemble armed
   * - 0x11
     - ``BUSY_LO``
     - read
     - 15:0
     - 0
     - engine busy cycles, low half; a read also holds the high half for ``BUSY_HI``
   * - 0x12
     - ``BUSY_HI``
     - read
     - 15:0
     - 0
     - engine busy cycles, high half, as held by the last ``BUSY_LO`` read
   * - 0x13
     - ``OUTPUTS_LO``
     - read
     - 15:0
     - 0
     - estimates computed (L for each completed group), low half; holds the high half likewise
   * - 0x14
     - ``OUTPUTS_HI``
     - read
     - 15:0
     - 0
     - estimates computed, high half
   * - 0x15
     - ``REJECTED``
     - read
     - 15:0
     - 0
     - refused control words, saturating
   * - 0x16
     - ``STATUS_LOST``
     - read
     - 15:0
     - 0
     - status words dropped on a full queue, saturating

An engine busy cycle is one in which a group occupies the FIR engine and advances; stall cycles are
not counted. A group occupies 60 + L such cycles. The counters are 32 bits and wrap.

Output link
-----------

A cancelled sample leaves with the tag and type of its receive sample. A status word leaves with
``out_type = 2`` in a cycle with no sample, carrying ``{out_i, out_q} = {address[7:0], data[15:0]}`` in the
layout of a control word.

.. list-table::
   :header-rows: 1

   * - out_tag
     - address
     - data
     - sent when
   * - register's tag
     - register's address
     - register value
     - a ``READ`` write has been taken
   * - e
     - 0x80
     - peak index p
     - the refresh of e has written its taps
   * - e
     - 0x81
     - reason, 1 to 4 (see the specification, section Refresh)
     - a refresh of e is missed
   * - e
     - 0x82
     - new index minus old, low 16 bits
     - the reference of e is realigned
   * - e
     - 0x83
     - new bank select
     - a refresh bank flip of e takes effect
   * - e
     - 0x90
     - ``h_i``
     - a ``TAP_READ`` of e has been served
   * - e
     - 0x91
     - ``h_q``
     - right after 0x90

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - resource
     - requests
     - outcome
   * - history word
     - reference write (port A) and FIR read (port B)
     - never the same word in one cycle: a sample is read only from the cycle after its write, the
       engine stalling until then
   * - tap bank
     - configuration tap word, FIR group, ``TAP_READ``, refresh update
     - one access a cycle in that priority order; a configuration word stalls the engine for its one
       cycle; the FIR holds a bank for a whole group; the refresh waits for free cycles
   * - tap bank select
     - ``SWAP`` and a pending refresh flip
     - ``SWAP`` is taken only while disabled, and disabling cancels the pending flip, so the host's swap
       stands
   * - pattern memory
     - configuration write and refresh read
     - the write is refused while rotation is on or the refresh engine is busy, and counted
   * - shadow taps of an ensemble
     - configuration tap words and the refresh update
     - tap words are taken only while the ensemble is disabled, and a disabled ensemble misses its refresh
   * - output link
     - cancelled sample and status word in one cycle
     - the sample leaves; the status word waits in the queue for the next cycle without a sample
   * - status queue
     - several words in one cycle
     - taken in the order read response, refresh words (0x80, 0x81, 0x83) by ensemble, realignment (0x82) by
       ensemble, tap read (0x90, 0x91); with the queue full the later words are dropped and counted
   * - counters
     - an increment and ``CLEAR`` in one cycle
     - the counter is cleared and the increment is lost
   * - ensemble registers
     - a write and the enable in the same control word stream
     - words take effect in stream order, one at each edge after its capture
