Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and got only the requirements and the plan. Each worked concrete cases through
it and reported only faults that could be shown with a failing case. A second
reading of the plan added case S1. The table keeps each finding, the fix now in
the specification, and the test or run that covers it. A test marked "planned"
is named here and lands with the first full pass; it has not run yet.

.. list-table::
   :header-rows: 1
   :widths: 5 9 40 30 16

   * - Id
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - R1
     - serious
     - One flagged PAM4 symbol one level off gives one bit error in each of two
       adjacent decoded symbols (bits 95 and 97). A retry that flips bit 94 can
       name an unflagged valid position (77); accepting it corrects the wrong
       bits and counts four errors as corrected.
     - All candidates are tried in parallel and a retry is accepted only when
       it names a flagged bit other than the flipped one. The parity-check
       matrix and bit order are fixed in the specification.
     - bench run ``test=scenarios`` (lane 1 runs the ``decoder`` case, lane 3
       the R1 pair and every adjacent flagged pair); model self-test
   * - R2
     - serious
     - A Gray-pointer FIFO written 34 of 36 cycles and read every cycle of the
       other clock needs up to 5.2 cycles from write to read, plus one of start
       delay. With 4.5 budgeted, receive lands at 18.2 to 19.3 cycles or
       underflows.
     - Each FIFO is budgeted at 6.5 cycles. The TX FIFO entries are the host RX
       port registers and the symbol shift shares the read stage; the RX
       deinterleaver writes straight into the FIFO entries, whose read register
       is the host TX port register. Start fill and margin are specified.
     - bench run ``test=workload`` (a clock phase per lane, worst latency
       printed) and ``test=scenarios`` (lanes 0 and 1 at +100 and -100 ppm)
   * - R3
     - serious
     - Synchronous resets behind clock gates: with no load condition during
       reset, gated banks keep their power-up state, and addresses and Gray
       counts stay unknown.
     - Every clock-gate wrapper opens while its domain's reset is asserted.
     - four-state run after each reset (planned); gate-level runs from random
       starts in sign-off (planned)
   * - R4
     - serious
     - In shift, one in-phase test clock turns each crossing into a same-clock
       path, and the scan flop's D hold arc fails by the tree difference on
       about 200 bits per lane.
     - The shift constraints keep one clock per port and the func crossing
       exceptions, because D is ignored while scan_en is 1.
     - sign-off in mode shift at both levels and flat timing in shift at FF
       (planned)
   * - R5
     - serious
     - scan_en held at 1 in shift makes every ICG pass no edge, so shift is
       untimed; held at 0 in func too, it breaks the rule that an inserted
       enable keeps no single value in every mode.
     - scan_en is free in shift with an input delay, and held at 0 only in
       func.
     - sign-off in mode shift at both levels (planned); early sign-off in CI
   * - R6
     - serious
     - Thirds of the channel cannot hold a direction's three SRAMs (95.2 um)
       once the lane is narrower than about 286 um.
     - The six SRAMs form one run from the west end of the channel, at least
       40 um stay free at the east end, and the outline is solved again from
       the first synthesis.
     - floorplan check script in CI
   * - R7
     - serious
     - Bumps alternating on a 50 um array give each rail one bump per
       5,000 um2, about 2.1% of drop against the top's 2% share.
     - VDD and VSS bumps in pairs on a 50 um grid, M8 and M9 sized to that
       pitch, and an IR run on the floorplan before the grid is fixed.
     - first top IR run at floorplan, then sign-off's ir at the top (planned)
   * - R8
     - minor
     - Gray pointers bounded by one destination period while the source steps
       faster can be sampled two steps apart.
     - Every Gray bit, pointers and event counts, is bounded at 700 ps.
     - sign-off's sdc and constrained checks (early sign-off in CI)
   * - R9
     - minor
     - The clk_lrx branch to the RX SRAMs crosses most of the die, so the SRAM
       offset depends on two long, unlike trees.
     - clk_lrx runs on a buffered line to a common buffer at the RX SRAMs that
       drives the lane pin and the SRAMs; clk_core likewise at the TX SRAMs.
     - offset table and insertion delay scripts (planned)
   * - R10
     - minor
     - A clk_cfg reset alone clears the previous samples, so the first sample
       adds up to 15 false events per counter, and resets the lane enables.
     - After a clk_cfg reset the previous samples load the first synchronized
       value without counting; the enables reset to 1.
     - bench run ``test=scenarios`` (rst_cfg_n alone on lane 7 and rst_lrx_n
       alone on lane 5 in mid-traffic, counters checked exactly)
   * - R11
     - minor
     - A macro model that returns X on a same-entry read and write is not
       caught by two-state simulation.
     - The model flags it with ``$error`` and returns X.
     - planted fault ``tests/faults/sram_collision.patch`` in the top's
       sign-off configuration; its faults check passes (the bench fails on it)
   * - R12
     - minor
     - A reset pulse shorter than a clk_cfg period can reach the lane and miss
       the top; a reset with its clock stopped does nothing.
     - Resets are held at least 16 ns with clocks running, as the interface
       states.
     - bench run ``test=scenarios``: every reset is held for the minimum
       16 ns
   * - R13
     - minor
     - The size rule always picks 2 candidates, since the lane estimate is
       38,000 to 46,000 cells over the range.
     - No change: the requirements accept 2 to 6 and ask for the nearest size.
       Corrected and uncorrectable counts are reported at the chosen setting.
     - synthesis counts at 2, 4 and 6 in runs/
   * - S1
     - serious
     - With 8 entries, a word waits up to 6.2 read cycles and the writer's
       copy of the read pointer is two write cycles plus up to 0.7 ns old, so
       the writer sees nine words where about six are stored and flags a false
       overflow, which flushes live traffic. Phase wander of 0.25 ns triggers
       it even with no pointer delay.
     - Both FIFOs have 12 entries with a 24-state cyclic Gray pointer.
     - bench runs ``test=workload`` and ``test=scenarios`` (no false FIFO error
       at eight phases and at both ppm extremes). The 700 ps pointer delay and
       slow drift were simulated only in a unit test that is not part of the
       repository
   * - S2
     - serious
     - The reference model showed that the single-bit step takes most flagged
       two-bit errors before any retry: errors at bits 95 and 97 name the
       valid bit 47, and 208 of the 284 one-level pairs of adjacent flagged
       symbols were flipped at a third bit and counted as corrected. In the
       workload case 137 of 216 corrected codewords were wrong.
     - A named bit is corrected alone only when it is flagged or nothing in
       the codeword is flagged; otherwise the flagged retries run. All 284
       pairs are then corrected exactly.
     - model self-test; bench run ``test=scenarios`` (lanes 1 and 3)
   * - S3
     - serious
     - The kit's 64x64 register file draws its signal pins as 24 nm squares
       of M4 on a 96 nm pitch. Turned R90, as the floorplan places it, the
       pins lie along M4, and the minimum-area patch of each pin runs into
       the next: 6,929 router violations at the sixteen 64x64 macros (r2).
     - The top places the macro from a run-time copy of its view with the
       signal pins drawn on M5, where the lane's wires arrive. The macro has
       no layout, so nothing drawn changes, but a real memory for this slot
       must offer pins reachable from M5. Listed for integration.
     - router DRC 0 and sign-off routing at the top (r3, w3)
