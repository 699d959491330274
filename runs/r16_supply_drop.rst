r16: the flow's supply drop estimate against sign-off's
=======================================================

The flow's own estimate (``make ir-activity`` then ``make ir-estimate``) read 3.55% on ``VDD``
and 3.13% on ``VSS`` at SS, where sign-off's drop check reads 0.79% and 0.71% on the same layout.
Both figures were taken again on the release 1.0 layout (run r14, the same DEF as r12 and r13),
with the workload's activity from an RTL run of ``b8467d0``. The difference is in the current
that the estimate draws, not in its grid. The estimate now bounds the logic's activity and adds
the memories' fixed power, and reads 0.99% and 0.91%.

Cause
-----

The estimate annotates each register and clock gate from the RTL run and lets the timer
propagate the activity through the logic between them. Propagation counts every sensitized input
transition as an output transition, and through the multipliers and adders it compounds. At the
D input of ``g_lane[0].u_lane.u_nco.product_qs_q[20]`` it reached 4.4e10 transitions a second,
39 a cycle, while the register itself toggles 0.43 times a cycle. Single cells in that logic
took 20 to 75 times the power that sign-off's simulation of the final netlist gives them.

.. list-table:: Power at SS on the workload (mW)
   :header-rows: 1

   * - Group
     - Estimate before
     - Estimate after
     - Sign-off (r14)
   * - Registers
     - 8.5
     - 7.6
     - 6.9
   * - Logic
     - 43.7
     - 17.8
     - 8.9
   * - Clock tree
     - 2.7
     - 2.7
     - 2.6
   * - Memories
     - 22.1
     - 46.1
     - 46.2
   * - Total
     - 76.9
     - 74.2
     - 64.6

The excess gathers where the arithmetic is dense. The channel between banks 0 and 1 (x 39.6 to
57.2 um, y 38.9 to 122.3 um) took 10.2 mW in the estimate against 1.8 mW in sign-off's power, and
the VDD rail at y = 93.15 um between the straps at x = 40.45 and 45.85 um took 242 uW against
5.6 uW. That is where the old estimate's worst point lay (``_123905_`` at 42.55, 93.15). The
memories took only their Liberty power (22.1 mW), without the specification's fixed 3 mW for each
256x128 memory, 5 mW for each 256x256 and 2 mW for the 256x64.

The rest of the model is not the cause:

- Sources: the block's ``VDD`` and ``VSS`` pins cover each M9 strap over its whole height, so
  the estimate holds every M9 strap at the supply, 0.63 V at SS.
