Snohomish-BRD specification
===========================

Snohomish-BRD banks carrier samples from one channelizer output, demodulates
each 512-sample segment in one of ``NUM_LANES`` lanes, and adds the LLRs into
codewords that it streams to the decoder pool. It is one flat block on ASAP7 at
1.125 GHz (``clk``, 889 ps), closed at SS (0.63 V, 100 C) with 5% OCV, and it is
instantiated eight times on the gateway die. The planned lane count is two, which
gives two samples a cycle.

What you see at the ports and registers, the field formats, the pairing and
ordering rules and the reset behaviour are in the interface document. This page
gives the arithmetic that the reference model follows bit for bit, the units and
their timing, the clocks, and the floorplan.

Notation
--------

``>>>`` is an arithmetic shift right. ``sat_n(v)`` clamps ``v`` to the range of an
n-bit signed number, and ``sat31(v)`` clamps it to -31 to +31. Every narrowing
rounds half up: a value ``v`` is narrowed by ``k`` bits as
``(v + 2^(k-1)) >>> k``. Angles are fractions of a turn. Widths are chosen so
that no intermediate value wraps, except where wrapping is stated.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Registers
   * - ``clk``
     - 889 ps
     - port, north edge
     - everything but the AXI4-Lite slave
   * - ``clk_div2``
     - 1,778 ps
     - clock gate ``u_clocks.u_div_gate`` on ``clk``
     - AXI4-Lite slave and configuration registers

The toggle register ``u_clocks.phase_q`` inverts on every ``clk`` edge and
drives ``axil_phase``. The divider gate's enable is ``phase_q`` or the AXI4-Lite
domain's reset, so ``clk_div2`` rises at the end of each cycle in which
``phase_q`` is high, and on every edge while the AXI4-Lite domain is in reset.
In the SDC it is a generated clock on the gate's output with edges 1, 2 and 5 of
``clk``, and paths between the two clocks are timed as synchronous.
``phase_q`` is cleared only while both domains are in reset. The gate is open
while the AXI4-Lite domain is in reset whatever ``phase_q`` holds, so a reset of
both domains together still clocks the AXI4-Lite registers into their reset
values.

``rst_n`` and ``s_axil_aresetn`` each pass through a two-register synchronizer on
``clk`` (``u_clocks.u_main_reset_sync`` and ``u_clocks.u_axil_reset_sync``).
Their outputs, ``main_reset`` and ``axil_reset``, are active-high synchronous
resets for their domains. The AXI4-Lite registers sample ``axil_reset`` at
``clk_div2`` edges.

Events between the domains are handled so that each is seen exactly once. A
request from the AXI4-Lite domain is a level held for a whole ``clk_div2``
cycle, and the main domain acts on it only in the cycle that ``axil_phase``
marks. A completion from the main domain is a level that stays until the
AXI4-Lite side drops its request, so that the next ``clk_div2`` edge sees it.
Error events are counted in the main domain.

In ``shift`` mode ``scan_en`` opens every clock gate, including the divider's,
so the block is one clock domain at the 10 ns shift clock. Scan is inserted by
the layout flow (32 chains of at most 500 registers). The RTL declares the scan
ports, drives ``scan_out`` low and takes ``scan_en`` only to the clock gates'
test enables.

Clock gating
~~~~~~~~~~~~

Every register group that holds its value on some cycles is clocked through a
``brd_clock_gate``, the wrapper around the kit's ``ICGx1_ASAP7_75t_L`` with its
test enable on ``scan_en``. A group's enable is the OR of every condition that
loads one of its registers, whichever unit raises it, and of ``main_reset``, so
that the synchronous reset reaches every register behind a closed gate. A unit's
activity alone is never an enable: a gate opens on the request that starts the
work and on every update that another unit makes, and it stays open until the
unit's outputs are empty. Every register behind a gate names its own load
condition in the RTL, so that a closed gate never hides a change, except the lane
segment registers and the combiner's adder output: their gate is their load enable,
and the RTL loads them on every edge of the gated clock. Gates
are never cascaded, so each register has at most one gate between it and
``clk``. The configuration registers on ``clk_div2`` stay behind the divider
gate and load on enables.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Gate
     - Registers
     - Enable, besides ``main_reset``
   * - ``u_ingress.u_slot_gate``
     - held slot, slot-busy flags, backlogs, scheduler discard
     - a free slot that the next segment can take, each lane's ``slot_done``
       and ``word_read``, a framing discard, a scheduler discard, ``seg_valid``
   * - ``u_ingress.u_queue_gate``
     - complete-segment queue
     - a segment's last word written, a valid head
   * - ``u_descriptors.u_queue_gate``
     - descriptor head and store
     - the port's input register valid, a valid head
   * - ``u_scheduler.u_scheduler_gate``
     - the whole scheduler
     - both queue heads valid, ``drain_done``, each lane's write-back and
       combine, an entry held, the span flag, the event pulses
   * - ``u_state.u_command_gate``
     - state-table command, read wait, completion
     - a host request in its ``axil_phase`` cycle, a command or read in
       flight, a completion held
   * - ``g_lane[l].u_lane.u_segment_gate``
     - segment registers
     - the start handshake
   * - ``g_lane[l].u_lane.u_pipe_gate``
     - bank read sequencer, derotator, interpolator, rotator, demapper
     - the start handshake, a bank read, the derotator's, interpolator's,
       rotator's and demapper's busy flags, ``theta`` valid
   * - ``g_lane[l].u_lane.u_pilot_gate``
     - pilot correlator and CORDIC, demapper fields
     - a pilot symbol, the pilot unit's busy flag
   * - ``g_lane[l].u_lane.u_writeback_gate``
     - state-table write-back
     - the slot's last word read, a write-back due or waiting for its grant
   * - ``u_combiner.g_lane[l].u_stage_gate``
     - word staging
     - the lane's LLR valid, a held word
   * - ``u_combiner.g_lane[l].u_pend_gate``
     - pending word
     - a pending load, the pending word's read, the combined pulse
   * - ``u_combiner.u_pipe_gate``
     - read pipeline, and from release 1.2 the write's lane tag and each lane's
       clip state
     - a lane or egress read, each stage's valid
   * - ``u_combiner.u_valid_gate``
     - 512 word-valid flags
     - a combined write, the egress's ``clear_valid``
   * - ``u_combiner.u_sum_gate``
     - adder output, and from release 1.2 the 42 clip flags
     - a read in stage 2
   * - ``u_egress.u_close_gate``
     - closing queue
     - the scheduler's close
   * - ``u_egress.u_drain_gate``
     - drain state and counters
     - a drain start, a read issue, the combiner's read data, a word leaving
   * - ``u_egress.u_word_gate``
     - output queue
     - the combiner's read data
   * - ``u_egress.u_beat_gate``
     - stream output registers
     - a queued word, ``m_axis_cw_tvalid`` set
   * - ``u_status.u_count_gate``
     - the six event counters, and from release 1.2 ``COUNT_CLIPPED``, its
       registered results and its delayed clear
     - each counter's event, a clear request, and from release 1.2 a clear of
       bit 8, the delayed clear and a registered clip result
   * - ``u_status.u_segment_gate``, ``u_status.u_pilot_gate``
     - segment and pilot monitors
     - each lane's monitor events, a result held, a clear request
   * - ``u_read_gate`` in each memory wrapper
     - read flag and registered read data
     - a read, the read flag

