# Scan and four-state simulation with Poppy

POPPY ?= poppy
POPPY_THREADS ?= 4

.PHONY: scan-flush-simulation four-state-simulation

scan-flush-simulation:
	cd $(SCAN_FLUSH_WORK) && $(POPPY) sim -f files.f --top scan_flush_tb -nospecify --threads $(POPPY_THREADS)

four-state-simulation:
	cd $(FOUR_STATE_WORK) && $(POPPY) sim -f files.f --top four_state_tb --threads $(POPPY_THREADS)
