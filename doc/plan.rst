Durazno-HSE specification
=========================

Durazno-HSE is the harmonic-summing pulse search engine of the survey
processor. It takes the spectrum of one dedispersed trial from the FFT
engine, normalises it block by block, stores it as 4,096 powers in
unsigned 8.8, and sums 32 harmonics of every top index. Sums that reach a
per-stage threshold leave as candidate records. The block is hardened
flat in ASAP7 at 1.2 GHz with ten SRAM macros. Its ports and registers
are specified in Durazno-HSE interface.

Function
--------

A segment is 2,048 bins of one frame. All arithmetic below is on
integers and is exact unless a rounding is named.

Powers
~~~~~~

Bin k carries I(k) and Q(k). Its power and its half-bin power are

.. code-block:: text

   P(k) = min(I(k)^2 + Q(k)^2, 2^32 - 1)
   D(k) = (I(k) - I(k+1))^2 + (Q(k) - Q(k+1))^2
   H(k) = min(floor(40425 * D(k) / 65536), 2^32 - 1)

for k = 0 to 2,047, with I(2048) = Q(2048) = 0. The constant
40425 / 65536 is pi^2/16 in unsigned 0.16, truncated. The 4,096 powers of
a segment interleave the two: power index 2k is P(k) and 2k + 1 is H(k).

Normalisation
~~~~~~~~~~~~~

Block b holds bins 32b to 32b + 31 (b = 0 to 63). Its median M(b) is the
lower median of the 32 bin powers P(32b) to P(32b + 31), the 16th
smallest counting repeats. Half-bin powers do not enter the median.

The reciprocal of a block is

.. code-block:: text

   LN2 = floor(ln(2) * 2^64) = 0xB17217F7D1CF79AB
   Q   = floor(LN2 / M(b))                     for M(b) >= 1
   R   = Q with all but its 24 most significant bits cleared
   R   = 0                                     for M(b) = 0

Q has at least 32 significant bits for every 32-bit median, so R is a
24-bit mantissa times a power of two from 2^8 to 2^40.

Each power x of block b (both P and H of its bins) is scaled to unsigned
8.8 as

.. code-block:: text

   s = min(rne(x * R / 2^56), 65535)

where rne rounds to the nearest integer with ties to even. x * R / 2^64
is x times ln 2 over the median, and 2^8 more gives the 8.8 format.

Harmonic sums
~~~~~~~~~~~~~

For top index m (0 to 4,095), harmonic h (1 to 32) sits at power index

.. code-block:: text

   p(m, h) = floor((m * h + 16) / 32)

which is m * h / 32 rounded half up. The stage sums are

.. list-table::
   :header-rows: 1

   * - stage code
     - stage
     - harmonics summed
   * - 0
     - 2
     - 16, 32
   * - 1
     - 4
     - 8, 16, 24, 32
   * - 2
     - 8
     - multiples of 4
   * - 3
     - 16
     - multiples of 2
   * - 4
     - 32
     - 1 to 32

A stage sum is the exact sum of the scaled powers s(p(m, h)) over its
harmonics, at most 32 x 65,535 = 2,097,120, so it fits 21 bits. Stage n of
index m is a hit when its sum is at least the segment's committed
threshold of stage n. Every hit gives a record, so one index can give up
to five records.

Records of a segment
~~~~~~~~~~~~~~~~~~~~

Group g is the four top indices 4g to 4g + 3. Records leave in order of
group, then stage code, then index. After the last group the
end-of-segment record carries the number of hit records of the segment.

Units
-----

The top level ``durazno_hse`` holds the ``clk`` reset register and four
groups, one for each stage of the data flow and one for the register
slave. Each unit is one module in one file.

