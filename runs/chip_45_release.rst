.. ===========================================================================
.. chip_45_release.rst
.. Run 45: make signoff from an empty build, the release run of release 1.2
.. ===========================================================================

=========================================================================
Run 45: ``make signoff`` from an Empty Build, the Release Run of 1.2
=========================================================================

1. What ran
===========

Run 44 (``runs/chip_42_balance.rst``, section 6) built both levels to GDS
at 45aff28, but its sign-off steps were run by hand on that build, since
the sign-off command refuses ``--release`` and ``--record`` in one run.
Run 45 is the plain command line, at commit 65d6c36, whose flow is that of
45aff28 and which holds the chip's record rows of run 44:

* a clean clone of 65d6c36, with an empty build folder (a link to an empty
  folder outside the clone) and HOME set to an empty folder, since the LVS
  extractor crashes without HOME (run 43);
* ``make signoff`` with the Makefile's defaults (``signoff run -j 4``, 4
  threads for every flow step), from 04:59:41 to 06:49:05, exit 0.

Then, on the same build, each in a run of its own:

* ``signoff run -j 4 --release signoff/lane.toml --out build/signoff/lane.release``;
* ``signoff run -j 8 --release signoff/chip.toml --out build/signoff/chip.release``;
* ``make handoff``, exit 0;
* ``make check-antenna-strict`` (commit 12834e0, which adds the check and
  changes no flow file), exit 0.

2. Result
=========

The chip's final DEF has the same MD5 sum as run 44's
(826100f4ba89e1c190175ea84dc941e7), so the flow repeats exactly from an
empty build; the GDS differs in its time stamps only. Every figure of the
sign-off runs and of the own checks equals run 44's.

Times of the ``make signoff`` (from the stage files' times):

=========================================== ========== =======
Step                                        Wall time  Threads
=========================================== ========== =======
lane, synthesis to GDS and timing views     1 min      4
lane sign-off                               8 min      4
chip, synthesis to GDS (skew stage 6 min)   54 min     4
chip sign-off                               43 min     4
own checks                                  3 min      4
whole ``make signoff``                      1 h 49 min 4
=========================================== ========== =======

Excerpts of ``make signoff``:

.. code-block:: text

   SIGNOFF PASS lane: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
   figures: bench_sf9_throttle_cycles=0 bench_cycles=1.7508e+05 bench_sf10_throttle_cycles=5287 bench_sf10_store_throttle_cycles=5194 bench_mixed_throttle_cycles=67651 synth_cells=12869 die_area_um2=7.7674e+06 core_area_um2=4.105e+06 cell_area_um2=5.3895e+05 wire_length_um=4.1815e+06 power_mw=96.428 period_ns=9.708 setup_slack_ns=0 hold_slack_ns=0.050739 timed_endpoints=19237 exceptions=17 excepted_endpoints=356 max_delays_ns=9 multicycles=3
   SIGNOFF PASS chip: 31 passed; not applicable: frozen, rebuilt, faults
   check-own-tests: PASS: every bad case caught
   clock_tree: PASS core_clk slow_1p08V_125C, insertion 3.274 ns (limit 3.5), skew 0.520 ns (limit 0.6), 0 of 10 SRAMs outside their lag window (least lag -0.230 ns at u_core.u_bank7.u_mem)
   clock_tree: PASS core_clk fast_1p32V_m40C, insertion 1.520 ns (limit 3.5), skew 0.303 ns (limit 0.6), 0 of 10 SRAMs outside their lag window (least lag -0.157 ns at u_core.u_bank6.u_mem)
   flat_timing: PASS func slow_1p08V_125C, hold 0.264 ns, latch setup 0.000 ns, output hold 17.999 ns, output setup 1.140 ns, recovery 0.808 ns, removal 1.000 ns, setup 3.357 ns
   flat_timing: PASS func fast_1p32V_m40C, hold 0.051 ns, latch setup 0.000 ns, output hold 17.406 ns, output setup 2.264 ns, recovery 2.985 ns, removal 0.327 ns, setup 5.279 ns
   flat_timing: PASS shift slow_1p08V_125C, hold 0.264 ns, latch setup 0.000 ns, setup 7.972 ns
   flat_timing: PASS shift fast_1p32V_m40C, hold 0.051 ns, latch setup 0.000 ns, setup 8.582 ns
   bank_slack: PASS func, 8 banks, 0 of 48 entries negative, worst 0.137 ns (request hold, fast) at u_core.u_bank0
   shift_clocks: PASS shift, 0 of 7743 flops and latches not clocked by core_clk alone, 0 flops without scan (7733 flops, 10 latches)
   em_check: PASS VDD VSS, 0 of 510550 segments over their limit, worst 0.351 of the limit on Metal1
   ir_split: PASS 0.537 % of 3.000 % (chip 0.518 of 2.500, lane 0.019 of 0.500)
   coverage: Metal2 least 25.4% at (800, 1200), 0 windows under 25%
   scan: PASS: 4 chains of 1933, 1933, 1934, 1933 flops shift through, 7733 scan flops in all
   utilization: PASS: 52.85% against 53% +- 1

The release runs on the same build (lane 06:59 to 07:05; chip 07:05 to
07:31, 26 minutes on 8 cores):

.. code-block:: text

   SIGNOFF PASS lane: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
   PASS  lvs          27 of 27 items passed, 1427 s
   PASS  drc          3 of 3 items passed, 1530 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS chip: 31 passed; not applicable: frozen, rebuilt, faults

The strict antenna check on the chip's GDS (22 minutes on 4 threads), with
its bad case first:

.. code-block:: text

   check-own-tests: antenna_plate caught: antenna_strict: FAIL antenna_probe: 14 markers in 31 rules with only the net's own diodes counted, 0.0 min
   antenna_strict: PASS swell_demod: 0 markers in 31 rules with only the net's own diodes counted, 21.6 min

3. What this run does not show
==============================

* The clock-tree margin is that of run 44: 0.226 ns of insertion, 0.080 ns
  of skew and 0.240 ns of lag in hand at slow. The skew stage still keeps
  its last round, not its best (``runs/chip_42_balance.rst``, section 6).
* LVS needs HOME set; CI runs no LVS.
