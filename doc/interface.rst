.. ===========================================================================
.. interface.rst
.. Swell-Demod ports, registers and contention rules
.. ===========================================================================

=========================
Swell-Demod Interface Description
=========================

1. Chip Ports
=============

Swell-Demod has 40 signal pads and 24 supply pads. Every input passes through
an ``sg13g2_IOPadIn`` cell and every output through an ``sg13g2_IOPadOut16mA``
cell. The table gives each signal port with its side of the die and the clock
it is timed against.

============== ===== ====== ============ ==================================================
Port           Dir   Side   Clock        Function
============== ===== ====== ============ ==================================================
core_clk       in    west   own          core clock, 103 MHz; 25 MHz in scan shift
smp_clk        in    west   own          sample bus clock, 40 MHz, asynchronous
smp_data[11:0] in    west   smp_clk      I on the rising edge, Q on the falling edge
smp_credit     out   west   smp_clk      grant for one header or symbol
res_clk        out   north  own          forwarded result clock, core/4
res_data[7:0]  out   north  res_clk      result bytes, launched on the falling edge
res_ready      in    north  res_clk      receiver ready, sampled on the rising edge
rst_n          in    south  async        chip reset, active low
scan_en        in    south  core_clk     scan shift enable; low in function
test_mode      in    south  static       test mode; low in function
scan_in[3:0]   in    south  core_clk     scan chain inputs
scan_out[3:0]  out   south  core_clk     scan chain outputs
pps            in    east   async        GPS pulse per second, rising edge counts
irq            out   east   core_clk     interrupt, active high
ovf            out   east   core_clk     sample overflow (STATUS.ovf)
busy           out   east   core_clk     work in progress
============== ===== ====== ============ ==================================================

The supply pads are 8 core pairs (west 1, north 2, south 2, east 3) and 4 I/O
pairs (one on each side).

Port timing is given below. Budgets count from the clock at the port, and the
result bus counts from the forwarded clock at the ``res_clk`` pad, so pad
delays of clock and data cancel.

============== ====================================================================
Port           Budget
============== ====================================================================
smp_data       valid from 6 ns after each ``smp_clk`` edge to 1 ns after the next
res_data       setup 16 ns and hold -2 ns against ``res_clk`` rising, into 10 pF
res_clk        10 pF load
res_ready      valid at most 18 ns after ``res_clk`` rising
============== ====================================================================

2. Bus Protocols
================

The sample bus framing and credit rules are given in the Swell-Demod
specification, section 2. The record layout and the result bus framing are
given in section 8 of that document, and the registers in section 9.

3. Contention and Ordering
==========================

Wherever two requests can meet on one address or resource, the outcome is
fixed as below, or the order is stated to be free.

================================================ ==========================================================
Case                                             Outcome
================================================ ==========================================================
Two paths and one bank in one slot               Cannot occur: the slot schedule gives each bank to one path.
Lane write and later read of one word            The read returns the written word (the write reaches the SRAM first).
Refinement read and a lane write in one bank     Different slots: refinement reads only in its service slot.
Two captures need regions                        Headers are taken in bus order; each takes the lowest free aligned region.
No free region for a grant                       ``smp_credit`` stays low until a region is freed; nothing is lost.
No free capture tag                              The header waits at the FIFO head; credit stays low.
Symbol start while ``smp_credit`` is low         Symbol discarded, STATUS.ovf set, OVF_COUNT + 1, record incomplete.
Word arrives with the FIFO full                  Word dropped, STATUS.ovf set, OVF_COUNT + 1.
FIFO empty                                       The core waits; no event is made up.
Write and read of one register                   Taken in packet order; the read returns the value written before it.
Read with the readback FIFO full                 Read dropped, STATUS.rb_drop set.
Readback and record both pending                 The readback frame goes first, at the next frame boundary.
Result queue full, ``res_ready`` low             Records wait in the estimate store; after 32 open captures, credit stays low. Nothing is lost.
``res_ready`` falls during a frame               The frame completes; the next one waits for ``res_ready`` high.
PPS in the cycle of a capture stamp              The stamp uses the previous latch and sequence number.
Counter wrap                                     Cycles since PPS are taken modulo 2^32; correct while PPS comes within 41.7 s.
Sticky status bit set and cleared in one cycle   The set wins.
IRQ_STATUS bit set and cleared in one cycle      The set wins.
OVF_COUNT at 0xFFFF                              It stays at 0xFFFF.
Datapath reset during a record push              The record enters the queue whole or not at all.
Reset request during a soft reset                The requests merge into one reset.
Symbol start before any valid header             Discarded like a stale start: STATUS.ovf set, OVF_COUNT + 1, no credit used.
Header with an SF outside 7 to 12                All 16 words ignored; no capture opens and the credit is left as it was.
A ninth symbol in one capture                    Stored and freed without a transform; the capture's record is unchanged.
Datapath reset with captures open                The open captures are dropped and give no record; the queue keeps its records.
Configuration write to a read-only register      Ignored.
Two lanes complete in one cycle                  Both are held; refinement serves them in lane order.
Records of captures that complete together       Queued in completion order; equal cycles in lane order.
================================================ ==========================================================
