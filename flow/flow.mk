FLOW_BUILD ?= build/flow
RTL_FILES ?= $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
QUICK_PLACEMENT ?= 0
export FLOW_BUILD RTL_FILES QUICK_PLACEMENT

FLOW_TCL := flow/config.tcl flow/common.tcl

.PHONY: synth floorplan scan pdn global-place place check-floorplan flow-check ci-flow

synth: $(FLOW_BUILD)/1_synth.v
floorplan: $(FLOW_BUILD)/2_1_floorplan.odb
scan: $(FLOW_BUILD)/2_2_scan.odb
pdn: $(FLOW_BUILD)/2_3_pdn.odb
global-place: $(FLOW_BUILD)/3_1_global.odb
place: $(FLOW_BUILD)/3_place.odb

$(FLOW_BUILD)/1_synth.v: flow/synth.tcl flow/config.tcl $(RTL_FILES)
	mkdir -p $(FLOW_BUILD)
	/usr/bin/time -f "%e s" -o $(FLOW_BUILD)/synth.time yosys -q -l $(FLOW_BUILD)/synth.log -c flow/synth.tcl

$(FLOW_BUILD)/2_1_floorplan.odb: $(FLOW_BUILD)/1_synth.v flow/floorplan.tcl $(FLOW_TCL) constraints/func.sdc
	/usr/bin/time -f "%e s" -o $(FLOW_BUILD)/floorplan.time openroad -no_init -exit -log $(FLOW_BUILD)/floorplan.log flow/floorplan.tcl

$(FLOW_BUILD)/2_2_scan.odb: $(FLOW_BUILD)/2_1_floorplan.odb flow/scan.tcl $(FLOW_TCL)
	/usr/bin/time -f "%e s" -o $(FLOW_BUILD)/scan.time openroad -no_init -exit -log $(FLOW_BUILD)/scan.log flow/scan.tcl

$(FLOW_BUILD)/2_3_pdn.odb: $(FLOW_BUILD)/2_2_scan.odb flow/pdn.tcl $(FLOW_TCL)
	/usr/bin/time -f "%e s" -o $(FLOW_BUILD)/pdn.time openroad -no_init -exit -log $(FLOW_BUILD)/pdn.log flow/pdn.tcl

$(FLOW_BUILD)/3_1_global.odb: $(FLOW_BUILD)/2_3_pdn.odb flow/global_place.tcl $(FLOW_TCL) constraints/func.sdc
	/usr/bin/time -f "%e s" -o $(FLOW_BUILD)/global_place.time openroad -no_init -exit -log $(FLOW_BUILD)/global_place.log flow/global_place.tcl

$(FLOW_BUILD)/3_place.odb: $(FLOW_BUILD)/3_1_global.odb flow/place.tcl $(FLOW_TCL) constraints/func.sdc
	/usr/bin/time -f "%e s" -o $(FLOW_BUILD)/place.time openroad -no_init -exit -log $(FLOW_BUILD)/place.log flow/place.tcl

check-floorplan: $(FLOW_BUILD)/3_place.odb
	openroad -no_init -exit -log $(FLOW_BUILD)/check_floorplan.log scripts/check_floorplan.tcl

early: $(FLOW_BUILD)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/3_place.odb --out $(FLOW_BUILD)/early

flow-check: check-floorplan early

# continuous integration stops at global placement, which the checks judge
ci-flow: $(FLOW_BUILD)/3_1_global.odb
	CHECK_DB=$(FLOW_BUILD)/3_1_global.odb openroad -no_init -exit -log $(FLOW_BUILD)/check_global.log scripts/check_floorplan.tcl
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/3_1_global.odb --out $(FLOW_BUILD)/early_global
