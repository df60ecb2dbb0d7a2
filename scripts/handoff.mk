# Hand-off views for chip integration

.PHONY: handoff handoff-layout handoff-netlist handoff-sdc handoff-spef handoff-views handoff-stall

# Layout read, its sign-off configuration and folder written: release 1.1, the ECO layout.
# Give any of them on make's command line to work on another copy, for release 1.0
# HANDOFF_SOURCE=build/layout HANDOFF_CONFIG=signoff/rans_decoder.toml. The configuration must
# name the same layout.
HANDOFF_SOURCE ?= build/eco/layout
HANDOFF_CONFIG ?= signoff/rans_decoder_eco.toml
HANDOFF_DIR ?= build/handoff
HANDOFF_SIGNOFF_CORES ?= 4

HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift
HANDOFF_SCAN_CLOCKS := 0-18:clk 19:ring_clk
ABSTRACT_SUPPLY_LAYER := M9

handoff_db := $(HANDOFF_SOURCE)/6_final.odb
handoff_out := $(HANDOFF_DIR)/$(DESIGN)
handoff_log := $(HANDOFF_DIR)/logs
handoff_rc := $(handoff_log)/signoff-rc
handoff_spefs := $(foreach corner,$(HANDOFF_CORNERS),$(handoff_out)_$(corner).spef)
handoff_spef_list := $(foreach corner,$(HANDOFF_CORNERS),$(corner) $(abspath $(handoff_out)_$(corner).spef))
handoff_session = STAGE_IN=$(abspath $(handoff_db)) SPEF_FILES="$(handoff_spef_list)"

handoff_layout_files := $(addprefix $(handoff_out),.odb .def .gds)
handoff_netlist_files := $(handoff_out).v $(handoff_out)_scan_chains.txt
handoff_sdc_files := $(foreach mode,$(HANDOFF_MODES),$(handoff_out)_$(mode).sdc)

# Under the kit-scaled SRAM derates (release 1.5) the timer holds one SRAM derate for all corners
# of a session, so each mode's constraints are resolved and checked a corner at a time, into one
# file per mode and corner, and each corner's Liberty is written with its own file.
handoff_kit := $(filter kit,$(SRAM_DERATES))
handoff_sdc_entries := $(foreach mode,$(HANDOFF_MODES),"$(DESIGN)_$(mode).sdc|constraints, resolved SDC|$(mode)")
ifneq ($(handoff_kit),)
handoff_sdc_files := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(handoff_out)_$(mode)_$(corner).sdc))
handoff_sdc_entries := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	"$(DESIGN)_$(mode)_$(corner).sdc|constraints, resolved SDC|$(mode), $(corner)"))
endif
handoff_func_sdc = $(handoff_out)_func$(if $(handoff_kit),_$(1)).sdc
handoff_view_files := $(foreach corner,$(HANDOFF_CORNERS),$(handoff_out)_$(corner).lib) $(handoff_out).lef
handoff_stall_file := $(HANDOFF_DIR)/stall_report_final.txt
handoff_spare_files := $(if $(SPARES),$(HANDOFF_DIR)/spare_cells.csv)

# Commit of the sources, marked where tracked files differ from it
handoff_commit = $$(git rev-parse HEAD)$$(GIT_OPTIONAL_LOCKS=0 git status --porcelain --untracked-files=no | grep -q . && echo ' with local changes')

# Record the target and commit that wrote each file, for the manifest
define handoff_stamp
	@mkdir -p $(handoff_log)/made
	@for file in $(notdir $(2)); do printf '%s\n%s\n' $(1) "$(handoff_commit)" > $(handoff_log)/made/$$file; done
endef

handoff: $(HANDOFF_DIR)/MANIFEST.txt

