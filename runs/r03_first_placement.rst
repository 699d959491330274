r03: first placement of the full design
=======================================

CI's steps ran on a fresh clone of commit ``58cd240`` with an empty home folder: the model's
self-check, the case regeneration check, lint, the function sign-off with mutants, synthesis,
the layout flow through detailed placement, the equivalence check of the placed netlist, the
early sign-off on the placed DEF and the floorplan check. All passed, in 15 minutes 48 seconds
on a machine that was also running other work.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Synthesized cells (two lanes)
     - 64,976, of them 10,896 registers
   * - Placed standard cells
     - 67,928 (with taps, scan-enable buffers and repair buffers)
   * - Core
     - 252.288 x 157.680 um, 52.0% at floorplan by the outline script
   * - Setup WNS / TNS at SS
     - -14.3 ps / -137.7 ps
   * - Hold WNS at FF, ideal clocks
     - -9.2 ps
   * - Global route
     - 14.45% of the tracks, no overflow after the extra iterations, tightest
       spot 84%
   * - SLVT share
     - 3,927 of 67,928 cells, 5.78%
   * - Scan
     - 32 chains, 183 to 346 flops, 10,892 flops in chains
   * - Equivalence, placed netlist against the RTL
     - equivalent, with ``scan_en`` held at 0
   * - Early sign-off
     - ``sdc``, ``constrained``, ``exceptions`` and ``placement`` passed

The worst paths end on the ingress's queue head register (``u_ingress.head_q``, -14.3 ps),
through the complete-segment queue's selection of its oldest entry, and on one derotator
product register (-4.1 ps). Both are within the 45 ps that the trial allows and are left to
timing repair after the clock tree.

A supply check written after this run found 1,368 instance supply pins off the grid, all on
the scan-enable and scan-output buffers that the stitch step adds after the grid is built.
Commit ``be0de5c`` connects them and adds the check to CI.

Timing here has ideal clocks and placement-estimated wires. The global route figure comes from a
separate run on the placed database with the platform's layer adjustments; the clock net was
not yet built.
