# synthesis and layout programs
SYNTH := gatesyn
PNR := laypnr
PNR_SETTINGS := tools/pnr_settings.tcl
TOOL_VERSIONS := $(shell $(SYNTH) --version 2>&1 | head -1; $(PNR) -version 2>&1 | head -1)

# run_synth: synthesis by tools/synth.tcl, log in the stage's folder
define run_synth
	$(SYNTH) tools/synth.tcl > $(BUILD)/synth/synth.log 2>&1 || { tail -40 $(BUILD)/synth/synth.log; exit 1; }
endef

# run_pnr STAGE, SCRIPT: one layout stage, log in the stage's folder; the stage sources the
# program's own settings from PNR_SETTINGS
define run_pnr
	PNR_SETTINGS=$(PNR_SETTINGS) $(PNR) -exit -no_splash $(2) > $(BUILD)/$(1)/$(1).log 2>&1 \
	    || { tail -40 $(BUILD)/$(1)/$(1).log; exit 1; }
endef
