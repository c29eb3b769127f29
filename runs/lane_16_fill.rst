.. ===========================================================================
.. lane_16_fill.rst
.. Run 16: the lane's filled GDS and its sign-off
.. ===========================================================================

=====================================
Run 16: Lane Fill and Its Sign-Off
=====================================

1. Cause
========

Chip run 15 failed ``M2Fil.h`` to ``M5Fil.h`` in 36 windows of 800 um over
the lanes and banks. The lane's GDS carried 8, 11, 5 and 5% of Metal2 to
Metal5 and no fill, and the kit's filler leaves placed blocks alone. The
chip's ``levels`` and ``lvs:inside/swell_lane`` items also failed, since no
run of the lane had judged the GDS that the chip merged.

2. Fix
======

The lane's flow now fills its own GDS (``scripts/metal_fill.py``): squares
of 4 um, then 2 um, then bars of 1 x 4 um and 1 um squares in the gaps, each
0.45 um from other fill and from drawn metal of its layer, which keeps within
MFil.a1, MFil.a2, MFil.b and MFil.c. The routed database is unchanged. The
lane's timing views now also take the kit's via resistance, which the
platform's technology LEF leaves out; the views' slow clock-to-output rose
by about 20 ps.

=============== ======== =======
Layer           Before   After
=============== ======== =======
Metal2          8.1%     26.0%
Metal3          10.8%    26.0%
Metal4          4.7%     41.7%
Metal5          5.0%     44.0%
=============== ======== =======

Merged into chip run 15's GDS in place of the unfilled lane, the filled lane
brings every 800 um window of Metal1 to Metal5 to at least 25.3%
(``scripts/metal_coverage.py``), against 17.1% before.

3. Sign-off
===========

The lane's whole sign-off on the filled GDS passes (flow commit 029abe1,
``signoff run signoff/lane.toml --record``):

::

    SIGNOFF PASS lane: 27 passed; not applicable: frozen, macros, rebuilt,
    levels, goals, faults, record
    figures: setup_slack_ns=2.0845 hold_slack_ns=0.087404 synth_cells=7086
    die_area_um2=2.2425e+05 power_mw=7.8968

The recorded figures equal run 12's, since the routed database is the same;
DRC and LVS now judge the filled GDS. The deck reports no density on a block
(``note: density was not checked``), so the windows are judged at the chip.

4. Later fill spacing
=====================

The fill spacing went from 0.45 um to the rules' own 0.42 um at 10210ef,
which raised the lane's Metal2 to 26.6% and Metal3 to 27.8%, since the chip
window over the west lanes had read 24.9%. The lane's whole sign-off passed
again on that GDS, in the working tree and in the release's clean clone
(8b02963, also with ``--release``), with the same figures.
