# KNOWN FAULTS
# Runs of the top testbench that show a fault of the frozen RTL. They are not among the sign-off bench's runs,
# which must pass, and each stands in signoff/pending until the RTL is corrected. A target passes only on
# BENCH PASS.
FAULTS_BUILD ?= build/faults
FAULTS_PYTHON ?= python3
FAULTS_TIMEOUT ?= 120

FAULTS_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
FAULTS_DESIGN = $(FAULTS_PYTHON) -c 'import json; design = json.load(open("design.json")); print($(1))'
FAULTS_RTL = $(shell $(call FAULTS_DESIGN,*design["files"]))
FAULTS_BENCH = $(shell $(call FAULTS_DESIGN,*design["bench"]["files"]))
FAULTS_BENCH_TOP = $(shell $(call FAULTS_DESIGN,design["bench"]["top"]))
FAULTS_PERIOD = $(shell $(call FAULTS_DESIGN,design["clocks"][0]["period_ns"]))

FAULTS_VERILATOR = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
	--x-initial unique --x-assign unique -j $(or $(THREADS),4) --top-module $(FAULTS_BENCH_TOP) -o bench

.PHONY: bench-boundary-return

# A band cleared inside a record and set again for the next record's first cycle: the packer's band_enable
# falls for the boundary cycle, the channel restarts its validity count, and the band still joins the record
# with samples that the channel marks invalid.
bench-boundary-return:
	@test -n "$(FAULTS_RTL)" -a -n "$(FAULTS_BENCH)" -a -n "$(FAULTS_PERIOD)" \
		|| { echo "bench-boundary-return: design.json gives no sources, bench or clock period"; exit 1; }
	rm -rf $(FAULTS_BUILD)
	mkdir -p $(FAULTS_BUILD)
	$(FAULTS_VERILATOR) --Mdir $(FAULTS_BUILD)/obj \
		tests/model_check/sim_cells.sv $(FAULTS_SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
		$(FAULTS_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
		$(FAULTS_RTL) $(FAULTS_BENCH) > $(FAULTS_BUILD)/build.log 2>&1 \
		|| { tail -n 30 $(FAULTS_BUILD)/build.log; echo "bench-boundary-return: the bench did not build"; exit 1; }
	@timeout $(FAULTS_TIMEOUT) $(FAULTS_BUILD)/obj/bench +verilator+seed+1 +test=boundary_return \
		+period_ns=$(FAULTS_PERIOD) > $(FAULTS_BUILD)/run.log 2>&1; status=$$?; tail -n 5 $(FAULTS_BUILD)/run.log; \
	if [ $$status -ne 0 ]; then echo "bench-boundary-return: the run ended with status $$status"; exit 1; fi; \
	if grep -q '^BENCH FAIL' $(FAULTS_BUILD)/run.log || ! grep -q '^BENCH PASS' $(FAULTS_BUILD)/run.log; then \
		echo "bench-boundary-return: FAIL"; exit 1; fi; \
	echo "bench-boundary-return: PASS"
