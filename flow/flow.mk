FLOW_BUILD ?= build/flow
RTL_FILES ?= $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
QUICK_PLACEMENT ?= 0
# rtl: every stage from the RTL; eco: the patch of the start database in place of routing (eco/eco.mk)
FLOW_FROM ?= rtl
# The ECO of a released layout keeps its clock tree, so its ECO stage swaps no clock buffer.
ECO_CLOCK_SWAPS ?= $(if $(filter eco,$(FLOW_FROM)),0,1)
export FLOW_BUILD RTL_FILES QUICK_PLACEMENT

FLOW_TCL := flow/config.tcl flow/common.tcl

# Each stage depends on a stamp of its scripts' content, so that a new checkout with new dates rebuilds nothing that is unchanged.
stamp = $(shell flow/stamp.sh $(FLOW_BUILD)/stamps/$(1) $(2))

.PHONY: synth floorplan scan pdn global-place place stitch cts global-route route eco final check-floorplan flow-check ci-flow

synth: $(FLOW_BUILD)/1_synth.v
floorplan: $(FLOW_BUILD)/2_1_floorplan.odb
scan: $(FLOW_BUILD)/2_2_scan.odb
pdn: $(FLOW_BUILD)/2_3_pdn.odb
global-place: $(FLOW_BUILD)/3_1_global.odb
place: $(FLOW_BUILD)/3_place.odb
stitch: $(FLOW_BUILD)/3_3_stitch.odb
cts: $(FLOW_BUILD)/4_cts.odb
global-route: $(FLOW_BUILD)/5_1_grt.odb
route: $(FLOW_BUILD)/5_2_route.odb
eco: $(FLOW_BUILD)/5_3_eco.odb
final: $(FLOW_BUILD)/6_final.odb

$(FLOW_BUILD)/1_synth.v: $(call stamp,synth,flow/synth.tcl flow/config.tcl $(RTL_FILES))
	mkdir -p $(FLOW_BUILD)
	/usr/bin/time -f "%e s" -o $(FLOW_BUILD)/synth.time yosys -q -l $(FLOW_BUILD)/synth.log -c flow/synth.tcl

$(FLOW_BUILD)/2_1_floorplan.odb: $(FLOW_BUILD)/1_synth.v $(call stamp,floorplan,flow/floorplan.tcl $(FLOW_TCL) constraints/func.sdc)
	/usr/bin/time -f "%e s" -o $(FLOW_BUILD)/floorplan.time openroad -no_init -exit -log $(FLOW_BUILD)/floorplan.log flow/floorplan.tcl

$(FLOW_BUILD)/2_2_scan.odb: $(FLOW_BUILD)/2_1_floorplan.odb $(call stamp,scan,flow/scan.tcl $(FLOW_TCL))
	/usr/bin/time -f "%e s" -o $(FLOW_BUILD)/scan.time openroad -no_init -exit -log $(FLOW_BUILD)/scan.log flow/scan.tcl

$(FLOW_BUILD)/2_3_pdn.odb: $(FLOW_BUILD)/2_2_scan.odb $(call stamp,pdn,flow/pdn.tcl $(FLOW_TCL))
	/usr/bin/time -f "%e s" -o $(FLOW_BUILD)/pdn.time openroad -no_init -exit -log $(FLOW_BUILD)/pdn.log flow/pdn.tcl

$(FLOW_BUILD)/3_1_global.odb: $(FLOW_BUILD)/2_3_pdn.odb $(call stamp,global_place,flow/global_place.tcl $(FLOW_TCL) constraints/func.sdc -- QUICK_PLACEMENT=$(QUICK_PLACEMENT))
	/usr/bin/time -f "%e s" -o $(FLOW_BUILD)/global_place.time openroad -no_init -exit -log $(FLOW_BUILD)/global_place.log flow/global_place.tcl

$(FLOW_BUILD)/3_place.odb: $(FLOW_BUILD)/3_1_global.odb $(call stamp,place,flow/place.tcl $(FLOW_TCL) constraints/func.sdc)
	/usr/bin/time -f "%e s" -o $(FLOW_BUILD)/place.time openroad -no_init -exit -log $(FLOW_BUILD)/place.log flow/place.tcl

$(FLOW_BUILD)/3_3_stitch.odb: $(FLOW_BUILD)/3_place.odb $(call stamp,stitch,flow/stitch.tcl $(FLOW_TCL) constraints/func.sdc)
	/usr/bin/time -f "%e s" -o $(FLOW_BUILD)/stitch.time openroad -no_init -exit -log $(FLOW_BUILD)/stitch.log flow/stitch.tcl

$(FLOW_BUILD)/4_cts.odb: $(FLOW_BUILD)/3_3_stitch.odb $(call stamp,cts,flow/cts.tcl flow/flat_branches.tcl $(FLOW_TCL) constraints/func.sdc)
	/usr/bin/time -f "%e s" -o $(FLOW_BUILD)/cts.time openroad -no_init -exit -log $(FLOW_BUILD)/cts.log flow/cts.tcl

$(FLOW_BUILD)/5_1_grt.odb: $(FLOW_BUILD)/4_cts.odb $(call stamp,global_route,flow/global_route.tcl $(FLOW_TCL) constraints/func.sdc)
	/usr/bin/time -f "%e s" -o $(FLOW_BUILD)/global_route.time openroad -no_init -exit -log $(FLOW_BUILD)/global_route.log flow/global_route.tcl