- Resistance: the drop analysis turns a layer's resistance a micron into a sheet resistance at
  the layer's minimum width. M1 to M7 and the vias come from the platform's RC settings, and M8
  and M9 from ``flow/final_rc.tcl`` (the extraction rules' values).

.. list-table:: Sheet resistance (ohm a square) and cut resistance (ohm)
   :header-rows: 1

   * - Layer
     - Estimate
     - Extraction rules
   * - M1
     - 1.268
     - 0.563
   * - M2
     - 0.832
     - 0.535
   * - M3
     - 0.654
     - 0.563
   * - M4
     - 0.487
     - 0.433
   * - M5
     - 0.463
     - 0.456
   * - M6
     - 0.380
     - 0.380
   * - M7
     - 0.401
     - 0.400
   * - M8
     - 0.336
     - 0.338
   * - M9
     - 0.356
     - 0.356
   * - V1 to V3, V4 and V5, V6 and V7, V8
     - 17.2, 11.8, 8.2, 6.3
     - none given

The estimate takes the platform's M1 to M4 values, which are 1.1 to 2.25 times the extraction
rules', so it is pessimistic there.

Fix
---

``flow/ir_activity.tcl`` now does two more things before the solve:

- It sets each logic output whose propagated activity exceeds one transition a cycle of the
  fastest clock (889 ps) to that figure, with its propagated duty. Without glitches a data net
  settles at most once a cycle, and sign-off's power does not count glitches either. Clock nets
  and the outputs of registers and clock gates keep their activity. 9,989 outputs were bound on
  this layout. The result is an upper bound: the logic still takes twice sign-off's power.
- It adds the fixed memory power of the limits' ``[power.macro_mw]`` table to each memory's
  Liberty power. Given a file without that table (``IR_MACRO_POWER_FILE``), it stopped with
  ``no fixed macro power``.

Figures
-------

Every row is on the release 1.0 layout with the activity of the ``workload`` test of
``b8467d0`` (15,779.8 ns). The worst point after the fix is the same cell as sign-off's.

.. list-table:: Static drop
   :header-rows: 1

   * - Analysis
     - Power
     - ``VDD``
     - ``VSS``
     - Worst ``VDD`` point
   * - Estimate before (SS)
     - 76.9 mW
     - 22.4 mV, 3.55%
     - 19.7 mV, 3.13%
     - ``_123905_`` (42.55, 93.15)
   * - Estimate's grid with sign-off's power of each instance (SS)
     - 64.6 mW
     - 6.14 mV, 0.97%
     - 5.67 mV, 0.90%
     - ``clkbuf_leaf_2_clk`` (95.69, 68.85)
   * - Estimate with the bound only (SS)
     - 50.2 mW
     - 5.99 mV, 0.95%
     - 5.59 mV, 0.89%
     - ``clkbuf_leaf_2_clk``
   * - Estimate after (SS)
     - 74.2 mW
     - 6.22 mV, 0.99%
     - 5.75 mV, 0.91%
     - ``clkbuf_leaf_2_clk``
   * - Estimate after (FF, 0.77 V)
     - 89.7 mW
     - 7.89 mV, 1.02%
     - 7.35 mV, 0.95%
     - ``clkbuf_leaf_2_clk``
   * - Estimate after, M1 to M9 at the extraction rules' values (SS)
     - 74.2 mW
     - 4.00 mV, 0.63%
     - 3.65 mV, 0.58%
     - \-
   * - Estimate after, M8 and M9 at 0.401 ohm a square (SS)
     - 74.2 mW
     - 6.25 mV, 0.99%
     - 5.76 mV, 0.91%
     - \-
   * - Sign-off, r14 (SS)
     - 64.6 mW
     - 4.95 mV, 0.79%
     - 4.46 mV, 0.71%
     - ``clkbuf_leaf_2_clk``

Fed sign-off's power of each instance, the estimate reads 0.97%, so its current map, not its
grid, made the old figure. The rest of the difference from sign-off's 0.79% was not followed
further.

Hand calculation
----------------

The worst rail in both analyses is the ``VDD`` rail at y = 68.85 um that starts at x = 94.93 um,
beside bank 2, and meets its first via stack at x = 99.85 um. Its west end is a free end of
4.92 um.

.. list-table:: Inputs
   :header-rows: 1

   * - Item
     - Value
   * - Rail
     - M1 and M2 follow-pins, 18 nm each, joined by V1 at a 36 nm pitch along the rail
   * - Rail resistance
     - 1.268 and 0.832 ohm a square in parallel, 0.502 ohm a square, 27.9 ohm/um
   * - Via stack M2 to M5, at each M5 strap (5.4 um pitch)
     - V2 3 cuts (5.7 ohm), V3 2 cuts (8.6 ohm), V4 2 cuts (5.9 ohm), 20.2 ohm
   * - Load at the free end
     - ``clkbuf_leaf_2_clk`` (BUFx16f), pin at x = 95.69 um, 22.8 uW at SS, 36.3 uA at 0.63 V
   * - Other loads on the free end
     - five cells, 0.95 uA together
   * - Current into the first stack
     - 37.7 uA (the free end and its share of the next span)

The drop along the rail is 36.3 uA x 4.16 um x 27.9 ohm/um = 4.21 mV for the buffer, 4.31 mV with
the other loads. The stack adds 37.7 uA x 20.2 ohm = 0.76 mV, so the point lies 5.07 mV (0.80%)
below the M5 strap. The estimate after the fix gives the buffer 22.9 uW, the same within 0.5%.
The hand figure leaves out the M5 to M9 straps, and lies between the estimate's whole figure
(6.22 mV) and sign-off's (4.95 mV).

The same model on the old estimate's worst rail (y = 93.15 um, x 39.64 to 57.13 um, stacks at
40.45, 45.85, 51.25 and 56.65 um) shows what the old figure needed:

.. list-table::
   :header-rows: 1

   * - Current map
     - Rail current
     - Rail drop
     - Largest stack current and drop
   * - Estimate before
     - 691 uA
     - 8.2 mV
     - 220 uA, 4.4 mV
   * - Estimate after
     - 49 uA
     - 0.40 mV
     - 15 uA, 0.30 mV
   * - Sign-off
     - 20 uA
     - 0.17 mV
     - 7 uA, 0.14 mV

