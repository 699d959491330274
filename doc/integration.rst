Snohomish-BRD integration notes
===============================

Snohomish-BRD is one hardened block that you place eight times on the gateway die, one
instance per channelizer output, with every instance's codeword stream going to the shared
decoder pool. These notes give what the top level must do for the block to work as the
interface document describes. The block's own behaviour is in the interface document.

Views
-----

``make views`` writes the hand-off views of the routed block to ``build/flow/views``:

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``snohomish_brd.gds``, ``snohomish_brd.lef``
     - Layout and its abstract, with the supply pins on the M9 straps
   * - ``snohomish_brd_slow.lib``, ``_fast.lib``, ``_typical.lib``
     - Timing models at SS, FF and TT, each written in a session with only that
       corner loaded
   * - ``snohomish_brd.v``, ``snohomish_brd.spef``
     - Final netlist and its extracted parasitics
   * - ``func.sdc``, ``shift.sdc``
     - The block's constraints in each mode
   * - ``views.sdc``
     - The constraints that the timing models were written from

The timing models carry the clock tree's latency in their arcs. They were written without
drivers, loads, uncertainty or global derates, so apply your own at the top level. The
memories' 10% derate is already in them.

Clock
-----

Drive ``clk`` at 889 ps from the north edge. Everything inside, including the AXI4-Lite slave,
runs from it: ``clk_div2`` is made inside the block, and there is no other clock.

The block's timing views cannot express ``clk_div2``, so they time the ``s_axil_*`` pins
against every ``clk`` edge. Constrain the AXI4-Lite pins at the top level as multicycle paths of
two ``clk`` cycles for setup and one for hold, from and to the master's registers, which act
only in cycles where ``axil_phase`` is high. Write these exceptions against the master's
registers, not against a generated clock at the top.

``axil_phase`` is a registered output on ``clk``. The AXI4-Lite master uses it as its enable.

Resets
------

``rst_n`` is the reset of the block's main domain and also of the neighbours' ends of the sample,
descriptor and codeword streams. Tie those together at the top level, so that a packet that the
reset cuts is discarded on both sides: the decoder pool must drop a codeword without ``tlast``
when ``rst_n`` falls, and the channelizer must start a whole segment after it, because the block
takes the first beat after the reset as the first beat of a segment. ``s_axil_aresetn`` is the
AXI4-Lite domain's reset and can be driven from
the configuration bus's own reset. Both are asynchronous to ``clk`` at the block's pins and are
synchronized inside. Keep ``clk`` running while either is asserted, and hold each for at least
four ``clk`` cycles.

Test
----

The block has 32 scan chains on ``scan_in[31:0]`` and ``scan_out[31:0]`` with ``scan_en``, at a
10 ns shift clock on ``clk``. Hold ``scan_en`` low in functional operation. The block's outputs
toggle during shift, so hold the neighbours in test mode. After shift, assert both resets and
load the configuration and the state table again, because the registers and memories hold
arbitrary values.
