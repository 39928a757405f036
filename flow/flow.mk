# Physical design flow targets

FLOW_HOME  ?= /opt/orfs/flow
NUM_CORES  ?= 4
EQ_TAPS    ?= 3
FLOW_BUILD ?= build/flow

# Utilization band of the floorplan check after placement (flow/config.mk gives the routed one)
UTILIZATION_PLACED_MIN ?= 46.5
UTILIZATION_PLACED_MAX ?= 52.5

# Keep flops off DFFHQx4, which has no scan twin, and keep SLVT out of synthesis so that only repair uses it.
DONT_USE       = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
SYNTH_DONT_USE = $(DONT_USE) *_ASAP7_75t_SL

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(abspath $(FLOW_BUILD)) \
	NUM_CORES=$(NUM_CORES) \
	EQ_TAPS=$(EQ_TAPS) \
	$(if $(VERILOG_FILES),VERILOG_FILES="$(VERILOG_FILES)")

FLOW_RESULTS = $(FLOW_BUILD)/results/asap7/scrx/base
FLOW_LOGS    = $(FLOW_BUILD)/logs/asap7/scrx/base

.PHONY: synth floorplan place place_report ir_estimate cts route gds ci check_floorplan scan_sim xcheck latency vt_report \
	skew_report cases flow_clean eco handoff signoff mode_report vt_eco \
	ci_func ci_shift ci_floorplan ci_scan ci_early handoff_readback unit_image tree_image clock_gates tree_trial power_groups

synth:
	$(ORFS) DONT_USE_CELLS="$(SYNTH_DONT_USE)" synth

floorplan: synth
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" floorplan

place: floorplan
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" place

# Report placed timing, Vt mix and a picture of the layout
place_report: place
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=3_place_report run
	$(ORFS) RUN_SCRIPT=$(CURDIR)/flow/layout_image.tcl IMAGE_DB=$(abspath $(FLOW_RESULTS))/3_place.odb \
		IMAGE_RESOLUTION=0.4 IMAGE_FILE=$(abspath $(FLOW_BUILD))/3_place.png RUN_LOG_NAME_STEM=3_place_image run

# Estimate static drop on the placed design with 3 mW a register file
ir_estimate: place
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" RUN_SCRIPT=$(CURDIR)/flow/ir_estimate.tcl RUN_LOG_NAME_STEM=3_place_ir run

cts: place
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" cts

route: cts
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" route

gds: route
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" finish

# Run through global placement, then hold the result to its constraints and floorplan. Global placement skips its
# timing- and routability-driven passes here, which took 10 of its 14 minutes in CI and move cells without changing
# what these checks judge. The five checks read the same database and run side by side.
CI_DB = $(abspath $(FLOW_RESULTS))/3_3_place_gp.odb
ci: floorplan
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0 \
		do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(MAKE) --no-print-directory -j 5 --output-sync=target ci_func ci_shift ci_floorplan ci_scan ci_early

ci_func:
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" RUN_SCRIPT=$(CURDIR)/flow/ci_check.tcl CHECK_DB=$(CI_DB) \
		CHECK_SDC=$(CURDIR)/constraints/func.sdc CHECK_ENDPOINTS=1 RUN_LOG_NAME_STEM=ci_func run
ci_shift:
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" RUN_SCRIPT=$(CURDIR)/flow/ci_check.tcl CHECK_DB=$(CI_DB) \
		CHECK_SDC=$(CURDIR)/constraints/shift.sdc CHECK_ENDPOINTS=0 RUN_LOG_NAME_STEM=ci_shift run
ci_floorplan:
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" RUN_SCRIPT=$(CURDIR)/flow/check_floorplan.tcl CHECK_DB=$(CI_DB) \
		CHECK_LEGALIZE=1 UTILIZATION_MIN=$(UTILIZATION_PLACED_MIN) UTILIZATION_MAX=$(UTILIZATION_PLACED_MAX) \
		RUN_LOG_NAME_STEM=check_floorplan run
