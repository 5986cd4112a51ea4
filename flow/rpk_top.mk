# TOP LEVEL rpk_top
TOP_BUILD := build/rpk_top
TOP_ORFS := $(TOP_BUILD)/orfs
# The partition is a black box at the top, known from its Liberty view, so its own RTL stays out.
TOP_PARTITION_RTL = $(addprefix rtl/,rpk_channel.sv rpk_nco.sv rpk_mixer.sv rpk_halfband.sv rpk_agc.sv rpk_requant.sv \
  rpk_channel_regs.sv)
TOP_RTL ?= $(filter-out $(TOP_PARTITION_RTL),$(sort $(wildcard rtl/*.sv)))
CHANNEL_VIEWS ?= build/rpk_channel/views
CHANNEL_VIEW_FILES = $(addprefix $(CHANNEL_VIEWS)/,rpk_channel.lef rpk_channel_slow_1p08V_125C.lib rpk_channel_typ_1p20V_25C.lib rpk_channel_fast_1p32V_m40C.lib)
TOP_SDC = constraints/rpk_top.sdc constraints/rpk_top_func.sdc constraints/rpk_top_shift.sdc constraints/rpk_top_interface.sdc
# The top keeps thread counts of its own, whatever THREADS is, so that its runs repeat.
TOP_THREADS := 6

TOP_OPENROAD = env TOP_BUILD=$(TOP_BUILD) CHANNEL_VIEWS=$(CHANNEL_VIEWS) THREADS=$(TOP_THREADS) \
  openroad -no_init -no_splash -exit -threads $(TOP_THREADS)

.PHONY: top-synth top-synth-run top-floorplan top-place top-check top-image top-unit-image top-cts \
  top-global-route top-detail-route top-eco top-repair top-final top-gds top-route top-routed-image

# SYNTHESIS
# In the full build the partition's views come from its own flow first.
ifdef CHANNEL_BUILD
top-synth: channel-views
endif

top-synth:
	scripts/stage $(TOP_BUILD)/1_synth.stamp $(TOP_RTL) $(TOP_SDC) flow/rpk_top/config.mk $(CHANNEL_VIEW_FILES) -- \
	  $(MAKE) --no-print-directory top-synth-run

top-synth-run:
	rm -rf $(TOP_ORFS)
	mkdir -p $(TOP_BUILD)/logs
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/rpk_top/config.mk \
	  WORK_HOME=$(CURDIR)/$(TOP_ORFS) TOP_ROOT=$(CURDIR) TOP_RTL="$(abspath $(TOP_RTL))" \
	  CHANNEL_VIEWS=$(abspath $(CHANNEL_VIEWS)) NUM_CORES=$(TOP_THREADS) \
	  $(CURDIR)/$(TOP_ORFS)/results/ihp-sg13g2/rpk_top/base/1_2_yosys.v
	cp $(TOP_ORFS)/results/ihp-sg13g2/rpk_top/base/1_2_yosys.v $(TOP_BUILD)/1_synth.v
	cp $(TOP_ORFS)/reports/ihp-sg13g2/rpk_top/base/synth_stat.txt $(TOP_BUILD)/logs/synth_stat.txt

# FLOORPLAN AND POWER GRID
top-floorplan: top-synth
	scripts/stage $(TOP_BUILD)/2_1_floorplan.stamp $(TOP_BUILD)/1_synth.v flow/rpk_top/load.tcl \
	  flow/rpk_top/floorplan.tcl $(TOP_SDC) $(CHANNEL_VIEW_FILES) -- \
	  $(TOP_OPENROAD) -log $(TOP_BUILD)/logs/2_1_floorplan.log flow/rpk_top/floorplan.tcl
	scripts/stage $(TOP_BUILD)/2_2_pdn.stamp $(TOP_BUILD)/2_1_floorplan.odb flow/rpk_top/load.tcl \
	  flow/rpk_top/pdn.tcl -- \
	  $(TOP_OPENROAD) -log $(TOP_BUILD)/logs/2_2_pdn.log flow/rpk_top/pdn.tcl

# PLACEMENT, SCAN CHAINS AND REPORTS
top-place: top-floorplan
	scripts/stage $(TOP_BUILD)/3_place.stamp $(TOP_BUILD)/2_2_pdn.odb flow/rpk_top/load.tcl \
	  flow/rpk_top/place.tcl $(TOP_SDC) $(CHANNEL_VIEW_FILES) -- \
	  $(TOP_OPENROAD) -log $(TOP_BUILD)/logs/3_place.log flow/rpk_top/place.tcl
	scripts/stage $(TOP_BUILD)/3_scan.stamp $(TOP_BUILD)/3_place.odb flow/rpk_top/load.tcl \
	  flow/rpk_top/scan_stitch.tcl $(TOP_SDC) $(CHANNEL_VIEW_FILES) -- \
	  $(TOP_OPENROAD) -log $(TOP_BUILD)/logs/3_scan.log flow/rpk_top/scan_stitch.tcl
	scripts/stage $(TOP_BUILD)/4_report.stamp $(TOP_BUILD)/3_scan.odb flow/rpk_top/load.tcl \
	  flow/rpk_top/report.tcl flow/rpk_top/layout_image.py $(TOP_SDC) $(CHANNEL_VIEW_FILES) -- \
	  $(TOP_OPENROAD) -log $(TOP_BUILD)/logs/4_report.log flow/rpk_top/report.tcl

# CLOCK TREE AND ITS REPORTS
top-cts: top-place
	scripts/stage $(TOP_BUILD)/5_cts.stamp $(TOP_BUILD)/3_scan.odb flow/rpk_top/load.tcl \
	  flow/rpk_top/cts.tcl $(TOP_SDC) $(CHANNEL_VIEW_FILES) -- \
	  $(TOP_OPENROAD) -log $(TOP_BUILD)/logs/5_cts.log flow/rpk_top/cts.tcl
	scripts/stage $(TOP_BUILD)/6_cts_report.stamp $(TOP_BUILD)/5_cts.odb flow/rpk_top/load.tcl \
	  flow/rpk_top/cts_report.tcl $(TOP_SDC) $(CHANNEL_VIEW_FILES) -- \
	  $(TOP_OPENROAD) -log $(TOP_BUILD)/logs/6_cts_report.log flow/rpk_top/cts_report.tcl

# ROUTING, FILL AND GDS
top-global-route: top-cts
	scripts/stage $(TOP_BUILD)/7_1_global_route.stamp $(TOP_BUILD)/5_cts.odb flow/rpk_top/load.tcl \
	  flow/rpk_top/global_route.tcl $(TOP_SDC) $(CHANNEL_VIEW_FILES) -- \
	  $(TOP_OPENROAD) -log $(TOP_BUILD)/logs/7_1_global_route.log flow/rpk_top/global_route.tcl

# Detailed routing is most of the run time, and runs on its own fixed thread count.
TOP_ROUTE_THREADS := 12
TOP_OPENROAD_ROUTE = env TOP_BUILD=$(TOP_BUILD) CHANNEL_VIEWS=$(CHANNEL_VIEWS) THREADS=$(TOP_ROUTE_THREADS) \
  openroad -no_init -no_splash -exit -threads $(TOP_ROUTE_THREADS)
top-detail-route: top-global-route
	scripts/stage $(TOP_BUILD)/7_2_route.stamp $(TOP_BUILD)/5_1_global_route.odb flow/rpk_top/load.tcl \
	  flow/rpk_top/detail_route.tcl $(TOP_SDC) $(CHANNEL_VIEW_FILES) -- \
	  $(TOP_OPENROAD_ROUTE) -log $(TOP_BUILD)/logs/7_2_route.log flow/rpk_top/detail_route.tcl

# Nets that detailed routing left with markers are routed again alone.
top-eco: top-detail-route
	scripts/stage $(TOP_BUILD)/7_3_eco.stamp $(TOP_BUILD)/5_2_route.odb $(TOP_BUILD)/reports/route_drc.rpt \
	  flow/rpk_top/load.tcl flow/rpk_top/eco_route.tcl $(TOP_SDC) $(CHANNEL_VIEW_FILES) -- \
	  $(TOP_OPENROAD_ROUTE) -log $(TOP_BUILD)/logs/7_3_eco.log flow/rpk_top/eco_route.tcl

# Repair on the extracted wires at the sign-off's RC corners, one corner a session, with the changed nets routed
# again. Each step is a session of its own that the stage starts. The partition's inputs are judged against its
# budgets, which count from its reference register.
top-repair: top-eco
	scripts/stage $(TOP_BUILD)/7_4_repair.stamp $(TOP_BUILD)/5_3_eco.odb flow/rpk_top/load.tcl \
	  flow/rpk_top/eco_repair.tcl $(TOP_SDC) $(CHANNEL_VIEW_FILES) constraints/rpk_channel_budgets.tcl \
	  $(CHANNEL_VIEWS)/rpk_channel_slow_1p08V_125C.reference -- \
	  $(TOP_OPENROAD) -log $(TOP_BUILD)/logs/7_4_repair.log flow/rpk_top/eco_repair.tcl

top-final: top-repair
	scripts/stage $(TOP_BUILD)/8_final.stamp $(TOP_BUILD)/5_4_repair.odb flow/rpk_top/load.tcl \
	  flow/rpk_top/final.tcl $(TOP_SDC) $(CHANNEL_VIEW_FILES) -- \
	  $(TOP_OPENROAD) -log $(TOP_BUILD)/logs/8_final.log flow/rpk_top/final.tcl

# The partition's GDS goes into the top's, so the top streams after the partition's own GDS is built.
top-gds: top-final channel-gds
	scripts/stage $(TOP_BUILD)/9_gds.stamp $(TOP_BUILD)/6_final.def flow/rpk_top/stream.py \
	  $(or $(CHANNEL_BUILD),build/rpk_channel)/6_final.gds $(CHANNEL_VIEWS)/rpk_channel.lef -- \
	  klayout -zz -rd design_name=rpk_top -rd def_file=$(TOP_BUILD)/6_final.def \
	  -rd channel_gds=$(or $(CHANNEL_BUILD),build/rpk_channel)/6_final.gds \
	  -rd channel_lef=$(CHANNEL_VIEWS)/rpk_channel.lef -rd gds_file=$(TOP_BUILD)/6_final.gds \
	  -r flow/rpk_top/stream.py

top-routed-image: top-gds
	scripts/stage $(TOP_BUILD)/9_image.stamp $(TOP_BUILD)/6_final.gds flow/rpk_top/routed_image.py -- \
	  klayout -zz -rd gds_file=$(TOP_BUILD)/6_final.gds -rd image_file=doc/images/rpk_top_routed.png \
	  -r flow/rpk_top/routed_image.py

top-route: top-gds top-routed-image top-unit-image

# CHECKS AND PICTURE
top-check: top-place
	env TOP_DB=$(TOP_BUILD)/3_scan.odb TOP_GUIDES=$(TOP_BUILD)/reports/route.guide \
	  openroad -no_init -no_splash -exit scripts/check_top_floorplan.tcl

top-image: top-place
	cp $(TOP_BUILD)/reports/rpk_top_placed.png doc/images/rpk_top_placed.png

# Standard cells coloured by unit, on the placed database with its clock tree. TOP_UNIT_DB draws another placed
# database of the top, without running the flow up to the tree first.
TOP_UNIT_DB ?=
top-unit-image: $(if $(TOP_UNIT_DB),,top-cts)
	scripts/stage $(TOP_BUILD)/6_unit_image.stamp $(or $(TOP_UNIT_DB),$(TOP_BUILD)/5_cts.odb) flow/rpk_top/load.tcl \
	  flow/rpk_top/unit_image.tcl flow/rpk_top/unit_image.py $(TOP_SDC) $(CHANNEL_VIEW_FILES) -- \
	  env UNIT_DB=$(or $(TOP_UNIT_DB),$(TOP_BUILD)/5_cts.odb) UNIT_IMAGE=doc/images/rpk_top_units.png \
	  $(TOP_OPENROAD) -log $(TOP_BUILD)/logs/6_unit_image.log flow/rpk_top/unit_image.tcl
