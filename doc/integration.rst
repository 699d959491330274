Snohomish-BRD integration notes
===============================

Snohomish-BRD is one hardened block that you place eight times on the gateway die, one
instance on each channelizer output, with every instance's codeword stream going to the shared
decoder pool. These notes give what the top level needs to place the eight instances, time and
power them, and close the die around them. The block's behaviour at its ports is in the
interface document. Figures come from the release 1.3 run r24 on the database whose views are
handed off, that of the second ECO (flow variant ``eco2``), at ``b3ee66e``, unless a row says
otherwise. Release 1.4 (``b726ac8``, run r26) adds a test only: it rebuilt the same
database, byte for byte, and its views and figures are these.

Outline and pins
----------------

The block is a rectangle of 257.202 x 162.540 um (41,805.6 um2) with its origin at the lower
left corner. It is 4,763 sites of 0.054 um wide and 602 rows of 0.270 um high. The core
inside it holds 586 rows with a margin of 2.160 um (8 rows, 40 sites) on every side, and its
bottom row is an ``N`` row. Place each instance on the top level's site grid with its lower
edge an even number of rows from an ``N`` row of the top, so that the rows inside stay in step
with the top's. Because the row count is even, this holds in every orientation. A mirrored
instance also mirrors its pin edges and its strap positions.

Signals use M2 to M7 inside the outline and leave on M4 (east and west edges) and M5 (north
and south edges). The supply grid uses M1 to M9. The abstract obstructs M1 to M9 and the
threshold layers over the whole outline, so the top level may not route or place over the
block. The pins reach to 1.62 um from a corner (``s_axis_dsc_tready`` at the north-west
corner), so leave a routing channel between neighbouring instances.

The supply pins are the block's vertical M9 straps, 1.6 um wide at a 10.8 um pitch, 23 for
``VDD`` and 24 for ``VSS``, running the full height of the outline. The abstract marks a pin shape
on each strap at the north and south edges. Join every strap from the top level's grid, in line
with it on M9 at both edges, because the block's drop figures assume that every strap is fed
(see Power).

.. include:: pins.rst

Views
-----

``make views`` writes the hand-off views of the routed block to ``build/flow/views``. The release
views come from the release layout, at the commit named in the README's release section.

From release 1.3 the views come from the second ECO's database, flow variant ``eco2``. Release
1.2's ECO added ``COUNT_CLIPPED`` (register 0x028 and ``COUNTER_CLEAR`` bit 8, in the interface
document) to release 1.1's layout, with 65 registers on three gated clocks and in 16 of the scan
chains. Release 1.3's ECO adds 47 gates and buffers to the two interpolators, so that symbol 255
is computed when it completes on sample 511 with symbol 254 from a base of 510 (the Interpolator
section of the specification). It adds no register and changes no clock net or scan chain.
``make eco2-project-checks`` writes the views to ``build/flow/views_eco2`` and checks the
abstract's pins against the pin table. Neither ECO moves a cell or a pin, so the outline, pins,
supply straps and clock pins are release 1.1's. Against release 1.2's views, release 1.3 changes
the netlist, the timing models, the parasitics and the GDS. Against release 1.1's, the scan chain
table, the clock tree's sinks and insertion delays, and the power figures change as well, and the
figures below are those of release 1.3. The release 1.3 views are those of the release run r24
at ``b3ee66e``.
``COUNT_CLIPPED`` is read-only, 16 bits and saturating. It counts the segments in which one or
more LLR additions clipped, one cycle after ``COUNT_SEGMENTS`` counts them, and bit 8 of
``COUNTER_CLEAR`` clears it. ``rst_n`` clears it and ``s_axil_aresetn`` alone leaves it. Host
software that read 0x028 as reserved in release 1.1 read zero there. From release 1.2 the word
holds the count.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Content
   * - ``snohomish_brd.gds``
     - Layout, with the standard cells merged in. The seven memory cells are empty, because
       the kit's memory macros come without layout.
   * - ``snohomish_brd.lef``
     - Abstract: outline, signal pins, supply pins on the M9 straps, obstructions on M1 to M9
   * - ``snohomish_brd_slow.lib``
     - Timing model at SS (0.63 V, 100 C), functional mode
   * - ``snohomish_brd_typical.lib``
     - Timing model at TT (0.70 V, 25 C), functional mode
   * - ``snohomish_brd_fast.lib``
     - Timing model at FF (0.77 V, 0 C), functional mode
   * - ``snohomish_brd.v``
     - Final netlist, with the scan chains and the clock tree
   * - ``snohomish_brd.spef``
     - Parasitics of the final netlist, from the extraction rules that serve every corner
   * - ``scan_chains.txt``
     - Each scan chain's clock, length, inversion count and first and last register
   * - ``func.sdc``
     - The block's constraints in functional mode, every corner
   * - ``shift.sdc``
     - The block's constraints in scan shift, every corner
   * - ``views.sdc``
     - The constraints that the timing models were written from

