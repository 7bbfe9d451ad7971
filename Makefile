# ceq implementation flow

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := place

include flow/settings.mk

# Settings read by each stage
KIT_SETTINGS := TECH_LEF STDCELL_LEF SRAM_MACROS SRAM_LEFS SLOW_STDCELL_LIB FAST_STDCELL_LIB SLOW_SRAM_LIBS FAST_SRAM_LIBS \
  THREADS FLOW_SDC LAYER_RC DONT_USE_CELLS MIN_ROUTING_LAYER MAX_ROUTING_LAYER
SYNTH_SETTINGS := SLOW_STDCELL_LIB SLOW_SRAM_LIBS DONT_USE_CELLS
FLOORPLAN_SETTINGS := CORE_UTILIZATION CORE_ASPECT CORE_MARGIN SITE TRACK_PITCH_X TRACK_PITCH_Y \
  PIN_LAYER_HORIZONTAL PIN_LAYER_VERTICAL CORNER_MACRO_HALO ISLAND_HALO ISLAND_GAP TIE_FANOUT ID_STRAPS
SCAN_SETTINGS := ASYNC_INPUTS
PDN_SETTINGS := RAIL_WIDTH STRAP_WIDTH STRAP_PITCH MACRO_STRIPE_WIDTH MACRO_STRIPE_PITCH
GPL_SETTINGS := PLACE_DENSITY READ_PATH_DEPTH READ_PATH_FILL TEST_BAND_DEPTH TEST_CONTROLLER_SIDE TEST_PLACE_FILL SCAN_CHAINS SCAN_AXI_CHAIN SCAN_BAND TIE_TILE TIE_FANOUT \
  ID_STRAPS SPARE_CELLS SPARE_REGFILE_CELLS SPARE_LINE_WIDTH
CLONE_SETTINGS := MAX_REGISTER_LOADS
REPAIR_SETTINGS := SLEW_MARGIN CAP_MARGIN SETUP_MARGIN MAX_UTILIZATION MAX_FANOUT FANOUT_BUFFER
DPL_SETTINGS :=
CTS_SETTINGS := CTS_BUFFERS CTS_ROOT_BUFFER CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_BUFFER_DISTANCE CLOCK_LEAF_REACH CLOCK_LEAF_BUFFER CLOCK_LEAF_STAGE \
  AXI_DELAY_BUFFER AXI_CLOCK_TOLERANCE SRAM_CLOCK_LEAD SRAM_CLOCK_TOLERANCE SRAM_CLOCK_BUFFER SRAM_CLOCK_STEP SRAM_CLOCK_STAGE_DELAY \
  CLOCK_RULE CLOCK_RULE_SPACING CLOCK_RULE_LEAVES
TIMING_SETTINGS := HOLD_CELLS HOLD_MARGIN SLEW_MARGIN CAP_MARGIN SETUP_MARGIN MAX_UTILIZATION MAX_FANOUT FANOUT_BUFFER
GRT_SETTINGS := MIN_CLOCK_LAYER METAL2_ADJUSTMENT METAL3_ADJUSTMENT UPPER_ADJUSTMENT ANTENNA_CELL ANTENNA_ITERATIONS ANTENNA_MARGIN \
  HOLD_CELLS HOLD_MARGIN SLEW_MARGIN CAP_MARGIN SETUP_MARGIN MAX_UTILIZATION MAX_FANOUT FANOUT_BUFFER
ROUTE_SETTINGS := ROUTE_ITERATIONS ANTENNA_ROUTE_ROUNDS ANTENNA_CELL ANTENNA_ITERATIONS ANTENNA_MARGIN RCX_RULES RC_SLOW_FACTOR RC_FAST_FACTOR
ECO_SETTINGS := ECO_ROUNDS PIN_BUFFER SRAM_LEAD_MIN SRAM_LEAD_MAX SRAM_LEAD_GUARD ECO_DRIVE_REACH CLOCK_TRIM_SPREAD CLOCK_TRIM_ROUNDS CLOCK_TRIM_STEP CLOCK_TRIM_STUB SRAM_CLOCK_BUFFER SRAM_CLOCK_FAST_BUFFER SRAM_CLOCK_SLOW_BUFFER SRAM_CLOCK_SLEW HOLD_CELLS HOLD_MARGIN SETUP_MARGIN MAX_FANOUT FANOUT_BUFFER \
  METAL2_ADJUSTMENT METAL3_ADJUSTMENT UPPER_ADJUSTMENT MIN_CLOCK_LAYER ROUTE_ITERATIONS ANTENNA_ROUTE_ROUNDS \
  ANTENNA_CELL ANTENNA_ITERATIONS ANTENNA_MARGIN CLOCK_RULE CLOCK_RULE_SPACING CLOCK_RULE_LEAVES SI_CLOCK_SHARE TYP_STDCELL_LIB TYP_SRAM_LIBS
FINAL_SETTINGS := FILL_CELLS RCX_RULES RC_SLOW_FACTOR RC_FAST_FACTOR MAX_REGISTER_LOADS
GDS_SETTINGS := KLAYOUT_TECH LAYER_MAP STDCELL_GDS SRAM_GDS
FILL_SETTINGS := FILL_RULES FILL_METAL_SPACE FILL_SPACE FILL_SQUARE_SPACE FILL_EDGE FILL_CLOCK_HALO FILL_CRITICAL_HALO FILL_READ_HALO FILL_CROSS_HALO \
  FILL_SLACK_WINDOW
VIEW_SETTINGS := RCX_RULES RC_SLOW_FACTOR RC_FAST_FACTOR RUN_NAME
export $(KIT_SETTINGS) FILL_SLACK_WINDOW $(SYNTH_SETTINGS) $(FLOORPLAN_SETTINGS) $(SCAN_SETTINGS) $(PDN_SETTINGS) $(GPL_SETTINGS) $(CLONE_SETTINGS) $(REPAIR_SETTINGS) \
  $(CTS_SETTINGS) $(TIMING_SETTINGS) $(GRT_SETTINGS) $(ROUTE_SETTINGS) \
  $(ECO_SETTINGS) $(FINAL_SETTINGS) $(VIEW_SETTINGS)
values = $(foreach name,$(1),$(name)=$($(name)))

# Design
DESIGN_JSON ?= design.json
json = $(shell python3 -c 'import json, sys; value = json.load(open(sys.argv[1]))[sys.argv[2]]; print(" ".join(value) if isinstance(value, list) else value)' $(DESIGN_JSON) $(1))
export TOP := $(call json,top)
RTL_FILES := $(call json,files)

# A TAPS value other than the committed one builds from copies: the package
# with TAPS set, and the RTL that the hand-off's change patches, patched
ifeq ($(TAPS),)
BUILD := build/ceq
export SYNTH_FILES := $(RTL_FILES)
else
BUILD := build/ceq_taps$(TAPS)
PACKAGE := $(filter %/ceq_pkg.sv,$(RTL_FILES))
TAPS_PATCH := eco/axi_handshake/rtl.patch
TAPS_PATCHED := $(patsubst b/%,%,$(shell sed -n 's/^+++ \([^[:space:]]*\).*/\1/p' $(TAPS_PATCH)))
export SYNTH_FILES := $(foreach file,$(RTL_FILES),$(if $(filter $(file),$(PACKAGE) $(TAPS_PATCHED)),$(BUILD)/$(file),$(file)))
endif
export BUILD_DIR := $(BUILD)
export REPORT_DIR := $(BUILD)/reports
LOGS := $(BUILD)/logs
STAMPS := $(BUILD)/stamps

