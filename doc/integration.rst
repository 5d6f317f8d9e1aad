Integration notes
=================

emei-ifec is delivered as one hard block, ``ifec_top``, which sits between
the host SerDes column on the west and the line SerDes column on the east. The
ports, registers and their timing are in the interface description; this note
covers what the chip around the block must provide.

Clocks
------

Every clock enters the block on its own port and is buffered inside it.

.. list-table::
   :header-rows: 1

   * - Port
     - Edge
     - Function mode
     - Relation the chip must hold
   * - ``clk_core``
     - north, west end
     - 1.125 GHz (888.9 ps)
     - line TX PLL
   * - ``clk_cfg``
     - north, east end
     - 562.5 MHz
     - clk_core divided by 2, rising edges in phase with clk_core at the pins
   * - ``clk_hrx[i]``
     - west, beside lane i
     - 1.0625 GHz (941.2 ps)
     - frequency-locked to clk_core x 17/18, any phase
   * - ``clk_lrx[i]``
     - east, beside lane i
     - 1.125 GHz +/-100 ppm (888.8 ps)
     - line CDR, asynchronous to every other clock
   * - ``clk_htx[i]``
     - west, beside lane i
     - 1.0625 GHz (941.1 ps)
     - frequency-locked to clk_lrx[i] x 17/18, any phase

The two frequency locks are needed because the line side pulls one word every
cycle and the host side moves 17 words for every 18 line cycles. The FIFOs
absorb phase and wander, not a frequency offset, so an unlocked pair ends in
FIFO errors (reported in the status registers).

In scan shift a 200 MHz test clock must drive every clock port (clk_core,
clk_cfg and all 24 lane clocks) in phase. The shift constraints time every
port on that one clock, and scan_en is timed as a static input with 1 ns of
budget.

Resets
------

Every domain has its own active-low reset: ``rst_core_n``, ``rst_cfg_n`` and,
per lane, ``rst_hrx_n``, ``rst_lrx_n`` and ``rst_htx_n``. They may be asserted
and released in any order and without regard to the clocks, but each must be
held low for at least 16 ns with its clock running. A reset of one domain
resets only that domain, and no port accepts a transfer while the logic behind
it is in reset; the specification lists what each reset does to the traffic.
After power-up every reset must be applied once.

Port budgets
------------

The block meets these budgets at the slow corner with 5% OCV, 27 ps of setup
and 8 ps of hold uncertainty. Each input is driven by a BUFx4 and each output
is loaded with 10 fF. Delays are from the port's own clock at the port.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - External delay (max / min)
   * - ``hrx<i>_*`` in
     - clk_hrx[i]
     - 380 / 0 ps
   * - ``htx<i>_*`` out
     - clk_htx[i]
     - 380 / 0 ps
   * - ``lrx<i>_*`` in
     - clk_lrx[i]
     - 360 / 0 ps
   * - ``ltx<i>_*`` out
     - clk_core
     - 400 / 0 ps
   * - ``s_axi_*`` in and out
     - clk_cfg
     - 950 / 0 ps
   * - ``scan_in``, ``scan_out``, ``scan_en``
     - test clock (shift)
     - 1000 / 0 ps

The budgets hold in both modes. As sign-off takes them, each delay counts from
the mean clock arrival at the registers behind the port, not from the clock
pin. For the host and line ports those registers sit inside the lanes, and the
constraints carry their arrivals as measured on the routed layout (the lane
arrival table, at FF and SS).

Scan
----

The block has 195 scan chains and one ``scan_en``, which is high through shift
and low for capture. Chain k runs from ``scan_in[k]`` to ``scan_out[k]``.

.. list-table::
   :header-rows: 1

   * - Chains
     - Where
     - Lengths (flops)
   * - 0 to 191
     - lane i holds chains 24i to 24i + 23
     - 245 to 490 (one of 245 per lane)
   * - 192 to 194
     - the top's own registers
     - 521, 521, 522

The chains hold 91,700 flops in all. The kit's scan flop has only an inverted
output, so a chain can invert its data; the scan shift simulation lists each
chain's length and inversion, and checks every bit of a pattern through every
chain (``make scan-shift``).

Latency
-------