Each timing model was written in a session with only its own corner loaded, so that the fast
model carries the fast clock-to-output delays. The models carry the clock tree's latency in
their arcs, in functional mode with ``scan_en`` at 0. They were written without drivers,
loads, uncertainty or global derates, so apply your own at the top level.

The views leave out the following, so the figures that rest on them are estimates:

- The memories have a typical-only timing model. Their delays take a 10% derate either way at
  every corner, in the block's constraints and in the timing models.
- The models cannot express ``clk_div2``. The AXI4-Lite pins are timed against ``clk``, and the
  top level adds the exceptions under Clocks.
- The models are for functional mode only. Time scan shift at the top level with the netlist,
  the parasitics and ``shift.sdc``.
- The models carry no power, noise or supply drop figures. Power is given below.
- Hold at the top level, timed flat with the block's netlist, can read 4 to 6 ps worse than
  the block alone. The block's own hold margin at FF is +11.0 ps.

Lane slices
-----------

The lane pipelines stand in bit-slice columns that a script places ahead of global placement.
The definition ``flow/lane_slices.tcl`` lists each column's registers in stage order, and the
script ``flow/slices.tcl`` places them on a floorplan. The layout flow runs it as its
``PRE_GLOBAL_PLACE_TCL``. To run it on a fresh floorplan of your own, read a database whose
macros, pins and scan flops are placed, then:

.. code-block:: tcl

   set ::env(LANE_SLICE_COLUMNS) flow/lane_slices.tcl
   set ::env(LANE_SLICE_PLACEMENT) build/lane_slices.txt
   source flow/slices.tcl

It places lane 0's band on the first whole rows north of the macro row and lane 1's band on the
last whole rows south of it, an even number of rows apart, marks the registers as placed and
writes each register's site to the placement file. It stops with an error if a register named in
the definition is missing or there is no room for a band.

Two checks of the slices run on a routed database. ``make check-floorplan
CHECK_DEF=build/flow/results/asap7/snohomish_brd/base/6_final.def`` reads the definition and the
placement file, and fails unless every slice register stands on its planned site
(``slice registers on their planned sites``) and the columns keep their order, bit order and the
lane pitch (``slice column order``, ``slice bit order``, ``slice lane pitch``). The project checks
of ``make signoff`` run it on every finished layout.

Clocks
------

Drive ``clk`` at 889 ps from the north edge. Everything inside, including the AXI4-Lite slave,
runs from it: ``clk_div2`` is made inside the block by a clock gate that opens on every second
``clk`` cycle, and there is no other clock. The block's tree has its root at the ``clk`` pin, so
balance the top level's tree to the block's insertion delay below.

.. list-table:: Insertion delay from the ``clk`` pin (routed and extracted, run r24)
   :header-rows: 1

   * - Corner
     - ``clk`` registers, mean
     - ``clk`` registers, max
     - ``clk_div2`` registers, max
     - Memories
     - Skew with the memories
   * - SS
     - 257.3 ps
     - 273.3 ps
     - 252.3 ps
     - 203.8 to 213.6 ps
     - 69.6 ps
   * - TT
     - 187.8 ps
     - 200.5 ps
     - 183.1 ps
     - 149.2 to 153.5 ps
     - 51.3 ps
   * - FF
     - 150.1 ps
     - 160.5 ps
     - 146.0 ps
     - 118.8 to 121.6 ps
     - 41.7 ps

