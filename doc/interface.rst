.. ===========================================================================
.. interface.rst
.. Swell-Demod ports, registers and ordering rules
.. ===========================================================================

=================================
Swell-Demod Interface Description
=================================

1. Ports
========

Swell-Demod sits in a ring of 64 pads: 40 signal pads and 24 supply pads.
Every input passes through an ``sg13g2_IOPadIn`` cell and every output through
an ``sg13g2_IOPadOut16mA`` cell, each behind a wrapper in ``rtl/pad_in.sv`` or
``rtl/pad_out.sv``. No pad is bidirectional.

1.1 Signal pads
---------------

The signal ports are listed below with their side of the die, the clock that
times them, and the level they hold while ``rst_n`` is low. The order of the
pads along each side is given in the Swell-Demod Integration Notes, section 1.

.. list-table::
   :header-rows: 1
   :widths: 16 5 7 14 9 49

   * - Port
     - Dir
     - Side
     - Timed against
     - In reset
     - Function
   * - ``core_clk``
     - in
     - west
     - own clock
     - --
     - Core clock, 9.708 ns (103 MHz). In scan shift, 40 ns (25 MHz).
   * - ``smp_clk``
     - in
     - west
     - own clock
     - --
     - Sample bus clock, 25 ns (40 MHz), asynchronous to ``core_clk``. It
       clocks nothing while ``test_mode`` is high.
   * - ``smp_data[11:0]``
     - in
     - west
     - both edges of ``smp_clk``
     - ignored
     - I after the rising edge, Q after the falling edge (section 2).
   * - ``smp_credit``
     - out
     - west
     - ``smp_clk``
     - 0
     - Grant for one header or one symbol.
   * - ``res_clk``
     - out
     - north
     - own clock
     - 0
     - Forwarded result clock, ``core_clk`` divided by 4 (38.832 ns).
   * - ``res_data[7:0]``
     - out
     - north
     - ``res_clk``
     - 0x00
     - Result and readback bytes, launched on the falling edge of
       ``res_clk``.
   * - ``res_ready``
     - in
     - north
     - ``res_clk``
     - ignored
     - Receiver ready, sampled on the rising edge of ``res_clk``.
   * - ``rst_n``
     - in
     - south
     - asynchronous
     - --
     - Chip reset, active low (section 4).
   * - ``test_mode``
     - in
     - south
     - static
     - --
     - Test mode. Held low in function.
   * - ``scan_en``
     - in
     - south
     - ``core_clk``
     - --
     - Scan shift enable and test enable of every clock gate. Held low in
       function.
   * - ``scan_in[3:0]``
     - in
     - south
     - ``core_clk``
     - ignored
     - Scan chain inputs. Unused in function.
   * - ``scan_out[3:0]``
     - out
     - south
     - ``core_clk``
     - --
     - Scan chain outputs. In function each carries the last register of
       its chain and has no meaning.
   * - ``pps``
     - in
     - east
     - asynchronous
     - ignored
     - GPS pulse per second. Each rising edge latches the time base.
   * - ``irq``
     - out
     - east
     - ``core_clk``
     - 0
     - Interrupt, high while any enabled IRQ_STATUS bit is set.
   * - ``ovf``
     - out
     - east
     - ``core_clk``
     - 0
     - Follows STATUS.ovf.
   * - ``busy``
     - out
     - east
     - ``core_clk``
     - 0
     - High while a capture is open, a symbol is stored or being
       transformed, refinement works, or a record is queued. A capture is
       open from its header until its record enters the result queue.

1.2 Supply pads
---------------

The 24 supply pads form 8 core pairs and 4 I/O pairs, spread over the four
sides as below. Core pads (``sg13g2_IOPadVdd``, ``sg13g2_IOPadVss``) connect
to the nets ``VDD`` and ``VSS``, which also feed the SRAM array supply. I/O
pads (``sg13g2_IOPadIOVdd``, ``sg13g2_IOPadIOVss``) connect to ``IOVDD`` and
``IOVSS``, which feed the pad ring alone.

