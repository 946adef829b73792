# ==============================================================================
# eco.mk : release 1.2, a functional ECO on release 1.1's routed database
# ==============================================================================

# The release's RTL, bench and flow stay as they are. The patches below are
# applied to a copy, the copy is synthesized with the release's unchanged
# units kept, and its changed cones are brought into the release's final
# database, placed without moving a cell of the start and routed in place.
ECO_DIR      = build/eco
ECO_FLOW     = $(ECO_DIR)/flow
ECO_SYNTH    = $(ECO_DIR)/synth
ECO_REPORTS  = $(ECO_FLOW)/reports
ECO_LOGS     = $(ECO_FLOW)/logs
ECO_START    = $(FLOW_DIR)/6_final.odb
ECO_PATCHES  = eco/rtl.patch eco/tb.patch

# Modules that the RTL patch changes. Every other unit keeps the release's
# gates, and the ECO's equivalence check holds the list to the patch.
ECO_MODULES  = titlis_iqc regs acc est est_period tx_lane

ECO_RTL_FILES = $(patsubst rtl/%,$(ECO_DIR)/rtl/%,$(RTL_FILES))
ECO_NETLIST   = $(ECO_SYNTH)/$(DESIGN).v

.PHONY: eco eco_sources eco_synth eco_function

# $(call eco_inputs,STAGE,SETTINGS,FILES) as inputs in the Makefile, for
# the ECO's own stages
define eco_inputs
$(ECO_FLOW)/$(1).inputs: $(3) FORCE
	@mkdir -p $(ECO_FLOW)
	@$(SCRIPTS)/stamp.sh $$@ "$(foreach v,$(COMMON_SETTINGS) $(2),$(v)=$($(v)))" $(3)
endef

# ------------------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------------------

eco_sources: $(ECO_DIR)/sources.done

$(eval $(call eco_inputs,sources,,$(ECO_PATCHES) $(RTL_FILES) tb/titlis_iqc_tb.sv))
$(ECO_DIR)/sources.done: $(ECO_FLOW)/sources.inputs
	rm -rf $(ECO_DIR)/rtl $(ECO_DIR)/tb
	cp -r rtl tb $(ECO_DIR)/
	cd $(ECO_DIR) && for patch in $(ECO_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch < $(CURDIR)/$$patch || exit 1; done
	touch $@

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

eco_synth: $(ECO_NETLIST)

# The release's units are saved from a run of the release's RTL, which must
# give the release's netlist exactly.
$(eval $(call eco_inputs,synth,SYNTH_VT SYNTH_PERIOD SYNTH_BOOTH SYNTH_DONT_USE ECO_MODULES,\
  $(SCRIPTS)/synth.tcl $(SCRIPTS)/eco_synth.tcl $(SCRIPTS)/eco_patch.py $(RTL_FILES) eco/rtl.patch))

$(ECO_NETLIST): $(ECO_FLOW)/synth.inputs $(SYNTH_NETLIST) | $(ECO_DIR)/sources.done
	@mkdir -p $(ECO_SYNTH)/release $(ECO_LOGS)
	ECO_SAVE=$(ECO_SYNTH)/release_units.v SYNTH_DIR=$(ECO_SYNTH)/release \
	  SYNTH_NETLIST=$(ECO_SYNTH)/release/$(DESIGN).v \
	  yosys -c $(SCRIPTS)/eco_synth.tcl > $(ECO_LOGS)/synth_release.log 2>&1
	python3 $(SCRIPTS)/eco_patch.py --same $(SYNTH_NETLIST) $(ECO_SYNTH)/release/$(DESIGN).v
	ECO_KEEP=$(ECO_SYNTH)/release_units.v ECO_MODULES="$(ECO_MODULES)" \
	  SYNTH_DIR=$(ECO_SYNTH) SYNTH_NETLIST=$@.tmp RTL_FILES="$(ECO_RTL_FILES)" \
	  yosys -c $(SCRIPTS)/eco_synth.tcl > $(ECO_LOGS)/synth.log 2>&1
	@grep "eco_synth:" $(ECO_LOGS)/synth.log
	mv $@.tmp $@
	@diff $(SYNTH_DIR)/cells_by_unit.txt $(ECO_SYNTH)/cells_by_unit.txt || true

# ------------------------------------------------------------------------------
# Patch of the routed database
# ------------------------------------------------------------------------------

# Cell functions for the proof that an endpoint whose gates differ is unchanged
ECO_LIBERTY = $(foreach vt,R L SL,$(foreach group,AO_$(vt)VT_SS_nldm_211120 INVBUF_$(vt)VT_SS_nldm_220122 \
                OA_$(vt)VT_SS_nldm_211120 SIMPLE_$(vt)VT_SS_nldm_211120,\
                $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group).lib.gz))

