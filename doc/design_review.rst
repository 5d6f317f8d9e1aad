Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and got only the requirements and the plan. Each worked concrete cases through
it and reported only faults that could be shown with a failing case. A second
reading of the plan added S1, and the project's own work S2 and S3. The plan
was then revised (upright SRAMs beside each lane, line filler, restart trim),
with S4 and S5 from that reading, and a reviewer who had no part in the
revision reported F1 to F6. The records of the first whole sign-off of both
levels (w6, w7) gave C1 to C4. The plan of ECO 1 had one review of its own,
by a reviewer who had no part in the change, which gave E1 to E3. Directed
tests of release 1.1 at the top's ports found L1 and L2 in the lane. The table
keeps each finding, the fix now in the specification, and the test or run that
covers it. A test marked "planned" is
named here and has not run yet.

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
       at eight phases and at both ppm extremes); FIFO unit test
       ``fifo-unit`` with 0 to 700 ps on each pointer bit and slow drift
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
     - Withdrawn with S4. The top had placed the macro from a run-time copy
       of its view with the pins on M5; the SRAMs now stand upright from the
       kit's own views, and no copy of a view is made.
     - floorplan check (settings must name the kit's views, self-test on a
       copied view)
   * - S4
     - serious
     - All 48 SRAMs were placed R90. In a FinFET process a macro's gates must
       run the same way as the standard cells', so a turned macro cannot be
       built, and its abstract passes DRC and LVS without showing it. Turned,
       the 64x64's M4 pins also lay along M4 and collided.
     - Every SRAM stands upright (R0, R180, MX or MY) from the kit's own
       views, in its lane's band: the TX group west of the lane, mirrored, and
       the RX group east of it, each pin edge facing the lane across 2.5 um.
       New outline, lane pins, clock trees and grid.
     - floorplan check (fails on a turned SRAM and on a copied or edited
       view, self-test in CI); top routed with all 48 SRAMs upright and no
       router fault (r4, r5); whole top sign-off with routing and LVS passed
       (w6)
   * - S5
     - serious
     - While transmit is not locked the line carried precoded zero codewords,
       which hold one PAM4 level. The far end's CDR sees no transitions and
       loses its clock; a bench that drives clk_lrx itself cannot see it.
     - PRBS31 filler enters the transmit gearbox whenever there is no locked
       host stream, encoded and precoded like data, with no marker. The switch
       cycles are specified and modelled.
     - lane bench run ``test=filler`` (filler after each reset, during the
       search, with ``tx_enable`` low and after a FIFO flush, against the
       model, no level held over 16 symbols; a lane receiving it keeps no
       lock and counts nothing); model self-test
   * - F1
     - serious
     - With the SRAM clock driver on the common buffer ahead of the lane's own
       tree, the SRAM pins arrive about 265 ps before the lane's registers,
       beyond the 150 ps limit, and read data (218 ps access) fails hold.
     - Each SRAM branch carries a delay chain for a stated 90 ps lead at SS,
       sized at the clock tree and again on the extracted top by an ECO stage
       (C1).
     - offset table script (w8: leads of 90.4 to 93.1 ps at SS, all 96 pins
       within 3.1 ps of the intent); flat timing hold at FF; sign-off hold of
       the top (w8: +0.8 ps at FF)
   * - F2
     - serious
     - The kit's Liberty charges each register file 6.2 mW from its clock pins
       whatever the workload, about 26 mA a group and rail in a 33 um square,
       where the requirements assume 2.0 and 1.4 mW.
     - M5 straps at 1 um over every SRAM, each stacked to every M8 strap of
       its rail above it (over a hundred stacks a rail and group), under a
       dense M8 and M9 mesh.
     - sign-off ir of the top (b1, w8: 1.88% on VDD and 1.83% on VSS with
       the register files at their Liberty power, against 2%); own drop
       analysis ``make ir-own`` (w8: 0.68% and 0.64% at the requirements'
       power)
   * - F3
     - serious
     - The drop fell steadily from the north strip to lane 7, so the analysis
       fed the die from one side whatever the bumps.
     - Each bump is modelled by points on the crossings of its rail's M9 and
       M8 straps under its pad; a point between crossings has no node to
       feed. The bump rows now repeat with the bands (C2).
     - own drop analysis at the floorplan (f1, b1); sign-off's drop at each
       lane from its voltage files (w8: 12.46 to 13.17 mV on VDD, 12.58 to
       12.82 mV on VSS)
   * - F4
     - serious
     - A reset of clk_htx alone, or an overflow, flushes the RX FIFO while the
       block lock upstream stays locked, so a trim tied to the lock search
       never runs and the fill can settle a word high.
     - Both FIFOs trim their fill in a fixed window after every start,
       whatever the lock state, with no extra register stage on the crossing.
     - FIFO unit test ``fifo-unit``; lane bench run ``test=restarts``
       (``rst_htx_n`` during a clk_htx step, ``rst_hrx_n`` during a clk_hrx
       step, against 18 and 16 cycles)
   * - F5
     - minor
     - A 30 um group left no room for pin escapes and clock drivers, and the
       quoted lane was 52% utilized, not 54%.
     - Groups of 32.58 um with a 2.5 um gap before each pin edge; the outline
       is solved again from the netlist at the new freeze.
     - floorplan check (utilization 54% at start, outline solved as placed)
   * - F6
     - minor
     - The gearbox pulls a word on only 34 of 36 cycles, so a filler that
       steps every cycle would skip bits and the model and RTL could differ.
     - The generator advances 200 bits on each filler word pulled, in the RTL
       and the model.
     - lane bench run ``test=filler`` against the model's filler
   * - C1
     - serious
     - The offset table's intended arrivals were measured from the global-route
       clock report of the same layout (77.5 and 85 ps), so the extracted leads
       of 66.3 to 75.9 ps passed, while against the stated 90 ps they were 14
       to 24 ps short, beyond the 15 ps allowed.
     - The intent is a design value, 90 ps at SS, derived in the specification
       from the write bus hold at FF and typed into the table. An ECO stage
       sizes each chain on the extracted top until every pin is within 5 ps.
     - offset table script against the typed intent, with a self-test on a
       pin 20 ps off (o1, w8)
   * - C2
     - serious
     - Bump rows on a 50 um pitch did not follow the 53.76 um band pitch, and
       the mesh started 10 and 12.5 um inside the die, so each band saw a
       different supply and lane 7 and the corners the weakest. Sign-off read
       2.05% and 2.89% at lane 7.
     - One bump row a band at the lanes' mid-height, mirrored about the
       middle of the stack, VDD and VSS alike to each lane and group, 56
       bumps a rail, and the M8 and M9 mesh out to the die's edges.
     - sign-off ir of the top and its lane table (b1, w8)
   * - C3
     - moderate
     - Eight mutants survived the top's bench and two the lane's, among them
       a stuck enable synchronizer, a stuck AXI write handshake and a stuck RX
       FIFO reader flag, so the bench did not check those behaviours; the
       lane's own bench alone caught 83.3%, under the release bar.
     - The interface description now gives each of these behaviours fully,
       and the top's bench checks them in every lane, with an access in the
       first cycle after each reset.
     - sign-off mutants at both levels with the default draw and one other
       seed (t1); with the default draw the top's own bench catches 100% and
       95%, the lane's 86.7% and 90.0% (w8, the same in w9 for both tops
       and in w10 for the repaired lane). Top mutant 92 and lane mutant 19
       are still misses. Lane mutant
       22 is proved unable to reach an output (t2) and still counts in
       sign-off. The top's seed-7 draw catches 93.3% and 80% after new tests,
       with 30 a reachable miss (t3); the lane's seed-7 survivors 18 and 25
       (t1) are misses
   * - C4
     - minor
     - The outline was solved again from each synthesis of the lane, so a
       change of the lane's constraints moved it by a site (54 nm in w6),
       while integration needs a fixed reservation.
     - The lane and die outlines are constants in the floorplan scripts; the
       lane flow reports the starting utilization and stops beyond half a
       point from 54%, and the top flow stops on another die.
     - lane and top floorplans (the stop seen on a lane 237 um wide and on a
       die 54 nm narrower)
   * - E1
     - medium
     - A W1C of ``LOCK_LOST`` that clears on any written 1, whatever WSTRB:
       a byte store of 0xFF meant for lane 5's TX bit, which an interconnect
       copies onto all byte lanes with WSTRB 0001, also clears lane 2's RX bit
       before software has read it.
     - A 1 clears a bit only where its byte strobe is set, as in
       ``FIFO_ERRORS``.
     - bench run ``test=resets``: W1C with each single strobe while bits of
       the other byte are set, 0xFFFFFFFF with one strobe among them, and the
       upper strobes clearing nothing (e2)
   * - E2
     - medium
     - The routed start has filler in every free site, so the ECO's cells
       overlap filler, and deleting that filler removes 1.0 instances.
     - The ECO stage takes out the filler only where its cells go and places
       filler again after routing. The frozen check leaves filler out of its
       comparison and fails an ``except`` entry that matches no change, so
       the ``[frozen]`` table names none, and says why.
     - the ECO configuration's frozen (placement 0 changes, no start cell
       moved or removed), placement and drc checks (e1, w9)
   * - E3
     - low
     - One added OR term a read-data flop leaves ``IDENT`` bit 0 set
       (0x1FEC0003), and a term that bypasses the synchronous reset loads a 1
       into a read-data flop in the first reset cycle, where the patched RTL
       loads 0.
     - The ECO rebuilds each touched flop's D logic to match the patched RTL:
       a mask of bit 0 at 0x000, every new term gated by the reset, masks at
       0x018 for the response flops. Equivalence is the judge.
     - the equivalence checker and sign-off's equiv of the ECO netlist against
       the patched RTL; the bench's read of ``IDENT`` (e1, w9)
   * - L1
     - serious
     - An ``RX_ENABLE`` clear 0 to 12 clk_lrx cycles after the third marker's
       capture ends a receive lock at once. One or two of its words still
       reach the RX FIFO, whose reader never reaches its start fill, and at
       the next lock they reach ``htx`` ahead of its word 0, with no FIFO
       error.
     - The RX FIFO's write side flushes, without an error, once the lock is
       low, 16 cycles have passed without a word, words are held and the read
       pointer was never seen to move.
     - bench run ``test=restarts``: a cut lock on every lane, 4 of 8 leaving
       words in an unstarted FIFO, word 0 first after the relock (l2, w10)
   * - L2
     - minor
     - A fill trim between the second and third marker moves the third marker
       to schedule position 16, so its match falls in the idle cycle, which
       takes no word. The stream then leaves one cycle late, with three idle
       words.
     - Such a lock takes effect one cycle later, in the cycle that takes
       word 1.
     - bench run ``test=restarts``: a restart in a 5% clk_hrx step on every
       lane, 5 of 8 matched in the idle cycle, line word 0 in cycle r + 6
       (l2, w10)
