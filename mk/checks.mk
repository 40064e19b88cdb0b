# Project's own checks

CHECKS := $(BUILD)/checks
CHECK_CASES := tests/cases/checks
CHECK_TCU := $(BUILD)/tcu
CHECK_ENV := BUILD=$(BUILD) SDC=constraints/tcu_func.sdc
CHECK_TIMEOUT ?= 3600
CHECK_OPENROAD_PYTHON := $(CHECK_ENV) timeout $(CHECK_TIMEOUT) openroad -python -exit -threads 4

# Inputs, which can be set on the command line
RESET_DESIGNS ?= rtl/files.f $(wildcard $(CHECK_TCU)/1_synth.v $(CHECK_TCU)/9_route_fix.v)
SCAN_NETLIST ?= $(CHECK_TCU)/9_route_fix.v
SCAN_CHAINS ?= $(CHECK_TCU)/reports/scan_chains.txt
VT_DATABASE ?= $(lastword $(wildcard $(CHECK_TCU)/4_place.odb $(CHECK_TCU)/5_cts.odb \
	$(CHECK_TCU)/6_2_route.odb $(CHECK_TCU)/7_eco.odb $(CHECK_TCU)/8_eco_route.odb $(CHECK_TCU)/9_route_fix.odb))
CTS_DATABASE ?= $(CHECK_TCU)/5_cts.odb
ROUTED_DATABASE ?= $(CHECK_TCU)/6_2_route.odb
TIMING_SETUP ?= flow/timing.tcl
LAYER_RC ?= $(BUILD)/tech/rc.tcl

.PHONY: checks checks-bad check-reset-sim check-scan-shift check-vt check-rc check-margins check-clock

check-reset-sim:
	@for design in $(RESET_DESIGNS); do \
	    name=$$(basename $$design | tr . _); \
	    echo "check-reset-sim: $$design"; \
	    $(PYTHON) scripts/check_reset_sim.py $$design --out $(CHECKS)/reset_$$name || exit 1; \
	done

check-scan-shift:
	$(PYTHON) scripts/check_scan_shift.py $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --out $(CHECKS)/scan_shift

check-vt:
	$(CHECK_OPENROAD_PYTHON) scripts/check_vt_mix.py $(VT_DATABASE)

check-rc:
	$(CHECK_OPENROAD_PYTHON) scripts/check_rc_correlation.py $(ROUTED_DATABASE) --setup $(TIMING_SETUP) \
	    --rc $(LAYER_RC) --spef $(CHECKS)/rc/extracted.spef

check-margins:
	$(CHECK_ENV) $(PYTHON) scripts/check_stage_margins.py --compute --build $(CHECK_TCU) --reports $(CHECK_TCU)/reports \
	    --setup $(TIMING_SETUP) --out $(CHECKS)/margins

check-clock:
	$(CHECK_OPENROAD_PYTHON) scripts/check_clock.py $(CTS_DATABASE) --setup $(TIMING_SETUP)

# Run each check whose inputs are built, keep going past a failure
CHECK_INPUTS := check-reset-sim:rtl/files.f \
	check-scan-shift:$(SCAN_NETLIST),$(SCAN_CHAINS) \
	check-vt:$(VT_DATABASE) \
	check-rc:$(ROUTED_DATABASE) \
	check-margins:$(CTS_DATABASE),$(ROUTED_DATABASE) \
	check-clock:$(CTS_DATABASE)

