.. ===========================================================================
.. design_review.rst
.. Plan review findings and their coverage
.. ===========================================================================

=====================
Swell-Demod Plan Review
=====================

1. Findings
===========

The plan was reviewed against the requirements before design work, and again
later from the requirements and the plan alone. Each finding below gives the
case that fails, its severity, the fix now in the Swell-Demod specification,
and the test or run that covers it. Bench runs are named by their ``+test``
value. A finding stays open until its covering run has passed. The status
column gives the state at RTL commit 2522730: the lane and chip benches pass
every run named here, and the lane passes its whole sign-off, while the
chip's own scan, timing and floorplan checks on a routed layout are still to
pass (R6, R8, R9, R10).

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 20 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - An SF7 symbol needs eight words written in one ingress slot, but one
       32-bit request register moves one word per slot, so ingress gets 3
       words per 48 cycles against 18.6 arriving and the FIFO overflows.
     - high
     - Ingress fills eight row holding registers at the crossbar, and an
       ingress service slot writes a whole row to all eight banks
       (specification, sections 4.1 and 4.3).
     - ``index`` (samples carry their own index, record checked against the
       model), ``workload``, crossbar assertion that every ingress slot with
       a complete row writes all eight banks
     - closed
   * - R2
     - A credit level that keeps one region in hand loses about 1,950
       samples when an SF12 header follows SF7 captures, and leaves one SF12
       region idle.
     - high
     - Credit is a grant for one header or symbol. The sample domain lowers
       it at each start, and the core raises it after reserving a region of
       the current SF (section 2.3).
     - ``mixed`` (SF9, SF12, SF7, SF12 back to back), ``sf12`` (both regions
       in use), ``stale`` (symbol on a stale credit)
     - closed
   * - R3
     - Block scaling one pass late saturates an SF7 tone at bin 31.3
       (43,478 in pass 5), and a flag not final at the next pass's first
       write doubles one bin.
     - high
     - A pass flags when an output component reaches 2^13, and the next
       pass halves its outputs at the write stage with one guard bit
       (section 5.2).
     - lane bench: full-scale tones at every SF, tones at bins 2^(SF-1)-1
       and 2^(SF-2)-1 over an amplitude sweep, bit-exact; lane assertion
       that no output saturates
     - closed
   * - R4
     - A lane of 4,600 cells with 17,000 elsewhere makes three lanes the
       count nearest 33,000, and three lanes throttle at SF8 and SF9.
     - high
     - Four lanes are fixed, the lane is built lean, and the first
       synthesis reports each unit's cells and the nearest lane count.
     - first-synthesis cell table in runs/, ``workload``
       (``sf9_throttle_cycles`` = 0)
     - closed; size miss listed
   * - R5
     - A sample-domain reset alone with the FIFO pointers at 21 and 19
       leaves 11 stale words for the core, and the next capture completes
       the interrupted symbol.
     - high
     - Either soft reset clears both FIFO sides, both synchronizers and the
       row holding registers, frees the interrupted region, and releases the
       sample side only after the core acknowledges (section 10).
     - ``resets`` runs: each reset alone in mid-traffic, a header in the
       first sample cycle after the reset, next record exact
     - closed
   * - R6
     - In shift mode the divided clock rises only when chain data says so,
       so the result-bus registers shift on one edge in four.
     - high
     - In test mode the divided-clock and sample-domain registers are
       clocked by ``core_clk`` through clock-mux wrappers, with lockup
       latches at each tree change (section 11).
     - scan shift simulation through every chain, shift-mode timing report
     - open
   * - R7
     - A datapath reset six bytes into a record makes the receiver take
       idle bytes as the rest of a corrupt record.
     - medium
     - Egress and the result queue are outside the datapath reset, a record
       enters the queue whole, and each frame ends with a check byte
       (sections 8 and 10).
     - ``resets``: datapath reset at every byte position of a record, then
       a record in the next frame
     - closed
   * - R8
     - Result-bus budgets counted from the internal divided clock miss
       setup by 2.3 ns (3.1 ns available, 5.4 ns needed).
     - high
     - The SDC defines the forwarded clock ``res_clk`` on its port and
       counts ``res_data`` and ``res_ready`` from it, with the same pad cell
       for clock and data.
     - ``func`` timing at slow and fast, ``res_data`` against ``res_clk``
     - open
   * - R9
     - SRAM address and data hold of 0.85 to 0.97 ns at the slow corner
       exceeds a pin-edge register's clock-to-output of about 0.37 ns.
     - medium
     - Hold buffers at every SRAM input in the pin-edge strip, bit mask
       tied high, and the SRAM clock never ahead of the flops.
     - post-tree hold on every SRAM input at slow and fast, the skew
       script with SRAM clock pins, the per-bank slack table
     - open
   * - R10
     - A 1,976 um core leaves about 35 um beside each bank row, so the
       small SRAMs placed against a row cover its pin edge.
     - medium
     - ``u_res_ram`` sits north of the north row and ``u_est_ram`` south of
       the south row, with a macro-free strip along every pin edge.
     - floorplan check in CI (no macro in a pin-edge strip)
     - open
   * - S1
     - The host sees the old high credit right after a short header and
       starts a 4,096-sample symbol for which no region was reserved.
     - high
     - The header is padded to 16 words, and the host samples
       ``smp_credit`` for the first symbol only after the last padding word
       (section 2.3).
     - bench host with a two-flop synchronizer sampling only at the allowed
       points, ``mixed`` with busy regions, bench assertion that credit is
       low two sample cycles after every header and symbol start
     - closed
   * - S2
     - At SF7, an up-chirp peak of 123 and a down-chirp peak of 15 fit both
       t = 10, f = 5 and t = 74, f = -59, and halving the raw difference
       reports the first 64 samples wrong.
     - high
     - The carrier offset is limited to a quarter of the bandwidth, the sum
       of the peaks is wrapped to half a symbol and halved to give f, and
       t = down - f modulo 2^SF (section 7.3).
     - model self-test (t = 10, f = 5 and t = 74, f = -29 at SF7), and the
       same two captures in the ``stale`` run, whose up-chirp peaks wrap
       through bin 0, records exact
     - closed
   * - S3
     - Reading "I on the rising edge" as the capture edge stores the
       previous Q as I, so up-chirps look like down-chirps, while a bench
       with the same reading and the timing analysis both pass.
     - high
     - I is captured on the falling edge after its launch and Q on the next
       rising edge (section 2.1).
     - bench host launching I on the rising and Q on the falling edge, each
       changing 1 to 6 ns after its edge; every record checked
     - closed