====== ========== ============================================= ======================================
Side   Pairs      Core supply pads                              I/O supply pads
====== ========== ============================================= ======================================
West   1 + 1      u_pad_vdd_w0, u_pad_vss_w0                    u_pad_iovdd_w0, u_pad_iovss_w0
North  2 + 1      u_pad_vdd_n0/n1, u_pad_vss_n0/n1              u_pad_iovdd_n0, u_pad_iovss_n0
South  2 + 1      u_pad_vdd_s0/s1, u_pad_vss_s0/s1              u_pad_iovdd_s0, u_pad_iovss_s0
East   3 + 1      u_pad_vdd_e0/e1/e2, u_pad_vss_e0/e1/e2        u_pad_iovdd_e0, u_pad_iovss_e0
Total  8 + 4      16 pads                                       8 pads
====== ========== ============================================= ======================================

1.3 Port timing
---------------

The budgets below are those the chip is signed off against. Each counts from
the clock at the chip's own pin, so pad delays are inside the chip's part of
the budget. Every output drives 10 pF, and every input is driven as by the
kit's ``sg13g2_buf_8``.

.. list-table::
   :header-rows: 1
   :widths: 20 24 56

   * - Port
     - Reference
     - Budget
   * - ``smp_data[11:0]``
     - rising and falling edge of ``smp_clk``
     - Input delay 1.0 ns minimum and 6.0 ns maximum after each edge, board
       skew included. Data is valid from 6.0 ns after one edge to 1.0 ns
       after the next.
   * - ``smp_credit``
     - rising edge of ``smp_clk``
     - Output delay 12.5 ns maximum and 0 ns minimum. The host takes the pin
       through its own two-flop synchronizer.
   * - ``res_data[7:0]``
     - rising edge of ``res_clk`` at its pin
     - Output delay 16.0 ns for setup and -2.0 ns for hold. Bytes are
       launched on the falling edge before that rising edge.
   * - ``res_ready``
     - rising edge of ``res_clk`` at its pin
     - Input delay 18.0 ns maximum and 0 ns minimum.
   * - ``irq``, ``ovf``, ``busy``
     - rising edge of ``core_clk``
     - Settled within two core cycles (19.416 ns) of the edge that launched
       the change, pad and load included. The host reads them as levels.
   * - ``scan_out[3:0]`` in function
     - rising edge of ``core_clk``
     - As the status pins. No receiver samples them.
   * - ``pps``, ``rst_n``
     - none
     - Asynchronous. The wire from the pad to the first synchronizer stage
       is bounded to 9.0 ns.
   * - inputs in shift
     - rising edge of ``core_clk``
     - ``smp_data``, ``res_ready`` and ``scan_in`` change between 2.0 ns and
       10.0 ns after the edge.
   * - outputs in shift
     - rising edge of ``core_clk``
     - ``smp_credit``, ``res_data``, ``irq``, ``ovf``, ``busy`` and
       ``scan_out`` are valid from 10.0 ns before the next edge.

``pps`` must stay high and low for longer than one core cycle (9.708 ns) each
to be seen. Every rising edge that is seen counts once. A pulse that is
already high when ``rst_n`` is released is not counted.

2. Bus Transfers
================

2.1 Sample bus
--------------

The word format, the capture header, the configuration packet and the credit
rules are given in the Swell-Demod specification, sections 2.1 to 2.3. The
points below add what can be observed at the pins.

* Outside a packet, a word whose top byte is not 0xC5, 0x5A or 0x3C is idle
  and is not written to the FIFO. Inside a packet, every word belongs to it,
  so a start word sent inside a header or a symbol is taken as padding or as
  a sample.
* A configuration packet needs no credit and may follow any complete packet.
* After a discarded symbol start, the parser skips the 2^SF words that
  follow it, with the SF of the last valid header. Before any valid header
  this SF is 7, so 128 words are skipped.
* The symbol index of a start word chooses the chirp (indices 6 and 7 are
  down-chirps) and the estimate entry. Each index from 0 to 7 must appear
  once per capture. A repeated index overwrites the earlier estimate, and the
  record is then not defined.
