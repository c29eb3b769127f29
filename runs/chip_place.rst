.. ===========================================================================
.. chip_place.rst
.. First chip floorplan, power grid and placement
.. ===========================================================================

==========================================
Chip Placement, First Run on the Core RTL
==========================================

1. Setup
========

The chip netlist was synthesized from the core RTL with the lanes as macros.
No lane abstract exists yet, so the lanes stood in as a 600 x 360 um block
with their RTL's pins on the east edge and a slow-corner timing view written
from the lane's own placement. The shared scan swap stops on the SRAM and
lane macros and ties every scan enable to the scan_en port's outer net, so a
private copy that skips macros and takes the scan_en pad's core-side net was
used. The router was let past two warnings that stop the committed flow: one
on the stand-in lane's timing view, whose bus pins it cannot take as
switching together, and one on the clock ports, whose nets end at a pad and
get no tree. None of these stand-ins is committed.

The outline came from the outline script at 53% utilization.

==================== ===============
Figure               Value
==================== ===============
chip cell area       259,816 um2
lane cell area       108,468 um2 (x4)
SRAM area            1,321,053 um2
core                 1949.76 x 1950.48 um
die                  2711 um
==================== ===============

2. Cause and Fix
================

The first placement missed by 7.57 ns on scan_en. The swap had hung all 3,495
scan enables on the net between the scan_en port and its pad (15.2 pF), so
the pad drove nothing and the port drove the flops. With the enables on the
pad's core-side net, the result bytes led at -3.93 ns: the forwarded clock,
ideal before the tree, lacked the output pad's 4.6 ns that the bytes carry.
Both result clocks are now timed as propagated in the placement stage.

A later run on the next egress RTL (bytes handed over on the falling core
edge) found that 88 flops had been left out of the chains: timing-driven
placement had already resized them to a stronger scan flop, which the
stitching did not look for. All scan flop sizes are now stitched.

=========================== ========= ========= =========
Run                         WNS (ns)  TNS (ns)  Hold (ns)
=========================== ========= ========= =========
scan enables on port net    -7.571    -7764.8   -0.697
enables on the pad's net    -3.930    -25.9     -0.708
result clocks propagated    -1.258    -6.5      -0.950
all flops chained, new RTL  -2.739    -16.3     -1.725
=========================== ========= ========= =========

The two last runs' worst slack by clock group:

=============== ============ ============
Group           WNS (ns)     WNS (ns)
                third run    fourth run
=============== ============ ============
core_clk        +0.87        +0.23
smp_clk         +4.38        +4.35
res_clk_div     +3.59        +3.57
crossings       +3.21        +3.10
asynchronous    +1.37        +1.40
res_clk         -1.26        -2.74
=============== ============ ============

The remaining misses are the eight result bytes. Their nine registers sit on
the divided clock with no tree yet, so the clock pin slew reads 0.92 ns and
clock-to-output 2.42 ns::

    clock res_clk_div' (rise edge)           19.42
    clock network delay (propagated)   1.31  20.73
    res_data[2]$_DFF_NP0_/Q            2.42  23.15
    u_pad_res_data_2.u_pad/pad         5.12  28.26
    clock network delay (propagated)   4.60  43.43   (res_clk)
    output external delay            -16.13  27.00
    slack (VIOLATED)                          -1.26

A tree with the usual 0.15 ns slew takes about 2.4 ns off the launch side.
In the fourth run the same net read 1.55 ns of slew and 2.84 ns from clock
to output, for -2.74 ns.

3. Other Figures
================

Placement took 28 s on 4 threads, after 2,109 buffers from design repair and
5,817 resized cells; design area 2,581,138 um2 (68% of the core with the
macros). Each of the four chains took 848 flops ahead of its lane. The static
drop at the typical corner, with 10% input activity and the pads as sources,
was 0.65% on VDD and 0.44% on VSS at 66.5 mW, against the 2.5% limit; the
stand-in lane carries no power, so the lanes' share is missing.

4. Open
=======

* No lockup latches stand where a chain passes from the sample or result
  domain to the core domain, and the chains are not flushed.
* The router's unconstrained-endpoint check counts res_clk, pps and the
  result clock gate's test enable, which sign-off takes as the forwarded
  clock, a bounded input and a pin held in function; the placement stage
  leaves those ends to the sign-off constraints check.
* Hold was not repaired (worst -0.95 ns before the tree).
* The bond pads have no Liberty, so the router's timing check is not made;
  with a view for them it would stop on the same three ends as above.
* The pad ring's I/O supplies were first taken for broken pieces, since the
  corner cells join their sides only inside their layout. TopMetal2 rings on
  their rail bands now close them, and all four supplies pass the grid check.
