Barnaul-FBC interface
=====================

The block has three data links, an alarm bus, one clock, one reset and the scan ports. Configuration
arrives in-band as control words on the receive link, and status leaves in-band on the output link.
Every input is sampled and every output launched at the rising edge of ``clk``, and no link has
back-pressure. Below, edge c is the rising edge at which a word is taken into the port register of its
link, and c + n is the n-th edge after it.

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
     - 120 MHz clock, 25 MHz in scan shift
   * - ``rst_n``
     - in
     - 1
     - east, south end
     - reset, active low, asynchronous to ``clk``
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
     - transmit reference, in the format of the output link
   * - ``alarm``
     - out
     - 3
     - north
     - one bit for each ensemble, to the gain controller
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

Samples are two's complement. A word is transferred in each cycle with ``valid`` high. In a cycle in
which neither a sample nor a status word leaves, ``out_valid`` and every other ``out_*`` bit are 0.

The external delays count from the mean clock arrival at the block's flip-flops:

.. list-table::
   :header-rows: 1

   * - interface
     - external delay
   * - ``rx_*`` input
     - 3.3 ns
   * - ``out_*`` output
     - 3.75 ns
   * - ``ref_*`` input
     - 4.2 ns
   * - ``alarm`` output
     - 4.5 ns
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 30% of the period
   * - ``rst_n``
     - none, bounded at 8.0 ns to the reset synchroniser and, in test mode, to every register's reset

The minimum external delay is 0 on every port but ``rst_n``. Every input is driven, and every output
loaded, as by one ``sg13g2_buf_4`` and 20 fF.

Receive link
------------

.. list-table::
   :header-rows: 1

   * - ``rx_type``
     - ``rx_tag``
     - action
   * - 0 or 1
     - 0 to 2
     - sample of that ensemble. It leaves on ``out_*`` at c + 2 with the same tag and type. If the
       ensemble is enabled and aligned, its estimate is subtracted, or the sample counts as an underrun
       when the estimate is not ready. Otherwise the sample leaves unchanged.
   * - 0 or 1
     - 3
     - dropped
   * - 2
     - 0 to 3
     - control word for that ensemble's registers, or the global registers at tag 3. It is not
       forwarded.
   * - 3
     - any
     - dropped

A dropped word and a control word leave an idle cycle on the output link, which a status word can
use.

Reference link
--------------

.. list-table::
   :header-rows: 1

   * - ``ref_type``
     - ``ref_tag``
     - action
   * - 0
     - 0 to 2
     - sample. Written to the history at c + 1 if the ensemble is enabled and aligned, dropped
       otherwise.
   * - 1
     - 0 to 2
     - frame mark. If the ensemble is enabled and a frame mark of it has left on ``out_*`` since the
       enable, the mark takes the index of the latest such output mark, aligns or realigns the ensemble
       and is written like a sample. Otherwise it is dropped. An output mark counts as left from the
       edge after the one that launches it.
   * - 0 or 1
     - 3
     - dropped
   * - 2 or 3
     - any
     - dropped

The indexing and the lead limit are in the Barnaul-FBC specification, section Streams and indices.

Control words
-------------

A control word carries an 8-bit address and 16 bits of data:

.. list-table::
   :header-rows: 1

   * - field
     - carried in
   * - ``address[7:0]``
     - ``rx_i[11:4]``
   * - ``data[15:12]``
     - ``rx_i[3:0]``
   * - ``data[11:0]``
     - ``rx_q``

Tags 0 to 2 address the registers of that ensemble and tag 3 the global registers. A control word is
handled in one of three ways:

- It is taken and acts at the edges given below.
- It is refused. It then has no effect, and ``REJECTED`` increments at c + 2. A word is refused only in
  the cases that the register tables name.
- It is ignored, with no effect and no count. This holds for a read-only or unused address, and for an
  ensemble-only command (``TAP_READ``, ``SWAP``) sent with tag 3.

Every control word is handled in the order of the stream, one at each edge, so a word sees the effect
of every earlier word.

