# Scan and four-state simulation with Poppy

POPPY ?= poppy
POPPY_THREADS ?= 4
FOUR_STATE_SEED ?= 1

.PHONY: scan-flush-simulation four-state-simulation

scan-flush-simulation:
	cd $(SCAN_FLUSH_WORK) && $(POPPY) sim -f files.f --top scan_flush_tb -nospecify --timescale 1ns/1ps --threads $(POPPY_THREADS)

four-state-simulation:
	cd $(FOUR_STATE_WORK) && $(POPPY) sim -f files.f --top four_state_tb -nospecify --timescale 1ns/1ps --seed $(FOUR_STATE_SEED) --threads $(POPPY_THREADS)
