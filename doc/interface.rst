Durazno-HSE interface
=====================

Durazno-HSE has two clocks, a spectrum input stream, a candidate output
stream, an AXI4-Lite register slave and scan ports. Every port is timed
on the rising edge of its clock. The parameter ``LANES`` (3 to 6,
default 3) sets the number of summing lanes and is reported by the
identification register.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - port
     - dir
     - clock
     - function
   * - ``clk``
     - in
     -
     - core clock, 1.2 GHz in functional mode
   * - ``lite_clk``
     - in
     -
     - register clock, ``clk`` divided by 2 with rising edges aligned to
       rising edges of ``clk``
   * - ``rst_n``
     - in
     - ``clk``
     - synchronous active-low reset of the ``clk`` domain
   * - ``lite_rst_n``
     - in
     - ``lite_clk``
     - synchronous active-low reset of the ``lite_clk`` domain
   * - ``s_axis_tvalid``
     - in
     - ``clk``
     - spectrum beat valid
   * - ``s_axis_tready``
     - out
     - ``clk``
     - spectrum beat accepted when high together with ``s_axis_tvalid``
   * - ``s_axis_tdata[31:0]``
     - in
     - ``clk``
     - one frequency bin: I in bits 15:0 and Q in bits 31:16, both
       16-bit two's complement
   * - ``s_axis_tlast``
     - in
     - ``clk``
     - high on bin 2,047, the last bin of a segment
   * - ``m_axis_tvalid``
     - out
     - ``clk``
     - candidate record valid
   * - ``m_axis_tready``
     - in
     - ``clk``
     - candidate record taken when high together with ``m_axis_tvalid``
   * - ``m_axis_tdata[63:0]``
     - out
     - ``clk``
     - candidate record, see `Records`_
   * - ``m_axis_tlast``
     - out
     - ``clk``
     - high on the end-of-segment record
   * - ``s_axil_awaddr[7:0]``, ``s_axil_awvalid``, ``s_axil_awready``
     - in, in, out
     - ``lite_clk``
     - write address channel
   * - ``s_axil_wdata[31:0]``, ``s_axil_wstrb[3:0]``, ``s_axil_wvalid``,
       ``s_axil_wready``
     - in, in, in, out
     - ``lite_clk``
     - write data channel
   * - ``s_axil_bresp[1:0]``, ``s_axil_bvalid``, ``s_axil_bready``
     - out, out, in
     - ``lite_clk``
     - write response channel, ``bresp`` always 0 (OKAY)
   * - ``s_axil_araddr[7:0]``, ``s_axil_arvalid``, ``s_axil_arready``
     - in, in, out
     - ``lite_clk``
     - read address channel
   * - ``s_axil_rdata[31:0]``, ``s_axil_rresp[1:0]``, ``s_axil_rvalid``,
       ``s_axil_rready``
     - out, out, out, in
     - ``lite_clk``
     - read data channel, ``rresp`` always 0 (OKAY)
   * - ``scan_en``
     - in
     -
     - scan shift enable, held low in functional operation
   * - ``scan_in[7:0]``
     - in
     - ``clk``, bit 7 ``lite_clk``
     - scan chain inputs, chain 7 holds the ``lite_clk`` registers
   * - ``scan_out[7:0]``
     - out
     - ``clk``, bit 7 ``lite_clk``
     - scan chain outputs, low in the RTL until the chains are stitched

The AXI4-Lite slave has no ``awprot`` or ``arprot`` inputs.

Spectrum input
--------------

Each accepted beat carries one bin. Ingest numbers the beats of a
segment from bin 0 to bin 2,047 and checks ``s_axis_tlast`` on every
beat. The stream may pause at any beat, and ``s_axis_tready`` may fall
at any cycle without changing the result. Ingest accepts one beat a
cycle while its buffers have room, and holds ``s_axis_tready`` low while
the two segment slots are full. Ingest also pauses for one cycle after
each beat that ends a frame, to form that frame's last half-bin power.

Framing
~~~~~~~

Beats are grouped into frames. The first beat accepted after ``rst_n``
is bin 0 of a frame. A beat ends its frame when ``s_axis_tlast`` is high
or when its bin number is 2,047, and the next beat is bin 0 of the next
frame. Every frame takes one segment number, so frames dropped for
framing errors still advance the numbering. Numbers are 10 bits wide,
start at 0 after ``rst_n`` and wrap from 1,023 to 0.

A frame is in step when it is the first after ``rst_n`` or when the frame
before it ended on a beat with ``s_axis_tlast`` high. A frame is good
when it is in step and ``s_axis_tlast`` is high on bin 2,047 and on no
earlier beat. Only good frames are searched. A frame that is in step but
not good counts one framing error (``s_axis_tlast`` early, or missing on
bin 2,047). A frame that is not in step is dropped without a count.

