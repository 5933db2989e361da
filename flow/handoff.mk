# Hand-off views and the whole sign-off of both levels, included by the top Makefile

HANDOFF_DIR := build/handoff
SIGNOFF_RUNS := build/signoff
# The block's run at about 100,000 cells fits in memory with four jobs.
SIGNOFF_JOBS ?= 4

.PHONY: handoff handoff-views signoff signoff-slice signoff-top signoff-scripts check-scan-final
.PHONY: abstract-top spef-slice spef-top pin-tables check-handoff check-handoff-cases
.PHONY: check-block-model check-block-model-case

# parasitics of each level, for the hand-off and the block's timing models
SLICE_SPEF := $(SLICE_BUILD)/final/rtr_slice.spef
TOP_SPEF := $(TOP_BUILD)/final/wivenhoe_rtr.spef
spef-slice: $(SLICE_SPEF)
spef-top: $(TOP_SPEF)

$(SLICE_SPEF): $(call stamp,$(SLICE_BUILD)/6_1_eco.odb flow/spef.tcl)
	$(call run_layout,flow/spef.tcl,$@,LAYOUT_DESIGN=rtr_slice)

$(TOP_SPEF): $(call stamp,$(TOP_BUILD)/6_1_eco.odb flow/spef.tcl)
	$(call run_layout,flow/spef.tcl,$@,LAYOUT_DESIGN=wivenhoe_rtr)

# block abstract
# The LEF comes from the routed database. Each timing model is written in a session of its own
# from both levels' routed netlists and parasitics, timed flat.
TOP_ABSTRACT := $(TOP_BUILD)/abstract
TOP_MODELS := $(foreach view,ss tt ff,$(TOP_ABSTRACT)/wivenhoe_rtr_$(view).lib)
abstract-top: $(TOP_ABSTRACT)/wivenhoe_rtr.lef $(TOP_MODELS)

$(TOP_ABSTRACT)/wivenhoe_rtr.lef: $(call stamp,$(TOP_BUILD)/6_1_eco.odb flow/top/abstract.tcl)
	$(call run_layout,flow/top/abstract.tcl,$@)
	grep '^abstract:' $(@D)/logs/wivenhoe_rtr.log

$(TOP_MODELS): $(TOP_ABSTRACT)/wivenhoe_rtr_%.lib: $(call stamp,$(TOP_BUILD)/6_1_eco.odb $(SLICE_BUILD)/6_1_eco.odb \
    flow/top/model.tcl constraints/wivenhoe_rtr.sdc) $(SLICE_SPEF) $(TOP_SPEF)
	$(call run_layout,flow/top/model.tcl,$@,FLOW_CORNER=$(shell echo $* | tr a-z A-Z))

# views
# The flat netlist puts the slice's cells in place of the four slice instances. Kit cells and
# macros stay instances of their own names.
HANDOFF_VIEWS := wivenhoe_rtr.gds wivenhoe_rtr.v wivenhoe_rtr_flat.v rtr_slice.v \
  wivenhoe_rtr.lef $(foreach view,ss tt ff,wivenhoe_rtr_$(view).lib) \
  rtr_slice.lef $(foreach view,ss tt ff,rtr_slice_$(view).lib) \
  thermal_sensor.lef $(foreach view,ss tt ff,thermal_sensor_$(view).lib) \
  wivenhoe_rtr.spef rtr_slice.spef budgets.rst integration.rst integration_pins.rst
MODEL_SDCS := $(foreach level,rtr_slice wivenhoe_rtr,$(foreach view,ss tt ff,build/$(level)/abstract/$(level)_$(view).sdc))

handoff: gds-top final-slice abstract-top $(SLICE_SPEF) $(TOP_SPEF)
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/logs
	cp $(TOP_BUILD)/final/wivenhoe_rtr.gds $(TOP_BUILD)/final/wivenhoe_rtr.v $(SLICE_BUILD)/final/rtr_slice.v $(HANDOFF_DIR)/
	cp $(TOP_ABSTRACT)/wivenhoe_rtr.lef $(TOP_MODELS) $(HANDOFF_DIR)/
	cp $(SLICE_BUILD)/abstract/rtr_slice.lef $(SLICE_BUILD)/abstract/rtr_slice_*.lib $(HANDOFF_DIR)/
	cp macros/thermal_sensor.lef macros/thermal_sensor_*.lib $(HANDOFF_DIR)/
	cp $(SLICE_SPEF) $(TOP_SPEF) $(HANDOFF_DIR)/
	cp doc/budgets.rst doc/integration.rst $(HANDOFF_DIR)/
	yosys -q -l $(HANDOFF_DIR)/logs/flatten.log -p "read_verilog $(SLICE_BUILD)/final/rtr_slice.v $(TOP_BUILD)/final/wivenhoe_rtr.v; \
	  hierarchy -top wivenhoe_rtr; flatten; write_verilog -noattr $(HANDOFF_DIR)/wivenhoe_rtr_flat.v"
	$(MAKE) handoff-views
	$(call pin_tables,$(HANDOFF_DIR)/integration_pins.rst)
	$(MAKE) check-handoff

