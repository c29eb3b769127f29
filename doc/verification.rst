.. ===========================================================================
.. verification.rst
.. Testbenches, checks and open weaknesses
.. ===========================================================================

================================
Swell-Demod Verification Status
================================

1. Reference Model
==================

``model/swell_model.py`` implements the Swell-Demod specification bit-exactly
for the lane transform, refinement, combination, records and bus framing.
``model/gen_cases.py`` writes the bench cases into ``tests/cases/`` from fixed
seeds. ``python3 model/test_model.py`` checks the model against a floating
point FFT, a tone at SF7 bin 31.3 (error 0.20/256 bin), the up/down
combination at t = 10, f = 5 and t = 74, f = -29 (exact), the absence of
saturation for full-scale tones at every SF, and that the saturation check
fails when block scaling is switched off. The generator also writes a
two-path SF9 capture: each symbol carries a second path 30 samples after the
first, with its amplitude set so that its peak lies less than 64 below the
first path's, bit 6 of the larger component set in the first and clear in the
second, so that a magnitude bit stuck high moves the peak by 30 bins.

2. Testbenches
==============

Both benches were written from the specification, apart from the RTL, and
check every result against the model's cases. The lane bench emulates the
crossbar's slot schedule and read pipeline for any lane position. The chip
bench drives the sample bus as a host would (data changing 1 to 6 ns after
each edge, credit taken through a two-flop synchronizer), receives the result
bus as a board would, and checks every record field that the specification
fixes.

The lane runs are listed below.

======================================================== ===================================================
Run (plusargs)                                           Covers
======================================================== ===================================================
+lane=0 +list=list.txt                                   SF7 to SF12 chirps, tones, R3 amplitude sweep
+lane=1..3, +sf=7 to 12 over list_full.txt               every case at every lane position, resets in flight
+lane=1 +list=list_full.txt +shuffle +count=12 +resets=2 mixed SF back to back with resets
======================================================== ===================================================

The chip runs are listed below.

============ ==================================================================
Run          Covers
============ ==================================================================
burst        header bursts, cut captures, a ninth symbol, a full result queue
workload     16 SF9 captures at full bus rate, ``sf9_throttle_cycles``
sf10         SF10 at full rate with the store full, credit throttles
index        samples carrying their own index (R1), then two-path SF9 symbols
             from idle lanes, so lane 3 takes symbols 3 and 7
mixed part 1 SF9, SF12, SF7 whole, then the second SF12 capture streaming while
             the first is in the lanes (R2), dropped by a datapath reset in
             mid-transform, and SF7 in the first cycle after the reset
mixed part 2 SF7, then the second SF12 capture whole
stale        symbol started on a stale credit (R2)
resets       ``rst_n`` and the sample-domain reset in mid-traffic, each followed
             by a header or packet in the first cycle allowed (R5)
dpreset      datapath reset at every byte position of a record (R7)
config       registers, readback order, interrupts, ``res_ready`` held low, PPS
allsf        one capture at each SF from 7 to 11
releases     ``pps`` high across the release of ``rst_n``, ``busy`` with nothing
             in flight after each release and soft-reset write, and each
             soft-reset write placed from 2 cycles before to 8 after the
             arrival of a grant issued for a header that waits for a tag
============ ==================================================================

2.1 Bench time
--------------

The chip bench is built once by the simulator (about 5 s to translate and
26 s to compile on four cores, or 60 s on one) and then runs each plusargs
entry on its own core. A run costs about 30 us of processor time per core
cycle, almost all of it in the design: dropping the host's undefined phase
between hold and launch saved only 6%. The ``mixed`` run was the longest by
far, because both of its SF12 captures pass through only two store regions,
so their 16 symbols take eight rounds of two transforms. It is split into two
parts of about four rounds each, and part 1 ends its second SF12 capture with
a datapath reset instead of a further half round of transforms. Every capture
of the set is still checked whole in one part or the other.

