.. ===========================================================================
.. chip_46_repeat.rst
.. Run 46: make signoff from an empty build at 1ffdaf1, a repeat of run 45
.. ===========================================================================

=====================================================================
Run 46: ``make signoff`` from an Empty Build, a Repeat of Run 45
=====================================================================

1. What ran
===========

Commit 1ffdaf1 changes no flow file after 65d6c36 (run 45,
``runs/chip_45_release.rst``): it builds the strict antenna check's bad
case from the kit's cell GDS and runs that case in ``make ci`` and in
``check-own-tests``. Run 46 repeats run 45 at that commit, on another
machine of the same kind:

* a clean clone of 1ffdaf1, with an empty build folder (a link to an empty
  folder outside the clone) and HOME set to an empty folder;
* ``make signoff`` with the Makefile's defaults (``signoff run -j 4``, 4
  threads for every flow step), from 14:15:28 to 15:17:39, exit 0.

During ``make signoff`` the sign-off command found no reference copy of
the locked limits beside the clone, so it marked its lock check not
applicable there (27 and 30 checks). That reference copy was then put in
place, and on the same build, each in a run of its own:

* ``signoff run -j 4 --release signoff/lane.toml --out build/signoff/lane.release``;
* ``signoff run -j 8 --release signoff/chip.toml --out build/signoff/chip.release``;
* ``make handoff``, exit 0;
* ``make check-antenna-strict``, exit 0.

2. Result
=========

The chip's final DEF has the same MD5 sum as runs 44 and 45
(826100f4ba89e1c190175ea84dc941e7), and every figure of the sign-off runs
and of the own checks equals theirs: the flow repeats exactly from an empty
build on another machine.

Times of the ``make signoff`` (from the stage files' times; this machine
ran each step faster than run 45's):

=========================================== ========== =======
Step                                        Wall time  Threads
=========================================== ========== =======
lane, synthesis to GDS and timing views     1 min      4
lane sign-off                               4 min      4
chip, synthesis to GDS (skew stage 4 min)   31 min     4
chip sign-off                               25 min     4
own checks                                  2 min      4
whole ``make signoff``                      1 h 02 min 4
=========================================== ========== =======

Excerpts of ``make signoff``:

.. code-block:: text

   SIGNOFF PASS lane: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, goals, faults
   SIGNOFF PASS chip: 30 passed; not applicable: lock, frozen, rebuilt, faults
   check-own-tests: antenna_plate caught: antenna_strict: FAIL antenna_probe: 14 markers in 31 rules with only the net's own diodes counted, 0.0 min
   check-own-tests: PASS: every bad case caught
   clock_tree: PASS core_clk slow_1p08V_125C, insertion 3.274 ns (limit 3.5), skew 0.520 ns (limit 0.6), 0 of 10 SRAMs outside their lag window (least lag -0.230 ns at u_core.u_bank7.u_mem)
   clock_tree: PASS core_clk fast_1p32V_m40C, insertion 1.520 ns (limit 3.5), skew 0.303 ns (limit 0.6), 0 of 10 SRAMs outside their lag window (least lag -0.157 ns at u_core.u_bank6.u_mem)
   flat_timing: PASS func slow_1p08V_125C, hold 0.264 ns, latch setup 0.000 ns, output hold 17.999 ns, output setup 1.140 ns, recovery 0.808 ns, removal 1.000 ns, setup 3.357 ns
   flat_timing: PASS func fast_1p32V_m40C, hold 0.051 ns, latch setup 0.000 ns, output hold 17.406 ns, output setup 2.264 ns, recovery 2.985 ns, removal 0.327 ns, setup 5.279 ns
   flat_timing: PASS shift slow_1p08V_125C, hold 0.264 ns, latch setup 0.000 ns, setup 7.972 ns
   flat_timing: PASS shift fast_1p32V_m40C, hold 0.051 ns, latch setup 0.000 ns, setup 8.582 ns
   utilization: PASS: 52.85% against 53% +- 1

The release runs on the same build (chip 15:29 to 15:48, 18 minutes on 8
cores, beside the lane's run and the strict antenna check):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   SIGNOFF PASS lane: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
   PASS  drc          3 of 3 items passed, 980 s
   PASS  lvs          27 of 27 items passed, 1091 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS chip: 31 passed; not applicable: frozen, rebuilt, faults

The strict antenna check on the chip's GDS (15 minutes on 4 threads), with
its bad case first:

.. code-block:: text

   check-own-tests: antenna_plate caught: antenna_strict: FAIL antenna_probe: 14 markers in 31 rules with only the net's own diodes counted, 0.0 min
   antenna_strict: PASS swell_demod: 0 markers in 31 rules with only the net's own diodes counted, 15.3 min

3. What this run does not show
==============================

* Its ``make signoff`` ran without the reference copy of the locked limits;
  the lock check passed in both release runs on the same build, and in
  run 45.
* The clock-tree margin is that of runs 44 and 45; the skew stage still
  keeps its last round, not its best.
* LVS needs HOME set; CI runs no LVS.
