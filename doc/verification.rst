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
fails when block scaling is switched off.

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

====================================================== =============================================
Run (plusargs)                                         Covers
====================================================== =============================================
+lane=0 +list=list.txt                                 SF7 to SF12 chirps, tones, R3 amplitude sweep
+lane=1..3, +sf=7 to 12 over list_full.txt             every case at every lane position, resets in flight
+lane=1 +list=list_full.txt +shuffle +count=12 +resets=2  mixed SF back to back with resets
====================================================== =============================================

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

2.2 Resets
----------

Each of the three resets is applied alone, in mid-traffic, and followed by an
access in the first sample cycle that the Interface Description, section 4,
allows after it: once the host, having seen ``smp_credit`` low, sees it high
again. The bench host sends the queued word in that cycle and the run checks
that it left within 76 ns of the credit's rise (two synchronizer cycles and
the launch edge), and that it is handled as the specification says: a header
opens a capture whose record is exact, and a configuration packet writes or
reads its register. The runs that do so are listed below.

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
=================== =================================== ============================================ ==================

2.3 Status pins
---------------

The function constraints (``constraints/chip_func.sdc``) give the paths to
``irq``, ``ovf``, ``busy`` and ``scan_out`` a multicycle of 2 for setup, so a
value that the driving register holds for one cycle only may not appear at the
pin. Each status pin is one register in ``status`` behind its pad. The
sign-off command's design check rejects a bind or hierarchical reference into
the design (``bench/inside``), so the chip bench samples the pins themselves,
in the middle of every core cycle of every run, from eight cycles after each
release of ``rst_n``. The rules are listed below.

======== ===============================================================
Pin      Rule
======== ===============================================================
irq      holds every value for at least two core cycles
ovf      holds every value for at least two core cycles
busy     never high for one core cycle alone
======== ===============================================================

``busy`` cannot keep the stricter rule. In the ``dpreset`` run it drops for
one cycle at 106,943 ns, when the last record leaves the queue one cycle
before a header opens a capture (``queue_count`` falls to 0 and
``alloc_busy`` rises a cycle later). The pin may not show such a gap, which
only lengthens ``busy`` as the host sees it. ``busy`` is also high for one
cycle, four cycles after each release of ``rst_n``, because the lanes' reset
ends one cycle after that of ``status`` and ``lane_busy`` is the inverse of
all four ``cmd_ready``. That pulse contradicts the definition of ``busy`` in
the specification, section 9, and the check starts after it.

Each rule was seen to fail once with ``+hold_fault=NAME``, which makes the
check see that pin toggle for four cycles. The runs below used the bench
binary of the bench check ``build/h_tests/chip.bench3``.

====================================== ======================================================
Run                                    First error
====================================== ======================================================
+test=index +hold_fault=irq            2247.4 ns: irq changed in two consecutive core cycles
+test=index +hold_fault=ovf            2247.4 ns: ovf changed in two consecutive core cycles
+test=index +hold_fault=busy           2247.4 ns: busy high for one core cycle alone
====================================== ======================================================

No such check backs the exception on ``scan_out``. In the RTL each lane
passes ``scan_in`` straight to ``scan_out``, so the RTL runs see a constant.
In the layout the pin carries the last flop of the lane's chain, which is
``pk_mag[1]`` in the current lane netlist (``build/lane/final.v``), and that
register changes in consecutive cycles throughout every last pass. The lane
bench shows it with ``+chain_end_check``: ``+lane=0 +list=list.txt
+chain_end_check`` fails at cycle 886 of ``sf7_up``. The exception is
therefore safe only because nothing samples ``scan_out`` in function mode,
which the tester and board rules of the integration notes, section 4.1,
provide and no bench can check.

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

Mutant survivors that no port can show, by the reasoning below, are listed
here; none was removed by changing the design.

============================================ ==================================================
Survivor                                     Reasoning
============================================ ==================================================
lane, ``square_load`` enabled in every pass   The square feeds only the pass-0 dechirp, and a
                                             pass-0 word always reloads it before use, since
                                             words cross the data path in read order.
lane, ``angle_word`` without reset            It is loaded on every butterfly, and a symbol
                                             always starts with pass 0, which needs no twiddle.
============================================ ==================================================

Neither is proved equivalent; both rest on 47 directed and random runs each.

At the chip level the sign-off command's mutant check, with the chip bench at
commit 8891658, catches 27 of 30 mutants over all modules and 18 of 20 in
control logic on its default draw, and 26 of 30 and 18 of 20 with seed 2
(bars 26 and 14). Coverage is 99.24% of lines and 98.41% of branches. The
survivors are listed below.

============================================== ==================================================
Survivor                                       Reasoning
============================================== ==================================================
``u_est_ram``, ``u_res_ram`` read during write  The read data is used only in the cycle after a
                                               read; random data forced at every other cycle
                                               changed no run.
``u_egress.fetch_issue`` stuck at 1            Extra queue reads whose data nobody takes.
``u_port7.sram_enable`` stuck at 1             Extra reads of bank 7 when idle.
``u_refine.u_job.cordic_start`` inverted       The CORDIC restarts often, but its last start still
                                               follows the peak read, so every estimate matches.
lane 1 ``rd_en`` stuck at 1                    The lane ignores returned data in cycles without a
                                               read (specification, section 5.3).
``cfg_head_seen`` flush value                  No packet sequence after a flush shows it.
``frame_active``, refinement ``count[3]``      No pin differs in any run; not explained. Weakness.
lane 3 ``peak_max[6]`` stuck at 1              Adds 64 to small magnitudes; needs a case with a
                                               second bin within 64 of the peak. Weakness.
``scan_out[2]`` inverted                       Function mode does not fix ``scan_out``; the scan
                                               shift check covers the chains after layout.
============================================== ==================================================
