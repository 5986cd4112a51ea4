# HAND-OFF VIEWS
# Every view is written under HANDOFF_BUILD from the final databases of both levels:
#
# view                                      written from
# gds/rpk_channel.gds                       HANDOFF_CHANNEL_GDS, copied
# gds/rpk_top.gds                           HANDOFF_TOP_GDS, with the SRAM and partition layouts in it, copied
# lef/rpk_channel.lef                       HANDOFF_CHANNEL_VIEWS, the abstract that the top reads, copied
# lef/rpk_top.lef                           HANDOFF_TOP_DB, write_abstract_lef (abstract.tcl)
# lib/rpk_channel_CORNER.lib                HANDOFF_CHANNEL_VIEWS, supply pins made pg_pin (lib_supply.py)
# lib/rpk_top_CORNER.lib                    HANDOFF_TOP_DB with its SPEF, write_timing_model (liberty.tcl)
# verilog/LEVEL.v, verilog/LEVEL.pg.v       HANDOFF_CHANNEL_DB, HANDOFF_TOP_DB, write_verilog (netlist.tcl)
# spef/LEVEL_max|nominal|min.spef           HANDOFF_CHANNEL_DB, HANDOFF_TOP_DB, extract_parasitics (extract.tcl)
# sdc/LEVEL_MODE_CORNER.sdc                 each database with its SPEF and the flow's constraints (sdc.tcl)
# budgets/rpk_channel_budgets_MODE_CORNER.sdc and rpk_channel_budgets.txt
#                                           HANDOFF_TOP_DB at slow and fast (budgets.tcl), with the reference
#                                           arrivals of HANDOFF_CHANNEL_VIEWS (budgets.py)
# pins/rpk_channel_pins.txt                 HANDOFF_CHANNEL_DB (pins.tcl)
# pins/rpk_top_snapshot_pins.txt            HANDOFF_TOP_DB (pins.tcl)
# flat/                                     make flat-timing on the hand-off netlists and SPEF (flat.sh)
HANDOFF_BUILD ?= build/handoff
HANDOFF_RUN ?= R25
HANDOFF_THREADS ?= 3
HANDOFF_PATH_COUNT ?= 10
HANDOFF_CHANNEL_DB ?= build/rpk_channel/6_final.odb
HANDOFF_CHANNEL_GDS ?= build/rpk_channel/6_final.gds
HANDOFF_CHANNEL_VIEWS ?= build/rpk_channel/views
HANDOFF_TOP_DB ?= build/rpk_top/6_final.odb
HANDOFF_TOP_GDS ?= build/rpk_top/6_final.gds
HANDOFF_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
# In the full build the final databases come from the flow first. Set it empty to take them as they are.
HANDOFF_UPSTREAM ?= channel-gds channel-views top-gds

HANDOFF_STAMPS = $(HANDOFF_BUILD)/stamps
HANDOFF_WORK = $(HANDOFF_BUILD)/work
HANDOFF_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES = func shift
HANDOFF_LEVELS = rpk_channel rpk_top
handoff_rc_slow_1p08V_125C = max
handoff_rc_typ_1p20V_25C = nominal
handoff_rc_fast_1p32V_m40C = min
handoff_db_rpk_channel = $(HANDOFF_CHANNEL_DB)
handoff_db_rpk_top = $(HANDOFF_TOP_DB)

HANDOFF_ENV = env HANDOFF_BUILD=$(HANDOFF_BUILD) HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_RUN=$(HANDOFF_RUN) \
	HANDOFF_CHANNEL_LIBS=$(HANDOFF_BUILD)/lib HANDOFF_THREADS=$(HANDOFF_THREADS) HANDOFF_TOP_DB=$(HANDOFF_TOP_DB) \
	HANDOFF_PATH_COUNT=$(HANDOFF_PATH_COUNT)
HANDOFF_OPENROAD = openroad -no_init -no_splash -exit -threads $(HANDOFF_THREADS)
HANDOFF_STA = sta -no_init -no_splash -exit -threads $(HANDOFF_THREADS)
HANDOFF_COMMON = flow/handoff/common.tcl
HANDOFF_TOP_SDC = constraints/rpk_top.sdc constraints/rpk_top_func.sdc constraints/rpk_top_shift.sdc \
	constraints/rpk_top_interface.sdc
