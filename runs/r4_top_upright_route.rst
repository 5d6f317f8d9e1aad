r4: the top on the upright SRAM floorplan, from placement to routing
====================================================================

The first top on the new floorplan (lanes of the frozen RTL, the upright SRAM
groups, the mesh grid of f1) was taken through global routing in a series of
runs, each changed at the cause that the run before showed. The runs took 8 to
12 minutes each to global routing on 8 threads. Figures below are the flow's:
global-route overflow (tracks, after the router's own iterations), and setup
at SS after the tree's repair.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow
     - Setup after the tree
   * - a
     - first run (register file held to the whole north strip by a region)
     - 371,414
     - -363.6 ps (TNS -69.2 ns)
   * - b
     - cells of the repairs take the group of all their neighbours
     - 308,604
     - -690.5 ps
   * - c
     - register file's region in the middle of the strip; resets beside their
       clocks; lanes of the frozen RTL
     - 157,980
     - -152.6 ps (TNS -1.4 ns)
   * - d
     - status synchronizers over their lanes' status pins, scan ports above
       the lanes' scan pins
     - 153,964
     - -182.6 ps (TNS -2.2 ns)
   * - e
     - cells left inside a region by the repairs join its group
     - 142,810
     - -64.4 ps (TNS -1.1 ns)
   * - f
     - no region for the register file
     - 34,785
     - -9.6 ps (TNS -51 ps)
   * - g
     - power stacks two cuts deep
     - 6,976 (passed)
     - -8.6 ps; -17.7 ps after global route and hold repair
   * - h
     - SRAM straps 1 um from the SRAMs' edges; M8 and M9 straps 1.5 um wide
       with 1 um spacing; one tie for 16 tied SRAM pins
     - 2,673 (global routing stops)
     - -8.5 ps
   * - i
     - M7 keeps 95% of its tracks; the last overflow goes to detailed routing
     - 3,567 (handed on)
     - -5.7 ps after hold repair; router left 6,027 faults
   * - j
     - SRAM pin edges midway between two M5 tracks
     - handed on
     - -42.4 ps after hold repair; router left 1,114 faults
   * - k
     - M5 obstruction just inside each SRAM pin edge (detailed routing only)
     - handed on
     - router left 36 faults; flow's final setup +11.26 ps, TNS 0

Causes
------

* Register file (runs a to f). Synthesis flattens the register file, so only
  its flops carry its name; its adders and read multiplexer do not. A region
  admits only its group's members, so these gates, and every buffer that the
  repairs added between its cells, were placed around the region: in the
  channel below the strip, 30 to 100 um from the flops they join. The count
  paths (status sample, Gray to binary, adder, 32-bit counter) then missed
  clk_cfg by 290 ps, and their wires filled the channel. With no region the
  register file gathers under its AXI4-Lite pins, the channel empties, and
  the clk_cfg paths meet timing at the tree but for the read multiplexer.
* Power stacks (run g). The via stacks from the M5 straps over each SRAM to
  M8 were as deep as the M8 strap (2 um), so their M6 pads stood under 80% of
  each SRAM's height every 0.5 um, and the wires that cross the SRAM groups on
  M6 found no track. Two cuts deep, the pads leave M6 free, and global routing
  passed.
* Detailed routing of run g stopped after its fourth round with 3,715
  violations: 2,364 at the pin edge of the east groups' outer SRAMs
  (rx_mem126), where the SRAM grid's first M5 strap stood 0.25 um from the
  pins, and 289 between the M8 and M9 straps, which the deck wants 1 um apart
  at 1 um of width and more, where they were 0.5 um apart. Run h moves the
  SRAM straps 1 um in from both edges and narrows the M8 and M9 straps to
  1.5 um with 1 um of spacing, on the same 5 um pitch a rail.

* Pin access at the 128x64 (runs i to k). The kit's 128x64 draws its supply
  bars on M4 from 48 nm inside its pin edge, and M5 is open above it. Where the
  M5 tracks in front of an SRAM's pins were taken, the router reached the pins
  through a via on an M5 track just inside the macro, and its M4 touched the
  bar. Which SRAM suffered followed the M5 tracks' phase against its pin edge
  and the wires of the outer SRAMs: with a track 4 nm or 46 nm from the edge,
  the outer SRAMs (1,000 to 1,400 faults each group); with every pin edge
  midway between tracks, rx_mem84 (784). An M5 obstruction over the first
  0.3 um inside each pin edge, read by the detailed router only and removed
  before the final database, left 36 faults.
* The 36 that remain: 27 shorts of top wires with the lane view's blockage at
  the lanes' north-edge pins (scan and status), 7 spacing faults there and 2
  outside the die. The view blocks M1 to M6 over the whole lane and its pins
  are 84 nm deep, so a via on such a pin reaches 7 nm into the blockage; the
  lane's own metal there belongs to the same nets. One more fault, a signal
  wire on a VDD strap, kept the extraction from running: the ECO stage
  (flow/top/eco_reroute.tcl) routes such nets again.

Two more runs looked for the cause of the 36 (not committed):

* A lane with its north-edge pins 0.3 um deep in place of 84 nm (lane routed at
  +37.9 ps setup, +7.0 ps hold at FF) left 18 faults at the same pins, same-net
  spacing faults now rather than shorts.
* Whole sign-off of run k (w5) then named the cause: at each of these pins the
  top's M5 VSS strap, which stands 0.3 um west of the lanes' own M5 straps,
  ends on the pin's track at the lane's edge. A top with its M5 straps in line
  with the lanes' (offset 0.624 um, run l) had no fault at those pins, but its
  detailed routing ended with 152 other faults, shorts among signal wires over
  the RX groups (x 275 to 283 um), and extraction refused it. Run l is kept as
  the next step, not as the layout.

Routed top (run k with the ECO, commit 73956e5 and the ECO commits after it):
die 310.0 x 436.0 um, 24,272 standard cells (2,794 um2), of which 795 hold
buffers (67.5 um2, 2.4%). The SRAM clock pins lead their lanes' registers by
82 to 97 ps at SS. Its whole sign-off run is w5.
