# emei-ifec

emei-ifec is the inner-FEC block of a 1.6T optical module DSP, built in ASAP7
for 1.125 GHz. It carries eight 200G PAM4 lanes between the host SerDes on the
west and the line SerDes on the east. On transmit each lane finds the RS(544,514)
codewords by their alignment markers, interleaves them over four codewords,
adds a BCH(144,136) code and precodes the result for a (1+D) channel; on
receive it reverses each step and uses the line receiver's low-confidence flags
to correct the two-bit errors that one PAM4 symbol error leaves after
precoding. Each lane is a hardened partition placed eight times, and the top
holds the lanes, 48 interleaver SRAMs and an AXI4-Lite register file.

<img src="doc/images/ifec_top_routed.png" width="300" alt="routed top: eight lanes stacked north to south, each between its TX SRAM group on the west and its RX SRAM group on the east">

This is **release 1.2**, built from commit fa8b825. Its changes at the data
ports are listed in the interface description, section "Changes from earlier
releases". One `make signoff` from a clean checkout of that commit, into an
empty build folder, gave SIGNOFF PASS for `ifec_lane` (27 checks passed) and
`ifec_top` (30), and passed every own check; `signoff run --release` then gave
SIGNOFF PASS on both in the same checkout (lane 28 checks, top 31,
runs/w10). Both levels are **signed off**; nothing is open in
`signoff/pending`.

Earlier releases: 1.0 is commit 0d6249c (runs/w8) and 1.1 is commit cb438e1
(runs/w9), which applied ECO 1 to 1.0's rebuilt top. The ECO's patch, stage
scripts and sign-off configuration stay in the tree (`eco/`,
`flow/top/eco1_*`, `flow/top/config_eco1.mk`, `flow/top/picture_eco1.tcl`,
`tools/eco1.mk`, `signoff/ifec_top_eco1.toml`) but are no longer part of the
build or CI; they run at commit cb438e1. The outline is fixed: the lane is
234.792 x 49.680 um and the die 309.960 x 436.192 um.

### Release 1.2 against 1.1

Run w9 gave the 1.1 column and run w10 the 1.2 column, each from its whole
sign-off and own checks; runs/l2 has the faults, their tests and the repair.

