r08: whole sign-off after the review fixes
==========================================

The RTL changes of the second review (design review findings 31 and 34) went through synthesis
and the committed layout scripts at ``33b873a``, with the outline held at its frozen size
(``CORE_SIZE_UM``; the synthesized area alone would have given a core 0.054 um narrower).
Synthesis counted 64,781 cells, 195 fewer than before, because the interpolator window lost
its fourth entry. The flow took 8 min 52 s from synthesis to GDS on four threads. Its own
figures after detailed routing: setup WNS +32.8 ps at SS, hold WNS +9.9 ps at FF, no routing
violation, 71,511 standard cells of which 3,545 (4.96%) are SLVT.

``signoff run signoff/snohomish_brd.toml -j 4 --record`` ran on this layout from a clean
worktree of ``33b873a`` in 70 min. Every check passed. The verdict was FAIL only because nine
rows of ``signoff/pending`` had nothing left under them:

.. code-block:: text

   PASS  bench        14 of 14 items passed
   PASS  coverage     4 of 4 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  gatesim      22 of 23 items passed
           fail pending/*: nothing fails under the pending row snohomish_brd:gatesim: remove the row
   FAIL  rtl          7 of 8 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   FAIL  ir           2 of 3 items passed
   PASS  slack        36 of 36 items passed
   figures: bench_samples_per_cycle=2 bench_segment_cycles=530 bench_pilot_to_data_cycles=19
     synth_cells=64781 die_area_um2=41806 core_area_um2=40011 cell_area_um2=10223
     power_mw=78.364 setup_slack_ns=0.037516 hold_slack_ns=0.009908
   SIGNOFF FAIL snohomish_brd (not signed off): 20 passed; failed: gatesim, equiv, rtl,
     structure, crossings, power, ir, parasitics, record

The same pattern held for equiv, structure, crossings, power, parasitics and record. Those rows
were removed, the file with them, and ``runs/signoff.csv`` holds this run's figures.

Worst paths
-----------

.. list-table::
   :header-rows: 1

   * - Item
     - Slack
     - Path
   * - setup, func, SS
     - +37.5 ps
     - ``g_lane[1].u_lane.u_pilot.cordic_y_q[21]`` to ``cordic_theta_q[15]``
   * - hold, func and shift, FF
     - +9.9 ps
     - ``u_ingress.older_beat_q[37]`` to ``u_ingress.word_q[90]`` (scan input)
   * - hold, func, SS
     - +27.4 ps
     - ``g_lane[0].u_lane.seg_cw_slot_q[2]`` to ``demap_cw_slot_q[1]`` (scan input)
   * - setup, shift, SS
     - +398.6 ps
     - ``rst_n`` to ``u_clocks.u_main_reset_sync.stage_q[0]``
   * - min period, every corner
     - +732 ps
     - ``g_bank[0].u_bank.u_ram/clk``

Other figures
-------------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - IR drop, VDD and VSS
     - 0.52% (3.63 mV) and 0.63% (4.4 mV), limit 3%, at 78.36 mW on the workload at TT
   * - Clock slew, port skew
     - 41.95 ps (limit 60) at TT; 9.5 ps at SS against 44.5 ps
   * - Coverage
     - 1,512 of 1,512 lines and 603 of 603 branches, with the one listed exclusion
   * - Mutants
     - 29 of 30 overall, 18 of 20 in control logic
   * - ``rtl``
     - 185 outputs, 9,940 of 10,804 next states and 1,165 macro inputs proved, and no
       difference in 64 random runs of 20,000 cycles
   * - DRC, LVS
     - 258 rules, no marker; no short, no open of 76,212 nets

Three mutants survived. Number 27 changes the reset value of one bit of a combiner staging
mask, which is written before it is read, and number 110 makes the ingress take its head from
the store one cycle later, which moves only unspecified timing. Both survived in r02 as well.
Number 108 is new: it removes the reset of the interpolator window's newest Q entry, which
every segment overwrites before its first symbol reads it, so no output can show it. None of
the three is a missing test, and none has one yet. Number 14 of r02, in the window's fourth
entry, has gone with that entry.

Project checks
--------------

Run on the same layout: the scan shift simulation passed all 32 chains (10,830 flops), the
four-state reset simulation of the final netlist passed, the clock report passed at every
corner (insertion 226.6 ps mean and 242.8 ps maximum for ``clk`` and 234.2 ps for
``clk_div2`` at SS, skew 56.4 ps against 80), the supply check passed, and the views written by
``make views`` met setup and hold at a top level at every corner (hold +96.8 ps at SS and
+42.8 ps at FF).

The floorplan check failed once, on its scan chain table: routed repair had put pairs of
inverters into ten chains, which shift the same data, and the check compared inversion counts.
It now compares lengths and inversion parity, and it passed all 99 items. ``make
project-checks`` itself was not run on this layout, because its stamps named the build folder
that the layout was made in; the release run rebuilds and runs it.
