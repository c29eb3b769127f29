.. ===========================================================================
.. lane_11_routed.rst
.. Runs 11 and 12: routed lane and its sign-off
.. ===========================================================================

==========================================
Runs 11 and 12: Routed Lane and Sign-Off
==========================================

1. Result
=========

Flow commit 4aa2b3d takes the lane of run 10 through the clock tree,
routing and the GDS, and writes the chip's abstract and timing views from
the routed database. The lane RTL is that of db661b1. A clean clone rebuilds
the same final DEF in about 35 s. The second full sign-off (run 12) passes.

The figures below are sign-off's, and the flow's own reading is given where
it differs.

============================== =============================================
Figure                         Value
============================== =============================================
die and core                   624.48 x 359.10 um, 614.88 x 351.54 um
placed cells, cell area        8,214 without fill, 138,925 um2 (64.3%)
clock tree                     196 buffers and inverters, 5 to 6 levels
insertion delay, mean          0.791 ns slow, 0.505 typical, 0.342 fast
register skew, clock slew      0.058 ns, 59 ps at typical
setup slack, slow corner       +2.085 ns (flow +0.661)
hold slack, slow corner        +0.363 ns (flow +0.355)
setup slack, fast corner       +3.484 ns (flow +3.087)
hold slack, fast corner        +0.087 ns (flow +0.107)
global route overflow          1 track on 1 edge, within the free tracks
router violations              56, 1, then 0 in three passes; 0 left
antenna violations             0 on global routes and after routing
wire length, vias              267,145 um, 62,217
drop, VDD and VSS              0.016%, 0.019% of the 0.5% share
power                          7.90 mW in the workload
DRC and LVS                    0 markers, 17,240 instances compared
============================== =============================================

The flow's setup is read with the forecast of sign-off that the router
applies to designs with clock gates (data 15% slower), so it stays about
1.4 ns below sign-off's figure at the slow corner. Hold agrees within 20 ps.

2. Cause
========

The first full run (run 11) failed two checks:

::

    FAIL  structure    6 of 7 items passed, 7 s
            fail unread_input: 10 unread inputs not listed under [[allow]]
            what = "unread_input": cmd_base[0], cmd_base[1], cmd_base[2],
            cmd_base[3], cmd_base[4] and 5 more
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for lane

The lane reads neither ``cmd_base[6:0]`` nor ``slot_wr_bank``. A region is
aligned to its size, at least 128 words at SF7, so the low seven base bits
are zero. A write follows its read by 23 lane slots, which puts it in the
bank that the write path owns, so ``slot_wr_bank`` only feeds the assertion
that checks it. The record check failed because no figures had been
recorded for the lane yet.

3. Fix
======

Both input groups are listed under ``[[allow]]`` in the lane configuration
with their reasons, and run 12 recorded the figures in ``runs/signoff.csv``.
The table below compares the two runs on the same layout.

=================== ======================= =======================
Check               Run 11                  Run 12
=================== ======================= =======================
structure           fail, 10 inputs         pass, 11 listed
record              error, no row           13 figures written
every other check   pass                    pass
verdict             SIGNOFF FAIL            SIGNOFF PASS
=================== ======================= =======================

4. Not checked
==============

Metal density was not checked, since fill is added at the chip. No layout
step holds the LEF's current density rules, but the project's own check on
sign-off's drop analysis passes, with the worst of 86,109 supply segments at
5% of its limit (Metal1). The timing views are
extracted with the kit's nominal rules, while sign-off scales their
capacitance by 1.12 and 0.88 at the slow and fast corners. The abstract
blocks Metal1 to TopMetal1 over the whole lane, and the chip has not yet
been routed against it, so access to the edge pins is still to be seen.