# pin tables of the integration notes, from the views of both levels
# $(call pin_tables,file)
PIN_TABLE_SOURCE ?= views of commit $(shell git describe --always --dirty 2>/dev/null || echo unknown)
define pin_tables
	scripts/pin_table --block-lef $(TOP_ABSTRACT)/wivenhoe_rtr.lef --block-sdc $(HANDOFF_DIR)/wivenhoe_rtr_func.sdc \
	  --slice-lef $(SLICE_BUILD)/abstract/rtr_slice.lef --slice-sdc $(HANDOFF_DIR)/rtr_slice_func.sdc \
	  --source "$(PIN_TABLE_SOURCE)" > $(1).new
	mv $(1).new $(1)
endef

pin-tables: $(HANDOFF_DIR)/wivenhoe_rtr_func.sdc $(HANDOFF_DIR)/rtr_slice_func.sdc $(TOP_ABSTRACT)/wivenhoe_rtr.lef abstract-slice
	$(call pin_tables,doc/integration_pins.rst)

# constraints of both modes, one session for each level and mode
HANDOFF_SDCS := $(foreach level,rtr_slice wivenhoe_rtr,$(foreach mode,func shift,$(HANDOFF_DIR)/$(level)_$(mode).sdc))
handoff_mode = $(lastword $(subst _, ,$(1)))
handoff_level = $(patsubst %_$(call handoff_mode,$(1)),%,$(1))

handoff-views: $(HANDOFF_SDCS)
	ls -l $(HANDOFF_DIR)

$(HANDOFF_SDCS): $(HANDOFF_DIR)/%.sdc:
	$(call run_layout,flow/handoff.tcl,$@,HANDOFF_LEVEL=$(call handoff_level,$*) HANDOFF_DIR=$(HANDOFF_DIR) SIGNOFF_MODE=$(call handoff_mode,$*))

# The folder must hold every view, SDC that names no file and sources nothing, models of three
# corners in order and written without a driver, and a GDS with the slices merged.
check-handoff:
	scripts/check_handoff --folder $(HANDOFF_DIR) --views $(HANDOFF_VIEWS) $(notdir $(HANDOFF_SDCS)) --model-sdc $(MODEL_SDCS)

# Each bad case is a copy of the folder with one fault, which the check must name.
HANDOFF_CASES := $(CASE_BUILD)/handoff