Memory gates
^^^^^^^^^^^^

Each memory wrapper drives its macro's clock pin through a gate of its own,
``u_clock_gate`` (``brd_memory_clock_gate``). Its enable is the macro's chip
enable for that edge, the OR of every access that any unit issues to the macro
in that cycle, and nothing else. A macro clocked with its chip enable low writes
no word and drives no new read data, so a closed memory gate hides nothing that
the design reads, and the macros have no reset to reach. In shift, ``scan_en``
opens the memory gates as it opens every other gate. Each memory gate is one
level below ``clk``, like the register gates, and is the only gate that drives a
macro.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Gate
     - Macro
     - Enable, the chip enable
   * - ``g_bank[b].u_bank.u_clock_gate``
     - sample bank ``b``
     - an ingress write to the bank, a read by its lane
   * - ``u_state_ram.u_clock_gate``
     - state table
     - a lane's state read, a write-back, a host read or write in its
       ``axil_phase`` cycle
   * - ``g_cw_mem[m].u_cw_mem.u_clock_gate``
     - codeword memory ``m``
     - a combined write, a lane's read of a pending word's old value, an egress
       read

Some reads open a gate although their data are not used: a combiner read of a
word whose valid flag is clear, a read that the same-frame bypass overrides, and
an egress read of a word that was never written. They cost little power, and
leaving them in keeps each enable equal to its chip enable.

The memory gate is ``ICGx8DC_ASAP7_75t_L``, the kit's strongest integrated
clock gate, because it drives the macro's 25 fF clock pin alone. From the kit's
timing tables, with a 40 ps input edge and 30 fF of load (the pin and a short
net), it gives the macro an edge of 48 ps at SS, 31 ps at TT and 23 ps at FF,
within the 60 ps clock slew aim at every corner and the macros' 227 ps
transition limit, for 39 ps of delay at SS. The smallest gate (``ICGx1``) gives
348 ps at SS, and ``ICGx5`` 77 ps. A small gate with a buffer after it meets the
aim too, but adds a stage and about 25 ps to the path that the join times.

The gate stands beside its macro's clock pin, outside the macro's keep-out ring,
about 2.5 um from the pin, so the net from gate to macro is short. Its clock pin
comes off ``clk`` before the tree is built and joins the register tree after it,
at a net where the macro's clock pin, after the gate's own delay, is at least
20 ps ahead of every register that writes the macro at SS and FF. The lead costs
setup on the memory inputs, which have about 200 ps to spare at SS, and saves hold
buffers on them. The joins are made after every other step that changes the clock
nets, so the gate-to-macro netlist that they time is the one that is routed. The chip enable meets the
gate, whose clock arrives earlier than the macro's by the gate's delay, so it is
timed against the gate's clock pin.

Free clock
^^^^^^^^^^

The following registers stay on the free clock. No macro is on the free clock.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Registers
     - Reason
   * - sample ingress: ``bank_phase_q``
     - counts on every cycle
   * - sample ingress: ``ready_q``, ``drop_q``, ``beat_q``, ``held_valid_q``,
       ``current_*``, ``older_beat_q``, the word registers, ``write_en_q``,
       ``write_last_q``, the framing discard registers
     - the first registers of the sample port: each loads on a condition that
       contains ``s_axis_smp_tvalid`` in the same cycle, so a gate would need an
       enable straight from the port
   * - descriptor queue: input register and ``ready_q``
     - the first registers of the descriptor port, loaded by the handshake
   * - combiner ``position_q``, status ``cycle_q``
     - advance on every cycle
   * - ``u_clocks.phase_q``
     - the divider's toggle, which makes the divider gate's enable
   * - reset synchronizers
     - sample an asynchronous input on every edge

Gates in idle
^^^^^^^^^^^^^