handoff_sdc_rpk_channel = constraints/rpk_channel.sdc constraints/rpk_channel_budgets.tcl
handoff_sdc_rpk_top = $(HANDOFF_TOP_SDC)
HANDOFF_CHANNEL_LIB_FILES = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_BUILD)/lib/rpk_channel_$(corner).lib)

.PHONY: handoff handoff-gds handoff-lef handoff-verilog handoff-spef handoff-channel-lib handoff-lib handoff-sdc \
	handoff-budgets handoff-pins handoff-flat handoff-read handoff-read-bad handoff-budgets-bad channel-budgets

handoff: handoff-gds handoff-lef handoff-verilog handoff-spef handoff-lib handoff-sdc handoff-budgets handoff-pins \
	handoff-flat
	cd $(HANDOFF_BUILD) && find gds lef lib verilog spef sdc budgets pins flat -type f | sort | \
		while read -r file; do printf '%12d  %s  %s\n' $$(stat -c %s $$file) $$(sha256sum $$file | cut -c1-16) $$file; \
		done > MANIFEST.txt
	cat $(HANDOFF_BUILD)/MANIFEST.txt

# LAYOUTS AND ABSTRACTS
handoff-gds: $(HANDOFF_UPSTREAM)
	mkdir -p $(HANDOFF_BUILD)/gds
	scripts/stage $(HANDOFF_STAMPS)/gds_rpk_channel $(HANDOFF_CHANNEL_GDS) -- \
		cp $(HANDOFF_CHANNEL_GDS) $(HANDOFF_BUILD)/gds/rpk_channel.gds
	scripts/stage $(HANDOFF_STAMPS)/gds_rpk_top $(HANDOFF_TOP_GDS) -- \
		cp $(HANDOFF_TOP_GDS) $(HANDOFF_BUILD)/gds/rpk_top.gds

handoff-lef: $(HANDOFF_UPSTREAM)
	mkdir -p $(HANDOFF_BUILD)/lef $(HANDOFF_BUILD)/logs
	scripts/stage $(HANDOFF_STAMPS)/lef_rpk_channel $(HANDOFF_CHANNEL_VIEWS)/rpk_channel.lef -- \
		cp $(HANDOFF_CHANNEL_VIEWS)/rpk_channel.lef $(HANDOFF_BUILD)/lef/rpk_channel.lef
	scripts/stage $(HANDOFF_STAMPS)/lef_rpk_top $(HANDOFF_TOP_DB) flow/handoff/abstract.tcl -- \
		$(HANDOFF_ENV) HANDOFF_DB=$(HANDOFF_TOP_DB) HANDOFF_OUT=$(HANDOFF_BUILD)/lef/rpk_top.lef \
		$(HANDOFF_OPENROAD) -log $(HANDOFF_BUILD)/logs/lef_rpk_top.log flow/handoff/abstract.tcl

# NETLISTS AND PARASITICS
handoff-verilog: $(HANDOFF_UPSTREAM)
	mkdir -p $(HANDOFF_BUILD)/logs
	$(foreach level,$(HANDOFF_LEVELS),\
	scripts/stage $(HANDOFF_STAMPS)/verilog_$(level) $(handoff_db_$(level)) flow/handoff/netlist.tcl -- \
		$(HANDOFF_ENV) HANDOFF_LEVEL=$(level) HANDOFF_DB=$(handoff_db_$(level)) HANDOFF_OUT=$(HANDOFF_BUILD)/verilog \
		$(HANDOFF_OPENROAD) -log $(HANDOFF_BUILD)/logs/verilog_$(level).log flow/handoff/netlist.tcl && ) true

handoff-spef: $(HANDOFF_UPSTREAM)
	mkdir -p $(HANDOFF_BUILD)/logs
	$(foreach level,$(HANDOFF_LEVELS),\
	scripts/stage $(HANDOFF_STAMPS)/spef_$(level) $(handoff_db_$(level)) flow/handoff/extract.tcl -- \
		$(HANDOFF_ENV) HANDOFF_LEVEL=$(level) HANDOFF_DB=$(handoff_db_$(level)) HANDOFF_OUT=$(HANDOFF_BUILD)/spef \
		HANDOFF_WORK=$(HANDOFF_WORK)/spef \
		$(HANDOFF_OPENROAD) -log $(HANDOFF_BUILD)/logs/spef_$(level).log flow/handoff/extract.tcl && ) true

