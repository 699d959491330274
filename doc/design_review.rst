Snohomish-BRD design review
===========================

The plan was reviewed before any design work by reviewers who had no part in it
and worked from the requirements and the plan alone. Each finding below was shown
with a failing case, and the plan was fixed as stated. No requirement was eased.
Findings 28 to 30 came up while the specification was written, and were
reviewed in the same way. Findings 31 to 34 came from a second review of the
plan after RTL freeze. Finding 28 had already answered a fifth case of that
review. Findings G1 to G4 came from a review of the clock gating
change after the first signed-off layout, with three minor findings (G5 to G7).
Findings M1 and M2 came from a review of the memory clock gating of release 1.1,
with two minor findings (M3 and M4). Findings E1 and E2 came from a review of the
release 1.2 clipped-segment counter and its ECO, with five minor findings (E4 to E8).
Finding E3 came from the first ECO run on release 1.1's layout (run r19) and was
worked through in the same way.

The last column names what covers the finding: a testbench run (``+test=NAME``),
a project check, a check of the sign-off command, or a recorded run. Runs are
recorded in ``runs/``. The gated layout's figures come from run r12, and r13 rebuilt
the same layout. The release run r14 rebuilt it again, with the same synthesized
netlist, DEF and scan chains, and passed every check that a row names for r13. Rows
that name run r17 give the figures of release 1.1, whose memory clocks are gated. The release
run r18 rebuilt the same netlist and DEF at the release commit and gave the same figures.
Where nothing covers a finding, the column says so and names what the fix rests on.