.. list-table::
   :header-rows: 1
   :widths: 22 16 62

   * - module
     - instance
     - function
   * - ``durazno_hse``
     -
     - top level, parameter ``LANES``, ``clk`` reset register
   * - ``ingest_path``
     - ``u_ingest``
     - group of the units from the spectrum input to the bank writer
   * - ``spectrum_ingest``
     -
     - AXI4-Stream slave with a registered ready, framing and segment
       numbering, powers P and H, writes into the block buffer
   * - ``median_sorter``
     -
     - insertion sorting array of the 16 smallest bin powers, lower
       median of each block
   * - ``reciprocal_divider``
     -
     - shift-subtract division of LN2 by the median, one quotient bit a
       cycle, truncation to 24 significant bits
   * - ``power_scaler``
     -
     - pipelined 32 x 24 multipliers for P and H, rounding, saturation,
       packing of four powers into a bank word
   * - ``bank_writer``
     -
     - four-word write buffer in front of the banks, slot landing and
       segment number of each slot
   * - ``search_path``
     - ``u_search``
     - group of the banks, the scheduler and the operand file
   * - ``power_banks``
     -
     - eight single-port banks, two segment slots
   * - ``gather_scheduler``
     -
     - tag match, entry allocation, bank arbitration, issue of bank reads
       and lane selects, slot release
   * - ``slot_generator``
     -
     - item order, words, offsets and keep bits of the coming slots, a
       cycle or more ahead of issue
   * - ``operand_file``
     -
     - 16 entries of 64-bit flip-flops, eight write ports and
       2 x ``LANES`` read ports
   * - ``result_path``
     - ``u_result``
     - group of the lanes, the accumulator and the output
   * - ``summing_lane``
     - ``LANES`` instances
     - selects the four 16-bit powers of one item from two file words
   * - ``lane_combiner``
     -
     - prefix sums across the lanes for the four indices of a group,
       registered lane total
   * - ``group_accumulator``
     -
     - four 21-bit running sums, shadow thresholds of the two bank slots,
       stage compares
   * - ``hit_collector``
     -
     - FIFO of stage-boundary entries, one record a cycle out,
       end-of-segment record, ``hold_issue`` watermark
   * - ``hit_queue``
     -
     - candidate FIFO on a 32 x 46 two-port SRAM
   * - ``candidate_stream``
     -
     - AXI4-Stream master with a registered skid buffer
   * - ``control_regs``
     - ``u_control``
     - AXI4-Lite slave on ``lite_clk``, staged and committed thresholds,
       command toggles, counters and status
   * - ``event_counter``
     - three instances
     - 32-bit event counter with clear, in ``control_regs``
   * - ``sram_sp_256x64``
     - ``u_bank[0..7]``
     - wrapper of ``fakeram_256x64``
   * - ``sram_2p_64x64``
     - ``u_block_buffer``
     - wrapper of ``fakeregfile_64x64``
   * - ``sram_2p_32x46``
     - ``u_hit_queue``
     - wrapper of ``fakeregfile_32x46``
   * - ``clock_gate``
     - one for each held register group
     - wrapper of ``ICGx1_ASAP7_75t_L``, test enable on ``scan_en``

RTL instantiates macros and the clock-gate cell only through these
wrappers.

Data flow
~~~~~~~~~

A beat accepted by ``spectrum_ingest`` gives P(k), and the next beat
completes H(k). The two are written as one 64-bit word into the block
buffer, which holds two blocks of 32 words, while ``median_sorter``
inserts P(k). When the last bin of a block enters, the sorter hands the
median to ``reciprocal_divider``. ``power_scaler`` starts a block only
when all 32 of its words are in the buffer and its reciprocal is ready.
It scales P and H of each bin and packs four powers into a bank word for
``bank_writer``. The writer places each word in its bank in a cycle
where the scheduler leaves that bank idle. It marks the segment slot
landed when the last word of a good frame is written.

A frame that ends early, or whose ``tlast`` is missing, is dropped. Ingest
gives up the block that the frame was filling, and the sorter starts
afresh with the first bin of the next block. Blocks that the dropped
frame completed drain through the scaler and the writer, but their last
block does not land the slot. Each block carries a marker for the first
block of a frame, at which the scaler and the writer restart at word 0
of the fill slot.

``gather_scheduler`` searches the landed slots in turn and reads bank
words into the operand file. Each ``summing_lane`` takes four powers of
one item from two file words. ``lane_combiner`` forms prefix sums across
the lanes, ``group_accumulator`` adds them to the sums of the group and
compares them at the stage boundaries, and ``hit_collector`` turns the
hits into records. Records pass through ``hit_queue`` to
``candidate_stream`` and leave on ``m_axis``.

Group boundaries
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 10 16 44

   * - signal
     - bits
     - direction
     - meaning
   * - ``rst``
     - 1
     - top to all
     - ``clk`` reset level, registered once beside the pin
   * - ``bank_write_valid``, ``_bank``, ``_address``, ``_data``
     - 1, 3, 8, 64
     - ingest to search
     - bank word, held until accepted
   * - ``bank_write_accept``
     - 1
     - search to ingest
     - word written in this cycle, combinational
   * - ``slot_landed``
     - 2
     - ingest to search
     - level for each slot, set by the last word of a good frame
   * - ``slot_segment``
     - 20
     - ingest to search
     - segment number of slot s in bits 10s + 9 to 10s
   * - ``slot_release``
     - 2
     - search to ingest
     - one-cycle pulse when the last read of a slot is issued
   * - ``lane_words``, ``lane_offsets``, ``lane_valid``
     - 128 L, 12 L, L
     - search to result
     - file words and power offsets of each lane, in the file-read cycle
   * - ``slot_valid``, ``slot_position``, ``slot_group``
     - 1, 4, 10
     - search to result
     - slot marker, in the file-read cycle
   * - ``slot_segment_first``, ``_last``, ``_number``, ``slot_bank_slot``
     - 1, 1, 10, 1
     - search to result
     - segment marker carried with the slot
   * - ``hold_issue``
     - 1
     - result to search
     - watermark, from a register
   * - ``committed_thresholds``
     - 105
     - control to result
     - committed set, stage code n in bits 21n + 20 to 21n
   * - ``framing_error``, ``record_sent``, ``segment_sent``
     - 1 each
     - ingest and result to control
     - event pulses for the counters
   * - ``output_stall``
     - 1
     - top to control
     - ``m_axis_tvalid`` high and ``m_axis_tready`` low, for
       ``STATUS.OUTPUT_STALL``

L stands for ``LANES``.

Search order and pipeline
-------------------------

Items and slots
~~~~~~~~~~~~~~~

An item is one harmonic h of one group g. A segment is 1,024 groups of
32 items, 32,768 items in all. Within a group the items go in stage
order, which completes each stage as early as possible:

