r14: release 1.0, make release from a clean checkout
====================================================

``make release`` ran in a fresh clone of ``b8467d0`` with an empty build folder. It synthesized
the RTL, laid the block out to GDS, ran the whole sign-off in both modes with the release bars
(``signoff run --release``, where nothing may be open) and the project's checks beside it, which
wrote the hand-off views and timed them at a top level, and then gave the sign-off power and
drop at SS and FF and the power of an idle period. It took 112 min 55 s, from 16:42 to 18:35
UTC, with four threads for each sign-off run: 7 minutes to GDS, 77 minutes for the sign-off
with the project's checks beside it (15 minutes of them), and 29 minutes for the three power
runs side by side.

.. code-block:: text

   release: commit b8467d07dcffe15bfc523b066d1e03fc763d454a
   PASS  lock         2 of 2 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  placement    4 of 4 items passed
   PASS  lvs          7 of 7 items passed
   PASS  crossings    3 of 3 items passed
   PASS  grid         7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  coverage     3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  power        3 of 3 items passed
   PASS  macros       15 of 15 items passed
   PASS  bench        15 of 15 items passed
   PASS  ir           2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       13 of 13 items passed
   PASS  sdc          20 of 20 items passed
   PASS  routing      6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  rtl          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        4 of 4 items passed
   PASS  record       20 of 20 items passed
   figures: bench_samples_per_cycle=2 bench_segment_cycles=530 bench_pilot_to_data_cycles=19
     bench_idle_start_ns=4478.8 bench_idle_end_ns=7529.8 synth_cells=64952 die_area_um2=41806
     core_area_um2=40011 cell_area_um2=9847 wire_length_um=4.7507e+05 power_mw=67.693
     period_ns=0.889 setup_slack_ns=0.033688 hold_slack_ns=0.010658 timed_endpoints=42374
     exceptions=8 excepted_endpoints=8 max_delays_ns=0.445
   SIGNOFF PASS snohomish_brd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. code-block:: text

   scan_shift             PASS
   reset_sim              PASS
   clock_report           PASS
   floorplan              PASS
   supply                 PASS
   slvt_share             PASS
   views_top              PASS
   pin_table              PASS
   clock_gating           PASS
   gate_hide              PASS
   project_checks: PASS

.. code-block:: text

   release: power_ss
   PASS  power        3 of 3 items passed
   PASS  ir           2 of 2 items passed
   figures: power_mw=64.641
   release: power_ff
   PASS  power        3 of 3 items passed
   PASS  ir           2 of 2 items passed
   figures: power_mw=74.429
   release: idle
   PASS  power        3 of 3 items passed
   figures: power_mw=47.634
   release: PASS

The report's ``release`` flag is set and nothing is listed as not run. Not applicable, with the
command's reasons: ``frozen`` (nothing is frozen), ``antenna`` (the kit has no antenna rules),
``rebuilt`` (no rebuilt view is listed), ``levels`` (no hardened block inside), ``faults`` (no
project fault is listed).

The synthesized netlist, the final DEF, netlist and SPEF, the scan chain table, the abstract and
the three timing models are byte for byte those of r13. The GDS differs only in its dates: a
layout comparison of the two found the same cells, shapes and placements. The figures of r12 and
r13 therefore stand, and every figure that this run gave equals them.

Figures at each corner
----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Power on the workload
     - 64.6 mW
     - 67.7 mW
     - 74.4 mW
   * - of which leakage
     - 1.69 mW
     - 0.99 mW
     - 0.95 mW
   * - of which memories (Liberty only)
     - 46.2 mW
     - 46.2 mW
     - 46.2 mW
   * - Static drop, VDD
     - 0.79% (4.95 mV)
     - 0.77% (5.42 mV)
     - 0.81% (6.25 mV)
   * - Static drop, VSS
     - 0.71% (4.46 mV)
     - 0.70% (4.91 mV)
     - 0.74% (5.68 mV)
   * - Clock insertion, ``clk`` max
     - 269.7 ps
     - 198.6 ps
     - 160.3 ps
   * - Clock insertion, ``clk_div2`` max
     - 256.9 ps
     - 189.1 ps
     - 152.2 ps
   * - Skew
     - 45.4 ps
     - 36.1 ps
     - 32.0 ps
   * - Views at a top level, setup / hold
     - +444.2 / +88.2 ps
     - +569.5 / +62.9 ps
     - +638.6 / +42.7 ps

The idle period (the first gap of ``idle_gaps``, 4,478.8 to 7,529.8 ns) takes 47.6 mW at TT, of
which the memories take 46.1 mW.

Before the run
--------------

A first release run, of ``cb24552``, was stopped after 26 minutes, when the clock report was
found to pass on parasitics that did not match the layout. Its project checks had all passed.
``b8467d0`` makes the report fail on a warning while the parasitics are read and on a clock net
left without them, and this run passed it at every corner. 52 drivers of the flow's SPEF have no
parasitics: each drives a net with no load (44 unused ``CON`` outputs and four unused read data
bits of each codeword memory), and none is on a clock net.

The power and drop at SS and FF were first run on r13's build (same DEF), and gave the same
figures as this run.

What was not run
----------------

The sign-off's DRC judges a drawn fifth of the die's windows (89 of 442) in each run. Four more
draws (``--seed 2`` to ``--seed 5``, ``--only drc``) ran on r13's build, whose GDS has the same
layout, and passed with no judged marker. How many windows the five draws cover together was
not counted. LVS traces the GDS's metal and vias to the cells' pins and extracts no device, and
the memories are black boxes in both. The flow's own drop estimate (``make ir-estimate``) was not
run again; r12 gave 3.55% on VDD and 3.13% on VSS at SS.

After the run
-------------

Two checks were added after the release, for design review findings 20 and 26, and both were run
on this run's build. The floorplan check's new item passed on the placed and the routed DEF
(``scan chains on one clock branch: 32 of 32 (chain 17: 183 clk_div2)``, 100 items, 0 failed).
``make check-synth-vt``, now in CI, counted 64,952 LVT cells, the 7 memories and no RVT or SLVT
cell in the synthesized netlist.
