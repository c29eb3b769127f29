.. ===========================================================================
.. chip_42_balance.rst
.. Runs 42 and 43: the balanced clock tree in the chain, and release 1.2
.. ===========================================================================

==========================================================================
Runs 42 and 43: The Balanced Clock Tree in the Chain, and Release 1.2
==========================================================================

1. Starting point
=================

Run 41 (``runs/chip_38_skew.rst``) balanced the routed core clock tree on
its own extraction and met the clock-tree limits on sign-off's parasitics,
with 0.015 ns of skew in hand, in a timing-only trial. Its layout had three
router shorts and one antenna violation, so the chain still finished from
the trim stage, and release 1.1 (run 37) failed the own clock-tree check
at 3.786 ns of insertion and 1.265 ns of skew. This record covers the steps
that put the balance stage into the chain, and the runs that judged it.

2. Causes and changes
=====================

The changes are in commit 531d9ba, which every run below used.

Shorts
------

The three shorts of run 41 lay at two places: x = 1620 um, y = 1061 um, which
is 1.4 um west of and 0.5 um below lane 3's south-west corner (1621.44,
1062.18), and x = 2247 um, y = 1792 um, which is 1 um east of and 0.8 um
above lane 2's north-east corner (2245.92, 1791.72). No new or moved tree
cell stood within 8 um of either. Each corner is where the channel between
the lanes and a bank row meets the channel beside the lanes, and the stage's
incremental global routes already overflowed their gcell edges there by
1,413 tracks (GRT-1276). The marker rounds took out only the two nets of
each short and routed them again from their old guides. Five such rounds
went from 32 markers to 3, at 10 to 19 minutes each, without clearing them.
The two nets had no room among the wires that stayed in the same gcells.

``close_route`` (``flow/chip/routed.tcl``) now takes out each marker's own
nets and every signal net whose route guides cover the marker. Clock nets
are left alone, since their wires are the tree's delays. The router then
lays them out again together. On run 41's markers that gives 90 nets, and
8 clock nets there stay.

Antennas
--------

Run 41's stage repaired antennas after its detailed route, and the marker
rounds then routed ``net25112`` again, so finish found it over the rule. The
stage now repairs antennas on the changed nets' global routes, ahead of
their detailed route, as eco and trim do. ``close_route`` checks the
finished wires (``check_antennas``). A net over the rule loses its wires,
and is repaired on its global route before it is routed again. The router
and antenna checks stand after the last round.

Margin
------

The stage's window moves from 2.90-3.30 ns to 2.90-3.25 ns, with up to four
rounds in place of three. The derivation is in the specification, section
14.2.

Routed stages' code
-------------------

eco, trim and skew source ``flow/chip/routed.tcl``:

* ``extract_routed``: extraction, the port nets dropped, ``read_spef``;
* ``snapshot_masters``, ``place_changed``, ``reroute_changed`` and
  ``route_changed``: the placement and routing of changed cells and nets;
* ``close_route``: the marker and antenna rounds;
* ``closing_checks``: placement, views and unconstrained ends, and the
  stage's record.

eco gained the closing rounds, which it did not have. ``place.tcl`` moves a reset root's loads back
before it removes the placer's buffers, leaves first, so that their output
nets are removed with them. ``route.tcl`` no longer adds the shift scenes,
since its one repair (slew, load and fanout) does not depend on the mode.
``finish.tcl`` reads the skew stage's database.

3. Runs
=======

=== ================================================ =====================================================
Run Change                                           Result
=== ================================================ =====================================================
42  Trial: the skew stage of 531d9ba on run 37's     Stage: 0 markers, 0 antenna violations. Whole chip
    trim database, then finish, GDS and a whole      sign-off: every group passes but lvs and levels,
    chip sign-off in a copy of the build             which found no lane sign-off run in the copy, and
                                                     record. Clock tree on sign-off's parasitics: 3.347 ns
                                                     and 0.528 ns at slow, every SRAM inside
43  ``make signoff`` from a clean checkout of        Every own check passes, the clock tree at 3.281 ns
    531d9ba, build folder empty                      and 0.445 ns. Sign-off fails: lvs at both levels
                                                     (the layout tool crashed, run without HOME),
                                                     electrical at the chip (scan-enable slew), levels
                                                     and record. See section 5
44  ``make signoff`` from a clean checkout of        see section 6
    45aff28, build folder empty, with the release
    bars and the record