.. list-table::
   :header-rows: 1

   * - word
     - effect
     - edge
   * - any register write
     - new value in the register
     - c + 1
   * - ``TAP_DATA_HI``
     - ``TAP_ADDR`` increments
     - c + 1
   * - ``TAP_DATA_HI``
     - ``{h_i, h_q}`` written to word ``{e, k}`` of the bank that was the ensemble's shadow bank at
       c + 1, with k the value of ``TAP_ADDR`` before the increment. The write waits for a cycle in
       which the FIR engine does not read that bank, and never stalls the engine.
     - c + 3 to c + 63
   * - ``SWAP``
     - bank select of the ensemble flips
     - c + 2
   * - ``TAP_READ``
     - the tap bank is read in the first cycle in which it is free, at c + 3 at the earliest and
       c + 123 at the latest. The words 0x90 and 0x91 enter the status queue two edges after the read.
     - c + 3 to c + 123
   * - ``MEM_DATA_HI``
     - ``MEM_ADDR`` increments
     - c + 1
   * - ``MEM_DATA_HI``
     - word written to the pattern memory at the old ``MEM_ADDR``
     - c + 2
   * - ``READ``
     - the register's value after edge c + 1 is taken at c + 2, and its status word enters the queue at
       c + 3
     - c + 2
   * - ``CLEAR``
     - counters cleared
     - c + 2
   * - ``CTRL`` with a new enable
     - enable changes, with the effects in the ``CTRL`` row
     - c + 1
   * - ``ROTATION`` = 1
     - the refresh engine may arm
     - c + 2 or later

A ``READ`` therefore answers with the state after every earlier control word and before any later one.

Ensemble registers
------------------

Tags 0 to 2. A register marked "disabled only" refuses a write while ``CTRL.enable`` of its ensemble
is 1. An address not listed reads 0 and ignores writes. Data bits above a register's listed bits are
ignored.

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
     - enable. A change from 0 to 1 restarts the sample index at 0 with the next receive sample and
       clears the alignment. A change from 1 to 0 abandons the ensemble's groups, drops its estimates,
       clears the alignment, drops its monitor window and clears its alarm, cancels a pending bank flip
       and misses a refresh in progress. A receive sample captured before the ``CTRL`` word is handled
       under the old enable, one captured after it under the new.
   * - 0x01
     - ``DELAY``
     - read, write, disabled only
     - 6:0
     - 8
     - loop delay D. A value outside 8 to 96 (all 16 data bits compared) is refused in any state.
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
     - monitor window N in samples. 0 turns the monitor off.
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
     - tap index k of the next tap word. It increments at each taken ``TAP_DATA_HI`` and wraps from 63 to
       0. Words 60 to 63 of an ensemble are stored but never used.
   * - 0x07
     - ``TAP_DATA_LO``
     - write, disabled only
     - 15:0
     - kept, random at power-up
     - ``h_q`` of every later tap word until the next ``TAP_DATA_LO``
   * - 0x08
     - ``TAP_DATA_HI``
     - write, disabled only
     - 15:0
     - none
     - ``h_i``. Writes ``{h_i, h_q}`` to the shadow bank at ``TAP_ADDR``. Also refused while the word of
       the previous taken ``TAP_DATA_HI`` may still wait, as described below.
   * - 0x09
     - ``SWAP``
     - write, disabled only
     - any
     - none
     - flips the ensemble's bank select, so the shadow bank becomes the active one. No status word is
       sent.
   * - 0x0A
     - ``TAP_READ``
     - write
     - 8, 5:0
     - none
     - reads tap k (bits 5:0) of the active bank (bit 8 = 0) or the shadow bank (bit 8 = 1), judged by
       the bank select when the read is made. Answered by the status words 0x90 and 0x91.
   * - 0x10
     - ``STATE``
     - read
     - 4:0
     - 0
     - bit 0 enabled, bit 1 bank select, bit 2 flip pending (from the refresh-done word until the flip
       takes effect or the ensemble is disabled), bit 3 reference aligned, bit 4 refresh armed, capturing
       or computing for this ensemble
   * - 0x11
     - ``UNDERRUNS``
     - read
     - 15:0
     - 0
     - samples of the enabled and aligned ensemble that left uncancelled, saturating. It increments at
       the edge at which the uncancelled sample leaves on ``out_*``.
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
     - sum of the last closed monitor window shifted right by 16, saturated to 16 bits
   * - 0x14
     - ``PEAK``
     - read
     - 8:0
     - 0
     - direct-path peak index of the last completed refresh

