.. ===========================================================================
.. lane_04_equivalence.rst
.. Run 4: undecided equivalence of the placed lane
.. ===========================================================================

========================================
Run 4: Undecided Equivalence of the Lane
========================================

1. Cause
========

The first proof of a placed lane netlist against the RTL, on a work-tree
version of the lane (1,057 registers), ended undecided after four minutes and
again after 15 minutes with the reset named:

.. code-block:: text

   diagnosis: not decided (no-proof): _660_[11]:data (6791 gates over 34 inputs and registers) ...
   Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

The undecided points were the coefficient registers behind the cosine and
sine table (``coef_cos`` and its neighbours). Proved apart, the synthesis netlist against the
placed one passed in seconds, while the RTL against the synthesis netlist
stayed undecided (548 s under ``mode: reset``), so the difficulty lay in the
table's synthesis, not in layout.

2. Fix
======

Equivalence now runs in two steps that chain: the RTL against the synthesis
netlist with the synthesis stages as hints, then the synthesis netlist
against the placed netlist. A stall shows which step is at fault. The next
lane version (1,058 registers) proved in both steps, with the table written
the same way, so what made the earlier version hard was not found.

================================ ============ ==================
Lane RTL and proof               Time         Verdict
================================ ============ ==================
1,057 reg., RTL to placed        900 s        undecided
1,057 reg., synthesis to placed  2 s          equivalent
1,057 reg., RTL to synthesis     548 s        undecided
1,058 reg., both steps           14 s         equivalent
================================ ============ ==================

3. Not checked
==============

The undecided version never reached a commit, and it was not proved by any
other means. A proof that stalls in the RTL step again will need the
synthesis run for it kept, so that the case can be repeated.
