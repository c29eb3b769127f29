.. ===========================================================================
.. integration.rst
.. Board and chip integration notes
.. ===========================================================================

=============================
Swell-Demod Integration Notes
=============================

Swell-Demod sits in a ring of 64 pads on a 2787 um square die. It takes a
103 MHz core clock and the receiver's 40 MHz sample clock, and returns its
results against a clock that it forwards at a quarter of the core rate. Port
names, budgets and registers are those of the Swell-Demod Interface
Description. Each figure names the run that gave it (``runs/runs.rst``).
The figures are those of chip run 52, the release run of release 1.4, and
of the lane's sign-off on the same build, unless a section names another.

1. Pad Ring and Supplies
========================

1.1 Ring
--------

The core is 2026.08 um square. From the die edge
inwards lie a 70 um seal-ring keep-out, the 70 um bond pads and the 180 um
I/O cells, and a 60 um gap holds the core ring (Swell-Demod specification,
section 13.1). Each side carries its own pads, with I/O fillers in every gap
and ``sg13g2_Corner`` cells at the corners.

1.2 Pad order
-------------

The pads of each side are placed in the order below. Centres are measured
along the side from the die's southwest corner, from the final layout of
chip run 52, and the pitch is uniform on each side.

.. list-table::
   :header-rows: 1
   :widths: 8 12 58 22

   * - Side
     - Order
     - Pads
     - Centres (um)
   * - West
     - south to north
     - ``core_clk``, vdd_w0, vss_w0, ``smp_data[0]`` to ``[5]``,
       ``smp_clk``, ``smp_data[6]`` to ``[11]``, ``smp_credit``, iovdd_w0,
       iovss_w0
     - 377 to 2411, pitch 113.0
   * - North
     - west to east
     - vdd_n0, vss_n0, ``res_ready``, ``res_data[7]`` to ``[4]``, iovdd_n0,
       iovss_n0, ``res_clk``, ``res_data[3]`` to ``[0]``, vdd_n1, vss_n1
     - 387 to 2400, pitch 134.2
   * - South
     - west to east
     - vdd_s0, vss_s0, ``rst_n``, ``test_mode``, ``scan_en``,
       ``scan_in[0]`` to ``[3]``, iovdd_s0, iovss_s0, ``scan_out[0]`` to
       ``[3]``, vdd_s1, vss_s1
     - 383 to 2404, pitch 126.3
   * - East
     - south to north
     - vdd_e0, vss_e0, ``pps``, vdd_e1, vss_e1, ``irq``, ``ovf``, ``busy``,
       iovdd_e0, iovss_e0, vdd_e2, vss_e2
     - 409 to 2378, pitch 179.0

``core_clk`` takes the west slot nearest the southwest corner, where the
clock trunk starts. ``smp_clk`` sits in the middle of its data pads, and
``res_clk`` between the two halves of the result byte.

1.3 Supplies
------------

The ring holds 8 core supply pairs and 4 I/O supply pairs. The table below
gives them by side.

====== ========== =========== ===========================================
Side   Core pairs I/O pairs   Placed
====== ========== =========== ===========================================
West   1          1           core pair beside ``core_clk``, I/O pair at the north end
North  2          1           core pairs at both ends, I/O pair in the middle
South  2          1           core pairs at both ends, I/O pair in the middle
East   3          1           core pairs at both ends and beside ``pps``, I/O pair after ``busy``
====== ========== =========== ===========================================

``VDD`` and ``VSS`` feed the core, the SRAM arrays and the lanes. ``IOVDD``
and ``IOVSS`` feed the pad ring alone and run in their own TopMetal1 rings
over the pads. The chip is signed off with ``VDD`` at 1.08 V (slow), 1.2 V
(typical) and 1.32 V (fast), and ``IOVDD`` at 3.0 V, 3.3 V and 3.6 V. Chip
run 52 reads 96.5 mW at the typical corner with the activity of the
bench's workload run, each lane counted with the 7.9 mW of its own
sign-off, and a static drop of 0.518% (6.2 mV) on ``VDD`` and
0.435% (5.2 mV) on ``VSS`` against the chip's share of 2.5%. The
lane's sign-off on the same build reads 0.019% inside the lane
against its 0.5%.

2. Clocks
=========