# The views of release 1.2, the 1.6 GHz grade, of release 1.3, the grade with spare cells, of
# release 1.4, the grade with gated SRAM clocks, of release 1.5, the grade under the kit-scaled
# SRAM derates, of release 2.0, its design in the compact outline, of release 2.1, release 2.0's
# design with the reset handshake mended, and of release 1.6, release 1.5's design with the reset
# handshake mended, each at both of its clocks, beside release 1.1's
ifeq ($(GRADE),)
.PHONY: handoff-1600 handoff-1600-spares handoff-1600-power handoff-1600-sram-corners handoff-1450-sram-corners
.PHONY: handoff-1600-compact handoff-1450-compact handoff-1600-compact21 handoff-1450-compact21
.PHONY: handoff-1600-handshake handoff-1450-handshake
handoff: handoff-1600 handoff-1600-spares handoff-1600-power handoff-1600-sram-corners handoff-1450-sram-corners \
	handoff-1600-compact handoff-1450-compact handoff-1600-compact21 handoff-1450-compact21 \
	handoff-1600-handshake handoff-1450-handshake
handoff-1600:
	$(MAKE) GRADE=1600 HANDOFF_SOURCE=build/grade1600/layout HANDOFF_CONFIG=signoff/rans_decoder_1600.toml \
		HANDOFF_DIR=build/handoff-1600 handoff
handoff-1600-spares:
	$(MAKE) GRADE=1600 SPARES=1 HANDOFF_SOURCE=build/grade1600-spares/layout \
		HANDOFF_CONFIG=signoff/rans_decoder_1600_spares.toml HANDOFF_DIR=build/handoff-1600-spares handoff
handoff-1600-power:
	$(MAKE) GRADE=1600 SPARES=1 POWER=1 HANDOFF_SOURCE=build/grade1600-power/layout \
		HANDOFF_CONFIG=signoff/rans_decoder_1600_power.toml HANDOFF_DIR=build/handoff-1600-power handoff
handoff-1600-sram-corners:
	$(MAKE) GRADE=1600 SPARES=1 POWER=1 SRAM_CORNERS=1 HANDOFF_SOURCE=build/grade1600-sram-corners/layout \
		HANDOFF_CONFIG=signoff/rans_decoder_1600_sram_corners.toml HANDOFF_DIR=build/handoff-1600-sram-corners handoff

# Release 1.5 is signed off at 1.45 GHz too, on the same layout. The layout's reports and views then
# time the functional mode at that clock. The set follows the 1.6 GHz one, so that two makes never
# bring the shared layout up to date at once.
handoff-1450-sram-corners: handoff-1600-sram-corners
	$(MAKE) GRADE=1600 SPARES=1 POWER=1 SRAM_CORNERS=1 REPORT_CLK_PERIOD_PS=689.65 \
		HANDOFF_SOURCE=build/grade1600-sram-corners/layout HANDOFF_CONFIG=signoff/rans_decoder_1450_sram_corners.toml \
		HANDOFF_DIR=build/handoff-1450-sram-corners handoff

# Release 2.0 at both clocks on its one layout, the 1.45 GHz set after the 1.6 GHz one
handoff-1600-compact:
	$(MAKE) GRADE=1600 SPARES=1 POWER=1 SRAM_CORNERS=1 COMPACT=1 HANDOFF_SOURCE=build/compact/layout \
		HANDOFF_CONFIG=signoff/rans_decoder_1600_compact.toml HANDOFF_DIR=build/handoff-1600-compact handoff

handoff-1450-compact: handoff-1600-compact
	$(MAKE) GRADE=1600 SPARES=1 POWER=1 SRAM_CORNERS=1 COMPACT=1 REPORT_CLK_PERIOD_PS=689.65 \
		HANDOFF_SOURCE=build/compact/layout HANDOFF_CONFIG=signoff/rans_decoder_1450_compact.toml \
		HANDOFF_DIR=build/handoff-1450-compact handoff

# Release 2.1 at both clocks on its one layout, the 1.45 GHz set after the 1.6 GHz one
handoff-1600-compact21:
	$(MAKE) GRADE=1600 SPARES=1 POWER=1 SRAM_CORNERS=1 COMPACT=1 RESET_HANDSHAKE=1 \
		HANDOFF_SOURCE=build/compact-2.1/layout HANDOFF_CONFIG=signoff/rans_decoder_1600_compact21.toml \
		HANDOFF_DIR=build/handoff-1600-compact21 handoff

handoff-1450-compact21: handoff-1600-compact21
	$(MAKE) GRADE=1600 SPARES=1 POWER=1 SRAM_CORNERS=1 COMPACT=1 RESET_HANDSHAKE=1 REPORT_CLK_PERIOD_PS=689.65 \
		HANDOFF_SOURCE=build/compact-2.1/layout HANDOFF_CONFIG=signoff/rans_decoder_1450_compact21.toml \
		HANDOFF_DIR=build/handoff-1450-compact21 handoff

