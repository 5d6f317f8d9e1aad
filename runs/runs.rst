Runs
====

One row for each run that decided something. Slack figures are at SS in mode
func unless noted; a dash means the stage did not produce the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - s1
     - lane
     - synthesis, FLAG_CANDIDATES 2, 4, 6
     - -61, -66, -91 (estimate)
     - -
     - -
     - -
     - -
     - 6,405 / 6,626 / 6,890 cells
     - `s1 <s1_flag_candidates.rst>`_
   * - p1
     - lane
     - detailed placement, ideal clocks
     - +45.4
     - 0
     - not run (ideal clocks)
     - -
     - -
     - 7,117 cells (64.1%)
     - `p1 <p1_lane_placement.rst>`_
   * - p2
     - top
     - detailed placement, ideal clocks
     - +135.5
     - 0
     - not run (ideal clocks)
     - -
     - -
     - 106,456 with lanes and SRAMs (84.5%)
     - `p2 <p2_top_placement.rst>`_
   * - u1
     - lane
     - unit simulations
     - -
     - -
     - -
     - -
     - -
     - -
     - `u1 <u1_latency_budget.rst>`_
   * - m1
     - model
     - reference model cases
     - -
     - -
     - -
     - -
     - -
     - -
     - `m1 <m1_decoder_rule.rst>`_
   * - u2
     - lane
     - transmit latency sweep
     - -
     - -
     - -
     - -
     - -
     - -
     - `u2 <u2_tx_latency_sweep.rst>`_
   * - r1
     - lane
     - routed, GDS; sign-off slack, electrical, clocks
     - +21.8
     - 0
     - +7.0 at FF
     - 0
     - 0 (router)
     - 7,487 cells (67.6%)
     - `r1 <r1_lane_routed.rst>`_
   * - w1
     - lane
     - whole sign-off on the routed lane
     - +21.8
     - 0
     - +7.0 at FF
     - 0
     - 0 judged
     - 7,487 cells (67.6%)
     - `w1 <w1_lane_whole_signoff.rst>`_
   * - r2
     - top
     - routed first pass, GDS merged
     - +18.4
     - 0
     - -131.6 at FF
     - 0
     - 6,929 (router)
     - -
     - `r2 <r2_top_first_route.rst>`_
   * - w2
     - lane
     - rebuilt from the final constraints; whole sign-off OPEN on record only, then SIGNOFF PASS with --record
     - +24.3
     - 0
     - +7.1 at FF
     - 0
     - 0
     - 7,441 (67.5%)
     - `w2 <w2_lane_whole_signoff.rst>`_
   * - r3
     - top
     - routed with the planned clock structure, GDS merged
     - +66.9 (flow)
     - 0
     - +11.5 at FF (flow)
     - 0
     - 0 (router)
     - 1,788 of standard cells, 322 hold buffers
     - `r3 <r3_top_routed.rst>`_
   * - c1
     - both
     - own checks on the routed design: flat timing, targets, offsets, scan shift
     - +23.2 (flat, func)
     - 0
     - +7.1 at FF (flat)
     - -
     - -
     - -
     - `c1 <c1_own_checks.rst>`_
   * - w3
     - top
     - whole sign-off of the routed top: FAIL on ir and sdc, electrical open
     - +130.2
     - 0
     - +7.4 at FF
     - 0
     - 0
     - 126,013 die, 1,792 of standard cells
     - `w3 <w3_top_whole_signoff.rst>`_
   * - v1
     - lane
     - RTL after the freeze: PRBS31 line filler and FIFO fill trim; lane sweep and synthesis
     - 0 (estimate)
     - -
     - -
     - -
     - -
     - 6,134 (38,572 cells)
     - `v1 <v1_filler_and_fifo_trim.rst>`_
   * - f1
     - top
     - floorplan of upright SRAM groups; own drop analysis of six grid trials
     - -
     - -
     - -
     - -
     - -
     - 1.65% VDD, 1.37% VSS (own analysis)
     - `f1 <f1_top_grid_at_floorplan.rst>`_
   * - w4
     - lane
     - rebuilt on the upright SRAM floorplan from the second freeze; whole sign-off PASS with --record
     - +29.6
     - 0
     - +6.6 at FF
     - 0
     - 0
     - 7,578 (67.0%)
     - `w4 <w4_lane_whole_signoff.rst>`_
   * - r4
     - top
     - upright SRAM floorplan, placement to routing in eleven runs, ECO, GDS merged
     - +11.3 (flow)
     - 0
     - +16.2 at global route (flow)
     - handed to detailed routing
     - 36 (router)
     - 135,166 die, 2,794 of standard cells, 795 hold buffers
     - `r4 <r4_top_upright_route.rst>`_
   * - c2
     - both
     - own checks on the upright floorplan: flat timing, targets, offsets, scan shift
     - +28.2 (flat, func)
     - 0
     - +8.2 at FF (flat)
     - -
     - -
     - -
     - `c2 <c2_own_checks.rst>`_
   * - w5
     - top
     - whole sign-off on the upright floorplan: FAIL on lvs and electrical, routing and ir open
     - +97.7
     - 0
     - +10.8 at FF
     - -
     - 34 (router), 0 DRC
     - 135,166 die, 2,794 of standard cells
     - `w5 <w5_top_whole_signoff.rst>`_
   * - r5
     - top
     - routed, five runs on the pins beside the straps, the die's edge and slew
     - +20.5 (flow)
     - 0
     - +9.9 at FF (flow)
     - -
     - 0 (router, run e)
     - 135,202 die
     - `r5 <r5_top_edge_pins.rst>`_
   * - w6
     - both
     - make signoff from an empty folder (lane record miss), then both whole runs with --record: lane PASS, top OPEN on ir
     - lane +33.2, top +79.9
     - 0
     - lane +7.7, top +14.7 at FF
     - -
     - 0 (router), 0 DRC
     - 135,202 die
     - `w6 <w6_whole_signoff.rst>`_
   * - w7
     - both
     - make signoff from a clean checkout: 17 of 17 steps passed; lane PASS, top OPEN on ir ('tool:')
     - lane +33.2, top +79.9
     - 0
     - lane +7.7, top +14.7 at FF
     - -
     - 0 (router), 0 DRC
     - 135,202 die
     - `w7 <w7_make_signoff.rst>`_
   * - v2
     - both
     - hand-off views from the routed databases, own views check and committed LEF and Liberty; views-qa passed, rebuilt 4 of 4 on each level
     - -
     - -
     - -
     - -
     - -
     - -
     - `v2 <v2_views.rst>`_
   * - o1
     - top
     - routed with the SRAM clock offset ECO stage; slack, clocks and electrical sign-off checks passed
     - +79.1
     - 0
     - +14.7 at FF
     - -
     - 0 (router)
     - 135,202 die
     - `o1 <o1_sram_offsets.rst>`_
   * - b1
     - top
     - floorplan to GDS twice with band-aligned bumps; sign-off ir alone: 1.88% VDD, 1.83% VSS, pass
     - +16.4 (flow)
     - 0
     - +8.3 at FF (flow)
     - -
     - 0 (router)
     - 135,202 die
     - `b1 <b1_band_bumps.rst>`_
   * - l1
     - top
     - RTL bench, latency of every lane and direction: worst 13.27 TX, 16.96 RX beyond the branch delay
     - -
     - -
     - -
     - -
     - -
     - -
     - `l1 <l1_latencies.rst>`_
   * - t1
     - both
     - bench and mutants, default draw and seed 7: top 100% / 95% and 86.7% / 65% (control below the bar); lane 93.3% / 100% both, own bench alone 86.7% and 90.0%
     - -
     - -
     - -
     - -
     - -
     - -
     - `t1 <t1_mutant_tests.rst>`_
   * - t2
     - both
     - bench time and lane mutant 22: simulated time 27.1 to 26.2 us; lane 22 proved unable to reach an output; top 96.7% / 95% and lane 93.3% / 100% on the side-by-side bench
     - -
     - -
     - -
     - -
     - -
     - -
     - `t2 <t2_bench.rst>`_
   * - w8
     - both
     - release 1.0: make signoff from a clean checkout of 0d6249c, 19 of 19 steps; SIGNOFF PASS on both levels, also with --release
     - lane +33.2, top +85.0
     - 0
     - lane +7.7, top +0.8 at FF
     - -
     - 0 (router, deck)
     - 135,202 die
     - `w8 <w8_release_1_0.rst>`_
   * - t3
     - top
     - bench and mutants, seed 7 before and after three new tests, and the default draw: seed 7 90.0% / 70% before, 93.3% / 80% after; default 100% / 95% with 92 left, as in w8
     - -
     - -
     - -
     - -
     - -
     - -
     - `t3 <t3_seed7_mutants.rst>`_
   * - e2
     - top
     - ECO 1 bench: LOCK_LOST model at every read of 0x018; bench 35.2 s (1.3% more simulated time); mutants 96.7% / 95%, survivor 18 answered, 92 a listed miss
     - -
     - -
     - -
     - -
     - -
     - -
     - `e2 <e2_eco_bench.rst>`_
   * - t4
     - top
     - bench speed: the bench's own functions from 10.2% to 5.5% of the samples of restarts, 4.6% fewer instructions over the five runs with identical logs; mutants as in t3 (default 100% / 95%, seed 7 93.3% / 80%); sign-off's bench check 26.9 to 39.9 s on the shared machine, 30 s on a loaded one not reached
     - -
     - -
     - -
     - -
     - -
     - -
     - `t4 <t4_bench_speed.rst>`_
   * - e1
     - top
     - ECO 1 on release 1.0's routed top: 164 cells added, none moved, removed or resized; 1,788 nets rerouted; hold at FF +0.8 to +9.3 ps; clk_cfg skew 45.9 to 57.4 ps
     - +85.0 (ECO paths +133.3)
     - 0
     - +9.3 at FF
     - -
     - 0 (router, deck)
     - 2,543.1 cells (2,519.8 in 1.0)
     - `e1 <e1_eco1_layout.rst>`_
   * - w9
     - all
     - release 1.1: make signoff from a clean checkout of cb438e1 with ECO 1; SIGNOFF PASS on ifec_lane, ifec_top and ifec_top_eco1, also with --release
     - lane +33.2, top +85.0, ECO top +85.0
     - 0
     - lane +7.7, top +0.8, ECO top +9.3 at FF
     - -
     - 0 (router, deck)
     - 135,202 die
     - `w9 <w9_release_1_1.rst>`_
   * - l2
     - lane, top bench
     - two lane faults of release 1.1 caught by new restarts in the top bench and repaired: a short receive lock's words at the next lock, and a transmit lock matched in the idle cycle; failing on 1.1's RTL, passing on the repair
     - -
     - -
     - -
     - -
     - -
     - -
     - `l2 <l2_lane_repair.rst>`_
   * - w10
     - all
     - release 1.2: make signoff from a clean checkout of fa8b825, both levels laid out again with the repaired lane and LOCK_LOST in the RTL; SIGNOFF PASS on ifec_lane and ifec_top, also with --release
     - lane +31.2, top +81.9, flat +30.3
     - 0
     - lane +7.1, top +16.6, flat +7.7 at FF
     - -
     - 0 (router, deck)
     - 135,202 die
     - `w10 <w10_release_1_2.rst>`_