.. list-table:: Framing examples (segment numbers as assigned)
   :header-rows: 1

   * - input
     - outcome
   * - frames of 2,048 beats, ``tlast`` on each bin 2,047
     - every frame searched, numbers 0, 1, 2 and so on
   * - third frame ends with ``tlast`` on its bin 1,000
     - frame 2 dropped, one framing error, the next frame is number 3
       and is searched
   * - third frame has no ``tlast`` on bin 2,047, the fourth is normal
     - frame 2 dropped with one framing error, frame 3 (out of step)
       dropped without a count, frame 4 searched
   * - third frame is 2,051 beats with ``tlast`` on the last
     - frame 2 dropped with one framing error, its last three beats form
       frame 3 (out of step, dropped), the next frame is number 4

Records
-------

Every record is 64 bits. Bits 63:46 are zero.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - hit record
     - end-of-segment record
   * - 45:36
     - segment
     - segment number
     - segment number
   * - 35:33
     - stage
     - 0 to 4 for 2, 4, 8, 16 and 32 harmonics
     - 7
   * - 32:21
     - index
     - top index m (0 to 4,095)
     - 0
   * - 20:0
     - sum
     - the stage sum that passed
     - number of hit records of the segment

``m_axis_tlast`` is high on the end-of-segment record only. Within a
segment, hit records leave in order of group (m / 4), then stage, then
index. The end-of-segment record follows the last hit record of its
segment, and segments leave in the order in which they were received.
No record is dropped while ``m_axis_tready`` is held low. The search
stops until the output drains.

Registers
---------

Addresses are byte addresses. Bits 1:0 of the address are ignored, and
``wstrb`` selects the bytes written. An address not listed reads 0 and
ignores writes. Every access returns OKAY.

.. list-table::
   :header-rows: 1
   :widths: 10 22 8 12 48

   * - address
     - register
     - access
     - reset
     - function
   * - 0x00
     - ``ID``
     - RO
     - ``0x485302LL``
     - bits 31:16 are 0x4853, bits 15:8 the version (2), bits 7:0 the
       value of ``LANES``
   * - 0x04
     - ``COMMAND``
     - WO
     - 0
     - bit 0 ``COMMIT``: copy the five staged thresholds into the
       committed set. Bit 1 ``CLEAR``: clear the counters,
       ``STATUS.FRAMING_ERROR`` and ``STATUS.OUTPUT_STALL``. Writing 0
       has no effect. Reads 0
   * - 0x08
     - ``STATUS``
     - RO
     - 0
     - bit 0 ``FRAMING_ERROR``: a framing error was counted since the last
       clear. Bit 1 ``OUTPUT_STALL``: since the last clear, a ``clk`` edge
       found ``m_axis_tvalid`` high and ``m_axis_tready`` low
   * - 0x10
     - ``THRESHOLD_2``
     - RW
     - 0x1FFFFF
     - bits 20:0, staged threshold of the 2-harmonic stage
   * - 0x14
     - ``THRESHOLD_4``
     - RW
     - 0x1FFFFF
     - bits 20:0, staged threshold of the 4-harmonic stage
   * - 0x18
     - ``THRESHOLD_8``
     - RW
     - 0x1FFFFF
     - bits 20:0, staged threshold of the 8-harmonic stage
   * - 0x1C
     - ``THRESHOLD_16``
     - RW
     - 0x1FFFFF
     - bits 20:0, staged threshold of the 16-harmonic stage
   * - 0x20
     - ``THRESHOLD_32``
     - RW
     - 0x1FFFFF
     - bits 20:0, staged threshold of the 32-harmonic stage
   * - 0x30
     - ``SEGMENT_COUNT``
     - RO
     - 0
     - end-of-segment records sent on ``m_axis``, each counted at the
       ``clk`` edge after its transfer, wraps at 2\ :sup:`32`
   * - 0x34
     - ``RECORD_COUNT``
     - RO
     - 0
     - hit records sent on ``m_axis``, each counted at the ``clk`` edge
       after its transfer, wraps at 2\ :sup:`32`
   * - 0x38
     - ``FRAMING_ERROR_COUNT``
     - RO
     - 0
     - framing errors counted, wraps at 2\ :sup:`32`. An error is
       counted at the earliest two ``clk`` edges after the beat that ends
       the frame, later while ingest waits for buffer room, and with both
       segment slots full not before one frees

Bits of the threshold registers above bit 20 read 0. The threshold
registers belong to the ``lite_clk`` domain. ``COMMAND`` acts in the
``clk`` domain at the first ``clk`` edge after the ``lite_clk`` edge that
writes it. ``STATUS`` and the counters belong to the ``clk`` domain, so
``rst_n`` clears them and ``lite_rst_n`` does not.

Thresholds
~~~~~~~~~~

