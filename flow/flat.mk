# FLAT TIMING AND SRAM CLOCK OFFSET
FLAT_BUILD ?= build/flat
FLAT_JOBS ?= 4
TOP_FINAL_DB ?= build/rpk_top/6_final.odb
TOP_FINAL_NETLIST ?= build/rpk_top/6_final.v
TOP_SPEF_DIR ?= build/signoff/rpk_top/parasitics
CHANNEL_FINAL_NETLIST ?= build/rpk_channel/6_final.v
CHANNEL_SPEF_DIR ?= build/signoff/rpk_channel/parasitics
FLAT_CHANNEL_VIEWS ?= build/rpk_channel/views
SRAM_OFFSET_DB ?= $(TOP_FINAL_DB)
# With placement, the top's parasitics are estimated from its database, for a top that is not routed yet.
TOP_PARASITICS ?= extracted

FLAT_CORNER_slow = slow_1p08V_125C
FLAT_CORNER_typ = typ_1p20V_25C
FLAT_CORNER_fast = fast_1p32V_m40C
FLAT_SESSIONS = func_slow func_fast shift_slow shift_fast
SRAM_OFFSET_CORNERS = slow typ fast

# Every session runs on one thread, so that a run repeats exactly.
FLAT_MAKE = $(MAKE) --no-print-directory -f flow/flat.mk -k -j $(FLAT_JOBS)
FLAT_OPENROAD = openroad -no_init -no_splash -exit -threads 1
FLAT_STA = sta -no_init -no_splash -exit -threads 1

.PHONY: flat-timing flat-timing-bad sram-clock-offset sram-clock-offset-bad

# INPUTS
# Names every missing input and fails if there is one.
flat_require = missing=0; for file in $(1); do \
	[ -r $$file ] || { echo "$(2): missing input $$file"; missing=1; }; done; [ $$missing -eq 0 ]

top_inputs = $(if $(filter extracted,$(TOP_PARASITICS)),\
	$(foreach corner,$(1),$(TOP_SPEF_DIR)/$(FLAT_CORNER_$(corner)).spef))
FLAT_INPUTS = $(TOP_FINAL_DB) $(if $(filter extracted,$(TOP_PARASITICS)),$(TOP_FINAL_NETLIST)) \
	$(call top_inputs,slow fast) $(CHANNEL_FINAL_NETLIST) \
	$(foreach corner,slow fast,$(CHANNEL_SPEF_DIR)/$(FLAT_CORNER_$(corner)).spef \
	$(FLAT_CHANNEL_VIEWS)/rpk_channel_$(FLAT_CORNER_$(corner)).lib)
SRAM_OFFSET_INPUTS = $(SRAM_OFFSET_DB) $(call top_inputs,$(SRAM_OFFSET_CORNERS)) \
	$(foreach corner,$(SRAM_OFFSET_CORNERS),$(FLAT_CHANNEL_VIEWS)/rpk_channel_$(FLAT_CORNER_$(corner)).lib)

# FLAT TIMING
flat-timing:
	@$(call flat_require,$(FLAT_INPUTS),flat-timing)
	@$(FLAT_MAKE) $(addprefix flat-session-,$(FLAT_SESSIONS)); status=$$?; \
	cat $(foreach session,$(FLAT_SESSIONS),$(FLAT_BUILD)/$(session)/reference.rpt) 2>/dev/null; \
	cat $(foreach session,$(FLAT_SESSIONS),$(FLAT_BUILD)/$(session)/summary.txt) 2>/dev/null; \
	exit $$status

flat_mode = $(word 1,$(subst _, ,$*))
flat_corner = $(word 2,$(subst _, ,$*))
flat_env = env FLAT_MODE=$(flat_mode) FLAT_CORNER=$(flat_corner) FLAT_OUT=$(FLAT_BUILD)/$* \
	TOP_PARASITICS=$(TOP_PARASITICS) TOP_DB=$(TOP_FINAL_DB) TOP_NETLIST=$(TOP_FINAL_NETLIST) \
	TOP_SPEF=$(TOP_SPEF_DIR)/$(FLAT_CORNER_$(flat_corner)).spef CHANNEL_NETLIST=$(CHANNEL_FINAL_NETLIST) \
	CHANNEL_SPEF=$(CHANNEL_SPEF_DIR)/$(FLAT_CORNER_$(flat_corner)).spef CHANNEL_VIEWS=$(FLAT_CHANNEL_VIEWS)

