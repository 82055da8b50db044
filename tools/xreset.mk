XRESET_LOG := $(BUILD)/checks/xreset

.PHONY: xreset xreset-rtl xreset-netlist

xreset: xreset-rtl xreset-netlist

# from X on the RTL, with the project's own models of the clock gate and the SRAMs
xreset-rtl: $(RTL_FILES) tests/xreset_tb.sv
	@mkdir -p $(XRESET_LOG)
	$(CHECK_SIM) sim --top xreset_tb --threads $(CHECK_SIM_THREADS) $(RTL_FILES) tb/models/*.sv \
	    tests/xreset_tb.sv > $(XRESET_LOG)/rtl.log 2>&1 || { tail -20 $(XRESET_LOG)/rtl.log; exit 1; }
	@tail -1 $(XRESET_LOG)/rtl.log | grep -qx 'XRESET PASS' || { tail -20 $(XRESET_LOG)/rtl.log; exit 1; }
	@echo "xreset on the RTL: pass"

# from X on the final netlist, with the kit's cell models
xreset-netlist: $(FINAL_NETLIST) $(CELL_MODELS) tests/xreset_tb.sv
	@mkdir -p $(XRESET_LOG)
	$(call gate_sim,xreset_tb,$(CELL_MODELS) $(MACRO_MODELS) $(FINAL_NETLIST) tests/xreset_tb.sv,$(XRESET_LOG)/netlist.log,XRESET PASS)
	@echo "xreset on $(FINAL_NETLIST): pass"
