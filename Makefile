# Wivenhoe-RTR build

include tools/tools.mk

# Content stamps: a stage is redone when the content of an input changes, not its date.
STAMP_DIR := build/stamps
stamp = $(patsubst %,$(STAMP_DIR)/%.sum,$(1))

.PHONY: FORCE
$(STAMP_DIR)/%.sum: % FORCE
	@mkdir -p $(dir $@)
	@sum=$$(sha256sum $< | cut -d' ' -f1); [ -f $@ ] && [ "$$(cat $@)" = "$$sum" ] || echo $$sum > $@

KIT := $(FLOW_HOME)/platforms/asap7

.PHONY: synth-slice synth-top

# synthesis
# The slice is built as its own top. The block takes it as a black box with the ports of its RTL,
# so the block's synthesis never waits for the slice's layout.
SLICE_DESIGN := designs/rtr_slice.json
TOP_DESIGN := design.json
SLICE_MACRO_LIBS := $(KIT)/lib/NLDM/fakeram_256x64.lib $(KIT)/lib/NLDM/fakeram7_256x32.lib
TOP_MACRO_LIBS = $(KIT)/lib/NLDM/fakeregfile_128x64.lib macros/thermal_sensor_ss.lib

synth-slice: build/rtr_slice/synth/synth.v

synth-top: build/wivenhoe_rtr/synth/synth.v

build/rtr_slice/synth/synth.v: $(call stamp,$(SLICE_DESIGN) $(call design_sources,$(SLICE_DESIGN)) $(SYNTH_SCRIPT))
	$(call synthesize,$(SLICE_DESIGN),rtr_slice,,$(SLICE_MACRO_LIBS))

build/wivenhoe_rtr/synth/synth.v: $(call stamp,$(TOP_DESIGN) $(call design_sources,$(TOP_DESIGN)) $(SYNTH_SCRIPT) $(TOP_MACRO_LIBS))
	$(call synthesize,$(TOP_DESIGN),wivenhoe_rtr,rtr_slice,$(TOP_MACRO_LIBS))

# layout
include flow/flow.mk
include flow/check.mk
include flow/own_checks.mk
include flow/handoff.mk

# equivalence of the netlists with the RTL
include tools/eqcheck.mk

# scan flush and four-state reset check
include tools/dft.mk

.PHONY: check check-four-state check-four-state-cases check-scan-slice check-scan-cases netlist-slice-placed

SLICE_PLACED_NETLIST := build/equiv/rtr_slice/4_place.v

check:
	scripts/run_checks

check-four-state:
	scripts/four_state

# Each patch drops a reset that the check must miss.
check-four-state-cases:
	for patch in tests/cases/four_state_*.patch; do \
	  if scripts/four_state --patch $$patch; then echo "$$patch was not caught"; exit 1; fi; \
	done

check-scan-slice: $(SLICE_PLACED_NETLIST)
	scripts/scan_flush $(SLICE_PLACED_NETLIST)

# One chain cut, and one flop that never shifts: the flush must reject both.
check-scan-cases: $(SLICE_PLACED_NETLIST)
	mkdir -p build/checks/scan_cases
	for pin in SI SE; do \
	  python3 tests/cases/scan_break.py $$pin $(SLICE_PLACED_NETLIST) build/checks/scan_cases/broken_$$pin.v || exit 1; \
	  if scripts/scan_flush build/checks/scan_cases/broken_$$pin.v; then echo "a broken $$pin was not caught"; exit 1; fi; \
	done

# protocol models, run outside the landing checks
include formal/model.mk