| Figure | 1.1 (ECO 1 on 1.0's layout) | 1.2 (both levels laid out again) |
|---|---|---|
| Lane setup WNS at SS, func / shift (TNS) | +33.2 / +71.9 ps (0) | +31.2 / +160.2 ps (0) |
| Top setup WNS at SS, func / shift (TNS) | +85.0 / +256.6 ps (0) | +81.9 / +291.8 ps (0) |
| Worst hold at FF, lane / top | +7.7 / +9.3 ps | +7.1 / +16.6 ps |
| Flat timing across both levels, setup at SS / hold at FF | +32.3 / +1.4 ps (1.0's layout) | +30.3 / +7.7 ps |
| Router violations, DRC beyond the stock classes, LVS | 0, 0, pass | 0, 0, pass |
| Static IR drop, lane / top (limits 1% and 2%) | 0.90% / 1.89% | 0.86% / 1.88% |
| Power at TT on the workload, lane / top | 30.5 / 561.4 mW | 30.4 / 558.1 mW |
| Cells, lane synthesis / top placed | 38,567 / 22,331 (1.0) | 38,661 / 22,896 |
| Scan | 195 chains, 91,652 flops | 195 chains, 91,700 flops |
| Mutants of the default draw, lane / top, all and control | 93.3% and 100% / 100% and 95% | 93.3% and 100% / 100% and 95% |
| Bench, all five runs (sign-off's note above 40 s) | 21.6 s | 39.1 s in the lane's check, 48.0 s in the top's, at a load of about 13 |

## Targets and results

Every figure is from run w10, the whole sign-off of release 1.2 and its own
checks, unless the row names another run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| clk_core and clk_lrx | 1.125 GHz, setup at SS with 5% OCV, 27 ps uncertainty | lane +31.2 ps in func, +160.2 ps in shift, TNS 0 (sign-off); top +81.9 ps in func, +291.8 ps in shift, TNS 0 (sign-off); flat across both levels +30.3 ps in func, +124.0 ps in shift | runs/w10 |
| Hold at SS and FF, 8 ps uncertainty | no violation | lane +7.1 ps at FF, +20.2 ps at SS (sign-off, both modes); top +16.6 ps at FF, +39.9 ps at SS (sign-off, both modes); flat +7.7 ps at FF and +20.2 ps at SS in both modes | runs/w10 |
| Throughput | 1,000 words per 1,000 cycles, every lane and port | 1,000 | bench `test=workload` |
| Transmit latency beyond the branch delay | 16 clk_core cycles | 12.93 in the workload; 13.27 after a lane reset in mid-traffic; 13.33 worst of the restarts during clock steps (every lane in the integration notes) | bench `test=workload`, `test=resets`, `test=restarts`, runs/l1, runs/l2 |
| Receive latency beyond the branch delay | 18 clk_lrx cycles | 15.05 in the workload; 15.14 after a lane reset in mid-traffic; 16.96 worst of the restarts | bench `test=workload`, `test=resets`, `test=restarts`, runs/l1, runs/l2 |
| Decoder occupancy | 69% planned | 69.4% | bench `test=workload` |
| Lane size | 27,000 cells planned | 38,661 cells at FLAG_CANDIDATES 2 (corrected plan 40,000) | runs/s1, runs/w10 |
| Top size | 11,000 cells planned | 5,433 cells from synthesis, 22,896 standard cells routed (corrected plan 24,000) | runs/w10 |
| Starting utilization in the lane | 54% | 54.14% in the fixed outline (67.3% routed) | runs/w10 |
| Channels between lanes | at most 12 um | 4.08 um | runs/w10 |
| SLVT share | at most 32% of cells | lane 3.2%, top 14.3%, chip 3.8% | runs/w10 |
| Insertion delay | 600 ps per clock | clk_core 427 ps at SS, clk_cfg 393 ps, every lane clock 263 ps or less | runs/w10 |
| Skew | 100 ps per domain, offset pins aside | 47.5 ps (clk_cfg), 22.6 ps (clk_core), lanes' clocks 16.4 ps or less | runs/w10 |
| SRAM clock offsets | 150 ps, extracted within 15 ps of the intended | intended lead 90 ps at SS; extracted 90.7 to 93.0 ps, all 96 pins within 3.0 ps (`doc/offset_table.csv`) | runs/w10 |
| Hold buffers | under 10% of cell area | lane 3.2%, top 2.3% | runs/w10 |
| Static IR drop | 3% per rail (1% lane, 2% top) | lane 0.86% on VDD and 0.82% on VSS; top 1.88% on VDD and 1.83% on VSS at 558 mW, with the register files at their Liberty power (sign-off); own analysis of the top 0.68% and 0.64% at the requirements' SRAM power | runs/w10 |
| Die | 54% starting utilization | 309.960 x 436.192 um (135,202 um2), lane 234.792 x 49.680 um (11,664 um2) | runs/w10 |

Latency and throughput come from the RTL simulation.

## Using the repository

The project needs the installed `signoff` command, which is the project's
sign-off, and the tools listed in [tools/README.rst](tools/README.rst)
(synthesis, place and route, simulation, equivalence), with Verilator, Python 3,
Debian's `python3-scipy` for the own drop analysis (run by `/usr/bin/python3`),
`patch` for the planted faults, and OpenROAD-flow-scripts in `$FLOW_HOME`.
Make `build/` a link to a folder of its own (for example under `/var/cache`)
before a long run.

The test command, which CI runs on every landing:

    make ci

It runs the reference model's self-test, the four-state runs of the lane's
resets and of the top's scenarios, the bench figures against their targets,
the FIFO unit test and its planted-fault run, `signoff lock`, the function
checks of both levels (`signoff run --only lock,design,bench,mutants,coverage`,
each with its own `--out`), lane synthesis, the lane flow through its first
global placement with the constraint, macro and supply checks and the
floorplan check, the equivalence of that placed netlist with the RTL, top
synthesis and `signoff run --early` on both levels. The steps run side by
side within 15 threads, each at a fixed thread count and with its log in
`build/ci/`, and a step that reads another's results waits for it. A failed
step prints the end of its log, and the run ends with a line `N passed, M
failed`. The top's mutants set the run's length, 14 to 25 minutes
([runs/ci_time.rst](runs/ci_time.rst), runs/w10).

    make signoff

checks its prerequisites first, then rebuilds both levels from synthesis to
GDS and their hand-off views, runs the whole sign-off of `ifec_lane` and
`ifec_top`, then the project's own checks: flat timing across the hierarchy
in both modes, the targets that sign-off does not measure (SLVT share,
hold-buffer area, utilization, channels, insertion delay, skew), the SRAM
clock offset table and its hand-off copy, the scan shift through every chain,
the own static drop analysis of the top, the QA of the hand-off views with
their checksums, the four-state runs and the bench figures. `SIGNOFF_FLAGS`
passes options such as `--record` or `--release` to the two whole sign-off
runs.
The first step, `make prerequisites`, takes a few seconds. It looks for every
command that the steps call, for `$FLOW_HOME` with its asap7 platform, and for
every module that each Python script imports, under the interpreter that runs
that script (SciPy under `/usr/bin/python3`, for example). It names whatever
is missing, and no other step starts unless it passes.
`make prerequisites-self-test` shows it failing on a made-up command, path,
module and interpreter.
The steps of `make signoff` run side by side within 15 threads: the lane's
sign-off beside the top's layout, the top's sign-off once the lane's has
passed, since it reads the lane's power and verdict. `make views` writes the
hand-off views (GDS, LEF, Liberty for SS, TT and FF, netlist, SPEF, SDC) of
both levels from the routed databases, `make views-qa` checks them (pins,
units, corners and the top's port arcs against flat timing), and `make
views-commit` copies the LEF and Liberty of both levels into `views/`, where
sign-off's rebuilt check holds them equal to the built ones. Each stage of
the build starts again only when the content of its inputs changes. Both GDS
files are written with zero dates in their library and structure headers, so
two builds from the same database give the same sha256 (`make
views-checksums`).

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the lane (`ifec_lane`) and the top (`ifec_top`) |
| `sim/` | behavioural models of the SRAM macros and the clock-gate cell, for simulation only |
| `tb/` | the top-level testbench `ifec_top_tb`, its run list, the lane-level bench and the four-state checks |
| `model/` | the reference model, its self-test and the case generator |
| `tests/cases/` | generated input and expected files for the bench |
| `constraints/` | SDC of both levels in modes `func` and `shift` |
| `eco/` | ECO 1 of release 1.1: the RTL and bench patch, the added logic and the make rules of its tree, stage, views and checks; they run at commit cb438e1 and are not part of the build |
| `flow/` | floorplan, pins, power grid, scan, placement, clock tree, routing and view scripts of both levels |
| `tools/` | rules and settings of the synthesis, equivalence, place-and-route and simulation tools |
| `signoff/` | sign-off configurations, locked limits and open items |
| `doc/` | specification, interface, integration notes with the pin map, SRAM clock offset table, design review |
| `views/` | LEF and Liberty (SS, TT, FF) of the lane and the top, generated by `make views` and copied by `make views-commit` |
| `runs/` | run table and records |
| `designs/` | design files for sign-off, generated by `scripts/design_json.py` |
| `scripts/` | the own checks (flat timing, targets, offsets, scan shift, bench figures, floorplan) and build helpers |

## Known weaknesses

## Known weaknesses

- The top's port budgets take the lanes' register arrival from a table that
  `make lane-arrival` measures on the routed lane and top. Release 1.2 was
  laid out with the table of release 1.0, and the one measured on the new
  layout differs from it by up to 16.3 ps (lane clk_lrx at SS, earlier than
  the table) and 12.8 ps (clk_htx at SS, later). Sign-off and flat timing
  judge the budgets with the measured table and pass, but the layout's repair
  saw the old one, and the top's hand-off views carry the old one too. The
  measured table is not committed, so that the next build stays the same as
  this one; the next layout run should start from it.
- The RX FIFO's flush of a short lock's words waits 16 clk_lrx cycles without
  a word. That a fill of three words shows the reader moving within about 11
  cycles is our count from the RTL, not a proof, and the bench's cut locks
  that left three or more words (4, 7 and 10) all started their reader well
  inside it (runs/l2).
- `tx_lock` is not a port of the top, so the bench takes the restart cycle r
  of its new transmit trials from its own model of the TX read side, which
  follows the FIFO's start and trim timing (runs/l2). The receive cut trials
  that leave one or two words sit between 1.7 and 2.6 cycles after the
  marker, set by each lane's clock phase.
- `IDENT` reads 0x1FEC0002 in releases 1.1 and 1.2 alike, so software cannot
  tell whether a block has the repaired lane.
- One mutant of the top's default draw survives the bench (100% of all, 95%
  of control, runs/w10), as in releases 1.0 and 1.1. Mutant 92 removes, in
  lane 6, the term of the receive marker compare that counts three wrong bits
  in bits 40 to 43 with one in bits 44 to 47 as four, and no marker of the
  bench has that spread. With seed 7 the top's own bench caught 93.3% of all
  and 80% of control on release 1.1's RTL (runs/t3); that draw was not run
  on 1.2. Of its survivors, 30 (a TX FIFO full test that is wrong for half of
  the write pointer's states) is reachable and has no test yet. The other five
  (12, 95, 102, 106 and 110) change nothing that the ports show while clocks
  and resets follow the specification, as argued in runs/t3, but no proof of
  them has been decided.
- Two lane mutants survive the lane's benches (93.3% of all, 100% of
  control; 86.7% and 90.0% by the design's own bench alone, which binds at a
  release). Mutant 19 holds decoder 1's second-stage clock gate open. The
  136-bit message register behind it then loads in every cycle, but every
  reader takes it only with `message1_valid`, the registered stage-1 valid
  that also enables the gate, so the change shows only on the RX SRAM write
  data while the write enable is low. Mutant 22 leaves one flag lane of the
  receive gearbox unshifted at one shift level; it changes only a flag of the
  second codeword in cycles where that codeword is not valid. `make
  gearbox-flag-proof` proves the gearbox's outputs equal with and without it
  (the decoder's part of the argument is read from its RTL, not proved), but
  sign-off's own proof stops undecided at 8 time frames and still counts it
  (runs/t2). The seed-7 draw of the lane leaves 18 and 25, also misses
  (runs/t1). On the trial's bench, before the new restarts, the lane's mutant
  96 (the idle-cycle lock held off) and the top's 104 (a bit of the RX FIFO's
  quiet count held at 1, so the short lock's flush never comes) survived; the release bench catches both (runs/w10).
- The bench's five runs took 39.1 s and 48.0 s of simulation in the lane's and
  the top's bench checks of the release run, at a load average of about 13, against the 40 s above which sign-off notes that
  gate-level runs and mutants slow down. The new restarts cost about 35% more
  instructions in that run (runs/l2), and on a loaded shared machine the
  earlier bench already took 26.9 to 39.9 s (runs/t4).
- The earlier restart of `test=restarts` holds `rst_hrx_n` for 17 clk_hrx
  cycles at the nominal period during a 3% fast step, 15.5 ns against the
  16 ns of the interface (runs/l2).
- A stuck bit of a TX FIFO write pointer synchronizer shows at one restart
  phase only, and ``restarts`` keeps release 1.0's order so that it is caught
  (runs/t2). A restart at each phase of the 18-cycle schedule would test the
  synchronizers properly, at a relock for each.
- The ECO 1 bench checks of release 1.1 remain: a receive lock lost at
  rejected markers, and a transmit lock lost at bad markers, are tried in lane
  2 only; the other lanes lose lock by a lane reset and by a cleared enable. A
  fall and a W1C in one cycle are tried on the transmit lock only, since the
  receive side's clock is not locked to clk_cfg (runs/e2).
- The restart sweep of runs/v1, with marker positions and pointer delays, read
  up to 15.1 cycles on transmit and 16.9 on receive; the top's bench has a few
  clock steps per lane. Latencies are the RTL's.
- The scan shift simulation runs without cell delays: it checks the order,
  length and inversions of each chain, not its timing, which sign-off's shift
  mode covers.
- The Liberty views carry no on-chip variation derate, and the kit's single
  RC model gives one SPEF for all three corners (integration notes).