A taken ``TAP_DATA_HI`` (of any ensemble) leaves its word in a single write register from c + 2 until
the first cycle in which the FIR engine does not read the word's bank. A group reads a bank in at most
60 consecutive cycles, and stalled cycles and the first L steps of each group read none, so the word is
written at c + 63 at the latest. A later ``TAP_DATA_HI`` taken at c' is refused when either holds:

- the previous taken ``TAP_DATA_HI`` was taken at c' - 1;
- the previous word still waits in the register in the cycle after c' and the FIR engine reads its
  bank in that cycle.

At the ports this means that a ``TAP_DATA_HI`` is always taken when it comes 62 or more cycles after
the previous taken one, or 2 or more cycles after it while no group reads the bank of the previous
word (for example while no enabled ensemble has that bank active). Faster words are refused only
while the FIR engine reads that bank, and the host reads ``REJECTED`` or ``TAP_ADDR`` to know which
were taken. Tap words cost the running ensembles no engine cycle at any rate.

``TAP_READ`` is never refused. Its request waits in a single register until the bank is free, and a
second ``TAP_READ`` that arrives while one waits replaces it, so the host waits for 0x91 before it sends
the next. A request waits only while its bank is busy, so on a free bank a ``TAP_READ`` in the next word
is answered too. The request is pending from c + 2. The FIR engine holds a bank for at most 60 reading
and 59 waiting cycles of one group, and then leaves it free for the first L steps of the next group. A
waiting tap word can take the first of these cycles, but never two in a row, so the read is made at
c + 123 at the latest.

Global registers
----------------

Tag 3. An address not listed reads 0 and ignores writes. Data bits above a register's listed bits are
ignored.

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
     - pattern memory word of the next write. It increments at each taken ``MEM_DATA_HI`` and wraps from
       255 to 0.
   * - 0x02
     - ``MEM_DATA_LO``
     - write
     - 15:0
     - kept, random at power-up
     - bits 15:0 of every later pattern memory word until the next ``MEM_DATA_LO``
   * - 0x03
     - ``MEM_DATA_HI``
     - write
     - 15:0
     - none
     - bits 31:16. Writes the word at ``MEM_ADDR``. Refused while ``ROTATION`` is 1 or ``ENGINE.busy``
       is 1.
   * - 0x04
     - ``READ``
     - write
     - 9:8, 7:0
     - none
     - sends a status word with the register at tag ``data[9:8]`` and address ``data[7:0]``
   * - 0x05
     - ``REFRESH_LIMIT``
     - read, write
     - 15:0
     - 5625
     - capture limit from arming, in units of 4,096 cycles. 5625 is 23,040,000 cycles, two frames of
       96 ms.
   * - 0x06
     - ``CLEAR``
     - write
     - any
     - none
     - clears ``UNDERRUNS`` and ``OVERRUNS`` of every ensemble, ``BUSY``, ``OUTPUTS``, ``REJECTED``,
       ``STATUS_LOST`` and the held high halves
   * - 0x10
     - ``ENGINE``
     - read
     - 3:0
     - 0
     - bit 0 rotation on, bit 1 busy (armed, capturing or computing), bits 3:2 the ensemble that the
       engine serves while busy, 0 while it is idle
   * - 0x11
     - ``BUSY_LO``
     - read
     - 15:0
     - 0
     - bits 15:0 of ``BUSY``. A read also holds bits 31:16 of the same count for ``BUSY_HI``.
   * - 0x12
     - ``BUSY_HI``
     - read
     - 15:0
     - 0
     - bits 31:16 of ``BUSY`` as held by the last ``BUSY_LO`` read
   * - 0x13
     - ``OUTPUTS_LO``
     - read
     - 15:0
     - 0
     - bits 15:0 of ``OUTPUTS``. A read also holds bits 31:16 for ``OUTPUTS_HI``.
   * - 0x14
     - ``OUTPUTS_HI``
     - read
     - 15:0
     - 0
     - bits 31:16 of ``OUTPUTS`` as held by the last ``OUTPUTS_LO`` read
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

