BUILD ?= build/jxl_rf
THREADS ?= 8
NEIGHBORS_PER_CYCLE ?= 3
FLOW_HOME ?= /opt/orfs/flow
CI_CHECKS ?= lock,design,bench,coverage,mutants
TEST_JOBS ?= 6
export BUILD THREADS NEIGHBORS_PER_CYCLE FLOW_HOME

# STAGE KEYS
# A stage is redone when the content of its inputs or settings changes, never for a date,
# since every checkout lays the files anew. Each stage leaves a stamp named by the sha256
# of its inputs, its settings and the key of the stage before it.
key = $(firstword $(shell (echo '$(2)'; cat $(sort $(wildcard $(1)))) | sha256sum))

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC := constraints/jxl_rf_flow.sdc constraints/jxl_rf_func.sdc constraints/jxl_rf_shift.sdc
PHYSICAL := flow/config.tcl flow/common.tcl $(SDC)

SYNTH_KEY := $(call key,design.json $(RTL) flow/synth.tcl,N=$(NEIGHBORS_PER_CYCLE) $(FLOW_HOME) $(shell yosys -V))
FLOORPLAN_KEY := $(call key,$(PHYSICAL) flow/floorplan.tcl flow/scan_replace.tcl,$(SYNTH_KEY) $(shell openroad -version))
PDN_KEY := $(call key,$(PHYSICAL) flow/pdn.tcl,$(FLOORPLAN_KEY))
PLACE_KEY := $(call key,$(PHYSICAL) flow/place.tcl flow/scan_stitch.tcl,$(PDN_KEY))
LATE := $(PHYSICAL) flow/config_late.tcl
CTS_KEY := $(call key,$(LATE) flow/cts.tcl,$(PLACE_KEY))
ROUTE_KEY := $(call key,$(LATE) flow/route.tcl,$(CTS_KEY))
ECO_KEY := $(call key,$(LATE) flow/config_eco.tcl flow/eco.tcl,$(ROUTE_KEY))
ECO_VT_KEY := $(call key,$(LATE) flow/eco_vt.tcl,$(ECO_KEY))
FINISH_KEY := $(call key,$(LATE) flow/finish.tcl scripts/layout_picture.py,$(ECO_VT_KEY))
VIEWS_KEY := $(call key,$(LATE) flow/views.tcl,$(FINISH_KEY))

SYNTH_STAMP := $(BUILD)/synth/.stamp.$(SYNTH_KEY)
FLOORPLAN_STAMP := $(BUILD)/floorplan/.stamp.$(FLOORPLAN_KEY)
PDN_STAMP := $(BUILD)/pdn/.stamp.$(PDN_KEY)
PLACE_STAMP := $(BUILD)/place/.stamp.$(PLACE_KEY)
CTS_STAMP := $(BUILD)/cts/.stamp.$(CTS_KEY)
ROUTE_STAMP := $(BUILD)/route/.stamp.$(ROUTE_KEY)
ECO_STAMP := $(BUILD)/eco/.stamp.$(ECO_KEY)
ECO_VT_STAMP := $(BUILD)/eco_vt/.stamp.$(ECO_VT_KEY)
FINISH_STAMP := $(BUILD)/final/.stamp.$(FINISH_KEY)
VIEWS_STAMP := $(BUILD)/views/.stamp.$(VIEWS_KEY)

.PHONY: synth floorplan pdn place cts route eco eco-vt finish views signoff test test-rtl checks scan-shift four-state latency-note vectors

# STAGES
synth: $(SYNTH_STAMP)
floorplan: $(FLOORPLAN_STAMP)
pdn: $(PDN_STAMP)
place: $(PLACE_STAMP)
cts: $(CTS_STAMP)
route: $(ROUTE_STAMP)
eco: $(ECO_STAMP)
eco-vt: $(ECO_VT_STAMP)
finish: $(FINISH_STAMP)
views: $(VIEWS_STAMP)

$(SYNTH_STAMP):
	mkdir -p $(BUILD)/synth
	rm -f $(BUILD)/synth/.stamp.*
	yosys -q -l $(BUILD)/synth/synth.log -c flow/synth.tcl
	touch $@

$(FLOORPLAN_STAMP): | $(SYNTH_STAMP)
	mkdir -p $(BUILD)/floorplan
	rm -f $(BUILD)/floorplan/.stamp.*
	openroad -exit -threads $(THREADS) -log $(BUILD)/floorplan/floorplan.log flow/floorplan.tcl
	touch $@