$(eval $(call eco_inputs,patch,,$(SCRIPTS)/eco_patch.py $(SYNTH_NETLIST) $(ECO_NETLIST)))
$(ECO_FLOW)/patch.tcl: $(ECO_FLOW)/patch.inputs
	@mkdir -p $(ECO_REPORTS) $(ECO_FLOW)/prove
	python3 $(SCRIPTS)/eco_patch.py $(SYNTH_NETLIST) $(ECO_NETLIST) $@.tmp \
	  --report $(ECO_REPORTS)/patch.txt --work $(ECO_FLOW)/prove --liberty $(ECO_LIBERTY)
	mv $@.tmp $@

# New gates in, dead gates out, the new logic repaired and placed with every
# other cell locked, and the wires of every net whose pins changed taken off
$(eval $(call eco_inputs,7_1_patch,PLACE_PAD SLEW_MARGIN CAP_MARGIN SETUP_MARGIN MAX_UTILIZATION SYNTH_DONT_USE \
  MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER,\
  $(SCRIPTS)/eco_apply.tcl $(LOAD) $(ECO_FLOW)/patch.tcl $(ECO_START)))
$(ECO_FLOW)/7_1_patch.odb: $(ECO_FLOW)/7_1_patch.inputs
	@mkdir -p $(ECO_LOGS) $(ECO_REPORTS)
	REPORT_DIR=$(ECO_REPORTS) IN_DB=$(ECO_START) OUT_DB=$@.tmp OUT_DEF=$(ECO_FLOW)/7_1_patch.def ECO_PATCH=$(ECO_FLOW)/patch.tcl \
	  ECO_REPORT=$(ECO_REPORTS)/apply.txt ECO_NETS=$(ECO_FLOW)/reroute.txt \
	  $(OPENROAD) $(SCRIPTS)/eco_apply.tcl 2>&1 | tee $(ECO_LOGS)/apply.log > /dev/null
	mv $@.tmp $@

# The changed nets are routed with every other wire held. ECO_PIN_LAYERS
# names layers on which held wires that cross a new gate are routed again
# too: with M1 and M2 (runs r12, r13) that took 261 nets, which the goal
# nets_rerouted cannot afford; the held nets that the router's violations
# name are given back in the neighbour stage instead.
ECO_PIN_LAYERS =

ECO_ROUTE_ENV = ECO_REPORT=$(ECO_REPORTS)/route.txt ECO_REPORTS=$(ECO_REPORTS) ECO_PIN_LAYERS="$(ECO_PIN_LAYERS)"

# The route stage ends before the router's first stubborn tiles iteration
# (the tenth). On run r17's patch that iteration grew to 41 GB in ten
# minutes and was killed for memory, while iterations 6 to 8 had left the
# violations at 68 (run r16: 69, 68, 68, then 62 after it). The neighbour
# stage removes what is left.
ECO_FIRST_ITER = 9

$(eval $(call eco_inputs,7_2_route,MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_TRUNK_LAYER DRT_END_ITER ECO_PIN_LAYERS ECO_FIRST_ITER,\
  $(SCRIPTS)/eco_route.py $(SCRIPTS)/eco_geometry.py $(ECO_FLOW)/7_1_patch.odb))
$(ECO_FLOW)/7_2_route.odb: $(ECO_FLOW)/7_2_route.inputs
	rm -f $(ECO_REPORTS)/route.txt $(ECO_REPORTS)/drc_route.rpt
	ECO_STAGE=route IN_DEF=$(ECO_FLOW)/7_1_patch.def IN_DB=$(ECO_FLOW)/7_1_patch.odb OUT_DB=$@.tmp \
	  OUT_DEF=$(ECO_FLOW)/7_2_route.def ECO_NETS=$(ECO_FLOW)/reroute.txt ECO_ROUTED=$(ECO_FLOW)/routed.txt \
	  ECO_FIRST_ITER=$(ECO_FIRST_ITER) $(ECO_ROUTE_ENV) openroad -python -exit -no_splash -threads $(NUM_CORES) $(SCRIPTS)/eco_route.py \
	  2>&1 | tee $(ECO_LOGS)/route.log > /dev/null
	mv $@.tmp $@

