u1: latency budget after the first unit runs
============================================

The unit testbenches of the first RTL measured each direction's chain outside
the FIFOs, and the FIFO unit test measured the FIFOs themselves with every
pointer bit delayed by 0 to 700 ps and up to one cycle of phase wander.

.. list-table::
   :header-rows: 1

   * - Part
     - First RTL (cycles)
     - After the cuts (cycles)
   * - TX FIFO write to read, worst phase
     - 7.5
     - 7.5
   * - FIFO read to ltx_data
     - 8 to 9
     - 7 to 8
   * - lrx port to RX FIFO write
     - 11 to 12
     - 8 to 9
   * - RX FIFO write to htx_data, worst phase (clk_lrx cycles)
     - 9.1
     - 9.1

With the first RTL both directions could miss their limits at the worst
phase: about 16.5 of 16 on transmit and 21 of 18 on receive. The FIFOs could
not give the time back (a start fill of 2 underflowed in 5 of 30 runs), so the
chains were cut within their stages: the precoder's mod-4 prefix now takes one
stage (blocks of 10 symbols in parallel with a prefix over the block sums), the
receive gearboxes one stage each, and the decoder two (syndrome; then decode,
retries and correction). Every unit still met 888.9 ps in its unit synthesis.

The workload run of the testbench then measured the worst latency over eight
lanes at eight clock phases: 12.93 clk_core cycles on transmit and 15.11
clk_lrx cycles on receive, against 16 and 18.
