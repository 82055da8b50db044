# make -f tb/bench.mk bench, from the project's root

design_value = $(shell python3 -c 'import json; design = json.load(open("design.json")); print($(1))')

BENCH_DIR ?= build/bench
BENCH_JOBS ?= 4
BENCH_TOP := $(call design_value,design["bench"]["top"])
BENCH_PERIOD_NS := $(call design_value,design["clocks"][0]["period_ns"])
BENCH_SOURCES := $(call design_value," ".join(design["files"] + design["bench"]["files"]))
BENCH_MODELS := $(wildcard tb/models/*.sv)

# This build of the RTL defines BENCH_PROBES, which lets the bench look inside the design for the directed runs that
# aim at one cycle. BENCH_LANES sets the design's LANES. The sign-off command's builds define neither.
BENCH_DEFINES ?= -DBENCH_PROBES
BENCH_LANES ?=
BENCH_FLAGS := $(BENCH_DEFINES) $(if $(BENCH_LANES),-DBENCH_LANES=$(BENCH_LANES))

# directed runs beyond the twelve of design.json, which is as many as the sign-off command takes
BENCH_DIRECTED := +test=scan_enable +test=status_collision +test=snapshot_collision +test=apb_release \
    +test=answer_reset

# the reduced variant, LANES = 2, in a build of its own
BENCH_LANES2_DIR ?= build/bench_lanes2
BENCH_LANES2_ARGS ?=

.PHONY: bench bench-build bench-directed bench-lanes2 FORCE

bench-build: $(BENCH_DIR)/obj/bench

# the build's options and sources, rewritten only when they change
$(BENCH_DIR)/flags: FORCE
	@mkdir -p $(@D)
	@echo '$(BENCH_FLAGS) $(BENCH_MODELS) $(BENCH_SOURCES)' > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

# the options of the sign-off build, with the macro and clock gate models added
$(BENCH_DIR)/obj/bench: $(BENCH_SOURCES) $(BENCH_MODELS) design.json $(BENCH_DIR)/flags
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= $(BENCH_FLAGS) \
	    --x-initial unique --x-assign unique --output-groups $(BENCH_JOBS) --output-split-cfuncs 1000 \
	    -j $(BENCH_JOBS) -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	    --top-module $(BENCH_TOP) --Mdir $(BENCH_DIR)/obj -o bench \
	    $(BENCH_MODELS) $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 \
	    || { grep -m 20 '%Error' $(BENCH_DIR)/build.log; exit 1; }

# run_bench DIR: one run for each line of DIR/runs, named as the sign-off command names it, with the extra
# plusargs of BENCH_ARGS before the period
define run_bench
	@failed=0; \
	while read -r arguments; do \
	    name=$$(echo $$arguments | sed 's/+//g; s/ /,/g'); \
	    log=$(1)/run.$$name.log; \
	    $(1)/obj/bench +verilator+seed+1 +verilator+rand+reset+2 $$arguments $(BENCH_ARGS) +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	    status=$$?; \
	    if [ $$status -eq 0 ] && grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL\|%Error' $$log; then \
	        echo "$$name: pass"; \
	    else \
	        echo "$$name: FAIL, see $$log"; \
	        grep -m 3 'error\|BENCH FAIL' $$log | sed 's/^/    /'; \
	        failed=1; \
	    fi; \
	done < $(1)/runs; \
	exit $$failed
endef

# one run for each plusargs entry of design.json
bench: $(BENCH_DIR)/obj/bench
	@python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' \
	    > $(BENCH_DIR)/runs
	$(call run_bench,$(BENCH_DIR))

# the directed runs, in the same build
bench-directed: $(BENCH_DIR)/obj/bench
	@printf '%s\n' $(BENCH_DIRECTED) > $(BENCH_DIR)/runs
	$(call run_bench,$(BENCH_DIR))

# LANES = 2: the sustained workload, each sample scored against the model, at half the four-lane rate
# (BENCH_LANES2_ARGS=+rate_goal=X sets another goal)
bench-lanes2:
	@$(MAKE) -f tb/bench.mk --no-print-directory bench-build BENCH_DIR=$(BENCH_LANES2_DIR) BENCH_LANES=2
	@echo '+test=workload' > $(BENCH_LANES2_DIR)/runs
	$(call run_bench,$(BENCH_LANES2_DIR))
	@grep -h '^FIGURE samples_per_cycle \|^samples_per_cycle goal' $(BENCH_LANES2_DIR)/run.test=workload.log

bench-lanes2: BENCH_ARGS = $(BENCH_LANES2_ARGS)
