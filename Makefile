# GRADES
# GRADE selects the speed grade of the same RTL, outline and pins: empty for the 1.06 GHz
# grade of release 1.0 (clk 943 ps), fast for the 1.15 GHz grade (clk 870 ps). Each grade has
# its sign-off configuration, design description and build folder. The SDCs, synthesis and
# the project's own timing scripts take the clk period from CLK_PERIOD_PS, which make sets
# from the grade; the functional SDC defaults to 943 ps where it is unset.
GRADE ?=
ifeq ($(GRADE),)
NAME := jxl_rf
CLK_PERIOD_PS := 943
DESIGN := design.json
else ifeq ($(GRADE),fast)
NAME := jxl_rf_fast
CLK_PERIOD_PS := 870
DESIGN := design_fast.json
else
$(error GRADE is empty (1.06 GHz) or fast (1.15 GHz), not '$(GRADE)')
endif
CONFIG := signoff/$(NAME).toml
BUILD ?= build/$(NAME)
THREADS ?= 8
NEIGHBORS_PER_CYCLE ?= 3
FLOW_HOME ?= /opt/orfs/flow
CI_CHECKS ?= lock,design,bench,coverage,mutants
TEST_JOBS ?= 6
# Extra flags of the sign-off run, for example --record or --release.
SIGNOFF_ARGS ?=
export BUILD THREADS NEIGHBORS_PER_CYCLE FLOW_HOME CLK_PERIOD_PS DESIGN GRADE

# STAGE KEYS
# A stage is redone when the content of its inputs or settings changes, never for a date,
# since every checkout lays the files anew. Each stage leaves a stamp named by the sha256
# of its inputs, its settings and the key of the stage before it.
key = $(firstword $(shell (echo '$(2)'; cat $(sort $(wildcard $(1)))) | sha256sum))

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))')
SDC := constraints/jxl_rf_flow.sdc constraints/jxl_rf_func.sdc constraints/jxl_rf_shift.sdc
# The fast grade's own settings join the inputs of that grade's stages: the early file those
# of every stage, the late one those of the clock tree stage and later.
GRADE_TCL := $(if $(GRADE),flow/grade_$(GRADE).tcl)
GRADE_LATE_TCL := $(if $(GRADE),flow/grade_$(GRADE)_late.tcl)
PHYSICAL := flow/config.tcl flow/common.tcl $(SDC) $(GRADE_TCL)

# Synthesis reads the top, the include folders and the RTL files of the design description,
# not its bench, and maps for the grade's clk period.
SYNTH_INPUT := $(shell python3 -c 'import json; d = json.load(open("$(DESIGN)")); print(json.dumps([d["top"], d["inc"], d["files"]]))')
SYNTH_KEY := $(call key,$(RTL) flow/synth.tcl,$(SYNTH_INPUT) N=$(NEIGHBORS_PER_CYCLE) CLK_PERIOD_PS=$(CLK_PERIOD_PS) $(FLOW_HOME) $(shell yosys -V))
FLOORPLAN_KEY := $(call key,$(PHYSICAL) flow/floorplan.tcl flow/scan_replace.tcl,$(SYNTH_KEY) $(shell openroad -version))
PDN_KEY := $(call key,$(PHYSICAL) flow/pdn.tcl,$(FLOORPLAN_KEY))
GLOBAL_PLACE_KEY := $(call key,$(PHYSICAL) flow/global_place.tcl flow/scan_stitch.tcl,$(PDN_KEY))
PLACE_KEY := $(call key,$(PHYSICAL) flow/place.tcl,$(GLOBAL_PLACE_KEY))
CI_GLOBAL_PLACE_KEY := $(call key,$(PHYSICAL) flow/global_place.tcl flow/scan_stitch.tcl,ci $(PDN_KEY))
LATE := $(PHYSICAL) flow/config_late.tcl $(GRADE_LATE_TCL)
CTS_KEY := $(call key,$(LATE) flow/cts.tcl,$(PLACE_KEY))
ROUTE_KEY := $(call key,$(LATE) flow/route.tcl,$(CTS_KEY))
ECO_KEY := $(call key,$(LATE) flow/config_eco.tcl flow/eco.tcl,$(ROUTE_KEY))
ECO_VT_KEY := $(call key,$(LATE) flow/eco_vt.tcl,$(ECO_KEY))
FINISH_KEY := $(call key,$(LATE) flow/finish.tcl scripts/layout_picture.py,$(ECO_VT_KEY))
VIEWS_KEY := $(call key,$(LATE) flow/views.tcl,$(FINISH_KEY))

