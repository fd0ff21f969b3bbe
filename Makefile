# ----------------------------------------------------------------------
# Makefile
# Model, bench and layout flow of orsay_hxe
# ----------------------------------------------------------------------

DESIGN         ?= orsay_hxe
NUM_THREADS    ?= 8
BUILD_DIR      ?= build/$(DESIGN)
STAMP_DIR      := $(BUILD_DIR)/stamps

include tools/tools.mk

# Sources in the order of the design description that sign-off reads
ifndef RTL_FILES
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
endif
SDC_FILE       ?= constraints/$(DESIGN)_func.sdc
SDC_DIR        ?= /opt/signoff
SIGNOFF        ?= signoff
SIGNOFF_CONFIG ?= signoff/$(DESIGN).toml

export DESIGN NUM_THREADS RTL_FILES SDC_FILE SDC_DIR
export RESULTS_DIR = $(BUILD_DIR)

.PHONY: all model cases bench synth floorplan place early equivalence check-floorplan ci clean FORCE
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

FLOW_SETTINGS     = tools/tools.mk flow/load.tcl flow/check_stage.tcl \
                    flow/settings/platform.tcl flow/settings/floorplan.tcl
FLOORPLAN_SCRIPTS = flow/2_floorplan.tcl flow/2_macros.tcl flow/2_tapcell.tcl flow/2_pins.tcl \
                    flow/2_pdn.tcl flow/2_scan_swap.tcl flow/settings/pdn.tcl
PLACE_SCRIPTS     = flow/3_place.tcl flow/3_scan_stitch.tcl flow/2_pins.tcl \
                    flow/settings/place.tcl flow/settings/scan.tcl

$(eval $(call content_stamp,synth,$(RTL_FILES) $(SDC_FILE) tools/synth.tcl tools/tools.mk flow/settings/platform.tcl,))
$(eval $(call content_stamp,floorplan,$(FLOORPLAN_SCRIPTS) $(FLOW_SETTINGS) $(SDC_FILE),$(BUILD_DIR)/1_synth.v))
$(eval $(call content_stamp,place,$(PLACE_SCRIPTS) $(FLOW_SETTINGS) $(SDC_FILE),$(BUILD_DIR)/2_floorplan.odb))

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

check-floorplan: $(BUILD_DIR)/3_place.odb
	$(PNR_RUN) flow/check_floorplan.tcl 2>&1 | tee $(BUILD_DIR)/check_floorplan.log | grep "^Floorplan check"
	@grep -q "^Floorplan check: pass" $(BUILD_DIR)/check_floorplan.log

early: $(BUILD_DIR)/3_place.def
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/3_place.def

equivalence: $(BUILD_DIR)/3_place.v
	$(EQUIV_RUN) $(BUILD_DIR)/3_place.v

# ======================================================================
# Model and bench
# ======================================================================

model:
	$(MAKE) -C model/murphi run

cases:
	python3 model/gen_cases.py --out tests/cases

bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only bench

# ======================================================================
# Continuous integration
# ======================================================================

ci:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench
	$(MAKE) place
	$(MAKE) check-floorplan
	$(MAKE) early
	$(MAKE) equivalence

clean:
	rm -rf $(BUILD_DIR)