The figures below were taken on the same machine, one run at a time, with the
bench binaries of the sign-off command's bench check before the split (run
``build/h_tests/chip.bench0``) and after it (``build/h_tests/chip.bench1``).

=============== ============ ========== ============ ==========
Run             Cycles       Seconds    Cycles       Seconds
                before       before     after        after
=============== ============ ========== ============ ==========
workload        175,083      6.5        175,083      5.0
sf10            78,027       2.5        78,027       3.3
index           4,011        0.1        4,011        0.1
mixed           540,171      14.9
mixed part 1                            286,579      8.4
mixed part 2                            270,891      8.0
stale           75,067       2.1        75,067       2.3
resets          28,285       1.6        28,285       1.3
dpreset         27,112       1.0        27,112       1.0
config          35,355       1.4        35,355       1.4
allsf           117,291      4.2        117,291      3.5
burst           41,011       1.8        41,011       1.6
all runs        1,121,413    36.0       1,138,712    35.9
=============== ============ ========== ============ ==========

The longest run falls from 540,171 to 286,579 cycles, so the bench check's
wall time falls from the build plus about 16 s to the build plus about 9 s.
The sum over the runs, which the mutant and gate-level checks repeat, rises
by 1.5% in cycles. The seconds vary by about 20% with the machine's load,
and the sign-off command reported 41 s for the runs both before and after on
a loaded machine.

The later additions of this round (the two-path capture in ``index``, and
the reset pin followed by packets and the resets ahead of the replays in
``resets``) bring ``index`` to 20,091 cycles and ``resets`` to 33,501 before
its replays. In run ``build/h_tests/chip.all2`` the sign-off command reports
34.1 s for all runs together, with the longest, ``mixed`` part 1, at 286,579
cycles. The ``releases`` run adds 152,799 cycles. In the bench check of
chip run 49 it took 2.8 s of simulation, and the twelve runs 31.3 s
together, four at a time, on a machine that other runs shared.

2.2 Resets
----------

Each of the three resets is applied alone, in mid-traffic, and followed by an
access in the first sample cycle that the Interface Description, section 4,
allows after it: once the host, having seen ``smp_credit`` low, sees it high
again. The bench host sends the queued word in that cycle and the run checks
that it left within 76 ns of the credit's rise (two synchronizer cycles and
the launch edge), and that it is handled as the specification says: a header
opens a capture whose record is exact, and a configuration packet writes or
reads its register. Every release of ``rst_n`` in every run is also checked
to raise ``res_clk`` first on the fourth core edge after the pin, two edges
for the core's synchronizer and two for the divider. The runs are listed
below.

=================== =================================== ============================================ ==================
Reset               Alone, in mid-traffic               First access after it                        Run
=================== =================================== ============================================ ==================
``rst_n``           byte 7 of a record on the bus and   header, record exact                         resets
                    a capture streaming
``rst_n``           symbol 3 of a capture streaming     configuration write and read, then every     resets
                                                        register read back
CTRL[0] sample      after a whole symbol; with the      header, record exact; configuration write    resets
                    next symbol started and words in    and reads before any header
                    flight; with two captures open
CTRL[1] datapath    at every byte position of a held    header at each of 28 steps, record exact;    dpreset
                    record                              configuration read of kept registers
CTRL[1] datapath    SF12 symbol in a lane and its       header of an SF7 capture, record exact       mixed part 1
                    capture open
CTRL[0], CTRL[1],   a header waiting for a tag, the     header of an SF7 capture, record exact, no   releases
both                write's word 1 from 2 cycles before overflow; the host's sample at the third
                    to 5 (8 for CTRL[0]) after its      edge after word 1 low
                    grant reaches the pin
``rst_n``           ``pps`` high across the release     PPS_SEQ and IRQ_STATUS read back, SF7        releases
                                                        capture stamped with sequence 0, then one
                                                        real edge counted once
