# Testbench simulation

SIM := $(BUILD)/sim
SIM_RTL = $(filter-out -% +%,$(shell cat rtl/files.f 2>/dev/null))
SIM_MODELS := sim/fakeregfile_128x64.v sim/fakeregfile_32x46.v sim/fakeregfile_64x64.v sim/asap7_cells.v
SIM_BENCH := tb/tcu_tb_pkg.sv tb/tcu_tb.sv
SIM_CASES := tests/cases/workload_ops.hex tests/cases/workload_image.hex
SIM_RUNS ?= workload store_lookup merge conflicts snoop aborts commit retry snapshot parity reset_clk reset_pclk
SIM_PERIOD ?= 1.25

.PHONY: sim sim-random sim-faults sim-faults-bad cases

$(SIM)/tcu_tb: rtl/files.f $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH)
	@mkdir -p $(SIM)
	verilator --binary --timing -Wno-fatal --top-module tcu_tb -j 4 --output-split 4000 --output-split-cfuncs 4000 \
	    --Mdir $(SIM)/obj -o tcu_tb \
	    $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH) > $(SIM)/build.log 2>&1 || { tail -20 $(SIM)/build.log; exit 1; }
	cp $(SIM)/obj/tcu_tb $@

# Run every run from the project root and fail if any failed. Verilator's own report lines start with a dash.
sim: $(SIM)/tcu_tb $(SIM_CASES)
	@failed=0; \
	for run in $(SIM_RUNS); do \
	    start=$$(date +%s.%N); \
	    $(SIM)/tcu_tb +test=$$run +period_ns=$(SIM_PERIOD) > $(SIM)/$$run.log 2>&1; \
	    status=$$?; \
	    seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	    grep '^FIGURE' $(SIM)/$$run.log || true; \
	    last=$$(grep -v '^- ' $(SIM)/$$run.log | tail -n 1); \
	    if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $(SIM)/$$run.log; then \
	        echo "sim: $$run FAIL after $${seconds}s"; \
	        grep -m 1 'BENCH FAIL' $(SIM)/$$run.log || tail -n 5 $(SIM)/$$run.log; \
	        failed=$$((failed + 1)); \
	    else \
	        echo "sim: $$run PASS in $${seconds}s"; \
	    fi; \
	done; \
	echo "sim: $$failed failed"; \
	test $$failed -eq 0

# Same bench with flops, memories and bench variables started at random or all ones, as the gate-level runs start them
SIM_SEEDS ?= 1 2 3

$(SIM)/tcu_tb_random: rtl/files.f $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH)
	@mkdir -p $(SIM)
	verilator --binary --timing -Wno-fatal --top-module tcu_tb -j 4 --output-split 4000 --output-split-cfuncs 4000 \
	    --x-initial unique --x-assign unique --Mdir $(SIM)/obj_random -o tcu_tb_random \
	    $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH) > $(SIM)/build_random.log 2>&1 || { tail -20 $(SIM)/build_random.log; exit 1; }
	cp $(SIM)/obj_random/tcu_tb_random $@

sim-random: $(SIM)/tcu_tb_random $(SIM_CASES)
	@failed=0; \
	for seed in $(SIM_SEEDS) ones; do \
	    start="+verilator+rand+reset+2 +verilator+seed+$$seed"; \
	    [ $$seed = ones ] && start="+verilator+rand+reset+1"; \
	    for run in $(SIM_RUNS); do \
	        log=$(SIM)/$$run.random_$$seed.log; \
	        $(SIM)/tcu_tb_random $$start +test=$$run +period_ns=$(SIM_PERIOD) > $$log 2>&1; \
	        status=$$?; \
	        last=$$(grep -v '^- ' $$log | tail -n 1); \
	        if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $$log; then \
	            echo "sim-random: $$run start $$seed FAIL"; \
	            grep -m 1 'BENCH FAIL' $$log || tail -n 5 $$log; \
	            failed=$$((failed + 1)); \
	        else \
	            echo "sim-random: $$run start $$seed PASS"; \
	        fi; \
	    done; \
	done; \
	echo "sim-random: $$failed failed"; \
	test $$failed -eq 0

# Seeded RTL faults (tests/cases/faults): the bench passes each case's run on the
# RTL and fails it, with a BENCH FAIL line, on a scratch copy of the RTL that
# carries the fault. The RTL itself is not changed.
SIM_FAULTS := $(wildcard tests/cases/faults/*.txt)

sim-faults: $(SIM)/tcu_tb $(SIM_CASES) scripts/seed_fault.py
	@test -n "$(SIM_FAULTS)" || { echo "sim-faults: no cases in tests/cases/faults" >&2; exit 1; }
	@failed=0; \
	for case in $(SIM_FAULTS); do \
	    name=$$(basename $$case .txt); dir=$(SIM)/faults/$$name; \
	    if ! run=$$($(PYTHON) scripts/seed_fault.py $$case --out $$dir); then \
	        echo "sim-faults: $$name could not be seeded"; failed=$$((failed + 1)); continue; \
	    fi; \
	    $(SIM)/tcu_tb +test=$$run +period_ns=$(SIM_PERIOD) > $$dir/good.log 2>&1; \
	    status=$$?; \
	    last=$$(grep -v '^- ' $$dir/good.log | tail -n 1); \
	    if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $$dir/good.log; then \
	        echo "sim-faults: $$name: run $$run fails on the RTL itself"; failed=$$((failed + 1)); continue; \
	    fi; \
	    if ! verilator --binary --timing -Wno-fatal --top-module tcu_tb -j 4 --output-split 4000 --output-split-cfuncs 4000 \
	        --Mdir $$dir/obj -o tcu_tb $$(cat $$dir/files.f) $(SIM_MODELS) $(SIM_BENCH) > $$dir/build.log 2>&1; then \
	        echo "sim-faults: $$name: the bench does not build on the faulty RTL"; tail -n 5 $$dir/build.log; \
	        failed=$$((failed + 1)); continue; \
	    fi; \
	    $$dir/obj/tcu_tb +test=$$run +period_ns=$(SIM_PERIOD) > $$dir/fault.log 2>&1; \
	    if grep -q 'BENCH FAIL' $$dir/fault.log; then \
	        echo "sim-faults: $$name: run $$run passes on the RTL and fails on the fault: $$(grep -m 1 'BENCH FAIL' $$dir/fault.log)"; \
	    else \
	        echo "sim-faults: $$name: run $$run does not fail on the fault"; tail -n 3 $$dir/fault.log; failed=$$((failed + 1)); \
	    fi; \
	done; \
	echo "sim-faults: $$failed failed"; \
	test $$failed -eq 0

# Bad input of sim-faults: a fault that no run can show must make it fail
sim-faults-bad:
	@mkdir -p $(SIM)
	@if $(MAKE) --no-print-directory sim-faults SIM_FAULTS=tests/cases/faults_bad/comment_only.txt > $(SIM)/faults_bad.log 2>&1; then \
	    echo "sim-faults-bad: comment_only passed the check" >&2; exit 1; \
	elif grep -q "comment_only: run address_bits does not fail on the fault" $(SIM)/faults_bad.log; then \
	    echo "sim-faults-bad: comment_only failed as it should: $$(grep -m 1 'does not fail' $(SIM)/faults_bad.log)"; \
	else \
	    echo "sim-faults-bad: comment_only failed for another reason, see $(SIM)/faults_bad.log" >&2; exit 1; \
	fi

# Regenerate the workload program and the model's images
cases:
	$(PYTHON) model/make_cases.py --out tests/cases
