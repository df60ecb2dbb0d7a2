# rans_decoder build

include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

DESIGN := rans_decoder
LANES ?= 8
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# Speed grade. GRADE=1600 builds the 1.6 GHz grade under build/grade1600, from release 1.1's
# RTL, with its own settings. The functional constraints are one file for every grade.
FUNC_SDC := constraints/func.sdc
GRADE ?=
ifeq ($(GRADE),)
BUILD_DIR := build
GRADE_FILES :=
GRADE_LATE_FILES :=
else
BUILD_DIR := build/grade$(GRADE)
GRADE_FILES := flow/grade_$(GRADE).tcl
GRADE_LATE_FILES := flow/grade_$(GRADE)_route.tcl
export FLOW_GRADE := $(GRADE)
endif

# Spare cells. SPARES=1 with a grade builds it with spare islands (release 1.3 for GRADE=1600)
# under build/gradeNNNN-spares. Synthesis and the scan-inserted floorplan are the grade's, since
# the spares come in at placement.
SPARES ?=
SOURCE_DIR := $(BUILD_DIR)
ifneq ($(SPARES),)
ifeq ($(GRADE),)
$(error SPARES=1 needs a GRADE)
endif
BUILD_DIR := $(BUILD_DIR)-spares
SPARE_FILES := flow/spares.tcl
export FLOW_SPARES := 1
endif

# Gated SRAM clocks. POWER=1 with a grade and spares builds it with the SRAM clock gate patch
# (release 1.4 for GRADE=1600) under build/gradeNNNN-power, from its own synthesis through the
# same floorplan, spare islands and later stages.
POWER ?=
ifneq ($(POWER),)
ifeq ($(SPARES),)
$(error POWER=1 needs SPARES=1 and a GRADE)
endif
BUILD_DIR := build/grade$(GRADE)-power
SOURCE_DIR := $(BUILD_DIR)
export FLOW_POWER := 1
endif

# SRAM timing scaled from the kit. SRAM_CORNERS=1 with POWER=1 builds release 1.4's design under
# the constraints' kit-scaled SRAM derates (release 1.5 for GRADE=1600) under
# build/gradeNNNN-sram-corners, from its own synthesis, with the SRAM views scaled to each corner
# for the flow's sessions of two corners.
SRAM_CORNERS ?=
ifneq ($(SRAM_CORNERS),)
ifeq ($(POWER),)
$(error SRAM_CORNERS=1 needs POWER=1, SPARES=1 and a GRADE)
endif
BUILD_DIR := build/grade$(GRADE)-sram-corners
SOURCE_DIR := $(BUILD_DIR)
export SRAM_DERATES := kit
export FLOW_SRAM_CORNERS := 1
export SRAM_VIEWS_DIR := $(CURDIR)/$(BUILD_DIR)/sram_views
SRAM_VIEW_FILES := $(SRAM_VIEWS_DIR)/SS/fakeram7_64x256.lib
endif

# Compact outline. COMPACT=1 with SRAM_CORNERS=1 builds release 1.5's design in a 2:1 outline at
# 70% starting utilization (release 2.0) under build/compact, from its own synthesis, with the pin
# edges and order of release 1.5's routed layout
COMPACT ?=
ifneq ($(COMPACT),)
ifeq ($(SRAM_CORNERS),)
$(error COMPACT=1 needs SRAM_CORNERS=1, POWER=1, SPARES=1 and a GRADE)
endif
BUILD_DIR := build/compact
SOURCE_DIR := $(BUILD_DIR)
GRADE_FILES += flow/compact.tcl
export FLOW_COMPACT := 1
export SRAM_VIEWS_DIR := $(CURDIR)/$(BUILD_DIR)/sram_views
SRAM_VIEW_FILES := $(SRAM_VIEWS_DIR)/SS/fakeram7_64x256.lib
endif

