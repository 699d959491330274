r26: release 1.4, make release from a clean checkout
====================================================

``make release`` ran in a fresh clone of ``b726ac8``, placed beside the project's other
checkouts so that ``signoff`` compared the lock, with an empty build folder. Release 1.4 adds the
segment timer case (run r25) and changes no RTL, constraint or flow script, so it signs off the
same database as release 1.3: the run rebuilt release 1.1's layout and release 1.2's ECO, checked
both against their hashes, applied the second ECO, and ran the whole sign-off of its database
with the release bars, with the project's checks, the symbol 255 cases and the segment timer case
beside it, then the power runs at SS and FF and of an idle period at SS, TT and FF.

It took 108 minutes, against r24's 52 for the same work. Two CI trials ran on the machine beside
it for its first 10 to 30 minutes (one at ``cc5ee83`` from 05:55 to 06:24 UTC, and one at
``b726ac8`` stopped after 9 minutes), so its run time is not the release's own.

.. code-block:: text

   release: commit b726ac8c6083134ad7d6d7faaeefba75036fe9ea
   release: started 2026-12-22 05:57:27 UTC
   release: ended 2026-12-22 07:45:47 UTC, 108 min 20 s
   release: sign-off_eco2
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 1 s
   PASS  size         2 of 2 items passed, 96 s
   PASS  structure    7 of 7 items passed, 126 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 258 s
   PASS  placement    4 of 4 items passed, 279 s
   PASS  crossings    3 of 3 items passed, 414 s
   PASS  frozen       6 of 6 items passed, 581 s
   PASS  grid         7 of 7 items passed, 613 s
   PASS  lvs          7 of 7 items passed, 809 s
   PASS  electrical   13 of 13 items passed, 1343 s
   PASS  parasitics   3 of 3 items passed, 1345 s
   PASS  slack        36 of 36 items passed, 1350 s
   PASS  corners      11 of 11 items passed, 1351 s
   PASS  power        3 of 3 items passed, 1408 s
   PASS  coverage     3 of 3 items passed, 1532 s
   PASS  equiv        6 of 6 items passed, 1615 s
   PASS  exceptions   3 of 3 items passed, 2223 s
   PASS  constrained  19 of 19 items passed, 2224 s
   PASS  clocks       13 of 13 items passed, 2224 s
   PASS  ir           2 of 2 items passed, 2226 s
   PASS  sdc          20 of 20 items passed, 2226 s
   PASS  macros       15 of 15 items passed, 2235 s
   PASS  bench        15 of 15 items passed, 2236 s
   PASS  routing      6 of 6 items passed, 2356 s
   PASS  gatesim      24 of 24 items passed, 2933 s
   PASS  rtl          7 of 7 items passed, 3039 s
   PASS  drc          3 of 3 items passed, 3754 s
   PASS  mutants      2 of 2 items passed, 3886 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        11 of 11 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed, 0 s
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
   behind  poppy      PASS  0.5 s
        4204.970 ns [edges] all 1536 codeword beats matched, block idle
        4267.200 ns [edges] counters match: seg_tag 0 dsc_tag 0 frame 0 dsc_error 0 segments 12 codewords 12 clipped 0
        4284.980 ns [edges] SEGMENT_CYCLES_MAX 539 (floor 534, limit 544), PILOT_CYCLES_MAX 19
   4 passed, 0 failed
   release: segment timer case
   segment-timer: base
   rtl    verilator  PASS  1.4 s, the cycle reached 5 times on lane 0
   rtl    poppy      PASS  1.2 s, the cycle reached 6 times on lane 0
   fault  poppy      PASS  0.8 s, the faulty copy fails as it should
   3 passed, 0 failed
   segment-timer: eco2
   rtl    verilator  PASS  1.5 s, the cycle reached 5 times on lane 0
   rtl    poppy      PASS  0.8 s, the cycle reached 6 times on lane 0
   fault  poppy      PASS  1.2 s, the faulty copy fails as it should
   3 passed, 0 failed
   release: power_ss_eco2
   PASS  power        3 of 3 items passed, 857 s
   PASS  ir           2 of 2 items passed, 1366 s
   figures: power_mw=46.397
   release: power_ff_eco2
   PASS  power        3 of 3 items passed, 831 s
   PASS  ir           2 of 2 items passed, 1268 s
   figures: power_mw=56.115
   release: idle_power_ss_eco2
   PASS  power        3 of 3 items passed, 886 s
   figures: power_mw=27.145
   release: idle_power_ff_eco2
   PASS  power        3 of 3 items passed, 889 s
   figures: power_mw=26.779
   release: idle_eco2
   PASS  placement    4 of 4 items passed, 167 s
   PASS  frozen       6 of 6 items passed, 373 s
   PASS  bench        15 of 15 items passed, 930 s
   PASS  slack        36 of 36 items passed, 1226 s
   PASS  power        3 of 3 items passed, 1239 s
   PASS  goals        13 of 13 items passed, 0 s
   release: PASS