``BUSY`` and ``OUTPUTS`` are 32 bits and wrap. The 16-bit counters stop at 0xFFFF.

``BUSY`` counts the cycles in which the FIR engine holds a group and advances it by one step. A group
that completes advances 60 + L times, which is 64 with four lanes. A stall cycle, in which the engine
waits for a reference sample, is not counted. A group that is abandoned
counts the steps it made before. When the group is abandoned because its ensemble is disabled, the
cycle of the disable counts if the engine advanced in it.

The cycle in which a group starts is not defined at the ports, so a count can be predicted exactly only
when no group runs at the read, nor at the last ``CLEAR`` or reset. That holds once no enabled ensemble
has received a sample for 3 (60 + L) + 8 cycles, plus any stall for a reference sample, because the
group after the last received sample is still computed.

``OUTPUTS`` increases by L at the edge after the last step of every completed group, also when its
estimates are then dropped or arrive too late. Abandoned groups add nothing. A group whose last step
falls in the cycle in which its ensemble is disabled counts as completed.

Output link
-----------

A cancelled sample leaves with the tag and type of its receive sample. A status word leaves with
``out_type = 2`` in a cycle with no sample, and carries ``{out_i, out_q} = {address[7:0], data[15:0]}`` in
the layout of a control word.

.. list-table::
   :header-rows: 1

   * - ``out_tag``
     - address
     - data
     - sent when
   * - register's tag
     - register's address
     - register value, 0 for a write-only or unused address
     - a ``READ`` has been taken
   * - e
     - 0x80
     - peak index p
     - the refresh of e has written its 60 taps
   * - e
     - 0x81
     - reason, 1 to 4 (Barnaul-FBC specification, section Rotation)
     - a refresh of e is missed
   * - e
     - 0x82
     - new index minus old, low 16 bits
     - the reference of e is realigned
   * - e
     - 0x83
     - new bank select
     - a refresh bank flip of e takes effect, at the start of the first group on the new bank
   * - e
     - 0x90
     - ``h_i``
     - a ``TAP_READ`` of e has been served
   * - e
     - 0x91
     - ``h_q``
     - in the same cycle as 0x90, queued right behind it

Status queue
~~~~~~~~~~~~

Status words wait in a queue of eight words. In each cycle the new words are ranked in this order:

1. the ``READ`` answer
2. the refresh words 0x80, 0x81 and 0x83, by ensemble and then by address
3. the realignment word 0x82
4. the tap read words 0x90 and 0x91

