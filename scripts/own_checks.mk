# Own checks, for what signoff does not measure

# Inputs
# The checks read the hand-off layout. OWN_DB=$(BUILD)/4_dpl.odb runs them
# on the placed database, with placement parasitics and ideal clocks.
OWN_DB ?= $(HANDOFF)/6_final.odb
OWN_GDS ?= $(HANDOFF)/6_fill.gds
OWN_KEEPOUT ?= $(HANDOFF)/6_fill_keepout.txt
OWN_DESIGN ?= $(ECO_BUILD)/design.json
OWN_AXI_SLAVE ?= $(ECO_BUILD)/rtl/ceq_axi_slave.sv
OWN_CLONES ?= $(REPORT_DIR)/clones.txt
OWN_SPEF ?= $(HANDOFF_SIGNOFF)/parasitics/slow_1p08V_125C.spef
OWN_SDC ?= constraints/ceq_func.sdc
OWN_WORK ?= build/checks
OWN_THREADS ?= 4
OWN_IR ?= $(HANDOFF_SIGNOFF)/ir
OWN_IR_DB ?= $(HANDOFF_SIGNOFF)/layout/final.odb
OWN_SIGNOFF_REPORT ?= $(HANDOFF_SIGNOFF)/report.json
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

OWN_SPEF_LATE ?=
OWN_SPEF_EARLY ?=
OWN_SESSION = CHECK_DB=$(1) CHECK_WORK=$(OWN_WORK)/$(2) CHECK_SDC=$(OWN_SDC) CHECK_SPEF=$(OWN_SPEF) \
  CHECK_SPEF_LATE=$(OWN_SPEF_LATE) CHECK_SPEF_EARLY=$(OWN_SPEF_EARLY) CHECK_CLONES=$(OWN_CLONES) CHECK_THREADS=$(OWN_THREADS)

# One command for each check, with its database or input as the argument
own_scan_shift = python3 scripts/check_scan_shift.py --db $(1) --work $(OWN_WORK)/scan_shift$(2) --chains $(or $(3),$(OWN_SCAN_CHAINS)) $(4)
own_fourstate = python3 scripts/check_fourstate.py --design $(OWN_DESIGN) --work $(OWN_WORK)/fourstate$(2) $(1)
own_reads = python3 scripts/check_reads.py --work $(OWN_WORK)/reads$(2) $(1)
own_latency = $(call OWN_SESSION,$(1),latency$(2)) openroad -no_splash -exit scripts/check_latency.tcl
own_loads = $(call OWN_SESSION,$(1),loads$(2)) $(3) openroad -no_splash -exit scripts/check_loads.tcl
own_clocks = $(call OWN_SESSION,$(1),clocks$(2)) openroad -no_splash -exit scripts/check_clocks.tcl
own_topmetal2 = $(KLAYOUT_PYTHON) scripts/check_topmetal2.py --gds $(1)
own_fill = $(KLAYOUT_PYTHON) scripts/check_fill.py --gds $(1) --keepout $(OWN_KEEPOUT) --clock-halo $(FILL_CLOCK_HALO) --critical-halo $(FILL_CRITICAL_HALO) \
  --read-halo $(FILL_READ_HALO) --cross-halo $(FILL_CROSS_HALO) --edge $(FILL_EDGE)
own_current = CURRENT_DIR=$(1) CURRENT_DB=$(OWN_IR_DB) CURRENT_SIGNOFF_REPORT=$(OWN_SIGNOFF_REPORT) CURRENT_LEF=$(TECH_LEF) CURRENT_SOURCES=$(or $(3),signoff/ceq_common.toml) \
  CURRENT_REPORT=$(2) openroad -no_splash -python -exit scripts/check_current_density.py
own_si = python3 scripts/si_table.py --nominal $(or $(2),$(SI_BOUND_DIR)/nominal.figures) --bound $(SI_BOUND_DIR)/bound.figures \
  --bound-fill $(or $(3),$(SI_BOUND_DIR)/bound_fill.figures) --signoff $(FILL_SIGNOFF) --run $(RUN_NAME) | tee $(1)
own_views = CHECK_WORK=$(OWN_WORK)/views$(2) CHECK_THREADS=$(OWN_THREADS) VIEW_DIR=$(1) VIEW_TABLE=$(HANDOFF_REPORTS)/view_timing.txt $(3) \
  openroad -no_splash -exit scripts/check_views.tcl

