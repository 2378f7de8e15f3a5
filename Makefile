# durazno_hse: simulation, model, flow and sign-off entry points

export TMPDIR := /tmp
PYTHON ?= python3
THREADS ?= 4
SIGNOFF_CONFIG := signoff/durazno_hse.toml

RTL := $(sort $(wildcard rtl/*.sv))
MODELS := $(sort $(wildcard tb/models/*.v))
BENCH := $(sort $(wildcard tb/*.sv))

.PHONY: lint model cases four-state check-bench check-ci ci ci-placement clean

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL --top-module durazno_hse $(RTL) $(MODELS)

model:
	$(PYTHON) -m unittest discover -s model -p 'test_*.py'

cases:
	$(PYTHON) tests/make_cases.py tests/cases

# four-state simulation: no control output unknown after both resets
four-state:
	mkdir -p build/four_state
	iverilog -g2012 -o build/four_state/sim -s four_state_tb tb/four_state_tb.sv $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))") $(MODELS)
	vvp -n build/four_state/sim | tee build/four_state/run.log
	grep -q "^FOUR-STATE PASS" build/four_state/run.log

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

clean:
	rm -rf build/*

-include flow/flow.mk
