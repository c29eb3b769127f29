.. ===========================================================================
.. spec.rst
.. Swell-Demod design specification
.. ===========================================================================

===========================================
Swell-Demod LoRa Fine-Timestamp Demodulator
===========================================

1. Overview
===========

Swell-Demod sits beside a gateway's multichannel LoRa receiver. The receiver
forwards the preamble of each captured packet over a 12-bit double-data-rate
sample bus. The chip dechirps and transforms every preamble symbol in one of
four demodulation lanes, refines the spectral peak of each symbol to 1/256 of
a bin, combines the up-chirp and down-chirp estimates to separate arrival time
from carrier offset, and returns one 128-bit timing record per capture over an
8-bit result bus. Records are stamped against a free-running counter that GPS
PPS latches, so the host can compare arrival times across gateways (TDOA).

The chip is built in IHP SG13G2 with a 103 MHz core clock (9.708 ns), about
41,400 standard cells, ten single-port SRAMs and a 64-pad ring.

1.0 Planned size
----------------

The plan first estimated about 33,000 standard cells. The first synthesis
(``runs/first_synthesis_cells.rst``) counted 7,086 cells in each lane and
13,010 outside the lanes, 41,354 in all. Three lanes would come nearer the
estimate, but section 8 needs four to keep pace with SF9 captures
(``bench_sf9_throttle_cycles`` must be 0), so the lane count stays 4 and the
planned size is corrected to about 41,400 cells: about 7,100 in each lane and
13,000 outside them. The lane's cell ceiling in ``signoff/lane.limits.toml``
is 14,200, twice the corrected lane figure.

1.1 Units
---------

The core is divided into the units below, one module per file. The lane is
hardened once and placed four times.

============== =========================================================== ============
Unit           Function                                                    Clock
============== =========================================================== ============
ingress        DDR capture, frame parser, credit, dual-clock FIFO          smp, core
capture_alloc  capture tags, region allocation, lane dispatch, grants      core
bank_xbar      slot counter, row holding registers, request and return     core
swell_lane x4  dechirp, in-place radix-2 FFT, block scaling, magnitudes    core
refine         peak trackers, three-bin fraction, phase, combination       core
egress         result queue control, byte serializer, clock divider        core, res
cfg_regs       configuration registers and readback                        core
timebase       free-running counter, PPS latch                             core
status         interrupt, overflow and busy pins                           core
wrappers       SRAM, clock gate, clock mux, synchronizer, pads             all
============== =========================================================== ============

1.2 Memories
------------

Ten kit SRAMs are used, each behind a wrapper that ties the BIST inputs
inactive, the bit mask to all ones and ``A_DLY`` high.

================ ================================== ================ ======== =========================
Instance         Macro                              Size (um)        Access   Use
================ ================================== ================ ======== =========================
u_bank0..7       RM_IHPSG13_1P_1024x32_c2_bm_bist   416.64 x 336.46  7.3 ns   sample store
u_est_ram        RM_IHPSG13_1P_512x64_c2_bm_bist    784.48 x 191.34  6.4 ns   estimates, capture data
u_res_ram        RM_IHPSG13_1P_256x32_c2_bm_bist    416.64 x 118.78  5.1 ns   result queue (64 records)
================ ================================== ================ ======== =========================

Access times are the slow-corner clock-to-output figures of the kit's Liberty.

2. Sample Bus and Framing
=========================

2.1 Electrical
--------------

``smp_clk`` runs continuously at 40 MHz, asynchronous to the core. The host
launches I on the rising edge and Q on the falling edge of ``smp_clk``, each
1 ns to 6 ns after its edge. The chip captures I on the falling edge that
follows its launch and Q on the next rising edge, so both halves of a sample
are captured at the middle of their valid windows. One sample period carries
one 24-bit bus word ``W = {I[11:0], Q[11:0]}``, with I in ``W[23:12]``.

2.2 Words
---------

The parser reads the word stream in context. Outside a packet, each word is
classified by its top byte.

============ ====================================================================
``W[23:16]`` Meaning outside a packet
============ ====================================================================
0xC5         capture header, word 0: ``W[15:12]`` channel, ``W[11:8]`` SF, ``W[7:0]`` coarse time [39:32]
0x5A         symbol start: ``W[2:0]`` symbol index, followed by 2^SF sample words
0x3C         configuration packet, word 0: ``W[15]`` write, ``W[14:8]`` address
other        idle; the host sends the sync word 0x800800 when it has nothing to send
============ ====================================================================

A capture header is 16 words long: word 0 as above, word 1 is coarse time
[31:8], word 2 carries coarse time [7:0] in ``W[23:16]``, and words 3 to 15
are padding that the parser ignores. The padding covers the credit round trip
described in section 2.3. A configuration packet is 2 words long, and word 1
carries the data in ``W[15:0]`` (ignored for a read). The low 16 bits of
header word 2 are zero and ignored. Sample words are the
two's-complement I and Q values in the range -2048 to 2047. Bits that no
field names are ignored.

A capture is one header followed by eight symbols, indices 0 to 5 being
up-chirps and 6 and 7 down-chirps, all of the header's SF (7 to 12). It
completes once its eight symbols have been transformed and refined, and its
record needs no further header. A header with another SF value is ignored.

2.3 Credit
----------

