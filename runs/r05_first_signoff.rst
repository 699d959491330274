r05: first routed layout and full sign-off
==========================================

The layout flow took the placed design (with lane slices) through the clock tree, global and
detailed routing, fill and GDS. The layout signed off here is the fourth pass of the routing
scripts, built at 03:15 with the scripts as they stood before they were committed in
``a4bf7d6``; the committed scripts differ from it in the names of the memory clock nets (below)
and in later tuning. A copy of that layout (DEF, GDS, netlist) was signed off in full with the
configuration of commit ``83304dc``, both modes and every corner, by
``signoff run -j 4`` with ``[files]`` pointing at the copy. The run took over an hour.

.. image:: ../doc/images/routed.png

Timing from the sign-off run, with parasitics extracted from the routed layout and 5% OCV:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - func
     - SS
     - +34.9
     - +27.3
   * - func
     - TT
     - +179.9
     - +17.7
   * - func
     - FF
     - +235.3
     - +10.1
   * - shift
     - SS
     - +6,538
     - -45.6
   * - shift
     - TT
     - +6,673
     - -31.2
   * - shift
     - FF
     - +6,744
     - -21.8

Excerpt of the verdicts::

    PASS  lvs          7 of 7 items passed
    PASS  bench        14 of 14 items passed
    PASS  grid         7 of 7 items passed
    PASS  coverage     4 of 4 items passed
    PASS  electrical   13 of 13 items passed
    FAIL  parasitics   0 of 3 items passed
            fail SS: 7 of 76176 loaded nets have no or partial parasitics: memory_clock_g_bank_0__u_bank_u_ram, ...
    FAIL  slack        33 of 36 items passed
            fail hold/shift/SS: -0.045574 ns, rst_n to u_clocks.u_main_reset_sync.stage_q[0]$_DFF_P_/D; 2 of 22948 endpoints miss
    PASS  routing      6 of 6 items passed
    PASS  clocks       13 of 13 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          20 of 20 items passed
    PASS  macros       15 of 15 items passed
    ERROR rtl          yosys exited with 1: final.v:333849: ERROR: Cannot add cell `\memory_clock_g_bank_0__u_bank_u_ram'
                       because a signal with the same name was already created

Diagnosis and fixes:

- The step that joins each memory's clock pin to the register tree after the tree is built
  named the new buffer and its net alike. The layout tools accept that, but the netlist that
  sign-off writes cannot be read by Yosys, so ``rtl``, ``structure``, ``crossings``, ``equiv``,
  ``power``, ``ir`` and the final-netlist part of ``gatesim`` could not run, and the same seven
  nets lost their parasitics. The script now names the net ``memory_clock_net_*``.
- In ``shift`` the reset inputs were timed like any port, so the hold check from ``rst_n`` into
  the first synchronizer register failed by 45.6 ps. ``func`` already drops that check with a
  reason and bounds the wire. Commit ``064cb87`` does the same in ``shift`` and lists the
  resets' crossing in both modes.

Both fixes are committed but no sign-off run has been made since, so the affected checks stand
in ``signoff/pending``. The DRC passed (3 of 3 items, on 89 of the die's 442 windows, with the
markers of the 14 rules that stock blocks break too left unjudged). Mutants and goals passed
(``bench_samples_per_cycle`` 2, ``bench_segment_cycles`` 530, ``bench_pilot_to_data_cycles``
19), and ``record`` failed because ``runs/signoff.csv`` has no row yet. The verdict was::

    SIGNOFF FAIL snohomish_brd (not signed off): 19 passed; failed: gatesim, equiv, rtl, structure,
    crossings, power, ir, parasitics, slack, record; not applicable: frozen, antenna, rebuilt, levels, faults

The run took 61 minutes on four jobs.

The project's own checks passed on this layout: scan shift through all 32 chains (10,892
flops), the four-state reset simulation, the floorplan check on the routed DEF (99 items, every
one of the 1,908 slice registers still on its planned site), the supply check (1,290,366
supply pins connected) and the SLVT share (4,856 of 71,577 standard cells, 6.8%). The clock
report was run on the first routing pass, not on this one: insertion 253.1 ps for ``clk`` and
217.0 ps through the divider at SS, and skew 80.8 ps across the clocks and memories at SS, over
the 80 ps target by 0.8 ps. That miss stands in ``signoff/pending``.