# The views check reads only the hand-off views, and writes its slack table
# to $(HANDOFF_REPORTS)/view_timing.txt.
OWN_VIEWS ?= $(HANDOFF_VIEWS)
OWN_SCAN_CHAINS ?= $(OWN_VIEWS)/$(TOP)_scan_chains.txt

OWN_CHECKS := scan_shift fourstate reads latency loads clocks topmetal2 fill current views si

.PHONY: own-checks own-checks-bad check-views check-reads

# Every check runs, and the target fails if any of them does
own-checks:
	@mkdir -p $(OWN_WORK)
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  case $$check in \
	    scan_shift) command='$(call own_scan_shift,$(OWN_DB))' ;; \
	    fourstate) command='$(call own_fourstate,)' ;; \
	    reads) command='$(call own_reads,)' ;; \
	    latency) command='$(call own_latency,$(OWN_DB))' ;; \
	    loads) command='$(call own_loads,$(OWN_DB))' ;; \
	    clocks) command='$(call own_clocks,$(OWN_DB))' ;; \
	    topmetal2) command='$(call own_topmetal2,$(OWN_GDS))' ;; \
	    fill) command='$(call own_fill,$(OWN_GDS))' ;; \
	    current) command='$(call own_current,$(OWN_IR),$(HANDOFF_REPORTS)/current_density.txt)' ;; \
	    views) command='$(call own_views,$(OWN_VIEWS))' ;; \
	    si) command='$(call own_si,$(HANDOFF_REPORTS)/si_bound.txt)' ;; \
	  esac; \
	  echo "== $$check"; \
	  ok=1; \
	  eval "$$command" 2>&1 | grep -v '^\[INFO' | tee $(OWN_WORK)/$$check.txt || ok=0; \
	  tail -1 $(OWN_WORK)/$$check.txt | grep -q ' passed, 0 failed$$' || ok=0; \
	  [ $$ok = 1 ] || failed="$$failed $$check"; \
	done; \
	echo "== summary"; \
	for check in $(OWN_CHECKS); do printf '%-10s %s\n' $$check "$$(tail -1 $(OWN_WORK)/$$check.txt)"; done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi

check-views:
	$(call own_views,$(OWN_VIEWS))

# Reads only the RTL, so CI runs it too
check-reads:
	$(call own_reads,)

