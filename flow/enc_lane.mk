LANE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
LANE_BUILD ?= $(LANE_ROOT)/build/enc_lane
LANE_RESULTS = $(LANE_BUILD)/results

LANE_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(LANE_ROOT)/flow/enc_lane/config.mk \
	WORK_HOME=$(LANE_BUILD) \
	RESULTS_DIR=$(LANE_RESULTS) \
	LOG_DIR=$(LANE_BUILD)/logs \
	REPORTS_DIR=$(LANE_BUILD)/reports \
	OBJECTS_DIR=$(LANE_BUILD)/objects \
	NUM_CORES=4

.PHONY: lane-tile-views lane-synth lane-floorplan lane-place lane-early lane-check lane-timing lane-picture

# tile views
# The tile's abstract comes from its placed database, one corner per session, because with
# both corners loaded the fast view takes the slow clock-to-output. The clock port loses its
# driving cell for this, or write_timing_model would count that buffer into every arc.
LANE_TILE_PLACED ?= $(LANE_ROOT)/build/enc_tile/results/3_place.odb
LANE_TILE = $(LANE_BUILD)/tile

lane-tile-views: $(LANE_TILE)/enc_tile.lef

$(LANE_TILE)/enc_tile.lef: $(LANE_TILE_PLACED) $(LANE_ROOT)/constraints/enc_tile.func.sdc
	mkdir -p $(LANE_TILE)
	ln -sf $(LANE_TILE_PLACED) $(LANE_TILE)/3_place.odb
	sed 's/^\(set_driving_cell .*\)\[all_inputs\]/\1[all_inputs -no_clocks]/' \
		$(LANE_ROOT)/constraints/enc_tile.func.sdc > $(LANE_TILE)/3_place.sdc
	grep -q 'all_inputs -no_clocks' $(LANE_TILE)/3_place.sdc
	for corner in slow typ fast; do \
		$(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
			DESIGN_CONFIG=$(LANE_ROOT)/flow/enc_tile/config.mk \
			WORK_HOME=$(LANE_TILE) RESULTS_DIR=$(LANE_TILE) LOG_DIR=$(LANE_TILE)/logs/$$corner \
			REPORTS_DIR=$(LANE_TILE)/reports OBJECTS_DIR=$(LANE_TILE)/objects NUM_CORES=4 \
			TYP_LIB_FILES='$$(TC_NLDM_LIB_FILES)' ABSTRACT_SOURCE=3_place CORNERS=$$corner \
			do-generate_abstract || exit 1; \
	done

lane-synth: lane-tile-views
	$(LANE_ORFS) synth

lane-floorplan: lane-tile-views
	$(LANE_ORFS) floorplan

lane-place: lane-tile-views
	$(LANE_ORFS) place

lane-early: lane-place
	cd $(LANE_ROOT) && signoff run signoff/enc_lane.toml --early $(LANE_RESULTS)/3_place.odb

# the placed database unless LANE_CHECK_ODB names another
LANE_CHECK_ODB ?= $(LANE_RESULTS)/3_place.odb

lane-check: lane-place
	$(LANE_ORFS) run RUN_SCRIPT=$(LANE_ROOT)/scripts/check_lane_floorplan.tcl \
		RUN_LOG_NAME_STEM=check_lane_floorplan LANE_CHECK_ODB=$(LANE_CHECK_ODB)

lane-timing: lane-place
	$(LANE_ORFS) run RUN_SCRIPT=$(LANE_ROOT)/flow/enc_lane/timing.tcl RUN_LOG_NAME_STEM=timing \
		LANE_TIMING_STAGE=3_place LANE_TIMING_REPORT=$(LANE_BUILD)/reports/3_place_timing.txt

lane-picture: lane-place
	$(LANE_ORFS) run RUN_SCRIPT=$(LANE_ROOT)/flow/enc_lane/picture.tcl RUN_LOG_NAME_STEM=picture \
		LANE_PICTURE=$(LANE_BUILD)/reports/enc_lane_place.png

# CI: the top's constraints judged on its synthesized netlist, with tile views taken from
# the tile's global placement, since CI places only the tile
.PHONY: lane-ci
lane-ci:
	$(MAKE) --no-print-directory -f $(LANE_ROOT)/Makefile lane-synth LANE_TILE_PLACED=$(LANE_ROOT)/build/enc_tile/results/3_3_place_gp.odb
	cd $(LANE_ROOT) && signoff run signoff/enc_lane.toml --early $(LANE_RESULTS)/1_2_yosys.v --out build/signoff/enc_lane.early
