# Release 1.1 functional ECO on the routed database of release 1.0

ECO_DIR := build/eco
ECO_RTL_DIR := $(ECO_DIR)/rtl
ECO_TB_DIR := $(ECO_DIR)/tb
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_LAYOUT_DIR := $(ECO_DIR)/layout
ECO_NETLIST := $(ECO_SYNTH_DIR)/$(DESIGN).v
ECO_START := $(LAYOUT_DIR)/6_final.odb
ECO_FINAL := $(ECO_LAYOUT_DIR)/6_final

.PHONY: eco-rtl eco-tb eco-synth eco-layout eco-gds eco-equivalence eco-bench-1.0 eco-signoff

eco-rtl: $(ECO_RTL_DIR)/.patched
eco-tb: $(ECO_TB_DIR)/.patched
eco-synth: $(ECO_NETLIST)
eco-layout: $(ECO_FINAL).odb
eco-gds: $(ECO_FINAL).gds

# Patched copies of the released RTL and testbench
eco_rtl_inputs = eco/rtl.patch $(RTL) $(wildcard rtl/models/*.sv)
eco_tb_inputs = eco/tb.patch $(wildcard tb/*.sv)

$(ECO_RTL_DIR)/.patched: $(SUMS)/eco_rtl.sum
	rm -rf $(ECO_RTL_DIR) && mkdir -p $(ECO_RTL_DIR)
	cp -r rtl/. $(ECO_RTL_DIR)/
	patch -d $(ECO_RTL_DIR) -p2 --no-backup-if-mismatch < eco/rtl.patch
	touch $@

$(ECO_TB_DIR)/.patched: $(SUMS)/eco_tb.sum
	rm -rf $(ECO_TB_DIR) && mkdir -p $(ECO_TB_DIR)
	cp -r tb/. $(ECO_TB_DIR)/
	patch -d $(ECO_TB_DIR) -p2 --no-backup-if-mismatch < eco/tb.patch
	touch $@

# Synthesis of the patched RTL, with the release's script and settings
eco_synth_inputs = $(SYNTH_SCRIPT) flow/settings.tcl constraints/func.sdc eco/rtl.patch $(RTL)
eco_synth_settings = LANES=$(LANES)
$(SUMS)/eco_synth.sum: | $(ECO_RTL_DIR)/.patched

$(ECO_NETLIST): $(SUMS)/eco_synth.sum
	@mkdir -p $(ECO_SYNTH_DIR)
	RTL_DIR=$(CURDIR)/$(ECO_RTL_DIR) SYNTH_DIR=$(CURDIR)/$(ECO_SYNTH_DIR) $(SYNTH) $(SYNTH_SCRIPT) \
		2>&1 | tee $(ECO_SYNTH_DIR)/synth.log

# The patched testbench against the release 1.0 RTL. Each case in which the specification's two
# releases differ must fail there, each on its own line.
ECO_CASES_1.0_FAIL := long_write_control long_write_frame_symbols long_write_stage long_commit \
	back_to_back_write_write back_to_back_write_commit back_to_back_other_id

eco-bench-1.0: $(ECO_TB_DIR)/.patched $(ECO_RTL_DIR)/.patched
	-signoff run signoff/$(DESIGN)_eco.toml --only design,bench -D rtl=-1.0 --out $(SIGNOFF_OUT)/eco-bench-1.0 \
		| tee $(ECO_DIR)/bench-1.0.log
	grep -q '^FAIL  bench' $(ECO_DIR)/bench-1.0.log
	@for name in $(ECO_CASES_1.0_FAIL); do \
		grep -q "ring case $$name: FAIL" $(SIGNOFF_OUT)/eco-bench-1.0/bench/run.test=ring.log \
			|| { echo "eco-bench-1.0: case $$name did not fail on the 1.0 RTL"; exit 1; }; \
		echo "eco-bench-1.0: case $$name fails on the 1.0 RTL"; \
	done

# Patch: the changed register inputs and the gates of their new cones
ECO_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach group,AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib, \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group))) \
	$(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
ECO_PATCH := $(ECO_LAYOUT_DIR)/patch.tcl

eco_patch_inputs = scripts/eco_cones.py $(NETLIST) $(ECO_NETLIST)
$(SUMS)/eco_patch.sum: | $(NETLIST) $(ECO_NETLIST)

$(ECO_PATCH): $(SUMS)/eco_patch.sum
	@mkdir -p $(ECO_LAYOUT_DIR)/logs
	python3 scripts/eco_cones.py $(NETLIST) $(ECO_NETLIST) $(addprefix --lib ,$(ECO_LIBS)) \
		--out $(ECO_LAYOUT_DIR)/patch.json --tcl $@ \
		2>&1 | tee $(ECO_LAYOUT_DIR)/logs/patch.log

# Layout stages of the ECO, from the release's routed database
ECO_REPORT_DIR := $(CURDIR)/$(ECO_LAYOUT_DIR)/reports
eco_layout_inputs = flow/functional_eco.tcl $(LATE_COMMON) $(ECO_START) $(ECO_PATCH)
eco_final_inputs = flow/final.tcl $(LATE_COMMON) constraints/shift.sdc $(ECO_LAYOUT_DIR)/6_eco.odb
$(SUMS)/eco_layout.sum: | $(ECO_START) $(ECO_PATCH)
$(SUMS)/eco_final.sum: | $(ECO_LAYOUT_DIR)/6_eco.odb

$(ECO_LAYOUT_DIR)/6_eco.odb: $(SUMS)/eco_layout.sum
	@mkdir -p $(ECO_LAYOUT_DIR)/logs $(ECO_REPORT_DIR)
	ECO_PATCH=$(CURDIR)/$(ECO_PATCH) REPORT_DIR=$(ECO_REPORT_DIR) STAGE_IN=$(CURDIR)/$(ECO_START) \
		STAGE_OUT=$(CURDIR)/$@ $(PNR) $(PNR_FLAGS) flow/functional_eco.tcl 2>&1 | tee $(ECO_LAYOUT_DIR)/logs/6_eco.log

$(ECO_FINAL).odb: $(SUMS)/eco_final.sum
	@mkdir -p $(ECO_LAYOUT_DIR)/logs $(ECO_REPORT_DIR)
	REPORT_DIR=$(ECO_REPORT_DIR) STAGE_IN=$(CURDIR)/$(ECO_LAYOUT_DIR)/6_eco.odb STAGE_OUT=$(CURDIR)/$@ \
		$(PNR) $(PNR_FLAGS) flow/final.tcl 2>&1 | tee $(ECO_LAYOUT_DIR)/logs/6_final.log

# Stream the ECO layout as the release's layout is streamed
$(ECO_FINAL).gds: $(ECO_FINAL).odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--output $(ECO_LAYOUT_DIR)/klayout.lyt --lef-files $(GDS_LEFS) --reference-dir $(ECO_LAYOUT_DIR)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(ECO_FINAL).def \
		-rd in_files="$(CELL_GDS)" -rd seal_file="" -rd layer_map="" \
		-rd tech_file=$(ECO_LAYOUT_DIR)/klayout.lyt -rd out_file=$@ \
		-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(ECO_LAYOUT_DIR)/logs/6_gds.log

# What the ECO changed, read from the two routed layouts
$(ECO_REPORT_DIR)/eco_compare.txt: $(ECO_FINAL).odb scripts/eco_compare.py
	python3 scripts/eco_compare.py $(LAYOUT_DIR)/6_final.def $(ECO_FINAL).def --report $@ \
		2>&1 | tee $(ECO_LAYOUT_DIR)/logs/compare.log

eco-layout: $(ECO_REPORT_DIR)/eco_compare.txt

# Layout gate on the ECO layout, as on the release's
.PHONY: eco-check-layout
eco-check-layout: $(ECO_FINAL).odb
	STAGE_IN=$(CURDIR)/$< SPEF=$(CURDIR)/$(ECO_FINAL).spef \
		DRC_REPORT=$(ECO_REPORT_DIR)/final_drc.rpt PENDING_FILE=$(CURDIR)/signoff/pending \
		$(PNR) $(PNR_FLAGS) scripts/check_layout.tcl

# Prove the patched synthesis and the ECO netlist equal to the patched RTL
eco_equivalence_run = RTL_DIR=$(CURDIR)/$(ECO_RTL_DIR) EQUIV_DIR=$(CURDIR)/$(ECO_DIR)/equivalence \
	SYNTH=$(SYNTH) EQUIV=$(EQUIV) tclsh tools/equivalence/equivalence.tcl

.PHONY: eco-equivalence-synth eco-equivalence-layout
eco-equivalence: eco-equivalence-synth eco-equivalence-layout

eco-equivalence-synth: $(ECO_NETLIST)
	$(eco_equivalence_run) synth $(ECO_NETLIST) -stages $(ECO_SYNTH_DIR)/stages

eco-equivalence-layout: $(ECO_FINAL).odb $(ECO_NETLIST)
	$(eco_equivalence_run) layout $(ECO_FINAL).v -stages $(ECO_SYNTH_DIR)/stages -middle $(ECO_NETLIST) -scan

# The release 1.0 layout rebuilds to the DEF of its release record
.PHONY: check-release-1.0
check-release-1.0: $(LAYOUT_DIR)/6_final.odb
	sha256sum -c eco/release-1.0.sha256

# Continuous integration of the ECO: the 1.0 layout's DEF, the patched bench, the ECO stage and
# its gates, both equivalence proofs and the frozen parts
ECO_SIGNOFF := signoff run signoff/$(DESIGN)_eco.toml

.PHONY: ci-eco
ci-eco:
	$(MAKE) check-release-1.0
	$(MAKE) ring-model
	$(MAKE) eco-rtl eco-tb
	$(ECO_SIGNOFF) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/eco-bench
	$(MAKE) eco-gds eco-layout
	$(MAKE) eco-check-layout
	$(MAKE) eco-equivalence
	$(ECO_SIGNOFF) --only frozen --out $(SIGNOFF_OUT)/eco-frozen

# Project checks and the whole sign-off of the ECO layout
.PHONY: eco-own-checks
eco-own-checks: eco-gds eco-layout
	$(MAKE) eco-check-layout
	$(MAKE) reset-xcheck CHECK_SOURCE=$(CURDIR)/$(ECO_DIR) CHECKS_DIR=$(ECO_DIR)/checks
	$(MAKE) scan-shift FINAL_NETLIST=$(ECO_FINAL).v CHECKS_DIR=$(ECO_DIR)/checks
	$(MAKE) eco-equivalence

eco-signoff: eco-rtl eco-tb eco-gds eco-layout
	$(MAKE) eco-own-checks
	$(ECO_SIGNOFF) --out $(SIGNOFF_OUT)/eco

# Further DRC draws on the ECO layout. Seeds 9, 12, 13 and 24, with the whole run's own draw,
# reach every window that holds an ECO cell or a wire routed again, and 14 and 15 reach more of
# the die; the report fails while an ECO window is unchecked. Run with make -j to draw side by side.
ECO_DRC_SEEDS ?= 9 12 13 14 15 24
ECO_DRC_DRAWS := $(addprefix $(SIGNOFF_OUT)/eco-drc/seed,$(ECO_DRC_SEEDS))

.PHONY: eco-drc-draws
eco-drc-draws: $(addsuffix /report.json,$(ECO_DRC_DRAWS)) $(ECO_REPORT_DIR)/eco_compare.txt
	python3 scripts/drc_windows.py $(wildcard $(SIGNOFF_OUT)/eco) $(ECO_DRC_DRAWS) --width 281.34 --height 140.67 \
		--def $(ECO_FINAL).def $(addprefix --macro-lef ,$(MACRO_LEFS)) \
		--eco-changes $(ECO_REPORT_DIR)/eco_compare.txt --report $(SIGNOFF_OUT)/eco-drc/windows.txt

$(SIGNOFF_OUT)/eco-drc/seed%/report.json: $(ECO_FINAL).gds
	@mkdir -p $(dir $(@D))
	$(ECO_SIGNOFF) --only drc --seed $* -j $(DRC_CORES) --out $(@D) > $(@D).log 2>&1 || { tail -20 $(@D).log; exit 1; }
	grep -q '^PASS  drc' $(@D).log

# Picture of the ECO's area: the added gates and the nets routed again, over the hub column
# between the stream buffers down to the ring pins
.PHONY: eco-image
eco-image: $(ECO_REPORT_DIR)/eco_compare.txt
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(CURDIR)/$(ECO_FINAL).def ECO_PNG=$(CURDIR)/doc/eco.png \
		ECO_CELLS="$$(awk '/^# added:/{f=1;next} /^#/{f=0} f{print $$1}' $<)" \
		ECO_NETS="$$(awk '/^# nets (added|rerouted):/{f=1;next} /^#/{f=0} f{print $$1}' $<)" \
		ECO_AREA="115 0 165 75" openroad -gui -no_init -no_splash scripts/eco_image.tcl < /dev/null