``smp_credit`` is a grant for one header or one symbol. The sample domain
lowers it in the sample cycle after it decodes a header word 0 or a symbol
start word. The core raises it again after it has reserved a store region of
the SF of the last header (after reset, before any header, the grant needs no
region). The host may send a header word 0 or a symbol start word only while
it sees ``smp_credit`` high, and samples the pin for the first symbol of a
capture only after the last padding word of the header. Configuration packets
need no credit.

The header length covers the whole credit round trip, so a host that follows
these rules is never throttled while a region is free. The fall reaches the
host 4 sample cycles after word 0 (2 to lower the pin, 2 in the host's
synchronizer). The rise takes about 9 sample cycles after word 0 (the header
event leaves the parser after word 2, crosses the FIFO, the allocator reserves
a region and grants, and the grant crosses back), and the host needs 2 more,
against 16 header words. The remaining 5 cycles absorb samples of the previous
symbol still queued in the FIFO ahead of the header.

A symbol start that arrives while ``smp_credit`` is low is a protocol error.
Its 2^SF samples are discarded, ``STATUS.ovf`` is set, ``OVF_COUNT``
increments, and the capture is reported incomplete. Later captures are not
affected.

2.4 Dual-clock FIFO
-------------------

Decoded words cross into the core through a 16-entry FIFO with Gray-coded
pointers and two-flop synchronizers. Each entry holds a 2-bit kind and 24 bits
(sample, header word, symbol event, configuration word). Padding and idle words
are not written. A word that finds the FIFO full is dropped and sets
``STATUS.ovf``; with the credit protocol obeyed this cannot happen, because
ingress drains 0.5 words per core cycle against 0.388 arriving (section 6).

3. Sample Store and Regions
===========================

The store holds 8192 complex samples in eight 1024x32 banks. A word holds I in
bits [31:16] and Q in bits [15:0], both 16-bit two's complement. Store address
``addr[12:0]`` selects bank ``addr[2:0]`` and row ``addr[12:3]``, so
consecutive samples lie in consecutive banks.

A symbol occupies a region of 2^SF words aligned to its size. The allocator
manages the store as 64 blocks of 128 words with a busy bitmap. A region of SF
needs 2^(SF-7) free blocks starting at a multiple of that count, and the
lowest such region is taken. Sample ``n`` of a symbol is written at
``base + n``. A region is reserved when a grant is issued, filled by ingress,
transformed in place by a lane, read for three bins by refinement, and freed.

4. Crossbar
===========

4.1 Slot schedule
-----------------

A free-running counter ``cyc`` counts 0 to 11. Cycles 0 to 10 are lane slots
and cycle 11 is the service slot. A lane-slot counter ``n`` (0 to 7) advances
in lane slots only. In lane slot ``n``, the read path of lane ``L`` owns bank
``(n + 2L) mod 8`` and its write path owns bank ``(n + 2L + 1) mod 8``, so the
four read and four write paths cover the eight banks once. A service-slot
counter ``m`` (0 to 3) advances each service slot. Service slots with
``m`` = 0, 1, 2 go to ingress, which writes its eight row holding registers to
one row of all eight banks at once, if a row is complete. The slot with
``m`` = 3 goes to refinement, which reads one word. Slots are counted at the
SRAM clock edge.

Each lane receives ``slot_service``, ``slot_rd_bank`` and ``slot_wr_bank``.
Their values in cycle ``t`` describe the SRAM slot reached by a request that
the lane presents on its ``rd_`` and ``wr_`` outputs in cycle ``t + 1``; a
lane presents no request in a cycle that follows ``slot_service = 1``, and the
address it presents must lie in the named bank.

4.2 Read pipeline
-----------------

A bank read takes six cycles from address issue to data in the lane's input
register, for every bank and every slot position. The pipeline never stalls.

==== ========================================== ==================
Edge Register                                   Placed at
==== ========================================== ==================
0    lane address register (issue)              lane
1    crossbar request register                  crossbar
2    bank request register                      bank pin edge
3    SRAM input latch                           bank
4    bank data register (7.3 ns access)         bank pin edge
5    crossbar return register (8:1 select)      crossbar
6    lane input register                        lane
==== ========================================== ==================

At the lane's ports, ``rd_data`` carries the word in the fifth cycle after the
cycle in which ``rd_en`` and ``rd_addr`` were presented. A write presented in
cycle ``t`` reaches the SRAM at the end of cycle ``t + 2``, and a read that
reaches the same word at a later SRAM edge returns the new value. Refinement
uses the same stages on its own path.

4.3 Ingress path
----------------

Ingress presents one sample at a time with its store address. The crossbar
holds it in the row holding register of bank ``addr[2:0]``. When the register
of bank 7 is loaded, the row is complete and ``ing_ready`` stays low until the
next ingress service slot writes all eight banks at row ``addr[12:3]``. A row
with the symbol's last sample raises ``ing_last_done`` one cycle after it is
written.

5. Demodulation Lane
====================

5.1 Transform
-------------