SYNTH_STAMP := $(BUILD)/synth/.stamp.$(SYNTH_KEY)
FLOORPLAN_STAMP := $(BUILD)/floorplan/.stamp.$(FLOORPLAN_KEY)
PDN_STAMP := $(BUILD)/pdn/.stamp.$(PDN_KEY)
GLOBAL_PLACE_STAMP := $(BUILD)/global_place/.stamp.$(GLOBAL_PLACE_KEY)
PLACE_STAMP := $(BUILD)/place/.stamp.$(PLACE_KEY)
CI_GLOBAL_PLACE_STAMP := $(BUILD)/ci_global_place/.stamp.$(CI_GLOBAL_PLACE_KEY)
CTS_STAMP := $(BUILD)/cts/.stamp.$(CTS_KEY)
ROUTE_STAMP := $(BUILD)/route/.stamp.$(ROUTE_KEY)
ECO_STAMP := $(BUILD)/eco/.stamp.$(ECO_KEY)
ECO_VT_STAMP := $(BUILD)/eco_vt/.stamp.$(ECO_VT_KEY)
FINISH_STAMP := $(BUILD)/final/.stamp.$(FINISH_KEY)
VIEWS_STAMP := $(BUILD)/views/.stamp.$(VIEWS_KEY)

.PHONY: lef-footprint print-clk-period grades clock-figures worst-paths exception-cover signoff-run own-checks synth floorplan pdn global-place ci-global-place place cts route eco eco-vt finish views signoff test test-rtl checks scan-shift four-state reset-paths latency-note vectors

# A command whose time in seconds is printed after it, for the logs of CI and of make signoff.
timed = @start=$$(date +%s); $(1); status=$$?; echo "time: $(2) $$(( $$(date +%s) - start )) s"; exit $$status

# STAGES
synth: $(SYNTH_STAMP)
floorplan: $(FLOORPLAN_STAMP)
pdn: $(PDN_STAMP)
global-place: $(GLOBAL_PLACE_STAMP)
ci-global-place: $(CI_GLOBAL_PLACE_STAMP)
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
	$(call timed,yosys -q -l $(BUILD)/synth/synth.log -c flow/synth.tcl,stage synth)
	touch $@

$(FLOORPLAN_STAMP): | $(SYNTH_STAMP)
	mkdir -p $(BUILD)/floorplan
	rm -f $(BUILD)/floorplan/.stamp.*
	$(call timed,openroad -exit -threads $(THREADS) -log $(BUILD)/floorplan/floorplan.log flow/floorplan.tcl,stage floorplan)
	touch $@

$(PDN_STAMP): | $(FLOORPLAN_STAMP)
	mkdir -p $(BUILD)/pdn
	rm -f $(BUILD)/pdn/.stamp.*
	$(call timed,openroad -exit -threads $(THREADS) -log $(BUILD)/pdn/pdn.log flow/pdn.tcl,stage pdn)
	touch $@

$(GLOBAL_PLACE_STAMP): | $(PDN_STAMP)
	mkdir -p $(BUILD)/global_place
	rm -f $(BUILD)/global_place/.stamp.*
	$(call timed,openroad -exit -threads $(THREADS) -log $(BUILD)/global_place/global_place.log flow/global_place.tcl,stage global_place)
	touch $@

# CI's global placement: the same script without its timing-driven passes, in a folder of
# its own, so that CI ends in about 20 minutes. The build's stage above is unchanged.
$(CI_GLOBAL_PLACE_STAMP): | $(PDN_STAMP)
	mkdir -p $(BUILD)/ci_global_place
	rm -f $(BUILD)/ci_global_place/.stamp.*
	$(call timed,GLOBAL_PLACE_STAGE=ci_global_place openroad -exit -threads $(THREADS) -log $(BUILD)/ci_global_place/ci_global_place.log flow/global_place.tcl,stage ci_global_place)
	touch $@

