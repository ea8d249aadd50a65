SHELL := /bin/bash
LOHR_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
LOHR_BUILD := $(LOHR_ROOT)/build/flow
LOHR_FLOW := $(LOHR_ROOT)/flow
LOHR_SDC := $(LOHR_ROOT)/constraints/lohr_ddp.sdc
LOHR_THREADS := 12

export LOHR_ROOT LOHR_BUILD LOHR_SDC

# Detailed routing starts only from a global route whose setup WNS at the slow
# corner is above this limit, in ns. On run 023, the extraction after detailed
# routing read the 200 worst setup endpoints at slow of the global route 0.472
# to 1.372 ns better (median 0.760 ns; FFT stage 1 endpoints 0.674 ns or
# more), and the ECO repairs what is left. Run 027 routed from -0.385 ns to
# +0.472 ns. Run 028 reached -1.010 ns on FFT stage 1 endpoints, whose last
# gate drives the long wire to the delay line.
LOHR_ROUTE_WNS_LIMIT ?= -1.1
export LOHR_ROUTE_WNS_LIMIT
export FLOW_HOME ?= /opt/orfs/flow

# ORFS runs serially even under make -j. Its rule for 1_2_yosys.v and
# 1_2_yosys.sdc names two targets without grouping them, and under make -j 2
# it ran the whole synthesis twice, once for each.
ORFS := $(MAKE) -j 1 --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(LOHR_FLOW)/config.mk WORK_HOME=$(LOHR_BUILD)/orfs NUM_CORES=$(LOHR_THREADS)
ORFS_RESULTS := $(LOHR_BUILD)/orfs/results/ihp-sg13g2/lohr_ddp/base
OPENROAD := openroad -no_init -exit -threads $(LOHR_THREADS)

.PHONY: synth floorplan pdn place picture cts groute route eco final gds final-picture hold-report lohr-key

# A stage reruns when the content of its inputs changes. Its key holds the
# hashes of those inputs (more files as the first argument, settings as the
# second) and is rewritten only when they differ, so make sees a new date only
# then.
define lohr_key
@mkdir -p $(dir $@)
@set -o pipefail; { sha256sum $(filter-out lohr-key,$^) $(1); echo 'settings: $(2)'; } | sed 's|$(LOHR_ROOT)/||' >$@.new
@cmp -s $@.new $@ && rm $@.new || mv $@.new $@
endef

# The second argument gives another build folder for the stage's inputs,
# outputs, logs and reports.
define lohr_stage
@mkdir -p $(or $(2),$(LOHR_BUILD))/logs $(or $(2),$(LOHR_BUILD))/reports
set -o pipefail; LOHR_BUILD=$(or $(2),$(LOHR_BUILD)) /usr/bin/time -f '$(1): %e s, %M kB' -o $(or $(2),$(LOHR_BUILD))/logs/$(1).time \
	$(OPENROAD) $(LOHR_FLOW)/scripts/$(1).tcl 2>&1 | tee $(or $(2),$(LOHR_BUILD))/logs/$(1).log
endef

lohr-key:

# synthesis
synth: $(LOHR_BUILD)/1_synth.odb $(LOHR_BUILD)/reports/synth_cells.txt

