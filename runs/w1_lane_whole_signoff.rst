w1: first whole sign-off run of the routed lane
===============================================

`signoff run signoff/ifec_lane.toml` on the routed lane of r1, with the
lane-level bench as an extra bench. The run was still in its clock, constraint
and exception checks when this record was written; the lines below are those
it had finished.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, bench, electrical, slack, mutants
     - pass (slack as in r1: +21.8 ps setup at SS, +7.0 ps hold at FF)
   * - placement, grid, routing, antenna, structure, equiv, rtl, parasitics,
       corners, lvs, drc, power, ir
     - pass (ir: worst static drop 3.9 mV, 0.56%, with ideal supplies on the
       lane's M6 pins; drc: 19,291 markers in 10 rules that stock blocks also
       break, not judged)
   * - coverage
     - pass: lines 99.4%, branches 99.1% by the design's own bench alone
   * - crossings
     - fail: 181,770 crossings without an entry in mode func, the four resets in
       mode shift
   * - gatesim
     - fail: every run fails at 1.4 ns from a random start

Causes:

* crossings: the configuration lists only the resets and enables. The FIFO
  pointer and ready synchronizers and the FIFO entries need their entries
  (synchroniser, and qualified for the entries). The scan_out ports are timed
  on clk_core in both modes, so every chain of another domain crosses to a
  port; they should be timed on their own chain's clock. The reset entry
  names mode func only, and mode shift needs one of its own.
* gatesim: the top-level bench's lane agent judges ltx_data from the first
  clock edge. From a random start the line word is random until the core reset
  has acted, so the bench fails at 1.4 ns on the synthesized and the final
  netlist alike. The lane-level bench already waits for its reset; the top
  bench needs the same.

The mutant figure at a release counts the design's own bench alone, which
catches 80% (24 of 30) on the lane; with the lane-level bench it is 27 of 30.
