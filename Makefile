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
export SDC_FILE      = constraints/flow.sdc
SDC_FILES            = constraints/flow.sdc constraints/common.sdc

PYTHON_EXE ?= /opt/eda/bin/python3

OPENROAD = openroad -exit -no_init -no_splash -threads $(NUM_CORES)

.PHONY: all synth floorplan gpl place report check_floorplan \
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

$(eval $(call inputs,2_1_floorplan,CORE_UTILIZATION CORE_ASPECT CORE_MARGIN SITE MIN_ROUTING_LAYER MAX_ROUTING_LAYER,\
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
place: $(FLOW_DIR)/3_2_dpl.odb report check_floorplan

$(eval $(call inputs,3_1_gpl,PLACE_DENSITY PLACE_PAD SYNTH_DONT_USE MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER,\
  $(SCRIPTS)/global_place.tcl $(LOAD) $(FLOW_DIR)/2_6_scan.odb))
$(FLOW_DIR)/3_1_gpl.odb: $(FLOW_DIR)/3_1_gpl.inputs
	$(call openroad_stage,global_place,$(FLOW_DIR)/2_6_scan.odb)

$(eval $(call inputs,3_2_dpl,PLACE_PAD SLEW_MARGIN CAP_MARGIN SYNTH_DONT_USE,\
  $(SCRIPTS)/detail_place.tcl $(LOAD) $(FLOW_DIR)/3_1_gpl.odb))
$(FLOW_DIR)/3_2_dpl.odb: $(FLOW_DIR)/3_2_dpl.inputs
	$(call openroad_stage,detail_place,$(FLOW_DIR)/3_1_gpl.odb)

report: $(REPORT_DIR)/place_timing_ss.txt $(REPORT_DIR)/place_timing_ff.txt

$(eval $(call inputs,3_3_report,,\
  $(SCRIPTS)/report_timing.tcl $(LOAD) $(FLOW_DIR)/3_2_dpl.odb))

# One corner a session, so that generated clock latencies are not mixed
$(REPORT_DIR)/place_timing_%.txt: $(FLOW_DIR)/3_3_report.inputs
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	IN_DB=$(FLOW_DIR)/3_2_dpl.odb CORNERS=$(shell echo $* | tr a-z A-Z) REPORT=$@.tmp \
	  $(OPENROAD) $(SCRIPTS)/report_timing.tcl 2>&1 | tee $(LOG_DIR)/report_timing_$*.log > /dev/null
	mv $@.tmp $@
	@head -12 $@

# ------------------------------------------------------------------------------
# Floorplan and scan targets
# ------------------------------------------------------------------------------

FLOORPLAN_SUMMARY = $(REPORT_DIR)/floorplan_summary.txt

check_floorplan: $(FLOORPLAN_SUMMARY)
	tclsh $(SCRIPTS)/check_floorplan.tcl $(FLOORPLAN_SUMMARY) flow/config.mk

PLACED_DB ?= $(FLOW_DIR)/3_2_dpl.odb

$(FLOORPLAN_SUMMARY): $(PLACED_DB) $(FLOW_DIR)/2_1_floorplan.odb $(SCRIPTS)/dump_floorplan.tcl FORCE
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	FLOORPLAN_DB=$(FLOW_DIR)/2_1_floorplan.odb IN_DB=$(PLACED_DB) SUMMARY=$@.tmp \
	  $(OPENROAD) $(SCRIPTS)/dump_floorplan.tcl 2>&1 | tee $(LOG_DIR)/dump_floorplan.log
	mv $@.tmp $@

# The check must reject a summary with the tx_data pins on the east edge.
check_floorplan_case:
	@if tclsh $(SCRIPTS)/check_floorplan.tcl tests/cases/floorplan_wrong_pin_side.txt \
	    flow/config.mk > $(LOG_DIR)/check_floorplan_case.log 2>&1; then \
	  echo "check_floorplan passed a wrong pin side"; exit 1; \
	fi
	@grep "FAIL pin_side tx_data" $(LOG_DIR)/check_floorplan_case.log
	@echo "check_floorplan rejects tests/cases/floorplan_wrong_pin_side.txt as expected"

clean_flow:
	rm -rf $(FLOW_DIR) $(SYNTH_DIR)

FORCE:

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
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/function

early: $(FLOW_DIR)/3_1_gpl.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/3_1_gpl.odb --out $(SIGNOFF_OUT)/early

# The test command: model, four-state check, bench, the flow through
# detailed placement, the early sign-off run and the floorplan check. The
# check reads the legalized placement, because global placement leaves cells
# in macro halos and its repair buffers unconnected to the supplies.
ci: model_test xcheck function early check_floorplan_case
	$(MAKE) check_floorplan

signoff: place
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT)/titlis_iqc

# Layout picture of the placed design, coloured by unit
picture: $(REPORT_DIR)/placed.png

$(REPORT_DIR)/placed.png: $(FLOW_DIR)/3_2_dpl.odb flow/scripts/dump_instances.tcl flow/scripts/picture.py
	IN_DB=$< BOXES=$(REPORT_DIR)/boxes.txt $(OPENROAD) flow/scripts/dump_instances.tcl > $(LOG_DIR)/dump_instances.log 2>&1
	$(PYTHON_EXE) flow/scripts/picture.py $(REPORT_DIR)/boxes.txt $@