=== ================================================ =====================================================

4. Run 42
=========

A copy of run 37's build took the skew stage of commit 531d9ba on its trim
database (stage started by hand with the chain's settings), then the
finish stage, the GDS with fill, and a whole chip sign-off
(``signoff run -j 4 signoff/chip.toml``). The stage's rounds (arrivals at
slow with the 1.05 late derate, lanes with their own tree):

.. code-block:: text

   skew: routed: earliest 2.575 ns at u_core.u_lane2/core_clk, latest 3.763 ns at u_core.u_xbar.u_port7.sram_addr[0]$_DFF_PN0_/CLK, spread 1.188 ns, 1158 of 3004 sinks early and 342 late
   skew: round 1: earliest 2.836 ns at u_core.u_bank3.u_mem/A_CLK, latest 3.410 ns at u_core.u_xbar.u_port6.sram_wdata[4]$_DFF_PN0_/CLK, spread 0.574 ns, 43 of 3004 sinks early and 133 late
   skew: round 2: earliest 2.797 ns at u_core.u_xbar.u_port5.data[9]$_DFF_PN0_/CLK, latest 3.299 ns at u_core.u_ingress.u_events.ev_channel[3]$_DFFE_PN0P_/CLK, spread 0.502 ns, 46 of 3004 sinks early and 55 late
   skew: round 3: earliest 2.907 ns at u_core.u_xbar.u_port1.sram_addr[5]$_DFF_PN0_/CLK, latest 3.319 ns at u_core.u_ingress.u_events.ev_channel[3]$_DFFE_PN0P_/CLK, spread 0.411 ns, 0 of 3004 sinks early and 10 late
   skew: round 4: earliest 2.907 ns at u_core.u_xbar.u_port1.sram_addr[5]$_DFF_PN0_/CLK, latest 3.319 ns at u_core.u_ingress.u_events.ev_channel[3]$_DFFE_PN0P_/CLK, spread 0.412 ns, 0 of 3004 sinks early and 4 late
   skew: 7 tree cells without a load removed
   skew: repaired: fast, setup -0.000 ns, hold +0.044 ns
   skew: repaired: shift_fast, setup -0.000 ns, hold +0.022 ns
   skew: closing round 1, 35 markers and 13 antenna violations, 222 nets routed again
   skew: closing round 2, 1 markers and 12 antenna violations, 46 nets routed again
   skew: 0 router markers and 0 antenna violations left for the decks

Hold repair after the balance added 1,917 buffers and resized 521 cells
(shift mode at slow read -0.752 ns before it). The stage took about 45
minutes: four rounds of 5 to 6 minutes, then 7 minutes for the last route
and 8 for the two closing rounds. The finish stage's antenna check found 0
nets.

The chip sign-off of the copy passed every group but three. ``lvs`` and
``levels`` found no lane sign-off run beside the copy: "nothing shows that
this macro is clean". The copy held the lane's build but not its sign-off
folder. ``record`` failed on figures that this layout changes: cell area
5.4055e+05 um2 against 5.2196e+05, and power 64.8 mW against 95.8. DRC
passed with 0 markers, and antenna, equivalence, gate simulation and slack
passed, with hold +0.005104 ns. The own clock-tree check on that run's
parasitics, with the lane's sign-off parasitics of run 37:

.. code-block:: text

   clock_tree: PASS core_clk slow_1p08V_125C, insertion 3.347 ns (limit 3.5), skew 0.528 ns (limit 0.6), 0 of 10 SRAMs outside their lag window (least lag -0.266 ns at u_core.u_bank7.u_mem)
   clock_tree: PASS core_clk fast_1p32V_m40C, insertion 1.591 ns (limit 3.5), skew 0.429 ns (limit 0.6), 0 of 10 SRAMs outside their lag window (least lag -0.223 ns at u_core.u_res_ram.u_mem)

Against the stage's last reading (3.319 ns and 0.420 ns) sign-off's
extraction put the latest sink 0.8% later and the spread 26% wider. The
specification (section 14.2) allowed for 19%. The margin is still met: 0.153 ns of
insertion, 0.072 ns of skew and 0.234 ns of SRAM lag in hand.

5. Run 43
=========

``make signoff`` ran in a clean clone of commit 531d9ba with an empty build
folder, started with HOME unset, on 4 threads (22:23 to 01:37, 3 h 13 min). The
chain ran from synthesis to GDS through the new skew stage, then each
level's whole sign-off and the own checks.