Three clocks reach the core's registers. The table below gives their pads,
periods and trees, with insertion delay and skew at the slow corner.
Insertion delay counts from the pad. For ``core_clk`` the limits are 3.5 ns
of insertion and 0.6 ns of skew over every flop and SRAM clock pin, flat
across the lanes (specification, section 14). The ``core_clk`` figures are
the own clock-tree check's on the sign-off parasitics of chip run 52, with
the lanes' flops included, and those of ``smp_clk`` and ``res_clk_div``
come from ``make integration-figures`` on the same parasitics. Both read
the tree without the constraints' derates.

.. list-table::
   :header-rows: 1
   :widths: 13 15 12 30 15 15

   * - Clock
     - Pad (centre)
     - Period
     - Tree
     - Insertion, slow
     - Skew, slow
   * - ``core_clk``
     - west, 377 um
     - 9.708 ns, 40 ns in shift
     - Buffered trunk on a non-default rule from the southwest corner to
       the middle of the band, then a balanced tree to flops, SRAM clock
       pins and lane clock pins, balanced again on the routed tree's
       extraction
     - 3.274 ns
     - 0.520 ns over 7,236 pins (lanes' flops included)
   * - ``smp_clk``
     - west, 1394 um
     - 25 ns
     - Own tree inside the sample fence
     - 2.272 ns
     - 1.227 ns over 505 pins
   * - ``res_clk_div``
     - none (divider in egress)
     - 38.832 ns
     - Small tree behind the clock-gate wrapper after the divider
     - 4.964 ns
     - 0.079 ns over 9 pins
   * - ``res_clk``
     - north, 1595 um
     - 38.832 ns
     - ``res_clk_div`` forwarded through one output pad
     - --
     - --

At the fast corner chip run 52 reads 1.520 ns and 0.303 ns for
``core_clk``, 0.942 ns and 0.518 ns for ``smp_clk``, and 2.111 ns and
0.020 ns for ``res_clk_div``. The sample tree's spread has no limit of its
own, since its paths have a 25 ns cycle and every one meets setup and
hold at sign-off. Every SRAM clock lies within its lag window of -0.5 to
+0.5 ns at both corners, from -0.230 ns (bank 7) to +0.260 ns (bank 5) at
slow. The mean ``core_clk`` arrival is 3.094 ns at slow and 1.354 ns at
fast. The lane's own tree, 0.791 ns in lane run 12, is part of the chip's
insertion delay.

``smp_clk`` is asynchronous to ``core_clk``. It crosses only through the
dual-clock FIFO, the credit grant and drop toggles and the sample-domain
reset handshake, each through a two-flop synchronizer. ``res_clk`` is
``core_clk`` divided by four in a register, with a 50% duty cycle. The result
bus is timed against ``res_clk`` at its pad, so the board sees its bytes
against the clock it receives.

3. Reset
========

3.1 Chip reset
--------------

``rst_n`` resets every register asynchronously and needs no clock while it is
low. It is released through a two-flop synchronizer in each domain, so the
core and the sample domain each leave reset on the second rising edge of
their own clock after ``rst_n`` rises. The sample domain, and with it
``smp_credit``, stays in reset until ``smp_clk`` runs. ``test_mode`` and
``scan_en`` must be low. The SRAM
contents are not cleared.

After the release the core grants the first credit without a region, and
``smp_credit`` rises once the grant has crossed to the sample domain. The
host sends its first header only after it sees ``smp_credit`` high.
``res_clk`` starts toggling with the core's release, and ``res_data`` carries
idle bytes until the first frame.

3.2 Soft resets
---------------

A configuration write to CTRL resets part of the chip while the rest runs on.
What each reset clears and keeps is given in the specification, section 10,
and what the ports show in the Interface Description, section 4.

* CTRL[0] resets the sample domain. The core raises a request that the
  sample domain takes through two flops as its reset. The core side of the
  FIFO, the row holding registers and the allocator's open capture and
  reserved region are flushed meanwhile, and the sample domain leaves reset
  only after the core has seen the request acknowledged.
* CTRL[1] resets the datapath. ``dp_rst_n`` is held low for 8 core cycles
  over ingress's core side, the crossbar, the allocator, the lanes and
  refinement, and the sample-domain handshake of CTRL[0] runs beside it.
  Egress, the result queue, the registers and the time base run on.

After writing CTRL, the host sends only sync words until it has seen
``smp_credit`` low and then high again, since any word sent in between can
be dropped. It counts from its sample of ``smp_credit`` at the third rising
edge of ``smp_clk`` after the edge that launches the write's word 1, since
a grant issued before the write can still reach the pin until then.

4. Test Mode and Scan
=====================

4.1 Tester conditions
---------------------

While ``test_mode`` is high, the sample-domain registers and the registers on
the divided clock are clocked by ``core_clk`` through their clock-mux
wrappers, and ``rst_n`` bypasses the reset synchronizers. While ``scan_en``
is high, every scan flop takes its scan input and every clock gate is open.
The tester holds the pins as follows.

================= ==================================================================
Pin               Held by the tester
================= ==================================================================
``test_mode``     High for the whole test.
``scan_en``       High while the chains shift, low for a capture cycle.
``rst_n``         High. In test mode a low ``rst_n`` resets every register at once.
``core_clk``      Shift clock, 40 ns (25 MHz) at most.
``scan_in[3:0]``  Driven 2 ns to 10 ns after each rising edge of ``core_clk``.
``smp_clk``       Unused in test mode, held at either level.
``pps``           Held low.
``scan_out[3:0]`` Strobed from 10 ns before each rising edge of ``core_clk``.
``res_clk``       Masked, since the divider register is itself in a chain.
================= ==================================================================

The remaining inputs and outputs follow the shift budgets of the Interface
Description, section 1.3.

4.2 Chains
----------

Every register is a scan flop (``sg13g2_sdfrbp_1``), and there are four
chains. Chain ``k`` runs as follows:

1. from the ``scan_in[k]`` pad straight to the ``scan_in`` pin of lane ``k``,
2. through the lane's own chain to its ``scan_out`` pin,
3. through a delay cell (``sg13g2_dlygate4sd3_1``, added by the trim stage
   after the routed repair) and a lockup latch (``sg13g2_dllrq_1``),
4. through the top-level flops of the quadrant beside lane ``k``
   (northwest, southwest, northeast and southeast for ``k`` = 0 to 3),
   grouped by clock tree, with a lockup latch wherever the chain passes from
   one tree to another,
5. to the ``scan_out[k]`` pad.

Among the top-level flops, falling-edge groups come first, in the order of
the result tree, the core tree and the sample tree, and rising-edge groups
follow in the reverse order, so that no falling-edge flop takes its scan
data straight from a rising-edge flop. Each latch holds the last bit of the
group before it for half a cycle, so a chain shifts in exactly as many
cycles as it holds flops. Each of the seven registers that the patch stage
adds (specification, section 14.3) stands in its chain just ahead of a
register of its own tree, with a delay cell on either side.

The chain lengths are given below, from the scan check on the final
netlists of chip run 52.

===== ============ =============== ============== ======= ==============
Chain Lane         Lane flops      Chip flops     Length  Lockup latches
===== ============ =============== ============== ======= ==============
0     ``u_lane0``  1058            875            1933    5
1     ``u_lane1``  1058            878            1936    2
2     ``u_lane2``  1058            877            1935    2
3     ``u_lane3``  1058            878            1936    1
===== ============ =============== ============== ======= ==============

5. Board Timing
===============

5.1 Sign-off conditions
-----------------------

The port budgets of the Interface Description, section 1.3, are those of
``constraints/chip_func.sdc``, ``constraints/chip_shift.sdc`` and
``constraints/chip_ports.sdc``. They were signed off with extracted
parasitics at the slow (1.08 V, 125 C), typical (1.2 V, 25 C) and fast
(1.32 V, -40 C) corners, with 5% derates on cells and wires and a clock
uncertainty of 0.3 ns for setup and 0.05 ns for hold. Every output drives
10 pF. The board must keep to the rules below, which follow from those
budgets.

5.2 Sample bus
--------------

The host launches I on the rising and Q on the falling edge of ``smp_clk``.
Its clock-to-output delay plus the trace delay of each data line, less that
of ``smp_clk``, must lie between 1.0 ns and 6.0 ns at the chip's pins, on
both edges. The chip captures I on the falling edge after its launch and Q
on the next rising edge, so it sees 6.5 ns of setup and 1.0 ns of hold at
its pins. ``smp_credit`` is launched on the rising edge of ``smp_clk`` and
settles within 12.5 ns. The host must take it through a synchronizer of two
``smp_clk`` stages, since the credit protocol counts on that delay
(specification, section 2.3).

5.3 Result bus
--------------

``res_clk`` and ``res_data`` leave through the same pad cell, so their pad
delays into 10 pF cancel. Bytes are launched on the falling edge of
``res_clk`` and the receiver samples them on the rising edge. The
receiver's setup time plus the trace delay of ``res_data`` less that of
``res_clk`` must stay within 16.0 ns, and its hold time plus the trace delay
of ``res_clk`` less that of ``res_data`` within 2.0 ns. The receiver drives
``res_ready`` from the rising edge of ``res_clk``, and its clock-to-output
delay plus both trace delays must lie between 0 ns and 18.0 ns.

5.4 Slack at the ports
----------------------

The slack below is the worst path at each bus port of chip run 52, on the
sign-off parasitics with the constraints' derates, from
``make integration-figures``. Each port has a path of its own.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

   * - Path
     - Slow
     - Fast
     - Note
   * - ``smp_data`` setup
     - +3.954 ns
     - +5.292 ns
     - ``smp_data[4]`` into the Q register
   * - ``smp_data`` hold
     - +0.323 ns
     - +0.697 ns
     - ``smp_data[1]`` into the I register
   * - ``smp_credit`` setup
     - +4.859 ns
     - +9.142 ns
     - From ``credit_pin``
   * - ``smp_credit`` hold
     - +6.337 ns
     - +2.388 ns
     - Worst output hold of the chip at slow
   * - ``res_data`` setup
     - +1.140 ns
     - +2.264 ns
     - ``res_data[4]``
   * - ``res_data`` hold
     - +17.999 ns
     - +17.406 ns
     - ``res_data[3]``
   * - ``res_ready`` setup
     - +13.941 ns
     - +17.767 ns
     - Into ``u_egress.ready_sample``
   * - ``res_ready`` hold
     - +4.919 ns
     - +2.059 ns
     - Into ``u_egress.ready_sample``

5.5 Status pins
---------------

``irq``, ``ovf`` and ``busy`` are levels that the host reads without a clock
of its own. Each is driven by one register in ``status``, and
``constraints/chip_func.sdc`` gives each two core cycles, with a multicycle
of 2 for setup and 1 for hold, to settle at the pin after the edge that
launched it. The output pad alone takes 5.5 ns into 10 pF. The chain ends
``scan_out[3:0]`` carry the same exception in function. The host must take
each status pin through a synchronizer of its own. Since ``busy`` can change
in consecutive core cycles, a level that lasts less than two core cycles may
not appear at the pin. The clock reaches the three status registers within
0.020 ns of each other at slow and 0.008 ns at fast (chip run 52,
``make integration-figures``).

6. Hand-off Views
=================

``make handoff`` writes the hand-off views of the chip (``swell_demod``) and
the lane (``swell_lane``) into build/handoff. It runs after ``make signoff``
and reads the final databases that the last whole sign-off judged,
build/chip/final.odb and build/lane/final.odb. Every view is written by the
flow's own tools and is read back or compared before the target passes, so
a failed check fails the target. No view is committed.

The views and their checks are listed in the table below. CORNER stands for
slow, typ or fast, MODE for each mode of signoff/chip.toml and
signoff/lane.toml (func, shift), and NAME for either top.

======================== ======================================== ==============================================
File                     Made by                                  Checked by
======================== ======================================== ==============================================
swell_demod.gds          copy of build/chip/final.gds, with the   same SHA-256 as the GDS that the chip's
                         lanes merged, the pad ring, the seal     sign-off report lists; one top cell; as many
                         ring and the fill                        lanes, pads, corners, bond pads and SRAMs as
                                                                  the final DEF; every seal ring shape present;
                                                                  fill on Activ, GatPoly and Metal1 to TopMetal2
swell_demod.lef          ``write_abstract_lef`` on the chip's     read into the router; size equal to the die of
                         final database, each layer in use        the final DEF (2787 x 2787 um); signal pins
                         blocked over the whole die               equal to those of the timing model
swell_lane.lef           the same on the lane's final database    as above (624.48 x 359.10 um), and equal to
                                                                  build/lane/swell_lane.lef, the abstract that
                                                                  the chip was built with
swell_lane_CORNER.lib    ``write_timing_model`` in a session of   read into the timer at all three corners with
                         its own for each corner, with that       one instance of the model; every
                         corner's views and SPEF, from            clock-to-output arc slower at slow than at
                         swell_lane_func.sdc without its          typ, and at typ than at fast
                         ``set_driving_cell`` lines
swell_demod_CORNER.lib   the same for the chip, which reads the   as above
                         lane by swell_lane_CORNER.lib
NAME.v                   ``write_verilog`` on the final           equal, instance by instance and pin by pin, to
                         database, without the cells that have    build/signoff/NAME/layout/final.v, which
                         supply pins alone                        sign-off wrote and judged; that run's report
                                                                  must list the same final DEF
NAME_CORNER.spef         ``extract_parasitics`` with the kit's    read back at each corner with each mode's SDC;
                         pattern rules and the kit's via          every driver of a loaded net is annotated
                         resistance; slow and fast scale every
                         capacitance by 1.12 and 0.88
NAME_MODE.sdc            ``write_sdc`` after reading the mode's   read back at each corner on the final database
                         SDC files, with clocks propagated and    with the SPEF, where a constraint that names
                         all three corners loaded                 nothing stops the session
======================== ======================================== ==============================================

The kit gives one nominal set of extraction rules, which the flow and
sign-off use. Its separate min, nom and max rule sets lie 12% either side of
their own nominal in capacitance and within 1.5% in resistance, so the slow
and fast SPEF files differ from the typical one in capacitance alone, as
sign-off's max-RC and min-RC corners do. The timing models are written in
function mode only. The chip's model has no arc to res_clk, since the model
writer carries no generated clock to a port, and it leaves out the two-cycle
paths to irq, ovf, busy and scan_out, which it then times against one cycle.
The result bus and those pins are timed from the netlist, SPEF and SDC.

The pads, SRAMs, lanes and outlines of the final layout are recorded in
``doc/placement.rst``, which ``make placement-record`` writes from the final
DEF.

7. Per-bank Slack
=================

The table below gives each bank's worst request slack (address, data and
enable into the SRAM) and worst return slack (``A_DOUT`` into the bank's
data register), in ns, in function mode, from the sign-off parasitics of
chip run 52 (the release run). Every entry is positive; the least is the
request hold of bank 0 at the fast corner, 0.137 ns. The table is written by
``make bank-slack`` with ``BANK_RST``; the CSV beside it also gives each
bank's forward path into the lanes.

