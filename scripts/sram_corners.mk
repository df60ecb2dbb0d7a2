# SRAM timing at the slow and fast corners, scaled from the kit's own cells (block plan, Timing
# plan, Corners and derates)

SRAM_DIR := build/sram_corners
SRAM_LIBS := $(PLATFORM_DIR)/lib/NLDM

# Slews and loads at the SRAM pins of a routed layout, one corner a session, with the parasitics
# of a sign-off run (SRAM_SPEF, with @CORNER@ or @corner@ for the corner's name). It reads the
# layout as it stands and never rebuilds it.
SRAM_SPEF ?= $(SIGNOFF_OUT)/full/parasitics/@CORNER@.spef
SRAM_LABEL ?= final
sram_env = spef=$$(echo '$(SRAM_SPEF)' | sed "s/@CORNER@/$$(echo $$corner | tr a-z A-Z)/; s/@corner@/$$corner/"); \
	STAGE_IN=$(CURDIR)/$(LAYOUT_DIR)/6_final.odb REPORT_STAGE=final REPORT_CORNER=$$corner \
	SPEF=$(CURDIR)/$$spef REPORT_DIR=$(CURDIR)/$(SRAM_DIR)/$(SRAM_LABEL) SRAM_PATHS_LABEL=$(SRAM_LABEL)

.PHONY: sram-pin-conditions sram-paths sram-scaling check-sram-derates sram-retime sram-box
sram-pin-conditions:
	@test -f $(LAYOUT_DIR)/6_final.odb || { echo "sram-pin-conditions: FAIL, no $(LAYOUT_DIR)/6_final.odb"; exit 1; }
	@mkdir -p $(SRAM_DIR)/$(SRAM_LABEL)
	for corner in ss tt ff; do \
		$(sram_env) $(PNR) $(PNR_FLAGS) scripts/sram_pin_conditions.tcl || exit 1; \
	done

# Worst setup and hold slack of each class of path through the SRAM pins, at SS and FF, under
# the derates that SRAM_DERATES selects in the constraints (kit, or the 10% of releases 1.0-1.4)
sram-paths:
	@test -f $(LAYOUT_DIR)/6_final.odb || { echo "sram-paths: FAIL, no $(LAYOUT_DIR)/6_final.odb"; exit 1; }
	@mkdir -p $(SRAM_DIR)/$(SRAM_LABEL)
	for corner in ss ff; do \
		$(sram_env) $(PNR) $(PNR_FLAGS) scripts/sram_paths.tcl || exit 1; \
	done

# The derates, derived afresh from the kit's Liberty, against the table in both constraint files
sram-scaling:
	@mkdir -p $(SRAM_DIR)
	python3 scripts/sram_scaling.py --lib-dir $(SRAM_LIBS) --out $(SRAM_DIR)/sram_derates.tsv \
		--report $(SRAM_DIR)/sram_scaling.txt

check-sram-derates: sram-scaling
	python3 scripts/sram_derates_check.py $(SRAM_DIR)/sram_derates.tsv constraints/func.sdc constraints/shift.sdc

# The SRAM pins of a routed layout held to the box of slews and loads that the derivation covers
sram-box: sram-pin-conditions
	python3 scripts/sram_scaling.py --lib-dir $(SRAM_LIBS) --conditions $(SRAM_DIR)/$(SRAM_LABEL)

# Releases 1.0 to 1.4 timed through their SRAM pins under both sets of derates, each from its
# released layout and the parasitics that the sign-off extracted from it (for 1.1 to 1.4 the
# hand-off's copies, whose DEF the hand-off checks; for 1.0 a sign-off extraction of its own).
# The layouts must already be built; nothing is rebuilt here.
SRAM_RC_1.0 := $(SRAM_DIR)/rc-1.0
sram_release_1.0 := LAYOUT_DIR=build/layout SRAM_SPEF=$(SRAM_RC_1.0)/parasitics/@CORNER@.spef
sram_release_1.1 := LAYOUT_DIR=build/eco/layout SRAM_SPEF=build/handoff/rans_decoder_@corner@.spef
sram_release_1.2 := GRADE=1600 SRAM_SPEF=build/handoff-1600/rans_decoder_@corner@.spef
sram_release_1.3 := GRADE=1600 SPARES=1 SRAM_SPEF=build/handoff-1600-spares/rans_decoder_@corner@.spef
sram_release_1.4 := GRADE=1600 SPARES=1 POWER=1 SRAM_SPEF=build/handoff-1600-power/rans_decoder_@corner@.spef

$(SRAM_RC_1.0)/parasitics/SS.spef:
	@test -f build/layout/6_final.def || { echo "sram-retime: FAIL, release 1.0 is not built"; exit 1; }
	signoff run signoff/$(DESIGN).toml --only parasitics -j $(THREADS) --out $(SRAM_RC_1.0)

SRAM_RELEASES := 1.0 1.1 1.2 1.3 1.4
sram-retime: $(SRAM_RC_1.0)/parasitics/SS.spef
	$(foreach release,$(SRAM_RELEASES),$(foreach derates,present kit,\
		SRAM_DERATES=$(derates) $(MAKE) --no-print-directory $(sram_release_$(release)) sram-paths \
			SRAM_LABEL=$(release)-$(derates) &&)) true
	python3 scripts/sram_retime_table.py $(SRAM_DIR) $(SRAM_RELEASES) > $(SRAM_DIR)/retime.txt
	cat $(SRAM_DIR)/retime.txt