Each symbol of ``N = 2^SF`` samples is transformed in place by a radix-2
decimation-in-time FFT with natural-order input and bit-reversed output.
Pass ``s`` (0 to SF-1) has span ``h = N / 2^(s+1)``. For block ``B`` (0 to
2^s - 1) and ``i`` (0 to h-1), the butterfly reads ``a`` at offset
``2hB + i`` and ``b`` at ``2hB + i + h`` and writes ``a + tb`` and ``a - tb``
back to the same offsets, where ``t`` is the twiddle of angle
``-2 pi rev_s(B) / 2^(s+1)`` (``rev_s`` reverses ``s`` bits). After the last
pass, offset ``o`` holds bin ``rev_SF(o)``.

5.2 Arithmetic
--------------

All values are two's complement integers; ``>>`` is an arithmetic shift, which
rounds toward minus infinity.

Trigonometric table
  ``C[k] = round(16384 cos(2 pi k / 512))`` and
  ``S[k] = round(16384 sin(2 pi k / 512))`` for ``k`` = 0 to 511, rounded half
  away from zero, held as 16-bit values. The lane stores one octant and folds.

Complex product
  ``cmul(z, c, s) = ((zr c - zi s) >> 14, (zr s + zi c) >> 14)``, the exact
  integer sums shifted once. Any decomposition that gives the same integers is
  allowed (the lane uses three real multipliers).

Dechirp (pass 0 only)
  Sample ``n`` has phase index
  ``k(n) = ((n^2 - nN) mod 2N) * 512 / 2N``, taken with a floor (for SF7 this
  is a left shift by one). Up-chirp symbols are multiplied by
  ``(C[k], -S[k])`` and down-chirp symbols by ``(C[k], S[k])``. Both operands
  of every pass-0 butterfly are dechirped before the butterfly, and the pass-0
  twiddle is 1.

Twiddle (passes 1 to SF-1)
  ``t = cmul(b, C[k], -S[k])`` with ``k = rev_s(B) * 512 / 2^(s+1)`` taken with
  a floor, so passes beyond the ninth use the nearest lower table angle.

Block scaling
  The butterfly sums are formed with one guard bit (17 bits). Pass ``s``
  shifts its sums right by ``sh(s)`` and saturates to 16 bits, where
  ``sh(0) = 0`` and ``sh(s)`` is the flag of pass ``s - 1``. The flag of a pass
  is set when any component of its 16-bit outputs is at least 8192 or at most
  -8192. Saturation never occurs: a pass at most doubles the complex
  magnitude, and a magnitude that reaches 8192 in one component is halved in
  the next pass, so the largest stored component stays below 23,171. The
  lane asserts this. The symbol's exponent is the sum of ``sh(s)`` over its
  passes.

Magnitude (last pass)
  ``mag(z) = max(|zr|, |zi|) + (min(|zr|, |zi|) >> 2) + (min(|zr|, |zi|) >> 3)``,
  which lies within -2.8% and +6.8% of the true magnitude (3/8 min plus max).

5.3 Schedule
------------