=================== =================================== ============================================ ==================

2.3 Status pins
---------------

The function constraints (``constraints/chip_func.sdc``) give the paths to
``irq``, ``ovf``, ``busy`` and ``scan_out`` a multicycle of 2 for setup, so a
value that the driving register holds for one cycle only may not appear at the
pin. Each status pin is one register in ``status`` behind its pad. The
sign-off command's design check rejects a bind or hierarchical reference into
the design (``bench/inside``), so the chip bench samples the pins themselves,
in the middle of every core cycle of every run, from each release of
``rst_n``. The rules are listed below.

======== ===============================================================
Pin      Rule
======== ===============================================================
irq      holds every value for at least two core cycles
ovf      holds every value for at least two core cycles
busy     never high for one core cycle alone, and low in each of the first
         12 core cycles after every release of ``rst_n``
======== ===============================================================

``busy`` cannot keep the stricter rule. It drops for one cycle when the
last record leaves the queue one cycle before a header opens a capture
(``queue_count`` falls to 0 and ``alloc_busy`` rises a cycle later), as the
``dpreset`` run showed at 106,943 ns on the bench of release 1.2. The pin may not show such a gap, which
only lengthens ``busy`` as the host sees it. The ``releases`` run also
samples ``busy`` in every core cycle after each idle soft-reset write
(CTRL = 0x0001, 0x0002 and 0x0003), where it must stay low.

Each rule was seen to fail once with ``+hold_fault=NAME``, which makes the
check see that pin toggle for four cycles. The runs below used the bench
binary of the sign-off command's bench check at commit abe8673, whose bench
and RTL are those of release 1.3.

====================================== ======================================================
Run                                    First error
====================================== ======================================================
+test=index +hold_fault=irq            2169.7 ns: irq changed in two consecutive core cycles
+test=index +hold_fault=ovf            2169.7 ns: ovf changed in two consecutive core cycles
+test=index +hold_fault=busy           2169.7 ns: busy high for one core cycle alone
====================================== ======================================================

No bench check backs the exception on ``busy`` in full, or on ``scan_out``,
whose chain ends change in consecutive cycles in function mode. The
exception on these pins is safe because each pad follows exactly one
register through buffers and inverters, so that a pin can settle late but
never glitch or show a second source, and because the host reads them
without a clock of its own (``scan_out`` not at all in function mode, by
the tester and board rules of the integration notes, section 4.1). The
status-pin check (``make check-status-pins``) traces every one of the seven
pads back through the final chip netlist, and into the lane's netlist where
a chain leaves a lane, and fails on any gate, tie, second driver or input
on the way. It is seen to fail on a copy of the netlist with an AND gate
ahead of the ``busy`` pad (``tests/cases/checks/README.rst``). On the final
netlists of chip runs 37, 44 and 45 every pin passes, each behind one scan flop,
listed below for run 37.

=========== =========================================== ======================
Pin         Register                                    Between it and the pad
=========== =========================================== ======================
irq         ``u_status.irq``                            4 buffers, 4 inverters
ovf         ``u_status.ovf``                            1 buffer
busy        ``u_status.busy``                           4 buffers, 2 inverters
scan_out[0] ``u_egress.ready_sample`` (``res_bus_clk``) 3 buffers, 6 inverters
scan_out[1] ``u_refine.write_data[22]``                 2 buffers
scan_out[2] ``u_alloc.tag_used[14]``                    3 buffers, 2 inverters
scan_out[3] ``u_refine.u_comb.data[23]``                2 buffers
=========== =========================================== ======================

The chains' ends are chip registers placed by the layout, not the lanes'
last flops, and ``scan_out[0]`` follows a register of the result bus clock,
which function mode never times to that pin.

3. Assertions in the RTL
========================

