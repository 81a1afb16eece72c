Integration notes
=================

These notes are for the owner of the chip's top level. The block is hardened flat and handed over as a
GDS with its abstract, timing models and the netlist with its constraints. The views come from
``make views`` once the layout is routed; the present state of the flow is in the README.

Connections
-----------

- ``clk`` comes from the chip's 120 MHz clock and enters at the south-east corner of the block. The
  block's insertion delay is to stay at or below 2.7 ns, with at most 0.6 ns of skew, so that the top can
  balance it against the channelizer and the transmit path.
- ``rst_n`` may be asserted at any time, asynchronously, for at least two cycles of ``clk``. The block
  releases its reset through its own two-stage synchroniser and accepts its first words two edges after
  ``rst_n`` is seen high.
- ``rx_*`` comes from the channelizer and ``ref_*`` from the transmit path, each registered at the west
  and north edges. The transmit path must pass tag and type through, so that the frame marks that the
  block sends return on ``ref_*``.
- ``out_*`` goes to the transmit path. It carries cancelled samples and, in idle cycles, status words
  (type 2), which the transmit path must drop from the air signal and forward to the host.
- ``alarm`` goes to the gain controller, one bit an ensemble.
- ``test_mode``, ``scan_en``, ``scan_in`` and ``scan_out`` join the chip's scan controller. Shift runs at
  25 MHz. ``test_mode`` bypasses the reset synchroniser.

Budgets at the boundary
-----------------------

The port budgets of the interface description count from the mean clock arrival at the block's
registers. Every input is driven, and every output loaded, as by one ``sg13g2_buf_4`` and 20 fF.

Power
-----

The block's supply pins are on TopMetal1 straps. The top joins them from TopMetal2, which the block
leaves free. The static drop limit of 3% per rail applies to the block alone, and the top's own drop
adds to it.

Software
--------

The host configures the block in-band through control words on the receive link. The pattern and
twiddle memory must be written while rotation is off, taps only while their ensemble is disabled, and a
tap read waits for its answer before the next one. The interface description gives the registers and
the status words.
