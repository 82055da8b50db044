# make -f tb/bench.mk bench, from the project's root

design_value = $(shell python3 -c 'import json; design = json.load(open("design.json")); print($(1))')

BENCH_DIR ?= build/bench
BENCH_JOBS ?= 4
BENCH_TOP := $(call design_value,design["bench"]["top"])
BENCH_PERIOD_NS := $(call design_value,design["clocks"][0]["period_ns"])
BENCH_SOURCES := $(call design_value," ".join(design["files"] + design["bench"]["files"]))
BENCH_MODELS := $(wildcard tb/models/*.sv)

.PHONY: bench bench-build

bench-build: $(BENCH_DIR)/obj/bench

# the options of the sign-off build, with the macro and clock gate models added
$(BENCH_DIR)/obj/bench: $(BENCH_SOURCES) $(BENCH_MODELS) design.json
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
	    --x-initial unique --x-assign unique --output-groups $(BENCH_JOBS) --output-split-cfuncs 1000 \
	    -j $(BENCH_JOBS) -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	    --top-module $(BENCH_TOP) --Mdir $(BENCH_DIR)/obj -o bench \
	    $(BENCH_MODELS) $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 \
	    || { grep -m 20 '%Error' $(BENCH_DIR)/build.log; exit 1; }

# one run for each plusargs entry of design.json, named as the sign-off command names it
bench: $(BENCH_DIR)/obj/bench
	@python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' \
	    > $(BENCH_DIR)/runs
	@failed=0; \
	while read -r arguments; do \
	    name=$$(echo $$arguments | sed 's/+//g; s/ /,/g'); \
	    log=$(BENCH_DIR)/run.$$name.log; \
	    $(BENCH_DIR)/obj/bench +verilator+seed+1 +verilator+rand+reset+2 $$arguments +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	    status=$$?; \
	    if [ $$status -eq 0 ] && grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL\|%Error' $$log; then \
	        echo "$$name: pass"; \
	    else \
	        echo "$$name: FAIL, see $$log"; \
	        failed=1; \
	    fi; \
	done < $(BENCH_DIR)/runs; \
	exit $$failed
