.. ===========================================================================
.. chip_47_patch.rst
.. Runs 47 to 49: the RTL repairs after release 1.2, by ECO
.. ===========================================================================

===========================================================
Runs 47 to 49: The RTL Repairs after Release 1.2, by ECO
===========================================================

1. Starting point
=================

Commit 68ae335 repairs three faults of the release 1.2 RTL: a grant issued
before a soft-reset write could reach ``smp_credit`` before the reset and
end the host's wait too early, a ``pps`` level already high at the release
of ``rst_n`` counted as an edge, and ``busy`` read the lanes' reset as work.
The repairs add seven registers (``credit_pin``, ``ctrl_head`` and
``reset_hold`` in the parser, ``sync_filled[1:0]`` and ``pps_armed`` in the
time base, ``lanes_live`` in the core) and change three cones. The chip
bench's ``releases`` run (99ecaed) fails on the RTL of release 1.2 and
passes on the repaired RTL.

2. Run 47: a new layout
=======================

A clean clone of 68ae335 ran ``make signoff`` from an empty build. The lane
signed off (28 checks). The chip's synthesis gave 12,958 cells against
12,947 for the RTL of release 1.2, and the layout stopped at global
routing:

.. code-block:: text

   [INFO GRT-0752] Incremental routing of 0 nets left an overflow of 17148. ...
   [WARNING GRT-1285] 2030 nets must cross the edge of the area from (1152.0, 1000.8)
     to (1627.2, 1411.2) um, but at these settings the router counts 1654 tracks
     across it ... Macros there: u_core.u_bank5.u_mem, u_core.u_bank6.u_mem,
     u_core.u_lane1 and 1 more.
   Total          3281201        573079           17.47%            22 / 15 / 37704
   [ERROR GRT-0232] Routing congestion too high.

The crowding lay along the bank row's edge at y = 1008 um, among the
crossbar ports' nets. Eleven more cells moved the global placement to
another solution, which the channels between banks 5 and 6 and lane 1 could
not carry, as runs 22 to 30 (``runs/chip_22_closure.rst``) had found for
small changes before. The layout was not tuned again. The repairs enter
release 1.2's balanced layout instead.

3. Run 48: the patch stage
==========================

The layout's synthesis reads a copy of the RTL in which
``flow/chip/layout_rtl.patch`` takes the repairs out again. In a clean
clone on this machine it gave byte for byte the netlist of release 1.2,
and the chain through the balance stage gave release 1.2's final DEF
(MD5 826100f4ba89e1c190175ea84dc941e7). The patch stage
(``flow/chip/patch.tcl``, specification section 14.3) then runs on the
balanced layout. It was tried on a copy of that build, each trial judged by
a whole or partial chip sign-off:

========= ========================================== ==================================================
Commit    Patch stage                                Sign-off
========= ========================================== ==================================================
1b47b75   cones copied, register copies, scan and    rtl, structure and equiv stopped: the netlist
          fanout room, three hand edits              reader refuses a net named as a cell
abe8673   nets named apart from cells                73 nets without parasitics, among them every new
                                                     net: they were made before the global router's
                                                     incremental window opened
839b225   the edits inside the incremental window    parasitics, power and drop stopped on new names
                                                     with brackets (``sync_filled[0]``), which the
                                                     extraction wrote without escapes; hold -0.007 ns
                                                     at fast from ``reset_hold`` to ``credit_pin``;
                                                     equiv, rtl, bench, gate simulation, coverage,
                                                     mutants, DRC and LVS passed
9fb8bdc   brackets escaped as the database holds     parasitics, power (96.49 mW) and drop pass
          them
e3d35a7   a delay cell ahead of each new register's  slack and electrical pass, hold +0.049 ns at fast
          D pin
========= ========================================== ==================================================

At e3d35a7 the stage adds 122 cells: 7 registers, 55 gates of their
cones, 36 inverters that copy the registers they read, 14 delay cells on
the new scan hops, 5 ahead of the new D pins, a NAND for the pps edge and 4
OR gates ahead of ``busy``. It routes 20 existing nets again beside the
new ones, and leaves no router marker and no antenna violation. The flow's
own reading of the worst slack is the same before and after the edits
(hold -0.004 ns at fast on its estimate, which sign-off reads as
+0.049 ns).

4. Run 49: the release run
==========================

A clean clone with the reference copy of the locked limits beside it, an
empty build folder and HOME set to an empty folder ran ``make signoff``
with the Makefile's defaults (``signoff run -j 4``, 4 threads for every flow step), from
00:13:17 to 01:31:53, exit 0. The clone started at 839b225. While the
chip's route stage ran, it was brought to e3d35a7 (``git pull``), whose
changes after 839b225 lie in ``flow/chip/patch.tcl`` and
``flow/scripts/eco_cones.py`` alone; the patch stage first read them at
00:57. Every earlier stage's inputs are the same at both commits.