.. include:: bank_slack.rst

8. What Was Not Checked
=======================

Chip run 52, the release run, is one ``make signoff`` from an empty build
in a clean clone at commit 053f92f (``runs/chip_50_ring.rst``). Both levels
pass their whole sign-off, the own deck of the kit's recommended rule TM2.bR
included, and every own check passes, the clock-tree check included
(3.274 ns of insertion and 0.520 ns of skew at slow, every SRAM clock within
its lag window). On the same build each level passes
the sign-off command again with its release bars, in a run of its own, and
``make handoff`` writes and checks every view. The strict antenna check
(``make check-antenna-strict``), in which only a diode on the net at the
level checked protects a gate, found 0 markers in run 52's chip GDS,
the lanes included; it is not part of ``make signoff``, but its bad case
is, and CI's ``make ci`` runs that case too. Of the kit's recommended
rules, only TM2.bR was run on the chip.

The points below were not checked at all.

* No capture-mode timing (``test_mode`` high, ``scan_en`` low), no test
  patterns and no fault coverage exist. The SRAMs' BIST pins are tied
  inactive, so the memories have no test of their own.
* ``scan_out`` holds no value for two cycles in function mode, and ``busy``
  is held by the bench only never to stay high for one cycle alone. Their
  two-cycle exceptions rest on the status-pin check, which proves that each
  pin follows one register, and on no reader using ``scan_out`` in function
  mode (``doc/verification.rst``, section 2.3).
* The patch stage's edits are judged by sign-off's equivalence of the final
  netlist with the synthesis of the repaired RTL and by the chip bench on
  the final netlist, not by a check of their own.
* The pad ring was not analysed for simultaneous switching of the 16 mA
  outputs, ESD, latch-up or the order in which ``VDD`` and ``IOVDD`` come up.
  The drop analysis leaves out the pads' own current and does not cover
  ``IOVDD`` and ``IOVSS``. The output pads' Liberty capacitance limits lie
  below the 10 pF board load, which their delay tables still cover.
