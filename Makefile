SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF_CONFIG := signoff/lohr_ddp.toml
SIGNOFF_JOBS ?= 8
export FLOW_HOME ?= /opt/orfs/flow

.PHONY: ci test-model cases bench function check-floorplan early signoff

-include flow/flow.mk
-include murphi/model.mk

# model and its cases
test-model:
	$(PYTHON) -m pytest -q -p no:cacheprovider model/tests

cases:
	$(PYTHON) model/gen_cases.py

# function checks of the sign-off command
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench -j $(SIGNOFF_JOBS)

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/function -j $(SIGNOFF_JOBS)

# placed database against the floorplan and scan targets
check-floorplan: place
	openroad -no_init -no_splash -exit -threads 2 -python scripts/check_floorplan.py build/flow/4_place.odb

early: place
	signoff run $(SIGNOFF_CONFIG) --early build/flow/4_place.odb -j $(SIGNOFF_JOBS)

# synthesis and placement take longest, so under make -j the other steps
# run beside them
ci: check-floorplan scan-shift early test-model xcheck directed function

# scan shift through the stitched chains, and unknowns after reset
SCAN_DB ?= build/flow/4_place.odb

.PHONY: scan-shift xcheck

scan-shift: place
	scripts/scan_shift/run.sh $(SCAN_DB)

xcheck:
	scripts/xcheck/run.sh

# directed cases of the second review
.PHONY: directed
directed:
	tests/directed/run.sh

# whole sign-off from a clean checkout, several hours: the flow to GDS, the
# hand-off views, the project's own checks on the final database, then the
# command itself
signoff: gds views
	$(MAKE) xcheck
	$(MAKE) scan-shift SCAN_DB=build/flow/6_final.odb
	openroad -no_init -no_splash -exit -threads 2 -python scripts/check_floorplan.py build/flow/6_final.odb
	grep -q ': met' build/flow/reports/track_use.txt
	openroad -no_init -no_splash -exit -python scripts/power_sources.py build/flow/6_final.odb build/power_sources.toml
	cmp build/power_sources.toml signoff/lohr_ddp.power.toml
	cat build/flow/reports/clock_tree_final.txt
	signoff run $(SIGNOFF_CONFIG) --record -j $(SIGNOFF_JOBS)