The RTL asserts the schedule that the benches cannot see from outside: every
read returns to its lane exactly five cycles after it was presented, from the
bank it named, for every bank and slot position; every ingress service slot
with a complete row writes all eight banks; no two paths reach one bank in one
slot; no lane reads a word whose write from the previous pass is pending; no
butterfly output saturates; a pending completion in refinement is never
overwritten.

4. Mutants and Weaknesses
=========================

4.1 Kill counts
---------------

The sign-off command's mutant check draws 30 mutants over all modules and 20
more in control logic at each level, on its default draw and with seed 2, and
needs 26 and 14 of them caught. The counts below were taken before this round
of tests, on commit c106e1b (runs ``build/h_tests/base.LEVEL.mut.SEED``), and
after it, on commit 37fbc37 (runs ``build/h_tests/lane.all``,
``build/h_tests/lane.mut2``, ``build/h_tests/chip.all2`` and
``build/h_tests/chip.mut2b``). The chip's RTL gained the reset bypass mux
wrapper (``rtl/test_mux.sv``) between the two, which moved part of the chip's
draw.

======= ======= ============ ============ ============ ============
Level   Draw    All before   Control      All after    Control
                             before                    after
======= ======= ============ ============ ============ ============
lane    default 30 of 30     19 of 20     30 of 30     19 of 20
lane    seed 2  29 of 30     20 of 20     29 of 30     20 of 20
chip    default 27 of 30     18 of 20     27 of 30     17 of 20
chip    seed 2  26 of 30     18 of 20     26 of 30     18 of 20
======= ======= ============ ============ ============ ============

Chip coverage is 99.24% of lines and 98.41% of branches in run
``build/h_tests/chip.all2``, and lane coverage 99.62% of lines and 99.33% of
branches in ``build/h_tests/lane.all``. On the repaired RTL and the bench
with the ``releases`` run, the sign-off of chip run 49 reads 99.25% of lines
and 98.43% of branches, and its default draw catches 27 of 30 and 17 of 20,
with the survivors of section 4.3. The bench, coverage and mutant checks
took 536 s for the chip and 105 s for the lane on four cores, and seed 2 took
410 s and 95 s.

Two survivors are now caught. Bit 6 of lane 3's larger magnitude component
held high is caught by the two-path capture of the ``index`` run (section 2).
The core reset synchronizer's bypass select inverted, drawn with seed 2 since
the mux wrapper came in, lets the core leave reset on the pin's own edge.
Every run now checks that ``res_clk`` first rises on the fourth core edge
after the pin rises, two for the synchronizer and two for the divider, and
the mutant makes it the second; without that check seed 2 caught 25 of 30
(run ``build/h_tests/chip.mut2``). The moved default draw brought two new
control survivors, ``request`` stuck at 1 in the sample-domain handshake and
``lane_slot`` without reset, both argued below. Each replay in the ``resets``
run is now preceded by a reset a different number of cycles ahead of it, so
that a register the pin leaves uncleared would start the two replays apart,
but ``lane_slot`` still gave identical replays in a run of that mutant.

4.2 Proofs
----------

Two lane mutants change no output, and ``tb/formal`` proves it by k-induction
on the lane (``make -C tb/formal``, 32 s). Each proof keeps the mutant's
registers, or marks of the values that differ, beside the lane's and asserts
what makes them harmless. Each has a fault task that must fail. The proofs
hold ``scan_en`` low, give a service slot every twelfth cycle and SFs from 7 to
12, as the crossbar and the allocator do, model the clock gate's latch as an
enable taken while the clock is low, and leave out the lane's own assertions.

============================= ================================================ ================
Mutant                        Proved                                           Fault task fails
============================= ================================================ ================
``square_load`` in every pass the mutant's ``data_square`` and ``data_group``  at step 21
                              equal the lane's whenever ``data_pass`` is 0,
                              the only pass that reads them
``angle_word`` without reset  no value computed from the word it keeps through at step 51
                              a reset reaches a write, the peak registers or
                              the block exponent
============================= ================================================ ================

4.3 Survivors
-------------

