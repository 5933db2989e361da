# Targets that sign-off does not measure: flat timing and port skew across both levels, the summed
# IR drop, the SLVT share and the sensor's surroundings. They read the sign-off runs of both levels.

SLICE_RUN ?= build/signoff/rtr_slice
TOP_RUN ?= build/signoff/wivenhoe_rtr
SENSOR_DEF ?= build/wivenhoe_rtr/final/wivenhoe_rtr.def
OWN_BUILD := build/own_checks

.PHONY: own-checks own-checks-cases flat-timing port-skew ir-sum slvt-share sensor-checks
.PHONY: flat-timing-case port-skew-case ir-sum-case slvt-share-case sensor-checks-case

own-checks: flat-timing port-skew ir-sum slvt-share sensor-checks

own-checks-cases: flat-timing-case port-skew-case ir-sum-case slvt-share-case sensor-checks-case

# flat timing
# One session for each mode and corner, each writing summary.txt last, so that a session that stops
# early leaves none behind.
FLAT_SESSIONS := func-SS func-FF shift-SS shift-FF
FLAT_BUILD := $(OWN_BUILD)/flat
FLAT_SUMMARIES := $(FLAT_SESSIONS:%=$(FLAT_BUILD)/wivenhoe_rtr/%/summary.txt)
FLAT_PORTS := west* east* mgmt_* sensor_*

# $(call flat_session,design,netlists,block SPEFs,SPEF,ports,folder,mode,corner[,more settings])
flat_settings = SIGNOFF_MODE=$(7) FLAT_CORNER=$(8) FLAT_DESIGN=$(1) FLAT_NETLISTS="$(2)" FLAT_BLOCK_SPEFS="$(3)" \
  FLAT_SPEF=$(4) FLAT_PORTS="$(5)" FLAT_REPORTS=$(6) $(9)
define flat_session
	rm -rf $(6)
	mkdir -p $(6)
	$(call run_check,flow/flat_timing.tcl,$(6)/flat.log,$(flat_settings)) || { tail -n 20 $(6)/flat.log; exit 1; }
endef

session_mode = $(word 1,$(subst -, ,$(1)))
session_corner = $(word 2,$(subst -, ,$(1)))

$(FLAT_SUMMARIES): $(FLAT_BUILD)/wivenhoe_rtr/%/summary.txt: flow/flat_timing.tcl flow/settings.tcl constraints/wivenhoe_rtr.sdc \
    $(SLICE_RUN)/layout/final.v $(TOP_RUN)/layout/final.v \
    $(SLICE_RUN)/parasitics/SS.spef $(SLICE_RUN)/parasitics/FF.spef $(TOP_RUN)/parasitics/SS.spef $(TOP_RUN)/parasitics/FF.spef
	$(call flat_session,wivenhoe_rtr,$(SLICE_RUN)/layout/final.v $(TOP_RUN)/layout/final.v,rtr_slice $(SLICE_RUN)/parasitics/$(call session_corner,$*).spef,$(TOP_RUN)/parasitics/$(call session_corner,$*).spef,$(FLAT_PORTS),$(@D),$(call session_mode,$*),$(call session_corner,$*))

flat-timing: $(FLAT_SUMMARIES)
	scripts/flat_timing $(dir $(FLAT_SUMMARIES))

port-skew: $(FLAT_SUMMARIES)
	scripts/port_skew $(dir $(FLAT_SUMMARIES))

# The bad cases time the routed slice alone, whose own constraints it meets, under a constraint
# file that breaks it, and each must fail with the line that names the fault.
CASE_BUILD := $(OWN_BUILD)/cases

# $(call must_fail,case,command,line it must print)
define must_fail
	@mkdir -p $(CASE_BUILD)/$(1)
	@if $(2) > $(CASE_BUILD)/$(1)/result.txt 2>&1; then cat $(CASE_BUILD)/$(1)/result.txt; echo "$(1): the bad case passed"; exit 1; fi
	@grep -F -- '$(3)' $(CASE_BUILD)/$(1)/result.txt \
	  || { cat $(CASE_BUILD)/$(1)/result.txt; echo "$(1): failed without printing '$(3)'"; exit 1; }
