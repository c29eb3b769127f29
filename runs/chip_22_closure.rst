.. ===========================================================================
.. chip_22_closure.rst
.. Runs 22 to 29: the last hold end, the SRAM output load and the tree
.. ===========================================================================

===============================================================
Runs 22 to 29: The Last Hold End, the SRAM Load and the Tree
===============================================================

1. Starting point
=================

Chip run 21 (``runs/chip_17_closure.rst``, section 4) failed sign-off on two
items, and the project's clock-tree check failed:

==================== ================================== =========================================================
Item                 Run 21                             Cause found
==================== ================================== =========================================================
hold, fast           -0.036 ns, lane3 scan_out to the   The routed repair read the end at +0.010 ns from the
                     lockup latch behind it             lane's timing view and could not pad it further
                                                        (RSZ-0064). Flat, with the lane's own parasitics, it
                                                        reads -0.052 ns.
SRAM output load     bank4 A_DOUT[27], 65.42 fF         The routed repair left the net under 64 fF by its own
                     against 64 fF                      extraction. Sign-off's slow extraction prices
                                                        capacitance 1.12 times the kit's rules
                                                        (``*C_UNIT 1.12 PF`` in its SPEF), and 0.88 times at
                                                        fast.
clock tree (own)     insertion 3.711 ns, skew 1.188 ns  Read below: the tree's estimate, its shape and the
                                                        routed wires.
==================== ================================== =========================================================

The clock tree of run 21, read on sign-off's parasitics:

* From the pad to the trunk's tap takes 1.125 ns (pad 0.30, six buffers).
  Below the tap the latest register (``u_port7.sram_addr[0]``) sits nine
  buffer levels and a clock gate deeper, and the branch doubles back across
  the die: a buffer at x = 2298 um drives one at x = 1603 um, which drives the
  gate at x = 2234 um.
* The tree has 196 mm of wire. Its long nets (over 300 um) measured
  1.09 ohm and 0.169 fF per um in sign-off's slow extraction, against the
  0.66 ohm and 0.126 fF per um that the estimate takes for Metal4 and
  Metal5, and their routes ran 1.2 to 1.55 times their pins' half perimeter.
  Two-load nets of 1.5 to 1.7 mm took 0.18 to 0.19 ns of wire delay each.
* The tree stage read skew 0.339 ns over the chip's own registers; sign-off
  reads 1.188 ns. Lane 1's clock pin, fed through 800 um of wire by one
  buffer, arrives 0.43 ns later than estimated, and its 1,058 registers with
  it.

2. Runs
=======

Each run started from the same synthesis, floorplan and grid as run 21 and
the commit ae65a8d, with the changes named.

========= ================================================ ================================================================
Run       Change                                           Result
========= ================================================ ================================================================
22        Every register that an SRAM data output drives   Global route stopped (GRT-0232): 34,489 tracks over, against
          alone (323) moved beside that pin, after the     24,884 in run 21. 1,975 nets had to cross into the column
          scan chains were stitched                        between lanes 1 and 3 over 1,647 tracks.
23        Run 22 with the tree's clock wires priced at     Stopped at the tree: the tree was the same to the picosecond
          1.30 ohm and 0.203 fF per um                     (latency 1.93 to 3.29 ns, 191 mm of wire). The router prices
                                                           clock trunks by their layers, not by these figures (EST-0326).
24        The registers moved ahead of the chains and the  Global route 26,596 tracks over, then 37,632 after the
          reset trees, which are laid out by location      global-route repair, and stopped (GRT-0232).
25        Run 24, with the tree's estimates foretelling    The tree took 148 mm of wire (191 mm before). Global route
          the extraction by the kit's rules                passed (28,358 over), but the detailed route left 570
                                                           markers, the repair stage 508, and 27 nets broke the antenna
                                                           rule. Routed skew by the flow's own extraction: 1.405 ns.
26        Run 25, moving only registers over 80 um from    107 registers moved. Routed with 11 markers, but the routed
          their pins                                       tree read 1.815 ns of skew (latest 4.184 ns), and the repair
                                                           left setup -2.465 ns and hold -0.445 ns, against -1.011 and
                                                           +0.126 ns in run 21. Stopped. The router's own routed tree
                                                           repair on this layout undid its only round.
