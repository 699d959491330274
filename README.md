# Snohomish-BRD

Snohomish-BRD is the burst reassembly demodulator of the MF-TDMA gateway. It takes carrier
samples from one channelizer output at two samples a cycle, demodulates each 512-sample segment
in one of two lanes (derotator, Farrow interpolator, pilot phase estimate, max-log QPSK/8PSK
demapper), adds the 6-bit LLRs into codewords and streams them to the shared decoder pool. It is
one flat ASAP7 block at 1.125 GHz with seven SRAM macros, each clocked through its own gate,
hardened once and instantiated eight times on the gateway die.

![Release layout](doc/images/routed.png)

The picture is the release 1.1 layout (OpenROAD's `save_image` of the final DEF of run r17,
which the release runs r18, r20 and r24 rebuilt byte for byte, reduced). Release 1.2 adds 534
cells to it and moves none, and [doc/images/eco1.png](doc/images/eco1.png) marks them (`make
eco-image`, run r19). Release 1.3 adds 47 more in the two interpolators and moves none, and
[doc/images/eco2.png](doc/images/eco2.png) marks them (`make eco2-image`, run r23). The macros form one row: four sample banks in facing pairs at the west, the state table
in the middle and the two codeword memories at the east. Lane 0 lies north of the row and lane 1
south of it.

## Targets

Every figure below comes from the release 1.4 run r26, `make release` from a clean checkout of
`b726ac8`, on the second ECO's database (flow variant `eco2`), unless its row names another run.
Release 1.4 changes no RTL or layout: its DEF equals release 1.3's (run r24, `b3ee66e`) and the
second ECO's first signed-off run r23's (`8af484d`) byte for byte, and r24 gave every figure
below but the mutant count. Release 1.2's figures (run r20, `9361ed7`) are in
its [record](runs/r20_release.rst), and the last column gives those that release 1.3 changed.
Power, drop and paths through the memories rest on the memories' typical-only models, so those
figures are estimates. Each power figure is given with the requirements' fixed memory power for
the drop analysis (24 mW) and without it.

