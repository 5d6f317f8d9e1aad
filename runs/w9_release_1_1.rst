w9: release 1.1
===============

Release 1.1 is commit cb438e1: ECO 1 (``LOCK_LOST`` at 0x018 and ``IDENT``
0x1FEC0002) on release 1.0's routed top, with the open items of release 1.0
that came before it: lane mutant 22 proved unreachable (t2), the top's seed-7
draw run again with new tests (t3), the bench's idle cycles and own functions
cut (t2, t4), the GDS written without dates, and the prerequisites of ``make
signoff`` checked at its start. The ECO's own record is e1, its bench e2.

The run
-------

``make signoff`` ran from a clean clone of cb438e1 into an empty build folder,
with an empty HOME, its steps side by side in 15 threads and
``SIGNOFF_FLAGS=--record``, so that its three whole sign-off runs wrote their
figures to runs/signoff.csv (committed after the run)::

    make signoff SIGNOFF_FLAGS=--record

It ended with ``32 passed, 1 failed`` after 4,219 s. The longest steps were
the top's whole sign-off (1,930 s on 10 threads), the lane's (1,464 s on 6),
the top's build (459 s on 8) and the ECO's build (325 s on 8: synthesis of the
added logic, the ECO stage, its views and picture). The run shared the machine
with the release runs of the first try below, so its times are those of a
loaded machine.

    SIGNOFF PASS ifec_lane: 27 passed; not applicable: lock, frozen, macros, antenna, levels, faults, record
    SIGNOFF PASS ifec_top: 30 passed; not applicable: lock, frozen, antenna, record

The failed step was the ECO top's whole sign-off. The kernel's out-of-memory
killer stopped it after 694 s, when every check it had reached had passed (the
last was ir), because the lane's and the top's ``--release`` runs had been
started beside it: three sign-off runs of up to 11 GB each, with mutant proofs
of up to 8 GB, in 47 GB. The top's ``--release`` run was killed with it. A
second try of the ECO top's sign-off beside the top's ``--release`` was killed
the same way after 713 s, in its mutant proofs. The step then ran alone on the
same build in the same checkout, as ``make signoff`` runs it but with nothing
beside it (2,069 s)::

    make eco1-signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=10
    SIGNOFF PASS ifec_top_eco1: 31 passed; not applicable: lock, antenna, record

The record check was not applicable because the runs wrote the figures; the
lock check is not applicable in a clone outside the project's own tree, and
``signoff lock`` passes in CI.

``signoff run --release`` then ran in the same checkout, with the recorded
figures, the lane's as soon as its whole run had ended, and the ECO top's
alone::

    signoff run signoff/ifec_lane.toml --release -j 3 --out build/signoff/ifec_lane.release
    SIGNOFF PASS ifec_lane: 28 passed; not applicable: lock, frozen, macros, antenna, levels, faults
    signoff run signoff/ifec_top_eco1.toml --release -j 10 --out build/signoff/ifec_top_eco1.release
    SIGNOFF PASS ifec_top_eco1: 32 passed; not applicable: lock, antenna

The lane's took 57 minutes beside the whole run, the ECO top's 35 minutes
alone.

The top's ``--release`` run, killed with the ECO's sign-off, ran again last,
alone, in the same checkout (36 minutes)::

    signoff run signoff/ifec_top.toml --release -j 10 --out build/signoff/ifec_top.release2
    SIGNOFF PASS ifec_top: 31 passed; not applicable: lock, frozen, antenna

It had also passed in the first try's checkout (below), with the same result.

The first try
-------------

The same run on the commit before (497fb80) passed every step but the ECO
top's sign-off, which failed one check:

    SIGNOFF FAIL ifec_top_eco1 (not signed off): 30 passed; failed: faults; not applicable: lock, antenna, record
    fail sram_collision: no item of bench went from pass to fail

The planted SRAM collision patches ``rtl/``, but the ECO configuration's bench
reads the patched tree that make copies from ``rtl/`` into the build folder,
so the fault never reached it. Its ``[[fault]]`` entry now remakes the tree
(``build = "make eco1-tree"``), and ``--only faults`` then passed in 90 s. The
lane and top of that try passed their whole runs and ``--release`` (28 and 31
checks passed), and every figure and view checksum of that try equals this
run's: the layouts are the same DEF files.

