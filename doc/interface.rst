emei-ifec interface
===================

This is what is seen at the ports and registers of both levels in release
1.2. The data format, the locks, the decoder and the reset rules are in the
specification.

Top level ports
---------------

Lane ``i`` runs from 0 to 7. Input budgets count from the mean clock arrival at
the port registers.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Edge
   * - ``clk_core``
     - in
     - 1
     - 
     - 
     - north
   * - ``clk_cfg``
     - in
     - 1
     - clk_core / 2
     - 
     - north
   * - ``clk_hrx[7:0]``, ``clk_htx[7:0]``
     - in
     - 8
     - 
     - 
     - west, at lane i
   * - ``clk_lrx[7:0]``
     - in
     - 8
     - 
     - 
     - east, at lane i
   * - ``rst_core_n``, ``rst_cfg_n``
     - in
     - 1
     - asynchronous
     - 
     - north
   * - ``rst_hrx_n[7:0]``, ``rst_htx_n[7:0]``
     - in
     - 8
     - asynchronous
     - 
     - west, at lane i
   * - ``rst_lrx_n[7:0]``
     - in
     - 8
     - asynchronous
     - 
     - east, at lane i
   * - ``hrx<i>_data``, ``hrx<i>_valid``
     - in
     - 200, 1
     - clk_hrx[i]
     - 380 ps input delay
     - west
   * - ``htx<i>_data``, ``htx<i>_valid``
     - out
     - 200, 1
     - clk_htx[i]
     - 380 ps output delay
     - west
   * - ``ltx<i>_data``
     - out
     - 200
     - clk_core
     - 400 ps output delay
     - east
   * - ``lrx<i>_data``, ``lrx<i>_flag``
     - in
     - 200, 100
     - clk_lrx[i]
     - 360 ps input delay
     - east
   * - ``s_axi_*``
     - 
     - 
     - clk_cfg
     - 950 ps in and out
     - north
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 195, 195
     - test clock (shift)
     - 
     - north

The AXI4-Lite port has a 12-bit byte address and 32-bit data:
``s_axi_awaddr[11:0]``, ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_wdata[31:0]``,
``s_axi_wstrb[3:0]``, ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_bresp[1:0]``,
``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_araddr[11:0]``, ``s_axi_arvalid``,
``s_axi_arready``, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``, ``s_axi_rvalid``,
``s_axi_rready``. The protection signals are not used and have no ports.

Scan chains 0 to 191 are the lanes' (lane ``i`` holds chains ``24i`` to
``24i+23``) and chains 192 to 194 are the top's own.

Host and line data ports
------------------------

* ``hrx<i>_data`` is captured on every clk_hrx[i] edge at which
  ``hrx<i>_valid`` is high and the TX FIFO write side is running. The host is
  expected to keep ``hrx<i>_valid`` high. Each missing word lowers the TX
  FIFO's fill for good, because the read side keeps its schedule. A gap of
  eight words or more always makes the FIFO underflow; a shorter gap may or
  may not, depending on the phase at which the FIFO started.
* ``ltx<i>_data`` carries one line word on every clk_core cycle.
* ``lrx<i>_data`` and ``lrx<i>_flag`` are captured on every clk_lrx[i] edge.
  There is no valid signal; the line delivers a word every cycle.
* ``htx<i>_data`` carries a host word on every clk_htx[i] cycle at which
  ``htx<i>_valid`` is high, and zeros otherwise. Once the RX FIFO has started,
  ``htx<i>_valid`` stays high until a flush.

