# Whetstone-SCRX

Whetstone-SCRX (`scrx`) is the subcarrier-selective receiver of a point-to-multipoint coherent leaf DSP. It tunes up
to four of the eight 125 MHz subcarrier slots in a 1 GHz dual-polarization capture, decimates each by four, equalizes
it with a time-shared 2x2 MIMO equalizer that adapts by decision-directed LMS, and sends 64-symbol bursts to carrier
recovery. It is hardened on ASAP7 as one flat block at 1.0 GHz with four 64x64 tap macros and two 128x64 burst macros.

![Routed layout of the Vt ECO database of run c2](runs/c2_vt_routed.png)

The picture is the routed database of the Vt recovery ECO on run c2 (which keeps every shape of run c2), without its
supply wiring: the keep-out at the south-west corner, the four tap macros in two columns with their pins facing each
other, and the two burst macros at the east edge. `runs/c2_units.png` shows the same database's placement coloured by
unit, so that the data flow can be followed from the lanes on the west to the equalizer groups round the tap macros
and the output beside the burst macros.

## Targets and results

Both levels are **signed off**: `signoff run signoff/scrx.toml` on the routed database of run c2 and `signoff run
signoff/scrx_eco.toml` on its Vt recovery ECO (run vt2) each read SIGNOFF PASS (`runs/r21_c2_signoff.rst`). Run c2 is
`make signoff` from a clean checkout at commit `3fc07ae`: its flow stage built the block to GDS in 101 minutes, and its
repair ECO stage then stopped in detailed routing (`runs/r17_eco_route.rst`), so `make signoff` itself did not finish.
Run c2 needed no repair: the flow met every timing and electrical item of sign-off. The remaining stages of `make
signoff` (the Vt ECO, both sign-off runs and the project's own checks) were run by hand on run c2's routed database in
place of the ECO's, with the pending list of commit `67b3141`, which drops the rows that run c2 closed. The figures
below come from those runs.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Clock, setup at SS (0.63 V, 100 C, 5% OCV) | 1.0 GHz, slack >= 0 | +18.5 ps (`func`), +6.67 ns (`shift`); after the Vt ECO +18.8 ps | c2, vt2 sign-off | met |
| Hold at SS and FF, both modes | slack >= 0 | SS +15.2 ps, TT +7.3 ps, FF +4.1 ps; after the Vt ECO FF +10.1 ps | c2, vt2 sign-off | met |
| Placed cells | about 52,000 (an estimate); corrected planned size about 113,000 synthesized and 125,000 routed at `EQ_TAPS` 3 | 113,191 synthesized, 121,078 placed at sign-off, 125,281 routed with taps (`make check_floorplan`) | c2 | met against the corrected size (`doc/physical_plan.rst`) |
| Macros | six at full size | four 64x64 and two 128x64; sign-off `macros` passes | c2 sign-off | met |
| Modes | `func`, and `shift` at 100 MHz on 16 balanced chains | 16 chains of 772 flops; shift simulated through every chain of both databases (`make scan_sim`); both modes timed at sign-off | c2, vt2 | met |
| Outline | rectangle about 1.4:1 at 54% | core 220.536 x 157.68 um (1.40:1), die 36,427 um2 (locked goal); 52.4% routed by the plan's definition (sign-off's own figure 51.0%) | c2 | outline met; utilization in `signoff/pending` |
| Keep-out | 30 x 30 um south-west, no M1 to M7 | no cell and no M1 to M7 shape inside (`make check_floorplan`) | c2 | met |
| Signal layers | M1 to M7, M8/M9 power | signals on M2 to M7; router clean; sign-off `routing`, `drc` and `lvs` pass | c2 sign-off | met |
| Static IR drop | 2% per rail, 3 mW per macro | 1.60% on VDD, 1.26% on VSS, fed from the regular bump array of `doc/integration.rst` (`runs/r20_ir_drop.rst`) | c2, vt2 sign-off | met |
| Power (workload, TT) | measured | 119.8 mW on the bench workload at TT, with each register file taken at 3 mW; after the Vt ECO 118.8 mW | c2, vt2 sign-off | measured |
| SLVT share | at most 25% | 0.51% of cells | c2 | met |
| RVT share after the ECO | at least 35% | 35.00% of cells (22.05% of standard-cell area), SLVT 0.51% (`make vt_report`) | vt2 | met |
| Leakage at TT | before and after the ECO | 0.9087 to 0.8832 mW; standard cells 0.1353 to 0.1098 mW; register files 0.7734 mW (estimate, typical-only view) | c2, vt2 | reported |
| Tap update | error to written-back tap within 12 cycles | 6 cycles over 1,190 updates (`make latency`) | bench `workload` | met |
| Register skew and macro advance (plan) | within 30 ps at SS; macros at least 40 ps ahead at FF | 67.8 ps at SS, 49.4 ps at FF; latest macro 20.0 ps ahead at FF (routed, extracted, `make skew_report`; sign-off's own clock skew 69.0 ps) | c2 | missed, in `signoff/pending` |
| Port registers' clock (sign-off `clocks`) | within 50 ps of the mean arrival | 38.6 ps; clock-pin slew 32.3 ps | c2 sign-off | met |
| Slew and port buffers (sign-off `electrical`) | Liberty's limits; a buffer at every port | every port buffered; worst slew 184.9 ps at FF against 320 ps | c2 sign-off | met |
| Burst interval | a burst per active subcarrier every 512 cycles | 512 cycles | bench `workload` | met |
| Bench on RTL and netlists | bit-exact against the model | 13 of 13 bench items on RTL; the final netlist passes every bench run (sign-off `gatesim`) | c2 sign-off | met |
| Coverage and mutants | 90% of lines and branches; 85% and 70% of mutants | 100% of lines and branches; 29 of 30 and 17 of 20 mutants caught | c2 sign-off | met |

## State of the work

RTL freeze is declared at commit `86a6744`, and one change followed it: each lane and the equalizer take a registered
copy of the frame phase (commit `f61ab84`). The outline is fixed at a core of 220.536 x 157.68 um (1.40:1) inside a
2.16 um margin. The tree is the stock builder's, with the register files hung on the register tree through buffers of
their own and the branches, leaf clusters and port registers balanced after it by `flow/clock_balance.tcl` (see
`doc/physical_plan.rst`).

Closed: the specification with the corrected planned size, the reference model and bench cases, the RTL and its
self-checking testbench, the constraints for both modes, the flow from synthesis to GDS on the fixed outline with its
floorplan, power grid, scan swap and stitch and tree balancing, the static drop (a regular bump array, 2.0 um M8 and
M9 straps and M6 over the register files, `runs/r20`), hold and slew closed in the flow (`runs/r18`), the Vt recovery
ECO (`make vt_eco`) and its sign-off configuration, the hand-off views of the Vt ECO database with their read-back
(`make handoff`), the project's own checks, and the CI run (`runs/r14_ci_time.rst`). Release 1.1 is run vt2 with its
hand-off views, described in `doc/release.rst`.

Open:
- `make signoff` in one piece. Its repair ECO stage did not route: the incremental route of run c2's two-buffer patch
  held 62 violations and then stopped on a pin without an access point on an untouched net (`runs/r17`). The stage now
  routes every net again from its guides by default (`ECO_ROUTE=full`): on run c2 that route closed with no violation in
  49 minutes, hold +3.28 ps and setup +17.02 ps on its own extraction, and that database has not yet been signed off.
  A whole `make signoff` with this stage is the next run.
- The plan's own clock figures: register skew 67.8 ps at SS against 30 ps, and the latest macro 20.0 ps ahead of the
  flops at FF against 40 ps (`runs/r19`). Run c1's routed skew figures were read without wire parasitics by
  `flow/report_skew.tcl`, a fault now mended.
- Utilization reads 52.4% on the fixed outline against 54%.

## Using the repository

| Command | What it does |
|---|---|
| `bash .ci/run` | The test command: model checks, bench cases up to date, `signoff run --only lock,design,bench,coverage,mutants` (coverage of 90% of lines and branches included), the four-state reset simulation, the LMS latency check and the gated-clock check beside the flow through global placement, then its constraint, floorplan and scan checks and `signoff run --early` on the placed database (11.6 minutes on a clean clone at commit `4988260`) |
| `make cases` | Writes the bench cases from the reference model (`model/gen_cases.py`) |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make gds` | The flow stages into `build/flow` |
| `make eco ECO_FROM=...` | The repair ECO on a routed run, into `build/flow_eco`; `ECO_ROUTE=full` (default) routes every net again from its guides, `ECO_ROUTE=incremental` only the patch's nets (`runs/r17_eco_route.rst`) |
| `make vt_eco VT_FROM=...` | The Vt recovery ECO on a copy of a closed run, into `build/flow_vt`, with its final report, GDS and the timing of `func` |
| `make signoff` | The whole sign-off from committed files (`flow/signoff.sh`): the flow to GDS, the repair ECO, `signoff run` of `scrx`, the Vt ECO and `signoff run` of `scrx_eco` beside it, then the project's own checks, with each stage's time in `build/signoff_run/times.txt` |
| `make handoff HANDOFF_DB=...` | GDS, LEF, Liberty at SS and FF, netlists, SPEF and SDC of a routed database into `build/handoff`, then the LEF and each Liberty model read back as a macro of an empty top |
| `make unit_image UNIT_IMAGE_DB=...` | The placement of a database coloured by unit, with the macros and the keep-out (`runs/c2_units.png`) |
| `make latency`, `make clock_gates`, `make vt_report`, `make skew_report`, `make mode_report`, `make scan_sim`, `make xcheck`, `make check_floorplan` | The project's own measurements of targets that sign-off does not measure |

`make signoff` runs on 12 threads (`SIGNOFF_CORES`), and run c2 was made that way; runs repeat exactly only at the
same thread count. On this machine run c2's flow stage took 101 minutes to GDS (`runs/r21_c2_signoff.rst`), each
sign-off run 40 to 45 minutes on 4 workers, and the Vt ECO 22 minutes.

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
