w2: whole sign-off of the rebuilt lane
======================================

The lane was rebuilt from its final constraints (commit 8ea11f7): each scan_in
and scan_out is timed on the clock of its own chain in both modes, and the
flow's hold repair times each scan_in the same way. Synthesis gave a netlist
byte for byte equal to r1's, and the lane flow took 4 min 41 s on 4 threads.
`signoff run signoff/ifec_lane.toml` then ran whole on it (out folder
build/signoff/ifec_lane, started 15:15, about 75 minutes on 4 threads).

Verdict: SIGNOFF OPEN. All 27 checks that judge the design pass; the record
check was open because runs/signoff.csv had no row yet.

A second whole run on the same layout (started 16:43, about 80 minutes on 4
threads, commit abb4b48, whose bench agent no longer forks inside its access
tasks) was made with ``--record``. It wrote the lane's 17 main figures to
runs/signoff.csv and ended **SIGNOFF PASS ifec_lane: 27 passed; not
applicable: frozen, macros, antenna, rebuilt, levels, faults, record**. Its
figures equal those below.

.. list-table::
   :header-rows: 1

   * - Figure
     - w1 (r1 layout)
     - w2
   * - setup at SS, func / shift
     - +21.8 ps / -
     - +24.3 ps / +55.4 ps
   * - hold at FF, both modes
     - +7.0 ps
     - +7.1 ps
   * - hold at SS
     - +27.0 ps
     - +23.4 ps
   * - crossings without an entry
     - 181,770
     - 0 (181,758 listed)
   * - gate-level runs
     - fail at 1.4 ns from a random start
     - pass: synthesized and final netlists, three random starts and all ones
   * - coverage, lines / branches
     - 99.4% / 99.1%
     - 100% / 100% with two written exclusions
   * - mutants, all / control
     - 80% / -
     - 90% / 100%
   * - static IR drop
     - 0.56%
     - 0.65% (4.6 mV), limit 1%
   * - power at TT, workload
     - -
     - 27.2 mW
   * - cells, area, utilization
     - 37,324, 7,487 um2, 67.6%
     - 37,290 logic cells, 7,441 um2, 67.5%
   * - clock arrival at the registers, SS (mean)
     - -
     - clk_core 165 ps, clk_hrx 156, clk_lrx 182, clk_htx 166; skew 17 ps

What changed since w1:

* crossings: synchroniser entries for the FIFO Gray pointers and ready flags
  (28 bits), qualified entries for the FIFO entries that the other side reads
  (181,728 paths), and a reset entry of its own for mode shift. The scan ports
  were timed on clk_core in both modes, so every chain of another domain
  crossed to its port; they now follow their chain's clock.
* gatesim: the bench judges each output from the edge after its domain's reset
  acts, and every bench variable starts defined. The two gearbox assertions in
  the RTL wait for the first reset (commit e70391a; synthesis unchanged).
* The sdc, constrained, exceptions and clocks checks take about an hour here,
  most of it in the exception audit, which runs single-threaded.

Not judged in this run: the lane's scan_out[0] transition as the top sees it
through the lane's timing view (0.327 ns against 0.32 ns, see w3). The lane's
own electrical check passes with the specification's 10 fF load.
