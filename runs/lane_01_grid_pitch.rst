.. ===========================================================================
.. lane_01_grid_pitch.rst
.. Run 1: lane strap pitch from the drop estimate
.. ===========================================================================

=======================
Run 1: Lane Strap Pitch
=======================

1. Cause
========

The first placement of the flow ran on a stand-in netlist with the lane's
ports (1,533 cells, 262 registers, one 16x16 multiplier), before the lane RTL
existed. Its supply grid had Metal1 rails and TopMetal1 straps 40 um apart
for each net. The static drop estimate after placement, at the slow corner
with inputs toggling once in ten cycles, read:

.. code-block:: text

   Net              : VDD
   Total power      : 7.79e-03 W
   Worstcase IR drop: 1.75e-02 V
   Percentage drop  : 1.62 %

The worst cells stood in the 30 um strip between the core's west edge and the
first VDD strap, where the rails carry the current of the multiplier's output
registers over their whole length. The lane's share of the drop is 0.5%.

2. Fix
======

The straps moved to 20 um per net, 10 um between VDD and VSS, starting 5 um
inside the core, so no rail runs more than 10 um to a strap. The table below
gives the estimates before and after, and on the lane RTL of run 5.

================================ ========== ========= ==========
Netlist and pitch                Power mW   VDD drop  VSS drop
================================ ========== ========= ==========
stand-in, 40 um                  7.8        1.62%     0.96%
stand-in, 20 um                  7.8        0.46%     0.36%
lane (run 5), 20 um              18.9       0.19%     0.19%
================================ ========== ========= ==========

3. Not checked
==============

The estimate uses the slow library at 1.08 V and a guessed activity, not the
workload at the typical corner that sign-off reads, and no via or strap
current density was judged.
