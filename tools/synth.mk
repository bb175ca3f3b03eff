# Synthesis and the equivalence check, run by gatesyn and eqcheck.

SYNTH_DIR := $(BUILD)/synth

synth: $(SYNTH_DIR)/rxc_synth.v

$(SYNTH_DIR)/rxc_synth.v: $(BUILD)/stamps/rtl.sha $(BUILD)/stamps/sdc.sha tools/synth.tcl
	mkdir -p $(SYNTH_DIR)
	TMPDIR=/tmp gatesyn tools/synth.tcl $(SYNTH_DIR) $(THREADS) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -40 $(SYNTH_DIR)/synth.log; exit 1)
	grep -E "FLOW-0|cells|WNS|slack" $(SYNTH_DIR)/synth.log | tail -20

# each unit and the parser's parts kept apart, for the area and power records
UNIT_SYNTH_DIR := $(BUILD)/meas/synth

unit-synth: $(UNIT_SYNTH_DIR)/rxc_synth.v

$(UNIT_SYNTH_DIR)/rxc_synth.v: $(BUILD)/stamps/rtl.sha $(BUILD)/stamps/sdc.sha tools/synth.tcl
	mkdir -p $(UNIT_SYNTH_DIR)
	UNIT_COUNTS=parts TMPDIR=/tmp gatesyn tools/synth.tcl $(UNIT_SYNTH_DIR) $(THREADS) $(RTL_FILES) > $(UNIT_SYNTH_DIR)/synth.log 2>&1 || (tail -40 $(UNIT_SYNTH_DIR)/synth.log; exit 1)
