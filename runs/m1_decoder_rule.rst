m1: decoder rule against the reference model
============================================

The first reference model followed the plan's decoder: correct a named valid
position at once, and try flagged retries only when the syndrome names no
valid position. Its case generator compared each corrected codeword with the
sent one.

With the specified parity-check matrix, two errors in adjacent decoded
symbols very often name a third, valid position: bits 95 and 97 name bit 47.
Of the 284 one-level error pairs of two adjacent flagged symbols, 208 were
taken by the single-bit step and flipped at a third bit, and in the workload
case 137 of 216 "corrected" codewords differed from the sent ones.

.. list-table::
   :header-rows: 1

   * - Rule
     - Adjacent flagged pairs corrected exactly
     - Wrong
     - Workload corrected / uncorrectable
   * - named position first
     - 76 of 284
     - 208
     - 216 / 16, 137 of them wrong
   * - named position only when flagged or nothing flagged, else retries
     - 284 of 284
     - 0
     - 185 / 47 at FLAG_CANDIDATES 2

The specification, the model and the RTL took the second rule, and the review
table lists the case as S2. The cases were regenerated from the model, and the
decoder's unit tests at 2 to 6 candidates passed on the changed RTL.
