FINAL_STAGE ?= vt
FINAL_NETLIST ?= $(BUILD)/$(FINAL_STAGE)/$(DESIGN_TOP).v
FINAL_DEF ?= $(BUILD)/$(FINAL_STAGE)/$(DESIGN_TOP).def
SCAN_REPORT ?= $(BUILD)/clock_tree/scan_chains.rpt
CHECKS := $(BUILD)/checks
CHECK_OPENROAD := openroad -exit -no_init -no_splash -threads 4

# The kit models only the RVT cells, fill and taps included. The LVT and SLVT models are made from
# them at run time by renaming, with the shared primitives left in the RVT files.
KIT_MODELS := $(PLATFORM_DIR)/verilog/stdcell
RVT_MODELS := $(sort $(wildcard $(KIT_MODELS)/asap7sc7p5t_*_RVT_*.v))
CELL_MODELS := $(RVT_MODELS) $(KIT_MODELS)/empty.v $(CHECKS)/cells/asap7_L.v $(CHECKS)/cells/asap7_SL.v
MACRO_MODELS := tb/models/fakeram_256x64.sv tb/models/fakeram_256x128.sv
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

include tools/gate_sim.mk
include tools/xreset.mk

.PHONY: checks scan-shift clock-skew slvt-share idle-power rule-report hold-cells port-nets

checks: scan-shift xreset clock-skew slvt-share idle-power rule-report check-views

$(CHECKS)/cells/asap7_%.v: $(RVT_MODELS) $(KIT_MODELS)/empty.v scripts/checks.mk
	@mkdir -p $(@D)
	sed -e '/^primitive/,/^endprimitive/d' -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $(filter %.v,$^) > $@

# scan shift through every chain
scan-shift: $(FINAL_NETLIST) $(CELL_MODELS) tests/scan_shift_tb.sv
	@mkdir -p $(CHECKS)/scan_shift
	python3 scripts/scan_shift.py $(FINAL_NETLIST) --report $(SCAN_REPORT) \
	    --plusargs $(CHECKS)/scan_shift/chains.f
	$(call gate_sim,scan_shift_tb,$(CELL_MODELS) $(MACRO_MODELS) $(FINAL_NETLIST) tests/scan_shift_tb.sv,$(CHECKS)/scan_shift/scan_shift.log,SCAN PASS,$(CHECKS)/scan_shift/chains.f)
	@grep '^chain' $(CHECKS)/scan_shift/scan_shift.log

# core skew and port-register spread at both corners
clock-skew: $(FINAL_DEF)
	@mkdir -p $(CHECKS)/clock_skew
	failed=0; \
	for corner in ss ff; do \
	    CHECK_DEF=$(FINAL_DEF) CHECK_SPEF=$(CHECKS)/clock_skew/$$corner.spef CHECK_CORNER=$$corner \
	        $(CHECK_OPENROAD) scripts/clock_skew.tcl \
	        > $(CHECKS)/clock_skew/$$corner.log 2>&1; status=$$?; \
	    grep -E '^(clk|pclk|  earliest|FIGURE|SKEW|FAIL)' $(CHECKS)/clock_skew/$$corner.log; \
	    test $$status -eq 0 && tail -1 $(CHECKS)/clock_skew/$$corner.log | grep -q '^SKEW PASS' || failed=1; \
	done; \
	test $$failed -eq 0

slvt-share: $(FINAL_NETLIST)
	python3 scripts/slvt_share.py $(FINAL_NETLIST)

# idle power against the sustained workload, from gate-level activity over the bench's windows
$(CHECKS)/power/%.log: $(FINAL_NETLIST) $(CELL_MODELS) $(BENCH_FILES)
	@mkdir -p $(@D)
	$(call gate_sim,color_decoder_tb,$(CELL_MODELS) $(MACRO_MODELS) $(FINAL_NETLIST) $(BENCH_FILES) +test=$*,$@.run,BENCH PASS)
	mv $@.run $@

$(CHECKS)/power/%.saif: $(CHECKS)/power/%.log
	from=$$(awk '$$1 == "FIGURE" && $$2 == "$*_start_ns" { printf "%d", $$3 * 1000 + 0.5 }' $<); \
	to=$$(awk '$$1 == "FIGURE" && $$2 == "$*_end_ns" { printf "%d", $$3 * 1000 + 0.5 }' $<); \
	test -n "$$from" -a -n "$$to" || { echo "no $* window in $<"; exit 1; }; \
	$(call activity_sim,$(CELL_MODELS) $(MACRO_MODELS) $(FINAL_NETLIST) $(BENCH_FILES) +test=$*,$(@D)/$*_activity.log,$(@D)/$*_nets.saif,$$from,$$to); \
	python3 scripts/saif_pins.py $(FINAL_NETLIST) $(@D)/$*_nets.saif $@ --window $$from $$to

idle-power: $(CHECKS)/power/idle.saif $(CHECKS)/power/workload.saif $(FINAL_DEF)
	CHECK_DEF=$(FINAL_DEF) CHECK_SPEF=$(CHECKS)/power/$(DESIGN_TOP).spef IDLE_SAIF=$(CHECKS)/power/idle.saif WORKLOAD_SAIF=$(CHECKS)/power/workload.saif \
	    SAIF_SCOPE=$(ACTIVITY_SCOPE) $(CHECK_OPENROAD) scripts/idle_power.tcl > $(CHECKS)/power/power.log 2>&1; \
	    status=$$?; grep -E '^(standard-cell|FIGURE|POWER)' $(CHECKS)/power/power.log; \
	    test $$status -eq 0 && tail -1 $(CHECKS)/power/power.log | grep -qx 'POWER PASS'