# Requests kept through a core reset, and checks stopped in scan shift. RESET_HANDSHAKE=1 adds the
# release 2.1 patch: with SRAM_CORNERS=1 to release 1.5's design (release 1.6, under
# build/gradeNNNN-handshake, in release 1.5's outline and pins with its flow), and with COMPACT=1 as
# well to release 2.0's (release 2.1, under build/compact-2.1, in release 2.0's outline with its
# flow), each from its own synthesis.
RESET_HANDSHAKE ?=
ifneq ($(RESET_HANDSHAKE),)
ifeq ($(SRAM_CORNERS),)
$(error RESET_HANDSHAKE=1 needs SRAM_CORNERS=1 and the flags that SRAM_CORNERS=1 needs)
endif
BUILD_DIR := $(if $(COMPACT),build/compact-2.1,build/grade$(GRADE)-handshake)
# Release 1.6 synthesizes with latent_ready's budget counted as the layout counts it, and splits
# the clock gate enables that latent_ready reaches after placement
ifeq ($(COMPACT),)
SYNTH_SDC_FILES := constraints/synth_latent_ready.sdc
CTS_SOURCE_STAGE := 3_split
endif
SOURCE_DIR := $(BUILD_DIR)
export SRAM_VIEWS_DIR := $(CURDIR)/$(BUILD_DIR)/sram_views
SRAM_VIEW_FILES := $(SRAM_VIEWS_DIR)/SS/fakeram7_64x256.lib
endif

SYNTH_DIR := $(SOURCE_DIR)/synth
LAYOUT_DIR := $(BUILD_DIR)/layout
SUMS := $(BUILD_DIR)/sums

export FLOW_DIR := $(CURDIR)/flow
export CONSTRAINTS_DIR := $(CURDIR)/constraints
export RTL_DIR := $(CURDIR)/$(if $(GRADE),$(SOURCE_DIR)/rtl,rtl)
export REPORT_DIR := $(CURDIR)/$(LAYOUT_DIR)/reports
export PLATFORM_DIR LANES THREADS

