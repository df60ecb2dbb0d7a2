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

# CI gates of a compact release (flags, build folder, label): the floorplan and layout gates, the
# early sign-off on its placement, the spare-cell report, the SRAM pins' box and both equivalence
# proofs
define compact_ci_gates
	+$(MAKE) $(1) check-floorplan
	+$(MAKE) $(1) signoff-early
	+$(MAKE) $(1) check-layout
	+$(MAKE) $(1) spare-report
	+$(MAKE) $(1) sram-box SRAM_SPEF=$(2)/layout/6_final.spef SRAM_LABEL=$(3)-route
	+$(MAKE) $(1) equivalence
endef

# Project checks of a compact release's layout (flags, build folder, label), at 1.6 GHz and,
# where the period counts, at 1.45 GHz, on the parasitics of its whole sign-off at 1.6 GHz
define compact_own_checks
	+$(MAKE) $(1) check-floorplan
	+$(MAKE) $(1) check-layout
	+$(MAKE) $(1) spare-report
	+$(MAKE) $(1) stall-report REPORT_STAGE=final
	+mkdir -p $(2)/layout/reports/1450
	+$(MAKE) $(1) stall-report REPORT_STAGE=final REPORT_CLK_PERIOD_PS=689.65 \
		REPORT_DIR=$(CURDIR)/$(2)/layout/reports/1450
	+$(MAKE) $(1) clock-report REPORT_STAGE=final
	+$(MAKE) $(1) vt-share REPORT_STAGE=final
	+$(MAKE) $(1) path-classes REPORT_STAGE=final
	+$(MAKE) $(1) sram-box SRAM_LABEL=$(3) SRAM_SPEF=$(2)/signoff/full/parasitics/@CORNER@.spef
	+$(MAKE) $(1) sram-paths SRAM_LABEL=$(3)-1600 \
		SRAM_SPEF=$(2)/signoff/full/parasitics/@CORNER@.spef
	+$(MAKE) $(1) sram-paths SRAM_LABEL=$(3)-1450 REPORT_CLK_PERIOD_PS=689.65 \
		SRAM_SPEF=$(2)/signoff/full/parasitics/@CORNER@.spef
	+$(MAKE) check-sram-derates
	+$(MAKE) $(1) reset-xcheck CHECK_SOURCE=$(CURDIR)/$(2)
	+$(MAKE) $(1) scan-shift
	+$(MAKE) $(1) equivalence
	+$(MAKE) idle-power-$(3)
endef

# Continuous integration of release 2.0: its flow through routing and its CI gates
ci-compact: compact
	$(call compact_ci_gates,$(COMPACT_FLAGS),$(COMPACT_DIR),2.0)

# Project checks of release 2.0's layout
compact-own-checks: compact
	$(call compact_own_checks,$(COMPACT_FLAGS),$(COMPACT_DIR),2.0)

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

# Release 2.1: release 2.0's design with the release 2.1 patch (requests kept through a core
# reset, checks stopped in scan shift), from its own synthesis in release 2.0's outline and flow.
# Its bench is release 1.1's testbench with the release 2.1 tests.
COMPACT21_FLAGS := $(COMPACT_FLAGS) RESET_HANDSHAKE=1
COMPACT21_DIR := build/compact-2.1
.PHONY: compact-2.1 compact-2.1-tb compact-2.1-bench ci-compact-2.1 compact-2.1-own-checks
.PHONY: compact-2.1-signoff compact-2.1-1450-signoff check-release-2.1 idle-power-2.1 compact-2.1-drc-draws

compact-2.1:
	$(MAKE) $(COMPACT21_FLAGS) gds

compact-2.1-tb:
	$(MAKE) $(COMPACT21_FLAGS) $(COMPACT21_DIR)/tb/.patched

