# durazno_hse: simulation, model, flow and sign-off entry points

export TMPDIR := /tmp
PYTHON ?= python3
THREADS ?= 4
SIGNOFF_CONFIG := signoff/durazno_hse.toml
# set here as well, since the own checks name it in prerequisites ahead of the flow rules
FLOW_BUILD ?= build/flow

RTL := $(sort $(wildcard rtl/*.sv))
MODELS := $(sort $(wildcard tb/models/*.v))
BENCH := $(sort $(wildcard tb/*.sv))

.PHONY: lint model cases four-state check-bench check-ci ci ci-placement clean signoff own-checks
.PHONY: check-scan-shift check-slvt check-file-ports check-file-region check-clock-skew

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL --top-module durazno_hse $(RTL) $(MODELS)

model:
	$(PYTHON) -m unittest discover -s model -p 'test_*.py'

cases:
	$(PYTHON) tests/make_cases.py tests/cases

# four-state simulation from an unknown start: no control output unknown after both resets
# at their minimum lengths, released together, lite_rst_n first and rst_n first; the run
# without the lite reset must fail
FOUR_STATE_CASES := together lite_first rst_first

four-state:
	rm -rf build/four_state
	mkdir -p build/four_state
	iverilog -g2012 -o build/four_state/sim -s four_state_tb tb/four_state_tb.sv $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))") $(MODELS)
	for c in $(FOUR_STATE_CASES); do \
	  vvp -n build/four_state/sim +order=$$c > build/four_state/$$c.log 2>&1; \
	  grep "^FOUR-STATE" build/four_state/$$c.log; \
	  grep -q "^FOUR-STATE PASS ($$c)" build/four_state/$$c.log || exit 1; \
	done
	if vvp -n build/four_state/sim +no_lite_reset > build/four_state/no_lite_reset.log 2>&1; then \
	  echo "the run without the lite reset exited 0"; exit 1; fi
	grep "^FOUR-STATE" build/four_state/no_lite_reset.log
	grep -q "^FOUR-STATE FAIL (together, no lite reset): [1-9][0-9]* cycles with an unknown control output" build/four_state/no_lite_reset.log

# function checks of the sign-off command, in a folder of their own
check-bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

# sign-off function checks as continuous integration runs them
check-ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(THREADS) --out build/signoff/ci

# the test command of continuous integration
ci: model four-state
	$(MAKE) -j2 check-ci ci-placement

ci-placement:
	$(MAKE) QUICK_PLACEMENT=1 FLOW_BUILD=build/ci_flow ci-flow

# the project's own checks, of what the sign-off command does not measure
own-checks: four-state check-scan-shift check-slvt check-file-ports check-file-region check-clock-skew

check-scan-shift: $(FLOW_BUILD)/6_final.v
	mkdir -p build/checks
	timeout 1800 $(PYTHON) scripts/scan_shift.py $(FLOW_BUILD)/6_final.v --out build/checks/scan_shift

check-slvt: $(FLOW_BUILD)/6_final.odb
	mkdir -p build/checks
	CHECK_DB=$(FLOW_BUILD)/6_final.odb timeout 900 openroad -no_init -exit -log build/checks/slvt_share.log scripts/slvt_share.tcl

# the global route whose congestion the operand file's ports are read with (the ECO's is the start's)
GRT_DIR ?= $(FLOW_BUILD)

check-file-ports: $(FLOW_BUILD)/6_final.odb
	mkdir -p build/checks
	CHECK_DB=$(FLOW_BUILD)/6_final.odb CHECK_GRT_LOG=$(GRT_DIR)/global_route.log \
	  CHECK_CONGESTION="$(GRT_DIR)/5_1_grt_congestion.rpt $(GRT_DIR)/5_1_grt_congestion_repaired.rpt" \
	  timeout 1800 openroad -no_init -exit -log build/checks/file_ports.log scripts/file_ports.tcl

# the ECO routes no more than its own nets, so the operand file's region is read from the start's global route
FILE_REGION_DB ?= $(FLOW_BUILD)/5_1_grt.odb

check-file-region: $(FILE_REGION_DB)
	mkdir -p build/checks
	CHECK_DB=$(FILE_REGION_DB) timeout 600 openroad -no_init -exit -log build/checks/file_region.log scripts/file_region.tcl
	$(PYTHON_EXE) scripts/congestion_picture.py build/checks/file_region.csv build/checks/operand_file_congestion.png

check-clock-skew: $(FLOW_BUILD)/6_final.odb
	mkdir -p build/checks
	CHECK_DB=$(FLOW_BUILD)/6_final.odb timeout 1800 openroad -no_init -exit -log build/checks/clock_skew.log scripts/clock_skew.tcl

# The released layout is the ECO's: the start database, kept by content, then the ECO stage from an empty folder to
# GDS and the hand-off views, the sign-off command and the own checks.
ECO_BUILD := build/eco

signoff:
	rm -rf $(ECO_BUILD)
	$(MAKE) start
	$(MAKE) FLOW_BUILD=$(ECO_BUILD) FLOW_FROM=eco gds views
	status=0; \
	signoff run $(SIGNOFF_CONFIG) --record -D flow=$(ECO_BUILD) || status=1; \
	$(MAKE) -k FLOW_BUILD=$(ECO_BUILD) FLOW_FROM=eco FILE_REGION_DB=$(START_FLOW)/5_1_grt.odb GRT_DIR=$(START_FLOW) \
	  own-checks || status=1; \
	exit $$status

clean:
	rm -rf build/*

-include flow/flow.mk
-include eco/eco.mk