RTL := $(sort $(wildcard rtl/*.sv))
NETLIST := $(SYNTH_DIR)/$(DESIGN).v
LAYOUT_COMMON := flow/open.tcl flow/settings.tcl $(FUNC_SDC) $(GRADE_FILES) $(SRAM_VIEW_FILES)
LATE_COMMON := $(LAYOUT_COMMON) flow/route_settings.tcl $(GRADE_LATE_FILES)
VIEWS_DIR := $(LAYOUT_DIR)/views

.PHONY: all synth floorplan macros pins taps grid scan place cts decap route eco fill final gds views
.PHONY: check-floorplan stall-report clock-report vt-share path-classes table-write-report decap-leakage image FORCE

all: gds views

# Stages, each saved under build/
synth: $(NETLIST)
floorplan: $(LAYOUT_DIR)/2_1_floorplan.odb
macros: $(LAYOUT_DIR)/2_2_macros.odb
pins: $(LAYOUT_DIR)/2_3_pins.odb
taps: $(LAYOUT_DIR)/2_4_taps.odb
grid: $(LAYOUT_DIR)/2_5_grid.odb
scan: $(LAYOUT_DIR)/2_6_scan.odb
place: $(LAYOUT_DIR)/3_place.odb
cts: $(LAYOUT_DIR)/4_cts.odb
decap: $(LAYOUT_DIR)/4_decap.odb
route: $(LAYOUT_DIR)/5_route.odb
eco: $(LAYOUT_DIR)/5_eco.odb
fill: $(LAYOUT_DIR)/5_fill.odb
final: $(LAYOUT_DIR)/6_final.odb
gds: $(LAYOUT_DIR)/6_final.gds
views: $(VIEWS_DIR)/$(DESIGN).lef

# Inputs of each stage. A stage runs again only when the content of one of its inputs,
# or a setting named here, changes.
synth_inputs = $(SYNTH_SCRIPT) flow/settings.tcl $(FUNC_SDC) $(SYNTH_SDC_FILES) $(RTL) $(GRADE_FILES) $(GRADE_RTL_INPUTS)
synth_settings = LANES=$(LANES)
floorplan_inputs = flow/floorplan.tcl $(LAYOUT_COMMON) $(NETLIST)
macros_inputs = flow/macros.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/2_1_floorplan.odb
pins_inputs = flow/pins.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/2_2_macros.odb $(GRADE_PIN_DEF)
taps_inputs = flow/taps.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/2_3_pins.odb
grid_inputs = flow/grid.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/2_4_taps.odb
scan_inputs = flow/scan.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/2_5_grid.odb
place_inputs = flow/place.tcl flow/stitch.tcl $(SPARE_FILES) $(LAYOUT_COMMON) $(LAYOUT_DIR)/2_6_scan.odb
split_inputs = flow/split.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/3_place.odb
CTS_SOURCE := $(LAYOUT_DIR)/$(or $(CTS_SOURCE_STAGE),3_place).odb
cts_inputs = flow/cts.tcl $(LATE_COMMON) $(CTS_SOURCE)
decap_inputs = flow/decap.tcl $(LATE_COMMON) $(LAYOUT_DIR)/4_cts.odb
route_inputs = flow/route.tcl $(if $(COMPACT),flow/hold_trim.tcl) $(LATE_COMMON) $(LAYOUT_DIR)/4_decap.odb
eco_inputs = flow/eco.tcl $(LATE_COMMON) $(LAYOUT_DIR)/5_route.odb
head_inputs = flow/head_enable_eco.tcl $(LATE_COMMON) $(LAYOUT_DIR)/5_eco.odb
FILL_SOURCE := $(LAYOUT_DIR)/$(if $(and $(COMPACT),$(RESET_HANDSHAKE)),5_head,5_eco).odb
fill_inputs = flow/fill.tcl $(LATE_COMMON) $(FILL_SOURCE)
final_inputs = flow/final.tcl $(LATE_COMMON) constraints/shift.sdc $(LAYOUT_DIR)/5_fill.odb

# Build what a stage reads before its inputs are summed
$(SUMS)/floorplan.sum: | $(NETLIST)
$(SUMS)/macros.sum: | $(LAYOUT_DIR)/2_1_floorplan.odb
$(SUMS)/pins.sum: | $(LAYOUT_DIR)/2_2_macros.odb
$(SUMS)/taps.sum: | $(LAYOUT_DIR)/2_3_pins.odb
$(SUMS)/grid.sum: | $(LAYOUT_DIR)/2_4_taps.odb
$(SUMS)/scan.sum: | $(LAYOUT_DIR)/2_5_grid.odb
$(SUMS)/place.sum: | $(LAYOUT_DIR)/2_6_scan.odb
$(SUMS)/split.sum: | $(LAYOUT_DIR)/3_place.odb
$(SUMS)/cts.sum: | $(CTS_SOURCE)
$(SUMS)/decap.sum: | $(LAYOUT_DIR)/4_cts.odb
$(SUMS)/route.sum: | $(LAYOUT_DIR)/4_decap.odb
$(SUMS)/eco.sum: | $(LAYOUT_DIR)/5_route.odb
$(SUMS)/head.sum: | $(LAYOUT_DIR)/5_eco.odb
$(SUMS)/fill.sum: | $(FILL_SOURCE)
$(SUMS)/final.sum: | $(LAYOUT_DIR)/5_fill.odb

# Rewrite a stage's sum only when it differs, so that its time moves only with the content. The
# new sum has a name of its own in each shell, since two makes can share a build folder.
$(SUMS)/%.sum: FORCE | $(SRAM_VIEW_FILES)
	@mkdir -p $(@D)
	@new=$@.new.$$$$; { sha256sum $($*_inputs); echo '$($*_settings)'; } > $$new; \
		if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "inputs of $* changed"; fi

# SRAM views scaled to each corner, from the constraints' table of kit-scaled derates
$(SRAM_VIEW_FILES): $(FUNC_SDC) scripts/sram_views.py
	python3 scripts/sram_views.py --sdc $(FUNC_SDC) --out $(SRAM_VIEWS_DIR) \
		$(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Run one layout stage: script, database read, database written
define layout_stage
	@mkdir -p $(LAYOUT_DIR)/logs $(REPORT_DIR)
	STAGE_IN=$(CURDIR)/$(2) STAGE_OUT=$(CURDIR)/$(3) $(PNR) $(PNR_FLAGS) $(1) \
		2>&1 | tee $(LAYOUT_DIR)/logs/$(basename $(notdir $(3))).log
endef

ifeq ($(SOURCE_DIR),$(BUILD_DIR))
# Synthesis
$(NETLIST): $(SUMS)/synth.sum
	@mkdir -p $(SYNTH_DIR)
	SYNTH_DIR=$(CURDIR)/$(SYNTH_DIR) SYNTH_SDC="$(addprefix $(CURDIR)/,$(SYNTH_SDC_FILES))" \
		$(SYNTH) $(SYNTH_SCRIPT) 2>&1 | tee $(SYNTH_DIR)/synth.log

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

else
# The grade's synthesis and scan-inserted floorplan, copied when their content changes
$(NETLIST) $(SOURCE_DIR)/layout/2_6_scan.odb &: FORCE
	$(MAKE) --no-print-directory GRADE=$(GRADE) SPARES= scan

$(LAYOUT_DIR)/2_6_scan.odb: $(SOURCE_DIR)/layout/2_6_scan.odb
	@mkdir -p $(@D)
	cmp -s $< $@ || cp $< $@
endif

$(LAYOUT_DIR)/3_place.odb: $(SUMS)/place.sum
	$(call layout_stage,flow/place.tcl,$(LAYOUT_DIR)/2_6_scan.odb,$@)

# Release 1.6's split of the clock gate enables that latent_ready reaches late
$(LAYOUT_DIR)/3_split.odb: $(SUMS)/split.sum
	$(call layout_stage,flow/split.tcl,$(LAYOUT_DIR)/3_place.odb,$@)

$(LAYOUT_DIR)/4_cts.odb: $(SUMS)/cts.sum
	$(call layout_stage,flow/cts.tcl,$(CTS_SOURCE),$@)
	-$(MAKE) --no-print-directory stall-report clock-report REPORT_STAGE=cts

$(LAYOUT_DIR)/4_decap.odb: $(SUMS)/decap.sum
	$(call layout_stage,flow/decap.tcl,$(LAYOUT_DIR)/4_cts.odb,$@)

$(LAYOUT_DIR)/5_route.odb: $(SUMS)/route.sum
	$(call layout_stage,flow/route.tcl,$(LAYOUT_DIR)/4_decap.odb,$@)
	-$(MAKE) --no-print-directory stall-report clock-report REPORT_STAGE=route

$(LAYOUT_DIR)/5_eco.odb: $(SUMS)/eco.sum
	$(call layout_stage,flow/eco.tcl,$(LAYOUT_DIR)/5_route.odb,$@)

# Release 2.1's ECO of the head gate's enable, on the routed layout after the timing ECO
$(LAYOUT_DIR)/5_head.odb: $(SUMS)/head.sum
	$(call layout_stage,flow/head_enable_eco.tcl,$(LAYOUT_DIR)/5_eco.odb,$@)

$(LAYOUT_DIR)/5_fill.odb: $(SUMS)/fill.sum
	$(call layout_stage,flow/fill.tcl,$(FILL_SOURCE),$@)

$(LAYOUT_DIR)/6_final.odb: $(SUMS)/final.sum
	$(call layout_stage,flow/final.tcl,$(LAYOUT_DIR)/5_fill.odb,$@)

# Stream the final layout with the kit's cell layouts. The SRAMs have no layout of their own
# and stay empty cells, as the kit ships them. The technology file is made afresh beside the
# DEF, since its LEF paths count from the DEF's folder.
CELL_GDS := $(foreach tag,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach tag,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef

$(LAYOUT_DIR)/6_final.gds: $(LAYOUT_DIR)/6_final.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--output $(LAYOUT_DIR)/klayout.lyt --lef-files $(GDS_LEFS) --reference-dir $(LAYOUT_DIR)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(LAYOUT_DIR)/6_final.def \
		-rd in_files="$(CELL_GDS)" -rd seal_file="" -rd layer_map="" \
		-rd tech_file=$(LAYOUT_DIR)/klayout.lyt -rd out_file=$@ \
		-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(LAYOUT_DIR)/logs/6_gds.log

# Hand-off views: abstract, Liberty for each corner in a session of its own, netlist, SPEF and SDC
$(VIEWS_DIR)/$(DESIGN).lef: $(LAYOUT_DIR)/6_final.odb
	@mkdir -p $(VIEWS_DIR)
	for corner in ss tt ff; do \
		VIEW_CORNER=$$corner REPORT_CORNER=$$corner VIEWS_DIR=$(CURDIR)/$(VIEWS_DIR) \
		SPEF=$(CURDIR)/$(LAYOUT_DIR)/6_final.spef STAGE_IN=$(CURDIR)/$< \
		$(PNR) $(PNR_FLAGS) scripts/views.tcl 2>&1 | tee $(LAYOUT_DIR)/logs/views_$$corner.log || exit 1; \
	done

# Project checks, on the placed design unless REPORT_STAGE names a later one
REPORT_STAGE ?= place
report_db = $(firstword $(wildcard $(LAYOUT_DIR)/*_$(REPORT_STAGE).odb))
report_spef = $(wildcard $(LAYOUT_DIR)/*_$(REPORT_STAGE).spef)
report_env = STAGE_IN=$(CURDIR)/$(report_db) REPORT_STAGE=$(REPORT_STAGE) \
	$(if $(report_spef),SPEF=$(CURDIR)/$(report_spef))

check-floorplan: $(CTS_SOURCE)
	STAGE_IN=$(CURDIR)/$< $(PNR) $(PNR_FLAGS) scripts/check_floorplan.tcl

stall-report:
	$(report_env) $(PNR) $(PNR_FLAGS) scripts/stall_report.tcl

vt-share:
	$(report_env) $(PNR) $(PNR_FLAGS) scripts/vt_share.tcl

path-classes:
	$(report_env) $(PNR) $(PNR_FLAGS) scripts/path_classes.tcl

# Hold of input-port paths in one session (TRACE_SESSION: ss, ff or both) on a layout stage
# (TRACE_STAGE), with the parasitics of TRACE_SPEF_DIR or the estimate that TRACE_PARASITICS names
TRACE_STAGE ?= 6_final
port-hold-trace:
	@test -f $(LAYOUT_DIR)/$(TRACE_STAGE).odb || { echo "port-hold-trace: FAIL, no $(LAYOUT_DIR)/$(TRACE_STAGE).odb"; exit 1; }
	STAGE_IN=$(CURDIR)/$(LAYOUT_DIR)/$(TRACE_STAGE).odb TRACE_OUT=$(TRACE_OUT) TRACE_PATHS='$(HOLD_TRACE_PATHS)' \
		TRACE_REFERENCE_PINS='$(HOLD_TRACE_REFERENCE_PINS)' \
		SPEF_FILES="ss $(TRACE_SPEF_DIR)/SS.spef ff $(TRACE_SPEF_DIR)/FF.spef" \
		$(if $(TRACE_PARASITICS),TRACE_PARASITICS=$(TRACE_PARASITICS)) \
		$(if $(filter both,$(TRACE_SESSION)),,REPORT_CORNER=$(TRACE_SESSION)) \
		$(PNR) $(PNR_FLAGS) scripts/port_hold_trace.tcl > $(TRACE_OUT:.txt=.log) 2>&1 || \
		{ tail -20 $(TRACE_OUT:.txt=.log); exit 1; }

# Replay of the router stage's repair on its input, with the hold of the traced paths after each
# step; at the flow's thread count it repeats the stage's repair exactly
route-hold-replay:
	@test -f $(LAYOUT_DIR)/4_decap.odb || { echo "route-hold-replay: FAIL, no $(LAYOUT_DIR)/4_decap.odb"; exit 1; }
	STAGE_IN=$(CURDIR)/$(LAYOUT_DIR)/4_decap.odb REPLAY_OUT=$(REPLAY_OUT) TRACE_PATHS='$(HOLD_TRACE_PATHS)' \
		$(PNR) $(PNR_FLAGS) scripts/route_hold_replay.tcl > $(REPLAY_OUT:.txt=.log) 2>&1 || \
		{ tail -20 $(REPLAY_OUT:.txt=.log); exit 1; }

# Cell density on the rows of a layout stage (DENSITY_STAGE), in the columns between the SRAMs,
# the centre band and the hub channel
DENSITY_STAGE ?= 4_decap
.PHONY: row-density
row-density:
	@test -f $(LAYOUT_DIR)/$(DENSITY_STAGE).odb || { echo "row-density: FAIL, no $(LAYOUT_DIR)/$(DENSITY_STAGE).odb"; exit 1; }
	@mkdir -p $(REPORT_DIR)
	DENSITY_LABEL="$(LAYOUT_DIR)/$(DENSITY_STAGE)" DENSITY_OUT=$(REPORT_DIR)/row_density_$(DENSITY_STAGE).txt \
		STAGE_IN=$(CURDIR)/$(LAYOUT_DIR)/$(DENSITY_STAGE).odb $(PNR) $(PNR_FLAGS) scripts/row_density.tcl
	cat $(REPORT_DIR)/row_density_$(DENSITY_STAGE).txt

# Worst slacks and power at a fixed input activity on a stage's global routes, at the period
# that REPORT_CLK_PERIOD_PS gives (the grade's by default)
SUMMARY_LABEL ?= $(LAYOUT_DIR)
.PHONY: grt-summary
grt-summary:
	@test -f $(LAYOUT_DIR)/5_route.grt.odb || { echo "grt-summary: FAIL, no $(LAYOUT_DIR)/5_route.grt.odb"; exit 1; }
	@mkdir -p $(dir $(SUMMARY_OUT))
	STAGE_IN=$(CURDIR)/$(LAYOUT_DIR)/5_route.grt.odb SUMMARY_OUT=$(SUMMARY_OUT) SUMMARY_LABEL="$(SUMMARY_LABEL)" \
		$(PNR) $(PNR_FLAGS) scripts/grt_summary.tcl > $(SUMMARY_OUT:.txt=.log) 2>&1 || { tail -20 $(SUMMARY_OUT:.txt=.log); exit 1; }
	cat $(SUMMARY_OUT)

# Trial of the router stage through global routing and its repair, with no detailed route
route-global: $(LAYOUT_DIR)/4_decap.odb
	@mkdir -p $(LAYOUT_DIR)/logs
	GLOBAL_ROUTE_ONLY=1 STAGE_IN=$(CURDIR)/$< STAGE_OUT=$(CURDIR)/$(LAYOUT_DIR)/5_route.odb \
		$(PNR) $(PNR_FLAGS) flow/route.tcl 2>&1 | tee $(LAYOUT_DIR)/logs/5_route_global.log

table-write-report:
	$(report_env) $(PNR) $(PNR_FLAGS) scripts/table_write_report.tcl

# Leakage of the decaps, which the kit's Liberty does not list, from its transistor models
decap-leakage: $(LAYOUT_DIR)/6_final.odb
	python3 scripts/decap_leakage.py --threads 2 --run-dir build/decap_leakage \
		--def $(LAYOUT_DIR)/6_final.def --report $(REPORT_DIR)/decap_leakage.txt

# Capacitance of the decaps beside the switching power of a sign-off run of the same DEF, by
# default release 1.1's. It reads the DEF as it stands and has no prerequisite, so it never
# rebuilds the layout.
POWER_REPORT ?= $(SIGNOFF_OUT)/eco/report.json
DECAP_DEF ?= build/eco/layout/6_final.def
.PHONY: decap-capacitance
decap-capacitance:
	@mkdir -p $(REPORT_DIR)
	python3 scripts/decap_capacitance.py --threads 2 --run-dir build/decap_capacitance \
		--def $(DECAP_DEF) --power $(POWER_REPORT) --report $(REPORT_DIR)/decap_capacitance.txt

# Insertion delay and skew at the slow and fast corners, clock-pin slew at the typical one,
# in both modes
clock-report:
	status=0; \
	for mode in func shift; do \
		for corner in ss ff tt; do \
			$(report_env) REPORT_MODE=$$mode REPORT_CORNER=$$corner \
				$(PNR) $(PNR_FLAGS) scripts/clock_report.tcl || status=1; \
		done; \
	done; \
	exit $$status

# Layout picture of the routed block, the map of the decaps placed after the tree, and the map of
# the spare islands of a release that has them. A grade's pictures take its name.
RELEASE_SUFFIX := $(if $(RESET_HANDSHAKE),_handshake,$(if $(SRAM_CORNERS),_sram_corners,$(if $(POWER),_power,$(if $(SPARES),_spares))))
IMAGE_SUFFIX := $(if $(COMPACT),_compact$(if $(RESET_HANDSHAKE),21),$(if $(GRADE),_$(GRADE))$(RELEASE_SUFFIX))
image: $(LAYOUT_DIR)/6_final.odb
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(CURDIR)/$(LAYOUT_DIR)/6_final.def LAYOUT_PNG=$(CURDIR)/doc/layout$(IMAGE_SUFFIX).png \
		openroad -exit -no_init -no_splash scripts/layout_image.tcl
	python3 scripts/decap_map.py $(LAYOUT_DIR)/4_decap.def doc/decap$(IMAGE_SUFFIX).png \
		$(foreach tag,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
		$(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
	$(if $(SPARES),python3 scripts/spare_map.py $(LAYOUT_DIR)/6_final.def doc/spare_islands$(if $(COMPACT),_compact$(if $(RESET_HANDSHAKE),21),$(if $(RESET_HANDSHAKE),_handshake,$(if $(SRAM_CORNERS),_sram_corners,$(if $(POWER),_power)))).png \
		$(foreach tag,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
		$(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef)

# Project checks that the sign-off command does not make
FINAL_NETLIST := $(LAYOUT_DIR)/6_final.v
MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
include tests/checks.mk
include scripts/handoff.mk
include tests/mutant_proofs/proofs.mk
include eco/eco.mk
include grade/grade.mk
include tests/ring_model/ring_model.mk
include tests/sram_activity/sram_activity.mk
include tests/idle_power/idle_power.mk
include tests/sram_gates/sram_gates.mk
include scripts/sram_corners.mk
include grade/compact.mk
include grade/handshake.mk

# Spare cells of a release that has them: count by kind and region, ties, loads, reach, and the
# list of spares for a metal fix
SPARE_REPORT_STAGE ?= 6_final
.PHONY: spare-report
spare-report: $(LAYOUT_DIR)/6_final.odb
	python3 scripts/spare_report.py --def $(LAYOUT_DIR)/$(SPARE_REPORT_STAGE).def \
		$(addprefix --lef ,$(foreach tag,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) $(MACRO_LEFS)) \
		--report $(REPORT_DIR)/spare_report.txt --list $(REPORT_DIR)/spare_cells.csv

# Power of the spare cells at TT, with the load of the spare flops' clock pins on the tree
.PHONY: spare-power
spare-power:
	$(report_env) REPORT_CORNER=tt $(PNR) $(PNR_FLAGS) scripts/spare_power.tcl

# Layout gate: unconstrained endpoints, macros, supplies, unrouted nets, router markers and
# slack, each allowed only where signoff/pending lists it
.PHONY: check-layout
check-layout: $(LAYOUT_DIR)/6_final.odb
	STAGE_IN=$(CURDIR)/$< SPEF=$(CURDIR)/$(LAYOUT_DIR)/6_final.spef \
		DRC_REPORT=$(REPORT_DIR)/final_drc.rpt PENDING_FILE=$(CURDIR)/signoff/pending \
		$(PNR) $(PNR_FLAGS) scripts/check_layout.tcl

# Sign-off
SIGNOFF := signoff run signoff/$(DESIGN)$(if $(GRADE),_$(GRADE))$(if $(COMPACT),_compact$(if $(RESET_HANDSHAKE),21),$(RELEASE_SUFFIX)).toml
SIGNOFF_OUT := $(BUILD_DIR)/signoff

.PHONY: ci signoff signoff-bench signoff-early own-checks
signoff-bench:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/bench

signoff-early: $(CTS_SOURCE:.odb=.def)
	$(SIGNOFF) --early $< --out $(SIGNOFF_OUT)/early

# Continuous integration: the sign-off's bench, coverage and mutants on release 1.0's RTL and on
# the delivered RTL (release 2.1's, which release 1.6's is, as check-handshake-rtl shows), then the
# flows at full size through routing and their gates for the two releases to take, release 2.1 and
# release 1.6. Releases 1.0 to 2.0, with the release 1.1 ECO, run in make signoff alone
# (ci-releases, ci-compact).
.PHONY: ci-releases
ci: signoff-bench compact-2.1-bench
	$(MAKE) check-handshake-rtl
	$(MAKE) -j 2 ci-compact-2.1 ci-grade-handshake

ci-releases:
	$(MAKE) gds
	$(MAKE) check-floorplan
	$(MAKE) signoff-early
	$(MAKE) check-layout
	$(MAKE) equivalence
	$(MAKE) ci-eco
	$(MAKE) ci-grade-sram-corners
	$(MAKE) check-compact-pins

own-checks: gds
	$(MAKE) check-floorplan
	$(MAKE) check-layout
	$(MAKE) stall-report REPORT_STAGE=final
	$(MAKE) clock-report REPORT_STAGE=final
	$(MAKE) vt-share REPORT_STAGE=final
	$(MAKE) reset-xcheck
	$(MAKE) scan-shift
	$(MAKE) equivalence

# Further draws of the sampled DRC windows, each a run of its own, and the windows that no draw
# (nor the whole run's own) checked. Run with make -j to draw side by side.
DRC_SEEDS ?= 1 2 3 4 5 6 7 8 9 10 11
DRC_CORES ?= 4
DRC_WIDTH ?= 281.34
DRC_HEIGHT ?= 140.67
DRC_COLUMNS ?= 29
DRC_ROWS ?= 15
DRC_DRAWS := $(addprefix $(SIGNOFF_OUT)/drc/seed,$(DRC_SEEDS))

.PHONY: drc-draws port-hold-trace route-hold-replay route-global
drc-draws: $(addsuffix /report.json,$(DRC_DRAWS))
	python3 scripts/drc_windows.py $(wildcard $(SIGNOFF_OUT)/full) $(DRC_DRAWS) --width $(DRC_WIDTH) --height $(DRC_HEIGHT) \
		--columns $(DRC_COLUMNS) --rows $(DRC_ROWS) \
		--def $(LAYOUT_DIR)/6_final.def $(addprefix --macro-lef ,$(MACRO_LEFS)) \
		--report $(SIGNOFF_OUT)/drc/windows.txt

$(SIGNOFF_OUT)/drc/seed%/report.json: $(LAYOUT_DIR)/6_final.gds
	@mkdir -p $(dir $(@D))
	$(SIGNOFF) --only drc --seed $* -j $(DRC_CORES) --out $(@D) > $(@D).log 2>&1 || { tail -20 $(@D).log; exit 1; }
	grep -q '^PASS  drc' $(@D).log

# Full sign-off: every stage to GDS, the views, the sign-off command and the project's checks,
# for release 1.0, then for the release 1.1 ECO on its routed layout, then for release 1.2, the
# 1.6 GHz grade, release 1.3, the grade with spare cells, release 1.4, the grade with gated SRAM
# clocks, release 1.5, its layout under the kit-scaled SRAM timing at 1.6 GHz and 1.45 GHz, and
# release 2.0, its design in the compact outline at both clocks, release 2.1, release 2.0's
# design with the reset handshake mended, and release 1.6, release 1.5's design with the reset
# handshake mended, with the idle power of releases 1.3 to 2.1 and 1.6
signoff: gds views
	$(MAKE) own-checks
	$(SIGNOFF) --out $(SIGNOFF_OUT)/full
	$(MAKE) check-release-1.0
	$(MAKE) eco-signoff
	$(MAKE) check-release-1.1
	$(MAKE) grade-1600-signoff
	$(MAKE) check-release-1.2
	$(MAKE) grade-1600-spares-signoff
	$(MAKE) check-release-1.3
	$(MAKE) grade-1600-power-signoff
	$(MAKE) check-release-1.4
	$(MAKE) grade-1600-sram-corners-signoff
	$(MAKE) grade-1450-sram-corners-signoff
	$(MAKE) check-release-1.5
	$(MAKE) check-compact-pins
	$(MAKE) compact-signoff
	$(MAKE) compact-1450-signoff
	$(MAKE) check-release-2.0
	$(MAKE) compact-2.1-bench-2.0
	$(MAKE) compact-2.1-signoff
	$(MAKE) compact-2.1-1450-signoff
	$(MAKE) check-release-2.1
	$(MAKE) grade-1600-handshake-bench-1.5
	$(MAKE) grade-1600-handshake-signoff
	$(MAKE) grade-1450-handshake-signoff
	$(MAKE) check-release-1.6
	$(MAKE) idle-power
	$(MAKE) idle-power-1.5