When the block has nothing to do, its clocks stop at the gates. The rule is stated at the ports,
so that a testbench can judge it. A cycle is quiet when both resets are released, ``scan_en`` is
low, no sample, descriptor or codeword beat is offered, no AXI4-Lite write is open, every segment
taken at the sample port has its descriptor, and every codeword that the descriptors taken so far
close has left the block. Register reads may go on in a quiet cycle. From the 256th cycle of an
unbroken run of quiet cycles on, every register gate is closed (enable and ``scan_en`` low) except
``u_clocks.u_div_gate``, every memory gate is closed, and no macro's clock pin rises.

The divider gate stays open every second cycle, because it makes ``clk_div2`` and its enable is
the toggling ``phase_q``. The AXI4-Lite slave behind it must see each ``clk_div2`` edge to answer
a host, which may read at any time. No memory gate is allowed open, because no segment, combine,
drain, write-back or host command is left in a quiet run.

The 256 cycles are the 69 measured in the ``idle_gaps`` run (the latest cycle of a quiet run in
which a gate other than the divider's was open, in both simulators) with a margin, rounded up to a
power of two. The ports do not show a lane still finishing a segment of a codeword that stays open
across a gap, which is what kept gates open for up to 69 cycles there. Traffic whose last work
before a gap is such a segment, completed at the sample port just before the gap, would need up to
one segment latency (544 cycles) after the last port event. ``tb/gate_activity.sv`` checks the rule
in the ``idle_gaps`` run.

Each gate's enable is timed at SS against the gate's own clock pin, which the
tree reaches earlier than the registers behind the gate. A register's enable
logic is a few levels from registers, and no enable comes from an input port.

The gate wrapper's output carries the comment ``/*verilator public*/``. Without
it, the two-state simulator inlined the lanes and computed the next values of
some registers behind a gate that was reopening from inputs of the previous
edge, and the lanes' LLRs went wrong; the event-driven simulator ran the same
RTL correctly. The mark keeps the gated clock a signal of its own in that
simulator and is a comment to every other tool.

Units
-----

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Function
   * - ``u_clocks``
     - ``brd_clocks``
     - Reset synchronizers, divider gate, ``axil_phase``
   * - ``u_ingress``
     - ``brd_ingress``
     - Framing, lane and slot choice, bank writes
   * - ``u_descriptors``
     - ``brd_descriptor_queue``
     - Four-entry descriptor queue
   * - ``u_scheduler``
     - ``brd_scheduler``
     - Pairing, error checks, interlocks, segment start, closing queue
   * - ``u_state``
     - ``brd_state_arbiter``
     - State-table port, host table commands
   * - ``g_lane[l].u_lane``
     - ``brd_lane``
     - Bank reads, derotator, interpolator, pilot phase, rotator, demapper
   * - ``u_combiner``
     - ``brd_combiner``
     - Word staging, codeword memory schedule, saturating adds, valid flags
   * - ``u_egress``
     - ``brd_egress``
     - Codeword drain and output stream
   * - ``u_registers``
     - ``brd_registers``
     - AXI4-Lite slave and configuration registers (``clk_div2``)
   * - ``u_status``
     - ``brd_status``
     - Counters and latency monitors (``clk``)
   * - ``g_bank[b].u_bank``
     - ``brd_sample_bank``
     - Wrapper of ``fakeram_256x128``
   * - ``u_state_ram``
     - ``brd_state_ram``
     - Wrapper of ``fakeram_256x64``
   * - ``g_cw_mem[m].u_cw_mem``
     - ``brd_codeword_ram``
     - Wrapper of ``fakeram7_256x256``

The lane's stages are modules of their own: ``brd_nco``, ``brd_sincos``,
``brd_farrow``, ``brd_pilot`` (correlator and CORDIC), ``brd_rotator`` (delay
queue and rotation) and ``brd_demapper``. Clock gates are ``brd_clock_gate``
around the kit's ``ICGx1_ASAP7_75t_L``, with the test enable on ``scan_en``.
Synchronizers are ``brd_sync``.

Every memory wrapper registers its macro's read data, so read data issued in
cycle ``t`` is in the wrapper's output register in cycle ``t+2``. The macros'
behavioural models in the kit OR a write into the old word, so simulation uses
the project's own models in ``tb/models``.

Sample ingress
--------------

A free-running two-bit counter ``bank_phase`` (cleared by the main reset) orders
the bank ports. The ingress writes a bank only in cycles where bit 0 is 0, and a
lane reads only when it is 1, so the two never contend.

Each lane owns banks ``2l`` and ``2l+1`` and four sample slots. Slot ``j`` of
lane ``l`` is bank ``2l + j/2``, words ``128 (j mod 2)`` to
``128 (j mod 2) + 127``. Word ``w`` of a segment holds samples ``4w`` to
``4w+3``, the oldest in bits 31:0. The ingress packs beats ``2w`` and ``2w+1``
into word ``w`` and writes it in the next cycle whose ``bank_phase`` bit 0 is 0.

Before the first beat of a segment the ingress holds an allocated slot. In each
cycle without one (and not dropping beats), it picks the lane with the smallest
backlog, the lower lane on a tie, and allocates that lane's lowest free slot. If
that lane has none it tries again in the next cycle. A lane's backlog is
counted in words: 128 is added when a slot of the lane is allocated, 1 is taken
away for each word that the lane reads, and 128 for a segment of the lane that
is discarded before its first read. This gives each segment to the lane whose
queued reads end first and keeps two lanes half a segment apart.

A segment is complete when its last word has been written. It then joins the
queue of complete segments, in arrival order, with its lane, slot and tag.
A segment discarded for framing or at pairing frees its slot and its backlog in
the next cycle.

Pairing and the segment table
-----------------------------

The scheduler pairs the head of the complete-segment queue with the head of the
descriptor queue in one cycle, with the outcomes of the interface document. The
descriptor queue stores, for each descriptor, a flag for non-zero reserved bits
in place of those bits.

A paired segment gets an entry in its lane's segment table, a queue of four
entries in pairing order. Pairing waits while that queue is full. An entry holds
the descriptor's fields, a pairing sequence number, the first and last LLR
position, a ``drain_wait`` count, and three flags: started, state written back,
and combined. An entry leaves the table when it is both written back and
combined. A segment is older than another when its sequence number is, modulo
256. So that this order holds, pairing also waits while the next sequence number
is 126 or more ahead of the oldest entry in any table, which can happen only
while a drain is held up by the decoder pool.

A codeword is closed by a paired descriptor with ``last`` set, or a discarded
one. Closing pushes the slot and terminal onto the closing queue (eight entries,
pairing waits while it is full) and adds one to the slot's count of pending
closes. A new entry's ``drain_wait`` is the slot's count of pending closes just
before its own pairing, less one if a drain of that slot ends in the same
cycle.

The oldest entry of each lane that has not started may start when:

- no older entry of any lane with the same terminal is still to be written back;
- no older entry of any lane with the same codeword slot and an overlapping LLR
  range is still to be combined;
- its ``drain_wait`` is zero.

The scheduler then reads the terminal's state entry (lanes in order, lower lane
first) and, two cycles later, loads the lane's start register with the entry,
the segment's fields, its start word ``offset / 42`` and field ``offset mod 42``
(computed while the read is under way), and ``CONFIG``. The lane takes it at its next read cycle
after its current segment's last word. When a drain of slot ``s`` ends, every
entry of slot ``s`` with a non-zero ``drain_wait`` counts down by one, and so
does the slot's count of pending closes.

