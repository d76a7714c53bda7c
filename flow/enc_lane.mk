LANE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
LANE_FLOW = $(LANE_ROOT)/flow/enc_lane
LANE_BUILD ?= $(LANE_ROOT)/build/enc_lane
LANE_RESULTS = $(LANE_BUILD)/results
LANE_REPORTS = $(LANE_BUILD)/reports
LANE_STAMPS = $(LANE_BUILD)/stamps
LANE_THREADS ?= 8
# Routing and the routed ECO take most of the top's build and run alone, on 12 threads.
LANE_ROUTE_THREADS ?= 12

lane_orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(LANE_FLOW)/$(1) \
	WORK_HOME=$(LANE_BUILD) \
	RESULTS_DIR=$(LANE_RESULTS) \
	LOG_DIR=$(LANE_BUILD)/logs \
	REPORTS_DIR=$(LANE_REPORTS) \
	OBJECTS_DIR=$(LANE_BUILD)/objects \
	NUM_CORES=$(LANE_THREADS)
LANE_ORFS = $(call lane_orfs,config.mk)
LANE_BACKEND = $(call lane_orfs,backend.mk)

# views of the routed tile
TILE_VIEWS ?= $(LANE_ROOT)/build/enc_tile/views
LANE_TILE_GDS = $(LANE_ROOT)/build/enc_tile/results/6_final.gds
LANE_TILE_FILES = $(addprefix $(TILE_VIEWS)/,enc_tile.lef enc_tile_slow.lib enc_tile_fast.lib) $(wildcard $(LANE_TILE_GDS))

# stage inputs
LANE_RTL = $(addprefix $(LANE_ROOT)/,$(shell jq -r '.files[]' $(LANE_ROOT)/design.json))
LANE_SETTINGS = $(LANE_FLOW)/config.mk $(LANE_FLOW)/setup.tcl $(LANE_ROOT)/constraints/enc_lane.func.sdc \
	$(LANE_ROOT)/flow/common/checks.tcl
LANE_SYNTH_INPUTS = $(LANE_RTL) $(LANE_ROOT)/design.json $(LANE_SETTINGS) $(LANE_FLOW)/synth_keep.tcl $(LANE_TILE_FILES)
LANE_FLOORPLAN_INPUTS = $(LANE_SETTINGS) $(addprefix $(LANE_FLOW)/,outline.tcl macros.tcl tapcell.tcl pdn.tcl scan_swap.tcl) \
	$(LANE_ROOT)/flow/common/scan.tcl
LANE_PLACE_INPUTS = $(LANE_SETTINGS) $(LANE_FLOW)/pins.tcl $(LANE_FLOW)/place_repair.tcl $(LANE_FLOW)/scan_stitch.tcl $(LANE_FLOW)/spine_place.tcl $(LANE_ROOT)/flow/common/port_buffers.tcl $(LANE_FLOW)/post_global_place.tcl \
	$(LANE_ROOT)/flow/common/scan.tcl
LANE_BACKEND_SETTINGS = $(LANE_SETTINGS) $(LANE_FLOW)/backend.mk
LANE_CTS_INPUTS = $(LANE_BACKEND_SETTINGS) $(LANE_FLOW)/cts_repair.tcl $(LANE_FLOW)/clock_trunk.tcl
LANE_ROUTE_INPUTS = $(LANE_BACKEND_SETTINGS) $(LANE_FLOW)/route_layers.tcl
LANE_ECO_INPUTS = $(LANE_BACKEND_SETTINGS) $(LANE_FLOW)/extract.tcl $(LANE_FLOW)/eco.tcl $(LANE_ROOT)/flow/common/via_resistance.tcl
LANE_TRIM_INPUTS = $(LANE_BACKEND_SETTINGS) $(LANE_FLOW)/extract.tcl $(LANE_FLOW)/eco.tcl $(LANE_FLOW)/trim.tcl $(LANE_ROOT)/flow/common/via_resistance.tcl
LANE_FINAL_INPUTS = $(LANE_BACKEND_SETTINGS)
LANE_VIEWS_INPUTS = $(LANE_BACKEND_SETTINGS) $(LANE_FLOW)/views.tcl $(LANE_ROOT)/flow/common/via_resistance.tcl $(LANE_FLOW)/views_model.sh $(LANE_FLOW)/views_model.tcl \
	$(addprefix $(TILE_VIEWS)/,enc_tile.v enc_tile_slow.spef enc_tile_typical.spef enc_tile_fast.spef)

LANE_SYNTH_COMMAND = $(LANE_ORFS) do-yosys-canonicalize do-yosys do-1_synth
LANE_FLOORPLAN_COMMAND = $(LANE_ORFS) do-floorplan
LANE_PLACE_COMMAND = $(LANE_ORFS) do-place
LANE_CTS_COMMAND = $(LANE_BACKEND) do-4_1_cts do-4_cts
LANE_ROUTE_COMMAND = $(LANE_BACKEND) NUM_CORES=$(LANE_ROUTE_THREADS) do-5_1_grt do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
LANE_ECO_COMMAND = $(LANE_BACKEND) run RUN_SCRIPT=$(LANE_FLOW)/extract.tcl RUN_LOG_NAME_STEM=5_4_extract && \
	$(LANE_BACKEND) NUM_CORES=$(LANE_ROUTE_THREADS) run RUN_SCRIPT=$(LANE_FLOW)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco

