.. ===========================================================================
.. chip_17_closure.rst
.. Runs 17 to 21: closing the chip's run-15 violation classes
.. ===========================================================================

=================================================
Runs 17 to 21: Closing the Chip's Failing Classes
=================================================

1. Starting point
=================

Chip run 15 (``runs/chip_14_signoff.rst``) failed sign-off on these classes,
each read at its cause before any change:

=================== ====================================== =====================================================
Class               Run 15                                 Cause found
=================== ====================================== =====================================================
bank return setup   -0.092 ns, bank7 A_DOUT[4]             bank7's clock 1.08 ns after its data register
                                                           (3.78 against 2.70 ns), and A_DOUT driving 59 fF
recovery            -0.117 ns, u_dp_sync to u_port2        the route stage's repair had strung the datapath
                                                           reset through 60 buffers
hold, function      -0.014 to -0.021 ns                    one scan path, repaired to 0 with no margin
hold, shift         -0.153 ns at slow                      hold repaired in function mode only
clock slew          164 ps at typical                      a leaf at ``u_refine.est_en``
electrical          535.6 fF on lane3 wr_data[16]          the lane pin drove a 1.5 mm net to its crossbar
                                                           register, which no repair had buffered
fill                36 windows under 25%                   the lane's GDS carried 5 to 11% of Metal2 to
                                                           Metal5 and no fill
crossings           rst_n through the reset bypass          the bypass was synthesized as an a21o
equivalence         4 lane scan_in pins                    lockup latches stood in front of the lanes
=================== ====================================== =====================================================

2. Fixes
========

* RTL (83436d0): the reset synchronizers' test bypass is an instance of the
  kit's mux cell (``rtl/test_mux.sv``), citing the crossings report.
* Lane (run 16, ``runs/lane_16_fill.rst``): the lane fills its own Metal2 to
  Metal5, and its timing views take the kit's via resistance.
* Scan: each chain runs from its scan_in pad straight into lane k, and from
  the lane's scan_out through a lockup latch and a quarter of the chip's
  flops to its scan_out pad.
* Resets: every reset net of over 200 registers is rebuilt after placement
  as a planned tree (the datapath reset reaches 2,610 loads through 585
  buffers).
* Lane outputs: each drives a buffer at its pin (452 buffers).
* SRAM clocks: each SRAM clock pin has a buffer of its own beside the pin,
  fed from the parent of its data registers' leaf, within the window of
  -0.5 to +0.5 ns that the specification (section 14.1) derives.
* Modes: behind the tree, shift mode is timed as scenes of its own, so hold
  is repaired in both modes; scan_en is held in function mode.
* Routed repair: a new stage (``flow/chip/eco.tcl``) repairs limits, setup
  and hold on extracted parasitics of the routed layout, sizes up slow clock
  leaves, repairs antennas on the rerouted wires and routes the changed
  nets.

3. Runs
=======

Run 17 routed the chip with the first five fixes and no repair after
routing. Sign-off's slack, electrical and clocks checks (``--only``) gave
setup -0.078 ns (datapath reset into lane3's reset pin), removal -0.061 ns,
and hold -0.73 ns on 114 scan-input ends behind clock gates, with eight
slew misses and clock slews of 225 ps at typical. The bank return paths and
recovery met. The global route priced the clock leaves at up to 0.8 ns, so
repairs made on it padded 1,800 hold ends and overflowed the band; timing
repair moved to the routed layout.

Run 18 aimed the tree at 0.15 ns of slew. Global routing was left 25,000
tracks over and the detailed route 602 markers, so the aim went back to
0.20 ns.

Run 19 added the routed repair. Sign-off's slack, electrical and clocks
checks read setup and recovery met at every corner, hold -0.054 ns at slow
(one end) and -0.104 ns at fast (124 scan-input ends), eight slew misses
behind hold buffers (bank2 ``A_ADDR[2]`` 0.997 ns against 0.595), four
clock pins at up to 268 ps at typical, 93 nets over the antenna rule and 54
router markers. Antennas and limits are now repaired again after the hold
buffers. A hold margin of 0.10 ns (run 20) took 1,155 buffers and the
router's setup reading from -1.9 to -5.5 ns, so it stays at 0.05 ns.

=================== ============ ============ ============
Figure              Run 15       Run 17       Run 19
=================== ============ ============ ============
setup, slow         -0.092       -0.078       met
recovery, slow      -0.117       met          met
removal, fast       met          -0.061       met
hold, slow          -0.014       -0.732       -0.054
hold, fast          -0.021       -0.432       -0.104
clock slew, typ     164 ps       226 ps       268 ps
lane pin load       535.6 fF     met          met
=================== ============ ============ ============

4. Release run (run 21)
=======================

Run 21 is the release run, in a clean clone with build/ empty. It started
at 8b02963 with ``make signoff``; the lane was built and signed off there
(SIGNOFF PASS, and PASS again with ``--release``). Before the chip's stages
read them, the repair stage's script and settings were brought to
8f5cb3e-237faf8, whose changes touch the repair stage alone. The chip's
typical bond-pad view, which the chip target did not build (fixed in
d11c103), was made by hand. The first netlist then failed sign-off's
workload simulation: the estimate store and result queue had taken their
clocks from behind their data registers' clock gates. With that fixed
(17536aa), ``make signoff-chip`` rebuilt the chip from the clock tree on,
and the own checks and ``make handoff`` followed. The lane's inputs are the
same at every one of these commits.

::

    SIGNOFF FAIL chip (not signed off): 27 passed; failed: clocks, electrical;
    open: slack, record
    fail hold/func/fast_1p32V_m40C: -0.036098 ns, u_core.u_lane3/scan_out to
    u_core.u_lane3_scan_out_lockup/D; 1 of 7831 endpoints miss
    fail capacitance/func/slow_1p08V_125C: u_core.u_bank4.u_mem/A_DOUT[27]
    65.42 fF (at most 64)
    fail pending/slew/*: nothing fails under the pending row
    chip:clocks:slew/*: remove the row

The clocks check and one electrical item failed only on pending rows that
no longer fail (clock slew and signal slew, both met), which are now gone.
DRC, LVS, equivalence, crossings, gate simulation, mutants, drop and levels
pass. Setup and recovery meet at every corner in both modes; hold misses on
one end at the fast corner.

====================== ============ ============ =====================
Figure                 Run 15       Run 21       Limit
====================== ============ ============ =====================
setup/recovery, slow   -0.117 ns    met          0
hold, fast             -0.021 ns    -0.036 ns    0
hold, shift, slow      -0.153 ns    +0.165 ns    0
clock slew, typical    164 ps       met          150 ps
SRAM output load       met          65.42 fF     64 fF
DRC markers            36           0            0
power, workload        64.7 mW      95.8 mW      --
drop, chip             0.41%        0.525%       2.5%
clock insertion, slow  3.74 ns      3.711 ns     3.5 ns (own check)
clock skew, slow       1.126 ns     1.188 ns     0.6 ns (own check)
====================== ============ ============ =====================

The own checks pass on run 21 but for flat timing (the same hold end,
-0.052 ns with the lanes flat) and the clock tree: the routed branches to
the far bank ports arrive about 0.9 ns after the tree's estimate at the
clock tree stage, so skew and insertion stay over their limits, and the
result queue's SRAM clock leads its ports by up to 0.927 ns. Three attempts
at the tree are recorded (runs 15, 18 and 19, with the routed repair of
run 21); the next one is an own trunk of taps into each bank row, built
before the tree and balanced on routed parasitics.