State table port
----------------

.. list-table::
   :header-rows: 1

   * - Priority
     - Access
   * - 1
     - Lane write-backs, lower lane first
   * - 2
     - Scheduler reads for a segment start
   * - 3
     - Host command, in an otherwise idle cycle

A host write checks the in-flight terminals in the cycle in which it writes the
macro. An entry counts as in flight from the cycle after its pairing. A write
issued in cycle ``t`` is seen by a read issued in cycle ``t+1``, and the
scheduler sets an entry's written-back flag in the cycle of the write, so that
the terminal is no longer in flight from the next cycle.

Lane datapath
-------------

A lane processes one sample a cycle. Let ``s`` be the cycle of the segment's
first bank read. Word ``w`` is read in cycle ``s + 4w``, and the next segment's
word 0 can be read in cycle ``s + 512``, which gives an initiation interval of 512
cycles.

Derotator
~~~~~~~~~

The phase accumulator ``acc`` is 24 bits and wraps. For sample ``n``,
``acc_0 = phase * 256`` and ``acc_(n+1) = acc_n + freq`` with ``freq`` sign
extended. The sine and cosine come from a table addressed by
``a = ((acc_n + 2^13) >> 14) mod 1024``:

``cos_a = floor(8191 cos(2 pi a / 1024) + 0.5)`` and
``sin_a = floor(8191 sin(2 pi a / 1024) + 0.5)``, 14-bit signed.

The same table serves the rotator. The derotated sample is

``yi = sat16((xi cos_a + xq sin_a + 2^12) >>> 13)``

``yq = sat16((xq cos_a - xi sin_a + 2^12) >>> 13)``

The multiplies take two pipeline stages: the four products, then the sums,
rounding and saturation.

Interpolator
~~~~~~~~~~~~

Symbol ``k`` (0 to 255) lies at ``t_k = tau + k (2048 - rate)`` in units of 2^-10
sample. Its base sample is ``m = t_k >> 10`` and its fraction
``mu = t_k mod 1024``. The taps are ``a, b, c, d = y[m-1], y[m], y[m+1], y[m+2]``,
each index clamped to 0 to 511. For I and Q alike:

``v2 = a - b - c + d``

``v1 = -a - b + 3c - d``

``u = (v1 * 1024 + v2 * mu + 2^9) >>> 10``

``z = sat16(((u * mu + 2^10) >>> 11) + b)``

This is the piecewise-parabolic Farrow structure with alpha of one half, with
``v1`` and ``v2`` kept at twice their value. ``tau`` covers two samples, a whole
symbol, so that symbol 0 can be placed anywhere in a symbol period.

Symbol ``k`` is computed in the cycle in which sample ``n_k = min(m + 2, 511)``
leaves the derotator, with the three samples before it in the tap window.
Because the rate lies between 1.751 and 2, each sample completes at most one
symbol, with one exception. A ``tau`` of one sample or more can make symbol 255
complete on sample 511 with symbol 254, with its base on sample 510 or 511.
Symbol 255 is then computed in the next cycle from the window alone, and
``n_255 = 512``. No other two symbols share a sample, because symbol 253's base
is at most 507 and symbol 254's at most 509. The window is filled with ``y[0]``
at the first sample of a segment.

Pilot phase
~~~~~~~~~~~

Symbols 0 to 31 are pilots. Pilot ``k`` is ``(pi + j pq)`` with ``pi = 1 - 2 P[2k]``
and ``pq = 1 - 2 P[2k+1]``, where ``P = 64'h9A3C_E15B_7204_D68F`` and ``P[0]`` is
its least significant bit. The correlation, in 22 bits, is

``ci = sum(zi pi + zq pq)`` and ``cq = sum(zq pi - zi pq)`` over k = 0 to 31.

A CORDIC in vectoring mode gives its angle ``theta`` in units of 2^-16 turn,
modulo 2^16. With ``x, y`` 24-bit signed: if ``ci < 0`` then ``x = -ci``,
``y = -cq`` and ``theta = 32768``, else ``x = ci``, ``y = cq`` and ``theta = 0``.
Then for ``i = 0`` to 13, with ``h(v) = v`` for ``i = 0`` and
``h(v) = (v + 2^(i-1)) >>> i`` otherwise:

