Snohomish-BRD interface
=======================

Snohomish-BRD takes carrier samples from one channelizer output, demodulates each
512-sample segment and adds its LLRs into codewords that it streams to the decoder
pool. This page states what you see at every port and register. The arithmetic
and the internal timing are in the specification.

Every port is registered inside the block. No input reaches an output through
logic alone.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 28 8 10 54

   * - Port
     - Dir
     - Clock
     - Meaning
   * - ``clk``
     - in
     -
     - Main clock, 889 ps
   * - ``rst_n``
     - in
     - async
     - Main domain reset, active low
   * - ``s_axis_smp_tdata[63:0]``
     - in
     - ``clk``
     - Two samples. Bits 31:0 hold the older sample, bits 63:32 the newer. In each
       sample, bits 15:0 are I and bits 31:16 are Q, both signed.
   * - ``s_axis_smp_tuser[15:0]``
     - in
     - ``clk``
     - Tag. Bits 7:0 carrier, bits 15:8 slot. Read on the first beat of a segment only.
   * - ``s_axis_smp_tlast``
     - in
     - ``clk``
     - Last beat of a segment (the 256th)
   * - ``s_axis_smp_tvalid``, ``s_axis_smp_tready``
     - in, out
     - ``clk``
     - AXI4-Stream handshake
   * - ``s_axis_dsc_tdata[63:0]``
     - in
     - ``clk``
     - Descriptor, see below
   * - ``s_axis_dsc_tvalid``, ``s_axis_dsc_tready``
     - in, out
     - ``clk``
     - Valid/ready handshake
   * - ``m_axis_cw_tdata[127:0]``
     - out
     - ``clk``
     - Half a codeword word, see below
   * - ``m_axis_cw_tuser[10:0]``
     - out
     - ``clk``
     - Bits 7:0 terminal, bits 10:8 codeword slot. Constant over a codeword.
   * - ``m_axis_cw_tlast``
     - out
     - ``clk``
     - Beat 127 of a codeword
   * - ``m_axis_cw_tvalid``, ``m_axis_cw_tready``
     - out, in
     - ``clk``
     - AXI4-Stream handshake
   * - ``s_axil_aresetn``
     - in
     - async
     - AXI4-Lite domain reset, active low
   * - ``s_axil_awaddr[11:0]``, ``_awvalid``, ``_awready``
     - in, in, out
     - ``clk_div2``
     - Write address channel
   * - ``s_axil_wdata[31:0]``, ``_wstrb[3:0]``, ``_wvalid``, ``_wready``
     - in, in, in, out
     - ``clk_div2``
     - Write data channel
   * - ``s_axil_bresp[1:0]``, ``_bvalid``, ``_bready``
     - out, out, in
     - ``clk_div2``
     - Write response channel
   * - ``s_axil_araddr[11:0]``, ``_arvalid``, ``_arready``
     - in, in, out
     - ``clk_div2``
     - Read address channel
   * - ``s_axil_rdata[31:0]``, ``_rresp[1:0]``, ``_rvalid``, ``_rready``
     - out, out, out, in
     - ``clk_div2``
     - Read data channel
   * - ``axil_phase``
     - out
     - ``clk``
     - High in each ``clk`` cycle that ends with a rising edge of ``clk_div2``
   * - ``scan_en``
     - in
     - ``clk``
     - Scan shift enable. Hold it low in functional operation.
   * - ``scan_in[31:0]``, ``scan_out[31:0]``
     - in, out
     - ``clk``
     - Scan chain ends. ``scan_out`` is low until scan is inserted.

Clocks and the AXI4-Lite phase
------------------------------

``clk_div2`` is made inside the block from ``clk`` by a clock gate, and runs at
half its rate. Its rising edges fall on every second rising edge of ``clk``, and
``axil_phase`` marks the ``clk`` cycle that ends with one. You can therefore run
the AXI4-Lite master on ``clk`` and let it act only in cycles where
``axil_phase`` is high. The AXI4-Lite ports are sampled and driven at
``clk_div2`` edges.