27        Run 26 without the rules                         Global route 27,549 over, then 42,785 after repair; stopped.
28        Run 21's flow with a delay cell placed at each   The tree stage read 0.351 ns of skew and the route left no
          lane's scan joint and 12% of each load limit     marker, but the routed repair's hold padding failed
          kept in hand in the routed repair                (-0.320 ns at fast, 2,151 hold buffers) and its route left
                                                           2,380 markers. Routed skew: 1.036 ns.
29        Run 28 with at most 300 um between two cells of  The tree stage read an insertion of 4.42 ns (2.97 in run
          the tree                                         28). Stopped.
30        Run 28 with the trunk's double width and         303 nets took the rule. Global route had the fewest tracks
          spacing on the tree's 303 nets that drive        over (20,665), but the repair left hold -0.063 ns at fast
          buffers alone                                    and 2,868 markers. Routed skew: 0.992 ns.
========= ================================================ ================================================================

Runs 22 to 27 placed the SRAM data registers at their pins. Every variant
either overflowed the column between the lanes, where the crossbar's nets
meet, or routed only with a tree whose estimate was further from its
routed delays. Runs 28 to 30 show that this layout does not hold a small
change: four delay cells at placement moved the tree and the routes enough
that the routed repair, which closed run 21, left hold misses and thousands
of markers. The two items are therefore fixed where they arise, after the
routed repair, in a stage of their own.

3. The trim stage
=================

``flow/chip/trim.tcl`` runs between the routed repair and the final views:

* it extracts the repaired layout, as the repair stage does;
* it puts a ``sg13g2_dlygate4sd3_1`` ahead of each lane's scan-out lockup
  latch;
* it repairs load limits with 12% of each limit in hand, the share by which
  sign-off's slow extraction exceeds the kit's rules;
* it places only the new and resized cells and routes only the nets that
  they touch; nets of markers that stay are routed again, up to three times.

The release build repeats run 21 exactly up to the routed repair: its
floorplan, placement, tree, routed and repaired DEF files are equal to run
21's. The stage was therefore tried on run 21's repaired layout, outside the
flow's build, and judged by sign-off's slack and electrical checks alone:

========= ================================================ ================================================================
Run       Trim stage tried                                 Result
========= ================================================ ================================================================
31        Delay cells, 12% of each load limit in hand      The flow read fast hold -0.032 ns before the delay cells and
                                                           +0.020 ns after; 70 cells changed, 44 nets routed again, one
                                                           short left and routed again (0 markers). Sign-off: hold
                                                           +0.005 ns, every load within its limit; one pin over its
                                                           slew limit, rebuffer12814/A at 2.578 ns against 2.507 ns
                                                           at slow, in both modes.
32        Run 31 with 12% of each slew limit in hand       13 slew repairs, 88 nets routed again; 27 markers, then 4,
                                                           3 and 3 over the rounds. The flow reads that pin at 1.07 ns,
                                                           so the margin could not reach it.
33        Run 32 with hold padded again after the load     Fast hold +0.021 ns in the flow, 1,161 cells changed, 0
          repair                                           markers. Sign-off: hold +0.008 ns, but five SRAM inputs
                                                           behind the new hold buffers over their slew limits, the
                                                           worst bank2 A_DIN[23] at 1.04 ns against 0.595 ns.
34        Run 32 with the kit's via resistance in the      The flow's reading of net25497 rose toward sign-off's, but
          flow's extraction                                hold read -0.172 ns at fast before any change and -0.264 ns
                                                           after the load repair. Stopped.
35        Run 31 with a repeater halfway between the pins  48 nets took one; the route left 410 markers. Stopped.
          of every one-load net over 2,000 um
36        The same over 2,800 um, with up to five rounds   5 nets, net25497 among them; the route left 33 markers, 7
          for the markers                                  after one round and none after two. Sign-off: every slack
                                                           and electrical item passes, hold +0.005 ns at fast.
========= ================================================ ================================================================

Why sign-off reads that pin so much slower: net25497 runs 3.3 mm between
pins 560 um apart, round the crowded channels, through many vias. Sign-off
extracts it at 4,322 ohm and 0.58 pF; the flow's extraction, which takes
every via as a short, at 1,738 ohm. The trim stage of run 31 adds 7% of
coupling to it, which takes sign-off's slew from under its limit in run 21
to 3% over. At sign-off's 1.3 ohm and 0.175 fF per um such a net's end slew
comes to about 2.5e-7 ns times the square of its length, 88% of the cells'
common 2.5 ns input limit near 2,970 um, so nets of one load routed over
2,800 um take a repeater halfway between their pins. The release takes run
36's stage.