The chain through the balance stage gave release 1.2's final DEF again
(the balance stage's DEF has run 45's MD5, 826100f4ba89e1c190175ea84dc941e7),
and the final DEF (MD5 33d07aa821e9452dcd1ea0a4776d5054) equals that of the
last trial of run 48, so the patch stage repeats exactly.

=========================================== =========== =======
Step                                        Wall time   Threads
=========================================== =========== =======
lane, synthesis to GDS and timing views     under 1 min 4
lane sign-off                               5 min       4
chip, synthesis to GDS (balance 5 min,      44 min      4
patch 13 s)
chip sign-off                               28 min      4
own checks                                  2 min       4
whole ``make signoff``                      1 h 19 min  4
=========================================== =========== =======

Trials of run 48 and their sign-off runs shared the machine for most of
the chip's steps. Excerpts of ``make signoff``:

.. code-block:: text

   SIGNOFF PASS lane: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
   PASS  lvs          27 of 27 items passed, 1617 s
   PASS  drc          3 of 3 items passed, 1047 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS chip: 31 passed; not applicable: frozen, rebuilt, faults
   scan: PASS: 4 chains of 1933, 1936, 1935, 1936 flops shift through, 7740 scan flops in all
   xprop: PASS: 7 control outputs known over 400 core cycles after reset
   status_pins: PASS 7 ports
   utilization: PASS: 52.86% against 53% +- 1
   check-own-tests: PASS: every bad case caught
   flat_timing: PASS func slow_1p08V_125C, hold 0.264 ns, latch setup 0.000 ns, output hold 17.999 ns, output setup 1.140 ns, recovery 0.807 ns, removal 1.022 ns, setup 3.357 ns
   flat_timing: PASS func fast_1p32V_m40C, hold 0.049 ns, latch setup 0.000 ns, output hold 17.406 ns, output setup 2.264 ns, recovery 2.985 ns, removal 0.341 ns, setup 5.292 ns
   clock_tree: PASS core_clk slow_1p08V_125C, insertion 3.274 ns (limit 3.5), skew 0.520 ns (limit 0.6), 0 of 10 SRAMs outside their lag window (least lag -0.230 ns at u_core.u_bank7.u_mem)
   clock_tree: PASS core_clk fast_1p32V_m40C, insertion 1.520 ns (limit 3.5), skew 0.303 ns (limit 0.6), 0 of 10 SRAMs outside their lag window (least lag -0.158 ns at u_core.u_bank6.u_mem)
   bank_slack: PASS func, 8 banks, 0 of 48 entries negative, worst 0.137 ns (request hold, fast) at u_core.u_bank0
   shift_clocks: PASS shift, 0 of 7750 flops and latches not clocked by core_clk alone, 0 flops without scan (7740 flops, 10 latches)
   em_check: PASS VDD VSS, 0 of 511084 segments over their limit, worst 0.351 of the limit on Metal1
   ir_split: PASS 0.537 % of 3.000 % (chip 0.518 of 2.500, lane 0.019 of 0.500)

Against release 1.2 (run 45) the chip's figures moved as below.

====================================== ================ ================
Figure                                 Run 45           Run 49
====================================== ================ ================
hold, fast (flat timing and sign-off)  +0.051 ns        +0.049 ns
recovery, slow                         +0.808 ns        +0.807 ns
core_clk insertion / skew, slow        3.274 / 0.520 ns 3.274 / 0.520 ns
least SRAM lag, fast                   -0.157 ns        -0.158 ns
cell area                              538,953 um2      540,475 um2
power (typical, workload)              96.43 mW         96.49 mW
scan flops                             7,733            7,740
synthesis cells (sign-off's count)     12,869           12,880
====================================== ================ ================

On the same build, each in a run of its own:

* ``signoff run -j 8 signoff/chip.toml --record --only bench,size,placement,routing,power,slack,constrained,exceptions``
  wrote the chip's record rows again (commit 0765069);
* ``signoff run -j 4 --release signoff/lane.toml``: SIGNOFF PASS, 28 checks;
* ``signoff run -j 8 --release signoff/chip.toml``: SIGNOFF PASS, 31 checks, lock, levels, goals and record among them (21 min 36 s; drc 1044 s, lvs 1292 s);
* ``make handoff``: exit 0, every view written and checked (5 min);
* ``make check-antenna-strict``: exit 0, its bad case caught with 14 markers and 0 markers in the chip's GDS, the lanes included (15.2 min).

Commit d9caa4f, after the release run, folds the patch stage's four driver
lookups into one procedure. Run again on run 48's balanced database, the
stage gave the same patch database and DEF as run 49, byte for byte
(``patch.odb`` MD5 5f98bb6dd9d023d29c6ae1f8e744555a).

5. What these runs do not show
==============================

* The patch stage's hand edits find their places by the structure of
  release 1.2's netlist and stop if it differs; a new synthesis of the
  layout's RTL would need them found again.
* Run 47's congestion was not analysed further than its report, and the
  flow was not changed for it.