While the AXI4-Lite domain is in reset, ``clk_div2`` pulses on every ``clk``
edge, so that its registers take their reset values, and ``axil_phase`` keeps
toggling. Only while both resets are asserted does ``axil_phase`` stop, low,
and ``clk_div2`` then pulses on every ``clk`` edge.

Samples
-------

A segment is 256 beats (512 samples) of one carrier and slot. The tag is taken
from ``tuser`` of the first beat. ``tlast`` must be high on the 256th beat and
on no other.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ``tlast`` on the 256th beat
     - The segment is complete and waits for its descriptor.
   * - ``tlast`` on an earlier beat
     - Framing error. The segment is discarded and counted in ``COUNT_FRAME``.
       The next beat starts a new segment.
   * - No ``tlast`` on the 256th beat
     - Framing error. The segment is discarded and counted. Beats up to and
       including the next ``tlast`` are dropped.

The first beat accepted after ``rst_n`` starts a segment. The channelizer's end
of the stream shares ``rst_n``, so a packet that the reset cuts is discarded on
both sides and the next packet is whole. A stream that resumes inside a packet
meets the framing check (``tlast`` on an earlier beat) and is back on a segment
boundary after that packet.

``s_axis_smp_tready`` is low while the main domain is in reset, and before the
first beat of a segment until a sample slot is free in the lane that the segment
goes to. In steady traffic it stays high (see Throughput). While beats are being
dropped it is high.

Descriptors
-----------

One descriptor arrives for each segment, in segment order.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 7:0
     - ``carrier``
     - Carrier of the segment
   * - 15:8
     - ``slot``
     - Slot of the segment
   * - 23:16
     - ``terminal``
     - Terminal, 0 to 255, the index of its state-table entry
   * - 24
     - ``modulation``
     - 0 QPSK (2 LLRs a symbol), 1 8PSK (3 LLRs a symbol)
   * - 27:25
     - ``cw_slot``
     - Codeword slot, 0 to 7
   * - 28
     - ``last``
     - The segment is the last of its codeword
   * - 40:29
     - ``offset``
     - Position of the segment's first LLR in the codeword, 0 to 2687
   * - 63:41
     - reserved
     - Must be zero

A segment gives 224 data symbols, so 448 LLRs for QPSK and 672 for 8PSK. Its LLRs
take positions ``offset`` to ``offset + count - 1``.

Pairing
~~~~~~~

The oldest complete segment is paired with the oldest descriptor. Order is by
slot modulo 256 and then by carrier: tag A is older than tag B when
``(B.slot - A.slot) mod 256`` lies in 1 to 127, or when the slots are equal and
``A.carrier < B.carrier``. When the slots are exactly 128 apart, the segment is
taken as the older one. The tag comparison comes first: when the tags differ,
the descriptor's other fields are not checked.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
     - Counter
   * - Tags equal, descriptor valid
     - The segment is demodulated and combined.
     - ``COUNT_SEGMENTS``
   * - Tags differ, segment older
     - The segment is discarded. The descriptor waits for the next segment.
     - ``COUNT_SEG_TAG``
   * - Tags differ, descriptor older
     - The descriptor is discarded. The segment waits for the next descriptor.
     - ``COUNT_DSC_TAG``
   * - Tags equal, reserved bits not zero
     - Both are discarded.
     - ``COUNT_DSC_ERROR``
   * - Tags equal, ``offset`` not a multiple of 2 (QPSK) or 3 (8PSK), or
       ``offset + count`` above 2688
     - Both are discarded.
     - ``COUNT_DSC_ERROR``

A discarded segment adds nothing to its codeword. A discarded descriptor whose
``last`` bit is set still closes its codeword slot, in its place in descriptor
order, and the positions that no segment wrote read as zero. Every check is made
at pairing, so a discarded segment never holds a terminal or a slot.

``s_axis_dsc_tready`` is low while the main domain is in reset and while the
descriptor queue (four entries) is full.

Ordering rules
~~~~~~~~~~~~~~

