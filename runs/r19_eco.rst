r19: the clipped-segment counter as an ECO on release 1.1's layout
===================================================================

The release 1.2 change adds ``COUNT_CLIPPED`` (Clipped segments in the specification). The
patch ``eco/count_clipped.patch`` changes the RTL, the model, the bench, the case generator and
the bench description, and adds a unit bench of the status unit. Make applies it to a copy of
the checkout, synthesizes the copy with the same script (65 more registers, 64,470 cells against
64,805), and proves that netlist equal to the copy's RTL. The ECO then works on release 1.1's
final database as r18 built it (same netlist and DEF as r17), in four trials and one sign-off
trial, each a run of ``make eco``. Timing below is the flow's own at SS and FF, on extracted
wires, unless a line says sign-off.

Edits
-----

``scripts/eco_edits.py`` writes the edits from the two netlists. They are of three kinds:

- Written edits for the 42 clip flags. Synthesis shares each field's adder between the sum and
  the flag, so the flag's cone in the patched netlist has no partner in release 1.1's, and a
  copied cone would add a second adder per field. The script finds, by simulating release 1.1's
  netlist on 2,048 random register states, the nets that carry each field's exact sum bits and
  its mask, in either polarity, and builds the flag from them. It checks every flag against the
  exact sum before it writes anything (a wrong form of the -32 case was caught that way in trial
  3). A net driven by a gate is taken before the weak output of an adder cell.
- Copied cones for the other 23 registers (lane tags, clip states, results, delayed clear and
  counter), whose fan-in stops at registers. Inputs from release 1.1's registers are tied to the
  nearest copy of the register's net behind its buffers, and cells that load such a net take the
  weakest drive of their kind.
- Written edits for the status counter gate's enable (one NAND3 and one OR3 before the gate) and
  the read data of word 0x00A (an address decode and an AND-OR on each of the 16 low bits).

Trials
------

==========  =============================================  ===========  ==========  =========
Trial       Change                                         Setup WNS    Loop slack  Hold WNS
==========  =============================================  ===========  ==========  =========
start       release 1.1 as built                           +23.6 ps     +68.3 ps    +10.6 ps
1           all 48 combiner registers on the pipeline gate  -124.4 ps    -124.4 ps   -30.3 ps
2           clip flags on the sum gate                     -67.6 ps     +9.1 ps     +10.6 ps
3           results registered in the status unit, weak    -63.9 ps     +14.8 ps    +10.6 ps
            taps, gate-driven nets first
4           sign bit through one inverter, repair of the   +23.6 ps     +25.2 ps    +11.3 ps
            new logic
==========  =============================================  ===========  ==========  =========

Trial 1 hung all the combiner's new registers on the pipeline gate, as the plan says. That gate's
clock net is one BUFx16f with 39 sinks. With 87 sinks spread over the datapath it drove 92 fF at
an 84 ps edge, and the pipeline registers saw 160 ps:

.. code-block:: text

     87   92.146   84.155   41.838  260.435 ^ clkbuf_0__011017_/Y (BUFx16f_ASAP7_75t_L)
                  159.729   45.987  306.422 ^ u_combiner.s2_lane_q[1]$_SDFF_PP0_/CLK
      3   19.727  249.897  184.610  491.031 ^ u_combiner.s2_lane_q[1]$_SDFF_PP0_/QN
                                  -124.353   slack (VIOLATED)

The ECO may add no clock buffer, so the flags moved to the sum gate, which opens in exactly the
cycles that they load (design review finding E3). In trial 2 a copied INVx8 on ``s2_lane_q``
landed 110 um from it, because the placement aim left out every input from release 1.1's
registers. Only buffered nets such as the reset are left out now. The counter then missed by
67.6 ps: its result registers sat in the combiner on the pipeline clock, 45 ps later than the
counter's, and synthesis had built the increment as a ripple of AND gates. Trial 3 registered the
results in the status unit, on the counter's gate, which also left the pipeline gate's enable as
it was. The loop still lost 53 ps to the taps on the adder cells' outputs. Trial 4 gave each sum
net one pin, the sign bit through an inverter, and repaired only the new cells, with release
1.1's cells held. Repair added 17 hold buffers and changed no release 1.1 cell.

The first sign-off trial on trial 4's database failed ``structure`` (a combinational loop) and
``equiv`` (21 registers). A copied buffer on the reset net had been tied to the nearest copy of
that net, which was its own output. Copies are now searched behind release 1.1's buffers only,
and ``equiv`` and ``structure`` passed on the next run.

Result
------

``make eco`` takes 2 min 30 s (edits, ECO stage and GDS) on 4 threads.

==============================  ===================================  ====================
Figure                          r18 (release 1.1)                    r19 (ECO)
==============================  ===================================  ====================
Cells added                     \-                                   534: 65 registers,
                                                                     452 gates, 17 hold
                                                                     buffers
