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

<img src="doc/images/ifec_top_routed.png" width="300" alt="routed top: eight lanes stacked north to south, each with its six SRAMs in the channel above it">

The design is **not signed off**. The lane is: its whole sign-off run in
modes `func` and `shift` gives SIGNOFF PASS (runs/w2). The top is routed to a
merged GDS and has had its first whole run, which fails on static IR drop and
on the shift-mode port constraints of clk_core, with the lanes' scan_out[0]
transition open (runs/w3). The RTL is frozen at commit 52235cb. Every miss
stands in `signoff/pending`.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| clk_core and clk_lrx | 1.125 GHz, setup at SS with 5% OCV, 27 ps uncertainty | lane +24.3 ps, top +130.2 ps (sign-off); flat across both levels +23.2 ps in func, +103.4 ps in shift; TNS 0 | runs/w2, runs/w3, runs/c1 |
| Hold at SS and FF, 8 ps uncertainty | no violation | lane +7.1 ps, top +7.4 ps at FF (sign-off, both modes); flat +7.1 ps at FF in both modes | runs/w2, runs/w3, runs/c1 |
| Throughput | 1,000 words per 1,000 cycles, every lane and port | 1,000 | bench `test=workload` |
| Transmit latency beyond the branch delay | 16 clk_core cycles | 12.93 (worst over eight lanes at eight clock phases); 11.7 to 15.1 over a sweep of 272 FIFO start phases; up to 18.7 after a restart during a clock step | bench `test=workload`, runs/u2 |
| Receive latency beyond the branch delay | 18 clk_lrx cycles | 15.11 | bench `test=workload` |
| Decoder occupancy | 69% planned | 69.4% | bench `test=workload` |
| Lane size | 27,000 cells planned | 37,290 logic cells at FLAG_CANDIDATES 2 (corrected plan 40,000) | runs/s1, runs/w2 |
| Top size | 11,000 cells planned | about 5,200 cells without the lanes | top synthesis |
| Starting utilization in the lane | 54% | 54.0% (67.2% routed) | runs/c1 |
| Channels between lanes | at most 12 um | 11.84 um | runs/c1 |
| SLVT share | at most 32% of cells | lane 2.3%, top 10.1%, chip 2.7% | runs/c1 |
| Insertion delay | 600 ps per clock | clk_core 393 ps at SS, every other clock 314 ps or less | runs/c1 |
| Skew | 100 ps per domain, offset pins aside | 37.4 ps (clk_cfg), 12.9 ps (clk_core) | runs/c1 |
| SRAM clock offsets | 150 ps, extracted within 15 ps of the intended | leads of 76 to 122 ps, all 96 pins within 4.4 ps | runs/c1 |
| Hold buffers | under 10% of cell area | lane 3.1%, top 1.5% | runs/c1 |
| Static IR drop | 3% per rail (1% lane, 2% top) | lane 0.65%; top 44.9% on VDD at 610.5 mW, **fails** | runs/w2, runs/w3 |
| Die | 54% starting utilization gives 300.5 x 421.4 um | 300.0 x 420.1 um (126,010 um2) | doc/specification.rst |

Figures come from the runs named and the commits their records give. Latency
and throughput come from the RTL simulation.

## Using the repository

The project needs the installed `signoff` command, which is the project's
sign-off, and the tools listed in [tools/README.rst](tools/README.rst)
(synthesis, place and route, simulation, equivalence), with Verilator, Python 3
and OpenROAD-flow-scripts in `$FLOW_HOME`. Make `build/` a link to a folder of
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
synthesis, and `signoff run --early` on both levels. The steps run side by
side within 15 threads, each at a fixed thread count and with its log in
`build/ci/`, and a step that reads another's results waits for it. A failed
step prints the end of its log, and the run ends with a line `N passed, M
failed`. The top's mutants set the run's length, 23 to 25 minutes
([runs/ci_time.rst](runs/ci_time.rst)).

    make signoff

rebuilds both levels from synthesis to GDS and their hand-off views, runs the
whole sign-off of each level, then the project's own checks: flat timing
across the hierarchy in both modes, the targets that sign-off does not measure
(SLVT share, hold-buffer area, utilization, channels, insertion delay, skew),
the SRAM clock offset table, the scan shift through every chain, the
four-state runs and the bench figures. `make views` writes the hand-off views
(GDS, LEF, Liberty for SS, TT and FF, netlist, SPEF, SDC) of both levels from
the routed databases. Each stage of the build starts again only when the
content of its inputs changes.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the lane (`ifec_lane`) and the top (`ifec_top`) |
| `sim/` | behavioural models of the SRAM macros and the clock-gate cell, for simulation only |
| `tb/` | the top-level testbench `ifec_top_tb`, its run list, the lane-level bench and the four-state checks |
| `model/` | the reference model, its self-test and the case generator |
| `tests/cases/` | generated input and expected files for the bench |
| `constraints/` | SDC of both levels in modes `func` and `shift` |
| `flow/` | floorplan, pins, power grid, scan, placement, clock tree, routing and view scripts of both levels |
| `tools/` | rules and settings of the synthesis, equivalence, place-and-route and simulation tools |
| `signoff/` | sign-off configurations, locked limits and open items |
| `doc/` | specification, interface, design review |
| `runs/` | run table and records |
| `designs/` | design files for sign-off, generated by `scripts/design_json.py` |
| `scripts/` | the own checks (flat timing, targets, offsets, scan shift, bench figures, floorplan) and build helpers |

## Known weaknesses

- The top's static IR drop is far over its share (44.9% on VDD in sign-off,
  worst in lane 7, with the drop growing from north to south). The top's grid
  and its joints to the lanes must be designed again (runs/w3).
- The lanes' scan_out[0] reach 0.327 ns of transition at SS against 0.32 ns at
  the top. The chain end needs a buffer next to its pin inside the lane.
- The sixteen 64x64 register files are placed from a copy of the kit's view
  with their signal pins on M5, since their M4 pins cannot be reached cleanly
  once the macro is turned R90 (doc/design_review.rst, S3).
- After a TX FIFO error during a host clock step, the FIFO restarts at a
  higher fill and the transmit latency stays above 16 cycles until the next
  flush (runs/u2). A trim of the fill while the lock searches is worked out
  but not built.
- The port budgets of the top take the lanes' register arrival from a table in
  the top's constraints, which must be derived again whenever a clock tree of
  either level changes.
- The 700 ps pointer delay and phase wander of the FIFOs were simulated only
  in unit tests kept outside the repository.
- The scan shift simulation runs without cell delays: it checks the order,
  length and inversions of each chain, not its timing, which sign-off's shift
  mode covers.