* ``smp_credit`` falls in the second sample cycle after a header word 0 with a
  valid SF or an accepted symbol start word, and at no other time outside a
  reset.

2.2 Result bus
--------------

The record layout and the frame formats are given in the specification,
sections 8.1 and 8.3. The address byte of a readback frame is
``{0, address[6:0]}``. ``res_clk`` runs whenever ``rst_n`` is high and
``test_mode`` is low, and ``res_data`` carries 0x00 while no frame runs. A frame
starts only when ``res_ready`` was high at the rising edge of ``res_clk``
before its start byte, and then runs to its check byte whatever
``res_ready`` does.

3. Registers
============

Registers are 16 bits wide and are reached by configuration packets on the
sample bus (specification, section 2.2). A read returns the register's value
in the core cycle in which the packet is carried out, in a readback frame on
the result bus. Reads wait in a four-entry readback FIFO. A readback leaves
the FIFO when its frame starts. A read that finds the FIFO full is dropped
and sets STATUS.rb_drop. Only ``rst_n`` resets the
registers. Neither soft reset changes them.

The register map is given below. Bits that are not listed read 0 and ignore
writes. Addresses 0x0A to 0x7F read 0x0000 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 7 12 8 7 9 57

   * - Addr
     - Name
     - Bits
     - Access
     - Reset
     - Function and side effects
   * - 0x00
     - ID
     - [15:0]
     - R
     - 0x5D10
     - Chip identity. Writes are ignored.
   * - 0x01
     - CTRL
     - [0]
     - W
     - --
     - Writing 1 starts a sample-domain reset (section 4). The bit is not
       stored.
   * -
     -
     - [1]
     - W
     - --
     - Writing 1 starts a datapath reset (section 4). The bit is not
       stored. CTRL reads 0x0000.
   * - 0x02
     - STATUS
     - [0]
     - R
     - 0
     - ovf. Set by every discarded symbol start and every word dropped at
       the FIFO. Held until cleared through STATUS_CLR[0]. The ``ovf`` pin
       follows it one core cycle later.
   * -
     -
     - [1]
     - R
     - 0
     - busy. The level of the ``busy`` pin.
   * -
     -
     - [2]
     - R
     - 0
     - rb_drop. Set when a read finds the readback FIFO full. Held until
       cleared through STATUS_CLR[2].
   * -
     -
     - [15:8]
     - R
     - 0
     - Records queued, 0 to 64. Rises when a whole record enters the result
       queue and falls when the record's check byte is loaded for output.
   * - 0x03
     - STATUS_CLR
     - [0]
     - W
     - --
     - Writing 1 clears STATUS.ovf. OVF_COUNT is not cleared.
   * -
     -
     - [2]
     - W
     - --
     - Writing 1 clears STATUS.rb_drop. STATUS_CLR reads 0x0000.
   * - 0x04
     - IRQ_EN
     - [2:0]
     - R/W
     - 0
     - Enables of the IRQ_STATUS bits. ``irq`` is the OR of the enabled
       bits, registered, so it follows a change one core cycle later.
   * - 0x05
     - IRQ_STATUS
     - [0]
     - R/W1C
     - 0
     - Record queued. Set when a record enters the result queue.
   * -
     -
     - [1]
     - R/W1C
     - 0
     - Overflow. Set with STATUS.ovf.
   * -
     -
     - [2]
     - R/W1C
     - 0
     - PPS. Set one core cycle after PPS_SEQ takes a new value. Every bit
       is set whether or not it is enabled.
   * - 0x06
     - OVF_COUNT
     - [15:0]
     - R
     - 0
     - Discarded symbol starts and dropped words, one count each. Holds at
       0xFFFF. Only ``rst_n`` clears it.
   * - 0x07
     - SCRATCH
     - [15:0]
     - R/W
     - 0
     - Free for the host.
   * - 0x08
     - PPS_SEQ
     - [7:0]
     - R
     - 0
     - PPS edges seen, modulo 256. Records carry the same number.
   * - 0x09
     - REC_COUNT
     - [15:0]
     - R
     - 0
     - Records sent, modulo 2^16. It advances one core cycle after the
       records queued field falls. Readback frames are not counted.

