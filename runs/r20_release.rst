r20: release 1.2, make release from a clean checkout
====================================================

``make release`` ran in a fresh clone of ``9361ed7``, placed beside the project's other
checkouts so that ``signoff`` compared the lock, with an empty build folder. It synthesized
release 1.1's RTL, laid the block out to GDS, checked that the synthesized netlist and the final
DEF equal release 1.1's (``make release-1-1-check``), applied the ECO of the clipped-segment
counter, and ran the whole sign-off of each database with the release bars (``signoff run
--release``, where nothing may be open) and the project's checks beside each. It then gave the
power and drop on the workload at SS and FF and the power of an idle period at SS, TT and FF of
each database, the TT idle runs held to the release's idle goals. It took 204 minutes, with
four threads for each sign-off run and three for each power run. ``9361ed7`` holds the code of
the ECO's signed-off run r19 (``d07fb19``), the checks beside a sign-off run taking the finished
layout as it stands, and r19's figures in ``runs/signoff.csv``.

.. code-block:: text

   release: commit 9361ed78e6db4895ac60c92bbfb77d5f714dd202
   release: started 2026-12-21 11:18:37 UTC
   release: ended 2026-12-21 14:42:53 UTC, 204 min 16 s
   release: sign-off
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed
   PASS  crossings    3 of 3 items passed
   PASS  placement    4 of 4 items passed
   PASS  lvs          7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  coverage     3 of 3 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  routing      6 of 6 items passed
   PASS  bench        15 of 15 items passed
   PASS  macros       15 of 15 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       13 of 13 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          20 of 20 items passed
   PASS  power        3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  rtl          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed
   SIGNOFF PASS snohomish_brd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   release: sign-off_eco1
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed
   PASS  size         2 of 2 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  frozen       7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  placement    4 of 4 items passed
   PASS  lvs          7 of 7 items passed
   PASS  crossings    3 of 3 items passed
   PASS  grid         7 of 7 items passed
   PASS  coverage     3 of 3 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  bench        15 of 15 items passed
   PASS  power        3 of 3 items passed
   PASS  macros       15 of 15 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       13 of 13 items passed
   PASS  sdc          20 of 20 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  rtl          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        11 of 11 items passed
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed
   SIGNOFF PASS snohomish_brd_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   release: project checks
   scan_shift             PASS, log build/signoff/project/scan_shift.log
   reset_sim              PASS, log build/signoff/project/reset_sim.log
   clock_report           PASS, log build/signoff/project/clock_report.log
   floorplan              PASS, log build/signoff/project/floorplan.log
   supply                 PASS, log build/signoff/project/supply.log
   slvt_share             PASS, log build/signoff/project/slvt_share.log
   views_top              PASS, log build/signoff/project/views_top.log
   pin_table              PASS, log build/signoff/project/pin_table.log
   clock_gating           PASS, log build/signoff/project/clock_gating.log
   gate_hide              PASS, log build/signoff/project/gate_hide.log
   hold_buffers           PASS, log build/signoff/project/hold_buffers.log
   gate_activity          PASS, log build/signoff/project/gate_activity.log
   project_checks: PASS
   release: project checks on the ECO database
   scan_shift             PASS, log build/signoff/project_eco1/scan_shift.log
   reset_sim              PASS, log build/signoff/project_eco1/reset_sim.log
   clock_report           PASS, log build/signoff/project_eco1/clock_report.log
   floorplan              PASS, log build/signoff/project_eco1/floorplan.log
   supply                 PASS, log build/signoff/project_eco1/supply.log
   slvt_share             PASS, log build/signoff/project_eco1/slvt_share.log
   views_top              PASS, log build/signoff/project_eco1/views_top.log
   pin_table              PASS, log build/signoff/project_eco1/pin_table.log
   clock_gating           PASS, log build/signoff/project_eco1/clock_gating.log
   gate_hide              PASS, log build/signoff/project_eco1/gate_hide.log
   hold_buffers           PASS, log build/signoff/project_eco1/hold_buffers.log
   gate_activity          PASS, log build/signoff/project_eco1/gate_activity.log
   project_checks: PASS
   release: power_ss
   PASS  power        3 of 3 items passed
   PASS  ir           2 of 2 items passed
   figures: power_mw=46.366
   release: power_ff
   PASS  power        3 of 3 items passed
   PASS  ir           2 of 2 items passed
   figures: power_mw=56.08
   release: idle_power_ss
   PASS  power        3 of 3 items passed
   figures: power_mw=27.133
   release: idle_power_ff
   PASS  power        3 of 3 items passed
   figures: power_mw=26.775
   release: idle
   PASS  placement    4 of 4 items passed
   PASS  slack        36 of 36 items passed
   PASS  bench        15 of 15 items passed
   PASS  power        3 of 3 items passed
   PASS  goals        10 of 10 items passed
   figures: cell_area_um2=9774.8 power_mw=26.402 setup_slack_ns=0.030128 hold_slack_ns=0.011032 macro_liberty_power_mw=0.9023 macro_liberty_idle_power_mw=0.9023
   release: power_ss_eco1
   PASS  power        3 of 3 items passed
   PASS  ir           2 of 2 items passed
   figures: power_mw=46.391
   release: power_ff_eco1
   PASS  power        3 of 3 items passed
   PASS  ir           2 of 2 items passed
   figures: power_mw=56.109
   release: idle_power_ss_eco1
   PASS  power        3 of 3 items passed
   figures: power_mw=27.142
   release: idle_power_ff_eco1
   PASS  power        3 of 3 items passed
   figures: power_mw=26.778
   release: idle_eco1
   PASS  frozen       7 of 7 items passed
   PASS  placement    4 of 4 items passed
   PASS  bench        15 of 15 items passed
   PASS  slack        36 of 36 items passed
   PASS  power        3 of 3 items passed
   PASS  goals        13 of 13 items passed
   figures: cell_area_um2=9840.3 power_mw=26.406 setup_slack_ns=0.030128 hold_slack_ns=0.011032 macro_liberty_power_mw=0.9023 macro_liberty_idle_power_mw=0.9023
   release: PASS

