# PARTITION RPK_CHANNEL
CHANNEL_BUILD ?= build/rpk_channel
# The partition keeps a thread count of its own, whatever THREADS is, so that its runs repeat.
CHANNEL_THREADS ?= 6
CHANNEL_HB_COEFFS ?=
CHANNEL_RTL ?= $(addprefix rtl/,rpk_tables_pkg.sv rpk_clock_gate.sv rpk_nco.sv rpk_mixer.sv rpk_halfband.sv \
	rpk_agc.sv rpk_requant.sv rpk_channel_regs.sv rpk_channel.sv)
CHANNEL_SDC ?= constraints/rpk_channel.sdc
CHANNEL_BUDGETS ?= constraints/rpk_channel_budgets.tcl

CHANNEL_FLOW = flow/rpk_channel
CHANNEL_STAMPS = $(CHANNEL_BUILD)/stamps
CHANNEL_ENV = env CHANNEL_BUILD=$(CHANNEL_BUILD) CHANNEL_SDC=$(CHANNEL_SDC) CHANNEL_THREADS=$(CHANNEL_THREADS)
CHANNEL_OPENROAD = $(CHANNEL_ENV) openroad -threads $(CHANNEL_THREADS) -no_init -exit -log
CHANNEL_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(CHANNEL_FLOW)/config.mk) WORK_HOME=$(abspath $(CHANNEL_BUILD))/orfs \
	CHANNEL_ROOT=$(CURDIR) CHANNEL_RTL="$(abspath $(CHANNEL_RTL))" HB_COEFFS=$(CHANNEL_HB_COEFFS) \
	NUM_CORES=$(CHANNEL_THREADS)
CHANNEL_ORFS_RESULTS = $(CHANNEL_BUILD)/orfs/results/ihp-sg13g2/rpk_channel/base
CHANNEL_COMMON = $(CHANNEL_FLOW)/common.tcl $(CHANNEL_SDC) $(CHANNEL_BUDGETS)

.PHONY: channel-synth channel-floorplan channel-scan-replace channel-pdn channel-global-place channel-scan-stitch \
	channel-detail-place channel-repair channel-place channel-views channel-image channel-check channel-ci \
	channel-synth-run channel-cts channel-global-route channel-detail-route channel-final channel-gds channel-route \
	channel-routed-image

# SYNTHESIS
channel-synth:
	scripts/stage $(CHANNEL_STAMPS)/synth $(CHANNEL_RTL) $(CHANNEL_FLOW)/config.mk $(CHANNEL_SDC) \
		-- $(MAKE) --no-print-directory channel-synth-run CHANNEL_HB_COEFFS=$(CHANNEL_HB_COEFFS) \
		CHANNEL_RTL="$(CHANNEL_RTL)" CHANNEL_BUILD=$(CHANNEL_BUILD)

channel-synth-run:
	rm -rf $(CHANNEL_BUILD)/orfs
	$(CHANNEL_ORFS) synth
	mkdir -p $(CHANNEL_BUILD)/reports $(CHANNEL_BUILD)/logs
	cp $(CHANNEL_ORFS_RESULTS)/1_2_yosys.v $(CHANNEL_BUILD)/1_synth.v
	cp $(CHANNEL_BUILD)/orfs/reports/ihp-sg13g2/rpk_channel/base/synth_stat.txt $(CHANNEL_BUILD)/reports/synth_stat.txt

# FLOORPLAN
channel-floorplan: channel-synth
	scripts/stage $(CHANNEL_STAMPS)/floorplan $(CHANNEL_BUILD)/1_synth.v $(CHANNEL_FLOW)/floorplan.tcl \
		$(CHANNEL_COMMON) -- $(CHANNEL_OPENROAD) $(CHANNEL_BUILD)/logs/floorplan.log $(CHANNEL_FLOW)/floorplan.tcl

channel-scan-replace: channel-floorplan
	scripts/stage $(CHANNEL_STAMPS)/scan_replace $(CHANNEL_BUILD)/2_1_floorplan.odb \
		$(CHANNEL_FLOW)/scan_replace.tcl $(CHANNEL_COMMON) -- $(CHANNEL_OPENROAD) $(CHANNEL_BUILD)/logs/scan_replace.log $(CHANNEL_FLOW)/scan_replace.tcl

channel-pdn: channel-scan-replace
	scripts/stage $(CHANNEL_STAMPS)/pdn $(CHANNEL_BUILD)/2_2_scan_replace.odb $(CHANNEL_FLOW)/pdn.tcl \
		$(CHANNEL_COMMON) -- $(CHANNEL_OPENROAD) $(CHANNEL_BUILD)/logs/pdn.log $(CHANNEL_FLOW)/pdn.tcl

# PLACEMENT
channel-global-place: channel-pdn
	scripts/stage $(CHANNEL_STAMPS)/global_place $(CHANNEL_BUILD)/2_3_pdn.odb $(CHANNEL_FLOW)/global_place.tcl \
		$(CHANNEL_COMMON) -- $(CHANNEL_OPENROAD) $(CHANNEL_BUILD)/logs/global_place.log $(CHANNEL_FLOW)/global_place.tcl

channel-scan-stitch: channel-global-place
	scripts/stage $(CHANNEL_STAMPS)/scan_stitch $(CHANNEL_BUILD)/3_3_place_gp.odb $(CHANNEL_FLOW)/scan_stitch.tcl \
		$(CHANNEL_COMMON) -- $(CHANNEL_OPENROAD) $(CHANNEL_BUILD)/logs/scan_stitch.log $(CHANNEL_FLOW)/scan_stitch.tcl