# The routed nets and the held nets that violations name, as regular wires
# in a further session, so that the router judges every rule between them.
# Each held net that a violation names, in the route stage's report or in
# an earlier session's (the router's, or a corner spacing pair that the
# corner stage cannot end), is given back in the next session, for at most
# ECO_SESSIONS sessions of at most ECO_ITER iterations each. With
# ECO_NEIGHBOUR above 0, every held net within that many nm of a routed
# net is given back as well (runs r12, r13: 5,300 nets, of which the router
# moved 350 to 390).
# A session whose violations name no held net gives back the held nets near
# them in the next (eco_give.py).
ECO_NEIGHBOUR = 0
ECO_PIN_AREA  = 3
ECO_SESSIONS  = 8
ECO_ITER      = 12

$(eval $(call eco_inputs,7_3_neighbour,MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_TRUNK_LAYER ECO_NEIGHBOUR ECO_PIN_AREA ECO_SESSIONS ECO_ITER,\
  $(SCRIPTS)/eco_neighbour.sh $(SCRIPTS)/eco_route.py $(SCRIPTS)/eco_give.py $(SCRIPTS)/eco_corner.py $(SCRIPTS)/eco_geometry.py \
  $(ECO_FLOW)/7_2_route.odb $(ECO_START)))
$(ECO_FLOW)/7_3_neighbour.odb: $(ECO_FLOW)/7_3_neighbour.inputs
	IN_DEF=$(ECO_FLOW)/7_2_route.def IN_DB=$(ECO_FLOW)/7_2_route.odb ECO_NETS=$(ECO_FLOW)/routed.txt \
	  ECO_NEIGHBOUR=$(ECO_NEIGHBOUR) ECO_PIN_AREA=$(ECO_PIN_AREA) ECO_START=$(ECO_START) SCRIPTS=$(SCRIPTS) \
	  ECO_LOGS=$(ECO_LOGS) NUM_CORES=$(NUM_CORES) $(ECO_ROUTE_ENV) \
	  $(SCRIPTS)/eco_neighbour.sh $@ $(ECO_SESSIONS) $(ECO_ITER)

# Corner spacing pairs between a routed net and a held net, which the router
# does not judge, ended by extending the routed net's line end along its
# track (eco_corner.py). The stage fails on a pair that it cannot end.
$(eval $(call eco_inputs,7_4_corner,,$(SCRIPTS)/eco_corner.py $(SCRIPTS)/eco_geometry.py \
  $(ECO_FLOW)/7_3_neighbour.odb $(ECO_START)))
$(ECO_FLOW)/7_4_corner.odb: $(ECO_FLOW)/7_4_corner.inputs
	rm -f $(ECO_REPORTS)/corner.txt
	START_DB=$(ECO_START) IN_DB=$(ECO_FLOW)/7_3_neighbour.odb OUT_DB=$@.tmp \
	  ECO_REPORT=$(ECO_REPORTS)/corner.txt ECO_CORNER_LIST=$(ECO_REPORTS)/corner_pairs.txt \
	  openroad -python -exit -no_splash $(SCRIPTS)/eco_corner.py 2>&1 | tee $(ECO_LOGS)/corner.log > /dev/null
	mv $@.tmp $@

# ------------------------------------------------------------------------------
# Timing in sign-off's views, fill, final views and GDS
# ------------------------------------------------------------------------------

# The release's ECO stage times each view with the mode's SDC and extracted
# parasitics, here as a report of the routed ECO beside sign-off's timing.
.PHONY: eco_timing
eco_timing: $(ECO_REPORTS)/eco.txt

$(ECO_REPORTS)/eco.txt: $(ECO_FLOW)/7_5_vt.odb $(SCRIPTS)/eco.tcl $(SCRIPTS)/eco_views.tcl $(SCRIPTS)/eco_extract.tcl
	rm -f $@
	for view in $(ECO_VIEWS); do \
	  ECO_VIEW=$$view ECO_EDITS= ECO_ROUTE=0 REPORT_DIR=$(ECO_REPORTS) FLOW_DIR=$(ECO_FLOW) \
	    IN_DB=$(ECO_FLOW)/7_5_vt.odb OUT_DB=$(ECO_FLOW)/timing_$$view.odb \
	    $(OPENROAD) $(SCRIPTS)/eco.tcl 2>&1 | tee $(ECO_LOGS)/timing_$$view.log > /dev/null || exit 1; \
	done
	rm -f $(ECO_FLOW)/timing_*.odb $(ECO_FLOW)/eco_*.spef
	@cat $@

