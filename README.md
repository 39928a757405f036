# Whetstone-SCRX

Whetstone-SCRX (`scrx`) is the subcarrier-selective receiver of a point-to-multipoint coherent leaf DSP. It tunes up
to four of the eight 125 MHz subcarrier slots in a 1 GHz dual-polarization capture, decimates each by four, equalizes
it with a time-shared 2x2 MIMO equalizer that adapts by decision-directed LMS, and sends 64-symbol bursts to carrier
recovery. It is hardened on ASAP7 as one flat block at 1.0 GHz with four 64x64 tap macros and two 128x64 burst macros.

![Routed layout of the Vt ECO database of run g1](runs/g1_vt_routed.png)

The picture is the routed database of run vt-g1, the Vt recovery ECO of run g1 (release 1.3), without its supply
wiring: the keep-out at the south-west corner, the four tap macros in two columns with their pins facing each other,
and the two burst macros at the east edge. `runs/g1_units.png` shows run g1's placement coloured by unit, with the
lanes in four horizontal bands on the west, the equalizer groups round the tap macros and the output beside the burst
macros, and `runs/g1_tree.png` its clock structure.

## Targets and results

**Release 1.3 is the release** (`doc/release.rst`): run g1, `make signoff` from a clean checkout of commit
`9e3fa0d`, and its Vt ECO run vt-g1 (`runs/r27_g1_reset_and_scan_en.rst`). It clears every `out_*` port register on
the edge that first samples `rst_n` low, so that no beat leaves during reset (releases 1.2 and earlier sent two more
beats, against the AXI4-Stream reset rule), and sign-off times `scan_en` in the shift mode with its 3.0 ns budget
(release 1.2 held it constant in both modes).

The flow, the repair ECO and the Vt ECO of run g1 ran through in one piece. Its two sign-off stages were killed by the
machine's memory limit, since a second sign-off run had been started beside them; `signoff run --record` on the same
databases then read **SIGNOFF PASS** on both levels (`scrx` on run g1, 27 passed; `scrx_eco` on run vt-g1, 28
passed), and `runs/signoff.csv` holds their figures. The design is therefore not signed off by the project's rule: no
`make signoff` has passed in one piece, and of the project's own checks `make skew_report` fails on the plan's clock
figures, which three attempts have missed (`signoff/pending`). Every other own check passes.

The figures below come from commit `9e3fa0d`; the commits after it change only documents, records, `signoff/pending` and
`runs/signoff.csv`, which now holds runs g1's and vt-g1's figures for sign-off's `record` check.

