.. ===========================================================================
.. chip_50_ring.rst
.. Runs 50 and 51: the core ring's TopMetal2 sides set apart (kit rule TM2.bR)
.. ===========================================================================

==================================================================
Runs 50 and 51: The Core Ring's TopMetal2 Sides Set Apart (TM2.bR)
==================================================================

1. Starting point
=================

Release 1.3 (chip run 49) drew the core ring's VDD and VSS loops 3 um apart
on both ring layers. On TopMetal2, which carries the south and north sides,
both loops are 10 um wide and run side by side for 2,068 um, where the kit
recommends 5 um beside a line wider than 5 um over a parallel run of more
than 50 um (rule TM2.bR). ``scripts/recommended.drc`` (``make
check-recommended``) on release 1.3's final GDS, rebuilt on this machine
with the final DEF of run 49 (MD5 33d07aa821e9452dcd1ea0a4776d5054):

.. code-block:: text

   recommended_rules: TM2.bR: 4 marker(s) at (1393.20, 2421.58), (1393.20, 360.50),
     (1393.20, 360.50), (1393.20, 2421.58)
   recommended_rules: FAIL swell_demod: 4 marker(s) in 1 rule(s), 0.3 min

Each of the two places is marked once from each loop. The kit's own deck,
run with its recommended rules on the same merged GDS (table topmetal2,
100 s), marked nothing.

2. Run 50: the ring drawn apart in the power grid stage
=======================================================

A clean clone with ``ring_spacing`` given per layer (3 um on TopMetal1,
5 um on TopMetal2) ran ``make signoff`` from an empty build. The power grid
differed from release 1.3's only on TopMetal1 and TopMetal2 (152 and 4
shapes), and placement, the tree and routing wrote the same components and
nets as release 1.3. The eco stage's extraction then read the changed
TopMetal1 shapes, its repair came out otherwise (its printed slacks equal
to the ps), and the layout from there on was another. The chip's sign-off
failed the electrical check:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 1 pins over; worst u_core.u_bank6.u_mem/A_DIN[20]
     0.7745 ns (at most 0.5952)
   fail capacitance/func/slow_1p08V_125C: 2 pins over; worst load_slew25511/X 317.6 fF
     (at most 300), u_core.u_bank4.u_mem/A_DOUT[23] 72.15 fF (at most 64)

3. Run 51: the ring stage
=========================

``flow/chip/ring.tcl`` runs between the patch and finish stages and moves
only the outer (VDD) loop's two TopMetal2 sides, 2 um outward, with their
58 vias to TopMetal1, and lengthens the 46 VDD TopMetal1 shapes that end at
the ring's outer edge; the 48 VDD pin shapes over those wires move and
lengthen with them. A first version moved the wires alone, and the stream
still wrote the old sides as pin shapes on TopMetal2, where the own deck
marked both places again. On this machine's build the chain through the patch
stage gave run 49's patched DEF again (MD5 33d07aa821e9452dcd1ea0a4776d5054);
the final DEF then differs from it only in those 104 TopMetal1 and
2 TopMetal2 wire shapes and the pin shapes, with the same components and
nets. ``scripts/recommended.drc`` on the merged GDS of that build:

.. code-block:: text

   recommended_rules: PASS swell_demod: 0 marker(s) in 1 rule(s), 0.2 min

4. Not run
==========

No ``make signoff`` has run on the ring stage's layout, from an empty build
or otherwise: release 1.3 (run 49) stays the signed-off layout. Sign-off's drc, lvs, ir,
grid, slack and electrical checks on this build are listed below where they
ended before the stop.

