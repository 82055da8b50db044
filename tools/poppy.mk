# make -f tools/poppy.mk bench-poppy, from the project's root

poppy_design_value = $(shell python3 -c 'import json; design = json.load(open("design.json")); print($(1))')

POPPY_BENCH_DIR ?= build/bench/poppy
POPPY_BENCH_TOP := $(call poppy_design_value,design["bench"]["top"])
POPPY_BENCH_PERIOD_NS := $(call poppy_design_value,design["clocks"][0]["period_ns"])
POPPY_BENCH_SOURCES := $(call poppy_design_value," ".join(design["files"] + design["bench"]["files"]))
POPPY_BENCH_MODELS := $(wildcard tb/models/*.sv)

.PHONY: bench-poppy

# every plusargs entry of design.json in four states; any run without BENCH PASS fails the target
bench-poppy: $(POPPY_BENCH_SOURCES) $(POPPY_BENCH_MODELS) design.json
	@mkdir -p $(POPPY_BENCH_DIR)
	@printf '%s\n' $(POPPY_BENCH_MODELS) $(POPPY_BENCH_SOURCES) > $(POPPY_BENCH_DIR)/files.f
	@python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' \
	    > $(POPPY_BENCH_DIR)/runs
	@failed=0; \
	while read -r arguments; do \
	    name=$$(echo $$arguments | sed 's/+//g; s/ /,/g'); \
	    log=$(POPPY_BENCH_DIR)/run.$$name.log; \
	    poppy sim -f $(POPPY_BENCH_DIR)/files.f --top $(POPPY_BENCH_TOP) --timescale 1ns/1ps --seed 1 \
	        $$arguments +period_ns=$(POPPY_BENCH_PERIOD_NS) > $$log 2>&1; \
	    status=$$?; \
	    if [ $$status -eq 0 ] && grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	        echo "$$name: pass"; \
	    else \
	        echo "$$name: FAIL, see $$log"; \
	        failed=1; \
	    fi; \
	done < $(POPPY_BENCH_DIR)/runs; \
	exit $$failed
