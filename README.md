# Whetstone-SCRX

Whetstone-SCRX (`scrx`) is the subcarrier-selective receiver of a point-to-multipoint coherent leaf DSP. It tunes up
to four of the eight 125 MHz subcarrier slots in a 1 GHz dual-polarization capture, decimates each by four, equalizes
it with a time-shared 2x2 MIMO equalizer that adapts by decision-directed LMS, and sends 64-symbol bursts to carrier
recovery. It is hardened on ASAP7 as one flat block at 1.0 GHz with four 64x64 tap macros and two 128x64 burst macros.

![Routed layout of the Vt ECO database, run vt](runs/vt_routed.png)

The picture is the routed database of the Vt recovery ECO (run vt, which keeps every shape of the closure run c1),
without its supply wiring: the keep-out at the south-west corner, the four tap macros in two columns with their pins
facing each other, and the two burst macros at the east edge.

## Targets and results

The design is **not signed off**. The closure run c1 (the frozen RTL with one later change, on the fixed outline) was
routed clean and went through a whole `signoff run signoff/scrx.toml` in both modes at SS, TT and FF: 22 checks passed,
and it failed on hold at FF and TT, slew at FF and static IR drop (`runs/r13_c1_closure.rst`). The Vt recovery ECO on
its database (run vt, `runs/r15_vt_recovery_eco.rst`) went through a whole `signoff run signoff/scrx_eco.toml`: 26
checks passed, `frozen` among them, and it failed on hold at FF by 0.3 ps, slew at FF and IR drop. The runs were made
with the RTL of commit `f61ab84` and the flow of commit `d141fbb` (run c1) or `d513f99` (run vt). Every miss stands
in `signoff/pending` with its figure and cause.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Clock, setup at SS (0.63 V, 100 C, 5% OCV) | 1.0 GHz, slack >= 0 | +15.8 ps (`func`), +6.69 ns (`shift`); after the Vt ECO +15.8 ps | c1, vt sign-off | met |
| Hold at SS and FF, both modes | slack >= 0 | SS +1.8 ps; FF -4.3 ps and TT -0.02 ps on one path, `scan_in[12]` to `partial_re[26]/SI`; after the Vt ECO -0.3 ps at FF on the same path, met at SS and TT | c1, vt sign-off | missed by 0.3 ps after the ECO, in `signoff/pending` |
| Placed cells | about 52,000 (an estimate); corrected planned size about 113,000 synthesized and 125,000 routed at `EQ_TAPS` 3 | 113,197 synthesized, 123,459 routed (taps included) | c1 | met against the corrected size (`doc/physical_plan.rst`) |
| Macros | six at full size | four 64x64 and two 128x64; sign-off `macros` passes | c1 sign-off | met |
| Modes | `func`, and `shift` at 100 MHz on 16 balanced chains | 16 chains of 772 flops; shift simulated through every chain; both modes timed at sign-off | c1 | met |
| Outline | rectangle about 1.4:1 at 54% | core 220.536 x 157.68 um (1.40:1), die 36,427 um2 (locked goal); 49.4% placed, 52.0% routed | c1 | outline met; utilization in `signoff/pending` |
| Keep-out | 30 x 30 um south-west, no M1 to M7 | no cell and no M1 to M7 shape inside (`make check_floorplan`) | c1 | met |
| Signal layers | M1 to M7, M8/M9 power | signals on M2 to M7; router clean; sign-off `routing`, `drc` (79 of 391 windows) and `lvs` pass | c1 sign-off | met |
| Static IR drop | 2% per rail, 3 mW per macro | 3.30% on VDD, 4.38% on VSS, worst at `u_burst_ram1` in the south-east corner, fed from the bump points of `doc/integration.rst` | c1 sign-off | missed, in `signoff/pending` |
| Power (workload, TT) | measured | 119.2 mW on the bench workload at TT, with each register file taken at 3 mW | c1 sign-off | measured |
| Power after the Vt ECO | measured | 118.2 mW on the same workload | vt sign-off | measured |
| SLVT share | at most 25% | 0.51% of cells | c1 | met |
| RVT share after the ECO | at least 35% | 35.00% of cells (22.01% of standard-cell area), SLVT 0.51% | vt (`runs/r15`) | met |
| Leakage at TT | before and after the ECO | 0.9080 to 0.8828 mW; standard cells 0.1346 to 0.1094 mW; register files 0.7734 mW (estimate, typical-only view) | c1, vt | reported |
| Tap update | error to written-back tap within 12 cycles | 6 cycles over 1,190 updates (`make latency`) | bench `workload` | met |
| Register skew and macro advance (plan) | within 30 ps at SS; macros at least 40 ps ahead at FF | 50.4 ps at SS, 25.5 ps at FF; latest macro 37.4 ps ahead at FF (routed, extracted) | c1 | missed, in `signoff/pending` |
| Port registers' clock (sign-off `clocks`) | within 50 ps of the mean arrival | worst 24.5 ps; clock-pin slew 30.2 ps | c1 sign-off | met |
| Slew and port buffers (sign-off `electrical`) | Liberty's limits; a buffer at every port | every port buffered; 11 pins of one `BUFx10` net over 320 ps by up to 4.4 ps at FF; after the Vt ECO 10 pins by up to 2.7 ps | c1, vt sign-off | ports met; slew missed, in `signoff/pending` |
| Burst interval | a burst per active subcarrier every 512 cycles | 512 cycles | bench `workload` | met |
| Bench on RTL and netlists | bit-exact against the model | 13 of 13 bench items on RTL; final netlist passes every bench run (sign-off `gatesim`) | c1 sign-off | met |
| Coverage and mutants | 90% of lines and branches; 85% and 70% of mutants | 100% of 497 lines and 181 branches; 29 of 30 and 17 of 20 mutants caught | c1 sign-off | met |