.. list-table::
   :header-rows: 1

   * - items
     - harmonics
     - stage completed
   * - 0, 1
     - 32, 16
     - 2
   * - 2, 3
     - 8, 24
     - 4
   * - 4 to 7
     - 4, 12, 20, 28
     - 8
   * - 8 to 15
     - 2, 6, 10, ..., 30
     - 16
   * - 16 to 31
     - 1, 3, 5, ..., 31
     - 32

A slot is the work of one cycle at the issue stage. Slot position q of a
group carries items qL to qL + L - 1 on lanes 0 to L - 1, and lanes past
item 31 are invalid. A group does not share a slot with the next group
and takes ceil(32 / L) slots.

The four powers of an item lie in at most two adjacent bank words. With
p(m, h) from the function above, the first word is p(4g, h) >> 2, and
power i of the item (index 4g + i) sits at offset
p(4g + i, h) - 4 (p(4g, h) >> 2) from the start of that word. The offset
is 0 to 6, because p(4g + 3, h) - p(4g, h) is at most 3. Words, banks and
offsets depend on g and h alone.

Pipeline
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 14 78

   * - cycle
     - stage
     - work
   * - 0
     - issue
     - scheduler drives the banks' address and chip-enable pins, which
       the macros capture at the end of the cycle, and registers the
       entry write selects and the lane selects
   * - 1
     - bank
     - bank read, read data passes the write-port select into its entry
   * - 2
     - file
     - two file reads per lane pass the operand select into the lane
       register
   * - 3
     - combine
     - prefix sums across the lanes into the lane total register
   * - 4
     - accumulate
     - group sums add the registered lane total
   * - 5
     - compare
     - stage compares, hits enter the hit collector

Cycles 1, 2 and 4 are fixed one-cycle paths. A bank read passes the
write select into the file in the cycle of the access, a file read
passes the lane's operand select into the lane register in one cycle,
and the accumulator adds a cycle's lane total in one cycle.

The banks' input capture is the issue register. A flip-flop stage
between the scheduler and the macro pins would add a cycle to each
request and a bubble to each stall run. Words, banks and keep bits are
computed a cycle or more ahead, and the one-cycle scheduler loop holds
only tag match, bank arbitration, entry allocation, tag update and the
route to the macro pins.

The scheduler works on a window of two slots, the slot at issue and the
next one. Words of the next slot may be read into free entries one slot
ahead, and a request then reaches the accumulator within six cycles of
its issue. Each entry holds a tag (bank slot and word), a keep bit and
the parity of the group that set the bit. The keep bit is set when the
same harmonic of the next group uses the word. Victims are taken first
from free entries and entries without the bit, then from entries kept
for the next group, and last from entries kept by the group before,
which the current group still needs.

Stalls
~~~~~~

Only the issue stage stalls. A slot is not dispatched in a cycle where
one of its words conflicts on a bank, where its segment slot has not
landed, or where ``hold_issue`` is high. The stages after issue run
without an enable, which keeps the file and lane registers free of a
stall net. Bank writes take the cycles in which the scheduler leaves a
bank idle.

``hold_issue`` is a register in the hit collector, set from the
collector's free space alone. The hit queue's space is not counted,
because the queue fills at one record a cycle however much room it has.
The reserve covers the collector entries that the slots already
dispatched, and the slot dispatched in the cycle that the register is
computed for, can still produce. The end-of-segment record rides in one
of these entries. The reserve is derived under `Hit collector`_.

Segment marker
~~~~~~~~~~~~~~

The first slot of a segment (group 0, position 0) and its last slot
(group 1,023, last position) carry marker bits, and each slot carries
the segment number and the bank slot. The segment number comes from
ingest with the landed slot, which keeps the numbers of frames dropped
for framing errors. At the first slot the result path copies the
committed thresholds into the shadow set of that bank slot, and the
compare stage uses the shadow set of the slot's bank slot. The
end-of-segment record enters the collector with the last slot's hits and
leaves behind them. The thresholds, the segment number and the
end-of-segment record thus change at the compare stage, and the last
groups of a segment are judged with that segment's values.

The scheduler pulses ``slot_release`` when the last read of a segment is
issued, and then searches the other bank slot.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 18 20 16 46

   * - instance
     - macro
     - size (um)
     - use
   * - ``u_bank[0..7]``
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - powers of two segment slots, single port
   * - ``u_block_buffer``
     - ``fakeregfile_64x64``
     - 8.36 x 28.0
     - two blocks of 32 words, P(k) and H(k) of one bin a word
   * - ``u_hit_queue``
     - ``fakeregfile_32x46``
     - 6.08 x 16.8
     - 32 candidate records of 46 bits

Word w (0 to 1,023) of segment slot s is held in bank w mod 8 at address
128s + (w >> 3). It holds powers 4w to 4w + 3, with power 4w + j in bits
16j + 15 to 16j. A hit queue word is bits 45:0 of a record.

The pins of the three macros are on M4 along the left edge. Read data is
valid in the cycle after the read and undefined in other cycles. A read
of a two-port word written at the same edge returns the old word.