A word is kept if the words ranked ahead of it in the same cycle leave room for it in the queue as it
stood at the start of the cycle. The word that leaves on ``out_*`` in that cycle makes no room. Every
word that is not kept is dropped and increments ``STATUS_LOST``, so 0x90 can be kept while 0x91 is
dropped. Words from one source keep their order, and words of different sources leave in the order of
the cycles in which they arose. A word that enters the queue at edge q can leave on ``out_*`` at edge
q + 1.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - resource
     - requests
     - outcome
   * - history word
     - reference write (port A) and FIR read (port B)
     - never the same word in one cycle. A sample is read only from the cycle after its write, and the
       engine stalls until then.
   * - tap bank macro
     - configuration tap word, FIR group, ``TAP_READ``, refresh read, refresh write
     - one access a cycle, in that order of priority, except that the FIR holds the bank against
       ``TAP_READ`` and the refresh from the first to the last tap read of a group (steps L to 59 + L),
       stall cycles included. A configuration tap word is written in the first cycle in which the FIR
       does not read the bank, which can be a stall cycle, and never stalls the engine. The FIR leaves
       the bank free in the first L steps of each group. The loser waits and is not lost, except a
       ``TAP_DATA_HI`` refused as in section Ensemble registers. The refresh reads the active bank of
       its ensemble and writes the shadow bank, which are different macros. A tap word that still
       waits when its ensemble is swapped and enabled is written before any group of that ensemble
       reads the bank, because its first group starts only after two samples of the ensemble since
       the enable (specification, section Scheduler), and at 2.048 Msps they are 58 cycles apart.
   * - tap word in a shadow bank
     - configuration tap word and refresh write
     - never meet. Tap words are refused while the ensemble is enabled, and a disable misses the
       refresh. A refresh write taken in the cycle of the disable lands at c + 2, before the earliest
       configuration tap word at c + 4.
   * - tap word
     - ``TAP_READ`` and a write to the same word
     - a ``TAP_READ`` sent after a taken ``TAP_DATA_HI`` or a ``SWAP`` sees it, because the tap word has
       priority over the read on its bank and a read waits as long as the word does. A read that
       still waits when a later tap word is taken, or when a refresh writes the word, returns the old
       or the new word, and the order is free.
   * - bank select of an ensemble
     - ``SWAP`` and a refresh flip
     - ``SWAP`` is taken only while the ensemble is disabled, and the disable cancels a pending flip.
       One case remains: when a group of the ensemble started at the same edge at which the disable
       took effect (c + 1 of the ``CTRL`` word), a flip due at that group still takes effect at c + 2 and
       sends its 0x83 word. A ``SWAP`` after it flips the select again. The host reads ``STATE`` after
       the disable to know the select before it swaps.
   * - pattern and twiddle memory
     - configuration write and refresh read
     - never meet. ``MEM_DATA_HI`` is refused while rotation is on or the engine is busy. After
       ``ROTATION`` = 0 at c the engine can stay busy until c + 2, so a ``MEM_DATA_HI`` in the very next
       word can still be refused.
   * - spectrum banks
     - refresh engine only
     - no other user
   * - refresh capture limit
     - ``REFRESH_LIMIT`` write and a waiting engine
     - the new value applies at once. The engine misses when its count of 4,096-cycle units equals the
       limit, so a value below the units already counted takes effect only after the 16-bit count
       wraps.
   * - output link
     - cancelled sample and status word in one cycle
     - the sample leaves. The status word stays at the head of the queue until a cycle without a sample.
   * - status queue
     - several words in one cycle, or a full queue
     - as in section Status queue
   * - counters
     - an increment and ``CLEAR`` in one cycle
     - the counter is cleared and the increment is lost
   * - ``BUSY_LO`` and ``BUSY_HI``
     - a ``BUSY_LO`` read and the count advancing
     - both halves come from one cycle (c + 1 to c + 2). ``OUTPUTS_LO`` and ``OUTPUTS_HI`` work likewise.
   * - monitor window
     - ``MON_LENGTH`` write and an open window
     - the window closes at the first sample at which its count reaches or passes the new length. A
       length of 0 drops the window and clears the alarm. A ``MON_LENGTH``, ``MON_THRESHOLD`` or ``CTRL``
       write acts on the output samples that leave from edge c + 1 on, which can include the sample
       captured just before the word.
   * - refresh rotation
     - arming and a pending bank flip
     - the engine arms the next enabled ensemble in rotation that has no flip pending, and waits one
       idle cycle after each refresh before it arms again

Reset and test
--------------

The reset and its minimum length are in the Barnaul-FBC specification, section Reset. The block goes on
working at the first two rising edges with ``rst_n`` low (f and f + 1), and its registers clear just
after the third (f + 2). It takes its first words at the third edge after the first edge with
``rst_n`` high (r + 3). From f + 3 to r + 2, ``out_valid`` and ``alarm`` are 0 and no link takes a word.
The SRAMs take no access from f + 2 to r + 2, so their contents survive the reset. At power-up, ``out_*`` and
``alarm`` are undefined before f + 3.

In shift mode (``test_mode`` = 1, ``scan_en`` = 1) the eight chains run from ``scan_in[n]`` to
``scan_out[n]``. In functional mode both test inputs are 0.
