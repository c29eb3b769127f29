.. ===========================================================================
.. chip_38_skew.rst
.. Runs 38 to 41: the core clock balanced on the routed tree
.. ===========================================================================

=============================================================
Runs 38 to 41: The Core Clock Balanced on the Routed Tree
=============================================================

1. Starting point
=================

Release run 37 (``runs/chip_22_closure.rst``, section 4) passed the whole
sign-off at both levels, and every own check but the clock tree's:

.. code-block:: text

   clock_tree: FAIL core_clk slow_1p08V_125C, insertion 3.786 ns (limit 3.5), skew 1.265 ns (limit 0.6), 3 of 10 SRAMs outside their lag window (least lag -0.961 ns at u_core.u_res_ram.u_mem)
   clock_tree: FAIL core_clk fast_1p32V_m40C, insertion 1.800 ns (limit 3.5), skew 0.723 ns (limit 0.6), 1 of 10 SRAMs outside their lag window (least lag -0.529 ns at u_core.u_res_ram.u_mem)

Every earlier attempt (runs 15, 18, 19, 21, 25, 26, 29 and 30) changed the
tree before routing and was judged on the builder's estimate, which read
0.34 ns of skew on run 37's layout. The routed tree spreads the registers
over 1.2 ns.

2. Cause
========

Each of the 7,232 core clock sinks of run 37 was traced from the pad, on
sign-off's slow parasitics, with the lanes flat, in the sessions of the
own check. The latest and earliest branches lie as follows.

================================== ========== ==============================================
Branch                             Arrival    Cause
================================== ========== ==============================================
``u_port7`` address gate and bank  3.45 to    ``clkbuf_leaf_41`` stands at x = 1603 um, 700 um
6 and 7 leaves                     3.79 ns    west of its loads and of its driver
                                              (x = 2297 um): the branch doubles back
Gated branches in ``u_ingress``,   3.29 to    four buffer levels below the gate, with 0.45 ns
``u_refine`` lane 2, ``u_port3``   3.61 ns    stages on nets that span their whole unit
Lane 1                             3.14 to    fed by a ``buf_8`` over 800 um, one level
                                   3.20 ns    deeper than the other lanes
Lanes 0 and 2                      2.53 to    fed two levels below the trunk's tap
                                   2.61 ns
``u_egress`` control, ``res_ram``  2.52 to    the shallow south branch
                                   2.57 ns
================================== ========== ==============================================

The flow's own extraction, with the kit's via resistance set on each cut
layer (``flow/scripts/cut_resistance.tcl``), read the same layout within
0.07 ns of sign-off's (insertion 3.763 ns, earliest 2.595 ns, with the
constraints' 1.05 late derate). On the same netlist, the own check with the
flow's extraction read 3.583 ns and 1.112 ns, against 3.786 ns and 1.265 ns
with sign-off's: sign-off's slow extraction puts the latest register 5.7%
later and the spread 14% wider. The tree can therefore be balanced on the
routed layout itself, with that much in hand.

3. Runs
=======

========= ================================================ ================================================================
Run       Change                                           Result
========= ================================================ ================================================================
38        The router's own repair of a standing tree,      No round kept. The router reads the core clock's skew as 1.90
          on run 37's routed layout after the trim stage,  to 2.13 ns by its own measure, which no round lowered
          two trials (judged by timing, and by skew alone) (CTS-0929), in 11 minutes each
39        One round of the balance below, on the same      Own check on the flow's extraction: insertion 3.178 ns, skew
          layout, without hold repair                      0.583 ns at slow, 0.427 ns at fast, every SRAM within its
                                                           window. Flat timing: hold -0.063 ns at fast (``u_alloc`` scan
                                                           data from ``u_refine`` lane 2), setup +3.579 ns
40        Hold repair and the last route of the stage on   Hold +0.058 ns at fast, but recovery -0.481 ns at slow:
          run 39's layout                                  design repair, reading the vias' resistance, strung dozens
                                                           of buffers along the datapath reset. It was taken out of
                                                           the stage
41        The balance stage (``make chip-skew``) on run    see section 5
          37's build
========= ================================================ ================================================================

Six starts of run 41's stage were stopped or failed, each with its fix in
the next:

