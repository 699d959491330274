r25: the segment timer case
===========================

The status unit times each segment from its first bank read to its last codeword write
(``SEGMENT_CYCLES_MAX``) and queues two start cycles a lane. In the cycle in which a lane starts a
segment while the only segment in its queue writes its last word, the queue drops the old start
and takes the new one as its oldest. A fault that takes the stale second entry there in place of
the new start (``rtl/brd_status.sv``, the oldest start's load on a pop) passed every test in CI.
Back-to-back segments start 512 cycles apart, before the earlier one writes its last word (533
cycles or more), so the queue holds two entries then, and a later start after a gap falls in that
one cycle only if the gap is timed for it.

What was added
--------------

- ``tests/gen_segment_timer_cases.py`` writes, from the model, one edges case of 48 groups of
  three segments (A, C, B) in traffic without waits. By the ingress's rule (specification,
  Ingress) A and B share a lane and C takes the other, and the lanes alternate by group. B
  follows C after a gap of 8 to 15 cycles, and A starts at six phases of the bank read turn
  against the combiner's frame, so that B's start moves across A's last write. The bench's
  ``edges`` run checks every codeword against the model, the counters, and
  ``SEGMENT_CYCLES_MAX`` between the 534-cycle floor and the 544-cycle limit.
- ``tb/segment_timer_cover.sv``, bound into the status unit, prints each cycle in which a lane
  starts a segment while it pops its only queued start. It checks nothing itself.
- ``tools/segment_timer.sh`` (``make segment-timer``, in CI, in ``make signoff`` and in the
  release record) writes the case into a run folder where the tree's bench finds it as its
  ``edges`` case, runs it in Verilator and the team's simulator, and then runs it in the team's
  simulator on a copy of the tree's RTL with the fault, which must fail on
  ``SEGMENT_CYCLES_MAX``. Every run must show this case and at least one cover line on lane 0.
  It runs on release 1.1's RTL and on the release 1.3 copy (both patches).

The released bench and its cases are unchanged, and no RTL changed.

Only lane 0 can meet the cycle. Lanes start on bank phase 1, one cycle in four, and a lane's
last write comes a fixed number of cycles after its read position in the combiner's six-cycle
frame, lane 0 at position 0 and lane 1 at position 1. Both counters restart with every main
reset, so every start falls on one parity of cycle, lane 0's last writes on the same parity and
lane 1's on the other. This is reasoning from the RTL; the trace below agrees with it. The fault
sits in the loop over the lanes, so lane 1 carries it as well, and no input can show lane 1's
instance.

Runs
----

A trace (a module printing every start and last write, not committed) of the committed case on
release 1.1's RTL in Verilator: B started 532, 536 or 540 cycles after A, and A wrote its last
word 534, 536 or 538 cycles after its start on lane 0 and 533, 535 or 537 on lane 1. Lane 0 met
the cycle in five groups.

``make segment-timer`` at ``cc5ee83`` in the project's checkout (``b726ac8`` changes only a
comment of the generator):

.. code-block:: text

   segment-timer: base
   rtl    verilator  PASS  1.6 s, the cycle reached 5 times on lane 0
   rtl    poppy      PASS  1.1 s, the cycle reached 6 times on lane 0
   fault  poppy      PASS  1.0 s, the faulty copy fails as it should
       94975.426 ns [edges] cycle 106834: SEGMENT_CYCLES_MAX is 18135 in traffic without waits, above 544
   3 passed, 0 failed
   segment-timer: eco2
   rtl    verilator  PASS  1.3 s, the cycle reached 5 times on lane 0
   rtl    poppy      PASS  1.5 s, the cycle reached 6 times on lane 0
   fault  poppy      PASS  1.7 s, the faulty copy fails as it should
       94984.316 ns [edges] cycle 106844: SEGMENT_CYCLES_MAX is 18135 in traffic without waits, above 544
   3 passed, 0 failed

On the correct RTL ``SEGMENT_CYCLES_MAX`` read 539 in every run, and all 48 codewords and the
counters matched. The two simulators' runs end 6 cycles apart and reach the cycle in different
groups (the first codeword is matched 6 cycles apart too). Where the difference comes from was
not looked into.

The check seen to fail, on a copy of the checkout with the two new files (the probes are not
committed):

- The copy's own RTL carrying the fault: both of its runs (Verilator and the team's simulator)
  failed the bench, and the faulty-copy run failed for want of the line to change.
- The gaps before B cut to 0 and 1 cycle, so that B starts before A's last write in every group:
  run in the team's simulator alone, the RTL and faulty-copy runs both failed for want of a
  cover line.

What stays open
---------------

- Lane 1's instance of the faulty line can't be shown, by the reasoning above.
- The faulty copy runs in the team's simulator only, to keep CI short.
- The case runs as a project check in CI and beside sign-off, not as a run of the released
  bench, so sign-off's coverage and mutant counts at a release do not include it.
- The two simulators' cycle difference in this case is listed, not explained.
