# Technology set-up

TECH := $(BUILD)/tech
TECH_SOURCES := scripts/tech_setup.py flow/tech.toml flow/dont_use.txt flow/rc_fit.toml flow/stage_margins.toml

$(eval $(call stamp,tech,$(TECH_SOURCES),$(FLOW_HOME)))

$(TECH)/tech.tcl: $(BUILD)/stamps/tech.sha
	$(PYTHON) scripts/tech_setup.py --out $(TECH)

.PHONY: tech
tech: $(TECH)/tech.tcl

# Fit the layer RC to extraction of a routed run
# RUN names the run that made the database, for the record.
RC_FIT_DATABASE ?= $(BUILD)/tcu/6_final.odb
.PHONY: rc-fit
rc-fit: $(TECH)/tech.tcl
	@test -n "$(RUN)" || { echo "rc-fit: name the run with RUN=" >&2; exit 1; }
	$(OPENROAD_PYTHON) scripts/fit_layer_rc.py $(RC_FIT_DATABASE) --run $(RUN) --out flow/rc_fit.toml
