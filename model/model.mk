# MODEL CHECK

MODEL_BUILD ?= build/model_check
MODEL_PYTHON ?= python3
MODEL_VERILATOR ?= verilator
MODEL_JOBS ?= 2
MODEL_HARNESS := tests/model_check
MODEL_COMPARE ?= $(MODEL_HARNESS)/compare.py
MODEL_CHANNEL_CASES := $(wildcard tests/cases/channel_*.stim)
MODEL_TOP_CASES := $(wildcard tests/cases/top_*.stim)
MODEL_SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
MODEL_SRAM := $(MODEL_SRAM_DIR)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
              $(MODEL_SRAM_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

model_design_files = $(shell $(MODEL_PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

MODEL_VERILATOR_FLAGS := --cc --exe --build -j $(MODEL_JOBS) -O2 --x-assign fast --x-initial fast \
                         -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
                         -CFLAGS -O2 +define+FUNCTIONAL

.PHONY: model-check model-test model-channel-check model-top-check model-tools

model-check: model-test model-channel-check model-top-check

model-tools:
	@command -v $(MODEL_VERILATOR) >/dev/null || { echo "model-check: $(MODEL_VERILATOR) not found"; exit 1; }
	@command -v $(MODEL_PYTHON) >/dev/null || { echo "model-check: $(MODEL_PYTHON) not found"; exit 1; }
	@$(MODEL_PYTHON) -c 'import numpy' || { echo "model-check: numpy not found"; exit 1; }

model-test: model-tools
	$(MODEL_PYTHON) -m unittest discover -s $(MODEL_HARNESS) -p 'test_*.py'

# CHANNEL
# One harness for each allowed HB_COEFFS, since the model covers all of them.

MODEL_CHANNEL_TAPS ?= 7 8 9 10 11
MODEL_CHANNEL_FILES = $(call model_design_files,designs/rpk_channel.json)
MODEL_CHANNEL_HARNESSES := $(foreach taps,$(MODEL_CHANNEL_TAPS),$(MODEL_BUILD)/channel_$(taps)/Vrpk_channel)

$(MODEL_BUILD)/channel_%/Vrpk_channel: $(MODEL_HARNESS)/channel_harness.cpp $(MODEL_HARNESS)/sim_cells.sv \
                                       designs/rpk_channel.json $(MODEL_CHANNEL_FILES) | model-tools
	rm -rf $(MODEL_BUILD)/channel_$*
	mkdir -p $(MODEL_BUILD)/channel_$*
	$(MODEL_VERILATOR) $(MODEL_VERILATOR_FLAGS) --top-module rpk_channel -GHB_COEFFS=$* \
	  --Mdir $(MODEL_BUILD)/channel_$* -o Vrpk_channel $(MODEL_HARNESS)/sim_cells.sv $(MODEL_CHANNEL_FILES) \
	  $(abspath $(MODEL_HARNESS)/channel_harness.cpp)

model-channel-check: $(MODEL_CHANNEL_HARNESSES)
	@test -n "$(MODEL_CHANNEL_CASES)" || { echo "model-check: no channel cases in tests/cases"; exit 1; }
	@status=0; \
	for taps in $(MODEL_CHANNEL_TAPS); do \
	  for stimulus in $(MODEL_CHANNEL_CASES); do \
	    dump=$(MODEL_BUILD)/channel_$$taps/$$(basename $$stimulus .stim)_k$$taps.dump; \
	    $(MODEL_BUILD)/channel_$$taps/Vrpk_channel $$stimulus $$dump || status=1; \
	    $(MODEL_PYTHON) $(MODEL_COMPARE) channel $$dump --stimulus $$stimulus --taps $$taps \
	      || status=1; \
	  done; \
	done; \
	exit $$status

# TOP
# rpk_top builds its channels with the default HB_COEFFS, which the model must be given here.

MODEL_TOP_HB_COEFFS ?= 7
MODEL_TOP_FILES = $(call model_design_files,design.json)

$(MODEL_BUILD)/top/Vrpk_top: $(MODEL_HARNESS)/top_harness.cpp $(MODEL_HARNESS)/sim_cells.sv design.json \
                             $(MODEL_TOP_FILES) | model-tools
	@test -f $(MODEL_SRAM_DIR)/RM_IHPSG13_1P_256x64_c2_bm_bist.v || { echo "model-check: SRAM model not found"; exit 1; }
	rm -rf $(MODEL_BUILD)/top
	mkdir -p $(MODEL_BUILD)/top
	$(MODEL_VERILATOR) $(MODEL_VERILATOR_FLAGS) --top-module rpk_top \
	  --Mdir $(MODEL_BUILD)/top -o Vrpk_top $(MODEL_HARNESS)/sim_cells.sv $(MODEL_SRAM) $(MODEL_TOP_FILES) \
	  $(abspath $(MODEL_HARNESS)/top_harness.cpp)

# cfg_clk rises on odd cycles in the first top case, on even ones in the next, and so on.
model-top-check: $(MODEL_BUILD)/top/Vrpk_top
	@test -n "$(MODEL_TOP_CASES)" || { echo "model-check: no top cases in tests/cases"; exit 1; }
	@status=0; phase=0; \
	for stimulus in $(MODEL_TOP_CASES); do \
	  dump=$(MODEL_BUILD)/top/$$(basename $$stimulus .stim).dump; \
	  phase=$$(( 1 - phase )); \
	  $(MODEL_BUILD)/top/Vrpk_top $$stimulus $$dump $$phase || status=1; \
	  $(MODEL_PYTHON) $(MODEL_COMPARE) top $$dump --taps $(MODEL_TOP_HB_COEFFS) || status=1; \
	done; \
	exit $$status
