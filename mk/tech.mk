# Technology set-up

TECH := $(BUILD)/tech
TECH_SOURCES := scripts/tech_setup.py flow/tech.toml flow/dont_use.txt

$(eval $(call stamp,tech,$(TECH_SOURCES),$(FLOW_HOME)))

$(TECH)/tech.tcl: $(BUILD)/stamps/tech.sha
	$(PYTHON) scripts/tech_setup.py --out $(TECH)

.PHONY: tech
tech: $(TECH)/tech.tcl