Lane partition ports
--------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
   * - ``clk_core``, ``clk_hrx``, ``clk_lrx``, ``clk_htx``
     - in
     - 1
     - 
     - north at the SRAM groups (core, lrx); west (hrx, htx)
   * - ``rst_core_n``, ``rst_hrx_n``, ``rst_lrx_n``, ``rst_htx_n``
     - in
     - 1
     - asynchronous
     - with their clocks
   * - ``hrx_data``, ``hrx_valid``
     - in
     - 200, 1
     - clk_hrx
     - west
   * - ``htx_data``, ``htx_valid``
     - out
     - 200, 1
     - clk_htx
     - west
   * - ``ltx_data``
     - out
     - 200
     - clk_core
     - east
   * - ``lrx_data``, ``lrx_flag``
     - in
     - 200, 100
     - clk_lrx
     - east
   * - ``tx_mem42_*``, ``tx_mem84_*``, ``tx_mem126_*``
     - see below
     - 
     - clk_core
     - north
   * - ``rx_mem42_*``, ``rx_mem84_*``, ``rx_mem126_*``
     - see below
     - 
     - clk_lrx
     - north
   * - ``tx_enable``, ``rx_enable``
     - in
     - 1
     - asynchronous
     - north, east third
   * - ``tx_lock``
     - out
     - 1
     - clk_core
     - north, east third
   * - ``rx_lock``
     - out
     - 1
     - clk_lrx
     - north, east third
   * - ``tx_overflow_toggle``
     - out
     - 1
     - clk_hrx
     - north, east third
   * - ``tx_underflow_toggle``
     - out
     - 1
     - clk_core
     - north, east third
   * - ``rx_overflow_toggle``
     - out
     - 1
     - clk_lrx
     - north, east third
   * - ``rx_underflow_toggle``
     - out
     - 1
     - clk_htx
     - north, east third
   * - ``rx_corrected0_gray``, ``rx_corrected1_gray``,
       ``rx_uncorrectable0_gray``, ``rx_uncorrectable1_gray``
     - out
     - 4 each
     - clk_lrx
     - north, east third
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 24, 24
     - test clock (shift)
     - north, east third

Each SRAM group has, for delay D in 42, 84 and 126 and address width 6 for
D = 42 and 7 otherwise: ``*_waddr``, ``*_wdata[49:0]``, ``*_wen``, ``*_raddr`` and
``*_ren`` out, and ``*_rdata[49:0]`` in. Every output comes straight from a lane
flop, and ``*_rdata`` is captured by a lane flop in the cycle after the read.

The toggles change state once for each FIFO error. A toggle may also change
when its domain is reset; the top ignores that change (see the register map). The Gray counts step once
for each counted codeword. Scan outputs are tied low in the RTL and driven by
the stitched chains in the netlist.

Register map
------------

All registers are 32 bits wide at byte addresses aligned to 4. Reset values
apply after ``rst_cfg_n``.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ``IDENT``
     - RO
     - 0x1FEC0002
     - block identifier, revision 2
   * - 0x004
     - ``CONFIG``
     - RO
     - 0x00000208 (FLAG_CANDIDATES 2)
     - [7:0] lane count (8), [11:8] FLAG_CANDIDATES
   * - 0x008
     - ``TX_ENABLE``
     - RW
     - 0x000000FF
     - [7:0] transmit enable of lane i
   * - 0x00C
     - ``RX_ENABLE``
     - RW
     - 0x000000FF
     - [7:0] receive enable of lane i
   * - 0x010
     - ``LOCK_STATUS``
     - RO
     - 0
     - [7:0] tx_lock of lane i, [15:8] rx_lock of lane i, synchronized
   * - 0x014
     - ``FIFO_ERRORS``
     - W1C
     - 0
     - [7:0] TX overflow, [15:8] TX underflow, [23:16] RX overflow,
       [31:24] RX underflow; sticky, set by each toggle of the lane's output
       except while the toggle's own domain is in reset
   * - 0x018
     - ``LOCK_LOST``
     - W1C
     - 0
     - [7:0] TX lock lost of lane i, [15:8] RX lock lost of lane i; sticky,
       set by each fall of the matching bit of ``LOCK_STATUS``
   * - 0x100 + 8i
     - ``CORRECTED[i]``
     - RO, write clears
     - 0
     - corrected codewords of lane i, both decoders
   * - 0x104 + 8i
     - ``UNCORRECTABLE[i]``
     - RO, write clears
     - 0
     - uncorrectable codewords of lane i, both decoders

Unused bits read as 0. An address whose bits [1:0] are not zero is not in
the map. A read or write of an address not in the map gets SLVERR, reads
return 0, and writes change nothing. Writes to RO registers are
ignored with OKAY. ``WSTRB`` selects bytes for ``TX_ENABLE``, ``RX_ENABLE``,
``FIFO_ERRORS`` and ``LOCK_LOST``; a counter is cleared by a write with any
strobe bit set.

The counters saturate at 0xFFFFFFFF. A count is delayed by about six clk_cfg
cycles between the decoder and the counter (synchronizer and sampling).

Lock loss
~~~~~~~~~

