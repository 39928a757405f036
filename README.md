# Whetstone-SCRX

Whetstone-SCRX (`scrx`) is the subcarrier-selective receiver of a point-to-multipoint coherent leaf DSP. It tunes up
to four of the eight 125 MHz subcarrier slots in a 1 GHz dual-polarization capture, decimates each by four, equalizes
it with a time-shared 2x2 MIMO equalizer that adapts by decision-directed LMS, and sends 64-symbol bursts to carrier
recovery. It is hardened on ASAP7 as one flat block at 1.0 GHz with four 64x64 tap macros and two 128x64 burst macros.

![Routed layout of the Vt ECO database of run f1](runs/f1_vt_routed.png)

The picture is the routed database of the Vt recovery ECO of run f1 (run vt-f1, which keeps every shape of run f1's
repaired database), without its supply wiring: the keep-out at the south-west corner, the four tap macros in two
columns with their pins facing each other, and the two burst macros at the east edge. `runs/f1_units.png` shows run
f1's placement coloured by unit, with the lanes in four horizontal bands on the west, the equalizer groups round the
tap macros and the output beside the burst macros, and `runs/f1_tree.png` its clock structure.

## Targets and results

**Release 1.2 (tag `v1.2`) is the release.** It is run c3 at commit `9da009b` with its Vt ECO run vt3, signed off on
both levels by one `make signoff` from a clean checkout (`runs/r23_c3_make_signoff.rst`, `doc/release.rst`).

The flow of this commit builds the designed clock structure (release 1.3, not released). Its `make signoff` from a
clean checkout of commit `96e59f6`, run f1 (`runs/r26_f1_make_signoff.rst`), went through in one piece in 3 hours 33
minutes: the flow routed clean, the repair ECO added 40 hold buffers, and both sign-off runs failed on `record`
alone, because `runs/signoff.csv` still held run c2's figures and the structure routes 8.4% more wire. The same
databases then read **SIGNOFF PASS** on both levels with `--record` (`scrx` on run f1, `scrx_eco` on run vt-f1), and
`runs/signoff.csv` now holds run f1's figures. Of the project's own checks, all pass but `make skew_report`: register
skew now meets the plan's 30 ps at SS, but the register files lead the flops by 23.4 ps at FF against 40 ps, and the
three attempts of the structure at that figure and at the insertion delay are spent (`signoff/pending`). By the rule
of the release, 1.3 is therefore not released, and release 1.2 stands.

Since run f1 the flow has changed in one respect: the repair ECO routes every net again from the start
(`ECO_ROUTE=full`, as in run c3) instead of trying the incremental route first, which in run f1 stopped after 6
minutes and fell back to the same full route. No run has been made of that change.