# The trim swaps threshold voltages on the ECO's routed database, timed on its own
# extraction; no wire changes.
LANE_TRIM_COMMAND = $(LANE_BACKEND) run RUN_SCRIPT=$(LANE_FLOW)/extract.tcl RUN_LOG_NAME_STEM=5_5_extract LANE_EXTRACT=5_4_eco && \
	$(LANE_BACKEND) run RUN_SCRIPT=$(LANE_FLOW)/trim.tcl RUN_LOG_NAME_STEM=5_5_trim

# The final report reads 6_1_fill.odb, which stands for the database after the trim
# here, because the top has no metal fill.
LANE_FINAL_COMMAND = cp $(LANE_RESULTS)/5_5_trim.odb $(LANE_RESULTS)/6_1_fill.odb && \
	cp $(LANE_RESULTS)/5_route.sdc $(LANE_RESULTS)/6_1_fill.sdc && \
	$(LANE_BACKEND) do-6_final.sdc do-6_report do-gds

# Each timing view is written in a session of its own, because with several corners
# loaded every view gets the slow corner's clock to output.
LANE_VIEWS_COMMAND = for corner in slow typical fast; do \
		$(LANE_BACKEND) run RUN_SCRIPT=$(LANE_FLOW)/views.tcl RUN_LOG_NAME_STEM=7_views_$$corner \
			CORNERS=$$corner LANE_VIEWS_DIR=$(LANE_BUILD)/views || exit 1; \
	done && \
	bash $(LANE_FLOW)/views_model.sh $(LANE_BUILD)/views $(TILE_VIEWS) $(LANE_ROOT)/constraints/enc_lane.func.sdc $(LANE_BUILD)/logs

# A stage runs again only when the content of its inputs, the tools, its command or
# the stage before it has changed.
# The build folder's path is left out of the command, so a build made in another folder
# stays up to date where it is moved.
# $(1) stage, $(2) inputs, $(3) stage before, $(4) result, $(5) command
define lane_stage
	@mkdir -p $(LANE_STAMPS)
	@set -o pipefail; \
	hash=$$( { yosys -V; openroad -version; echo '$(subst $(LANE_ROOT),.,$(subst $(LANE_BUILD),BUILD,$(5)))'; cat $(2) $(if $(3),$(LANE_STAMPS)/$(3)); } | sha256sum | cut -c1-64) || exit 1; \
	if [ -f $(4) ] && [ "$$hash" = "$$(cat $(LANE_STAMPS)/$(1) 2>/dev/null)" ]; then \
		echo "enc_lane $(1) is up to date"; exit 0; \
	fi; \
	rm -f $(LANE_STAMPS)/$(1); \
	start=$$(date +%s); \
	$(5) || exit 1; \
	echo $$hash > $(LANE_STAMPS)/$(1); \
	echo "enc_lane $(1) took $$(( $$(date +%s) - start )) s" | tee -a $(LANE_STAMPS)/times.txt
endef

.PHONY: lane-tile-views lane-tile-early lane-synth lane-floorplan lane-place lane-cts lane-route lane-eco lane-trim lane-final lane-views \
	lane-early lane-check lane-timing lane-clock lane-picture lane-ci

# The tile's own flow brings its views up to date. LANE_TILE_TARGET= takes them as they
# stand, for a top run beside a tile run that is still writing them.
LANE_TILE_TARGET ?= tile-views

lane-tile-views: $(LANE_TILE_TARGET)
	@for file in $(LANE_TILE_FILES); do test -s $$file || { echo "missing tile view $$file"; exit 1; }; done

lane-synth: lane-tile-views
	$(call lane_stage,synth,$(LANE_SYNTH_INPUTS),,$(LANE_RESULTS)/1_synth.odb,$(LANE_SYNTH_COMMAND))

lane-floorplan: lane-synth
	$(call lane_stage,floorplan,$(LANE_FLOORPLAN_INPUTS),synth,$(LANE_RESULTS)/2_floorplan.odb,$(LANE_FLOORPLAN_COMMAND))

lane-place: lane-floorplan
	$(call lane_stage,place,$(LANE_PLACE_INPUTS),floorplan,$(LANE_RESULTS)/3_place.odb,$(LANE_PLACE_COMMAND))

lane-cts: lane-place
	$(call lane_stage,cts,$(LANE_CTS_INPUTS),place,$(LANE_RESULTS)/4_cts.odb,$(LANE_CTS_COMMAND))

lane-route: lane-cts
	$(call lane_stage,route,$(LANE_ROUTE_INPUTS),cts,$(LANE_RESULTS)/5_route.odb,$(LANE_ROUTE_COMMAND))

