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

This is **release 1.1**, built from commit cb438e1: ECO 1 on release 1.0's
routed database. It adds the `LOCK_LOST` register at 0x018 (a sticky W1C
record of every fall of a lane's transmit or receive lock) and raises `IDENT`
to 0x1FEC0002; ports, pins, outline and every cell of 1.0 stay where they were
(164 cells added, none moved, removed or resized). One `make signoff` from a
clean checkout of that commit, into an empty build folder, built release 1.0
and the ECO, gave SIGNOFF PASS for `ifec_lane` (27 checks passed) and
`ifec_top` (30), and passed every own check on both tops. Its sign-off of
`ifec_top_eco1` was killed for memory by release runs started beside it, and
passed when run again alone on the same build (31 checks passed).
`signoff run --release` then gave SIGNOFF PASS on each of the three in the
same checkout (runs/w9). All three are **signed off**;
nothing is open in `signoff/pending`.

Release 1.0 (commit 0d6249c, runs/w8) stays buildable bit for bit: `rtl/`,
`constraints/` and the 1.0 flow scripts keep its content, and the ECO's RTL
and bench changes are one patch, `eco/eco1.patch`, that make applies to a copy
of the tree in the build folder. The ECO edits no 1.0 flow script: its stage,
scripts and configuration are added files (`eco/`, `flow/top/eco1_*`,
`flow/top/config_eco1.mk`, `flow/top/picture_eco1.tcl`,
`tools/eco1.mk`, `signoff/ifec_top_eco1.toml`), and the Makefile only includes
their rules and adds the ECO's CI steps. The RTL of 1.0 is frozen at commit df249a1, and
the outline is fixed: the lane is 234.792 x 49.680 um and the die 309.960 x
436.192 um.

### Release 1.1 against 1.0

Both columns come from run w9, the whole sign-off of `ifec_top` and
`ifec_top_eco1` and the own checks of each top (runs/e1 has the ECO's record).

| Figure | 1.0 top | 1.1 top (ECO 1) |
|---|---|---|
| Setup WNS at SS, func / shift (TNS) | +85.0 / +259.2 ps (0) | +85.0 / +256.6 ps (0) |
| Worst hold at FF, both modes | +0.8 ps | +9.3 ps |
| Router violations, DRC beyond the stock classes, LVS | 0, 0, pass | 0, 0, pass |
| Static IR drop, VDD / VSS (limit 2%) | 1.89% / 1.84% | 1.89% / 1.84% |
| clk_cfg skew and insertion at SS (limits 100 and 600 ps) | 45.9 ps, 391.8 ps | 57.4 ps, 405.4 ps |
| Power at TT on the workload | 561.4 mW | 561.4 mW |
| Scan | 195 chains, 91,620 flops | 195 chains, 91,652 flops |
| Frozen check against 1.0 (goals) | - | 164 cells added (at most 240), 0 removed, resized or moved, 1,788 nets rerouted (at most 2,500) |
| Equivalence with the RTL | passes | eqcheck EQUIVALENT with the patched RTL; sign-off's equiv passes |
| Mutants of the default draw, all / control | 100% / 95% | 100% / 95% |
| Bench, all five runs (sign-off allows 40 s) | 21.6 s | 24.9 s |

## Targets and results

The table gives release 1.0's figures from runs/w8. Run w9 repeated each of
them on 1.0's rebuilt layouts (the top's power and drop moved by under 0.4%,
since the bench changed), and the ECO top differs from 1.0's only as the
table above shows.

| Target | Limit | Measured | Run |
|---|---|---|---|
| clk_core and clk_lrx | 1.125 GHz, setup at SS with 5% OCV, 27 ps uncertainty | lane +33.2 ps in func, +71.9 ps in shift, TNS 0 (sign-off); top +85.0 ps in func, +259.3 ps in shift, TNS 0 (sign-off); flat across both levels +32.3 ps in func, +95.0 ps in shift | runs/w8 |
| Hold at SS and FF, 8 ps uncertainty | no violation | lane +7.7 ps at FF, +28.2 ps at SS (sign-off, both modes); top +0.8 ps at FF, +46.5 ps at SS (sign-off, both modes); flat +1.4 ps at FF and +28.8 ps at SS in both modes | runs/w8 |
| Throughput | 1,000 words per 1,000 cycles, every lane and port | 1,000 | bench `test=workload`, runs/w8 |
| Transmit latency beyond the branch delay | 16 clk_core cycles | 12.93 in the workload; 13.27 after a lane reset in mid-traffic; 12.58 worst of the restarts during clock steps (every lane in the table of the integration notes) | bench `test=workload`, `test=resets`, `test=restarts`, runs/l1, runs/w8 |
| Receive latency beyond the branch delay | 18 clk_lrx cycles | 15.05 in the workload; 15.14 after a lane reset in mid-traffic; 16.96 worst of the restarts | bench `test=workload`, `test=resets`, `test=restarts`, runs/l1, runs/w8 |
| Decoder occupancy | 69% planned | 69.4% | bench `test=workload` |
| Lane size | 27,000 cells planned | 38,567 cells at FLAG_CANDIDATES 2 (corrected plan 40,000) | runs/s1, runs/w8 |
| Top size | 11,000 cells planned | 5,229 cells from synthesis, 22,331 standard cells routed (corrected plan 24,000) | runs/w8 |
| Starting utilization in the lane | 54% | 54.00% in the fixed outline (68.0% routed) | runs/w8 |
| Channels between lanes | at most 12 um | 4.08 um | runs/w8 |
| SLVT share | at most 32% of cells | lane 3.7%, top 20.8%, chip 4.7% | runs/w8 |
| Insertion delay | 600 ps per clock | clk_core 433 ps at SS, clk_cfg 392 ps, every lane clock 283 ps or less | runs/w8 |
| Skew | 100 ps per domain, offset pins aside | 45.9 ps (clk_cfg), 21.5 ps (clk_core), lanes' clocks 11.8 ps or less | runs/w8 |
| SRAM clock offsets | 150 ps, extracted within 15 ps of the intended | intended lead 90 ps at SS; extracted 90.4 to 93.1 ps, all 96 pins within 3.1 ps (`doc/offset_table.csv`) | runs/w8 |
| Hold buffers | under 10% of cell area | lane 3.9%, top 2.6% | runs/w8 |
| Static IR drop | 3% per rail (1% lane, 2% top) | lane 0.90% on VDD and 0.89% on VSS; top 1.88% on VDD and 1.83% on VSS at 560 mW, with the register files at their Liberty power (sign-off); own analysis of the top 0.68% and 0.64% at the requirements' SRAM power, 1.46% and 1.30% at the Liberty power | runs/w8 |
| Die | 54% starting utilization | 309.960 x 436.192 um (135,202 um2), lane 234.792 x 49.680 um (11,664 um2) | runs/w8 |

Figures come from the runs named and the commits their records give. Latency
and throughput come from the RTL simulation.

## Using the repository

The project needs the installed `signoff` command, which is the project's
sign-off, and the tools listed in [tools/README.rst](tools/README.rst)
(synthesis, place and route, simulation, equivalence), with Verilator, Python 3,
Debian's `python3-scipy` for the own drop analysis (run by `/usr/bin/python3`),
`patch` for the ECO's tree, and OpenROAD-flow-scripts in `$FLOW_HOME`. Make `build/` a link to a folder of
its own (for example under `/var/cache`) before a long run.

The test command, which CI runs on every landing:

    make ci

It runs the reference model's self-test, the four-state runs of the lane's
resets and of the top's scenarios, the bench figures against their targets,
the FIFO unit test and its planted-fault run, `signoff lock`, the function
checks of both levels (`signoff run --only lock,design,bench,mutants,coverage`,
each with its own `--out`), lane synthesis, the lane flow through its first
global placement with the constraint, macro and supply checks and the
floorplan check, the equivalence of that placed netlist with the RTL, top
synthesis, `signoff run --early` on both levels, and the ECO configuration's
`lock,design,bench` and the four-state scenarios run on the patched tree
(`make eco1-function`, `make eco1-fourstate-top`). The steps run side by
side within 15 threads, each at a fixed thread count and with its log in
`build/ci/`, and a step that reads another's results waits for it. A failed
step prints the end of its log, and the run ends with a line `N passed, M
failed`. The top's mutants set the run's length, 14 to 25 minutes
([runs/ci_time.rst](runs/ci_time.rst)).

    make signoff

checks its prerequisites first, then rebuilds both levels from synthesis to GDS
and their hand-off views, applies ECO 1 to the rebuilt top (the patched tree,
synthesis of the added logic, the ECO stage on the routed database, its views
and picture, and eqcheck of its final netlist against the patched RTL), runs
the whole sign-off of `ifec_lane`, `ifec_top` and `ifec_top_eco1`, then the
project's own checks, on both tops where they concern the top: flat timing
across the hierarchy in both modes, the targets that sign-off does not measure
(SLVT share, hold-buffer area, utilization, channels, insertion delay, skew),
the SRAM clock offset table and its hand-off copy, the scan shift through
every chain, the own static drop analysis of the top, the QA of the hand-off
views with their checksums, the four-state runs and the bench figures.
`SIGNOFF_FLAGS` passes options such as `--record` or `--release` to the three
whole sign-off runs.
The first step, `make prerequisites`, takes a few seconds. It looks for every
command that the steps call, for `$FLOW_HOME` with its asap7 platform, and for
every module that each Python script imports, under the interpreter that runs
that script (SciPy under `/usr/bin/python3`, for example). It names whatever
is missing, and no other step starts unless it passes.
`make prerequisites-self-test` shows it failing on a made-up command, path,
module and interpreter.
The steps of `make signoff` run side by side within 15 threads: the lane's sign-off beside the
top's layout, the top's sign-off once the lane's has passed, since it reads
the lane's power and verdict. `make views` writes the hand-off views (GDS,
LEF, Liberty for SS, TT and FF, netlist, SPEF, SDC) of both levels and of the
ECO top from the routed databases, `make views-qa` checks them (pins, units, corners and the
top's port arcs against flat timing), and `make views-commit` copies the LEF
and Liberty of both levels into `views/` (`make eco1-views-commit` the ECO
top's into `views/eco1/`), where sign-off's rebuilt check holds them equal to
the built ones. Each stage of the build starts again only when
the content of its inputs changes. Both GDS files are written with zero dates
in their library and structure headers, so two builds from the same database
give the same sha256 (`make views-checksums`).

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the lane (`ifec_lane`) and the top (`ifec_top`) |
| `sim/` | behavioural models of the SRAM macros and the clock-gate cell, for simulation only |
| `tb/` | the top-level testbench `ifec_top_tb`, its run list, the lane-level bench and the four-state checks |
| `model/` | the reference model, its self-test and the case generator |
| `tests/cases/` | generated input and expected files for the bench |
| `constraints/` | SDC of both levels in modes `func` and `shift` |
| `eco/` | ECO 1: the RTL and bench patch, the added logic, and the make rules of its tree, stage, views and checks |
| `flow/` | floorplan, pins, power grid, scan, placement, clock tree, routing and view scripts of both levels |
| `tools/` | rules and settings of the synthesis, equivalence, place-and-route and simulation tools |
| `signoff/` | sign-off configurations, locked limits and open items |
| `doc/` | specification, interface, integration notes with the pin map, SRAM clock offset table, design review |
| `views/` | LEF and Liberty (SS, TT, FF) of the lane and the top, generated by `make views` and copied by `make views-commit`; the ECO top's in `views/eco1/` |
| `runs/` | run table and records |
| `designs/` | design files for sign-off, generated by `scripts/design_json.py` |
| `scripts/` | the own checks (flat timing, targets, offsets, scan shift, bench figures, floorplan) and build helpers |

## Known weaknesses

- Release 1.0's worst hold at FF is +0.8 ps in sign-off (+1.4 ps in flat
  timing), on the scan path from a status register in lane 0's channel to the
  next synchronizer on its chain, far below the 20 ps that the flow's hold
  repair aims for at global routing (runs/w8, w9). In release 1.1 the worst
  hold at FF is +9.3 ps. No hold buffer made that margin: the ECO's clock gate
  and flops load clk_cfg's tree above the launching register and slowed its
  branch by 13.4 ps against 4.2 ps on the capturing one. A later change to
  that tree could take it back (runs/e1).
- The ECO's detailed route rewired 1,788 nets of 1.0 in the east column near
  its cells, where 127 of 1.0's nets had pins that changed. The frozen check's
  goal of 2,500 was set from the first builds, not from the plan's first
  estimate of 200 (specification, runs/e1).
- The port budgets of the top take the lanes' register arrival from a table
  that `make lane-arrival` measures on the routed lane and top. The layouts
  are built with the committed table, and the table that the release layout
  gives differs from it by up to 2.1 ps (lane 0's clk_lrx at SS). The smallest
  slacks of the budgets that use it are +85.0 ps (setup at SS, the line TX
  outputs) and +36.8 ps (hold at FF, the host RX inputs, flat timing). The
  regenerated table is not committed, so that the next build stays the same
  as this one. `make signoff` writes the 1.0 top's views before that step and
  the ECO top's after it, so the two sets of views carry the committed and the
  measured table.
- One mutant of the top's default draw survives the bench, in 1.0 and in the
  ECO configuration alike (100% of all, 95% of control, runs/w9). Mutant 92
  removes, in lane 6, the term of the receive marker compare that counts three
  wrong bits in bits 40 to 43 with one in bits 44 to 47 as four, and no marker
  of the bench has that spread. With seed 7 the top's own bench catches 93.3%
  of all and 80% of control (runs/t3). Of its survivors, 30 (a TX FIFO full
  test that is wrong for half of the write pointer's states) is reachable and
  has no test yet. The other five (12, 95, 102, 106 and 110) change nothing
  that the ports show while clocks and resets follow the specification, as
  argued in runs/t3, but no proof of them has been decided.
- Two lane mutants survive the lane's benches (93.3%; 86.7% of all and 90.0%
  of control by the design's own bench alone, which binds at a release).
  Mutant 19 holds decoder 1's second-stage clock gate open. The 136-bit
  message register behind it then loads in every cycle, but every reader
  takes it only with `message1_valid`, the registered stage-1 valid that also
  enables the gate, so the change shows only on the RX SRAM write data while
  the write enable is low. Mutant 22 leaves one flag lane of the receive
  gearbox unshifted at one shift level; it changes only a flag of the second
  codeword in cycles where that codeword is not valid. `make
  gearbox-flag-proof` proves the gearbox's outputs equal with and without it
  (the decoder's part of the argument is read from its RTL, not proved), but
  sign-off's own proof stops undecided at 8 time frames and still counts it
  (runs/t2). The seed-7 draw of the lane leaves 18 and 25, also misses
  (runs/t1).
- The bench's five runs took 21.6 s of simulation together in sign-off's
  bench check of the release run, on a busy machine, and the ECO's bench
  24.9 s run alone, against the 40 s that sign-off allows. On a more loaded
  shared machine the same bench took 26.9 to 39.9 s (runs/t4), so the headroom
  of about 10 s that was asked for holds only at moderate load. The bench's
  own functions take about 5% of a run and the lanes' logic nearly all the
  rest, so further time can only come from sharing the runs' lock time, which
  changes the run list.
- A stuck bit of a TX FIFO write pointer synchronizer shows at one restart
  phase only, and ``restarts`` keeps release 1.0's order so that it is caught
  (runs/t2). A restart at each phase of the 18-cycle schedule would test the
  synchronizers properly, at a relock for each.
- The ECO's bench checks a receive lock lost at rejected markers, and a
  transmit lock lost at bad markers, in lane 2 only; the other lanes lose lock
  by a lane reset and by a cleared enable. A fall and a W1C in one cycle are
  tried on the transmit lock only, since the receive side's clock is not
  locked to clk_cfg. The interface gives no bound for the receive lock's fall
  after an `RX_ENABLE` clear, and the model takes the transmit one (runs/e2).
- The restart sweep of the top's bench has one clock step per lane; the lane
  sweep of runs/v1, with marker positions and pointer delays, read up to
  15.1 cycles on transmit and 16.9 on receive. Latencies are the RTL's.
- The scan shift simulation runs without cell delays: it checks the order,
  length and inversions of each chain, not its timing, which sign-off's shift
  mode covers.
- The Liberty views carry no on-chip variation derate, and the kit's single
  RC model gives one SPEF for all three corners (integration notes).