The skew stage (arrivals at slow with the 1.05 late derate):

.. code-block:: text

   skew: routed: earliest 2.580 ns at u_core.u_lane2/core_clk, latest 3.961 ns at u_core.u_xbar.u_port5.sram_addr[6]$_DFF_PN0_/CLK, spread 1.381 ns, 1304 of 3004 sinks early and 779 late
   skew: round 1: earliest 2.639 ns at u_core.u_xbar.g_request[3].wr_row[9]$_DFF_PN0_/CLK, latest 3.501 ns at u_core.u_ingress.u_events.ev_time_mid[12]$_DFF_PN0_/CLK, spread 0.862 ns, 273 of 3004 sinks early and 146 late
   skew: round 2: earliest 2.909 ns at u_core.u_xbar.u_port3.data[30]$_DFF_PN0_/CLK, latest 3.330 ns at u_core.u_ingress.u_events.ev_time_mid[12]$_DFF_PN0_/CLK, spread 0.421 ns, 0 of 3004 sinks early and 53 late
   skew: round 3: earliest 2.854 ns at u_core.u_xbar.u_port1.sram_wdata[30]$_DFF_PN0_/CLK, latest 3.330 ns at u_core.u_ingress.u_events.ev_time_mid[12]$_DFF_PN0_/CLK, spread 0.477 ns, 24 of 3004 sinks early and 8 late
   skew: round 4: earliest 2.906 ns at u_core.u_xbar.u_port3.data[30]$_DFF_PN0_/CLK, latest 3.330 ns at u_core.u_ingress.u_events.ev_time_mid[12]$_DFF_PN0_/CLK, spread 0.425 ns, 0 of 3004 sinks early and 8 late
   skew: 6 tree cells without a load removed
   skew: repaired: fast, setup -0.000 ns, hold +0.052 ns
   skew: repaired: shift_fast, setup -0.000 ns, hold +0.010 ns
   skew: closing round 1, 53 markers and 17 antenna violations, 323 nets routed again
   skew: closing round 2, 9 markers and 10 antenna violations, 141 nets routed again
   skew: 0 router markers and 0 antenna violations left for the decks

The stage took 64 minutes. Its hold repair added 2,604 buffers and resized
657 cells. The eco stage had left hold at -0.495 ns (``u_bank4`` ``A_DIN[29]``,
RSZ-0064, after 1,701 buffers), where run 37's eco stage had reached
+0.126 ns. Its routed hold read -0.854 ns against run 37's -0.377 ns, and
the tree stage's layout differed from run 37's. The trim stage left -0.436 ns.
The skew stage's repair covers both: every scene ended with hold in
hand. The eco stage took a closing round, for 107 markers and 9 antenna
violations, which ended with none.

Own checks on the sign-off parasitics, all passing:

.. code-block:: text

   clock_tree: PASS core_clk slow_1p08V_125C, insertion 3.281 ns (limit 3.5), skew 0.445 ns (limit 0.6), 0 of 10 SRAMs outside their lag window (least lag -0.237 ns at u_core.u_res_ram.u_mem)
   clock_tree: PASS core_clk fast_1p32V_m40C, insertion 1.541 ns (limit 3.5), skew 0.335 ns (limit 0.6), 0 of 10 SRAMs outside their lag window (least lag -0.141 ns at u_core.u_bank6.u_mem)
   flat_timing: PASS func slow_1p08V_125C, hold 0.293 ns, latch setup 0.000 ns, output hold 18.006 ns, output setup 1.131 ns, recovery 0.510 ns, removal 1.028 ns, setup 3.405 ns
   flat_timing: PASS func fast_1p32V_m40C, hold 0.086 ns, latch setup 0.000 ns, output hold 17.409 ns, output setup 2.260 ns, recovery 3.069 ns, removal 0.355 ns, setup 5.344 ns
   flat_timing: PASS shift slow_1p08V_125C, hold 0.293 ns, latch setup 0.000 ns, setup 8.848 ns
   flat_timing: PASS shift fast_1p32V_m40C, hold 0.078 ns, latch setup 0.000 ns, setup 8.938 ns
   bank_slack: PASS func, 8 banks, 0 of 48 entries negative, worst 0.144 ns (request hold, fast) at u_core.u_bank0
   shift_clocks: PASS shift, 0 of 7743 flops and latches not clocked by core_clk alone, 0 flops without scan (7733 flops, 10 latches)
   ir_split: PASS 0.622 % of 3.000 % (chip 0.603 of 2.500, lane 0.019 of 0.500)
   status_pins: PASS 7 ports
   scan: PASS: 4 chains of 1933, 1933, 1934, 1933 flops shift through, 7733 scan flops in all

