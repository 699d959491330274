r07: cases from a second review of the plan
===========================================

A second review of the plan raised five cases. Each got a directed test or assertion, which was
run on the design as it stood at ``2f7e6c6`` and, where the design changed, on the plan's
behaviour as well. The bench runs below used the sign-off bench simulator on the RTL
(``tools/run_bench.sh``, all 11 runs, commit ``b60be5d``).

.. list-table::
   :header-rows: 1

   * - Case
     - Test
     - Plan's behaviour
     - Design at ``b60be5d``
     - Outcome
   * - 1, AXI4-Lite domain never reset by a joint reset
     - ``reset_axil``: both resets asserted together in each ``axil_phase``, with
       ``CONFIG`` at 0x32 and the table data registers set, then released together
     - divider enable of ``phase_q`` alone: ``CONFIG after a joint reset reads 00000032,
       expected 00000043``
     - pass
     - already handled (design review finding 28)
   * - 2, timing phase covers half a symbol
     - model self-test: a burst with symbols at 1.5 + 2k samples is decided on symbols
       0 to 254 only with ``tau`` = 1536; the best ``tau`` below one sample decides 43 of
       256. ``edges`` with ``tau`` 1024, 1536 and 2047, ``host`` with ``tau`` 2047
     - 10-bit ``tau``: ``edges``, ``host`` and ``random`` fail on codeword data
     - pass
     - fixed (finding 31)
   * - 3, next codeword enters a slot before the last segment issues
     - ``ordering``: X's last segment waits for its terminal in one lane, Y's first segment
       of the same slot is ready in the other
     - not built
     - pass
     - already handled (finding 32)
   * - 4, discarded last-flag descriptor closes out of order
     - ``ordering`` and ``backpressure``: X draining, Y's first segment waiting, Y's last
       descriptor with a reserved bit, then Z in the same slot
     - not built
     - pass
     - already handled (finding 33)
   * - 5, first segment after every reset thrown away
     - ``reset_main``: the first beat after release starts a segment, which is demodulated;
       ``errors`` starts with a cut packet; model self-test
     - drop after ``rst_n``: ``reset_main`` fails on codeword data
     - pass
     - fixed (finding 34)

For cases 3 and 4 no variant of the scheduler with the plan's rules was built, so the new runs
are seen to pass but not seen to fail. The ``ordering`` run's existing check that its overlap
chains depend on the order of E and F still holds.

Two tests changed with case 5: ``host`` now expects ``STATUS`` bit 1 (ingress in step) set right
after reset, and ``saturation`` starts without a sync beat, since a sync beat would now be a
framing error and move ``COUNT_FRAME`` by one.

Bench figures after the change: samples_per_cycle 2.0, segment_cycles 530,
pilot_to_data_cycles 19, all 11 runs passing.
