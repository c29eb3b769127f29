.. ===========================================================================
.. lane_03_scan_feedthrough.rst
.. Run 3: synthesis slowed by the scan feed-through
.. ===========================================================================

=====================================
Run 3: Scan Feed-Through in Synthesis
=====================================

1. Cause
========

The lane RTL passes ``scan_in`` straight to ``scan_out`` until the chain is
stitched. With both ports budgeted at 5.0 ns, that path has
9.708 - 5.0 - 5.0 - 0.3 = -0.6 ns before any cell, and synthesis reported the
whole clock missed on it:

.. code-block:: text

   [FLOW-040] 7099 cells, 1058 of them registers, area 108823.3; the clock of
   9.71 ns is missed by 0.72 ns ...
   [FLOW-046] the latest path runs from scan_in to scan_out

Synthesis then builds every path for the period it can reach, not for
9.708 ns.

2. Fix
======

Synthesis reads its own SDC, which sources the function-mode constraints and
cuts the path from ``scan_in`` to ``scan_out``. The stitched layout has no
such path, and sign-off never reads that file. The table below compares the
two runs on the same RTL (bf0f99f).

=============== ============= ============== ==========================
SDC             Cells         Area um2       Clock by estimate
=============== ============= ============== ==========================
function mode   7,099         108,823        missed by 0.72 ns
synthesis       7,086         108,468        met, 0.03 ns to spare
=============== ============= ============== ==========================

The spec of the lane allows scan ports in the RTL with the output tied low,
which would remove the path at its source.