The memories are clocked through their own gates at least 20 ps ahead of the registers that
write them, so they arrive earliest, and most of the skew is between them and the registers.

The block leaves the rest of each cycle at its ports to the top level. The budgets below are
external delays, counted from the block's mean clock arrival, that the top level's logic and
wires may take at most.

.. list-table::
   :header-rows: 1

   * - Ports
     - Top level's budget, input and output
   * - ``s_axis_smp_*``
     - 355 ps
   * - ``s_axis_dsc_*``
     - 445 ps
   * - ``m_axis_cw_*``
     - 400 ps
   * - ``s_axil_*``
     - 900 ps, over two ``clk`` cycles
   * - ``axil_phase``, ``scan_*``
     - 445 ps
   * - ``rst_n``, ``s_axil_aresetn``
     - 445 ps to the synchronizer's first stage, no hold check

The timing models time the ``s_axil_*`` pins against every ``clk`` edge. Constrain the
AXI4-Lite pins at the top level as multicycle paths of two ``clk`` cycles for setup and one for
hold, from and to the master's registers, which act only in cycles where ``axil_phase`` is high.
The reason is the block's own: it samples the AXI4-Lite inputs and changes its AXI4-Lite outputs
only on ``clk_div2`` edges, and ``axil_phase`` is high in each ``clk`` cycle that ends with one. Write these exceptions
against the master's registers, not against a generated clock at the top, because the block's
``clk_div2`` does not exist at the top level. ``make views-top`` times the views with exactly
these exceptions at every corner.

``axil_phase`` is a registered output on ``clk``. The AXI4-Lite master uses it as its enable.

Power
-----

The tables give the block's power at each corner, on the workload bench run (1.125 GHz, both
lanes busy, two samples taken every cycle) and in an idle period (the first idle gap of the
``idle_gaps`` run, clocks running and no traffic). Each total includes the requirements' fixed
memory power for the drop analysis, 24 mW, which sign-off adds to the memories' own Liberty
power, and the next column leaves it out. Leakage is part of the total. The memories have a
typical-only model, so their Liberty power is the same at every corner and is an estimate. Each
memory's clock is gated on its chip enable, so the memories take their clock power only when
they are accessed. Budget 449 mW for the eight instances at FF, the worst corner.

.. list-table:: Power on the workload (sign-off power check, run r24)
   :header-rows: 1

   * - Corner
     - Total
     - Without the fixed 24 mW
     - Memories, Liberty
     - Leakage
     - Eight instances
   * - SS (0.63 V, 100 C)
     - 46.4 mW
     - 22.4 mW
     - 4.0 mW
     - 1.71 mW
     - 371 mW
   * - TT (0.70 V, 25 C)
     - 49.4 mW
     - 25.4 mW
     - 4.0 mW
     - 0.99 mW
     - 395 mW
   * - FF (0.77 V, 0 C)
     - 56.1 mW
     - 32.1 mW
     - 4.0 mW
     - 0.95 mW
     - 449 mW

.. list-table:: Power of an idle period (sign-off power check, run r24)
   :header-rows: 1

   * - Corner
     - Total
     - Without the fixed 24 mW
     - Memories, Liberty
   * - SS
     - 27.1 mW
     - 3.1 mW
     - 0.9 mW
   * - TT
     - 26.4 mW
     - 2.4 mW
     - 0.9 mW
   * - FF
     - 26.8 mW
     - 2.8 mW
     - 0.9 mW

In an idle period the memories take only their leakage, and the divider gate, which makes
``clk_div2``, is the only gate that stays open.

The block's own static drop, with every M9 strap held at the ideal supply, is at most 0.56% of
the supply on ``VDD`` and 0.50% on ``VSS``.