Sign-off failed at both levels:

.. code-block:: text

   ERROR lvs          21 of 22 items passed, 972 s
           error run: magic exited with -11: Switching to BOX tool.; see .../build/signoff/chip/lvs/extract.log
   FAIL  electrical   15 of 19 items passed, 775 s
           fail slew/func/slow_1p08V_125C: 25 pins over; worst u_core.u_ingress.u_events.ing_data[25]$_DFF_PN0_/SCE 4.258 ns (at most 2.507), u_core.u_timebase.tb_since_pps[4]$_DFF_PN0_/SCE 3.439 ns (at most 2.507)
   FAIL  levels       0 of 1 items passed, 0 s
           fail swell_lane: build/signoff/lane/report.json says FAIL
   FAIL  record       19 of 21 items passed, 0 s
           fail cell_area_um2: 5.3863e+05, recorded as 5.2196e+05 (within 1.04e+04)
           fail excepted_endpoints: 352, recorded as 356 (within 0.02)
   SIGNOFF FAIL chip (not signed off): 27 passed; failed: lvs, electrical, levels, record; not applicable: frozen, rebuilt, faults

The causes:

* ``lvs``, at the lane and the chip: the layout extractor crashes (signal 11)
  when HOME is unset; the run had been started with ``env -u HOME``. With
  HOME set to an empty folder it starts. ``levels`` failed because the lane's run failed.
* ``electrical``: ``route.tcl`` of 531d9ba no longer added the shift scenes.
  scan_en is held constant in function mode, so only the shift scenes give
  the scan-enable nets a slew to repair. ``net171`` (``rebuffer171``, a
  ``buf_1``, and seven SCE pins over 2.7 mm of wire) was split by the route
  stage's design repair in run 37 (``load_slew24674``, ``load_slew24675``)
  and stayed whole here. Commit 45aff28 puts the scenes back.
* ``record``: the balanced layout has 3.2% more cell area (the balance and
  its hold buffers) and four fewer excepted endpoints; the row must be
  written again (``--record``).

Slack, hold (+0.077915 ns), DRC, antennas, equivalence, gate simulation,
drop and power passed.

6. Run 44
=========

