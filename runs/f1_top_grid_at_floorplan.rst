f1: the top's power grid judged at the floorplan
================================================

The last whole run of the top (w3) read 44.9% of static drop on VDD against the
top's share of 2%. Before the grid was drawn again for the upright SRAM
floorplan, we looked for the cause in that run's own analysis files and then
ran an own drop analysis on each trial floorplan. It is the same kind of
solution as sign-off's (the solver of the flow's tools, the bumps as points on
M9, the supply pins as plain wires), with each lane at 27 mW and each register
file at its Liberty power of 6.2 mW, and no power in the top's own cells, which
are not placed at the floorplan. Its files stay in the build folder; nothing of
it is committed but this record.

Cause of the drop in w3
-----------------------

* No node of the grid in w3 was above 0.653 V, anywhere, though every bump fed
  0.7 V. The best nodes lay at the north-east and the voltage fell steadily to
  the south-west, band by band (lane 0's node 0.497 V, lane 7's 0.385 V).
* The M9 straps of each rail were 50 um apart and crossed the M8 straps only at
  the strap crossings, every 50 um. The bump points lay on the M9 straps at
  y = 30, 35 and 40 um and so on, between the crossings. The solver has nodes
  on M9 only at the vias to M8, so a point between them had no node to feed:
  the sources were in effect lost and the die was fed from elsewhere.
* Each lane's current enters the solver's grid at a few nodes at the middle of
  the lane, one on each of its M6 supply straps, and not spread over the
  lane: one M6 segment next to lane 7's middle carried 7.6 mA in the trial
  runs below. That puts each lane's node some 10 to 17 mV below the grid
  around it, and it is how the analysis models a hardened partition, not a
  fault of the grid.

Trials
------

Each trial changed the grid or the bump points and was read in the same way.
The drop is the worst on the rail in percent of 0.7 V.

.. list-table::
   :header-rows: 1

   * - Trial
     - Grid and bumps
     - VDD
     - VSS
   * - fp1
     - M8 and M9 2 um straps every 10 um a rail, M7 every 10.8 um; bump
       points on the crossings, VSS bumps from y = 55 um (none over lane 7)
     - 3.05%
     - 5.97%
   * - fp2
     - VSS bump rows moved to y = 15, 65, ... so that lane 7 has one
     - 3.38%
     - 3.42%
   * - fp3
     - VSS bump columns moved over the SRAM groups (x = 35, 85, ... 285)
     - 3.38%
     - 2.42%
   * - fp3, requirements' SRAM power
     - the same, register files at 2.0 and 1.4 mW
     - 2.96%
     - 2.42%
   * - fp3, lanes unpowered
     - the same, lanes at no power
     - 1.04%
     - 0.63%
   * - fp5
     - M8 and M9 2 um straps every 5 um a rail, sixteen crossings under each
       16 um pad; M7 every 5.4 um over the lanes
     - 1.65%
     - 1.37%
   * - fp6
     - fp5 without the top's M6 straps, which had moved 1,007 of the top's
       M6 pins off their lane pins
     - 1.65%
     - -

In fp5 every lane's node reads 8.7 to 9.2 mV on VDD (11.6 for lane 7 on the
south edge) and 7.4 to 9.6 mV on VSS, so the map repeats band by band. The
worst register file reads 8.8 mV on VDD. The grid of fp6 is the one committed.
What the top's own cells add, and what sign-off reads on the routed design, is
still to be seen.