ifeq ($(FLOW_FROM),rtl)
$(FLOW_BUILD)/5_2_route.odb: $(FLOW_BUILD)/5_1_grt.odb $(call stamp,detail_route,flow/detail_route.tcl $(FLOW_TCL))
	/usr/bin/time -f "%e s" -o $(FLOW_BUILD)/detail_route.time openroad -no_init -exit -log $(FLOW_BUILD)/detail_route.log flow/detail_route.tcl
endif

$(FLOW_BUILD)/5_3_eco.odb: $(FLOW_BUILD)/5_2_route.odb $(call stamp,eco,flow/eco.tcl flow/eco_vt.tcl $(FLOW_TCL) constraints/func.sdc -- ECO_CLOCK_SWAPS=$(ECO_CLOCK_SWAPS))
	ECO_CLOCK_SWAPS=$(ECO_CLOCK_SWAPS) \
	  /usr/bin/time -f "%e s" -o $(FLOW_BUILD)/eco.time openroad -no_init -exit -log $(FLOW_BUILD)/eco.log flow/eco.tcl

$(FLOW_BUILD)/6_final.odb: $(FLOW_BUILD)/5_3_eco.odb $(call stamp,final,flow/final.tcl $(FLOW_TCL) constraints/func.sdc)
	/usr/bin/time -f "%e s" -o $(FLOW_BUILD)/final.time openroad -no_init -exit -log $(FLOW_BUILD)/final.log flow/final.tcl

check-floorplan: $(FLOW_BUILD)/3_place.odb
	openroad -no_init -exit -log $(FLOW_BUILD)/check_floorplan.log scripts/check_floorplan.tcl

early: $(FLOW_BUILD)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/3_place.odb --out $(FLOW_BUILD)/early

flow-check: check-floorplan early

# continuous integration stops at global placement, which the checks judge
ci-flow: $(FLOW_BUILD)/3_1_global.odb
	CHECK_DB=$(FLOW_BUILD)/3_1_global.odb openroad -no_init -exit -log $(FLOW_BUILD)/check_global.log scripts/check_floorplan.tcl
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/3_1_global.odb --out $(FLOW_BUILD)/early_global

# GDS and hand-off views
VIEWS := $(FLOW_BUILD)/views
VIEW_MODES := func shift
VIEW_CORNERS := ss ff
VIEW_FILES := $(VIEWS)/durazno_hse.gds $(VIEWS)/durazno_hse.lef $(VIEWS)/durazno_hse.v \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/durazno_hse_$(corner).spef) \
	$(foreach mode,$(VIEW_MODES),$(VIEWS)/durazno_hse_$(mode).sdc $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/durazno_hse_$(mode)_$(corner).lib))

.PHONY: gds views

gds: $(FLOW_BUILD)/6_final.gds

views: $(VIEW_FILES)

# written by the final stage beside its database
$(FLOW_BUILD)/6_final.def $(FLOW_BUILD)/6_final.v $(FLOW_BUILD)/6_final.spef: $(FLOW_BUILD)/6_final.odb

$(FLOW_BUILD)/6_final.gds: $(FLOW_BUILD)/6_final.def $(call stamp,gds,flow/gds.py flow/config.tcl)
	$(PYTHON_EXE) flow/gds.py $< $@ > $(FLOW_BUILD)/gds.log 2>&1 || { cat $(FLOW_BUILD)/gds.log; exit 1; }
	grep '^\[' $(FLOW_BUILD)/gds.log

$(VIEWS):
	mkdir -p $@

$(VIEWS)/durazno_hse.gds: $(FLOW_BUILD)/6_final.gds | $(VIEWS)
	cp $< $@

$(VIEWS)/durazno_hse.v: $(FLOW_BUILD)/6_final.v | $(VIEWS)
	cp $< $@

# the kit has one set of extraction rules, so both corners get the final stage's extraction
$(VIEWS)/durazno_hse_%.spef: $(FLOW_BUILD)/6_final.spef | $(VIEWS)
	cp $< $@

$(VIEWS)/durazno_hse.lef: $(FLOW_BUILD)/6_final.odb $(call stamp,views_lef,flow/views_lef.tcl flow/config.tcl) | $(VIEWS)
	openroad -no_init -exit -log $(VIEWS)/lef.log flow/views_lef.tcl

$(VIEWS)/durazno_hse_%.lib: $(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/6_final.spef $(call stamp,views_lib,flow/views.tcl flow/config.tcl constraints/func.sdc constraints/shift.sdc) | $(VIEWS)
	VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(word 2,$(subst _, ,$*)) VIEW_SPEF=$(FLOW_BUILD)/6_final.spef \
		openroad -no_init -exit -log $(VIEWS)/$*.log flow/views.tcl

$(VIEWS)/durazno_hse_%.sdc: $(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/6_final.spef $(call stamp,views_sdc,flow/views_sdc.tcl flow/config.tcl constraints/func.sdc constraints/shift.sdc) | $(VIEWS)
	VIEW_MODE=$* VIEW_SPEF=$(FLOW_BUILD)/6_final.spef openroad -no_init -exit -log $(VIEWS)/sdc_$*.log flow/views_sdc.tcl
