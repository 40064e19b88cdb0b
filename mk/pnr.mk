# Floorplan, power grid, scan swap and placement

PNR := $(BUILD)/tcu
NETLIST ?= $(PNR)/1_synth.v
SDC ?= constraints/tcu_func.sdc
PNR_ENV := BUILD=$(BUILD) THREADS=$(THREADS) NETLIST=$(NETLIST) SDC=$(SDC) \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 QT_QPA_PLATFORM=offscreen
OPENROAD := $(PNR_ENV) openroad -exit -no_init -threads $(THREADS)
OPENROAD_PYTHON := $(PNR_ENV) openroad -python -exit -threads $(THREADS)
LOGS := $(PNR)/logs

# Stage databases in $(PNR), each made from the one before
#   2_1_outline.odb  L outline, rows and tracks
#   2_2_pins.odb     ports on their edges
#   2_3_macros.odb   macros fixed with their halos
#   2_floorplan.odb  rows cut around the macros, tap cells
#   3_pdn.odb        power grid
#   3_scan.odb       scan flops swapped in
#   4_1_global.odb   global placement, where the CI flow ends
#   4_place.odb      repaired and legal placement
$(eval $(call stamp,floorplan,flow/floorplan.tcl flow/check_limits.toml scripts/place_pins.py scripts/place_macros.py flow/tapcell.tcl $(NETLIST) $(BUILD)/tech/tech.tcl,$(NETLIST)))
$(eval $(call stamp,pdn,flow/pdn.tcl $(PNR)/2_floorplan.odb))
$(eval $(call stamp,scan,scripts/scan_swap.py $(PNR)/3_pdn.odb))
$(eval $(call stamp,global,flow/global_place.tcl flow/timing.tcl flow/scan_enable.tcl $(SDC) $(wildcard constraints/*.sdc) $(PNR)/3_scan.odb,$(SDC)))
$(eval $(call stamp,place,flow/place.tcl flow/place_image.tcl flow/place_congestion.tcl flow/timing.tcl flow/scan_enable.tcl $(SDC) $(wildcard constraints/*.sdc) $(PNR)/4_1_global.odb,$(SDC)))

# Each stamp needs its inputs built first
$(BUILD)/stamps/floorplan.sha: $(NETLIST) $(BUILD)/tech/tech.tcl
$(BUILD)/stamps/pdn.sha: $(PNR)/2_floorplan.odb
$(BUILD)/stamps/scan.sha: $(PNR)/3_pdn.odb
$(BUILD)/stamps/global.sha: $(PNR)/3_scan.odb
$(BUILD)/stamps/place.sha: $(PNR)/4_1_global.odb

$(PNR)/2_floorplan.odb: $(BUILD)/stamps/floorplan.sha
	@mkdir -p $(LOGS)
	$(OPENROAD) -log $(LOGS)/2_1_outline.log flow/floorplan.tcl
	$(OPENROAD_PYTHON) scripts/place_pins.py $(PNR)/2_1_outline.odb $(PNR)/2_2_pins.odb
	$(OPENROAD_PYTHON) scripts/place_macros.py $(PNR)/2_2_pins.odb $(PNR)/2_3_macros.odb
	$(OPENROAD) -log $(LOGS)/2_4_tapcell.log flow/tapcell.tcl

$(PNR)/3_pdn.odb: $(BUILD)/stamps/pdn.sha
	$(OPENROAD) -log $(LOGS)/3_1_pdn.log flow/pdn.tcl

$(PNR)/3_scan.odb: $(BUILD)/stamps/scan.sha
	$(OPENROAD_PYTHON) scripts/scan_swap.py $(PNR)/3_pdn.odb $@

$(PNR)/4_1_global.odb: $(BUILD)/stamps/global.sha
	$(OPENROAD) -log $(LOGS)/4_1_global.log flow/global_place.tcl

$(PNR)/4_place.odb: $(BUILD)/stamps/place.sha
	$(OPENROAD) -log $(LOGS)/4_2_place.log flow/place.tcl
	$(OPENROAD) -log $(LOGS)/4_3_image.log flow/place_image.tcl
	$(OPENROAD) -log $(LOGS)/4_4_congestion.log flow/place_congestion.tcl

.PHONY: floorplan pdn scan place place-ci place-ci-bad check-floorplan check-floorplan-bad
floorplan: $(PNR)/2_floorplan.odb
pdn: $(PNR)/3_pdn.odb
scan: $(PNR)/3_scan.odb
place: $(PNR)/4_place.odb

# CI: flow through global placement, then the placement checks
CI_PLACED_ODB := $(PNR)/4_1_global.odb
place-ci: $(CI_PLACED_ODB)
	DB=$(CI_PLACED_ODB) $(OPENROAD) -log $(LOGS)/place_checks.log flow/place_checks.tcl

# Show that each placement check fails on its bad input
# $(call expect_failure,CASE,SETTINGS,MESSAGE)
CASES := tests/cases/floorplan
define expect_failure
	@echo "place-ci-bad: $(1)"
	@if $(PNR_ENV) $(2) openroad -exit -no_init -threads $(THREADS) \
	        -log $(PNR)/cases/$(1).log flow/place_checks.tcl >/dev/null 2>&1; then \
	    echo "place-ci-bad: $(1) passed the checks" >&2; exit 1; \
	elif grep -q "$(3)" $(PNR)/cases/$(1).log; then \
	    echo "place-ci-bad: $(1) failed as it should: $$(grep -m1 "$(3)" $(PNR)/cases/$(1).log)"; \
	else \
	    echo "place-ci-bad: $(1) failed for another reason, see $(PNR)/cases/$(1).log" >&2; exit 1; \
	fi
endef

place-ci-bad: $(CI_PLACED_ODB)
	@mkdir -p $(PNR)/cases
	$(call expect_failure,unmatched,DB=$(CI_PLACED_ODB) SDC=$(CASES)/unmatched.sdc,warnings reading)
	$(call expect_failure,unconstrained,DB=$(CI_PLACED_ODB) SDC=$(CASES)/unconstrained.sdc,check_setup reports)
	DB=$(CI_PLACED_ODB) OUT=$(PNR)/cases/macro_in_notch.odb $(OPENROAD) $(CASES)/macro_in_notch.tcl >/dev/null
	$(call expect_failure,macro_in_notch,DB=$(PNR)/cases/macro_in_notch.odb,reaches into the notch)
	DB=$(CI_PLACED_ODB) OUT=$(PNR)/cases/floating_supply.odb $(OPENROAD) $(CASES)/floating_supply.tcl >/dev/null
	$(call expect_failure,floating_supply,DB=$(PNR)/cases/floating_supply.odb,not connected)

# Hold the floorplan and scan to their targets
CHECK_FLOORPLAN := $(OPENROAD_PYTHON) scripts/check_floorplan.py --floorplan $(PNR)/2_floorplan.odb
check-floorplan: $(CI_PLACED_ODB)
	$(CHECK_FLOORPLAN) --placed $(CI_PLACED_ODB)

# Show that the check fails on a turned macro and on a missing database
check-floorplan-bad: $(CI_PLACED_ODB)
	@mkdir -p $(PNR)/cases
	DB=$(CI_PLACED_ODB) OUT=$(PNR)/cases/turned_macro.odb $(OPENROAD) $(CASES)/turned_macro.tcl >/dev/null
	@if $(CHECK_FLOORPLAN) --placed $(PNR)/cases/turned_macro.odb | grep "FAIL.*turned R90"; then \
	    echo "check-floorplan-bad: turned_macro failed as it should"; \
	else \
	    echo "check-floorplan-bad: turned_macro was not caught" >&2; exit 1; \
	fi
	DB=$(CI_PLACED_ODB) OUT=$(PNR)/cases/notch_pin_at_corner.odb $(OPENROAD) $(CASES)/notch_pin_at_corner.tcl >/dev/null
	@if $(CHECK_FLOORPLAN) --placed $(PNR)/cases/notch_pin_at_corner.odb \
	        | grep "FAIL .* notch west edge .* nearest lsu_st_data.127. at 0\."; then \
	    echo "check-floorplan-bad: notch_pin_at_corner failed as it should"; \
	else \
	    echo "check-floorplan-bad: notch_pin_at_corner was not caught" >&2; exit 1; \
	fi
	@if $(CHECK_FLOORPLAN) --placed $(PNR)/cases/missing.odb 2>&1 | grep "cannot read"; then \
	    echo "check-floorplan-bad: missing database failed as it should"; \
	else \
	    echo "check-floorplan-bad: a missing database was not caught" >&2; exit 1; \
	fi
