# rans_decoder build

include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

DESIGN := rans_decoder
LANES ?= 8
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

SYNTH_DIR := build/synth
LAYOUT_DIR := build/layout
SUMS := build/sums

export FLOW_DIR := $(CURDIR)/flow
export CONSTRAINTS_DIR := $(CURDIR)/constraints
export RTL_DIR := $(CURDIR)/rtl
export REPORT_DIR := $(CURDIR)/$(LAYOUT_DIR)/reports
export PLATFORM_DIR LANES THREADS

RTL := $(sort $(wildcard rtl/*.sv))
NETLIST := $(SYNTH_DIR)/$(DESIGN).v
LAYOUT_COMMON := flow/open.tcl flow/settings.tcl constraints/func.sdc

.PHONY: all synth floorplan macros pins taps grid scan place
.PHONY: check-floorplan stall-report clock-report vt-share FORCE

all: place

# Stages, each saved under build/
synth: $(NETLIST)
floorplan: $(LAYOUT_DIR)/2_1_floorplan.odb
macros: $(LAYOUT_DIR)/2_2_macros.odb
pins: $(LAYOUT_DIR)/2_3_pins.odb
taps: $(LAYOUT_DIR)/2_4_taps.odb
grid: $(LAYOUT_DIR)/2_5_grid.odb
scan: $(LAYOUT_DIR)/2_6_scan.odb
place: $(LAYOUT_DIR)/3_place.odb

# Inputs of each stage. A stage runs again only when the content of one of its inputs,
# or a setting named here, changes.
synth_inputs = $(SYNTH_SCRIPT) flow/settings.tcl constraints/func.sdc $(RTL)
synth_settings = LANES=$(LANES)
floorplan_inputs = flow/floorplan.tcl $(LAYOUT_COMMON) $(NETLIST)
macros_inputs = flow/macros.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/2_1_floorplan.odb
pins_inputs = flow/pins.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/2_2_macros.odb
taps_inputs = flow/taps.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/2_3_pins.odb
grid_inputs = flow/grid.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/2_4_taps.odb
scan_inputs = flow/scan.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/2_5_grid.odb
place_inputs = flow/place.tcl flow/stitch.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/2_6_scan.odb

# Build what a stage reads before its inputs are summed
$(SUMS)/floorplan.sum: | $(NETLIST)
$(SUMS)/macros.sum: | $(LAYOUT_DIR)/2_1_floorplan.odb
$(SUMS)/pins.sum: | $(LAYOUT_DIR)/2_2_macros.odb
$(SUMS)/taps.sum: | $(LAYOUT_DIR)/2_3_pins.odb
$(SUMS)/grid.sum: | $(LAYOUT_DIR)/2_4_taps.odb
$(SUMS)/scan.sum: | $(LAYOUT_DIR)/2_5_grid.odb
$(SUMS)/place.sum: | $(LAYOUT_DIR)/2_6_scan.odb

# Rewrite a stage's sum only when it differs, so that its time moves only with the content
$(SUMS)/%.sum: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $($*_inputs); echo '$($*_settings)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $* changed"; fi

# Synthesis
$(NETLIST): $(SUMS)/synth.sum
	@mkdir -p $(SYNTH_DIR)
	SYNTH_DIR=$(CURDIR)/$(SYNTH_DIR) $(SYNTH) $(SYNTH_SCRIPT) 2>&1 | tee $(SYNTH_DIR)/synth.log

# Run one layout stage: script, database read, database written
define layout_stage
	@mkdir -p $(LAYOUT_DIR)/logs $(REPORT_DIR)
	STAGE_IN=$(CURDIR)/$(2) STAGE_OUT=$(CURDIR)/$(3) $(PNR) $(PNR_FLAGS) $(1) \
		2>&1 | tee $(LAYOUT_DIR)/logs/$(basename $(notdir $(3))).log
endef

$(LAYOUT_DIR)/2_1_floorplan.odb: $(SUMS)/floorplan.sum
	$(call layout_stage,flow/floorplan.tcl,$(NETLIST),$@)

$(LAYOUT_DIR)/2_2_macros.odb: $(SUMS)/macros.sum
	$(call layout_stage,flow/macros.tcl,$(LAYOUT_DIR)/2_1_floorplan.odb,$@)

$(LAYOUT_DIR)/2_3_pins.odb: $(SUMS)/pins.sum
	$(call layout_stage,flow/pins.tcl,$(LAYOUT_DIR)/2_2_macros.odb,$@)

$(LAYOUT_DIR)/2_4_taps.odb: $(SUMS)/taps.sum
	$(call layout_stage,flow/taps.tcl,$(LAYOUT_DIR)/2_3_pins.odb,$@)

$(LAYOUT_DIR)/2_5_grid.odb: $(SUMS)/grid.sum
	$(call layout_stage,flow/grid.tcl,$(LAYOUT_DIR)/2_4_taps.odb,$@)

$(LAYOUT_DIR)/2_6_scan.odb: $(SUMS)/scan.sum
	$(call layout_stage,flow/scan.tcl,$(LAYOUT_DIR)/2_5_grid.odb,$@)

$(LAYOUT_DIR)/3_place.odb: $(SUMS)/place.sum
	$(call layout_stage,flow/place.tcl,$(LAYOUT_DIR)/2_6_scan.odb,$@)

# Project checks on the placed design
check-floorplan: $(LAYOUT_DIR)/3_place.odb
	STAGE_IN=$(CURDIR)/$< $(PNR) $(PNR_FLAGS) scripts/check_floorplan.tcl

stall-report: $(LAYOUT_DIR)/3_place.odb
	STAGE_IN=$(CURDIR)/$< $(PNR) $(PNR_FLAGS) scripts/stall_report.tcl

vt-share: $(LAYOUT_DIR)/3_place.odb
	STAGE_IN=$(CURDIR)/$< $(PNR) $(PNR_FLAGS) scripts/vt_share.tcl

clock-report: $(LAYOUT_DIR)/3_place.odb
	STAGE_IN=$(CURDIR)/$< $(PNR) $(PNR_FLAGS) scripts/clock_report.tcl
