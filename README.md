# Whetstone-SCRX

Whetstone-SCRX (`scrx`) is the subcarrier-selective receiver of a point-to-multipoint coherent leaf DSP. It tunes up
to four of the eight 125 MHz subcarrier slots in a 1 GHz dual-polarization capture, decimates each by four, equalizes
it with a time-shared 2x2 MIMO equalizer that adapts by decision-directed LMS, and sends 64-symbol bursts to carrier
recovery. It is hardened on ASAP7 as one flat block at 1.0 GHz with four 64x64 tap macros and two 128x64 burst macros.

![Routed layout of run t2](runs/t2_routed.png)

The picture is the routed run t2 without its supply wiring: the keep-out at the south-west corner, the four tap
macros in two columns with their pins facing each other, and the two burst macros at the east edge.

## Targets and results

The design is **not signed off**. The first routed database (run t2) went through a whole `signoff run` in both
modes at SS, TT and FF: 22 checks passed and six failed, and each miss stands in `signoff/pending`. An ECO on that
database stopped in detailed routing (run t2e), so no repaired database exists. Figures come from the runs named in
the table (see `runs/runs.rst`), made on the RTL of commit `0a8392a` with the flow of commit `8a1e2cd` and the
sign-off configuration of commit `e85c85a`, unless the row says otherwise.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Clock, setup at SS (0.63 V, 100 C, 5% OCV) | 1.0 GHz, slack >= 0 | -14.7 ps on 3 of 25,191 endpoints (`func`); `shift` met | t2 sign-off | missed, in `signoff/pending` |
| Hold at SS and FF | slack >= 0 | met at SS; -2.4 ps at FF on 3 endpoints in both modes | t2 sign-off | missed, in `signoff/pending` |
| Placed cells | about 52,000 | 125,244 standard cells routed; the RTL freeze removes 3,726 (t4 synthesis) | t2, t4 | missed, in `signoff/pending` |
| Macros | six at full size | four 64x64 and two 128x64; sign-off `macros` passes | t2 sign-off | met |
| Modes | `func`, and `shift` at 100 MHz on 16 balanced chains | 16 chains of 771 or 772 flops; shift simulated on the routed netlist; both modes timed at sign-off | t2 | chains met; timing as above |
| Outline | rectangle about 1.4:1 at 54% | 205.04 x 146.61 um (1.40:1) at 62.7% routed; 220.536 x 157.68 um proposed for 53.9% | t2 | open, in `signoff/pending` |
| Keep-out | 30 x 30 um south-west, no M1 to M7 | no cell and no M1 to M7 shape inside the routed design | t2 | met |
| Signal layers | M1 to M7, M8/M9 power | signals on M2 to M7, nothing above; router clean; sign-off `routing`, `drc` (68 of 336 windows) and `lvs` pass | t2 sign-off | met |
| Static IR drop | 2% per rail, 3 mW per macro | not measured: the workload failed on the final netlist on `scan_out` | t2 sign-off | open, in `signoff/pending` |
| SLVT share | at most 25% | 0.67% | t2 | met |
| RVT share after the ECO | at least 35% | 35.00% reached in a trial with timing no worse; the ECO itself not run | t2 (`runs/r10`) | open, in `signoff/pending` |
| Tap update | error to written-back tap within 12 cycles | 6 cycles over 1,190 updates (`make latency`) | bench `workload` | met |
| Register skew | within 30 ps at SS; macros' clocks at least 40 ps early at FF | 76.9 ps at SS; macros 5.5 ps early at FF; tree trial t3: 65.9 ps, tap macros 48 to 69 ps early | t2, t3 | missed, in `signoff/pending` |
| Port registers' clock (sign-off `clocks`) | within 50 ps of the mean arrival | 91 ps late at SS on the capture registers | t2 sign-off | missed, in `signoff/pending` |
| Slew and port buffers (sign-off `electrical`) | Liberty's limits; a buffer at every port | 3,355 pins over on eight constant nets; 11 `scan_out` ports without a buffer | t2 sign-off | missed; RTL freeze and flow fixed, not yet routed |
| Burst interval | a burst per active subcarrier every 512 cycles | 512 cycles | bench `workload` | met |
| Bench on RTL and netlists | bit-exact against the model | 10 of 10 runs on RTL and on the synthesized netlist; the final netlist fails only on `scan_out` in functional mode | t2 sign-off | RTL met; netlist in `signoff/pending` |
| Coverage and mutants | 90% of lines and branches; 85% and 70% of mutants | 100% of 494 lines and 179 branches; 29 of 30 and 17 of 20 mutants | CI, commit `86a6744` | met |