* The timer's message that a moved cell's new net lacks its pin in the
  extracted parasitics stops the stage unless it is allowed
  (``CHIP_SKEW_ALLOW`` in ``tools/flow.mk``).
* An unbounded detailed route of a balance round had not converged after
  15 minutes, so the rounds now route for 300 s and leave their last
  markers to the stage's last route.
* A second round moved a branch onto a delay buffer's net, which held back
  lane 0 by 0.5 ns, so those nets take no branch.
* Aimed at the window's middle, the moves swung branches to and fro: the
  spread went from 1.188 ns to 0.775 and then 0.814 ns. The aim is now a
  quarter of the window inside its end, and a cell moves once at most.
* A second round then moved branches of 352 and 591 sinks, one of them onto
  a ``buf_4`` at the root of the south branch, and a gated branch onto its
  gate's own net 0.8 ns earlier than its aim: the spread rose from 0.762 to
  1.109 ns. Branches now hold at most 150 sinks, move only onto ``buf_8`` and
  ``buf_16`` nets, and never past the window's start.
* That start balanced the tree (section 5), but the finish stage stopped on
  three nets with routing guides and no wire (ANT-9311): a leaf buffer whose
  only load had moved away, and two chains of delay buffers that a later
  round had bypassed. The stage now removes such cells, eight of them, and
  routes the nets that fed them again before the hold repair.

4. The balance stage
====================

The stage ``skew`` (``flow/chip/skew.tcl``) starts from the trim stage's
database, and ``make chip-skew`` runs it. The finish stage still reads the
trim stage's database, so ``make signoff`` builds run 37's layout, until a
whole sign-off has judged the balanced one. The stage extracts the routed
layout with the vias' resistance, reads every core clock sink at slow (chip registers and SRAM pins at the pin, each
lane at its pin plus its own tree from the lane's timing view), and aims
them into a window of 2.90 to 3.30 ns as the flow reads them. Each round:

1. moves a branch whose sinks lie late onto a clock net within 500 um of
   it, driven by a ``buf_8`` or ``buf_16`` of the same gate and polarity,
   whose estimated arrival brings the latest sink a quarter of the window
   inside its end without taking the earliest out of it. The cell moved is
   the highest above the sink whose branch holds at most 150 sinks and can
   come that much earlier, and each cell moves once at most;
2. puts ``sg13g2_buf_2`` buffers (about 0.10 ns each at slow) at the input of
   the highest cells whose whole branch lies early, and at an early lane or
   SRAM pin alone, without pushing the branch's latest sink out of the window;
3. places the new cells beside the others, which stay, routes every changed
   net again for at most 300 s and extracts.

After three rounds, or once no sink lies outside, hold is repaired in both
modes at both corners, fill goes back in, and the changed nets are routed in
full, with up to five rounds on the markers that stay.

5. Run 41
=========

The stage's rounds, as it printed them (arrivals at slow with the 1.05 late
derate; lanes include their own tree):

.. code-block:: text

   skew: routed: earliest 2.575 ns at u_core.u_lane2/core_clk, latest 3.763 ns at u_core.u_xbar.u_port7.sram_addr[0]$_DFF_PN0_/CLK, spread 1.188 ns, 1158 of 3004 sinks early and 272 late
   skew: round 1: earliest 2.807 ns at u_core.u_bank3.u_mem/A_CLK, latest 3.389 ns at u_core.u_xbar.u_port7.sram_addr[0]$_DFF_PN0_/CLK, spread 0.581 ns, 20 of 3004 sinks early and 198 late
   skew: round 2: earliest 2.875 ns at u_core.u_xbar.u_port3.data[30]$_DFF_PN0_/CLK, latest 3.339 ns at u_core.u_xbar.u_port2.sram_wdata[23]$_DFF_PN0_/CLK, spread 0.465 ns, 31 of 3004 sinks early and 50 late
   skew: round 3: earliest 2.832 ns at u_core.u_egress.frame_record$_DFFE_PN0P_/CLK, latest 3.323 ns at u_core.u_ingress.u_events.ev_channel[3]$_DFFE_PN0P_/CLK, spread 0.491 ns, 34 of 3004 sinks early and 4 late
   skew: 8 tree cells without a load removed
   skew: repaired: fast, setup -0.000 ns, hold +0.003 ns
   skew: 3 router markers left for the decks

