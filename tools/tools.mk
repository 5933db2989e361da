# Synthesis with gatesyn, included by the top Makefile

SYNTH_SCRIPT := $(dir $(lastword $(MAKEFILE_LIST)))synth.tcl
SYNTH_EFFORT ?= high
SYNTH_THREADS ?= 8
SYNTH_VT ?= R L SL
SYNTH_LEAK_PRICE ?= 0.04
SYNTH_SDC_DIR ?= /opt/signoff

# A field of a design JSON as words: a list as it stands, a table as NAME=VALUE.
design_json = $(shell python3 -c 'import functools, json, sys; v = functools.reduce(lambda d, k: d.get(k) if isinstance(d, dict) else None, sys.argv[2].split("."), json.load(open(sys.argv[1]))); v = [f"{a}={b}" for a, b in v.items()] if isinstance(v, dict) else v; print(" ".join(map(str, v if isinstance(v, list) else [v] if v else [])))' $(1) $(2) 2>/dev/null)

# Sources and SDC of a design JSON, for prerequisites.
design_sources = $(call design_json,$(1),files) $(call design_json,$(1),flow.sdc) \
                 $(wildcard constraints/$(call design_json,$(1),top).sdc)

# $(call synthesize,design JSON,level folder,black boxes,macro Liberty files)
# The SDC is the JSON's first flow.sdc, else constraints/TOP.sdc.
define synthesize
	test -n "$(call design_json,$(1),top)" || { echo "$(1) names no top module"; exit 1; }
	rm -rf build/$(2)/synth
	mkdir -p build/$(2)/synth
	printf '%s\n' $(call design_json,$(1),files) > build/$(2)/synth/sources.txt
	SYNTH_TOP=$(call design_json,$(1),top) \
	SYNTH_OUT=build/$(2)/synth \
	SYNTH_SOURCES=build/$(2)/synth/sources.txt \
	SYNTH_INCLUDES="$(call design_json,$(1),inc)" \
	SYNTH_DEFINES="$(call design_json,$(1),defines)" \
	SYNTH_RESETS="$(call design_json,$(1),reset.port)" \
	SYNTH_BLACKBOXES="$(3)" \
	SYNTH_MACRO_LIBS="$(4)" \
	SYNTH_SDC=$(or $(firstword $(call design_json,$(1),flow.sdc)),constraints/$(call design_json,$(1),top).sdc) \
	SYNTH_SDC_DIR=$(SYNTH_SDC_DIR) \
	SYNTH_VT="$(SYNTH_VT)" \
	SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) \
	SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_THREADS=$(SYNTH_THREADS) \
	gatesyn $(SYNTH_SCRIPT) > build/$(2)/synth/synth.log 2>&1 \
	  || { tail -n 30 build/$(2)/synth/synth.log; rm -f build/$(2)/synth/synth.v; exit 1; }
	grep -E '^(Warning|ERROR|Note: \[FLOW-04[0-2]\])' build/$(2)/synth/synth.log || true
	cat build/$(2)/synth/vt.txt
endef