The kit's models of the two register files have the wrong ports, and its
model of the 256 x 64 RAM merges a write into the old word. The testbench
uses the project's behavioural models, which have the pins of the LEF.
The macros' Liberty is a single typical view with a clock-to-output of
218 ps. Timing and power figures that rest on it are estimates, and
sign-off derates the macro timing by 10%.

Clocks, resets and modes
------------------------

Clocks
~~~~~~

.. list-table::
   :header-rows: 1

   * - clock
     - func
     - shift
     - source
   * - ``clk``
     - 0.833 ns
     - 5.0 ns
     - chip clock generator
   * - ``lite_clk``
     - 1.666 ns
     - 5.0 ns
     - ``clk`` divided by 2 in the chip clock generator, rising edges
       aligned

The two clocks are synchronous and timed together, and the block has no
synchroniser. A path between them has one ``clk`` period. Its setup and
hold uncertainty includes the skew allowed between the two clock pins
(Durazno-HSE integration notes, Clocks). The ``lite_clk`` tree is
balanced to the insertion delay of ``clk`` at the registers that
exchange data.

A one-cycle ``clk`` pulse is not seen by ``lite_clk`` registers, and a
one-cycle ``lite_clk`` level lasts two ``clk`` cycles. Counters and
status therefore live in ``clk`` and are read by ``lite_clk`` registers
over the timed path, and commands pass to ``clk`` as toggles. ``COMMIT``
and ``CLEAR`` each flip a ``lite_clk`` toggle. A ``clk`` copy of each
toggle follows it at each ``clk`` edge and has no reset. A command acts
in the ``clk`` cycle in which toggle and copy differ, unless either
domain is in reset. The ``lite_clk`` reset level is read in ``clk`` for
this, and the ``clk`` reset level is read in ``lite_clk`` to hold the
AXI4-Lite ready signals low.

Thresholds
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 12 46 24

   * - set
     - clock
     - loaded
     - reset
   * - staged
     - ``lite_clk``
     - by a register write
     - 0x1FFFFF, by ``lite_rst_n``
   * - committed
     - ``clk``
     - all five from the staged set, when ``COMMIT`` acts
     - 0x1FFFFF, by ``rst_n``
   * - shadow 0 and 1
     - ``clk``
     - from the committed set, when the first slot of a segment in that
       bank slot reaches the result path
     - 0x1FFFFF, by ``rst_n``

The committed set is loaded in one ``clk`` cycle. A segment cannot see
a mix of two commits, and a threshold staged but not committed does not
reach a compare. Each segment start loads the shadow set of its bank
slot, and segments in the two slots both use the committed set of their
start.

Resets
~~~~~~

Each reset is registered once beside its pin (``rst`` in the top,
``lite_rst`` in ``control_regs``) and fans out from that register with a
full cycle. Only control state has a reset. A clock gate is open while
its domain's reset is high, and gated registers take their reset values
with the rest. ``s_axis_tready`` and ``m_axis_tvalid`` are also cleared
from the ``rst_n`` pin. The AXI4-Lite ready registers are cleared from
both pins and held low while ``rst`` is high, and the AXI4-Lite valid
registers are cleared from the ``lite_rst_n`` pin.

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - reset
     - returns to reset
     - unchanged
   * - ``rst_n``
     - framing and segment number, block buffer and sorter, both
       segment slots empty, scheduler and operand-file tags, pipeline
       valid bits, collector, hit queue and output, committed and shadow
       thresholds, counters and status
     - staged thresholds, command toggles
   * - ``lite_rst_n``
     - staged thresholds, AXI4-Lite channel state, command toggles
     - the ``clk`` domain, committed set, counters, search

The minimum reset lengths (Durazno-HSE interface, Resets) follow from
the edges below. For ``rst_n``, edge 1 is the first ``clk`` edge at which
the pin is sampled low, and the pin stays low for N edges.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - ``clk`` edge
     - event
   * - 1
     - ``rst`` rises, ``s_axis_tready`` and ``m_axis_tvalid`` fall
   * - 1 or 2
     - the first ``lite_clk`` edge samples the pin low, and the AXI4-Lite
       ready registers load low
   * - before 2
     - the clock gates' latches take ``rst`` in the low phase and open
   * - 2
     - the ``clk`` registers with a reset take their reset values
   * - 3
     - the shadow threshold sets copy the committed set's reset value
   * - 3 or 4
     - the next ``lite_clk`` edge, the first at which the AXI4-Lite
       readies block a transfer
   * - N + 1
     - the last edge at which ``rst`` is sampled high

N = 4 keeps the pin low at edge 3 or 4, so the ``lite_clk`` domain sees
the ``clk`` reset for a whole ``lite_clk`` period, and it also covers the
shadow sets at edge 3. After the pin rises, the readies stay low until
a ``lite_clk`` edge samples ``rst`` low. An AXI4-Lite transfer can still
complete at the first ``lite_clk`` edge that samples the pin low. A
``COMMAND`` write taken there does not act, because the command copies
follow their toggles without acting while ``rst`` is high. The copies
agree with the toggles when the reset ends.

