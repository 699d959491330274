r01: lane count from the first synthesis
========================================

The plan sets ``NUM_LANES`` from the first synthesis: the synthesized cell count plus about
7,000 hold, clock and repair buffers should come nearest 50,000 placed cells. Synthesis ran at
the SS corner with LVT cells only and registers kept by name (``make synth NUM_LANES=N
SYNTH_DIR=build/synth_lanesN``). The one- and two-lane counts are from commit ``8975f09``, the
three-lane count from ``be0de5c``; the RTL is the same in both.

.. list-table::
   :header-rows: 1

   * - Lanes
     - Cells
     - Registers
     - Macros
     - Std-cell area (um2)
     - Cells plus 7,000
     - From 50,000
   * - 1
     - 39,954
     - 7,319
     - 5
     - 5,471
     - 46,954
     - -3,046
   * - 2
     - 64,976
     - 10,896
     - 7
     - 8,869
     - 71,976
     - +21,976
   * - 3
     - 90,749
     - 14,719
     - 9
     - 12,401
     - 97,749
     - +47,749

A lane takes about 25,000 cells in the flat netlist, against the plan's 18,000 to 20,000, and
the rest of the block about 15,000, against 8,000 to 12,000. A synthesis that kept the module
boundaries put the lane's cells in the rotator with its 16-entry queue (4,300), the interpolator
(4,100), the derotator (3,000), the demapper (3,000), the pilot correlator and CORDIC (1,900)
and the two sine tables (900 each). Outside the lanes the largest units are the combiner
(8,600), the egress with its four-word output queue (4,600) and the scheduler (4,500).

By the count alone one lane comes nearest. The block keeps two lanes, because one lane reads
one sample a cycle and so cannot reach the specification's two samples a cycle, and because one
lane has two sample banks where the plan fixes four, seven macros in all. Two lanes put the block
at about 72,000 placed cells, 44% over the plan's estimate and within the limits' ceiling of
100,000. This is a deviation from the plan's sizing rule, and it is listed in the design review
(finding 30). Three lanes would need a new floorplan and more scan chains, and were counted only.

The rotator queue never holds more than nine entries, and the egress needs fewer than four
queued words at its frame's read rate. Trimming both would save roughly 1,200 and 1,500 cells,
which does not change the choice.