checks:
	@passed=0; failed=0; \
	for entry in $(CHECK_INPUTS); do \
	    check=$${entry%%:*}; inputs=$${entry#*:}; missing=""; \
	    [ -n "$$inputs" ] || missing=" a database"; \
	    for input in $$(echo $$inputs | tr , ' '); do [ -f $$input ] || missing="$$missing $$input"; done; \
	    if [ -n "$$missing" ]; then echo "checks: $$check not run, no$$missing"; continue; fi; \
	    echo "checks: $$check"; \
	    if $(MAKE) --no-print-directory $$check; then \
	        passed=$$((passed + 1)); echo "checks: $$check passed"; \
	    else \
	        failed=$$((failed + 1)); echo "checks: $$check FAILED"; \
	    fi; \
	done; \
	echo "checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Show that each check fails on its bad input, and for the expected reason
# $(call check_fails,CASE,COMMAND,MESSAGE)
define check_fails
	@echo "checks-bad: $(1)"
	@mkdir -p $(CHECKS)/bad
	@if $(2) > $(CHECKS)/bad/$(1).log 2>&1; then \
	    echo "checks-bad: $(1) passed the check" >&2; exit 1; \
	elif grep -q "$(3)" $(CHECKS)/bad/$(1).log; then \
	    echo "checks-bad: $(1) failed as it should: $$(grep -m1 "$(3)" $(CHECKS)/bad/$(1).log)"; \
	else \
	    echo "checks-bad: $(1) failed for another reason, see $(CHECKS)/bad/$(1).log" >&2; exit 1; \
	fi
endef

.PHONY: checks-bad-reset checks-bad-scan checks-bad-vt checks-bad-margins checks-bad-rc checks-bad-clock

checks-bad-reset:
	$(call check_fails,reset_unreset_flop,$(PYTHON) scripts/check_reset_sim.py $(CHECK_CASES)/reset_unreset_flop.v \
	    --out $(CHECKS)/bad/reset,FAIL cmp_abort.0. unknown)

# The same netlist without the fault must pass, so that the failure is the fault's
checks-bad-scan:
	$(PYTHON) scripts/check_scan_shift.py $(CHECK_CASES)/scan_small.v --chains $(CHECK_CASES)/scan_small_chains.txt \
	    --out $(CHECKS)/bad/scan_good > $(CHECKS)/bad/scan_good.log
	@echo "checks-bad: scan_small passes: $$(tail -n 1 $(CHECKS)/bad/scan_good.log)"
	$(call check_fails,scan_small_se_low,$(PYTHON) scripts/check_scan_shift.py $(CHECK_CASES)/scan_small_se_low.v \
	    --chains $(CHECK_CASES)/scan_small_chains.txt --out $(CHECKS)/bad/scan,FAIL chain 5)

checks-bad-vt:
	$(call check_fails,vt_slvt_heavy,$(PYTHON) scripts/check_vt_mix.py $(CHECK_CASES)/vt_slvt_heavy.v,SLVT is 40.0%)

checks-bad-margins:
	$(call check_fails,margins_route_loss,$(PYTHON) scripts/check_stage_margins.py \
	    --reports $(CHECK_CASES)/margins_route_loss --out $(CHECKS)/bad/margins,falls 70.0 ps below post-CTS)

# Small routed block, built from the technology set-up alone
RC_SMALL_DIR := $(CHECKS)/rc_small
RC_SMALL := $(RC_SMALL_DIR)/rc_small.odb
RC_SMALL_RC := $(RC_SMALL_DIR)/tech/rc.tcl
RC_SMALL_PYTHON := BUILD=$(BUILD) SDC=$(CHECK_CASES)/rc_small.sdc THREADS=2 timeout 300 openroad -python -exit -threads 2

$(RC_SMALL): $(CHECK_CASES)/rc_small.tcl $(BUILD)/tech/tech.tcl
	@mkdir -p $(dir $@)
	BUILD=$(BUILD) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 OUT=$@ timeout 300 \
	    openroad -exit -no_init -threads 2 -log $(RC_SMALL_DIR)/rc_small.log $(CHECK_CASES)/rc_small.tcl >/dev/null

# Fit the small block's own layer RC
# The block's fit holds at the block's wire density only, so the small block
# is fitted by the rc-fit script and its layer RC is written by the
# technology set-up, the same path as the block's.
$(RC_SMALL_RC): $(RC_SMALL) $(CHECK_CASES)/rc_small.sdc scripts/fit_layer_rc.py scripts/tech_setup.py
	$(RC_SMALL_PYTHON) scripts/fit_layer_rc.py $(RC_SMALL) --run rc_small --out $(RC_SMALL_DIR)/rc_fit.toml \
	    > $(RC_SMALL_DIR)/rc_fit.log 2>&1 || { grep fit_layer_rc $(RC_SMALL_DIR)/rc_fit.log >&2; exit 1; }
	$(PYTHON) scripts/tech_setup.py --rc-fit $(RC_SMALL_DIR)/rc_fit.toml --out $(dir $@) \
	    > $(RC_SMALL_DIR)/tech.log 2>&1 || { tail -n 3 $(RC_SMALL_DIR)/tech.log >&2; exit 1; }
	@echo "checks-bad: rc_small fitted: $$(grep "M3 " $(RC_SMALL_DIR)/rc_fit.log)"

# The small block must pass with its own layer RC, so that the high M3 estimate is the only fault
checks-bad-rc: $(RC_SMALL_RC)
	@echo "checks-bad: rc_small"
	@mkdir -p $(CHECKS)/bad
	$(RC_SMALL_PYTHON) scripts/check_rc_correlation.py $(RC_SMALL) --setup $(TIMING_SETUP) --rc $(RC_SMALL_RC) \
	    --spef $(CHECKS)/bad/rc_small/extracted.spef > $(CHECKS)/bad/rc_small.log 2>&1 \
	    || { grep check_rc_correlation $(CHECKS)/bad/rc_small.log >&2; exit 1; }
	@echo "checks-bad: rc_small passes: $$(grep "M3 " $(CHECKS)/bad/rc_small.log)"
	RC=$(RC_SMALL_RC) OUT=$(CHECKS)/bad/rc_m3_high.tcl timeout 60 openroad -exit -no_init -threads 1 \
	    $(CHECK_CASES)/rc_m3_high.tcl > $(CHECKS)/bad/rc_m3_high_make.log 2>&1
	$(call check_fails,rc_m3_high,$(RC_SMALL_PYTHON) scripts/check_rc_correlation.py $(RC_SMALL) \
	    --setup $(TIMING_SETUP) --rc $(RC_SMALL_RC) $(CHECKS)/bad/rc_m3_high.tcl \
	    --spef $(CHECKS)/bad/rc/extracted.spef,FAIL M3 estimate)

# Small clock tree with one data bank, built from the technology set-up alone
CLOCK_SMALL := $(CHECKS)/clock_small/clock_small.odb
CLOCK_SMALL_PYTHON := BUILD=$(BUILD) SDC=$(CHECK_CASES)/clock_small.sdc timeout 300 openroad -python -exit -threads 2

$(CLOCK_SMALL): $(CHECK_CASES)/clock_small.tcl $(CHECK_CASES)/clock_small.sdc $(BUILD)/tech/tech.tcl
	@mkdir -p $(dir $@)
	BUILD=$(BUILD) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 OUT=$@ timeout 300 \
	    openroad -exit -no_init -threads 2 -log $(CHECKS)/clock_small/clock_small.log $(CHECK_CASES)/clock_small.tcl >/dev/null

# The small tree must pass as built, so that the late bank is the only fault
checks-bad-clock: $(CLOCK_SMALL)
	@echo "checks-bad: clock_small"
	@mkdir -p $(CHECKS)/bad
	$(CLOCK_SMALL_PYTHON) scripts/check_clock.py $(CLOCK_SMALL) --setup $(TIMING_SETUP) > $(CHECKS)/bad/clock_small.log 2>&1 \
	    || { grep check_clock $(CHECKS)/bad/clock_small.log >&2; exit 1; }
	@echo "checks-bad: clock_small passes: $$(grep "macro pin .*rclk" $(CHECKS)/bad/clock_small.log)"
	DB=$(CLOCK_SMALL) OUT=$(CHECKS)/bad/clock_macro_late.odb timeout 300 \
	    openroad -python -exit -threads 2 $(CHECK_CASES)/clock_macro_late.py > $(CHECKS)/bad/clock_macro_late_make.log 2>&1
	$(call check_fails,clock_macro_late,$(CLOCK_SMALL_PYTHON) scripts/check_clock.py \
	    $(CHECKS)/bad/clock_macro_late.odb --setup $(TIMING_SETUP),FAIL u_data_bank0.u_macro/rclk is +)

CHECKS_BAD := checks-bad-reset checks-bad-scan checks-bad-vt checks-bad-margins checks-bad-clock checks-bad-rc

checks-bad: $(CHECKS_BAD)
	@echo "checks-bad: $(words $(CHECKS_BAD)) checks failed on their bad inputs as they should"

# Show that the routed ECO's wire check fails when a kept wire moves
# It needs the routed ECO's database, so it is not part of checks-bad.
.PHONY: checks-bad-eco-route
checks-bad-eco-route:
	@mkdir -p $(CHECKS)/bad
	DB=$(CHECK_TCU)/8_1_eco_routed.odb NETS=$(CHECK_TCU)/8_eco_route_nets.txt OUT=$(CHECKS)/bad/eco_route_moved_wire.odb \
	    $(CHECK_ENV) openroad -exit -no_init $(CHECK_CASES)/eco_route_moved_wire.tcl > $(CHECKS)/bad/eco_route_moved_wire.log 2>&1
	$(call check_fails,eco_route_moved_wire,DB=$(CHECKS)/bad/eco_route_moved_wire.odb THREADS=2 $(CHECK_ENV) \
	    openroad -exit -no_init flow/eco_route_check.tcl,FAIL 1 nets outside the changed set)

# Show that the route fix's wire check fails when a held wire moves
# It needs the route fix's databases, so it is not part of checks-bad.
.PHONY: checks-bad-route-fix
checks-bad-route-fix:
	@mkdir -p $(CHECKS)/bad
	cat $(CHECK_TCU)/9_route_fix_nets.txt $(CHECK_TCU)/9_route_fix_released_*.txt $(CHECK_TCU)/9_route_fix_free_*.txt \
	    > $(CHECKS)/bad/route_fix_free.txt
	DB=$(CHECK_TCU)/9_route_fix.odb NETS=$(CHECKS)/bad/route_fix_free.txt OUT=$(CHECKS)/bad/route_fix_moved_wire.odb \
	    $(CHECK_ENV) openroad -exit -no_init $(CHECK_CASES)/eco_route_moved_wire.tcl > $(CHECKS)/bad/route_fix_moved_wire.log 2>&1
	$(call check_fails,route_fix_moved_wire,DB=$(CHECKS)/bad/route_fix_moved_wire.odb STEP=finish PASS=0 THREADS=2 \
	    $(CHECK_ENV) openroad -exit -no_init flow/route_fix.tcl,FAIL 1 held nets have another wire)