The result never depends on lane timing. A paired segment waits before it
starts while any of these holds:

- an earlier segment of the same terminal has not written its state back;
- an earlier segment of the same codeword slot whose LLR range overlaps its own
  has not finished combining, whether or not that segment has started;
- its codeword slot still holds an earlier codeword, from the pairing of that
  codeword's closing descriptor to the end of its drain.

Contributions to one LLR position are therefore added in descriptor order.

Codewords
---------

Each of the eight codeword slots holds 2,688 LLRs as 64 words of 42 LLRs. LLR
``p`` of a slot lies in word ``p / 42``, field ``p mod 42``. In a word, field
``j`` occupies bits ``6j+5:6j`` as a signed 6-bit value, and bits 255:252 are
zero. A symbol's LLRs take consecutive positions, the LLR of label bit 0 first.

The combiner adds each LLR into its position with saturation at -31 and +31. A
position that no segment wrote since the slot was last drained reads as zero.

A slot drains when its closing descriptor has been paired and every segment of
that codeword has finished combining. Codewords leave in the order of their
closing descriptors. Each codeword is 128 beats: beat ``2w`` carries bits 127:0
of word ``w`` and beat ``2w+1`` bits 255:128. ``tlast`` is high on beat 127.
``tuser`` carries the terminal of the closing descriptor and the slot. After the
drain, the slot is empty and can take the next codeword.

``m_axis_cw_tvalid`` is low while the main domain is in reset. A reset in the
middle of a codeword cuts it: the decoder pool's end of the stream shares
``rst_n`` and discards the partial packet.

Demodulation
------------

Each segment is derotated with its terminal's frequency offset and carrier
phase, resampled to 256 symbols at its terminal's timing phase and rate, corrected
by the phase of its 32 pilot symbols, and demapped with its terminal's gain. The
first 32 symbols are pilots and give no LLRs. The exact arithmetic, which a
model must follow bit for bit, is in the specification.

State table
-----------

The state table holds one 64-bit entry per terminal. A segment reads its
terminal's entry when it starts and writes the updated entry back when its last
sample has passed the derotator.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 17:0
     - ``freq``
     - Frequency offset, signed, in units of 2^-24 cycles a sample
   * - 33:18
     - ``phase``
     - Carrier phase at the segment's first sample, in units of 2^-16 cycle
   * - 44:34
     - ``tau``
     - Timing phase of symbol 0, in units of 2^-10 sample, 0 to 2047 (up to
       two samples, a whole symbol)
   * - 52:45
     - ``rate``
     - Samples a symbol, as 2 - ``rate`` / 1024 (1.751 to 2)
   * - 60:53
     - ``gain``
     - Demapper gain, unsigned, in units of 2^-16
   * - 63:61
     - reserved
     - Kept as written

The write-back changes ``freq`` and ``phase`` (see the specification) and
writes the other fields back as read. The timing is not tracked from one segment
to the next, so every segment of a terminal starts at the ``tau`` that the host
wrote, and ``tau`` never wraps.

The table has one port. Segment reads and write-backs take it first, and host
accesses take idle cycles. A terminal is in flight from the pairing of its
segment's descriptor to that segment's write-back.

.. list-table::
   :header-rows: 1

   * - Host access
     - Outcome
   * - Read, main domain out of reset
     - OKAY. The data registers take the entry.
   * - Write, terminal not in flight
     - OKAY. The entry takes the data registers.
   * - Write, terminal in flight
     - SLVERR. Nothing changes.
   * - Either, main domain in reset when the command is taken or before it completes
     - SLVERR. A write that completed inside the block before the reset may
       already have changed the entry. A refused read leaves the data registers
       as they were.
   * - Host write and a pairing of the same terminal in the same cycle
     - The host write is ordered first and completes with OKAY. The segment
       reads the new entry.

A register read of ``TABLE_DATA_LO`` or ``TABLE_DATA_HI`` while a read command is
under way returns the old or the new value, and the new one once the command has
been answered.

Configuration registers
-----------------------

