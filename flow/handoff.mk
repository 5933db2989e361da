# Hand-off views and the whole sign-off of both levels, included by the top Makefile

HANDOFF_DIR := build/handoff
SIGNOFF_RUNS := build/signoff
# The block's run at about 100,000 cells fits in memory with four jobs.
SIGNOFF_JOBS ?= 4

.PHONY: handoff handoff-views signoff signoff-slice signoff-top signoff-scripts check-scan-final

# views
# The flat netlist puts the slice's cells in place of the four slice instances. Kit cells and
# macros stay instances of their own names.
handoff: gds-top final-slice
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/logs
	cp $(TOP_BUILD)/final/wivenhoe_rtr.gds $(HANDOFF_DIR)/
	cp $(SLICE_BUILD)/abstract/rtr_slice.lef $(SLICE_BUILD)/abstract/rtr_slice_*.lib $(HANDOFF_DIR)/
	cp macros/thermal_sensor.lef macros/thermal_sensor_*.lib $(HANDOFF_DIR)/
	cp doc/budgets.rst $(HANDOFF_DIR)/
	yosys -q -l $(HANDOFF_DIR)/logs/flatten.log -p "read_verilog $(SLICE_BUILD)/final/rtr_slice.v $(TOP_BUILD)/final/wivenhoe_rtr.v; \
	  hierarchy -top wivenhoe_rtr; flatten; write_verilog -noattr $(HANDOFF_DIR)/wivenhoe_rtr_flat.v"
	$(MAKE) handoff-views

# constraints of both modes and the parasitics, one session for each level and mode
HANDOFF_SDCS := $(foreach level,rtr_slice wivenhoe_rtr,$(foreach mode,func shift,$(HANDOFF_DIR)/$(level)_$(mode).sdc))
handoff_mode = $(lastword $(subst _, ,$(1)))
handoff_level = $(patsubst %_$(call handoff_mode,$(1)),%,$(1))

handoff-views: $(HANDOFF_SDCS)
	ls -l $(HANDOFF_DIR)

$(HANDOFF_SDCS): $(HANDOFF_DIR)/%.sdc:
	$(call run_layout,flow/handoff.tcl,$@,HANDOFF_LEVEL=$(call handoff_level,$*) HANDOFF_DIR=$(HANDOFF_DIR) SIGNOFF_MODE=$(call handoff_mode,$*))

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