# Each check must fail on its bad input, on the item that the input spoils.
# The load check has bad inputs for a pass-pipeline and an estimate-builder
# datapath register, for its clone comparison, for the plan's register-class
# table and for the flow's table of classes, and the
# views check one for each way an SDC can fail to stand alone and one for
# each figure of the LEF abstract, the fill check one GDS with a filler
# shape on a clock wire and one inside a cell, and the fill bound's table
# figures with a func setup slack 0.05 ns short of its target (it runs
# after make fill-bound), and the current density check a current file with one
# Metal1 rail resistor over its limit and feed points with one left out,
# and the crosstalk bound's table a func hold at the fast corner 0.05 ns
# short of its target (both run after make signoff).
# The scan shift check has a second bad input, a chain description with two
# flops in each other's places, and the clock check a second one, the
# clk_core port's net off the clock rule. The memory test's cell count has
# a synthesis statistic with its controller ten times its size.
# This target passes only when all twenty-six are caught.
OWN_BAD := $(OWN_WORK)/bad
# A spoiled func SDC needs only one corner, a spoiled LEF none, and their
# tables stay out of the reports
OWN_VIEWS_BAD = CHECK_MODES=func CHECK_CORNERS=slow VIEW_TABLE=$(OWN_BAD)/view_timing.txt
OWN_LEF_BAD = CHECK_MODES= CHECK_CORNERS= VIEW_TABLE=$(OWN_BAD)/view_timing_lef.txt
own-checks-bad:
	@mkdir -p $(OWN_BAD)
	STAGE_INPUT=$(OWN_DB) STAGE_OUTPUT=$(OWN_BAD)/scan.odb openroad -no_splash -exit tests/cases/bad_scan/edit.tcl > $(OWN_BAD)/scan_edit.log
	python3 tests/cases/bad_scan_chains/edit.py $(OWN_SCAN_CHAINS) $(OWN_BAD)/scan_chains_description.txt
	python3 tests/cases/bad_fourstate/edit.py $(OWN_BAD)/ceq_axi_slave.sv $(OWN_AXI_SLAVE)
	python3 tests/cases/bad_reads/edit.py $(OWN_BAD)/ceq_delay_buffer.sv
	STAGE_INPUT=$(OWN_DB) STAGE_OUTPUT=$(OWN_BAD)/latency.odb openroad -no_splash -exit tests/cases/bad_latency/edit.tcl > $(OWN_BAD)/latency_edit.log
	STAGE_INPUT=$(OWN_DB) STAGE_OUTPUT=$(OWN_BAD)/loads.odb openroad -no_splash -exit tests/cases/bad_loads/edit.tcl > $(OWN_BAD)/loads_edit.log
	FOLD_CLONE="u_estimate_builder.difference_i*16*_clone1" STAGE_INPUT=$(OWN_DB) STAGE_OUTPUT=$(OWN_BAD)/loads_builder.odb openroad -no_splash -exit tests/cases/bad_loads/edit.tcl > $(OWN_BAD)/loads_builder_edit.log
	python3 tests/cases/bad_plan/edit.py $(OWN_BAD)/plan.rst
	python3 tests/cases/bad_classes/edit.py $(OWN_BAD)/register_groups.tcl
	STAGE_INPUT=$(OWN_DB) STAGE_OUTPUT=$(OWN_BAD)/clone.odb openroad -no_splash -exit tests/cases/bad_clone/edit.tcl > $(OWN_BAD)/clone_edit.log
	STAGE_INPUT=$(OWN_DB) STAGE_OUTPUT=$(OWN_BAD)/clocks.odb openroad -no_splash -exit tests/cases/bad_clocks/edit.tcl > $(OWN_BAD)/clocks_edit.log
	STAGE_INPUT=$(OWN_DB) STAGE_OUTPUT=$(OWN_BAD)/clock_rule.odb openroad -no_splash -exit tests/cases/bad_clock_rule/edit.tcl > $(OWN_BAD)/clock_rule_edit.log
	$(KLAYOUT_PYTHON) tests/cases/bad_topmetal2/make_gds.py $(OWN_BAD)/topmetal2.gds
	$(KLAYOUT_PYTHON) tests/cases/bad_fill/make_gds.py $(OWN_GDS) $(OWN_KEEPOUT) $(OWN_BAD)/fill.gds
	python3 tests/cases/bad_fill_bound/edit.py $(FILL_BOUND_DIR)/base.figures $(FILL_BOUND_DIR)/fill.figures $(FILL_SIGNOFF) $(OWN_BAD)/fill_bound.figures
	python3 tests/cases/bad_current_density/edit.py $(OWN_IR) signoff/ceq_common.toml $(OWN_BAD)/current
	python3 tests/cases/bad_test_cells/edit.py $(REPORT_DIR)/test_cells_stat.json $(OWN_BAD)/test_cells_stat.json
	python3 tests/cases/bad_si_bound/edit.py $(SI_BOUND_DIR)/nominal.figures $(SI_BOUND_DIR)/bound_fill.figures $(FILL_SIGNOFF) $(OWN_BAD)/si_bound.figures
	for fault in source port unconstrained antenna clock obstruction; do \
	  python3 tests/cases/bad_views/edit.py $$fault $(OWN_VIEWS) $(OWN_BAD)/views_$$fault; \
	done
	@missed=""; \
	expect() { \
	  if eval "$$2" > $(OWN_BAD)/$$1.txt 2>&1; then missed="$$missed $$1(passed)"; \
	  elif ! grep -qF "$$3" $(OWN_BAD)/$$1.txt; then missed="$$missed $$1(no '$$3')"; \
	  else echo "$$1 failed on its bad input as it should: $$(grep -F "$$3" $(OWN_BAD)/$$1.txt | head -1)"; fi; \
	}; \
	expect scan_shift '$(call own_scan_shift,$(OWN_BAD)/scan.odb,_bad)' 'FAIL chain 3:'; \
	expect scan_chains '$(call own_scan_shift,$(OWN_DB),_chains_bad,$(OWN_BAD)/scan_chains_description.txt,--no-simulation)' 'FAIL chain 3 description:'; \
	expect fourstate '$(call own_fourstate,--replace $(OWN_AXI_SLAVE)=$(OWN_BAD)/ceq_axi_slave.sv,_bad)' 'FAIL s_axi_bvalid:'; \
	expect reads '$(call own_reads,--replace rtl/ceq_delay_buffer.sv=$(OWN_BAD)/ceq_delay_buffer.sv,_bad)' 'delay buffer 0 reads word'; \
	expect latency '$(call own_latency,$(OWN_BAD)/latency.odb,_bad)' 'FAIL delay_buffer_latency:'; \
	expect loads '$(call own_loads,$(OWN_BAD)/loads.odb,_bad)' 'FAIL datapath_loads:'; \
	expect loads_builder '$(call own_loads,$(OWN_BAD)/loads_builder.odb,_builder_bad)' 'FAIL datapath_loads: u_estimate_builder.difference_i'; \
	expect plan '$(call own_loads,$(OWN_DB),_plan_bad,CHECK_PLAN=$(OWN_BAD)/plan.rst)' 'FAIL plan_table: 16 units in $(OWN_BAD)/plan.rst, differing: u_estimate_builder datapath: flow only {difference_i}'; \
	expect classes '$(call own_loads,$(OWN_DB),_classes_bad,CHECK_GROUPS=$(OWN_BAD)/register_groups.tcl)' 'FAIL register_classes:'; \
	expect clone '$(call own_loads,$(OWN_BAD)/clone.odb,_clone_bad)' 'FAIL clone_row:'; \
	expect clocks '$(call own_clocks,$(OWN_BAD)/clocks.odb,_bad)' 'FAIL sram_clock: u_history.bank\[0\]'; \
	expect clock_rule '$(call own_clocks,$(OWN_BAD)/clock_rule.odb,_rule_bad)' 'FAIL clock_rule: 1 clock nets'; \
	expect topmetal2 '$(call own_topmetal2,$(OWN_BAD)/topmetal2.gds)' 'FAIL TopMetal2:'; \
	expect fill_keepout '$(call own_fill,$(OWN_BAD)/fill.gds)' 'FAIL keepout: Metal3'; \
	expect fill_activ '$(call own_fill,$(OWN_BAD)/fill.gds)' 'FAIL activ: 1 of'; \
	expect current '$(call own_current,$(OWN_BAD)/current/ir,$(OWN_BAD)/current_density.txt)' 'FAIL VDD density:'; \
	expect current_feed '$(call own_current,$(OWN_IR),$(OWN_BAD)/current_feed.txt,$(OWN_BAD)/current/sources.toml)' 'FAIL VDD feed points:'; \
	expect si '$(call own_si,$(OWN_BAD)/si_bound.txt,,$(OWN_BAD)/si_bound.figures)' 'FAIL fast func hold_ns:'; \
	expect test_cells 'python3 scripts/test_cells.py $(OWN_BAD)/test_cells_stat.json $(OWN_BAD)/test_cells.txt $(TEST_CELL_BUDGET) $(TEST_AREA_BUDGET)' 'FAIL test_cells'; \
	expect fill_bound 'python3 scripts/fill_table.py --base $(FILL_BOUND_DIR)/base.figures --fill $(OWN_BAD)/fill_bound.figures \
	  --signoff $(FILL_SIGNOFF) --run bad' '>= 0.8: FAIL'; \
	expect views_source '$(call own_views,$(OWN_BAD)/views_source,_bad_source,$(OWN_VIEWS_BAD))' 'FAIL func/slow/sdc_alone:'; \
	expect views_port '$(call own_views,$(OWN_BAD)/views_port,_bad_port,$(OWN_VIEWS_BAD))' 'FAIL func/slow/sdc_read:'; \
	expect views_unconstrained '$(call own_views,$(OWN_BAD)/views_unconstrained,_bad_unconstrained,$(OWN_VIEWS_BAD))' 'FAIL func/slow/constrained:'; \
	expect views_antenna '$(call own_views,$(OWN_BAD)/views_antenna,_bad_antenna,$(OWN_LEF_BAD))' 'FAIL lef_antenna: missing figures: in_valid has no gate area'; \
	expect views_clock '$(call own_views,$(OWN_BAD)/views_clock,_bad_clock,$(OWN_LEF_BAD))' 'FAIL lef_clock:'; \
	expect views_obstruction '$(call own_views,$(OWN_BAD)/views_obstruction,_bad_obstruction,$(OWN_LEF_BAD))' 'FAIL lef_obstruction:'; \
	if [ -n "$$missed" ]; then echo "bad inputs not caught:$$missed"; exit 1; fi; \
	echo "every own check failed on its bad input"