$(LOHR_BUILD)/keys/synth: lohr-key
	$(call lohr_key,$(sort $(wildcard $(LOHR_ROOT)/rtl/*.sv)) $(LOHR_SDC) \
		$(LOHR_FLOW)/config.mk $(LOHR_FLOW)/scripts/synth_keep_units.tcl)

# ORFS reads a copy of the SDC from its results folder, so it gets a file
# that sources the real one by its full path.
$(LOHR_BUILD)/1_synth.odb: $(LOHR_BUILD)/keys/synth
	@mkdir -p $(LOHR_BUILD)/logs
	echo "source $(LOHR_SDC)" >$(LOHR_BUILD)/lohr_ddp_flow.sdc
	$(ORFS) clean_synth
	/usr/bin/time -f 'synth: %e s, %M kB' -o $(LOHR_BUILD)/logs/synth.time $(ORFS) synth
	cp $(ORFS_RESULTS)/1_2_yosys.v $(LOHR_BUILD)/1_synth.v
	cp $(ORFS_RESULTS)/1_synth.odb $@

$(LOHR_BUILD)/reports/synth_cells.txt: $(LOHR_BUILD)/1_synth.odb $(LOHR_FLOW)/scripts/count_cells.tcl
	@mkdir -p $(dir $@)
	$(OPENROAD) $(LOHR_FLOW)/scripts/count_cells.tcl >$(LOHR_BUILD)/logs/count_cells.log 2>&1
	cat $@

# floorplan, macros, pins and scan cells
floorplan: $(LOHR_BUILD)/2_floorplan.odb

$(LOHR_BUILD)/keys/floorplan: $(LOHR_BUILD)/1_synth.odb $(LOHR_FLOW)/scripts/floorplan.tcl \
		$(LOHR_FLOW)/scripts/load.tcl $(LOHR_SDC) lohr-key
	$(call lohr_key)

$(LOHR_BUILD)/2_floorplan.odb: $(LOHR_BUILD)/keys/floorplan
	$(call lohr_stage,floorplan)

# power grid
pdn: $(LOHR_BUILD)/3_pdn.odb

$(LOHR_BUILD)/keys/pdn: $(LOHR_BUILD)/2_floorplan.odb $(LOHR_FLOW)/scripts/pdn.tcl \
		$(LOHR_FLOW)/scripts/load.tcl lohr-key
	$(call lohr_key)

$(LOHR_BUILD)/3_pdn.odb: $(LOHR_BUILD)/keys/pdn
	$(call lohr_stage,pdn)

# placement and scan chains
place: $(LOHR_BUILD)/4_place.odb

$(LOHR_BUILD)/keys/place: $(LOHR_BUILD)/3_pdn.odb $(LOHR_FLOW)/scripts/place.tcl \
		$(LOHR_FLOW)/scripts/scan_stitch.tcl $(LOHR_FLOW)/scripts/parasitics.tcl $(LOHR_FLOW)/scripts/load.tcl $(LOHR_SDC) lohr-key
	$(call lohr_key)

$(LOHR_BUILD)/4_place.odb: $(LOHR_BUILD)/keys/place
	$(call lohr_stage,place)

# layout picture
picture: $(LOHR_BUILD)/reports/place.png

$(LOHR_BUILD)/reports/place.png: $(LOHR_BUILD)/4_place.odb $(LOHR_FLOW)/scripts/picture.py
	$(or $(PYTHON),python3) $(LOHR_FLOW)/scripts/picture.py $(LOHR_BUILD)/4_place.def $@

# clock tree and timing repair
cts: $(LOHR_BUILD)/5_cts.odb

$(LOHR_BUILD)/keys/cts: $(LOHR_BUILD)/4_place.odb $(LOHR_FLOW)/scripts/clock_tree.tcl $(LOHR_FLOW)/scripts/cts.tcl \
		$(LOHR_FLOW)/scripts/clock_balance.tcl $(LOHR_FLOW)/scripts/clock_report.tcl \
		$(LOHR_FLOW)/scripts/buffer_chains.tcl $(LOHR_FLOW)/scripts/corner_slack.tcl $(LOHR_FLOW)/scripts/parasitics.tcl $(LOHR_FLOW)/scripts/load.tcl $(LOHR_SDC) lohr-key
	$(call lohr_key)

$(LOHR_BUILD)/5_cts.odb: $(LOHR_BUILD)/keys/cts
	$(call lohr_stage,clock_tree)
	$(call lohr_stage,cts)

# global route, repair and antennas
groute: $(LOHR_BUILD)/6_groute.odb

$(LOHR_BUILD)/keys/groute: $(LOHR_BUILD)/5_cts.odb $(LOHR_FLOW)/scripts/groute.tcl $(LOHR_FLOW)/scripts/track_use.tcl \
		$(LOHR_FLOW)/scripts/corner_slack.tcl $(LOHR_FLOW)/scripts/parasitics.tcl $(LOHR_FLOW)/scripts/load.tcl $(LOHR_SDC) lohr-key
	$(call lohr_key,,$(LOHR_ROUTE_WNS_LIMIT))

$(LOHR_BUILD)/6_groute.odb: $(LOHR_BUILD)/keys/groute
	$(call lohr_stage,groute)

# detailed route
route: $(LOHR_BUILD)/7_route.odb

$(LOHR_BUILD)/keys/route: $(LOHR_BUILD)/6_groute.odb $(LOHR_FLOW)/scripts/route.tcl \
		$(LOHR_FLOW)/scripts/load.tcl lohr-key
	$(call lohr_key)

$(LOHR_BUILD)/7_route.odb: $(LOHR_BUILD)/keys/route
	$(call lohr_stage,route)

# hold repair on the routed database, with extracted parasitics
LOHR_ECO_SETUP_MARGIN ?= 0.12
LOHR_ECO_HOLD_MARGIN ?= 0.06
export LOHR_ECO_SETUP_MARGIN LOHR_ECO_HOLD_MARGIN
eco: $(LOHR_BUILD)/7_eco3.odb

$(LOHR_BUILD)/keys/eco: $(LOHR_BUILD)/7_route.odb $(LOHR_FLOW)/scripts/eco.tcl $(LOHR_FLOW)/scripts/eco_extract.tcl \
		$(LOHR_FLOW)/scripts/corner_slack.tcl $(LOHR_FLOW)/scripts/parasitics.tcl $(LOHR_FLOW)/scripts/load.tcl $(LOHR_SDC) lohr-key
	$(call lohr_key,,$(LOHR_ECO_SETUP_MARGIN) $(LOHR_ECO_HOLD_MARGIN))

$(LOHR_BUILD)/7_eco.odb: $(LOHR_BUILD)/keys/eco
	$(call lohr_stage,eco_extract)
	$(call lohr_stage,eco)

# A second round on the first one's routed result, in a folder of its own.
# The first round's new wires raise the coupling of nets that it does not
# touch, and in run 016 that put one 800 um net 8% over the slew limit at
# sign-off.
LOHR_ECO2 := $(LOHR_BUILD)/eco2

$(LOHR_BUILD)/keys/eco2: $(LOHR_BUILD)/7_eco.odb $(LOHR_FLOW)/scripts/eco.tcl $(LOHR_FLOW)/scripts/eco_extract.tcl \
		$(LOHR_FLOW)/scripts/corner_slack.tcl $(LOHR_FLOW)/scripts/parasitics.tcl $(LOHR_FLOW)/scripts/load.tcl $(LOHR_SDC) lohr-key
	$(call lohr_key,,$(LOHR_ECO_SETUP_MARGIN) $(LOHR_ECO_HOLD_MARGIN))

$(LOHR_BUILD)/7_eco2.odb: $(LOHR_BUILD)/keys/eco2
	rm -rf $(LOHR_ECO2)
	mkdir -p $(LOHR_ECO2)
	ln -s ../7_eco.odb $(LOHR_ECO2)/7_route.odb
	$(call lohr_stage,eco_extract,$(LOHR_ECO2))
	$(call lohr_stage,eco,$(LOHR_ECO2))
	cp $(LOHR_ECO2)/7_eco.odb $@

# A third round, only where the second one's routed result still misses
# setup or hold. In run 027 the second round's hold buffers left one output
# register 0.125 ns short of setup at slow.
LOHR_ECO3 := $(LOHR_BUILD)/eco3

$(LOHR_BUILD)/keys/eco3: $(LOHR_BUILD)/7_eco2.odb $(LOHR_FLOW)/scripts/eco.tcl $(LOHR_FLOW)/scripts/eco_extract.tcl \
		$(LOHR_FLOW)/scripts/corner_slack.tcl $(LOHR_FLOW)/scripts/parasitics.tcl $(LOHR_FLOW)/scripts/load.tcl $(LOHR_SDC) lohr-key
	$(call lohr_key,,$(LOHR_ECO_SETUP_MARGIN) $(LOHR_ECO_HOLD_MARGIN))

$(LOHR_BUILD)/7_eco3.odb: private export LOHR_ECO_IF_VIOLATED := 1
$(LOHR_BUILD)/7_eco3.odb: $(LOHR_BUILD)/keys/eco3
	rm -rf $(LOHR_ECO3)
	mkdir -p $(LOHR_ECO3)
	ln -s ../7_eco2.odb $(LOHR_ECO3)/7_route.odb
	$(call lohr_stage,eco_extract,$(LOHR_ECO3))
	$(call lohr_stage,eco,$(LOHR_ECO3))
	cp $(LOHR_ECO3)/7_eco.odb $@

# fill, final database, DEF, netlist and extracted timing
final: $(LOHR_BUILD)/6_final.odb

$(LOHR_BUILD)/keys/final: $(LOHR_BUILD)/7_eco3.odb $(LOHR_FLOW)/scripts/finish.tcl \
		$(LOHR_FLOW)/scripts/corner_slack.tcl $(LOHR_FLOW)/scripts/clock_balance.tcl \
		$(LOHR_FLOW)/scripts/clock_report.tcl $(LOHR_FLOW)/scripts/parasitics.tcl $(LOHR_FLOW)/scripts/load.tcl $(LOHR_SDC) lohr-key
	$(call lohr_key)

# One grouped rule, so that make reads the new dates of all three. The DEF
# as a target without a recipe kept its old date, and run 017 first streamed
# the GDS of the previous database.
$(LOHR_BUILD)/6_final.odb $(LOHR_BUILD)/6_final.def $(LOHR_BUILD)/6_final.v &: $(LOHR_BUILD)/keys/final
	$(call lohr_stage,finish)

# GDS
# KLayout reads the LEF paths of the .lyt relative to the DEF's folder. With
# any other folder the signal vias are lost, with a warning only.
LOHR_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
LOHR_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
gds: $(LOHR_BUILD)/6_final.gds

$(LOHR_BUILD)/6_final.gds: $(LOHR_BUILD)/6_final.def
	$(or $(PYTHON),python3) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(LOHR_PLATFORM)/sg13g2.lyt \
		--output $(LOHR_BUILD)/klayout.lyt --reference-dir $(LOHR_BUILD) \
		--lef-files $(LOHR_PLATFORM)/lef/sg13g2_tech.lef $(LOHR_PLATFORM)/lef/sg13g2_stdcell.lef \
		$(LOHR_KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef
	set -o pipefail; cd $(LOHR_BUILD) && GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
		/usr/bin/time -f 'gds: %e s, %M kB' -o logs/gds.time \
		klayout -zz -rd design_name=lohr_ddp -rd in_def=6_final.def \
		-rd in_files="$(LOHR_KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(LOHR_KIT)/sg13g2_sram/gds/RM_IHPSG13_1P_1024x64_c2_bm_bist.gds" \
		-rd seal_file= -rd out_file=6_final.gds -rd tech_file=klayout.lyt -rd layer_map=$(LOHR_PLATFORM)/sg13g2.map \
		-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee logs/gds.log

# routed layout picture
final-picture: $(LOHR_BUILD)/reports/final.png

$(LOHR_BUILD)/reports/final.png: $(LOHR_BUILD)/6_final.def $(LOHR_FLOW)/scripts/final_picture.py
	$(or $(PYTHON),python3) $(LOHR_FLOW)/scripts/final_picture.py $(LOHR_BUILD)/6_final.def $@

# hand-off views
# LOHR_VIEWS_DB may name an earlier database for a trial, with LOHR_VIEWS set
# to another folder.
LOHR_VIEWS_DB ?= $(LOHR_BUILD)/6_final.odb
LOHR_VIEWS ?= $(LOHR_ROOT)/build/views
LOHR_VIEWS_THREADS ?= 4
export LOHR_VIEWS_DB LOHR_VIEWS

define lohr_view
@mkdir -p $(LOHR_VIEWS)/logs
set -o pipefail; $(3) /usr/bin/time -f '$(2): %e s, %M kB' -o $(LOHR_VIEWS)/logs/$(2).time \
	openroad -no_init -exit -threads $(LOHR_VIEWS_THREADS) $(LOHR_FLOW)/scripts/$(1).tcl 2>&1 | tee $(LOHR_VIEWS)/logs/$(2).log
endef

# The corners are set ahead of the views rule, whose prerequisites make
# expands as it reads them.
LOHR_MODEL_CORNERS := slow typ fast

.PHONY: views
views: $(LOHR_VIEWS)/lohr_ddp.lef $(LOHR_VIEWS)/lohr_ddp.v $(LOHR_VIEWS)/lohr_ddp.spef \
	$(LOHR_VIEWS)/lohr_ddp_slow.spef $(LOHR_VIEWS)/lohr_ddp_fast.spef \
	$(LOHR_VIEWS)/lohr_ddp.func.sdc $(LOHR_VIEWS)/lohr_ddp.shift.sdc \
	$(foreach corner,$(LOHR_MODEL_CORNERS),$(LOHR_VIEWS)/lohr_ddp_$(corner).lib $(LOHR_VIEWS)/lohr_ddp_$(corner)_early.lib)

# An unrouted database has no wires to extract. The old SPEF is removed first,
# so that the rule then stops instead of keeping it.
$(LOHR_VIEWS)/lohr_ddp.spef: $(LOHR_VIEWS_DB) $(LOHR_FLOW)/scripts/views.tcl $(LOHR_FLOW)/scripts/abstract_outline.tcl \
		$(LOHR_FLOW)/scripts/parasitics.tcl
	rm -f $@ $(LOHR_VIEWS)/lohr_ddp_slow.spef $(LOHR_VIEWS)/lohr_ddp_fast.spef
	$(call lohr_view,views,views)
	test -s $@ && test -s $(LOHR_VIEWS)/lohr_ddp_slow.spef && test -s $(LOHR_VIEWS)/lohr_ddp_fast.spef

$(LOHR_VIEWS)/lohr_ddp.lef $(LOHR_VIEWS)/lohr_ddp.v $(LOHR_VIEWS)/lohr_ddp_slow.spef $(LOHR_VIEWS)/lohr_ddp_fast.spef: \
		$(LOHR_VIEWS)/lohr_ddp.spef

$(LOHR_VIEWS)/lohr_ddp.%.sdc: $(LOHR_ROOT)/constraints/%.sdc $(LOHR_SDC) $(LOHR_VIEWS)/lohr_ddp.spef \
		$(LOHR_FLOW)/scripts/views_sdc.tcl
	$(call lohr_view,views_sdc,sdc_$*,LOHR_VIEWS_MODE=$*)

# Each corner's models, late and early, are written in a session of their own.
define lohr_model_rule
$(LOHR_VIEWS)/lohr_ddp_$(1).lib $(LOHR_VIEWS)/lohr_ddp_$(1)_early.lib &: $(LOHR_VIEWS)/lohr_ddp.func.sdc \
		$(LOHR_FLOW)/scripts/views_model.tcl
	$$(call lohr_view,views_model,model_$(1),LOHR_VIEWS_CORNER=$(1))
	test -s $(LOHR_VIEWS)/lohr_ddp_$(1).lib && test -s $(LOHR_VIEWS)/lohr_ddp_$(1)_early.lib
endef
$(foreach corner,$(LOHR_MODEL_CORNERS),$(eval $(call lohr_model_rule,$(corner))))

# hold buffers of the final database by endpoint group and by the stage that
# added them
hold-report: $(LOHR_BUILD)/reports/hold_buffers.txt

$(LOHR_BUILD)/reports/hold_buffers.txt: $(LOHR_BUILD)/6_final.odb $(LOHR_FLOW)/scripts/hold_buffers.tcl
	LOHR_HOLD_DB=$(LOHR_BUILD)/6_final.odb LOHR_HOLD_SPEF=$(LOHR_BUILD)/6_final LOHR_HOLD_REPORT=$@ \
		LOHR_HOLD_STAGES="tree $(LOHR_BUILD)/5_cts.odb groute $(LOHR_BUILD)/6_groute.odb eco $(LOHR_BUILD)/7_eco.odb eco2 $(LOHR_BUILD)/7_eco2.odb" \
		LOHR_HOLD_LAST=eco3 $(OPENROAD) $(LOHR_FLOW)/scripts/hold_buffers.tcl >$(LOHR_BUILD)/logs/hold_buffers.log 2>&1

# timing models against the flat timing of their database, one corner a
# session on each side
# The tolerance is in ns. A model gives each pin one slew and one capacitance
# in place of its driving cell and routed net, and on this block that moves
# the clock pins' arrival by up to 20 ps at the slow corner.
LOHR_LIBERTY_MODELS ?= $(LOHR_VIEWS)
LOHR_LIBERTY_TOLERANCE ?= 0.025

.PHONY: check-liberty
check-liberty:
	rm -rf $(LOHR_VIEWS)/check
	@mkdir -p $(LOHR_VIEWS)/logs
	set -eo pipefail; for corner in slow typ fast; do \
		LOHR_VIEWS_CORNER=$$corner openroad -no_init -exit -threads 2 $(LOHR_FLOW)/scripts/liberty_flat.tcl \
			2>&1 | tee $(LOHR_VIEWS)/logs/liberty_flat_$$corner.log; \
		LOHR_VIEWS_CORNER=$$corner LOHR_CHECK_MODEL=$(LOHR_LIBERTY_MODELS)/lohr_ddp_$$corner.lib \
			sta -no_init -no_splash -exit -threads 2 $(LOHR_FLOW)/scripts/liberty_model.tcl \
			2>&1 | tee $(LOHR_VIEWS)/logs/liberty_model_$$corner.log; \
	done
	$(or $(PYTHON),python3) $(LOHR_ROOT)/scripts/check_liberty.py $(LOHR_VIEWS)/check --models $(LOHR_LIBERTY_MODELS) \
		--sdc $(LOHR_VIEWS)/lohr_ddp.func.sdc --tolerance $(LOHR_LIBERTY_TOLERANCE) --out $(LOHR_VIEWS)/liberty_check.txt
