# Layout flow of both levels, included by the top Makefile

include tools/pnr.mk

SLICE_BUILD := build/rtr_slice
TOP_BUILD := build/wivenhoe_rtr
FLOW_COMMON := flow/settings.tcl

.PHONY: floorplan-slice place-slice cts-slice route-slice eco-slice gds-slice final-slice abstract-slice picture-slice
.PHONY: check-sources-slice floorplan-top place-top cts-top route-top eco-top gds-top picture-top picture-floorplan-top
.PHONY: check-sources-top check-sources-top-case
.PHONY: check-floorplan check-floorplan-slice check-floorplan-top check-floorplan-case

# GDS
# $(call stream,top cell,DEF,GDS,macro LEFs[,cells left empty])
# The kit ships no drawing of the fakeram macros, so they stay empty cells, which sign-off takes as
# black boxes by their LEF pins.
STREAM_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
STREAM_GDS := $(foreach vt,R L SL,$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
define stream
	mkdir -p $(dir $(3))logs
	klayout -zz -r flow/stream.py -rd top=$(1) -rd source=$(2) -rd out=$(3) \
	  -rd lefs="$(STREAM_LEFS) $(4)" -rd gds="$(STREAM_GDS)" -rd empty='$(or $(5),fake(ram|regfile).*)' \
	  > $(dir $(3))logs/stream.log 2>&1 || { tail -n 20 $(dir $(3))logs/stream.log; rm -f $(3); exit 1; }
	grep '^stream:' $(dir $(3))logs/stream.log
endef

# slice
floorplan-slice: $(SLICE_BUILD)/3_pdn.odb
place-slice: $(SLICE_BUILD)/4_place.odb
cts-slice: $(SLICE_BUILD)/5_cts.odb
route-slice: $(SLICE_BUILD)/6_route.odb
eco-slice: $(SLICE_BUILD)/6_1_eco.odb
gds-slice: $(SLICE_BUILD)/final/rtr_slice.gds
final-slice: gds-slice abstract-slice check-sources-slice
abstract-slice: $(SLICE_BUILD)/abstract/rtr_slice.lef

$(SLICE_BUILD)/1_floorplan.odb: $(call stamp,$(SLICE_BUILD)/synth/synth.v flow/slice/floorplan.tcl flow/scan/swap.tcl constraints/rtr_slice.sdc $(FLOW_COMMON))
	$(call run_layout,flow/slice/floorplan.tcl,$@)

$(SLICE_BUILD)/2_pins.odb: $(call stamp,$(SLICE_BUILD)/1_floorplan.odb flow/slice/pins.tcl $(FLOW_COMMON))
	$(call run_layout,flow/slice/pins.tcl,$@)

$(SLICE_BUILD)/3_pdn.odb: $(call stamp,$(SLICE_BUILD)/2_pins.odb flow/slice/pdn.tcl $(FLOW_COMMON))
	$(call run_layout,flow/slice/pdn.tcl,$@)

$(SLICE_BUILD)/4_place.odb: $(call stamp,$(SLICE_BUILD)/3_pdn.odb flow/slice/place.tcl flow/scan/stitch.tcl $(FLOW_COMMON))
	$(call run_layout,flow/slice/place.tcl,$@)

$(SLICE_BUILD)/5_cts.odb: $(call stamp,$(SLICE_BUILD)/4_place.odb flow/slice/cts.tcl $(FLOW_COMMON))
	$(call run_layout,flow/slice/cts.tcl,$@)

$(SLICE_BUILD)/6_route.odb: $(call stamp,$(SLICE_BUILD)/5_cts.odb flow/slice/route.tcl $(FLOW_COMMON))
	$(call run_layout,flow/slice/route.tcl,$@)

# The ECO stage writes the final DEF and netlist under final/, and its report as reports/6_1_eco.rpt.
$(SLICE_BUILD)/6_1_eco.odb: $(call stamp,$(SLICE_BUILD)/6_route.odb flow/slice/eco.tcl $(FLOW_COMMON))
	$(call run_layout,flow/slice/eco.tcl,$@)

$(SLICE_BUILD)/final/rtr_slice.def: $(SLICE_BUILD)/6_1_eco.odb ;

$(SLICE_BUILD)/final/rtr_slice.gds: $(call stamp,$(SLICE_BUILD)/6_1_eco.odb flow/stream.py)
	$(call stream,rtr_slice,$(SLICE_BUILD)/final/rtr_slice.def,$@,$(KIT)/lef/fakeram_256x64.lef $(KIT)/lef/fakeram7_256x32.lef)

# The power feed points are copied into the sign-off configuration by hand, so they are held to
# the routed grid here.
check-sources-slice: $(SLICE_BUILD)/6_1_eco.odb
	$(call run_layout,flow/slice/check_sources.tcl,$(SLICE_BUILD)/reports/check_sources)

picture-slice: $(SLICE_BUILD)/final/rtr_slice.gds
	mkdir -p doc/images
	klayout -zz -r flow/picture.py -rd gds=$< -rd out=doc/images/rtr_slice.png -rd width=900

# One session a corner, so that each model gets its own corner's delays.
$(SLICE_BUILD)/abstract/rtr_slice.lef: $(call stamp,$(SLICE_BUILD)/6_1_eco.odb flow/slice/abstract.tcl)
	$(call run_layout,flow/slice/abstract.tcl,$@)
	$(call run_layout,flow/slice/abstract.tcl,$(SLICE_BUILD)/abstract/rtr_slice_tt.lib,FLOW_CORNER=TT)
	$(call run_layout,flow/slice/abstract.tcl,$(SLICE_BUILD)/abstract/rtr_slice_ff.lib,FLOW_CORNER=FF)

# The SS model comes with the LEF; the TT and FF models are written in the same recipe.
$(foreach view,ss tt ff,$(SLICE_BUILD)/abstract/rtr_slice_$(view).lib): $(SLICE_BUILD)/abstract/rtr_slice.lef ;

# top
floorplan-top: $(TOP_BUILD)/3_pdn.odb
place-top: $(TOP_BUILD)/4_place.odb
cts-top: $(TOP_BUILD)/5_cts.odb
route-top: $(TOP_BUILD)/6_route.odb
eco-top: $(TOP_BUILD)/6_1_eco.odb
gds-top: $(TOP_BUILD)/final/wivenhoe_rtr.gds

$(TOP_BUILD)/1_floorplan.odb: $(call stamp,$(TOP_BUILD)/synth/synth.v $(SLICE_BUILD)/abstract/rtr_slice.lef flow/top/floorplan.tcl flow/scan/swap.tcl constraints/wivenhoe_rtr.sdc $(FLOW_COMMON))
	$(call run_layout,flow/top/floorplan.tcl,$@)

$(TOP_BUILD)/2_pins.odb: $(call stamp,$(TOP_BUILD)/1_floorplan.odb flow/top/pins.tcl $(FLOW_COMMON))
	$(call run_layout,flow/top/pins.tcl,$@)

# The stacks over the slices' ID tables are placed from the routed slice's DEF.
$(TOP_BUILD)/3_pdn.odb: $(call stamp,$(TOP_BUILD)/2_pins.odb flow/top/pdn.tcl $(SLICE_BUILD)/final/rtr_slice.def $(FLOW_COMMON))
	$(call run_layout,flow/top/pdn.tcl,$@)

$(TOP_BUILD)/4_place.odb: $(call stamp,$(TOP_BUILD)/3_pdn.odb flow/top/place.tcl flow/top/trunk.tcl flow/scan/stitch.tcl $(FLOW_COMMON))
	$(call run_layout,flow/top/place.tcl,$@)

# The tree is balanced against the slice's insertion delay, which its timing models give.
SLICE_MODELS := $(SLICE_BUILD)/abstract/rtr_slice_ss.lib $(SLICE_BUILD)/abstract/rtr_slice_ff.lib
$(TOP_BUILD)/5_cts.odb: $(call stamp,$(TOP_BUILD)/4_place.odb flow/top/cts.tcl flow/top/trunk.tcl $(FLOW_COMMON) $(SLICE_MODELS))
	$(call run_layout,flow/top/cts.tcl,$@)

$(TOP_BUILD)/6_route.odb: $(call stamp,$(TOP_BUILD)/5_cts.odb flow/top/route.tcl flow/top/trunk.tcl flow/top/bank_strips.tcl $(FLOW_COMMON))
	$(call run_layout,flow/top/route.tcl,$@)

# The ECO stage writes the final DEF and netlist under final/, and its report as reports/6_1_eco.rpt.
$(TOP_BUILD)/6_1_eco.odb: $(call stamp,$(TOP_BUILD)/6_route.odb flow/top/eco.tcl flow/top/bank_strips.tcl $(FLOW_COMMON))
	$(call run_layout,flow/top/eco.tcl,$@)

# The block is streamed with the slices as empty cells, and the routed slice's GDS is merged in.
# The tag banks and the sensor have no drawing and stay black boxes.
TOP_STREAM_LEFS := $(KIT)/lef/fakeregfile_128x64.lef macros/thermal_sensor.lef $(SLICE_BUILD)/abstract/rtr_slice.lef
$(TOP_BUILD)/final/wivenhoe_rtr.gds: $(call stamp,$(TOP_BUILD)/6_1_eco.odb $(SLICE_BUILD)/final/rtr_slice.gds flow/stream.py flow/merge.py)
	$(call stream,wivenhoe_rtr,$(TOP_BUILD)/final/wivenhoe_rtr.def,$(TOP_BUILD)/final/wivenhoe_rtr_streamed.gds,$(TOP_STREAM_LEFS),fakeregfile_128x64|thermal_sensor|rtr_slice)
	klayout -zz -r flow/merge.py -rd source=$(TOP_BUILD)/final/wivenhoe_rtr_streamed.gds \
	  -rd blocks=$(SLICE_BUILD)/final/rtr_slice.gds -rd out=$@ \
	  > $(TOP_BUILD)/final/logs/merge.log 2>&1 || { tail -n 20 $(TOP_BUILD)/final/logs/merge.log; rm -f $@; exit 1; }
	grep '^merge:' $(TOP_BUILD)/final/logs/merge.log

# The bump feed points are copied into the sign-off configuration by hand, so they are held to
# those that the power grid stage wrote. The check must fail with one point moved.
check-sources-top: $(TOP_BUILD)/3_pdn.odb
	python3 flow/top/check_sources.py signoff/wivenhoe_rtr.toml $(TOP_BUILD)/power_sources.toml

check-sources-top-case: $(TOP_BUILD)/3_pdn.odb
	mkdir -p build/checks
	sed -E 's/^(sources\.VSS = \[\["M9", [0-9.]+, )[0-9.]+/\1 0.5/' signoff/wivenhoe_rtr.toml > build/checks/sources_moved.toml
	! python3 flow/top/check_sources.py build/checks/sources_moved.toml $(TOP_BUILD)/power_sources.toml

picture-top: $(TOP_BUILD)/final/wivenhoe_rtr.gds
	mkdir -p doc/images
	klayout -zz -r flow/picture.py -rd gds=$< -rd out=doc/images/wivenhoe_rtr.png -rd width=900

# The floorplan is drawn from the DEF that the ECO stage writes, with the slices' SRAMs placed from
# the routed slice's own DEF.
picture-floorplan-top: $(TOP_BUILD)/6_1_eco.odb $(SLICE_BUILD)/final/rtr_slice.def
	mkdir -p doc/images
	klayout -zz -r flow/picture_floorplan.py -rd source=$(TOP_BUILD)/final/wivenhoe_rtr.def -rd blocks=$(word 2,$^) \
	  -rd lefs="$(STREAM_LEFS) $(TOP_STREAM_LEFS) $(KIT)/lef/fakeram_256x64.lef $(KIT)/lef/fakeram7_256x32.lef" \
	  -rd out=doc/images/wivenhoe_rtr_floorplan.png -rd width=900

# floorplan and scan targets of the placed levels
check-floorplan: check-floorplan-slice check-floorplan-top

check-floorplan-slice: $(SLICE_BUILD)/4_place.odb
	python3 flow/check_floorplan.py rtr_slice

check-floorplan-top: $(TOP_BUILD)/4_place.odb
	python3 flow/check_floorplan.py wivenhoe_rtr

# The check must fail on a floorplan with a turned SRAM and a pin on the wrong edge.
FLOORPLAN_CASE := tests/cases/floorplan_turned_sram
check-floorplan-case:
	! python3 flow/check_floorplan.py rtr_slice --def $(FLOORPLAN_CASE)/4_place.def \
	    --cells $(FLOORPLAN_CASE)/cells.txt --chains $(FLOORPLAN_CASE)/chains.txt