# Release 1.6 at both clocks on its one layout, the 1.45 GHz set after the 1.6 GHz one
handoff-1600-handshake:
	$(MAKE) GRADE=1600 SPARES=1 POWER=1 SRAM_CORNERS=1 RESET_HANDSHAKE=1 \
		HANDOFF_SOURCE=build/grade1600-handshake/layout HANDOFF_CONFIG=signoff/rans_decoder_1600_handshake.toml \
		HANDOFF_DIR=build/handoff-1600-handshake handoff

handoff-1450-handshake: handoff-1600-handshake
	$(MAKE) GRADE=1600 SPARES=1 POWER=1 SRAM_CORNERS=1 RESET_HANDSHAKE=1 REPORT_CLK_PERIOD_PS=689.65 \
		HANDOFF_SOURCE=build/grade1600-handshake/layout HANDOFF_CONFIG=signoff/rans_decoder_1450_handshake.toml \
		HANDOFF_DIR=build/handoff-1450-handshake handoff
endif
handoff-layout: $(handoff_layout_files)
handoff-netlist: $(handoff_netlist_files)
handoff-sdc: $(handoff_sdc_files)
handoff-spef: $(handoff_spefs)
handoff-views: $(handoff_view_files)
handoff-stall: $(handoff_stall_file)

# Routed layout and netlist, as the flow wrote them
$(handoff_out).odb $(handoff_out).def $(handoff_out).v: $(handoff_out).%: $(handoff_db)
	@mkdir -p $(@D)
	cp $(HANDOFF_SOURCE)/6_final.$* $@
	$(call handoff_stamp,$(if $(filter v,$*),handoff-netlist,handoff-layout),$@)

$(handoff_out).gds: $(HANDOFF_SOURCE)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@
	$(call handoff_stamp,handoff-layout,$@)

# Scan chains traced from the netlist, with the clock of each checked
$(handoff_out)_scan_chains.txt: $(handoff_out).v scripts/scan_chains.tcl tests/scan_shift/trace_chains.tcl
	@mkdir -p $(handoff_log)
	tclsh scripts/scan_chains.tcl $< $@ $(handoff_log)/scan_trace "$(HANDOFF_SCAN_CLOCKS)" \
		2>&1 | tee $(handoff_log)/scan_chains.log
	$(call handoff_stamp,handoff-netlist,$@)

# Parasitics of each corner as the sign-off extracts them, then checked against the database, and
# the sign-off's worst slack of each mode and corner, which the resolved constraints are held to
handoff_slack := $(handoff_log)/signoff_slack.txt
$(handoff_spefs) $(handoff_slack) &: $(HANDOFF_CONFIG) $(HANDOFF_SOURCE)/6_final.def $(handoff_db) \
		scripts/signoff_parasitics.tcl scripts/spef_corners.tcl scripts/spef_read.tcl flow/settings.tcl
	@mkdir -p $(handoff_log)
	signoff run $(HANDOFF_CONFIG) --only parasitics,slack -j $(HANDOFF_SIGNOFF_CORES) --out $(handoff_rc) \
		2>&1 | tee $(handoff_log)/signoff_rc.log
	python3 -c 'import json, sys; figures = json.load(open(sys.argv[1]))["figures"]; \
		[print(mode, corner.lower(), side, round(figures[f"{check}_slack_{mode}_{corner}_ns"] * 1000, 3)) \
		for mode in ("func", "shift") for corner in ("SS", "TT", "FF") \
		for side, check in (("max", "setup"), ("min", "hold"))]' $(handoff_rc)/report.json > $(handoff_slack)
	tclsh scripts/signoff_parasitics.tcl $(handoff_rc) $(HANDOFF_SOURCE)/6_final.def $(handoff_out) \
		"$(HANDOFF_CORNERS)" 2>&1 | tee $(handoff_log)/spef.log
	$(handoff_session) $(PNR) $(PNR_FLAGS) scripts/spef_corners.tcl 2>&1 | tee -a $(handoff_log)/spef.log
	$(call handoff_stamp,handoff-spef,$(handoff_spefs))

