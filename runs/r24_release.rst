r24: release 1.3, make release from a clean checkout
====================================================

``make release`` ran in a fresh clone of ``b3ee66e``, placed beside the project's other
checkouts so that ``signoff`` compared the lock, with an empty build folder. It synthesized
release 1.1's RTL and laid the block out to GDS, applied release 1.2's ECO, checked the
synthesized netlist and final DEF against release 1.1's hashes and the ECO's DEF and netlist
against release 1.2's (``make release-1-1-check``, ``make release-1-2-check``), applied the second
ECO, and ran the whole sign-off of its database with the release bars (``signoff run --release``,
where nothing may be open), with the project's checks and the symbol 255 cases beside it. It then
gave the power and drop on the workload at SS and FF and the power of an idle period at SS, TT
and FF, the TT idle run held to the release's idle goals. It took 52 minutes, with four threads
for the sign-off run and three for each power run. ``b3ee66e`` holds the code of the second
ECO's signed-off run r23 (``8af484d``) and r23's figures in ``runs/signoff.csv``.

.. code-block:: text

   release: commit b3ee66e39944d9a5e2020342c9960dff210fceb7
   release: started 2026-12-22 01:08:34 UTC
   release: ended 2026-12-22 02:00:24 UTC, 51 min 50 s
   release: sign-off_eco2
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed
   PASS  size         2 of 2 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  equiv        6 of 6 items passed
   PASS  frozen       6 of 6 items passed
   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   PASS  crossings    3 of 3 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  bench        15 of 15 items passed
   PASS  coverage     3 of 3 items passed
   PASS  power        3 of 3 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       13 of 13 items passed
   PASS  sdc          20 of 20 items passed
   PASS  ir           2 of 2 items passed
   PASS  macros       15 of 15 items passed
   PASS  routing      6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  rtl          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        11 of 11 items passed
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed
   SIGNOFF PASS snohomish_brd_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   release: project checks on the second ECO's database
   scan_shift             PASS, log build/signoff/project_eco2/scan_shift.log
   reset_sim              PASS, log build/signoff/project_eco2/reset_sim.log
   clock_report           PASS, log build/signoff/project_eco2/clock_report.log
   floorplan              PASS, log build/signoff/project_eco2/floorplan.log
   supply                 PASS, log build/signoff/project_eco2/supply.log
   slvt_share             PASS, log build/signoff/project_eco2/slvt_share.log
   views_top              PASS, log build/signoff/project_eco2/views_top.log
   pin_table              PASS, log build/signoff/project_eco2/pin_table.log
   clock_gating           PASS, log build/signoff/project_eco2/clock_gating.log
   gate_hide              PASS, log build/signoff/project_eco2/gate_hide.log
   hold_buffers           PASS, log build/signoff/project_eco2/hold_buffers.log
   gate_activity          PASS, log build/signoff/project_eco2/gate_activity.log
   project_checks: PASS
   release: symbol 255 cases
        4204.970 ns [edges] all 1536 codeword beats matched, block idle
        4267.200 ns [edges] counters match: seg_tag 0 dsc_tag 0 frame 0 dsc_error 0 segments 12 codewords 12 clipped 0
        4284.980 ns [edges] SEGMENT_CYCLES_MAX 539 (floor 534, limit 544), PILOT_CYCLES_MAX 19
   4 passed, 0 failed
   release: power_ss_eco2
   PASS  power        3 of 3 items passed
   PASS  ir           2 of 2 items passed
   figures: power_mw=46.397
   release: power_ff_eco2
   PASS  power        3 of 3 items passed
   PASS  ir           2 of 2 items passed
   figures: power_mw=56.115
   release: idle_power_ss_eco2
   PASS  power        3 of 3 items passed
   figures: power_mw=27.145
   release: idle_power_ff_eco2
   PASS  power        3 of 3 items passed
   figures: power_mw=26.779
   release: idle_eco2
   PASS  placement    4 of 4 items passed
   PASS  frozen       6 of 6 items passed
   PASS  bench        15 of 15 items passed
   PASS  slack        36 of 36 items passed
   PASS  power        3 of 3 items passed
   PASS  goals        13 of 13 items passed
   figures: bench_samples_per_cycle=2 bench_segment_cycles=530 bench_pilot_to_data_cycles=19 bench_idle_start_ns=4478.8 bench_idle_end_ns=7529.8 die_area_um2=41806 core_area_um2=40011 cell_area_um2=9844.6 power_mw=26.406 period_ns=0.889 setup_slack_ns=0.030128 hold_slack_ns=0.011032 macro_liberty_power_mw=0.9023 macro_liberty_idle_power_mw=0.9023
   release: PASS

Results
-------

Release 1.1's netlist and DEF and release 1.2's ECO DEF and netlist were rebuilt byte for byte,
and the second ECO's DEF equals r23's byte for byte (SHA-256 ``fd98d57e...``). ``record`` compared
21 figures with r23's rows and found each within 2%.

==============================  ===================================  ====================
Figure                          r20 (release 1.2)                    r24 (release 1.3)
==============================  ===================================  ====================
Cells added by the ECO          534 to release 1.1                   47 to release 1.2
Standard cells after routing    70,190                               70,237
Setup, SS                       +30.1 ps                             +30.1 ps
Hold, FF                        +11.0 ps                             +11.0 ps
Coverage, released bench        99.9% lines, 99.6% branches          99.9% lines, 99.3%
                                                                     branches
Mutants, released bench         93.3% and 95%, survivors 8, 28, 92   the same
Workload power, SS / TT / FF    46.39 / 49.39 / 56.11 mW             46.40 / 49.39 / 56.12 mW
Idle power, SS / TT / FF        27.14 / 26.41 / 26.78 mW             27.15 / 26.41 / 26.78 mW
Memories' Liberty power, TT     4.03 mW, idle 0.90 mW                4.03 mW, idle 0.90 mW
Static drop, VDD, SS / TT / FF  0.53 / 0.53 / 0.56%                  0.53 / 0.53 / 0.56%
Clock, SS                       273.3 ps max, skew 69.6 ps           the same
Hand-off views at a top level   hold +52.7 ps at FF                  hold +52.7 ps at FF
==============================  ===================================  ====================

The released bench alone reaches 690 of 695 branches. The two arms that load mode 3 (the target
511 and the clamp mode 3 of ``brd_farrow``) are reached only by the symbol 255 cases, which the
configuration runs as extra benches and which sign-off does not count at a release. With them the
branches reach 99.6% (r23). The other three unreached arms are release 1.2's.

What failed or went unchecked
-----------------------------

- Nothing failed.
- The power runs are the workload's and an idle period's. The symbol 255 cases were not
  measured for power.
- ``make shared-samples``, which shows over every ``tau`` and ``rate`` that only symbols 254 and
  255 can complete on one sample, was added after this run (``b0b9dab``) and is not part of it.
- Release 1.1's and 1.2's own sign-off configurations were not run again; their databases were
  rebuilt and compared by hash only.
