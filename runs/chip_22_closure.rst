.. ===========================================================================
.. chip_22_closure.rst
.. Runs 22 to 37: the last hold end, the SRAM output load, the tree and the release
.. ===========================================================================

=============================================================================
Runs 22 to 37: The Last Hold End, the SRAM Load, the Tree and the Release
=============================================================================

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
* it gives each net of one load routed over 2,800 um a repeater
  (``sg13g2_buf_4``) halfway between its pins (from run 36 on);
* it places only the new and resized cells and routes only the nets that
  they touch; nets of markers that stay are routed again, up to five times.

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

4. Release run (run 37)
=======================

Run 37 is ``make signoff`` in a clean clone of commit c584ef2, whose flow
equals that of 61a1acd, started with an empty build folder: synthesis, the
lane to its GDS and views, the lane's whole sign-off, the chip from the
floorplan to its GDS, the chip's whole sign-off and then the project's own
checks. The chip's record row came from a second whole sign-off of the same
build, run with ``--record`` in a clone whose ``signoff/pending`` had the
record row taken out; it wrote the chip's rows of ``runs/signoff.csv``.

The chip stages gave the same counts as runs 21 and 36: the routed repair
left one marker, the trim stage changed 75 cells (four delay cells, the
load repair and five repeaters), routed 44 nets again, then 45 and 12 nets
of markers, and left none.

==================== ========================================== ==========================================
Item                 Run 21                                     Run 37
==================== ========================================== ==========================================
Lane sign-off        SIGNOFF PASS                               SIGNOFF PASS (27 checks)
Chip sign-off        SIGNOFF FAIL (hold, load)                  SIGNOFF OPEN: 29 checks pass, only the
                                                                record row open
Hold, fast           -0.036 ns                                  +0.005 ns (u_refine.u_comb.tmp[1] to
                                                                u_timebase.tb_since_pps[28], scan data pin)
Hold, slow           +0.165 ns                                  +0.163 ns
Setup and recovery   met, recovery +0.634 ns                    met (latches borrow to 0), recovery
                                                                +0.634 ns, result bus +1.141 ns
Loads, slews, fanout bank4 A_DOUT[27] 65.42 fF over 64 fF       0 pins over at every corner and mode
Flat timing (own)    hold -0.052 ns at fast                     passes: hold +0.005 ns at fast, both modes
Clock tree (own)     insertion 3.711 ns, skew 1.188 ns          insertion 3.786 ns, skew 1.265 ns at
                                                                slow (0.723 ns at fast); res_ram leads by
                                                                up to 0.961 ns
Bank slack (own)     least +0.125 ns                            least +0.069 ns (bank 7 request hold, fast)
Power, drop          95.8 mW, 0.525%                            95.8 mW, 0.525% (0.544% with the lane)
DRC, LVS             0 markers, clean                           0 markers, clean
==================== ========================================== ==========================================

The tree's figures moved by 0.075 ns of insertion and 0.077 ns of skew from
run 21, with no change to the tree's cells (their DEF entries are equal
before and after the trim stage). The trim stage routed 23 of the tree's
1,160 nets again, among them ``clknet_3_1__f_clock_trunk_5_out`` in the
upper tree, since they touched a marker or a moved cell, and its new wires
lie beside others in the crowded channels. The clock tree is the one target
that stays open (``signoff/pending``): the attempts of runs 15, 18, 19 and 21
(``runs/chip_17_closure.rst``) and 25, 26, 29 and 30 (section 2) each
missed it, and their cause, the routed branches to the far bank ports and
the lane pins running about 0.9 ns over the tree's estimate, stands.

The verdict lines of the release run (``make signoff``) and of the record
run, as they printed:

.. code-block:: text

   SIGNOFF PASS lane: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, goals, faults
   OPEN  record       0 of 1 items passed, 0 s
   SIGNOFF OPEN chip (not signed off): 29 passed; open: record; not applicable: lock, frozen, rebuilt, faults
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS chip: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

and the project's own checks of the release run:

.. code-block:: text

   scan: PASS: 1 chain of 1058 flops shifts through, 1058 scan flops in all
   scan: PASS: 4 chains of 1933, 1933, 1934, 1933 flops shift through, 7733 scan flops in all
   xprop: PASS: 7 control outputs known over 400 core cycles after reset
   utilization: PASS: 52.85% against 53% +- 1
   flat_timing: PASS func slow_1p08V_125C, hold 0.163 ns, ... recovery 0.634 ns, removal 1.023 ns, setup 3.454 ns
   flat_timing: PASS func fast_1p32V_m40C, hold 0.005 ns, ... recovery 2.927 ns, removal 0.325 ns, setup 5.318 ns
   flat_timing: PASS shift slow_1p08V_125C, hold 0.163 ns, latch setup 0.000 ns, setup 7.977 ns
   flat_timing: PASS shift fast_1p32V_m40C, hold 0.005 ns, latch setup 0.000 ns, setup 8.586 ns
   clock_tree: FAIL core_clk slow_1p08V_125C, insertion 3.786 ns (limit 3.5), skew 1.265 ns (limit 0.6), 3 of 10 SRAMs outside their lag window (least lag -0.961 ns at u_core.u_res_ram.u_mem)
   clock_tree: FAIL core_clk fast_1p32V_m40C, insertion 1.800 ns (limit 3.5), skew 0.723 ns (limit 0.6), 1 of 10 SRAMs outside their lag window (least lag -0.529 ns at u_core.u_res_ram.u_mem)
   bank_slack: PASS func, 8 banks, 0 of 48 entries negative, worst 0.069 ns (request hold, fast) at u_core.u_bank7
   shift_clocks: PASS shift, 0 of 7743 flops and latches not clocked by core_clk alone, 0 flops without scan (7733 flops, 10 latches)
   em_check: PASS VDD VSS, 0 of 86109 segments over their limit, worst 0.051 of the limit on Metal1
   em_check: PASS VDD VSS, 0 of 504398 segments over their limit, worst 0.349 of the limit on Metal1
   ir_split: PASS 0.544 % of 3.000 % (chip 0.525 of 2.500, lane 0.019 of 0.500)

The lane proofs (``tb/formal``) passed and their planted faults failed.
Both clones stood in folders without the shared lock beside them, so the
lock check had nothing to compare (N/A); ``signoff lock`` was run on its
own in the working checkout, and section 5 compares it.

5. Confirming sign-off at 95c09fb
=================================

Once the chip's rows were committed, the chip's whole sign-off ran once more
on the build of run 37, in a clean clone of 95c09fb with the shared lock
beside it, so that the record and the lock were compared:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS chip: 31 passed; not applicable: frozen, rebuilt, faults

``make handoff`` on the same build then wrote and checked every hand-off
view (``doc/integration.rst``, section 6) and ended with exit 0; its own
timing read of the chip gave hold +0.165 ns at slow and +0.012 ns at fast.