``LOCK_LOST`` tells software that a lock was lost since it last looked, even
when the lane has locked again by the time ``LOCK_STATUS`` is read. A bit is
set in the clk_cfg cycle after the matching synchronized bit of
``LOCK_STATUS`` falls, whatever the cause: lost markers, a FIFO flush, a lane
reset or a cleared enable. A lock shorter than a clk_cfg cycle, such as one
that a flush or a cleared enable ends at once, may never show in
``LOCK_STATUS`` and may then set no bit. A set bit stays set through the
relock until software writes a 1 to it. A W1C works as for ``FIFO_ERRORS``. A 1 with
``WSTRB[0]`` clears a bit of [7:0], a 1 with ``WSTRB[1]`` a bit of [15:8], and
``WSTRB[3:2]`` clear nothing. A byte store that the interconnect copies onto
all four byte lanes (0xFFFFFFFF with one strobe bit) therefore clears only its
own byte.

For example, a receive relock on lane 3 reads as ``LOCK_STATUS`` bit 11 low
for a while and then high again. Once it is back, ``LOCK_LOST`` still reads
0x00000800, and a write of 0x00000800 with ``WSTRB`` 0010 clears it.

Every lane reset and enable in the table under `Lane resets and enables at
the ports`_ that makes a bit of ``LOCK_STATUS`` fall sets the matching bit of
``LOCK_LOST``, and one that leaves ``LOCK_STATUS`` alone (``rst_htx_n``)
sets nothing. A rise of ``LOCK_STATUS`` never sets a bit.

The lock synchronizers are reset with clk_cfg (``rst_cfg_n``), so their
outputs stay low through a clk_cfg reset and rise two cycles after it ends.
Neither edge of that reset counts as a fall. ``rst_cfg_n`` clears every bit
of ``LOCK_LOST``, and the first synchronized sample after it sets nothing. A
read in the first cycle after ``rst_cfg_n`` rises returns 0, and so does one
after the locks are back.

AXI4-Lite behaviour
~~~~~~~~~~~~~~~~~~~

The port takes one read and one write at a time. A write is taken when both
its address and its data have arrived, in either order or together. The
register changes at the end of the cycle after the later of the two
handshakes, and that cycle is the write's cycle in the table of requests that
meet below. The write response is valid from the cycle after, so ``bvalid``
is first high two cycles after the later handshake. A read returns
the register's value in the cycle of its address handshake, and its data is
valid from the next cycle. A read address is taken only while no read
response waits, so ``arready`` is low while ``rvalid`` is high. Each
channel's valid may wait for ready, as the protocol allows. Every ready is low while clk_cfg is in reset and for at
most four cycles after ``rst_cfg_n`` rises.

A response holds its ``bresp`` and ``bvalid`` (or ``rresp``, ``rdata`` and
``rvalid``) unchanged until the master takes it. The address and data of a
second write are taken as soon as the first write's cycle has passed, also
while its response still waits for ``bready``. The second write waits for
that response: its write's cycle is the cycle after the first response's
handshake, ``bvalid`` is low in that cycle and high again in the next, with
the second write's own response. For example, a write to an unmapped address
followed by a write to ``TX_ENABLE`` gives SLVERR and then OKAY, whatever the
master does with ``bready`` in between.

Lane resets and enables at the ports
------------------------------------

Each lane domain reset and each enable acts on one lane alone, and in the
same way in every lane. The table gives what the ports and registers show
while the input is held and after it is released; the reset rules and the
lock are in the specification. A reset is held for at least 16 ns.

.. list-table::
   :header-rows: 1

   * - Input
     - While held
     - After release
   * - ``rst_hrx_n[i]``
     - the lane's TX bit of ``LOCK_STATUS`` falls within the reset, and
       ``ltx<i>_data`` carries idle words and filler from the stream switch
       on
     - the TX FIFO takes the host word at the fifth ``clk_hrx[i]`` edge
       after the rise (the sixth when the first edge misses it), and the
       transmit lock comes at the third marker taken
   * - ``rst_lrx_n[i]``
     - the lane's RX bit of ``LOCK_STATUS`` is low and ``htx<i>_valid`` falls
     - the receive lock comes at the third good marker; the counters hold
       what was counted before the reset
   * - ``rst_htx_n[i]``
     - ``htx<i>_valid`` is low and ``htx<i>_data`` is zero; the RX bit of
       ``LOCK_STATUS`` stays high
     - the host stream resumes with the words that the flush dropped left
       out
   * - ``rst_core_n``
     - every lane's TX bit is low and every ``ltx<i>_data`` is zero
     - idle words and filler, then the lock as after power-up
   * - ``TX_ENABLE`` bit i low
     - the lane's TX bit of ``LOCK_STATUS`` is low 16 clk_cfg cycles after
       the write's ``bvalid`` rises, and ``ltx<i>_data`` carries filler
     - the search starts at offset 0, and the lock comes at the third marker
       after the bit is set
   * - ``RX_ENABLE`` bit i low
     - the RX bit falls, no new codeword is counted and the RX FIFO runs
       dry, which sets the lane's RX underflow bit of ``FIFO_ERRORS`` once
       the lock has written ``START_FILL`` (3) words into it, since they
       start its read side even after the lock has ended; fewer words are
       flushed without an error and never reach ``htx<i>_data``
     - the receive search starts at offset 0 with the next word