| Target | Specification | Release 1.3 (runs g1, vt-g1; `9e3fa0d`) | State |
|---|---|---|---|
| Clock, setup at SS (0.63 V, 100 C, 5% OCV) | 1.0 GHz, slack >= 0 | +8.5 ps (`func`); Vt ECO +8.3 ps | met |
| Hold at SS and FF, both modes | slack >= 0 | SS +10.7, TT +5.8, FF +1.5 ps; Vt ECO FF +1.5 ps | met |
| Reset of the output | AXI4-Stream: `TVALID` low during reset | every `out_*` 0 from the cycle after the edge that first samples `rst_n` low (locked bench, `RESET_TAIL` 0, 13 of 13) | met |
| `scan_en` in shift | timed at SS and FF with the scan ports' 3.0 ns budget | +3.48 ns at SS to `u_output/out_tdata[54]`'s SE, +3.56 ns through the `scan_out` gates; Vt ECO +2.23 and +3.44 ns | met |
| Placed cells | about 52,000 (an estimate); corrected planned size about 113,000 synthesized and 125,000 routed at `EQ_TAPS` 3 | 113,371 synthesized, 121,906 placed at sign-off, 126,109 routed with taps (`make check_floorplan`) | met against the corrected size (`doc/physical_plan.rst`) |
| Macros | six at full size | four 64x64 and two 128x64; sign-off `macros` passes | met |
| Modes | `func`, and `shift` at 100 MHz on 16 balanced chains | 16 chains of 772 flops; shift simulated through every chain of both databases (`make scan_sim`) | met |
| Outline | rectangle about 1.4:1 at 54% | core 220.536 x 157.68 um (1.40:1), die 36,427 um2; 52.5% routed (plan's definition; sign-off 51.1%) | outline met; utilization in `signoff/pending` |
| Keep-out | 30 x 30 um south-west, no M1 to M7 | no cell and no M1 to M7 shape inside (`make check_floorplan`) | met |
| Signal layers | M1 to M7, M8/M9 power | signals on M2 to M7; router clean; `routing`, `drc`, `lvs` pass | met |
| Static IR drop | 2% per rail, 3 mW per macro | 1.60% on VDD, 1.24% on VSS | met |
| Power (workload, TT) | measured | 118.4 mW, each register file taken at 3 mW; Vt ECO 117.4 mW; clock network 14.56 mW | measured |
| SLVT share | at most 25% | 0.79% of cells | met |
| RVT share after the ECO | at least 35% | 35.00% of cells, SLVT 0.79% (`make vt_report`) | met |
| Leakage at TT | before and after the ECO | 0.914 to 0.886 mW (register files 0.773 mW, typical-only view) | reported |
| Tap update | error to written-back tap within 12 cycles | 6 cycles (`make latency`) | met |
| Register skew (plan) | within 30 ps at SS | 30.0 ps at SS, 27.2 ps at FF (routed, extracted, `make skew_report`; 28.5 ps in run f1) | missed by a fraction of a picosecond, in `signoff/pending` |
| Macro advance (plan) | every register file at least 40 ps ahead of the flop mean at FF | 26.2 ps (`u_tap_ram3`; 85.9 ps at SS) | missed, in `signoff/pending` |
| Insertion delay (plan) | mean flop at SS no later than run c3's 311.5 ps | 370.4 ps mean, 386.7 ps latest (run f1: 332.1 ps) | missed, in `signoff/pending` |
| Port registers' clock (sign-off `clocks`) | within 50 ps of the mean arrival | 17.6 ps at SS; clock-pin slew 29.8 ps | met |
| Slew and port buffers (sign-off `electrical`) | Liberty's limits; a buffer at every port | every port buffered; within the limits | met |
| Burst interval | a burst per active subcarrier every 512 cycles | 512 cycles | met |
| Bench on RTL and netlists | bit-exact against the model | 13 of 13 bench items; the final netlists pass every bench run (sign-off `gatesim`) | met |
| Coverage and mutants | 90% of lines and branches; 85% and 70% of mutants | 100% of lines and branches; 29 of 30 and 17 of 20 mutants | met |

Release 1.2 (runs c3 and vt3, commit `9da009b`, `runs/r23`) and runs f1 and vt-f1 (commit `96e59f6`, `runs/r26`) are
described in their records and in `doc/release.rst`.

## State of the work

RTL freeze is declared at commit `86a6744`, and three changes followed it: each lane and the equalizer take a
registered copy of the frame phase (commit `f61ab84`), each clock-gated unit has one gate per region that it covers,
twelve in all, each on its unit's one enable (design review R14, commit `887b4ca`), and the east port registers are
cleared by the reset pin as well as by the block reset (commit `9e3fa0d`). The outline is fixed at a core of 220.536 x
157.68 um (1.40:1) inside a 2.16 um margin. The clock is a designed structure (`flow/clock_tree.tcl`,
`flow/clock_trim.tcl`, `doc/physical_plan.rst`): a feeder under the pin, a root at the core centre, a trunk on M6 and
M7 with a wider, spaced rule to 14 taps, the twelve gates at their regions' taps, a local tree under each tap built by
the tree builder, each brought to one common target by a sized delay at its tap, and each register file fed from the
trunk ahead of its registers. In global placement each lane is held to a horizontal band (`flow/lane_bands.tcl`).

Closed: the specification with the corrected planned size, the reference model and bench cases, the RTL and its
self-checking testbench (the locked bench, which allows no beat after the edge that first samples `rst_n` low), the
constraints for both modes with `scan_en` timed in shift, the flow from synthesis to GDS on the fixed outline with its
floorplan, lane bands, power grid, scan swap and stitch and the designed clock structure, the static drop
(`runs/r20`), hold and slew closed in the flow (`runs/r18`), the repair ECO with its clock trim on extracted
parasitics, the Vt recovery ECO (`make vt_eco`) and its sign-off configuration, SIGNOFF PASS on both levels of runs
g1 and vt-g1, the hand-off views of release 1.3 with their read-back (`make handoff`), the project's own checks, and
the CI run (`runs/r14_ci_time.rst`).

Open:
- `make skew_report` fails on three of the plan's own clock figures, none of them a limit of the specification, all in
  `signoff/pending`: the latest tap macro leads the flop mean by 26.2 ps at FF against 40 ps (85.9 ps at SS; each tap
  macro's clock comes about 120 ps after its tap, through its gate, a `BUFx8` and the wire, and keeps only about a
  third of its SS lead at FF), the mean flop arrives at 370.4 ps at SS against run c3's 311.5 ps (332.1 ps in run
  f1), and register skew is 30.0 ps at SS against 30 ps (28.5 ps in run f1, with the same flow). The structure has
  had three recorded attempts at the first two (d2, d5 and e1, f1; `runs/r24` to `r26`).