channel-detail-place: channel-scan-stitch
	scripts/stage $(CHANNEL_STAMPS)/detail_place $(CHANNEL_BUILD)/3_4_scan_stitch.odb \
		$(CHANNEL_FLOW)/detail_place.tcl $(CHANNEL_COMMON) -- $(CHANNEL_OPENROAD) $(CHANNEL_BUILD)/logs/detail_place.log $(CHANNEL_FLOW)/detail_place.tcl

channel-repair: channel-detail-place
	scripts/stage $(CHANNEL_STAMPS)/repair $(CHANNEL_BUILD)/3_5_place_dp.odb $(CHANNEL_FLOW)/repair.tcl \
		$(CHANNEL_COMMON) -- $(CHANNEL_OPENROAD) $(CHANNEL_BUILD)/logs/repair.log $(CHANNEL_FLOW)/repair.tcl

channel-place: channel-repair
	scripts/stage $(CHANNEL_STAMPS)/report $(CHANNEL_BUILD)/3_6_place_repair.odb $(CHANNEL_FLOW)/report.tcl \
		$(CHANNEL_COMMON) -- $(CHANNEL_OPENROAD) $(CHANNEL_BUILD)/logs/report.log $(CHANNEL_FLOW)/report.tcl

# CLOCK TREE
channel-cts: channel-place
	scripts/stage $(CHANNEL_STAMPS)/cts $(CHANNEL_BUILD)/3_6_place_repair.odb $(CHANNEL_FLOW)/cts.tcl \
		$(CHANNEL_COMMON) -- $(CHANNEL_OPENROAD) $(CHANNEL_BUILD)/logs/cts.log $(CHANNEL_FLOW)/cts.tcl

# ROUTING
channel-global-route: channel-cts
	scripts/stage $(CHANNEL_STAMPS)/global_route $(CHANNEL_BUILD)/4_1_cts.odb $(CHANNEL_FLOW)/global_route.tcl \
		$(CHANNEL_COMMON) -- $(CHANNEL_OPENROAD) $(CHANNEL_BUILD)/logs/global_route.log $(CHANNEL_FLOW)/global_route.tcl

channel-detail-route: channel-global-route
	scripts/stage $(CHANNEL_STAMPS)/detail_route $(CHANNEL_BUILD)/5_1_global_route.odb $(CHANNEL_FLOW)/detail_route.tcl \
		$(CHANNEL_COMMON) -- $(CHANNEL_OPENROAD) $(CHANNEL_BUILD)/logs/detail_route.log $(CHANNEL_FLOW)/detail_route.tcl

channel-final: channel-detail-route
	scripts/stage $(CHANNEL_STAMPS)/final $(CHANNEL_BUILD)/5_2_route.odb $(CHANNEL_FLOW)/final.tcl \
		$(CHANNEL_COMMON) -- $(CHANNEL_OPENROAD) $(CHANNEL_BUILD)/logs/final.log $(CHANNEL_FLOW)/final.tcl

# GDS
channel-gds: channel-final
	scripts/stage $(CHANNEL_STAMPS)/gds $(CHANNEL_BUILD)/6_final.def $(CHANNEL_FLOW)/stream.py \
		-- klayout -zz -rd def_file=$(CHANNEL_BUILD)/6_final.def -rd design_name=rpk_channel \
		-rd gds_file=$(CHANNEL_BUILD)/6_final.gds -r $(CHANNEL_FLOW)/stream.py

channel-route: channel-gds channel-views channel-routed-image

# VIEWS AND CHECKS
channel-views: channel-final
	for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do \
		scripts/stage $(CHANNEL_STAMPS)/views_$$corner $(CHANNEL_BUILD)/6_final.odb \
			$(CHANNEL_FLOW)/views.tcl $(CHANNEL_COMMON) -- env CHANNEL_CORNER=$$corner \
			$(CHANNEL_OPENROAD) $(CHANNEL_BUILD)/logs/views_$$corner.log $(CHANNEL_FLOW)/views.tcl || exit 1; \
	done
	scripts/stage $(CHANNEL_STAMPS)/abstract $(CHANNEL_BUILD)/6_final.odb $(CHANNEL_BUILD)/views/rpk_channel_shapes.lef \
		$(CHANNEL_FLOW)/abstract_antenna.py -- $(CHANNEL_ENV) openroad -python -no_init -exit \
		$(CHANNEL_FLOW)/abstract_antenna.py

channel-image: channel-place
	scripts/stage $(CHANNEL_STAMPS)/image $(CHANNEL_BUILD)/3_6_place_repair.def $(CHANNEL_FLOW)/image.py \
		-- klayout -zz -rd def_file=$(CHANNEL_BUILD)/3_6_place_repair.def \
		-rd cells_file=$(CHANNEL_BUILD)/reports/place_cells.txt -rd image_file=doc/images/rpk_channel_placed.png \
		-r $(CHANNEL_FLOW)/image.py

channel-routed-image: channel-gds
	scripts/stage $(CHANNEL_STAMPS)/routed_image $(CHANNEL_BUILD)/6_final.gds $(CHANNEL_FLOW)/routed_image.py \
		-- klayout -zz -rd gds_file=$(CHANNEL_BUILD)/6_final.gds -rd image_file=doc/images/rpk_channel_routed.png \
		-r $(CHANNEL_FLOW)/routed_image.py

channel-check: channel-place
	env CHANNEL_DB=$(CHANNEL_BUILD)/3_6_place_repair.odb openroad -no_init -exit scripts/check_floorplan.tcl

channel-ci: channel-scan-stitch
	env CHANNEL_DB=$(CHANNEL_BUILD)/3_4_scan_stitch.odb openroad -no_init -exit scripts/check_floorplan.tcl
