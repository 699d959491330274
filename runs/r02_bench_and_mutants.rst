r02: bench and mutants
======================

The first sign-off run of the bench, ``signoff run --only lock,design,bench`` at commit
``3ee42f9`` with the lane pipeline on a gated clock, failed every one of the ten runs. Each
stopped at its first codeword with wrong data, for example::

    fail run/test=workload: BENCH FAIL ... first wrong codeword beat is 128 of the phase
    fail run/test=ordering: BENCH FAIL ... first wrong codeword beat is 0 of the phase

The four-state simulator passed all ten runs on the same RTL, and so did the two-state
simulator built without optimization. The lane on its own had passed 5,000 segments in the
two-state simulator. Taking the clock gate off the lane pipeline alone made the whole bench pass
there, so the cause is the gated pipeline registers taking the new values of their ungated
inputs in the two-state simulator's schedule. The lane pipeline is busy whenever a segment is in
flight, which at the rated traffic is almost always, so the gate saved little. Commit ``62b121d``
runs it on the ungated clock. The other clock gates (the divider, the lane's segment and
write-back registers, and the combiner's staging, pending and sum registers) stay in, and no
run shows the same failure through them. That the simulator treats them correctly rests on the
ten runs alone.

After the change, at commit ``6156203``, the sign-off run with mutants passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - design
     - 14 of 14 items
   * - bench
     - 13 of 13 items, 10 runs, 48 s including the build
   * - mutants
     - passed both bars, five survivors
   * - figures
     - ``bench_samples_per_cycle`` 2, ``bench_segment_cycles`` 530,
       ``bench_pilot_to_data_cycles`` 19

Survivors, each to get a better test:

- 14: ``brd_farrow.sv:122``, the window fill with the first sample, bit 15 stuck at 1;
- 27: ``brd_combiner.sv:202``, bit 33 of lane 1's staging mask at reset;
- 104: ``brd_scheduler.sv:629``, the load condition of an entry's last LLR position;
- 107: ``brd_status.sv:229``, the pilot wait measure;
- 109: ``brd_ingress.sv:415``, the head bypass of the complete-segment queue.

Not run here: coverage, gate-level simulation and every later check.

Second mutant run
-----------------

At commit ``9cf0968`` the bench gained overlap chains whose order of addition shows in
saturation, and exact checks of ``PILOT_CYCLES_MAX`` (19 in every run) and of
``SEGMENT_CYCLES_MAX`` (a floor from the cycle table, and 544 where no segment waits), with
their clears. The mutant run (``signoff run --only lock,design,bench,mutants``) then caught 28
of 30 over all modules and 19 of 20 in control logic.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Outcome
   * - 104, entry range load
     - caught by ``ordering``
   * - 107, pilot wait measure
     - caught by ``host``
   * - 14, window fill at the first sample
     - No output can show it. The mutated bit sits in window entry 3, which the next cycle
       overwrites with entry 2's copy of the first sample before any symbol takes it as a
       tap. An RTL copy with a constant fill in that entry passed all ten runs. The
       ``edges`` run gained two segments that make the clamped tap visible in the pilot
       phase, which a zero fill fails.
   * - 27, lane 1 staging mask at reset
     - No output can show it. A field marked written with zero data adds zero, and stored
       fields lie within -31 to +31, so the saturating add leaves them unchanged. An RTL
       copy with every mask bit reset to one passed all ten runs.
   * - 110 (109 before), queue head bypass
     - The mutant pairs a segment one cycle later. The specification does not fix the cycles
       from a segment's last beat to its pairing, and the delay does not add up over
       segments, so no check that the specification supports can see it.

Weaknesses found on the way: window entry 3's fill in the interpolator is never used, and of
the combiner's two staging resets (mask and data) one would do. Both stay as written.