A sum is a hit when it is greater than or equal to the threshold of its
stage. Thresholds take effect in three steps. A write changes only the
staged value. ``COMMIT`` copies all five staged values at once into the
committed set, which the ``clk`` domain holds. When a segment enters the
search, it takes a copy of the committed set and keeps it until its last
record, so every record of a segment is judged by one committed set. The
reset value 0x1FFFFF is above the largest sum (2,097,120), so no record
but the end-of-segment record leaves until software commits thresholds.

AXI4-Lite transfers
~~~~~~~~~~~~~~~~~~~

The write address and write data are accepted independently, in either
order, and at most one of each is held. The register is written at the
``lite_clk`` edge that completes the later of the two, and ``bvalid``
rises at that edge. A read takes the register value at the edge that
accepts its address, and ``rvalid`` rises at that edge. One write and one
read may be in progress at once.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - a read and a write of one register complete their address phases
       at one edge
     - the read returns the value from before the write
   * - ``COMMIT`` and a later write to a staged threshold
     - the committed set is loaded at the first ``clk`` edge after the
       edge that wrote ``COMMAND``, before any later write can change the
       staged values, so it holds the values staged before ``COMMIT``
   * - ``COMMIT`` loads the committed set at the ``clk`` edge at which a
       segment enters the search
     - that segment keeps the earlier committed set, and the next segment
       takes the new one. The edge is not visible at the ports, so a
       checker accepts any set in effect between the edge that accepts the
       segment's last beat and the edge at which its first record is
       offered, and none older than the set of the segment before, but
       every record of one segment must follow a single set
   * - ``CLEAR`` and a counted event at one ``clk`` edge
     - the counter is cleared and the event is not counted
   * - ``CLEAR`` and a stall (``m_axis_tvalid`` high, ``m_axis_tready``
       low) at one ``clk`` edge
     - ``STATUS.OUTPUT_STALL`` is cleared and the stall is not recorded,
       so the bit reads 0 unless a later edge stalls
   * - an AXI4-Lite access while ``rst_n`` is asserted
     - not accepted: the AXI4-Lite ready signals stay low while the
       ``clk`` domain is in reset, and the access completes after reset
       with the values that reset left
   * - an AXI4-Lite access offered at the first ``lite_clk`` edge at
       which ``rst_n`` or ``lite_rst_n`` is sampled low
     - it may be accepted. A read then returns the value from before the
       reset, and a ``COMMAND`` write is dropped by the reset
   * - ``lite_rst_n`` alone
     - staged thresholds return to 0x1FFFFF. The committed set, the
       counters, ``STATUS`` and the search are unchanged, and no commit or
       clear is created by the reset
   * - ``rst_n`` alone
     - the ``clk`` domain returns to reset: committed thresholds
       0x1FFFFF, counters and ``STATUS`` 0, both segment slots empty,
       segment number 0.
       Staged thresholds are kept, and no commit or clear is created by
       the reset. Records not yet sent are lost
   * - a beat offered at the first ``clk`` edge at which ``rst_n`` is
       sampled low
     - it may be accepted, and the reset then discards it
   * - ``m_axis_tvalid`` when ``rst_n`` is sampled low
     - falls from that edge, so no record is offered while ``clk`` is in
       reset

Resets
------

Both resets are synchronous and active low. ``rst_n`` must be held low
for at least 4 rising edges of ``clk``, and ``lite_rst_n`` for at least 2
rising edges of ``lite_clk``. Either may be asserted alone at any time,
and both may be asserted together. Both must be asserted together at
power-up, because the ``clk`` copies of the command toggles take their
first known value from the ``lite_clk`` side. ``s_axis_tready`` and
``m_axis_tvalid`` are low from the first ``clk`` edge at which ``rst_n``
is sampled low. The AXI4-Lite ready signals are low from the first
``lite_clk`` edge at which ``lite_rst_n`` or ``rst_n`` is sampled low,
and stay low while the ``clk`` domain is in reset. Every port accepts a
transfer in the first cycle after its reset ends. After ``rst_n``,
``s_axis_tready`` rises at the first ``clk`` edge at which ``rst_n`` is
sampled high. After ``lite_rst_n`` alone, the AXI4-Lite ready signals
rise at the first ``lite_clk`` edge at which ``lite_rst_n`` is sampled
high. After ``rst_n`` alone, the AXI4-Lite ready
signals rise at the first ``lite_clk`` edge that follows (and does not
coincide with) the first ``clk`` edge at which ``rst_n`` is sampled high.

Scan
----

``scan_en`` high shifts the eight chains at the shift clock of 200 MHz on
both ``clk`` and ``lite_clk``. Scan flip-flops have only an inverting
output, so the data of a chain is inverted at each flip-flop whose
successor takes ``QN``. Chain 7 holds the ``lite_clk`` registers alone.