The latency of each lane and direction, as the testbench measured it on the
RTL (run l1). "Beyond" is the specification's latency, which excludes the
interleaver branch delay; "including" adds it for the group that waits in the
126-word branch on that side, 133.9 to 134.5 cycles more. Each figure is the
worst over the words in its window: the sustained workload (``test=workload``),
the first words after a lane domain reset in mid-traffic (``test=resets``)
and the restarts during clock steps (``test=restarts``). The last column of
each table comes from the restarts that run l2 added: on transmit a restart
whose lock match may fall in the read schedule's idle cycle, on receive the
relock after a lock that ``RX_ENABLE`` ended a few cycles after it began.
The limits are 16 clk_core cycles on transmit and 18 clk_lrx cycles on
receive, beyond the branch delay. In ``test=resets`` rst_hrx_n goes together with rst_lrx_n and
rst_core_n with rst_htx_n, since each pair acts on different directions, so
each figure is that of its reset alone on its own direction. The run records
the counting in full.

.. list-table:: Transmit latency in clk_core cycles, beyond / including the branch delay
   :header-rows: 1

   * - Lane
     - Sustained workload (``test=workload``)
     - After ``rst_hrx_n`` (``test=resets``)
     - After ``rst_core_n`` (``test=resets``)
     - Worst of the restart sweep (``test=restarts``)
     - Restart in a 5% clk_hrx step (``test=restarts``, run l2)
   * - 0
     - 12.41 / 146.58
     - 12.41 / 146.58
     - 12.35 / 146.52
     - 12.45 / 146.63
     - 12.67 / 146.85
   * - 1
     - 12.80 / 146.98
     - 12.74 / 146.92
     - 12.15 / 146.63
     - 11.85 / 146.03
     - 12.49 / 146.67
   * - 2
     - 12.20 / 146.38
     - 13.14 / 147.32
     - 12.55 / 147.02
     - 12.19 / 146.36
     - 13.25 / 147.42
   * - 3
     - 12.54 / 146.71
     - 12.48 / 146.66
     - 12.48 / 146.66
     - 12.58 / 146.76
     - 11.79 / 145.97
   * - 4
     - 12.93 / 147.11
     - 13.17 / 147.11
     - 12.29 / 146.76
     - 11.98 / 146.16
     - 11.68 / 145.86
   * - 5
     - 12.33 / 146.51
     - 13.27 / 147.45
     - 12.68 / 147.15
     - 12.32 / 146.50
     - 13.33 / 147.50
   * - 6
     - 12.67 / 146.85
     - 12.61 / 146.79
     - 12.61 / 146.79
     - 11.72 / 145.89
     - 13.21 / 147.39
   * - 7
     - 12.07 / 146.24
     - 13.01 / 147.18
     - 12.42 / 146.89
     - 12.11 / 146.29
     - 12.75 / 146.93
   * - worst
     - 12.93 / 147.11
     - 13.27 / 147.45
     - 12.68 / 147.15
     - 12.58 / 146.76
     - 13.33 / 147.50

.. list-table:: Receive latency in clk_lrx cycles, beyond / including the branch delay
   :header-rows: 1

   * - Lane
     - Sustained workload (``test=workload``)
     - After ``rst_lrx_n`` (``test=resets``)
     - After ``rst_htx_n`` (``test=resets``)
     - Worst of the restart sweep (``test=restarts``)
     - Relock after a lock cut short (``test=restarts``, run l2)
   * - 0
     - 14.54 / 148.72
     - 14.77 / 148.83
     - 14.60 / 148.77
     - 16.84 / 151.02
     - 14.83 / 148.41
   * - 1
     - 14.75 / 148.93
     - 15.11 / 149.11
     - 14.87 / 149.05
     - 16.69 / 150.86
     - 15.10 / 148.63
   * - 2
     - 15.02 / 149.20
     - 15.14 / 149.32
     - 15.14 / 149.32
     - 16.96 / 151.14
     - 14.31 / 147.90
   * - 3
     - 14.24 / 148.41
     - 14.59 / 148.59
     - 14.35 / 148.53
     - 16.17 / 150.35
     - 14.58 / 148.11
   * - 4
     - 14.51 / 148.69
     - 14.57 / 148.74
     - 14.57 / 148.74
     - 16.46 / 150.63
     - 14.80 / 148.39
   * - 5
     - 14.72 / 148.90
     - 14.84 / 149.02
     - 14.84 / 149.02
     - 16.85 / 151.02
     - 15.07 / 148.66
   * - 6
     - 15.05 / 149.23
     - 15.11 / 149.29
     - 15.11 / 149.29
     - 16.93 / 151.11
     - 14.28 / 147.87
   * - 7
     - 14.21 / 148.38
     - 14.56 / 148.56
     - 14.33 / 148.50
     - 16.68 / 150.86
     - 14.56 / 148.14
   * - worst
     - 15.05 / 149.23
     - 15.14 / 149.32
     - 15.14 / 149.32
     - 16.96 / 151.14
     - 15.10 / 148.66

