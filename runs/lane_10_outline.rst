.. ===========================================================================
.. lane_10_outline.rst
.. Run 10: lane outline fitted to the chip's band
.. ===========================================================================

============================================
Run 10: Lane Outline Fitted to the Chip Band
============================================

1. Cause
========

The first lane floorplan was square (474.72 x 472.50 um). The chip's
floorplan stacks two lanes above each other on each side of the crossbar, in
the band between the bank rows, with 10 um around each lane, and its
placement runs used a lane 600 um wide and 360 um tall. A square lane of the
same area does not fit that band.

2. Fix
======

The lane keeps 93 rows, a die 359.10 um tall, and its width follows from the
cell area at 60% utilization. The table below compares the two outlines on
the same RTL (bf0f99f) and flow settings otherwise.

========================== ====================== ======================
Figure                     Square (run 5)         93 rows (db661b1)
========================== ====================== ======================
die                        474.72 x 472.50 um     624.48 x 359.10 um
worst setup slack          +1.320 ns              +0.582 ns
hold, ideal clocks         +0.340 ns              +0.335 ns
trial global route         22.3%, no overflow     22.5%, no overflow
drop, VDD and VSS          0.19%, 0.19%           0.20%, 0.14%
cell area placed           134,255 um2            134,197 um2
========================== ====================== ======================

The worst paths stay in the three multipliers (``mul_c_plus_s`` to
``prod_2``, 44 cells and 409 um of wire). With the same outline, placement
densities of 0.60 and 0.75 gave +0.887 and +0.708 ns against +0.582 at 0.65,
so the slack moves by about 0.3 ns from one placement to the next and the
outline's cost is not known more closely than that.

3. Not checked
==============

The chip has not yet been placed with this lane's abstract, and the east
edge now holds 189 pins on 359 um.
