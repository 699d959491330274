Project checks
==============

The sign-off command judges the block. The checks below cover what it does not measure, and
each was seen to fail once on a bad input before it was trusted. A check that cannot run (a
missing tool, file or report) fails as well.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Check
     - What it holds
     - Seen to fail on
   * - ``model/test_brd_model.py``
     - The reference model's arithmetic, pairing and combining, against hand-worked values
     - 25 copies of the model, each with one deliberate error; every copy failed
   * - ``make cases-check``
     - The committed bench cases equal the generator's output
     - A copy of the cases with one changed line
   * - ``scripts/lint.sh``
     - The RTL lints without errors at one, two and three lanes
     - A syntax error, a missing source, and a missing linter
   * - ``make equivalence``
     - The placed netlist equals the RTL, with ``scan_en`` held at 0
     - A netlist copy with one XOR2 changed to XNOR2
   * - ``scripts/check_floorplan.tcl``
     - Utilization, keep-outs, macro orientation and grid, pin edges, routing layers, scan
       chains, and the lane slices' sites, order and pitch. Every chain holds registers of
       one clock branch only, found by following each register's clock up through buffers
       and clock gates to the divider gate (``clk_div2``) or the ``clk`` port
     - A DEF with a bank mirrored and a scan pin moved; a DEF with one slice register moved;
       a slice definition with two columns swapped; a chain table with one chain's length,
       or its inversion parity, changed; a placed DEF with a ``clk_div2`` register and a
       ``clk`` register swapped between chains 17 and 14
   * - ``scripts/check_supply.tcl``
     - Every instance supply pin is on a supply net, and the nets have grid shapes and pins
     - A DEF with a bank's VDD pin taken off its net; its first real run also found 1,368 open
       pins on the scan buffers
   * - ``scripts/slvt_share.tcl``
     - SLVT cells are at most 28% of the standard cells
     - A limit of 0, and a netlist with 30.5% SLVT
   * - ``scripts/check_synth_vt.py`` (``make check-synth-vt``)
     - The synthesized netlist contains no SLVT cell. Every instance is counted as LVT, RVT
       or SLVT by its cell name's suffix, or as one of the flow's memory macros
     - A copy of the release netlist with one ``INVx1`` changed to its SLVT twin, and an empty
       file. Copies with a cell of unknown suffix, an instance without a name or connection
       list, a lost semicolon, an unclosed parenthesis or a cut-off end failed as well, and so
       did the release netlist read without its macro names
   * - The testbench
     - Every output beat, counter and state entry against the model, protocol rules and the
       latency monitors
     - Corrupted expected beats, counters and entries, and RTL copies with single faults
   * - ``tools/scan_shift.sh``
     - A pattern shifted into every chain of the netlist comes out after the chain's length
     - A placed netlist with one chain cut, and one with a flop skipped in a chain (chain 7
       broken in both)
   * - ``tools/netlist_reset_sim.sh``
     - After both resets from unknown register contents, no control output is unknown and
       ``ID`` and ``CONFIG`` read their reset values
     - A placed netlist with one flop's D input left open (``s_axis_dsc_tready`` unknown), and
       one with a read data bit unknown
   * - ``scripts/clock_report.tcl``
     - Clock insertion and skew from the routed database and its parasitics, one corner a
       session, against 350, 420 and 80 ps, every memory clocked before the first register
       that writes it, and every clock gate one level below ``clk``. Each memory's clock pin
       hangs straight on its own gate, which drives nothing else, with an edge within the
       60 ps aim and the memory model's 227 ps transition limit
     - A DEF copy with bank 0's memory gate swapped for ``ICGx1`` (230.4 ps of edge at the
       macro, clocked 97.6 ps after a writer and 116.0 ps of skew at SS, all four reported).
       An insertion limit of 200 ps (235.5 ps at SS reported as over), the same limit on
       ``clk_div2`` alone (256.9 ps at SS), and a skew limit of 40 ps (45.4 ps at SS). DEF
       copies with the state RAM's clock pin moved onto a later register leaf (clocked 37.6 ps
       after a writer at SS), the combiner's pipe gate clocked from the state RAM's read gate,
       and the divider gate clocked from a later buffer (111.1 ps of skew across the clocks at
       SS). It also fails when the parasitics warn on reading or miss a clock net, as on a SPEF
       copy without one leaf clock net.
   * - ``scripts/hold_buffers.tcl`` (``make hold-buffers``)
     - The finished layout's hold buffers, and those on the memories' inputs, at most 394
       there (release 1.0's 359 and 10%)
     - The release 1.0 layout against a limit of 300 (359 reported as over)
   * - ``make views-top``
     - The timing models of each corner, with a top-level register on every timed pin and
       the integration notes' AXI4-Lite exceptions, meet setup and hold
     - Top-level registers clocked 176 ps late against the model's ideal clock, which
       failed hold by 79.1 ps at SS
   * - ``scripts/pin_table.py --check`` (``make pin-table`` writes the table)
     - The committed pin table equals the one written from the hand-off LEF,
       and every signal pin of the LEF has a shape on exactly one edge of the outline
     - A LEF copy with ``scan_en`` moved to the north edge, and a table copy with one pin
       count changed. LEF copies with a pin without a shape, a pin pulled off the edge, a
       polygon, an unknown statement or a cut-off end failed as well, and so did a missing LEF
   * - ``reset_axil`` joint resets, ``reset_main``, ``edges``
     - The second review's cases 1, 5 and 2 (design review findings 28, 34 and 31)
     - RTL copies with the plan's divider enable, the drop after ``rst_n`` and a 10-bit
       ``tau`` (run r07)
   * - ``scripts/clock_gating_report.tcl`` (``make clock-gating``)
     - Registers behind a clock gate against all registers, the gates, and at most one gate
       between ``clk`` and every register and memory
     - A DEF copy with a staging gate's clock pin moved onto the sum gate's output (252
       registers below two gates)
   * - ``tools/gate_hide.sh`` (``make gate-hide``)
     - No closed clock gate hides a register whose input differs from its output, and no
       closed memory gate (a gate whose clock reaches a macro's clock pin) meets the macro's
       chip enable ``ce_in`` high at an edge, in every bench run on the synthesized netlist,
       after the main reset has acted. It names the gate, the macro and the edge. It fails on
       fewer than seven memory gates, a macro it cannot read (no single rising-edge clock,
       ``ce_in`` missing or open), an unknown gate enable, an unknown chip enable behind a closed
       gate, and a memory gate whose macro no run accessed
     - A netlist whose egress beat gate lost ``tvalid_q`` from its enable (run r11). A netlist
       synthesized from an RTL copy whose codeword memory gates' enable left out the egress
       read (``GATE_HIDE_DIR=build/gate_hide_trials/no_egress_read/check tools/gate_hide.sh
       build/gate_hide_trials/no_egress_read/synth/snohomish_brd.v workload``) failed with
       ``closed memory gate g_cw_mem[0].u_cw_mem.u_clock_gate.u_icg hides an access of macro
       g_cw_mem[0].u_cw_mem.u_ram`` at the edge at 3,521.774 ns, 3.1 ns before the bench saw
       the wrong beat. Netlist copies with bank 0's memory gate taken out or the state RAM's
       ``ce_in`` left open, macro Liberty copies with a falling-edge or clockless write, a
       wrong chip enable pin name and a bar of eight memory gates failed before the runs. A
       stub simulator whose runs passed without accessing ``g_cw_mem[1]``, and one whose logs
       had no memory gate lines, failed the script
   * - ``tb/gate_activity.sv`` (``make gate-activity``)
     - In each idle gap of the ``idle_gaps`` run, from the 256th quiet cycle on, every gate but
       the divider's is closed and no macro is clocked, in both simulators; it fails when it
       finds no gate or checks fewer than the case's eleven gaps
     - RTL copies with the state table's memory gate enable tied to 1, the egress drain gate's
       enable tied to 1, and a codeword memory clocked straight from ``clk`` (each named at the
       first checked cycle of gap 1). A settle time of 3,000 cycles (3 of 11 gaps checked), a run
       of another test, and a build without the gate probes
   * - ``make ir-estimate``
     - The flow's own static drop estimate, fed at the M9 straps with the workload's activity;
       it fails without the activity file or without a figure for each net
     - Not a pass or fail check: the figure is read against the limit in the run record
   * - ``idle_gaps``, ``reset_axil`` idle resets, ``reset_main`` busy resets
     - The clock gating review's cases G2 and G3
     - RTL copies whose gate enables lack the reset term or the other units' events (run r11)
   * - ``scripts/eco_edits.py`` (``make eco``)
     - Release 1.2: each clip flag built from release 1.1's nets equals its mask and the exact
       sum on 2,048 random register states; every field's taps, every copied register and every
       clock gate are found, or the script stops
     - A flag built with a wrong test for the sum -32 (run r19, field 0)
   * - ``flow/eco.tcl`` (``make eco``, ``make eco2``)
     - Release 1.2: every chain of the table is walked from its scan input with the table's
       length, every new register finds a chain flop on its clock leaf, no chain passes 500
       flops, and every new cell has a neighbour to aim at
     - The first walk, through buffers alone, found 725 of the 9,892 chain flops, since the
       chains also pass inverter pairs, and the stage stopped at the first new register without
       a chain flop on its leaf (run r19)
   * - ``tests/gen_cases.py`` (patched), case ``clipping``
     - Release 1.2: the case holds every scenario it names (clips by gain in QPSK and 8PSK, on
       either side alone, in a last word alone, at the second addition of a shared word, the
       largest LLR into an empty position, a clip at ``rst_n``, a count kept by
       ``s_axil_aresetn``, the sweep's one last-word clip)
     - Each check, fed records with its scenario removed
   * - ``+test=edges +next=clipping`` (patched bench)
     - Release 1.2: ``COUNT_CLIPPED`` against the model in every run, and in the sweep equal
       counts after a clear of bits 4 and 8 at each cycle from 8 before to 7 after a segment's
       ``combined`` pulse, with both outcomes seen
     - RTL copies with an undelayed clear of bit 8, the last word's clip missed, the mask left
       out of the flags, one side of the test alone, the lane tag stuck, the clip state never
       cleared, and the registered result left out of the counter gate's enable
   * - ``tb/clipped_count_tb.sv`` (``make eco-unit``)
     - Release 1.2: the status unit alone counts to 0xFFFE one cycle after ``COUNT_SEGMENTS``,
       saturates at 0xFFFF when both lanes' results come in one cycle, steps from 0x00FF and
       0x7FFF in full, and restarts right after clears of bits 4 and 8 in the event's cycle and
       in the delay cycle, in both simulators
     - Copies of the status unit that restart from 0, wrap, lack the gate enable, or clear
       without the delay; each failed in both simulators
   * - ``tb/held_values.sv`` (``make held-values``, in CI)
     - The registers of the combiner's sum gate, whose gate is their load enable and which the
       closed-gate check therefore leaves out, are read only in the cycle after the gate opened:
       after every edge of ``clk`` at which the gate stays closed, their values are replaced with
       random ones (``sum_q`` on release 1.1's RTL; ``sum_q`` and the 42 clip flags ``clip_q`` on
       the patched copy), and every bench run must still pass against the model, from seeds 1
       and 2 (run r21). A run fails when the bench fails, when the gate never opened or never
       stayed closed, when no replaced value differed, or when a replaced value did not stay
       until the next edge
     - An RTL copy whose lane tag ``write_lane_q`` holds its last lane in cycles without a write,
       so that the held clip flags are ORed again: all 12 runs failed, where the bench alone
       failed 2 of the 12 (``ordering`` and ``edges``). The control (``--control``), which also
       replaces lane 0's codeword slot, a segment-gate register that is read while its gate is
       closed, failed 11 of the 12 runs in the bench (``bypass`` passed). A stub simulator that
       printed only ``BENCH PASS``, a missing simulator and a seed count of 0 failed the script
   * - ``make release-1-1-check`` (``eco/release_1_1.sha256``)
     - Release 1.2: the rebuilt release 1.1 synthesized netlist and final DEF equal those of
       run r18, byte for byte
     - A copy of the hash file with one hash altered (run r19)
   * - ``make eco-image`` (``scripts/eco_image.tcl``)
     - Release 1.2: the picture marks every cell that release 1.1's final DEF lacks, fill and
       taps aside, and the target fails when no new cell is found or no picture is written
     - Release 1.1's final DEF given as both databases: no new cell, and the target failed.
       Before the check of the written picture, the target passed that run, since the
       program's GUI mode exits 0 after the script's ``exit 1`` (run r19)
   * - ``make eco-paths`` (``scripts/eco_paths.tcl``)
     - Release 1.2: worst setup and hold slack of the combiner's loop, the new registers, the
       registers already on the three gated clocks that gain registers, and the read data, on
       the libraries, layout and parasitics that each sign-off run timed; it fails when a
       sign-off run's timing script, one of its inputs or an endpoint group is missing. Its
       whole-design figures equal sign-off's (+30.1 ps at SS and +11.0 ps at FF, run r19).
       Release 1.3 adds the interpolators' taps, clamp modes and targets (run r23)
     - A sign-off folder without a timing step (run r19)
   * - ``scripts/eco_symbol_255_edits.py`` (``make eco2``)
     - Release 1.3: every changed tap select of each lane has one of the four expected truth
       tables over the clamp codes, and every register input and clock gate enable of the edited
       release 1.2 netlist equals the mended copy's netlist on 4,096 register states, a third of
       them in mode 3's conditions (target 510, next base 510). Inputs that a memory feeds are
       left out, since the memories connect as buses. The unedited netlist must differ
     - Edits whose new tap a and b selects had the two gates swapped: 212 register inputs
       differed (taps_b and taps_a of lane 0 first). The unedited netlist differs in 285
   * - ``tests/gen_symbol_255_cases.py`` and ``tools/symbol_255.sh`` (``make symbol-255``, in CI)
     - Release 1.3: the ten timing phases and rates that put symbol 254 on base 509 and symbol
       255 on base 510, each alone (``alone``) and in a full-rate stream with the lane's next
       segment 512 cycles behind (``behind``), run as the bench's ``edges`` run against the
       model in Verilator and the team's simulator: every codeword bit exact, the counters, the 544-cycle
       limit and the 534-cycle floor. The generator fails unless it finds exactly the ten pairs,
       and draws each segment's last three samples until symbol 255's LLRs differ under the taps
       of a base of 511 and of 509
     - Release 1.2's copy: all four runs failed at the first pair's symbol 255 word (run r23).
       A copy mended with mode 2's taps failed all four. A copy whose bench takes no
       ``CASE_ROOT``, a missing case folder, and a missing simulator failed the script
   * - ``tests/check_shared_samples.py`` (``make shared-samples``, in CI)
     - Release 1.3: for every ``tau`` and ``rate``, only symbols 254 and 255 complete on one
       sample, with symbol 255 on base 510 (exactly ten pairs) or 511 (2,570 pairs), as the
       specification's Interpolator section says
     - Rates up to 1,100, past the state table's 255: symbols 0 and 1 share a sample
   * - ``tests/gen_segment_timer_cases.py``, ``tb/segment_timer_cover.sv`` and
       ``tools/segment_timer.sh`` (``make segment-timer``, in CI)
     - The status unit's segment timer in the cycle in which a lane starts a segment while the
       only segment in its queue writes its last word. 48 groups of three segments, in traffic
       without waits, make each lane start its next segment 532 to 540 cycles after the last one;
       the bench's ``edges`` run, against the model, checks every codeword, the counters and
       ``SEGMENT_CYCLES_MAX`` between the 534-cycle floor and the 544-cycle limit. The bound
       cover module prints each cycle that meets the condition, and the script needs one on
       lane 0 (lane 1 can't meet it: its last writes fall on the other parity of cycle from
       every start). Runs on release 1.1's RTL and on the release 1.3 copy, in Verilator and
       the team's simulator, then on a copy of each tree's RTL whose timer takes the stale
       second start in that cycle (``rtl/brd_status.sv``, the oldest start's load on a pop), which
       must fail on ``SEGMENT_CYCLES_MAX``
     - Run r25: the faulty copy reads ``SEGMENT_CYCLES_MAX`` 18,135 on both trees, and a tree
       carrying the fault in its own RTL failed both of its runs (and the faulty copy, for want
       of the line to change). A case with the gaps before the last segment of each group cut to
       0 and 1 cycle never reaches the condition: run in the team's simulator alone, its RTL and
       faulty-copy runs both failed for want of a cover line
   * - ``make release-1-2-check`` (``eco/release_1_2.sha256``)
     - Release 1.3: the rebuilt release 1.2 ECO DEF and netlist equal those of runs r19 and r20,
       byte for byte
     - A copy of the hash file with one hash altered (run r23)
   * - ``make eco2-image`` (``scripts/eco_image.tcl``)
     - Release 1.3: as ``make eco-image``, with release 1.2's final DEF as the base
     - Release 1.2's final DEF given as both databases: no new cell, no picture written, which
       the target's check of the written picture fails (run r23)
