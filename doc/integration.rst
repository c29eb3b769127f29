.. ===========================================================================
.. integration.rst
.. Board and chip integration notes
.. ===========================================================================

==============================
Swell-Demod Integration Notes
==============================

1. Power-up and Reset
=====================

Hold ``rst_n`` low for at least 4 cycles of the slower of ``core_clk`` and
``smp_clk`` with both clocks running, and keep ``test_mode`` and ``scan_en``
low. After ``rst_n`` rises, ``smp_credit`` rises within about 10 sample cycles,
which tells the host that the chip takes a header. ``res_clk`` starts with the
core clock and the result bus carries idle bytes (0x00) until the first frame.

2. Host Obligations
===================

The sample-bus host must follow these rules, which the chip does not enforce
beyond counting violations in OVF_COUNT:

* Start a header or a symbol only while ``smp_credit``, taken through a
  synchronizer of at most two ``smp_clk`` stages, is high.
* Send the 16-word header before the first symbol of a capture, and decide on
  that symbol only from the credit seen after the header's last word.
* Keep the carrier offset of a capture within a quarter of the bandwidth
  (``|f| < 2^SF / 4`` bins), or the arrival time is reported half a symbol off.
* Send at most four configuration reads in the time the result bus takes to
  send four readback frames (20 ``res_clk`` cycles), or later reads are
  dropped and STATUS.rb_drop is set.
* Send the sync word 0x800800 whenever nothing else is due.

The receiver on the result bus samples ``res_data`` on the rising edge of
``res_clk`` and may lower ``res_ready`` at any time; a frame already started
completes.

3. Test Access
==============

With ``test_mode`` high, every register is clocked by ``core_clk`` and reset
directly by ``rst_n``. Four scan chains run from ``scan_in[k]`` to
``scan_out[k]``, each through demodulation lane ``k`` and a quarter of the
top-level registers, and shift at 25 MHz while ``scan_en`` is high.

4. Hand-off Views
=================

``make handoff`` writes the views below into ``build/handoff/``. None of them
is committed; each is rebuilt from the committed sources.

==================== ===================================================
View                 Contents
==================== ===================================================
swell_demod.gds      merged layout with lanes, pad ring, seal ring and fill
swell_demod.v        final netlist
swell_demod_*.spef   parasitics at the slow, typical and fast corners
swell_demod_*.sdc    constraints for the ``func`` and ``shift`` modes
swell_lane.lef       abstract of the hardened lane
swell_lane_*.lib     lane timing views, one per corner
placement.csv        pad and bank placement record
bank_slack.csv       worst request and return slack per bank
==================== ===================================================