- if ``y >= 0``: ``x, y = x + h(y), y - h(x)`` and ``theta += A_i``, both from the old ``x`` and ``y``;
- else: ``x, y = x - h(y), y + h(x)`` and ``theta -= A_i``.

``A_i = floor(65536 atan(2^-i) / (2 pi) + 0.5)``, which gives 8192, 4836, 2555,
1297, 651, 326, 163, 81, 41, 20, 10, 5, 3 and 1. Each iteration takes one
cycle in one set of registers. A lane's next pilot block comes 512 cycles later,
so the CORDIC is never shared.

Rotator
~~~~~~~

Data symbols 32 to 255 wait in a nine-entry queue until ``theta`` is known, and
then leave it at one a cycle, twice the rate at which they arrive. The rotator
uses the table entry ``a = ((theta + 32) >> 6) mod 1024`` and the derotator's
formula, with ``z`` in place of ``x``. The queue drains within the segment, so
the wait adds nothing to the segment's latency.

The queue is sized to its worst case. Symbol ``k`` leaves the interpolator five
cycles after its sample ``n_k`` leaves the derotator, which gives one sample a
cycle, so two symbols arrive as many cycles apart as their samples. ``theta``
is valid 16 cycles after pilot 31 leaves the interpolator: one cycle closes the
correlation, the CORDIC takes 14 and one more registers ``theta``. The first
data symbol leaves in the next cycle. By then the queue holds every data symbol
with ``n_k <= n_31 + 16``, and afterwards one symbol leaves each cycle while at
most one arrives. Adjacent symbols are ``(2048 - rate) / 1024`` samples apart,
from 1.751 at a rate of 255 to 2 at a rate of 0. At the fastest rate nine
symbols span ``9 x 1793 / 1024 = 15.76`` samples, so symbols 32 to 40 are all
queued whatever ``tau`` is, and ten symbols span 17.51 samples, so symbol 41
never is. Nine entries are used at rates of 114 and above for some ``tau``, and
for every ``tau`` from a rate of 228. Every other timing phase and rate uses
eight. An assertion fails a run that writes past the ninth entry, and nine of
the bench's runs fill it.

Demapper
~~~~~~~~

From the rotated symbol ``(ri, rq)``, QPSK gives ``D0 = ri`` and ``D1 = rq``.
8PSK takes the points at angles ``45m`` degrees with label ``m xor (m >> 1)``
and the correlations

``e = ((ri + rq) * 23170 + 2^14) >>> 15`` and ``f = ((ri - rq) * 23170 + 2^14) >>> 15``

``corr = [ri, e, rq, -f, -ri, -e, -rq, f]`` for m = 0 to 7.

``Dk`` is the largest ``corr[m]`` over the points whose label bit ``k`` is 0,
less the largest over those whose bit ``k`` is 1 (max-log). Then
``LLRk = sat31((Dk * gain + 2^15) >>> 16)``. A positive LLR favours a 0 bit.

State write-back
~~~~~~~~~~~~~~~~

After sample 511, ``acc_512`` is known. The lane writes back

``freq' = sat18(freq + ((ts + 2^(k-1)) >>> k))`` if ``freq_track`` is set, else
``freq``, with ``ts`` being ``theta`` as a signed 16-bit value and
``k = freq_shift + 1``;

``phase' = (((acc_512 + 2^7) >> 8) + theta) mod 2^16`` if ``phase_track`` is
set, else without ``theta``.

Other fields are written back as read.

Combiner
--------

Each lane gathers the LLRs of one codeword word in a staging register with a
mask of the fields that it has written. The word moves to the lane's pending
register when its field 41 is written or when the segment's last LLR is written.
The next segment of the lane starts in a new staging word.

Both codeword memories run one schedule, a frame of ``F = 2 NUM_LANES + 2``
cycles. Lane ``l`` reads in position ``l`` and writes in position ``l + 3``, and
the egress reads in the two positions left (positions 2 and 5 for two lanes,
1 and 2 for one lane, 6 and 7 for three). Codeword slots 0 to 3 lie in memory 0
and 4 to 7 in memory 1, at address ``(slot mod 4) * 64 + word``.

A lane with a pending word reads its memory in its read position, and in the
cycle when the read data arrives (two cycles later) adds each masked field to
the old one with ``sat31``. It writes the sum in its write position, which sets
the word's valid flag. A word whose flag is clear reads as zero. If a lower lane
updated the same word earlier in the same frame, its write is not yet in the
memory, so the bypass takes that lane's sum in place of the read data (the
nearest such lane wins). This is the one-cycle same-word case at a boundary word
that two segments share.

The 512 valid flags are registers, cleared by the main reset and, for a slot's
64 words, when the egress has read the slot's last word.

Clipped segments
~~~~~~~~~~~~~~~~

From release 1.2, ``COUNT_CLIPPED`` counts the segments in which one or more
LLR additions clipped. An addition clips when the combiner adds a field whose
mask bit is set in the write and the exact sum lies outside -31 to +31, so that
``sat31`` stores -31 or +31 in its place. A field that the write does not add to
never counts. A position that reads as zero, because its slot is empty, counts
only if its own addition clips. The demapper saturates every LLR to -31..+31,
so it never gives -32, and a first addition into an empty position never clips.
The exact sum of two stored values can be -32 (-31 plus -1), which clips to -31
and counts.

A segment counts once, if any of its writes clipped, its last write included.
Contributions to a position are added in descriptor order, so the count does not
depend on lane timing, and the model gives it exactly. A segment discarded at
pairing never reaches the combiner and adds nothing.

