# Hand-off views for chip integration

# The views are written from the database that sign-off judges, the last ECO
# stage unless FINAL names another. It must be built first (make route-fix).
FINAL ?= 9_route_fix
HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_CASES := tests/cases/handoff
HANDOFF_TCU := $(BUILD)/tcu
HANDOFF_TECH := $(BUILD)/tech/tech.tcl
FINAL_ODB := $(HANDOFF_TCU)/$(FINAL).odb
HANDOFF_MODES := func shift
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODELS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/tcu_$(mode)_$(corner).lib))
HANDOFF_ENV := BUILD=$(BUILD) THREADS=$(THREADS) FINAL=$(FINAL) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7
HANDOFF_OPENROAD := $(HANDOFF_ENV) openroad -exit -no_init -threads $(THREADS)
HANDOFF_CHECK := $(PYTHON) scripts/check_timing_model.py --netlist $(HANDOFF)/tcu.v --spef $(HANDOFF)/tcu.spef \
	--tech $(HANDOFF_TECH) --threads $(THREADS)

$(eval $(call stamp,handoff_layout,flow/handoff_layout.tcl $(FINAL_ODB),$(FINAL)))
$(eval $(call stamp,handoff_lef,flow/handoff_lef.tcl flow/handoff_lef_check.tcl $(FINAL_ODB),$(FINAL)))
$(eval $(call stamp,handoff_sdc,flow/handoff_sdc.tcl $(wildcard constraints/*.sdc) $(HANDOFF_TECH) $(FINAL_ODB),$(FINAL)))
$(eval $(call stamp,handoff_model,flow/handoff_model.tcl $(HANDOFF_TECH) $(FINAL_ODB),$(FINAL)))

# GDS as sign-off judged it
$(HANDOFF)/tcu.gds: $(HANDOFF_TCU)/$(FINAL).gds
	@mkdir -p $(HANDOFF_WORK)
	cp $< $@

# Netlists and SPEF
$(HANDOFF)/tcu.v $(HANDOFF)/tcu_pg.v $(HANDOFF)/tcu.spef &: $(BUILD)/stamps/handoff_layout.sha
	@mkdir -p $(HANDOFF_WORK)
	$(HANDOFF_OPENROAD) -log $(HANDOFF_WORK)/layout.log flow/handoff_layout.tcl

# LEF abstract, removed again if its check fails
$(HANDOFF)/tcu.lef: $(BUILD)/stamps/handoff_lef.sha
	@mkdir -p $(HANDOFF_WORK)
	$(HANDOFF_OPENROAD) -log $(HANDOFF_WORK)/lef.log flow/handoff_lef.tcl
	LEF=$@ $(HANDOFF_OPENROAD) -log $(HANDOFF_WORK)/lef_check.log flow/handoff_lef_check.tcl || { rm -f $@; exit 1; }

# SDC of each mode, and the copy without clock drivers that the models are written from
$(HANDOFF)/tcu_%.sdc: $(BUILD)/stamps/handoff_sdc.sha $(HANDOFF)/tcu.spef
	MODE=$* $(HANDOFF_OPENROAD) -log $(HANDOFF_WORK)/sdc_$*.log flow/handoff_sdc.tcl

# Timing model of each mode and corner, one session each
define handoff_model
$(HANDOFF)/tcu_$(1)_$(2).lib: $(HANDOFF)/tcu_$(1).sdc $(HANDOFF)/tcu.spef $(BUILD)/stamps/handoff_model.sha
	MODE=$(1) CORNER=$(2) $(HANDOFF_OPENROAD) -log $(HANDOFF_WORK)/model_$(1)_$(2).log flow/handoff_model.tcl
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_model,$(mode),$(corner)))))

# Compare each model with flat timing of the routed block
$(HANDOFF_WORK)/check_%.txt: $(HANDOFF)/tcu_%.lib $(HANDOFF)/tcu.v $(HANDOFF)/tcu.spef scripts/check_timing_model.py
	$(HANDOFF_CHECK) --model $< --sdc $(HANDOFF)/tcu_$(firstword $(subst _, ,$*)).sdc --out $(HANDOFF_WORK)/check_$* \
	    > $@.log 2>&1 || { cat $@.log; exit 1; }
	@cat $@.log
	@mv $@.log $@

.PHONY: handoff handoff-views check-handoff check-handoff-bad
handoff-views: $(HANDOFF)/tcu.gds $(HANDOFF)/tcu.v $(HANDOFF)/tcu_pg.v $(HANDOFF)/tcu.spef $(HANDOFF)/tcu.lef \
	    $(HANDOFF_MODES:%=$(HANDOFF)/tcu_%.sdc) $(HANDOFF_MODELS)
	@for file in $(HANDOFF)/tcu*; do echo "handoff: $$file, $$(stat -c %s $$file) bytes"; done

handoff: handoff-views check-handoff

check-handoff: $(HANDOFF_MODELS:$(HANDOFF)/tcu_%.lib=$(HANDOFF_WORK)/check_%.txt)

# Show that each check fails on its bad input: the tool's rectangular
# obstructions, and a fast model written with the slow corner loaded
check-handoff-bad: $(HANDOFF)/tcu.lef $(HANDOFF)/tcu_func.sdc $(HANDOFF)/tcu.v $(HANDOFF)/tcu.spef
	@mkdir -p $(HANDOFF_WORK)/bad
	IN=$(HANDOFF)/tcu.lef OUT=$(HANDOFF_WORK)/bad/notch_covered.lef tclsh $(HANDOFF_CASES)/notch_covered.tcl
	$(call check_fails,handoff_notch_covered,LEF=$(HANDOFF_WORK)/bad/notch_covered.lef $(HANDOFF_OPENROAD) \
	    flow/handoff_lef_check.tcl,reaches into the notch)
	OUT=$(HANDOFF_WORK)/bad/tcu_func_ff.lib $(HANDOFF_OPENROAD) -log $(HANDOFF_WORK)/bad/two_corners.log \
	    $(HANDOFF_CASES)/model_two_corners.tcl > /dev/null
	$(call check_fails,handoff_model_two_corners,$(HANDOFF_CHECK) --model $(HANDOFF_WORK)/bad/tcu_func_ff.lib \
	    --sdc $(HANDOFF)/tcu_func.sdc --out $(HANDOFF_WORK)/bad/check_two_corners,clock-to-output differs by)