Registers
---------

Software enables lanes with ``TX_ENABLE`` and ``RX_ENABLE`` (both reset to all
ones), reads lock and FIFO error status, and reads the corrected and
uncorrectable codeword counters, which it clears by writing them. The counters
saturate, so a reader that polls less often than every 2^32 codewords per lane
loses nothing but the excess. From release 1.1 on, ``LOCK_LOST`` keeps every
fall of a lane's lock that ``LOCK_STATUS`` shows until software clears it
with a W1C, so a lane that lost lock and relocked between two polls of ``LOCK_STATUS`` is still seen. Software
that must tell release 1.0 from 1.1 reads ``IDENT`` (0x1FEC0001 or
0x1FEC0002); on 1.0, 0x018 answers SLVERR and reads 0.

SRAMs and power
---------------

The 48 interleaver SRAMs are the kit's two-port register files, placed inside
the block from the kit's own views, upright, beside their lane: the three TX
SRAMs west of each lane (mirrored) and the three RX SRAMs east of it, with their
pin edges facing the lane. A memory that takes their place must keep its
signal pins on one long edge, on M4, and its gates the same way as the
standard cells'.

The block's supply enters through 112 bumps, 56 a rail, each a 16 um pad over
the M9 mesh (1.5 um straps, each rail every 5 um). There is one row of bumps at
the mid-height of each lane, and in each row VDD and VSS alternate every
22.5 um. Coordinates are bump centres from the block's south-west corner.

.. list-table::
   :header-rows: 1

   * - Rail
     - Bumps
     - x (um)
     - y (um)
     - Current at TT
   * - VDD
     - 56
     - 8.73 + 45i, i = 0 to 6
     - 25.032 + 53.76j, j = 0 to 7
     - 800 mA, 14.3 mA a bump
   * - VSS
     - 56
     - 31.23 + 45i, i = 0 to 6
     - 25.032 + 53.76j, j = 0 to 7
     - 800 mA, 14.3 mA a bump

The currents are the block's 559.7 mW at TT and 0.7 V, with the register files
at their Liberty power. M8 and M9 carry power; signals stay on M7 and below.
For IR analysis the requirements count the register files at
2.0 mW (128x64) and 1.4 mW (64x64); the kit's Liberty charges 6.2 mW each.

Pin map
-------

Every signal pin of both levels stands on the die's edge. The host ports and
clocks of each lane are on the west edge and its line ports and ``clk_lrx`` on
the east edge, on M4 and M6. ``clk_core`` (at the west end), ``clk_cfg`` (at
the east end), their resets, the AXI4-Lite port and the scan ports are on M5
along the north edge. The lane
repeats that order on its own edges, with its SRAM ports on the west (TX) and
east (RX) edges level with the register files' pins, and its status, enables
and scan ports on M5 along its north edge. The top's lanes are numbered from
the north, so lane 7 is the southernmost.