$(PLACE_STAMP): | $(GLOBAL_PLACE_STAMP)
	mkdir -p $(BUILD)/place
	rm -f $(BUILD)/place/.stamp.*
	$(call timed,openroad -exit -threads $(THREADS) -log $(BUILD)/place/place.log flow/place.tcl,stage place)
	touch $@

$(CTS_STAMP): | $(PLACE_STAMP)
	mkdir -p $(BUILD)/cts
	rm -f $(BUILD)/cts/.stamp.*
	$(call timed,openroad -exit -threads $(THREADS) -log $(BUILD)/cts/cts.log flow/cts.tcl,stage cts)
	touch $@

$(ROUTE_STAMP): | $(CTS_STAMP)
	mkdir -p $(BUILD)/route
	rm -f $(BUILD)/route/.stamp.*
	$(call timed,openroad -exit -threads $(THREADS) -log $(BUILD)/route/route.log flow/route.tcl,stage route)
	touch $@

# The ECO stage writes its own database from the routed one. The Vt stage gives SLVT twins
# to the drivers of nets that its routing left over the slew limit, and the finish stage
# reads its database.
$(ECO_STAMP): | $(ROUTE_STAMP)
	mkdir -p $(BUILD)/eco
	rm -f $(BUILD)/eco/.stamp.*
	$(call timed,openroad -exit -threads $(THREADS) -log $(BUILD)/eco/eco.log flow/eco.tcl,stage eco)
	touch $@

$(ECO_VT_STAMP): | $(ECO_STAMP)
	mkdir -p $(BUILD)/eco_vt
	rm -f $(BUILD)/eco_vt/.stamp.*
	$(call timed,openroad -exit -threads $(THREADS) -log $(BUILD)/eco_vt/eco_vt.log flow/eco_vt.tcl,stage eco_vt)
	touch $@

$(FINISH_STAMP): | $(ECO_VT_STAMP)
	mkdir -p $(BUILD)/final
	rm -f $(BUILD)/final/.stamp.*
	$(call timed,openroad -exit -threads $(THREADS) -log $(BUILD)/final/finish.log flow/finish.tcl,stage finish)
	touch $@

$(VIEWS_STAMP): | $(FINISH_STAMP)
	mkdir -p $(BUILD)/views
	rm -f $(BUILD)/views/.stamp.*
	$(call timed,openroad -exit -threads $(THREADS) -log $(BUILD)/views/views.log flow/views.tcl,stage views)
	touch $@

# CHECKS
# The sign-off checks of the RTL and bench run beside the flow to CI's global placement
# (make ci-global-place, without the timing-driven passes), with the chains stitched, on
# TEST_JOBS cores and THREADS threads. Repair and legalization stay in make place. Each step
# prints its time in seconds, so that CI's log shows where it goes.
CI_GLOBAL_PLACE_DB := $(BUILD)/ci_global_place/jxl_rf_ci_global_place.odb

test:
	mkdir -p build/signoff
	$(call timed,python3 scripts/check_grades.py,grade check)
	$(call timed,$(MAKE) reset-paths,reset path check)
	$(call timed,$(MAKE) -j2 test-rtl ci-global-place,rtl checks beside the flow to global placement)
	$(call timed,signoff run $(CONFIG) --early $(CI_GLOBAL_PLACE_DB) --out build/signoff/early_$(NAME),signoff early)
	$(call timed,DB=$(CI_GLOBAL_PLACE_DB) PLACEMENT=global openroad -exit -threads $(THREADS) scripts/check_floorplan.tcl,floorplan check)
	$(call timed,$(MAKE) checks CHECK_DB=$(CI_GLOBAL_PLACE_DB),fanout and Vt checks)

test-rtl:
	mkdir -p build/signoff
	$(call timed,signoff run $(CONFIG) --only $(CI_CHECKS) -j $(TEST_JOBS) --out build/signoff/ci_$(NAME),rtl checks)

# The fanout check reads the floorplan's database, and the Vt check CHECK_DB.
CHECK_DB ?= $(BUILD)/place/jxl_rf_place.odb
checks:
	test -f $(CHECK_DB) || $(MAKE) place
	DB=$(BUILD)/floorplan/jxl_rf_floorplan.odb openroad -exit scripts/check_fanout.tcl
	DB=$(CHECK_DB) openroad -exit scripts/check_vt.tcl