4. Resets
=========

What each reset clears and keeps is given in the specification, section 10.
The table below gives what the ports show while each reset acts, and when
the next transfer may start. No port accepts a transfer while the logic
behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 14 28 28 30

   * - Reset
     - Duration
     - Ports meanwhile
     - First transfer after it
   * - ``rst_n``
     - While the pin is low, then two rising edges of each domain's own
       clock.
     - Every output at its reset level (section 1.1). Sample words and
       ``res_ready`` are ignored.
     - A header or packet once the host sees ``smp_credit`` high. The
       result bus starts with the first ``res_clk`` cycle.
   * - CTRL[0], sample domain
     - Until the request has risen and fallen in the sample domain and been
       acknowledged each time, through two flops per crossing.
     - ``smp_credit`` low. Sample words are dropped. ``res_clk`` and the
       result bus run on, and frames complete.
     - A header or packet once the host, after the CTRL write, has seen
       ``smp_credit`` low and then high. The host counts from its sample of
       ``smp_credit`` at the third rising edge of ``smp_clk`` after the edge
       that launches the write's word 1, because the chip holds the pin low
       from the second such edge until the reset ends.
   * - CTRL[1], datapath
     - 8 core cycles for the datapath, and the sample-domain handshake
       beside it.
     - As for CTRL[0].
     - As for CTRL[0].

5. Contention and Ordering
==========================

Wherever two requests can meet on one address or resource, the outcome is
fixed as below, or the order is stated to be free. Cases marked as a protocol
error cannot arise while the host keeps to the specification, section 2.3.

5.1 Sample bus, FIFO and credit
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Case
     - Outcome
   * - Symbol start while ``smp_credit`` is low (protocol error)
     - Discarded with its 2^SF samples. STATUS.ovf and IRQ_STATUS[1] are
       set, OVF_COUNT counts one, and the open capture is reported
       incomplete. The credit stays as it was.
   * - Symbol start before the first valid header after a reset
     - Discarded as above, with 128 words skipped. No capture is open, so
       no record is affected.
   * - Header word 0 while ``smp_credit`` is low (protocol error)
     - Taken as a header. No error is counted.
   * - Header with an SF outside 7 to 12
     - All 16 words are ignored. No capture opens, the credit is left as it
       was, and the capture before it stays open with its own SF.
   * - New header while a capture is open
     - The open capture closes, and its missing symbols make its record
       incomplete.
   * - A ninth symbol in one capture
     - Stored and freed without a transform. The record is unchanged.
   * - Word arrives with the FIFO full (protocol error)
     - The word is dropped, STATUS.ovf is set and OVF_COUNT counts one. The
       symbol or header that lost it may never complete, and later
       captures can wait behind it until a soft reset.
   * - A dropped word and a discarded symbol in one core cycle
     - Both are counted, the second one cycle later.
   * - FIFO empty
     - The core waits. No event is made up.
   * - Configuration packet at the FIFO head while a header or symbol start
       waits for the allocator
     - The packet is carried out at once. Samples and events stay in bus
       order, and configuration packets stay in bus order among themselves.
   * - No free store region for a grant
     - ``smp_credit`` stays low until refinement frees a region. Nothing is
       lost.
   * - No free capture tag (32 captures open)
     - The header waits at the FIFO head with the samples and events behind
       it, and ``smp_credit`` stays low.
   * - Two captures need regions
     - Headers are taken in bus order. Each takes the lowest free tag and
       the lowest free aligned region of its SF.
   * - Region freed by refinement while a reservation is made
     - The two touch different blocks. A freed region can be reserved from
       the second core cycle after the free.

