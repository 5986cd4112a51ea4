# FETCH LATENCY ON A SLOWER READ PIPELINE
# A copy of rtl/ gets one more register on the read return, and the read_latency run of the top testbench,
# built with Verilator as the sign-off bench is, must report the fetch latency miss on it.
FETCH_BUILD ?= build/fetch
FETCH_PYTHON ?= python3
FETCH_TIMEOUT ?= 120
FETCH_PATCH ?= tests/fetch/return_stage.patch

FETCH_BAD = $(FETCH_BUILD)/bad
FETCH_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
FETCH_DESIGN = $(FETCH_PYTHON) -c 'import json; design = json.load(open("design.json")); print($(1))'
FETCH_RTL = $(shell $(call FETCH_DESIGN,*design["files"]))
FETCH_BENCH = $(shell $(call FETCH_DESIGN,*design["bench"]["files"]))
FETCH_BENCH_TOP = $(shell $(call FETCH_DESIGN,design["bench"]["top"]))
FETCH_PERIOD = $(shell $(call FETCH_DESIGN,design["clocks"][0]["period_ns"]))

FETCH_VERILATOR = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
	--x-initial unique --x-assign unique -j $(or $(THREADS),4) --top-module $(FETCH_BENCH_TOP) -o bench

.PHONY: fetch-latency-bad

fetch-latency-bad:
	@test -n "$(FETCH_RTL)" -a -n "$(FETCH_BENCH)" -a -n "$(FETCH_PERIOD)" \
		|| { echo "fetch-latency-bad: design.json gives no sources, bench or clock period"; exit 1; }
	rm -rf $(FETCH_BAD)
	mkdir -p $(FETCH_BAD)
	cp -r rtl $(FETCH_BAD)/rtl
	patch --no-backup-if-mismatch -d $(FETCH_BAD) -p1 < $(FETCH_PATCH)
	$(FETCH_VERILATOR) --Mdir $(FETCH_BAD)/obj \
		tests/model_check/sim_cells.sv $(FETCH_SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
		$(FETCH_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
		$(addprefix $(FETCH_BAD)/,$(FETCH_RTL)) $(FETCH_BENCH) > $(FETCH_BAD)/build.log 2>&1 \
		|| { tail -n 30 $(FETCH_BAD)/build.log; echo "fetch-latency-bad: the bench did not build"; exit 1; }
	@timeout $(FETCH_TIMEOUT) $(FETCH_BAD)/obj/bench +verilator+seed+1 +test=read_latency +period_ns=$(FETCH_PERIOD) \
		> $(FETCH_BAD)/run.log 2>&1; status=$$?; cat $(FETCH_BAD)/run.log; \
	if [ $$status -ne 0 ]; then echo "fetch-latency-bad: the run ended with status $$status"; exit 1; fi; \
	figure=$$(sed -n 's/^FIGURE fetch_latency \([0-9]*\)$$/\1/p' $(FETCH_BAD)/run.log); \
	if [ -z "$$figure" ]; then echo "fetch-latency-bad: the run printed no fetch latency"; exit 1; fi; \
	if grep -q '^BENCH PASS' $(FETCH_BAD)/run.log; then echo "fetch-latency-bad: the bench passed"; exit 1; fi; \
	if [ "$$figure" -le 7 ] && ! grep -q '^BENCH FAIL.*fetch latency of bank' $(FETCH_BAD)/run.log; then \
		echo "fetch-latency-bad: the run failed, but not on the fetch latency"; exit 1; fi; \
	echo "fetch-latency-bad: fetch latency $$figure, the slower read pipeline is rejected"
