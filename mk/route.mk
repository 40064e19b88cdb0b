# Scan stitching, clock tree, routing, GDS and ECO

REPORTS := $(PNR)/reports
ROUTE_SDC := flow/timing.tcl $(SDC) $(wildcard constraints/*.sdc)

# Stage databases in $(PNR), each made from the one before
#   4_scan_stitch.odb  nine scan chains stitched by location
#   5_cts.odb          clock trees, SRAM clock branch, setup and hold repair
#   6_1_grt.odb        global route with its guides
#   6_2_route.odb      detailed route
#   6_2_mend.odb       detailed route again with the places of its violations
#                      closed, the best round kept
#   6_final.odb        fill; also 6_final.def, 6_final.v and 6_final.spef
#   6_final.gds        streamed with the kit's cell layouts
#   7_eco.odb          threshold voltage ECO on the routed database, with 7_eco.gds
#   8_eco_route.odb    routed ECO with slew and hold buffers that reroutes only
#                      the nets it changed
#   9_route_fix.odb    the routed ECO's last violations routed again, found by
#                      the router's check of the whole database; the database
#                      that sign-off judges
$(eval $(call stamp,scan_stitch,scripts/scan_stitch.py $(PNR)/4_place.odb))
$(eval $(call stamp,cts,flow/cts.tcl $(ROUTE_SDC) $(PNR)/4_scan_stitch.odb,$(SDC)))
$(eval $(call stamp,grt,flow/global_route.tcl flow/final_report.tcl $(ROUTE_SDC) $(PNR)/5_cts.odb,$(SDC)))
$(eval $(call stamp,drt,flow/detail_route.tcl $(PNR)/6_1_grt.odb))
$(eval $(call stamp,mend,flow/route_mend.tcl flow/route_violations.tcl $(PNR)/6_2_route.odb))
$(eval $(call stamp,finish,flow/finish.tcl flow/final_report.tcl $(ROUTE_SDC) $(PNR)/6_2_mend.odb,$(SDC)))
$(eval $(call stamp,gds,scripts/gds.py $(PNR)/6_final.def $(BUILD)/tech/tech.json,$(FLOW_HOME)))
$(eval $(call stamp,eco,flow/eco.tcl scripts/eco_apply.py flow/eco_report.tcl $(ROUTE_SDC) $(PNR)/6_final.odb,$(SDC)))
$(eval $(call stamp,route_fix,flow/route_fix.tcl flow/eco_route_wires.tcl flow/route_violations.tcl flow/final_report.tcl $(ROUTE_SDC) $(PNR)/8_eco_route.odb $(PNR)/8_eco_route_nets.txt,$(SDC)))
$(eval $(call stamp,eco_route,flow/eco_route.tcl flow/eco_route_round.tcl flow/eco_route_rounds.tcl flow/eco_slew_split.tcl flow/eco_route_wires.tcl flow/route_violations.tcl flow/eco_route_check.tcl flow/final_report.tcl $(ROUTE_SDC) $(PNR)/7_eco.odb,$(SDC)))

# Each stamp needs its inputs built first
$(BUILD)/stamps/scan_stitch.sha: $(PNR)/4_place.odb
$(BUILD)/stamps/cts.sha: $(PNR)/4_scan_stitch.odb
$(BUILD)/stamps/grt.sha: $(PNR)/5_cts.odb
$(BUILD)/stamps/drt.sha: $(PNR)/6_1_grt.odb
$(BUILD)/stamps/mend.sha: $(PNR)/6_2_route.odb
$(BUILD)/stamps/finish.sha: $(PNR)/6_2_mend.odb
$(BUILD)/stamps/gds.sha: $(PNR)/6_final.def $(BUILD)/tech/tech.json
$(BUILD)/stamps/eco.sha: $(PNR)/6_final.odb
$(BUILD)/stamps/eco_route.sha: $(PNR)/7_eco.odb
$(BUILD)/stamps/route_fix.sha: $(PNR)/8_eco_route.odb

$(PNR)/4_scan_stitch.odb: $(BUILD)/stamps/scan_stitch.sha
	@mkdir -p $(LOGS) $(REPORTS)
	$(OPENROAD_PYTHON) scripts/scan_stitch.py $(PNR)/4_place.odb $@ $(REPORTS)/scan_chains.txt

$(PNR)/5_cts.odb: $(BUILD)/stamps/cts.sha
	$(OPENROAD) -log $(LOGS)/5_cts.log flow/cts.tcl

$(PNR)/6_1_grt.odb: $(BUILD)/stamps/grt.sha
	$(OPENROAD) -log $(LOGS)/6_1_grt.log flow/global_route.tcl

$(PNR)/6_2_route.odb: $(BUILD)/stamps/drt.sha
	$(OPENROAD) -log $(LOGS)/6_2_drt.log flow/detail_route.tcl

$(PNR)/6_2_mend.odb: $(BUILD)/stamps/mend.sha
	$(OPENROAD) -log $(LOGS)/6_2_mend.log flow/route_mend.tcl

# The finishing stage writes the final database, DEF, netlists and SPEF
$(PNR)/6_final.odb $(PNR)/6_final.def: $(BUILD)/stamps/finish.sha
	$(OPENROAD) -log $(LOGS)/6_3_finish.log flow/finish.tcl

$(PNR)/6_final.gds: $(BUILD)/stamps/gds.sha
	$(PYTHON) scripts/gds.py --tech $(BUILD)/tech/tech.json --def $(PNR)/6_final.def --out $@ \
	    --log $(LOGS)/6_gds.log

$(PNR)/7_eco.odb: $(BUILD)/stamps/eco.sha
	$(OPENROAD) -log $(LOGS)/7_eco.log flow/eco.tcl
	$(OPENROAD_PYTHON) scripts/eco_apply.py $(PNR)/6_final.odb $(PNR)/7_eco_swaps.txt $(PNR)/7_eco.odb $(PNR)/7_eco.def
	$(OPENROAD) -log $(LOGS)/7_eco_report.log flow/eco_report.tcl
	$(PYTHON) scripts/gds.py --tech $(BUILD)/tech/tech.json --def $(PNR)/7_eco.def --out $(PNR)/7_eco.gds \
	    --log $(LOGS)/7_gds.log

# Rounds 2 and 3 of its detailed route run each in a session of their own
# when the round before leaves violations (flow/eco_route_rounds.tcl). Its
# first round can stop with DRT-1231 on a pin that the held wires leave without
# an access point (run eco-route-18, tag_written[391]/SE); the stage then starts
# again with the nets of such pins among the changed ones, up to four times.
$(PNR)/8_eco_route.odb: $(BUILD)/stamps/eco_route.sha
	rm -f $(PNR)/8_eco_route_access.txt
	for attempt in 1 2 3 4; do \
	    $(OPENROAD) -log $(LOGS)/8_eco_route.log flow/eco_route.tcl && break; \
	    sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $(LOGS)/8_eco_route.log > $(PNR)/8_eco_route_pins.txt; \
	    test -s $(PNR)/8_eco_route_pins.txt -a $$attempt -lt 4 || exit 1; \
	    cat $(PNR)/8_eco_route_pins.txt >> $(PNR)/8_eco_route_access.txt; \
	    echo "eco_route: attempt $$attempt stopped with DRT-1231 on $$(cat $(PNR)/8_eco_route_pins.txt), started again"; \
	done
	for round in 2 3; do \
	    if grep -qx "set next $$round" $(PNR)/8_eco_route_state.tcl; then \
	        ROUND=$$round $(OPENROAD) -log $(LOGS)/8_eco_route_$$round.log flow/eco_route_round.tcl || exit 1; \
	    fi; \
	done
	grep -qx "set next 0" $(PNR)/8_eco_route_state.tcl
	$(OPENROAD) -log $(LOGS)/8_eco_route_check.log flow/eco_route_check.tcl
	$(PYTHON) scripts/gds.py --tech $(BUILD)/tech/tech.json --def $(PNR)/8_eco_route.def \
	    --out $(PNR)/8_eco_route.gds --log $(LOGS)/8_gds.log

# Route fix: passes of release and route until one has nothing to
# release (at most four), and the finish, each step in a session of its own
# (flow/route_fix.tcl)
ROUTE_FIX = STEP=$(1) PASS=$(2) $(OPENROAD) -log $(LOGS)/9_route_fix_$(1)_$(2).log flow/route_fix.tcl
$(PNR)/9_route_fix.odb: $(BUILD)/stamps/route_fix.sha
	rm -f $(PNR)/9_*_route_fix*.odb $(PNR)/9_route_fix_*.txt $(REPORTS)/route_fix_*
	$(call ROUTE_FIX,release,1)
	$(call ROUTE_FIX,route,1)
	last=1; \
	for pass in 2 3 4; do \
	    $(call ROUTE_FIX,again,$$pass) || exit 1; \
	    grep -q . $(PNR)/9_route_fix_released_$$pass.txt || break; \
	    $(call ROUTE_FIX,route,$$pass) || exit 1; \
	    last=$$pass; \
	done; \
	$(call ROUTE_FIX,finish,$$last)
	$(PYTHON) scripts/gds.py --tech $(BUILD)/tech/tech.json --def $(PNR)/9_route_fix.def \
	    --out $(PNR)/9_route_fix.gds --log $(LOGS)/9_gds.log

.PHONY: scan-stitch cts grt drt mend route gds eco eco-route route-fix layout
scan-stitch: $(PNR)/4_scan_stitch.odb
cts: $(PNR)/5_cts.odb
grt: $(PNR)/6_1_grt.odb
drt: $(PNR)/6_2_route.odb
mend: $(PNR)/6_2_mend.odb
route: $(PNR)/6_final.odb
gds: $(PNR)/6_final.gds
eco: $(PNR)/7_eco.odb
eco-route: $(PNR)/8_eco_route.odb
route-fix: $(PNR)/9_route_fix.odb
layout: $(PNR)/6_final.gds

# Own static IR drop of the final database
# It assumes a toggle rate of 0.1 with no workload, so it reads above
# sign-off's figure and serves to compare grids.
# FINAL is set with the hand-off views.
.PHONY: ir-report
ir-report: $(PNR)/$(FINAL).odb
	DB=$(PNR)/$(FINAL).odb $(OPENROAD) -log $(LOGS)/ir_report.log flow/ir_report.tcl