The release passed. Both sign-off runs gave ``SIGNOFF PASS`` with the release bars: release
1.1's database with 29 checks passed and five not applicable with the command's reasons, the
ECO database with 30 passed (``frozen`` among them) and four not applicable. The ``record``
check passed 21 of 21 figures in each, the ECO database's against the rows that r19's
``--record`` run wrote on the same DEF; this run did not write them again. Every project check
passed on both databases, twelve each. The power and drop runs at SS and FF and the idle runs at
SS and FF passed on both, and the TT idle runs met their goals: 10 of 10 on release 1.1's
database and 13 of 13 on the ECO database (26.41 mW against 28 mW, the memories' 0.90 mW
against 1.5 mW, setup +30.1 ps, hold +11.0 ps, and the ECO's cell counts). The ECO database's
goals in its sign-off run passed 11 of 11: 534 cells added against 700, none moved or removed,
setup +30.1 ps against +25 ps, hold +11.0 ps against +10 ps, 49.39 mW at TT against 52 mW and
the memories' 4.03 mW against 6 mW.

Sign-off drew the same mutants in release 1.1's RTL and in the patched copy: the released bench
alone caught 28 of 30 and 19 of 20 in each (93.3% and 95%), with the survivors 8, 28 and 92,
each with a row in ``tb/pending``. No mutant of this draw lies in the new logic; the new
logic's mutants were probed outside sign-off's draw (``doc/checks.rst``, the patched bench's
row), and the three that survive there have their own rows in ``tb/pending``.

Release 1.1's database was rebuilt byte for byte: ``make release-1-1-check`` found the
synthesized netlist and the final DEF equal to r18's recorded hashes. The ECO database's DEF and
netlist equal r19's byte for byte (SHA-256 of the DEF ``f443a5f6...``), so the ECO stage repeats
exactly from the same inputs. The ECO took 2 min 45 s: the edits 26 s, the stage 1 min 43 s and
the GDS 36 s, on four threads while CI ran beside it.

Before and after
----------------

"Before" is release 1.1 (run r18, ``8e411b6``, whose figures this run's release 1.1 database
repeats); "after" is the ECO database of this run. Power is given with the requirements' fixed
memory power for the drop analysis (24 mW) and, in parentheses, without it. The paths' slack
comes from ``make eco-paths`` (``4d8705c``) on the libraries, layout and parasitics of this
run's two sign-off runs; its whole-design figures equal sign-off's.

.. list-table::
   :header-rows: 1

   * - Figure
     - r18, release 1.1
     - r20, release 1.2
   * - Cells added, removed, moved, resized
     - \-
     - 534 (65 registers, 452 gates, 17 hold buffers), 0, 0, 0
   * - Nets routed again; fill replaced
     - \-
     - 1,090; 2,427 fill cells
   * - ECO run time (edits, stage, GDS)
     - \-
     - 2 min 45 s
   * - Setup at SS (worst path, the interpolator's)
     - +30.1 ps
     - +30.1 ps
   * - Loop through ``u_combiner.sum_q`` at SS, 252 endpoints
     - +76.3 ps
     - +34.3 ps
   * - New registers at SS, 65 endpoints
     - \-
     - +46.2 ps
   * - Registers already on the three gated clocks that gain registers, SS, 419 endpoints
     - +69.7 ps
     - +34.3 ps (the loop's sums are among them)
   * - Register read data ``u_registers.rdata_q`` at SS
     - +228.5 ps
     - +200.7 ps
   * - Hold at FF: all, loop, new registers, old gated registers, read data
     - +11.0, +32.7, \-, +26.2, +31.7 ps
     - +11.0, +29.5, +22.2, +24.8, +31.3 ps
   * - Hold buffers, on memory inputs
     - 1,266, 40
     - 1,283, 40
   * - Power on the workload, SS
     - 46.37 mW (22.37)
     - 46.39 mW (22.39)
   * - Power on the workload, TT
     - 49.37 mW (25.37)
     - 49.39 mW (25.39)
   * - Power on the workload, FF
     - 56.08 mW (32.08)
     - 56.11 mW (32.11)
   * - Power of an idle period, SS
     - 27.13 mW (3.13)
     - 27.14 mW (3.14)
   * - Power of an idle period, TT
     - 26.40 mW (2.40)
     - 26.41 mW (2.41)
   * - Power of an idle period, FF
     - 26.78 mW (2.78)
     - 26.78 mW (2.78)
   * - Memories' Liberty power at TT, workload and idle
     - 4.03 and 0.90 mW
     - 4.03 and 0.90 mW
   * - ``clk`` insertion at SS, registers mean and max
     - 256.5 and 268.2 ps
     - 257.3 and 273.3 ps
   * - Memories' clock arrival at SS
     - 203.2 to 213.2 ps
     - 203.7 to 213.6 ps
   * - Skew at SS with the memories (FF, TT)
     - 64.9 ps
     - 69.6 ps (41.8, 51.3)
   * - Static drop on ``VDD``, SS, TT and FF
     - 0.53% (3.36 mV), 0.53% (3.69 mV), 0.56% (4.30 mV)
     - 0.53% (3.36 mV), 0.53% (3.69 mV), 0.56% (4.30 mV)
   * - Scan chains, flops
     - 32, 183 to 314
     - 32, 183 to 337 (chains 12 and 23 to 29 longer)
   * - Standard cells after routing
     - 69,656
     - 70,190

The worst path of the loop before the ECO (release 1.1's database, sign-off's SS inputs):

.. code-block:: text

   Startpoint: u_combiner.s2_take_q[1]$_SDFF_PP0_   Endpoint: u_combiner.sum_q[92]$_SDFF_PP0_
     39   29.6   33.8   35.5  255.1 ^ clkbuf_0__011017_/Y (BUFx16f_ASAP7_75t_L)
                 37.3    6.0  261.1 ^ u_combiner.s2_take_q[1]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
      3   11.1  144.2  111.6  574.1 ^ _084951_/Y (OA332x1_ASAP7_75t_L)
      2    9.0   76.4   54.3  628.4 v _084952_/Y (INVx2_ASAP7_75t_L)
      2    2.1   65.0   45.0  804.3 v _095239_/CON (FAx1_ASAP7_75t_L)
      1    0.6   13.5   11.5  985.1 ^ _095255_/Y (INVx1_ASAP7_75t_L)
                             985.2   data arrival time
                            1061.5   data required time
                              76.3   slack (MET)

and after it (ECO database):

.. code-block:: text

   Startpoint: u_combiner.s2_take_q[1]$_SDFF_PP0_   Endpoint: u_combiner.sum_q[79]$_SDFF_PP0_
     43   36.5   40.4   37.1  257.7 ^ clkbuf_0__011017_/Y (BUFx16f_ASAP7_75t_L)
                 46.8    8.9  266.6 ^ u_combiner.s2_take_q[1]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
      2    1.2   19.3   55.9  528.4 v _085739_/Y (OA222x2_ASAP7_75t_L)
      3   14.6  157.6   70.0  598.4 ^ _085740_/Y (INVx1_ASAP7_75t_SL)
      3    2.4   94.1  102.7  883.8 v _096136_/SN (FAx1_ASAP7_75t_L)
      1    0.6   13.3   11.2 1033.3 ^ _096144_/Y (INVx1_ASAP7_75t_L)
                            1033.3   data arrival time
                            1067.6   data required time
                              34.3   slack (MET)

The pipeline gate's clock buffer drives four more registers (43 sinks, 36.5 fF against 29.6),
so the launch comes 5.5 ps later. The worst endpoint moved from bit 92 to bit 79. On the new
path, the sum output of adder ``_096136_`` (``SN``, net ``_039094_``) carries one of the new taps,
a fourth pin on a net that had three, and takes 102.7 ps where the untapped ``SN`` on the old
path took 25.9 ps. Repair touched only new cells, so release 1.1's adders and their drivers
kept their sizes. The endpoint's slack before the ECO was not measured on its own.

.. image:: ../doc/images/eco1.png
   :width: 480

The picture (``make eco-image``, on this DEF, which equals r19's) marks the 534 added cells:
the clip flags and their taps along the combiner's datapath east of codeword memory 0, and the
result, clear and counter registers with the read mux in the status and register units at the
top left.

Failing or unchecked
--------------------

- Nothing failed in the release run. Release 1.1's database repeated r18's figures, and the
  ECO database r19's.
- The ECO's figures were written to ``runs/signoff.csv`` by r19's ``--record`` run, on a DEF
  equal byte for byte to this run's; this run compared them and did not write them again.
- The plan's clip flags behind the pipeline gate were not kept: they hang on the sum gate
  (design review finding E3), so three gated clocks gain registers, not two.
- The closed-gate check does not check the 42 clip flags, which the sum gate's enable loads
  itself; it checked 31 gates and 8,959 registers and left 484 registers of that kind, as
  release 1.1 left 442.
- The counter's add of 2, when both lanes' results come in one cycle, and its saturation at
  0xFFFF are shown only by the unit bench (``make eco-unit``, in CI), since the two lanes'
  results never fall in one cycle at the top level.
- Three lost resets of the new logic survive a probe outside sign-off's draw; each has a row in
  ``tb/pending``.
- The loop through ``sum_q`` keeps +34.3 ps of release 1.1's +76.3 ps at SS, the skew with the
  memories is 69.6 ps at SS against 80 ps (64.9 ps before), and hold is +11.0 ps at FF, 1.0 ps
  over the goal; flat timing at a top level can read a block's hold 4 to 6 ps worse.
- The gate activity check runs as a project check, not in sign-off's bench at a release.
- Power, drop and paths through the memories rest on the memories' typical-only models.
- The change of release 1.1's clock tree hash seen in r19 was not seen again, and its cause was
  not found.
