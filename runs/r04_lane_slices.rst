r04: lane slice placement
=========================

Each lane's 954 pipeline registers are placed by ``flow/slices.tcl`` before global placement,
from the definition ``flow/lane_slices.tcl``: 19 columns in stage order from the derotator
output at x = 48.4 um to the LLR register at x = 195.3 um, at most 70 bits a column, bit 0 on
the lane's lowest row. Lane 0's band lies on the first rows above the macro row (124.2 to
143.1 um) and lane 1's against the row's south side (18.9 to 37.8 um), so lane 1 is lane 0
moved 105.3 um (390 rows) south. The gaps between columns follow the logic that feeds each
column, as measured in the netlist. The registers are FIRM, so the placer fills the logic in
around them.

Both flows ran on one frozen netlist through detailed placement (commit ``da6cbd9`` for the
slices), with timing at SS in ``func`` from placement-estimated wires. Three placement draws
were taken, because small changes in spacing moved the result by about 20 ps.

.. list-table::
   :header-rows: 1

   * - WNS / TNS (ps)
     - Default draw
     - Seed 2
     - Seed 3
   * - Without slices
     - -14.3 / -137.7
     - -96.6 / -609.5
     - -89.9 / -3,101
   * - With slices
     - +27.3 / 0
     - +26.2 / 0
     - -7.8 / -8.2

The slices did not cost slack in any draw. Columns packed at the minimum gap, and spacing by the
widest scan flop, both did worse (-3.9 and -10.1 ps in the default draw).

The floorplan check gained the slice items and passed 99 items on the placed DEF, for example::

    PASS slice registers on their planned sites: 1908 of 1908 fixed where planned
    PASS slice lane pitch, lane 1 as lane 0 moved south: 954 register pairs, 1 distinct offsets, first (0.000 -105.300) um

It failed as it should on a DEF with one lane 1 register moved 0.216 um (four items: site, one x
a column, column order, pitch) and on a definition with two columns swapped (column order in
both lanes).

Open: the routed database is not built yet, so the check on it is still to run. Lane 1's first
columns sit at lane 0's x, about 55 um west of lane 1's bank read pins, because the pitch is
vertical. Repair may resize the slice registers, since they are not dont-touch, but it keeps
their sites. One placement draw put a clock inverter on ``scan_en`` that the stitch step did not
recognize; commit ``bd79e0b`` handles it.
