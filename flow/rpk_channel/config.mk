export DESIGN_NAME = rpk_channel
export DESIGN_NICKNAME = rpk_channel
export PLATFORM = ihp-sg13g2

export VERILOG_FILES = $(CHANNEL_RTL)
export SDC_FILE = $(CHANNEL_ROOT)/constraints/rpk_channel.sdc
export VERILOG_TOP_PARAMS = $(if $(HB_COEFFS),HB_COEFFS $(HB_COEFFS))

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 7142.8
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib

# Mapping is against the setup corner, where the paths are judged.
export LIB_FILES = $(SLOW_LIB_FILES)