lane-eco: lane-route
	$(call lane_stage,eco,$(LANE_ECO_INPUTS),route,$(LANE_RESULTS)/5_4_eco.odb,$(LANE_ECO_COMMAND))

lane-trim: lane-eco
	$(call lane_stage,trim,$(LANE_TRIM_INPUTS),eco,$(LANE_RESULTS)/5_5_trim.odb,$(LANE_TRIM_COMMAND))

lane-final: lane-trim
	$(call lane_stage,final,$(LANE_FINAL_INPUTS),trim,$(LANE_RESULTS)/6_final.gds,$(LANE_FINAL_COMMAND))

lane-views: lane-final
	$(call lane_stage,views,$(LANE_VIEWS_INPUTS),final,$(LANE_BUILD)/views/enc_lane.lef,$(LANE_VIEWS_COMMAND))

lane-early: lane-place
	cd $(LANE_ROOT) && signoff run signoff/enc_lane.toml --early $(LANE_RESULTS)/3_place.odb

# checks and reports of one stage, the placed database unless told otherwise
LANE_CHECK_ODB ?= $(LANE_RESULTS)/3_place.odb
LANE_TIMING_STAGE ?= 3_place

lane-check:
	$(LANE_ORFS) run RUN_SCRIPT=$(LANE_ROOT)/scripts/check_lane_floorplan.tcl \
		RUN_LOG_NAME_STEM=check_lane_floorplan LANE_CHECK_ODB=$(LANE_CHECK_ODB)

lane-timing:
	$(LANE_BACKEND) run RUN_SCRIPT=$(LANE_FLOW)/timing.tcl RUN_LOG_NAME_STEM=timing_$(LANE_TIMING_STAGE) \
		LANE_TIMING_STAGE=$(LANE_TIMING_STAGE) LANE_TIMING_REPORT=$(LANE_REPORTS)/$(LANE_TIMING_STAGE)_timing.txt

# clock arrivals at the tile pins and the top's registers, one corner a session
lane-clock:
	rm -f $(LANE_REPORTS)/clock_report.txt
	for corner in slow fast; do \
		$(LANE_BACKEND) run RUN_SCRIPT=$(LANE_FLOW)/clock_report.tcl RUN_LOG_NAME_STEM=clock_report_$$corner \
			CORNERS=$$corner LANE_CLOCK_STAGE=$(LANE_TIMING_STAGE) LANE_CLOCK_REPORT=$(LANE_REPORTS)/clock_report.txt || exit 1; \
	done

LANE_PICTURE_STAGE ?= 3_place

lane-picture:
	$(LANE_ORFS) run RUN_SCRIPT=$(LANE_FLOW)/picture.tcl RUN_LOG_NAME_STEM=picture \
		LANE_PICTURE_STAGE=$(LANE_PICTURE_STAGE) LANE_PICTURE=$(LANE_REPORTS)/enc_lane_$(LANE_PICTURE_STAGE).png

# CI places the tile but does not route it, so the top is synthesized there against
# views written from the tile's global placement, one corner a session. The clock port
# loses its driving cell for this, or write_timing_model would count that buffer into
# every arc.
LANE_EARLY_TILE = $(LANE_BUILD)/tile_early

lane-tile-early: $(LANE_ROOT)/build/enc_tile/results/3_3_place_gp.odb $(LANE_ROOT)/constraints/enc_tile.func.sdc
	mkdir -p $(LANE_EARLY_TILE)
	ln -sf $< $(LANE_EARLY_TILE)/3_place.odb
	sed 's/^\(set_driving_cell .*\)\[all_inputs\]/\1[all_inputs -no_clocks]/' \
		$(LANE_ROOT)/constraints/enc_tile.func.sdc > $(LANE_EARLY_TILE)/3_place.sdc
	grep -q 'all_inputs -no_clocks' $(LANE_EARLY_TILE)/3_place.sdc
	for corner in slow fast; do \
		$(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
			DESIGN_CONFIG=$(LANE_ROOT)/flow/enc_tile/config.mk \
			WORK_HOME=$(LANE_EARLY_TILE) RESULTS_DIR=$(LANE_EARLY_TILE) LOG_DIR=$(LANE_EARLY_TILE)/logs/$$corner \
			REPORTS_DIR=$(LANE_EARLY_TILE)/reports OBJECTS_DIR=$(LANE_EARLY_TILE)/objects NUM_CORES=$(LANE_THREADS) \
			ABSTRACT_SOURCE=3_place CORNERS=$$corner do-generate_abstract || exit 1; \
	done

lane-ci:
	$(MAKE) --no-print-directory -f $(LANE_ROOT)/Makefile lane-synth LANE_TILE_TARGET=lane-tile-early TILE_VIEWS=$(LANE_EARLY_TILE)
	cd $(LANE_ROOT) && signoff run signoff/enc_lane.toml --early $(LANE_RESULTS)/1_2_yosys.v --out build/signoff/enc_lane.early