ci_scan:
	$(MAKE) --no-print-directory scan_sim SCAN_DB=$(CI_DB)
ci_early:
	signoff run signoff/scrx.toml --early $(FLOW_RESULTS)/3_3_place_gp.odb --out $(FLOW_BUILD)/signoff_early

# Shift a pattern through every scan chain of a stage's netlist
SCAN_DB ?= $(abspath $(FLOW_RESULTS))/3_place.odb
SCAN_OUT    ?= $(FLOW_BUILD)
SCAN_CHAINS ?= $(FLOW_BUILD)/reports/asap7/scrx/base/scan_chains.rpt
scan_sim:
	mkdir -p $(SCAN_OUT)
	$(ORFS) WORK_HOME=$(abspath $(SCAN_OUT)) RUN_SCRIPT=$(CURDIR)/flow/write_netlist.tcl NETLIST_DB=$(SCAN_DB) \
		NETLIST_FILE=$(abspath $(SCAN_OUT))/scan_netlist.v RUN_LOG_NAME_STEM=scan_netlist run
	python3 tests/scan/run_shift.py --netlist $(SCAN_OUT)/scan_netlist.v \
		--chains $(SCAN_CHAINS) --build $(SCAN_OUT)/scan_sim

# Four-state simulation of the RTL after reset
xcheck:
	python3 tests/xcheck/run_xcheck.py --build build/xcheck

# Cycles from an LMS error to its tap write, on the workload run
latency:
	python3 tests/latency/run_latency.py --build build/latency

# Gated clocks held low while clk is low and one unit's gates alike, on the RTL and on a copy with lane 1's filter
# gate on the inverted clock
clock_gates:
	python3 tests/clock_gates/run_clock_gates.py --build build/clock_gates
	python3 tests/clock_gates/run_clock_gates.py --build build/clock_gates --inverted

# Vt shares of a database's standard cells, with limits in percent
VT_DB       ?= $(or $(DB),$(abspath $(FLOW_RESULTS))/3_place.odb)
VT_MAX_SLVT ?= 25
VT_MIN_RVT  ?=
vt_report:
	$(ORFS) RUN_SCRIPT=$(CURDIR)/flow/report_vt.tcl VT_DB=$(abspath $(VT_DB)) VT_MAX_SLVT=$(VT_MAX_SLVT) \
		VT_MIN_RVT=$(VT_MIN_RVT) RUN_LOG_NAME_STEM=vt_report run

# Clock latency and skew of the tree at both corners, with limits in ps
SKEW_DB           ?= $(or $(DB),$(abspath $(FLOW_RESULTS))/4_cts.odb)
SKEW_MAX          ?= 30
MACRO_ADVANCE_MIN ?= 40
skew_report:
	$(ORFS) RUN_SCRIPT=$(CURDIR)/flow/report_skew.tcl SKEW_DB=$(abspath $(SKEW_DB)) SKEW_MAX=$(SKEW_MAX) \
		MACRO_ADVANCE_MIN=$(MACRO_ADVANCE_MIN) RUN_LOG_NAME_STEM=skew_report run

# Trial, not part of the flow: balance a global-routed tree again on its own parasitics and put repeaters on the
# macros' long clock taps (flow/tree_trial.tcl); measure the result with make skew_report SKEW_DB=$(TRIAL_OUT)
tree_trial:
	$(ORFS) RUN_SCRIPT=$(CURDIR)/flow/tree_trial.tcl TRIAL_DB=$(abspath $(TRIAL_DB)) TRIAL_OUT=$(abspath $(TRIAL_OUT)) \
		RUN_LOG_NAME_STEM=tree_trial run

