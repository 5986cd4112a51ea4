# PACKER BOUNDARY CHECK
# The top testbench's band_enable run, built with verilator --binary --timing. Among its cases a band is cleared
# inside a record and set again at offsets of -4 to +4 cycles around the next boundary, with other bands and alone.
# bench-boundary-return passes only on BENCH PASS from the RTL as it stands. bench-boundary-return-bad is the same
# run on a copy of rtl/ with packer_uncorrected.patch applied, which undoes the packer's correction, and passes only
# when that run ends on BENCH FAIL.
FAULTS_BUILD ?= build/faults
FAULTS_PYTHON ?= python3
FAULTS_TIMEOUT ?= 120
FAULTS_RUN = +test=band_enable
FAULTS_PATCH = tests/faults/packer_uncorrected.patch

FAULTS_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
FAULTS_DESIGN = $(FAULTS_PYTHON) -c 'import json; design = json.load(open("design.json")); print($(1))'
FAULTS_RTL = $(shell $(call FAULTS_DESIGN,*design["files"]))
FAULTS_BENCH = $(shell $(call FAULTS_DESIGN,*design["bench"]["files"]))
FAULTS_BENCH_TOP = $(shell $(call FAULTS_DESIGN,design["bench"]["top"]))
FAULTS_PERIOD = $(shell $(call FAULTS_DESIGN,design["clocks"][0]["period_ns"]))

FAULTS_VERILATOR = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
	--x-initial unique --x-assign unique -j $(or $(THREADS),4) --top-module $(FAULTS_BENCH_TOP) -o bench

