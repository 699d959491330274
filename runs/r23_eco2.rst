r23: the symbol 255 mend as an ECO on release 1.2's layout
==========================================================

Ten pairs of ``tau`` and ``rate`` put symbol 254 on base 509 and symbol 255 on base 510, so that
both complete on sample 511: rate 1 with ``tau`` 1278, rate 2 with 1532 or 1533, rate 3 with 1786
to 1788, and rate 4 with 2040 to 2043. The interpolator gave symbol 255 the target of a base of
510, which is due only while sample 511 arrives, and that cycle had already completed symbol 254.
Symbol 255 was never computed, and the lane stayed busy until its next segment started it again.
The patch ``eco/symbol_255.patch`` adds a fourth clamp mode to ``brd_farrow``: symbol 255 on base
510 is then due one cycle after sample 511, from the tap window alone (``y[509]``, ``y[510]``,
``y[511]``, ``y[511]``), as a base of 511 already was. A search of every ``tau`` and ``rate``
found no other pair of symbols that share a sample: 2,570 pairs put symbol 255 on base 511, the
ten above on base 510, and symbol 253's base is at most 507.

Make applies the patch after ``eco/count_clipped.patch`` in a copy (``build/eco2/tree``),
synthesizes the copy with the same script (64,404 cells against release 1.2's 63,938 before
layout, the same 9,961 registers) and proves that netlist equal to the copy's RTL. The ECO works
on release 1.2's final database, which ``make eco`` rebuilt with its DEF and netlist equal to
r19's and r20's byte for byte (``make release-1-2-check``). Timing below is the ECO stage's own at
SS and FF, on extracted wires, unless a line says sign-off.

Cases
-----