The old figure rests on 435 uW drawn from one 17.5 um rail by a few dozen logic cells, whose
outputs would have to switch 20 to 40 times a cycle (31 a cycle at ``_123707_/Y``). The hand
calculation gives about 5 mV, 0.8% at SS, at the worst point. It supports sign-off's figure and
the fixed estimate, and not 3.55%. No change to the grid is needed for the block's own drop.

Release 1.1 layout
------------------

On the layout of release 1.1 (r15d, the same DEF as the release run r17), with the workload's
activity from an RTL run of ``79f82a7``, the fixed estimate reads 55.8 mW, 3.86 mV (0.61%) on
``VDD`` and 3.74 mV (0.59%) on ``VSS`` at SS, and 71.2 mW, 0.66% and 0.65% at FF at 0.77 V.
Sign-off's drop check on the same layout reads 0.53% on ``VDD`` and 0.48% on ``VSS`` at SS, and 0.53% and 0.47% at TT (run r17).

Its worst ``VDD`` point is ``clkbuf_leaf_18__011005_`` (BUFx6f, 11.5 uW) at (74.95, 33.21) um,
by the south-west corner of bank 2, on a rail that runs the core's width with a via stack every
5.4 um, 2.10 um to the west and 3.30 um to the east. The same hand model gives 1.08 mV along the
rail and 0.53 mV in the two stacks, 1.61 mV (0.26%), against the estimate's 1.20 mV along the rail.
The estimate reads 2.66 mV at the rail's stacks already, so about 2.1 mV of its worst point lies
on the straps above M5, which the hand model leaves out. By the hand model alone the worst rail is
again the free end east of bank 2 (y = 81.81 um, 4.22 um from ``clkbuf_leaf_2__011004_``, a
BUFx12f at 12.3 uW, to its first stack): 2.38 mV along the rail and 0.58 mV in the stack, 2.95 mV
(0.47%), against the estimate's 3.78 mV there. With the memories' fixed power set to zero the
estimate still reads 3.84 mV at its worst point. The hand figure, about 0.47% at SS for the rail
and its stack, is consistent with both analyses, and neither is near the 1.5% at which the grid
would be strengthened, so the grid is unchanged.

Commands
--------

The estimate ran as ``make ir-estimate`` runs it, on a copy of the release results, so that no
stage of the flow was rebuilt:

.. code-block:: sh

   R=<release build>/flow/results/asap7/snohomish_brd/base
   mkdir -p build/ir/flow/results/asap7/snohomish_brd/base
   cp $R/6_final.odb $R/6_final.sdc $R/6_final.spef build/ir/flow/results/asap7/snohomish_brd/base/
   rm -rf build/ir/src && mkdir -p build/ir/src && git archive b8467d0 | tar -x -C build/ir/src
   (cd build/ir/src && make ir-activity)
   IR_ACTIVITY_FILE=$PWD/build/ir/src/build/ir_activity/workload_activity.tcl \
     make --no-print-directory -f $FLOW_HOME/Makefile DESIGN_CONFIG=$PWD/flow/config.mk \
     WORK_HOME=$PWD/build/ir/flow FLOW_HOME=$FLOW_HOME OPENROAD_EXE=<as in tools/pnr.mk> \
     run RUN_SCRIPT=$PWD/flow/ir_estimate.tcl > build/ir/flow/ir_estimate.log 2>&1
   grep -E "^ir_estimate:|^Total power|^Worstcase IR drop|^Percentage drop" build/ir/flow/ir_estimate.log

The FF row adds ``IR_CORNER=fast 'IR_NETS_VOLTAGES=VDD 0.77 VSS 0.0'`` with a work folder of its
own. The rows with sign-off's power of each instance, the bound alone and other resistances came
from copies of the scripts in the build folder and are not kept in the repository.

What was not checked
--------------------

- Glitch power. Neither figure counts it, and the bound assumes none.
- Why the estimate, fed sign-off's power of each instance, reads 0.97% where sign-off reads 0.79%.
- 78 registers have no counterpart in the RTL run and keep propagated activity (0.22 mW in all).
- Current density, which neither analysis judges.
- The drop of the top level's grid, which comes on top of the block's.
- On the release 1.1 layout: the drop on the straps above M5 at the estimate's worst point
  (about 2.1 mV), ``VSS``, and the hand model at FF.
