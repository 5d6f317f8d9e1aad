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

<img src="doc/images/ifec_top_placed.png" width="300" alt="placed top: eight lanes stacked north to south, each with its six SRAMs in the channel above it">

The design is **not signed off**. The RTL and its testbench are complete and
pass, both levels are placed on the designed floorplan, the lane is routed to
GDS and has had its first whole sign-off run (crossings and gate-level
simulation fail, runs/w1), and the top has had a first routing pass that is not
yet clean (runs/r2). Every check that a whole run fails stands in
`signoff/pending`.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| clk_core and clk_lrx | 1.125 GHz, setup at SS with 5% OCV, 27 ps uncertainty | routed lane +21.8 ps (sign-off); top placed with ideal clocks +135.5 ps; TNS 0 | runs/r1, runs/p2 |
| Hold at SS and FF, 8 ps uncertainty | no violation | routed lane: +7.0 ps at FF, +27.0 ps at SS (sign-off); top not routed | runs/r1 |
| Throughput | 1,000 words per 1,000 cycles, every lane and port | 1,000 | bench `test=workload` |
| Transmit latency beyond the branch delay | 16 clk_core cycles | 12.93 (worst over eight lanes at eight clock phases); 11.7 to 15.1 over a sweep of 272 FIFO start phases; up to 18.7 after a restart during a clock step | bench `test=workload`, runs/u2 |
| Receive latency beyond the branch delay | 18 clk_lrx cycles | 15.11 | bench `test=workload` |
| Decoder occupancy | 69% planned | 69.4% | bench `test=workload` |
| Lane size | 27,000 cells planned | 37,549 cells at FLAG_CANDIDATES 2 (corrected plan 40,000) | lane synthesis, runs/s1 |
| Top size | 11,000 cells planned | about 5,200 cells without the lanes | top synthesis |
| Starting utilization in the lane | 54% | 54.0% (64.1% after scan, taps and placement) | runs/p1 |
| Channels between lanes | at most 12 um | 11.84 um | top floorplan |
| SLVT share | at most 32% of cells | 5.6% of the placed lane | runs/p1 |
| Insertion delay, skew | 600 ps, 100 ps per domain | routed lane: 143 to 211 ps, 36 to 51 ps per clock; top not built | runs/r1 |
| SRAM clock offsets | 150 ps, extracted within 15 ps | not built yet (top) | |
| Hold buffers | under 10% of cell area | routed lane: 3.7% | runs/r1 |
| Static IR drop | 3% per rail (1% lane, 2% top) | not run yet | |

Figures come from commit 29d72c7 and the runs named. Latency and throughput
come from the RTL simulation; timing rests on the placement's wire estimates.

## Using the repository

The project needs the installed `signoff` command, which is the project's
sign-off, and the tools listed in [tools/README.rst](tools/README.rst)
(synthesis, place and route, simulation, equivalence), with Verilator, Python 3
and OpenROAD-flow-scripts in `$FLOW_HOME`. Make `build/` a link to a folder of
its own (for example under `/var/cache`) before a long run.

The test command, which CI runs on every landing:

    make ci

It runs the reference model's self-test, the four-state run of the lane's
resets, `signoff lock`, the function checks of both levels (`signoff run
--only lock,design,bench,mutants`, each with its own `--out`), lane synthesis,
the lane flow through its first global placement with the constraint, macro
and supply checks and the floorplan check, the equivalence of that placed
netlist with the RTL, top synthesis, and `signoff run --early` on both levels.
It ends with a line `N passed, M failed`; the last dry run on a clean checkout
took about 35 minutes, most of it the top's mutants.

The lane's routed layout is built by `make lane-final lane-views` and checked
by `make lane-signoff-routed`; the top's routed variant by `make top-gds`.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the lane (`ifec_lane`) and the top (`ifec_top`) |
| `sim/` | behavioural models of the SRAM macros and the clock-gate cell, for simulation only |
| `tb/` | the top-level testbench `ifec_top_tb` and its run list |
| `model/` | the reference model, its self-test and the case generator |
| `tests/cases/` | generated input and expected files for the bench |
| `constraints/` | SDC of both levels in modes `func` and `shift` |
| `flow/` | floorplan, pins, power grid, scan and placement scripts |
| `tools/` | synthesis, equivalence and place-and-route tool settings |
| `signoff/` | sign-off configurations, locked limits and open items |
| `doc/` | specification, interface, design review |
| `runs/` | run table and records |
| `designs/` | design files for sign-off, generated by `scripts/design_json.py` |

## Known weaknesses

- After a TX FIFO error during a host clock step, the FIFO restarts at a
  higher fill and the transmit latency stays above 16 cycles until the next
  flush (runs/u2). A trim of the fill while the lock searches is worked out but
  not built.
- A few mutants survive the benches (3 of 30 at each level, 5 of 20 control
  mutants at the top); the lane-level and top-level benches reach the bars,
  and the survivors are listed in the sign-off reports.
- The RTL assertions in the receive host gearbox can fire from a random
  two-state start before the first reset has acted; they hold once reset has.
- The 700 ps pointer delay and phase wander of the FIFOs were simulated only
  in unit tests kept outside the repository.