For ``lite_rst_n``, edge 1 is the first ``lite_clk`` edge at which the pin
is sampled low. ``lite_rst`` rises and the AXI4-Lite ready registers fall
at edge 1. At edge 2 the staged thresholds and the toggles take their
reset values. The ``clk`` copies follow the cleared toggles at the next
``clk`` edge, while ``lite_rst`` is still high, and no command acts. With
one edge only, ``lite_rst`` would fall at edge 2 and a cleared toggle
would act as a command one ``clk`` edge later.

Modes and scan
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``clk``
     - ``lite_clk``
   * - ``func``
     - 0
     - 1.2 GHz
     - 600 MHz
   * - ``shift``
     - 1
     - 200 MHz
     - 200 MHz

``scan_en`` is set by case analysis in each mode and opens the clock
gates through their test enable. The flip-flops are scan flip-flops
without an asynchronous reset. There are eight chains, from
``scan_in[n]`` to ``scan_out[n]``. Chains 0 to 6 hold the ``clk``
registers, and chain 7 holds the ``lite_clk`` registers alone. ASAP7's
scan flip-flop has only an inverting output, and the data of a chain is
inverted at each flip-flop whose successor takes QN. The chains are
stitched after global placement, and their lengths come from that run.

Floorplan
---------

The core is a rectangle of about 1.4:1, wider east-west, sized for 52%
starting utilisation of cells and macros. The eight banks stand in one
row along the north edge. The band below runs the full width and follows
the data from west to east.

.. code-block:: text

    +------------------------------------------------------------------+
    | B0 >ch< B1 | B2 >ch< B3 | B4 >ch< B5 | B6 >ch< B7       north row |
    | MY      R0 | MY      R0 | MY      R0 | MY      R0                |
    +------------------------------------------------------------------+
    | ingest     | scheduler  | operand  | lanes       | hit collector |
    | sorter     |            | file     | combiner    | candidate     |
    | divider    |            |          | accumulator | output        |
    | scaler     |            |          |             | AXI4-Lite     |
    | writer     |            |          |             | registers     |
    | [block buffer]        clk, resets, scan          [hit queue]     |
    +------------------------------------------------------------------+
     west: s_axis_                            east: m_axis_, s_axil_

The banks form four facing pairs. Even banks are placed MY and odd banks
R0, which turns the pin edges of a pair towards each other across a pin
channel. The pairs stand back to back, and the four channels share the
rest of the core width. Each bank is flush with the north core edge, with its read-data
pins at the lower end of the pin edge, next to the band. The address and
enable pins are at the far end, up to about 110 um of route from the
scheduler.

The operand file sits under the middle of the row, between the two
inner channels, with the scheduler to its west and the lanes, combiner
and accumulator to its east. Ingest, the sorter, the divider, the scaler
and the bank writer take the west end, with the block buffer flush with
the south edge and its pins facing east (MY). The hit collector, the
candidate output and the register slave take the east end, with the hit
queue flush with the south edge and its pins facing west (R0).

.. list-table::
   :header-rows: 1

   * - edge
     - pins
   * - west
     - ``s_axis_*``
   * - east
     - ``m_axis_*``, ``s_axil_*``
   * - south
     - ``clk``, ``lite_clk``, ``rst_n``, ``lite_rst_n``, ``scan_en``,
       ``scan_in``, ``scan_out``
   * - north
     - none

Pins are on M4 on the west and east edges and on M5 on the south edge.
No region is planned above 65% of its rows. A floorplan check reports
the density of the operand file's region, the box around the middle 90%
of the file's cells, and fails above 65%. The bank channels are
soft placement blockages, kept for the banks' drivers and hold buffers,
and the macros have a halo of 2 um.

Signals route on M1 to M7. One M7 track in three, across the whole block,
is blocked in the flow and left free in the LEF for the chip's
memory-controller buses, which cross the engine array. The power grid has
M1 and M2 follow-pin rails and M8 (horizontal) and M9 (vertical) straps,
with via stacks down to the rails and to the macros' M4 supply pins. The
stacks stay off the reserved M7 tracks. The supply pins are on M9.

Sizes and margins
-----------------

Cycle bound
~~~~~~~~~~~

Without stalls a segment takes 1,024 ceil(32 / L) cycles. The bound is
1.22 x 32,768 / L cycles for each segment of a sustained run. Group
alignment costs the slots left empty when L does not divide 32, and the
rest of the bound is left for bank stalls.

.. list-table::
   :header-rows: 1

   * - L
     - slots a group
     - cycles without stalls
     - alignment cost
     - bound
     - left for stalls
   * - 3
     - 11
     - 11,264
     - 3.1%
     - 13,325
     - 2,061
   * - 4
     - 8
     - 8,192
     - 0
     - 9,994
     - 1,802
   * - 5
     - 7
     - 7,168
     - 9.4%
     - 7,995
     - 827
   * - 6
     - 6
     - 6,144
     - 12.5%
     - 6,662
     - 518

The gather cycle model (``model/gather_cycles.py``) runs the scheduler's
window, the 16 entries, the keep bits, the bank mapping and the bank
writer. Given a case's expected records, it also runs the hit collector
behind the compare stage: a slot dispatched in cycle t pushes its
boundary entries at the end of cycle t + 5, one record leaves a cycle,
and ``hold_issue`` stops issue in the next cycle whenever more than
8 - R entries remain, with R the reserve under `Hit collector`_. The
output is taken as always ready. Without records the model counts bank
stalls alone, and every segment after the first takes the same cycles.

