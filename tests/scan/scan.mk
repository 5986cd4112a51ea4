# SCAN SHIFT SIMULATION
# Without SCAN_NETLIST, the placed partition netlist is written afresh from SCAN_DB on every run, so that it
# never lags the database.
SCAN_BUILD ?= build/scan
SCAN_DB ?= $(or $(CHANNEL_BUILD),build/rpk_channel)/3_6_place_repair.odb
SCAN_NETLIST ?=
SCAN_TOP ?= rpk_channel
SCAN_CHAINS ?= 2
SCAN_CLOCKS ?= clk
SCAN_RESETS ?= rst_n
SCAN_PYTHON ?= python3

SCAN_PLACED_NETLIST = $(SCAN_BUILD)/rpk_channel_placed.v

.PHONY: scan-sim

scan-sim:
	mkdir -p $(SCAN_BUILD)
	$(if $(SCAN_NETLIST),,env SCAN_DB=$(SCAN_DB) SCAN_NETLIST=$(SCAN_PLACED_NETLIST) \
		openroad -threads 1 -no_init -exit tests/scan/write_netlist.tcl)
	$(SCAN_PYTHON) tests/scan/scan_sim.py --netlist $(or $(SCAN_NETLIST),$(SCAN_PLACED_NETLIST)) --top $(SCAN_TOP) \
		--chains $(SCAN_CHAINS) --clocks $(SCAN_CLOCKS) --resets $(SCAN_RESETS) --build $(SCAN_BUILD)/sim