# Setup that the routed patch misses is repaired by swapping new gates to SL,
# which keeps every wire, in each of sign-off's views in turn. The SDC's
# reading log goes to the ECO's reports: a build of the ECO alone has no
# release report folder (run r15, on run r10's database).
ECO_VT_MARGIN = $(SETUP_MARGIN)

$(eval $(call eco_inputs,7_5_vt,ECO_VIEWS ECO_VT_MARGIN SYNTH_DONT_USE,\
  $(SCRIPTS)/eco_vt.tcl $(SCRIPTS)/eco_views.tcl $(SCRIPTS)/eco_extract.tcl $(LOAD) \
  $(ECO_FLOW)/7_4_corner.odb))
$(ECO_FLOW)/7_5_vt.odb: $(ECO_FLOW)/7_5_vt.inputs
	rm -f $(ECO_REPORTS)/vt.txt
	db=$(ECO_FLOW)/7_4_corner.odb; \
	for view in $(ECO_VIEWS); do \
	  ECO_VIEW=$$view ECO_VT_MARGIN=$(ECO_VT_MARGIN) ECO_REPORT=$(ECO_REPORTS)/vt.txt FLOW_DIR=$(ECO_FLOW) \
	    REPORT_DIR=$(ECO_REPORTS) \
	    IN_DB=$$db OUT_DB=$(ECO_FLOW)/vt_$$view.odb \
	    $(OPENROAD) $(SCRIPTS)/eco_vt.tcl 2>&1 | tee $(ECO_LOGS)/vt_$$view.log > /dev/null || exit 1; \
	  db=$(ECO_FLOW)/vt_$$view.odb; \
	done; \
	mv $$db $@
	rm -f $(ECO_FLOW)/vt_*.odb $(ECO_FLOW)/eco_*.spef
	@cat $(ECO_REPORTS)/vt.txt

$(eval $(call eco_inputs,7_6_fill,FILL_CELLS,$(SCRIPTS)/fill.tcl $(SCRIPTS)/load.tcl $(ECO_FLOW)/7_5_vt.odb))
$(ECO_FLOW)/7_6_fill.odb: $(ECO_FLOW)/7_6_fill.inputs
	IN_DB=$(ECO_FLOW)/7_5_vt.odb OUT_DB=$@.tmp REPORT_DIR=$(ECO_REPORTS) \
	  $(OPENROAD) $(SCRIPTS)/fill.tcl 2>&1 | tee $(ECO_LOGS)/fill.log > /dev/null
	mv $@.tmp $@

ECO_FINAL_ENV = FINAL_DEF=$(ECO_FLOW)/6_final.def FINAL_NETLIST=$(ECO_FLOW)/6_final.v \
                FINAL_SPEF=$(ECO_FLOW)/6_final.spef REPORT_DIR=$(ECO_REPORTS)

$(eval $(call eco_inputs,6_final,,$(SCRIPTS)/final.tcl $(SCRIPTS)/load.tcl $(ECO_FLOW)/7_6_fill.odb))
$(ECO_FLOW)/6_final.odb: $(ECO_FLOW)/6_final.inputs
	$(ECO_FINAL_ENV) IN_DB=$(ECO_FLOW)/7_6_fill.odb OUT_DB=$@.tmp \
	  $(OPENROAD) $(SCRIPTS)/final.tcl 2>&1 | tee $(ECO_LOGS)/final.log > /dev/null
	mv $@.tmp $@

