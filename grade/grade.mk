# Speed grades of release 1.1, each a layout of its own in the same outline and pins

GRADES := 1600
GRADE_PIN_SOURCE := $(if $(or $(COMPACT),$(RESET_HANDSHAKE)),grade/pins-1.5.def,build/eco/layout/6_final.def)

# Inside a grade's build: the patched RTL, and the released DEF that gives the pins. A grade
# with spares takes both from the grade's build, and one with gated SRAM clocks patches its own.
ifneq ($(GRADE),)
export GRADE_PIN_DEF := $(CURDIR)/$(GRADE_PIN_SOURCE)
endif
ifneq ($(and $(GRADE),$(filter $(BUILD_DIR),$(SOURCE_DIR))),)
GRADE_RTL := $(BUILD_DIR)/rtl/.patched
GRADE_PATCHES := eco/rtl.patch $(wildcard grade/rtl_$(GRADE).patch) $(if $(POWER),eco/sram_clock_gates.patch) \
	$(if $(RESET_HANDSHAKE),eco/reset_and_shift.patch)
GRADE_RTL_INPUTS := $(GRADE_PATCHES)

grade_rtl_inputs = $(GRADE_PATCHES) $(RTL) $(wildcard rtl/models/*.sv)
$(SUMS)/synth.sum: | $(GRADE_RTL)

# Build the patched RTL alone
.PHONY: grade-rtl
grade-rtl: $(GRADE_RTL)

$(GRADE_RTL): $(SUMS)/grade_rtl.sum
	rm -rf $(BUILD_DIR)/rtl && mkdir -p $(BUILD_DIR)/rtl
	cp -r rtl/. $(BUILD_DIR)/rtl/
	for patch in $(GRADE_PATCHES); do \
		patch -d $(BUILD_DIR)/rtl -p2 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

$(GRADE_PIN_SOURCE):
	@echo "$@ is missing: build release 1.1 first (make eco-gds)"; exit 1
endif

# Release 1.1's rebuilt ECO layout against its released DEF
.PHONY: check-release-1.1
check-release-1.1: $(ECO_FINAL).odb
	sha256sum -c eco/release-1.1.sha256

# Release 1.2's rebuilt layout, the 1.6 GHz grade, against its released DEF
.PHONY: check-release-1.2
check-release-1.2: grade-1600
	sha256sum -c grade/release-1.2.sha256

# A grade's layout, after release 1.1's, whose pins it takes
.PHONY: $(addprefix grade-,$(GRADES))
$(addprefix grade-,$(GRADES)): grade-%:
	$(MAKE) eco-gds
	$(MAKE) GRADE=$* gds

# Continuous integration of the 1.6 GHz grade: its flow through routing, the early sign-off on its
# placement, the floorplan and layout gates, and the equivalence proofs
.PHONY: ci-grade grade-1600-own-checks grade-1600-signoff
ci-grade: grade-1600
	$(MAKE) check-release-1.1
	$(MAKE) GRADE=1600 check-floorplan
	$(MAKE) GRADE=1600 signoff-early
	$(MAKE) GRADE=1600 check-layout
	$(MAKE) GRADE=1600 equivalence

# Project checks of the grade's layout
grade-1600-own-checks: grade-1600
	$(MAKE) GRADE=1600 check-floorplan
	$(MAKE) GRADE=1600 check-layout
	$(MAKE) GRADE=1600 stall-report REPORT_STAGE=final
	$(MAKE) GRADE=1600 clock-report REPORT_STAGE=final
	$(MAKE) GRADE=1600 vt-share REPORT_STAGE=final
	$(MAKE) GRADE=1600 path-classes REPORT_STAGE=final
	$(MAKE) GRADE=1600 reset-xcheck CHECK_SOURCE=$(CURDIR)/build/grade1600
	$(MAKE) GRADE=1600 scan-shift
	$(MAKE) GRADE=1600 equivalence

# The grade's whole sign-off, on the testbench of release 1.1
grade-1600-signoff: grade-1600 eco-tb
	$(MAKE) grade-1600-own-checks
	signoff run signoff/$(DESIGN)_1600.toml --out build/grade1600/signoff/full

# Further DRC draws on the grade's layout. With the whole run's own draw, these seeds reach every
# window outside the SRAMs, the clock trunk's and the densest first. Run with make -j 2.
GRADE_1600_DRC_SEEDS := 40 165082 277793 644293 292116 50942 253420 591180 541720 2929088 751639 \
	364293 2170665 401057 148627 2766193 3655

.PHONY: grade-1600-drc-draws grade-1600-drc-priority
grade-1600-drc-draws:
	$(MAKE) GRADE=1600 drc-draws DRC_SEEDS="$(GRADE_1600_DRC_SEEDS)"

# Windows ranked by the clock trunk and by routed wire length
grade-1600-drc-priority:
	python3 scripts/drc_priority.py build/grade1600/layout/6_final.def

# Release 1.3: the grade with spare islands, from the grade's scan-inserted floorplan
.PHONY: grade-1600-spares ci-grade-spares grade-1600-spares-own-checks grade-1600-spares-signoff
grade-1600-spares: grade-1600
	$(MAKE) GRADE=1600 SPARES=1 gds

# Continuous integration of release 1.3: its flow through routing, the early sign-off on its
# placement, the floorplan and layout gates with the spare-cell report, and its layout's proof
ci-grade-spares: grade-1600-spares
	$(MAKE) GRADE=1600 SPARES=1 check-floorplan
	$(MAKE) GRADE=1600 SPARES=1 signoff-early
	$(MAKE) GRADE=1600 SPARES=1 check-layout
	$(MAKE) GRADE=1600 SPARES=1 spare-report
	$(MAKE) GRADE=1600 SPARES=1 equivalence-layout

# Project checks of release 1.3's layout
grade-1600-spares-own-checks: grade-1600-spares
	$(MAKE) GRADE=1600 SPARES=1 check-floorplan
	$(MAKE) GRADE=1600 SPARES=1 check-layout
	$(MAKE) GRADE=1600 SPARES=1 spare-report
	$(MAKE) GRADE=1600 SPARES=1 spare-power REPORT_STAGE=final
	$(MAKE) GRADE=1600 SPARES=1 stall-report REPORT_STAGE=final
	$(MAKE) GRADE=1600 SPARES=1 clock-report REPORT_STAGE=final
	$(MAKE) GRADE=1600 SPARES=1 vt-share REPORT_STAGE=final
	$(MAKE) GRADE=1600 SPARES=1 path-classes REPORT_STAGE=final
	$(MAKE) GRADE=1600 SPARES=1 reset-xcheck CHECK_SOURCE=$(CURDIR)/build/grade1600
	$(MAKE) GRADE=1600 SPARES=1 scan-shift
	$(MAKE) GRADE=1600 SPARES=1 equivalence

# Release 1.3's whole sign-off, on the testbench of release 1.1
grade-1600-spares-signoff: grade-1600-spares eco-tb
	$(MAKE) grade-1600-spares-own-checks
	signoff run signoff/$(DESIGN)_1600_spares.toml --out build/grade1600-spares/signoff/full

# Further DRC draws on release 1.3's layout: the grade's seeds, then six more, since the draws
# follow the layout and the grade's seeds left ten windows outside the SRAMs. Run with make -j 3.
GRADE_1600_SPARES_DRC_SEEDS := $(GRADE_1600_DRC_SEEDS) 7 11 13 17 19 23

.PHONY: grade-1600-spares-drc-draws grade-1600-spares-drc-priority
grade-1600-spares-drc-draws:
	$(MAKE) GRADE=1600 SPARES=1 drc-draws DRC_SEEDS="$(GRADE_1600_SPARES_DRC_SEEDS)"

# Windows ranked by the clock trunk and by routed wire length
grade-1600-spares-drc-priority:
	python3 scripts/drc_priority.py build/grade1600-spares/layout/6_final.def

# Release 1.3's rebuilt layout against its released DEF
.PHONY: check-release-1.3
check-release-1.3: grade-1600-spares
	sha256sum -c grade/release-1.3.sha256

# Release 1.4: the grade with spare cells and gated SRAM clocks, from its own synthesis of the
# patched RTL through release 1.3's floorplan, pins, grid and spare islands
.PHONY: grade-1600-power ci-grade-power grade-1600-power-own-checks grade-1600-power-signoff
grade-1600-power:
	$(MAKE) eco-gds
	$(MAKE) GRADE=1600 SPARES=1 POWER=1 gds

# Continuous integration of release 1.4: its flow through routing, the early sign-off on its
# placement, the floorplan and layout gates, the spare-cell report, the directed tests of the
# gates and both equivalence proofs
ci-grade-power: grade-1600-power
	$(MAKE) GRADE=1600 SPARES=1 POWER=1 check-floorplan
	$(MAKE) GRADE=1600 SPARES=1 POWER=1 signoff-early
	$(MAKE) GRADE=1600 SPARES=1 POWER=1 check-layout
	$(MAKE) GRADE=1600 SPARES=1 POWER=1 spare-report
	$(MAKE) GRADE=1600 SPARES=1 POWER=1 equivalence
	$(MAKE) sram-gates
	$(MAKE) sram-gates-broken

# Project checks of release 1.4's layout
grade-1600-power-own-checks: grade-1600-power
	$(MAKE) GRADE=1600 SPARES=1 POWER=1 check-floorplan
	$(MAKE) GRADE=1600 SPARES=1 POWER=1 check-layout
	$(MAKE) GRADE=1600 SPARES=1 POWER=1 spare-report
	$(MAKE) GRADE=1600 SPARES=1 POWER=1 stall-report REPORT_STAGE=final
	$(MAKE) GRADE=1600 SPARES=1 POWER=1 clock-report REPORT_STAGE=final
	$(MAKE) GRADE=1600 SPARES=1 POWER=1 vt-share REPORT_STAGE=final
	$(MAKE) GRADE=1600 SPARES=1 POWER=1 path-classes REPORT_STAGE=final
	$(MAKE) GRADE=1600 SPARES=1 POWER=1 reset-xcheck CHECK_SOURCE=$(CURDIR)/build/grade1600-power
	$(MAKE) GRADE=1600 SPARES=1 POWER=1 scan-shift
	$(MAKE) GRADE=1600 SPARES=1 POWER=1 equivalence
	$(MAKE) sram-gates
	$(MAKE) sram-gates-broken

# Release 1.4's whole sign-off, on the testbench of release 1.1
grade-1600-power-signoff: grade-1600-power eco-tb
	$(MAKE) grade-1600-power-own-checks
	signoff run signoff/$(DESIGN)_1600_power.toml --out build/grade1600-power/signoff/full

# Windows ranked by the SRAM clock gates and their pin buffers, the spare islands, the clock trunk
# and routed wire length
.PHONY: grade-1600-power-drc-priority
grade-1600-power-drc-priority:
	python3 scripts/drc_priority.py build/grade1600-power/layout/6_final.def \
		--first 'sram_gates=u_clock_gate|^sram_clock' --first 'spares=^spare'

# Further DRC draws on release 1.4's layout, chosen ahead of the draws so that, with the whole
# run's own draw, the windows of the SRAM clock gates come first (824 3925 4720), then those of
# the spare islands and the clock trunk, then every other window outside the SRAMs. Run with
# make -j 3.
GRADE_1600_POWER_DRC_SEEDS := 824 3925 4720 5749 2305 3851 1809 5729 2154 2672 2428 5939 4841 4468 \
	1488 257 752 1146 482 1103 1678 1730 308 3100 3970 4189 698 4892

.PHONY: grade-1600-power-drc-draws
grade-1600-power-drc-draws:
	$(MAKE) GRADE=1600 SPARES=1 POWER=1 drc-draws DRC_SEEDS="$(GRADE_1600_POWER_DRC_SEEDS)"

# Release 1.4's rebuilt layout against its released DEF
.PHONY: check-release-1.4
check-release-1.4: grade-1600-power
	sha256sum -c grade/release-1.4.sha256

# Release 1.5: release 1.4's design under the kit-scaled SRAM derates, from its own synthesis
# through release 1.4's floorplan, pins, grid and spare islands. One layout is signed off at
# 1.6 GHz and at the specification's 1.45 GHz.
SRAM_CORNERS_FLAGS := GRADE=1600 SPARES=1 POWER=1 SRAM_CORNERS=1
.PHONY: grade-1600-sram-corners ci-grade-sram-corners grade-1600-sram-corners-own-checks
.PHONY: grade-1600-sram-corners-signoff grade-1450-sram-corners-signoff
grade-1600-sram-corners:
	$(MAKE) eco-gds
	$(MAKE) $(SRAM_CORNERS_FLAGS) gds

# Continuous integration of release 1.5: its flow through routing, the early sign-off on its
# placement, the floorplan and layout gates, the spare-cell report, the SRAM pins' box, the
# directed tests of the SRAM clock gates and both equivalence proofs
ci-grade-sram-corners: grade-1600-sram-corners
	$(MAKE) $(SRAM_CORNERS_FLAGS) check-floorplan
	$(MAKE) $(SRAM_CORNERS_FLAGS) signoff-early
	$(MAKE) $(SRAM_CORNERS_FLAGS) check-layout
	$(MAKE) $(SRAM_CORNERS_FLAGS) spare-report
	$(MAKE) $(SRAM_CORNERS_FLAGS) sram-box SRAM_SPEF=build/grade1600-sram-corners/layout/6_final.spef
	$(MAKE) check-sram-derates
	$(MAKE) $(SRAM_CORNERS_FLAGS) equivalence
	$(MAKE) sram-gates
	$(MAKE) sram-gates-broken

# Project checks of release 1.5's layout, at 1.6 GHz and, where the period counts, at 1.45 GHz
grade-1600-sram-corners-own-checks: grade-1600-sram-corners
	$(MAKE) $(SRAM_CORNERS_FLAGS) check-floorplan
	$(MAKE) $(SRAM_CORNERS_FLAGS) check-layout
	$(MAKE) $(SRAM_CORNERS_FLAGS) spare-report
	$(MAKE) $(SRAM_CORNERS_FLAGS) stall-report REPORT_STAGE=final
	mkdir -p build/grade1600-sram-corners/layout/reports/1450
	$(MAKE) $(SRAM_CORNERS_FLAGS) stall-report REPORT_STAGE=final REPORT_CLK_PERIOD_PS=689.65 \
		REPORT_DIR=$(CURDIR)/build/grade1600-sram-corners/layout/reports/1450
	$(MAKE) $(SRAM_CORNERS_FLAGS) clock-report REPORT_STAGE=final
	$(MAKE) $(SRAM_CORNERS_FLAGS) vt-share REPORT_STAGE=final
	$(MAKE) $(SRAM_CORNERS_FLAGS) path-classes REPORT_STAGE=final
	$(MAKE) $(SRAM_CORNERS_FLAGS) sram-box SRAM_SPEF=build/grade1600-sram-corners/signoff/full/parasitics/@CORNER@.spef
	$(MAKE) $(SRAM_CORNERS_FLAGS) sram-paths SRAM_LABEL=1.5-1600 \
		SRAM_SPEF=build/grade1600-sram-corners/signoff/full/parasitics/@CORNER@.spef
	$(MAKE) $(SRAM_CORNERS_FLAGS) sram-paths SRAM_LABEL=1.5-1450 REPORT_CLK_PERIOD_PS=689.65 \
		SRAM_SPEF=build/grade1600-sram-corners/signoff/full/parasitics/@CORNER@.spef
	$(MAKE) check-sram-derates
	$(MAKE) $(SRAM_CORNERS_FLAGS) reset-xcheck CHECK_SOURCE=$(CURDIR)/build/grade1600-sram-corners
	$(MAKE) $(SRAM_CORNERS_FLAGS) scan-shift
	$(MAKE) $(SRAM_CORNERS_FLAGS) equivalence
	$(MAKE) sram-gates
	$(MAKE) sram-gates-broken

# Release 1.5's whole sign-off at both clocks, on the testbench of release 1.1. The 1.45 GHz run
# takes the same DEF and GDS.
grade-1600-sram-corners-signoff: grade-1600-sram-corners eco-tb
	signoff run signoff/$(DESIGN)_1600_sram_corners.toml --out build/grade1600-sram-corners/signoff/full
	$(MAKE) grade-1600-sram-corners-own-checks

grade-1450-sram-corners-signoff: grade-1600-sram-corners eco-tb
	signoff run signoff/$(DESIGN)_1450_sram_corners.toml --out build/grade1600-sram-corners/signoff/full-1450

# Release 1.5's rebuilt layout against its released DEF
.PHONY: check-release-1.5
check-release-1.5: grade-1600-sram-corners
	sha256sum -c grade/release-1.5.sha256

# Hold of the worst input-port paths of release 1.5, in a session of SS alone, of FF alone and
# of both together as the layout flow times them: on the routed layout with the sign-off's
# parasitics, and after the tree and after global routing with the flow's own estimates. The
# paths are those from param_data[54] into each entry of the parameter queue (entry 0 has the
# worst setup path), the worst setup path from latent_ready and the worst hold path from each
# port. Run with make -j 3.
HOLD_TRACE_DIR := build/grade1600-sram-corners/hold_trace
HOLD_TRACE_SPEF := build/grade1600-sram-corners/signoff/full/parasitics
HOLD_TRACE_PATHS := $(foreach entry,0 1 2 3,{param_data[54] u_param_queue.g_entry[$(entry)].data[54]?_DFF_P_/D}) \
	{param_data[54]} {latent_ready u_latent_packer.g_entry[2].u_entry_gate.u_cell/ENA} {latent_ready}
# Reference pins of the sign-off's port budgets at SS and at FF (its effective constraints)
HOLD_TRACE_REFERENCE_PINS := g_lane[7].u_lane.p2_word[138]?_DFF_P_/CLK g_lane[5].u_lane.p3_state[4]?_DFF_P_/CLK
hold_trace_runs := final_ss final_ff final_both cts_ff cts_both grt_ff grt_both
hold_trace_stage_final := 6_final
hold_trace_stage_cts := 4_cts
hold_trace_stage_grt := 5_route.grt
hold_trace_parasitics_cts := placement
hold_trace_parasitics_grt := global_routing
.PHONY: grade-1600-sram-corners-hold-trace
grade-1600-sram-corners-hold-trace: $(foreach run,$(hold_trace_runs),$(HOLD_TRACE_DIR)/trace_$(run).txt)
	grep -h -v '^#' $^

$(HOLD_TRACE_DIR)/trace_%.txt: scripts/port_hold_trace.tcl scripts/spef_read.tcl flow/open.tcl flow/settings.tcl \
		constraints/func.sdc build/grade1600-sram-corners/layout/6_final.odb $(HOLD_TRACE_SPEF)/SS.spef \
		$(HOLD_TRACE_SPEF)/FF.spef
	@mkdir -p $(@D)
	$(MAKE) --no-print-directory $(SRAM_CORNERS_FLAGS) port-hold-trace TRACE_OUT=$(CURDIR)/$@ \
		TRACE_SESSION=$(lastword $(subst _, ,$*)) TRACE_STAGE=$(hold_trace_stage_$(firstword $(subst _, ,$*))) \
		TRACE_PARASITICS=$(hold_trace_parasitics_$(firstword $(subst _, ,$*))) \
		TRACE_SPEF_DIR=$(CURDIR)/$(HOLD_TRACE_SPEF) HOLD_TRACE_PATHS='$(HOLD_TRACE_PATHS)' \
		HOLD_TRACE_REFERENCE_PINS='$(HOLD_TRACE_REFERENCE_PINS)'

# The router stage's repair of release 1.5 replayed on its input at the flow's eight threads, as
# the stage ran and with the constraints read again on the global routes' estimate
.PHONY: grade-1600-sram-corners-route-replay
grade-1600-sram-corners-route-replay: $(HOLD_TRACE_DIR)/route_replay.txt $(HOLD_TRACE_DIR)/route_replay_read.txt
	cat $^

$(HOLD_TRACE_DIR)/route_replay%txt: scripts/route_hold_replay.tcl flow/open.tcl flow/settings.tcl flow/route_settings.tcl \
		flow/grade_1600_route.tcl constraints/func.sdc build/grade1600-sram-corners/layout/4_decap.odb
	@mkdir -p $(@D)
	$(MAKE) --no-print-directory $(SRAM_CORNERS_FLAGS) route-hold-replay THREADS=8 REPLAY_OUT=$(CURDIR)/$@ \
		REPLAY_READ_SDC=$(if $(findstring _read,$@),1,0) HOLD_TRACE_PATHS='$(HOLD_TRACE_PATHS)'

# Hold buffers and repair cells of releases 1.4 and 1.5, by kind of path and by the flow's names,
# after the tree's stage (the router stage's input) and in the final layout
hold_buffer_db_1.4-tree := build/grade1600-power/layout/4_decap.odb
hold_buffer_db_1.4 := build/grade1600-power/layout/6_final.odb
hold_buffer_db_1.5-tree := build/grade1600-sram-corners/layout/4_decap.odb
hold_buffer_db_1.5 := build/grade1600-sram-corners/layout/6_final.odb
hold_buffer_sets := 1.4-tree 1.4 1.5-tree 1.5
.PHONY: hold-buffer-count
hold-buffer-count: $(foreach set,$(hold_buffer_sets),$(HOLD_TRACE_DIR)/hold_buffers_$(set).txt)
	cat $^

define hold_buffer_rule
$(HOLD_TRACE_DIR)/hold_buffers_$(1).txt: scripts/hold_buffers.tcl $(hold_buffer_db_$(1))
	@mkdir -p $$(@D)
	STAGE_IN=$(CURDIR)/$(hold_buffer_db_$(1)) COUNT_LABEL="release $(1)" COUNT_OUT=$(CURDIR)/$$@ \
		$$(PNR) $$(PNR_FLAGS) scripts/hold_buffers.tcl > $$(@:.txt=.log) 2>&1 || { tail -20 $$(@:.txt=.log); exit 1; }
endef
$(foreach set,$(hold_buffer_sets),$(eval $(call hold_buffer_rule,$(set))))

# Further DRC draws on release 1.5's layout, chosen ahead of the draws so that, with the whole run's
# own draw, the windows of the clock buffers moved off the rail ends come first (the first two
# seeds), then every other window outside the SRAMs. The last eleven seeds reach the windows that lie
# wholly over SRAMs, which carry routed wires but were left by the first 25 draws. Run with make -j 3.
GRADE_1600_SRAM_CORNERS_DRC_SEEDS := 5819 30 4566 1272 88 3878 4591 3694 309 408 1512 5018 2511 2557 1018 \
	4405 3362 482 1177 1935 77 263 702 2730 \
	2898 15973 3721 29372 6523 15491 754 11442 37635 972 45

.PHONY: grade-1600-sram-corners-drc-draws
grade-1600-sram-corners-drc-draws:
	$(MAKE) $(SRAM_CORNERS_FLAGS) drc-draws DRC_SEEDS="$(GRADE_1600_SRAM_CORNERS_DRC_SEEDS)"