ifneq ($(RESET_HANDSHAKE),)
bench_tb_inputs = eco/tb.patch eco/tb_reset_and_shift.patch $(wildcard tb/*.sv)

$(BUILD_DIR)/tb/.patched: $(SUMS)/bench_tb.sum
	rm -rf $(BUILD_DIR)/tb && mkdir -p $(BUILD_DIR)/tb
	cp -r tb/. $(BUILD_DIR)/tb/
	for patch in eco/tb.patch eco/tb_reset_and_shift.patch; do \
		patch -d $(BUILD_DIR)/tb -p2 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@
endif

# The sign-off's bench, coverage and mutants on release 2.1's RTL
compact-2.1-bench: compact-2.1-tb
	$(MAKE) $(COMPACT21_FLAGS) grade-rtl
	signoff run signoff/$(DESIGN)_1600_compact21.toml --only lock,design,bench,coverage,mutants \
		--out $(COMPACT21_DIR)/signoff/bench

# Continuous integration of release 2.1: its flow through routing and its CI gates
ci-compact-2.1: compact-2.1 compact-2.1-tb
	$(call compact_ci_gates,$(COMPACT21_FLAGS),$(COMPACT21_DIR),2.1)

# Project checks of release 2.1's layout
compact-2.1-own-checks: compact-2.1
	$(call compact_own_checks,$(COMPACT21_FLAGS),$(COMPACT21_DIR),2.1)

# Release 2.1's whole sign-off at both clocks. The 1.45 GHz run takes the same DEF and GDS, and
# both hold the ports, pins and outline to release 2.0's layout.
compact-2.1-signoff: compact-2.1 compact-2.1-tb compact
	signoff run signoff/$(DESIGN)_1600_compact21.toml --out $(COMPACT21_DIR)/signoff/full
	$(MAKE) compact-2.1-own-checks

compact-2.1-1450-signoff: compact-2.1 compact-2.1-tb compact
	signoff run signoff/$(DESIGN)_1450_compact21.toml --out $(COMPACT21_DIR)/signoff/full-1450

# Release 2.1's rebuilt layout against its released DEF
check-release-2.1: compact-2.1
	sha256sum -c grade/release-2.1.sha256

# Idle power of release 2.1 at 1.6 GHz, held to the limit of release 1.5's grade
idle-power-2.1:
	$(MAKE) idle-power-compact-2.1 IDLE_RELEASES=compact-2.1
	tclsh tests/idle_power/limit.tcl $(IDLE_POWER_DIR)/compact-2.1/report.txt $(IDLE_LIMIT_1.5_MW) 2.1

# The bench of a release on the RTL of the release it replaces, once that RTL is built (target,
# configuration, rtl variable, build folder, runs that must fail, older release). Exactly the runs
# named must fail there.
define old_rtl_bench
	-signoff run $(2) --only design,bench -D rtl=$(3) --out $(4)/signoff/bench$(3) | tee $(4)/bench$(3).log
	grep -q '^FAIL  bench' $(4)/bench$(3).log
	@failed=$$(sed -n 's#^ *fail run/\([^:]*\):.*#\1#p' $(4)/bench$(3).log | sort | tr '\n' ' '); \
	expected=$$(echo $(5) | tr ' ' '\n' | sort | tr '\n' ' '); \
	echo "$(1): failed on release $(6)'s RTL: $$failed"; \
	if [ "$$failed" != "$$expected" ]; then echo "$(1): FAIL, expected $$expected"; exit 1; fi; \
	echo "$(1): OK, exactly the expected runs fail on release $(6)'s RTL"
endef

# Release 2.1's bench on release 2.0's RTL. The runs that hold the new tests, and random_start,
# whose joint resets now check the new rule, must fail there, and the other nine must pass.
COMPACT21_RUNS_2.0_FAIL := test=resets+reset_answers test=ring_reset+shift_resume \
	test=random_start,seed=1,verilator+rand+reset+2,verilator+seed+1
.PHONY: compact-2.1-bench-2.0
compact-2.1-bench-2.0: compact-2.1-tb
	$(MAKE) $(COMPACT_FLAGS) grade-rtl
	$(call old_rtl_bench,$@,signoff/$(DESIGN)_1600_compact21.toml,-2.0,$(COMPACT21_DIR),$(COMPACT21_RUNS_2.0_FAIL),2.0)