The own checks were run on the stage's database, extracted as the stage
extracts it (``write_verilog`` and ``extract_parasitics`` with the vias'
resistance, in a session of their own), with the lane's sign-off netlist and
parasitics. They are not the whole sign-off's parasitics.

==================== ================================= =================================
Check                Run 37 (sign-off parasitics)      Run 41 (flow's extraction)
==================== ================================= =================================
Clock tree, slow     insertion 3.786 ns, skew 1.265    insertion 3.200 ns, skew 0.492
                     ns, 3 SRAMs outside               ns, every SRAM inside (least lag
                                                       -0.371 ns, res_ram)
Clock tree, fast     insertion 1.800 ns, skew 0.723    insertion 1.667 ns, skew 0.460
                     ns, res_ram outside               ns, every SRAM inside
Flat timing, slow    hold +0.163, recovery +0.634,     hold +0.131, recovery +1.037,
                     setup +3.454 ns                   setup +3.571 ns
Flat timing, fast    hold +0.005 ns                    hold +0.004 ns
Router markers       0                                 3 shorts on Metal2 and Metal3
==================== ================================= =================================

On run 37's own layout the flow's extraction read the latest register 5.7%
and the spread 14% under sign-off's, which would put run 41 at about 3.38 ns
and 0.56 ns at slow: inside the limits, with 0.04 ns of skew in hand.

A trial copy of the build, with the finish stage reading the balanced
database, then ran sign-off's timing groups alone (``--only timing``), and
the own clock-tree check on the parasitics that they extracted:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 186 s
   PASS  electrical   19 of 19 items passed, 191 s
   PASS  clocks       16 of 16 items passed, 256 s
   figures: period_ns=9.708 setup_slack_ns=0 hold_slack_ns=0.00509 timed_endpoints=19237 exceptions=17 excepted_endpoints=356 max_delays_ns=9 multicycles=3
   SIGNOFF PARTIAL chip (not signed off): 8 passed; not run: lock, design, bench, coverage, mutants, gatesim, ...
   clock_tree: PASS core_clk slow_1p08V_125C, insertion 3.341 ns (limit 3.5), skew 0.585 ns (limit 0.6), 0 of 10 SRAMs outside their lag window (least lag -0.420 ns at u_core.u_res_ram.u_mem)
   clock_tree: PASS core_clk fast_1p32V_m40C, insertion 1.585 ns (limit 3.5), skew 0.405 ns (limit 0.6), 0 of 10 SRAMs outside their lag window (least lag -0.243 ns at u_core.u_res_ram.u_mem)

On sign-off's extraction the balanced tree thus meets the clock-tree limits,
with 0.015 ns of skew in hand at slow, against the 0.04 ns that the ratios of
run 37 foretold. The finish stage of that copy failed its antenna check on
one net (``net25112``, among the nets that the marker rounds routed again
after the stage's antenna repair), and the copy's GDS, DRC, LVS and the
other groups were not run.

What stays open, and why the chain does not take the stage yet:

* The stage's last route left three shorts between signal nets (``net9467``
  and ``net13281`` on Metal2, and ``net25112`` and
  ``trim_repeater_3_net29901`` on Metal3, both near x = 1620 um,
  y = 1061 um, beside a moved tree buffer; ``net9960`` and ``net24736`` on
  Metal2 at x = 2247 um, y = 1792 um). Five rounds of rerouting the
  markers' nets went from 32 to 33, 20, 24, 10 and 3.
* One antenna violation (``net25112``), since the marker rounds follow the
  stage's antenna repair; the stage needs the repair after them, as the
  flow's other routed stages do.
* No whole sign-off has judged the balanced layout: it takes an hour, and
  the stage's last start ended too late for it in this session. Only the
  timing groups above ran, on a trial copy.
* The skew on sign-off's extraction, 0.585 ns, leaves 0.015 ns; a narrower
  window (or the stage's figures read with sign-off's extraction ratios)
  would give more.
* Hold at fast is +0.004 ns on the flow's extraction, as thin as run 37's
  +0.005 ns at sign-off.