The logic follows the adders' exact sums. In the sum stage each field's flag is
its mask bit and the test of the exact sum, and it is registered with the sum,
behind the sum gate, within one gate of the adder. Nothing else hangs in the
cycle of the one-cycle forward loop through ``sum_q``. In the next cycle, which
``write_lane_q`` marks with the write's lane, the 42 flags are ORed. Each lane
keeps one clip flag for the segment that it has in flight. The writes of a lane
come in segment order, because the lane has one pending word, and the next
segment's first write comes at least one frame after the last write of the
segment before, so one flag a lane is enough. The flag is cleared in the cycle
that the segment is counted, not when the next segment starts.

The result of a lane is ``combined`` and the lane's flag ORed with the last
write's flags, in the cycle of the ``combined`` pulse that ``COUNT_SEGMENTS``
counts. The status unit registers it, so ``COUNT_CLIPPED`` counts one cycle after
``COUNT_SEGMENTS``. The clip pipeline is one register deep (the registered
result), so the delay is one cycle. ``COUNTER_CLEAR`` bit 8 is registered once
before it acts, so that the two counters see events and clears in the same order:
a clear of bits 4 and 8 in the cycle of a segment's ``combined`` pulse restarts
both counters from that cycle's events. ``COUNT_CLIPPED`` never exceeds the
segments counted by ``COUNT_SEGMENTS`` since the same clear. The clear is taken in
the ``clk`` cycle that ``axil_phase`` marks, at the end of the ``clk_div2`` cycle in
which ``bvalid`` is first high, and bit 8 acts one ``clk`` cycle later, still
within the half of the next ``clk_div2`` cycle in which no read can sample a
counter. A read accepted after the write response therefore sees the clear.

The counter adds the registered results of both lanes, 0, 1 or 2, and stops at
0xFFFF, all 16 bits in one cycle. In this implementation the read pipeline holds
one lane's write a cycle, so two lanes' ``combined`` pulses never fall in one
cycle, and the add of 2 is reached only by a unit test of the status unit.
``rst_n`` clears the counter, the clip flags and the delayed clear, and
``s_axil_aresetn`` alone leaves them.

The change adds 65 registers: 42 clip flags behind the sum gate, two lane tags
and two clip states behind the pipeline gate, and two registered results, the
delayed clear and the 16-bit counter behind the status counter gate. The status
counter gate's enable gains a clear of bit 8, the delayed clear and a registered
result. The pipeline gate's enable is unchanged, since a write keeps it open in
the cycle after the sum stage. The plan put the clip flags behind the pipeline
gate. Its clock net is one buffer with 39 sinks, and 48 more sinks spread across
the datapath raised its slew to 84 ps at the buffer and put the forward loop
124 ps short at SS (run r19). The sum gate loads in exactly the cycles that the
flags load and has seven leaves beside the adders, so the flags hang there.

Egress
------

The egress takes the head of the closing queue when no entry of that slot with a
zero ``drain_wait`` is still to be combined. It reads the slot's words in order
in its frame positions, while fewer than two words are in its output queue or
on their way, and sends each word as two beats. When the last word's data has
arrived, the slot's flags are cleared and the drain ends.

The output queue holds two words, the depth at which the drain keeps the rate
of the egress's frame positions. With two lanes the frame has six positions, and
the egress reads in positions 2 and 5, so its reads come three cycles apart. A
read issued in cycle ``t`` returns its word in ``t + 2``, the word is in the
queue from ``t + 3``, and its two beats load at the ends of ``t + 3`` and
``t + 4``, when it leaves the count. With ``m_axis_cw_tready`` high a word
therefore counts for four cycles, and each read finds one word counted. A limit
of two lets every egress position issue, while a limit of one would halve the
drain. Every counted word can arrive while ``tready`` is low, so the queue has
as many entries as the limit. The drain gives four beats in six cycles, so
``m_axis_cw_tvalid`` is low for one cycle after each word and a codeword of 128
beats takes 191 cycles; four words gave the same. After a stall of the decoder
pool, two words resume with four beats back to back where four words gave eight.
One lane reads in positions 1 and 2 of four and needs three words, and a codeword
of 128 beats then takes 128 or 129 cycles. The depth therefore follows
``NUM_LANES``.

Ordering models
---------------

Two Murphi models check the rules that order segments and codewords on the
codeword slots. ``model/ordering_messages.m`` describes the protocol as events
between the scheduler, the lanes and the egress. ``model/ordering_pipeline.m``
steps the scheduler's registers one clock cycle at a time, with the same-cycle
rules of the sections "Pairing and the segment table", "Combiner" and "Egress".
``make model`` builds both with rumur, runs each for at most 300 s on eight
threads, and fails on any error, a time-out, a missing rumur or a result that it
cannot read. It is not part of CI.

Both models run an endless descriptor stream. Each descriptor is either paired
into a lane, with a free choice of lane, terminal, codeword slot, LLR position and
``last`` bit, or discarded with ``last`` set. Age order comes from the order of
the tables and of the pairings, so no sequence number has to be stored. A ghost
copy of the sequential meaning of the reference model travels with each entry
and each close: the number of undrained codewords of its slot ahead of it, the
number of older write-backs of its terminal still missing, and the number of
undrained closes ahead of a close. The checks are these.

.. list-table::
   :header-rows: 1

   * - Property
     - Check
   * - Ownership
     - A segment combines only when every earlier codeword of its slot has
       drained.
   * - Order of contributions
     - When a segment combines, every older segment of the same codeword at its
       position has combined.
   * - Codeword content
     - When the egress reads a position, every segment of that codeword at that
       position has combined. With the two checks above, the codeword equals the
       sequential result, and a position that no segment wrote reads as zero.
   * - Codeword order
     - A drain starts only for the oldest undrained close of all slots.
   * - State table order
     - A state read and a write-back happen only when every older segment of the
       terminal has written back.
   * - Progress
     - The model may stop the descriptors at any time. From then on every step
       moves work forward, so a state in which nothing can move and work is
       left is a deadlock, which the checker reports. Every segment therefore
       combines and every close drains once the descriptors stop, and the
       decoder pool may stall for any time but not forever.

