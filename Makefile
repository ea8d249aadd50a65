SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF_CONFIG := signoff/lohr_ddp.toml
SIGNOFF_JOBS ?= 8
export FLOW_HOME ?= /opt/orfs/flow

.PHONY: ci test-model cases bench function check-floorplan check-lef pin-table early signoff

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

# hand-off abstract against the die, the keep-out and the port table
check-lef:
	openroad -no_init -no_splash -exit -threads 2 -python scripts/check_lef.py $(LOHR_VIEWS)/lohr_ddp.lef $(LOHR_VIEWS_DB) doc/interface.rst

# pin tables of doc/integration.rst from the abstract
pin-table:
	$(PYTHON) scripts/gen_pin_table.py $(LOHR_VIEWS)/lohr_ddp.lef doc/integration_pins.inc

early: place
	signoff run $(SIGNOFF_CONFIG) --early build/flow/4_place.odb -j $(SIGNOFF_JOBS)

# synthesis and placement take longest, so under make -j the other steps
# run beside them
ci: check-floorplan scan-shift early test-model xcheck cross-reset directed function

# scan shift through the stitched chains, and unknowns after reset
SCAN_DB ?= build/flow/4_place.odb

.PHONY: scan-shift xcheck cross-reset

scan-shift: place
	scripts/scan_shift/run.sh $(SCAN_DB)

xcheck:
	scripts/xcheck/run.sh

# clears of the registers read across the clock domains, and of the flops
# that feed them
cross-reset: synth
	$(PYTHON) scripts/check_cross_reset.py $(LOHR_BUILD)/1_synth.v

# directed cases of the second review
.PHONY: directed
directed:
	tests/directed/run.sh

# main testbench's workload run with its window times, on the RTL, or on a
# flattened netlist given as WORKLOAD_NETLIST
.PHONY: workload
workload:
	scripts/workload/run.sh $(WORKLOAD_NETLIST)

# whole sign-off from a clean checkout, several hours: the flow to GDS, the
# hand-off views, the project's own checks on the final database, then the
# command itself
signoff: gds views
	@failed=""; \
	for check in check-lef check-liberty xcheck cross-reset scan-shift-final check-floorplan-final track-use power-sources \
	    clock-report hold-report; do \
	  $(MAKE) $$check || failed="$$failed $$check"; \
	done; \
	signoff run $(SIGNOFF_CONFIG) --record -j $(SIGNOFF_JOBS) || failed="$$failed signoff"; \
	$(MAKE) correlation || failed="$$failed correlation"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi

# own checks on the final database
.PHONY: scan-shift-final check-floorplan-final track-use power-sources clock-report
scan-shift-final:
	$(MAKE) scan-shift SCAN_DB=build/flow/6_final.odb

check-floorplan-final:
	openroad -no_init -no_splash -exit -threads 2 -python scripts/check_floorplan.py build/flow/6_final.odb

track-use:
	cat build/flow/reports/track_use.txt
	grep -q ': met' build/flow/reports/track_use.txt

power-sources:
	openroad -no_init -no_splash -exit -python scripts/power_sources.py build/flow/6_final.odb build/power_sources.toml
	cmp build/power_sources.toml signoff/lohr_ddp.power.toml

clock-report:
	cat build/flow/reports/clock_tree_final.txt

# flow timing at each stage against sign-off's, worst endpoints first
.PHONY: correlation
CORRELATION_STAGES := groute:build/flow/reports/groute_endpoints.tsv route:build/flow/reports/eco_before_endpoints.tsv \
	eco:build/flow/eco2/reports/eco_before_endpoints.tsv final:build/flow/reports/final_endpoints.tsv

correlation:
	set -e; for stage in $(CORRELATION_STAGES); do \
	  $(PYTHON) scripts/correlation/compare.py $${stage#*:} build/signoff/lohr_ddp/timing/func build/signoff/lohr_ddp/timing/shift \
	    >build/flow/reports/correlation_$${stage%%:*}.txt; \
	  echo "$${stage%%:*}"; cat build/flow/reports/correlation_$${stage%%:*}.txt; \
	done