scan-shift: $(CTS_STAMP)
	python3 scripts/scan_shift.py --database $(BUILD)/cts/jxl_rf_cts.odb

four-state: $(SYNTH_STAMP)
	python3 scripts/four_state.py

# No register without reset, and none that the other clock domain reads, may take a value
# through an asynchronously asserted reset other than by its own reset term.
reset-paths:
	python3 scripts/check_reset_paths.py --out $(BUILD)/reset_paths

latency-note:
	python3 scripts/latency_note.py

# Clock insertion delay and skew at SS and FF, one corner a session, on the final database.
clock-figures: $(VIEWS_STAMP)
	for corner in SS FF; do \
	    CORNER=$$corner openroad -exit -threads $(THREADS) scripts/clock_figures.tcl \
	        > $(BUILD)/views/jxl_rf_clock_$$corner.rpt || { cat $(BUILD)/views/jxl_rf_clock_$$corner.rpt; exit 1; }; \
	    grep -v '^\[INFO' $(BUILD)/views/jxl_rf_clock_$$corner.rpt; \
	done

# The ten worst setup paths at SS and hold paths at FF, and the line-buffer read paths.
worst-paths: $(VIEWS_STAMP)
	for corner in SS FF; do \
	    CORNER=$$corner openroad -exit -threads $(THREADS) scripts/worst_paths.tcl \
	        > $(BUILD)/views/jxl_rf_worst_$$corner.rpt || { cat $(BUILD)/views/jxl_rf_worst_$$corner.rpt; exit 1; }; \
	    grep -v '^\[INFO' $(BUILD)/views/jxl_rf_worst_$$corner.rpt; \
	done

# The grade's LEF abstract must match the 1.06 GHz grade's release abstract (run 13) in
# size, pins and blockages, so that either grade drops into the same place.
LEF_FOOTPRINT := runs/13_lef_footprint.txt
lef-footprint: $(VIEWS_STAMP)
	python3 scripts/lef_footprint.py $(BUILD)/views/jxl_rf.lef --against $(LEF_FOOTPRINT)

# What each exception of each sign-off mode covers, on the final database. Any ERROR line
# of the tool in a breakdown fails it.
exception-cover: $(VIEWS_STAMP)
	for mode in func shift; do \
	    MODE=$$mode openroad -exit -threads $(THREADS) scripts/exception_cover.tcl \
	        > $(BUILD)/views/jxl_rf_exceptions_$$mode.rpt || { cat $(BUILD)/views/jxl_rf_exceptions_$$mode.rpt; exit 1; }; \
	    grep -v '^\[INFO' $(BUILD)/views/jxl_rf_exceptions_$$mode.rpt; \
	    ! grep -q '^\[ERROR' $(BUILD)/views/jxl_rf_exceptions_$$mode.rpt || { echo "FAIL ERROR lines in the $$mode breakdown"; exit 1; }; \
	done

# The sign-off run reads the final database and its GDS, so the views and the project's own
# checks run beside it.
signoff: $(FINISH_STAMP)
	$(MAKE) -j2 signoff-run own-checks

signoff-run: $(FINISH_STAMP)
	mkdir -p build/signoff
	$(call timed,signoff run $(CONFIG) -j $(THREADS) $(SIGNOFF_ARGS) --out build/signoff/$(NAME),signoff run)

own-checks: $(VIEWS_STAMP)
	$(call timed,$(MAKE) -j4 checks four-state reset-paths latency-note clock-figures worst-paths exception-cover lef-footprint,own checks)
	openroad -exit -threads $(THREADS) scripts/check_floorplan.tcl
	DB=$(BUILD)/final/jxl_rf_final.odb openroad -exit scripts/check_vt.tcl
	python3 scripts/scan_shift.py --database $(BUILD)/final/jxl_rf_final.odb

vectors:
	python3 model/gen_cases.py

# The grade's clk period, for scripts/check_grades.py.
print-clk-period:
	@echo CLK_PERIOD_PS=$(CLK_PERIOD_PS)

grades:
	python3 scripts/check_grades.py