## State of the work

RTL freeze is declared at commit `86a6744`. The runs asked for one RTL change, the free-running first half-bands
(the sign-off line that asked for it is in the commit message and in `runs/r08_t2_routed.rst`). Later RTL changes
need a reason from a report, a review or a failing test. The routed utilization of run t2 is 62.7% on a core of
205.04 x 146.61 um, and the outline proposed with the freeze is a core of 220.536 x 157.68 um (1.40:1), which holds
that area at 53.9% (see `doc/physical_plan.rst`). The flow keeps the trial outline until the next full run takes
the proposed one. Run t2 was made with the flow of commit `8a1e2cd`, and the flow now also holds the tree of trial t3
and the gated scan outputs, so rebuilding it gives their layout rather than t2's.

Closed: the specification, the reference model and bench cases, the RTL and its self-checking testbench, the
constraints for both modes, the flow from synthesis through detailed routing, fill and GDS with its floorplan, power
grid, scan swap and stitch, the hand-off views (`make handoff`), the project's own checks, and the CI run with
coverage.

Open: a sign-off pass, and an ECO stage that routes (`make eco` stopped in detailed routing on run t2, with over a
million violations, `runs/r11_t2e_eco.rst`). The next full run takes the frozen RTL, the proposed outline, the tree of trial t3, and the
scan outputs gated and kept behind port buffers of their own (`flow/scan_stitch.tcl`), which clears
the `electrical` and `gatesim` misses at their source. It then needs the setup, hold and port-skew misses closed, the
Vt recovery ECO (35% RVT), the cell count against the 52,000 target, and the hand-off views of the signed-off
database. The views of run t2 were built by `make handoff` and are not signed off.

Every known miss is listed in `signoff/pending`, and `doc/verification.rst` lists what the checks leave out.

## Using the repository

| Command | What it does |
|---|---|
| `bash .ci/run` | The test command: model checks, bench cases up to date, `signoff run --only lock,design,bench,coverage,mutants` (coverage of 90% of lines and branches included), the four-state reset simulation, the LMS latency check, the flow through global placement with its constraint and floorplan checks, and `signoff run --early` on the placed database |
| `make cases` | Writes the bench cases from the reference model (`model/gen_cases.py`) |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make gds` | The flow stages into `build/flow` |
| `make eco` | The ECO stage on the routed database, into `build/flow_eco`, then fill and GDS (stopped in detailed routing on run t2, `runs/r11_t2e_eco.rst`) |
| `make signoff` | `signoff run signoff/scrx.toml` in full on the routed run (`-D run=flow_eco` for the ECO run) |
| `make handoff HANDOFF_DB=...` | GDS, LEF, Liberty at SS and FF, netlists, SPEF and SDC of a routed database into `build/handoff` |
| `make vt_eco VT_FROM=...` | The Vt recovery ECO on a copy of a closed run, into `build/flow_vt`, with its final report, GDS and timing of func at SS and FF |
| `make latency`, `make vt_report`, `make skew_report`, `make scan_sim`, `make xcheck`, `make check_floorplan` | The project's own measurements of targets that sign-off does not measure |

Run t2's detailed routing was run with `NUM_CORES=10`, and its other stages with 6. Runs repeat exactly only at the
same thread count.

The documents are in `doc/`: the [specification](doc/specification.rst), the [interface](doc/interface.rst),
[integration notes](doc/integration.rst), the [physical plan](doc/physical_plan.rst) and the
[design review](doc/design_review.rst). Run records are in `runs/`.

## Tools

The flow needs the tools of the `chip` machine image: OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform
(`$FLOW_HOME`), Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout, Python 3 and GNU make. Sign-off is the
installed `signoff` command (version 1.6d here), configured in `signoff/scrx.toml` with the specification's limits in
`signoff/scrx.limits.toml`. Only SIGNOFF PASS from that command counts as signed off.
