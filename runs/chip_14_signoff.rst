.. ===========================================================================
.. chip_14_signoff.rst
.. Runs 14 and 15: second and third whole sign-off of the routed chip
.. ===========================================================================

=====================================================
Runs 14 and 15: Second and Third Sign-Off of the Chip
=====================================================

1. Result
=========

The layout of run 13 was rebuilt with the changes of section 3 (flow at
commit 84ba62f, RTL at 2522730, lane GDS of the lane flow's 17:49 build) and
signed off whole again. The verdict is still SIGNOFF FAIL, but every check
now runs: extraction, timing, power and drop read the final layout and
routing passes. Nine checks failed only on open rows of run 13 that no
longer fail, which are now removed.

The figures below are sign-off's unless marked as the flow's reading, which
uses placement estimates on the routed database.

================================ ==========================================
Figure                           Value
================================ ==========================================
die, core                        2787 x 2787 um, 2026.08 x 2026.08 um
placed cells, cell area          29,681, 516,262 um2 (66.6% with macros)
setup slack, slow                -0.117 ns (recovery), -0.092 ns (setup)
setup slack, typical and fast    0.000 ns (a lockup latch borrows)
hold slack, function             -0.014, -0.016, -0.021 ns (slow, typ, fast)
hold slack, shift                -0.153, -0.098, -0.079 ns (slow, typ, fast)
core_clk mean arrival            2.95 ns slow, 1.86 typical, 1.24 fast
core_clk insertion, skew         3.26 ns, 0.59 ns at slow (flow)
clock skew, all clocks           1.21 ns; clock slew 164 ps at typical
router markers, DRC markers      0, 52 in 5 rules
wire length, vias                3,965,980 um, 300,328
power, drop                      64.7 mW, 0.41% (4.9 mV)
================================ ==========================================

2. Cause
========

Run 13 failed most checks on one cause: the finish stage joined every
signal port to its bond pad with a TopMetal2 wire and a second port pin.
Sign-off's extraction stopped on them (``ODB-0420 tilepin inside iterm``),
the router's check refused a port with two pins (``DRT-0302``), and the
wires lay above the Metal5 signal limit::

    ERROR parasitics  run: [ERROR ODB-0420] tmg_conn::detachTilePins: tilepin inside iterm.
    FAIL  routing     rules: [ERROR DRT-0302] Unsupported multiple pins on bterm busy
    FAIL  routing     top_layer: 40 nets above Metal5: busy on TopMetal2 at 2682.000 1662.000 um

Three further faults showed once timing ran on a copy of the layout. The
bond pad's view had an inout pin, so on every port net it stood as a second
driver of unknown value, and the test pins' case analysis stopped at their
pads. The scan nets' names kept the escaped brackets of the flops they were
named after, which the parasitics file could not carry (``STA-1670 syntax
error``). The tree was built with 0.3 ns of skew on purpose, so the route
stage's repairs reshaped it: insertion rose from 3.27 to 3.56 ns and skew to
0.72 ns after routing.

3. Fix
======

Each port is now one pin over its bond pad on Metal5, and the bond pads and
pads meet without a wire of their own. The bond pad's pin is an input. Scan
nets take plain names, and the lockup latches are listed under ``[[allow]]``.
The tree is built with no skew on purpose, so the later repairs keep it.

==================== =========================== ===========================
Check                Run 13                      Run 14
==================== =========================== ===========================
parasitics, timing   error, extraction stopped   run: 5 slack items fail
power, drop          error                       64.7 mW, 0.41%
routing              fail: rules, top_layer      pass
structure            fail: 10 latches            pass (listed)
equiv, rtl           fail: 64 bond pads          4 lane scan inputs differ
drc                  54 markers, 5 rules         52 markers, 5 rules
lvs                  lane not judged             lane not judged
checks that pass     12                          12, and 9 more but for stale
                                                 open rows
real failures        19                          slack, clocks, electrical,
                                                 7 open
==================== =========================== ===========================

4. Open
=======

The remaining failures stand in the open items of the sign-off list, each
with its figure. Two need a flow change that was not made here: the
datapath reset's fan-out is buffered as long chains by the route stage's
design repair (recovery -0.117 ns), and the flow repairs hold in function
only, so paths from the core tree into the result tree behind its test mux
miss hold in shift by up to 0.153 ns. The metal coverage rules fail in the
800 um windows over the lanes and banks, whose own layouts carry little
Metal2 to Metal5 and which the kit's filler leaves alone. TopMetal1 notches
where the I/O supply rings met the corner cells' chamfered rails (16
markers) were removed in run 15. The lane's whole sign-off has not yet judged
the GDS that the chip merges, so ``levels`` and the lane's LVS stay open.

5. Run 15
=========

Run 15 (flow commit 799ed51) ends the I/O supply strips 2 um inside the
corner cells, whose views carry the rails' turns. The layout is otherwise
that of run 14, stage by stage, and so are its timing, power and drop. The
deck reports 36 markers, all of them in the metal coverage rules::

    FAIL  drc   pending/rule/TM1.b: nothing fails under the pending row chip:drc:rule/TM1.b
    FAIL  drc   rule/M5Fil.h: 12 of '5.18. M5Fil.h: Min. Metal5 and Metal5:filler coverage ...'
    SIGNOFF FAIL chip (not signed off): 21 passed; failed: drc; open: equiv, rtl, crossings,
                lvs, slack, clocks, electrical, levels, record

With the stale TopMetal1 row removed, every failure of the run stands in the
open items. Sign-off's worst slack by clock group in function mode is below.

============ ============= ============= ============= =============
Group        Setup, slow   Hold, slow    Setup, fast   Hold, fast
============ ============= ============= ============= =============
core_clk     -0.092        -0.014        0.000         -0.021
smp_clk      +4.246        +0.357        +5.361        +0.113
res_clk_div  0.000         +0.485        0.000         +0.156
res_clk      +1.482        +17.700       +2.419        +17.267
recovery     -0.117        +1.085        +2.813        +0.413
crossings    +2.619        --            +6.355        --
============ ============= ============= ============= =============

A slack of 0.000 is a lockup latch that borrows the time it needs.
