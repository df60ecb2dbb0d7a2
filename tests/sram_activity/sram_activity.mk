# SRAM accesses on the workload run

.PHONY: sram-activity

# The design description names the RTL and the testbench, by default release 1.3's
SRAM_ACTIVITY_DESIGN ?= grade/design_1600.json
SRAM_ACTIVITY_DIR := build/checks/sram_activity/$(basename $(notdir $(SRAM_ACTIVITY_DESIGN)))

# Run the workload with counters bound into every lane and the stream buffer
sram-activity: $(CELL_OPTIONS)
	$(simulator_set)
	$(MAKE) --no-print-directory eco-tb
	$(MAKE) --no-print-directory GRADE=1600 grade-rtl
	@mkdir -p $(SRAM_ACTIVITY_DIR)
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(sys.argv[2] + "/" + f for f in d["files"] + d["bench"]["files"]))' \
		$(SRAM_ACTIVITY_DESIGN) $(CURDIR) > $(SRAM_ACTIVITY_DIR)/files.f
	set -o pipefail; $(SIM_RUN) -f $(CELL_OPTIONS) -f $(SRAM_ACTIVITY_DIR)/files.f tests/sram_activity/sram_activity.sv \
		$(SIM_TOP) rans_decoder_tb +test=workload +period_ns=0.625 2>&1 | tee $(SRAM_ACTIVITY_DIR)/workload.log
	grep -q '^BENCH PASS' $(SRAM_ACTIVITY_DIR)/workload.log
	test $$(grep -c '^SRAM-ACTIVITY' $(SRAM_ACTIVITY_DIR)/workload.log) -eq 10
