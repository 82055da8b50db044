DESIGN_TOP := color_decoder
BUILD := build/$(DESIGN_TOP)
THREADS := 8
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
SDC_FILE := constraints/color_decoder_func.sdc
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CONSTRAINTS := $(wildcard constraints/*.sdc)

include tools/tools.mk
include tools/eqcheck.mk

export DESIGN_TOP THREADS PLATFORM_DIR SDC_FILE RTL_FILES
export BUILD_DIR := $(BUILD)

SHELL := /bin/bash
.DELETE_ON_ERROR:
.PHONY: all synth floorplan power_grid scan place clock_tree route eco balance vt final picture handoff check-views check-floorplan check-layout signoff-early ci signoff clean FORCE

all: final picture

# stage inputs
# A stage is redone when the content of its inputs changes, not their dates: each stage's stamp holds
# the hashes of its input files and settings, and is rewritten only when they differ.
settings := $(TOOL_VERSIONS) threads=$(THREADS) platform=$(PLATFORM_DIR)

inputs_synth := design.json $(RTL_FILES) tools/synth.tcl $(CONSTRAINTS)
inputs_floorplan := $(BUILD)/synth/$(DESIGN_TOP).v flow/kit.tcl flow/floorplan.tcl $(CONSTRAINTS)
inputs_power_grid := $(BUILD)/floorplan/$(DESIGN_TOP).odb flow/kit.tcl flow/power_grid.tcl
inputs_scan := $(BUILD)/power_grid/$(DESIGN_TOP).odb flow/kit.tcl flow/scan_insert.tcl
inputs_place_global := $(BUILD)/scan/$(DESIGN_TOP).odb flow/kit.tcl flow/padding.tcl flow/global_place.tcl flow/scan_stitch.tcl $(PNR_SETTINGS) $(CONSTRAINTS)
inputs_place_detail := $(BUILD)/place_global/$(DESIGN_TOP).odb flow/kit.tcl flow/padding.tcl flow/detail_place.tcl $(PNR_SETTINGS) $(CONSTRAINTS)
inputs_clock_tree := $(BUILD)/place_detail/$(DESIGN_TOP).odb flow/kit.tcl flow/padding.tcl flow/clock_tree.tcl flow/scan_reorder.tcl $(PNR_SETTINGS) $(CONSTRAINTS)
inputs_route := $(BUILD)/clock_tree/$(DESIGN_TOP).odb flow/kit.tcl flow/padding.tcl flow/route.tcl flow/trunk_nets.tcl $(PNR_SETTINGS) $(CONSTRAINTS)
inputs_extract := $(BUILD)/route/$(DESIGN_TOP).def flow/extract.tcl
inputs_eco := $(BUILD)/route/$(DESIGN_TOP).odb $(BUILD)/extract/$(DESIGN_TOP).spef flow/kit.tcl flow/padding.tcl flow/eco.tcl flow/trunk_nets.tcl $(PNR_SETTINGS) $(CONSTRAINTS)
inputs_balance := $(BUILD)/eco/$(DESIGN_TOP).odb $(BUILD)/eco/$(DESIGN_TOP).def flow/balance_measure.tcl flow/clock_balance.tcl scripts/routed_layout.tcl $(CONSTRAINTS)
inputs_vt := $(BUILD)/balance/$(DESIGN_TOP).odb $(BUILD)/eco/$(DESIGN_TOP).spef flow/kit.tcl flow/vt_recovery.tcl $(PNR_SETTINGS) $(CONSTRAINTS)
inputs_final := $(BUILD)/vt/$(DESIGN_TOP).def flow/stream_gds.py
inputs_picture := $(BUILD)/vt/$(DESIGN_TOP).def flow/picture.py
inputs_views := $(BUILD)/vt/$(DESIGN_TOP).odb flow/kit.tcl flow/views.tcl flow/abstract_lef.py
inputs_timing_ss := $(BUILD)/vt/$(DESIGN_TOP).odb $(BUILD)/eco/$(DESIGN_TOP).spef flow/timing_view.tcl $(CONSTRAINTS)
inputs_timing_ff := $(inputs_timing_ss)
inputs_timing_shift_ss := $(inputs_timing_ss)
inputs_timing_shift_ff := $(inputs_timing_ss)
inputs_sdc_func := $(BUILD)/vt/$(DESIGN_TOP).odb $(BUILD)/eco/$(DESIGN_TOP).spef flow/kit.tcl flow/mode_sdc.tcl $(CONSTRAINTS)
inputs_sdc_shift := $(inputs_sdc_func)

$(BUILD)/%/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(inputs_$*) && echo '$(settings)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(BUILD)/floorplan/inputs.sha256: $(BUILD)/synth/$(DESIGN_TOP).v
$(BUILD)/power_grid/inputs.sha256: $(BUILD)/floorplan/$(DESIGN_TOP).odb
$(BUILD)/scan/inputs.sha256: $(BUILD)/power_grid/$(DESIGN_TOP).odb
$(BUILD)/place_global/inputs.sha256: $(BUILD)/scan/$(DESIGN_TOP).odb
$(BUILD)/place_detail/inputs.sha256: $(BUILD)/place_global/$(DESIGN_TOP).odb
$(BUILD)/clock_tree/inputs.sha256: $(BUILD)/place_detail/$(DESIGN_TOP).odb
$(BUILD)/route/inputs.sha256: $(BUILD)/clock_tree/$(DESIGN_TOP).odb
$(BUILD)/extract/inputs.sha256: $(BUILD)/route/$(DESIGN_TOP).def
$(BUILD)/eco/inputs.sha256: $(BUILD)/route/$(DESIGN_TOP).odb $(BUILD)/extract/$(DESIGN_TOP).spef
$(BUILD)/balance/inputs.sha256: $(BUILD)/eco/$(DESIGN_TOP).odb
$(BUILD)/vt/inputs.sha256: $(BUILD)/balance/$(DESIGN_TOP).odb
$(BUILD)/final/inputs.sha256: $(BUILD)/vt/$(DESIGN_TOP).def
$(BUILD)/picture/inputs.sha256: $(BUILD)/vt/$(DESIGN_TOP).def
$(foreach stage,views timing_ss timing_ff timing_shift_ss timing_shift_ff sdc_func sdc_shift,$(BUILD)/$(stage)/inputs.sha256): $(BUILD)/vt/$(DESIGN_TOP).odb

# synthesis
synth: $(BUILD)/synth/$(DESIGN_TOP).v
$(BUILD)/synth/$(DESIGN_TOP).v: $(BUILD)/synth/inputs.sha256
	$(run_synth)

# layout
# The layout runs the functional constraints with scan_en and test_mode free, so that the scan
# shift paths get hold repair too.
layout := TEST_PINS_FREE=1

floorplan: $(BUILD)/floorplan/$(DESIGN_TOP).odb
$(BUILD)/floorplan/$(DESIGN_TOP).odb $(BUILD)/floorplan/$(DESIGN_TOP).def &: $(BUILD)/floorplan/inputs.sha256
	$(layout) $(call run_pnr,floorplan,flow/floorplan.tcl)

power_grid: $(BUILD)/power_grid/$(DESIGN_TOP).odb
$(BUILD)/power_grid/$(DESIGN_TOP).odb $(BUILD)/power_grid/$(DESIGN_TOP).def &: $(BUILD)/power_grid/inputs.sha256
	$(layout) $(call run_pnr,power_grid,flow/power_grid.tcl)

scan: $(BUILD)/scan/$(DESIGN_TOP).odb
$(BUILD)/scan/$(DESIGN_TOP).odb $(BUILD)/scan/$(DESIGN_TOP).def &: $(BUILD)/scan/inputs.sha256
	$(layout) $(call run_pnr,scan,flow/scan_insert.tcl)

$(BUILD)/place_global/$(DESIGN_TOP).odb $(BUILD)/place_global/$(DESIGN_TOP).def &: $(BUILD)/place_global/inputs.sha256
	$(layout) $(call run_pnr,place_global,flow/global_place.tcl)

place: $(BUILD)/place_detail/$(DESIGN_TOP).odb
$(BUILD)/place_detail/$(DESIGN_TOP).odb $(BUILD)/place_detail/$(DESIGN_TOP).def &: $(BUILD)/place_detail/inputs.sha256
	$(layout) $(call run_pnr,place_detail,flow/detail_place.tcl)

clock_tree: $(BUILD)/clock_tree/$(DESIGN_TOP).odb
$(BUILD)/clock_tree/$(DESIGN_TOP).odb $(BUILD)/clock_tree/$(DESIGN_TOP).def &: $(BUILD)/clock_tree/inputs.sha256
	$(layout) $(call run_pnr,clock_tree,flow/clock_tree.tcl)

route: $(BUILD)/route/$(DESIGN_TOP).odb
$(BUILD)/route/$(DESIGN_TOP).odb $(BUILD)/route/$(DESIGN_TOP).def &: $(BUILD)/route/inputs.sha256
	$(layout) $(call run_pnr,route,flow/route.tcl)

# The layout program's own extraction puts the clock sinks up to 7 ps apart from OpenROAD's, which
# the skew check and sign-off use, so the ECO stage balances the tree on OpenROAD's.
$(BUILD)/extract/$(DESIGN_TOP).spef: $(BUILD)/extract/inputs.sha256
	openroad -exit -no_init -no_splash flow/extract.tcl > $(BUILD)/extract/extract.log 2>&1 \
	    || { tail -20 $(BUILD)/extract/extract.log; exit 1; }

# last hold and setup misses, on the routed database
eco: $(BUILD)/eco/$(DESIGN_TOP).odb
$(BUILD)/eco/$(DESIGN_TOP).odb $(BUILD)/eco/$(DESIGN_TOP).def $(BUILD)/eco/$(DESIGN_TOP).v $(BUILD)/eco/$(DESIGN_TOP).spef &: $(BUILD)/eco/inputs.sha256
	$(layout) $(call run_pnr,eco,flow/eco.tcl)

# port-register balance after the ECO's routing
# The clusters are timed as the skew check times them: OpenROAD's extraction of the DEF, one corner
# a session.
balance: $(BUILD)/balance/$(DESIGN_TOP).odb
$(BUILD)/balance/$(DESIGN_TOP).odb $(BUILD)/balance/$(DESIGN_TOP).def $(BUILD)/balance/$(DESIGN_TOP).v &: $(BUILD)/balance/inputs.sha256
	pids=; for corner in ss ff; do \
	    BALANCE_CORNER=$$corner BALANCE_TABLE=$(BUILD)/balance/$$corner.txt TEST_PINS_FREE=1 \
	        CHECK_DEF=$(BUILD)/eco/$(DESIGN_TOP).def CHECK_SPEF=$(BUILD)/balance/$$corner.spef \
	        openroad -exit -no_init -no_splash -threads 4 flow/balance_measure.tcl > $(BUILD)/balance/$$corner.log 2>&1 & pids="$$pids $$!"; \
	done; \
	failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	for corner in ss ff; do grep -q '^balance: .* timed at' $(BUILD)/balance/$$corner.log || { tail -20 $(BUILD)/balance/$$corner.log; failed=1; }; done; \
	test $$failed -eq 0
	$(layout) $(call run_pnr,balance,flow/clock_balance.tcl)

# leakage recovery: thresholds raised where setup slack allows
# The swaps keep every outline and pin, so the ECO's extraction stays that of the final layout.
vt: $(BUILD)/vt/$(DESIGN_TOP).odb
$(BUILD)/vt/$(DESIGN_TOP).odb $(BUILD)/vt/$(DESIGN_TOP).def $(BUILD)/vt/$(DESIGN_TOP).v &: $(BUILD)/vt/inputs.sha256
	$(layout) $(call run_pnr,vt,flow/vt_recovery.tcl)

# hand-off layout: the final database as DEF and GDS
kit_lefs := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
kit_gds := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

final: $(BUILD)/final/$(DESIGN_TOP).gds
$(BUILD)/final/$(DESIGN_TOP).gds $(BUILD)/final/$(DESIGN_TOP).def &: $(BUILD)/final/inputs.sha256
	cp $(BUILD)/vt/$(DESIGN_TOP).def $(BUILD)/final/$(DESIGN_TOP).def
	klayout -zz -r flow/stream_gds.py -rd design=$(BUILD)/final/$(DESIGN_TOP).def -rd out=$@ \
	    -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(kit_lefs)" -rd gds="$(kit_gds)" \
	    > $(BUILD)/final/stream.log 2>&1 || { tail -20 $(BUILD)/final/stream.log; exit 1; }

# picture of the routed design
picture: $(BUILD)/picture/$(DESIGN_TOP).png
$(BUILD)/picture/$(DESIGN_TOP).png: $(BUILD)/picture/inputs.sha256
	klayout -zz -r flow/picture.py -rd design=$(BUILD)/vt/$(DESIGN_TOP).def -rd out=$@ -rd lefs="$(kit_lefs)" \
	    > $(BUILD)/picture/picture.log 2>&1 || { tail -20 $(BUILD)/picture/picture.log; exit 1; }

# hand-off views of the final layout
# The abstract keeps the block's own shapes as obstructions, with the reserved M6 and M7 tracks open.
# Each timing view is written in a session with its corner alone, from its own mode's constraints.
PLACEMENT_GRID_UM := 103.68
timing_views := ss ff shift_ss shift_ff
view_corner_ss := SS
view_corner_ff := FF
view_corner_shift_ss := SS
view_corner_shift_ff := FF
view_mode_ss := func
view_mode_ff := func
view_mode_shift_ss := shift
view_mode_shift_ff := shift
view_sdc = constraints/$(DESIGN_TOP)_$(view_mode_$*).sdc
HANDOFF := $(BUILD)/handoff

$(BUILD)/views/$(DESIGN_TOP).lef $(BUILD)/views/$(DESIGN_TOP).v &: $(BUILD)/views/inputs.sha256
	$(call run_pnr,views,flow/views.tcl)
	python3 flow/abstract_lef.py $(BUILD)/views/$(DESIGN_TOP).shapes.lef $(BUILD)/views/reserved_tracks.txt \
	    $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(BUILD)/views/$(DESIGN_TOP).lef --grid-um $(PLACEMENT_GRID_UM)

$(BUILD)/timing_%/$(DESIGN_TOP).lib: $(BUILD)/timing_%/inputs.sha256
	VIEW_NAME=$* VIEW_CORNER=$(view_corner_$*) SDC_FILE=$(view_sdc) $(call run_pnr,timing_$*,flow/timing_view.tcl)

$(BUILD)/sdc_%/$(DESIGN_TOP).sdc: $(BUILD)/sdc_%/inputs.sha256
	VIEW_MODE=$* SDC_FILE=constraints/$(DESIGN_TOP)_$*.sdc $(call run_pnr,sdc_$*,flow/mode_sdc.tcl)

$(BUILD)/rules/rule_report.txt: $(BUILD)/vt/$(DESIGN_TOP).def scripts/rule_report.py
	@mkdir -p $(@D)
	openroad -python -no_splash scripts/rule_report.py $< $@ > $(@D)/rule_report.log 2>&1 \
	    || { cat $@; exit 1; }

handoff_views := $(BUILD)/final/$(DESIGN_TOP).gds $(BUILD)/views/$(DESIGN_TOP).lef $(BUILD)/views/$(DESIGN_TOP).v \
    $(BUILD)/eco/$(DESIGN_TOP).spef $(foreach view,$(timing_views),$(BUILD)/timing_$(view)/$(DESIGN_TOP).lib) \
    $(BUILD)/sdc_func/$(DESIGN_TOP).sdc $(BUILD)/sdc_shift/$(DESIGN_TOP).sdc $(BUILD)/rules/rule_report.txt

handoff: $(HANDOFF)/manifest.sha256

$(HANDOFF)/manifest.sha256: $(handoff_views)
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)
	cp $(BUILD)/final/$(DESIGN_TOP).gds $(BUILD)/views/$(DESIGN_TOP).lef $(BUILD)/views/$(DESIGN_TOP).v \
	    $(BUILD)/eco/$(DESIGN_TOP).spef $(HANDOFF)/
	for view in $(timing_views); do cp $(BUILD)/timing_$$view/$(DESIGN_TOP).lib $(HANDOFF)/$(DESIGN_TOP)_$$view.lib; done
	for mode in func shift; do cp $(BUILD)/sdc_$$mode/$(DESIGN_TOP).sdc $(HANDOFF)/$(DESIGN_TOP)_$$mode.sdc; done
	cp $(BUILD)/rules/rule_report.txt $(HANDOFF)/$(DESIGN_TOP)_rules.txt
	cd $(HANDOFF) && sha256sum * > manifest.sha256.new && mv manifest.sha256.new manifest.sha256 && cat manifest.sha256

# checks
check-floorplan: $(BUILD)/floorplan/$(DESIGN_TOP).def $(BUILD)/place_detail/$(DESIGN_TOP).def
	for def in $^; do \
	    CHECK_DEF=$$def openroad -exit -no_init -no_splash scripts/check_floorplan.tcl || exit 1; \
	done

signoff-early: $(BUILD)/place_detail/$(DESIGN_TOP).def
	signoff run signoff/$(DESIGN_TOP).toml -D build=$(BUILD) --early $< -j 8

# negative slack, router markers and unrouted nets of the last layout stage, unless signoff/pending lists them
check-layout: $(BUILD)/eco/$(DESIGN_TOP).odb
	python3 scripts/check_layout.py $(BUILD)/eco

ci: check-layout check-floorplan signoff-early eqcheck
	$(MAKE) -f tb/bench.mk bench-directed bench-lanes2
	signoff run signoff/$(DESIGN_TOP).toml -D build=$(BUILD) -D layout=eco --only lock,design,bench,coverage,mutants,grid,macros \
	    --out build/signoff/ci -j 8

# sign-off: bump feed points from the final layout, the sign-off command, then the project's own
# checks, which run even when the command fails so that every miss is seen
signoff/power_sources.toml: $(BUILD)/final/$(DESIGN_TOP).def scripts/power_sources.py
	python3 scripts/power_sources.py $< $@

# parallel sign-off jobs, bounded by the memory that this size needs; SIGNOFF_FLAGS=--record renews
# runs/signoff.csv
SIGNOFF_JOBS := 3
SIGNOFF_FLAGS ?=

signoff: final picture signoff/power_sources.toml
	signoff run signoff/$(DESIGN_TOP).toml -D build=$(BUILD) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS); status=$$?; \
	$(MAKE) -k checks || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)

# the project's own checks on the final layout
-include scripts/checks.mk