The tables below are generated by ``make views-pin-map`` from the committed
LEF views in ``views/``. A row is one bus (or one part of a bus) on one edge
and layer. The position along the edge is y on the west and east edges and x
on the north and south edges, counted from the die's lower left corner, and the
pitch is the step between neighbouring pins of the row. A bus whose bits grow
northward or eastward has a rising bit order. A bus that is split between M4
and M6 (the lane's 200-bit host and line words) shows the two parts as two
rows, each with its share of the bits.

.. include:: pin_map.rst

Views
-----

Both levels are handed off as the views in the table. ``make views`` writes
them from the routed databases into one folder per level, and never runs a
layout stage again: it stops if the final database, DEF, GDS, netlist or SPEF
of a level is missing. The lane's folder is
``build/lane/pnr/results/asap7/ifec_lane/base/views`` and the top's is
``build/top/pnr/results/asap7/ifec_top/routed/views``. The top's own layout
reads the lane's folder, so its files keep their names.

.. list-table::
   :header-rows: 1

   * - View
     - Files (``ifec_lane`` or ``ifec_top``)
     - Made from
   * - Layout
     - ``NAME.gds``
     - the final GDS, with the lane's GDS merged into the top's; the register
       files have no layout in the kit and stay empty cells
   * - Abstract
     - ``NAME.lef``
     - the final database: pins, and obstructions over every layer that the
       layout occupies
   * - Timing at SS, TT and FF
     - ``NAME_slow.lib``, ``NAME_typ.lib``, ``NAME_fast.lib``
     - the final database and SPEF, one corner a session, the functional
       constraints without the ports' driving cells
   * - Netlist
     - ``NAME.v``
     - the final netlist, without physical-only cells (fill, taps)
   * - Parasitics
     - ``NAME.spef``
     - the flow's extraction of the final database
   * - Constraints
     - ``NAME_views.sdc`` (func), ``NAME_views_shift.sdc`` (shift),
       ``NAME_shared.sdc``, and for the top ``ifec_top_lane_arrival.sdc``
     - the project's constraints, with the shared part's ``set_driving_cell``
       lines taken out

The Liberty views hold the kit's corners: SS at 0.63 V and 100 C, TT at
0.70 V and 25 C, FF at 0.77 V and 0 C, in ps, fF and V. Each is written in a
session that has only its own corner loaded, because with several corners
loaded every view takes the slow corner's clock-to-output delay. The ports'
driving cells are taken out of the constraints first, because the model would
otherwise count the driver's delay (25 ps on ASAP7) into every arc.

The views carry no on-chip variation derate. The chip's constraints must
derate the block's delay arcs as they derate their own cells, as the top's
constraints do for each lane (5% late and early, ``set_timing_derate
-cell_delay``). The top's views agree with flat timing only once that derate
is applied.

The kit's extraction rules hold a single RC model, so the parasitics do not
change with the corner, and the one SPEF of each level serves SS, TT and FF.
Sign-off extracts each level again with the same rules and writes one SPEF for
each corner name under ``build/signoff/NAME/parasitics``, and those three files
are identical. The views' SPEF is the flow's own extraction, which counts 8%
more total capacitance on the lane (63.9 pF, against 59.0 pF in sign-off's);
flat timing reads sign-off's SPEF of the lane.

The views' constraints find their shared part, and the top's the lane arrival
table, beside themselves, so a folder can be moved or copied whole. They
source sign-off's clock-arrival procedures from the installed sign-off
command, as the project's own constraints do.

The LEF and the three Liberty views of both levels are also committed in
``views/``. Their first lines name the make target that wrote them and the
sha256 of the routed DEF they come from, and the build writes the same lines,
so a committed view equals the built one. Each level's sign-off configuration
lists them under ``[[rebuilt]]``, so sign-off fails when they differ from the
views just built. After a release build, ``make views-commit`` copies the built
LEF and Liberty into ``views/``. The GDS, netlists and SPEF stay in the build.
``make views-checksums`` writes the sha256 of every built view to
``build/views/checksums.txt``, and each release record in ``runs/`` gives them.

``make views-qa`` checks the views of both levels. The LEF, the GDS pin labels,
the netlist's module ports and each Liberty view must list the same pins with
the same directions. The units must be ps, fF and V, each Liberty view's
nominal process, voltage and temperature must be the kit's corner that its
name gives, and every clock-to-output arc must be fastest at FF and slowest at
SS. At the top's host and line ports (``hrx``, ``htx``, ``lrx`` and ``ltx``)
every setup, hold and clock-to-output arc of the SS and FF views must agree with
flat timing of the top and its eight lanes within 2% of the port clock's
period (about 18 ps), the share of a period that sign-off's record check allows
a slack to move. The TT view has no flat counterpart. ``make
views-qa-self-test`` shows the check failing on a Liberty missing a pin, a LEF
with a renamed pin, a Liberty in ns, a fast view with the slow corner's
voltage, a GDS label moved off its pin's layer and a flat arc moved by 30 ps.

The checksums of every view of a release are given in its run record.

Release 1.0
-----------

Release 1.0 is built from commit 0d6249c. Both levels pass sign-off, in the
whole run of ``make signoff`` from a clean checkout and in ``signoff run
--release`` (run w8). The main figures of that run:

.. list-table::
   :header-rows: 1

   * - Figure
     - ifec_lane
     - ifec_top
   * - Setup at SS, func / shift (TNS)
     - +33.2 / +71.9 ps (0)
     - +85.0 / +259.3 ps (0)
   * - Hold at FF, both modes
     - +7.7 ps
     - +0.8 ps
   * - Router violations / DRC markers beyond the stock classes
     - 0 / 0
     - 0 / 0
   * - Static IR drop, VDD / VSS
     - 0.90% / 0.89%
     - 1.88% / 1.83%
   * - Power at TT on the workload
     - 30.5 mW
     - 559.6 mW
   * - Outline
     - 234.792 x 49.680 um
     - 309.960 x 436.192 um

The SRAM clock offsets are in ``doc/offset_table.csv`` (intended lead 90 ps at
SS, extracted 90.4 to 93.1 ps, every pin within 3.1 ps). Nothing is open in
sign-off. The weaknesses that remain are listed in the README: the top's hold
margin at FF is thin (+0.8 ps), one mutant of the top and two of the lane
survive the default draw, the views carry no derate and one SPEF serves every
corner.

Release 1.1
-----------

Release 1.1 (commit cb438e1, run w9) was ECO 1 on release 1.0's routed top.
It added ``LOCK_LOST`` at 0x018 and raised ``IDENT`` to 0x1FEC0002, and kept
every cell, port and pin of 1.0 in place; its scan chain 193 held 543 flops.

Release 1.2
-----------

Release 1.2 is built from commit fa8b825 (run w10). Its changes at the data
ports are listed in the interface description, under its changes from earlier
releases. Both levels were laid out again by the same flow, so the lane's and
the top's netlists, SPEF, GDS and Liberty views all change. For integration:

* The outline, the bump array, the ports and their pins and order on each
  edge are those of releases 1.0 and 1.1. Both LEF views differ from 1.1's
  only in the header line that names the DEF they came from.
* The register map is that of release 1.1, and ``IDENT`` still reads
  0x1FEC0002, so software cannot tell 1.2 from 1.1 by it.
* The scan chains are stitched again: the top's three chains hold 521, 521
  and 522 flops, and the block 91,700 flops in all. A test program must be
  generated again from the new netlists.
* The top's views carry the lane arrival table that the layout was built
  with. The one measured on the routed lane and top differs from it by up to
  16.3 ps (lane clk_lrx at SS), and the top's sign-off and flat timing judge
  the port budgets with the measured one.

The main figures of run w10:

.. list-table::
   :header-rows: 1

   * - Figure
     - ifec_lane
     - ifec_top
   * - Setup at SS, func / shift (TNS)
     - +31.2 / +160.2 ps (0)
     - +81.9 / +291.8 ps (0)
   * - Hold at FF, both modes
     - +7.1 ps
     - +16.6 ps
   * - Router violations / DRC markers beyond the stock classes
     - 0 / 0
     - 0 / 0
   * - Static IR drop, VDD / VSS
     - 0.86% / 0.82%
     - 1.88% / 1.83%
   * - Power at TT on the workload
     - 30.4 mW
     - 558.1 mW
   * - Outline
     - 234.792 x 49.680 um
     - 309.960 x 436.192 um

The SRAM clock offsets are in ``doc/offset_table.csv`` (intended lead 90 ps at
SS, extracted 90.7 to 93.0 ps, every pin within 3.0 ps). Flat timing across
both levels reads +30.3 ps of setup at SS and +7.7 ps of hold at FF. The
checksums of every view are in run record w10.