Sign-off's figures
------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ifec_lane
     - ifec_top (1.0)
     - ifec_top_eco1 (1.1)
   * - Setup WNS at SS, func (TNS)
     - +33.2 ps (0)
     - +85.0 ps (0)
     - +85.0 ps (0)
   * - Setup WNS at SS, shift (TNS)
     - +71.9 ps (0)
     - +259.2 ps (0)
     - +256.6 ps (0)
   * - Hold at FF, func and shift
     - +7.7 ps
     - +0.8 ps
     - +9.3 ps
   * - Hold at SS
     - +28.2 ps
     - +46.5 ps
     - +45.5 ps
   * - Router violations, DRC markers beyond the stock classes, LVS
     - 0, 0, pass
     - 0, 0, pass
     - 0, 0, pass
   * - Static IR drop, VDD / VSS (limit 1% lane, 2% top)
     - 0.90% / 0.89%
     - 1.89% / 1.84%
     - 1.89% / 1.84%
   * - Power at TT on the workload
     - 30.67 mW
     - 561.36 mW
     - 561.38 mW
   * - Clock skew (sign-off), worst clock slew at TT
     - 11.8 ps, 37.6 ps
     - 45.6 ps, 34.6 ps
     - 60.3 ps, 34.6 ps
   * - Frozen check against 1.0 (goals)
     - -
     - -
     - 164 added (at most 240), 0 removed, 0 resized, 0 moved (at most 0), 1,788 nets rerouted (at most 2,500)
   * - Equivalence (sign-off)
     - pass
     - pass
     - pass: 1,564 registers and 3,249 outputs
   * - Mutants, all / control (own bench alone)
     - 93.3% / 100% (86.7% / 90.0%)
     - 100% / 95% (the same)
     - 100% / 95% (the same)
   * - Coverage, lines / branches
     - 100% / 100%
     - 98.9% / 98.4%
     - 99.0% / 98.4%
   * - Bench, all five runs (``rtl_simulation_s``, at most 40 s)
     - 22.4 s (through the top's bench)
     - 21.6 s
     - 24.9 s (the patched bench, with the ``LOCK_LOST`` checks)

The power of the top is 1.8 mW above w8's 559.6 mW and the drop 0.01 points
higher, since sign-off's activity comes from the bench's workload run, which
changed (t2, t4); the layouts are w8's. For the same reason the lane's power is
30.67 mW against w8's 30.48 mW; its other figures are w8's.

At the release bars the mutants check counts the design's own bench alone. The
lane's survivors there are 3, 16, 19 and 22 of all and 92 and 105 of control
(86.7% and 90.0% against 85% and 70%); the top's and the ECO top's only 92.
Lane mutant 22 fails on no run, as t2 proves it cannot; 19 is the miss argued
in t1.

Own checks
----------

Every own check ran on both tops (the ``eco1-`` steps on the ECO top):

.. list-table::
   :header-rows: 1

   * - Step
     - 1.0
     - ECO 1
   * - flat-timing
     - setup +32.3 ps func, +95.0 ps shift at SS; hold +1.4 ps at FF, +28.8 ps at SS
     - setup +32.3 ps func, +91.9 ps shift at SS; hold +7.7 ps at FF, +28.8 ps at SS
   * - targets-check
     - SLVT top 20.77%, chip 4.69%; hold buffers top 2.57%; clk_cfg skew 45.9 ps, insertion 391.8 ps; clk_core 21.5 ps, 433.2 ps
     - SLVT top 20.64%, chip 4.69%; hold buffers top 2.55%; clk_cfg skew 57.4 ps, insertion 405.4 ps; clk_core as 1.0
   * - offset-table
     - 96 pins within 3.1 ps of the intended 90 ps lead
     - the same
   * - scan-shift
     - 195 chains, 91,620 flops
     - 195 chains, 91,652 flops (chain 193: 543)
   * - ir-own
     - 0.68% VDD, 0.64% VSS
     - the same
   * - views-qa
     - 14,432 port arcs of the SS and of the FF view within 2% of a period of flat timing
     - the same; medians of clock-to-output 376.8 / 470.8 / 636.5 ps at FF / TT / SS
   * - equivalence
     - -
     - eqcheck: EQUIVALENT (exit 0), the ECO's final netlist against the patched RTL

The lane's steps (its build, sign-off and its part of flat timing, targets and
views QA), the self-tests, the four-state runs and the bench figures passed as
in w8. The run regenerated the lane arrival table from its layouts; it differs
from the committed one by up to 2.1 ps (lane 0's clk_lrx at SS), as in w8, and
was not committed. The ECO top's views were written after that step and carry
the measured table; 1.0's were written before it.

``make eco1-fourstate-top`` (the patched tree's four-state scenarios run, with
``LOCK_LOST`` judged against the model at every read) came after the release
commit and is not in this run; it passed on its own in a clone of the next
commit, and CI runs it.

Repeats
-------

The lane's routed DEF (sha256 bf9497edbc8c...), 1.0's top (da401b597b12...)
and the ECO top (97b332953f56...) are those of the development builds and of
the first try, and every view's sha256 below is the same in both tries. The
GDS files now carry zero dates, so their checksums repeat too; w8's differ,
since they carried the time of writing.

Views
-----

Written by ``make views`` (``make views-checksums`` and ``make
eco1-views-checksums``). The LEF and Liberty files of 1.0 are committed in
``views/``, those of the ECO top in ``views/eco1/``, and sign-off's rebuilt
check found each equal to the one built here.

Release 1.0's views, rebuilt::

    ifec_lane.gds                bed94c3a65bb88eb494b7e0ded15f5e9d8e0d8d760c65c8d7505f059ce1e2825
    ifec_lane.lef                72c9ad2712fd47ec325ebda73acf09d6681efc0a81955282eec7d097503d1ff0
    ifec_lane.v                  40d83371066c342bea653272098764fbbfdb1e334069a1ad23b032ea7629592a
    ifec_lane.spef               95fadc223d1706dd4ce625dcd6b4a939c6391cadba5b83882c8e5950b880ca1f
    ifec_lane_slow.lib           c2034ef024755fff17c659515dfff2da3d858fc90154c4676e7e19f57189eebc
    ifec_lane_typ.lib            3402c1766aad0444c4b9a85f8373a601b595991d8d82ad7961230b3498c25fae
    ifec_lane_fast.lib           5d8517aa8e7e02fc2fa199ef753980856bffcf11274ab1867dc445d3ae16c36f
    ifec_lane_views.sdc          6ee2e8534f78822002d5b16d26c75b5efd3d78dc8aa357084d85b7ed9be84f3b
    ifec_lane_views_shift.sdc    6c2f10df28fca4f6efe2215cc94c05453183927b4e224224ab4c615d05daf00c
    ifec_lane_shared.sdc         570fcf14577c1342cd3da424fd60d428644c86cf4e3a7137bab80f2e9d50eac5
    ifec_top.gds                 0dcf872660a436d3560d0fe606f1696628d24cac3146763fe1e1db81694b04df
    ifec_top.lef                 308b872398504867a7532789138ec6d2fd7e7f7de45eb9085087a4a9810ab759
    ifec_top.v                   b4d76fc15369f451feda2a8fac2588daa30661e17244987deb0557a691a52c2a
    ifec_top.spef                9a166d8bd1d02ee5ac83260b3cae242c754529c8ee1d25d97fd604ddff179b62
    ifec_top_slow.lib            4b3cd7e927158e93da3de11bfbe3cf9a5dbbdb8801e462765fda796f5260877b
    ifec_top_typ.lib             7e4160bf7d89b10734ebbd2dfbb3f0f4035307b98925350edb955787ce03a63a
    ifec_top_fast.lib            3a3d0adc4f09d642ac74fedbd182c2c79a01f37df8911d4fd26c9d9a6a184e7f
    ifec_top_views.sdc           f64d9c0d3dd269bba9795a1716d9562ef591096ab18431c5cd44115e6c70d3d5
    ifec_top_views_shift.sdc     64b0e0e3e8de365edf4ed7ec844491af7c22b570087b467626e1b552c7f81e3f
    ifec_top_shared.sdc          43f4094302f31ce34ef4528207415a7a6d12dc8174d4ed106bc6c45bc4cffc27
    ifec_top_lane_arrival.sdc    35fe7c99ed06db048b1fa1966d5b1c835a5df437abcef12b327041eee504f81f

Release 1.1's top (the lane's views are release 1.0's)::

    ifec_top.gds                 65617c8f9e2afa0ba858b8c471e873eb2d47cccb8c9c90068041ff0ae905828c
    ifec_top.lef                 d4ac67d02a8a73dc9f26e9fd9003f1370c813b583c4d951ecbdcc83db3dcb011
    ifec_top.v                   692cd072a57d25848cad1de3866ac5829fbca1a8b4cade138b5beb159231a9eb
    ifec_top.spef                32acae8caf666abbc265590157d2f2d5ebf8ae30995c9283ef1ad5ea421fce8f
    ifec_top_slow.lib            82674841331f1996ea325332dd39843e740b6fc476dd10888a52cef13be7aba6
    ifec_top_typ.lib             349021eec06a043cd363daf11e289837cec4b5b1d0e5f3bf470225572a9d41c5
    ifec_top_fast.lib            a4c2c7f83270938a0452746a68a020d1422346f606a7811fb8b17095ca8b9a28
    ifec_top_views.sdc           f64d9c0d3dd269bba9795a1716d9562ef591096ab18431c5cd44115e6c70d3d5
    ifec_top_views_shift.sdc     64b0e0e3e8de365edf4ed7ec844491af7c22b570087b467626e1b552c7f81e3f
    ifec_top_shared.sdc          43f4094302f31ce34ef4528207415a7a6d12dc8174d4ed106bc6c45bc4cffc27
    ifec_top_lane_arrival.sdc    6b5baaf24d57ed4d3866ba397f0967e8bca1b3a95cfbc481bf4e4876dd3df2f1