## State of the work

RTL freeze is declared at commit `86a6744`, and one change followed it: each lane and the equalizer take a registered
copy of the frame phase (commit `f61ab84`), which the setup miss of run t2's sign-off asked for. The outline is fixed
at a core of 220.536 x 157.68 um (1.40:1) inside a 2.16 um margin. The tree is the stock builder's, with the register
files hung on the register tree through buffers of their own and the branches, leaf clusters and port registers
balanced after it by `flow/clock_balance.tcl` (see `doc/physical_plan.rst`).

Closed: the specification with the corrected planned size, the reference model and bench cases, the RTL and its
self-checking testbench, the constraints for both modes, the flow from synthesis to GDS on the fixed outline with its
floorplan, power grid, scan swap and stitch, tree balancing and supply feed points, the Vt recovery ECO (`make
vt_eco`) and its sign-off configuration (`signoff/scrx_eco.toml`), the hand-off views with their read-back (`make
handoff`), the project's own checks, and the CI run (21.0 minutes, `runs/r14_ci_time.rst`).
Release 1.0 is the Vt ECO database with its hand-off views, described in `doc/release.rst`.

Open: the repair ECO. `make eco` edits a routed database as planned (run c1: 258 cells added, 390 nets to reroute),
but its detailed route reads close to a million violations after its first fifth, in three attempts on two runs
(`runs/r11`, `r12`, `r13`), so the last hold miss (0.3 ps after the Vt ECO) and slew miss stay in `signoff/pending`.
Static IR drop misses 2% at the south-east burst macro, and the grid there needs more M5 and M6 straps, which takes a
rebuild from the floorplan. Register skew and the macros' clock advance miss the plan's own figures after routing,
and utilization reads 52.0% on the fixed outline against 54%. `make signoff` is written and its stages have run one
by one, but not in one piece from a clean checkout, and it stops at the repair ECO until that routes.

## Using the repository

| Command | What it does |
|---|---|
| `bash .ci/run` | The test command: model checks, bench cases up to date, `signoff run --only lock,design,bench,coverage,mutants` (coverage of 90% of lines and branches included), the four-state reset simulation and the LMS latency check beside the flow through global placement, then its constraint, floorplan and scan checks and `signoff run --early` on the placed database (about 22 minutes) |
| `make cases` | Writes the bench cases from the reference model (`model/gen_cases.py`) |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make gds` | The flow stages into `build/flow` |
| `make eco ECO_FROM=...` | The repair ECO on a routed run, into `build/flow_eco` (its detailed route does not finish yet, `runs/r13_c1_closure.rst`) |
| `make vt_eco VT_FROM=...` | The Vt recovery ECO on a copy of a closed run, into `build/flow_vt`, with its final report, GDS and the timing of `func` |
| `make signoff` | The whole sign-off from committed files (`flow/signoff.sh`): the flow to GDS, the repair ECO, `signoff run` of `scrx`, the Vt ECO and `signoff run` of `scrx_eco` beside it, then the project's own checks, with each stage's time in `build/signoff_run/times.txt` |
| `make handoff HANDOFF_DB=...` | GDS, LEF, Liberty at SS and FF, netlists, SPEF and SDC of a routed database into `build/handoff`, then the LEF and each Liberty model read back as a macro of an empty top |
| `make latency`, `make vt_report`, `make skew_report`, `make mode_report`, `make scan_sim`, `make xcheck`, `make check_floorplan` | The project's own measurements of targets that sign-off does not measure |

Run c1 ran on 10 threads, except its detailed route, which ran on 14. Runs repeat exactly only at the same thread
count. `make signoff` has not yet run from a clean checkout in one piece: its stages were run one by one on runs c1
and vt, and its repair ECO does not route yet, so it stops there.

The documents are in `doc/`: the [specification](doc/specification.rst), the [interface](doc/interface.rst),
[integration notes](doc/integration.rst), the [physical plan](doc/physical_plan.rst), the
[verification notes](doc/verification.rst), the [design review](doc/design_review.rst) and the
[release notes](doc/release.rst). Run records are in `runs/`, with the table of runs in `runs/runs.rst`.

## Tools

The flow needs the tools of the `chip` machine image: OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform
(`$FLOW_HOME`), Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout, Python 3 and GNU make. Sign-off is the
installed `signoff` command (version 1.6d here), configured in `signoff/scrx.toml` and `signoff/scrx_eco.toml` with
the specification's limits in `signoff/scrx.limits.toml` and `signoff/scrx_eco.limits.toml`. Only SIGNOFF PASS from
that command counts as signed off.
