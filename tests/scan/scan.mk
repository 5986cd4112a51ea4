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

# TOP LEVEL
# The top's netlist is written afresh from TOP_SCAN_DB on every run, and the routed partition's netlist is
# linked beside it for the four rpk_channel instances.
TOP_SCAN_BUILD ?= build/scan-top
TOP_SCAN_DB ?= $(firstword $(wildcard $(or $(TOP_BUILD),build/rpk_top)/6_final.odb) \
	$(or $(TOP_BUILD),build/rpk_top)/5_cts.odb)
TOP_SCAN_CHANNEL_NETLIST ?= $(or $(CHANNEL_BUILD),build/rpk_channel)/6_final.v
# Chains 0 to 7 are the partition's two chains in each copy, as its own stitching builds them. Chains 8 to 11
# are the lengths that the top's stitching stage reports.
TOP_SCAN_LENGTHS ?= 921 922 921 922 921 922 921 922 897 897 897 102

TOP_SCAN_NETLIST = $(TOP_SCAN_BUILD)/rpk_top.v
TOP_SCAN_OPTIONS = --top rpk_top --chains 12 --clocks clk cfg_clk --resets rst_n cfg_rst_n \
	--lengths $(TOP_SCAN_LENGTHS) --complement --timeout 1800
TOP_SCAN_WRITE = openroad -threads 1 -no_init -exit tests/scan/write_netlist.tcl

.PHONY: scan-sim-top scan-sim-top-bad

scan-sim-top:
	mkdir -p $(TOP_SCAN_BUILD)
	env SCAN_DB=$(TOP_SCAN_DB) SCAN_NETLIST=$(TOP_SCAN_NETLIST) $(TOP_SCAN_WRITE)
	$(SCAN_PYTHON) tests/scan/scan_sim.py --netlist $(TOP_SCAN_NETLIST) $(TOP_SCAN_CHANNEL_NETLIST) \
		$(TOP_SCAN_OPTIONS) --build $(TOP_SCAN_BUILD)/sim

# SPOILED NETLISTS
# Each copy carries one fault, and the simulation must reject it with the line given: a flop moved from
# chain 8 to chain 9, a buffer of the clock tree that feeds chain 8 with its input tied low, and a partition
# clock gate with its test enable tied low.
TOP_SCAN_BAD = $(TOP_SCAN_BUILD)/bad
TOP_SCAN_SPOIL = $(SCAN_PYTHON) tests/scan/spoil_netlist.py --top rpk_top \
	--netlist $(TOP_SCAN_BAD)/rpk_top.v $(TOP_SCAN_CHANNEL_NETLIST)

define top_scan_reject
	$(SCAN_PYTHON) tests/scan/scan_sim.py --netlist $(2) $(TOP_SCAN_OPTIONS) --build $(TOP_SCAN_BAD)/$(1) \
		> $(TOP_SCAN_BAD)/$(1).log 2>&1; status=$$?; cat $(TOP_SCAN_BAD)/$(1).log; \
	if [ $$status -eq 0 ]; then echo "scan-sim-top-bad: the $(1) netlist passed"; exit 1; fi; \
	grep -q '$(3)' $(TOP_SCAN_BAD)/$(1).log || { echo "scan-sim-top-bad: no '$(3)' for the $(1) netlist"; exit 1; }
endef

scan-sim-top-bad:
	mkdir -p $(TOP_SCAN_BAD)
	env SCAN_DB=$(TOP_SCAN_DB) SCAN_NETLIST=$(TOP_SCAN_BAD)/rpk_top.v $(TOP_SCAN_WRITE)
	$(TOP_SCAN_SPOIL) --spoil $(TOP_SCAN_BAD)/rpk_top.v --fault moved --output $(TOP_SCAN_BAD)/rpk_top_moved.v
	$(call top_scan_reject,moved,$(TOP_SCAN_BAD)/rpk_top_moved.v $(TOP_SCAN_CHANNEL_NETLIST),chain 8 has [0-9]* flops where $(word 9,$(TOP_SCAN_LENGTHS)) are expected)
	$(TOP_SCAN_SPOIL) --spoil $(TOP_SCAN_BAD)/rpk_top.v --fault clock --output $(TOP_SCAN_BAD)/rpk_top_clock.v
	$(call top_scan_reject,clock,$(TOP_SCAN_BAD)/rpk_top_clock.v $(TOP_SCAN_CHANNEL_NETLIST),the clock of .* is not driven)
	$(TOP_SCAN_SPOIL) --spoil $(TOP_SCAN_CHANNEL_NETLIST) --fault gate --output $(TOP_SCAN_BAD)/rpk_channel_gate.v
	$(call top_scan_reject,gate,$(TOP_SCAN_BAD)/rpk_top.v $(TOP_SCAN_BAD)/rpk_channel_gate.v,scan: chain 1 FAILED)