The message model also asserts at each receiver that the event is one it
expects: a start into a full start register, a write-back or combined flag
without a matching entry, a close into a full closing queue, and a drain end
without a pending close are errors. The cycle model also checks that each
``drain_wait`` equals the number of undrained codewords ahead of its entry.

Sizes and results
~~~~~~~~~~~~~~~~~

Both models have two lanes, two codeword slots, two terminals, two LLR positions,
segment tables of two entries per lane, a closing queue of two entries, and at
most three segments in the tables at once. The figures are from one run of
``make model`` on four threads (run r09); on eight, the pipeline model takes
about 124 s.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - ``ordering_messages``
     - 881,002
     - 2,664,812
     - 8 s
     - No error
   * - ``ordering_pipeline``
     - 10,028,988
     - 36,321,859
     - 228 s
     - No error

Two cover properties show that the cases raised in review are reached. In the
first, a segment of the closed codeword X waits in one lane for an older segment
of its terminal to write back, while a segment of the next codeword Y in the same
slot is the next to start in the other lane. In the second, a discarded
descriptor with ``last`` set closes Y while the slot still holds X, and a segment
of the codeword after Y has been paired. The run hit them 7,680 and 18,904 times
in the message model and 94,208 and 410,688 times in the cycle model.

Choices the specification leaves open
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The models take these rules. The RTL follows each of them.

- A lane's next state read waits until the lane has taken its start register.
  Otherwise a second start would overwrite the first.
- Every pairing waits while the closing queue is full, whether or not the
  descriptor closes a codeword.
- A full segment table and a full closing queue are judged on the registers.
  An entry that leaves or a close that the egress takes in the same cycle does
  not make room until the next cycle.
- The interlocks and the egress check read the flags as registered. A
  written-back or combined flag set in a cycle counts from the next cycle, and a
  state read issued in that next cycle sees the write.
- The egress holds one drain at a time and takes the next close no earlier than
  the cycle after a drain ends, so that it sees the count-down of that drain.
  If it took the close in the same cycle, the next codeword's entries would still
  show a ``drain_wait`` of one and that codeword would drain without them. No
  model was run with this variant.
- The started flag is set in the cycle of the state read.
- An entry leaves in the cycle after it is seen written back and combined.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

- Sequence numbers modulo 256 and the pairing wait at 126 ahead. The models use
  the exact pairing order.
- The ingress, its sample slots and backlog, and segments discarded at pairing,
  which add nothing and close nothing.
- LLR values and saturation. A codeword's content is which segments added at
  each position, in which order.
- Word staging, the pending register, the same-frame bypass and the memory
  frame. A segment's combine is one event, and each segment covers one of the
  two positions, so two ranges either are the same or are disjoint. Partly
  overlapping ranges are not modelled.
- A fourth segment in the tables. Three are enough for both review cases.
- The lane's timing. A lane takes its start register only after its previous
  segment has written back (the lane reads the next segment one cycle before
  that write-back), and a segment combines only after its write-back, which the
  timing table of the specification gives (``s + 513`` against at least
  ``s + 529``).
- The egress frame and the two beats of a word. The cycle model reads one word
  a cycle into an output queue of one word, and the decoder pool's tready is free.
- Host commands to the state table, resets, and the terminal in ``tuser``.

A larger cycle model, with an output queue of two words or two stages between
the lane's read request and write-back, did not finish in five minutes and
was cut back to the sizes above.

Counterexamples
~~~~~~~~~~~~~~~

Neither model found a counterexample against the specification.

Each model was run once on a changed copy to show that it fails.

- Message model without the close of a discarded descriptor. A discarded
  descriptor with ``last`` set closes nothing. The checker found, in 76,407
  states: two segments of slot 1 are paired, each with ``last`` set; the first
  starts, writes back and combines, and its codeword starts to drain; a
  discarded descriptor with ``last`` set closes slot 0, which holds nothing; a
  segment of slot 0 is then paired, starts, writes back and combines. It
  combines while the empty codeword of slot 0, which should leave as all zeros
  after the two codewords of slot 1, has not drained.
- Cycle model with ``drain_wait`` taken at the state read. A segment starts only
  when its slot has no pending close at the read, and its ``drain_wait`` is
  loaded then. The checker found, in 35 states, that the ``drain_wait`` of the
  second segment paired into a closed slot is zero while a codeword is ahead of
  it. With that invariant taken out it found, in 72 states, a deadlock: a
  segment with ``last`` set is paired, so its own close is pending, and it can
  never start, while the egress waits for it to combine.

Timing of one segment
---------------------

The cycle table counts from ``s``, the cycle of the segment's first bank read.
``n_k`` is the sample that completes symbol ``k`` (512 for a symbol 255 that
completes on sample 511 with symbol 254).

