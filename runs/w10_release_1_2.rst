w10: release 1.2
================

Release 1.2 is commit fa8b825: the lane repair of run l2, with ``LOCK_LOST``
(ECO 1 of release 1.1) moved from its patch into ``rtl/`` and ``tb/``, and
both levels laid out again by the unchanged flow in the fixed outline. The
ECO's own rules no longer take part in ``make signoff`` or CI; they run at
commit cb438e1.

The trial
---------

A first ``make signoff`` ran on a clean clone of 62cb952 (the repaired RTL,
before the new tests and views were committed), with 11 threads. Every step
of the build and every own check passed. The lane's sign-off failed only
``rebuilt``, since the committed LEF and Liberty were still release 1.1's::

    SIGNOFF FAIL ifec_lane (not signed off): 27 passed; failed: rebuilt; not applicable: lock, frozen, macros, antenna, levels, faults

The top's sign-off, which needs the lane's, did not start, and the own checks
that read the lane's sign-off were left out too. After the built views were
copied into that checkout, the top's sign-off and those checks ran there by
hand. The top failed only ``levels`` (the lane's verdict above) and
``record``, whose figures had moved with the new layout::

    SIGNOFF FAIL ifec_top (not signed off): 29 passed; failed: levels, record; not applicable: lock, frozen, antenna
    fail cell_area_um2: 2578.1, recorded as 2519.8 (within 50.4)
    fail synth_cells: 5433, recorded as 5229 (within 105)
    fail wire_length_um: 6.5853e+05, recorded as 6.3086e+05 (within 1.26e+04)

The top grows by the 32 ``LOCK_LOST`` flops, their clock gate and decode (204
more cells from synthesis, 565 more placed). The views were committed from
that build (7e249b1, a30d72e) together with the pictures. The trial's bench,
without the new restarts, let two mutants of the new logic survive: the
lane's 96 (the idle-cycle lock held off) and the top's 104 (bit 2 of the RX
FIFO's quiet count held at 1, so the count never reaches 16 and the flush of
a short lock's words never comes). The function
checks with the new bench (CI below, and this run) catch both.

The run
-------

``make signoff`` ran from a clean clone of fa8b825 into an empty build folder,
with an empty HOME, 15 threads and ``SIGNOFF_FLAGS=--record``, so that the two
whole sign-off runs wrote their figures to runs/signoff.csv (committed after
the run)::

    make signoff SIGNOFF_FLAGS=--record

It ended with ``21 passed, 0 failed`` after 117 minutes. The CI dry run below
shared the machine for its first 20 minutes. The longest steps were the top's
whole sign-off (4,184 s on 10 threads, most of it the deck), the lane's
(2,602 s on 6), the top's build (567 s on 8) and the lane's (235 s on 8)::

    SIGNOFF PASS ifec_lane: 27 passed; not applicable: lock, frozen, macros, antenna, levels, faults, record
    SIGNOFF PASS ifec_top: 30 passed; not applicable: lock, frozen, antenna, record

Both layouts equal the trial's: the lane's DEF has sha256 448e22e6…, the
top's 64f46cad…, and the committed LEF and Liberty equal the built ones
(sign-off's rebuilt). Every own check passed: flat timing in both modes, the
targets, the offset table (its hand-off copy ``doc/offset_table.csv`` is
committed from this run), scan shift through 195 chains and 91,700 flops, the
top's own drop analysis, views QA, the four-state runs, the bench figures and
the self-tests.

The bench's five runs took 39.1 s in the lane's bench check and 48.0 s in the
top's, at a load average of about 13 on the 15 cores, beside the other steps.
Sign-off notes a bench over 40 s, since it slows gate-level runs and mutants,
but sets no limit on it. No quiet measurement was made.

Mutants of the default draw: lane 93.3% of all and 100% of control, with 19
and 22 surviving (86.7% and 90.0% by the design's own bench alone); top 100%
and 95%, with 92 surviving.

``signoff run --release`` then ran in the same checkout, the lane's beside
the top's whole run and the top's after it::

    signoff run signoff/ifec_lane.toml --release -j 3 --out build/signoff/ifec_lane.release
    signoff run signoff/ifec_top.toml --release -j 10 --out build/signoff/ifec_top.release

Both passed::

    SIGNOFF PASS ifec_lane: 28 passed; not applicable: lock, frozen, macros, antenna, levels, faults
    SIGNOFF PASS ifec_top: 31 passed; not applicable: lock, frozen, antenna

The lane's took 112 minutes beside the top's whole run and release run, the
top's 60 minutes. At the release bar, by the design's own bench alone, the
lane's mutants were 86.7% of all and 90.0% of control (survivors 3, 16, 19,
22, 92 and 106 of the lane's draw); the top's survivor was 92.

View checksums (sha256, first 16 digits):

.. list-table::
   :header-rows: 1

   * - View
     - ifec_lane
     - ifec_top
   * - GDS
     - ef2be0dd36907af5
     - 03780091760ac0b1
   * - LEF
     - b86df0f6eecda905
     - 2a774a8164daa464
   * - netlist
     - b4f5605bfbc707e9
     - 89e33eb95eaddbb8
   * - SPEF
     - 1387214297eb043e
     - dd07f85137923565
   * - Liberty SS / TT / FF
     - 8faaa44a57662e60 / 024aed7adc6e0a33 / 78d38ce22dc1b065
     - ce9d024a4cf1bb8b / 2a7ab54232c94a85 / 22cbc9fa4b0586b9


Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 (w9)
     - 1.2 (w10)
   * - Lane setup at SS, func / shift
     - +33.2 / +71.9 ps
     - +31.2 / +160.2 ps
   * - Lane hold at FF / SS
     - +7.7 / +28.2 ps
     - +7.1 / +20.2 ps
   * - Top setup at SS, func / shift
     - +85.0 / +256.6 ps
     - +81.9 / +291.8 ps
   * - Top hold at FF / SS
     - +9.3 / +45.5 ps
     - +16.6 / +39.9 ps
   * - Flat timing, setup at SS / hold at FF
     - +32.3 / +1.4 ps (1.0's layout, w8)
     - +30.3 / +7.7 ps
   * - Static IR drop, lane / top VDD
     - 0.90% / 1.89%
     - 0.86% / 1.88%
   * - Power at TT, lane / top
     - 30.5 / 561.4 mW
     - 30.4 / 558.1 mW
   * - clk_cfg skew and insertion at SS
     - 57.4 ps, 405.4 ps
     - 47.5 ps, 393.0 ps
   * - SRAM clock offsets, extracted at SS (intended 90 ps lead)
     - 90.4 to 93.1 ps
     - 90.7 to 93.0 ps
   * - Scan flops, top chains
     - 91,652; 510, 543, 511
     - 91,700; 521, 521, 522

The lane's worst setup path runs from the line gearbox into the precoder, and
the top's is the line TX output of lane 6. The top's
worst hold at FF is on a counter's scan input in the register file.

Lane arrival table
------------------

``make lane-arrival`` measured the routed lane and top after the layout. The
table differs from the committed one, with which the top was laid out, by up
to 16.3 ps: lane clk_lrx arrives 9.5 ps earlier at FF and 16.3 ps earlier at
SS, clk_htx 10.4 and 12.8 ps later, clk_core 4.1 and 5.6 ps earlier, clk_hrx
within 1.6 ps. The lane's tree changed with its new layout. Sign-off and flat
timing read the measured table in the run checkout and pass; the views carry
the committed one. The measured table is not committed, so that the next
build stays the same as this one.

CI
--

``.ci/run`` on a clean clone of aa0ad31 with an empty HOME, beside this
run's start, passed 14 of 15 steps in 20.3 minutes. The lane's function
check failed in 2 s, because a process of an earlier, stopped try in the
same folder still wrote into its output folder. Run again alone in that
checkout, it passed in 9.6 minutes, with lane mutants 19 and 22 surviving as before. The top's function check, with the new bench, caught
every mutant of the default draw but 92.