| Target | Specification | Release 1.2 (runs c3, vt3; `9da009b`) | Run f1 and vt-f1 (`96e59f6`) | State |
|---|---|---|---|---|
| Clock, setup at SS (0.63 V, 100 C, 5% OCV) | 1.0 GHz, slack >= 0 | +17.0 ps (`func`), +6.67 ns (`shift`); Vt ECO +17.3 ps | +15.0 ps (`func`), +6.67 ns (`shift`); Vt ECO +15.2 ps | met |
| Hold at SS and FF, both modes | slack >= 0 | SS +15.1, TT +6.6, FF +3.3 ps; Vt ECO FF +9.4 ps | SS +19.3, TT +14.9, FF +2.9 ps; Vt ECO FF +5.4 ps | met |
| Placed cells | about 52,000 (an estimate); corrected planned size about 113,000 synthesized and 125,000 routed at `EQ_TAPS` 3 | 113,191 synthesized, 125,283 routed with taps | 112,639 synthesized, 121,262 placed at sign-off, 125,465 routed with taps (`make check_floorplan`) | met against the corrected size (`doc/physical_plan.rst`) |
| Macros | six at full size | four 64x64 and two 128x64; sign-off `macros` passes | the same | met |
| Modes | `func`, and `shift` at 100 MHz on 16 balanced chains | 16 chains of 772 flops; shift simulated through every chain of both databases (`make scan_sim`) | the same | met |
| Outline | rectangle about 1.4:1 at 54% | core 220.536 x 157.68 um (1.40:1), die 36,427 um2; 52.4% routed (plan's definition) | the same outline; 52.2% routed (plan's definition; sign-off 50.9%) | outline met; utilization in `signoff/pending` |
| Keep-out | 30 x 30 um south-west, no M1 to M7 | no cell and no M1 to M7 shape inside (`make check_floorplan`) | the same | met |
| Signal layers | M1 to M7, M8/M9 power | signals on M2 to M7; router clean; `routing`, `drc`, `lvs` pass | the same | met |
| Static IR drop | 2% per rail, 3 mW per macro | 1.60% on VDD, 1.26% on VSS | 1.61% on VDD (sign-off's worst rail) | met |
| Power (workload, TT) | measured | 119.8 mW, each register file taken at 3 mW; Vt ECO 118.8 mW | 117.8 mW; Vt ECO 116.8 mW | measured |
| Clock network power (TT, workload) | plan: measured by group | 17.2 mW in 2,446 cells (run c2's tree, `runs/r20`) | 14.36 mW in 3,001 cells (`make power_groups`) | measured |
| SLVT share | at most 25% | 0.51% of cells | 0.81% of cells | met |
| RVT share after the ECO | at least 35% | 35.00% of cells, SLVT 0.51% | 35.00% of cells, SLVT 0.81% (`make vt_report`) | met |
| Leakage at TT | before and after the ECO | 0.911 to 0.884 mW | 0.916 to 0.887 mW (register files 0.773 mW, typical-only view) | reported |
| Tap update | error to written-back tap within 12 cycles | 6 cycles over 1,190 updates (`make latency`) | the same | met |
| Register skew (plan) | within 30 ps at SS | 68.7 ps at SS, 46.3 ps at FF | **28.5 ps** at SS, 32.9 ps at FF (routed, extracted, `make skew_report`; sign-off's own clock skew 31.9 ps) | met in run f1 |
| Macro advance (plan) | every register file at least 40 ps ahead of the flop mean at FF | 18.4 ps | 23.4 ps (`u_tap_ram1`; 66.5 ps at SS) | missed, in `signoff/pending` |
| Insertion delay (plan) | mean flop at SS no later than run c3's 311.5 ps | 311.5 ps (mean) | 332.1 ps mean, 346.4 ps latest | missed, in `signoff/pending` |
| Port registers' clock (sign-off `clocks`) | within 50 ps of the mean arrival | 39.8 ps; clock-pin slew 31.4 ps | 13.2 ps; clock-pin slew 45.8 ps | met |
| Slew and port buffers (sign-off `electrical`) | Liberty's limits; a buffer at every port | every port buffered; within the limits | the same | met |
| Burst interval | a burst per active subcarrier every 512 cycles | 512 cycles | the same | met |
| Bench on RTL and netlists | bit-exact against the model | 13 of 13 bench items; the final netlists pass every bench run (sign-off `gatesim`) | the same | met |
| Coverage and mutants | 90% of lines and branches; 85% and 70% of mutants | 100% of lines and branches; 29 of 30 and 17 of 20 mutants | the same | met |

## State of the work

RTL freeze is declared at commit `86a6744`, and two changes followed it: each lane and the equalizer take a
registered copy of the frame phase (commit `f61ab84`), and each clock-gated unit has one gate per region that it
covers, twelve in all, each on its unit's one enable (design review R14, commit `887b4ca`). The outline is fixed at a
core of 220.536 x 157.68 um (1.40:1) inside a 2.16 um margin. The clock is a designed structure
(`flow/clock_tree.tcl`, `flow/clock_trim.tcl`, `doc/physical_plan.rst`): a feeder under the pin, a root at the core
centre, a trunk on M6 and M7 with a wider, spaced rule to 14 taps, the twelve gates at their regions' taps, a local
tree under each tap built by the tree builder, each brought to one common target by a sized delay at its tap, and each
register file fed from the trunk ahead of its registers. In global placement each lane is held to a horizontal band
(`flow/lane_bands.tcl`).

Closed: the specification with the corrected planned size, the reference model and bench cases, the RTL and its
self-checking testbench, the constraints for both modes, the flow from synthesis to GDS on the fixed outline with its
floorplan, lane bands, power grid, scan swap and stitch and the designed clock structure, the static drop
(`runs/r20`), hold and slew closed in the flow (`runs/r18`), the repair ECO with its clock trim on extracted
parasitics, the Vt recovery ECO (`make vt_eco`) and its sign-off configuration, `make signoff` in one piece from a
clean checkout (run c3, `runs/r23`, and run f1, `runs/r26`), the hand-off views of release 1.2 with their read-back
(`make handoff`), the project's own checks, and the CI run (`runs/r14_ci_time.rst`). Release 1.2 is run vt3 with its
hand-off views, described in `doc/release.rst`.

Open:
- Release 1.3. Run f1 signs off both levels, but two of the plan's own clock figures miss after three recorded
  attempts of the structure (d2, d5 and e1, f1; `runs/r24` to `r26`): the latest tap macro leads the flop mean by
  23.4 ps at FF against 40 ps (66.5 ps at SS; each tap macro's clock comes about 120 ps after its tap, through its
  gate, a `BUFx8` and the wire, and keeps only 0.35 of its SS lead at FF), and the mean flop arrives 332.1 ps after
  the pin at SS against run c3's 311.5 ps. `make skew_report` fails on the first, so `make signoff` reports a missed
  check. Neither is a limit of the specification; both are in `signoff/pending`.
- The one-piece `make signoff` of run f1 read SIGNOFF FAIL on `record` at both levels, before its figures were
  recorded; a `make signoff` of a commit with the renewed `runs/signoff.csv` has not been run in one piece.
- The repair ECO's incremental route does not close. In run f1 it stopped on `DRT-1231` on an untouched scan-enable
  net, and its retry never ran, because the router's Tcl error carries only its code; the full route followed (43
  minutes, clean). With the pin now found in the router's output (`flow/eco.tcl`), a second `make eco` on run f1
  retried on that net, passed pin access, and then stayed at 178 spacing violations on M1 and M2 for six iterations,
  so it was stopped after 33 minutes (`runs/r26`): the untouched nets keep their wires without guides, so the router
  cannot move a new cell's neighbours. The full route is therefore the default again (`ECO_ROUTE=full`, as in run
  c3); run f1 was made with the incremental default and its fallback.
- The trunk is one net from the root to every tap, 10.6 to 136.9 um long: the taps are brought to one arrival by the
  delay chains, not by equal trunk lengths.
- Hand-off views of run vt-f1 were not built, since 1.3 is not released.
- Utilization reads 52.2% on the fixed outline against 54%.

## Using the repository

| Command | What it does |
|---|---|
| `bash .ci/run` | The test command: model checks, bench cases up to date, `signoff run --only lock,design,bench,coverage,mutants` (coverage of 90% of lines and branches included), the four-state reset simulation, the LMS latency check and the gated-clock check beside the flow through global placement, then its constraint, floorplan and scan checks and `signoff run --early` on the placed database (9 minutes on a clean clone at commit `dc19c6d`) |
| `make cases` | Writes the bench cases from the reference model (`model/gen_cases.py`) |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make gds` | The flow stages into `build/flow` |
| `make eco ECO_FROM=...` | The repair ECO on a routed run, into `build/flow_eco`: it trims the clock on extracted parasitics, repairs what is left, and routes every net again from its guides (`ECO_ROUTE=full`, the default); `ECO_ROUTE=incremental` routes only the patch's nets, retries after a DRT-1231 stop with the named net's wire destroyed, and falls back to the full route, but it did not converge on run f1 (`runs/r26`); each route's time is a metric of the ECO's log |
| `make vt_eco VT_FROM=...` | The Vt recovery ECO on a copy of a closed run, into `build/flow_vt`, with its final report, GDS and the timing of `func` |
| `make signoff` | The whole sign-off from committed files (`flow/signoff.sh`): the flow to GDS, the repair ECO, `signoff run` of `scrx`, the Vt ECO and `signoff run` of `scrx_eco` beside it, then the project's own checks, with each stage's time in `build/signoff_run/times.txt` |
| `make handoff HANDOFF_DB=...` | GDS, LEF, Liberty at SS and FF, netlists, SPEF and SDC of a routed database into `build/handoff`, then the LEF and each Liberty model read back as a macro of an empty top |
| `make unit_image UNIT_IMAGE_DB=...` | The placement of a database coloured by unit, with the macros and the keep-out (`runs/c2_units.png`) |
| `make tree_image TREE_IMAGE_DB=...` | A picture of the clock structure of a database after the tree: feeder, root, trunk, taps, gates, delay chains and macro branches over the local trees' buffers by region |
| `make power_groups POWER_DB=... POWER_TSV=...` | Sign-off's instance power (`power/instances.tsv`) summed by group: trunk and taps, delay stages, local trees, gates, registers, logic, hold buffers, register files |
| `make tree_trial TRIAL_DB=... TRIAL_OUT=...` | A trial, not part of the flow: balance a global-routed tree again on its own parasitics and put repeaters on the macros' long clock taps (`runs/r22_tree_trial.rst`) |
| `make latency`, `make clock_gates`, `make vt_report`, `make skew_report`, `make mode_report`, `make scan_sim`, `make xcheck`, `make check_floorplan` | The project's own measurements of targets that sign-off does not measure |

`make signoff` runs on 12 threads (`SIGNOFF_CORES`), and runs c2, c3 and f1 were made that way; runs repeat exactly
only at the same thread count (run c3's placement is byte for byte run c2's, and its routed slack the same). Run f1
took 3 hours 33 minutes in all on a machine of this kind: 80 minutes to GDS (44 of them in detailed route), 60 for
the repair ECO (its incremental route stopped after 6 minutes and the full route took 43), 42 for each sign-off run on
4 workers, the Vt ECO's 22 beside the first, and 8 for the own checks (`runs/r26_f1_make_signoff.rst`). Its detailed
routes peak at 34 to 40 GB, so two cannot run side by side.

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