The testbench's workload run, with the input always valid and the output
always ready, must take the model's cycles with keep-bit replacement and
the workload's hits under threshold set 1 (``python3
model/gather_cycles.py --policy keep-group --case tests/cases/workload``),
within half a cycle on the mean over its last four segments and never
more than 0.1% over. The figures below are those of the current
``tests/cases/workload``, and the testbench's figures must be taken
again from the model whenever ``make cases`` changes the case. That
run's ``FIGURE segment_cycles`` times ``LANES`` over 32,768 must also
stay within 1.22.

.. list-table:: Gather cycle model, cycles a segment
   :header-rows: 1

   * - lanes
     - LRU
     - keep bit
     - keep bit, workload hits
     - cycles held by the collector
     - ratio
   * - 3
     - 12,510
     - 12,005
     - 12,005
     - 0
     - 1.099
   * - 4
     - 9,943
     - 9,395
     - 9,407
     - 12
     - 1.148
   * - 5
     - 9,182
     - 8,590
     - 8,604
     - 14
     - 1.313
   * - 6
     - 8,678
     - 8,257
     - 8,273.8
     - 16.8
     - 1.515

Every segment of the workload carries the spike at bin 0, which gives 30
to 33 hit records in indices 0 to 7, the first two groups. At three
lanes these groups take 22 slots, issue is held only above four
entries, and it is never held. At four to six lanes they take 16, 14
and 12 slots, issue is held above three entries, and the records arrive
faster than one a cycle. At four lanes issue is held at slot position 6
of group 1 for 12 cycles in every segment, and the bank schedule is
otherwise the same slot by slot as without hits. The testbench's workload
run at four, five and six lanes took exactly the model's cycles with
hits (run record "Four-lane cycle count"). The hold cost grows with the
density of hits near a segment start and was measured at the workload's
alone, so a four-lane derivative should size the collector for the hit
rates that it must sustain.

Ingest rate
~~~~~~~~~~~

The divider stops at the 24th significant quotient bit, 24 to 55 cycles
after it starts, and it divides the next block's median while the scaler
works on the current block. The slowest case is the largest median,
2^31 (bins of I and Q at -32,768 or 32,767), with the input always
valid and each bank word written in the cycle it is presented. The two
halves of the block buffer then set the rate: block n + 2 takes its bin
1 only after block n has released its half, a loop of 149 cycles for two
blocks:

- 30 beats to its bin 31;
- 8 cycles through the power pipeline and the sorter to the divider's
  start;
- 56 cycles from the divider's start until the scaler takes the
  reciprocal: 55 quotient steps, 32 of them to the leading bit;
