# ==============================================================================
# Makefile : titlis_iqc build, implementation flow and checks
# ==============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

include flow/config.mk

FLOW_DIR   = build/flow
SYNTH_DIR  = build/synth
LOG_DIR    = $(FLOW_DIR)/logs
REPORT_DIR = $(FLOW_DIR)/reports
SCRIPTS    = flow/scripts

export FLOW_DIR SYNTH_DIR REPORT_DIR

RTL_FILES ?= rtl/titlis_iqc_pkg.sv $(filter-out rtl/titlis_iqc_pkg.sv,$(wildcard rtl/*.sv))
export RTL_FILES

export SYNTH_NETLIST = $(SYNTH_DIR)/$(DESIGN).v
export SDC_FILE      = constraints/implementation.sdc
SDC_FILES            = constraints/implementation.sdc constraints/flow.sdc constraints/common.sdc

PYTHON_EXE ?= /opt/eda/bin/python3

OPENROAD = openroad -exit -no_init -no_splash -threads $(NUM_CORES)

.PHONY: all synth floorplan gpl place cts route final report check_floorplan \
        check_floorplan_case clean_flow FORCE

all: place

# ------------------------------------------------------------------------------
# Stage inputs, by content
# ------------------------------------------------------------------------------

COMMON_SETTINGS = DESIGN PLATFORM_DIR MACROS

# $(call inputs,STAGE,SETTINGS,FILES) rewrites STAGE.inputs only when the
# settings' values or the files' content change, so make sees a new date then.
define inputs
$(FLOW_DIR)/$(1).inputs: $(3) FORCE
	@$(SCRIPTS)/stamp.sh $$@ "$(foreach v,$(COMMON_SETTINGS) $(2),$(v)=$($(v)))" $(3)
endef

# $(call openroad_stage,SCRIPT,INPUT_DB) writes the target through a temporary file
define openroad_stage
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	IN_DB=$(2) OUT_DB=$@.tmp $(OPENROAD) $(SCRIPTS)/$(1).tcl 2>&1 | tee $(LOG_DIR)/$(1).log
	mv $@.tmp $@
endef

LOAD = $(SCRIPTS)/load.tcl $(SDC_FILES)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

synth: $(SYNTH_NETLIST)

$(eval $(call inputs,synth,SYNTH_VT SYNTH_PERIOD SYNTH_BOOTH SYNTH_DONT_USE,\
  $(SCRIPTS)/synth.tcl $(RTL_FILES)))

$(SYNTH_NETLIST): $(FLOW_DIR)/synth.inputs
	@mkdir -p $(SYNTH_DIR) $(LOG_DIR)
	yosys -c $(SCRIPTS)/synth.tcl 2>&1 | tee $(LOG_DIR)/synth.log > /dev/null
	@cat $(SYNTH_DIR)/cells_by_unit.txt

# ------------------------------------------------------------------------------
# Floorplan, pins, macros, taps, power grid, scan flops
# ------------------------------------------------------------------------------

floorplan: $(FLOW_DIR)/2_6_scan.odb

$(eval $(call inputs,2_1_floorplan,DIE_AREA CORE_AREA SITE MIN_ROUTING_LAYER MAX_ROUTING_LAYER,\
  $(SCRIPTS)/floorplan.tcl $(LOAD) $(SYNTH_NETLIST)))
$(FLOW_DIR)/2_1_floorplan.odb: $(FLOW_DIR)/2_1_floorplan.inputs
	$(call openroad_stage,floorplan,$(SYNTH_NETLIST))

$(eval $(call inputs,2_2_pins,PIN_LAYER_H PIN_LAYER_V MONITOR_BAND,\
  $(SCRIPTS)/pins.tcl $(LOAD) $(FLOW_DIR)/2_1_floorplan.odb))
$(FLOW_DIR)/2_2_pins.odb: $(FLOW_DIR)/2_2_pins.inputs
	$(call openroad_stage,pins,$(FLOW_DIR)/2_1_floorplan.odb)

$(eval $(call inputs,2_3_macros,MACRO_HALO ACC_CHANNEL MACRO_ROW_CHANNEL,\
  $(SCRIPTS)/macros.tcl $(LOAD) $(FLOW_DIR)/2_2_pins.odb))
$(FLOW_DIR)/2_3_macros.odb: $(FLOW_DIR)/2_3_macros.inputs
	$(call openroad_stage,macros,$(FLOW_DIR)/2_2_pins.odb)

$(eval $(call inputs,2_4_taps,TAP_CELL TAP_DISTANCE MACRO_HALO,\
  $(SCRIPTS)/taps.tcl $(LOAD) $(FLOW_DIR)/2_3_macros.odb))
$(FLOW_DIR)/2_4_taps.odb: $(FLOW_DIR)/2_4_taps.inputs
	$(call openroad_stage,taps,$(FLOW_DIR)/2_3_macros.odb)

$(eval $(call inputs,2_5_pdn,STRAP_PITCH MACRO_HALO,\
  $(SCRIPTS)/pdn.tcl $(LOAD) $(FLOW_DIR)/2_4_taps.odb))
$(FLOW_DIR)/2_5_pdn.odb: $(FLOW_DIR)/2_5_pdn.inputs
	$(call openroad_stage,pdn,$(FLOW_DIR)/2_4_taps.odb)

$(eval $(call inputs,2_6_scan,,\
  $(SCRIPTS)/scan_swap.tcl $(LOAD) $(FLOW_DIR)/2_5_pdn.odb))
$(FLOW_DIR)/2_6_scan.odb: $(FLOW_DIR)/2_6_scan.inputs
	$(call openroad_stage,scan_swap,$(FLOW_DIR)/2_5_pdn.odb)

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

gpl: $(FLOW_DIR)/3_1_gpl.odb
place: $(FLOW_DIR)/3_3_dpl.odb report check_floorplan

$(eval $(call inputs,3_1_gpl,PLACE_DENSITY PLACE_PAD SYNTH_DONT_USE MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER LANE_FLOP LANE_DRIVER LANE_REPLICA CTS_LANE_GATE,\
  $(SCRIPTS)/global_place.tcl $(SCRIPTS)/lanes.tcl $(LOAD) $(FLOW_DIR)/2_6_scan.odb))
$(FLOW_DIR)/3_1_gpl.odb: $(FLOW_DIR)/3_1_gpl.inputs
	$(call openroad_stage,global_place,$(FLOW_DIR)/2_6_scan.odb)

$(eval $(call inputs,3_2_scan,,\
  $(SCRIPTS)/scan_stitch.tcl $(LOAD) $(FLOW_DIR)/3_1_gpl.odb))
$(FLOW_DIR)/3_2_scan.odb: $(FLOW_DIR)/3_2_scan.inputs
	$(call openroad_stage,scan_stitch,$(FLOW_DIR)/3_1_gpl.odb)

$(eval $(call inputs,3_3_dpl,PLACE_PAD SLEW_MARGIN CAP_MARGIN SYNTH_DONT_USE,\
  $(SCRIPTS)/detail_place.tcl $(LOAD) $(FLOW_DIR)/3_2_scan.odb))
$(FLOW_DIR)/3_3_dpl.odb: $(FLOW_DIR)/3_3_dpl.inputs
	$(call openroad_stage,detail_place,$(FLOW_DIR)/3_2_scan.odb)

report: $(REPORT_DIR)/place_timing_ss.txt $(REPORT_DIR)/place_timing_ff.txt

$(eval $(call inputs,3_3_report,,\
  $(SCRIPTS)/report_timing.tcl $(LOAD) $(FLOW_DIR)/3_3_dpl.odb))

# One corner a session, so that generated clock latencies are not mixed
$(REPORT_DIR)/place_timing_%.txt: $(FLOW_DIR)/3_3_report.inputs
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	IN_DB=$(FLOW_DIR)/3_3_dpl.odb CORNERS=$(shell echo $* | tr a-z A-Z) REPORT=$@.tmp \
	  $(OPENROAD) $(SCRIPTS)/report_timing.tcl 2>&1 | tee $(LOG_DIR)/report_timing_$*.log > /dev/null
	mv $@.tmp $@
	@head -12 $@

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

cts: $(FLOW_DIR)/4_2_repair.odb

$(eval $(call inputs,4_1_cts,CTS_ROOT_BUF CTS_BUF_LIST CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_NDR CTS_MACRO_BUF CTS_LANE_GATE LANE_TRUNK_CELL LANE_TRUNK_STAGES PLACE_PAD SYNTH_DONT_USE,\
  $(SCRIPTS)/cts.tcl $(LOAD) $(FLOW_DIR)/3_3_dpl.odb))
$(FLOW_DIR)/4_1_cts.odb: $(FLOW_DIR)/4_1_cts.inputs
	$(call openroad_stage,cts,$(FLOW_DIR)/3_3_dpl.odb)

$(eval $(call inputs,4_2_repair,SETUP_MARGIN HOLD_MARGIN MAX_UTILIZATION SLEW_MARGIN CAP_MARGIN PLACE_PAD SYNTH_DONT_USE,\
  $(SCRIPTS)/cts_repair.tcl $(LOAD) $(FLOW_DIR)/4_1_cts.odb))
$(FLOW_DIR)/4_2_repair.odb: $(FLOW_DIR)/4_2_repair.inputs
	$(call openroad_stage,cts_repair,$(FLOW_DIR)/4_1_cts.odb)

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

route: $(FLOW_DIR)/5_3_eco.odb

$(eval $(call inputs,5_1_grt,MIN_TRUNK_LAYER GRT_ADJUST_M2 GRT_ADJUST_M3 GRT_ADJUST_UPPER SETUP_MARGIN HOLD_MARGIN MAX_UTILIZATION SLEW_MARGIN CAP_MARGIN SYNTH_DONT_USE,\
  $(SCRIPTS)/global_route.tcl $(LOAD) $(FLOW_DIR)/4_2_repair.odb))
$(FLOW_DIR)/5_1_grt.odb: $(FLOW_DIR)/5_1_grt.inputs
	$(call openroad_stage,global_route,$(FLOW_DIR)/4_2_repair.odb)

$(eval $(call inputs,5_2_drt,MIN_TRUNK_LAYER DRT_END_ITER,\
  $(SCRIPTS)/detail_route.tcl $(SCRIPTS)/load.tcl $(FLOW_DIR)/5_1_grt.odb))
$(FLOW_DIR)/5_2_drt.odb: $(FLOW_DIR)/5_2_drt.inputs
	$(call openroad_stage,detail_route,$(FLOW_DIR)/5_1_grt.odb)

# One session for each sign-off view, each on the last one's database
$(eval $(call inputs,5_3_eco,MIN_TRUNK_LAYER GRT_ADJUST_M2 GRT_ADJUST_M3 GRT_ADJUST_UPPER DRT_END_ITER CLOCK_TRIM_WINDOW CLOCK_TRIM_HOLD ECO_VIEWS ECO_EDITS ECO_ROUTE MAX_UTILIZATION SYNTH_DONT_USE,\
  $(SCRIPTS)/eco.tcl $(SCRIPTS)/eco_trim.tcl $(SCRIPTS)/clock_trim.tcl $(SCRIPTS)/eco_views.tcl $(SCRIPTS)/eco_extract.tcl $(LOAD) constraints/func.sdc constraints/shift.sdc $(ECO_EDITS) $(FLOW_DIR)/5_2_drt.odb))
$(FLOW_DIR)/5_3_eco.odb: $(FLOW_DIR)/5_3_eco.inputs
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	rm -f $(REPORT_DIR)/eco.txt
	IN_DB=$(FLOW_DIR)/5_2_drt.odb OUT_DB=$(FLOW_DIR)/5_3_eco_trim.odb \
	  $(OPENROAD) $(SCRIPTS)/eco_trim.tcl 2>&1 | tee $(LOG_DIR)/eco_trim.log
	db=$(FLOW_DIR)/5_3_eco_trim.odb; edits=$(ECO_EDITS); \
	for view in $(ECO_VIEWS); do \
	  ECO_VIEW=$$view ECO_EDITS=$$edits IN_DB=$$db OUT_DB=$(FLOW_DIR)/5_3_eco_$$view.odb \
	    $(OPENROAD) $(SCRIPTS)/eco.tcl 2>&1 | tee $(LOG_DIR)/eco_$$view.log || exit 1; \
	  db=$(FLOW_DIR)/5_3_eco_$$view.odb; edits=; \
	done; \
	mv $$db $@.tmp
	rm -f $(FLOW_DIR)/5_3_eco_*.odb $(FLOW_DIR)/eco_*.spef
	mv $@.tmp $@

$(eval $(call inputs,5_4_fill,FILL_CELLS,\
  $(SCRIPTS)/fill.tcl $(SCRIPTS)/load.tcl $(FLOW_DIR)/5_3_eco.odb))
$(FLOW_DIR)/5_4_fill.odb: $(FLOW_DIR)/5_4_fill.inputs
	$(call openroad_stage,fill,$(FLOW_DIR)/5_3_eco.odb)

# ------------------------------------------------------------------------------
# Final views and GDS
# ------------------------------------------------------------------------------

export FINAL_DEF     = $(FLOW_DIR)/6_final.def
export FINAL_NETLIST = $(FLOW_DIR)/6_final.v
export FINAL_SPEF    = $(FLOW_DIR)/6_final.spef

final: $(FLOW_DIR)/6_final.gds

$(eval $(call inputs,6_final,,\
  $(SCRIPTS)/final.tcl $(SCRIPTS)/load.tcl $(FLOW_DIR)/5_4_fill.odb))
$(FLOW_DIR)/6_final.odb: $(FLOW_DIR)/6_final.inputs
	$(call openroad_stage,final,$(FLOW_DIR)/5_4_fill.odb)

# The macros have no layout of their own, so their cells stay empty in the GDS.
KLAYOUT_LYT = $(FLOW_DIR)/klayout.lyt
KIT_LEFS    = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
              $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
              $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
KIT_GDS     = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(KLAYOUT_LYT): $(FLOW_DIR)/6_final.odb
	$(PYTHON_EXE) /opt/orfs/flow/util/generate_klayout_tech.py \
	  --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $@ \
	  --lef-files $(KIT_LEFS) --reference-dir $(abspath $(FLOW_DIR)) \
	  --map-files $(wildcard $(PLATFORM_DIR)/*map)

$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/6_final.odb $(KLAYOUT_LYT)
	GDS_ALLOW_EMPTY="fakeregfile.*" klayout -zz -rd design_name=$(DESIGN) \
	  -rd in_def=$(FINAL_DEF) -rd in_files="$(KIT_GDS)" -rd seal_file="" \
	  -rd out_file=$@.tmp.gds -rd tech_file=$(KLAYOUT_LYT) \
	  -rd layer_map="" \
	  -r /opt/orfs/flow/util/def2stream.py 2>&1 | tee $(LOG_DIR)/gds.log
	mv $@.tmp.gds $@

# ------------------------------------------------------------------------------
# Floorplan and scan targets
# ------------------------------------------------------------------------------

FLOORPLAN_SUMMARY = $(REPORT_DIR)/floorplan_summary.txt

check_floorplan: $(FLOORPLAN_SUMMARY)
	tclsh $(SCRIPTS)/check_floorplan.tcl $(FLOORPLAN_SUMMARY) flow/config.mk

PLACED_DB ?= $(FLOW_DIR)/3_3_dpl.odb

$(FLOORPLAN_SUMMARY): $(PLACED_DB) $(FLOW_DIR)/2_1_floorplan.odb $(SCRIPTS)/dump_floorplan.tcl FORCE
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	FLOORPLAN_DB=$(FLOW_DIR)/2_1_floorplan.odb IN_DB=$(PLACED_DB) SUMMARY=$@.tmp \
	  $(OPENROAD) $(SCRIPTS)/dump_floorplan.tcl 2>&1 | tee $(LOG_DIR)/dump_floorplan.log
	mv $@.tmp $@

# The check must reject a summary with the tx_data pins on the east edge.
check_floorplan_case:
	@mkdir -p $(LOG_DIR)
	@if tclsh $(SCRIPTS)/check_floorplan.tcl tests/cases/floorplan_wrong_pin_side.txt \
	    flow/config.mk > $(LOG_DIR)/check_floorplan_case.log 2>&1; then \
	  echo "check_floorplan passed a wrong pin side"; exit 1; \
	fi
	@grep "FAIL pin_side tx_data" $(LOG_DIR)/check_floorplan_case.log
	@if tclsh $(SCRIPTS)/check_floorplan.tcl tests/cases/floorplan_broken_chain.txt \
	    flow/config.mk > $(LOG_DIR)/check_floorplan_chain_case.log 2>&1; then \
	  echo "check_floorplan passed a broken scan chain"; exit 1; \
	fi
	@grep "FAIL scan chain 3 is clocked by core_clk+mon_clk" $(LOG_DIR)/check_floorplan_chain_case.log
	@echo "check_floorplan rejects tests/cases/floorplan_wrong_pin_side.txt as expected"

clean_flow:
	rm -rf $(FLOW_DIR) $(SYNTH_DIR)

FORCE:

# ------------------------------------------------------------------------------
# Project checks of targets that the sign-off command leaves out
# ------------------------------------------------------------------------------

FINAL_DB   ?= $(FLOW_DIR)/6_final.odb
CHECK_SPEF ?= $(FINAL_SPEF)
CHECK_SDC   = constraints/func.sdc
CHECK_ENV   = SDC_FILE=$(CHECK_SDC)

.PHONY: checks check_clock check_forwarded check_forwarded_ss check_forwarded_ff \
        check_cells check_cases_placed check_cases_final

checks: check_clock check_forwarded check_cells

# $(call run_check,SCRIPT,REPORT,SETTINGS) keeps the log and shows the report
define run_check
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	@$(CHECK_ENV) $(3) REPORT=$(REPORT_DIR)/$(2).txt $(OPENROAD) $(SCRIPTS)/$(1).tcl \
	  > $(LOG_DIR)/$(2).log 2>&1 || { cat $(REPORT_DIR)/$(2).txt; tail -3 $(LOG_DIR)/$(2).log; exit 1; }
	@cat $(REPORT_DIR)/$(2).txt
endef

check_clock: $(FINAL_DB) $(subst %,ss,$(CHECK_SPEF))
	$(call run_check,check_clock,check_clock,IN_DB=$(FINAL_DB) SPEF=$(subst %,ss,$(CHECK_SPEF)) CORNERS=SS)

# One corner a session, so that generated clock latencies are not mixed
check_forwarded: check_forwarded_ss check_forwarded_ff

check_forwarded_ss check_forwarded_ff: check_forwarded_%: $(FINAL_DB) $(CHECK_SPEF)
	$(call run_check,check_forwarded,check_forwarded_$*,IN_DB=$(FINAL_DB) SPEF=$(subst %,$*,$(CHECK_SPEF)) CORNERS=$(shell echo $* | tr a-z A-Z))

check_cells: $(FINAL_DB)
	$(call run_check,check_cells,check_cells,IN_DB=$(FINAL_DB))

# $(call expect_failure,CASE,SCRIPT,SETTINGS,MESSAGE) runs a check that must
# fail on the case with MESSAGE in its report
define expect_failure
	@mkdir -p $(LOG_DIR)/cases $(REPORT_DIR)
	@if $(CHECK_ENV) $(3) REPORT=$(LOG_DIR)/cases/$(1).txt $(OPENROAD) $(SCRIPTS)/$(2).tcl \
	    > $(LOG_DIR)/cases/$(1).log 2>&1; then \
	  echo "$(2) passed the case $(1)"; exit 1; \
	fi
	@grep "$(4)" $(LOG_DIR)/cases/$(1).txt || \
	  { echo "$(2) failed the case $(1) for another reason"; tail -5 $(LOG_DIR)/cases/$(1).log; exit 1; }
	@echo "$(2) rejects the case $(1) as expected"
endef

TIGHT_SPEC = tests/cases/budgets_tight.rst

# The placed database has no clock tree, which the clock checks must reject.
check_cases_placed: $(PLACED_DB)
	$(call expect_failure,clock_no_tree,check_clock,IN_DB=$(PLACED_DB) CORNERS=SS,FAIL no clock tree)
	$(call expect_failure,forwarded_no_tree,check_forwarded,IN_DB=$(PLACED_DB) CORNERS=FF,FAIL no clock tree)
	$(call expect_failure,cells_tight,check_cells,IN_DB=$(PLACED_DB) SPEC=$(TIGHT_SPEC),FAIL slvt share)

check_cases_final: $(FINAL_DB) $(subst %,ss,$(CHECK_SPEF))
	$(call expect_failure,clock_tight,check_clock,IN_DB=$(FINAL_DB) SPEF=$(subst %,ss,$(CHECK_SPEF)) CORNERS=SS SPEC=$(TIGHT_SPEC),FAIL skew)
	$(call expect_failure,forwarded_tight,check_forwarded,IN_DB=$(FINAL_DB) SPEF=$(subst %,ss,$(CHECK_SPEF)) CORNERS=SS SPEC=$(TIGHT_SPEC),FAIL late)

# ------------------------------------------------------------------------------
# Scan shift simulation
# ------------------------------------------------------------------------------

.PHONY: scan_shift scan_shift_final

# The self-test cuts one flop out of a chain, and the simulation must fail.
scan_shift: $(FLOW_DIR)/3_2_scan.odb
	tests/scan/run_shift.sh $(FLOW_DIR)/3_2_scan.odb $(REPORT_DIR)/scan_chains.txt
	tests/scan/run_shift.sh --selftest $(FLOW_DIR)/3_2_scan.odb $(REPORT_DIR)/scan_chains.txt

scan_shift_final: $(FLOW_DIR)/6_final.odb
	tests/scan/run_shift.sh $(FINAL_NETLIST) $(REPORT_DIR)/scan_chains.txt

# ------------------------------------------------------------------------------
# Bench, model and sign-off
# ------------------------------------------------------------------------------

SIGNOFF_CONFIG = signoff/titlis_iqc.toml
SIGNOFF_OUT    = build/signoff

.PHONY: ci model_test xcheck function early signoff picture

model_test:
	python3 -m pytest -q model

xcheck:
	tests/xcheck/run_xcheck.sh
	tests/xcheck/run_xcheck.sh --selftest

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants \
	  --out $(SIGNOFF_OUT)/function

early: $(FLOW_DIR)/3_1_gpl.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/3_1_gpl.odb --out $(SIGNOFF_OUT)/early

# The test command: model, four-state check, the equivalence proofs of the
# surviving mutants with their self-test (on the release's RTL and on the
# ECO's patched copy), then the bench with coverage
# and mutants beside the flow through detailed placement, the early sign-off
# run, the floorplan check, the scan shift simulation and the failing cases
# of the own checks. The floorplan check reads the legalized placement,
# because global placement leaves cells in macro halos and its repair
# buffers unconnected to the supplies.
ci: model_test xcheck formal formal_selftest eco_formal
	$(MAKE) -j3 function eco_function ci_flow

.PHONY: ci_flow
ci_flow: early check_floorplan_case
	$(MAKE) check_floorplan check_cases_placed scan_shift

# Sign-off, which records its figures in runs/signoff.csv, and the project's
# own checks, each run to its end so that every miss is reported, for the
# release's database and for the ECO's. The ECO, which only reads the
# release's database, is built and judged beside the release's sign-off and
# checks instead of after them. Its route stage alone (28 min in run r14)
# outlasts the release's sign-off (27 min in run r08), so the two sign-off
# runs do not write runs/signoff.csv at the same time.
.PHONY: signoff_release
signoff: final
	$(MAKE) -k -j2 signoff_release eco_signoff

signoff_release: final
	signoff run $(SIGNOFF_CONFIG) --record --out $(SIGNOFF_OUT)/titlis_iqc; verdict=$$?; \
	$(MAKE) -k checks check_cases_final scan_shift_final power_idle_selftest xcheck; own=$$?; \
	exit $$((verdict || own))

POWER_ARGS = --netlist $(FINAL_NETLIST) --db $(FLOW_DIR)/6_final.odb \
             --spef $(FINAL_SPEF) --out build/power --threads $(NUM_CORES)

.PHONY: power_idle power_idle_selftest
power_idle: $(FLOW_DIR)/6_final.odb
	tests/power/run_power.sh $(POWER_ARGS)

# Swapped and missing windows, wrong scopes and bad cuts must be rejected.
power_idle_selftest: power_idle
	tests/power/run_power.sh $(POWER_ARGS) --selftest

# Placed cells, areas and regions by unit, for the specification's size and
# floorplan sections
.PHONY: units
units: $(FLOW_DIR)/6_final.odb
	python3 $(SCRIPTS)/count_units.py $(FINAL_DEF) --synth $(SYNTH_DIR)/cells_by_unit.txt \
	  --band $(MONITOR_BAND) | tee $(REPORT_DIR)/units.txt

# Routing usage by tile and layer of the final design, for the run records
.PHONY: route_map
route_map: $(FLOW_DIR)/6_final.odb
	python3 $(SCRIPTS)/route_map.py $(FINAL_DEF) $(REPORT_DIR)/route_map.png | tee $(REPORT_DIR)/route_map.txt

# Layout picture of the placed design, coloured by unit
picture: $(REPORT_DIR)/placed.png

$(REPORT_DIR)/placed.png: $(FLOW_DIR)/3_3_dpl.odb flow/scripts/dump_instances.tcl flow/scripts/picture.py
	IN_DB=$< BOXES=$(REPORT_DIR)/boxes.txt $(OPENROAD) flow/scripts/dump_instances.tcl > $(LOG_DIR)/dump_instances.log 2>&1
	$(PYTHON_EXE) flow/scripts/picture.py $(REPORT_DIR)/boxes.txt $@

# ------------------------------------------------------------------------------
# Hand-off views and equivalence proofs of surviving mutants
# ------------------------------------------------------------------------------

include flow/views.mk
include tests/formal/formal.mk
include eco/eco.mk