flat-session-%:
	@rm -rf $(FLAT_BUILD)/$*
	@mkdir -p $(FLAT_BUILD)/$*
	@$(flat_env) FLAT_STEP=constraints $(FLAT_OPENROAD) scripts/flat_timing.tcl > $(FLAT_BUILD)/$*/constraints.log 2>&1 \
	|| { tail -n 5 $(FLAT_BUILD)/$*/constraints.log; exit 1; }
	@$(flat_env) FLAT_STEP=timing $(FLAT_STA) scripts/flat_timing.tcl > $(FLAT_BUILD)/$*/timing.log 2>&1 \
	|| { [ -r $(FLAT_BUILD)/$*/summary.txt ] || tail -n 5 $(FLAT_BUILD)/$*/timing.log; exit 1; }

# SRAM CLOCK OFFSET
sram-clock-offset:
	@$(call flat_require,$(SRAM_OFFSET_INPUTS),sram-clock-offset)
	@mkdir -p $(FLAT_BUILD)
	@$(FLAT_MAKE) $(addprefix sram-offset-corner-,$(SRAM_OFFSET_CORNERS)); status=$$?; \
	cat $(foreach corner,$(SRAM_OFFSET_CORNERS),$(FLAT_BUILD)/sram_clock_offset_$(corner).rpt) 2>/dev/null; \
	exit $$status

sram-offset-corner-%:
	@rm -f $(FLAT_BUILD)/sram_clock_offset_$*.rpt
	@env OFFSET_CORNER=$* OFFSET_OUT=$(FLAT_BUILD)/sram_clock_offset_$*.rpt TOP_PARASITICS=$(TOP_PARASITICS) \
	TOP_DB=$(SRAM_OFFSET_DB) TOP_SPEF=$(TOP_SPEF_DIR)/$(FLAT_CORNER_$*).spef CHANNEL_VIEWS=$(FLAT_CHANNEL_VIEWS) \
	$(FLAT_OPENROAD) scripts/sram_clock_offset.tcl > $(FLAT_BUILD)/sram_clock_offset_$*.log 2>&1 \
	|| { [ -r $(FLAT_BUILD)/sram_clock_offset_$*.rpt ] || tail -n 5 $(FLAT_BUILD)/sram_clock_offset_$*.log; exit 1; }

# SEEN TO FAIL
# Flat timing runs once with the partition's synthesized netlist in place of its final one, so that the
# partition's SPEF misses most of its nets, and must fail on them. The SRAM check runs on the top before its
# clock tree, where no branch leads the registers, and must fail at every corner.
FLAT_BAD = $(FLAT_BUILD)/bad
FLAT_BAD_TOP_DB ?= build/rpk_top/5_cts.odb
SRAM_OFFSET_BAD_DB ?= build/rpk_top/3_scan.odb

flat-timing-bad:
	@rm -rf $(FLAT_BAD)/flat
	@$(MAKE) --no-print-directory -f flow/flat.mk flat-session-func_slow FLAT_BUILD=$(FLAT_BAD)/flat \
	CHANNEL_FINAL_NETLIST=build/rpk_channel/1_synth.v TOP_FINAL_DB=$(FLAT_BAD_TOP_DB) TOP_PARASITICS=placement; \
	status=$$?; cat $(FLAT_BAD)/flat/func_slow/summary.txt; \
	if [ $$status -eq 0 ]; then echo "flat-timing-bad: the synthesized partition netlist passed"; exit 1; fi; \
	grep -Eq 'unannotated loaded nets [1-9][0-9]*, read warnings [1-9][0-9]*: FAIL$$' \
	$(FLAT_BAD)/flat/func_slow/summary.txt || { echo "flat-timing-bad: no FAIL on unannotated nets"; exit 1; }
	@echo "flat-timing-bad: failed on its bad input as it must"

sram-clock-offset-bad:
	@rm -rf $(FLAT_BAD)/sram
	@$(MAKE) --no-print-directory -f flow/flat.mk sram-clock-offset FLAT_BUILD=$(FLAT_BAD)/sram \
	SRAM_OFFSET_DB=$(SRAM_OFFSET_BAD_DB) TOP_PARASITICS=placement; status=$$?; \
	if [ $$status -eq 0 ]; then echo "sram-clock-offset-bad: the database before the clock tree passed"; exit 1; fi; \
	for corner in $(SRAM_OFFSET_CORNERS); do \
	grep -q "^sram clock offset $$corner: FAIL" $(FLAT_BAD)/sram/sram_clock_offset_$$corner.rpt \
	|| { echo "sram-clock-offset-bad: no FAIL at the $$corner corner"; exit 1; }; done
	@echo "sram-clock-offset-bad: failed on its bad input as it must"
