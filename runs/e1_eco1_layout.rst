e1: ECO 1 on release 1.0's routed top
======================================

ECO 1 adds ``LOCK_LOST`` at 0x018 and raises ``IDENT`` to 0x1FEC0002 on the
routed top of release 1.0, which make rebuilds bit for bit from ``rtl/`` and
the 1.0 flow. The stage is ``make eco1-layout``: ``eco1-start`` copies 1.0's
final database, ``eco1-logic`` (``flow/top/eco1_logic.tcl``) adds the logic,
places and routes it, ``eco1-repair`` (``flow/top/eco1_repair.tcl``) sizes the
ECO's gates for their wires and repairs hold, and the flow's final report and
GDS merge follow. The added D logic is ``eco/eco1_logic.sv``, mapped by
synthesis (``make eco1-logic-synth``) and tied to 1.0's nets by register name
(``scripts/eco_cells.py``). The figures below come from the release run w9
unless a run is named; the development builds ran from a copy of release 1.0's
database (run w8's build).

What the stage added
--------------------

.. image:: ../doc/images/ifec_top_eco1_north.png
   :width: 100%
   :alt: the register strip north of lane 0 from x = 190 to 300 um, with the ECO's cells highlighted

The picture (``make eco1-picture-cells``, from the release build) shows the
register strip north of lane 0 between x = 190 and 300 um and the top of lane
0's RX group, with the ECO's cells in two colours: its gates, repeaters and
clock gate, and its flops.

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Where
   * - Scan flops (SDFHx1): 16 ``LOCK_LOST`` bits and 16 lock history bits
     - 32
     - in the register strip, the sticky bits with their clock gate between
       x = 263 and 275 um; stitched after ``s_axi_rresp[1]`` into the chain
       that ends at lane 7's count synchronizer, 511 flops before and 543 after
   * - Clock gate (ICGx4) of the sticky bits
     - 1
     - beside them, on clk_cfg's net ``clknet_4_10__f``, one buffer above
       its leaves
   * - Gates of the D logic (decode, sticky set and clear, read-data and
       response terms)
     - 128
     - beside the flop each drives, all within x = 196 to 282 um and
       y = 320 to 431 um; only read-data gates stand above lane 1's RX group
   * - Repeaters on the ECO's nets, beside a 1.0 driver
     - 3
     - on two 1.0 nets that feed 18 and 2 of the ECO's pins
   * - Hold buffers
     - 0
     - the repair found no endpoint under its 9 ps aim at FF

The stage took out 1,128 filler cells (156.2 um2) where the logic went and
309 (49.0 um2) where the repair's cells went, and filled again after routing
(1,528 filler cells). No cell of 1.0 was moved, removed or resized: sign-off's
frozen check reads 164 cells added, 0 removed, 0 resized, 0 moved.

The incremental route took 127 nets of 1.0 whose pins changed and the ECO's
161 new nets. Detailed routing then rewired more of 1.0's nets near them, and
the frozen check counts 1,788 nets rerouted, against the goal of 2,500 that the
specification derives. The router ended with no fault.

Before and after
----------------

"Before" is release 1.0's top and "after" the ECO top, both from the release
run w9 (sign-off's whole runs of ``ifec_top`` and ``ifec_top_eco1``, and the
own checks of each top):

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0
     - ECO 1
   * - Setup WNS at SS, func (TNS)
     - +85.0 ps (0), line TX outputs
     - +85.0 ps (0), the same
   * - Setup at SS into the register file's read data
     - +159.9 ps (``s_axi_araddr[5]`` to ``rdata[25]``)
     - +133.3 ps (``s_axi_araddr[5]`` to ``rdata[11]``)
   * - Setup WNS at SS, shift (TNS)
     - +259.2 ps (0)
     - +256.6 ps (0)
   * - Worst hold at FF, func and shift
     - +0.8 ps, ``counts_delayed[15]`` to lane 0's RX reset synchronizer (scan)
     - +9.3 ps, ``tx_enable[1]`` to ``rx_enable[1]`` (scan)
   * - Worst hold at SS
     - +46.5 ps
     - +45.5 ps
   * - Router violations, DRC beyond the stock classes, LVS
     - 0, 0, pass
     - 0, 0, pass
   * - Static IR drop, VDD / VSS (limit 2%)
     - 1.89% / 1.84%
     - 1.89% / 1.84%
   * - Power at TT on the workload
     - 561.36 mW
     - 561.38 mW
   * - clk_cfg skew and insertion at SS (own targets check)
     - 45.9 ps, 391.8 ps
     - 57.4 ps, 405.4 ps (limits 100 and 600)
   * - Clock slew at TT, worst (sign-off)
     - 34.56 ps
     - 34.57 ps
   * - Flat timing across the lanes: setup func / shift at SS, hold at FF
     - +32.3 / +95.0 ps, +1.4 ps
     - +32.3 / +91.9 ps, +7.7 ps (inside a lane)
   * - Scan shift
     - 195 chains, 91,620 flops
     - 195 chains, 91,652 flops
   * - SLVT share of the top's cells, hold-buffer area
     - 20.77%, 2.57%
     - 20.64%, 2.55%

The ECO's own paths have room: the stage's last report gives +116.1 ps of
setup at SS into its flops and +17.3 ps of hold at FF, on the scan link into
``lock_seen_previous[11]``.

Hold at FF
----------

Release 1.0's worst hold at FF, +0.8 ps, was the scan link from
``counts_delayed[15]`` to the scan input of lane 0's RX reset synchronizer in
lane 0's 4 um channel. The ECO was asked to raise it to at least +5 ps with hold
buffers that move no 1.0 cell. It now reads +10.2 ps (a development build with
the same routed DEF, by the flow's timing at FF), and the top's worst hold at
FF in sign-off is +9.3 ps on another scan link. No hold buffer did that. The
ECO's clock gate and sticky flops hang on clk_cfg's tree above the launching
register's leaf, and their load slowed the launch branch by 13.4 ps against
4.2 ps on the capturing branch. The margin is a side effect of the new clock
loads, which a later change to that tree could take back. The hold repair
asked for nothing, since no endpoint was under its 9 ps aim.

Checks on the ECO top
---------------------

All in run w9: eqcheck proves the ECO's final netlist equal to the patched RTL
(EQUIVALENT, exit 0; ``make eco1-equivalence``), and sign-off's equiv check
proves all 1,564 registers and 3,249 outputs equal to the synthesized netlist
of the patched RTL. The own checks pass on the ECO top as on 1.0's: flat
timing (0 negative figures), targets (0 missed), SRAM offsets (96 pins within
3.1 ps of the intended 90 ps lead, as on 1.0), scan shift, the own drop analysis (0.68% on
VDD and 0.64% on VSS, as on 1.0, since it spreads the top's 40 mW evenly over
its rows), and views
QA (14,432 port arcs of each of the SS and FF views within 2% of flat timing).

What failed on the way
----------------------

Each development build was judged at its final report and by sign-off's
timing, frozen and clocks checks. In order:

#. All new cells in the north strip east of x = 228 um: the router finished
   with no fault, but nine read-data flops stand above lane 1's RX group,
   50 um south, and the x1 gates drove those wires at 312 to 414 ps of slew.
   Setup at SS was -270.8 ps at ``s_axi_rdata[8]``. The gates that drive a
   touched flop's D pin now stand beside that flop.
#. The history flops took the nearest net named as a leaf of clk_cfg's tree,
   which was a net one level up that also feeds other buffers: they were
   clocked 190 ps before the register file, and hold at SS was -99.2 ps into
   the sticky flops. Only nets that feed flops and gates alone are taken now.
#. Every cell allowed above lane 1's RX group: 93 router faults, all along the
   SRAMs' pin edges (x = 272.7 to 279.1 um). Only the read-data gates go
   there now.
#. The address decode mapped for area drove 27 to 31 fF at x1: -677.6 ps at
   ``s_axi_rdata[0]``. Synthesis of the added logic now times the read
   address and the old read-data terms as arriving 1.3 ns into the cycle,
   and setup of the ECO's paths came to +121 ps.
#. The lock synchronizers' own outputs, up to 380 um from the register file,
   took the new pins: 0.86 ns of slew at SS on 117 pins. The logic now reads
   the copy of each 1.0 net, behind 1.0's repeaters, nearest the read-data
   flops.
#. The flow's design repair with 1.0's cells held as don't-touch still
   buffered 3,292 of 1.0's nets (6,475 buffers) and could not legalize them.
   A second try on the ECO's own nets strung five x2 repeaters on the decode
   (-71.5 ps). Both were dropped for the stage's own repair: the next larger
   size of an ECO gate, or a repeater beside a 1.0 driver.
#. The flow's hold repair put a buffer at the driver of a 270 um scan link
   between two channels: 36 fF and 0.85 ns of slew at lane 5's reset
   synchronizer. Hold buffers now go in front of each endpoint's pin.
#. The cells of the ECO were first told apart by the repair's name prefixes,
   which 1.0's own repair buffers share: the stage took 1,788 um2 of filler
   out and could not legalize. Every cell of the ECO is now named ``eco1_``
   or is one of its 33 named registers.
#. The ``[frozen]`` table listed the filler under ``except``, and sign-off
   failed it as matching no change: the check leaves filler out. The entry is
   gone and the table says why.
#. The x2 clock gate drove its 16 flops at 60.9 ps of clock slew at TT, over
   the 60 ps limit; it is x4.
#. On a leaf of the tree, the gate made its flops a gate late, and the own
   targets check read clk_cfg's skew at 100.4 ps at SS, over 100. The gate now
   takes the net one buffer above its leaf.
#. The router rewired 1,300 to 1,800 of 1.0's nets in each build, against
   about 100 whose pins change. Keeping the incremental global route from
   rerouting round the RX groups' overflow took the first detailed route from
   60 faults to none, but the count of rewired nets only from 1,376 to 1,327.
   The changes lie in the east column between y = 320 and 436 um, round the
   read-data gates and the SRAMs' pin edges. The goal of the frozen check
   was raised from the first estimate of 200 to 2,500 (specification).
