r06: routed layout from the committed scripts
=============================================

The routing scripts as committed in the three commits after ``f7d28d9`` rebuild the layout from
placement to GDS in about six minutes. The last two rebuilds gave identical databases. The
changes since r05: each memory's clock joins the register tree only where it stays at least
5 ps ahead of its first writer at both corners and delays the tree by at most 8 ps; every
repair answers both modes; setup is repaired with a 10 ps margin before and after detailed
routing; global routing uses graded layer adjustments (M2 0.5 down to 0.2 on M5 to M7), set from
the congestion map, whose hot spots are M2 and M3 at the channel mouths.

``signoff run --only slack,electrical,clocks`` on this layout (20 minutes):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS at SS (func)
     - +35.1 ps
   * - Hold WNS at FF
     - +10.2 ps
   * - Timing items
     - 36 of 36 passed, both modes, every corner
   * - Electrical, clocks
     - 13 of 13 and 13 of 13 passed
   * - Clock slew at typical, port skew
     - 42.9 ps (limit 60), 16 ps

The one failing item was the pending row for ``slack``, which no longer failed, so it is
removed. The project's clock report on the same layout:

.. list-table::
   :header-rows: 1

   * - Corner
     - clk mean / max (ps)
     - clk_div2 mean / max (ps)
     - Skew, memories included (ps)
   * - SS
     - 221.9 / 235.4
     - 215.0 / 217.0
     - 51.9
   * - FF
     - 132.5 / 140.6
     - 117.1 / 118.8
     - 35.2
   * - TT
     - 164.0 / 173.0
     - 151.9 / 153.7
     - 39.0

All ten clock gates sit one level below ``clk``, and every memory is clocked 13 to 29 ps at SS
ahead of its first writer. Global routing ended with no overflow, and detailed routing with no
violations. The layout has 71,568 standard cells (3,531 of them hold buffers), 7.5% SLVT, and
uses 56% of the core. ``make project-checks`` passed scan shift, the reset simulation, the clock
report, the floorplan check (all 1,908 slice registers on their sites), the supply check and the
SLVT share on it.

Not run on this layout: the whole sign-off, so the rows for the netlist-reading checks, power,
IR drop, parasitics and the run record stay pending. The flow's own drop estimate read 63 mV
(about 10% of 0.63 V) at 221 mW, far above the 3% limit; it was not looked into and sign-off's
``ir`` check has not yet run. Hold is thin at +10 ps, most of it on scan-in paths, and
reordering the chains by clock leaf after the tree would save many of the 3,531 hold buffers.