# Constraints of each mode with the port budgets resolved from the sign-off's references of
# every corner, then read back without the helper and held to the sign-off's slack
$(handoff_out)_%.sdc: constraints/%.sdc $(FUNC_SDC) scripts/handoff_sdc.tcl scripts/handoff_reference.tcl \
		scripts/sram_derates.tcl scripts/spef_read.tcl flow/settings.tcl $(handoff_spefs) $(handoff_slack) $(handoff_db)
	@mkdir -p $(handoff_log)
	for corner in $(HANDOFF_CORNERS); do \
		REPORT_CORNER=$$corner LAYOUT_SDC=$(abspath $(if $(filter func,$*),$(FUNC_SDC),$<)) \
			SPEF=$(abspath $(handoff_out))_$$corner.spef STAGE_IN=$(abspath $(handoff_db)) \
			REFERENCE_OUT=$(abspath $(handoff_log))/reference_$*_$$corner.txt \
			SIGNOFF_SDC=$(abspath $(handoff_rc))/timing/$*/$$(echo $$corner | tr a-z A-Z)/effective.sdc \
			$(PNR) $(PNR_FLAGS) scripts/handoff_reference.tcl 2>&1 | tee $(handoff_log)/reference_$*_$$corner.log || exit 1; \
	done
	HANDOFF_MODE=$* SLACK_RECORD=$(abspath $(handoff_log))/timing_$*.txt SDC_OUT=$(abspath $@) \
		REFERENCE_FILES="$(foreach corner,$(HANDOFF_CORNERS),$(corner) $(abspath $(handoff_log))/reference_$*_$(corner).txt)" \
		$(handoff_session) $(PNR) $(PNR_FLAGS) scripts/handoff_sdc.tcl 2>&1 | tee $(handoff_log)/sdc_$*.log
	HANDOFF_MODE=$* SLACK_RECORD=$(abspath $(handoff_log))/timing_$*.txt SDC_CHECK=$(abspath $@) \
		SIGNOFF_SLACK=$(abspath $(handoff_slack)) $(handoff_session) \
		$(PNR) $(PNR_FLAGS) scripts/handoff_sdc.tcl 2>&1 | tee $(handoff_log)/sdc_check_$*.log
	$(call handoff_stamp,handoff-sdc,$@)

# Constraints of each mode and corner under the kit-scaled SRAM derates: the port budgets count
# from the sign-off's references of that corner, and every session loads that corner alone, so
# that the constraints take its row of the derates
ifneq ($(handoff_kit),)
handoff_sdc_mode = $(firstword $(subst _, ,$*))
handoff_sdc_corner = $(lastword $(subst _, ,$*))
handoff_corner_session = REPORT_CORNER=$(handoff_sdc_corner) STAGE_IN=$(abspath $(handoff_db)) \
	SPEF_FILES="$(handoff_sdc_corner) $(abspath $(handoff_out))_$(handoff_sdc_corner).spef"
$(handoff_sdc_files): $(handoff_out)_%.sdc: constraints/func.sdc constraints/shift.sdc $(FUNC_SDC) scripts/handoff_sdc.tcl \
		scripts/handoff_reference.tcl scripts/sram_derates.tcl scripts/spef_read.tcl flow/settings.tcl $(GRADE_FILES) \
		$(handoff_spefs) $(handoff_slack) $(handoff_db)
	@mkdir -p $(handoff_log)
	REPORT_CORNER=$(handoff_sdc_corner) SPEF=$(abspath $(handoff_out))_$(handoff_sdc_corner).spef \
		LAYOUT_SDC=$(abspath $(if $(filter func,$(handoff_sdc_mode)),$(FUNC_SDC),constraints/$(handoff_sdc_mode).sdc)) \
		STAGE_IN=$(abspath $(handoff_db)) REFERENCE_OUT=$(abspath $(handoff_log))/reference_$*.txt \
		SIGNOFF_SDC=$(abspath $(handoff_rc))/timing/$(handoff_sdc_mode)/$$(echo $(handoff_sdc_corner) | tr a-z A-Z)/effective.sdc \
		$(PNR) $(PNR_FLAGS) scripts/handoff_reference.tcl 2>&1 | tee $(handoff_log)/reference_$*.log
	HANDOFF_MODE=$(handoff_sdc_mode) SLACK_RECORD=$(abspath $(handoff_log))/timing_$*.txt SDC_OUT=$(abspath $@) \
		REFERENCE_FILES="$(handoff_sdc_corner) $(abspath $(handoff_log))/reference_$*.txt" \
		$(handoff_corner_session) $(PNR) $(PNR_FLAGS) scripts/handoff_sdc.tcl 2>&1 | tee $(handoff_log)/sdc_$*.log
	HANDOFF_MODE=$(handoff_sdc_mode) SLACK_RECORD=$(abspath $(handoff_log))/timing_$*.txt SDC_CHECK=$(abspath $@) \
		SIGNOFF_SLACK=$(abspath $(handoff_slack)) $(handoff_corner_session) \
		$(PNR) $(PNR_FLAGS) scripts/handoff_sdc.tcl 2>&1 | tee $(handoff_log)/sdc_check_$*.log
	$(call handoff_stamp,handoff-sdc,$@)