The log also shows ``release-1-1-check: synthesized netlist and final DEF equal release 1.1's``
and ``release-1-2-check: ECO netlist and DEF equal release 1.2's``.

Results
-------

The second ECO's DEF equals r23's and r24's byte for byte (SHA-256 ``fd98d57e...``), and
``record`` compared 21 figures with r23's rows and found each within 2%. Every layout, timing,
power and drop figure equals r24's:

==============================  ===================================  ==========================
Figure                          r24 (release 1.3)                    r26 (release 1.4)
==============================  ===================================  ==========================
Standard cells after routing    70,237                               70,237
Setup, SS                       +30.1 ps                             +30.1 ps
Hold, FF                        +11.0 ps                             +11.0 ps
Coverage, released bench        99.9% lines, 99.3% branches          the same
Mutants, released bench         93.3% and 95%, survivors 8, 28, 92   90.0% and 95%, survivors 8,
                                                                     23, 28, 92
Workload power, SS / TT / FF    46.40 / 49.39 / 56.12 mW             46.40 / 49.39 / 56.12 mW
Idle power, SS / TT / FF        27.15 / 26.41 / 26.78 mW             27.15 / 26.41 / 26.78 mW
Memories' Liberty power, TT     4.03 mW, idle 0.90 mW                4.03 mW, idle 0.90 mW
Static drop, VDD, SS / TT / FF  0.53 / 0.53 / 0.56%                  0.53 / 0.53 / 0.56%
Clock, SS                       273.3 ps max, skew 69.6 ps           the same
Hand-off views at a top level   hold +52.7 ps at FF                  hold +52.7 ps at FF
==============================  ===================================  ==========================

Mutant 23
---------

One figure differs: mutant 23 of the draw (``brd_combiner``, the sum gate's enable
``sum_enable | main_reset`` stuck at 1) survived the released bench, so the draw over all modules
caught 27 of 30 (90.0%, bar 85%) where r24 gave 28 of 30. The RTL, the bench, the cases and the
draw are those of r24, which did not list mutant 23 among its survivors. The command replaces a
mutant that a proof shows to change no output, and counts one whose proof is still undecided
after about a minute as a survivor (``signoff help function``, mutants); its proof log for mutant 23 is
empty in this run. Whether the machine's load made the difference was not looked into.

The mutant holds the sum gate open, so the combiner's adder output registers load on every edge.
The held-value check (``make held-values``, in CI) scrambles those registers after every closed
edge in every bench run and finds no run that reads them, so in that traffic the extra loads
reach no output. Rerun alone with the mutant from the command's own run script, the released
bench's ``idle_gaps`` run passed. The gate activity check catches it: the configuration's
``idle_gaps`` extra bench, with ``tb/gate_activity.sv``, caught it in the function run of the CI
trial at ``cc5ee83`` (one gate open in an idle window, 256 cycles after its start), and again
when that run's script was rerun alone. Extra benches do not count at a release.
``tb/pending`` lists it as ``project:mutants:23``, beside mutant 8, the status counter's gate held
open, which the same check catches.

What failed or went unchecked
-----------------------------

- Nothing failed.
- Mutant 23 survived the released bench, as above; no test can show it at the ports, and the
  gate activity check, outside the released bench, catches it.
- The run time is that of a loaded machine.
- Release 1.1's and 1.2's own sign-off configurations were not run again; their databases were
  rebuilt and compared by hash only.
