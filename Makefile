BUILD ?= build/jxl_rf
THREADS ?= 8
NEIGHBORS_PER_CYCLE ?= 3
FLOW_HOME ?= /opt/orfs/flow
CI_CHECKS ?= lock,design,bench,coverage,mutants
export BUILD THREADS NEIGHBORS_PER_CYCLE FLOW_HOME

# STAGE KEYS
# A stage is redone when the content of its inputs or settings changes, never for a date,
# since every checkout lays the files anew. Each stage leaves a stamp named by the sha256
# of its inputs, its settings and the key of the stage before it.
key = $(firstword $(shell (echo '$(2)'; cat $(sort $(wildcard $(1)))) | sha256sum))

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC := constraints/jxl_rf_func.sdc constraints/jxl_rf_shift.sdc
PHYSICAL := flow/config.tcl flow/common.tcl $(SDC)

SYNTH_KEY := $(call key,design.json $(RTL) flow/synth.tcl,N=$(NEIGHBORS_PER_CYCLE) $(FLOW_HOME) $(shell yosys -V))
FLOORPLAN_KEY := $(call key,$(PHYSICAL) flow/floorplan.tcl flow/scan_replace.tcl,$(SYNTH_KEY) $(shell openroad -version))
PDN_KEY := $(call key,$(PHYSICAL) flow/pdn.tcl,$(FLOORPLAN_KEY))
PLACE_KEY := $(call key,$(PHYSICAL) flow/place.tcl flow/scan_stitch.tcl,$(PDN_KEY))

SYNTH_STAMP := $(BUILD)/synth/.stamp.$(SYNTH_KEY)
FLOORPLAN_STAMP := $(BUILD)/floorplan/.stamp.$(FLOORPLAN_KEY)
PDN_STAMP := $(BUILD)/pdn/.stamp.$(PDN_KEY)
PLACE_STAMP := $(BUILD)/place/.stamp.$(PLACE_KEY)

.PHONY: synth floorplan pdn place test vectors

# STAGES
synth: $(SYNTH_STAMP)
floorplan: $(FLOORPLAN_STAMP)
pdn: $(PDN_STAMP)
place: $(PLACE_STAMP)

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

# CHECKS
test:
	mkdir -p build/signoff
	signoff run signoff/jxl_rf.toml --only $(CI_CHECKS) --out build/signoff/ci
	$(MAKE) place
	signoff run signoff/jxl_rf.toml --early $(BUILD)/place/jxl_rf_place.odb --out build/signoff/early
	openroad -exit -threads $(THREADS) scripts/check_floorplan.tcl

vectors:
	python3 model/gen_cases.py