5.2 Crossbar and sample store
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Case
     - Outcome
   * - Two paths and one bank in one slot
     - Cannot occur. The slot schedule gives each bank to one path per slot
       (specification, section 4.1), and the crossbar asserts it.
   * - Ingress row write and refinement read
     - Different service slots. Ingress owns three in four, refinement the
       fourth.
   * - Ingress row complete before its slot
     - The row waits in the holding registers, the ingress path stalls, and
       samples wait in the FIFO.
   * - Lane write followed by a read of the same word
     - The read returns the written word. A write reaches the SRAM two
       cycles after it is presented, and a pass's first reads never
       overtake the previous pass's last writes (asserted).
   * - Refinement read of a symbol's bins
     - Only after the lane's completion, which follows the last write by
       two cycles, so the bins read are final.
   * - Symbols ready for more than one free lane
     - Symbols are dispatched in the order they were stored, each to the
       lowest-numbered ready lane.

5.3 Refinement and result queue
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Case
     - Outcome
   * - Two lanes complete in one cycle
     - Both results are held. Refinement serves pending lanes in turn, from
       the lane after the one it served last. A pending result is never
       overwritten (asserted).
   * - Estimate store requests in one cycle
     - Estimate writes first, then symbol counts and completion entries,
       then capture headers, then the combination's reads.
   * - Captures that complete close together
     - Completions are counted one at a time, and records leave in the
       order their captures completed, which can differ from header order.
   * - Record written to the queue while the serializer fetches a word
     - The fetch takes the SRAM first and the write waits one core cycle.
   * - Result queue full (64 records) behind a low ``res_ready``
     - Refinement starts no record, and completed captures wait in the
       estimate store. After 32 open captures, headers wait for a tag and
       ``smp_credit`` stays low. Nothing is lost.
   * - Readback and record both pending at a frame start
     - The readback frame goes first.
   * - ``res_ready`` falls during a frame
     - The frame completes. The next frame waits for ``res_ready`` high.

5.4 Registers and time base
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Case
     - Outcome
   * - Write and read of one register
     - Carried out in packet order. A read after a write returns the written
       value.
   * - Hardware set and host clear of STATUS.ovf, STATUS.rb_drop or an
       IRQ_STATUS bit in one cycle
     - The set wins.
   * - Read in the cycle in which hardware updates the register
     - The read returns the value before the update.
   * - Write to ID, STATUS, OVF_COUNT, PPS_SEQ, REC_COUNT or an unused
       address
     - Ignored.
   * - Read with the readback FIFO full
     - The read is dropped and STATUS.rb_drop is set.
   * - OVF_COUNT at 0xFFFF
     - It stays at 0xFFFF.
   * - PPS edge in the cycle of a capture stamp
     - The stamp takes the previous latch and sequence number.
   * - Two PPS edges
     - Each is latched. Cycles since PPS are taken modulo 2^32, which is
       correct while PPS comes at least every 41.7 s.

5.5 Resets against traffic
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Case
     - Outcome
   * - Sample words from the CTRL write until ``smp_credit`` rises again
     - Any of them can be dropped, configuration packets included, so the
       host sends only sync words until it has seen ``smp_credit`` low and
       then high, counting from its sample at the third rising edge of
       ``smp_clk`` after the edge that launches the write's word 1.
   * - Soft reset while a header or symbol start waits for the allocator
     - The event is flushed with the FIFO.
   * - CTRL[0] with a symbol half stored
     - The region being filled and the reserved region are freed. The open
       capture closes, and its record is sent incomplete once its stored
       symbols are done. A capture whose eight symbols are all in the store
       when the reset starts gives a complete record. Samples still in the
       FIFO are lost, and a symbol that loses them makes the record
       incomplete.
   * - CTRL[1] with captures open
     - Every capture whose record has not entered the result queue is
       dropped and gives no record. The result queue keeps its records.
   * - CTRL[1] during a record push into the queue
     - The record enters the queue whole or not at all.
   * - Either soft reset during a frame on the result bus
     - The frame completes, since egress is outside both soft resets.
   * - Soft reset request while a sample-domain handshake runs
     - The requests merge into one handshake. A datapath request restarts
       its own 8-cycle hold.
   * - ``rst_n`` during a frame
     - The frame is cut. ``res_clk`` stops low and ``res_data`` returns to
       0x00, so the receiver must drop a partial frame whenever it resets
       the chip.
   * - Readback pending at a soft reset
     - Kept and sent, since the readback FIFO is outside both soft resets.
