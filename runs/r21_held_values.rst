r21: held-value check of the sum gate's registers
=================================================

Release 1.2's record lists that the closed-gate check (``make gate-hide``) does not check the 42
clip flags: they sit on the combiner's sum gate, whose enable is their own load enable, so the
check counts them among the 484 registers loaded by their gate itself, beside the 252 sums of
release 1.1. This run adds a check for the sum gate's 294 registers (``tb/held_values.sv``,
``tools/held_values.sh``, ``make held-values``, at ``f119eac``). It ran after the release run
r20 and is not part of it; the RTL it ran is release 1.2's (``9361ed7``), unchanged.

What it holds
-------------

The sum gate opens in exactly the cycles in which a lane's write is in the add stage. The sums
are read in the next cycle only, by the write to the codeword memory and by the bypass of the
next add, and the clip flags only by their OR, which ``write_lane_q`` marks in the same cycle.
If that holds, the value these registers keep across an edge at which the gate stays closed is
never read. The check replaces that value with a random one after every such edge (a
``force`` and ``release`` 50 ps after the edge of ``clk``, so that the value stays until the
next load) and requires every bench run to pass against the model as before. It runs in the
project's simulator from the simulator's seeds 1 and 2, on release 1.1's RTL (``sum_q``) and on
the patched copy (``sum_q`` and ``clip_q``).

A run fails when the bench fails, when the gate never opened or never stayed closed in it, when
no replaced value differed from the held one, or when a replaced value was gone at the next
closed edge or right after the release.

Results
-------

``make held-values`` at ``f119eac``, two simulator threads a run with the two sides side by side, 70 s: 24 of 24 runs passed
on each side. The patched copy's figures, seed 1 (seed 2 gives the same counts with another
draw):

.. code-block:: text

   run            open edges  closed edges  clip flags loaded set
   workload              806        16,954                      0
   reset_main            598        20,740                      0
   reset_axil            403        19,714                      0
   backpressure        1,998        87,088                      0
   errors                569        25,289                      3
   ordering              673        55,965                    128
   bypass                755        19,837                      0
   host                  653        41,587                      0
   edges (+clipping)   1,217        65,971                    171
   random                558        16,534                      6
   saturation             70       134,938                      0
   idle_gaps             571        54,863                      1

Every replaced value differed from the held one, and none was lost before the next load.

Bad inputs
----------

- An RTL copy of the patched tree whose lane tag ``write_lane_q`` loads only in cycles with a
  write, so that it keeps its last lane and the held clip flags are ORed again in the cycles
  after: the check failed all 12 runs (the workload run with ``COUNT_CLIPPED`` reading 60 where
  the model gives 0). The bench alone, without the check, failed 2 of the 12 (``ordering`` and
  ``edges`` with ``clipping``) and passed the other ten.
- The control (``--control``), which also replaces lane 0's codeword slot ``seg_cw_slot_q``, a
  register of the lane's segment gate that the lane reads while that gate is closed: the bench
  failed 11 of the 12 runs; ``bypass`` passed.
- A stub simulator that printed only ``BENCH PASS``: 12 of 12 runs failed. No simulator on
  ``PATH``, and ``--seeds 0``: the script failed before any run.

What it does not cover
----------------------

- The 190 registers of the lanes' segment gates are loaded by their gate and read while it is
  closed, for the whole segment; this check does not apply to them, and the bench's comparison
  with the model remains what covers them.
- It runs on the RTL, not on the synthesized netlist; the equivalence proof of the patched
  netlist (``make eco-equivalence``) carries the RTL's behaviour to it.
- It ran in the project's simulator only, not in Verilator.
