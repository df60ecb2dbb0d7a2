# Release 2.0: release 1.5's design in a 2:1 outline at 70% starting utilization, from its own
# synthesis, with the pin edges and order of release 1.5's routed layout. One layout is signed off
# at 1.6 GHz and at 1.45 GHz.

COMPACT_FLAGS := $(SRAM_CORNERS_FLAGS) COMPACT=1
COMPACT_DIR := build/compact
.PHONY: compact compact-trial ci-compact compact-own-checks compact-signoff compact-1450-signoff
.PHONY: check-release-2.0 idle-power-2.0 compact-hold-buffers compact-drc-draws

compact:
	$(MAKE) $(COMPACT_FLAGS) gds

# Pins of release 1.5's routed layout, whose edges and order release 2.0 keeps. The list is
# committed, so that release 2.0 builds without release 1.5's layout; make signoff holds it to the
# rebuilt layout.
COMPACT_PIN_SOURCE := build/grade1600-sram-corners/layout/6_final.def
.PHONY: compact-pin-list check-compact-pins
compact-pin-list:
	python3 scripts/pin_list.py $(COMPACT_PIN_SOURCE) "release 1.5" > grade/pins-1.5.def

check-compact-pins:
	python3 scripts/pin_list.py $(COMPACT_PIN_SOURCE) "release 1.5" | diff - grade/pins-1.5.def
	@echo "check-compact-pins: OK, grade/pins-1.5.def matches release 1.5's layout"

# Placement, tree and global route with its repair, before any detailed route
compact-trial:
	$(MAKE) $(COMPACT_FLAGS) route-global

# The trial's global routes at both clocks beside release 1.5's at 1.6 GHz, with the power of each
# at a fixed input activity, and the density on the rows after placement, decaps and global routing
COMPACT_TRIAL_DIR := $(COMPACT_DIR)/trial
.PHONY: compact-trial-summary
compact-trial-summary:
	$(MAKE) --no-print-directory $(SRAM_CORNERS_FLAGS) grt-summary SUMMARY_LABEL="release 1.5" \
		SUMMARY_OUT=$(CURDIR)/$(COMPACT_TRIAL_DIR)/summary_1.5_1600.txt
	$(MAKE) --no-print-directory $(COMPACT_FLAGS) grt-summary SUMMARY_LABEL="release 2.0" \
		SUMMARY_OUT=$(CURDIR)/$(COMPACT_TRIAL_DIR)/summary_2.0_1600.txt
	$(MAKE) --no-print-directory $(COMPACT_FLAGS) grt-summary SUMMARY_LABEL="release 2.0" REPORT_CLK_PERIOD_PS=689.65 \
		SUMMARY_OUT=$(CURDIR)/$(COMPACT_TRIAL_DIR)/summary_2.0_1450.txt
	for stage in 3_place 4_decap 5_route.grt; do \
		$(MAKE) --no-print-directory $(COMPACT_FLAGS) row-density DENSITY_STAGE=$$stage || exit 1; \
	done

# Continuous integration of release 2.0: its flow through routing, the early sign-off on its
# placement, the floorplan and layout gates, the spare-cell report, the SRAM pins' box and both
# equivalence proofs
ci-compact: compact
	$(MAKE) $(COMPACT_FLAGS) check-floorplan
	$(MAKE) $(COMPACT_FLAGS) signoff-early
	$(MAKE) $(COMPACT_FLAGS) check-layout
	$(MAKE) $(COMPACT_FLAGS) spare-report
	$(MAKE) $(COMPACT_FLAGS) sram-box SRAM_SPEF=$(COMPACT_DIR)/layout/6_final.spef SRAM_LABEL=2.0-route
	$(MAKE) $(COMPACT_FLAGS) equivalence

