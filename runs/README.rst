Runs
====

Each row is one run of the flow or of the sign-off command that decided something. The
record named in the last column gives the paths, the diagnosis and what followed. Slack is
at the SS corner in ``func`` with 5% OCV and 27 ps setup uncertainty, from the placed
database with estimated wires and ideal clocks unless the record says otherwise. Hold is at
the FF corner with ideal clocks. A dash means that the stage did not produce the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Std-cell area (um2)
     - Record
   * - r01
     - ``8975f09``
     - synthesis, 1, 2 and 3 lanes
     - see record
     - see record
     - \-
     - \-
     - \-
     - 5,471 / 8,869 / see record
     - ``r01_lane_count.rst``
   * - r02
     - ``6156203``
     - bench and mutants
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``r02_bench_and_mutants.rst``
   * - r03
     - ``58cd240``
     - detailed placement (CI run)
     - -14.3
     - -137.7
     - -9.2
     - none (global route estimate)
     - \-
     - 10,014 (55% with macros)
     - ``r03_first_placement.rst``
   * - r04
     - ``da6cbd9``
     - detailed placement with lane slices
     - +27.3
     - 0
     - \-
     - \-
     - \-
     - \-
     - ``r04_lane_slices.rst``
   * - r05
     - ``83304dc`` (sign-off configuration)
     - GDS, full sign-off in both modes
     - +34.9 (extracted)
     - 0
     - +10.1 at FF (func), -45.6 at SS (shift)
     - none
     - 0 after detailed routing
     - \-
     - ``r05_first_signoff.rst``
   * - r06
     - scripts after ``f7d28d9``
     - GDS, sign-off slack, electrical and clocks
     - +35.1 (extracted)
     - 0
     - +10.2 at FF
     - none
     - 0 after detailed routing
     - 10,208
     - ``r06_routed_subset.rst``
   * - r07
     - ``b60be5d``
     - bench, cases of the second review
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``r07_review_cases.rst``
   * - r08
     - ``33b873a``
     - GDS, whole sign-off in both modes, project checks
     - +37.5 (extracted)
     - 0
     - +9.9 at FF
     - none
     - 0 after detailed routing
     - 10,223
     - ``r08_whole_signoff.rst``
   * - r09
     - ``c2db6d4``
     - model check of the slot ordering
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``r09_ordering_models.rst``
   * - r10
     - ``b6fb5f9``
     - ``make signoff`` from a clean checkout: GDS, whole sign-off, project checks
     - +37.5 (extracted)
     - 0
     - +9.9 at FF
     - none
     - 0 after detailed routing
     - 10,223
     - ``r10_release_signoff.rst``
   * - r11
     - ``7f5f6d7``
     - clock gating in the RTL: bench in both simulators, function sign-off, synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 64,959 cells (synthesis)
     - ``r11_clock_gating.rst``
   * - r12
     - ``0070f56``
     - ``make signoff`` from a clean checkout of the gated design, then ``--record``
     - +33.7 (extracted)
     - 0
     - +10.7 at FF
     - none
     - 0 after detailed routing
     - 9,847
     - ``r12_gated_release.rst``
   * - r13
     - ``86bbefb``
     - ``make signoff`` from a clean checkout: GDS, whole sign-off, project checks
     - +33.7 (extracted)
     - 0
     - +10.7 at FF
     - none
     - 0 after detailed routing
     - 9,847
     - ``r13_release_signoff.rst``
   * - r14
     - ``b8467d0``
     - ``make release`` from a clean checkout (release 1.0): GDS, whole sign-off with the
       release bars, project checks, views at a top level, power at SS, FF and idle
     - +33.7 (extracted)
     - 0
     - +10.7 at FF
     - none
     - 0 after detailed routing
     - 9,847
     - ``r14_release.rst``
   * - r15
     - ``df99308`` to ``582f6c3``
     - GDS, four layouts with gated memories; sign-off slack, clocks, power and drop
     - +30.1 (extracted, r15d)
     - 0
     - +6.2 (r15a) to +11.0 (r15d) at FF
     - none
     - 0 after detailed routing
     - \-
     - ``r15_memory_gates.rst``
   * - r16
     - ``4919c4a``
     - the flow's supply drop estimate on the release 1.0 and 1.1 layouts
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``r16_supply_drop.rst``
   * - r17
     - ``4ee8212``
     - ``make release`` from a clean checkout (release 1.1): GDS, whole sign-off with the
       release bars, project checks, views at a top level, power at SS, TT and FF on the
       workload and idle; the idle run's goals failed on its configuration (``352c229``)
     - +30.1 (extracted)
     - 0
     - +11.0 at FF
     - none
     - 0 after detailed routing
     - 9,775
     - ``r17_release.rst``
   * - r18
     - ``8e411b6``
     - ``make release`` from a clean checkout (release 1.1): as r17, with the idle run's goals
       met; the same netlist and DEF as r17, and the release target passed
     - +30.1 (extracted)
     - 0
     - +11.0 at FF
     - none
     - 0 after detailed routing
     - 9,775
     - ``r18_release.rst``
   * - r19
     - ``c8e6fa3`` to ``d07fb19``
     - ECO of the release 1.2 counter on r18's database (``make eco``), four trials and a
       sign-off trial, then the ECO database's sign-off at ``d07fb19`` (SIGNOFF PASS), with
       its project checks and power runs
     - +30.1 (extracted)
     - 0
     - +11.0 at FF
     - none
     - 0 after detailed routing
     - 9,840
     - ``r19_eco.rst``
   * - r20
     - ``9361ed7``
     - release 1.2: ``make release`` from a clean checkout, release 1.1 rebuilt and the ECO
       applied, both signed off with the release bars; figures of the ECO database
     - +30.1 (extracted)
     - 0
     - +11.0 at FF
     - none
     - 0 after detailed routing
     - 9,840
     - ``r20_release.rst``
   * - r21
     - ``f119eac``
     - held-value check of the sum gate's registers on release 1.2's RTL (``make
       held-values``), 24 of 24 runs passed on each of release 1.1's RTL and the patched copy
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``r21_held_values.rst``
   * - r22
     - ``9361ed7``
     - closed-gate check of release 1.2's synthesized netlist from seeds 1 and 2 (13 of 13 runs
       passed for each), beside seed 7 of the release run
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``r22_gate_hide_seeds.rst``
   * - r23
     - ``95ca0c8`` to ``8af484d``
     - ECO of the release 1.3 symbol 255 mend on release 1.2's database (``make eco2``), six
       trials and three sign-off trials, then the database's sign-off at ``8af484d`` (SIGNOFF
       PASS), with its project checks and the symbol 255 cases
     - +30.1 (extracted)
     - 0
     - +11.0 at FF
     - none
     - 0 after detailed routing
     - 9,845
     - ``r23_eco2.rst``
   * - r24
     - ``b3ee66e``
     - release 1.3: ``make release`` from a clean checkout, releases 1.1 and 1.2 rebuilt and
       checked by hash, the second ECO applied and signed off with the release bars; figures
       of the second ECO's database
     - +30.1 (extracted)
     - 0
     - +11.0 at FF
     - none
     - 0 after detailed routing
     - 9,845
     - ``r24_release.rst``
   * - r25
     - ``cc5ee83``
     - the segment timer case (``make segment-timer``) on release 1.1's RTL and the release 1.3
       copy, each with a faulty copy that must fail; no layout
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``r25_segment_timer.rst``
   * - r26
     - ``b726ac8``
     - release 1.4: ``make release`` from a clean checkout on a machine shared with two CI
       trials; the second ECO's database, equal to r24's, signed off with the release bars, with
       the segment timer case
     - +30.1 (extracted)
     - 0
     - +11.0 at FF
     - none
     - 0 after detailed routing
     - 9,845
     - ``r26_release.rst``
