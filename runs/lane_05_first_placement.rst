.. ===========================================================================
.. lane_05_first_placement.rst
.. Run 5: first recorded lane placement
.. ===========================================================================

===========================
Run 5: First Lane Placement
===========================

1. Result
=========

Flow commit f75f569 with the lane RTL of bf0f99f, built from a fresh clone.
Placement closes at the slow corner with margin, ahead of the -0.49 ns that
the plan allows before the clock tree.

============================== =============================================
Figure                         Value
============================== =============================================
cells after synthesis          7,086 (1,058 registers, 10 clock gates)
cell area after synthesis      108,468 um2, registers 47%
core and die                   465.12 x 464.94 um, 474.72 x 472.50 um
utilization                    59.9% at the floorplan, 62% placed
worst setup slack              +1.320 ns (OpenROAD on the DEF: +1.338)
total negative slack           0
hold, ideal clocks             +0.340 ns
trial global route             22.3% of the tracks used, no overflow
estimated power and drop       18.9 mW, 0.19% on VDD and on VSS
scan chain                     1,058 flops, scan_in to scan_out
equivalence to the RTL         both steps equivalent
early sign-off                 lock, sdc, constrained, exceptions pass
============================== =============================================

2. Synthesis by module
======================

Synthesis keeps the modules for its report and lets logic cross them. The
lane is one module apart from its clock-gate wrappers, and the cosine table
is folded into it.

===================== ====== ============
Module                Cells  Area um2
===================== ====== ============
swell_lane            7,074  108,145
clk_gate (10 uses)    12     323
===================== ====== ============

3. Long paths
=============

The latest paths, grouped by start and end registers, are the three real
multipliers of the complex product and the twiddle control. None is under
0.5 ns of slack.

======= ===== ===== ===================================
Slack   Ends  Depth Start group to end group
======= ===== ===== ===================================
+1.320  11    40    mul_c_plus_s to prod_2
+1.333  1     32    twid_ctrl to butterfly_large_q
+1.337  10    43    mul_re to prod_3
+1.366  10    38    mul_sum to prod_1
+1.868  12    42    prod_1 to twid_word
+2.171  153   29    twid_ctrl to delay_word
======= ===== ===== ===================================

4. Not checked
==============

No clock tree, hold at the fast corner, routing, DRC or sign-off timing has
run yet. The cell count is 40% above the 5,000 of the plan, and each of the
ten gated clocks reaches up to a few hundred registers, which the clock tree
must buffer.
