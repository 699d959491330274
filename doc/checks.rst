Project checks
==============

The sign-off command judges the block. The checks below cover what it does not measure, and
each was seen to fail once on a bad input before it was trusted. A check that cannot run (a
missing tool, file or report) fails as well.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Check
     - What it holds
     - Seen to fail on
   * - ``model/test_brd_model.py``
     - The reference model's arithmetic, pairing and combining, against hand-worked values
     - 25 copies of the model, each with one deliberate error; every copy failed
   * - ``make cases-check``
     - The committed bench cases equal the generator's output
     - A copy of the cases with one changed line
   * - ``scripts/lint.sh``
     - The RTL lints without errors at one, two and three lanes
     - A syntax error, a missing source, and a missing linter
   * - ``make equivalence``
     - The placed netlist equals the RTL, with ``scan_en`` held at 0
     - A netlist copy with one XOR2 changed to XNOR2
   * - ``scripts/check_floorplan.tcl``
     - Utilization, keep-outs, macro orientation and grid, pin edges, routing layers, scan
       chains, and the lane slices' sites, order and pitch
     - A DEF with a bank mirrored and a scan pin moved; a DEF with one slice register moved;
       a slice definition with two columns swapped
   * - ``scripts/check_supply.tcl``
     - Every instance supply pin is on a supply net, and the nets have grid shapes and pins
     - A DEF with a bank's VDD pin taken off its net; its first real run also found 1,368 open
       pins on the scan buffers
   * - ``scripts/slvt_share.tcl``
     - SLVT cells are at most 28% of the standard cells
     - A limit of 0, and a netlist with 30.5% SLVT
   * - The testbench
     - Every output beat, counter and state entry against the model, protocol rules and the
       latency monitors
     - Corrupted expected beats, counters and entries, and RTL copies with single faults
