e2: the ECO 1 bench for LOCK_LOST
=================================

ECO 1 maps ``LOCK_LOST`` at 0x018 and raises ``IDENT`` to 0x1FEC0002. The
bench of release 1.0 failed on the patched register file where it expected
IDENT 0x1FEC0001 and SLVERR at 0x018, so those expectations were changed
first, and the unmapped checks now take 0x01C to 0x024. The bench was then
written from the interface description of release 1.1, not from the RTL.

What the bench checks
---------------------

The top bench now holds a model of ``LOCK_LOST``, fed by a monitor of the
AXI4-Lite port, and every read of 0x018 in every run is compared with it. A
bit is known set, known clear, or open. A lock fall opens a window from its
cause (a lane reset pin, a TX_ENABLE or RX_ENABLE write, the end of the valid
stream on ``ltx<i>_data``, the fourth rejected RX marker) to the cycle by which
the bit must be set, and a W1C inside that window leaves the bit open until the
next clear. In the final bench the 36 reads of 0x018 judged 532 of their 576
bits. The open bits all come from the fall-and-clear trials, which are judged
by their own check.

.. list-table::
   :header-rows: 1

   * - Case
     - Run
     - Lanes
   * - fall after rst_hrx_n and rst_lrx_n, read in the first cycle after the
       last of them ends (0xFFFF)
     - ``resets``
     - all
   * - fall after rst_core_n, none after rst_htx_n, read in the first cycle
       after both end (0x00FF)
     - ``resets``
     - all
   * - fall after TX_ENABLE and RX_ENABLE are cleared
     - ``resets``
     - all
   * - transmit lock lost by a TX FIFO underflow (eight missing host words)
       and by a TX overflow flush
     - ``restarts``, ``faults``
     - all
   * - transmit and receive lock lost at four rejected markers
     - ``scenarios``
     - lane 2 only
   * - sticky across the relock, with ``LOCK_STATUS`` back at 0xFFFF
     - ``resets``, ``restarts``, ``faults``
     - all
   * - W1C of 0xFFFFFFFF with WSTRB 0100 and 1000 (nothing cleared), 0001
       and 0010 with the other byte set, and 0x5A5A5AA5 with 0001
     - ``resets``, ``faults``
     - all
   * - fall and W1C in one cycle, and W1C in the cycle after
     - ``resets``
     - all, one trial each
   * - read presented in the first cycle after ``rst_cfg_n`` with every bit
       set (0), and again with ``LOCK_STATUS`` back (0)
     - ``restarts``
     - all
   * - OKAY on reads and writes of 0x018, bits [31:16] read 0, IDENT
     - ``scenarios``, every read
     - 

For the meeting of a fall and a clear, TX_ENABLE is cleared one lane at a
time, and a W1C of that lane's bit follows as a second write while the first
response waits, so that it executes 2 to 9 cycles after the enable write. A
read is taken in the W1C's own cycle. From the ``resets`` log:

.. code-block:: text

   LOCK_LOST trial: lane 1 W1C 3 cycles after the TX_ENABLE write, read 0, bit after 1
   LOCK_LOST trial: lane 2 W1C 4 cycles after the TX_ENABLE write, read 0, bit after 1
   LOCK_LOST trial: lane 3 W1C 5 cycles after the TX_ENABLE write, read 1, bit after 0
   LOCK_LOST: the fall landed in the cycle of the W1C 4 cycles after the TX_ENABLE write

Lane 2's W1C executed in the cycle of the fall and the bit stayed set, and
lane 3's cleared it in the cycle after. A copy of the register file where
the clear wins (outside the repository) failed the ``resets`` run on lane 2:
``LOCK_LOST bit 2: read 0 with the W1C 4 cycles after TX_ENABLE fell, then 0``.

Bench time
----------

The additions hook into the resets, relocks and enable writes that the runs
already make. The trials first took a read after each lane, which added
549 ns of simulated time to ``resets``. One read after all eight trials cut
that to 229 ns.

.. list-table:: Simulated time to the end of each run (ns)
   :header-rows: 1

   * - Run
     - Release 1.0 bench, IDENT and 0x018 fixed
     - Final bench
   * - workload
     - about 4,222
     - 4,224
   * - scenarios
     - 5,504
     - 5,524
   * - resets
     - 5,744
     - 5,974
   * - restarts
     - 7,149
     - 7,211
   * - faults
     - 4,475
     - 4,521

That is 1.3% more simulated time in all. Sign-off's bench check took the
following, each with ``signoff run signoff/ifec_top.toml --only bench -j 3
--out build/signoff/NAME`` on a shared machine whose load changed a lot:

* 47.9 s (``rtl_simulation_s``) for the first column, under a load of about 12;
* 35.2 s for the final bench (commit 4c273e1), 33 of 33 items passed;
* 30.2 s for the bench check of the mutants run below, at commit 5e05926.

The wall time therefore says little here, and the simulated time is the
better guide. Against the 39.0 s of t1, 1.3% more would be about 39.5 s, which
leaves almost no margin under the 40 s until the idle cycles are cut.

Mutants
-------

``signoff run signoff/ifec_top.toml --only bench,mutants -j 4 --out
build/signoff/eco_mutants``, at commit 5e05926 with the default draw, passed
both bars in 961 s: all 96.7% (29 of 30, 2 equivalent) and control 95% (19 of
20). The draw put no mutant on the new ``LOCK_LOST`` logic. Two survived:

* 18, lane 4's TX FIFO write pointer synchronizer bit 0 stuck at 1. The
  ``restarts`` run caught it in t1. The first ``LOCK_LOST`` read and W1C of that
  run had moved the eight missing host words by a few cycles, and the mutant
  no longer showed. Commit 4c273e1 runs those accesses inside the run's
  900-cycle wait, so the gap meets the FIFOs as before. The quick check
  against ``mutants/mutated.v`` with ``+test=restarts +signoff_mutant=18`` now
  fails with ``lane 4 TX: line word 43 (marker 5511) expected ... got ...``,
  and the same run with no mutant passes.
* 92 (control), lane 6's marker compare term, the miss listed in t1. It stays a
  listed miss.

The mutants run was not repeated at 4c273e1.

Not checked
-----------

* A receive lock lost at rejected markers is checked in lane 2 only, and a
  transmit lock lost at bad markers too. In every lane this needs about
  3.5 us more simulated time per run, as the rejected-marker relock of t1 did
  (44.4 s then), which the 40 s budget does not allow.
* The read after a lane reset comes in the first cycle after the last of the
  eight lanes' resets ends. For the other lanes it comes a few cycles later.
* The interface gives no bound for the receive lock's fall after an RX_ENABLE
  clear. The model takes the TX_ENABLE bound (16 cycles after the response)
  for it, and 32 cycles after the fourth rejected marker arrives.
* The meeting of a fall and a W1C is tried on the transmit lock only. The
  receive side runs on clk_lrx, which is not locked to clk_cfg, so its fall
  cannot be placed in a chosen cycle.
* ``make fourstate-top`` and the lane bench were not run with these changes.