Cells removed, moved, resized   \-                                   0, 0, 0
Fill replaced                   \-                                   2,427 cells
Nets routed again               \-                                   1,090
Routing violations              0                                    0
Setup, SS (sign-off)            +30.1 ps                             +30.1 ps
Loop through ``sum_q``, SS      +68.3 ps                             +25.2 ps
(the ECO stage's own timing)
Setup, SS (the stage's own)     +23.6 ps                             +23.6 ps
Hold, FF (sign-off)             +11.0 ps                             +11.0 ps
Hold buffers (project check)    1,266, 40 on memory inputs           1,283, 40 on memory inputs
Scan chains                     32, at most 314                      32, at most 337
==============================  ===================================  ====================

Chains 12 and 23 to 29 took the new registers, each ahead of the chain flop nearest
to it on the same clock leaf. The new cells are LVT. The gated clocks gained their sinks on one
leaf of the pipeline gate, six of the sum gate and three of the status counter gate.

.. image:: ../doc/images/eco1.png
   :width: 480

The picture shows the new cells, marked, along the combiner's datapath east of codeword memory 0
and in the status unit at the top left.

Sign-off of the ECO database
----------------------------

The database above was rebuilt with ``make synth final eco`` in a new build folder at
``d07fb19``: release 1.1's synthesis and layout took 10 min 36 s with the ECO, and ``make
release-1-1-check`` found the synthesized netlist and the final DEF equal to r18's. Its
sign-off run, ``signoff run signoff/snohomish_brd_eco1.toml --record -j 4``, took 61 minutes:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed
   PASS  size         2 of 2 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  frozen       7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    3 of 3 items passed
   PASS  placement    4 of 4 items passed
   PASS  lvs          7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  coverage     3 of 3 items passed
   PASS  power        3 of 3 items passed
   PASS  bench        15 of 15 items passed
   PASS  routing      6 of 6 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       13 of 13 items passed
   PASS  sdc          20 of 20 items passed
   PASS  ir           2 of 2 items passed
   PASS  macros       15 of 15 items passed
   PASS  rtl          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        11 of 11 items passed
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS snohomish_brd_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its figures are the rows ``snohomish_brd_eco1`` of ``runs/signoff.csv``, which the release run
compares. ``frozen`` counted 534 cells added, none removed, resized or moved, and 1,090 nets
rerouted. Setup is +30.1 ps at SS and hold +11.0 ps at FF, as in r18, and the workload takes
49.39 mW at TT with the memories' Liberty power at 4.03 mW (r18: 49.37 and 4.03). Coverage is
99.9% of lines and 99.6% of branches. Sign-off drew its mutants in the patched RTL and the
bench killed 90% of each draw by itself (96.7% and 95.0% with the other checks); the
survivors were numbers 28 and 92, which release 1.1's pending rows list.

Beside it ran the project checks on the ECO database (``make eco-project-checks-frozen``,
every one passed), the idle run held to the release's idle goals (13 of 13, with ``frozen``)
and the power runs at SS and FF:

.. code-block:: text

   scan_shift     PASS  32 chains, 9,957 scan flops, the longest 337
   reset_sim      PASS  every control output known from cycle 8 on
   clock_report   PASS  clk at SS: insertion mean 257.3, max 273.3 ps; memories 203.7 to 213.6 ps;
                        skew with the memories 69.6 ps (FF 41.8, TT 51.3); memory clock slew 21.3 ps
   floorplan      PASS  100 items, the lane slices' sites, order and pitch among them
   supply         PASS  1,313,240 of 1,313,240 supply pins connected
   slvt_share     PASS  1,854 of 70,190 cells, 2.64%
   views_top      PASS  slow, fast and typical
   pin_table      PASS  doc/pins.rst (release 1.1's table) matches the ECO database's LEF
   clock_gating   PASS  96.64% of registers gated, divider included
   gate_hide      PASS  13 bench runs of the patched copy, the clipping run among them
   hold_buffers   PASS  1,283 hold buffers, 40 on memory inputs (limit 394)
   gate_activity  PASS  both simulators

==============================  ==========================  ==========================
Power, with (without) 24 mW     r18 (release 1.1)           r19 (ECO)
==============================  ==========================  ==========================
Workload, SS                    46.37 mW (22.37)            46.39 mW (22.39)
Workload, TT                    49.37 mW (25.37)            49.39 mW (25.39)
Workload, FF                    56.08 mW (32.08)            56.11 mW (32.11)
Idle, SS                        27.13 mW (3.13)             27.14 mW (3.14)
Idle, TT                        26.40 mW (2.40)             26.41 mW (2.41)
Idle, FF                        26.78 mW (2.78)             26.78 mW (2.78)
Static drop on VDD, SS and FF   0.53%, 0.56%                0.53% (3.36 mV), 0.56% (4.30 mV)
==============================  ==========================  ==========================

What failed or went unchecked
-----------------------------

- The first four rows of the trials table are the flow's own timing, which differs from
  sign-off's by a few ps. Sign-off figures are marked.
- The plan's placement of the flags behind the pipeline gate was not kept (finding E3).
- The sign-off run of the previous attempt on this database ended when the machine stopped,
  after every check up to ``gatesim`` had passed; the run above replaced it.
- The first sign-off run in the new build folder was stopped: the project checks started
  beside it found a changed hash of release 1.1's clock tree stage, redid that stage into the
  ECO's results folder with its results deleted, and so removed the ECO database under the
  running sign-off. No input of the stage had changed that could be found afterwards: the same
  settings and inputs gave the release 1.1 hash in every later trial, and the rebuilt layout
  equals release 1.1's. The checks beside a sign-off run now take the finished layout as it
  stands (``FROZEN_FLOW`` in the Makefile), and a stage whose hash changes prints the settings
  and inputs that changed. The cause stays unknown.
- The ECO was then run again, from the same inputs, and the sign-off above is of that
  database. Whether two ECO runs give the same DEF byte for byte was not shown here; the
  release run rebuilds it.
- The slack of the touched paths on sign-off's own inputs came later, from ``make eco-paths``
  (``4d8705c``) on this run's sign-off folder: at SS the loop through ``sum_q`` +34.3 ps, the
  65 new registers +46.2 ps, the 419 registers already on the three gated clocks +34.3 ps and
  the read data +200.7 ps; at FF hold +29.5, +22.2, +24.8 and +31.3 ps. Release 1.1's side of
  these figures is in the release run's record (r20).
