.. ===========================================================================
.. chip_50_ring.rst
.. Runs 50 to 52: the core ring's TopMetal2 sides set apart (kit rule TM2.bR)
.. ===========================================================================

=================================================================
Runs 50 to 52: The Core Ring's TopMetal2 Sides Set Apart (TM2.bR)
=================================================================

1. Starting point
=================

Release 1.3 (chip run 49) drew the core ring's VDD and VSS loops 3 um apart
on both ring layers. On TopMetal2, which carries the south and north sides,
both loops are 10 um wide and run side by side for 2,068 um, where the kit
recommends 5 um beside a line wider than 5 um over a parallel run of more
than 50 um (rule TM2.bR). ``scripts/recommended.drc`` (``make
check-recommended``) on release 1.3's final GDS, rebuilt in run 51's build
before its ring stage ran, with the final DEF of run 49 (MD5
33d07aa821e9452dcd1ea0a4776d5054):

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
marked both places again. In run 51's build the chain through the patch
stage gave run 49's patched DEF again (MD5 33d07aa821e9452dcd1ea0a4776d5054);
the final DEF then differs from it only in those 104 TopMetal1 and
2 TopMetal2 wire shapes and the pin shapes, with the same components and
nets. ``scripts/recommended.drc`` on the merged GDS of that build:

.. code-block:: text

   recommended_rules: PASS swell_demod: 0 marker(s) in 1 rule(s), 0.2 min


On that build, ``signoff run -j 8 signoff/chip.toml --only
drc,lvs,ir,grid,slack,electrical`` passed grid (11 items), electrical (19),
slack (42) and ir (2); drc and lvs had not ended when the session stopped,
and have no result.

4. Run 52: the release run
==========================

A clean clone of 053f92f with the reference copy of the locked limits
beside it, an empty build folder and HOME set to an empty folder ran
``make signoff`` with the Makefile's defaults (``signoff run -j 4``, 4
threads for every flow step), from 15:14:41 to 17:19:14, exit 0. Nothing
else ran on the machine meanwhile.

The chain through the patch stage gave run 49's patched DEF again (MD5
33d07aa821e9452dcd1ea0a4776d5054); the ring stage then wrote the final DEF
(MD5 463f07cfb68340270d99fab6dde3c010).

=========================================== =========== =======
Step                                        Wall time   Threads
=========================================== =========== =======
lane, synthesis to GDS and timing views     1.3 min     4
lane sign-off                               7 min       4
chip, synthesis to GDS (balance 7 min,      69 min      4
patch 25 s, ring 5 s)
chip sign-off                               43 min      4
own checks                                  3.5 min     4
whole ``make signoff``                      2 h 5 min   4
=========================================== =========== =======

Excerpts of ``make signoff``:

.. code-block:: text

   SIGNOFF PASS lane: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
   PASS  ir           2 of 2 items passed, 1989 s
   PASS  drc          4 of 4 items passed, 2083 s
   PASS  lvs          27 of 27 items passed, 2335 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS chip: 31 passed; not applicable: frozen, rebuilt, faults
   scan: PASS: 4 chains of 1933, 1936, 1935, 1936 flops shift through, 7740 scan flops in all
   xprop: PASS: 7 control outputs known over 400 core cycles after reset
   status_pins: PASS 7 ports
   utilization: PASS: 52.86% against 53% +- 1
   check-own-tests: tm2_wide_space caught: recommended_rules: TM2.bR: 2 marker(s) at (50.00, 11.50), (50.00, 11.50)
   check-own-tests: PASS: every bad case caught
   flat_timing: PASS func slow_1p08V_125C, hold 0.264 ns, latch setup 0.000 ns, output hold 17.999 ns, output setup 1.140 ns, recovery 0.807 ns, removal 1.022 ns, setup 3.357 ns
   flat_timing: PASS func fast_1p32V_m40C, hold 0.049 ns, latch setup 0.000 ns, output hold 17.406 ns, output setup 2.264 ns, recovery 2.985 ns, removal 0.341 ns, setup 5.292 ns
   clock_tree: PASS core_clk slow_1p08V_125C, insertion 3.274 ns (limit 3.5), skew 0.520 ns (limit 0.6), 0 of 10 SRAMs outside their lag window (least lag -0.230 ns at u_core.u_bank7.u_mem)
   clock_tree: PASS core_clk fast_1p32V_m40C, insertion 1.520 ns (limit 3.5), skew 0.303 ns (limit 0.6), 0 of 10 SRAMs outside their lag window (least lag -0.158 ns at u_core.u_bank6.u_mem)
   bank_slack: PASS func, 8 banks, 0 of 48 entries negative, worst 0.137 ns (request hold, fast) at u_core.u_bank0
   shift_clocks: PASS shift, 0 of 7750 flops and latches not clocked by core_clk alone, 0 flops without scan (7740 flops, 10 latches)
   em_check: PASS VDD VSS, 0 of 511085 segments over their limit, worst 0.352 of the limit on Metal1
   ir_split: PASS 0.537 % of 3.000 % (chip 0.518 of 2.500, lane 0.019 of 0.500)

The chip's drc check ran the own deck as its item ``own/recommended`` (1
rule, passed). Against release 1.3 (run 49) only the current density
moved: the worst Metal1 segment reads 0.352 of its limit in place of 0.351,
and the grid counts one segment more (511,085). The drop (VDD 0.518%,
6.22 mV; VSS 0.435%, 5.22 mV), every slack, the clock tree, power
(96.49 mW), cell area (540,475 um2), metal coverage (least 25.4%, on
Metal2) and every figure of the record rows are those of run 49, so the
record rows were not written again. ``make integration-figures`` on this
build printed the integration notes' figures unchanged. ``make
placement-record``, the bank-slack table of ``make signoff`` and ``make
chip-picture`` wrote ``doc/placement.rst``, ``doc/bank_slack.rst`` and
``doc/chip.png`` from this build; only the final DEF's hash in the first
two, and the ring in the picture, changed.

On the same build, each in a run of its own:

* ``signoff run -j 4 --release signoff/lane.toml``: SIGNOFF PASS, 28 checks
  (9.3 min; drc 494 s, lvs 222 s);
* ``signoff run -j 8 --release signoff/chip.toml``: SIGNOFF PASS, 31 checks,
  lock, levels, goals and record among them (34 min; drc 2034 s with the
  own deck, lvs 1955 s);
* ``make handoff``: exit 0, every view written and checked (2 min);
* ``make check-antenna-strict``: exit 0, its bad case caught with 14 markers
  and 0 markers in the chip's GDS, the lanes included (27.8 min);
* ``make check-recommended``: its bad case caught with 2 markers, and
  0 markers on the chip's final GDS (15 s).

The two release runs, the strict antenna check and the hand-off ran side
by side, on 15 cores. ``make signoff`` itself ran alone and still took
longer than run 49, on another machine of the same kind: the chip's
route, eco and trim stages alone took 49 minutes here (19, 13 and 17),
against 44 for the whole chip to GDS in run 49. The patched DEF came out
the same.

5. What these runs do not show
==============================

* The ring stage finds the ring by its shapes: it stops unless each net has
  exactly two TopMetal2 ring sides and one loop lies outside the other. It
  was run on this layout alone; the own deck in sign-off judges its result.
* TM2.bR is the only recommended rule of the kit that the own deck runs;
  the kit's other recommended rules were not run on the chip.
