# Synthesis

RTL_LIST ?= rtl/files.f
RTL_FILES = $(filter-out -% +%,$(shell cat $(RTL_LIST) 2>/dev/null))
SYNTH := $(BUILD)/tcu

$(eval $(call stamp,synth,flow/synth.tcl $(RTL_LIST) $(RTL_FILES),$(RTL_LIST)))

$(SYNTH)/1_synth.v: $(BUILD)/stamps/synth.sha $(BUILD)/tech/tech.tcl
	@mkdir -p $(SYNTH)/reports
	BUILD=$(BUILD) RTL_LIST=$(RTL_LIST) yosys -q -l $(SYNTH)/1_synth.log -c flow/synth.tcl

.PHONY: synth
synth: $(SYNTH)/1_synth.v