$(PDN_STAMP): | $(FLOORPLAN_STAMP)
	mkdir -p $(BUILD)/pdn
	rm -f $(BUILD)/pdn/.stamp.*
	openroad -exit -threads $(THREADS) -log $(BUILD)/pdn/pdn.log flow/pdn.tcl
	touch $@

$(PLACE_STAMP): | $(PDN_STAMP)
	mkdir -p $(BUILD)/place
	rm -f $(BUILD)/place/.stamp.*
	openroad -exit -threads $(THREADS) -log $(BUILD)/place/place.log flow/place.tcl
	touch $@

$(CTS_STAMP): | $(PLACE_STAMP)
	mkdir -p $(BUILD)/cts
	rm -f $(BUILD)/cts/.stamp.*
	openroad -exit -threads $(THREADS) -log $(BUILD)/cts/cts.log flow/cts.tcl
	touch $@

$(ROUTE_STAMP): | $(CTS_STAMP)
	mkdir -p $(BUILD)/route
	rm -f $(BUILD)/route/.stamp.*
	openroad -exit -threads $(THREADS) -log $(BUILD)/route/route.log flow/route.tcl
	touch $@

# The ECO stage writes its own database from the routed one. The Vt stage gives SLVT twins
# to the drivers of nets that its routing left over the slew limit, and the finish stage
# reads its database.
$(ECO_STAMP): | $(ROUTE_STAMP)
	mkdir -p $(BUILD)/eco
	rm -f $(BUILD)/eco/.stamp.*
	openroad -exit -threads $(THREADS) -log $(BUILD)/eco/eco.log flow/eco.tcl
	touch $@

$(ECO_VT_STAMP): | $(ECO_STAMP)
	mkdir -p $(BUILD)/eco_vt
	rm -f $(BUILD)/eco_vt/.stamp.*
	openroad -exit -threads $(THREADS) -log $(BUILD)/eco_vt/eco_vt.log flow/eco_vt.tcl
	touch $@

$(FINISH_STAMP): | $(ECO_VT_STAMP)
	mkdir -p $(BUILD)/final
	rm -f $(BUILD)/final/.stamp.*
	openroad -exit -threads $(THREADS) -log $(BUILD)/final/finish.log flow/finish.tcl
	touch $@

$(VIEWS_STAMP): | $(FINISH_STAMP)
	mkdir -p $(BUILD)/views
	rm -f $(BUILD)/views/.stamp.*
	openroad -exit -threads $(THREADS) -log $(BUILD)/views/views.log flow/views.tcl
	touch $@

# CHECKS
# The sign-off checks of the RTL and bench run beside the flow to placement, on TEST_JOBS
# cores and THREADS threads.
test:
	mkdir -p build/signoff
	$(MAKE) -j2 test-rtl place
	signoff run signoff/jxl_rf.toml --early $(BUILD)/place/jxl_rf_place.odb --out build/signoff/early
	openroad -exit -threads $(THREADS) scripts/check_floorplan.tcl
	$(MAKE) checks

test-rtl:
	mkdir -p build/signoff
	signoff run signoff/jxl_rf.toml --only $(CI_CHECKS) -j $(TEST_JOBS) --out build/signoff/ci

checks: $(PLACE_STAMP)
	DB=$(BUILD)/floorplan/jxl_rf_floorplan.odb openroad -exit scripts/check_fanout.tcl
	DB=$(BUILD)/place/jxl_rf_place.odb openroad -exit scripts/check_vt.tcl

scan-shift: $(CTS_STAMP)
	python3 scripts/scan_shift.py --database $(BUILD)/cts/jxl_rf_cts.odb

four-state: $(SYNTH_STAMP)
	python3 scripts/four_state.py

latency-note:
	python3 scripts/latency_note.py

signoff: $(VIEWS_STAMP)
	$(MAKE) checks four-state latency-note
	DB=$(BUILD)/final/jxl_rf_final.odb openroad -exit scripts/check_vt.tcl
	python3 scripts/scan_shift.py --database $(BUILD)/final/jxl_rf_final.odb
	signoff run signoff/jxl_rf.toml -j $(THREADS) --out build/signoff/jxl_rf

vectors:
	python3 model/gen_cases.py
