# Equivalence of the netlists with the RTL by eqcheck, included by the top Makefile after tools/tools.mk

EQCHECK ?= eqcheck
EQUIV_THREADS ?= 4
EQUIV_WALL_S ?= 300
EQUIV_BUILD := build/equiv

ifndef run_layout
include $(dir $(lastword $(MAKEFILE_LIST)))pnr.mk
endif

.PHONY: equiv-slice equiv-slice-synth equiv-slice-case equiv-top

# libraries
# The netlists hold cells of all three thresholds at the slow corner. The SRAMs have no function
# in their Liberty, so they are compared at their pins as boxes.
EQUIV_KIT := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_CELL_GROUPS = AO_$(1)_SS_nldm_211120.lib.gz INVBUF_$(1)_SS_nldm_220122.lib.gz OA_$(1)_SS_nldm_211120.lib.gz \
                    SIMPLE_$(1)_SS_nldm_211120.lib.gz SEQ_$(1)_SS_nldm_220123.lib
EQUIV_CELL_LIBS := $(foreach vt,RVT LVT SLVT,$(addprefix $(EQUIV_KIT)/asap7sc7p5t_,$(call EQUIV_CELL_GROUPS,$(vt))))
EQUIV_SLICE_LIBS := $(EQUIV_CELL_LIBS) $(EQUIV_KIT)/fakeram_256x64.lib $(EQUIV_KIT)/fakeram7_256x32.lib
EQUIV_TOP_LIBS := $(EQUIV_CELL_LIBS) $(EQUIV_KIT)/fakeram_256x64.lib $(EQUIV_KIT)/fakeram7_256x32.lib \
                  $(EQUIV_KIT)/fakeregfile_128x64.lib macros/thermal_sensor_ss.lib

# scan
# Scan is compared in functional mode. The RTL ties the scan outputs low and the layout drives
# them from the chains, so they leave both designs.
EQUIV_SCAN_HOLD := scan_en: 0
EQUIV_SCAN_OUTPUTS := scan_out

# Input clocks of a design JSON
equiv_clocks = $(shell python3 -c 'import json, sys; print(" ".join(clock["port"] for clock in json.load(open(sys.argv[1])).get("clocks", [])))' $(1))

# $(call prove_equal,design JSON,netlist,work folder,synthesis stages,black boxes,libraries,expected exit)
# eqcheck refuses a path through a symbolic link and inputs in its own folder, so it runs in the
# real work folder and reads everything from in/ below it. Only the expected exit passes (0 unless
# given), so 2 (no answer) and a time-out fail.
define prove_equal
	rm -rf $(3)
	mkdir -p $(3)/in
	gatesyn ref --top $(call design_json,$(1),top) $(addprefix --lib ,$(6)) \
	  $(addprefix -I ,$(call design_json,$(1),inc)) $(addprefix -D ,$(call design_json,$(1),defines)) \
	  $(addprefix --blackbox ,$(5)) --remove-port $(EQUIV_SCAN_OUTPUTS) \
	  --findings $(3)/in/ref.findings -o $(3)/in/ref.v $(call design_json,$(1),files) \
	  > $(3)/ref.log 2>&1 || { tail -n 30 $(3)/ref.log; exit 1; }
	python3 scripts/equivalence/drop_outputs.py $(2) $(3)/in/net.v $(EQUIV_SCAN_OUTPUTS) > /dev/null
	cp -r $(4) $(3)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(call design_json,$(1),top)'"; \
	  echo "verilog_design2_top: '$(call design_json,$(1),top)'"; \
	  echo "liberty_files:"; \
	  printf "  - '%s'\n" $(abspath $(6)); \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock:"; \
	  printf "  - '%s'\n" $(call equiv_clocks,$(1)); \
	  echo "constants: {$(EQUIV_SCAN_HOLD)}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; } > $(3)/job.yaml
	cd $$(realpath $(3)) || exit 1; start=$$(date +%s); \
	  timeout $$(($(EQUIV_WALL_S) + 120)) $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	  echo "eqcheck: exit $$status after $$(($$(date +%s) - start)) s, $(2) against the RTL of $(call design_json,$(1),top)"; \
	  grep -E 'Found difference|diagnosis|Verdict' eqcheck.out | sed 's/^\[[^]]*\] \[[a-z]*\] \[eqcheck\] //' | cut -c 1-400; \
	  test $$status -eq $(or $(7),0) || { tail -n 20 eqcheck.out; exit 1; }
endef

equiv_slice = $(call prove_equal,designs/rtr_slice.json,$(1),$(2),build/rtr_slice/synth/stages,,$(EQUIV_SLICE_LIBS),$(3))

# slice: synthesis output, and the placed netlist with scan
equiv-slice-synth: build/rtr_slice/synth/synth.v
	$(call equiv_slice,$<,$(EQUIV_BUILD)/rtr_slice/synth)

equiv-slice: $(EQUIV_BUILD)/rtr_slice/4_place.v
	$(call equiv_slice,$<,$(EQUIV_BUILD)/rtr_slice/4_place)

# The placement stage saves no netlist, so one is written from its database.
$(EQUIV_BUILD)/rtr_slice/4_place.v: export LAYOUT_DESIGN = rtr_slice
$(EQUIV_BUILD)/rtr_slice/4_place.v: export LAYOUT_STAGE = 4_place
$(EQUIV_BUILD)/rtr_slice/4_place.v: export LAYOUT_NETLIST = $(EQUIV_BUILD)/rtr_slice/4_place.v
$(EQUIV_BUILD)/rtr_slice/4_place.v: build/rtr_slice/4_place.odb flow/netlist.tcl
	$(call run_layout,flow/netlist.tcl,$@)

# The check must find a single AND gate of the placed netlist turned into an OR gate, and
# answer with exit 1 (a difference), not 2 (no answer).
equiv-slice-case: $(EQUIV_BUILD)/rtr_slice/4_place.v
	mkdir -p $(EQUIV_BUILD)/rtr_slice/case
	python3 tests/cases/equiv_changed_gate.py $< $(EQUIV_BUILD)/rtr_slice/case/4_place.v
	$(call equiv_slice,$(EQUIV_BUILD)/rtr_slice/case/4_place.v,$(EQUIV_BUILD)/rtr_slice/case/check,1)

# top: synthesis output, with the slice as a box
equiv-top: build/wivenhoe_rtr/synth/synth.v
	$(call prove_equal,design.json,$<,$(EQUIV_BUILD)/wivenhoe_rtr/synth,build/wivenhoe_rtr/synth/stages,rtr_slice,$(EQUIV_TOP_LIBS))
