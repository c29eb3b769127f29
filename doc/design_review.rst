.. ===========================================================================
.. design_review.rst
.. Plan review findings and their coverage
.. ===========================================================================

=======================
Swell-Demod Plan Review
=======================

1. Findings
===========

The plan was reviewed against the requirements before design work, and again
later from the requirements and the plan alone. Each finding below gives the
case that fails, its severity, the fix now in the Swell-Demod specification,
and the test or run that covers it. Chip bench runs are named by their
``+test`` value, lane bench runs by their lists. A finding stays open until
its covering test or run has landed and passes.

The status column gives the state at the release run (chip run 52, commit
053f92f) for R6, R9 and R10, and at commit 5a01c3d for the rest, with the
RTL frozen at 2522730. The chip bench runs passed on the RTL and on both netlists in the
sign-off of chip run 15, and the lane bench runs in the sign-off of lane run
12. R6, R9 and R10 stay open until the chip's own scan, clock-tree, bank-slack
and floorplan checks pass on the final run.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 25 26 10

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
     - ``index`` (samples carry their own index, every record checked
       against the model), ``workload``, and the crossbar's assertion that
       a row written in an ingress slot reaches all eight banks at one row
       (``rtl/bank_xbar.sv``)
     - closed, chip run 15
   * - R2
     - A credit level that keeps one region in hand loses about 1,950
       samples when an SF12 header follows SF7 captures, and leaves one SF12
       region idle.
     - high
     - Credit is a grant for one header or symbol. The sample domain lowers
       it at each start, and the core raises it after reserving a region of
       the current SF (section 2.3).
     - ``mixed`` (SF9, SF12, SF7 and SF12 back to back, failing unless the
       second SF12 capture streams while the first is in the lanes),
       ``stale`` (symbol started on a stale credit, ``ovf`` set, later
       captures exact)
     - closed, chip run 15
   * - R3
     - Block scaling one pass late saturates an SF7 tone at bin 31.3
       (43,478 in pass 5), and a flag not final at the next pass's first
       write doubles one bin.
     - high
     - A pass flags when an output component reaches 2^13, and the next
       pass halves its outputs at the write stage with one guard bit
       (section 5.2).
     - Lane bench lists ``list.txt`` and ``list_full.txt``: tones of
       amplitude 2047 at bin 2^(SF-1)-1 at every SF, and at bins
       2^(SF-1)-1 and 2^(SF-2)-1 with amplitudes 1, 64, 700 and 2047 at
       SF7 and SF12, every word bit-exact. The lane asserts that no
       butterfly output saturates.
     - closed, lane run 12
   * - R4
     - A lane of 4,600 cells with 17,000 elsewhere makes three lanes the
       count nearest 33,000, and three lanes throttle at SF8 and SF9.
     - high
     - Four lanes are fixed, and the first synthesis reports each unit's
       cells and the nearest lane count. The planned size is corrected to
       41,400 cells (section 1.0).
     - ``runs/first_synthesis_cells.rst``, ``workload``
       (``sf9_throttle_cycles`` = 0)
     - closed, chip run 15
   * - R5
     - A sample-domain reset alone with the FIFO pointers at 21 and 19
       leaves 11 stale words for the core, and the next capture completes
       the interrupted symbol.
     - high
     - Either soft reset clears both FIFO sides, both synchronizers and the
       row holding registers, frees the interrupted region, and releases the
       sample side only after the core acknowledges (section 10).
     - ``resets`` (CTRL[0] after a whole symbol, with the next symbol cut
       and words in flight, and with two captures live; a header within
       76 ns of the credit's return; no stale word, next record exact),
       ``dpreset`` (the same for CTRL[1])
     - closed, chip run 15
   * - R6
     - In shift mode the divided clock rises only when chain data says so,
       so the result-bus registers shift on one edge in four.
     - high
     - In test mode the divided-clock and sample-domain registers are
       clocked by ``core_clk`` through clock-mux wrappers, with lockup
       latches at each tree change (sections 11 and 14).
     - Scan shift simulation through every chain (``make check-scan-chip``)
       and a shift-mode report that every scan flop is clocked by
       ``core_clk``
     - closed, chip run 52: all four chains shift in exactly 1933, 1936,
       1935 and 1936 cycles on the signed-off netlist, and every one of the
       7,740 scan flops and 10 lockup latches is clocked by ``core_clk``
       alone in shift mode
   * - R7
     - A datapath reset six bytes into a record makes the receiver take
       idle bytes as the rest of a corrupt record.
     - medium
     - Egress and the result queue are outside the datapath reset, a record
       enters the queue whole, and each frame ends with a check byte
       (sections 8 and 10).
     - ``dpreset``: CTRL[1] landing at every record byte position from -2
       to 19, a header straight after, and a receiver that accepts only
       whole frames with a correct check byte
     - closed, chip run 15
   * - R8
     - Result-bus budgets counted from the internal divided clock miss
       setup by 2.3 ns (3.1 ns available, 5.4 ns needed).
     - high
     - The SDC defines the forwarded clock ``res_clk`` on its port and
       counts ``res_data`` and ``res_ready`` from it, with the same pad cell
       for clock and data.
     - Sign-off timing in ``func`` at slow and fast, ``res_data`` against
       ``res_clk`` at its port: setup +1.482 and +2.419 ns, hold +17.700
       and +17.267 ns
     - closed, chip run 15
   * - R9
     - SRAM address and data hold of 0.85 to 0.97 ns at the slow corner
       exceeds a pin-edge register's clock-to-output of about 0.37 ns.
     - medium
     - Hold buffers at every SRAM input in the pin-edge strip, bit mask
       tied high, and the SRAM clock never ahead of the flops.
     - Post-tree hold on every SRAM input at slow and fast, the clock-tree
       check with SRAM clock pins (``scripts/clock_tree.tcl``), and the
       per-bank slack table (``scripts/bank_slack.tcl``)
     - closed, chip run 52: all 48 entries of the per-bank table are
       positive (least +0.137 ns), and the clock-tree check finds every
       SRAM clock within the lag window of section 14.1 (-0.230 to
       +0.260 ns at slow), after the balance of section 14.2
   * - R10
     - A 1,976 um core leaves about 35 um beside each bank row, so the
       small SRAMs placed against a row cover its pin edge.
     - medium
     - ``u_res_ram`` sits north of the north row and ``u_est_ram`` south of
       the south row, with a macro-free strip along every pin edge.
     - Floorplan check (``scripts/check_floorplan.py``, no macro in a
       pin-edge strip) and a per-bank crossbar route-length report
     - closed for the floorplan: the chip's rules (macro orientation and
       pin edges, small SRAMs off the pin edges, channels, keep-outs, pads,
       layers, scan chains) run in CI on the placed chip with a failing case
       for each; no route-length report was written, and the per-bank slack
       table (R9) stands in for it
   * - S1
     - The host sees the old high credit right after a short header and
       starts a 4,096-sample symbol for which no region was reserved.
     - high
     - The header is padded to 16 words, and the host samples
       ``smp_credit`` for the first symbol only after the last padding word
       (section 2.3).
     - Bench host with a two-flop synchronizer that samples only at the
       allowed points, and its check in every chip run that the credit
       falls in the second sample cycle after each start word and at no
       other time outside a reset; ``mixed`` with busy regions
     - closed, chip run 15
   * - S2
     - At SF7, an up-chirp peak of 123 and a down-chirp peak of 15 fit both
       t = 10, f = 5 and t = 74, f = -59, and halving the raw difference
       reports the first 64 samples wrong.
     - high
     - The carrier offset is limited to a quarter of the bandwidth, the sum
       of the peaks is wrapped to half a symbol and halved to give f, and
       t = down - f modulo 2^SF (section 7.3).
     - Model self-test (``python3 model/test_model.py``, t = 10, f = 5 and
       t = 74, f = -29 at SF7, exact), and the same two captures in
       ``stale``, whose up-chirp peaks wrap through bin 0, records exact
     - closed: the self-test passes 15 of 15 at commit c106e1b, run by
       hand, since CI does not run it
   * - S3
     - Reading "I on the rising edge" as the capture edge stores the
       previous Q as I, so up-chirps look like down-chirps, while a bench
       with the same reading and the timing analysis both pass.
     - high
     - I is captured on the falling edge after its launch and Q on the next
       rising edge (section 2.1).
     - Bench host launching I on the rising and Q on the falling edge, each
       changing 1 to 6 ns after its edge, every record checked; sign-off
       setup at the sample pins +4.246 ns at slow
     - closed, chip run 15