.. list-table:: Static drop on the workload (sign-off drop check, run r24)
   :header-rows: 1

   * - Corner
     - ``VDD``
     - ``VSS``
   * - SS
     - 0.53% (3.36 mV)
     - 0.48% (3.00 mV)
   * - TT
     - 0.53% (3.69 mV)
     - 0.47% (3.31 mV)
   * - FF
     - 0.56% (4.30 mV)
     - 0.50% (3.86 mV)

The requirements allow a static drop of 3% on each rail, shared out between the levels
because their drops add. The top level's grid and bumps therefore have 2.44% of the supply
left on ``VDD`` and 2.50% on ``VSS`` at the worst corner, measured at the block's straps.

The layout flow's own estimate of the block's drop reads 0.61% on ``VDD`` and 0.59% on ``VSS`` at
SS, and 0.66% and 0.65% at FF (run r16, on release 1.1's layout; it was not run on the ECO
databases). Its earlier 3.55% on release 1.0 came
from the activity that the estimate propagated through the arithmetic, which reached tens of
transitions a cycle in the multipliers, not from its grid. The estimate now holds each logic net
to one transition a cycle and adds the memories' fixed power, so it is an upper bound, with about
twice sign-off's logic power. A hand calculation of the worst rail and its via stack up to the M5
strap gives about 0.47% at SS (run r16, on release 1.1's layout). Budget the block at sign-off's figures above.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Reset
     - What it does
   * - ``rst_n`` alone
     - Resets the main domain. Queued segments, descriptors and codewords are discarded, the
       counters clear, the state table and the configuration keep their contents, and
       ``clk_div2`` and ``axil_phase`` keep running.
   * - ``s_axil_aresetn`` alone
     - Resets the AXI4-Lite slave and returns the configuration registers to their reset
       values. An outstanding response is dropped. The main domain runs on.

Both resets are asynchronous at the pins, active low and synchronized inside, so ``clk`` must
run while either is asserted. Hold each for at least four ``clk`` cycles.

``rst_n`` is also the reset of the neighbours' ends of the sample, descriptor and codeword
streams. Drive the channelizer output's stream end, the descriptor source and the decoder pool's
input for this instance from the same reset, so that a packet that the reset cuts is discarded
on both sides. The decoder pool must drop a codeword without ``tlast`` when ``rst_n`` falls,
and the channelizer must start a whole segment after it, because the block takes the first beat
after the reset as the first beat of a segment. ``s_axil_aresetn`` can come from the
configuration bus's own reset.

After power-up, with ``clk`` running:

1. Assert both resets for at least eight ``clk`` cycles.
2. Release both. The testbench releases them together, and each alone with the other domain
   running.
3. Write ``CONFIG`` if its reset value does not suit, and load the state table entry of every
   terminal that will send. Host accesses to the state table complete with SLVERR while
   ``rst_n`` is asserted, so load it after the release. Its contents are arbitrary after
   power-up.
4. Let the channelizer send.

After scan, do the same: every register and memory holds arbitrary values.

Test
----

The block has 32 scan chains of 183 to 337 registers on ``scan_in[31:0]`` and
``scan_out[31:0]``, with ``scan_en`` as the shift enable, all on the south edge. Every register
is in a chain except the four of the two reset synchronizers, 9,957 in all (run r24). Shift at 100 MHz
(10 ns) on ``clk``. With ``scan_en`` high every clock gate is open, including the one that makes
``clk_div2``, so the whole block shifts on ``clk``, and a load of the longest chain takes 337
cycles. The kit's scan flop has only an inverted output, so each chain inverts its data once a
register. ``scan_chains.txt`` in the views lists each chain's clock, length, inversion count and
first and last register, as stitched. Repair buffers added later are inverter pairs, so the
count's parity holds in the final netlist, and a chain with an odd count returns its input
inverted.

Hold ``scan_en`` low in functional operation. During shift the block's outputs toggle and its
memories take arbitrary writes, so hold the channelizer output, the decoder pool and the
AXI4-Lite master of the instance in reset or in test mode, so that they take no beat from the
block. The block reads none of its functional inputs while ``scan_en`` is high. After scan,
reset and reload the block as after power-up.
