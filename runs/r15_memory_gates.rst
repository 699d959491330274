r15: the memory gates laid out, and the join's lead
===================================================

Each memory's clock now hangs on its own ``ICGx8DC_ASAP7_75t_L`` gate beside the macro's clock
pin. The layout was rebuilt from the synthesized netlist of ``79f82a7`` (64,805 cells, 9,896
flip-flops, 42 clock gates) with the flow scripts of ``df99308`` and later, four times, each time
from the stage that changed. The gates stood 2.5 to 2.6 um from their macros' clock pins, came
off ``clk`` before the tree, and joined it after the buffer step, at a tree net where each macro,
after its gate, was ahead of its writers at SS and FF.

The first layout (r15a) met setup with 31.4 ps at SS, but sign-off read 6.2 ps of hold at FF,
under the release's 10 ps, on four paths from the ingress word registers into banks 2 and 3. The
join had kept each macro only 5 ps ahead of its first writer, and sign-off's derates and
extraction took 2.9 ps more from these paths than the flow's repair saw (9.1 ps).

.. code-block:: text

   Startpoint: u_ingress.word_q[67]$_SDFFE_PP0P_ (clocked by clk)
   Endpoint: g_bank[3].u_bank.u_ram (clocked by clk)
   0.1318 ^ u_ingress.word_q[67]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
   0.2002 v g_bank[3].u_bank.u_ram/wd_in[67] (fakeram_256x128)
   0.1401 ^ g_bank[3].u_bank.u_ram/clk (fakeram_256x128)
   0.0500 library hold time
   0.0062 slack (MET)

A hold margin of 15 ps on the routed wires (r15b) cleared it in the flow, but added about 2,200
hold buffers on scan inputs, whose hold sign-off had read above 10 ps, and put 490 buffers on the
memory inputs. Since the memory inputs had 199 ps of setup slack at SS and the memory gates'
enables 152 ps, the join's lead went to 20 ps at both corners instead (r15c, r15d). The macros
then land 42 to 46 ps ahead of their first writers at SS and 21 ps at FF, and the hold margin went
back to 5 ps (r15d).

.. list-table:: Layouts of r15 (flow figures; sign-off where marked)
   :header-rows: 1

   * - Layout
     - Join lead, routed hold margin
     - Hold buffers, on memory inputs
     - Hold at FF
     - Memories at SS, clock skew at SS
   * - r14 (release 1.0)
     - 5 ps, 5 ps
     - 1,685, 359
     - +10.7 ps (sign-off)
     - 224.3 to 238.6 ps, 45.4 ps
   * - r15a
     - 5 ps, 5 ps
     - 1,722, 324
     - +6.2 ps (sign-off)
     - 232.4 to 244.3 ps, 36.8 ps
   * - r15b
     - 5 ps, 15 ps
     - 4,350, 490
     - +15.3 ps (flow)
     - \-
   * - r15c
     - 20 ps, 15 ps
     - 3,771, 82
     - +15.4 ps (flow)
     - 203.2 to 213.2 ps, 64.9 ps
   * - r15d
     - 20 ps, 5 ps
     - 1,266, 40
     - +11.0 ps (sign-off)
     - 203.2 to 213.2 ps, 64.9 ps

Hold buffers are counted by ``make hold-buffers`` on each final DEF. The memory clock figures are
``make clock-report``'s. Skew counts the memories: the registers alone spread over 28 ps at SS.

r15a otherwise passed sign-off's slack, clocks, electrical, power and drop checks
(``signoff run --only slack,clocks,electrical,power,ir``): 49.5 mW on the workload at TT, of
which 28.0 mW are the memories (24 mW of them the fixed figures), 26.4 mW in an idle period, and a
static drop of 0.53% on ``VDD``. Every memory's clock edge was 32 ps at SS, 21 ps at TT and
16 ps at FF, and no memory was clocked after a writer.

r15d is the layout of release 1.1. On it, ``make signoff SIGNOFF_FLAGS=--record`` at ``582f6c3``
gave ``SIGNOFF PASS`` in both modes (28 checks passed, the goals among them) and passed every
project check, and wrote its figures to ``runs/signoff.csv`` (``4ee8212``). It took 80 minutes.

.. code-block:: text

   figures: bench_samples_per_cycle=2 bench_segment_cycles=530 bench_pilot_to_data_cycles=19
     synth_cells=64798 die_area_um2=41806 core_area_um2=40011 cell_area_um2=9774.8
     wire_length_um=4.7552e+05 power_mw=49.366 setup_slack_ns=0.030128 hold_slack_ns=0.011032
     timed_endpoints=42388 macro_liberty_power_mw=4.0276
   SIGNOFF PASS snohomish_brd: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
     faults, record

Its worst hold paths at FF are a combiner valid flag (+11.0 ps), a Farrow tap register and a
bank's read data register, none into a memory; its worst setup paths at SS are lane 1's Farrow
``mu`` products (+30.1 ps), as in release 1.0.

What was not done
-----------------

- The join's lead was not tried between 5 and 20 ps, and the hold margin not between 5 and 15 ps.
- The skew with the memories counted rose from 36.8 ps to 64.9 ps at SS, within the 80 ps limit;
  the lead could go down again if a later change needs skew margin.