Registers are 32 bits wide at 4-byte addresses. Address bits 1:0 are ignored, so
0x001 reads ``ID`` and a write to 0x006 writes ``CONFIG``. Unlisted addresses read
as zero and ignore writes, with OKAY. Bits that a register does not list read as
zero and ignore writes. A write to a read-only register is ignored, with OKAY.
``COUNTER_CLEAR`` and ``TABLE_COMMAND`` read as zero.

Write strobes apply to the read-write registers. A write to a command register
acts only if ``wstrb[0]`` is set. ``COUNTER_CLEAR`` then takes all of its bits.
Write strobes also mask the value of ``TABLE_COMMAND``, where a byte whose strobe
is low counts as zero. A read taken at the same ``clk_div2`` edge as a write of
the same register returns the value from before the write.

.. list-table::
   :header-rows: 1
   :widths: 10 22 8 14 46

   * - Address
     - Register
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x53425244
     - Block identifier
   * - 0x004
     - ``CONFIG``
     - RW
     - 0x00000043
     - Bit 0 ``freq_track``, bit 1 ``phase_track``, bits 6:4 ``freq_shift``
       (the loop shift is ``freq_shift + 1``)
   * - 0x008
     - ``STATUS``
     - RO
     -
     - Bit 0 main domain in reset. Bit 1 ingress in step with segments (low
       while beats are dropped). Bits 4:2 lane busy (lane 0 in bit 2), from the
       first bank read of its segment until its last LLRs have left the lane and
       its state is written back. Bit 8 a codeword draining, until its last word
       has been read from the codeword memory, so its last beats can still be
       queued.
   * - 0x010
     - ``COUNT_SEG_TAG``
     - RO
     - 0
     - Segments discarded on a tag mismatch, 16 bits, saturating
   * - 0x014
     - ``COUNT_DSC_TAG``
     - RO
     - 0
     - Descriptors discarded on a tag mismatch, 16 bits, saturating
   * - 0x018
     - ``COUNT_FRAME``
     - RO
     - 0
     - Segments discarded for framing, 16 bits, saturating
   * - 0x01C
     - ``COUNT_DSC_ERROR``
     - RO
     - 0
     - Pairs discarded for a descriptor field, 16 bits, saturating
   * - 0x020
     - ``COUNT_SEGMENTS``
     - RO
     - 0
     - Segments paired, counted when their last word is combined, 32 bits, wrapping
   * - 0x024
     - ``COUNT_CODEWORDS``
     - RO
     - 0
     - Codewords drained, 32 bits, wrapping
   * - 0x028
     - ``COUNT_CLIPPED``
     - RO
     - 0
     - From release 1.2: segments in which one or more LLR additions clipped,
       16 bits, saturating (before release 1.2 the address reads zero)
   * - 0x02C
     - ``COUNTER_CLEAR``
     - WO
     -
     - Writing 1 to bit ``i`` clears the register at 0x010 + 4i (bits 0 to 5),
       ``SEGMENT_CYCLES_MAX`` (bit 6), ``PILOT_CYCLES_MAX`` (bit 7) and, from
       release 1.2, ``COUNT_CLIPPED`` (bit 8)
   * - 0x030
     - ``SEGMENT_CYCLES_MAX``
     - RO
     - 0
     - Longest segment, first bank read to last codeword write, in cycles
   * - 0x034
     - ``PILOT_CYCLES_MAX``
     - RO
     - 0
     - Longest wait from the last pilot leaving the interpolator to the first
       corrected data symbol, in cycles
   * - 0x040
     - ``TABLE_INDEX``
     - RW
     - 0
     - Bits 7:0 terminal
   * - 0x044
     - ``TABLE_DATA_LO``
     - RW
     - 0
     - Entry bits 31:0
   * - 0x048
     - ``TABLE_DATA_HI``
     - RW
     - 0
     - Entry bits 63:32
   * - 0x04C
     - ``TABLE_COMMAND``
     - WO
     -
     - 1 reads entry ``TABLE_INDEX`` into the data registers, 2 writes the data
       registers into it. Other values do nothing.