``tests/gen_symbol_255_cases.py`` writes two cases from the reference model, run as the bench's
``edges`` run with ``CASE_ROOT`` on their folders (``make symbol-255``, in Verilator and the team's simulator).
``alone`` sends each pair's segment with nothing else in flight, and ``behind`` sends the ten in a
full-rate stream with two more, so that each lane takes its next segment 512 cycles after the
last. In ``behind`` every pair's symbol 255 is due in the cycle in which the next segment's first
sample arrives. In a smooth signal symbol 255 lies within four 1024ths of a sample of ``y[511]``
for all ten pairs, so the taps of a base of 511 give the same LLRs. The generator therefore draws
each pair's last three samples until symbol 255's LLRs differ under the taps of a base of 511 and
of 509.

=========================  ==========================  ==========================
Copy                       ``alone``                   ``behind``
=========================  ==========================  ==========================
Release 1.2                FAIL in both simulators:    FAIL in both simulators:
                           codeword 0 beat 21 (word    codeword 0 beat 31 (word
                           10) differs                 15) differs
Release 1.2 and the mend   PASS in both,               PASS in both,
                           SEGMENT_CYCLES_MAX 538      SEGMENT_CYCLES_MAX 539
                           (Verilator), 539 (other)
=========================  ==========================  ==========================

On release 1.2 the first pair (``tau`` 1278, rate 1) fails in the word that holds symbol 255's
LLRs. The bench stops at its first error. Single-pair cases outside the repository showed every
pair failing alone, by a codeword that never came, and every pair failing with a follower, by a
wrong word (in the team's simulator). A copy mended with mode 2's taps in place of mode 3's failed all four runs. The
script takes about 100 s, most of it in two Verilator builds.

Edits
-----

``scripts/eco_symbol_255_edits.py`` writes the edits. In each lane it finds the nets that depend
on the two clamp registers alone, and their truth tables over the four codes. Mode 3 takes mode
0's taps a and b and mode 2's tap d and due test, so the selects of a and b (``clamp == 0`` and
its inverse, 64 loads each in lane 0) become the exclusive NOR and OR of the two bits, and those
of d and the due test (``clamp == 2`` and its inverse) become ``clamp[1]`` and its inverse. Each
select keeps its old driver, whose inputs move to the new function, so that it still drives its
loads. Lane 1's buffered copies of the selects follow their drivers. Target 511 and mode 3 are
loaded through one AO21 on the D inputs of ``clamp_q[1]`` and ``target_q[0]``, from the D input
of ``clamp_q[0]`` (the next base is 510) and a decode of mode 0 at target 510. The RTL's mode 3
test includes ``clamp_q == 0``, which no reachable state lacks, so that the gates equal the RTL in
every state.

The script compares every register input and clock gate enable of the edited netlist with the
copy's netlist on 4,096 register states, a third of them in mode 3's conditions, and stops at a
difference: 8,923 inputs equal, 1,080 that a memory feeds left out (the reader does not split the
memories' buses). The unedited netlist differs in 285, and edits with the two new gates of lane
0's a and b selects swapped differed in 212. The result is 18 gates: in each lane one XNOR2 and
one XOR2 for the selects, and two NOR4, a NOR2, an AND2, an AND3 and two AO21 for the load.

Trials
------

``flow/eco.tcl``, release 1.2's stage script with its settings taken from the environment, runs
the edits as the flow variant ``eco2`` on a copy of release 1.2's final database.

==========  ============================================  ==========  =============  =========
Trial       Change                                        Setup WNS   Interpolator   Hold WNS
==========  ============================================  ==========  =============  =========
start       release 1.2 as built                          +23.6 ps    +31.2 ps       +11.3 ps
1           selects from the register outputs, repair     +22.3 ps    +22.3 ps       +11.3 ps
            aiming at 20 ps (held cells not checked)
2           exclusive OR and the mode decode from the     -3.6 ps     -3.6 ps        +11.3 ps
            inverters, repair aiming at 40 ps
3           as 2, repair aiming at 20 ps: stopped at      \-          \-             \-
            the placement check
4           as 3, held cells locked while repair runs     +19.8 ps    +19.8 ps       +11.3 ps
5           selects through OR2 and AND2 pairs into       -24.3 ps    -24.3 ps       +11.3 ps
            the old drivers
6           as 4, hold repair margin just below zero      +20.2 ps    +20.2 ps       +11.3 ps
==========  ============================================  ==========  =============  =========

The exclusive NOR adds a stage ahead of each a and b select driver. In lane 1, whose
``clamp_q[1]`` output already drove seven loads at a 49 ps edge, the worst path ran from it
through the XNOR2, the old AND2 and its BUFx5 copy (56 loads) into the adders of ``v1``. With a
repair aim of 40 ps, repair gave up after resizing four cells. Trial 3 stopped at the placement
check, since repair had moved ``rebuffer3871``, a release 1.2 inverter, one site onto fill that
was then put back: repair legalizes the buffers it inserts by shifting their neighbours, which
the held cells' do-not-touch does not prevent. Locking the held cells while repair runs cured
that, but changed release 1.2's own ECO (31 repair cells instead of 17, a different DEF), so the
lock is a setting (``ECO_LOCK_HELD``) that only the second ECO takes, and release 1.2 still
rebuilds byte for byte. Trial 5 fed the select drivers from OR2 and AND2 pairs, which need the
inverters' later outputs, and lost 44 ps more.

A sign-off trial (``--only slack,electrical,frozen``) of trial 4's database passed ``slack``
(setup +30.1 ps, hold +11.0 ps) and ``frozen``, and failed ``electrical``:

.. code-block:: text

   fail slew/func/SS: 5 pins over; worst hold7527/A 0.3676 ns (at most 0.32), _101727_/B3 0.3547 ns (at most 0.32)

Hold repair, with its 5 ps margin, had padded release 1.2 endpoints that met hold narrowly, scan
inputs among them: ``hold7527`` was a new buffer on the scan input that
``u_egress.word_data_q[1][168]`` drives, and its wire broke the slew limit. The change adds no
short path, so trial 6 repairs hold with a margin just below zero, which leaves release 1.2's
endpoints as they were signed off. Its sign-off trial passed all three checks (setup +30.1 ps,
hold +11.0 ps, 13 of 13 electrical items). 49 of release 1.2's nets were routed again: the
interpolators' select, clamp and target nets and those on which repair inserted its buffers,
all of whose cells lie in the region of the picture below.

Result
------

``make eco2`` takes about 2 minutes (edits, ECO stage and GDS) on four threads.

==============================  ===================================  ====================
Figure                          r20 (release 1.2)                    r23 (second ECO)
==============================  ===================================  ====================
Cells added                     \-                                   47: 18 gates, 29
                                                                     repair buffers
Cells removed, moved, resized   \-                                   0, 0, 0
Fill replaced                   \-                                   161 cells
Registers, scan chains          9,957, 32 of 183 to 337              unchanged
Setup, SS (sign-off)            +30.1 ps                             +30.1 ps
Interpolator taps, modes and    +38.1 ps                             +30.7 ps
targets, SS (sign-off inputs)
Hold, FF (sign-off)             +11.0 ps                             +11.0 ps
==============================  ===================================  ====================

The interpolator row is ``scripts/eco_paths.tcl`` on the inputs of the two sign-off trials, one
of release 1.2's database (``--only electrical``) and one of the result: 258 endpoints, with hold
at FF +27.2 and +28.2 ps. The block's worst path at SS is elsewhere in the interpolator, at +30.1
ps on both.

.. image:: ../doc/images/eco2.png

The picture (``make eco2-image``) shows the region of the new cells, marked: lane 0's at the top
and lane 1's at the bottom, each beside its interpolator's select drivers.

Sign-off of the second ECO's database
-------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` at ``8af484d`` rebuilt release 1.1's database and release
1.2's ECO in the existing build folder, found both equal to their released hashes (``make
release-1-1-check`` and ``make release-1-2-check``), and signed off the second ECO's database in
38 minutes, with the project checks and the symbol 255 cases beside it:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed
   PASS  size         2 of 2 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  crossings    3 of 3 items passed
   PASS  frozen       6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  coverage     3 of 3 items passed
   PASS  macros       15 of 15 items passed
   PASS  constrained  19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       13 of 13 items passed
   PASS  sdc          20 of 20 items passed
   PASS  power        3 of 3 items passed
   PASS  bench        15 of 15 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  rtl          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        11 of 11 items passed
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS snohomish_brd_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its figures are the rows ``snohomish_brd_eco2`` of ``runs/signoff.csv``, which the release run
compares. ``frozen`` counted 47 cells added, none removed, resized or moved, and 96 nets
rerouted, with ports, pins, pin order, outline, placement and clock tree unchanged. ``rtl`` and
``equiv`` passed against the copy with both patches. Setup is +30.1 ps at SS and hold +11.0 ps at
FF, and the workload takes 49.39 mW at TT with the memories' Liberty power at 4.03 mW, as in
release 1.2. Coverage is 99.9% of lines and 99.6% of branches (99.9% and 99.3% by the design's
own bench). The mutant draw is release 1.2's: 29 of 30 and 19 of 20 caught with the extra
benches, survivors 28 and 92, and 90% of each by the design's own bench as the command counts it.
No mutant fell in the interpolator's new logic.

The project checks on the database all passed:

.. code-block:: text

   scan_shift     PASS  32 chains, 9,957 scan flops, as in release 1.2
   reset_sim      PASS  every control output known from cycle 8 on
   clock_report   PASS  clk at SS: insertion mean 257.3, max 273.3 ps; memories 203.8 to 213.6 ps;
                        skew with the memories 69.6 ps (TT 51.3, FF 41.7)
   slvt_share     PASS  1,870 of 70,237 cells, 2.66%
   views_top      PASS  slow, fast and typical
   pin_table      PASS  doc/pins.rst matches the LEF
   clock_gating   PASS  96.64% of registers gated, divider included
   gate_hide      PASS  13 bench runs of the copy, seed 7
   hold_buffers   PASS  1,283 hold buffers, 40 on memory inputs (limit 394)
   gate_activity  PASS  both simulators
   symbol_255     PASS  4 of 4 runs

``make eco-paths`` on this run's sign-off folder gave the same figures as the trials above: the
interpolators' 258 endpoints at +30.7 ps at SS and +28.2 ps of hold at FF, and release 1.2's loop,
new registers and read data as in r20.

What failed or went unchecked
-----------------------------

- The trials table gives the ECO stage's own timing, which reads about 6 ps worse than
  sign-off's at SS. Sign-off figures are marked.
- Trial 1 ran without the held cells locked, and its database was not checked for moved cells.
- The release 1.2 side of the interpolator row above comes from an ``--only electrical`` run of
  release 1.2's rebuilt database on this machine, not from r20.
- ``make release-1-2-check`` compares the DEF and netlist that this machine built with the hashes
  that the same rebuild gave; r20's DEF hash was recorded only by its first eight digits
  (``f443a5f6``), which match.
- Mutants 8, 23 and 104 were caught by the idle run's gate activity check before any run of the
  bench, so this run does not show whether the bench alone catches them. The release run, which
  counts the bench alone, gives the binding figure.
- The one-lane build was not run with the new cases in sign-off: the bench sets no parameter,
  and only a hierarchical override in the team's simulator, outside the repository, reached it (mend passed,
  release 1.2 failed).