endif

# Liberty of each corner in a session of its own, from that corner's sign-off parasitics and the
# resolved functional constraints. The slow corner's session also writes the abstract.
handoff_views_inputs := $(handoff_db) scripts/views.tcl scripts/spef_read.tcl scripts/sram_derates.tcl $(LAYOUT_COMMON) \
	$(handoff_out).odb $(handoff_out).v scripts/liberty_check.tcl scripts/liberty_compare.tcl scripts/liberty_padding.py
liberty_raw_dir := $(handoff_log)/liberty_raw
handoff_liberty = VIEW_CORNER=$(1) REPORT_CORNER=$(1) VIEWS_DIR=$(abspath $(liberty_raw_dir)) \
	VIEWS_SDC=$(abspath $(call handoff_func_sdc,$(1))) \
	VIEWS_WORK_DIR=$(abspath $(handoff_log)) SPEF=$(abspath $(handoff_out)_$(1).spef) \
	STAGE_IN=$(abspath $(handoff_db)) $(PNR) $(PNR_FLAGS) scripts/views.tcl 2>&1 | tee $(handoff_log)/views_$(1).log

# Raise the setup and hold checks of the input pins that read more slack in the model than flat.
# A model pin carries its whole net as one capacitance, so the driver into it is slower than into
# the real wire, while the wire's delay already sits in the pin's checks, and long input nets read
# several ps too much hold slack. Each pin and check gets its excess and LIBERTY_PAD_ALLOWANCE ps,
# which keeps it below flat timing when the chip's driver sees an input slew (zero in the SDC).
LIBERTY_PAD_ALLOWANCE ?= 0.5
define handoff_padding
	$(call liberty_check_session,$(1),flat,$(liberty_raw_dir)) SPEF=$(abspath $(handoff_out))_$(1).spef \
		STAGE_IN=$(abspath $(handoff_out)).odb $(PNR) $(PNR_FLAGS) scripts/liberty_check.tcl \
		2>&1 | tee $(liberty_raw_dir)/flat_$(1).log
	$(call liberty_check_session,$(1),model,$(liberty_raw_dir)) CHECK_LIBERTY=$(abspath $(liberty_raw_dir))/$(DESIGN)_$(1).lib \
		CHECK_NETLIST=$(abspath $(handoff_out).v) CHECK_REFERENCE=$(abspath $(liberty_raw_dir))/flat_$(1).txt \
		$(PNR) $(PNR_FLAGS) scripts/liberty_check.tcl 2>&1 | tee $(liberty_raw_dir)/model_$(1).log
	rm -f $(liberty_raw_dir)/liberty_check_$(1).txt
	tclsh scripts/liberty_compare.tcl $(notdir $(HANDOFF_DIR))-raw $(liberty_raw_dir)/liberty_check_$(1).txt \
		$(LIBERTY_CHECK_TOLERANCE) $(1) $(liberty_raw_dir)/flat_$(1).txt $(liberty_raw_dir)/model_$(1).txt \
		> $(liberty_raw_dir)/compare_$(1).log 2>&1 || test -s $(liberty_raw_dir)/liberty_check_$(1).txt
	python3 scripts/liberty_padding.py pad --corner $(1) --raw $(liberty_raw_dir)/$(DESIGN)_$(1).lib \
		--flat $(liberty_raw_dir)/flat_$(1).txt --model $(liberty_raw_dir)/model_$(1).txt \
		--allowance $(LIBERTY_PAD_ALLOWANCE) --out $(handoff_out)_$(1).lib --table $(liberty_raw_dir)/padding_$(1).txt \
		2>&1 | tee $(liberty_raw_dir)/padding_$(1).log