# Project checks of release 2.0's layout, at 1.6 GHz and, where the period counts, at 1.45 GHz
compact-own-checks: compact
	$(MAKE) $(COMPACT_FLAGS) check-floorplan
	$(MAKE) $(COMPACT_FLAGS) check-layout
	$(MAKE) $(COMPACT_FLAGS) spare-report
	$(MAKE) $(COMPACT_FLAGS) stall-report REPORT_STAGE=final
	mkdir -p $(COMPACT_DIR)/layout/reports/1450
	$(MAKE) $(COMPACT_FLAGS) stall-report REPORT_STAGE=final REPORT_CLK_PERIOD_PS=689.65 \
		REPORT_DIR=$(CURDIR)/$(COMPACT_DIR)/layout/reports/1450
	$(MAKE) $(COMPACT_FLAGS) clock-report REPORT_STAGE=final
	$(MAKE) $(COMPACT_FLAGS) vt-share REPORT_STAGE=final
	$(MAKE) $(COMPACT_FLAGS) path-classes REPORT_STAGE=final
	$(MAKE) $(COMPACT_FLAGS) sram-box SRAM_LABEL=2.0 SRAM_SPEF=$(COMPACT_DIR)/signoff/full/parasitics/@CORNER@.spef
	$(MAKE) $(COMPACT_FLAGS) sram-paths SRAM_LABEL=2.0-1600 \
		SRAM_SPEF=$(COMPACT_DIR)/signoff/full/parasitics/@CORNER@.spef
	$(MAKE) $(COMPACT_FLAGS) sram-paths SRAM_LABEL=2.0-1450 REPORT_CLK_PERIOD_PS=689.65 \
		SRAM_SPEF=$(COMPACT_DIR)/signoff/full/parasitics/@CORNER@.spef
	$(MAKE) check-sram-derates
	$(MAKE) $(COMPACT_FLAGS) reset-xcheck CHECK_SOURCE=$(CURDIR)/$(COMPACT_DIR)
	$(MAKE) $(COMPACT_FLAGS) scan-shift
	$(MAKE) $(COMPACT_FLAGS) equivalence
	$(MAKE) idle-power-2.0

# Release 2.0's whole sign-off at both clocks, on the testbench of release 1.1. The 1.45 GHz run
# takes the same DEF and GDS.
compact-signoff: compact eco-tb
	signoff run signoff/$(DESIGN)_1600_compact.toml --out $(COMPACT_DIR)/signoff/full
	$(MAKE) compact-own-checks

compact-1450-signoff: compact eco-tb
	signoff run signoff/$(DESIGN)_1450_compact.toml --out $(COMPACT_DIR)/signoff/full-1450

# Further DRC draws on release 2.0's layout, chosen ahead of the draws so that, with the whole
# run's own draw, every one of the die's 378 windows is checked. The windows over the SRAMs carry
# few wires and are drawn seldom, so most of the seeds serve them. Run with make -j 3.
COMPACT_DRC_SEEDS := 16804 7170 30313 18309 15418 37285 31898 26552 25117 11966 10436 34381 33987 \
	36305 24525 33055 35449 7083 10716 7309 20900 17212 23102 14894 4200

compact-drc-draws:
	$(MAKE) $(COMPACT_FLAGS) drc-draws DRC_SEEDS="$(COMPACT_DRC_SEEDS)" DRC_WIDTH=264.6 DRC_HEIGHT=132.3 \
		DRC_COLUMNS=27 DRC_ROWS=14

# Release 2.0's rebuilt layout against its released DEF
check-release-2.0: compact
	sha256sum -c grade/release-2.0.sha256

# Idle power of release 2.0 at 1.6 GHz, held to the limit of release 1.5's grade
idle-power-2.0:
	$(MAKE) idle-power-compact IDLE_RELEASES=compact
	tclsh tests/idle_power/limit.tcl $(IDLE_POWER_DIR)/compact/report.txt $(IDLE_LIMIT_1.5_MW) 2.0

# Hold buffers of release 2.0 by kind of path, after the tree's stage, on the global routes after
# the router's repair and trim, and in the final layout, beside release 1.5's
hold_buffer_db_2.0-tree := $(COMPACT_DIR)/layout/4_decap.odb
hold_buffer_db_2.0-grt := $(COMPACT_DIR)/layout/5_route.grt.odb
hold_buffer_db_2.0 := $(COMPACT_DIR)/layout/6_final.odb
compact_hold_sets := 2.0-tree 2.0-grt 2.0
$(foreach set,$(compact_hold_sets),$(eval $(call hold_buffer_rule,$(set))))
compact-hold-buffers: $(foreach set,1.5-tree 1.5 $(compact_hold_sets),$(HOLD_TRACE_DIR)/hold_buffers_$(set).txt)
	cat $^