| Target | Limit | Measured, release 1.4 | Run | Release 1.2, where it differs |
| --- | --- | --- | --- | --- |
| Setup at SS, 5% OCV, 27 ps uncertainty | 889 ps, slack >= 0 at sign-off; releases 1.1 to 1.3: >= +25 ps | +30.1 ps WNS, routed and extracted | r26 `b726ac8` | |
| Hold at SS and FF | slack >= 0; releases 1.1 to 1.3: >= +10 ps at FF | +11.0 ps at FF, every mode and corner | r26 `b726ac8` | |
| Hold buffers on the memory inputs | release 1.1: at most release 1.0's 359 and 10% | 40 (1,283 in all) | r26 `b726ac8` | |
| Samples a cycle, sustained | >= 2.0 | 2.0 | r26 `b726ac8` | |
| Segment latency, first bank read to last LLR combined | <= 544 cycles | 530 | r26 `b726ac8` | |
| Every symbol of every `tau` and `rate` computed | bit exact, within 544 cycles | the ten pairs with symbol 255 on base 510, alone and with the lane's next segment behind: 4 of 4 runs pass, in both simulators, 539 cycles at most | r26 `b726ac8` | 0 of 4 (r23) |
| Pilot end to first corrected data symbol | <= 28 cycles | 19 | r26 `b726ac8` | |
| Placed cells | about 50,000 in the requirements; about 72,000 planned with two lanes | 70,237 standard cells after routing | r26 `b726ac8` | 70,190 |
| ECO cells | release 1.3: at most 100 added, none moved; release 1.2: at most 700 | 47 added (18 gates, 29 repair buffers), none moved, removed or resized | r26 `b726ac8` | 534 added to release 1.1 (65 registers, 452 gates, 17 hold buffers) |
| Die area | <= 41,806 um2, the outline at freeze | 41,805.6 um2 | r26 `b726ac8` | |
| Starting utilization, aspect | 52%, about 1.6:1 | 51.9%, 1.598:1 (outline as frozen) | r18 `8e411b6` | |
| SLVT share | <= 28% of cells | 2.66% | r26 `b726ac8` | 2.64% |
| Clock gating | throughout | 96.64% of 9,961 registers behind 35 register gates, one level; each of the 7 memories behind its own gate | r26 `b726ac8` | |
| Power on the workload at TT | releases 1.1 to 1.3: <= 52 mW | 49.4 mW (25.4 without the fixed 24 mW) | r26 `b726ac8` | |
| Power of an idle period at TT | releases 1.1 to 1.3: <= 28 mW | 26.4 mW (2.4 without it) | r26 `b726ac8` | |
| Memories' Liberty power at TT | releases 1.1 to 1.3: <= 6 mW on the workload, <= 1.5 mW idle | 4.0 mW and 0.9 mW | r26 `b726ac8` | |
| Scan chains | 32, <= 500 flops each | 32, 183 to 337 flops, each shifts in the final netlist | r26 `b726ac8` | |
| Lane slices | every register on its site, order and pitch | 1,844 registers in 19 columns a lane, pitch 105.3 um, on the routed database | r26 `b726ac8` | |
| Coverage of lines and branches | >= 90% | 99.9% of lines, 99.3% of branches of the patched RTL by the released bench alone, which binds at a release, no exclusion; 99.6% of branches with the extra benches (r23) | r26 `b726ac8` | 99.9%, 99.6% |
| Mutants, all and control | >= 85% and >= 70% | 90.0% and 95% by the released bench alone, which binds at a release, in the patched RTL (release 1.2's draw, none in the new logic); survivors 8, 23, 28 and 92, where release 1.3's r24 gave 93.3% without 23 | r26 `b726ac8` | |
| Clock insertion, skew | 350 / 420 ps, 80 ps with the memories | 273.3 / 252.3 ps maximum, skew 69.6 ps at SS with the memories | r26 `b726ac8` | |
| Memory clock edge | 227 ps (the memories' limit), 60 ps aim | 32.1 ps at SS, 21.3 at TT, 15.6 at FF, at most | r26 `b726ac8` | |
| Static IR drop | <= 3% a rail | 0.56% VDD, 0.50% VSS at most (FF); 0.53% and 0.47% at TT | r26 `b726ac8` | |
| Hand-off views at a top level | setup and hold met | every corner, hold +52.7 ps at FF | r26 `b726ac8` | |

The IR drop is the block's own, fed from all its M9 straps, which are its supply pins. The top
level's drop comes on top of it and has the rest of the 3% budget.

## Release 1.4

Release 1.4 is commit `b726ac8`. `make release` ran in a fresh clone of it with an empty build
folder in 108 minutes, on a machine that two CI trials shared for its first half hour, and
passed (run r26, [record](runs/r26_release.rst)). To rebuild it, check out `b726ac8` and run
`make release` in a clean checkout: as for release 1.3, it rebuilds releases 1.1 and 1.2 and
checks them by hash, applies the second ECO and signs it off. It gave `SIGNOFF PASS` with the
release bars for `snohomish_brd_eco2`, passed the twelve project checks, the symbol 255 cases and
the segment timer case on it, and met the release's goals in its power runs.

Release 1.4 adds a test and changes no RTL, bench run, constraint or layout: the database, the
hand-off views and every figure of release 1.3 stand. The new case makes a lane start a segment
in the cycle in which the only segment in its queue writes its last word, so that the status
unit's segment timer drops one start cycle and takes the next in one cycle. A fault that takes
the stale start there (`rtl/brd_status.sv`) fails the case at the ports.

Changed:

- `tests/gen_segment_timer_cases.py` writes the case from the model: 48 groups of three
  segments in traffic without waits, the last of each group in the first's lane, delayed so that
  its start moves across the first's last write. The bench's `edges` run checks it, with
  `SEGMENT_CYCLES_MAX` held between the 534-cycle floor and the 544-cycle limit.
- `tb/segment_timer_cover.sv`, bound into the status unit, prints each cycle that meets the
  condition; the script needs one on lane 0.
- `make segment-timer` (in CI, in `make signoff` and in the release record) runs the case on
  release 1.1's RTL and on the release 1.3 copy, in Verilator and the team's simulator, and on a
  copy of each tree's RTL with the fault, which must fail. The faulty copies read
  `SEGMENT_CYCLES_MAX` 18,135 (run r25).
- `tb/pending` lists mutant 23, below.

Closed at the release:

- The fault in the segment timer's oldest start on a pop is caught, on both trees, at the ports
  (run r25, and again in r26).

Open or weak, with the reason:

- Every item that releases 1.3, 1.2, 1.1 and 1.0 list below stays open.
- Lane 1 can't meet the cycle, so the same fault in lane 1's timer can't be shown: a lane's last
  write comes a fixed time after its position in the combiner's six-cycle frame, lane 1's on the
  other parity of cycle from every start (reasoning from the RTL, which a trace agreed with).
- The new case runs as a project check, not as a run of the released bench, so sign-off's
  coverage and mutant counts do not include it. The faulty copies run in the team's simulator
  only.
- The two simulators reach the cycle five and six times, in different groups: their runs of this
  case end 6 cycles apart. Where the difference comes from was not looked into.
- Mutant 23 (the sum gate's enable stuck at 1) survived the released bench in r26, which r24 on
  the same RTL and bench did not report: 90.0% of the draw over all modules, against 93.3%. It
  changes no output (the held-value check finds nothing that reads those registers across a
  closed edge), and the gate activity check, outside the released bench, catches it. Whether the
  machine's load during r26 made the difference was not looked into.
- r26's run time is that of a loaded machine, not the release's own.

## Release 1.3

Release 1.3 is commit `b3ee66e`. `make release` ran in a fresh clone of it with an empty build
folder in 52 minutes and passed (run r24, [record](runs/r24_release.rst)). To rebuild it,
check out `b3ee66e` and run `make release` in a clean checkout: it rebuilds release 1.1's
database and release 1.2's ECO, shows both equal to their released netlists and DEFs
(`make release-1-1-check`, `make release-1-2-check`), applies the second ECO and signs it off.
It gave `SIGNOFF PASS` with the release bars for `snohomish_brd_eco2`, passed the project checks
(twelve) and the symbol 255 cases on it, gave the power and drop on the workload at SS and FF and
the power of an idle period at SS, TT and FF, and met the release's goals in the runs that
measure them. The second ECO's first signed-off run was r23 ([record](runs/r23_eco2.rst)).

Release 1.3 mends the interpolator. Ten pairs of `tau` and `rate` (rate 1 to 4, about two samples
a symbol) make symbol 255 complete on sample 511 together with symbol 254, from a base of 510.
Release 1.2 and earlier never computed that symbol, so the lane stayed busy and the codeword
stream stopped until the lane's next segment, and a segment right behind it got a wrong word.
From release 1.3 the symbol is computed one cycle after sample 511 from the tap window, as one on
a base of 511 already was, and its codeword is bit exact with the model within the 544-cycle
bound (the Interpolator section and the cycle table of the [specification](doc/specification.rst)).
Nothing else changes at the ports or registers. The change is a functional ECO on release 1.2's
routed database, which stays frozen with release 1.1's. The hand-off views come from the second
ECO's database ([integration notes](doc/integration.rst)).

Changed:

- `eco/symbol_255.patch` changes `brd_farrow`. `make eco2-tree` applies it after
  `eco/count_clipped.patch` to a copy under `build/eco2/tree`, and `make eco2-equivalence`
  proves the copy's netlist equal to its RTL.
- `tests/gen_symbol_255_cases.py` writes cases of the ten pairs, each alone and with the lane's
  next segment 512 cycles behind, from the model. `make symbol-255` runs them as the copy's
  bench's `edges` run, in Verilator and the team's simulator. The released bench and its cases are unchanged.
- `make eco2` works out the edits (`scripts/eco_symbol_255_edits.py`) and runs the ECO stage,
  `flow/eco.tcl` (release 1.2's `flow/eco_clipped.tcl`, with its settings taken from the
  environment), on release 1.2's final database as the flow variant `eco2`.
- `signoff/snohomish_brd_eco2.toml` signs off the second ECO's database against the copy, with a
  `[frozen]` table against release 1.2's final DEF, the release 1.3 goals and the symbol 255
  cases as extra benches. `make signoff` and `make release` now sign off this configuration alone,
  after checking the rebuilt releases 1.1 and 1.2 against their hashes.
- The interface document states the register, strobe, reset and read-during-command rules that
  it had left open, and the integration notes give the second ECO's figures.

Closed at the release:

- The ten pairs' symbol 255 is computed and bit exact, alone and with the lane's next segment
  behind, in both simulators. Release 1.2's copy fails all four runs (run r23). Since
  `b0b9dab`, after the release run, `make shared-samples` (in CI) shows over every `tau` and
  `rate` that no other two symbols complete on one sample.
- The ECO added 47 cells (18 gates and 29 repair buffers), against the goal of 100, and moved,
  removed or resized none of release 1.2's; ports, pins, pin order, outline, placement and clock
  tree are release 1.2's (sign-off `frozen`). It adds no register, so the scan chains and clock
  sinks are release 1.2's.
- Setup +30.1 ps at SS and hold +11.0 ps at FF, as in release 1.2. The interpolators' taps,
  clamp modes and targets keep +30.7 ps at SS (+38.1 ps in release 1.2), and the release's power
  goals hold.

Open or weak, with the reason:

- Every item that releases 1.2, 1.1 and 1.0 list below stays open.
- At a release, coverage counts the released bench alone: 99.3% of branches, because the two
  arms that load mode 3 are reached only by the symbol 255 cases (99.6% with them, run r23).
- The new cases run outside the released bench's twelve runs, as extra benches, which sign-off
  does not count at a release, and as a project check. Each pair's latency floor is checked only
  as the largest in its case, and that the `behind` case puts every pair's next segment 512
  cycles behind rests on the ingress rule, which a probe (not committed) showed in the simulator.
- Each case draws its pairs' last three samples as large steps, so that symbol 255's taps tell
  a base of 510 from 511 and 509. A smooth signal can't show the difference, since symbol 255 lies
  within four 1024ths of a sample of `y[511]` for all ten pairs.
- The one-lane build was run with the new cases only in the team's simulator outside the repository, through a
  hierarchical parameter override that Verilator does not take.
- Release 1.2's ECO runs with the held cells untouchable but not locked, so that it rebuilds byte
  for byte. Repair can shift held cells while it legalizes its buffers, which the second ECO
  prevents by locking them (run r23). Release 1.2's `frozen` check found none moved.
- The second ECO repairs hold with a margin just below zero, so that release 1.2's endpoints stay
  as they were signed off, and relies on sign-off's hold check for its own paths (+28.2 ps at FF
  on the interpolators' endpoints).

## Release 1.2

Release 1.2 is commit `9361ed7`. `make release` ran in a fresh clone of it with an empty build
folder in 204 minutes and passed (run r20, [record](runs/r20_release.rst)). To rebuild it,
check out `9361ed7` and run `make release` in a clean checkout: it rebuilds release 1.1's
database, shows its synthesized netlist and final DEF equal to release 1.1's, applies the ECO,
and signs off both databases. It gave `SIGNOFF PASS` with the release bars for both
configurations, `snohomish_brd` (release 1.1's database) and `snohomish_brd_eco1` (the ECO
database), passed the project checks on both (twelve each), gave the power and drop on the
workload at SS and FF and the power of an idle period at SS, TT and FF on both, and met the
release's goals in the runs that measure them. The ECO's first signed-off run was r19
([record](runs/r19_eco.rst)).

Release 1.2 adds one read-only register, `COUNT_CLIPPED` at 0x028, which counts the segments in
which one or more LLR additions clipped at -31 or +31, and bit 8 of `COUNTER_CLEAR`
([interface](doc/interface.rst), Clipped segments in the [specification](doc/specification.rst)).
It is made as a functional ECO on release 1.1's routed database, which stays frozen: release
1.1's RTL, bench, constraints and flow scripts are as released, and make rebuilds its database
byte for byte (`make release-1-1-check`). The hand-off views come from the ECO database
([integration notes](doc/integration.rst)).

Changed:

- `eco/count_clipped.patch` changes the RTL, the model, the bench and the case generator, and
  adds a unit bench of the status unit. `make eco-tree` applies it to a copy of the checkout
  under `build/eco/tree`, `make eco-equivalence` synthesizes the copy with the same script and
  proves that netlist equal to its RTL, and `make eco-unit` runs the unit bench. The patched
  bench gains the `clipping` run, which shares its bench entry with `edges`.
- `make eco` takes release 1.1's final database and runs the ECO stage (`flow/eco_clipped.tcl`,
  since release 1.3 `flow/eco.tcl`,
  with the edits that `scripts/eco_edits.py` works out), which writes the flow variant `eco1`
  and its GDS in about two minutes on four threads.
- `signoff/snohomish_brd_eco1.toml` signs off the ECO database against the patched copy, with a
  `[frozen]` table against release 1.1's final DEF and the release 1.2 goals. `make signoff`
  and `make release` run both configurations and the project checks on both databases, and CI
  runs the function checks of both.

Closed at the release:

- `COUNT_CLIPPED` counts exactly what the model counts in every bench run, the new `clipping`
  run among them, with its clear delayed one cycle behind `COUNT_SEGMENTS` (design review
  finding E1).
- The ECO added 534 cells, against the goal of 700, and moved, removed or resized none of
  release 1.1's; ports, pins, pin order, outline, placement and clock tree are release 1.1's
  but for the listed exceptions (sign-off `frozen`). The LEF's pins equal release 1.1's pin
  table.
- Setup +30.1 ps at SS and hold +11.0 ps at FF, as in release 1.1; the combiner's forward loop
  keeps +34.3 ps at SS (finding E2), and release 1.1's power goals hold on the ECO database.
- Design review findings E1 to E8, each with what covers it in the
  [design review](doc/design_review.rst).

Open or weak, with the reason:

- Every item that release 1.1 lists below stays open.
- The plan put the clip flags behind the combiner's pipeline gate. They hang on the sum gate,
  because the pipeline gate's single clock buffer could not take 48 more sinks (design review
  finding E3), so three gated clocks gain registers, not two.
- The closed-gate check does not check the 42 clip flags: they are on the sum gate, whose
  enable is their own load enable, so the check counts them among the 484 registers loaded by
  their gate itself, as it did the 252 sums in release 1.1. Since `f119eac`, after the release
  run, the held-value check (`make held-values`, in CI, run r21) covers the sum gate's 294
  registers, the clip flags among them: with their held values replaced by random ones after
  every closed edge, all twelve bench runs still pass against the model, so nothing reads them
  across a closed edge. It runs on the RTL, and was not part of r20. The 190 registers of the
  lanes' segment gates, which are read while their gate is closed, stay covered by the bench
  alone.
- The two lanes' results never fall in one cycle at the top level, since the read pipeline holds
  one lane's write a cycle. The counter's add of 2, and its saturation at 0xFFFF, are shown by
  the unit bench alone, which sign-off does not run.
- Three lost resets of the new logic (the status unit's registered results and delayed clear, and
  the combiner's lane tags) survive a probe outside sign-off's draw, since each register reloads
  zero within any reset that the interface allows. Each has a row in `tb/pending`.
- The loop through `sum_q` lost 42 ps of its slack (+76.3 to +34.3 ps at SS) to the taps on the
  adders' sum nets and the pipeline gate's four more sinks, and the skew with the memories rose from 64.9 to 69.6 ps at SS, against
  80 ps.
- The ECO database's rows in `runs/signoff.csv` were written by r19's `--record` run, on a DEF
  equal to r20's byte for byte; the release run compared them (`record`, 21 of 21) and did not
  write them again.
- The first project checks run beside the ECO's sign-off found a changed hash of release 1.1's
  clock tree stage and redid it; the cause was not found (run r19). The checks beside a sign-off
  run now take the finished layout as it stands.

## Release 1.1

Release 1.1 is commit `8e411b6`. `make release` ran in a fresh clone of it with an empty build
folder in 118 minutes and passed (run r18, [record](runs/r18_release.rst)). To rebuild it, check
out `8e411b6` and run `make release` in a clean checkout. It gave `SIGNOFF PASS` in both modes
with the release bars (29 checks passed, five not applicable with the command's reasons), passed
every project check (twelve), gave the power and drop on the workload at SS and FF and the power
of an idle period at SS, TT and FF, and met the release's goals in the runs that measure them.
An earlier release run, r17 at `4ee8212` ([record](runs/r17_release.rst)), built the same
netlist and DEF and passed everything but the idle run's goals, whose configuration could not
judge two goals that it takes from the main configuration; `352c229` fixed that configuration.
Release 1.1 gates the memories' clocks, for power.

Changed:

- Each memory wrapper drives its macro's clock pin through its own gate (`ICGx8DC_ASAP7_75t_L`)
  whose enable is the macro's chip enable. The gate stands beside the macro's clock pin, comes
  off `clk` before the tree and joins it after, at least 20 ps ahead of the macro's first writer
  at SS and FF, after every step that changes the clock nets.
- The closed-gate check (`make gate-hide`) covers the memory gates, a new gate activity check
  (`tb/gate_activity.sv`, `make gate-activity`) holds every gate but the divider's closed in the
  idle gaps, and the clock report holds each macro's clock to its own gate and its slew limits.
- The flow's supply drop estimate bounds the logic's activity and adds the memories' fixed power.
  It now reads 0.61% at SS, and its old 3.55% is explained (run r16).
- The power of an idle period is measured at SS, TT and FF, and the release's power and margin
  targets are goals of the runs that measure them.

Closed at the release:

- Every release 1.0 item that is listed closed below still holds, with the release bars, on the
  rebuilt layout.
- The memories' clocks are gated: they take 4.0 mW on the workload and 0.9 mW idle at TT,
  against 22.2 and 22.1 mW in release 1.0.
- Design review findings M1 to M4 (the gate's drive, the join's order, the closed-gate check
  and discarded reads), each with what covers it in the [design review](doc/design_review.rst).
- Mutant 8 of release 1.0 (the status counter gate's enable stuck at 1) is caught by the gate
  activity check, which runs with the mutants, as are two more gate enables stuck at 1 (23, the
  combiner's sum gate, and 104, the state table's read gate) that the released bench alone
  misses. Sign-off counts the released bench alone at a release, where 8 survives again
  (28 of 30 and 19 of 20, as in release 1.0).
- The flow's drop estimate and sign-off's drop agree within 0.08 points at SS, and a hand calculation of
  the worst rail supports both (run r16).

Open or weak, with the reason:

- Every item that release 1.0 lists below stays open, except the ungated memory clocks, mutant 8
  and the unexplained drop estimate, which release 1.1 closes.
- Two mutants survive the gate activity check too, neither with a test that can show it: 28 (a staging-mask reset bit,
  numbered 27 in release 1.0, which is written before it is read) and 92 (the pending-word load
  stuck at 1, whose word is not read while invalid). Each has a row in `tb/pending`, and so has 8,
  which the released bench alone, counted at a release, misses.
- The gate activity check runs only in the `idle_gaps` run. Its 256-cycle settle time holds for
  traffic like that run's: a gap whose last work is a segment of a codeword that stays open can
  keep gates open for up to one segment latency, which the ports do not show. It runs with
  sign-off's coverage and mutants, but not at a release, so `make release` runs it as a project
  check.
- Hold is +11.0 ps at FF. Flat timing at a top level can read a block's hold 4 to 6 ps worse.
- The clock skew with the memories counted is 64.9 ps at SS, against 80 ps, because the
  memories are clocked at least 20 ps ahead of their writers.
- Reads whose data are discarded still open a memory gate (design review finding M4).
- The flow's drop estimate bounds each logic net to one transition a cycle, so it is an upper
  bound with about twice sign-off's logic power, and it is not a check.

## Release 1.0

Release 1.0 is commit `b8467d0`. `make release` ran in a fresh clone of it with an empty build
folder in 113 minutes (run r14, [record](runs/r14_release.rst)). To rebuild it, check out
`b8467d0` and run `make release` in a clean checkout. It rebuilt the block from the
RTL to GDS, gave `SIGNOFF PASS` in both modes with the release bars (29 checks passed, five not
applicable with the command's reasons), passed every project check, wrote the hand-off views and
timed them at a top level at every corner, and gave the power at SS, FF and of an idle period.
The hand-off views and what they leave out are listed in the
[integration notes](doc/integration.rst).

Closed at the release:

- Function: twelve bench runs on the RTL and both netlists, from random and all-ones starts;
  coverage and mutants over their bars; the netlist proved equal to the RTL.
- Timing: setup and hold in functional and shift modes at SS and FF with extracted parasitics;
  port budgets, clock insertion and skew, slew, capacitance and fanout.
- Layout: the outline at freeze, DRC and LVS as far as the kit's decks reach, the power grid and
  its static drop, the floorplan, scan, slice, supply and SLVT rules.
- Hand-off: GDS, LEF with its pin table, a timing model at each corner, netlist, SPEF, SDC by
  mode, the scan chain table, and the slice placement script with its definition.

Open or weak, with the reason:

- Three mutants survive, none with a test that can show it: 8 (the status counter's gate enable
  stuck at 1, which only loads what it already holds), 27 (a staging-mask reset bit that is
  written before it is read) and 92 (the pending-word load stuck at 1, whose word is not read
  while invalid).
- The RTL-to-netlist check (`rtl`) is not a full proof: 853 of 30,961 compare points, in the
  demapper, rest on 20,000 random cycles. The placed netlist is proved equal to the RTL in CI.
- The top level's share of the drop budget is uncertain. Sign-off reads the block's own drop
  as 0.81% at most, which leaves 2.19% to the levels above, but the layout flow's estimate at SS
  reads 3.55%, and the 5 to 6 times difference was not explained.
- Hold is +10.7 ps at FF. Flat timing at a top level can read a block's hold 4 to 6 ps worse.
- The memories have typical-only timing and power models, with a 10% timing derate. Their clocks
  are not gated, so they take 46 mW even when the block is idle.
- Sign-off's DRC judges a drawn fifth of the die's windows in each run. Five draws of the same
  layout passed (r14), and how much of the die they cover together was not counted. Its LVS
  traces metal and vias to the pins without extracting devices. The memories are black boxes in
  the GDS.
- Branch coverage is 99.7%. Two implicit `else` arms in the egress cannot be reached, and no
  exclusion was added.
- Two design review findings (11 and 27, a third lane) have no test, and their rows say what
  the fix rests on. The count behind finding 27 does not show its case. Findings 20 and 26 got
  their checks after the release run, and both passed on its build.
- The closed-gate check (`make gate-hide`) runs four-state from one seeded start with the
  memories at zero, and does not check the 442 lane segment and sum registers. The held-value check
  (`make held-values`, run r21, after release 1.2) now covers the 252 sum registers, and on
  release 1.2's netlist the closed-gate check also passed from seeds 1 and 2 (run r22), outside
  the release run, which uses seed 7 alone.
- The Murphi models of the slot ordering are cut down (three segments in flight, two positions,
  no sequence wrap).
- The block is about 70,000 placed cells against the requirements' estimate of 50,000, because
  two lanes are needed for two samples a cycle.
- `make views-top` times the views against ideal top-level registers. It is a test bed, not the
  gateway top.

## Documents

- [Specification](doc/specification.rst): arithmetic, units, the cycle table, clocks and floorplan
- [Interface](doc/interface.rst): ports, formats, registers, resets and what you see at each
- [Integration notes](doc/integration.rst): outline, pins, views, clocks, power, resets and test at the top level
- [Design review](doc/design_review.rst): the findings on the plan and the runs that cover them
- [Tools](tools/README.rst): the tools that run each step, and their versions

## Building and testing

The project needs the machine's EDA tools: the sign-off command `signoff`, the synthesis,
layout, simulation and equivalence tools named in [tools/](tools/README.rst), OpenROAD, Yosys,
Verilator, KLayout and the OpenROAD flow scripts with the asap7 platform (`FLOW_HOME`, default
`/opt/orfs/flow`). `tools/install.sh` installs the Debian packages that the scripts call and
fails if a tool is missing.

The test command is:

    make ci

It runs the reference model's self-check, checks that only symbols 254 and 255 can complete on
one sample, checks that the committed bench cases equal the generator's output, lints the RTL, runs `signoff run --only lock,design,bench,coverage,mutants`
on release 1.1 and on the release 1.3 copy (both patches) side by side, runs the release 1.2
copy's unit bench and the release 1.3 copy's symbol 255 cases, synthesizes and checks that the
netlist has no SLVT cell, runs the layout flow through detailed placement, proves the placed
netlist equal to the RTL and each copy's netlist equal to its RTL, runs `signoff run --early` on
the placed DEF, and checks the placed design against the floorplan, scan, slice, supply and SLVT
rules. It also runs the held-value check of the sum gate's registers on release 1.1 and on the
release 1.3 copy, and the segment timer case on both, with a faulty copy of each that must fail. `.ci/run` calls it. It took 14 minutes on this machine at `a342c75`, in a
fresh clone with an empty HOME.
The project's own checks, and how each was seen to fail, are listed in
[doc/checks.rst](doc/checks.rst).

The release command is:

    make release

It must run in a clean checkout. It runs `make signoff` with the sign-off's release bars
(`signoff run --release`, where nothing may be open), so it rebuilds the layout to GDS, signs it
off in both modes and runs the project's checks beside it, which write and time the hand-off
views. It then gives the sign-off power and drop on the workload at SS and FF and the power of
an idle period at SS, TT and FF (`make corner-power`, `make idle-power`, the latter held to the
release's idle goals), and writes the commit, the run time and every summary line to
`build/signoff/release.txt`. From release 1.3 it rebuilds release 1.1's layout and release
1.2's ECO, checks both against their released hashes, applies the second ECO, and signs off that
database alone, with its project checks, the symbol 255 cases and its power runs; from release
1.4 it also runs the segment timer case. For release 1.4
it took 108 minutes on a machine shared with two CI trials (run r26), for release 1.3 52 minutes
on four threads (run r24), for release 1.2 204 minutes on another machine
(run r20), for release 1.1 about two hours.

Other targets: `make bench` runs the twelve bench runs in the two-state simulator, `make synth`,
`make place` and `make layout-image` run single stages, and `make cases` regenerates the bench
cases from the model. `make signoff` rebuilds the layout to GDS, applies both ECOs, and runs the
whole sign-off of the second ECO's database with the project's checks beside it.
`make eco-project-checks` and `make eco2-project-checks` run the project's checks on either ECO
database alone, `make eco-image` and `make eco2-image` draw each ECO's region with its new cells
marked, `make symbol-255` runs the symbol 255 cases, `make segment-timer` runs the segment timer case
(a lane starting a segment as the only one in its queue writes its last word), and `make eco-paths` gives the slack of the
paths that the ECOs touch on the inputs of a sign-off run. `make views` writes the hand-off views (GDS,
LEF, a timing model at each corner, netlist, SPEF, SDC and the scan chain table), `make views-top`
times them at a top level, and `make pin-table` writes the abstract's pin table
(`doc/pins.rst`) from them. `make clock-gating` counts the registers behind clock gates, `make
gate-hide` runs the bench on the synthesized netlist with a check that no closed gate hides a
register that should load or a memory gate closed at an access, `make gate-activity` checks
that every gate but the divider's closes in the idle gaps, `make held-values` checks that nothing
reads the sum gate's registers across a closed edge, `make hold-buffers` counts the hold
buffers on the memory inputs, `make idle-power` gives the sign-off power of an idle period, and
`make ir-activity` then `make ir-estimate` give the flow's own supply drop estimate with the
workload's activity. `make model` model-checks the codeword-slot ordering; it needs rumur (Debian
package `rumur`) and is not part of CI. Stages are redone only when the content of their inputs
changes. Build results go to `build/`.

## Layout of the repository

| Folder | Content |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/files.f` lists them in order |
| `tb/` | the top-level testbench, the gate activity check bound into it, the segment timer case's cover module, simulation models of the memories and the clock gates, and `tb/pending`, the open items that the project lists |
| `model/` | the bit-exact reference model and its self-check, and the Murphi models of the slot ordering |
| `tests/` | the case generator and the cases it writes, and the generators of the symbol 255 cases and of the segment timer case |
| `eco/` | the release 1.2 and 1.3 patches that make applies to a copy of the checkout, and the hashes of releases 1.1 and 1.2 |
| `constraints/` | `func.sdc`, `shift.sdc`, and `views.sdc` for the timing models |
| `flow/` | layout flow settings and scripts: floorplan, macros, pins, grid, scan, slices |
| `scripts/` | lint and the project's own checks |
| `signoff/` | the sign-off configuration and the specification's locked limits |
| `tools/` | the synthesis script, the make includes and the scripts that call the EDA tools |
| `runs/` | the table of runs and a record of each run that decided something |
