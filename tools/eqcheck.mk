# equivalence of the last netlist with the RTL
EQCHECK := eqcheck
EQCHECK_THREADS := 4
EQCHECK_BUDGET_S := 900
EQCHECK_MEMORY_GB := 8
EQCHECK_DIR ?= $(BUILD)/eqcheck
EQCHECK_NETLIST ?= $(BUILD)/eco/$(DESIGN_TOP).v
EQCHECK_STAGES := $(BUILD)/synth/stages

eqcheck_comma := ,
eqcheck_quoted = $(subst ' ','$(eqcheck_comma) ',$(patsubst %,'%',$(1)))
eqcheck_clocks := $(shell python3 -c 'import json; print(" ".join(clock["port"] for clock in json.load(open("design.json"))["clocks"]))')
eqcheck_resets := $(shell python3 -c 'import json; design = json.load(open("design.json")); print(", ".join("%s: %d" % (reset["port"], reset["active"] == "high") for reset in [design["reset"]] + design.get("more_resets", [])))')
eqcheck_liberty := $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ, \
    $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
    $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

.PHONY: eqcheck

# scan_out is taken off both sides and scan_en and test_mode are held low, because the RTL has no
# chains and its clock gates take either pin as test enable. scan_in stays a free input on both
# sides, since the synthesis stages that guide the search carry it. With two clocks the pulse guards
# must be off, so glitches and crossings are left to the crossing check.
eqcheck: $(EQCHECK_NETLIST) $(BUILD)/synth/$(DESIGN_TOP).v $(RTL_FILES) design.json \
    tools/eqcheck.mk tools/eqcheck_job.yaml tools/eqcheck_candidate.py
	rm -rf $(EQCHECK_DIR)
	mkdir -p $(EQCHECK_DIR)/in

# reference from the RTL
	$(SYNTH) ref --top $(DESIGN_TOP) $(addprefix --lib ,$(eqcheck_liberty)) --remove-port scan_out \
	    --findings $(EQCHECK_DIR)/reference.findings -o $(EQCHECK_DIR)/in/reference.v $(RTL_FILES) \
	    > $(EQCHECK_DIR)/reference.log 2>&1 || { tail -20 $(EQCHECK_DIR)/reference.log; exit 1; }

# netlist without scan_out and physical cells
	python3 tools/eqcheck_candidate.py $(EQCHECK_NETLIST) $(EQCHECK_DIR)/in/netlist.v \
	    --top $(DESIGN_TOP) --remove-output scan_out

# hints from synthesis, linked rather than copied
	cp -al $(EQCHECK_STAGES) $(EQCHECK_DIR)/in/stages

	sed -e "s|@TOP@|$(DESIGN_TOP)|" -e "s|@LIBERTY@|$(call eqcheck_quoted,$(eqcheck_liberty))|" \
	    -e "s|@CLOCKS@|$(call eqcheck_quoted,$(eqcheck_clocks))|" -e "s|@RESETS@|$(eqcheck_resets)|" \
	    -e "s|@THREADS@|$(EQCHECK_THREADS)|" -e "s|@BUDGET@|$(EQCHECK_BUDGET_S)|" \
	    -e "s|@MEMORY@|$(EQCHECK_MEMORY_GB)|" tools/eqcheck_job.yaml > $(EQCHECK_DIR)/job.yaml

# The program refuses a path through a symbolic link, so it runs in the real folder.
	@cd "$$(realpath $(EQCHECK_DIR))" && start=$$(date +%s) && \
	{ $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; } && \
	grep -E 'Verdict|Found difference|diagnosis' run.log | cut -c1-1000 | tail -12; \
	echo "$(EQCHECK_NETLIST): exit $$status after $$(( $$(date +%s) - start )) s"; \
	test $$status -eq 0