endef

$(handoff_out)_ss.lib $(handoff_out).lef &: $(handoff_out)_ss.spef $(call handoff_func_sdc,ss) $(handoff_views_inputs) \
		scripts/check_abstract.tcl
	@mkdir -p $(liberty_raw_dir)
	$(call handoff_liberty,ss)
	mv $(liberty_raw_dir)/$(DESIGN).lef $(handoff_out).lef
	tclsh scripts/check_abstract.tcl $(handoff_out).lef $(ABSTRACT_SUPPLY_LAYER) 2>&1 | tee $(handoff_log)/abstract.log
	$(call handoff_padding,ss)
	$(call handoff_stamp,handoff-views,$(handoff_out)_ss.lib $(handoff_out).lef)

$(handoff_out)_%.lib: $(handoff_out)_%.spef $(call handoff_func_sdc,%) $(handoff_views_inputs)
	@mkdir -p $(liberty_raw_dir)
	$(call handoff_liberty,$*)
	$(call handoff_padding,$*)
	$(call handoff_stamp,handoff-views,$@)

# Padded pins of every corner, a table for each check
liberty_padding := $(foreach check,hold setup,$(handoff_log)/liberty_$(check)_padding.txt)
$(liberty_padding): $(handoff_log)/liberty_%_padding.txt: $(foreach corner,$(HANDOFF_CORNERS),$(handoff_out)_$(corner).lib) \
		scripts/liberty_padding.py
	python3 scripts/liberty_padding.py table --set $(notdir $(HANDOFF_DIR)) --check $* --allowance $(LIBERTY_PAD_ALLOWANCE) \
		--out $@ $(foreach corner,$(HANDOFF_CORNERS),$(liberty_raw_dir)/padding_$(corner).txt)

# Stall report of the final layout, as make stall-report REPORT_STAGE=final writes it, on the
# sign-off's parasitics
$(handoff_stall_file): $(handoff_db) $(handoff_spefs) scripts/stall_report.tcl scripts/report_parasitics.tcl $(LAYOUT_COMMON)
	@mkdir -p $(handoff_log)
	STAGE_IN=$(abspath $(handoff_db)) SPEF=$(abspath $(handoff_out)_ss.spef) REPORT_STAGE=final \
		REPORT_DIR=$(abspath $(HANDOFF_DIR)) $(PNR) $(PNR_FLAGS) scripts/stall_report.tcl \
		2>&1 | tee $(handoff_log)/stall.log
	$(call handoff_stamp,handoff-stall,$@)

# Spare cells for a metal fix: kind, kit cell, place and tie net of each, from the spare-cell report
$(HANDOFF_DIR)/spare_cells.csv: $(handoff_out).def scripts/spare_report.py
	@mkdir -p $(handoff_log)
	python3 scripts/spare_report.py --def $< \
		$(addprefix --lef ,$(foreach tag,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) $(MACRO_LEFS)) \
		--report $(handoff_log)/spare_report.txt --list $@ 2>&1 | tee $(handoff_log)/spare_report.log
	$(call handoff_stamp,handoff-spares,$@)