.. list-table::
   :header-rows: 1

   * - Register holds
     - Cycle
   * - Bank word ``w`` read issued
     - ``s + 4w``
   * - Word ``w`` in the bank wrapper's read register
     - ``s + 4w + 2`` to ``s + 4w + 5``
   * - Sine and cosine of ``acc_n``
     - ``s + n + 2``
   * - Derotator products of sample ``n``
     - ``s + n + 3``
   * - Derotated sample ``y_n``
     - ``s + n + 4``
   * - Tap window ending at ``y_n``
     - ``s + n + 5``
   * - Taps, ``v1``, ``v2`` and ``mu`` of symbol ``k``
     - ``s + n_k + 5``
   * - ``v2 mu``
     - ``s + n_k + 6``
   * - ``u``
     - ``s + n_k + 7``
   * - ``u mu``
     - ``s + n_k + 8``
   * - Symbol ``z_k`` (leaves the interpolator)
     - ``z_k = s + n_k + 9``
   * - Correlation after pilot 31
     - ``z_31 + 1``
   * - CORDIC start, iteration ``i``
     - ``z_31 + 2``, ``z_31 + 3 + i``
   * - ``theta``
     - ``z_31 + 16``
   * - Rotator sine and cosine
     - ``z_31 + 17``
   * - Data symbol ``k`` leaves the queue (cycle ``q_k``)
     - at least ``max(z_k + 1, z_31 + 17)``
   * - Rotator products, rotated symbol ``r_k``
     - ``q_k + 1``, ``r_k = q_k + 2``
   * - Demapper stages, LLRs
     - ``r_k + 1`` to ``r_k + 4``, ``r_k + 5``
   * - Word to the pending register
     - ``r_k + 6``
   * - Codeword read, sum, write
     - ``c``, ``c + 2``, ``c + 3``, with ``c`` the first read position at or
       after ``r_k + 6``

Pilot latency. The last pilot leaves the interpolator in ``z_31``. Symbol 32 has
``n_32 >= n_31 + 1``, so it is queued by ``z_31 + 1`` and leaves the queue in
``z_31 + 17``. It leaves the rotator in ``z_31 + 19``: 19 cycles, within the 28
allowed.

Segment latency. Symbol 255 has ``m_255 <= 511`` because ``t_255 <= 2047 + 255 * 2048``, so ``n_255 <= 512``,
so ``z_255 <= s + 521``. The queue is empty by then (it drains at one a cycle from
``z_31 + 17``, well before the segment's end), so ``q_255 = z_255 + 1`` and
``r_255 <= s + 524``. The LLRs are ready in ``s + 529``, the word is pending in
``s + 530``, and the read position comes within ``F - 1 = 5`` cycles, so
``c <= s + 535`` and the last write is in ``s + 538``. The lane has one pending
register, so a last word that follows a full word within ``F + 2`` cycles waits
one more frame in staging, and the last write can come as late as ``s + 543``.
Counting both ends, the segment takes at most 544 cycles with two lanes, within
the 544 allowed. With three lanes (``F = 8``) the bound is 548.

``SEGMENT_CYCLES_MAX`` counts from ``s`` to the last write, both included, and
``PILOT_CYCLES_MAX`` from ``z_31`` to ``r_32``.

The write-back is requested in cycle ``s + 513``, once ``acc_512`` is known.

Size
----

The requirements estimate about 50,000 placed cells with two lanes. The first synthesis counted
about 25,000 cells a lane and 15,000 for the rest, 65,000 with two lanes and about 72,000 once
placed (``runs/r01_lane_count.rst``). One lane would come nearest 50,000, but it reads one sample
a cycle and has two banks, so it cannot give the two samples a cycle and the seven macros that
the requirements fix. The planned size is therefore about 72,000 placed cells with two lanes,
under the ceiling of 100,000. After routing the block had 71,511 standard cells before the clock
gating change (r08) and 70,112 after it (r12).

Floorplan
---------

The block is one flat level. Its macros form one row across the middle of the
core. From the west: the ingress logic at the west edge; bank 0 (mirrored) and
bank 1 facing each other across lane 0's channel; banks 2 and 3 across lane 1's;
the state table in the middle; codeword memory 0 (mirrored) and codeword memory
1, flush with the east edge, across the combiner's channel. Lane 0 runs along the
north side of the row and lane 1 along the south side. Each lane's pipeline
registers stand in bit-slice columns, least significant bit lowest, with the same
pattern in both lanes one lane pitch apart. Samples and descriptors enter on the
west edge, codewords leave on the east edge, and AXI4-Lite, the clock and the
resets are on the north edge, scan on the south.

Signals use M1 to M7, and M8 and M9 carry power only.

RTL freeze
----------

The RTL is frozen at commit ``62b121d``. After it, an RTL change needs a reason from a report,
a review or a failing test, given in its commit message. Two changes came from a second review
of the plan (design review findings 31 and 34): ``tau`` covers a whole symbol, and the ingress
no longer drops beats after ``rst_n``. Three more came from a review of the first signed-off
layout, which had most of its registers on the free clock:

- Clock gating throughout (design review findings G1 to G4). Every register group that holds
  its value on some cycles is behind a gate, as the Clock gating section gives, and pipeline
  data registers load only with their valid.
- The rotator's queue is cut from 16 entries to its worst case of nine, which every timing
  phase and rate reaches or stays below.
- The egress output queue is cut from four words to two, the depth that keeps the drain's
  rate, and its issue limit follows.

Release 1.1 makes one more change, for power. Release 1.0's sign-off power report (run r14)
gave each memory macro 3.03 mW at TT for its clock alone, 21.2 mW for the seven, on the workload
and in an idle period alike, because the macro clocks ran free. Each memory's clock is now gated
on its chip enable, as the Memory gates section gives.

The outline stays as frozen (``CORE_SIZE_UM`` in the flow settings), although the synthesized
area moves a little with such changes.

The outline is fixed with it. The floorplan script sizes it from the synthesized area at 52%
starting utilization, counting the macros, and an aspect of 1.6:1:

.. list-table::
   :header-rows: 1

   * - Outline
     - Width (um)
     - Height (um)
     - Area (um2)
   * - Core
     - 252.882
     - 158.220
     - 40,011.0
   * - Die
     - 257.202
     - 162.540
     - 41,805.6

The core holds 8,869 um2 of standard cells from synthesis and 11,906 um2 of macros. The die adds
a 2.16 um margin on each side.
