.. ===========================================================================
.. chip_13_signoff.rst
.. Run 13: first whole sign-off of the routed chip
.. ===========================================================================

=============================================
Run 13: First Whole Sign-Off of the Routed Chip
=============================================

1. Result
=========

The chip was placed on the 2026.08 um core, given its clock trunk and trees,
routed to 0 router markers, and streamed to a GDS with the four routed lanes,
the pad ring with its bond pads, the seal ring and metal fill (flow at commit
f4ae97d with the chip stages' working tree of that hour; RTL at 2522730). The
whole sign-off (``signoff run signoff/chip.toml``) ended in SIGNOFF FAIL. The
slack figures below are the flow's own reading on the routed database, since
sign-off's extraction stopped.

=============================== ===========================================
Figure                          Value
=============================== ===========================================
core_clk setup, slow            -0.104 ns (flow)
core_clk hold, slow and fast    -0.050 ns, -0.044 ns (flow)
smp_clk, res_clk setup, slow    +3.686 ns, +0.430 ns (flow)
core_clk insertion, skew, slow  3.540 ns, 0.480 ns (flow)
placed cells, cell area         32,015, 546,374 um2 (67.3% with the SRAMs)
wire length                     4,072,121 um
DRC markers                     54, in 5 rules
bench, coverage, mutants        pass: 99.24% lines, 98.41% branches, 27/30
gatesim                         pass, 20 of 20 items, both netlists
placement, macros, grid         pass
=============================== ===========================================

2. Failures
===========

The report's lines that decide the next work are these::

    FAIL  equiv      macros: only in the final netlist: IO_BOND_u_pad_busy.u_pad (bondpad_70x70), ...
    FAIL  routing    rules: [ERROR DRT-0302] Unsupported multiple pins on bterm busy
    FAIL  routing    top_layer: 40 nets above Metal5: busy on TopMetal2 at 2682.000 1662.000 um, ...
    ERROR parasitics run: [ERROR ODB-0420] tmg_conn::detachTilePins: tilepin inside iterm.
    FAIL  structure  latch: 10 latches not listed under [[allow]]: u_core.u_alloc.open_count_2_..._lockup, ...
    FAIL  crossings  reset/rst_n: rst_n reaches u_core.u_lane0.rst_n, which is no flip-flop, ...
    FAIL  drc        rule/M2Fil.h, M3Fil.h, M4Fil.h, M5Fil.h: coverage under 25% in 800 um windows
    FAIL  drc        rule/TM1.b: 20 TopMetal1 spacing markers near (199.72, 199.72) um
    ERROR lvs        inside/swell_lane: nothing shows that this macro is clean
    FAIL  levels     swell_lane: no run of its own has judged this GDS

3. Diagnosis and Next Fix
=========================

Most failures share one cause: the finish stage joins each signal port to
its bond pad with a TopMetal2 wire and a second pin on the port. Those wires
lie above the Metal5 signal limit, the second pin stops the router's check
(DRT-0302), and the extraction that every timing, power and drop check needs
stops on the same shapes (ODB-0420). The next run keeps the bond pads and
their joins in the GDS alone, outside the database that sign-off extracts, or
lists the bond pads as inserted cells with one pin per port. The lockup
latches go under [[allow]] with their reason, the lanes' reset pins need a
crossing entry that names the hard block, the lane's whole sign-off must run
again on the GDS that the chip merges, and the fill must raise the metal
coverage of the core windows to 25%. Every failure stands in
signoff/pending.

The flow's own slack on the routed chip misses by 0.104 ns (setup) and
0.050 ns (hold) at the slow corner, and the insertion delay by 0.04 ns; these
are left for the ECO stage once sign-off's own timing runs.
