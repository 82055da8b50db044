# simulator of the project's own checks
CHECK_SIM := poppy
CHECK_SIM_THREADS := 4

# gate_sim TOP, FILES, LOG, VERDICT[, ARGUMENT FILE]: a four-state run of a netlist from X, with the
# cell models but none of their timing. It passes on exit status 0 with VERDICT as the last line.
define gate_sim
	$(CHECK_SIM) sim --top $(1) -nospecify --threads $(CHECK_SIM_THREADS) $(2) $(if $(5),-f $(5)) \
	    > $(3) 2>&1 || { tail -20 $(3); exit 1; }
	@tail -1 $(3) | grep -qx '$(4)' || { tail -20 $(3); echo "no '$(4)' at the end of $(3)"; exit 1; }
endef

# activity_sim FILES, LOG, SAIF, FROM_PS, TO_PS: net activity of the bench's dut from FROM_PS on,
# in a run cut off at TO_PS. The cut ends the run with status 1, so the caller checks the SAIF's
# duration instead. One line, so that a recipe can use it between shell variables.
activity_sim = $(CHECK_SIM) sim --top color_decoder_tb -nospecify --threads $(CHECK_SIM_THREADS) $(1) --activity $(3) --activity-scope color_decoder_tb.dut --activity-from $(4) -timeout $(5) > $(2) 2>&1 || true

# scope of that activity for the power analysis
ACTIVITY_SCOPE := color_decoder_tb/dut
