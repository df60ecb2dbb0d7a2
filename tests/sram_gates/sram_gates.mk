# SRAM clock gate tests of release 1.4

.PHONY: sram-gates sram-gates-broken

SRAM_GATES_DIR := build/sram_gates
SRAM_GATES_DESIGN := grade/design_1600_power.json
SRAM_GATES_RTL := build/grade1600-power/rtl
SRAM_GATES_UNGATED_DESIGN := grade/design_1600.json
SRAM_GATES_MODEL := build/eco/tb/rans_model_pkg.sv
SRAM_GATES_PERIOD_NS := 0.625

# Extra simulator options from the command line, such as a thread limit
SRAM_GATES_SIM_OPTIONS ?=

# Runs, each as top:plusarg:plusarg
SRAM_GATES_BENCH_RUNS := \
	sram_gates_tb:+test=commit \
	sram_gates_tb:+test=slots:+source=param \
	sram_gates_tb:+test=slots:+source=output \
	sram_gates_tb:+test=slots:+source=window \
	sram_gates_tb:+test=long_hold \
	sram_gates_tb:+test=resets:+when=idle \
	sram_gates_tb:+test=resets:+when=frame
SRAM_GATES_CLOCK_RUNS := \
	sram_clock_tb:+test=scan \
	sram_clock_tb:+test=gating
SRAM_GATES_BROKEN := $(sort $(wildcard tests/sram_gates/broken/*.patch))

# Write a file list from a design description, with its RTL folder moved to $(2)
sram_gates_file_list = python3 -c 'import json, sys; print("\n".join(f.replace(sys.argv[2], sys.argv[3], 1) \
	for f in json.load(open(sys.argv[1]))["files"]))' $(1) $(SRAM_GATES_RTL) $(2)

# Run each of the runs in $(2) on the files listed in $(1), with logs in $(3). A run passes on exit
# status 0 and its PASS line last. Sets failed to the number of runs that did not pass.
define sram_gates_runs
	failed=0; \
	for run in $(2); do \
		top=$${run%%:*}; \
		args=$$(echo $${run#*:} | tr ':' ' '); \
		log=$(3)/$$(echo $${run} | tr -d '+' | tr ':=' '_-').log; \
		case $$top in sram_gates_tb) pass='BENCH PASS';; *) pass='SRAM-CLOCK PASS';; esac; \
		start=$$(date +%s%N); \
		$(SIM_RUN) $(SRAM_GATES_SIM_OPTIONS) -f $(CELL_OPTIONS) -f $(1) $(SRAM_GATES_MODEL) tests/sram_gates/$$top.sv \
			$(SIM_TOP) $$top $$args +period_ns=$(SRAM_GATES_PERIOD_NS) > $$log 2>&1; \
		status=$$?; \
		last=$$(grep -v '^[[:space:]]*$$' $$log | tail -n 1); \
		tenths=$$(( ($$(date +%s%N) - start) / 100000000 )); \
		if [ $$status -eq 0 ] && [ "$$last" = "$$pass" ]; then \
			echo "$(4)$$top $$args: pass ($$((tenths / 10)).$$((tenths % 10)) s)"; \
		else \
			failed=$$((failed + 1)); \
			reason=$$(grep -m 1 -E '^ERROR|FAIL|[Aa]ssert|error' $$log); \
			echo "$(4)$$top $$args: FAIL, exit $$status, $${reason:-no PASS line}, see $$log"; \
		fi; \
	done
endef

# Every run of both tops on release 1.4's RTL
sram-gates: $(CELL_OPTIONS)
	$(simulator_set)
	$(MAKE) --no-print-directory eco-tb
	$(MAKE) --no-print-directory GRADE=1600 SPARES=1 POWER=1 grade-rtl
	@mkdir -p $(SRAM_GATES_DIR)/release
	$(call sram_gates_file_list,$(SRAM_GATES_DESIGN),$(SRAM_GATES_RTL)) > $(SRAM_GATES_DIR)/release/rtl.f
	@$(call sram_gates_runs,$(SRAM_GATES_DIR)/release/rtl.f,$(SRAM_GATES_BENCH_RUNS) $(SRAM_GATES_CLOCK_RUNS),$(SRAM_GATES_DIR)/release,sram-gates: ); \
	echo "sram-gates: $$failed failed"; \
	exit $$failed

# Each broken copy of the RTL must fail every run named in its patch, and release 1.3's ungated RTL
# must fail the gating run
sram-gates-broken: $(CELL_OPTIONS)
	$(simulator_set)
	$(MAKE) --no-print-directory eco-tb
	$(MAKE) --no-print-directory GRADE=1600 SPARES=1 POWER=1 grade-rtl
	$(MAKE) --no-print-directory GRADE=1600 grade-rtl
	@test -n "$(SRAM_GATES_BROKEN)" || { echo "sram-gates-broken: no patches in tests/sram_gates/broken"; exit 1; }
	@missed=0; \
	for patch in $(SRAM_GATES_BROKEN); do \
		name=$$(basename $$patch .patch); \
		dir=$(SRAM_GATES_DIR)/broken/$$name; \
		rm -rf $$dir && mkdir -p $$dir && cp -r $(SRAM_GATES_RTL) $$dir/rtl; \
		patch -d $$dir/rtl -p1 --no-backup-if-mismatch -s < $$patch || { echo "sram-gates-broken: $$name: patch does not apply"; missed=$$((missed + 1)); continue; }; \
		$(call sram_gates_file_list,$(SRAM_GATES_DESIGN),$$dir/rtl) > $$dir/rtl.f; \
		runs=$$(sed -n 's/^Caught by: //p' $$patch | tr ' ' ':'); \
		test -n "$$runs" || { echo "sram-gates-broken: $$name: no run named"; missed=$$((missed + 1)); continue; }; \
		$(call sram_gates_runs,$$dir/rtl.f,$$runs,$$dir,sram-gates-broken: $$name: ); \
		count=$$(echo $$runs | wc -w); \
		if [ $$failed -eq $$count ]; then \
			echo "sram-gates-broken: $$name caught by $$(echo $$runs | tr ':' ' ' | sed 's/ sram_/, sram_/g')"; \
		else \
			echo "sram-gates-broken: $$name NOT CAUGHT by $$((count - failed)) of $$count runs"; \
			missed=$$((missed + 1)); \
		fi; \
	done; \
	dir=$(SRAM_GATES_DIR)/broken/release_1.3; \
	mkdir -p $$dir; \
	$(call sram_gates_file_list,$(SRAM_GATES_UNGATED_DESIGN),build/grade1600/rtl) > $$dir/rtl.f; \
	$(call sram_gates_runs,$$dir/rtl.f,sram_clock_tb:+test=gating,$$dir,sram-gates-broken: release_1.3: ); \
	if [ $$failed -eq 1 ]; then \
		echo "sram-gates-broken: release_1.3 (ungated SRAM clocks) caught by sram_clock_tb +test=gating"; \
	else \
		echo "sram-gates-broken: release_1.3 (ungated SRAM clocks) NOT CAUGHT by sram_clock_tb +test=gating"; \
		missed=$$((missed + 1)); \
	fi; \
	echo "sram-gates-broken: $$missed variants not caught"; \
	exit $$missed
