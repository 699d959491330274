Snohomish-BRD integration notes
===============================

Snohomish-BRD is one hardened block that you place eight times on the gateway die, one
instance per channelizer output, with every instance's codeword stream going to the shared
decoder pool. These notes give what the top level must do for the block to work as the
interface document describes. The block's own behaviour is in the interface document, and its
hand-off views (GDS, LEF, Liberty at each corner, netlist, SPEF and SDC) come from the layout
flow.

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
when ``rst_n`` falls. ``s_axil_aresetn`` is the AXI4-Lite domain's reset and can be driven from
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