- No `make signoff` has passed in one piece on this flow. Run g1's sign-off stages were killed for memory when a third
  sign-off session ran beside them (`runs/r27`), and run f1's failed on `record` before its figures were recorded.
- Hold at FF is thin: +1.5 ps on a `scan_in` path in both g1 and vt-g1.
- The Vt ECO judges slack in `func`, where `scan_en` is held at 0, so it moves the scan enable's tree to RVT: its
  insertion delay goes from 3.38 to 4.63 ns at SS, and the shift setup slack on it from 3.48 to 2.23 ns.
- The repair ECO's incremental route does not close: on run f1 it passed pin access after its `DRT-1231` retry and then
  stayed at 178 spacing violations on M1 and M2 for six iterations (`runs/r26`), because the untouched nets keep their
  wires without guides. The full route is the default (`ECO_ROUTE=full`) and closed run g1's ECO in 37 minutes.
- The trunk is one net from the root to every tap, 10.6 to 136.9 um long in run f1: the taps are brought to one
  arrival by the delay chains, not by equal trunk lengths.
- Utilization reads 52.5% on the fixed outline against 54%.

Scripts kept in the tree that no stage of the flow, `make signoff` or CI runs: `flow/fix_net_names.tcl` (renamed
nets of run c1's routed database, run at commit `672d972`, `runs/r13`), `flow/pdn_trial.tcl` with `flow/ir_layers.py`
(grid trials on run c1, commit `e79e697`, `runs/r20`), `flow/eco_empty.tcl` (the empty ECO control of `runs/r17`,
commit `73d8b10`) and `flow/tree_trial.tcl` (`make tree_trial`, tried on run c2 at commit `7d1f4a5`, `runs/r22`).

## Using the repository

| Command | What it does |
|---|---|
| `bash .ci/run` | The test command: model checks, bench cases up to date, `signoff run --only lock,design,bench,coverage,mutants` (coverage of 90% of lines and branches included), the four-state reset simulation, the LMS latency check and the gated-clock check beside the flow through global placement, then its constraint, floorplan and scan checks and `signoff run --early` on the placed database (10 minutes on a clean clone at commit `a924feb`, 7 passed) |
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
| `make latency`, `make clock_gates`, `make vt_report`, `make skew_report`, `make mode_report`, `make scan_sim`, `make xcheck`, `make check_floorplan` | The project's own measurements of targets that sign-off does not measure (`make mode_report` also fails when the scan enable's tree takes more than 6.9 ns, `MODES_SCAN_EN_MAX_PS`) |

`make signoff` runs on 12 threads (`SIGNOFF_CORES`), and runs c2, c3, f1 and g1 were made that way; runs repeat
exactly only at the same thread count (run c3's placement is byte for byte run c2's, and its routed slack the same).
On a machine of this kind (15 cores, 47 GB) run g1 took 82 minutes to GDS (34 of them in detailed route), 47 for the
repair ECO (its full route 37), 16 for the Vt ECO, about 40 for each sign-off run on 4 workers and 8 for the own
checks (`runs/r27_g1_reset_and_scan_en.rst`). Detailed routes peak at 34 to 41 GB, so two cannot run side by side, and
no more than two sign-off sessions fit beside each other.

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
