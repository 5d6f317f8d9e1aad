w5: whole sign-off of the top on the upright SRAM floorplan
==========================================================

The routed top of r4 (run k, after its ECO stage, at commit 244b1e1 with the
ECO's net renaming of 5cc6a77 applied to the same layout), with the lanes of
w4, ran whole: ``signoff run signoff/ifec_top.toml -j 8 --record`` (out folder
build/signoff/ifec_top, started 23:34, about 87 minutes on 8 threads, most of them in DRC).
A first start at 23:27 stopped in its structure check: a tie net left on the
name of the port scan_out[192] read as a second driver of that port; the ECO
stage now renames such nets, and the run was started again.

Verdict: **SIGNOFF FAIL ifec_top (not signed off): 26 passed; failed: lvs,
electrical, record; open: routing, ir; not applicable: frozen, antenna,
rebuilt**. The record check failed only on the pending row that had kept it
open (the run wrote the top's 17 figures to runs/signoff.csv); that row is
gone.

.. list-table::
   :header-rows: 1

   * - Check
     - w3 (last floorplan)
     - w5
   * - setup and hold, both modes, SS, TT and FF
     - pass (+130.2 ps setup at SS, +7.4 ps hold at FF)
     - pass: setup +97.7 ps func and +248.4 ps shift at SS, TNS 0; hold
       +10.8 ps at FF, +35.0 ps at SS (both modes)
   * - port constraints (sdc), both modes
     - fail in shift (82 ps)
     - pass (45 of 45 items)
   * - electrical (slew, capacitance)
     - open (scan_out[0] 0.327 ns)
     - fail: one input at 0.459 ns at SS against 0.32 ns
   * - routing
     - pass (0 faults)
     - open: 34 faults at the lanes' north-edge pins
   * - LVS
     - pass
     - fail: two shorts at the north-edge scan pins of lanes 1 and 5
   * - static IR drop
     - fail: 44.9% VDD, 39.3% VSS
     - open: 2.41% VDD (16.8 mV), 2.42% VSS (17.0 mV), limit 2%
   * - power at TT
     - 610.5 mW
     - 556.1 mW (537.1 mW of it in the eight lanes and the 48 register files)
   * - DRC beyond the stock classes
     - 0
     - 0 (282 windows of 1,408)
   * - bench, gate-level, coverage, mutants, equivalence, crossings
     - pass
     - pass

Lines from the report:

    PASS  slack        36 of 36 items passed
    PASS  sdc          45 of 45 items passed
    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 1 pins over; worst rebuffer8045/A 0.4589 ns (at most 0.32)
    OPEN  routing      4 of 7 items passed
            fail rules/Metal_Spacing/M5: 7 ...: VSS and _03186_ at 200.040 264.781 um, ...
    OPEN  ir           0 of 2 items passed
            fail drop/VDD: 2.4061 % (at most 2), 16.8 mV at u_lane7_rx_mem126.g_128x64.u_macro (300.76, 16.944)
            fail drop/VSS: 2.4251 % (at most 2), 17 mV at u_lane7 (155.007, 22.653)
    FAIL  lvs          6 of 7 items passed
            fail shorts: 2 shorts: lane_scan_net24021 to lane_scan_net24026 to net24573 to net25548, ...
    PASS  drc          3 of 3 items passed
            note: 416216 markers lie in 14 rules that stock blocks break too, and are not judged
    SIGNOFF FAIL ifec_top (not signed off): 26 passed; failed: lvs, electrical, record; open: routing, ir

Causes and next steps, each in signoff/pending:

* Routing and LVS. Every fault lies at a lane's north-edge pin under the end of
  one of the top's M5 VSS straps. The top's M5 straps stand 0.3 um west of the
  lanes' own, which the lanes' pins keep clear of; in line with them the pins
  were clean in a trial (r4, run l), which then left other faults over the RX
  groups.
* Electrical. One 56 um net in the north-east corner, which the router took
  round the crowded channel: the ECO stage's faster driver gave 0.416 ns in a
  trial, and a larger one found no room.
* IR. The map now repeats band by band. The worst nodes are the lanes' joining
  nodes (12.7 to 17.0 mV), where the analysis draws each hardened lane's whole
  current at a few points at its middle, and, on VDD, the port buffers and the
  outer RX SRAM at the die's south-east corner (16.3 and 16.8 mV), some 45 um
  from the nearest VDD bump. The VSS drop beyond 2% is the lanes' nodes alone
  (the worst cell of the top reads 11.9 mV, 1.7%).