# LIBERTY
# The partition's views are those that its own flow writes for the top. flow/rpk_channel/views.tcl writes each
# in a session of its own corner, without the driving cell and with the corner's scaled parasitics, so they are
# taken as they are, with their supply pins made pg_pin. The top's are written the same way.
handoff-channel-lib: $(HANDOFF_UPSTREAM)
	mkdir -p $(HANDOFF_BUILD)/lib
	$(foreach corner,$(HANDOFF_CORNERS),\
	scripts/stage $(HANDOFF_STAMPS)/lib_rpk_channel_$(corner) $(HANDOFF_CHANNEL_VIEWS)/rpk_channel_$(corner).lib \
		flow/handoff/lib_supply.py -- $(HANDOFF_PYTHON) flow/handoff/lib_supply.py \
		$(HANDOFF_CHANNEL_VIEWS)/rpk_channel_$(corner).lib $(HANDOFF_BUILD)/lib/rpk_channel_$(corner).lib && ) true

handoff-lib: handoff-channel-lib handoff-spef
	mkdir -p $(HANDOFF_BUILD)/lib $(HANDOFF_BUILD)/logs $(HANDOFF_WORK)/lib
	$(foreach corner,$(HANDOFF_CORNERS),\
	scripts/stage $(HANDOFF_STAMPS)/lib_raw_rpk_top_$(corner) $(HANDOFF_TOP_DB) \
		$(HANDOFF_WORK)/spef/rpk_top_$(handoff_rc_$(corner)).spef $(HANDOFF_BUILD)/lib/rpk_channel_$(corner).lib \
		$(HANDOFF_TOP_SDC) $(HANDOFF_COMMON) flow/handoff/liberty.tcl -- \
		$(HANDOFF_ENV) HANDOFF_CORNER=$(corner) HANDOFF_DB=$(HANDOFF_TOP_DB) \
		HANDOFF_SPEF=$(HANDOFF_WORK)/spef/rpk_top_$(handoff_rc_$(corner)).spef \
		HANDOFF_OUT=$(HANDOFF_WORK)/lib/rpk_top_$(corner).lib \
		$(HANDOFF_OPENROAD) -log $(HANDOFF_BUILD)/logs/lib_rpk_top_$(corner).log flow/handoff/liberty.tcl && \
	scripts/stage $(HANDOFF_STAMPS)/lib_rpk_top_$(corner) $(HANDOFF_WORK)/lib/rpk_top_$(corner).lib \
		flow/handoff/lib_supply.py -- $(HANDOFF_PYTHON) flow/handoff/lib_supply.py \
		$(HANDOFF_WORK)/lib/rpk_top_$(corner).lib $(HANDOFF_BUILD)/lib/rpk_top_$(corner).lib && ) true

# CONSTRAINTS
handoff-sdc: handoff-channel-lib handoff-spef
	mkdir -p $(HANDOFF_BUILD)/sdc $(HANDOFF_BUILD)/logs
	$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	scripts/stage $(HANDOFF_STAMPS)/sdc_$(level)_$(mode)_$(corner) $(handoff_db_$(level)) \
		$(HANDOFF_WORK)/spef/$(level)_$(handoff_rc_$(corner)).spef $(handoff_sdc_$(level)) \
		$(if $(filter rpk_top,$(level)),$(HANDOFF_BUILD)/lib/rpk_channel_$(corner).lib) \
		$(HANDOFF_COMMON) flow/handoff/sdc.tcl -- \
		$(HANDOFF_ENV) HANDOFF_LEVEL=$(level) HANDOFF_MODE=$(mode) HANDOFF_CORNER=$(corner) \
		HANDOFF_DB=$(handoff_db_$(level)) HANDOFF_SPEF=$(HANDOFF_WORK)/spef/$(level)_$(handoff_rc_$(corner)).spef \
		HANDOFF_WORK=$(HANDOFF_WORK)/sdc HANDOFF_OUT=$(HANDOFF_BUILD)/sdc/$(level)_$(mode)_$(corner).sdc \
		$(HANDOFF_OPENROAD) -log $(HANDOFF_BUILD)/logs/sdc_$(level)_$(mode)_$(corner).log flow/handoff/sdc.tcl && \
	))) true

