w3: first whole sign-off of the top
===================================

`signoff run signoff/ifec_top.toml` ran whole on the routed top of r3 (run 21)
with the lane views of w2, in modes func and shift (out folder
build/signoff/ifec_top, commit abb4b48 with the pending list as it stood at
the start, about 100 minutes on 8 threads, drc alone 95 of them).

Verdict: **SIGNOFF FAIL ifec_top: 26 passed; failed: ir, sdc; open:
electrical, levels, record; not applicable: frozen, antenna, rebuilt**.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, structure, equiv, rtl, crossings, placement, macros,
       grid, routing, parasitics, corners, clocks, constrained, exceptions, lvs
     - pass
   * - slack (func and shift, SS, TT and FF, 36 items)
     - pass: setup at SS +130.2 ps in func and +258.3 ps in shift, TNS 0;
       hold at FF +7.4 ps and at SS +35.4 ps in both modes. The lanes are
       timed by their views, the SRAM paths by the register files'
       typical-only views (estimates)
   * - bench, gatesim, coverage, mutants
     - pass: the top bench on the top's synthesized and final netlists from
       three random starts and all ones; lines 99.2%, branches 99.0%; mutants
       with three survivors of 30 (listed in the report)
   * - power
     - pass: 610.5 mW at TT on the workload; each lane counts the 27.15 mW of
       its own run, and each register file its Liberty power (6.2 mW) plus
       the 2.0 or 1.4 mW of the limits
   * - ir
     - fail: 44.9% on VDD (315 mV) and 39.3% on VSS (275 mV) against 2%
   * - electrical
     - open: 16 pins over the slew limit at SS, the eight lanes' scan_out[0]
       and the buffers they drive, 0.327 ns against 0.32 ns
   * - sdc
     - fail in mode shift: 49 inputs and 1,648 outputs timed on clk_core sit
       82 ps from sign-off's mean clock arrival at SS
   * - antenna
     - not applicable: the kit has no antenna rules
   * - drc
     - pass: no violation beyond the classes that stock blocks also break
   * - levels
     - open: it read a copy of the lane's first run (OPEN) kept beside the
       passing one; the configuration now names the lane's run, and levels
       passes on it
   * - record
     - open: runs/signoff.csv has no row for the top yet
   * - goals, faults
     - pass: the bench figures meet their targets, and the planted SRAM
       collision fails the bench

Causes and next steps:

* ir: sign-off counts 610.5 mW, of which 384 mW are the 48 register files at
  their Liberty power plus the limits' figure, where the specification assumes
  2.0 and 1.4 mW each. Even so, the worst node is lane 7's connection point, and VDD falls from 0.65 V
  in the north strip to 0.39 V in lane 7, so the grid carries the lanes'
  current from north to south rather than down from the bumps. An analysis of
  our own with OpenROAD's grid analysis, run outside the repository on the
  same grid and sources, read 7.4%, and showed each bump feeding its M9 strap
  15 to 30 um from the nearest M8 strap. The cause of the larger figure in
  sign-off is not yet found. The top's grid and its joints to the lanes' M6
  pins are the next work.
* sdc: the shift constraints time the clk_core ports against the lanes'
  register arrival from the func table, which sign-off reads 82 ps apart in
  shift. The shift constraints need their own figure.
* electrical: the lane's view gives scan_out[0] 285 ps of transition at no
  load, from 39.5 fF of the lane's own wire behind the pin. A buffer at the end
  of chain 0 next to its pin inside the lane is the fix, with a new lane run.
* The first attempt at this run stopped in the C++ build of the bench, where
  Verilator's split of the generated functions left a fork's join counter
  undeclared (__Vfork_93__sync, from the AXI agent). The agent now runs each
  channel in a process of its own (commit abb4b48), and gatesim and power
  build and pass.
