# Snohomish-BRD

Snohomish-BRD is the burst reassembly demodulator of the MF-TDMA gateway. It takes carrier
samples from one channelizer output at two samples a cycle, demodulates each 512-sample segment
in one of two lanes (derotator, Farrow interpolator, pilot phase estimate, max-log QPSK/8PSK
demapper), adds the 6-bit LLRs into codewords and streams them to the shared decoder pool. It is
one flat ASAP7 block at 1.125 GHz with seven SRAM macros, hardened once and instantiated eight
times on the gateway die.

![Routed layout](doc/images/routed.png)

The picture is the routed design of run r05 (OpenROAD's `save_image` of the final DEF, reduced).
The macros form one row: four sample banks in facing pairs at the west, the state table in the middle and the two
codeword memories at the east. Lane 0 lies north of the row and lane 1 south of it.

## Status

The full RTL at its final size, its testbench and reference model, constraints by mode, and the
layout flow to GDS are in place, and one whole sign-off run has been made in both modes (r05).
Its misses are listed in `signoff/pending`, so the block is **not signed off**.

RTL freeze is declared at commit `62b121d`. After it, an RTL change needs a reason from a report,
a review or a failing test. The outline at freeze, from the floorplan script at 52% starting
utilization and a 1.6:1 aspect, is a core of 252.882 x 158.220 um (40,011.0 um2) and a die of
257.202 x 162.540 um (41,805.6 um2).

| Target | Limit | Measured | Commit, run |
| --- | --- | --- | --- |
| Setup at SS, 5% OCV, 27 ps uncertainty | 889 ps, slack >= 0 at sign-off | +35.1 ps WNS, routed and extracted | r06 |
| Hold at SS and FF | slack >= 0 | +10.2 ps at FF, every mode and corner | r06 |
| Samples a cycle, sustained | >= 2.0 | 2.0 | `6156203`, r02 |
| Segment latency, first bank read to last LLR combined | <= 544 cycles | 530 | `6156203`, r02 |
| Pilot end to first corrected data symbol | <= 28 cycles | 19 | `6156203`, r02 |
| Placed cells | about 50,000 | 67,928 (see r01) | `58cd240`, r03 |
| Starting utilization, aspect | 52%, about 1.6:1 | 52.0%, 1.600:1 (core 252.3 x 157.7 um) | `58cd240`, r03 |
| SLVT share | <= 28% of cells | 5.8% | `58cd240`, r03 |
| Scan chains | 32, <= 500 flops each | 32, 183 to 346 flops | `58cd240`, r03 |
| Lane slices | every register on its site, order and pitch | 1,908 registers in 19 columns a lane, pitch 105.3 um, after placement | `da6cbd9`, r04 |
| Coverage of lines and branches | >= 90% | 100% with one exclusion (99.8% without) | `83304dc` |
| Clock insertion, skew | 350 / 420 ps, 80 ps | 235.4 / 217.0 ps, skew 51.9 ps at SS | r06 |
| Static IR drop | <= 3% a rail | not yet run by sign-off; the flow's own estimate reads about 10% | r06 |

The run records are in [runs/](runs/README.rst).

## Documents

- [Specification](doc/specification.rst): arithmetic, units, the cycle table, clocks and floorplan
- [Interface](doc/interface.rst): ports, formats, registers, resets and what you see at each
- [Integration notes](doc/integration.rst): clock, resets and test at the top level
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

It runs the reference model's self-check, checks that the committed bench cases equal the
generator's output, lints the RTL, runs `signoff run --only lock,design,bench,coverage,mutants`,
synthesizes, runs the layout flow through detailed placement, proves the placed netlist equal to
the RTL, runs `signoff run --early` on the placed DEF, and checks the placed design against the
floorplan, scan, slice, supply and SLVT rules. `.ci/run` calls it. It takes about 20 minutes.
The project's own checks, and how each was seen to fail, are listed in
[doc/checks.rst](doc/checks.rst).

Other targets: `make bench` runs the eleven bench runs in the two-state simulator, `make synth`,
`make place` and `make layout-image` run single stages, and `make cases` regenerates the bench
cases from the model. Stages are redone only when the content of their inputs changes. Build
results go to `build/`.

## Layout of the repository

| Folder | Content |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/files.f` lists them in order |
| `tb/` | the top-level testbench, and simulation models of the memories and the clock gate |
| `model/` | the bit-exact reference model and its self-check |
| `tests/` | the case generator and the cases it writes |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | layout flow settings and scripts: floorplan, macros, pins, grid, scan, slices |
| `scripts/` | lint and the project's own checks |
| `signoff/` | the sign-off configuration and the specification's locked limits |
| `tools/` | the synthesis script, the make includes and the scripts that call the EDA tools |
| `runs/` | the table of runs and a record of each run that decided something |
