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
index        samples carrying their own index (R1)
mixed        SF9, SF12, SF7, SF12 back to back, both SF12 regions in use (R2)
stale        symbol started on a stale credit (R2)
resets       ``rst_n`` and the sample-domain reset in mid-traffic (R5)
dpreset      datapath reset at every byte position of a record (R7)
config       registers, readback order, interrupts, ``res_ready`` held low, PPS
allsf        one capture at each SF from 7 to 11
============ ==================================================================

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