define handoff_case
	rm -rf $(HANDOFF_CASES)/$(1)
	mkdir -p $(HANDOFF_CASES)/$(1)
	cp -s $(abspath $(wildcard $(HANDOFF_DIR)/*.*)) $(HANDOFF_CASES)/$(1)/
endef

check-handoff-cases:
	$(call handoff_case,sourced)
	rm $(HANDOFF_CASES)/sourced/wivenhoe_rtr_func.sdc
	{ echo 'source /opt/signoff/sdc.tcl'; cat $(HANDOFF_DIR)/wivenhoe_rtr_func.sdc; } > $(HANDOFF_CASES)/sourced/wivenhoe_rtr_func.sdc
	$(call must_fail,handoff_sourced,scripts/check_handoff --folder $(HANDOFF_CASES)/sourced --views $(HANDOFF_VIEWS) \
	  $(notdir $(HANDOFF_SDCS)) --model-sdc $(MODEL_SDCS),FAIL wivenhoe_rtr_func.sdc line 1: sources a file)
	$(call handoff_case,slow_fast)
	rm $(HANDOFF_CASES)/slow_fast/wivenhoe_rtr_ff.lib
	cp $(HANDOFF_DIR)/wivenhoe_rtr_ss.lib $(HANDOFF_CASES)/slow_fast/wivenhoe_rtr_ff.lib
	$(call must_fail,handoff_slow_fast,scripts/check_handoff --folder $(HANDOFF_CASES)/slow_fast --views $(HANDOFF_VIEWS) \
	  $(notdir $(HANDOFF_SDCS)) --model-sdc $(MODEL_SDCS),FAIL wivenhoe_rtr: FF is not faster than SS)
	$(call must_fail,handoff_driver,scripts/check_handoff --folder $(HANDOFF_DIR) --views $(HANDOFF_VIEWS) \
	  $(notdir $(HANDOFF_SDCS)) --model-sdc $(MODEL_SDCS) $(HANDOFF_DIR)/wivenhoe_rtr_func.sdc,FAIL wivenhoe_rtr_func.sdc sets a driving cell)

# block model against flat timing
# Every port is timed in the flat routed block and through the model of the same corner, under two
# boundaries: ideal inputs with 10 fF loads, and 25 ps input slews with 4 fF loads, which lie between
# the model's table points. The typical session only measures the clock's insertion delay.
MODEL_CHECK_BUILD := build/model_check
MODEL_CHECK_SESSIONS := $(foreach corner,SS FF,$(foreach side,flat model,$(foreach boundary,ideal driven,$(side)-$(corner)-$(boundary)))) flat-TT-ideal
MODEL_CHECK_TABLES := $(MODEL_CHECK_SESSIONS:%=$(MODEL_CHECK_BUILD)/%/ports.tsv)
model_check_boundary = $(if $(filter ideal,$(1)),0 10,25 4)

$(MODEL_CHECK_TABLES): $(MODEL_CHECK_BUILD)/%/ports.tsv: flow/top/model_check.tcl flow/top/model_check.sdc \
    $(TOP_MODELS) $(TOP_ABSTRACT)/wivenhoe_rtr.lef $(SLICE_SPEF) $(TOP_SPEF)
	$(call run_layout,flow/top/model_check.tcl,$@,MODEL_CHECK_SIDE=$(word 1,$(subst -, ,$*)) FLOW_CORNER=$(word 2,$(subst -, ,$*)) \
	  MODEL_CHECK_BOUNDARY="$(call model_check_boundary,$(word 3,$(subst -, ,$*)))" MODEL_CHECK_OUT=$(@D))

check-block-model: $(MODEL_CHECK_TABLES)
	scripts/model_check $(MODEL_CHECK_BUILD)

# The fast model read in the slow session must fail.
check-block-model-case: $(MODEL_CHECK_TABLES)
	rm -rf $(CASE_BUILD)/model_check
	mkdir -p $(CASE_BUILD)/model_check
	cp -rs $(abspath $(MODEL_CHECK_BUILD))/* $(CASE_BUILD)/model_check/
	rm -rf $(CASE_BUILD)/model_check/model-SS-ideal
	$(call run_layout,flow/top/model_check.tcl,$(CASE_BUILD)/model_check/model-SS-ideal/ports.tsv,MODEL_CHECK_SIDE=model FLOW_CORNER=SS \
	  MODEL_CHECK_BOUNDARY="0 10" MODEL_CHECK_LIBERTY=$(TOP_ABSTRACT)/wivenhoe_rtr_ff.lib MODEL_CHECK_OUT=$(CASE_BUILD)/model_check/model-SS-ideal)
	$(call must_fail,model_check,scripts/model_check $(CASE_BUILD)/model_check,FAIL SS setup ideal:)

# whole sign-off
# Both levels are built to GDS, then each gets its whole sign-off run and the project's own checks
# run across them. Every part runs even after another fails, and the target fails if any did.
signoff: final-slice gds-top
	status=0; \
	$(MAKE) signoff-slice || status=1; \
	$(MAKE) signoff-top || status=1; \
	$(MAKE) signoff-scripts || status=1; \
	exit $$status

signoff-slice:
	signoff run signoff/rtr_slice.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_RUNS)/rtr_slice

signoff-top:
	signoff run signoff/wivenhoe_rtr.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_RUNS)/wivenhoe_rtr

signoff-scripts:
	status=0; \
	for target in own-checks check-four-state check-scan-final; do \
	  $(MAKE) $$target || { echo "$$target failed"; status=1; }; \
	done; \
	exit $$status

# The chains are flushed again through the routed netlists of both levels.
check-scan-final: final-slice eco-top
	scripts/scan_flush $(SLICE_BUILD)/final/rtr_slice.v
	scripts/scan_flush $(TOP_BUILD)/final/wivenhoe_rtr.v $(SLICE_BUILD)/final/rtr_slice.v