# PARTITION BUDGETS
# The top is timed at the setup corner and at the fast corner in each mode, and budgets.py takes the worst
# copy and compares with the partition's own budgets from its hand-off SDC. Both are counted from the
# partition's reference register as the top's tree clocks it, whose arrival views.tcl writes beside the views.
HANDOFF_BUDGET_CORNERS = slow_1p08V_125C fast_1p32V_m40C
HANDOFF_BUDGET_RAW = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_BUDGET_CORNERS),\
	$(HANDOFF_WORK)/budgets/raw_$(mode)_$(corner).txt))
HANDOFF_BUDGET_REFERENCES = $(foreach corner,$(HANDOFF_BUDGET_CORNERS),\
	$(HANDOFF_CHANNEL_VIEWS)/rpk_channel_$(corner).reference)

handoff-budgets: handoff-channel-lib handoff-spef handoff-sdc
	mkdir -p $(HANDOFF_BUILD)/budgets $(HANDOFF_BUILD)/logs
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_BUDGET_CORNERS),\
	scripts/stage $(HANDOFF_STAMPS)/budgets_$(mode)_$(corner) $(HANDOFF_TOP_DB) \
		$(HANDOFF_WORK)/spef/rpk_top_$(handoff_rc_$(corner)).spef $(HANDOFF_TOP_SDC) \
		$(HANDOFF_BUILD)/lib/rpk_channel_$(corner).lib $(HANDOFF_COMMON) flow/handoff/budgets.tcl -- \
		$(HANDOFF_ENV) HANDOFF_MODE=$(mode) HANDOFF_CORNER=$(corner) HANDOFF_DB=$(HANDOFF_TOP_DB) \
		HANDOFF_SPEF=$(HANDOFF_WORK)/spef/rpk_top_$(handoff_rc_$(corner)).spef \
		HANDOFF_OUT=$(HANDOFF_WORK)/budgets/raw_$(mode)_$(corner).txt \
		$(HANDOFF_OPENROAD) -log $(HANDOFF_BUILD)/logs/budgets_$(mode)_$(corner).log flow/handoff/budgets.tcl && \
	)) true
	scripts/stage $(HANDOFF_STAMPS)/budgets $(HANDOFF_BUDGET_RAW) $(HANDOFF_BUDGET_REFERENCES) \
		flow/handoff/budgets.py $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_BUDGET_CORNERS),\
		$(HANDOFF_BUILD)/sdc/rpk_channel_$(mode)_$(corner).sdc)) -- \
		$(HANDOFF_PYTHON) flow/handoff/budgets.py --raw $(HANDOFF_BUDGET_RAW) --partition-sdc $(HANDOFF_BUILD)/sdc \
		--reference $(HANDOFF_CHANNEL_VIEWS) --run $(HANDOFF_RUN) --sources "$(HANDOFF_TOP_DB) with its max and min SPEF" \
		--out $(HANDOFF_BUILD)/budgets

# The budget check on a spoiled copy: band_valid's maximum output delay in func mode at slow is cut by
# 0.5 ns in a copy of the partition's constraints, which must leave a negative margin and fail.
HANDOFF_BUDGETS_BAD = $(HANDOFF_WORK)/budgets_bad

