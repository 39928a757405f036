# Whetstone-SCRX

Whetstone-SCRX (`scrx`) is the subcarrier-selective receiver of a point-to-multipoint coherent leaf DSP. It tunes up
to four of the eight 125 MHz subcarrier slots in a 1 GHz dual-polarization capture, decimates each by four, equalizes
it with a time-shared 2x2 MIMO equalizer that adapts by decision-directed LMS, and sends 64-symbol bursts to carrier
recovery. It is hardened on ASAP7 as one flat block at 1.0 GHz with four 64x64 tap macros and two 128x64 burst macros.

![Placed layout of run t2](runs/t2_placed.png)

The picture is run t2 after placement: the keep-out at the south-west corner, the four tap macros in two columns
with their pins facing each other, and the two burst macros at the east edge.

## Targets and results

The design is **not signed off**: no routed database has been through `signoff run` yet. Figures come from the runs
named in the table (see `runs/runs.rst`), made on the RTL of commit `0a8392a` with the flow of commit `8a1e2cd`. The bench figures come from `signoff run --only design,bench,coverage,mutants` on that RTL.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Clock, setup at SS (0.63 V, 100 C, 5% OCV) | 1.0 GHz, slack >= 0 | WNS -46.7 ps after placement (30 ps extra uncertainty); +0.032 ps after the tree and global route | t2 | placement gate (-50 ps) met; met in the flow after global route; sign-off open |
| Hold at SS and FF | slack >= 0 | +10.0 ps after global route (flow's repair margin 10 ps) | t2 | met in the flow; sign-off open |
| Placed cells | about 52,000 | 115,953 at `EQ_TAPS` 3 | t2 | missed, in `signoff/pending` |
| Macros | six at full size | four 64x64 and two 128x64 | t2 | met |
| Modes | `func`, and `shift` at 100 MHz on 16 balanced chains | 16 chains of 771 or 772 flops, shift simulated on the placed netlist | t2 | chains met; shift timing open |
| Outline | rectangle about 1.4:1 at 54% | 205.04 x 146.61 um (1.40:1), 58.5% after placement | t2 | open, in `signoff/pending` |
| Keep-out | 30 x 30 um south-west, no M1 to M7 | no cell and no M1 to M7 shape inside | t2 | met after placement |
| Signal layers | M1 to M7, M8/M9 power | global route on M2 to M7; detailed routing unfinished (31,136 violations after its first iteration) | t2 | open |
| Static IR drop | 2% per rail, 3 mW per macro | not measured | - | open |
| SLVT share | at most 25% | 0.1% after placement | t2 | met so far |
| RVT share after the ECO | at least 35% | not run | - | open |
| Tap update | error to written-back tap within 12 cycles | 6 cycles over 1,190 updates (`make latency`) | bench `workload` | met |
| Register skew | within 30 ps at SS; macros' clocks at least 40 ps early at FF | 112.9 ps at SS; macros 2.5 ps late at FF (`make skew_report`) | t2 | missed, in `signoff/pending` |
| Burst interval | a burst per active subcarrier every 512 cycles | 512 cycles | bench `workload` | met |
| Bench | bit-exact against the model | 10 of 10 runs pass; 100% lines and branches; mutants 29 of 30 and 16 of 20 | signoff | met |

## State of the work

Closed: the specification, the reference model and bench cases, the full RTL and its self-checking testbench, the
constraints for both modes, the flow through placement with its floorplan, power grid, scan swap and stitch, the
floorplan check and the CI run through global placement. Placed timing at SS is within 50 ps of the period, and the
flow meets setup and hold after the tree and global route with no overflow.

Open: a tree that meets the skew plan, detailed routing, GDS and a whole sign-off run; the outline fixed from a routed run and RTL freeze; the
cell count against the 52,000 target; the Vt recovery ECO and the hand-off views. Every known miss is listed in
`signoff/pending`, and `doc/verification.rst` lists what the checks leave out.

## Using the repository

| Command | What it does |
|---|---|
| `bash .ci/run` | The test command: model checks, bench cases up to date, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with its constraint and floorplan checks, and `signoff run --early` on the placed database |
| `make cases` | Writes the bench cases from the reference model (`model/gen_cases.py`) |
| `make synth`, `make floorplan`, `make place` | The flow stages into `build/flow` |
| `make cts`, `make route`, `make gds` | The later stages |
| `make latency`, `make vt_report`, `make skew_report`, `make scan_sim`, `make xcheck` | The project's own measurements of targets that sign-off does not measure |
| `make check_floorplan CHECK_DB=...` | Holds a placed or routed database to the floorplan targets |

The documents are in `doc/`: the [specification](doc/specification.rst), the [interface](doc/interface.rst),
[integration notes](doc/integration.rst), the [physical plan](doc/physical_plan.rst) and the
[design review](doc/design_review.rst). Run records are in `runs/`.

## Tools

The flow needs the tools of the `chip` machine image: OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform
(`$FLOW_HOME`), Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout, Python 3 and GNU make. Sign-off is the
installed `signoff` command, configured in `signoff/scrx.toml` with the specification's limits in
`signoff/scrx.limits.toml`. Only SIGNOFF PASS from that command counts as signed off.
