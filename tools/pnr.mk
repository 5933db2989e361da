# Layout stages with laypnr, included by flow/flow.mk

PNR ?= laypnr
PNR_THREADS ?= 8

# The layout scripts set their thread count from this, so that one make variable sets both.
export LAYOUT_THREADS = $(PNR_THREADS)

# The router's own commands, which the layout scripts reach through the procedures of this file
export LAYOUT_HOOKS := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))pnr_hooks.tcl)

# $(call run_layout,stage script,file it writes[,environment settings])
# The log goes beside that file, under logs/, and its tail is shown when the stage fails.
define run_layout
	mkdir -p $(dir $(2))logs
	$(3) $(PNR) -threads $(PNR_THREADS) -no_splash -exit -log $(dir $(2))logs/$(basename $(notdir $(2))).log $(1) \
	  > /dev/null 2>&1 || { tail -n 30 $(dir $(2))logs/$(basename $(notdir $(2))).log; exit 1; }
	grep -E '^\[(WARNING|ERROR)' $(dir $(2))logs/$(basename $(notdir $(2))).log | sort | uniq -c | sort -rn | head -n 20 || true
endef
