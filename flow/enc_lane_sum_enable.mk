# Release 1.1: the SUM_ENABLE register as an ECO on release 1.0's routed top.
# Release 1.0's tree stays as it is. The patches in eco/ are applied to a copy of it, whose
# RTL is synthesized into a build folder of its own, and the ECO edits a copy of release
# 1.0's final top database. The tile is used as released.
# The Makefile no longer includes this file, because the RTL now holds SUM_ENABLE and the
# top is laid out from it. The file, eco/ and flow/enc_lane_sum_enable/ run at commit
# 5c3ff90 (release 1.1), whose Makefile includes it.

SUM_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SUM_FLOW = $(SUM_ROOT)/flow/enc_lane_sum_enable
SUM_TREE = $(SUM_ROOT)/build/sum_enable/tree
SUM_BUILD ?= $(SUM_ROOT)/build/enc_lane_sum_enable
SUM_RESULTS = $(SUM_BUILD)/results
SUM_REPORTS = $(SUM_BUILD)/reports
SUM_STAMPS = $(SUM_BUILD)/stamps
SUM_PATCHES = $(sort $(wildcard $(SUM_ROOT)/eco/*.patch))
SUM_THREADS ?= 8
SUM_ROUTE_THREADS ?= 12

# release 1.0's top, its settings for the back-end steps
SUM_BACKEND = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(SUM_ROOT)/flow/enc_lane/backend.mk \
	WORK_HOME=$(SUM_BUILD) \
	RESULTS_DIR=$(SUM_RESULTS) \
	LOG_DIR=$(SUM_BUILD)/logs \
	REPORTS_DIR=$(SUM_REPORTS) \
	OBJECTS_DIR=$(SUM_BUILD)/objects \
	NUM_CORES=$(SUM_THREADS)

# $(1) stage, $(2) inputs, $(3) stage before, $(4) result, $(5) command
define sum_stage
	@mkdir -p $(SUM_STAMPS)
	@set -o pipefail; \
	hash=$$( { yosys -V; openroad -version; echo '$(subst $(SUM_ROOT),.,$(subst $(SUM_BUILD),BUILD,$(5)))'; cat $(2) $(if $(3),$(SUM_STAMPS)/$(3)); } | sha256sum | cut -c1-64) || exit 1; \
	if [ -f $(4) ] && [ "$$hash" = "$$(cat $(SUM_STAMPS)/$(1) 2>/dev/null)" ]; then \
		echo "enc_lane_sum_enable $(1) is up to date"; exit 0; \
	fi; \
	rm -f $(SUM_STAMPS)/$(1); \
	start=$$(date +%s); \
	$(5) || exit 1; \
	echo $$hash > $(SUM_STAMPS)/$(1); \
	echo "enc_lane_sum_enable $(1) took $$(( $$(date +%s) - start )) s" | tee -a $(SUM_STAMPS)/times.txt
endef

.PHONY: sum-enable-tree sum-enable-synth sum-enable-eco sum-enable-timing sum-enable-final sum-enable-views sum-enable-bench

# The copy holds the tracked files with the patches applied, and reaches the released
# tile through a link, so its synthesis reads the tile's views as released. Sign-off
# reads paths from the project's root, so the copy's design file is written again with
# its paths into the copy.
sum-enable-tree:
	rm -rf $(SUM_TREE)
	mkdir -p $(SUM_TREE)/build
	cd $(SUM_ROOT) && git ls-files -z | xargs -0 tar -cf - | tar -xf - -C $(SUM_TREE)
	for patch in $(SUM_PATCHES); do patch -s -p1 -d $(SUM_TREE) < $$patch || exit 1; done
	ln -s ../../../enc_tile $(SUM_TREE)/build/enc_tile
	jq --arg tree build/sum_enable/tree/ \
		'(.files, .bench.files, .bench.data, .flow.sdc) |= map($$tree + .) | (.spec, .model, .flow.config) |= $$tree + .' \
		$(SUM_TREE)/design.json > $(SUM_ROOT)/build/sum_enable/design.json

sum-enable-synth: sum-enable-tree tile-views
	$(MAKE) --no-print-directory -C $(SUM_TREE) lane-synth LANE_BUILD=$(SUM_BUILD) LANE_TILE_TARGET= LANE_THREADS=$(SUM_THREADS)

# ECO on a copy of release 1.0's final top database
SUM_ECO_INPUTS = $(addprefix $(SUM_FLOW)/,eco.tcl route.tcl wires.tcl) \
	$(SUM_ROOT)/flow/enc_lane/backend.mk $(SUM_ROOT)/flow/enc_lane/config.mk \
	$(SUM_ROOT)/flow/enc_lane/route_layers.tcl $(LANE_STAMPS)/final
SUM_ECO_COMMAND = mkdir -p $(SUM_RESULTS) && \
	cp $(LANE_RESULTS)/6_final.odb $(SUM_RESULTS)/6_0_release.odb && \
	cp $(LANE_RESULTS)/6_final.sdc $(SUM_RESULTS)/6_0_release.sdc && \
	cp $(LANE_RESULTS)/6_final.spef $(SUM_RESULTS)/6_0_release.spef && \
	$(SUM_BACKEND) run RUN_SCRIPT=$(SUM_FLOW)/eco.tcl RUN_LOG_NAME_STEM=6_0_eco && \
	$(SUM_BACKEND) NUM_CORES=$(SUM_ROUTE_THREADS) run RUN_SCRIPT=$(SUM_FLOW)/route.tcl RUN_LOG_NAME_STEM=6_0_route

# The timing stage starts from the routed database, which it keeps as 6_1_routed.odb and
# takes again whenever the ECO stage has written a new 6_1_fill.odb.
SUM_TIMING_COMMAND = { cmp -s $(SUM_RESULTS)/6_1_fill.odb $(SUM_RESULTS)/6_1_timed.odb || \
		cp $(SUM_RESULTS)/6_1_fill.odb $(SUM_RESULTS)/6_1_routed.odb; } && \
	$(SUM_BACKEND) run RUN_SCRIPT=$(SUM_FLOW)/timing.tcl RUN_LOG_NAME_STEM=6_1_timing && \
	$(SUM_BACKEND) run RUN_SCRIPT=$(SUM_FLOW)/swaps.tcl RUN_LOG_NAME_STEM=6_1_swaps && \
	cp $(SUM_RESULTS)/6_1_timed.odb $(SUM_RESULTS)/6_1_fill.odb

SUM_FINAL_COMMAND = $(SUM_BACKEND) do-6_final.sdc do-6_report do-gds

SUM_VIEWS_INPUTS = $(LANE_VIEWS_INPUTS)
SUM_VIEWS_COMMAND = for corner in slow typical fast; do \
		$(SUM_BACKEND) run RUN_SCRIPT=$(SUM_ROOT)/flow/enc_lane/views.tcl RUN_LOG_NAME_STEM=7_views_$$corner \
			CORNERS=$$corner LANE_VIEWS_DIR=$(SUM_BUILD)/views || exit 1; \
	done && \
	bash $(SUM_ROOT)/flow/enc_lane/views_model.sh $(SUM_BUILD)/views $(TILE_VIEWS) $(SUM_ROOT)/constraints/enc_lane.func.sdc $(SUM_BUILD)/logs

sum-enable-eco: sum-enable-synth lane-final
	$(call sum_stage,eco,$(SUM_ECO_INPUTS),,$(SUM_RESULTS)/6_1_fill.odb,$(SUM_ECO_COMMAND))

sum-enable-timing: sum-enable-eco
	$(call sum_stage,timing,$(SUM_FLOW)/timing.tcl $(SUM_FLOW)/swaps.tcl $(SUM_ROOT)/flow/common/via_resistance.tcl,eco,$(SUM_RESULTS)/6_1_timed.odb,$(SUM_TIMING_COMMAND))

sum-enable-final: sum-enable-timing
	$(call sum_stage,final,$(SUM_FLOW)/eco.tcl,timing,$(SUM_RESULTS)/6_final.gds,$(SUM_FINAL_COMMAND))

sum-enable-views: sum-enable-final
	$(call sum_stage,views,$(SUM_VIEWS_INPUTS),final,$(SUM_BUILD)/views/enc_lane.lef,$(SUM_VIEWS_COMMAND))

# function of the patched copy, as CI runs it
sum-enable-bench: sum-enable-tree
	$(SIGNOFF) run signoff/enc_lane_sum_enable.toml --only lock,design,bench --out build/signoff/bench_enc_lane_sum_enable

sum-enable-coverage: sum-enable-tree
	$(SIGNOFF) run signoff/enc_lane_sum_enable.toml -j $(JOBS) --only coverage --out build/signoff/coverage_enc_lane_sum_enable

sum-enable-mutants: sum-enable-tree
	$(SIGNOFF) run signoff/enc_lane_sum_enable.toml -j $(JOBS) --only mutants --out build/signoff/mutants_enc_lane_sum_enable

# sign-off and the own checks on the ECO's database
SUM_SIGNOFF = build/signoff/enc_lane_sum_enable_full
SUM_CHECKS = $(SUM_ROOT)/build/checks_sum_enable
SUM_OWN_CHECKS = sum-enable-fourstate sum-enable-scan sum-enable-gating sum-enable-flat-timing sum-enable-clock-skew \
	sum-enable-liberty-check sum-enable-floorplan-check sum-enable-power-workloads

.PHONY: sum-enable-signoff sum-enable-checks $(SUM_OWN_CHECKS)

sum-enable-signoff: sum-enable-views
	$(SIGNOFF) run signoff/enc_lane_sum_enable.toml -j $(JOBS) $(SIGNOFF_FLAGS) --out $(SUM_SIGNOFF)

sum-enable-checks:
	$(MAKE) -k -j 4 $(SUM_OWN_CHECKS)

sum-enable-fourstate:
	cd $(SUM_TREE) && CHECKS_BUILD=$(SUM_CHECKS) bash scripts/fourstate_reset.sh lane

sum-enable-scan:
	CHECKS_BUILD=$(SUM_CHECKS) bash scripts/scan_shift.sh $(SUM_RESULTS)/6_final.v 9 \
		--tile-netlist build/enc_tile/results/6_final.v --simulator verilator

sum-enable-gating:
	CHECKS_BUILD=$(SUM_CHECKS) $(PYTHON) scripts/gating_share.py $(SUM_RESULTS)/6_final.v --tile build/enc_tile/results/6_final.v

sum-enable-flat-timing:
	status=0; for corner in slow:SS fast:FF; do \
		CHECKS_BUILD=$(SUM_CHECKS) bash scripts/flat_timing.sh timing --corner $${corner%:*} \
			--top-netlist $(SUM_SIGNOFF)/layout/final.v --top-spef $(SUM_SIGNOFF)/parasitics/$${corner#*:}.spef || status=1; \
	done; exit $$status

sum-enable-clock-skew:
	status=0; for corner in slow:SS typical:TT fast:FF; do \
		CHECKS_BUILD=$(SUM_CHECKS) bash scripts/flat_timing.sh skew --corner $${corner%:*} \
			--top-netlist $(SUM_SIGNOFF)/layout/final.v --top-spef $(SUM_SIGNOFF)/parasitics/$${corner#*:}.spef || status=1; \
	done; exit $$status

sum-enable-liberty-check:
	status=0; for corner in slow:SS typical:TT fast:FF; do \
		CHECKS_BUILD=$(SUM_CHECKS) bash scripts/liberty_check.sh lane --corner $${corner%:*} --views $(SUM_BUILD)/views \
			--netlist $(SUM_SIGNOFF)/layout/final.v --spef $(SUM_SIGNOFF)/parasitics/$${corner#*:}.spef || status=1; \
	done; exit $$status

# layout picture of the ECO
sum-enable-picture:
	$(SUM_BACKEND) run RUN_SCRIPT=$(SUM_FLOW)/picture.tcl RUN_LOG_NAME_STEM=picture \
		SUM_PICTURE=$(SUM_REPORTS)/enc_lane_sum_enable.png

sum-enable-floorplan-check:
	$(MAKE) --no-print-directory floorplan-check FLOORPLAN_DATABASES=lane:$(SUM_RESULTS)/6_final.odb

# The tile runs in place are release 1.0's, linked into the ECO's folder: the tile is
# the same database, and the three workloads leave SUM_ENABLE at its reset value, so
# the patched lane drives the tiles' pins as release 1.0 does. The lane runs are the
# ECO's own.
SUM_POWER = build/signoff/sum_enable_power

sum-enable-power-workloads:
	mkdir -p $(SUM_POWER)
	for run in build/signoff/power_tile_*_*; do \
		[ -d $$run ] && ln -sfn ../$$(basename $$run) $(SUM_POWER)/$$(basename $$run); \
	done; true
	bash scripts/power_workloads.sh --lane-only --reuse --jobs 3 --out $(SUM_POWER) --config-prefix signoff/enc_lane_sum_enable
