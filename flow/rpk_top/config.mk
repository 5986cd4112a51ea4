export DESIGN_NAME = rpk_top
export DESIGN_NICKNAME = rpk_top
export PLATFORM = ihp-sg13g2

export VERILOG_FILES = $(TOP_RTL)
export SDC_FILE = $(TOP_ROOT)/constraints/rpk_top.sdc

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 7142.8

# MACROS
# The partition and the SRAM are black boxes here. Listing their Liberty in ADDITIONAL_LIBS keeps the
# synthesis front end from elaborating the partition's own RTL.
export SRAM_NAME = RM_IHPSG13_1P_256x64_c2_bm_bist
export SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS = $(SRAM_VIEWS)/lef/$(SRAM_NAME).lef $(CHANNEL_VIEWS)/rpk_channel.lef
export ADDITIONAL_LIBS = $(SRAM_VIEWS)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib $(CHANNEL_VIEWS)/rpk_channel_slow_1p08V_125C.lib

# CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(SRAM_VIEWS)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib $(CHANNEL_VIEWS)/rpk_channel_fast_1p32V_m40C.lib

# Mapping is against the setup corner, where the paths are judged.
export LIB_FILES = $(SLOW_LIB_FILES)
