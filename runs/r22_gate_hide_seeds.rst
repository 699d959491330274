r22: closed-gate check of the ECO netlist from two more seeds
=============================================================

The closed-gate check (``tools/gate_hide.sh``, ``make gate-hide``) starts its four-state runs
from register states drawn from one seed, 7, in every sign-off and release run. Release 1.0 to
1.2 list that as open. This run repeats it on release 1.2's synthesized netlist (the patched
copy's, from the release run r20 at ``9361ed7``, in that run's ECO tree) from seeds 1 and 2,
with the same 13 runs as the release (the copy's twelve bench entries, the ``clipping`` case
among them), the check's script as released, and the output folders outside the build. Seed 1
ran with three runs at a time beside a CI trial, seed 2 with four.

.. code-block:: text

   SEED=N GATE_HIDE_JOBS=J GATE_HIDE_DIR=DIR bash tools/gate_hide.sh build/synth/snohomish_brd.v \
     workload reset_main reset_axil backpressure errors ordering bypass host edges clipping \
     random saturation idle_gaps

Results
-------

.. code-block:: text

   seed 1: 13 runs passed, 0 failed, 889.1 s for the runs; gate_hide: PASS
   seed 2: 13 runs passed, 0 failed, 654.2 s for the runs; gate_hide: PASS

Each seed checked 31 gates and 8,959 registers and the 7 memory gates, every macro accessed in
some run, and left out the 484 registers loaded by their gate itself (the sum gate's 294 and
the lanes' segment gates' 2 x 95), as the release run did. With r20's seed 7, the check has
now passed from three start states on this netlist.

What it does not change
-----------------------

- Sign-off and the release run still use seed 7 alone; these two seeds are not part of any
  release run.
- The registers start from values drawn from the seed, and the memories and other state from
  zero, as in the release run.
- The 484 registers loaded by their own gate stay outside this check; the sum gate's 294 are
  covered by the held-value check (run r21), the lanes' 190 by the bench alone.