endef

case_sdc = tests/cases/$(firstword $(subst -, ,$(1))).sdc
case_corner = $(lastword $(subst -, ,$(1)))

CASE_SESSIONS := $(CASE_BUILD)/flat_timing_hold_margin-FF/summary.txt \
  $(CASE_BUILD)/port_skew_slow_leaf-SS/summary.txt $(CASE_BUILD)/port_skew_slow_leaf-FF/summary.txt

$(CASE_SESSIONS): $(CASE_BUILD)/%/summary.txt: flow/flat_timing.tcl tests/cases/flat_timing_hold_margin.sdc tests/cases/port_skew_slow_leaf.sdc \
    $(SLICE_RUN)/layout/final.v $(SLICE_RUN)/parasitics/SS.spef $(SLICE_RUN)/parasitics/FF.spef
	$(call flat_session,rtr_slice,$(SLICE_RUN)/layout/final.v,,$(SLICE_RUN)/parasitics/$(call case_corner,$*).spef,west_* east_*,$(@D),func,$(call case_corner,$*),FLAT_SDC=$(call case_sdc,$*))

flat-timing-case: $(CASE_BUILD)/flat_timing_hold_margin-FF/summary.txt
	$(call must_fail,flat_timing,scripts/flat_timing $(<D),FAIL func FF hold: WNS -)

port-skew-case: $(CASE_BUILD)/port_skew_slow_leaf-SS/summary.txt $(CASE_BUILD)/port_skew_slow_leaf-FF/summary.txt
	$(call must_fail,port_skew,scripts/port_skew $(dir $^),FAIL func SS clk: u_out_queue.east_decision)

# IR drop, at the supply of the corner that the sign-off ir check uses (the typical one)
IR_LIBERTY := $(KIT)/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib

ir-sum:
	scripts/ir_sum --slice-run $(SLICE_RUN) --top-run $(TOP_RUN) --liberty $(IR_LIBERTY)

ir-sum-case:
	$(call must_fail,ir_sum,scripts/ir_sum --slice-run tests/cases/ir_sum/rtr_slice \
	  --top-run tests/cases/ir_sum/wivenhoe_rtr --liberty $(IR_LIBERTY),FAIL VDD: 15.00 mV)

# threshold voltage mix
slvt-share:
	scripts/slvt_share --slice $(SLICE_RUN)/layout/final.v --top $(TOP_RUN)/layout/final.v

slvt-share-case: $(SLICE_RUN)/layout/final.v $(TOP_RUN)/layout/final.v
	@mkdir -p $(CASE_BUILD)/slvt_share
	sed -f tests/cases/slvt_all_fast.sed $(SLICE_RUN)/layout/final.v > $(CASE_BUILD)/slvt_share/rtr_slice.v
	$(call must_fail,slvt_share,scripts/slvt_share --slice $(CASE_BUILD)/slvt_share/rtr_slice.v \
	  --top $(TOP_RUN)/layout/final.v,FAIL rtr_slice: SLVT is 100.0%)

# sensor
SENSOR_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(KIT)/lef/fakeram_256x64.lef $(KIT)/lef/fakeram7_256x32.lef $(KIT)/lef/fakeregfile_128x64.lef \
  macros/thermal_sensor.lef build/rtr_slice/abstract/rtr_slice.lef

sensor-checks:
	scripts/sensor_checks --def $(SENSOR_DEF) --lef $(SENSOR_LEFS)

sensor-checks-case: $(SENSOR_DEF)
	@mkdir -p $(CASE_BUILD)/sensor_checks
	python3 tests/cases/sensor_intrusion.py $(SENSOR_DEF) $(CASE_BUILD)/sensor_checks/intrusion.def
	$(call must_fail,sensor_checks,scripts/sensor_checks --def $(CASE_BUILD)/sensor_checks/intrusion.def \
	  --lef $(SENSOR_LEFS),FAIL M3: signal shapes over the sensor)
	@grep -F 'FAIL the sensor' $(CASE_BUILD)/sensor_checks/result.txt
	@grep -F 'cells within 4 um of the sensor' $(CASE_BUILD)/sensor_checks/result.txt