handoff-budgets-bad:
	rm -rf $(HANDOFF_BUDGETS_BAD)
	mkdir -p $(HANDOFF_BUDGETS_BAD)/sdc
	cp $(HANDOFF_BUILD)/sdc/rpk_channel_*.sdc $(HANDOFF_BUDGETS_BAD)/sdc/
	awk '/^set_output_delay .* -max .*\[get_ports \{band_valid\}\]$$/ { $$2 = sprintf("%.6f", $$2 - 0.5); spoiled++ } \
		{ print } END { if (spoiled != 1) exit 1 }' $(HANDOFF_BUILD)/sdc/rpk_channel_func_slow_1p08V_125C.sdc \
		> $(HANDOFF_BUDGETS_BAD)/sdc/rpk_channel_func_slow_1p08V_125C.sdc
	@if $(HANDOFF_PYTHON) flow/handoff/budgets.py --raw $(HANDOFF_BUDGET_RAW) --partition-sdc $(HANDOFF_BUDGETS_BAD)/sdc \
		--reference $(HANDOFF_CHANNEL_VIEWS) --run $(HANDOFF_RUN) --sources "a spoiled copy" \
		--out $(HANDOFF_BUDGETS_BAD)/out > $(HANDOFF_BUDGETS_BAD)/log 2>&1; \
	then cat $(HANDOFF_BUDGETS_BAD)/log; echo "handoff-budgets-bad: the spoiled budget passed"; exit 1; fi; \
	cat $(HANDOFF_BUDGETS_BAD)/log; \
	grep -q '^budgets: func band outputs max at slow_1p08V_125C: -' $(HANDOFF_BUDGETS_BAD)/log \
		|| { echo "handoff-budgets-bad: failed, but not on the spoiled budget"; exit 1; }; \
	echo "handoff-budgets-bad: the spoiled budget fails, as it must"

# PARTITION'S OWN BUDGETS
# The partition's constraints take the budgets that the top gives each pin. After a change at the top, make
# handoff-budgets times the top again, and this target writes the budgets from it into the partition's
# constraints. It is run by hand, since the partition is then rebuilt under them.
CHANNEL_BUDGET_MARGIN ?= 0.15
CHANNEL_BUDGET_SHIFT_MAX_MARGIN ?= 1.0

channel-budgets:
	$(HANDOFF_PYTHON) flow/handoff/budgets.py --raw $(HANDOFF_BUDGET_RAW) --partition-sdc $(HANDOFF_BUILD)/sdc \
		--reference $(HANDOFF_CHANNEL_VIEWS) --run $(HANDOFF_RUN) \
		--sources "the top's final database and its max and min SPEF" \
		--margin $(CHANNEL_BUDGET_MARGIN) --shift-max-margin $(CHANNEL_BUDGET_SHIFT_MAX_MARGIN) \
		--own-budgets constraints/rpk_channel_budgets.tcl

# PIN ORDERS
handoff-pins: $(HANDOFF_UPSTREAM)
	mkdir -p $(HANDOFF_BUILD)/pins $(HANDOFF_BUILD)/logs
	scripts/stage $(HANDOFF_STAMPS)/pins_rpk_channel $(HANDOFF_CHANNEL_DB) flow/handoff/pins.tcl -- \
		$(HANDOFF_ENV) HANDOFF_DB=$(HANDOFF_CHANNEL_DB) HANDOFF_PIN_PATTERN=. \
		HANDOFF_OUT=$(HANDOFF_BUILD)/pins/rpk_channel_pins.txt \
		$(HANDOFF_OPENROAD) -log $(HANDOFF_BUILD)/logs/pins_rpk_channel.log flow/handoff/pins.tcl
	scripts/stage $(HANDOFF_STAMPS)/pins_rpk_top $(HANDOFF_TOP_DB) flow/handoff/pins.tcl -- \
		$(HANDOFF_ENV) HANDOFF_DB=$(HANDOFF_TOP_DB) HANDOFF_PIN_PATTERN='^snap_(in|out)\[' \
		HANDOFF_BUS_PAIRS='snap_in snap_out' HANDOFF_OUT=$(HANDOFF_BUILD)/pins/rpk_top_snapshot_pins.txt \
		$(HANDOFF_OPENROAD) -log $(HANDOFF_BUILD)/logs/pins_rpk_top.log flow/handoff/pins.tcl

# FLAT TIMING
handoff-flat: handoff-verilog handoff-spef handoff-channel-lib
	scripts/stage $(HANDOFF_STAMPS)/flat $(HANDOFF_TOP_DB) $(HANDOFF_BUILD)/verilog/rpk_top.v \
		$(HANDOFF_BUILD)/verilog/rpk_channel.v $(HANDOFF_BUILD)/spef $(HANDOFF_CHANNEL_LIB_FILES) $(HANDOFF_TOP_SDC) \
		flow/flat.mk scripts/flat_timing.tcl flow/handoff/flat.sh flow/handoff/flat_crossing.tcl -- \
		$(HANDOFF_ENV) flow/handoff/flat.sh $(HANDOFF_BUILD)/flat

