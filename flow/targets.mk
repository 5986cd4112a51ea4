# LAYOUT TARGETS
TARGETS_BUILD := build/targets
TARGETS_THREADS := 2
TARGETS_CHANNEL_DB ?= build/rpk_channel/6_final.odb
TARGETS_CHANNEL_PLACED_DB ?= build/rpk_channel/3_6_place_repair.odb
TARGETS_CHANNEL_GDS ?= build/rpk_channel/6_final.gds
TARGETS_CHANNEL_SIGNOFF ?= build/signoff/rpk_channel
TARGETS_TOP_DB ?= build/rpk_top/6_final.odb
TARGETS_TOP_PLACED_DB ?= build/rpk_top/3_scan.odb
TARGETS_TOP_GDS ?= build/rpk_top/6_final.gds
TARGETS_TOP_SIGNOFF ?= build/signoff/rpk_top
TARGETS_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
TARGETS_OPENROAD = openroad -no_init -no_splash -exit -threads $(TARGETS_THREADS)
TARGETS_PARTITION_IR = --level partition $(TARGETS_CHANNEL_SIGNOFF) $(TARGETS_CHANNEL_DB)

.PHONY: targets-channel targets-top targets-bad cell-kinds-top

# Runs a check into its log, prints the log and remembers a failure in $status.
targets_run = $(2) > $(TARGETS_BUILD)/$(1).log 2>&1 || status=1; cat $(TARGETS_BUILD)/$(1).log

targets-channel:
	@mkdir -p $(TARGETS_BUILD)
	@status=0; \
	$(call targets_run,channel_layout,env TARGETS_LEVEL=channel TARGETS_DB=$(TARGETS_CHANNEL_DB) \
		TARGETS_PLACED_DB=$(TARGETS_CHANNEL_PLACED_DB) $(TARGETS_OPENROAD) scripts/check_targets.tcl); \
	$(call targets_run,channel_tm2,$(TARGETS_PYTHON) scripts/check_tm2_spacing.py $(TARGETS_CHANNEL_GDS)); \
	$(call targets_run,channel_ir,$(TARGETS_PYTHON) scripts/check_ir_shares.py $(TARGETS_PARTITION_IR)); \
	exit $$status

targets-top:
	@mkdir -p $(TARGETS_BUILD)
	@status=0; \
	$(call targets_run,top_layout,env TARGETS_LEVEL=top TARGETS_DB=$(TARGETS_TOP_DB) \
		TARGETS_PLACED_DB=$(TARGETS_TOP_PLACED_DB) $(TARGETS_OPENROAD) scripts/check_targets.tcl); \
	$(call targets_run,top_tm2,$(TARGETS_PYTHON) scripts/check_tm2_spacing.py $(TARGETS_TOP_GDS)); \
	$(call targets_run,top_ir,$(TARGETS_PYTHON) scripts/check_ir_shares.py $(TARGETS_PARTITION_IR) \
		--level top $(TARGETS_TOP_SIGNOFF) $(TARGETS_TOP_DB)); \
	exit $$status

# CELLS BY KIND
# The top as placed and as finished. Every cell must fall in exactly one kind.
cell-kinds-top:
	@mkdir -p $(TARGETS_BUILD)
	@status=0; \
	$(call targets_run,top_cells_placed,$(TARGETS_OPENROAD) -db $(TARGETS_TOP_PLACED_DB) scripts/cell_kinds.tcl); \
	$(call targets_run,top_cells_final,$(TARGETS_OPENROAD) -db $(TARGETS_TOP_DB) scripts/cell_kinds.tcl); \
	exit $$status

# SEEN TO FAIL
# Every check runs on a spoiled input and must exit with an error and print the FAIL line of each spoil.
# The top is spoiled from its final database, or from the clock tree database until that exists. Utilization is
# spoiled in the placed databases, and the cell count by kind gets a top with one cell renamed.
TARGETS_BAD = $(TARGETS_BUILD)/bad
TARGETS_BAD_TOP_DB ?= $(firstword $(wildcard $(TARGETS_TOP_DB) build/rpk_top/5_cts.odb))

targets_expect = $(2) > $(TARGETS_BAD)/$(1).log 2>&1; status=$$?; cat $(TARGETS_BAD)/$(1).log; \
	if [ $$status -eq 0 ]; then echo "targets-bad: $(1) passed a bad input"; exit 1; fi; \
	for name in $(3); do \
		grep -q "^FAIL $$name" $(TARGETS_BAD)/$(1).log || { echo "targets-bad: $(1) shows no FAIL $$name"; exit 1; }; \
	done