None of these sets a bit of ``FIFO_ERRORS`` except the RX underflow of a
lane whose ``RX_ENABLE`` bit is cleared once its lock has written
``START_FILL`` words into the RX FIFO.

FIFOs and markers at the ports
------------------------------

The FIFOs have no port of their own, so their behaviour is seen at the data
ports and in ``FIFO_ERRORS``:

* A TX FIFO never hands on a word that was not written. A gap of eight
  ``hrx<i>_valid`` cycles or more ends the valid stream on ``ltx<i>_data``
  with the last word that was taken, sets the lane's TX underflow bit and
  drops the TX bit of ``LOCK_STATUS``.
* The fill trim and the start fill keep the latency within the
  specification's limits after every start for every word launched once the
  clocks are back on their frequency lock, also after a start during a clock
  step of a few percent in which the writing clock runs fast or the reading
  clock slow, and after a receive relock while clk_htx runs 3% slow. A word
  launched during such a step can wait longer. Such starts raise no FIFO
  error. A start while the writing clock runs slow, or the reading clock
  fast, leaves fewer words, and the FIFO can underflow once more after the
  step (on TX at the first marker match after the start, where the read
  schedule is set again).
* A received marker whose group has at most three wrong bits counts as a
  marker in every lock state, wherever the bits lie in the group, and one
  with four or more never does. The receive lock therefore comes at the third
  marker after a restart even when each of the three has three wrong bits,
  and is lost at the fourth of four markers in a row with four wrong bits.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A read and a write of one register in the same cycle
     - the read returns the value from before the write
   * - A counter write (clear) and counted events in the same cycle
     - the counter holds exactly the events of that cycle; no event is lost
   * - A counter read and counted events in the same cycle
     - the read returns the value from before those events
   * - A ``FIFO_ERRORS`` write of 1 and a new error on the same bit in the same
       cycle
     - the bit stays set
   * - A ``LOCK_LOST`` write of 1 and a fall of the matching lock bit in the
       same cycle
     - the bit stays set, and a write one cycle later clears it
   * - A ``LOCK_LOST`` read in the cycle in which a lock bit falls
     - the read returns the value from before the fall, and the bit reads
       set from the next cycle on
   * - An SRAM read and write of one entry in the same cycle
     - never happens: a branch of delay D uses D + 1 entries; the SRAM model
       flags it as an error and returns unknown data
   * - A lane's clk_lrx reset while the top samples its counts
     - the top holds that lane's counters while the reset is seen and takes a
       new baseline after it, so the counts' jump to zero adds nothing
   * - A clk_cfg reset while counts are moving
     - counters return to 0, the first synchronized sample after reset is the
       baseline, and nothing is counted for it
   * - A clk_cfg reset while a lane is locked
     - ``LOCK_LOST`` returns to 0, ``LOCK_STATUS`` reads the lock again two
       cycles after the reset, and no bit of ``LOCK_LOST`` is set by either
       edge

Changes from earlier releases
-----------------------------

Release 1.1 changed the register file. Address 0x018 was unmapped in release
1.0, so reads and writes there got SLVERR and reads returned 0. It now holds
``LOCK_LOST`` and answers OKAY to reads and writes. ``IDENT`` reads 0x1FEC0002
instead of 0x1FEC0001.

Release 1.2 changes two cases at the data ports. After a receive lock whose
words stayed below ``START_FILL`` in the RX FIFO, the next lock's first word
at ``htx<i>_data`` is its own host word 0; release 1.1 could send one or two
words of the ended lock ahead of it. A transmit lock whose match falls in the
TX read schedule's idle cycle raises ``tx_lock`` a cycle later and sends its
stream with two idle words, as every other lock does; release 1.1 sent three
and every line word a cycle late. ``IDENT`` still reads 0x1FEC0002, and the
ports and the register map are unchanged.