# reserved tracks, trunk layers and padding, with the report that goes to integration
rule-report: $(FINAL_DEF)
	@mkdir -p $(CHECKS)
	openroad -python -no_splash scripts/rule_report.py $(FINAL_DEF) $(CHECKS)/rule_report.txt \
	    > $(CHECKS)/rule_report.log 2>&1; status=$$?; cat $(CHECKS)/rule_report.txt; test $$status -eq 0

# hold cells of the final layout by the path that they sit on (a count, with no limit)
hold-cells: $(FINAL_DEF)
	CHECK_DEF=$(FINAL_DEF) $(CHECK_OPENROAD) scripts/hold_cells.tcl | grep -v '^\['

# longest routed port net at each edge (a report, with no limit)
port-nets: $(FINAL_DEF)
	CHECK_DEF=$(FINAL_DEF) $(CHECK_OPENROAD) scripts/port_nets.tcl | grep -v '^\['

# hand-off views against the netlist, the layout and the block's own timing in both modes at both corners
VIEWS := $(CHECKS)/views
# Left out: the clock ports, which carry every path of their domain, and the resets, which are
# bounded by set_max_delay -ignore_clock_latency, an exception that a timing view cannot hold.
VIEW_UNCOMPARED := clk pclk rst_n presetn

.PHONY: check-views
.PRECIOUS: $(VIEWS)/block_%.tsv $(VIEWS)/view_%.tsv
check-views: $(VIEWS)/abstract.log $(foreach view,$(timing_views),$(VIEWS)/timing_$(view).log)
	@cat $^ | grep -E '^(FAIL|VIEWS)'

$(VIEWS)/abstract.log: $(HANDOFF)/manifest.sha256 scripts/check_views.py
	@mkdir -p $(@D)
	openroad -python -no_splash scripts/check_views.py abstract --lef $(HANDOFF)/$(DESIGN_TOP).lef \
	    --netlist $(HANDOFF)/$(DESIGN_TOP).v --def $(FINAL_DEF) > $@.run 2>&1; status=$$?; \
	    grep -E '^(pass|FAIL|VIEWS|      |[0-9])' $@.run; test $$status -eq 0 && mv $@.run $@

$(VIEWS)/stand_in.v: $(HANDOFF)/manifest.sha256 scripts/check_views.py
	@mkdir -p $(@D)
	python3 scripts/check_views.py stand-in --netlist $(HANDOFF)/$(DESIGN_TOP).v --top $(DESIGN_TOP) --output $@

# The kit's clock gates have their rising CLK to GCLK edge only in an unconditional arc, which
# OpenROAD's timer drops once the conditional falling arc "ENA + !ENA * SE" is constant 1, as with
# SE held at 1 in shift. The block is timed with copies of the SEQ models in which that arc has no
# condition, so that every gate passes both edges.
KIT_SEQ_MODELS := $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_*VT_[SF][SF]_nldm_*.lib)
GATE_MODELS := $(patsubst $(PLATFORM_DIR)/lib/NLDM/%,$(CHECKS)/cells/%,$(KIT_SEQ_MODELS))

$(CHECKS)/cells/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib scripts/checks.mk
	@mkdir -p $(@D)
	sed -e '/timing_type : combinational_fall;/{n;/^ *when : "(ENA) + (!ENA \* SE)";$$/d}' \
	    -e '/^ *sdf_cond : "(ENA) | (~ENA & SE)";$$/d' $< > $@
	! cmp -s $< $@ || { echo "no clock gate arc changed in $<"; exit 1; }

# port slacks of the routed block, and of a stand-in top that holds the block as its abstract and view
$(VIEWS)/block_%.tsv: $(FINAL_DEF) $(BUILD)/eco/$(DESIGN_TOP).spef $(GATE_MODELS) scripts/view_timing.tcl $(CONSTRAINTS)
	@mkdir -p $(@D)
	CHECK_CORNER=$(view_corner_$*) SDC_FILE=$(view_sdc) CHECK_DEF=$(FINAL_DEF) CHECK_SPEF=$(BUILD)/eco/$(DESIGN_TOP).spef \
	    CHECK_GATE_MODELS=$(CHECKS)/cells CHECK_OUT=$@.run $(CHECK_OPENROAD) scripts/view_timing.tcl \
	    > $(VIEWS)/block_$*.log 2>&1 && mv $@.run $@

$(VIEWS)/view_%.tsv: $(HANDOFF)/manifest.sha256 $(VIEWS)/stand_in.v scripts/view_timing.tcl $(CONSTRAINTS)
	CHECK_CORNER=$(view_corner_$*) SDC_FILE=$(view_sdc) CHECK_LEF=$(HANDOFF)/$(DESIGN_TOP).lef \
	    CHECK_LIB=$(HANDOFF)/$(DESIGN_TOP)_$*.lib CHECK_STAND_IN=$(VIEWS)/stand_in.v CHECK_TOP=$(DESIGN_TOP)_stand_in \
	    CHECK_OUT=$@.run $(CHECK_OPENROAD) scripts/view_timing.tcl > $(VIEWS)/view_$*.log 2>&1 && mv $@.run $@

$(VIEWS)/timing_%.log: $(VIEWS)/block_%.tsv $(VIEWS)/view_%.tsv scripts/check_views.py
	python3 scripts/check_views.py timing --mode $(view_mode_$*) --corner $(view_corner_$*) --block $(VIEWS)/block_$*.tsv \
	    --stand-in $(VIEWS)/view_$*.tsv --exclude $(VIEW_UNCOMPARED) > $@.run; status=$$?; \
	    cat $@.run; test $$status -eq 0 && mv $@.run $@
