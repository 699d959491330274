r18: release 1.1, make release from a clean checkout
====================================================

``make release`` ran in a fresh clone of ``8e411b6``, placed beside the project's other
checkouts so that ``signoff`` compared the lock, with an empty build folder. It synthesized the
RTL, laid the block out to GDS, ran the whole sign-off in both modes with the release bars
(``signoff run --release``, where nothing may be open) and the project's checks beside it, which
wrote the hand-off views and timed them at a top level, and then gave the power and drop on the
workload at SS and FF and the power of an idle period at SS, TT and FF, the TT run held to the
release's idle goals. It took 118 minutes, with four threads for the sign-off run and three for
each power run. ``8e411b6`` is ``4ee8212`` with the idle run's configuration of ``352c229``,
documents, and the rows of ``tb/pending``.

.. code-block:: text

   release: commit 8e411b62f01265ea6ce7882c396306f54738ac53
   release: started 2026-12-21 02:43:09 UTC
   release: ended 2026-12-21 04:41:53 UTC, 118 min 44 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed
   PASS  size         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  structure    7 of 7 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  crossings    3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  placement    4 of 4 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  bench        15 of 15 items passed
   PASS  grid         7 of 7 items passed
   PASS  coverage     3 of 3 items passed
   PASS  power        3 of 3 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       13 of 13 items passed
   PASS  sdc          20 of 20 items passed
   PASS  ir           2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   PASS  macros       15 of 15 items passed
   PASS  routing      6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed
   SIGNOFF PASS snohomish_brd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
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
   hold_buffers           PASS
   gate_activity          PASS
   project_checks: PASS
   release: power_ss
   PASS  power        3 of 3 items passed
   PASS  ir           2 of 2 items passed
   figures: power_mw=46.366
   release: power_ff
   PASS  power        3 of 3 items passed
   PASS  ir           2 of 2 items passed
   figures: power_mw=56.08
   release: idle_power_ss
   PASS  power        3 of 3 items passed
   figures: power_mw=27.133
   release: idle_power_ff
   PASS  power        3 of 3 items passed
   figures: power_mw=26.775
   release: idle
   PASS  placement    4 of 4 items passed
   PASS  bench        15 of 15 items passed
   PASS  slack        36 of 36 items passed
   PASS  power        3 of 3 items passed
   PASS  goals        10 of 10 items passed
   figures: bench_samples_per_cycle=2 bench_segment_cycles=530 bench_pilot_to_data_cycles=19 bench_idle_start_ns=4478.8 bench_idle_end_ns=7529.8 die_area_um2=41806 core_area_um2=40011 cell_area_um2=9774.8 power_mw=26.402 period_ns=0.889 setup_slack_ns=0.030128 hold_slack_ns=0.011032 macro_liberty_power_mw=0.9023 macro_liberty_idle_power_mw=0.9023
   release: PASS

The release passed. The sign-off gave ``SIGNOFF PASS`` with the release bars: 29 checks passed,
and five were not applicable with the command's reasons (``frozen``, ``antenna``, ``rebuilt``,
``levels`` and ``faults``). The ``record`` check passed all 21 figures against
``runs/signoff.csv``. Every project check passed, twelve in all. The power and drop runs at SS
and FF passed, the idle runs at SS and FF passed, and the idle run at TT passed its goals, 10 of
10: 26.40 mW against 28 mW, the memories' 0.90 mW against 1.5 mW, setup +30.1 ps and hold
+11.0 ps, which r17's configuration could not judge.

The synthesized netlist, the final netlist and the final DEF are byte for byte those of r17 and
r15d, and every figure below equals r17's. The mutant run caught 28 of 30 and 19 of 20 again,
with the same survivors: 8, 28 and 92, each with a row in ``tb/pending``. One draw differed
from r17's, number 13 (a different change in the register file), and both were caught.

Before and after
----------------

"Before" is release 1.0 (run r14, ``b8467d0``). Power is given with the requirements' fixed
memory power for the drop analysis (24 mW) and, in parentheses, without it. Hold buffers are
counted by ``make hold-buffers`` on both final DEFs.

.. list-table::
   :header-rows: 1

   * - Figure
     - r14, release 1.0
     - r18, release 1.1
   * - Power on the workload, SS
     - 64.6 mW (40.6)
     - 46.4 mW (22.4)
   * - Power on the workload, TT
     - 67.7 mW (43.7)
     - 49.4 mW (25.4)
   * - Power on the workload, FF
     - 74.4 mW (50.4)
     - 56.1 mW (32.1)
   * - Power of an idle period, SS
     - not measured
     - 27.1 mW (3.1)
   * - Power of an idle period, TT
     - 47.6 mW (23.6)
     - 26.4 mW (2.4)
   * - Power of an idle period, FF
     - not measured
     - 26.8 mW (2.8)
   * - Memories' Liberty power at TT, workload and idle
     - 22.2 and 22.1 mW
     - 4.0 and 0.9 mW
   * - Setup at SS
     - +33.7 ps
     - +30.1 ps
   * - Hold at FF
     - +10.7 ps
     - +11.0 ps
   * - Hold buffers, on memory inputs
     - 1,685, 359
     - 1,266, 40
   * - ``clk`` insertion at SS, registers mean and max
     - 258.8 and 269.7 ps
     - 256.5 and 268.2 ps
   * - Memories' clock arrival at SS
     - 224.3 to 238.6 ps
     - 203.2 to 213.2 ps
   * - Skew at SS with the memories
     - 45.4 ps
     - 64.9 ps
   * - Standard cells after routing
     - 70,112
     - 69,656
   * - Static drop on ``VDD``, SS, TT and FF
     - 0.79%, 0.77%, 0.81%
     - 0.53% (3.36 mV), 0.53% (3.69 mV), 0.56% (4.30 mV)

Every target of release 1.0 still holds. The release's own targets, set as goals of the runs
that measure them and as the hold buffer limit of the project checks, are met: 49.4 mW against
52 mW and 26.4 mW against 28 mW at TT, the memories' 4.0 mW against 6 mW and 0.9 mW against
1.5 mW, setup +30.1 ps against +25 ps, hold +11.0 ps against +10 ps, and 40 hold buffers on
the memory inputs against 394.

What the power moved
--------------------

The memories' clock power went from 21.2 mW at TT, on every edge, to what their accesses take.
On the workload the memories' Liberty power is 4.0 mW, and in an idle period 0.9 mW, their
leakage. The rest of the block takes 21.3 mW on the workload at TT against 21.5 mW in release
1.0 (the clock tree 3.1 mW against 3.3 mW), so the saving of 18.3 mW is the memories'.

Failing or unchecked
--------------------

- Nothing failed in the release run. The items that release 1.0 left open stay open, as the
  README lists them, and so do release 1.1's own weak points listed there.
- Mutants 8, 28 and 92 survive the released bench, which alone counts at a release. The gate
  activity check catches 8 (run r15d); no test can show 28 or 92. Each has a row in
  ``tb/pending`` with its reason, under a key that is the project's own.
- The gate activity check runs as a project check and with sign-off's coverage and mutants,
  not in sign-off's bench at a release, since sign-off does not run an extra bench there.
- The skew with the memories is 64.9 ps at SS, within 80 ps, with less margin than release
  1.0's 45.4 ps, because the memories are clocked at least 20 ps ahead of their writers.
- Hold is +11.0 ps at FF, 1.0 ps over the release's target; flat timing at a top level can read
  a block's hold 4 to 6 ps worse.
- Power, drop and paths through the memories rest on the memories' typical-only models.

The layout picture, ``doc/images/routed.png``, is of this DEF (made at r17 from the same file).