A lane retires one butterfly every two lane slots. It reads one word per lane
slot on its read path, in the order below, so that consecutive reads visit
consecutive banks, and writes each word back exactly 23 lane slots after
reading it (23 is congruent to 7 modulo 8, which puts the write in a slot
that the lane's write path owns for the same bank).

* Span 8 or more: for each block, for each group ``g`` of eight butterflies,
  the eight ``a`` words ``2hB + 8g + 0..7`` and then the eight ``b`` words.
* Span 4, 2 or 1: the words in natural order.

A pass starts right after the previous pass's last read, and a symbol starts
at the first lane slot whose read bank is 0. The first reads of a pass never
overtake the last writes of the previous pass: the largest amount by which a
word's position moves ahead from one pass to the next is 56 lane slots at
SF7 (the worst case), against 128 - 23 = 105 available, and the lane asserts it.
A lane accepts its next command as soon as its last read of a symbol is issued,
so the writes of one symbol overlap the first reads of the next.

A symbol's first read falls in the first lane slot with read bank 0 after
the cycle in which its command is taken. ``cmd_ready`` is low during reset
and high whenever the lane has no read left to issue, from the first rising
edge after reset is released, and
``rd_data`` is ignored in cycles that carry no read.

On the last pass, each written word also appears on ``pk_valid``,
``pk_bin`` (the bin number, ``rev_SF(offset)``) and ``pk_mag``, one cycle
after its write is presented. Two cycles after the symbol's last write is
presented, and after its last ``pk_valid``, ``done_valid`` pulses with
``done_tag`` (the command's tag, returned unchanged) and ``done_exp``.

5.4 Lane ports
--------------

================ ===== ===== ===================================================
Port             Dir   Bits  Meaning
================ ===== ===== ===================================================
core_clk         in    1     core clock
rst_n            in    1     asynchronous reset, released synchronously
test_mode        in    1     test mode (held low in function)
scan_en          in    1     scan shift enable, also the clock gates' test enable
scan_in          in    1     scan chain input
scan_out         out   1     scan chain output
cmd_valid        in    1     symbol command valid
cmd_ready        out   1     lane can take a command
cmd_base         in    13    region base address (aligned to 2^SF)
cmd_sf           in    4     spreading factor, 7 to 12
cmd_down         in    1     1 for a down-chirp symbol
cmd_tag          in    18    opaque tag returned with the completion
slot_service     in    1     next cycle reaches the service slot
slot_rd_bank     in    3     bank owned by the read path in the next cycle
slot_wr_bank     in    3     bank owned by the write path in the next cycle
rd_en            out   1     read request
rd_addr          out   13    read address
rd_data          in    32    read data, five cycles after the request
wr_en            out   1     write request
wr_addr          out   13    write address
wr_data          out   32    write data
pk_valid         out   1     last-pass output valid
pk_bin           out   12    bin number
pk_mag           out   16    magnitude
done_valid       out   1     symbol complete
done_tag         out   18    tag of the command
done_exp         out   4     block exponent
================ ===== ===== ===================================================

Every output is driven by a register and every input goes to a register or to
the first stage of logic that ends in one.

6. Throughput
=============

The sample bus delivers 40 Msample/s, 0.388 samples per core cycle. A symbol
of SF needs ``SF * 2^SF`` lane slots, and each lane gets 11 lane slots in 12
cycles. Four lanes therefore transform ``4 * 11/12 / SF`` samples per cycle.

==== ==================== ===================== =================================
SF   Lane capacity        Bus demand            Result
==== ==================== ===================== =================================
7    0.524 samples/cycle  0.388                 keeps pace
9    0.407                0.388                 keeps pace, 4.9% spare
10   0.367                0.388                 credit throttles the host
12   0.306                0.388                 credit throttles the host
==== ==================== ===================== =================================

Ingress gets three service slots in four, 24 words every 48 cycles (0.5 words
per cycle). Refinement gets one read every 48 cycles, three per symbol, 144
cycles against 330 cycles between symbols at SF7. The pipeline fill of a
lane (23 lane slots and the bank alignment) is paid once per burst of
symbols, since a lane takes its next command when its last read is issued.

7. Refinement
=============

7.1 Peak search
---------------

A tracker for each lane keeps the largest ``pk_mag`` of a symbol and its bin;
of equal magnitudes the lower bin wins. On ``done_valid`` the result is held
as that lane's pending completion and the tracker restarts. Refinement serves
pending completions in lane order. It needs at most about 200 cycles for one,
so four are served within the shortest symbol time (896 cycles at SF7) and a
pending completion is never overwritten; an assertion checks this.

7.2 Fraction and phase
----------------------

For peak bin ``k0``, refinement reads bins ``k0 - 1``, ``k0`` and ``k0 + 1``
(modulo N) at offsets ``rev_SF(bin)``, in that order, and then frees the
region. With ``mm``, ``m0``, ``mp`` their magnitudes (section 5.2):

* ``mp > mm``: ``d = (256 mp) / (m0 + mp)``
* ``mm > mp``: ``d = -((256 mm) / (m0 + mm))``
* otherwise, or a zero divisor: ``d = 0``

with unsigned integer division. The position is
``P = (256 k0 + d) mod 256N``, in 1/256 bin.

The phase of ``X[k0] = (x, y)`` comes from 12 CORDIC iterations on 18-bit
values. If ``x < 0`` the vector is negated and ``z = 32768``, else ``z = 0``.
For ``i`` = 0 to 11, if ``y >= 0`` then
``(x, y, z) = (x + (y >> i), y - (x >> i), z + A[i])``, else
``(x - (y >> i), y + (x >> i), z - A[i])``, with
``A = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5``.
The phase is ``((z + 128) >> 8) mod 256``, in 1/256 turn.

The per-symbol estimate written to the estimate store is ``P`` (20 bits),
``m0`` (16 bits), the phase (8 bits) and the exponent (4 bits).

7.3 Combination
---------------

Symbols 0 and 1 are not used, since the receiver's gain control may still
settle in them. With ``w(v)`` the value ``v`` wrapped into
``[-128N, 128N)`` and all positions in 1/256 bin:

* ``U = (P2 + ((w(P3 - P2) + w(P4 - P2) + w(P5 - P2)) >> 2)) mod 256N``
* ``D = (P6 + (w(P7 - P6) >> 1)) mod 256N``
* ``f = w(U + D) >> 1``, the carrier offset in 1/256 bin, signed
* ``t = (D - f) mod 256N``, the arrival offset in 1/256 sample

An up-chirp delayed by ``t`` samples with carrier offset ``f`` bins peaks at
``f - t`` and a down-chirp at ``f + t``, so ``U + D = 2f`` exactly while
``|f| < N/4``. The carrier offset must stay within a quarter of the
bandwidth; beyond it ``t`` is off by ``N/2``.

7.4 Estimate store
------------------

``u_est_ram`` is addressed ``{tag[4:0], entry[3:0]}``. Entries 0 to 7 hold the
estimates of symbols 0 to 7. Entry 8 holds the capture header (channel, SF,
coarse time [39:0]) and entry 9 the stamp (PPS sequence and cycles since PPS).
Thirty-two captures can be open at once. Writes of estimates have priority
over header writes, and both over the combination's reads.

8. Records and Result Bus
=========================

8.1 Record
----------

Each capture yields one 128-bit record, held as four 32-bit words in
``u_res_ram`` (64 records). A record enters the queue whole or not at all,
and records leave in the order their captures completed.

==== ======= ==========================================================
Word Bits    Field
==== ======= ==========================================================
0    31:28   channel
0    27:24   SF
0    23:16   PPS sequence number at the stamp
0    15:8    coarse time [7:0] from the header
0    7:0     phase of symbol 2's peak, 1/256 turn
1    31:0    core cycles from the last PPS to the stamp
2    31:8    arrival offset ``t``, unsigned, 1/256 sample
2    7       incomplete: a symbol was discarded or never arrived
2    6:4     zero
2    3:0     block exponent of symbol 2
3    31:8    carrier offset ``f``, signed, 1/256 bin
3    7:0     quality: peak magnitude of symbol 2, bits [15:8]
==== ======= ==========================================================

An incomplete record carries channel, SF, stamp and the incomplete flag, with
every other field zero.

8.2 Timestamp
-------------

``timebase`` counts core cycles in 32 bits from reset. A rising edge of
``pps``, after a two-flop synchronizer, latches the count and increments an
8-bit sequence number. A level that is already high when the reset ends is not
an edge, so the first edge counted follows a low level. The stamp of a capture
is taken in the cycle in which the core accepts its header: cycles since PPS
is the count minus the latched count, modulo 2^32. A stamp taken in the cycle
in which the latch is updated uses the previous latch and sequence number. The
difference wraps after 2^32 cycles (41.7 s), so PPS must arrive at least that
often.

8.3 Framing
-----------

``res_clk`` runs continuously at core/4. Bytes are launched on its falling
edge and ``res_ready`` is sampled on its rising edge. Frames can follow back
to back, and the bus carries the idle byte 0x00 while no frame runs.

========== ================================================================
Frame      Bytes
========== ================================================================
record     0xA5, the 16 record bytes (word 0 first, most significant first), check
readback   0x5A, address, data [15:8], data [7:0], check
========== ================================================================

The check byte is the XOR of the bytes between the start byte and itself. A
frame starts only after ``res_ready`` was sampled high at the rising edge
before its start byte, and then runs to its check byte. A pending readback
goes before the next record.

9. Configuration
================

Configuration packets are taken in the order they arrive, so a read that
follows a write of the same register returns the written value. Reads queue
in a four-entry readback FIFO; a read that finds it full is dropped and sets
``STATUS.rb_drop``. Registers are 16 bits; unused bits read 0, and other
addresses read 0 and ignore writes.

===== ============ ====== =====================================================
Addr  Name         Access Fields
===== ============ ====== =====================================================
0x00  ID           R      0x5D10
0x01  CTRL         W      [0] sample-domain reset, [1] datapath reset (pulses)
0x02  STATUS       R      [0] ovf, [1] busy, [2] rb_drop, [15:8] records queued
0x03  STATUS_CLR   W      write 1 to clear ovf [0] or rb_drop [2]
0x04  IRQ_EN       R/W    [2:0] interrupt enables
0x05  IRQ_STATUS   R/W1C  [0] record queued, [1] overflow, [2] PPS
0x06  OVF_COUNT    R      discarded symbols and words, saturating
0x07  SCRATCH      R/W    free
0x08  PPS_SEQ      R      [7:0] PPS sequence number
0x09  REC_COUNT    R      records sent, wrapping
===== ============ ====== =====================================================

``irq`` is high while any enabled IRQ_STATUS bit is set, ``ovf`` follows
STATUS.ovf, and ``busy`` is high while a capture is open, a symbol is stored
or being transformed, or a record is queued.

10. Resets
==========

``rst_n`` is asserted asynchronously and released through a two-flop
synchronizer in each clock domain; in ``test_mode`` it bypasses them.

=================== ============================================ ==========================================
Reset               Clears                                       Keeps
=================== ============================================ ==========================================
rst_n               everything                                   nothing
CTRL[0] sample      parser, DDR registers, credit, both FIFO     lanes, refinement, estimates, queue,
                    sides and pointer synchronizers, row         egress, registers, timebase
                    holding registers, the symbol being filled
CTRL[1] datapath    all of the above, crossbar, allocator,       registers, timebase, STATUS bits,
                    lanes, refinement and open captures          egress and the result queue
=================== ============================================ ==========================================

A sample-domain reset frees the region being filled and the reserved region
and closes the open capture: its record is emitted incomplete once its stored
symbols are done. The core holds a request to the sample domain until the
sample domain acknowledges it, and the sample domain leaves reset only after
the request falls, so both FIFO sides restart empty. ``smp_credit`` is low
while either domain is in reset, and rises after the reset ends as after
``rst_n``. Egress and the queue never see the datapath reset, so a record
already on the bus is never cut short.

The test-mode bypass of each synchronizer is an instance of the kit's mux
cell (``test_mux``), so that with ``test_mode`` held low in function mode
``rst_n`` reaches only the synchronizer flops. Each synchronized reset that
reaches more than 200 registers is distributed by a planned buffer tree,
built after placement: leaves of at most eight loads grouped by position,
each level above grouped the same way, each buffer at the centre of its
group. The datapath reset (2,610 loads) and the core reset (392) have such
trees, whose depth of six to seven buffers keeps recovery within a core
cycle from any corner of the core.

11. Clocks and Test
===================

================ ============ =========================================================
Clock            Period       Source
================ ============ =========================================================
core_clk         9.708 ns     pad, slot nearest the southwest corner (40 ns in shift)
smp_clk          25 ns        pad, asynchronous to core_clk
res_clk_div      38.832 ns    divide-by-4 register in egress, behind a clock-gate wrapper
res_clk          38.832 ns    output port, forwarded from res_clk_div
================ ============ =========================================================

Crossings are the dual-clock FIFO pointers, the credit grant toggle, the
sample-domain reset request and acknowledge, and ``pps``. Every register is a
scan flip-flop, in four chains; chain ``k`` runs through lane ``k``'s chain and
a quarter of the top-level registers. In ``test_mode`` the sample-domain and
divided-clock registers are clocked by ``core_clk`` through clock-mux
wrappers, lockup latches sit where a chain changes clock tree, and ``rst_n``
bypasses the synchronizers. Every enabled register group is clocked through a
clock-gate wrapper whose test enable is ``scan_en``.

12. Unit Interfaces
===================

Inside ``swell_core`` the units connect as below. A ``valid``/``ready`` pair
transfers in a cycle in which both are high. Pulses last one cycle. Every
signal is in the core clock domain unless named otherwise, and ``dp_rst_n``
is the datapath reset (section 10).

12.1 Reset control (``reset_ctrl``)
-----------------------------------

Inputs ``core_clk``, ``smp_clk`` (after the test clock mux), ``rst_n`` (pad),
``test_mode``, ``smp_soft`` and ``dp_soft`` (pulses from ``cfg_regs``).
Outputs ``core_rst_n`` (registers, timebase, status, egress), ``dp_rst_n``
(ingress core side, crossbar, allocator, lanes, refinement), ``smp_rst_n``
(sample domain) and ``smp_flush``, high in the core domain from a sample-domain
or datapath soft reset request until the sample domain has acknowledged and
released. A datapath reset holds ``dp_rst_n`` low for 8 cycles and also runs
the sample-domain handshake.

12.2 Ingress to allocator and crossbar
--------------------------------------

================= ===== =====================================================
Signal            Bits  Meaning
================= ===== =====================================================
ev_valid/ready    1     event from the FIFO head
ev_kind           2     0 header, 1 symbol start, 2 symbol discarded
ev_channel        4     header channel
ev_sf             4     header SF, or the SF of the symbol
ev_time           40    header coarse time
ev_index          3     symbol index
ev_base           13    from the allocator: base of an accepted symbol start
grant             1     from the allocator: raise smp_credit (pulse)
ing_valid/ready   1     sample to the crossbar's row holding register
ing_addr          13    store address
ing_data          32    {I, Q}, sign-extended to 16 bits each
ing_last          1     last sample of the symbol
ing_last_done     1     from the crossbar: the row with the last sample is in the banks
cfg_valid/ready   1     configuration packet to ``cfg_regs``
cfg_write         1     write
cfg_addr          7     register address
cfg_wdata         16    data
ovf_event         1     a word was dropped or a symbol discarded (pulse)
================= ===== =====================================================

12.3 Allocator to lanes and refinement
--------------------------------------

The allocator drives one ``cmd_valid`` per lane and shared ``cmd_base``,
``cmd_sf``, ``cmd_down`` and ``cmd_tag``. A tag is
``{capture[4:0], symbol[2:0], base[12:7], sf[3:0]}``, so a completion carries
everything refinement needs. Symbols are dispatched in the order they were
stored, each to the lowest-numbered lane that is ready.

================= ===== =====================================================
Signal            Bits  Meaning
================= ===== =====================================================
cap_valid/ready   1     capture opened: write header and stamp entries
cap_tag           5     capture
cap_channel       4     channel
cap_sf            4     SF
cap_time          40    coarse time
cap_since_pps     32    cycles since PPS at the stamp
cap_pps_seq       8     PPS sequence number
miss_valid/ready  1     symbols of a capture that will never arrive
miss_tag          5     capture
miss_count        4     number of such symbols (1 to 8)
free_valid        1     from refinement: region read, free it (pulse)
free_base         13    region base
free_sf           4     region SF
tag_free_valid    1     from refinement: record queued, capture tag free (pulse)
tag_free          5     capture
================= ===== =====================================================

12.4 Refinement, crossbar and egress
------------------------------------

Refinement reads through ``ref_req_valid/ready`` and ``ref_req_addr``; the
crossbar keeps one request and issues it in the next refinement slot, and
returns ``ref_rsp_valid`` with ``ref_rsp_data`` five cycles after the issue
cycle, as for a lane. Refinement pushes records to egress with
``rec_valid/ready``, ``rec_data`` (32 bits) and ``rec_last``, and starts a
record only while ``rec_space`` says four words are free. ``cfg_regs`` hands
readbacks to egress with ``rb_valid/ready``, ``rb_addr`` and ``rb_data``.

12.5 Crossbar to banks
----------------------

The crossbar holds one ``bank_port`` for each bank (``u_port0`` to
``u_port7``), with that bank's request register and data register, placed at
the bank's pin edge. The SRAM wrappers ``u_bank0`` to ``u_bank7`` sit in
``swell_core`` between them.

13. Floorplan
=============

13.1 Outline
------------

The core is square, and its side follows from a starting utilization of 53%,
counted as the standard-cell area of both levels plus the SRAM area, over the
core area. The first synthesized netlists give the figures below, with every
register counted as the scan flop it becomes after the floorplan
(``scripts/floorplan_chip.py`` computes them and ``scripts/utilization.py``
checks them).

=============================== ==============
Item                            Area (um2)
=============================== ==============
chip cells, lanes excluded      330,121
four lanes, 129,584 each        518,335
ten SRAMs                       1,321,053
total                           2,169,509
core at 53%                     4,093,413
=============================== ==============

The RTL is frozen at commit 2522730, and with it this outline; a later RTL
change needs a reason from a report, a review finding or a failing test. The
core is 2026.08 um square (4.105 mm2), the next common multiple of the row
height and the site width. Around it lie a 60 um gap for the core ring, the 180 um I/O
cells, 70 um bond pads and a 70 um seal-ring keep-out, so the die is 2787 um
square (7.767 mm2).

13.2 Macros
-----------

The eight banks stand in two rows of four, flush with the west and east core
edges, so the three channels between neighbouring banks are
(2026.08 - 4 x 416.64) / 3 = 119.8 um wide, above the 80 um minimum that the
grid and the edge-pad wires need. The north row is placed R0 and the south row
MX, so both pin edges face the band between the rows. A 40 um strip along each
pin edge is kept free of macros and holds that bank's port registers and the
hold buffers of its inputs. ``u_res_ram`` sits on the north core edge and
``u_est_ram`` on the south edge, each with its pins towards the rows and a
channel of 63.7 um between it and its row, so neither covers a bank's pin
edge.

The band between the two strips is 2026.08 - 1190.44 = 835.6 um tall. It holds
two lanes above each other on each side (2 x 359.10 um plus 10 um halos), the
west lanes R0 and the east lanes MY, so that all four pin edges face the
crossbar in the middle. Ingress sits in a 160 um column at the west end of the
band beside the sample pads, with its sample-clock registers in a fenced
region next to them, and timebase and status sit in the same column at the
east end. Refinement stays by the crossbar, and egress between the north row
and the result pads.

13.3 Pads
---------

The 64 pads are placed by side as the interface description lists them, with
``core_clk`` in the west slot nearest the southwest corner and the supply
pairs spread between the signal groups. I/O fillers close every gap between
pads.

14. Clock Distribution
======================

``core_clk`` enters at the southwest corner. A buffered trunk on a
non-default rule (double width and spacing) runs about 1.4 mm to the middle of
the band, and a balanced tree serves the SRAM clock pins, the four lanes'
clock pins and the flops from there. Insertion delay must stay within 3.5 ns
from the pad and skew within 0.6 ns over every flop and SRAM clock pin, flat
across the lanes; the lane's own tree (under 1 ns) is part of that insertion
delay. Both are read at the slow corner on the sign-off parasitics, without
the constraints' on-chip-variation derates, which belong to the paths' slack. The SRAM inputs need 0.85 ns to 0.97 ns of hold at the slow corner, more
than a port register's clock-to-output, so every SRAM input gets hold buffers
in its pin-edge strip.

14.1 SRAM clock lag
-------------------

Each SRAM clock pin is timed against its port registers: the request
registers that launch into its address, data and enable pins and the data
registers that take ``A_DOUT``. Its lag behind one of them is the SRAM
clock's arrival less that register's, at the slow corner, and is negative
where the SRAM clock leads. A lag costs the return path's setup and the
request side's hold. A lead costs the request side's setup and the return
path's hold. The budgets of the four are given in the table below, from the
SRAM's Liberty at the slow corner (setup) and the fast corner (hold).

=============================================== ========= ==============
Path                                            Budget ns Limits
=============================================== ========= ==============
return setup: 9.708 - 0.30 uncertainty - 7.45   1.50      lag
access - 0.31 register setup - 0.15 wire
request hold: 0.15 clock-to-output against      -0.19     lag, paid by
0.34 address hold, before hold buffers                    hold buffers
request setup: 9.708 - 0.30 - 0.5 clock-to-     9.1       lead
output and wire + 0.20 (negative setup)
return hold: 2.0 access at least against 0.1    1.9       lead
register hold
=============================================== ========= ==============

The window of every SRAM clock pin is -0.5 ns to +0.5 ns against each of its
port registers. A lag at the top of the window leaves the return path 1.0 ns
of slack and costs each SRAM input about five hold buffers. A lead at the
bottom leaves both lead-limited paths over 1.4 ns. The layout builds each
SRAM's clock from a buffer of its own beside the pin, fed from the parent of
its data registers' leaf buffer, and aims at -0.40 to +0.40 ns, so that
routing keeps the pin within the window.

The divided clock ``res_clk_div`` gets its own small tree from the clock-gate
wrapper after the divider, and the sample clock its own tree inside the
sample fence. In test mode both are replaced by ``core_clk`` through their
clock-mux wrappers. Each scan chain shifts in exactly as many cycles as it
holds flops. A falling-edge flop never takes its scan data straight from a
rising-edge flop, since both would then load the same bit: falling-edge flops
start a chain segment, or a lockup latch stands between. A lockup latch also
sits wherever a chain passes from one clock tree to another.

14.2 Balance on the routed tree
-------------------------------

The tree builder balances on estimated wires. The routed branches, with the
kit's via resistance, run up to 0.9 ns over that estimate through the
crowded channels, so the layout balances the core clock again on the
extraction of its routed tree (the clock balance stage). The stage reads
each sink's arrival with the constraints' late derate of 1.05, counts each
lane at its clock pin plus the lane's own tree from the lane's timing view,
and brings the sinks into a window: late branches move to an earlier clock
net nearby, early ones take delay buffers at their input.

The window follows from the gap between the stage's reading and the
sign-off reading of section 14 (no derates, sign-off's extraction). On the
first balanced layout (chip run 41) the stage's last reading was 3.323 ns of
insertion and 0.491 ns of skew, and sign-off's extraction gave 3.341 ns and
0.585 ns: the latest sink 0.5% later and the spread 19% wider. Against
chip run 37's unbalanced tree the gaps were 5.7% and 14% from a derate-free
reading of the flow's extraction. The layout keeps in hand, on sign-off's
parasitics at the slow corner:

================================ ======== ======= ===================
Figure                           Limit    In hand Stage's reading
================================ ======== ======= ===================
Insertion (latest sink)          3.5 ns   0.15 ns at most 3.33 ns
Skew (spread of the sinks)       0.6 ns   0.05 ns at most 0.46 ns
SRAM lag (section 14.1)          ±0.5 ns  0.05 ns within ±0.45 ns
================================ ======== ======= ===================

The stage's reading allows (3.5 - 0.15) / 1.005 = 3.33 ns and
(0.6 - 0.05) / 1.19 = 0.46 ns. Three rounds of the stage left sinks up to
0.07 ns outside its window, so the window is 2.90 ns to 3.25 ns, 0.35 ns
wide, with up to four rounds. Hold is repaired in both modes after the
balance, and the changed nets alone are routed again.

On the balanced layout of release 1.2 (chip runs 44 and 45) the stage read
3.295 ns and 0.510 ns, and the own clock-tree check on sign-off's
parasitics 3.274 ns and 0.520 ns at slow, with every SRAM lag between
-0.230 ns and +0.260 ns: 0.226 ns of insertion, 0.080 ns of skew and
0.240 ns of lag in hand. The patch stage of section 14.3 left these figures
unchanged on chip run 49, and the ring stage of section 15 on chip run 52.
The gap in spread
was 2% there and 26% on chip run 42, against the 19% allowed for.

14.3 Repairs on the balanced layout
-----------------------------------

The RTL repairs after release 1.2 (the credit pin held after a soft-reset
write, the pps edge detector and the lanes' idle reading in ``busy``) add
seven registers and change three cones. A new layout of the repaired RTL
did not route, so the layout is built from the RTL of release 1.2, which
``flow/chip/layout_rtl.patch`` restores in a copy, and the repairs enter the
balanced layout in the patch stage (``flow/chip/patch.tcl``):

* each new register is built with the fan-in cone of its D pin, copied gate
  for gate from the synthesis of the repaired RTL, and reads existing
  registers through an inverter on their Q_N, so that their nets keep their
  loads;
* each new register joins the scan chain ahead of a neighbour on the same
  clock and reset, with a delay cell at each new hop and one ahead of its
  D pin for hold, and takes a clock
  leaf, reset net and scan-enable net that has room within the fanout limit
  of 8;
* the pad branch of ``smp_credit`` moves to the new credit register, the
  pps edge reads ``pps_seen | ~pps_armed`` for ``pps_seen``, and each of the
  four ``cmd_ready`` inputs of the ``busy`` register's cone reads
  ``cmd_ready | ~lanes_live``.

Only the new cells are placed, inside the fence of their anchor, and only
their nets and the nets they join are routed again. Sign-off compares the
final netlist with the synthesis of the repaired RTL.

15. Power Grid
==============

The core has a ring and straps on TopMetal1 and TopMetal2, Metal1 rails, and
Metal5 macro grids across each SRAM's Metal4 supply pins (``VDD!``,
``VDDARRAY!``, ``VSS!``). The ring's two 10 um loops stand 3 um apart on
TopMetal1 (west and east sides) and 5 um apart on TopMetal2 (south and north
sides), where the kit recommends 5 um beside a line wider than 5 um over a
parallel run of more than 50 um (rule TM2.bR). The power grid stage draws
both layers 3 um apart, and the ring stage (``flow/chip/ring.tcl``), after
the patch stage, moves the outer loop's TopMetal2 sides 2 um outward with
their vias and lengthens its TopMetal1 shapes to meet them, the net's pin
shapes with them: nothing below TopMetal1 moves. Drawn in the power grid stage, the same ring left
placement and routing unchanged, but the first extraction after routing
then read other couplings and every later repair, and so the layout, came
out another. Sign-off's DRC runs that rule
as an own deck (``scripts/recommended.drc``): the kit's deck holds it among
its recommended rules, but checks it so that each wide line, which is also
on the layer it is checked against, shields its neighbour, and it marked
nothing on the ring at 3 um on both layers. Each lane brings its supply pins out on TopMetal1,
and the chip joins them from its TopMetal2 straps. The static IR drop limit of
3% of the supply per rail is shared between the levels, since their drops add:
2.5% at the chip, from the supply pads to the lane's pins, and 0.5% inside the
lane. DC current density on every grid segment, via and pad connection stays
within the DCCURRENTDENSITY limits of the kit's technology LEF.

16. Hand-off Figures
====================

Besides the sign-off report, the hand-off carries a table of the worst setup
and hold slack of each bank's request side (paths ending at the SRAM's input
pins) and return side (paths from ``A_DOUT`` to the bank data register), at
the slow and fast corners. Every entry must be positive; the read pipeline of
section 4.2 allows no extra stage for a bank that misses.