# BUILD AND RUN
# $(1) target, $(2) folder, $(3) RTL files. The run's log is $(2)/run.log.
define faults_bench
	@test -n "$(FAULTS_RTL)" -a -n "$(FAULTS_BENCH)" -a -n "$(FAULTS_PERIOD)" \
		|| { echo "$(1): design.json gives no sources, bench or clock period"; exit 1; }
	$(FAULTS_VERILATOR) --Mdir $(2)/obj \
		tests/model_check/sim_cells.sv $(FAULTS_SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
		$(FAULTS_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
		$(3) $(FAULTS_BENCH) > $(2)/build.log 2>&1 \
		|| { tail -n 30 $(2)/build.log; echo "$(1): the bench did not build"; exit 1; }
	@timeout $(FAULTS_TIMEOUT) $(2)/obj/bench +verilator+seed+1 $(FAULTS_RUN) +period_ns=$(FAULTS_PERIOD) \
		> $(2)/run.log 2>&1; echo $$? > $(2)/run.status; grep -E '^BENCH|offset' $(2)/run.log | tail -n 20
endef

.PHONY: bench-boundary-return bench-boundary-return-bad

bench-boundary-return:
	rm -rf $(FAULTS_BUILD)/corrected
	mkdir -p $(FAULTS_BUILD)/corrected
	$(call faults_bench,$@,$(FAULTS_BUILD)/corrected,$(FAULTS_RTL))
	@status=$$(cat $(FAULTS_BUILD)/corrected/run.status); \
	if [ $$status -ne 0 ]; then echo "$@: the run ended with status $$status"; exit 1; fi; \
	if grep -q '^BENCH FAIL' $(FAULTS_BUILD)/corrected/run.log || ! grep -q '^BENCH PASS' $(FAULTS_BUILD)/corrected/run.log; then \
		echo "$@: FAIL"; exit 1; fi; \
	echo "$@: PASS"

# The copy takes every RTL file, so that the patch meets the packer as it stands.
bench-boundary-return-bad:
	rm -rf $(FAULTS_BUILD)/uncorrected
	mkdir -p $(FAULTS_BUILD)/uncorrected/root
	cp -r rtl $(FAULTS_BUILD)/uncorrected/root/
	patch -p1 --no-backup-if-mismatch -d $(FAULTS_BUILD)/uncorrected/root < $(FAULTS_PATCH) \
		|| { echo "$@: the patch does not apply"; exit 1; }
	$(call faults_bench,$@,$(FAULTS_BUILD)/uncorrected,$(addprefix $(FAULTS_BUILD)/uncorrected/root/,$(FAULTS_RTL)))
	@if grep -q '^BENCH FAIL' $(FAULTS_BUILD)/uncorrected/run.log; then \
		echo "$@: PASS, the run fails on the uncorrected packer"; \
	else \
		echo "$@: FAIL, the run did not end on BENCH FAIL (status $$(cat $(FAULTS_BUILD)/uncorrected/run.status))"; exit 1; fi

# AGC GAIN CEILING
# The partition's own bench, run gain_ceiling, on the partition's RTL as it stands, which must end on BENCH PASS,
# and on a copy with agc_clamp_1022.patch applied, which clamps a step up past 1023 to 1022 and must fail on the
# AGC_GAIN read after the step.
CEILING_BUILD = $(FAULTS_BUILD)/gain_ceiling
CEILING_PATCH = tests/faults/agc_clamp_1022.patch
CEILING_RTL = $(shell $(FAULTS_PYTHON) -c 'import json; print(*json.load(open("designs/rpk_channel.json"))["files"])')

# $(1) target, $(2) folder, $(3) RTL files
define ceiling_bench
	@test -n "$(CEILING_RTL)" -a -n "$(FAULTS_PERIOD)" \
		|| { echo "$(1): the partition's design file gives no sources, or design.json no clock period"; exit 1; }
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
		--x-initial unique --x-assign unique -j $(or $(THREADS),4) --top-module rpk_channel_tb -o bench \
		--Mdir $(2)/obj tests/model_check/sim_cells.sv $(3) tb/rpk_channel_tb.sv > $(2)/build.log 2>&1 \
		|| { tail -n 30 $(2)/build.log; echo "$(1): the bench did not build"; exit 1; }
	@timeout $(FAULTS_TIMEOUT) $(2)/obj/bench +verilator+seed+1 +test=gain_ceiling +period_ns=$(FAULTS_PERIOD) \
		> $(2)/run.log 2>&1; echo $$? > $(2)/run.status; grep -E '^BENCH|stepped' $(2)/run.log
endef

.PHONY: bench-gain-ceiling-bad

bench-gain-ceiling-bad:
	rm -rf $(CEILING_BUILD)
	mkdir -p $(CEILING_BUILD)/clean $(CEILING_BUILD)/clamp/root
	$(call ceiling_bench,$@,$(CEILING_BUILD)/clean,$(CEILING_RTL))
	@if [ "$$(cat $(CEILING_BUILD)/clean/run.status)" != 0 ] || grep -q '^BENCH FAIL' $(CEILING_BUILD)/clean/run.log \
		|| ! grep -q '^BENCH PASS' $(CEILING_BUILD)/clean/run.log; then \
		echo "$@: FAIL, the run does not pass on the RTL as it stands"; exit 1; fi
	cp -r rtl $(CEILING_BUILD)/clamp/root/
	patch -p1 --no-backup-if-mismatch -d $(CEILING_BUILD)/clamp/root < $(CEILING_PATCH) \
		|| { echo "$@: the patch does not apply"; exit 1; }
	$(call ceiling_bench,$@,$(CEILING_BUILD)/clamp,$(addprefix $(CEILING_BUILD)/clamp/root/,$(CEILING_RTL)))
	@if grep -q '^BENCH FAIL .*AGC_GAIN after a step up' $(CEILING_BUILD)/clamp/run.log; then \
		echo "$@: PASS, the run fails on the clamp to 1022"; \
	else \
		echo "$@: FAIL, the run did not fail on AGC_GAIN after the step (status $$(cat $(CEILING_BUILD)/clamp/run.status))"; exit 1; fi