# Setup and hold of a routed database in func at SS and FF, on extracted parasitics, one corner a session as sign-off
# times them, and the insertion delay of the scan enable's tree at SS and FF from the port, which func holds by case
# analysis. The shift mode, with scan_en free and its 3.0 ns input budget, is left to sign-off. The tree may take at
# most MODES_SCAN_EN_MAX_PS: the 10 ns shift period less that budget, the 30 ps setup uncertainty and 70 ps for the
# SE pins' setup time and the clock skew.
MODES_DB  ?= $(or $(DB),$(abspath $(FLOW_RESULTS))/6_final.odb)
MODES_DIR ?= build/modes
MODES_SCAN_EN_MAX_PS ?= 6900
MODES_RUN  = $(ORFS) WORK_HOME=$(abspath $(MODES_DIR))/work ASAP7_USE_VT="LVT SLVT RVT" \
	RUN_SCRIPT=$(CURDIR)/flow/report_modes.tcl MODES_DB=$(abspath $(MODES_DB)) MODES_SCAN_EN_MAX_PS=$(MODES_SCAN_EN_MAX_PS)
mode_report:
	mkdir -p $(MODES_DIR)
	rm -f $(MODES_DIR)/*.txt $(MODES_DIR)/*.spef
	$(MODES_RUN) CORNERS=slow MODES_SDC=$(CURDIR)/constraints/func.sdc MODES_NAME=func MODES_SCAN_ENABLE=1 \
		MODES_CORNER_LABEL=SS MODES_REPORT=$(abspath $(MODES_DIR))/func_ss.txt RUN_LOG_NAME_STEM=modes_func_ss run
	$(MODES_RUN) CORNERS=fast MODES_SDC=$(CURDIR)/constraints/func.sdc MODES_NAME=func MODES_SCAN_ENABLE=1 \
		MODES_CORNER_LABEL=FF MODES_SPEF=$(abspath $(MODES_DIR))/func_ss.spef \
		MODES_REPORT=$(abspath $(MODES_DIR))/func_ff.txt RUN_LOG_NAME_STEM=modes_func_ff run
	cat $(MODES_DIR)/func_ss.txt $(MODES_DIR)/func_ff.txt

# Placement picture of a database coloured by unit: flow/unit_image.tcl sorts the cells into units and
# flow/unit_image.py draws them with the register files and the keep-out, without supply wiring or routing.
UNIT_IMAGE_DB   ?= $(FLOW_RESULTS)/6_final.odb
UNIT_IMAGE_FILE ?= $(FLOW_BUILD)/units.png
UNIT_IMAGE_WORK ?= build/unit_image
unit_image:
	@test -s $(UNIT_IMAGE_DB) || { echo "FAIL: no database $(UNIT_IMAGE_DB)"; exit 1; }
	mkdir -p $(UNIT_IMAGE_WORK)
	rm -f $(UNIT_IMAGE_WORK)/boxes.txt
	$(ORFS) WORK_HOME=$(abspath $(UNIT_IMAGE_WORK))/work NUM_CORES=1 RUN_SCRIPT=$(CURDIR)/flow/unit_image.tcl \
		UNIT_IMAGE_DB=$(abspath $(UNIT_IMAGE_DB)) UNIT_IMAGE_BOXES=$(abspath $(UNIT_IMAGE_WORK))/boxes.txt \
		RUN_LOG_NAME_STEM=unit_image run
	python3 flow/unit_image.py --boxes $(UNIT_IMAGE_WORK)/boxes.txt --output $(UNIT_IMAGE_FILE)

# Picture of the designed clock structure: flow/tree_image.tcl writes the trunk, gates, macro branches and local tree
# buffers of a database after the tree, and flow/tree_image.py draws them over the register files and the keep-out.
TREE_IMAGE_DB   ?= $(FLOW_RESULTS)/6_final.odb
TREE_IMAGE_FILE ?= $(FLOW_BUILD)/tree.png
TREE_IMAGE_WORK ?= build/tree_image
tree_image:
	@test -s $(TREE_IMAGE_DB) || { echo "FAIL: no database $(TREE_IMAGE_DB)"; exit 1; }
	mkdir -p $(TREE_IMAGE_WORK) $(dir $(TREE_IMAGE_FILE))
	rm -f $(TREE_IMAGE_WORK)/boxes.txt
	$(ORFS) WORK_HOME=$(abspath $(TREE_IMAGE_WORK))/work NUM_CORES=1 RUN_SCRIPT=$(CURDIR)/flow/tree_image.tcl \
		TREE_IMAGE_DB=$(abspath $(TREE_IMAGE_DB)) TREE_IMAGE_BOXES=$(abspath $(TREE_IMAGE_WORK))/boxes.txt \
		RUN_LOG_NAME_STEM=tree_image run
	python3 flow/tree_image.py --boxes $(TREE_IMAGE_WORK)/boxes.txt --output $(TREE_IMAGE_FILE)

# Power by group (clock structure, registers, logic, hold buffers, macros) from sign-off's instance power
POWER_DB   ?= build/flow_eco/results/asap7/scrx/base/6_final.odb
POWER_TSV  ?= build/signoff/scrx/power/instances.tsv
POWER_WORK ?= build/power_groups
power_groups:
	@test -s $(POWER_DB) || { echo "FAIL: no database $(POWER_DB)"; exit 1; }
	mkdir -p $(POWER_WORK)
	$(ORFS) WORK_HOME=$(abspath $(POWER_WORK))/work NUM_CORES=1 RUN_SCRIPT=$(CURDIR)/flow/power_groups.tcl \
		POWER_DB=$(abspath $(POWER_DB)) POWER_TSV=$(abspath $(POWER_TSV)) RUN_LOG_NAME_STEM=power_groups run

# Targets of the Vt recovery (make vt_eco)
VT_TARGET_RVT ?= 35

# Bench cases from the reference model
cases:
	python3 model/gen_cases.py

check_floorplan:
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" RUN_SCRIPT=$(CURDIR)/flow/check_floorplan.tcl \
		CHECK_DB=$(abspath $(or $(CHECK_DB),$(FLOW_RESULTS)/3_place.odb)) RUN_LOG_NAME_STEM=check_floorplan run

flow_clean:
	rm -rf $(FLOW_BUILD)

# Hand-off views of a routed database
# HANDOFF_TEST=1 accepts a database without detailed wires, for trying the target: it estimates the
# parasitics and writes no SPEF, and no GDS if there is none.
HANDOFF_DB   ?= $(FLOW_RESULTS)/6_final.odb
HANDOFF_GDS  ?= $(basename $(HANDOFF_DB)).gds
HANDOFF_DIR  ?= build/handoff
HANDOFF_VT   ?= LVT SLVT RVT
HANDOFF_TEST ?= 0
HANDOFF_RUN = $(ORFS) WORK_HOME=$(abspath $(HANDOFF_DIR))/work ASAP7_USE_VT="$(HANDOFF_VT)" \
	HANDOFF_DB=$(abspath $(HANDOFF_DB)) HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) HANDOFF_TEST=$(HANDOFF_TEST)
handoff:
	@test -s $(HANDOFF_DB) || { echo "FAIL: no database $(HANDOFF_DB)"; exit 1; }
	mkdir -p $(HANDOFF_DIR)
	rm -f $(addprefix $(HANDOFF_DIR)/,scrx.gds scrx.lef scrx_ss.lib scrx_ff.lib scrx.v scrx_pg.v scrx.spef \
		scrx_func.sdc scrx_shift.sdc manifest.txt)
	if [ -s $(HANDOFF_GDS) ]; then cp $(HANDOFF_GDS) $(HANDOFF_DIR)/scrx.gds; \
	elif [ "$(HANDOFF_TEST)" != 1 ]; then echo "FAIL: no layout $(HANDOFF_GDS)"; exit 1; fi
	$(HANDOFF_RUN) RUN_SCRIPT=$(CURDIR)/flow/handoff_layout.tcl RUN_LOG_NAME_STEM=handoff_layout run
	$(HANDOFF_RUN) RUN_SCRIPT=$(CURDIR)/flow/handoff_timing.tcl HANDOFF_VIEW=model HANDOFF_CORNERS=slow \
		HANDOFF_SDC=$(CURDIR)/constraints/views.sdc HANDOFF_OUTPUT=$(abspath $(HANDOFF_DIR))/scrx_ss.lib \
		RUN_LOG_NAME_STEM=handoff_ss run
	$(HANDOFF_RUN) RUN_SCRIPT=$(CURDIR)/flow/handoff_timing.tcl HANDOFF_VIEW=model HANDOFF_CORNERS=fast \
		HANDOFF_SDC=$(CURDIR)/constraints/views.sdc HANDOFF_OUTPUT=$(abspath $(HANDOFF_DIR))/scrx_ff.lib \
		RUN_LOG_NAME_STEM=handoff_ff run
	$(HANDOFF_RUN) RUN_SCRIPT=$(CURDIR)/flow/handoff_timing.tcl HANDOFF_VIEW=sdc HANDOFF_CORNERS="slow fast" \
		HANDOFF_SDC=$(CURDIR)/constraints/func.sdc HANDOFF_OUTPUT=$(abspath $(HANDOFF_DIR))/scrx_func.sdc \
		RUN_LOG_NAME_STEM=handoff_func run
	$(HANDOFF_RUN) RUN_SCRIPT=$(CURDIR)/flow/handoff_timing.tcl HANDOFF_VIEW=sdc HANDOFF_CORNERS="slow fast" \
		HANDOFF_SDC=$(CURDIR)/constraints/shift.sdc HANDOFF_OUTPUT=$(abspath $(HANDOFF_DIR))/scrx_shift.sdc \
		RUN_LOG_NAME_STEM=handoff_shift run
	tclsh flow/handoff_manifest.tcl $(HANDOFF_DIR) $(abspath $(HANDOFF_DB)) $(abspath $(HANDOFF_GDS)) $(HANDOFF_TEST)
	$(MAKE) --no-print-directory handoff_readback HANDOFF_DIR=$(HANDOFF_DIR)

# Read the LEF and each Liberty model back as a macro of an otherwise empty top
handoff_readback:
	$(HANDOFF_RUN) RUN_SCRIPT=$(CURDIR)/flow/handoff_readback.tcl HANDOFF_LIB=$(abspath $(HANDOFF_DIR))/scrx_ss.lib \
		HANDOFF_WORK=$(abspath $(HANDOFF_DIR))/work/readback_ss RUN_LOG_NAME_STEM=handoff_readback_ss run
	$(HANDOFF_RUN) RUN_SCRIPT=$(CURDIR)/flow/handoff_readback.tcl HANDOFF_LIB=$(abspath $(HANDOFF_DIR))/scrx_ff.lib \
		HANDOFF_WORK=$(abspath $(HANDOFF_DIR))/work/readback_ff RUN_LOG_NAME_STEM=handoff_readback_ff run

# Repair a routed run's last misses into a run of its own, then fill and stream it (flow/eco.tcl with the edits of
# ECO_EDIT). It reads the routed run ECO_FROM and builds nothing there.
ECO_FROM  ?= $(FLOW_BUILD)
ECO_BUILD ?= build/flow_eco
ECO_EDIT  ?= $(CURDIR)/flow/eco_repair.tcl
# full (the default): route every net again from its guides; incremental: route only the patch's nets, with the full
# route as the fallback. The incremental route did not converge on run f1 (runs/r26) and cost 40 minutes before the
# fallback, so it is not the default
ECO_ROUTE ?= full
# 1: trim the clock's delay chains at the taps on the extracted parasitics first (flow/eco_repair.tcl)
ECO_CLOCK_TRIM ?= 1
ECO_ORFS   = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(abspath $(ECO_BUILD)) NUM_CORES=$(NUM_CORES) EQ_TAPS=$(EQ_TAPS) DONT_USE_CELLS="$(DONT_USE)"
ECO_RESULTS = $(ECO_BUILD)/results/asap7/scrx/base
eco:
	test -f $(ECO_FROM)/results/asap7/scrx/base/5_route.odb
	rm -rf $(ECO_BUILD)
	mkdir -p $(ECO_RESULTS) $(ECO_BUILD)/logs/asap7/scrx/base $(ECO_BUILD)/reports/asap7/scrx/base
	cp -r $(ECO_FROM)/objects $(ECO_BUILD)/
	cp $(ECO_FROM)/results/asap7/scrx/base/1_2_yosys.v $(ECO_FROM)/results/asap7/scrx/base/*.txt \
		$(ECO_FROM)/results/asap7/scrx/base/mem.json $(ECO_RESULTS)/
	cp $(ECO_FROM)/results/asap7/scrx/base/5_route.odb $(ECO_RESULTS)/5_route_start.odb
	cp $(ECO_FROM)/results/asap7/scrx/base/5_route.sdc $(ECO_RESULTS)/5_route_start.sdc
	$(ECO_ORFS) RUN_SCRIPT=$(CURDIR)/flow/eco.tcl ECO_START=5_route_start ECO_EDIT=$(ECO_EDIT) ECO_ROUTE=$(ECO_ROUTE) \
		ECO_CLOCK_TRIM=$(ECO_CLOCK_TRIM) \
		ECO_SPEF=$(abspath $(ECO_FROM))/results/asap7/scrx/base/6_final.spef RUN_LOG_NAME_STEM=5_4_eco run
	$(ECO_ORFS) do-finish
	$(ECO_ORFS) do-gds

# Vt recovery ECO on a copy of the closed database (VT_FROM): cells off the clock network with setup slack at SS move
# to their RVT twins of the same footprint (flow/vt_recovery.tcl, func mode; hold at FF and SS), so no wire changes.
# The result is the ECO run's 6_1_fill.odb; the flow's final report and GDS then follow, and both modes are timed.
VT_FROM    ?= $(FLOW_BUILD)
VT_BUILD   ?= build/flow_vt
VT_ORFS     = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(abspath $(VT_BUILD)) NUM_CORES=$(NUM_CORES) EQ_TAPS=$(EQ_TAPS) DONT_USE_CELLS="$(DONT_USE)" \
	ASAP7_USE_VT="LVT SLVT RVT"
VT_RESULTS  = $(VT_BUILD)/results/asap7/scrx/base
VT_FROM_RESULTS = $(VT_FROM)/results/asap7/scrx/base
vt_eco:
	test -f $(VT_FROM_RESULTS)/6_final.odb
	rm -rf $(VT_BUILD)
	mkdir -p $(VT_RESULTS) $(VT_BUILD)/logs/asap7/scrx/base $(VT_BUILD)/reports/asap7/scrx/base
	cp $(VT_FROM_RESULTS)/1_2_yosys.v $(VT_FROM_RESULTS)/*.txt $(VT_FROM_RESULTS)/mem.json $(VT_RESULTS)/
	cp $(VT_FROM_RESULTS)/5_route.sdc $(VT_FROM_RESULTS)/6_1_fill.sdc $(VT_RESULTS)/
	$(VT_ORFS) RUN_SCRIPT=$(CURDIR)/flow/vt_recovery.tcl VT_DB=$(abspath $(VT_FROM_RESULTS))/6_final.odb \
		VT_OUTPUT=$(abspath $(VT_RESULTS))/6_1_fill.odb VT_SPEF=$(abspath $(VT_FROM_RESULTS))/6_final.spef \
		VT_TARGET_RVT=$(VT_TARGET_RVT) VT_MAX_SLVT=$(VT_MAX_SLVT) \
		RUN_LOG_NAME_STEM=6_0_vt_recovery run
	$(VT_ORFS) do-6_final.sdc do-6_report
	$(VT_ORFS) do-gds
	$(MAKE) --no-print-directory mode_report DB=$(abspath $(VT_RESULTS))/6_final.odb MODES_DIR=$(VT_BUILD)/modes

# The whole sign-off from committed files: the flow to GDS, the repair ECO, sign-off of scrx, the Vt recovery ECO
# and sign-off of scrx_eco beside it, then the project's own checks (flow/signoff.sh; stage times in
# build/signoff_run/times.txt)
SIGNOFF_CORES ?= 12
signoff:
	NUM_CORES=$(SIGNOFF_CORES) flow/signoff.sh
