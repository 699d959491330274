r10: make signoff from a clean checkout
=======================================

``make signoff`` ran in a fresh clone of ``b6fb5f9`` with an empty build folder. It synthesized,
rebuilt the layout to GDS, ran the whole sign-off in both modes and then the project's checks,
in 93 min 41 s on four threads.

.. code-block:: text

   PASS  rtl          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        3 of 3 items passed
   PASS  record       18 of 18 items passed
   figures: bench_samples_per_cycle=2 bench_segment_cycles=530 bench_pilot_to_data_cycles=19
     synth_cells=64781 die_area_um2=41806 core_area_um2=40011 cell_area_um2=10223
     power_mw=78.364 setup_slack_ns=0.037516 hold_slack_ns=0.009908
   SIGNOFF PASS snohomish_brd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   scan_shift             PASS
   reset_sim              PASS
   clock_report           PASS
   floorplan              PASS
   supply                 PASS
   slvt_share             PASS
   views_top              PASS
   project_checks: PASS

The rebuilt DEF is byte for byte the DEF of r08, and every figure equals the one recorded in
``runs/signoff.csv``, so the figures of ``runs/r08_whole_signoff.rst`` stand for this run too.
The GDS differs from r08's only in its header's date.

Not applicable, with the command's reasons: ``frozen`` (nothing is frozen), ``antenna`` (the
kit has no antenna rules), ``rebuilt`` (no rebuilt view is listed), ``levels`` (no hardened
block inside), ``faults`` (no project fault is listed). The ``rtl`` check is not a full proof:
864 of 33,762 compare points, in the demapper, rest on 20,000 random cycles.