The counters belong to the main domain. ``rst_n`` clears them, ``s_axil_aresetn``
alone leaves them, and a main-domain event is counted exactly once.

``COUNT_CLIPPED`` counts a segment once if one or more of its LLR additions
clipped: the combiner added a field of the segment into its position and the exact
sum lay outside -31 to +31, so that the stored value is -31 or +31. Its last word
counts like any other, and a position of an empty slot reads as zero and clips
only if its own addition does. The demapper gives LLRs from -31 to +31, so a first
addition into an empty position never clips. A discarded segment is not counted.
The count is taken one ``clk`` cycle after the event that ``COUNT_SEGMENTS``
counts, and ``COUNTER_CLEAR`` bit 8 acts one ``clk`` cycle after bits 0 to 7, so
the two counters see every event and clear in the same order. A clear in the cycle
of an event restarts the counter from that event, as for the other counters, and
``COUNT_CLIPPED`` never exceeds the segments that ``COUNT_SEGMENTS`` counted since
the same clear of bits 4 and 8. Both lanes' results are added in one cycle, and
all 16 bits update together. A write to ``COUNTER_CLEAR`` or ``TABLE_COMMAND``
acts exactly once. The write response of ``TABLE_COMMAND`` comes when the table
access has finished, with the outcome in the state table section. A lane samples
``CONFIG`` when its segment starts.

AXI4-Lite
~~~~~~~~~

The slave takes one write and one read at a time. ``awready`` and ``wready`` rise
together once both ``awvalid`` and ``wvalid`` are high, and ``bvalid`` follows
when the write has acted. ``arready`` rises when ``arvalid`` is high and no read
response is waiting, and ``rvalid`` follows. Do not rely on a fixed latency.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - What it does
   * - ``rst_n`` alone
     - From the third ``clk`` edge after it is asserted, the main domain is in reset.
       ``s_axis_smp_tready`` and ``s_axis_dsc_tready`` are low and
       ``m_axis_cw_tvalid`` is low. Queued segments, descriptors and codewords
       are discarded, every codeword slot becomes empty, the counters clear and
       host accesses to the state table complete with SLVERR. The state table
       keeps its contents. The configuration registers keep their values, and
       ``clk_div2`` and ``axil_phase`` keep running. A ``COUNTER_CLEAR`` write
       completes with OKAY. The first beat accepted after release starts a
       segment.
   * - ``s_axil_aresetn`` alone
     - From the third ``clk`` edge after it is asserted, ``awready``, ``wready``,
       ``arready``, ``bvalid`` and ``rvalid`` are low and the configuration
       registers return to their reset values. An outstanding response is
       dropped. A table command or ``COUNTER_CLEAR`` whose response is dropped
       has acted once or not at all. The main domain runs on.
   * - Both
     - As both rows. Assert both at power-up, with ``clk`` running, for at least
       eight ``clk`` cycles.

Each reset is sampled on ``clk`` through its own two-register synchronizer, so
``clk`` must run while it is asserted. Hold a reset for at least four ``clk``
cycles, so that the AXI4-Lite side sees a main reset at a ``clk_div2`` edge. As a
reset starts at the third ``clk`` edge after it is asserted, it ends at the third
``clk`` edge after it is released. The stream readies can rise at that edge, and
the AXI4-Lite slave takes transfers from its next ``clk_div2`` edge.

After scan shift the register contents and the memories are arbitrary. Assert
both resets and load the configuration and the state table again.

Throughput
----------

With the decoder pool ready, the block takes ``NUM_LANES`` samples every cycle
(two in the planned build) without stalling, provided that the traffic makes no
segment wait: each terminal's
segments are at least three descriptors apart, a codeword slot is reused at least
three segments after its closing descriptor, and the descriptors are valid and
arrive before their segments end. Each segment then takes at most 544 cycles from
its first bank read to its last codeword write, and at most 28 cycles pass from
its last pilot leaving the interpolator to its first corrected data symbol.