# READ-BACK
# Every view is read once by a tool that uses it. Each read runs, its line goes to read.rpt, and the target
# fails at the end if any read failed.
HANDOFF_READ = $(HANDOFF_WORK)/read
handoff_read_run = $(2) > $(HANDOFF_READ)/$(1).log 2>&1 || { status=1; echo "read: $(1) FAILED"; tail -n 3 \
	$(HANDOFF_READ)/$(1).log; }; cat $(HANDOFF_READ)/$(1).rpt 2>/dev/null >> $(HANDOFF_BUILD)/read.rpt
handoff_read_env = $(HANDOFF_ENV) HANDOFF_WORK=$(HANDOFF_READ) HANDOFF_OUT=$(HANDOFF_READ)/$(1).rpt

handoff-read:
	@rm -rf $(HANDOFF_READ) $(HANDOFF_BUILD)/read.rpt
	@mkdir -p $(HANDOFF_READ)
	@echo "# Read-back of the hand-off views in $(HANDOFF_BUILD), run $(HANDOFF_RUN)." > $(HANDOFF_BUILD)/read.rpt
	@status=0; \
	$(call handoff_read_run,lef,$(call handoff_read_env,lef) HANDOFF_READ_STEP=lef \
		$(HANDOFF_OPENROAD) flow/handoff/read.tcl); \
	$(foreach level,$(HANDOFF_LEVELS),$(foreach variant,plain pg,\
	$(call handoff_read_run,verilog_$(level)_$(variant),$(call handoff_read_env,verilog_$(level)_$(variant)) \
		HANDOFF_READ_STEP=netlist HANDOFF_LEVEL=$(level) HANDOFF_VARIANT=$(variant) \
		$(HANDOFF_OPENROAD) flow/handoff/read.tcl);)) \
	$(call handoff_read_run,lib,$(call handoff_read_env,lib) HANDOFF_READ_STEP=liberty \
		$(HANDOFF_STA) flow/handoff/read.tcl); \
	$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	$(call handoff_read_run,sdc_$(level)_$(mode)_$(corner),$(call handoff_read_env,sdc_$(level)_$(mode)_$(corner)) \
		HANDOFF_READ_STEP=timing HANDOFF_LEVEL=$(level) HANDOFF_MODE=$(mode) HANDOFF_CORNER=$(corner) \
		HANDOFF_SLACK_RECORD=$(HANDOFF_WORK)/sdc/$(level)_$(mode)_$(corner).slack \
		$(HANDOFF_STA) flow/handoff/read.tcl);))) \
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_BUDGET_CORNERS),\
	$(call handoff_read_run,budgets_$(mode)_$(corner),$(call handoff_read_env,budgets_$(mode)_$(corner)) \
		HANDOFF_READ_STEP=budgets HANDOFF_MODE=$(mode) HANDOFF_CORNER=$(corner) \
		$(HANDOFF_STA) flow/handoff/read.tcl);)) \
	for level in $(HANDOFF_LEVELS); do \
		size=$$(awk '/^  SIZE / {print $$2, $$4; exit}' $(HANDOFF_BUILD)/lef/$$level.lef); \
		macros=$$([ $$level = rpk_top ] && echo "--macro rpk_channel 4 --macro RM_IHPSG13_1P_256x64_c2_bm_bist 16"); \
		$(HANDOFF_PYTHON) flow/handoff/read_gds.py $(HANDOFF_BUILD)/gds/$$level.gds --top $$level --size $$size \
			$$macros > $(HANDOFF_READ)/gds_$$level.rpt 2>&1 || { status=1; echo "read: gds_$$level FAILED"; }; \
		cat $(HANDOFF_READ)/gds_$$level.rpt >> $(HANDOFF_BUILD)/read.rpt; \
	done; \
	cat $(HANDOFF_BUILD)/read.rpt; \
	exit $$status

# SEEN TO FAIL
# The read-back runs on a copy of the views with six faults (a renamed abstract pin, an open supply pin, a
# supply pin that is not pg_pin, a port delay moved by 0.1 ns, a net missing from a SPEF, an empty partition in
# the top's GDS) and must stop each read that one concerns.
handoff-read-bad:
	$(HANDOFF_ENV) HANDOFF_PYTHON=$(HANDOFF_PYTHON) flow/handoff/read_bad.sh