- 53 cycles until the scaler issues bin 31 and releases the half, since
  its 16 bank words pass through four writer credits, each back 15
  cycles after it was reserved (rounds of 8 bins from cycles 1, 16, 31
  and 46 after the scaler's start);
- 2 cycles for the release to reach ingest.

Counting from the first beat, blocks 0 to 3 take their bin 1 at cycles
1, 33, 150 and 214 (the scaler starts block 1 only once block 0 has left
its pipeline, 64 cycles after block 0's start). Thirty more loops put
bin 1 of block 63 at cycle 4,684 and its bin 31, the last beat, at
cycle 4,714: the 2,048 beats of a segment take 4,715 cycles, about 74 a
block. This is below the 6,144 cycles of a six-lane search without
stalls, and a segment lands in the fill slot before the search of the
other slot ends.

Lane count
~~~~~~~~~~

Each lane adds two 64-bit 16:1 read ports of the operand file, an
operand select and a column of prefix adders, and the lane count sets
most of the area. Five and six lanes lose 9.4% and 12.5% to group
alignment, and the gather cycle model puts both above the bound with 16
entries. Of three and four lanes, the design takes three, whose
synthesis comes nearer to the target of about 50,000 cells, and
``LANES`` defaults to 3. The trial syntheses gave 74,811 cells at three
lanes and 85,676 at four (run record "Trial synthesis at three and four
lanes"), so both miss the target by far more than the lane count can
correct.

Area and outline
~~~~~~~~~~~~~~~~

The macros take 5,954 um² (8 x 702.2 for the banks, 234.1 for the block
buffer, 102.1 for the hit queue). With about 5,000 um² of cells after
scan, 52% utilisation gives a core of (5,000 + 5,954) / 0.52, about
21,000 um², or 172 x 123 um at 1.4:1. The core height is rounded up to a
multiple of 2.16 um, which puts the core edges on both the row grid and
the macros' M4 pin tracks, and the die adds a margin of 2.16 um on each
side. The first synthesis gave about 9,100 um² of standard cells before
scan, well above that estimate, so the floorplan script sizes the core
from the synthesised area. The first placement had a core of
205.7 x 146.9 um in a die of 210.0 x 151.2 um. The outline was frozen at
RTL freeze. Release 1.2 adds ``STATUS.OUTPUT_STALL`` and version 2 of
``ID``, the one RTL change after RTL freeze, as an ECO on the signed-off
layout.

The bank row is 8 x 16.72 = 133.8 um of macros, and the four channels
share the rest of the core width, about 9.6 um each at 172 um. The band
below the row is about
123 - 42 = 81 um tall and holds about 13,500 um² of rows, which keeps its
average density below 40%. Two rows of banks were rejected, because they
would leave a central band of about 35 um for the file, the lanes and
the scheduler, about 87% full before timing repair.

Bank channels
~~~~~~~~~~~~~

A channel serves two banks of 138 signal pins each (64 read data, 64
write data, 8 address, chip enable and write enable), and at most 276
nets leave it towards the band. The vertical layers give about 59
tracks per um of channel width: M3 at 36 nm pitch (27.8), M5 at 48 nm
(20.8) and two thirds of M7 at 64 nm (10.4). At 65% track use the nets
need 7.2 um, and a channel of about 9.6 um leaves the rest for pin
access. The outer channels put about 60 um of route between their banks
and the file.

Hold repair at the fast corner needs about 30 to 40 ps at each of the
838 macro inputs (8 x 74 on the banks, 142 on the block buffer, 104 on
the hit queue). The channels and the rows next to them keep room for
about 2,500 small buffers.

Path budgets
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 64 36

   * - path
     - estimate at SS (ps of 833)
   * - bank to file: SRAM clock-to-output 218 x 1.1, up to 110 um of
       route, 8:1 write select, setup, uncertainty
     - about 480
   * - file to lane: clock-to-output, 16:1 read select, 8:1 operand
       select, setup, uncertainty
     - about 380
   * - accumulator: 21-bit add and register
     - about 250
   * - spectrum input: 375 ps outside, input buffer, ready register
     - about 500
   * - scheduler loop: tag match of up to eight words against 16 tags,
       arbitration, allocation, route to the far address pins
     - about 600 left for the logic

The first two rest on the typical-only SRAM view and are estimates. The
first placement missed the scheduler loop by 237 ps (run record "First
placement"). With the loop shortened in the RTL, the third placement
missed by 0.2 ps at one endpoint, and the operand file's ports had at
least 92 ps (run record "Third placement").

Operand file ports and region
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At three lanes the file has eight write ports and six read ports,
fourteen in all. The sixteen ports of the requirements are those of the
four-lane file. A write port runs from one bank's read data through the
write select into the entries. A read port runs from its four select
registers in the scheduler through the 16:1 read select and the lane's
operand select into the lane register. The entries feed both read ports
of a lane, so their data path is timed once for each lane.

``scripts/file_ports.tcl`` (``make check-file-ports``) times these paths
on the final database with sign-off's own extraction of that database
and with ``constraints/func.sdc``, read after the parasitics as
sign-off reads it. The script accepts the extraction only from a
sign-off run whose report lists the database's SHA-256 hash. It fails on
a negative slack or a path that is not timed. The figures below are from
the final database of the release run, after its ECO stage by
threshold-voltage swaps (run record "Release run"), whose own checks
wrote the same tables as those of the clean sign-off run. In the same
session the whole block's worst slacks were -29.5 ps setup and 7.1 ps
hold at SS, and 181.9 ps setup and 1.6 ps hold at FF. Sign-off read the
same at SS and at FF for hold, and 183.6 ps for setup at FF. The write ports start
at the banks' typical-only view, so their figures are estimates.

.. list-table:: Worst slack of each operand file port, release run
   :header-rows: 1

   * - port
     - path
     - setup SS (ps)
     - hold SS (ps)
     - setup FF (ps)
     - hold FF (ps)
   * - write 0
     - ``u_bank[0]`` read data to entries
     - 158.4
     - 204.4
     - 291.7
     - 192.3
   * - write 1
     - ``u_bank[1]`` read data to entries
     - 170.8
     - 214.7
     - 297.4
     - 207.2
   * - write 2
     - ``u_bank[2]`` read data to entries
     - 262.7
     - 190.5
     - 341.7
     - 193.5
   * - write 3
     - ``u_bank[3]`` read data to entries
     - 255.5
     - 197.4
     - 337.9
     - 201.1
   * - write 4
     - ``u_bank[4]`` read data to entries
     - 375.7
     - 150.3
     - 429.9
     - 170.8
   * - write 5
     - ``u_bank[5]`` read data to entries
     - 396.2
     - 126.3
     - 436.1
     - 156.2
   * - write 6
     - ``u_bank[6]`` read data to entries
     - 399.2
     - 121.8
     - 441.5
     - 156.6
   * - write 7
     - ``u_bank[7]`` read data to entries
     - 393.4
     - 123.4
     - 431.0
     - 158.9
   * - read 0
     - lane 0 select to lane register
     - 20.5
     - 221.0
     - 309.4
     - 122.2
   * - read 1
     - lane 0 select to lane register
     - 55.5
     - 208.8
     - 336.5
     - 117.7
   * - read 2
     - lane 1 select to lane register
     - 22.2
     - 209.6
     - 315.1
     - 105.9
   * - read 3
     - lane 1 select to lane register
     - 41.0
     - 216.3
     - 297.3
     - 113.7
   * - read 4
     - lane 2 select to lane register
     - 44.5
     - 170.3
     - 350.1
     - 91.2
   * - read 5
     - lane 2 select to lane register
     - 67.3
     - 228.5
     - 317.3
     - 118.9
   * - read 0, 1
     - lane 0 entries to lane register
     - 216.7
     - 143.2
     - 475.2
     - 76.2
   * - read 2, 3
     - lane 1 entries to lane register
     - 224.9
     - 143.2
     - 480.6
     - 76.0
   * - read 4, 5
     - lane 2 entries to lane register
     - 223.1
     - 155.9
     - 474.0
     - 79.1

The file's region is the box around the middle 90% of the centres of
its cells in each direction, as in the floorplan check. In the clean
sign-off run it runs from (125.5, 60.6) to (208.4, 106.2) um, and every cell of the file
lies within (118.4, 56.3) to (212.1, 109.5) um. ``scripts/file_region.tcl``
reads the capacity and usage of each gcell and routing layer that the
global router saved in ``5_1_grt.odb``, sums them over the 11,826 gcells
of 0.57 um that overlap the region, and fails on any gcell over its
capacity or on a database without that data. Capacity and usage are
counted in tracks crossing a gcell. Usage includes the tracks that the
router may not take: the reserved M7 tracks, the layer adjustment of
25%, and the supply straps. A gcell at 100% is full but not over.

.. list-table:: Global-route usage in the operand file's region, release run
   :header-rows: 1

   * - layer
     - direction
     - capacity
     - usage
     - usage (%)
     - fullest gcell (%)
     - gcells over capacity
   * - M2
     - horizontal
     - 172718
     - 145229
     - 84.1
     - 100
     - 0
   * - M3
     - vertical
     - 187191
     - 143537
     - 76.7
     - 100
     - 0
   * - M4
     - horizontal
     - 140452
     - 83023
     - 59.1
     - 100
     - 0
   * - M5
     - vertical
     - 140373
     - 67205
     - 47.9
     - 100
     - 0
   * - M6
     - horizontal
     - 105412
     - 45043
     - 42.7
     - 100
     - 0
   * - M7
     - vertical
     - 105300
     - 63147
     - 60.0
     - 78
     - 0

.. figure:: figures/operand_file_congestion.png

   Global-route usage around the operand file's region (black frame),
   release run, with 10 um of margin. Each gcell shows the fuller of its two
   directions, summed over M2 to M7, in ten steps from blue (0%) to red
   (100%). Drawn by ``scripts/congestion_picture.py`` from the map that
   ``scripts/file_region.tcl`` writes.

Hit collector
~~~~~~~~~~~~~

The collector holds one entry for each stage boundary of a group, with
the stage, the group, the segment number, four hit flags and four sums.
A slot completes zero, one or two boundaries (two when stages 2 and 4
both end in it), and the collector takes both in one cycle. Entries leave
as records, one record a cycle in order of index. The end-of-segment
record is sent from the entry of the segment's last boundary, after its
hits, and takes no entry of its own.

.. list-table::
   :header-rows: 1

   * - L
     - boundaries by slot position
     - entries reserved
   * - 3
     - 1, 1, 1, 0, 0, 1, 0, 0, 0, 0, 1
     - 4
   * - 4
     - 2, 1, 0, 1, 0, 0, 0, 1
     - 5
   * - 5
     - 2, 1, 0, 1, 0, 0, 1
     - 5
   * - 6
     - 2, 1, 1, 0, 0, 1
     - 5

A slot dispatched in cycle t enters the collector at the end of its
compare cycle t + 5. ``hold_issue`` is registered at that edge from the
occupancy after it, and the scheduler samples it in the next cycle. When
the register is computed at the end of cycle c, the slots dispatched in
cycles c - 4 to c + 1 have not entered yet, which is six consecutive
slots at most. The reserve is the largest number of boundaries in six
consecutive slot positions. Draining is not counted, because the hit
queue can be full. At three lanes the reserve is 4 entries, and at four
lanes 5 entries, up to 20 hit records. The end-of-segment record rides
in one of them. The
collector has 8 entries (32 records), and ``hold_issue`` is high while
more than 8 minus the reserve are occupied.

Sums and powers
~~~~~~~~~~~~~~~

A stage sum is at most 32 x 65,535 = 2,097,120, below 2^21 = 2,097,152.
The sums, the thresholds and the record's sum field are 21 bits, and the
threshold reset value 0x1FFFFF (2,097,151) is above any sum. With all
thresholds at 0 a segment gives 20 records a group, 20,480 in all.

P(k) is at most 2 x 32,768² = 2^31 and does not reach its saturation
limit. D(k) is at most 2 x 65,535² = 8,589,672,450 (33 bits), and
40425 x D(k) needs 49 bits. H(k) saturates once D(k) reaches
ceil(2^48 / 40425) = 6,962,893,673, for example when I and Q both step
from 32,767 to -32,768 between neighbouring bins.

LN2 has 64 significant bits. For a median of 1 the quotient Q is LN2
itself, and for a median of 2^32 - 1 it has 32 significant bits. R is
therefore a 24-bit mantissa with its top bit set, times 2^e with e from
8 to 40. Because P(k) is at most 2^31, the largest median that occurs is
2^31 and e does not fall below 9. The scaler multiplies the 32-bit power by the mantissa (56
bits) and shifts the product right by 56 - e, 16 to 48 places, before
rounding and saturation.
