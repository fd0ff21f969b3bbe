# ----------------------------------------------------------------------
# Makefile
# Model, bench and layout flow of orsay_hxe
# ----------------------------------------------------------------------

DESIGN         ?= orsay_hxe
NUM_THREADS    ?= 8
BUILD_DIR      ?= build/$(DESIGN)
STAMP_DIR      := $(BUILD_DIR)/stamps
KIT_CELL_MODELS = $(BUILD_DIR)/kit_cells/cells.v

include tools/tools.mk

# Sources in the order of the design description that sign-off reads
ifndef RTL_FILES
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
endif
SDC_FILE       ?= constraints/$(DESIGN)_func.sdc
SHIFT_SDC_FILE ?= constraints/$(DESIGN)_shift.sdc
SDC_DIR        ?= /opt/signoff
SIGNOFF        ?= signoff
SIGNOFF_CONFIG ?= signoff/$(DESIGN).toml
SIGNOFF_FLAGS  ?=
GDS_PYTHON     ?= $(or $(PYTHON_EXE),python3)

export DESIGN NUM_THREADS RTL_FILES SDC_FILE SHIFT_SDC_FILE SDC_DIR
export RESULTS_DIR = $(BUILD_DIR)

# A speed grade names the folder of its own settings, which the layout
# scripts read after the release's (flow/settings/*.tcl), and the core
# clock period of its bench runs. The release leaves the first unset. A
# derivative's folder reads the grade's files itself, which it names in
# SETTINGS_BASE_FILES so that they count among the stages' inputs.
BENCH_PERIOD_NS ?= 1.142
ifdef GRADE_SETTINGS
export GRADE_SETTINGS
GRADE_SETTINGS_FILES = $(sort $(wildcard $(GRADE_SETTINGS)/*.tcl)) $(SETTINGS_BASE_FILES)
GRADE_PLATFORM       = $(wildcard $(GRADE_SETTINGS)/platform.tcl)
endif

.PHONY: path-classes all model cases bench synth floorplan place early equivalence check-floorplan check-floorplan-selftest check-final check-sources sources clock-report hold-report integration-report power-report power-check signoff views picture picture-routed fourstate scan-shift fault-floorplan fault-clocks ci clean FORCE
.DELETE_ON_ERROR:

all: place

# ======================================================================
# Content stamps
# ======================================================================

# A stage is redone when the content of its inputs changes, not their
# dates: each stamp holds the sums of the inputs and is rewritten only
# when they differ.
define content_stamp
$(STAMP_DIR)/$(1).sum: FORCE $(3) | $(STAMP_DIR)
	@sha256sum $(2) $(3) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(STAMP_DIR):
	@mkdir -p $@

# The same, with the stamp's folder given
define content_stamp_in
$(1)/$(2).sum: FORCE $(4) | $(1)
	@sha256sum $(3) $(4) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

FLOW_SETTINGS     = tools/tools.mk flow/load.tcl flow/check_stage.tcl \
                    flow/settings/platform.tcl flow/settings/floorplan.tcl $(GRADE_SETTINGS_FILES)
FLOORPLAN_SCRIPTS = flow/2_floorplan.tcl flow/2_macros.tcl flow/2_tapcell.tcl flow/2_pins.tcl \
                    flow/2_pdn.tcl flow/2_scan_swap.tcl flow/2_spares.tcl flow/settings/pdn.tcl \
                    flow/settings/spares.tcl
PLACE_SCRIPTS     = flow/3_place.tcl flow/3_scan_stitch.tcl flow/2_pins.tcl flow/port_buffers.tcl \
                    flow/settings/place.tcl flow/settings/scan.tcl

$(eval $(call content_stamp,synth,$(RTL_FILES) $(SDC_FILE) tools/synth.tcl tools/tools.mk flow/settings/platform.tcl $(GRADE_PLATFORM),))
$(eval $(call content_stamp,floorplan,$(FLOORPLAN_SCRIPTS) $(FLOW_SETTINGS) $(SDC_FILE),$(BUILD_DIR)/1_synth.v))
$(eval $(call content_stamp,place,$(PLACE_SCRIPTS) $(FLOW_SETTINGS) $(SDC_FILE),$(BUILD_DIR)/2_floorplan.odb))

CORNER_SETTINGS = flow/load_corners.tcl flow/settings/platform.tcl flow/settings/floorplan.tcl tools/tools.mk \
                  tools/layout_hooks.tcl $(GRADE_SETTINGS_FILES)
CTS_SCRIPTS     = flow/4_cts.tcl flow/4_scan_restitch.tcl flow/clock_sinks.tcl flow/hold_aim.tcl flow/settings/cts.tcl \
                  flow/settings/place.tcl flow/settings/scan.tcl
ROUTE_SCRIPTS   = flow/5_route.tcl flow/clock_sinks.tcl flow/hold_aim.tcl flow/settings/route.tcl flow/settings/cts.tcl flow/settings/place.tcl
FINAL_SCRIPTS   = flow/6_final.tcl flow/settings/route.tcl flow/settings/place.tcl flow/port_buffers.tcl

$(eval $(call content_stamp,cts,$(CTS_SCRIPTS) $(CORNER_SETTINGS) $(SDC_FILE) $(SHIFT_SDC_FILE),$(BUILD_DIR)/3_place.odb))
$(eval $(call content_stamp,route,$(ROUTE_SCRIPTS) $(CORNER_SETTINGS) $(SDC_FILE) $(SHIFT_SDC_FILE),$(BUILD_DIR)/4_cts.odb))
$(eval $(call content_stamp,final,$(FINAL_SCRIPTS) $(CORNER_SETTINGS) $(SDC_FILE) $(SHIFT_SDC_FILE),$(BUILD_DIR)/5_route.odb))
$(eval $(call content_stamp,gds,flow/merge_gds.py,$(BUILD_DIR)/6_final.def))

# ======================================================================
# Flow
# ======================================================================

synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
place: $(BUILD_DIR)/3_place.odb

$(BUILD_DIR)/1_synth.v: $(STAMP_DIR)/synth.sum
	$(SYNTH_RUN) > $(BUILD_DIR)/1_synth.log 2>&1 || (tail -20 $(BUILD_DIR)/1_synth.log; exit 1)
	@grep -h "FLOW-040" $(BUILD_DIR)/1_synth.log

# A constraint that matches nothing stops the flow as an error would
define layout_stage
	$(PNR_RUN) flow/$(1).tcl > $(BUILD_DIR)/$(1).log 2>&1 || (tail -20 $(BUILD_DIR)/$(1).log; exit 1)
	@if grep -E "$(PNR_UNMATCHED)" $(BUILD_DIR)/$(1).log; then rm -f $@; exit 1; fi
	@grep -h "^Floorplan:\|^Place:\|^Scan:\|^Check:" $(BUILD_DIR)/$(1).log
endef

$(BUILD_DIR)/2_floorplan.odb: $(STAMP_DIR)/floorplan.sum
	$(call layout_stage,2_floorplan)

$(BUILD_DIR)/3_place.odb: $(STAMP_DIR)/place.sum
	$(call layout_stage,3_place)

$(BUILD_DIR)/3_place.def $(BUILD_DIR)/3_place.v: $(BUILD_DIR)/3_place.odb

# Stages after placement print their own summary lines
define routed_stage
	$(PNR_RUN) flow/$(1).tcl > $(BUILD_DIR)/$(1).log 2>&1 || (tail -20 $(BUILD_DIR)/$(1).log; exit 1)
	@if grep -E "$(PNR_UNMATCHED)" $(BUILD_DIR)/$(1).log; then rm -f $@; exit 1; fi
	@grep -h "^$(2):" $(BUILD_DIR)/$(1).log
endef

cts: $(BUILD_DIR)/4_cts.odb
route: $(BUILD_DIR)/5_route.odb
final: $(BUILD_DIR)/6_final.def
gds: $(BUILD_DIR)/6_final.gds

$(BUILD_DIR)/4_cts.odb: $(STAMP_DIR)/cts.sum
	$(call routed_stage,4_cts,CTS)

$(BUILD_DIR)/5_route.odb: $(STAMP_DIR)/route.sum
	$(call routed_stage,5_route,Route)

$(BUILD_DIR)/6_final.def: $(STAMP_DIR)/final.sum
	$(call routed_stage,6_final,Final)

$(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.v: $(BUILD_DIR)/6_final.def

# The kit ships no layout of the fake SRAMs, so they stay empty cells.
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
GDS_MACRO_LEFS ?= $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                  $(PLATFORM_DIR)/lef/fakeram_256x64.lef
GDS_MERGE = $(GDS_PYTHON) flow/merge_gds.py \
  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
        $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
        $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
        $(GDS_MACRO_LEFS) \
  --gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds \
  --empty 'fakeram*'

$(BUILD_DIR)/6_final.gds: $(STAMP_DIR)/gds.sum
	$(GDS_MERGE) --def $(BUILD_DIR)/6_final.def --out $@

# Hand-off views: GDS, abstract LEF and netlist of the final layout,
# SPEF at SS, TT and FF, the constraints of each mode as timed after the
# tree, and Liberty models of each mode at each corner, each corner in a
# session of its own
VIEWS_DIR = $(BUILD_DIR)/views
VIEW_STEPS = constraints SS TT FF
views: $(VIEWS_DIR)/$(DESIGN).lef

$(eval $(call content_stamp,views,flow/7_views.tcl $(SDC_FILE) $(SHIFT_SDC_FILE) flow/settings/platform.tcl flow/settings/floorplan.tcl $(GRADE_SETTINGS_FILES),$(BUILD_DIR)/6_final.gds))

$(VIEWS_DIR)/$(DESIGN).lef: $(STAMP_DIR)/views.sum
	@rm -rf $(VIEWS_DIR)
	@mkdir -p $(VIEWS_DIR)
	@for step in $(VIEW_STEPS); do \
	  VIEW_STEP=$$step $(PNR_RUN) flow/7_views.tcl > $(BUILD_DIR)/7_views_$$step.log 2>&1 \
	    || (tail -20 $(BUILD_DIR)/7_views_$$step.log; exit 1) || exit 1; \
	  grep -h "^Views:" $(BUILD_DIR)/7_views_$$step.log; \
	done
	cp $(BUILD_DIR)/6_final.gds $(VIEWS_DIR)/$(DESIGN).gds
	cp $(BUILD_DIR)/6_final.v $(VIEWS_DIR)/$(DESIGN).v
	@ls $(VIEWS_DIR)

# The views' own check. A timing session of each mode compares its view
# with the project's constraints and each model with the block, then the
# file checks (files, pins, edges, band) gather every item and give the
# verdict. A session that stops before its end fails the check.
VIEWS_CHECK_STEPS = func shift func_model shift_model
define views_check
	@rm -rf $(2)
	@mkdir -p $(2)
	@for step in $(VIEWS_CHECK_STEPS); do \
	  VIEWS_DIR=$(1) VIEWS_CHECK_DIR=$(2) VIEWS_CHECK_STEP=$$step \
	    $(PNR_RUN) flow/check_views.tcl > $(2)/$$step.log 2>&1 || true; \
	done
	@python3 flow/check_views.py --views $(1) --checks $(2) --design $(DESIGN) \
	  --sdc $(SDC_FILE) $(SHIFT_SDC_FILE) $(if $(VIEWS_REFERENCE_LEF),--reference-lef $(VIEWS_REFERENCE_LEF)) \
	  > $(2)/check_views.log || true
	@cat $(2)/check_views.log
endef

.PHONY: check-views check-views-selftest
check-views: $(VIEWS_DIR)/$(DESIGN).lef
	$(call views_check,$(VIEWS_DIR),$(BUILD_DIR)/check_views)
	@grep -q "^Views check: pass" $(BUILD_DIR)/check_views/check_views.log

# The views check must fail on views spoiled on purpose, once for each
# item that the spoiler breaks, each item naming what broke it
VIEWS_SPOILED_ITEMS = files:$(DESIGN).gds liberty_parsed:shift_TT sdc_plain_func:source \
                      sdc_plain_shift:set_load sdc_read_func:ni_tx_dat sdc_shift_FF:hold \
                      pins_agree:dma_ready pin_edges:hop_sum_valid band_open:band \
                      model_func_SS_dma:setup $(if $(VIEWS_REFERENCE_LEF),released_place:hop_sum_valid)
check-views-selftest: $(VIEWS_DIR)/$(DESIGN).lef
	tclsh tests/checks/bad_views.tcl $(VIEWS_DIR) $(BUILD_DIR)/views_spoiled $(DESIGN)
	$(call views_check,$(BUILD_DIR)/views_spoiled,$(BUILD_DIR)/check_views_spoiled)
	@for spoiled in $(VIEWS_SPOILED_ITEMS); do \
	  grep -q "^  FAIL  $${spoiled%%:*} .*$${spoiled#*:}" $(BUILD_DIR)/check_views_spoiled/check_views.log || \
	    (echo "Views check self-test: $${spoiled%%:*} not caught"; exit 1) || exit 1; \
	done
	@grep -q "^Views check: fail" $(BUILD_DIR)/check_views_spoiled/check_views.log
	@echo "Views check self-test: pass (every spoiled item caught)"

LIMITS_FILE ?= signoff/$(DESIGN).limits.toml

# Clock insertion, port slack and workload power at SS, TT and FF, with
# the band, pins and scan chains of the final layout (into REPORT_DIR)
integration-report: $(BUILD_DIR)/6_final.def
	@mkdir -p $(or $(REPORT_DIR),$(BUILD_DIR))
	@for corner in SS TT FF; do \
	  log=$(or $(REPORT_DIR),$(BUILD_DIR))/integration_$$corner.log; \
	  REPORT_CORNER=$$corner REPORT_DIR=$(or $(REPORT_DIR),$(BUILD_DIR)) SCAN_CHAIN_LIST=$(SCAN_CHAIN_LIST) \
	  LIMITS_FILE=$(LIMITS_FILE) \
	    $(PNR_RUN) flow/report_integration.tcl > $$log 2>&1 || (tail -20 $$log; exit 1) || exit 1; \
	  sed -n '/^Integration report of/,$$p' $$log | grep -v "^\[WARNING"; \
	done

# Workload power by unit, class and register group at TT, from the
# sign-off command's activity of the final netlist, with the register
# changes and gate enables of the RTL's workload run. The check holds the
# logic of the sign-off's power run to POWER_LIMIT_MW and to
# POWER_REDUCTION under the level in POWER_REFERENCE, where they are set.
POWER_DIR       = $(or $(POWER_REPORT_DIR),$(BUILD_DIR)/power)
POWER_SIGNOFF_DIR = build/signoff/$(basename $(notdir $(SIGNOFF_CONFIG)))
POWER_ACTIVITY ?= $(POWER_SIGNOFF_DIR)/activity/activity.tcl
POWER_LEFS      = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                  $(GDS_MACRO_LEFS)
POWER_LIMITS    = $(if $(POWER_LIMIT_MW),--limit-mw $(POWER_LIMIT_MW)) \
                  $(if $(POWER_REFERENCE),--reference $(POWER_REFERENCE) --reduction $(POWER_REDUCTION))

power-report: $(BUILD_DIR)/6_final.def $(KIT_CELL_MODELS)
	@mkdir -p $(POWER_DIR)
	@test -f $(POWER_ACTIVITY) || (echo "Power report: no activity $(POWER_ACTIVITY) (a whole sign-off run writes it)"; exit 1)
	$(FOURSTATE_RUN) $(BENCH_TOP) $(BENCH_SOURCES) $(LOCAL_MODELS) $(KIT_CELL_MODELS) +test=workload \
	  +period_ns=$(BENCH_PERIOD_NS) -vcd $(POWER_DIR)/rtl_workload.vcd +vcd_arrays > $(POWER_DIR)/rtl_workload.log 2>&1 \
	  || (tail -20 $(POWER_DIR)/rtl_workload.log; exit 1)
	python3 flow/power_split.py --netlist $(BUILD_DIR)/6_final.v --lef $(POWER_LEFS) --clock-pins $(POWER_DIR)/clock_pins.txt
	POWER_ACTIVITY=$(POWER_ACTIVITY) POWER_CLOCK_PINS=$(POWER_DIR)/clock_pins.txt POWER_REPORT_DIR=$(POWER_DIR) \
	  $(PNR_RUN) flow/report_power.tcl > $(POWER_DIR)/power.log 2>&1 || (tail -20 $(POWER_DIR)/power.log; exit 1)
	cp $(POWER_ACTIVITY) $(POWER_DIR)/signoff_activity.tcl
	cp $(POWER_SIGNOFF_DIR)/power/instances.tsv $(POWER_DIR)/signoff_instances.tsv
	$(MAKE) power-check

# The check reads the report's copies of the sign-off's activity and power
# table, so that it runs again on the level's folder alone.
power-check:
	python3 flow/power_split.py --netlist $(BUILD_DIR)/6_final.v --lef $(POWER_LEFS) --clock-pins $(POWER_DIR)/clock_pins.txt \
	  --power $(POWER_DIR)/instances.tsv --clock-power $(POWER_DIR)/instances_clock_only.tsv \
	  --activity $(POWER_DIR)/signoff_activity.tcl --vcd $(POWER_DIR)/rtl_workload.vcd \
	  --signoff-power $(POWER_DIR)/signoff_instances.tsv \
	  $(POWER_LIMITS) --output $(POWER_DIR)/power_split.txt --json $(POWER_DIR)/power_split.json

# Worst setup slack by path class at SS, of the final layout or of
# another database, constraints and wires (PATHS_INPUT, PATHS_SDC,
# PATHS_SPEF)
PATHS_OUTPUT ?= $(BUILD_DIR)/paths_SS.txt
path-classes:
	PATHS_OUTPUT=$(PATHS_OUTPUT) $(PNR_RUN) flow/report_paths.tcl > $(BUILD_DIR)/report_paths.log 2>&1 \
	  || (tail -20 $(BUILD_DIR)/report_paths.log; exit 1)
	@python3 flow/path_classes.py $(PATHS_OUTPUT)

# Insertion, skew, offsets and hold-buffer area of the final layout
clock-report: $(BUILD_DIR)/6_final.def
	$(PNR_RUN) flow/report_clocks.tcl 2>&1 | tee $(BUILD_DIR)/clock_report.log | sed -n '/^Clock report of/,$$p'
	@grep -q "^Clock report: pass" $(BUILD_DIR)/clock_report.log

# Hold cells of the final layout by cause, with the worst pin of each
# class timed at FF
hold-report: $(BUILD_DIR)/6_final.def
	@rm -f $(BUILD_DIR)/hold_report.txt; \
	  $(PNR_RUN) flow/report_hold.tcl > $(BUILD_DIR)/hold_report.log 2>&1; status=$$?; \
	  sed -n '/^Hold-buffer account/,/hold area .* of the cell area/p' $(BUILD_DIR)/hold_report.txt; \
	  if [ $$status -ne 0 ]; then tail -20 $(BUILD_DIR)/hold_report.log; fi; \
	  exit $$status

check-floorplan: $(BUILD_DIR)/3_place.odb
	$(PNR_RUN) flow/check_floorplan.tcl 2>&1 | tee $(BUILD_DIR)/check_floorplan.log | grep "^  \(pass\|FAIL\|info\)\|^Floorplan check"
	@grep -q "^Floorplan check: pass" $(BUILD_DIR)/check_floorplan.log

# The drop analysis's feed points, from the final DEF's M9 straps: the
# committed file must equal what the layout gives
SOURCES_FILE ?= signoff/$(DESIGN).sources.toml
sources: $(BUILD_DIR)/6_final.def
	python3 flow/bump_sources.py $< --output $(SOURCES_FILE)

check-sources: $(BUILD_DIR)/6_final.def
	python3 flow/bump_sources.py $< --output $(BUILD_DIR)/sources.toml
	@cmp -s $(BUILD_DIR)/sources.toml $(SOURCES_FILE) || \
	  (echo "Feed points: $(SOURCES_FILE) differs from the final layout's; run make sources"; exit 1)
	@echo "Feed points: $(SOURCES_FILE) matches the final layout"

# The floorplan check must fail on a placed database spoiled on purpose,
# once for each of the five targets that the spoiler breaks, for the
# spare cells where the floorplan planned them (its plan file exists),
# and for the macro places and pin channels where the settings give them
# (the spoiler names them in its log)
check-floorplan-selftest: $(BUILD_DIR)/3_place.odb
	BAD_INPUT=$< BAD_OUTPUT=$(BUILD_DIR)/bad_floorplan.odb $(PNR_RUN) tests/checks/bad_floorplan.tcl > $(BUILD_DIR)/bad_floorplan.log 2>&1
	-CHECK_INPUT=$(BUILD_DIR)/bad_floorplan.odb $(PNR_RUN) flow/check_floorplan.tcl > $(BUILD_DIR)/check_bad_floorplan.log 2>&1
	@grep "^  FAIL" $(BUILD_DIR)/check_bad_floorplan.log
	@for target in macro_orientation band_clear pin_sides scan_chains slvt_share \
	    $$(test -f $(BUILD_DIR)/2_spares.txt && echo spare_cells) \
	    $$(sed -n 's/^Spoiled target: \([a-z_]*\),.*/\1/p' $(BUILD_DIR)/bad_floorplan.log); do \
	  grep -q "^  FAIL  $$target " $(BUILD_DIR)/check_bad_floorplan.log || \
	    (echo "Floorplan check self-test: $$target not caught"; exit 1) || exit 1; \
	done
	@grep -q "^Floorplan check: fail" $(BUILD_DIR)/check_bad_floorplan.log
	@echo "Floorplan check self-test: pass (every spoiled target caught)"

# The same targets on the final layout, fill in
check-final: $(BUILD_DIR)/6_final.odb
	CHECK_INPUT=$(BUILD_DIR)/6_final.odb $(PNR_RUN) flow/check_floorplan.tcl 2>&1 | tee $(BUILD_DIR)/check_final.log | grep "^  \(pass\|FAIL\|info\)\|^Floorplan check"
	@grep -q "^Floorplan check: pass" $(BUILD_DIR)/check_final.log

early: $(BUILD_DIR)/3_place.def
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/3_place.def

equivalence: $(BUILD_DIR)/3_place.v
	$(EQUIV_RUN) $(BUILD_DIR)/3_place.v

# The committed picture of the placed design (open-source OpenROAD draws
# it, ImageMagick shrinks it)
picture: $(BUILD_DIR)/3_place.def
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$(abspath $(BUILD_DIR))/placement_full.png \
	  openroad -exit flow/picture.tcl > $(BUILD_DIR)/picture.log 2>&1
	magick $(BUILD_DIR)/placement_full.png -resize 640x -colors 64 \
	  -set comment "generated by make picture from $<" runs/placement.png

# The committed picture of the routed layout
ROUTED_PICTURE ?= runs/layout.png
picture-routed: $(BUILD_DIR)/6_final.def
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_ROUTED=1 PICTURE_PNG=$(abspath $(BUILD_DIR))/layout_full.png \
	  openroad -exit flow/picture.tcl > $(BUILD_DIR)/picture_routed.log 2>&1
	magick $(BUILD_DIR)/layout_full.png -resize 800x -colors 128 \
	  -set comment "generated by make picture-routed from $<" $(ROUTED_PICTURE)

# ======================================================================
# Faults
# ======================================================================

# Each spoils one built database in place, so that the sign-off's fault
# check sees an own check fail on it. They belong in a copy of the build.
fault-floorplan:
	BAD_INPUT=$(BUILD_DIR)/3_place.odb BAD_OUTPUT=$(BUILD_DIR)/3_place.odb $(PNR_RUN) tests/checks/bad_floorplan.tcl

fault-clocks:
	BAD_INPUT=$(BUILD_DIR)/6_final.odb BAD_OUTPUT=$(BUILD_DIR)/6_final.odb $(PNR_RUN) tests/faults/bad_clock_join.tcl

# ======================================================================
# Model and bench
# ======================================================================

model:
	$(MAKE) -C model/murphi run

cases:
	python3 model/gen_cases.py --out tests/cases

bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only bench

# Every bench run in the four-state simulator, from X: no control output
# may be unknown after reset (the bench fails on it).
DESIGN_JSON   ?= design.json
BENCH_TOP      = $(shell python3 -c "import json; print(json.load(open('$(DESIGN_JSON)'))['bench']['top'])")
BENCH_SOURCES  = $(shell python3 -c "import json; d = json.load(open('$(DESIGN_JSON)')); print(' '.join(d['files'] + d['bench']['files']))")
BENCH_RUNS     = $(shell python3 -c "import json; print(' '.join(a.replace(' ', ',') for a in json.load(open('$(DESIGN_JSON)'))['bench']['plusargs']))")
LOCAL_MODELS   = tb/models/fakeram7_64x256.sv tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv tb/cells/ICGx1_ASAP7_75t_L.sv

# Kit cells modelled from their slow-corner Liberty functions, for the
# local simulations of RTL that instantiates them and of netlists
$(KIT_CELL_MODELS): flow/kit_cells.tcl flow/settings/platform.tcl
	@mkdir -p $(@D)
	KIT_CELL_MODELS=$@ yosys -q -c flow/kit_cells.tcl > $(@D)/cells.log 2>&1 || (tail -20 $(@D)/cells.log; exit 1)

fourstate: $(KIT_CELL_MODELS)
	@mkdir -p $(BUILD_DIR)/fourstate
	@for run in $(BENCH_RUNS); do \
	  args=$$(echo $$run | tr ',' ' '); \
	  log=$(BUILD_DIR)/fourstate/$$(echo $$run | tr '+=,' '__-').log; \
	  if $(FOURSTATE_RUN) $(BENCH_TOP) $(BENCH_SOURCES) $(LOCAL_MODELS) $(KIT_CELL_MODELS) $$args +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1 \
	     && tail -n 1 $$log | grep -q "^BENCH PASS"; then \
	    echo "Four-state: $$run pass"; \
	  else \
	    echo "Four-state: $$run FAIL ($$log)"; exit 1; \
	  fi; \
	done

# ======================================================================
# Scan shift
# ======================================================================

# Every chain of the placed netlist is shifted from an unknown state, with
# the kit cells modelled from their slow-corner Liberty functions. Another
# netlist or chain list can be given to see the test fail.
SCAN_NETLIST     ?= $(BUILD_DIR)/3_place.v
SCAN_CHAIN_LIST  ?= $(BUILD_DIR)/3_scan_chains.txt
SCAN_SHIFT_DIR   ?= $(BUILD_DIR)/scan_shift

scan-shift: $(SCAN_NETLIST) $(KIT_CELL_MODELS)
	@mkdir -p $(SCAN_SHIFT_DIR)
	@if $(NETLIST_SIM_RUN) scan_shift_tb tests/scan/scan_shift_tb.sv $(SCAN_NETLIST) $(KIT_CELL_MODELS) $(LOCAL_MODELS) \
	     +chains=$(SCAN_CHAIN_LIST) > $(SCAN_SHIFT_DIR)/shift.log 2>&1 \
	   && tail -n 1 $(SCAN_SHIFT_DIR)/shift.log | grep -q "^SCAN PASS"; then \
	  grep "^scan:" $(SCAN_SHIFT_DIR)/shift.log; \
	else \
	  grep "SCAN FAIL\|^scan:" $(SCAN_SHIFT_DIR)/shift.log | head -25; \
	  echo "Scan shift: FAIL ($(SCAN_SHIFT_DIR)/shift.log)"; exit 1; \
	fi

# ======================================================================
# ECO 1: COMMAND[1] clears EXCHANGES, CAPABILITY revision
# ======================================================================

# The RTL and bench changes stand in eco/ as patches, applied to a copy
# of the released sources under the ECO's build folder. The released
# rtl/, tb/ and tests/cases/ stay as they are, so that the base layout
# still rebuilds from them.
ECO_NAME       = $(DESIGN)_eco1
ECO_DIR        = build/$(ECO_NAME)
ECO_SOURCE     = $(ECO_DIR)/src
ECO_STAMP_DIR  = $(ECO_DIR)/stamps
ECO_PATCHES    = eco/rtl.patch eco/bench.patch
ECO_CONFIG     = signoff/$(ECO_NAME).toml
ECO_SOURCE_INPUTS = $(ECO_PATCHES) eco/bench_runs.txt eco/design_copy.py design.json \
                    $(RTL_FILES) $(wildcard tb/*.sv tb/*/*.sv)

GRADE_NAME     = $(DESIGN)_1g
GRADE_DIR      = build/$(GRADE_NAME)
HALO_NAME      = $(GRADE_NAME)_halo256
HALO_DIR       = build/$(HALO_NAME)
LP_NAME        = $(HALO_NAME)_lp
LP_DIR         = build/$(LP_NAME)

# The sub-makes that check the ECO's layout or build the grade or the
# derivative take their own folder as their build folder, and get none of
# the rules below.
ifeq ($(filter $(BUILD_DIR),$(ECO_DIR) $(GRADE_DIR) $(ECO2_DIR) $(HALO_DIR) $(LP_DIR)),)

$(ECO_STAMP_DIR):
	@mkdir -p $@

$(ECO_STAMP_DIR)/sources.sum: FORCE | $(ECO_STAMP_DIR)
	@sha256sum $(ECO_SOURCE_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: eco-sources eco-bench
eco-sources: $(ECO_DIR)/design.json

$(ECO_DIR)/design.json: $(ECO_STAMP_DIR)/sources.sum
	@rm -rf $(ECO_SOURCE)
	@mkdir -p $(ECO_SOURCE)
	@cp -r rtl tb $(ECO_SOURCE)/
	@for patch in $(ECO_PATCHES); do \
	  patch -s -p1 -d $(ECO_SOURCE) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	python3 eco/design_copy.py --design design.json --source $(ECO_SOURCE) \
	  --runs eco/bench_runs.txt --output $@

eco-bench: $(ECO_DIR)/design.json
	$(SIGNOFF) run $(ECO_CONFIG) --only bench

# A stamp of the ECO's own, under the ECO's build folder
define eco_stamp
$(ECO_STAMP_DIR)/$(1).sum: FORCE $(3) | $(ECO_STAMP_DIR)
	@sha256sum $(2) $(3) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

ECO_RTL_FILES = $(addprefix $(ECO_SOURCE)/,$(RTL_FILES))
ECO_SCRIPTS   = flow/eco1_procs.tcl flow/settings/route.tcl flow/settings/cts.tcl flow/settings/scan.tcl \
                $(CORNER_SETTINGS) $(SDC_FILE) $(SHIFT_SDC_FILE)

$(eval $(call eco_stamp,synth,tools/synth.tcl tools/tools.mk flow/settings/platform.tcl $(SDC_FILE),$(ECO_DIR)/design.json))
$(eval $(call eco_stamp,edit,flow/eco1_1_edit.tcl flow/eco1_netlist.tcl $(ECO_SCRIPTS),$(BUILD_DIR)/6_final.odb))
$(eval $(call eco_stamp,final,flow/eco1_2_final.tcl $(ECO_SCRIPTS),$(ECO_DIR)/3_route.odb))
$(eval $(call eco_stamp,gds,flow/merge_gds.py,$(ECO_DIR)/6_final.def))

.PHONY: eco eco-synth eco-route eco-final eco-gds eco-checks eco-fourstate eco-signoff eco-scan-shift \
        eco-clock-report eco-fault-clocks eco-picture

# The equivalence reference: the patched RTL synthesized as the release
# was, by the same script
eco-synth: $(ECO_DIR)/1_synth.v
$(ECO_DIR)/1_synth.v: $(ECO_STAMP_DIR)/synth.sum
	RESULTS_DIR=$(ECO_DIR) RTL_FILES="$(ECO_RTL_FILES)" $(SYNTH_RUN) > $(ECO_DIR)/1_synth.log 2>&1 \
	  || (tail -20 $(ECO_DIR)/1_synth.log; exit 1)

# The layout ECO on release 1.1's routed database: the cells of the
# patch, their placement and routing, then repair of the new paths, fill
# and the final views
define eco_stage
	BASE_RESULTS_DIR=$(BUILD_DIR) ECO_DIR=$(ECO_DIR) $(PNR_RUN) flow/$(1).tcl > $(ECO_DIR)/$(1).log 2>&1 \
	  || (tail -20 $(ECO_DIR)/$(1).log; exit 1)
	@if grep -E "$(PNR_UNMATCHED)" $(ECO_DIR)/$(1).log; then rm -f $@; exit 1; fi
	@grep -h "^ECO" $(ECO_DIR)/$(1).log | grep -v "^ECO: placed"
endef

eco-route: $(ECO_DIR)/3_route.odb
eco-final: $(ECO_DIR)/6_final.def
eco-gds: $(ECO_DIR)/6_final.gds
eco: $(ECO_DIR)/6_final.gds $(ECO_DIR)/1_synth.v

$(ECO_DIR)/3_route.odb: $(ECO_STAMP_DIR)/edit.sum
	$(call eco_stage,eco1_1_edit)

$(ECO_DIR)/6_final.def: $(ECO_STAMP_DIR)/final.sum
	$(call eco_stage,eco1_2_final)

$(ECO_DIR)/6_final.odb $(ECO_DIR)/6_final.v $(ECO_DIR)/scan_chains.txt: $(ECO_DIR)/6_final.def

$(ECO_DIR)/6_final.gds: $(ECO_STAMP_DIR)/gds.sum
	$(GDS_MERGE) --def $(ECO_DIR)/6_final.def --out $@

endif

# The own checks of the final layout, on the ECO's database: floorplan
# targets, feed points, clock report, hold account, scan shift through
# every chain of the ECO netlist, each bench run of the patched bench in
# the four-state simulator, and the views and integration figures. The
# sub-make takes the ECO's folder as its build folder and rebuilds none
# of its layout.
ECO_MAKE = $(MAKE) BUILD_DIR=$(ECO_DIR) DESIGN_JSON=$(ECO_DIR)/design.json \
             -o $(ECO_DIR)/6_final.def -o $(ECO_DIR)/6_final.odb -o $(ECO_DIR)/6_final.v -o $(ECO_DIR)/6_final.gds

eco-fourstate: $(ECO_DIR)/design.json
	$(ECO_MAKE) fourstate

# These two read the ECO's final layout as it stands, so that a fault
# planted in it is not built over
eco-scan-shift:
	$(ECO_MAKE) scan-shift SCAN_NETLIST=$(ECO_DIR)/6_final.v SCAN_CHAIN_LIST=$(ECO_DIR)/scan_chains.txt \
	  SCAN_SHIFT_DIR=$(ECO_DIR)/scan_shift_final

eco-clock-report:
	$(ECO_MAKE) clock-report

# The committed picture of the routed layout, from the ECO's final DEF
eco-picture:
	$(ECO_MAKE) picture-routed

# The clock report's fault, planted in the ECO's final database
eco-fault-clocks:
	$(ECO_MAKE) fault-clocks

eco-checks: $(ECO_DIR)/6_final.gds
	@failed=""; \
	$(ECO_MAKE) check-final || failed="$$failed check-final"; \
	$(ECO_MAKE) check-sources || failed="$$failed check-sources"; \
	$(MAKE) eco-clock-report || failed="$$failed clock-report"; \
	$(ECO_MAKE) hold-report || failed="$$failed hold-report"; \
	$(MAKE) eco-scan-shift || failed="$$failed scan-shift"; \
	$(ECO_MAKE) fourstate || failed="$$failed fourstate"; \
	if [ -n "$$failed" ]; then echo "make eco-checks: failed:$$failed"; exit 1; fi

# The ECO's sign-off, then its hand-off views with their check and the
# as-built figures for integration
eco-signoff: $(ECO_DIR)/6_final.gds $(ECO_DIR)/1_synth.v
	@failed=""; \
	$(MAKE) eco-checks || failed="$$failed eco-checks"; \
	$(SIGNOFF) run $(ECO_CONFIG) $(SIGNOFF_FLAGS) || failed="$$failed eco-signoff"; \
	$(ECO_MAKE) views || failed="$$failed eco-views"; \
	$(ECO_MAKE) check-views || failed="$$failed eco-check-views"; \
	$(ECO_MAKE) check-views-selftest || failed="$$failed eco-check-views-selftest"; \
	$(ECO_MAKE) integration-report SCAN_CHAIN_LIST=$(ECO_DIR)/scan_chains.txt \
	  POWER_ACTIVITY=build/signoff/$(ECO_NAME)/activity/activity.tcl || failed="$$failed eco-integration-report"; \
	if [ -n "$$failed" ]; then echo "make eco-signoff: failed:$$failed"; exit 1; fi

# ======================================================================
# Release 1.3: the 1 GHz grade
# ======================================================================

# Release 1.2's function built at a core_clk period of 1.000 ns, beside
# the released design and in a folder of its own. Its sources are the
# ECO's patched copy, with the grade's own RTL and bench patches where
# it has them (grade/rtl.patch, grade/bench.patch). Its constraints are
# constraints/orsay_hxe_1g_*.sdc and its settings flow/settings/1g/,
# read after the release's. The outline follows from the frozen cell
# area as in release 1.2, and the pins are made as release 1.2's final
# layout has them.
GRADE_SOURCE     = $(GRADE_DIR)/src
GRADE_STAMP_DIR  = $(GRADE_DIR)/stamps
GRADE_PATCHES    = $(wildcard grade/rtl.patch grade/bench.patch)
GRADE_CONFIG     = signoff/$(GRADE_NAME).toml
GRADE_SETTINGS_DIR = flow/settings/1g
GRADE_PERIOD_NS  = 1.0
GRADE_RTL_FILES  = $(addprefix $(GRADE_SOURCE)/,$(RTL_FILES))
GRADE_PINS       = $(GRADE_SETTINGS_DIR)/pin_placement.tcl
GRADE_SDC        = constraints/$(GRADE_NAME)_func.sdc
GRADE_SHIFT_SDC  = constraints/$(GRADE_NAME)_shift.sdc

# The base targets, run with the grade's folder, sources, constraints,
# settings and sign-off configuration
GRADE_MAKE = $(MAKE) BUILD_DIR=$(GRADE_DIR) DESIGN_JSON=$(GRADE_DIR)/design.json \
               RTL_FILES="$(GRADE_RTL_FILES)" SDC_FILE=$(GRADE_SDC) SHIFT_SDC_FILE=$(GRADE_SHIFT_SDC) \
               GRADE_SETTINGS=$(GRADE_SETTINGS_DIR) SIGNOFF_CONFIG=$(GRADE_CONFIG) \
               SOURCES_FILE=signoff/$(GRADE_NAME).sources.toml BENCH_PERIOD_NS=$(GRADE_PERIOD_NS) \
               VIEWS_REFERENCE_LEF=$(ECO_DIR)/views/$(DESIGN).lef LIMITS_FILE=signoff/$(GRADE_NAME).limits.toml \
               ROUTED_PICTURE=runs/layout_1g.png

ifeq ($(filter $(BUILD_DIR),$(ECO_DIR) $(GRADE_DIR) $(ECO2_DIR) $(HALO_DIR) $(LP_DIR)),)

$(GRADE_STAMP_DIR):
	@mkdir -p $@

GRADE_SOURCE_INPUTS = grade/design_grade.py $(GRADE_PATCHES) $(ECO_SOURCE_INPUTS)

$(GRADE_STAMP_DIR)/sources.sum: FORCE $(ECO_DIR)/design.json | $(GRADE_STAMP_DIR)
	@sha256sum $(GRADE_SOURCE_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: grade-sources grade-signoff grade-checks grade-pins grade-check-pins

grade-sources: $(GRADE_DIR)/design.json

$(GRADE_DIR)/design.json: $(GRADE_STAMP_DIR)/sources.sum
	@rm -rf $(GRADE_SOURCE)
	@mkdir -p $(GRADE_SOURCE)
	@cp -r $(ECO_SOURCE)/rtl $(ECO_SOURCE)/tb $(GRADE_SOURCE)/
	@for patch in $(GRADE_PATCHES); do \
	  patch -s -p1 -d $(GRADE_SOURCE) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	python3 grade/design_grade.py --design $(ECO_DIR)/design.json --release-source $(ECO_SOURCE) \
	  --source $(GRADE_SOURCE) --clock core_clk --period-ns $(GRADE_PERIOD_NS) --sdc $(GRADE_SDC) --output $@

# Any base target of the grade: make grade-place, grade-early,
# grade-equivalence, grade-gds, grade-check-floorplan and so on
grade-%: $(GRADE_DIR)/design.json
	$(GRADE_MAKE) $*

# The grade's pins are release 1.2's: the committed list is made from
# the ECO's final DEF, and must equal what that DEF gives
grade-pins: $(ECO_DIR)/6_final.def
	python3 flow/pins_from_def.py $< --output $(GRADE_PINS)

grade-check-pins: $(ECO_DIR)/6_final.def
	@mkdir -p $(GRADE_DIR)
	python3 flow/pins_from_def.py $< --output $(GRADE_DIR)/pin_placement.tcl
	@cmp -s $(GRADE_DIR)/pin_placement.tcl $(GRADE_PINS) || \
	  (echo "Grade pins: $(GRADE_PINS) differs from release 1.2's final layout; run make grade-pins"; exit 1)
	@echo "Grade pins: $(GRADE_PINS) matches release 1.2's final layout"

# The own checks of the grade's layout: floorplan targets on the placed
# and the final layout with the check's self-test, feed points, pins
# against release 1.2, clock report, hold account, scan shift through
# every chain of the final netlist, and each bench run in the four-state
# simulator at the grade's period
grade-checks: $(GRADE_DIR)/design.json
	@failed=""; \
	$(GRADE_MAKE) check-floorplan || failed="$$failed check-floorplan"; \
	$(GRADE_MAKE) check-floorplan-selftest || failed="$$failed check-floorplan-selftest"; \
	$(GRADE_MAKE) check-final || failed="$$failed check-final"; \
	$(GRADE_MAKE) check-sources || failed="$$failed check-sources"; \
	$(MAKE) grade-check-pins || failed="$$failed check-pins"; \
	$(GRADE_MAKE) clock-report || failed="$$failed clock-report"; \
	$(GRADE_MAKE) hold-report || failed="$$failed hold-report"; \
	$(GRADE_MAKE) scan-shift SCAN_NETLIST=$(GRADE_DIR)/6_final.v SCAN_SHIFT_DIR=$(GRADE_DIR)/scan_shift_final \
	  || failed="$$failed scan-shift"; \
	$(GRADE_MAKE) fourstate || failed="$$failed fourstate"; \
	if [ -n "$$failed" ]; then echo "make grade-checks: failed:$$failed"; exit 1; fi

# The grade's layout, its own checks and sign-off, then its hand-off
# views with their check (the LEF's outline and pins against release
# 1.2's) and the as-built figures for integration
grade-signoff: $(GRADE_DIR)/design.json
	$(GRADE_MAKE) gds
	@failed=""; \
	$(MAKE) grade-checks || failed="$$failed grade-checks"; \
	$(SIGNOFF) run $(GRADE_CONFIG) $(SIGNOFF_FLAGS) || failed="$$failed grade-signoff"; \
	$(GRADE_MAKE) views || failed="$$failed grade-views"; \
	$(GRADE_MAKE) check-views || failed="$$failed grade-check-views"; \
	$(GRADE_MAKE) check-views-selftest || failed="$$failed grade-check-views-selftest"; \
	$(GRADE_MAKE) integration-report POWER_ACTIVITY=build/signoff/$(GRADE_NAME)/activity/activity.tcl \
	  || failed="$$failed grade-integration-report"; \
	if [ -n "$$failed" ]; then echo "make grade-signoff: failed:$$failed"; exit 1; fi

endif

# ======================================================================
# Release 1.4: ECO 2 on the grade, metal only
# ======================================================================

# STATUS[1] follows a core reset and CAPABILITY reads revision 2. The
# RTL and bench changes stand in eco/ as patches, applied to a copy of
# the grade's sources (ECO 1's patches and the grade's bench patch
# already in). The layout change is a script on the grade's routed
# database that uses its spare cells and changes only the planned metal
# and via layers (specification, section 18).
ECO2_NAME      = $(GRADE_NAME)_eco2
ECO2_DIR       = build/$(ECO2_NAME)
ECO2_SOURCE    = $(ECO2_DIR)/src
ECO2_STAMP_DIR = $(ECO2_DIR)/stamps
ECO2_PATCHES   = $(wildcard eco/eco2_rtl.patch eco/eco2_bench.patch)
ECO2_RUNS      = eco/eco2_bench_runs.txt
ECO2_CONFIG    = signoff/$(ECO2_NAME).toml
ECO2_RTL_FILES = $(addprefix $(ECO2_SOURCE)/,$(RTL_FILES))

ifeq ($(filter $(BUILD_DIR),$(ECO_DIR) $(GRADE_DIR) $(ECO2_DIR) $(HALO_DIR) $(LP_DIR)),)

$(ECO2_STAMP_DIR):
	@mkdir -p $@

ECO2_SOURCE_INPUTS = $(ECO2_PATCHES) $(ECO2_RUNS) eco/design_copy.py $(GRADE_SOURCE_INPUTS)

$(ECO2_STAMP_DIR)/sources.sum: FORCE $(GRADE_DIR)/design.json | $(ECO2_STAMP_DIR)
	@sha256sum $(ECO2_SOURCE_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: eco2-sources eco2-bench eco2-synth

eco2-sources: $(ECO2_DIR)/design.json

$(ECO2_DIR)/design.json: $(ECO2_STAMP_DIR)/sources.sum
	@rm -rf $(ECO2_SOURCE)
	@mkdir -p $(ECO2_SOURCE)
	@cp -r $(GRADE_SOURCE)/rtl $(GRADE_SOURCE)/tb $(ECO2_SOURCE)/
	@for patch in $(ECO2_PATCHES); do \
	  patch -s -p1 -d $(ECO2_SOURCE) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	python3 eco/design_copy.py --design $(GRADE_DIR)/design.json --release-source $(GRADE_SOURCE) \
	  --source $(ECO2_SOURCE) --runs $(ECO2_RUNS) --output $@

eco2-bench: $(ECO2_DIR)/design.json
	$(SIGNOFF) run $(ECO2_CONFIG) --only bench

# The equivalence reference: the patched RTL synthesized as the grade
# was, by the same script and constraints
$(ECO2_STAMP_DIR)/synth.sum: FORCE $(ECO2_DIR)/design.json | $(ECO2_STAMP_DIR)
	@sha256sum tools/synth.tcl tools/tools.mk flow/settings/platform.tcl $(GRADE_SDC) $(ECO2_RTL_FILES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

eco2-synth: $(ECO2_DIR)/1_synth.v
$(ECO2_DIR)/1_synth.v: $(ECO2_STAMP_DIR)/synth.sum
	RESULTS_DIR=$(ECO2_DIR) RTL_FILES="$(ECO2_RTL_FILES)" SDC_FILE=$(GRADE_SDC) GRADE_SETTINGS=$(GRADE_SETTINGS_DIR) \
	  $(SYNTH_RUN) > $(ECO2_DIR)/1_synth.log 2>&1 || (tail -20 $(ECO2_DIR)/1_synth.log; exit 1)

# The registers whose next state the patch alters, found by comparing
# that synthesis with the grade's netlist in random patterns: all ports
# free, a read of each register and a write
ECO2_AHB_TRANSFER = ahb_hresetn=1,ahb_hsel=1,ahb_hready=1,ahb_htrans=2,ahb_hsize=2
ECO2_COMPARE_SCENARIOS = $(foreach offset,0x00 0x04 0x08 0x0C 0x10 0x14 0x18 0x1C 0x20 0x24, \
                           --scenario $(ECO2_AHB_TRANSFER),ahb_hwrite=0,ahb_haddr=$(offset)) \
                         --scenario $(ECO2_AHB_TRANSFER),ahb_hwrite=1,ahb_haddr[0]=0,ahb_haddr[1]=0

$(ECO2_STAMP_DIR)/compare.sum: FORCE $(GRADE_DIR)/6_final.v $(ECO2_DIR)/1_synth.v | $(ECO2_STAMP_DIR)
	@sha256sum flow/eco2_compare.py flow/settings/platform.tcl $(GRADE_DIR)/6_final.v $(ECO2_DIR)/1_synth.v > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: eco2-compare eco2 eco2-route eco2-final eco2-gds
eco2-compare: $(ECO2_DIR)/1_compare.txt
$(ECO2_DIR)/1_compare.txt: $(ECO2_STAMP_DIR)/compare.sum
	python3 flow/eco2_compare.py --old $(GRADE_DIR)/6_final.v --new $(ECO2_DIR)/1_synth.v \
	  --words 4 $(ECO2_COMPARE_SCENARIOS) --output $@

# The layout change on the grade's routed database: the connections
# through the spares, their wiring in a session that holds every other
# wire, the splice into the edited layout, and its checks and views
ECO2_ENV = BASE_RESULTS_DIR=$(GRADE_DIR) ECO_DIR=$(ECO2_DIR) RESULTS_DIR=$(ECO2_DIR) GRADE_SETTINGS=$(GRADE_SETTINGS_DIR) \
           SDC_FILE=$(GRADE_SDC) SHIFT_SDC_FILE=$(GRADE_SHIFT_SDC)
define eco2_stage
	$(ECO2_ENV) $(PNR_RUN) flow/$(1).tcl > $(ECO2_DIR)/$(1).log 2>&1 || (tail -20 $(ECO2_DIR)/$(1).log; exit 1)
	@if grep -E "$(PNR_UNMATCHED)" $(ECO2_DIR)/$(1).log; then rm -f $@; exit 1; fi
	@grep -h "^ECO" $(ECO2_DIR)/$(1).log || true
endef

$(eval $(call content_stamp_in,$(ECO2_STAMP_DIR),edit,flow/eco2_1_edit.tcl flow/settings/eco2.tcl,$(GRADE_DIR)/6_final.odb $(ECO2_DIR)/1_compare.txt))
$(eval $(call content_stamp_in,$(ECO2_STAMP_DIR),route,flow/eco2_2_route.tcl flow/settings/eco2.tcl flow/settings/route.tcl flow/settings/platform.tcl,$(ECO2_DIR)/1_edit.def))
$(eval $(call content_stamp_in,$(ECO2_STAMP_DIR),splice,flow/eco2_splice.py,$(ECO2_DIR)/2_route_scratch.def))
$(eval $(call content_stamp_in,$(ECO2_STAMP_DIR),final,flow/eco2_3_load.tcl flow/eco2_4_final.tcl flow/eco1_procs.tcl flow/settings/scan.tcl $(CORNER_SETTINGS) $(GRADE_SDC) $(GRADE_SHIFT_SDC),$(ECO2_DIR)/2_route.def))
$(eval $(call content_stamp_in,$(ECO2_STAMP_DIR),gds,flow/merge_gds.py,$(ECO2_DIR)/6_final.def))

$(ECO2_DIR)/1_edit.def: $(ECO2_STAMP_DIR)/edit.sum
	$(call eco2_stage,eco2_1_edit)

$(ECO2_DIR)/2_route_scratch.def: $(ECO2_STAMP_DIR)/route.sum
	$(call eco2_stage,eco2_2_route)

$(ECO2_DIR)/2_route.def: $(ECO2_STAMP_DIR)/splice.sum
	python3 flow/eco2_splice.py --edited $(ECO2_DIR)/1_edit.def --routed $(ECO2_DIR)/2_route_scratch.def \
	  --cuts $(ECO2_DIR)/2_cuts_removed.txt --taps $(ECO2_DIR)/2_taps.txt --changes $(ECO2_DIR)/1_pin_changes.txt \
	  --output $@

eco2-route: $(ECO2_DIR)/2_route.def
eco2-final: $(ECO2_DIR)/6_final.def
eco2-gds: $(ECO2_DIR)/6_final.gds
eco2: $(ECO2_DIR)/6_final.gds $(ECO2_DIR)/1_synth.v

$(ECO2_DIR)/6_final.def: $(ECO2_STAMP_DIR)/final.sum
	$(call eco2_stage,eco2_3_load)
	$(call eco2_stage,eco2_4_final)
	cp $(GRADE_DIR)/2_spares.txt $(ECO2_DIR)/2_spares.txt

$(ECO2_DIR)/6_final.odb $(ECO2_DIR)/6_final.v $(ECO2_DIR)/scan_chains.txt: $(ECO2_DIR)/6_final.def

$(ECO2_DIR)/6_final.gds: $(ECO2_STAMP_DIR)/gds.sum
	$(GDS_MERGE) --def $(ECO2_DIR)/6_final.def --out $@

endif

# The own checks of ECO 2's layout, run as the grade's with ECO 2's
# folder, sources and sign-off configuration; none of them rebuilds its
# layout
ECO2_MAKE = $(GRADE_MAKE) BUILD_DIR=$(ECO2_DIR) DESIGN_JSON=$(ECO2_DIR)/design.json RTL_FILES="$(ECO2_RTL_FILES)" \
              SIGNOFF_CONFIG=$(ECO2_CONFIG) SOURCES_FILE=signoff/$(GRADE_NAME).sources.toml \
              -o $(ECO2_DIR)/6_final.def -o $(ECO2_DIR)/6_final.odb -o $(ECO2_DIR)/6_final.v -o $(ECO2_DIR)/6_final.gds

ifeq ($(filter $(BUILD_DIR),$(ECO_DIR) $(GRADE_DIR) $(ECO2_DIR) $(HALO_DIR) $(LP_DIR)),)

.PHONY: eco2-check-compare eco2-check-final eco2-check-m1 eco2-fourstate eco2-scan-shift eco2-clock-report eco2-fault-clocks \
        eco2-checks eco2-signoff eco2-picture

# The edit's check that the comparison names the registers of its table
eco2-check-compare:
	@printf 'source flow/settings/eco2.tcl\nset found {}\nset file [open %s]\nforeach line [split [read $$file] "\\n"] { if {[lindex $$line 0] eq "differs"} { lappend found [lindex $$line 1] } }\nif {[lsort $$found] ne [lsort $$ECO2_REGISTERS]} { puts "ECO: the comparison finds [lsort $$found], the edits are written for [lsort $$ECO2_REGISTERS]"; exit 1 }\nputs "ECO: the comparison finds the [llength $$found] registers of the edits"\n' \
	  $(ECO2_DIR)/1_compare.txt | tclsh

eco2-check-final:
	$(ECO2_MAKE) check-final

# The M1 that the change leaves, merged with the cells' own, against the
# grade's: no M1 wire differs, and every V1 via added or removed has its
# M1 enclosure inside the pin that it lands on
ECO2_M1_DEF ?= $(ECO2_DIR)/6_final.def
eco2-check-m1:
	python3 flow/eco2_check_m1.py --start $(GRADE_DIR)/6_final.def --final $(ECO2_M1_DEF) \
	  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	        $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef

eco2-fourstate: $(ECO2_DIR)/design.json
	$(ECO2_MAKE) fourstate

eco2-scan-shift:
	$(ECO2_MAKE) scan-shift SCAN_NETLIST=$(ECO2_DIR)/6_final.v SCAN_CHAIN_LIST=$(ECO2_DIR)/scan_chains.txt \
	  SCAN_SHIFT_DIR=$(ECO2_DIR)/scan_shift_final

eco2-clock-report:
	$(ECO2_MAKE) clock-report

eco2-fault-clocks:
	$(ECO2_MAKE) fault-clocks

eco2-picture:
	$(ECO2_MAKE) picture-routed ROUTED_PICTURE=runs/layout_1g_eco2.png

# The comparison against the edit's table, floorplan targets and spares
# on the final layout, the M1 check, feed points, clock report, hold
# account, scan shift through every chain and each bench
# run of the patched bench in the four-state simulator
eco2-checks: $(ECO2_DIR)/6_final.gds
	@failed=""; \
	$(MAKE) eco2-check-compare || failed="$$failed check-compare"; \
	$(ECO2_MAKE) check-final || failed="$$failed check-final"; \
	$(MAKE) eco2-check-m1 || failed="$$failed check-m1"; \
	$(ECO2_MAKE) check-sources || failed="$$failed check-sources"; \
	$(MAKE) eco2-clock-report || failed="$$failed clock-report"; \
	$(ECO2_MAKE) hold-report || failed="$$failed hold-report"; \
	$(MAKE) eco2-scan-shift || failed="$$failed scan-shift"; \
	$(ECO2_MAKE) fourstate || failed="$$failed fourstate"; \
	if [ -n "$$failed" ]; then echo "make eco2-checks: failed:$$failed"; exit 1; fi

# ECO 2's sign-off, then its hand-off views with their check (outline
# and pins against release 1.2's LEF) and the as-built figures
eco2-signoff: $(ECO2_DIR)/6_final.gds $(ECO2_DIR)/1_synth.v
	@failed=""; \
	$(MAKE) eco2-checks || failed="$$failed eco2-checks"; \
	$(SIGNOFF) run $(ECO2_CONFIG) $(SIGNOFF_FLAGS) || failed="$$failed eco2-signoff"; \
	$(ECO2_MAKE) views || failed="$$failed eco2-views"; \
	$(ECO2_MAKE) check-views || failed="$$failed eco2-check-views"; \
	$(ECO2_MAKE) check-views-selftest || failed="$$failed eco2-check-views-selftest"; \
	$(ECO2_MAKE) integration-report SCAN_CHAIN_LIST=$(ECO2_DIR)/scan_chains.txt \
	  POWER_ACTIVITY=build/signoff/$(ECO2_NAME)/activity/activity.tcl || failed="$$failed eco2-integration-report"; \
	if [ -n "$$failed" ]; then echo "make eco2-signoff: failed:$$failed"; exit 1; fi

endif

# ======================================================================
# Release 1.5: the one-macro halo derivative of the grade
# ======================================================================

# Release 1.4's function with the halo buffer in one 256x256 macro, in
# the grade's outline, pins and pin order (specification section 19).
# Its sources are ECO 2's patched copy with the derivative's patch
# (halo256/rtl.patch), which puts one wrapper of the 256x256 macro in
# place of the four 256x64 wrappers. Its constraints are
# constraints/orsay_hxe_1g_halo256_*.sdc and its settings
# flow/settings/1g_halo256/, which read the grade's first; the layout is
# built by the release's scripts, as the grade's is.
HALO_SOURCE      = $(HALO_DIR)/src
HALO_STAMP_DIR   = $(HALO_DIR)/stamps
HALO_PATCHES     = halo256/rtl.patch
HALO_CONFIG      = signoff/$(HALO_NAME).toml
HALO_SETTINGS_DIR = flow/settings/1g_halo256
HALO_RTL_FILES   = $(addprefix $(HALO_SOURCE)/,$(subst rtl/hxe_sram_256x64.sv,rtl/hxe_sram_256x256.sv,$(RTL_FILES)))
HALO_SDC         = constraints/$(HALO_NAME)_func.sdc
HALO_SHIFT_SDC   = constraints/$(HALO_NAME)_shift.sdc
HALO_MODELS      = tb/models/fakeram7_64x256.sv tb/models/fakeram_256x128.sv tb/models/fakeram7_256x256.sv \
                   tb/cells/ICGx1_ASAP7_75t_L.sv
HALO_MACRO_LEFS  = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                   $(PLATFORM_DIR)/lef/fakeram7_256x256.lef

# The base targets, run with the derivative's folder, sources,
# constraints, settings and sign-off configuration
HALO_MAKE = $(MAKE) BUILD_DIR=$(HALO_DIR) DESIGN_JSON=$(HALO_DIR)/design.json \
              RTL_FILES="$(HALO_RTL_FILES)" SDC_FILE=$(HALO_SDC) SHIFT_SDC_FILE=$(HALO_SHIFT_SDC) \
              GRADE_SETTINGS=$(HALO_SETTINGS_DIR) SETTINGS_BASE_FILES="$(sort $(wildcard $(GRADE_SETTINGS_DIR)/*.tcl))" \
              SIGNOFF_CONFIG=$(HALO_CONFIG) SOURCES_FILE=signoff/$(HALO_NAME).sources.toml \
              BENCH_PERIOD_NS=$(GRADE_PERIOD_NS) LOCAL_MODELS="$(HALO_MODELS)" GDS_MACRO_LEFS="$(HALO_MACRO_LEFS)" \
              VIEWS_REFERENCE_LEF=$(ECO_DIR)/views/$(DESIGN).lef LIMITS_FILE=signoff/$(HALO_NAME).limits.toml \
              ROUTED_PICTURE=runs/layout_1g_halo256.png

ifeq ($(filter $(BUILD_DIR),$(ECO_DIR) $(GRADE_DIR) $(ECO2_DIR) $(HALO_DIR) $(LP_DIR)),)

$(HALO_STAMP_DIR):
	@mkdir -p $@

HALO_SOURCE_INPUTS = halo256/design_halo256.py $(HALO_PATCHES) $(ECO2_SOURCE_INPUTS)

$(HALO_STAMP_DIR)/sources.sum: FORCE $(ECO2_DIR)/design.json | $(HALO_STAMP_DIR)
	@sha256sum $(HALO_SOURCE_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: halo256-sources halo256-checks halo256-signoff halo256-reference

halo256-sources: $(HALO_DIR)/design.json

$(HALO_DIR)/design.json: $(HALO_STAMP_DIR)/sources.sum
	@rm -rf $(HALO_SOURCE)
	@mkdir -p $(HALO_SOURCE)
	@cp -r $(ECO2_SOURCE)/rtl $(ECO2_SOURCE)/tb $(HALO_SOURCE)/
	@for patch in $(HALO_PATCHES); do \
	  patch -s -p1 -d $(HALO_SOURCE) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	python3 halo256/design_halo256.py --design $(ECO2_DIR)/design.json --release-source $(ECO2_SOURCE) \
	  --source $(HALO_SOURCE) --replace-file rtl/hxe_sram_256x64.sv rtl/hxe_sram_256x256.sv \
	  --replace-macro fakeram_256x64 fakeram7_256x256 --sdc $(HALO_SDC) --output $@

# Any base target of the derivative: make halo256-place, halo256-early,
# halo256-equivalence, halo256-gds, halo256-check-floorplan and so on
halo256-%: $(HALO_DIR)/design.json
	$(HALO_MAKE) $*

# The own checks of the derivative's layout: floorplan targets on the
# placed and the final layout with the check's self-test, feed points,
# clock report, hold account, scan shift through every chain of the final
# netlist, and each bench run in the four-state simulator at the grade's
# period. Its pins are the grade's, which the sign-off's frozen check
# compares with the grade's final layout.
halo256-checks: $(HALO_DIR)/design.json
	@failed=""; \
	$(HALO_MAKE) check-floorplan || failed="$$failed check-floorplan"; \
	$(HALO_MAKE) check-floorplan-selftest || failed="$$failed check-floorplan-selftest"; \
	$(HALO_MAKE) check-final || failed="$$failed check-final"; \
	$(HALO_MAKE) check-sources || failed="$$failed check-sources"; \
	$(HALO_MAKE) clock-report || failed="$$failed clock-report"; \
	$(HALO_MAKE) hold-report || failed="$$failed hold-report"; \
	$(HALO_MAKE) scan-shift SCAN_NETLIST=$(HALO_DIR)/6_final.v SCAN_SHIFT_DIR=$(HALO_DIR)/scan_shift_final \
	  || failed="$$failed scan-shift"; \
	$(HALO_MAKE) fourstate || failed="$$failed fourstate"; \
	if [ -n "$$failed" ]; then echo "make halo256-checks: failed:$$failed"; exit 1; fi

# The derivative's layout, its own checks and sign-off, then its hand-off
# views with their check (the LEF's outline and pins against release
# 1.2's, which the grade's are), the as-built figures for integration and
# the power report, which the low-power level is measured against
halo256-signoff: $(HALO_DIR)/design.json
	$(HALO_MAKE) gds
	@failed=""; \
	$(MAKE) halo256-checks || failed="$$failed halo256-checks"; \
	$(SIGNOFF) run $(HALO_CONFIG) $(SIGNOFF_FLAGS) || failed="$$failed halo256-signoff"; \
	$(HALO_MAKE) views || failed="$$failed halo256-views"; \
	$(HALO_MAKE) check-views || failed="$$failed halo256-check-views"; \
	$(HALO_MAKE) check-views-selftest || failed="$$failed halo256-check-views-selftest"; \
	$(HALO_MAKE) integration-report POWER_ACTIVITY=build/signoff/$(HALO_NAME)/activity/activity.tcl \
	  || failed="$$failed halo256-integration-report"; \
	$(HALO_MAKE) power-report || failed="$$failed halo256-power-report"; \
	if [ -n "$$failed" ]; then echo "make halo256-signoff: failed:$$failed"; exit 1; fi

# The derivative as the low-power level's reference: the level takes its
# place, so the sign-off's frozen check compares the level with this
# final layout, and the level's views check compares its abstract with
# these views. The sign-off's power run on it gives the activity and
# power table of the split that the level's logic power is held under.
# The derivative's own checks and sign-off belong to release 1.5.
halo256-reference: $(HALO_DIR)/design.json
	$(HALO_MAKE) gds
	@failed=""; \
	$(SIGNOFF) run $(HALO_CONFIG) --only power || failed="$$failed halo256-power"; \
	$(HALO_MAKE) views || failed="$$failed halo256-views"; \
	$(HALO_MAKE) power-report POWER_ACTIVITY=build/signoff/$(HALO_NAME)/activity/activity.tcl \
	  || failed="$$failed halo256-power-report"; \
	if [ -n "$$failed" ]; then echo "make halo256-reference: failed:$$failed"; exit 1; fi

endif

# ======================================================================
# Low-power level of the derivative (releases 1.6 and 1.7)
# ======================================================================

# Release 1.5's function, die and pins with the register groups that load
# in few cycles behind clock gates (specification section 20). Its
# sources are the derivative's copy with the level's RTL patch
# (lp/rtl.patch), the clover fetch and credit mend (lp/mend.patch) and
# the bench patch (lp/bench.patch, which adds parts to existing runs and
# no run); the file list, macros, clocks and bench runs are the
# derivative's. Its settings flow/settings/1g_halo256_lp/ read the
# derivative's first and widen the M7 band.
LP_SOURCE       = $(LP_DIR)/src
LP_STAMP_DIR    = $(LP_DIR)/stamps
LP_PATCHES      = lp/rtl.patch lp/mend.patch lp/bench.patch
LP_CONFIG       = signoff/$(LP_NAME).toml
LP_SETTINGS_DIR = flow/settings/1g_halo256_lp
LP_RTL_FILES    = $(subst $(HALO_SOURCE)/,$(LP_SOURCE)/,$(HALO_RTL_FILES))
LP_SDC          = constraints/$(LP_NAME)_func.sdc
LP_SHIFT_SDC    = constraints/$(LP_NAME)_shift.sdc

LP_MAKE = $(MAKE) BUILD_DIR=$(LP_DIR) DESIGN_JSON=$(LP_DIR)/design.json \
            RTL_FILES="$(LP_RTL_FILES)" SDC_FILE=$(LP_SDC) SHIFT_SDC_FILE=$(LP_SHIFT_SDC) \
            GRADE_SETTINGS=$(LP_SETTINGS_DIR) \
            SETTINGS_BASE_FILES="$(sort $(wildcard $(GRADE_SETTINGS_DIR)/*.tcl) $(wildcard $(HALO_SETTINGS_DIR)/*.tcl))" \
            SIGNOFF_CONFIG=$(LP_CONFIG) SOURCES_FILE=signoff/$(LP_NAME).sources.toml \
            BENCH_PERIOD_NS=$(GRADE_PERIOD_NS) LOCAL_MODELS="$(HALO_MODELS)" GDS_MACRO_LEFS="$(HALO_MACRO_LEFS)" \
            VIEWS_REFERENCE_LEF=$(HALO_DIR)/views/$(DESIGN).lef LIMITS_FILE=signoff/$(HALO_NAME).limits.toml \
            ROUTED_PICTURE=runs/layout_1g_halo256_lp.png \
            POWER_LIMIT_MW=10.1 POWER_REFERENCE=$(HALO_DIR)/power/power_split.json POWER_REDUCTION=0.20

ifeq ($(filter $(BUILD_DIR),$(ECO_DIR) $(GRADE_DIR) $(ECO2_DIR) $(HALO_DIR) $(LP_DIR)),)

$(LP_STAMP_DIR):
	@mkdir -p $@

LP_SOURCE_INPUTS = $(LP_PATCHES) $(HALO_SOURCE_INPUTS)

$(LP_STAMP_DIR)/sources.sum: FORCE $(HALO_DIR)/design.json | $(LP_STAMP_DIR)
	@sha256sum $(LP_SOURCE_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: lp-sources lp-checks lp-signoff

lp-sources: $(LP_DIR)/design.json

# The derivative's description serves with the copy's paths and the
# level's constraints.
$(LP_DIR)/design.json: $(LP_STAMP_DIR)/sources.sum
	@rm -rf $(LP_SOURCE)
	@mkdir -p $(LP_SOURCE)
	@cp -r $(HALO_SOURCE)/rtl $(HALO_SOURCE)/tb $(LP_SOURCE)/
	@for patch in $(LP_PATCHES); do \
	  patch -s -p1 -d $(LP_SOURCE) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	python3 halo256/design_halo256.py --design $(HALO_DIR)/design.json --release-source $(HALO_SOURCE) \
	  --source $(LP_SOURCE) --sdc $(LP_SDC) --output $@

# Any base target of the level: make lp-place, lp-early, lp-gds,
# lp-power-report and so on
lp-%: $(LP_DIR)/design.json
	$(LP_MAKE) $*

# The level's own checks, as the derivative's
lp-checks: $(LP_DIR)/design.json
	@failed=""; \
	$(LP_MAKE) check-floorplan || failed="$$failed check-floorplan"; \
	$(LP_MAKE) check-floorplan-selftest || failed="$$failed check-floorplan-selftest"; \
	$(LP_MAKE) check-final || failed="$$failed check-final"; \
	$(LP_MAKE) check-sources || failed="$$failed check-sources"; \
	$(LP_MAKE) clock-report || failed="$$failed clock-report"; \
	$(LP_MAKE) hold-report || failed="$$failed hold-report"; \
	$(LP_MAKE) scan-shift SCAN_NETLIST=$(LP_DIR)/6_final.v SCAN_SHIFT_DIR=$(LP_DIR)/scan_shift_final \
	  || failed="$$failed scan-shift"; \
	$(LP_MAKE) fourstate || failed="$$failed fourstate"; \
	if [ -n "$$failed" ]; then echo "make lp-checks: failed:$$failed"; exit 1; fi

# The level's layout, checks and sign-off, its hand-off views with their
# check, the as-built figures and the power split by unit and group
lp-signoff: $(LP_DIR)/design.json
	$(LP_MAKE) gds
	@failed=""; \
	$(MAKE) lp-checks || failed="$$failed lp-checks"; \
	$(SIGNOFF) run $(LP_CONFIG) $(SIGNOFF_FLAGS) || failed="$$failed lp-signoff"; \
	$(LP_MAKE) views || failed="$$failed lp-views"; \
	$(LP_MAKE) check-views || failed="$$failed lp-check-views"; \
	$(LP_MAKE) check-views-selftest || failed="$$failed lp-check-views-selftest"; \
	$(LP_MAKE) integration-report POWER_ACTIVITY=build/signoff/$(LP_NAME)/activity/activity.tcl \
	  || failed="$$failed lp-integration-report"; \
	$(LP_MAKE) power-report || failed="$$failed lp-power-report"; \
	if [ -n "$$failed" ]; then echo "make lp-signoff: failed:$$failed"; exit 1; fi

endif

# ======================================================================
# Sign-off of the delivered level
# ======================================================================

# The low-power level of the derivative is delivered. Its reference comes
# first, then its layout, own checks and sign-off, its views with their
# check, the as-built figures and the power report. Every step runs, and
# the target fails at the end if any of them failed. The layouts of the
# earlier releases and their ECO scripts are not part of this build.
signoff:
	@failed=""; \
	$(MAKE) halo256-reference || failed="$$failed halo256-reference"; \
	$(MAKE) lp-signoff || failed="$$failed lp-signoff"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi

# ======================================================================
# Continuous integration
# ======================================================================

ci:
	$(MAKE) lp-sources
	$(SIGNOFF) run $(LP_CONFIG) --only lock,design,bench,coverage,mutants
	$(MAKE) lp-place
	$(MAKE) lp-check-floorplan
	$(MAKE) lp-check-floorplan-selftest
	$(MAKE) lp-early
	$(MAKE) lp-equivalence
	$(MAKE) lp-fourstate
	$(MAKE) lp-scan-shift

clean:
	rm -rf $(BUILD_DIR)
