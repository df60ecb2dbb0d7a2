# Release 1.6

# Release 1.5's outline, pins (grade/pins-1.5.def) and flow with release 2.1's RTL, from its own
# synthesis. One layout is signed off at 1.6 GHz and at 1.45 GHz.
HANDSHAKE_FLAGS := $(SRAM_CORNERS_FLAGS) RESET_HANDSHAKE=1
HANDSHAKE_DIR := build/grade1600-handshake
.PHONY: grade-1600-handshake grade-1600-handshake-tb grade-1600-handshake-bench check-handshake-rtl
.PHONY: ci-grade-handshake grade-1600-handshake-own-checks grade-1600-handshake-signoff
.PHONY: grade-1450-handshake-signoff check-release-1.6 idle-power-1.6 grade-1600-handshake-drc-draws
.PHONY: grade-1600-handshake-bench-1.5 grade-1600-handshake-hold-buffers

grade-1600-handshake:
	$(MAKE) $(HANDSHAKE_FLAGS) gds

grade-1600-handshake-tb:
	$(MAKE) $(HANDSHAKE_FLAGS) $(HANDSHAKE_DIR)/tb/.patched

# Release 1.6's patched RTL against release 2.1's: the same patches on the same sources must give
# the same files, so that the bench, coverage and mutants of release 2.1's RTL (make
# compact-2.1-bench, in CI) stand for release 1.6's too
check-handshake-rtl:
	$(MAKE) $(HANDSHAKE_FLAGS) grade-rtl
	$(MAKE) $(COMPACT21_FLAGS) grade-rtl
	diff -r -x .patched $(HANDSHAKE_DIR)/rtl $(COMPACT21_DIR)/rtl
	@echo "check-handshake-rtl: OK, release 1.6's RTL is release 2.1's"

# The sign-off's bench, coverage and mutants on release 1.6's own copy of the RTL
grade-1600-handshake-bench: grade-1600-handshake-tb
	$(MAKE) $(HANDSHAKE_FLAGS) grade-rtl
	signoff run signoff/$(DESIGN)_1600_handshake.toml --only lock,design,bench,coverage,mutants \
		--out $(HANDSHAKE_DIR)/signoff/bench

# Continuous integration of release 1.6: its flow through routing and its CI gates
ci-grade-handshake: grade-1600-handshake grade-1600-handshake-tb
	$(call compact_ci_gates,$(HANDSHAKE_FLAGS),$(HANDSHAKE_DIR),1.6)

# Project checks of release 1.6's layout, with the directed tests of the SRAM clock gates as for
# release 1.5
grade-1600-handshake-own-checks: grade-1600-handshake
	$(call compact_own_checks,$(HANDSHAKE_FLAGS),$(HANDSHAKE_DIR),1.6)
	$(MAKE) sram-gates
	$(MAKE) sram-gates-broken

# Release 1.6's whole sign-off at both clocks. The 1.45 GHz run takes the same DEF and GDS, and
# both hold the ports, pins and outline to release 1.5's layout.
grade-1600-handshake-signoff: grade-1600-handshake grade-1600-handshake-tb grade-1600-sram-corners
	signoff run signoff/$(DESIGN)_1600_handshake.toml --out $(HANDSHAKE_DIR)/signoff/full
	$(MAKE) grade-1600-handshake-own-checks

grade-1450-handshake-signoff: grade-1600-handshake grade-1600-handshake-tb grade-1600-sram-corners
	signoff run signoff/$(DESIGN)_1450_handshake.toml --out $(HANDSHAKE_DIR)/signoff/full-1450

# Release 1.6's rebuilt layout against its released DEF
check-release-1.6: grade-1600-handshake
	sha256sum -c grade/release-1.6.sha256

# Idle power of release 1.6 at 1.6 GHz, held to the limit of release 1.5's grade
idle-power-1.6:
	$(MAKE) idle-power-grade1600-handshake IDLE_RELEASES=grade1600-handshake
	tclsh tests/idle_power/limit.tcl $(IDLE_POWER_DIR)/grade1600-handshake/report.txt $(IDLE_LIMIT_1.5_MW) 1.6

# Release 1.6's bench on release 1.5's RTL. The runs that hold the release 2.1 tests, and
# random_start, whose joint resets check the rule of release 2.1, must fail there, and the other
# nine must pass.
HANDSHAKE_RUNS_1.5_FAIL := $(COMPACT21_RUNS_2.0_FAIL)
grade-1600-handshake-bench-1.5: grade-1600-handshake-tb
	$(MAKE) $(SRAM_CORNERS_FLAGS) grade-rtl
	$(call old_rtl_bench,$@,signoff/$(DESIGN)_1600_handshake.toml,-1.5,$(HANDSHAKE_DIR),$(HANDSHAKE_RUNS_1.5_FAIL),1.5)

# Further DRC draws on release 1.6's layout, with release 1.5's seeds. Run with make -j 3.
grade-1600-handshake-drc-draws:
	$(MAKE) $(HANDSHAKE_FLAGS) drc-draws DRC_SEEDS="$(GRADE_1600_SRAM_CORNERS_DRC_SEEDS)"

# Hold buffers of release 1.6 by kind of path, after the tree's stage and in the final layout,
# beside release 1.5's
hold_buffer_db_1.6-tree := $(HANDSHAKE_DIR)/layout/4_decap.odb
hold_buffer_db_1.6 := $(HANDSHAKE_DIR)/layout/6_final.odb
handshake_hold_sets := 1.6-tree 1.6
$(foreach set,$(handshake_hold_sets),$(eval $(call hold_buffer_rule,$(set))))
grade-1600-handshake-hold-buffers: $(foreach set,1.5-tree 1.5 $(handshake_hold_sets),$(HOLD_TRACE_DIR)/hold_buffers_$(set).txt)
	cat $^