.. list-table::
   :header-rows: 1
   :widths: 4 30 9 35 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A read-modify-write on every symbol needs up to 4 accesses a cycle on a
       single-port codeword memory, and throughput falls to about 1.1 samples a
       cycle.
     - serious
     - Each lane stages one word (21 QPSK or 14 8PSK symbols) and makes one read
       and one write per word, in a fixed frame shared with the egress.
     - ``workload`` (2 samples a cycle, 544 cycles, both lanes in one memory),
       ``bypass``
   * - 2
     - A slot is reused before its codeword drains, and slots are never cleared,
       so a codeword adds onto old or unknown words.
     - serious
     - 512 valid flags in registers, cleared by ``rst_n`` and at the end of a
       drain. A segment waits while its slot holds an earlier codeword.
     - ``ordering`` (slot 5 reused back to back at disjoint offsets), ``reset_main``
       (slot 0 written again after a reset that left it part-filled), sign-off ``gatesim``
       from random and all-ones registers and memories (run r13)
   * - 3
     - The egress drains a slot while an earlier segment of the codeword is still
       running.
     - serious
     - A slot drains only when its closing segment and every other segment of the
       codeword have finished combining.
     - ``ordering`` (last-flag segment finishes first)
   * - 4
     - At the segment edges the four-tap interpolator needs samples outside the
       segment, so the RTL and the model could disagree and a segment gives 255
       symbols.
     - serious
     - Exactly 256 symbols, with taps outside the segment repeating the first or
       last sample, in the model and the RTL.
     - ``edges``
   * - 5
     - A main reset stops ``clk_div2`` or runs it at full speed, and an
       outstanding host access never completes.
     - serious
     - Both synchronizers on ``clk``. The divider runs through either reset
       alone.
     - ``reset_main``, ``reset_axil``
   * - 6
     - One lost descriptor or cut segment shifts every later pairing.
     - serious
     - Framing errors discard the segment and resynchronize on ``tlast``. On a
       tag mismatch the older of the pair is discarded.
     - ``errors``, ``reset_main``
   * - 7
     - Two lanes finishing together let lane timing decide codeword order.
     - minor
     - Codewords leave in the order of their closing descriptors.
     - ``workload``, ``ordering``
   * - 8
     - A false path on the scan ports in ``func`` removes their hold check.
     - minor
     - Scan ports are timed against ``clk`` at 445 ps in ``func``, with
       ``scan_en`` held low by case analysis.
     - sign-off ``constrained`` (every clocked port keeps its hold check), in the early
       run of CI and in run r13
   * - 9
     - Cell area per cell and the hold buffers were underestimated.
     - minor
     - 0.16 um2 a placed cell for the first outline, and the lane count chosen on
       the synthesized count plus 7,000 buffers.
     - run r01 (the counts behind the lane count). The gated layout has 70,112
       standard cells in 9,847 um2 after routing, 0.14 um2 a cell, with 1,685 hold
       buffers (run r12).
   * - 10
     - A 124-bit register does not fit one column of a 31 um lane band.
     - minor
     - At most 96 bits a column.
     - ``scripts/check_floorplan.tcl`` (slice column widths, at most 96 bits), in CI on
       the placed layout and in the project checks of run r13
   * - 11
     - A third lane has no place in the floorplan.
     - minor
     - The floorplan serves one or two lanes.
     - No test. The fix rests on the flow's slice step, which stops with an error for
       more than two lanes (``flow/slices.tcl``). Three lanes were only synthesized
       (run r01).
   * - 12
     - Gaps between a lane's segments are never recovered.
     - serious
     - Pairing, interlock checks and the state read for the next segment happen
       while the current one runs, for an initiation interval of 512 cycles.
     - ``workload`` (``samples_per_cycle``, ``s_axis_smp_tready`` high)
   * - 13
     - Choosing the lane by queued segment count puts the lanes in step and lets
       one idle.
     - minor
     - The lane whose queued reads end first gets the segment.
     - ``workload`` (no stall in the steady window at two samples a cycle, which
       needs both lanes busy)
   * - 14
     - A discarded segment holds its slot or terminal, and an offset can run past
       its slot.
     - serious
     - Every check, the offset range included, is made at pairing, before any
       interlock or slot bookkeeping.
     - ``errors`` (misaligned offsets, offsets at and past the codeword end, and
       reserved bits, each followed by good segments of the same terminal and slot)
   * - 15
     - An earlier overlapping segment that has not started is overtaken, and the
       saturating sum differs (11 against 25).
     - serious
     - A segment waits for every earlier overlapping segment of its slot, started
       or not.
     - ``ordering`` (seven overlap chains whose sums differ if E and F are added in
       the other order)
   * - 16
     - The block's timing views cannot express ``clk_div2``, so the top times
       AXI4-Lite at 889 ps.
     - serious
     - The integration notes give the top-level constraint, two ``clk`` cycles
       for setup and one for hold, qualified by ``axil_phase``.
     - integration notes (Clock), and ``make views-top``: the views of the gated layout
       at a top level with those exceptions, every corner (runs r12 and r13)
   * - 17
     - A main reset cuts a codeword packet at the decoder pool.
     - minor
     - ``rst_n`` also resets the neighbours' ends of the streams.
     - ``reset_main`` (a reset about 50 beats into the third codeword, after which the
       next codeword starts at its first beat). The decoder pool's end rests on the
       integration notes (Resets).
   * - 18
     - A host write between a segment's state read and its in-flight mark is
       overwritten by the write-back.
     - minor
     - A terminal is in flight from pairing to write-back.
     - ``host`` (table writes racing the pairing of their terminal's segment, from 40
       cycles before its last beat to 40 after, each codeword checked against the entry
       that the write's response implies, and a write to a terminal in flight refused)
   * - 19
     - One-cycle events between the clocks are lost or doubled.
     - serious
     - Main-domain events are counted in the main domain, and host strobes act in
       the one cycle that ``axil_phase`` marks.
     - ``errors`` (every counter exact), ``host`` and ``saturation`` (each
       ``COUNTER_CLEAR`` clears exactly its registers, and a counter cleared after
       saturation counts its next event once)
   * - 20
     - A scan chain from the main branch into the divided branch needs about 110
       ps of hold fixing.
     - minor
     - Chains pass between the branches through a lockup latch. The stitch keeps the
       ``clk_div2`` registers in chains of their own, so no chain crosses and no latch is
       needed.
     - ``scripts/check_floorplan.tcl`` (scan chains on one clock branch), in CI on the
       placed layout and in the project checks on the routed layout. It fails when a chain
       holds registers of both branches, or a register whose branch cannot be traced. On
       the release layout, placed and routed, chain 17 holds the 183 ``clk_div2`` registers
       and the other 31 chains only ``clk`` registers. The scan shift simulation alone would
       pass a chain that crosses the branches.
   * - 21
     - After scan the registers and memories hold arbitrary values.
     - minor
     - Both resets and a reload of the configuration and state table after scan.
     - sign-off ``gatesim`` on the final netlist (run r13). Every bench run starts
       from three random register and memory contents and from all ones, asserts
       both resets, writes ``CONFIG`` and every state-table entry that it uses before
       its traffic, and depends on no memory word that it has not written. The shift
       itself is not simulated there. The scan shift simulation of the project's
       checks shifts the chains but neither resets nor reloads the block after it.
   * - 22
     - A combinational port-to-port path cannot meet the budgets.
     - minor
     - Every port is registered.
     - sign-off ``slack`` in run r13, which times every port path against its budget
       at every corner (``constrained`` checks that every port has a delay). No check
       looks for an input-to-output path as such.
   * - 23
     - The stock clock tree misses 350 ps and 420 ps of insertion.
     - serious
     - The tree is built at SS with M5 wires, at most one gate level, and
       ``clk_div2`` balanced to ``clk``.
     - ``scripts/clock_report.tcl`` on the release 1.1 layout: at SS the insertion is at
       most 268.2 ps on ``clk`` and 251.0 ps on ``clk_div2`` against 350 and 420 ps,
       and every gate is one level below the port (run r17)
   * - 24
     - SRAMs clocked late multiply the hold buffers and break the skew limit.
     - serious
     - SRAM clock pins join the register tree after it is built.
     - ``scripts/clock_report.tcl`` on the release 1.1 layout at every corner: each memory
       is clocked before the first register that writes it, and the skew with the memories
       is 64.9 ps at SS against 80 ps. The layout has 1,266 hold buffers, 40 of them on
       memory inputs (``make hold-buffers``, run r17).
   * - 25
     - The grid is open between M6 and M8, and the drop reaches 3.9%.
     - serious
     - M7 straps join M6 to M8, and M9 straps are at most 20 um apart.
     - sign-off ``grid`` (no pin or shape cut off) and ``ir`` on the release 1.1 layout:
       0.53% (3.69 mV) on VDD at TT at 49.4 mW, fed from the block's M9 straps (run r17). The flow's
       own estimate read 3.55% on release 1.0 because of the activity it propagated
       through the arithmetic; bounded, it reads 0.61% at SS on release 1.1, and a hand
       calculation of the worst rail supports both (run r16). No check holds the strap
       pitch.
   * - 26
     - Synthesis with SLVT puts 23% of a multiplier on SLVT.
     - minor
     - Synthesis gets no SLVT cells.
     - ``make check-synth-vt`` runs in CI after synthesis and fails on any SLVT cell in
       the synthesized netlist. On the netlist of the release run r14 it counts 64,952
       LVT cells, 7 memory macros and no RVT or SLVT cell.
       ``scripts/slvt_share.tcl`` holds the placed and final layouts to 28% SLVT
       (1.98% in run r12), which would not show one multiplier at 23%.
   * - 27
     - Three lanes need more than 32 scan chains.
     - minor
     - Three lanes need more scan ports and a new review.
     - No test. The fix rests on the flow's refusal of a third lane (finding 11). The
       three-lane synthesis of run r01 counted 14,719 registers, which 32 chains of at
       most 500 would hold, so that count does not show the case.
   * - 28
     - With the divider held while both resets are asserted, releasing both
       together leaves the AXI4-Lite registers without a single ``clk_div2``
       edge in reset, so they start unknown.
     - serious
     - The divider gate is also open while the AXI4-Lite domain is in reset, so
       ``clk_div2`` pulses on every ``clk`` edge then. Only ``phase_q`` stops
       while both resets are asserted.
     - ``reset_axil`` (both resets asserted together in each ``axil_phase``,
       from non-reset register values), bench start-up in every run
   * - 29
     - The testbench cannot see a bank read or a codeword write, so it cannot
       measure the segment and pilot latencies from the ports.
     - minor
     - The block measures both in ``SEGMENT_CYCLES_MAX`` and
       ``PILOT_CYCLES_MAX``, which the testbench reads over AXI4-Lite.
     - ``workload``
   * - 30
     - The first synthesis counts about 25,000 cells a lane and 15,000 for the rest, so the
       sizing rule (cells plus 7,000 nearest 50,000) picks one lane, which reads one sample a
       cycle and has five macros.
     - serious
     - Two lanes are kept, for the specification's two samples a cycle and the seven macros.
       The block is about 72,000 placed cells, 44% over the estimate and within the 100,000
       ceiling.
     - run r01, ``workload``, and 70,112 standard cells after routing (run r12)
   * - 31
     - A timing phase held in [0, 1) sample covers half a symbol, so a burst whose
       first symbol lies 1.5 samples in is sampled between symbols whatever the
       phase.
     - serious
     - ``tau`` covers [0, 2) samples. Symbol 255 can then complete on the last
       sample with symbol 254, from a base of 510 or 511, so it is computed one
       cycle later from the tap window. The window works one sample ahead of
       before, which keeps the 544-cycle bound. The timing is not tracked across
       segments, so ``tau`` never wraps.
     - model self-test (a burst at 1.5 samples), ``edges`` (``tau`` 1024, 1536
       and 2047), ``host`` (latency floor with ``tau`` 2047), ``random``, and
       ``make symbol-255`` (the ten timing phases and rates with a base of 510,
       each alone and with the lane's next segment behind, run r23)
   * - 32
     - The slot hold begins when a codeword's last-flag segment issues, so the
       next codeword's first segment can start in a free lane while that segment
       still waits for its terminal, and is added into the old codeword.
     - serious
     - The hold begins at the pairing of the last-flag descriptor: each segment
       counts the slot's pending closes at its pairing and waits for that many
       drains.
     - ``ordering`` (last segment held by its terminal in one lane, the next
       codeword's first segment in the other), not seen to fail (run r07). The slot
       ordering models (``make model``, run r09) reach the case and failed on a copy
       that takes ``drain_wait`` at the state read.
   * - 33
     - A discarded last-flag descriptor closes its slot while the slot is still
       closing for the previous codeword, so the close is lost and the codeword
       never leaves.
     - serious
     - Closes are queued at pairing in descriptor order, those of discarded
       descriptors included, and each drain takes the queue's head once the
       slot's segments before it have combined.
     - ``ordering``, ``backpressure`` (a codeword closed by a discarded
       descriptor behind one that is draining), not seen to fail (run r07). The slot
       ordering models (``make model``, run r09) reach the case and failed on a copy
       without the close of a discarded last-flag descriptor.
   * - 34
     - The ingress drops every beat after ``rst_n`` up to the next ``tlast``, but
       the channelizer leaves reset with the block, so the first whole segment
       after every reset is lost.
     - serious
     - The first beat after ``rst_n`` starts a segment. A stream that resumes
       inside a packet fails the framing check and is back in step after it.
     - ``reset_main`` (first segment after the reset demodulated), ``errors``
       (a cut packet first), model self-test
   * - G1
     - A unit's gate opened on its own state misses the edge that starts the
       work: the lane takes the start handshake but never loads its segment,
       and the egress strands its last word or repeats a held beat.
     - serious
     - A gate opens on its next-state condition (busy, or a request
       arriving) and stays open until the unit's outputs are empty.
     - ``make gate-hide``: every bench run on the synthesized netlist, with no closed
       gate hiding a register whose input differs from its output (run r13). A copy
       without ``tvalid_q`` in the egress beat gate's enable failed it (run r11). Every
       run starts each unit idle with its gate closed. The lane segment and sum
       registers, which load on every gated edge, rest on the bench's output checks.
   * - G2
     - Registers that other units update are gated by their owner's
       activity: slot-free pulses and drain ends are lost while the owner is
       idle, every slot reads busy after four bursts, and a codeword drains
       early.
     - serious
     - A group's enable is the OR of every condition that loads it, whichever
       unit raises it.
     - ``idle_gaps`` (gaps longer than a drain, every sample and codeword slot). Copies
       with each enable cut to its own unit's activity failed, except the egress word
       queue's, whose data arrives only during a drain (run r11).
   * - G3
     - A synchronous reset behind a closed gate never arrives: ``tvalid`` stays
       high after reset, a counter keeps its value through ``rst_n``.
     - serious
     - Every enable includes its domain's synchronized reset.
     - ``reset_axil`` (each reset alone and both with the block idle),
       ``reset_main`` (resets with every sample slot busy, during a stalled drain and
       inside the LLR streams), four-state reset simulation of the final netlist
       (run r13). Copies without the reset term failed where the term matters (run r11).
   * - G4
     - In the two-state simulator registers behind a gate took values that
       free registers loaded on the same edge, so the lane pipeline's gate was
       taken out.
     - serious
     - The gate wrapper marks its output public for that simulator, which
       otherwise computed some gated registers' next values an evaluation
       early; the lane pipeline is gated again.
     - every bench run with every unit gated, in the two-state simulator on the RTL and
       both netlists (sign-off ``bench`` and ``gatesim``) and in the four-state one on
       the synthesized netlist (``make gate-hide``), in run r13. ``saturation`` fails
       without the mark (run r11).
   * - G5
     - The rotator queue's worst case, nine entries, has no guard against a
       write past its end.
     - minor
     - The queue has nine entries and an assertion on a write past the end.
     - sign-off ``coverage`` with no exclusion reaches the ninth entry's write (run
       r13). A copy with eight entries failed nine runs on the assertion (run r11).
   * - G6
     - The egress queue is reachable, so it may not be removed as unused.
     - minor
     - It is sized to the depth that keeps the drain's rate (two words) and the
       issue limit follows.
     - ``workload``, ``saturation`` and ``backpressure`` pass with two words. The drain's
       rate was compared with four words once (run r11) and no bench check holds it.
   * - G7
     - Gate enables from input ports leave little time before the gate's clock.
     - minor
     - No enable comes from an input port. The first registers of the sample and
       descriptor ports stay on the free clock, because their loads depend on the
       port's handshake in the same cycle.
     - sign-off ``slack``, which includes the gating checks, in both modes at every
       corner (run r13). The worst enable is the egress drain gate's, +107.9 ps at SS
       (run r12). No check looks at where an enable comes from or which registers
       stay on the free clock.
   * - M1
     - The smallest gate (``ICGx1``) cannot drive a macro's 25 fF clock pin: about
       145 ps of delay and a 300 ps edge at SS, over the macros' 227 ps limit and
       the 60 ps slew aim, so the join rejects every tap or pushes the gate far up
       the tree.
     - serious
     - Each memory gate is ``ICGx8DC_ASAP7_75t_L``, placed beside its macro's clock
       pin, which gives about 48 ps of edge at SS from the kit's tables. The join
       times the macro's pin through it.
     - ``make clock-report`` (each memory's pin on its own gate, slew at SS, TT and FF
       against 60 ps and the model's 227 ps) and sign-off ``clocks`` and
       ``electrical`` (run r17: memory clock edges of 32.1 ps at SS, 21.3 at TT, 15.6 at FF, at most). A DEF copy with an ``ICGx1`` in bank 0's place failed
       the clock report (230.4 ps of edge at SS).
   * - M2
     - The step that buffers every clock net below its source runs after the memory
       join, buffers each memory gate's one-sink net, and moves the macro after its
       writers or toward the skew limit.
     - serious
     - The buffer step runs before the joins and leaves a net that drives a macro
       from its gate alone. The join is timed at SS and FF on the final
       gate-to-macro netlist, and nothing later changes it.
     - ``make clock-report`` on the routed layout at SS, TT and FF (no memory after a
       writer, skew within 80 ps, each macro straight on its gate), and ``make
       hold-buffers`` (run r17: skew 64.9 ps at SS with the memories, 40 hold buffers
       on the memory inputs against 359 in release 1.0)
   * - M3
     - The closed-gate check stops at a gated clock that reaches a macro.
     - minor
     - It also fails when a memory gate is closed while its macro's chip enable is
       high.
     - ``make gate-hide`` on the synthesized netlist (run r17). A netlist whose codeword
       memory gates left out the egress read failed it.
   * - M4
     - Reads whose data are discarded still open a memory gate.
     - minor
     - Left as designed, because they cost little power and keep each enable equal to
       its chip enable. The Memory gates section of the specification lists them.
     - No test. The gate activity check (``tb/gate_activity.sv``) shows that no
       memory gate is open in an idle gap (run r17).
   * - E1
     - Segment A's only clip is in its last word. The word is written, and
       ``COUNT_SEGMENTS`` counts A, in cycle t, but the registered clip is seen in
       t+1. Counted in t, A is missed and its clip counts for the lane's next
       segment. Counted in t+1, a clear of bits 4 and 8 in cycle t leaves one
       clipped segment out of none.
     - serious
     - The clip result of a segment is its lane's flag ORed with the last write's
       flags, in the cycle of ``combined``, and is registered once, so the count
       comes one cycle after ``COUNT_SEGMENTS``. Bit 8 of ``COUNTER_CLEAR`` is
       registered once too. The write response still comes after every clear has
       acted (Clipped segments in the specification).
     - ``+test=edges +next=clipping``: a segment whose only clip is in its last
       word, and a sweep of 16 trials with clears of bits 4 and 8 from 8 cycles
       before to 7 after its ``combined`` pulse, in both ``clk`` phases, each
       reading equal counts, with both outcomes seen. ``make eco-unit``: clears in
       the event's cycle and in the delay cycle. A copy without the delay on bit 8
       failed the sweep at the delay cycle.
   * - E2
     - With about 20 registers, the 42 clip terms are masked and ORed before they
       are registered: the bypass mux, the adders, the overflow test, a mask gate,
       three levels of OR and a wire across the 252-bit datapath, where the loop
       has only the saturation mux left.
     - serious
     - One flag a field, registered with the sum: the overflow test of the exact
       sum and one mask gate. The 42 flags are ORed in the next cycle. Each sum
       net of the loop gets one pin, the sign bit through an inverter beside it.
     - Sign-off ``slack`` on the ECO database (runs r19 and r20), and ``make
       eco-paths`` on the inputs of the sign-off runs: the loop through ``sum_q``
       at SS is +76.3 ps on release 1.1's database and +34.3 ps on the ECO
       database, the new registers have +46.2 ps, and the block's worst path
       stays the interpolator's at +30.1 ps, against the +25 ps goal.
   * - E3
     - The plan hangs the 42 clip flags on the combiner's pipeline gate. That
       gate's clock net is one buffer with 39 sinks. With the 48 new registers of
       the combiner on it, spread over the datapath, the buffer drove 92 fF at an
       84 ps edge, the pipeline registers saw a 160 ps edge, and the loop missed
       setup by 124 ps at SS.
     - serious
     - The flags hang on the leaves of the sum gate, which opens in exactly the
       cycles that they load and has seven leaves beside the adders. The lane
       tags and clip states stay on the pipeline gate, and the clip results are
       registered in the status unit, on the counter's gate.
     - Run r19 (the first ECO trial, then the loop at +25.2 ps by the flow's
       own timing and +34.3 ps at sign-off), ``make clock-report`` on the ECO
       database, and sign-off ``clocks`` and ``frozen``. That the flags are read
       only in the cycle after the sum gate opened: ``make held-values`` (run
       r21, after the release), every bench run passing with the flags' held
       values replaced after each closed edge.
   * - E4
     - The frozen table keeps a clock tree that the change must alter.
     - minor
     - Its exceptions are exactly the 65 new registers that the gated clocks
       gain as sinks, each group with its reason. The change removes no cell.
       Replaced fill is not counted as a moved cell and needs no exception.
     - Sign-off ``frozen`` on the ECO database (run r19): ports, pins, pin order,
       outline, placement and clock tree kept, 534 cells added, none moved,
       removed or resized.
   * - E5
     - A carry register between the counter's halves would let a read return
       0x0000 for 0x00FF plus one.
     - minor
     - All 16 bits update in one cycle.
     - ``make eco-unit``: 0x00FF to 0x0100 and 0x7FFF to 0x8000 read in full.
   * - E6
     - A lane can have its next segment's first writes in flight before the older
       segment is counted.
     - minor
     - The writes of a lane come in segment order, so one clip flag a lane holds
       the segment in flight, cleared in the cycle that the segment is counted.
     - ``+test=edges +next=clipping`` (clipping and clean segments of both lanes
       in traffic, compared with the model). A copy whose clip state was never
       cleared failed.
   * - E7
     - The ECO must be proven against the patched netlist and the patched RTL.
     - minor
     - The configuration's design is the patched copy and its synthesized
       netlist is the copy's.
     - Sign-off ``equiv`` and ``rtl`` on the ECO database (run r19), and ``make
       eco-equivalence`` in CI (the copy's netlist against its RTL).
   * - E8
     - Release 1.1's database is filled, so fill must go where new cells are placed.
     - minor
     - The ECO takes fill out around each new cell's aim, places the new cells
       with every other cell held, puts back under its own name the fill that they
       do not cover, and fills the gaps that are left.
     - Run r19: 2,427 fill cells replaced, sign-off ``placement`` and ``frozen``
       pass with no cell moved.