# Manifest of every file with its view, corner or mode, target and commit, once the Liberty
# check has passed
liberty_check_stamp := $(handoff_log)/liberty_check.passed
$(HANDOFF_DIR)/MANIFEST.txt: $(handoff_layout_files) $(handoff_netlist_files) $(handoff_sdc_files) \
		$(handoff_spefs) $(handoff_view_files) $(handoff_stall_file) $(handoff_spare_files) $(liberty_check_stamp) \
		scripts/handoff_manifest.tcl
	tclsh scripts/handoff_manifest.tcl $@ $(HANDOFF_SOURCE) $(HANDOFF_CONFIG) $(DESIGN) \
		"$(DESIGN).odb|routed database (the router's format)|-" \
		"$(DESIGN).def|routed layout, DEF|-" \
		"$(DESIGN).gds|layout with the kit's cells, GDS|-" \
		"$(DESIGN).v|scan-inserted routed netlist|-" \
		"$(DESIGN)_scan_chains.txt|scan chains, shift order and polarity|shift" \
		$(handoff_sdc_entries) \
		$(foreach corner,$(HANDOFF_CORNERS),"$(DESIGN)_$(corner).spef|parasitics of the sign-off, SPEF|$(corner)") \
		$(foreach corner,$(HANDOFF_CORNERS),"$(DESIGN)_$(corner).lib|timing model, Liberty (func)|$(corner)") \
		"$(DESIGN).lef|abstract, LEF|-" \
		"stall_report_final.txt|stall report|ss, ff" \
		$(if $(SPARES),"spare_cells.csv|spare cells for a metal fix (CSV)|-")

# Liberty models timed against the flat layout

# Each corner's model is timed as one cell in a wrapper with the resolved functional budgets, and
# the routed database of the set with that corner's parasitics and the same constraints, one
# session a side and corner. The check fails where a port reads more slack in the model than
# flat, beyond LIBERTY_CHECK_TOLERANCE ps for the rounding and interpolation of the model's tables.
# make handoff-liberty-check reads the files of HANDOFF_DIR only, so that it never starts the flow
# in the layout folders.
.PHONY: handoff-liberty-check
LIBERTY_CHECK_TOLERANCE ?= 1.0
liberty_check_dir := $(handoff_log)/liberty_check
liberty_check_inputs := $(handoff_out).odb $(handoff_out).v \
	$(if $(handoff_kit),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_func_sdc,$(corner))),$(handoff_out)_func.sdc) \
	$(foreach corner,$(HANDOFF_CORNERS),$(handoff_out)_$(corner).spef $(handoff_out)_$(corner).lib)
liberty_check_session = CHECK_CORNER=$(1) CHECK_SIDE=$(2) CHECK_SDC=$(abspath $(call handoff_func_sdc,$(1))) \
	CHECK_OUT=$(abspath $(3))/$(2)_$(1).txt

define liberty_check_run
	@rm -f $(liberty_check_stamp)
	@for file in $(liberty_check_inputs); do \
		test -s $$file || { echo "liberty-check: FAIL, $$file is missing: run make handoff first"; exit 1; }; \
	done
	@mkdir -p $(liberty_check_dir)
	rm -f $(liberty_check_dir)/*.txt $(handoff_log)/liberty_check.txt
	for corner in $(HANDOFF_CORNERS); do \
		$(call liberty_check_session,$$corner,flat,$(liberty_check_dir)) SPEF=$(abspath $(handoff_out))_$$corner.spef \
			STAGE_IN=$(abspath $(handoff_out)).odb $(PNR) $(PNR_FLAGS) scripts/liberty_check.tcl \
			2>&1 | tee $(liberty_check_dir)/flat_$$corner.log || exit 1; \
		$(call liberty_check_session,$$corner,model,$(liberty_check_dir)) CHECK_LIBERTY=$(abspath $(handoff_out))_$$corner.lib \
			CHECK_NETLIST=$(abspath $(handoff_out).v) CHECK_REFERENCE=$(abspath $(liberty_check_dir))/flat_$$corner.txt \
			$(PNR) $(PNR_FLAGS) scripts/liberty_check.tcl 2>&1 | tee $(liberty_check_dir)/model_$$corner.log || exit 1; \
	done
	tclsh scripts/liberty_compare.tcl $(notdir $(HANDOFF_DIR)) $(handoff_log)/liberty_check.txt $(LIBERTY_CHECK_TOLERANCE) \
		$(foreach corner,$(HANDOFF_CORNERS),$(corner) $(liberty_check_dir)/flat_$(corner).txt $(liberty_check_dir)/model_$(corner).txt) \
		2>&1 | tee $(handoff_log)/liberty_check.log
	touch $(liberty_check_stamp)
endef

$(liberty_check_stamp): $(liberty_check_inputs) $(liberty_padding) scripts/liberty_check.tcl scripts/liberty_compare.tcl \
		scripts/sram_derates.tcl
	$(liberty_check_run)

handoff-liberty-check:
	$(liberty_check_run)
