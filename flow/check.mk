# Checks of a placed level: constraints, macros and supply connections

include tools/check.mk

CHECK_BUILD := build/check-placed
PLACED_CASES := tests/cases/placed
PLACED_CASE_BUILD := $(CHECK_BUILD)/cases

.PHONY: check-placed-slice check-placed-slice-func check-placed-slice-shift check-placed-cases

# slice, both modes
check-placed-slice: check-placed-slice-func check-placed-slice-shift

check-placed-slice-func check-placed-slice-shift: check-placed-slice-%: $(SLICE_BUILD)/4_place.odb
	$(call run_layout,flow/check_placed.tcl,$(CHECK_BUILD)/rtr_slice/$*/check_placed.rpt,\
	  PLACED_LEVEL=rtr_slice SIGNOFF_MODE=$* PLACED_REPORTS=$(CHECK_BUILD)/rtr_slice/$*)

# bad cases
# Each case starts from the placed slice with every supply pin connected, which must pass. An SDC
# case is read on that database, and a script case writes a database of its own. The check must
# fail on each and print every line that the case file gives after "# expect:".
SDC_CASES := $(basename $(notdir $(wildcard $(PLACED_CASES)/*.sdc)))
DATABASE_CASES := $(filter-out connected,$(basename $(notdir $(wildcard $(PLACED_CASES)/*.tcl))))
CONNECTED_DB := $(PLACED_CASE_BUILD)/connected.odb

$(CONNECTED_DB): $(SLICE_BUILD)/4_place.odb $(PLACED_CASES)/connected.tcl
	$(call run_layout,$(PLACED_CASES)/connected.tcl,$@,PLACED_DB=$< CASE_DB=$@)

$(PLACED_CASE_BUILD)/%.odb: $(PLACED_CASES)/%.tcl $(CONNECTED_DB)
	$(call run_layout,$<,$@,PLACED_DB=$(CONNECTED_DB) CASE_DB=$@)

# $(call expect_failure,case,database,SDC,case file)
define expect_failure
	@mkdir -p $(PLACED_CASE_BUILD)/$(1)
	@sed -n 's/^# expect: //p' $(4) > $(PLACED_CASE_BUILD)/$(1)/expected.txt
	@test -s $(PLACED_CASE_BUILD)/$(1)/expected.txt || { echo "$(4) expects no line"; exit 1; }
	@mode=$$(sed -n 's/^# mode: //p' $(4)); echo "bad case $(1), $${mode:-func} mode:"; \
	if $(call run_check,flow/check_placed.tcl,$(PLACED_CASE_BUILD)/$(1)/check.log,PLACED_LEVEL=rtr_slice \
	    PLACED_DB=$(2) PLACED_SDC=$(3) SIGNOFF_MODE=$${mode:-func} PLACED_REPORTS=$(PLACED_CASE_BUILD)/$(1)); then \
	  echo "$(1): the check passed a bad input"; exit 1; \
	fi
	@while IFS= read -r line; do \
	  grep -qF -- "$$line" $(PLACED_CASE_BUILD)/$(1)/check.log \
	    || { echo "$(1): the check failed without printing: $$line"; tail -n 20 $(PLACED_CASE_BUILD)/$(1)/check.log; exit 1; }; \
	done < $(PLACED_CASE_BUILD)/$(1)/expected.txt
	@grep -F -f $(PLACED_CASE_BUILD)/$(1)/expected.txt $(PLACED_CASE_BUILD)/$(1)/check.log | sed 's/^/  /'
	@grep '^placed checks' $(PLACED_CASE_BUILD)/$(1)/check.log | sed 's/^/  /'
endef

.PHONY: check-placed-case-connected-func check-placed-case-connected-shift
.PHONY: $(SDC_CASES:%=check-placed-case-%) $(DATABASE_CASES:%=check-placed-case-%)

check-placed-cases: check-placed-case-connected-func check-placed-case-connected-shift \
                    $(SDC_CASES:%=check-placed-case-%) $(DATABASE_CASES:%=check-placed-case-%)

check-placed-case-connected-func check-placed-case-connected-shift: check-placed-case-connected-%: $(CONNECTED_DB)
	$(call run_layout,flow/check_placed.tcl,$(PLACED_CASE_BUILD)/connected/$*/check_placed.rpt,\
	  PLACED_LEVEL=rtr_slice PLACED_DB=$(CONNECTED_DB) SIGNOFF_MODE=$* PLACED_REPORTS=$(PLACED_CASE_BUILD)/connected/$*)

$(SDC_CASES:%=check-placed-case-%): check-placed-case-%: $(CONNECTED_DB) $(PLACED_CASES)/%.sdc
	$(call expect_failure,$*,$(CONNECTED_DB),$(PLACED_CASES)/$*.sdc,$(PLACED_CASES)/$*.sdc)

$(DATABASE_CASES:%=check-placed-case-%): check-placed-case-%: $(PLACED_CASE_BUILD)/%.odb
	$(call expect_failure,$*,$(PLACED_CASE_BUILD)/$*.odb,constraints/rtr_slice.sdc,$(PLACED_CASES)/$*.tcl)