$(ECO_FLOW)/klayout.lyt: $(ECO_FLOW)/6_final.odb
	$(PYTHON_EXE) /opt/orfs/flow/util/generate_klayout_tech.py \
	  --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $@ \
	  --lef-files $(KIT_LEFS) --reference-dir $(abspath $(ECO_FLOW)) \
	  --map-files $(wildcard $(PLATFORM_DIR)/*map)

$(ECO_FLOW)/6_final.gds: $(ECO_FLOW)/6_final.odb $(ECO_FLOW)/klayout.lyt
	GDS_ALLOW_EMPTY="fakeregfile.*" klayout -zz -rd design_name=$(DESIGN) \
	  -rd in_def=$(ECO_FLOW)/6_final.def -rd in_files="$(KIT_GDS)" -rd seal_file="" \
	  -rd out_file=$@.tmp.gds -rd tech_file=$(ECO_FLOW)/klayout.lyt \
	  -rd layer_map="" \
	  -r /opt/orfs/flow/util/def2stream.py 2>&1 | tee $(ECO_LOGS)/gds.log > /dev/null
	mv $@.tmp.gds $@

eco: $(ECO_FLOW)/6_final.gds

# Layout picture of the ECO's final database, its new gates in magenta
.PHONY: eco_picture
eco_picture: $(ECO_REPORTS)/eco.png

$(ECO_REPORTS)/eco.png: $(ECO_FLOW)/6_final.odb $(SCRIPTS)/dump_instances.tcl $(SCRIPTS)/picture.py
	IN_DB=$< BOXES=$(ECO_REPORTS)/boxes.txt $(OPENROAD) $(SCRIPTS)/dump_instances.tcl > $(ECO_LOGS)/dump_instances.log 2>&1
	$(PYTHON_EXE) $(SCRIPTS)/picture.py $(ECO_REPORTS)/boxes.txt $@

# Release 1.2's hand-off views, made from the ECO's final database as the
# release's are from its own (flow/views.mk), into views/release_1_2
ECO_VIEWS_SOURCE ?= the ECO's 6_final.odb
ECO_HANDOFF = VIEWS_IN=$(ECO_FLOW) VIEWS_OUT=views/release_1_2 VIEWS_WORK=$(ECO_DIR)/views \
              VIEWS_SOURCE="$(ECO_VIEWS_SOURCE)"

.PHONY: eco_views eco_views_check
eco_views:
	$(MAKE) views $(ECO_HANDOFF)

eco_views_check:
	$(MAKE) views_check $(ECO_HANDOFF)

# ------------------------------------------------------------------------------
# Sign-off and own checks of the ECO
# ------------------------------------------------------------------------------

ECO_CONFIG = signoff/titlis_iqc_eco.toml
ECO_CHECKS = FINAL_DB=$(ECO_FLOW)/6_final.odb CHECK_SPEF=$(ECO_FLOW)/6_final.spef \
             REPORT_DIR=$(ECO_REPORTS) LOG_DIR=$(ECO_LOGS)

.PHONY: eco_signoff eco_checks eco_scan_shift eco_power_idle eco_xcheck

# The release's sign-off and checks run first, in the signoff target.
eco_signoff: eco
	signoff run $(ECO_CONFIG) --record --out $(SIGNOFF_OUT)/titlis_iqc_eco; verdict=$$?; \
	$(MAKE) -k eco_checks eco_timing; own=$$?; \
	exit $$((verdict || own))

eco_checks: eco_scan_shift eco_power_idle eco_xcheck
	$(MAKE) -k checks check_cases_final $(ECO_CHECKS)

# No register is added, so the release's chain report holds.
eco_scan_shift: $(ECO_FLOW)/6_final.odb
	SHIFT_WORK=$(ECO_DIR)/scan_shift tests/scan/run_shift.sh $(ECO_FLOW)/6_final.v $(REPORT_DIR)/scan_chains.txt

ECO_POWER_ARGS = --netlist $(ECO_FLOW)/6_final.v --db $(ECO_FLOW)/6_final.odb \
                 --spef $(ECO_FLOW)/6_final.spef --out $(ECO_DIR)/power --threads $(NUM_CORES)

eco_power_idle: $(ECO_FLOW)/6_final.odb
	tests/power/run_power.sh $(ECO_POWER_ARGS)
	tests/power/run_power.sh $(ECO_POWER_ARGS) --selftest

eco_xcheck: $(ECO_DIR)/sources.done
	DESIGN_JSON=eco/design.json XCHECK_WORK=$(ECO_DIR)/xcheck tests/xcheck/run_xcheck.sh
	DESIGN_JSON=eco/design.json XCHECK_WORK=$(ECO_DIR)/xcheck tests/xcheck/run_xcheck.sh --selftest

# The release's proofs of surviving mutants, on the patched RTL. Their
# modules are unchanged, but est and est_period, around the estimator's
# two, are patched.
ECO_PROOFS = fbuf_settle dither_window corr_multiplicand

.PHONY: eco_formal
eco_formal: $(ECO_DIR)/sources.done
	$(PYTHON_EXE) tests/formal/prove.py --rtl $(ECO_DIR)/rtl --out $(FORMAL_DIR)/eco $(ECO_PROOFS)
	$(PYTHON_EXE) tests/formal/prove.py --rtl $(ECO_DIR)/rtl --out $(FORMAL_DIR)/eco --selftest $(ECO_PROOFS)

# CI: the ECO's bench, coverage and mutants beside the release's
eco_function: $(ECO_DIR)/sources.done
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants \
	  --out $(SIGNOFF_OUT)/eco_function