# Content hashes
# A stage's stamp is named after a hash of its scripts, its settings and the
# previous stage's hash. File dates never count, so a build/ kept from an
# earlier checkout is reused as long as nothing it was made from has changed.
stage_hash = $(firstword $(shell { printf '%s\n' '$(2)'; cat $(1); } | sha256sum))

SESSION_FILES := flow/open.tcl flow/report.tcl $(wildcard constraints/*.sdc)
HASH_SYNTH := $(call stage_hash,$(RTL_FILES) $(TAPS_PATCH) flow/synth.tcl,$(TOP) TAPS=$(TAPS) $(call values,$(SYNTH_SETTINGS)))
HASH_FLOORPLAN := $(call stage_hash,$(SESSION_FILES) flow/floorplan.tcl,$(HASH_SYNTH) $(call values,$(KIT_SETTINGS) $(FLOORPLAN_SETTINGS)))
HASH_SCAN := $(call stage_hash,$(SESSION_FILES) flow/scan_swap.tcl,$(HASH_FLOORPLAN) $(call values,$(SCAN_SETTINGS)))
HASH_PDN := $(call stage_hash,$(SESSION_FILES) flow/pdn.tcl,$(HASH_SCAN) $(call values,$(PDN_SETTINGS)))
HASH_GPL := $(call stage_hash,$(SESSION_FILES) flow/global_place.tcl flow/read_paths.tcl flow/test_places.tcl flow/spare_cells.tcl flow/scan_stitch.tcl flow/tie_cells.tcl,$(HASH_PDN) $(call values,$(GPL_SETTINGS)))
HASH_CLONE := $(call stage_hash,$(SESSION_FILES) flow/clone.tcl flow/register_groups.tcl,$(HASH_GPL) $(call values,$(CLONE_SETTINGS)))
HASH_REPAIR := $(call stage_hash,$(SESSION_FILES) flow/repair.tcl flow/fanout.tcl,$(HASH_CLONE) $(call values,$(REPAIR_SETTINGS)))
HASH_DPL := $(call stage_hash,$(SESSION_FILES) flow/detail_place.tcl,$(HASH_REPAIR) $(call values,$(DPL_SETTINGS)))
HASH_CTS := $(call stage_hash,$(SESSION_FILES) flow/clock_tree.tcl flow/sram_clock.tcl flow/clock_rule.tcl,$(HASH_DPL) $(call values,$(CTS_SETTINGS)))
HASH_TIMING := $(call stage_hash,$(SESSION_FILES) flow/timing_repair.tcl flow/fanout.tcl,$(HASH_CTS) $(call values,$(TIMING_SETTINGS)))
HASH_GRT := $(call stage_hash,$(SESSION_FILES) flow/global_route.tcl flow/fanout.tcl,$(HASH_TIMING) $(call values,$(GRT_SETTINGS)))
HASH_ROUTE := $(call stage_hash,$(SESSION_FILES) flow/detail_route.tcl flow/extract.tcl,$(HASH_GRT) $(call values,$(ROUTE_SETTINGS)))
HASH_ECO := $(call stage_hash,$(SESSION_FILES) flow/eco.tcl flow/fanout.tcl flow/sram_clock.tcl flow/clock_rule.tcl scripts/clock_coupling.py flow/extract_stage.tcl flow/extract.tcl,$(HASH_ROUTE) $(call values,$(ECO_SETTINGS)))
HASH_FINAL := $(call stage_hash,$(SESSION_FILES) flow/final.tcl flow/extract.tcl,$(HASH_ECO) $(call values,$(FINAL_SETTINGS)))
HASH_GDS := $(call stage_hash,flow/stream_gds.py,$(HASH_FINAL) $(call values,$(GDS_SETTINGS)))
HASH_FILL := $(call stage_hash,flow/fill_keepout.tcl flow/fill.py,$(HASH_GDS) $(call values,$(FILL_SETTINGS)))
HASH_VIEWS := $(call stage_hash,flow/views.tcl flow/abstract_lef.py flow/timing_view.tcl flow/constraint_view.tcl flow/extract.tcl scripts/scan_chains.py scripts/check_scan_shift.py $(wildcard constraints/*.sdc),$(HASH_FILL) $(call values,$(VIEW_SETTINGS)))

# A stamp whose output is gone no longer counts
forget = $(if $(wildcard $(BUILD)/$(2)),,$(shell rm -f $(STAMPS)/$(1).*))
$(call forget,synth,1_synth.v)
$(call forget,floorplan,2_floorplan.odb)
$(call forget,scan,2_scan.odb)
$(call forget,pdn,3_pdn.odb)
$(call forget,gpl,4_gpl.odb)
$(call forget,clone,4_clone.odb)
$(call forget,repair,4_repair.odb)
$(call forget,dpl,4_dpl.odb)
$(call forget,cts,5_cts.odb)
$(call forget,timing,5_timing.odb)
$(call forget,grt,5_grt.odb)
$(call forget,route,5_route.odb)
$(call forget,eco,5_eco.odb)
$(call forget,final,6_final.odb)
$(call forget,gds,6_final.gds)
$(call forget,fill,6_fill.gds)
$(call forget,views,views/$(TOP).lef)

# One OpenROAD stage: script, input, output, stage name, hash
define openroad_stage
	@mkdir -p $(LOGS) $(REPORT_DIR) $(STAMPS)
	rm -f $(STAMPS)/$(4).*
	start=$$SECONDS; \
	STAGE_INPUT=$(2) STAGE_OUTPUT=$(3) openroad -no_splash -exit $(1) > $(LOGS)/$(4).log 2>&1 \
	  || { tail -20 $(LOGS)/$(4).log; exit 1; }; \
	echo "$(4) $$((SECONDS - start)) s" >> $(REPORT_DIR)/runtime.txt
	touch $(STAMPS)/$(4).$(5)
endef

# One OpenROAD session of a stage that runs several: script, input, output,
# log name, environment
define openroad_step
STAGE_INPUT=$(2) STAGE_OUTPUT=$(3) $(5) openroad -no_splash -exit $(1) > $(LOGS)/$(4).log 2>&1 \
	  || { tail -20 $(LOGS)/$(4).log; exit 1; }
endef

.PHONY: synth floorplan scan pdn gpl clone repair dpl place cts timing grt route eco final gds fill views early check-floorplan check-floorplan-bad check-constraints ci-flow clean-flow

# Stages
synth: $(STAMPS)/synth.$(HASH_SYNTH)
floorplan: $(STAMPS)/floorplan.$(HASH_FLOORPLAN)
scan: $(STAMPS)/scan.$(HASH_SCAN)
pdn: $(STAMPS)/pdn.$(HASH_PDN)
gpl: $(STAMPS)/gpl.$(HASH_GPL)
clone: $(STAMPS)/clone.$(HASH_CLONE)
repair: $(STAMPS)/repair.$(HASH_REPAIR)
dpl: $(STAMPS)/dpl.$(HASH_DPL)
place: dpl
cts: $(STAMPS)/cts.$(HASH_CTS)
timing: $(STAMPS)/timing.$(HASH_TIMING)
grt: $(STAMPS)/grt.$(HASH_GRT)
route: $(STAMPS)/route.$(HASH_ROUTE)
eco: $(STAMPS)/eco.$(HASH_ECO)
final: $(STAMPS)/final.$(HASH_FINAL)
gds: $(STAMPS)/gds.$(HASH_GDS)
fill: $(STAMPS)/fill.$(HASH_FILL)
views: $(STAMPS)/views.$(HASH_VIEWS)

# Copies of a TAPS build, the bench among them. A patch that no longer
# applies exactly fails, rather than landing with fuzz.
define taps_copies
	mkdir -p $(dir $(BUILD)/$(PACKAGE))
	sed -E 's/(localparam int TAPS = )[0-9]+;/\1$(TAPS);/' $(PACKAGE) > $(BUILD)/$(PACKAGE)
	grep -q 'localparam int TAPS = $(TAPS);' $(BUILD)/$(PACKAGE)
	for file in $(TAPS_PATCHED); do mkdir -p $(BUILD)/$$(dirname $$file); cp $$file $(BUILD)/$$file; done
	patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(BUILD) < $(TAPS_PATCH)
endef

$(STAMPS)/synth.$(HASH_SYNTH):
	@mkdir -p $(LOGS) $(REPORT_DIR) $(STAMPS)
	rm -f $(STAMPS)/synth.* $(REPORT_DIR)/runtime.txt
ifneq ($(TAPS),)
	$(taps_copies)
endif
	start=$$SECONDS; \
	yosys -q -l $(LOGS)/synth.log -c flow/synth.tcl > /dev/null || { tail -20 $(LOGS)/synth.log; exit 1; }; \
	echo "synth $$((SECONDS - start)) s" >> $(REPORT_DIR)/runtime.txt
	touch $@

# Power during a memory test on the final layout, after make signoff: the
# sign-off command's power check on the test's window (its functional limit
# does not bind here), and the IR drop and current density scaled from it
.PHONY: test-power
test-power:
	signoff run signoff/ceq_test_power.toml -D build=ceq_eco -D design=$(ECO_BUILD)/design.json --only power \
	  --out build/signoff-test-power > $(HANDOFF_REPORTS)/test_power_signoff.log 2>&1 || true
	python3 scripts/test_power.py --test build/signoff-test-power/report.json --signoff $(HANDOFF_SIGNOFF)/report.json \
	  --current $(HANDOFF_REPORTS)/current_density.txt --run $(RUN_NAME) --output $(HANDOFF_REPORTS)/test_power.txt

# Memory test's cells at synthesis, with the hierarchy kept
.PHONY: test-cells
test-cells:
	@mkdir -p $(REPORT_DIR) $(LOGS)
	STAT_JSON=$(REPORT_DIR)/test_cells_stat.json yosys -q -l $(LOGS)/test_cells.log -c scripts/test_cells.tcl > /dev/null
	python3 scripts/test_cells.py $(REPORT_DIR)/test_cells_stat.json $(REPORT_DIR)/test_cells.txt $(TEST_CELL_BUDGET) $(TEST_AREA_BUDGET)

$(STAMPS)/floorplan.$(HASH_FLOORPLAN): | $(STAMPS)/synth.$(HASH_SYNTH)
	$(call openroad_stage,flow/floorplan.tcl,$(BUILD)/1_synth.v,$(BUILD)/2_floorplan.odb,floorplan,$(HASH_FLOORPLAN))

$(STAMPS)/scan.$(HASH_SCAN): | $(STAMPS)/floorplan.$(HASH_FLOORPLAN)
	$(call openroad_stage,flow/scan_swap.tcl,$(BUILD)/2_floorplan.odb,$(BUILD)/2_scan.odb,scan,$(HASH_SCAN))

$(STAMPS)/pdn.$(HASH_PDN): | $(STAMPS)/scan.$(HASH_SCAN)
	$(call openroad_stage,flow/pdn.tcl,$(BUILD)/2_scan.odb,$(BUILD)/3_pdn.odb,pdn,$(HASH_PDN))

$(STAMPS)/gpl.$(HASH_GPL): | $(STAMPS)/pdn.$(HASH_PDN)
	$(call openroad_stage,flow/global_place.tcl,$(BUILD)/3_pdn.odb,$(BUILD)/4_gpl.odb,gpl,$(HASH_GPL))

$(STAMPS)/clone.$(HASH_CLONE): | $(STAMPS)/gpl.$(HASH_GPL)
	$(call openroad_stage,flow/clone.tcl,$(BUILD)/4_gpl.odb,$(BUILD)/4_clone.odb,clone,$(HASH_CLONE))

$(STAMPS)/repair.$(HASH_REPAIR): | $(STAMPS)/clone.$(HASH_CLONE)
	$(call openroad_stage,flow/repair.tcl,$(BUILD)/4_clone.odb,$(BUILD)/4_repair.odb,repair,$(HASH_REPAIR))

$(STAMPS)/dpl.$(HASH_DPL): | $(STAMPS)/repair.$(HASH_REPAIR)
	$(call openroad_stage,flow/detail_place.tcl,$(BUILD)/4_repair.odb,$(BUILD)/4_dpl.odb,dpl,$(HASH_DPL))

$(STAMPS)/cts.$(HASH_CTS): | $(STAMPS)/dpl.$(HASH_DPL)
	$(call openroad_stage,flow/clock_tree.tcl,$(BUILD)/4_dpl.odb,$(BUILD)/5_cts.odb,cts,$(HASH_CTS))

$(STAMPS)/timing.$(HASH_TIMING): | $(STAMPS)/cts.$(HASH_CTS)
	$(call openroad_stage,flow/timing_repair.tcl,$(BUILD)/5_cts.odb,$(BUILD)/5_timing.odb,timing,$(HASH_TIMING))

$(STAMPS)/grt.$(HASH_GRT): | $(STAMPS)/timing.$(HASH_TIMING)
	$(call openroad_stage,flow/global_route.tcl,$(BUILD)/5_timing.odb,$(BUILD)/5_grt.odb,grt,$(HASH_GRT))

$(STAMPS)/route.$(HASH_ROUTE): | $(STAMPS)/grt.$(HASH_GRT)
	$(call openroad_stage,flow/detail_route.tcl,$(BUILD)/5_grt.odb,$(BUILD)/5_route.odb,route,$(HASH_ROUTE))

# The ECO runs ECO_ROUNDS times, each round on the last one's extracted
# layout. The routed database is extracted again for the first round, since
# the route stage writes no typical corner.
$(STAMPS)/eco.$(HASH_ECO): | $(STAMPS)/route.$(HASH_ROUTE)
	@mkdir -p $(LOGS) $(REPORT_DIR) $(STAMPS)
	rm -f $(STAMPS)/eco.*
	start=$$SECONDS; input=$(BUILD)/5_route; spef=$(BUILD)/5_eco0; \
	$(call openroad_step,flow/extract_stage.tcl,$$input.odb,,eco0_extract,SPEF_PREFIX=$$spef); \
	for round in $$(seq 1 $(ECO_ROUNDS)); do \
	  if [ $$round -eq $(ECO_ROUNDS) ]; then output=$(BUILD)/5_eco; log=eco; else output=$(BUILD)/5_eco$$round; log=eco$$round; fi; \
	  $(call openroad_step,flow/eco.tcl,$$input.odb,$$output.odb,$$log,ECO_ROUND=$$round ECO_SPEF=$$spef); \
	  if [ $$round -lt $(ECO_ROUNDS) ]; then \
	    $(call openroad_step,flow/extract_stage.tcl,$$output.odb,,$${log}_extract,SPEF_PREFIX=$$output); \
	  fi; \
	  input=$$output; spef=$$output; \
	done; \
	echo "eco $$((SECONDS - start)) s" >> $(REPORT_DIR)/runtime.txt
	touch $(STAMPS)/eco.$(HASH_ECO)

$(STAMPS)/final.$(HASH_FINAL): | $(STAMPS)/eco.$(HASH_ECO)
	$(call openroad_stage,flow/final.tcl,$(BUILD)/5_eco.odb,$(BUILD)/6_final.odb,final,$(HASH_FINAL))

# GDS streamed by KLayout from the final DEF and the kit's cell layouts:
# build folder, log folder
define stream_gds
klayout -b -r flow/stream_gds.py -rd technology=$(KLAYOUT_TECH) -rd layer_map=$(LAYER_MAP) \
	  -rd lefs="$(TECH_LEF) $(STDCELL_LEF) $(SRAM_LEFS)" -rd gds="$(STDCELL_GDS) $(SRAM_GDS)" \
	  -rd def_file=$(1)/6_final.def -rd top=$(TOP) -rd output=$(1)/6_final.gds > $(2)/gds.log 2>&1 \
	  || { tail -20 $(2)/gds.log; exit 1; }
endef

$(STAMPS)/gds.$(HASH_GDS): | $(STAMPS)/final.$(HASH_FINAL)
	rm -f $(STAMPS)/gds.*
	start=$$SECONDS; \
	$(call stream_gds,$(BUILD),$(LOGS)); \
	echo "gds $$((SECONDS - start)) s" >> $(REPORT_DIR)/runtime.txt
	touch $(STAMPS)/gds.$(HASH_GDS)

# Fill: the keep-out wires from the final database, then the filler shapes
# in a copy of the streamed GDS. The database holds no fill. Build folder,
# log folder, report folder.
define fill_gds
for mode in func shift; do \
	  FILL_STEP=critical FILL_MODE=$$mode STAGE_INPUT=$(1)/6_final.odb STAGE_SPEF=$(1)/6_final_slow.spef \
	    STAGE_OUTPUT=$(1)/6_fill_critical_$$mode.txt openroad -no_splash -exit flow/fill_keepout.tcl \
	    > $(2)/fill_critical_$$mode.log 2>&1 || { tail -20 $(2)/fill_critical_$$mode.log; exit 1; }; \
	done; \
	FILL_STEP=wires FILL_CRITICAL="$(1)/6_fill_critical_func.txt $(1)/6_fill_critical_shift.txt" \
	  STAGE_INPUT=$(1)/6_final.odb STAGE_OUTPUT=$(1)/6_fill_keepout.txt openroad -no_splash -exit flow/fill_keepout.tcl \
	  > $(2)/fill_keepout.log 2>&1 || { tail -20 $(2)/fill_keepout.log; exit 1; }; \
	klayout -b -r flow/fill.py -rd input=$(1)/6_final.gds -rd output=$(1)/6_fill.gds -rd top=$(TOP) \
	  -rd keepout=$(1)/6_fill_keepout.txt -rd rules=$(FILL_RULES) -rd shapes=$(1)/6_fill_shapes.txt \
	  -rd report=$(3)/6_fill.txt -rd metal_space="$(FILL_METAL_SPACE)" -rd fill_space=$(FILL_SPACE) \
	  -rd square_space="$(FILL_SQUARE_SPACE)" -rd edge=$(FILL_EDGE) -rd clock_halo=$(FILL_CLOCK_HALO) -rd critical_halo=$(FILL_CRITICAL_HALO) \
	  -rd read_halo=$(FILL_READ_HALO) -rd cross_halo=$(FILL_CROSS_HALO) > $(2)/fill.log 2>&1 \
	  || { tail -20 $(2)/fill.log; exit 1; }; \
	grep -h FILL_KEEPOUT $(2)/fill_critical_func.log $(2)/fill_critical_shift.log $(2)/fill_keepout.log >> $(3)/6_fill.txt
endef

$(STAMPS)/fill.$(HASH_FILL): | $(STAMPS)/gds.$(HASH_GDS)
	rm -f $(STAMPS)/fill.*
	start=$$SECONDS; \
	$(call fill_gds,$(BUILD),$(LOGS),$(REPORT_DIR)); \
	echo "fill $$((SECONDS - start)) s" >> $(REPORT_DIR)/runtime.txt
	touch $(STAMPS)/fill.$(HASH_FILL)

# Hand-off views, each Liberty view in a session of its own mode and corner,
# each SDC in one of its own mode, and the scan chains from the netlist
VIEW_DIR := $(BUILD)/views
export VIEW_DIR

# Views of one build: build folder, log folder, environment
define write_views
$(3) STAGE_INPUT=$(1)/6_final.odb openroad -no_splash -exit flow/views.tcl > $(2)/views.log 2>&1 \
	  || { tail -20 $(2)/views.log; exit 1; }; \
	$(3) STAGE_INPUT=$(1)/6_final.odb openroad -no_init -no_splash -python -exit flow/abstract_lef.py > $(2)/views_lef.log 2>&1 \
	  || { tail -20 $(2)/views_lef.log; exit 1; }; \
	for mode in func shift; do for corner in slow fast; do \
	  $(3) VIEW_MODE=$$mode VIEW_CORNER=$$corner STAGE_INPUT=$(1)/6_final.odb openroad -no_splash -exit flow/timing_view.tcl \
	    > $(2)/views_$${mode}_$$corner.log 2>&1 || { tail -20 $(2)/views_$${mode}_$$corner.log; exit 1; }; \
	done; done; \
	$(3) sh -c 'python3 scripts/scan_chains.py --netlist $$VIEW_DIR/$(TOP).v --run "$$RUN_NAME" --output $$VIEW_DIR/$(TOP)_scan_chains.txt' \
	  > $(2)/views_scan.log 2>&1 || { tail -20 $(2)/views_scan.log; exit 1; }; \
	for mode in func shift; do \
	  $(3) VIEW_MODE=$$mode STAGE_INPUT=$(1)/6_final.odb openroad -no_splash -exit flow/constraint_view.tcl \
	    > $(2)/views_$$mode.log 2>&1 || { tail -20 $(2)/views_$$mode.log; exit 1; }; \
	done
endef

$(STAMPS)/views.$(HASH_VIEWS): | $(STAMPS)/fill.$(HASH_FILL)
	rm -f $(STAMPS)/views.*
	start=$$SECONDS; \
	$(call write_views,$(BUILD),$(LOGS)); \
	cp $(BUILD)/6_fill.gds $(VIEW_DIR)/$(TOP).gds; \
	echo "views $$((SECONDS - start)) s" >> $(REPORT_DIR)/runtime.txt
	touch $(STAMPS)/views.$(HASH_VIEWS)

# Metal-only ECO
# A change is a folder of eco/ that holds change.tcl, the connections that it
# makes on spare and tie cells, rtl.patch, the RTL and bench change that it
# stands for, and settings.mk with the bench plusargs of the changed design.
# The ECO build starts from the final database of build/ceq, and the patch
# is applied to copies for its synthesis and sign-off. The block is handed
# off as the ECO build of axi_handshake, on the frozen design of rtl/.
ECO ?= axi_handshake
ECO_DIR := eco/$(ECO)
include $(ECO_DIR)/settings.mk
ECO_BUILD := build/ceq_eco
ECO_LOGS := $(ECO_BUILD)/logs
ECO_REPORTS := $(ECO_BUILD)/reports
ECO_STAMPS := $(ECO_BUILD)/stamps
ECO_THREADS ?= $(THREADS)
ECO_PATCHED := $(patsubst b/%,%,$(shell sed -n 's/^+++ \([^[:space:]]*\).*/\1/p' $(ECO_DIR)/rtl.patch))
# The memory-test bench includes the main bench from its own folder
ECO_BENCH_COPIES := tb/ceq_mbist_tb.sv
ECO_SYNTH_FILES := $(foreach file,$(RTL_FILES),$(if $(filter $(file),$(ECO_PATCHED)),$(ECO_BUILD)/$(file),$(file)))
ECO_METAL_SETTINGS := SPARE_PATTERN ECO_FANIN_DEPTH ECO_ROUTE_ROUNDS ECO_ROUTE_ITERATIONS ECO_THREADS METAL2_ADJUSTMENT METAL3_ADJUSTMENT UPPER_ADJUSTMENT MIN_CLOCK_LAYER \
  ROUTE_ITERATIONS RCX_RULES RC_SLOW_FACTOR RC_FAST_FACTOR
export SPARE_PATTERN ECO_FANIN_DEPTH ECO_ROUTE_ROUNDS ECO_ROUTE_ITERATIONS

# Hand-off build, read by the crosstalk and fill bounds, the own checks and
# the reports
HANDOFF := $(ECO_BUILD)
HANDOFF_REPORTS := $(ECO_REPORTS)
HANDOFF_SIGNOFF := build/signoff/ceq_eco
HANDOFF_VIEWS := $(ECO_BUILD)/views

HASH_ECO_RTL := $(call stage_hash,$(ECO_PATCHED) $(ECO_BENCH_COPIES) $(ECO_DIR)/rtl.patch $(ECO_DIR)/settings.mk $(DESIGN_JSON) flow/eco_design.py,$(ECO))
HASH_ECO_SYNTH := $(call stage_hash,flow/synth.tcl,$(HASH_ECO_RTL) $(call values,$(SYNTH_SETTINGS)))
HASH_ECO_METAL := $(call stage_hash,$(SESSION_FILES) flow/eco_metal.tcl flow/eco_route.tcl flow/eco_hold_nets.py flow/eco_change.tcl flow/report.tcl flow/extract.tcl $(ECO_DIR)/change.tcl,$(HASH_FINAL) $(call values,$(ECO_METAL_SETTINGS)))
HASH_ECO_GDS := $(call stage_hash,flow/stream_gds.py,$(HASH_ECO_METAL) $(call values,$(GDS_SETTINGS)))
HASH_ECO_FILL := $(call stage_hash,flow/fill_keepout.tcl flow/fill.py,$(HASH_ECO_GDS) $(call values,$(FILL_SETTINGS)))
HASH_ECO_VIEWS := $(call stage_hash,flow/views.tcl flow/abstract_lef.py flow/timing_view.tcl flow/constraint_view.tcl flow/extract.tcl scripts/scan_chains.py scripts/check_scan_shift.py $(wildcard constraints/*.sdc),$(HASH_ECO_FILL) $(call values,$(VIEW_SETTINGS)))

forget_eco = $(if $(wildcard $(ECO_BUILD)/$(2)),,$(shell rm -f $(ECO_STAMPS)/$(1).*))
$(call forget_eco,rtl,design.json)
$(call forget_eco,synth,1_synth.v)
$(call forget_eco,metal,6_final.odb)
$(call forget_eco,gds,6_final.gds)
$(call forget_eco,fill,6_fill.gds)
$(call forget_eco,views,views/$(TOP).lef)

.PHONY: eco-rtl eco-synth eco-metal eco-gds eco-fill eco-views eco-signoff rehearsal
eco-rtl: $(ECO_STAMPS)/rtl.$(HASH_ECO_RTL)
eco-synth: $(ECO_STAMPS)/synth.$(HASH_ECO_SYNTH)
eco-metal: $(ECO_STAMPS)/metal.$(HASH_ECO_METAL)
eco-gds: $(ECO_STAMPS)/gds.$(HASH_ECO_GDS)
eco-fill: $(ECO_STAMPS)/fill.$(HASH_ECO_FILL)
eco-views: $(ECO_STAMPS)/views.$(HASH_ECO_VIEWS)

# A patch that no longer applies exactly fails, rather than landing with fuzz
$(ECO_STAMPS)/rtl.$(HASH_ECO_RTL):
	@mkdir -p $(ECO_LOGS) $(ECO_REPORTS) $(ECO_STAMPS)
	rm -f $(ECO_STAMPS)/rtl.*
	for file in $(ECO_PATCHED) $(ECO_BENCH_COPIES); do mkdir -p $(ECO_BUILD)/$$(dirname $$file); cp $$file $(ECO_BUILD)/$$file; done
	patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(ECO_BUILD) < $(ECO_DIR)/rtl.patch
	python3 flow/eco_design.py --design $(DESIGN_JSON) --build $(ECO_BUILD) --patched $(ECO_PATCHED) \
	  --plusargs "$(ECO_PLUSARGS)" --output $(ECO_BUILD)/design.json
	touch $@

$(ECO_STAMPS)/synth.$(HASH_ECO_SYNTH): | $(ECO_STAMPS)/rtl.$(HASH_ECO_RTL)
	rm -f $(ECO_STAMPS)/synth.*
	start=$$SECONDS; \
	SYNTH_FILES="$(ECO_SYNTH_FILES)" BUILD_DIR=$(ECO_BUILD) REPORT_DIR=$(ECO_REPORTS) \
	  yosys -q -l $(ECO_LOGS)/synth.log -c flow/synth.tcl > /dev/null || { tail -20 $(ECO_LOGS)/synth.log; exit 1; }; \
	echo "synth $$((SECONDS - start)) s" >> $(ECO_REPORTS)/runtime.txt
	touch $@

$(ECO_STAMPS)/metal.$(HASH_ECO_METAL): | $(STAMPS)/final.$(HASH_FINAL)
	@mkdir -p $(ECO_LOGS) $(ECO_REPORTS) $(ECO_STAMPS)
	rm -f $(ECO_STAMPS)/metal.*
	start=$$SECONDS; \
	THREADS=$(ECO_THREADS) BUILD_DIR=$(ECO_BUILD) REPORT_DIR=$(ECO_REPORTS) ECO_CHANGE=$(ECO_DIR)/change.tcl \
	  ECO_BASE_SPEF=$(BUILD)/6_final STAGE_INPUT=$(BUILD)/6_final.odb STAGE_OUTPUT=$(ECO_BUILD)/6_final.odb \
	  openroad -no_splash -exit flow/eco_metal.tcl > $(ECO_LOGS)/metal.log 2>&1 || { tail -20 $(ECO_LOGS)/metal.log; exit 1; }; \
	echo "metal $$((SECONDS - start)) s" >> $(ECO_REPORTS)/runtime.txt
	touch $@

$(ECO_STAMPS)/gds.$(HASH_ECO_GDS): | $(ECO_STAMPS)/metal.$(HASH_ECO_METAL)
	rm -f $(ECO_STAMPS)/gds.*
	start=$$SECONDS; \
	$(call stream_gds,$(ECO_BUILD),$(ECO_LOGS)); \
	echo "gds $$((SECONDS - start)) s" >> $(ECO_REPORTS)/runtime.txt
	touch $@

# The ECO's GDS is filled again, from its own database: the fill keeps its
# spaces to the rerouted wires, and away from them it stands where it stood.
$(ECO_STAMPS)/fill.$(HASH_ECO_FILL): | $(ECO_STAMPS)/gds.$(HASH_ECO_GDS)
	rm -f $(ECO_STAMPS)/fill.*
	start=$$SECONDS; \
	$(call fill_gds,$(ECO_BUILD),$(ECO_LOGS),$(ECO_REPORTS)); \
	echo "fill $$((SECONDS - start)) s" >> $(ECO_REPORTS)/runtime.txt
	touch $@

$(ECO_STAMPS)/views.$(HASH_ECO_VIEWS): | $(ECO_STAMPS)/fill.$(HASH_ECO_FILL)
	rm -f $(ECO_STAMPS)/views.*
	start=$$SECONDS; \
	$(call write_views,$(ECO_BUILD),$(ECO_LOGS),THREADS=$(ECO_THREADS) BUILD_DIR=$(ECO_BUILD) VIEW_DIR=$(ECO_BUILD)/views RUN_NAME="$(RUN_NAME) with ECO $(ECO)"); \
	cp $(ECO_BUILD)/6_fill.gds $(ECO_BUILD)/views/$(TOP).gds; \
	echo "views $$((SECONDS - start)) s" >> $(ECO_REPORTS)/runtime.txt
	touch $@

# Sign-off of the ECO build against its start, and the clock check on its
# database, which holds the clock nets to their rule after the ECO's router.
# The rehearsal repeats the trial change from a clean checkout: the base
# build, then the ECO.
ECO_SIGNOFF_FLAGS ?=
eco-signoff:
	$(MAKE) eco-synth eco-views
	status=0; \
	signoff run signoff/ceq_eco.toml $(ECO_SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory own-checks OWN_CHECKS=clocks OWN_DB=$(ECO_BUILD)/6_final.odb \
	  OWN_SPEF=$(ECO_BUILD)/6_final_slow.spef OWN_WORK=$(ECO_BUILD)/checks || status=1; \
	exit $$status

rehearsal:
	$(MAKE) gds
	$(MAKE) eco-signoff ECO=rehearsal

# Checks
EARLY_STAGE ?= dpl
EARLY_DB := $(BUILD)/4_$(EARLY_STAGE).odb

early: $(EARLY_STAGE)
	signoff run signoff/ceq.toml --early $(EARLY_DB)

# A globally placed database is legalized in memory before its cells are checked
CHECK_LEGALIZE := $(if $(filter gpl,$(EARLY_STAGE)),1,0)
export CHECK_LEGALIZE

check-floorplan: floorplan $(EARLY_STAGE)
	CHECK_STAGE=floorplan CHECK_DB=$(BUILD)/2_floorplan.odb openroad -no_splash -exit scripts/check_floorplan.tcl
	CHECK_STAGE=placed CHECK_DB=$(EARLY_DB) openroad -no_splash -exit scripts/check_floorplan.tcl

# The check must reject a floorplan with a turned macro, a stray pin and a
# shrunken keep-out. This target passes only when the check fails on all three.
check-floorplan-bad: floorplan
	@mkdir -p $(BUILD)/tests
	STAGE_INPUT=$(BUILD)/2_floorplan.odb STAGE_OUTPUT=$(BUILD)/tests/bad_floorplan.odb \
	  openroad -no_splash -exit tests/cases/bad_floorplan/edit.tcl > $(BUILD)/tests/bad_floorplan.log
	if CHECK_STAGE=floorplan CHECK_DB=$(BUILD)/tests/bad_floorplan.odb \
	  openroad -no_splash -exit scripts/check_floorplan.tcl > $(BUILD)/tests/check_bad.log; then \
	  echo "check_floorplan passed a bad floorplan"; exit 1; fi
	for item in macro_orientation pin_side island_keep_out; do \
	  grep -q "^FAIL $$item" $(BUILD)/tests/check_bad.log || { echo "check_floorplan missed $$item"; exit 1; }; \
	done
	@echo "check_floorplan rejected the bad floorplan as expected"

check-constraints: $(EARLY_STAGE)
	CHECK_LAYOUT=1 CHECK_SDC=$(FLOW_SDC) CHECK_DB=$(EARLY_DB) openroad -no_splash -exit scripts/check_constraints.tcl
	for mode in func shift; do \
	  CHECK_LAYOUT=0 CHECK_SDC=constraints/ceq_$$mode.sdc CHECK_DB=$(EARLY_DB) openroad -no_splash -exit scripts/check_constraints.tcl; \
	done

ci-flow:
	$(MAKE) gpl
	$(MAKE) check-constraints EARLY_STAGE=gpl
	$(MAKE) check-floorplan EARLY_STAGE=gpl
	$(MAKE) check-floorplan-bad
	$(MAKE) early EARLY_STAGE=gpl

clean-flow:
	rm -rf $(BUILD)

# Continuous integration: model tests, the bench with coverage and mutants,
# the delay-buffer read check, the memory test's cells at synthesis, the
# flow through global placement with its checks, and the three-tap check
SIGNOFF_CI_OUT := build/signoff-ci

.PHONY: ci model-test cases bench-signoff ci-taps
model-test:
	python3 -m pytest -q model/test_model.py

cases:
	python3 model/make_cases.py tests/cases

bench-signoff: eco-rtl
	signoff run signoff/ceq_eco.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_CI_OUT) -j 8

ci: model-test bench-signoff check-reads test-cells ci-flow ci-taps

ci-taps:
	$(MAKE) taps-check TAPS=3

# Version field of ID from release 1.6
RELEASE_ID_VERSION := 3

# The TAPS build's RTL, as its synthesis reads it, with the patched bench:
# the registers run and the AXI reset runs on cases written for its taps
.PHONY: taps-check
taps-check:
	test -n "$(TAPS)" || { echo "taps-check needs a TAPS value, such as TAPS=3"; exit 1; }
	$(taps_copies)
	python3 scripts/check_taps.py --design $(DESIGN_JSON) --files $(SYNTH_FILES) --bench $(BUILD)/tb/ceq_tb.sv \
	  --taps $(TAPS) --id-version $(RELEASE_ID_VERSION) --root $(BUILD) --work $(BUILD)/taps_check

# Sign-off: the frozen design's build from synthesis to GDS and views, the
# ECO on it, the sign-off command in full on both, the crosstalk bound,
# which reads the hand-off's sign-off figures, then the project's own checks
# on the hand-off. Every part runs, and the target fails if any fails.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv.
# The base's sign-off runs beside the ECO build, on the cores that the
# build leaves, and its output goes to a log that is printed when it ends.
SIGNOFF_FLAGS ?=
SIGNOFF_BASE_CORES ?= 7
SIGNOFF_BASE_LOG := build/signoff-ceq.log
.PHONY: signoff
signoff:
	$(MAKE) gds fill views
	status=0; \
	signoff run signoff/ceq.toml -j $(SIGNOFF_BASE_CORES) $(SIGNOFF_FLAGS) > $(SIGNOFF_BASE_LOG) 2>&1 & base=$$!; \
	$(MAKE) eco-synth eco-views || status=1; \
	wait $$base || status=1; \
	cat $(SIGNOFF_BASE_LOG); \
	[ $$status = 0 ] || exit 1; \
	signoff run signoff/ceq_eco.toml $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) si-bound || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status

# The project's own checks on the final layout, for the targets that the
# sign-off command does not measure
include scripts/own_checks.mk

# Bound of the fill's effect: the final database extracted without the fill
# and with its metal as grounded wires (flow/fill_parasitics.tcl), then
# setup, hold and power at each corner and mode (scripts/fill_bound.tcl) and
# the clock and latency checks on both, each in a session of its own. Power
# takes the sign-off run's workload activity, so this runs after make
# signoff. The table holds the figures with the fill to the targets.
FILL_BOUND_DIR := $(HANDOFF)/fill_bound
FILL_ACTIVITY ?= $(HANDOFF_SIGNOFF)/activity/activity.tcl
FILL_SIGNOFF ?= $(HANDOFF_SIGNOFF)/report.json
FILL_BOUND_THREADS ?= 2
.PHONY: fill-bound
fill-bound: eco-fill
	@mkdir -p $(FILL_BOUND_DIR)
	rm -f $(FILL_BOUND_DIR)/*.txt
	test -s $(FILL_ACTIVITY) || { echo "$(FILL_ACTIVITY) is missing: run make signoff first"; exit 1; }
	test -s $(FILL_SIGNOFF) || { echo "$(FILL_SIGNOFF) is missing: run make signoff first"; exit 1; }
	for variant in base fill; do \
	  shapes=""; [ $$variant = base ] || shapes=$(HANDOFF)/6_fill_shapes.txt; \
	  THREADS=$(THREADS) STAGE_INPUT=$(HANDOFF)/6_final.odb FILL_SHAPES=$$shapes SPEF_PREFIX=$(FILL_BOUND_DIR)/$$variant \
	    openroad -no_splash -exit flow/fill_parasitics.tcl > $(FILL_BOUND_DIR)/$${variant}_extract.log 2>&1 \
	    || { tail -20 $(FILL_BOUND_DIR)/$${variant}_extract.log; exit 1; }; \
	done
	pids=""; \
	for variant in base fill; do for corner in slow typ fast; do for mode in func shift; do \
	  FILL_DB=$(HANDOFF)/6_final.odb FILL_SPEF=$(FILL_BOUND_DIR)/$${variant}_$$corner.spef FILL_CORNER=$$corner FILL_MODE=$$mode \
	    FILL_ACTIVITY=$(FILL_ACTIVITY) FILL_OUT=$(FILL_BOUND_DIR)/$${variant}_$${corner}_$$mode.txt CHECK_THREADS=$(FILL_BOUND_THREADS) \
	    openroad -no_splash -exit scripts/fill_bound.tcl > $(FILL_BOUND_DIR)/$${variant}_$${corner}_$$mode.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; done; done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	[ $$status = 0 ] || { grep -l ERROR $(FILL_BOUND_DIR)/*.log; exit 1; }
	for variant in base fill; do cat $(FILL_BOUND_DIR)/$${variant}_*_*.txt > $(FILL_BOUND_DIR)/$$variant.figures; done
	status=0; \
	python3 scripts/fill_table.py --base $(FILL_BOUND_DIR)/base.figures --fill $(FILL_BOUND_DIR)/fill.figures \
	  --signoff $(FILL_SIGNOFF) --run $(RUN_NAME) > $(HANDOFF_REPORTS)/fill_bound.txt || status=1; \
	for variant in base fill; do \
	  $(MAKE) --no-print-directory own-checks OWN_CHECKS="clocks latency" OWN_SPEF=$(FILL_BOUND_DIR)/$${variant}_slow.spef \
	    OWN_WORK=$(FILL_BOUND_DIR)/checks_$$variant > $(FILL_BOUND_DIR)/checks_$$variant.log 2>&1 || status=1; \
	  tail -3 $(FILL_BOUND_DIR)/checks_$$variant.log; \
	done; \
	cat $(HANDOFF_REPORTS)/fill_bound.txt; \
	exit $$status

# Crosstalk bound: the final database extracted without and with the fill
# (flow/fill_parasitics.tcl), each corner also with its coupling doubled,
# then setup and hold at each corner and mode nominal, under the bound and
# under the bound with the fill (scripts/fill_bound.tcl), and the clock
# check under the bound, each in a session of its own, and the share of
# coupling in the nets' capacitance (scripts/coupling_share.py). The table
# judges the sign-off figures plus the bound's effect, so this runs after
# make signoff.
SI_BOUND_DIR := $(HANDOFF)/si_bound
SI_BOUND_THREADS ?= 2
.PHONY: si-bound
si-bound: eco-fill
	@mkdir -p $(SI_BOUND_DIR)
	rm -f $(SI_BOUND_DIR)/*.txt $(SI_BOUND_DIR)/*.figures
	test -s $(FILL_SIGNOFF) || { echo "$(FILL_SIGNOFF) is missing: run make signoff first"; exit 1; }
	for variant in base fill; do \
	  shapes=""; [ $$variant = base ] || shapes=$(HANDOFF)/6_fill_shapes.txt; \
	  THREADS=$(THREADS) STAGE_INPUT=$(HANDOFF)/6_final.odb FILL_SHAPES=$$shapes SPEF_PREFIX=$(SI_BOUND_DIR)/$$variant SPEF_LATE=1 \
	    openroad -no_splash -exit flow/fill_parasitics.tcl > $(SI_BOUND_DIR)/$${variant}_extract.log 2>&1 \
	    || { tail -20 $(SI_BOUND_DIR)/$${variant}_extract.log; exit 1; }; \
	  for corner in slow typ fast; do \
	    python3 scripts/clock_coupling.py --spef $(SI_BOUND_DIR)/$${variant}_$$corner.spef \
	      --late $(SI_BOUND_DIR)/$${variant}_$${corner}_late.spef --nets $(SI_BOUND_DIR)/$${variant}_clock_nets.txt \
	      --share $(SI_CLOCK_SHARE) --out-late $(SI_BOUND_DIR)/$${variant}_$${corner}_bound_late.spef \
	      --out-early $(SI_BOUND_DIR)/$${variant}_$${corner}_bound_early.spef || exit 1; \
	  done; \
	done
	status=0; \
	for run in nominal:base: bound:base:bound bound_fill:fill:bound; do \
	  name=$${run%%:*}; rest=$${run#*:}; variant=$${rest%%:*}; coupling=$${rest#*:}; pids=""; \
	  for corner in slow typ fast; do for mode in func shift; do \
	    nets=""; [ $$name.$$corner.$$mode != nominal.slow.func ] || nets=$(SI_BOUND_DIR)/nets.txt; \
	    FILL_DB=$(HANDOFF)/6_final.odb FILL_SPEF=$(SI_BOUND_DIR)/$${variant}_$$corner.spef FILL_NETS=$$nets \
	      FILL_SPEF_LATE=$(SI_BOUND_DIR)/$${variant}_$${corner}_bound_late.spef \
	      FILL_SPEF_EARLY=$(SI_BOUND_DIR)/$${variant}_$${corner}_bound_early.spef FILL_COUPLING=$$coupling \
	      FILL_CORNER=$$corner FILL_MODE=$$mode FILL_ACTIVITY= FILL_OUT=$(SI_BOUND_DIR)/$${name}_$${corner}_$$mode.txt \
	      CHECK_THREADS=$(SI_BOUND_THREADS) \
	      openroad -no_splash -exit scripts/fill_bound.tcl > $(SI_BOUND_DIR)/$${name}_$${corner}_$$mode.log 2>&1 & \
	    pids="$$pids $$!"; \
	  done; done; \
	  for pid in $$pids; do wait $$pid || status=1; done; \
	done; \
	[ $$status = 0 ] || { grep -l ERROR $(SI_BOUND_DIR)/*.log; exit 1; }
# Each run's own files, since bound_*_*.txt would take bound_fill's too
	for name in nominal bound bound_fill; do \
	  cat $(foreach corner,slow typ fast,$(SI_BOUND_DIR)/$${name}_$(corner)_*.txt) > $(SI_BOUND_DIR)/$$name.figures; \
	done
	python3 scripts/coupling_share.py --spef $(SI_BOUND_DIR)/base_typ.spef --nets $(SI_BOUND_DIR)/nets.txt --run $(RUN_NAME) \
	  > $(HANDOFF_REPORTS)/coupling_share.txt
	cat $(HANDOFF_REPORTS)/coupling_share.txt
	status=0; \
	$(call own_si,$(HANDOFF_REPORTS)/si_bound.txt) > /dev/null || status=1; \
	for variant in base fill; do \
	  $(MAKE) --no-print-directory own-checks OWN_CHECKS=clocks OWN_SPEF=$(SI_BOUND_DIR)/$${variant}_slow.spef \
	    OWN_SPEF_LATE=$(SI_BOUND_DIR)/$${variant}_slow_bound_late.spef OWN_SPEF_EARLY=$(SI_BOUND_DIR)/$${variant}_slow_bound_early.spef \
	    OWN_WORK=$(SI_BOUND_DIR)/checks_$$variant > $(SI_BOUND_DIR)/checks_$$variant.log 2>&1 || status=1; \
	  tail -3 $(SI_BOUND_DIR)/checks_$$variant.log; \
	done; \
	cat $(HANDOFF_REPORTS)/si_bound.txt; \
	exit $$status

# The kit's density rules on the filled GDS, by the sign-off command in a
# configuration of its own, for the frozen design's build and for the
# hand-off's
DENSITY_OUT ?= build/signoff-density
ECO_DENSITY_OUT ?= build/signoff-density-eco
.PHONY: density eco-density eco-fill-compare density-windows
density: fill
	signoff run signoff/ceq_density.toml --only drc --out $(DENSITY_OUT)

eco-density: eco-fill
	signoff run signoff/ceq_density.toml -D build=ceq_eco -D design=$(ECO_BUILD)/design.json --only drc --out $(ECO_DENSITY_OUT)

# Filler shapes of the ECO's GDS against the base's, for the ECO record
eco-fill-compare: eco-fill
	$(KLAYOUT_PYTHON) scripts/fill_compare.py --base $(BUILD)/6_fill.gds --eco $(ECO_BUILD)/6_fill.gds \
	  > $(ECO_REPORTS)/fill_compare.txt
	cat $(ECO_REPORTS)/fill_compare.txt

# Density by layer over the die and at the least and greatest 800 um
# window, for the integration notes (a report: the rules are judged above)
DENSITY_GDS ?= $(HANDOFF)/6_fill.gds
density-windows:
	$(KLAYOUT_PYTHON) scripts/density_windows.py --gds $(DENSITY_GDS) --run $(RUN_NAME) --threads $(THREADS) \
	  > $(HANDOFF_REPORTS)/density_windows.txt
	cat $(HANDOFF_REPORTS)/density_windows.txt

# Supply feed points of the sign-off configurations from the power grid
.PHONY: power-sources
power-sources: pdn
	STAGE_INPUT=$(BUILD)/3_pdn.odb SOURCE_PITCH=200 SOURCE_FIRST=100 SIGNOFF_CONFIG=signoff/ceq_common.toml \
	  openroad -no_splash -exit scripts/power_sources.tcl

# Hand-off reports and committed views
HANDOFF_DB ?= $(HANDOFF)/6_final.odb
COMMITTED_VIEWS ?= views
VIEW_FILES := $(TOP).lef $(TOP)_slow.lib $(TOP)_fast.lib $(TOP)_shift_slow.lib $(TOP)_shift_fast.lib $(TOP)_scan_chains.txt

.PHONY: views-commit clone-report control-trees pin-table view-table compare-paths view-checksums clock-spacing

# Routed spacing of the clock wires to other nets, against the clock rule
clock-spacing:
	openroad -no_splash -python -exit scripts/clock_spacing.py $(HANDOFF)/6_final.odb $(RUN_NAME) > $(HANDOFF_REPORTS)/clock_spacing.txt
	cat $(HANDOFF_REPORTS)/clock_spacing.txt

# The sign-off command holds the committed copies to the ones in $(HANDOFF_VIEWS).
# A LEF is compared line for line, header included, so the run named in
# RUN_NAME must be the same when the views are rebuilt for sign-off.
views-commit:
	@for view in $(VIEW_FILES); do \
	  test -s $(HANDOFF_VIEWS)/$$view || { echo "$(HANDOFF_VIEWS)/$$view is missing"; exit 1; }; \
	done
	mkdir -p $(COMMITTED_VIEWS)
	cp $(addprefix $(HANDOFF_VIEWS)/,$(VIEW_FILES)) $(COMMITTED_VIEWS)/
	head -qn 1 $(addprefix $(COMMITTED_VIEWS)/,$(VIEW_FILES))

clone-report:
	HANDOFF_DB=$(HANDOFF_DB) CLONE_REPORT=$(HANDOFF_REPORTS)/clone_report.txt openroad -no_splash -exit scripts/clone_report.tcl

# Buffer trees of the control registers over the load limit, with the
# sign-off parasitics of the slow corner
control-trees:
	$(call OWN_SESSION,$(HANDOFF_DB),control_trees) CONTROL_TREES=$(HANDOFF_REPORTS)/control_trees.txt \
	  openroad -no_splash -exit scripts/control_trees.tcl

pin-table:
	HANDOFF_DB=$(HANDOFF_DB) PIN_TABLE=$(HANDOFF_REPORTS)/pin_table.rst openroad -no_splash -exit scripts/pin_table.tcl

# The worst setup paths in the flow's timing session and in the sign-off
# command's, side by side (scripts/compare_paths.tcl), with the Liberty
# files that the sign-off run's func session at the slow corner read
COMPARE_SIGNOFF ?= $(HANDOFF_SIGNOFF)
SIGNOFF_STA_SCRIPT := $(COMPARE_SIGNOFF)/timing/func/slow_1p08V_125C/sta.tcl
compare-paths:
	test -s $(SIGNOFF_STA_SCRIPT) || { echo "$(SIGNOFF_STA_SCRIPT) is missing"; exit 1; }
	libs=$$(sed -n 's/^set ::so::libs \[list \(.*\)\]$$/\1/p' $(SIGNOFF_STA_SCRIPT) | tr -d '"'); \
	test -n "$$libs" || { echo "no Liberty list in $(SIGNOFF_STA_SCRIPT)"; exit 1; }; \
	COMPARE_WORK=$(HANDOFF)/compare_paths COMPARE_DB=$(HANDOFF_DB) COMPARE_FLOW_SPEF=$(HANDOFF)/6_final \
	  COMPARE_SIGNOFF_SPEF=$(COMPARE_SIGNOFF)/parasitics/slow_1p08V_125C.spef COMPARE_SIGNOFF_LIBS="$$libs" \
	  COMPARE_THREADS=$(OWN_THREADS) COMPARE_REPORT=$(HANDOFF_REPORTS)/compare_paths.txt \
	  openroad -no_splash -exit scripts/compare_paths.tcl

# SHA-256 of every hand-off view, for the release record. The GDS holds no
# time stamp and the SPEF a fixed *DATE line, so a rebuild of the same
# layout gives the same sums.
view-checksums:
	@test -n "$$(ls $(HANDOFF_VIEWS))" || { echo "$(HANDOFF_VIEWS) is empty"; exit 1; }
	{ echo "# SHA-256 of the hand-off views of run $(RUN_NAME), written by make view-checksums"; \
	  cd $(HANDOFF_VIEWS) && sha256sum -- *; } > $(HANDOFF_REPORTS)/view_checksums.txt
	cat $(HANDOFF_REPORTS)/view_checksums.txt

view-table:
	python3 scripts/view_table.py --sdc constraints/ceq_func.sdc \
	  --lib slow=$(HANDOFF_VIEWS)/$(TOP)_slow.lib --lib fast=$(HANDOFF_VIEWS)/$(TOP)_fast.lib --output $(HANDOFF_REPORTS)/view_table.rst