None of the remaining survivors was removed by changing the design. Each is
listed below with the reason no port can show it. Those marked as argued rest
on the reasoning given and on no proof.

============================================== ========================================================
Survivor                                       Reasoning
============================================== ========================================================
``u_egress.frame_active`` next value inverted  Argued. egress reads ``frame_active`` only together with
                                               ``tick`` (``div_count`` = 2). Inverted, the register
                                               toggles every cycle while idle, and a start or check
                                               byte at a tick flips its phase, so it equals
                                               ``frame_active`` XOR ``div_count[0]``, which is
                                               ``frame_active`` at every tick. The proof tool's reader
                                               rejects egress's concurrent assertions.
refinement ``count[3]`` written as 0           Argued. A count reaches 8 only at a capture's last count
                                               event, whose write to entry 14 is followed by the push
                                               to the completion queue. Entry 14 is next read by a
                                               count event of a later capture with the same tag, whose
                                               header first writes it to zero. This rests on the
                                               allocator's sending exactly eight count and miss events
                                               per capture, so no unit proof holds.
``u_reset_ctrl.request`` stuck at 1            Argued. In ``request && acknowledge`` the dropped term
                                               changes nothing, since ``acknowledge`` is high only
                                               while ``request`` or ``releasing`` is, and the
                                               assignments then hold already.
``u_xbar.lane_slot`` without reset             Argued. The bank rotation restarts at another phase,
                                               which moves a lane's first read by up to seven lane
                                               slots. Refinement reads in one slot of 48 cycles, so the
                                               shift reaches no pin unless a completion crosses such a
                                               slot; the replays did not show it.
``u_refine.u_job.cordic_start`` inverted       Argued. The CORDIC restarts in every cycle of the peak
                                               read but that of its response, and the crossbar's
                                               response register holds the peak word until the next
                                               refinement read, which follows the last restart.
``u_est_ram``, ``u_res_ram`` read during write Argued. The read data is used only in the cycle after a
                                               read.
``u_egress.fetch_issue`` stuck at 1            Argued. Extra queue reads through ``ram_en``, whose data
                                               ``word_buf`` never loads.
``u_port7.sram_enable`` stuck at 1             Argued. Extra reads of bank 7 reach a lane only in
                                               cycles without a read, which the lane ignores
                                               (specification, section 5.3), and refinement's response
                                               register loads on its own reads alone.
lane 1 ``rd_en`` stuck at 1                    Argued. The same: the lane ignores returned data in
                                               cycles without a read.
``cfg_head_seen`` flush value                  Argued. After a flush both FIFO sides are empty, so the
                                               next configuration event is a head, which sets the flag.
``scan_out[2]`` inverted                       Function mode does not fix ``scan_out``; the scan shift
                                               check covers the chains after layout.
============================================== ========================================================

4.4 Weaknesses
--------------

* The two-cycle exception on ``scan_out`` rests on nothing sampling the pin in
  function mode, which no bench can check (section 2.3).
* The ``releases`` run showed the lost capture of the unrepaired RTL only
  where the grant first reached the host 4 or 5 samples after the CTRL
  write's word 1. The sweep reached that window for all three CTRL values,
  but the clocks' phase is fixed, so seeds do not move it. On the repaired
  RTL a grant that arrives 3 or more cycles after word 1 is held low and
  never seen, so its arrival there is inferred from the sweep's position.
* The checker takes the release of ``rst_n`` at the pin, so a ``pps`` edge
  inside the core's two-cycle release is neither modelled nor tested.
* The datapath-reset trials of the ``releases`` run wait a fixed 13 us for
  each SF7 capture (12.6 us measured), so a slower design would fail the
  run rather than pass it.
* The two-path capture reaches lane 3 only because the SF9 symbols of a
  capture sent from idle lanes go to the lanes in turn. A change of dispatch
  order would leave the ``index`` run passing without it.
* The argued survivors above have no proof.