``make signoff`` ran in a clean clone of commit 45aff28, which gives the
route stage its shift scenes again, with an empty build folder, HOME set to
an empty folder, on 4 threads, with the command line
``make signoff SIGNOFF="signoff run -j 4 --release --record"`` (01:45 to
03:10, 1 h 25 min for both levels from synthesis to GDS). The sign-off command refused that line at both levels ("CI and
releases compare figures with the record; write it in a run of your
own"), so the run built both levels to GDS and judged nothing. On that
build, each in a run of its own:

* the lane's whole sign-off with the release bars
  (``signoff run -j 4 --release signoff/lane.toml``): SIGNOFF PASS, 28
  checks, with the figures of run 37;
* the chip's groups whose figures the balanced layout moves, with
  ``--record`` (``--only placement,routing,parasitics,power,slack,constrained,exceptions``),
  which wrote the chip's rows of ``runs/signoff.csv``;
* then the chip's whole sign-off with the release bars
  (``signoff run -j 8 --release signoff/chip.toml``);
* the own checks (``make -k`` of ``OWN_CHECKS``), and ``make handoff``.

With its shift scenes back, the route stage's design repair again split the
scan-enable nets, and the eco stage's hold repair reached +0.037 ns at fast
(run 43: -0.495 ns). The trim stage left -0.046 ns at fast, which the
skew stage's repair covers. The skew stage took 11 minutes: each of its
routes left 0 markers, so no closing round ran.

.. code-block:: text

   skew: routed: earliest 2.592 ns at u_core.u_lane2/core_clk, latest 4.121 ns at u_core.u_ingress.u_events.ev_time_mid[12]$_DFF_PN0_/CLK, spread 1.529 ns, 1188 of 3004 sinks early and 572 late
   skew: round 1: earliest 2.614 ns at u_core.u_xbar.u_port3.data[30]$_DFF_PN0_/CLK, latest 3.631 ns at u_core.u_ingress.u_events.ev_time_mid[12]$_DFF_PN0_/CLK, spread 1.017 ns, 153 of 3004 sinks early and 271 late
   skew: round 2: earliest 2.847 ns at u_core.u_xbar.g_return[2].word[5]$_DFF_PN0_/CLK, latest 3.464 ns at u_core.u_ingress.u_events.ev_time_mid[12]$_DFF_PN0_/CLK, spread 0.616 ns, 63 of 3004 sinks early and 143 late
   skew: round 3: earliest 2.923 ns at u_core.u_ingress.u_events.cfg_addr[0]$_DFF_PN0_/CLK, latest 3.357 ns at u_core.u_ingress.u_events.ev_time_mid[12]$_DFF_PN0_/CLK, spread 0.433 ns, 0 of 3004 sinks early and 5 late
   skew: round 4 moves 1 branches and adds 0 buffers
   skew: round 4: earliest 2.798 ns at u_core.u_ingress.u_events.ev_time_mid[17]$_DFF_PN0_/CLK, latest 3.305 ns at u_core.u_ingress.u_events.ev_channel[3]$_DFFE_PN0P_/CLK, spread 0.507 ns, 24 of 3004 sinks early and 7 late
   skew: 8 tree cells without a load removed
   skew: repaired: fast, setup -0.000 ns, hold +0.044 ns
   skew: repaired: shift_fast, setup -0.000 ns, hold +0.004 ns
   skew: 0 router markers and 0 antenna violations left for the decks

A weakness that this run shows: the fourth round moved one branch
of ``u_ingress`` earlier, and its earliest sink fell 0.10 ns under the
window. The spread then rose from 0.433 ns to 0.507 ns. A move may take a
branch's earliest sink up to one delay step under the window, and the stage
keeps its last round, not its best. That is left as it is: the run still
keeps the margin of section 14.2, and a change would need another whole run.

Sign-off on run 44's build (excerpts; lane at 02:05, chip record run at
03:20, chip release run 03:28 to 04:11 on 8 cores):

.. code-block:: text

   SIGNOFF PASS lane: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
   N/A   record       13 figures were written to runs/signoff.csv, not compared
   PASS  electrical   19 of 19 items passed, 187 s
   PASS  slack        42 of 42 items passed, 202 s
   PASS  lvs          27 of 27 items passed, 1970 s
   PASS  drc          3 of 3 items passed, 2299 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS chip: 31 passed; not applicable: frozen, rebuilt, faults

Chip figures: hold +0.050739 ns at fast in both modes (+0.264 ns at slow),
cell area 538,953 um2, wire 4.18 m, power 96.4 mW, drop 0.518%, 0 DRC
markers. The own checks (``make -k`` of ``OWN_CHECKS``, exit 0):

.. code-block:: text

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
   scan: PASS: 4 chains of 1933, 1933, 1934, 1933 flops shift through, 7733 scan flops in all
   xprop: PASS: 7 control outputs known over 400 core cycles after reset
   status_pins: PASS 7 ports

Margin kept at slow on sign-off's parasitics: 0.226 ns of insertion, 0.080
ns of skew, 0.240 ns of SRAM lag (lags from -0.230 to +0.260 ns), against
the 0.15, 0.05 and 0.05 ns aimed at. The skew stage's last reading (3.295 ns
and 0.510 ns) came to 3.274 ns and 0.520 ns at sign-off, 2% more spread.
``make handoff`` wrote and checked every view from the same build (exit 0).

7. What stays open
==================

* A plain ``make signoff`` from an empty build at the commit that holds
  the new record row (d9e74ed and later) has not been run. Run 44's own
  command line was refused by the sign-off command, and its sign-off runs
  were made by hand on its build.
* The balance stage keeps its last round, not its best (section 6).
* The stage's gap to sign-off's spread varied from 2% (run 44) to 26%
  (run 42); the window of section 14.2 allows 19%.
* Item 3 of the plan (the tree's upper nets on Metal4 and Metal5, priced at
  their routed resistance) was not tried, since the margin was met without it.
* ``place.tcl`` still computes each reset root's leaves twice, and
  ``split_half`` still tells pins from instances by the handle's type
  string.


