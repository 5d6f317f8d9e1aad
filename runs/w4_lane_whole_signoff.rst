w4: whole sign-off of the lane on the upright SRAM floorplan
===========================================================

The lane was synthesized from the RTL of the second freeze (df249a1: PRBS31
filler and FIFO fill trim) and built by the lane flow with the new outline and
pins (commit 5ddceb3: the TX SRAM ports on the west edge, the RX SRAM ports on
the east edge, each chain's scan_out buffer beside its pin). Synthesis counted
38,572 cells (6,134 um2), and the flow solved a lane of 234.8 x 49.7 um with a
core of 233.8 x 48.6 um at 54.0%. ``signoff run signoff/ifec_lane.toml -j 4
--record`` then ran whole on it (out folder build/signoff/ifec_lane, started
21:06 at commit 3fe739a, about 100 minutes on 4 threads beside the top's
runs).

The first start of that run, at 20:51, failed in its rtl check: the design
files did not list the new unit rtl/tx_filler.sv, so the sign-off's reading of
the RTL stopped (``make designs`` writes them; commit 3fe739a).

Verdict: **SIGNOFF PASS ifec_lane: 27 passed; not applicable: frozen, macros,
antenna, rebuilt, levels, faults, record**. The run wrote the lane's figures
to runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - Figure
     - w2 (first freeze)
     - w4
   * - setup at SS, func / shift
     - +24.3 ps / +55.4 ps
     - +29.6 ps / +94.8 ps
   * - hold at FF, both modes
     - +7.1 ps
     - +6.6 ps
   * - hold at SS
     - +23.4 ps
     - +27.3 ps
   * - router violations, DRC beyond the stock classes
     - 0, 0
     - 0, 0
   * - static IR drop
     - 0.65%
     - 0.60% (4.2 mV)
   * - power at TT on the workload
     - 27.2 mW
     - 29.7 mW
   * - coverage, lines / branches
     - 100% / 100%
     - 100% / 100%
   * - mutants caught, all / control
     - 90% / 100%
     - 93.3% / 100%
   * - cells placed, utilization routed
     - 7,441 um2, 67.5%
     - 45,159 cells, 7,578 um2, 67.0%
   * - clock skew, port skew
     - -
     - 15.2 ps, 8.7 ps

Lines from the report:

    PASS  slack        30 of 30 items passed
    PASS  electrical   13 of 13 items passed
    PASS  ir           2 of 2 items passed
            note: static, with ideal supplies: VDD over its 9 pin shapes on M6; VSS over its 9 pin shapes on M6
    PASS  drc          3 of 3 items passed
            note: 19636 markers lie in 10 rules that stock blocks break too, and are not judged
    SIGNOFF PASS ifec_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The two surviving mutants (a clock-gate enable of bch_decoder1 held at 1, and
bit 3 of a flag shift in rx_gearbox held at 0) look unreachable; the command's
proof of each timed out, so they stay listed as survivors.