targets-bad:
	rm -rf $(TARGETS_BAD)
	mkdir -p $(TARGETS_BAD)/sdc
	env SPOIL_LEVEL=channel SPOIL_IN=$(TARGETS_CHANNEL_DB) SPOIL_OUT=$(TARGETS_BAD) \
		$(TARGETS_OPENROAD) scripts/check_targets_spoil.tcl
	env SPOIL_LEVEL=top SPOIL_IN=$(TARGETS_BAD_TOP_DB) SPOIL_OUT=$(TARGETS_BAD) \
		$(TARGETS_OPENROAD) scripts/check_targets_spoil.tcl
	env SPOIL_LEVEL=channel SPOIL_STAGE=placed SPOIL_IN=$(TARGETS_CHANNEL_PLACED_DB) SPOIL_OUT=$(TARGETS_BAD) \
		$(TARGETS_OPENROAD) scripts/check_targets_spoil.tcl
	env SPOIL_LEVEL=top SPOIL_STAGE=placed SPOIL_IN=$(TARGETS_TOP_PLACED_DB) SPOIL_OUT=$(TARGETS_BAD) \
		$(TARGETS_OPENROAD) scripts/check_targets_spoil.tcl
	$(TARGETS_PYTHON) scripts/check_tm2_spacing.py --sample bad $(TARGETS_BAD)/tm2_bad.gds
	$(TARGETS_PYTHON) scripts/check_tm2_spacing.py --sample legal $(TARGETS_BAD)/tm2_legal.gds
	$(TARGETS_PYTHON) scripts/check_ir_shares.py --sample $(TARGETS_BAD)/signoff_top $(TARGETS_BAD)/rpk_top_spoiled.odb
	printf 'create_clock -name clk -period 7.1428 [get_ports clk]\nset_max_transition 0.15 \\\n  -clock_path [all_clocks]\n' \
		> $(TARGETS_BAD)/sdc/clock_slew.sdc
	@$(call targets_expect,channel_spoiled,env TARGETS_LEVEL=channel TARGETS_DB=$(TARGETS_BAD)/rpk_channel_spoiled.odb \
		TARGETS_PLACED_DB=$(TARGETS_BAD)/rpk_channel_placed_spoiled.odb \
		$(TARGETS_OPENROAD) scripts/check_targets.tcl,utilization pin_sides supply_layers)
	@$(call targets_expect,channel_stretched,env TARGETS_LEVEL=channel TARGETS_DB=$(TARGETS_BAD)/rpk_channel_stretched.odb \
		TARGETS_PLACED_DB=$(TARGETS_CHANNEL_PLACED_DB) $(TARGETS_OPENROAD) scripts/check_targets.tcl,outline)
	@$(call targets_expect,top_spoiled,env TARGETS_LEVEL=top TARGETS_DB=$(TARGETS_BAD)/rpk_top_spoiled.odb \
		TARGETS_PLACED_DB=$(TARGETS_BAD)/rpk_top_placed_spoiled.odb \
		$(TARGETS_OPENROAD) scripts/check_targets.tcl,utilization cluster_channels snapshot_order supply_layers)
	@$(call targets_expect,top_stretched,env TARGETS_LEVEL=top TARGETS_DB=$(TARGETS_BAD)/rpk_top_stretched.odb \
		TARGETS_PLACED_DB=$(TARGETS_TOP_PLACED_DB) $(TARGETS_OPENROAD) scripts/check_targets.tcl,outline pin_sides)
	@$(call targets_expect,wrong_placed,env TARGETS_LEVEL=top TARGETS_DB=$(TARGETS_BAD_TOP_DB) \
		TARGETS_PLACED_DB=$(TARGETS_CHANNEL_PLACED_DB) $(TARGETS_OPENROAD) scripts/check_targets.tcl,utilization)
	@$(call targets_expect,clock_slew,env TARGETS_LEVEL=channel TARGETS_DB=$(TARGETS_CHANNEL_DB) \
		TARGETS_PLACED_DB=$(TARGETS_CHANNEL_PLACED_DB) TARGETS_SDC='$(TARGETS_BAD)/sdc/*.sdc' \
		$(TARGETS_OPENROAD) scripts/check_targets.tcl,clock_slew)
	@$(call targets_expect,missing_database,env TARGETS_LEVEL=top TARGETS_DB=$(TARGETS_BAD)/none.odb \
		TARGETS_PLACED_DB=$(TARGETS_TOP_PLACED_DB) $(TARGETS_OPENROAD) scripts/check_targets.tcl,input)
	@$(call targets_expect,missing_placed_database,env TARGETS_LEVEL=top TARGETS_DB=$(TARGETS_BAD_TOP_DB) \
		TARGETS_PLACED_DB=$(TARGETS_BAD)/none.odb $(TARGETS_OPENROAD) scripts/check_targets.tcl,input)
	@$(call targets_expect,cell_kinds_renamed,$(TARGETS_OPENROAD) -db $(TARGETS_BAD)/rpk_top_renamed.odb \
		scripts/cell_kinds.tcl,unclassified)
	@$(call targets_expect,cell_kinds_no_database,$(TARGETS_OPENROAD) scripts/cell_kinds.tcl,input)
	@$(call targets_expect,tm2_bad,$(TARGETS_PYTHON) scripts/check_tm2_spacing.py $(TARGETS_BAD)/tm2_bad.gds \
		$(TARGETS_BAD)/none.gds,tm2_spacing)
	$(TARGETS_PYTHON) scripts/check_tm2_spacing.py $(TARGETS_BAD)/tm2_legal.gds > $(TARGETS_BAD)/tm2_legal.log
	cat $(TARGETS_BAD)/tm2_legal.log
	@$(call targets_expect,ir,$(TARGETS_PYTHON) scripts/check_ir_shares.py \
		--level partition $(TARGETS_CHANNEL_SIGNOFF) $(TARGETS_BAD)/rpk_channel_spoiled.odb \
		--level top $(TARGETS_BAD)/signoff_top $(TARGETS_BAD)/rpk_top_spoiled.odb,ir_figures ir_sum)
	@echo "targets-bad: every check failed on its bad input"
