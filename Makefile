# Brambling-ENC build. Results go to build/, which may be a link to a cache folder.

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
JOBS ?= 8

.PHONY: all vectors model-test bench bench-tile bench-lane coverage mutants fourstate scan gating ci ci-mutants signoff clean \
	flat-timing clock-skew power-workloads liberty-check floorplan-check

all: bench

# reference model and vectors
vectors:
	$(PYTHON) model/gen_vectors.py

model-test:
	$(PYTHON) model/test_enc_model.py

# testbenches through sign-off's function group
bench: bench-tile bench-lane

bench-tile:
	$(SIGNOFF) run signoff/enc_tile.toml --only lock,design,bench --out build/signoff/bench_enc_tile

bench-lane:
	$(SIGNOFF) run signoff/enc_lane.toml --only lock,design,bench --out build/signoff/bench_enc_lane

coverage:
	$(SIGNOFF) run signoff/enc_tile.toml -j $(JOBS) --only coverage --out build/signoff/coverage_enc_tile
	$(SIGNOFF) run signoff/enc_lane.toml -j $(JOBS) --only coverage --out build/signoff/coverage_enc_lane

mutants: mutants-tile mutants-lane

.PHONY: mutants-tile mutants-lane

mutants-tile:
	$(SIGNOFF) run signoff/enc_tile.toml -j $(JOBS) --only mutants --out build/signoff/mutants_enc_tile

mutants-lane:
	$(SIGNOFF) run signoff/enc_lane.toml -j $(JOBS) --only mutants --out build/signoff/mutants_enc_lane

# own checks
fourstate:
	bash scripts/fourstate_reset.sh tile
	bash scripts/fourstate_reset.sh lane

TILE_NETLIST ?= build/enc_tile/results/1_2_yosys.v
LANE_NETLIST ?= build/enc_lane/results/1_2_yosys.v

scan:
	bash scripts/scan_shift.sh build/enc_tile/results/6_final.v 8
	bash scripts/scan_shift.sh build/enc_lane/results/6_final.v 9 --tile-netlist build/enc_tile/results/6_final.v --simulator verilator

gating:
	$(PYTHON) scripts/gating_share.py $(TILE_NETLIST)
	$(PYTHON) scripts/gating_share.py $(LANE_NETLIST) --tile $(TILE_NETLIST)

# floorplan rules, each database given as LEVEL:FILE and held to the rules of its level
FLOORPLAN_DATABASES ?= tile:build/enc_tile/results/6_final.odb lane:build/enc_lane/results/6_final.odb

floorplan-check:
	status=0; for entry in $(FLOORPLAN_DATABASES); do \
		level=$${entry%%:*}; \
		odb=$$(realpath -e $${entry#*:}) || { echo "cannot read $${entry#*:}"; status=1; continue; }; \
		echo "floorplan rules of $$level on $$odb"; \
		case $$level in \
			tile) $(MAKE) --no-print-directory tile-check TILE_PLACED=$$odb ;; \
			lane) $(MAKE) --no-print-directory lane-check LANE_CHECK_ODB=$$odb ;; \
			*) echo "no floorplan rules for $$level"; false ;; \
		esac || status=1; \
	done; exit $$status

-include flow/enc_tile.mk
-include flow/enc_lane.mk

ci: model-test bench coverage fourstate tile-ci lane-ci gating ci-mutants

# The mutant runs of the two levels take most of CI's time, so CI runs them side by side.
CI_MUTANT_JOBS ?= 7
ci-mutants:
	$(MAKE) --no-print-directory -j 2 -O mutants-tile mutants-lane JOBS=$(CI_MUTANT_JOBS)

# every level from a clean checkout to GDS, then sign-off and the own checks
# own checks on the signed-off databases, four at a time
OWN_CHECKS = fourstate scan gating flat-timing clock-skew power-workloads liberty-check floorplan-check
SIGNOFF_FLAGS ?=

# The 48 tile power runs in place need only the routed tile and the lane's RTL bench,
# so they run beside the top's build (two at a time) and the own checks then reuse them.
EARLY_POWER_JOBS ?= 2

signoff:
	$(MAKE) tile-views
	mkdir -p build/signoff
	status=0; \
	$(MAKE) power-workloads-tiles POWER_JOBS=$(EARLY_POWER_JOBS) > build/signoff/power_tiles_early.log 2>&1 & early=$$!; \
	$(SIGNOFF) run signoff/enc_tile.toml -j $(JOBS) $(SIGNOFF_FLAGS) --out build/signoff/enc_tile_record || status=1; \
	$(MAKE) lane-views || { wait $$early; exit 1; }; \
	$(SIGNOFF) run signoff/enc_lane.toml -j $(JOBS) $(SIGNOFF_FLAGS) --out build/signoff/enc_lane_full || status=1; \
	wait $$early || { echo "tile power runs in place failed, log in build/signoff/power_tiles_early.log"; status=1; }; \
	$(MAKE) -k -j 4 $(OWN_CHECKS) \
		TILE_NETLIST=build/enc_tile/results/6_final.v LANE_NETLIST=build/enc_lane/results/6_final.v || status=1; \
	exit $$status

clean:
	rm -rf build/*

# flat timing of the lane and its 16 tiles, from sign-off's netlists and parasitics
.PHONY: flat-timing clock-skew

flat-timing:
	status=0; for corner in slow fast; do bash scripts/flat_timing.sh timing --corner $$corner || status=1; done; exit $$status

clock-skew:
	status=0; for corner in slow typical fast; do bash scripts/flat_timing.sh skew --corner $$corner || status=1; done; exit $$status

# power of the three workloads from gate-level activity, the top's cells and every tile in place
.PHONY: power-workloads power-workloads-tiles

POWER_JOBS ?= 3

power-workloads:
	bash scripts/power_workloads.sh --reuse --jobs $(POWER_JOBS)

power-workloads-tiles:
	bash scripts/power_workloads.sh --tiles-only --reuse --jobs $(POWER_JOBS)

# hand-off set of both levels, from what the views stages left
.PHONY: handoff

handoff:
	bash scripts/handoff.sh --out build/handoff

# Liberty views against each level's own timing, from sign-off's netlists and parasitics
.PHONY: liberty-check

liberty-check:
	status=0; for corner in slow typical fast; do \
		bash scripts/liberty_check.sh tile --corner $$corner || status=1; \
		bash scripts/liberty_check.sh lane --corner $$corner || status=1; \
	done; exit $$status

