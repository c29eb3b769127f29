.. ===========================================================================
.. lane_02_clock_pin_limits.rst
.. Run 2: placement stopped on clock pin pulse widths
.. ===========================================================================

====================================
Run 2: Clock Pin Limits at Placement
====================================

1. Cause
========

The first placement of the lane RTL (989 registers, as it stood in the work
tree during its first edits) met timing and then failed the router's end of
run checks:

.. code-block:: text

   Check limits: fail, 749 pin(s) are over a limit (pulse width, period or skew 749)

Every one was the clock pin of a register behind a clock gate:

.. code-block:: text

   angle_ctrl[0]$_DFF_PN0_/CLK (high)     16.48    2.20  -14.28 (VIOLATED)

Before the clock tree each gated clock is one unbuffered net to up to a few
hundred registers, so its slew is far beyond the library's tables and the
pulse width read from them means nothing. The stand-in of run 1 had a gate of
34 registers and passed.

2. Fix
======

Placement now names the checks that end its run (placement, supply grid,
timing) and leaves clock pins to the clock tree stage. Data nets are held to
the library's slew, load and fanout limits by a report that must be empty,
so repair problems still stop the stage.

============================== ============ ==========
Check                          Before       After
============================== ============ ==========
clock pin pulse width          fail, 749    after the tree
data net slew, load, fanout    not checked  0 violations
stage                          failed       passed
============================== ============ ==========
