# Project checks beside sign-off

.PHONY: reset-xcheck scan-shift equivalence equivalence-synth equivalence-layout

CHECKS_DIR := $(BUILD_DIR)/checks
CELL_OPTIONS := $(CHECKS_DIR)/cells/kit_cells.f
SRAM_MODELS := $(sort $(wildcard rtl/models/*.sv))
SCAN_CHAINS := 20
CDF_RAMS := 8

# The last scan-stitched netlist of the layout flow
FINAL_NETLIST ?= $(LAYOUT_DIR)/3_place.v

# Where the RTL of the reset check is read, so that a patched copy can stand in
CHECK_SOURCE ?= $(CURDIR)

# The simulator's own words come from the tool settings
simulator_set = $(if $(and $(SIM_RUN),$(SIM_TOP)),,$(error SIM_RUN and SIM_TOP must be set with the tools))

# Wrap the kit cells for simulation
$(CELL_OPTIONS): tests/cells/wrap_kit_cells.tcl
	tclsh $< $(@D)

# Reset release points, each as start:core_lag:ring_lag in ns. Both resets are asserted at the
# start and held for their minimum length of 160 ns, plus the lag of each. The second and third
# release 0.5 ps before and after a rising edge of clk, the fourth and fifth around one of ring_clk.
RESET_XCHECK_RUNS := 3.1:0:0 5.8601:0:0 5.8611:0:0 13.6995:0:0 13.7004:0:0 17.3:0:47.1 1.2:93.7:0

# Four-state simulation of the RTL from an unknown start
reset-xcheck: $(CELL_OPTIONS)
	$(simulator_set)
	@mkdir -p $(CHECKS_DIR)/reset_xcheck
	python3 -c 'import json, sys; print("\n".join(sys.argv[1] + "/" + f for f in json.load(open("design.json"))["files"]))' \
		$(CHECK_SOURCE) > $(CHECKS_DIR)/reset_xcheck/rtl.f
	@set -o pipefail; failed=0; \
	for run in $(RESET_XCHECK_RUNS); do \
		IFS=: read start core ring <<< "$$run"; \
		log=$(CHECKS_DIR)/reset_xcheck/start_$${start}_core_$${core}_ring_$${ring}.log; \
		echo "reset-xcheck: run $$run"; \
		$(SIM_RUN) -f $(CELL_OPTIONS) -f $(CHECKS_DIR)/reset_xcheck/rtl.f tests/reset_xcheck/reset_xcheck_tb.sv \
			$(if $(POWER),$(SIM_DEFINE)SRAM_CLOCK_GATES) $(SIM_TOP) reset_xcheck_tb +start_ns=$$start +core_lag_ns=$$core +ring_lag_ns=$$ring 2>&1 | tee $$log \
			&& grep -q '^RESET-XCHECK PASS' $$log || { echo "reset-xcheck: run $$run failed, see $$log"; failed=1; }; \
	done; \
	exit $$failed

# Trace the chains of the stitched netlist, then shift through all of them. Every CDF SRAM's write
# enable must stay low during the shift, since the hold check on its write data is waived in shift.
scan-shift: $(FINAL_NETLIST) $(CELL_OPTIONS)
	$(simulator_set)
	@mkdir -p $(CHECKS_DIR)/scan_shift
	set -o pipefail; tclsh tests/scan_shift/trace_chains.tcl $(FINAL_NETLIST) $(CHECKS_DIR)/scan_shift $(SCAN_CHAINS) \
		$(CDF_RAMS) 2>&1 | tee $(CHECKS_DIR)/scan_shift/trace.log
	set -o pipefail; $(SIM_RUN) $(SIM_GATE_FLAGS) -f $(CELL_OPTIONS) $(SRAM_MODELS) $(FINAL_NETLIST) \
		tests/scan_shift/scan_shift_tb.sv -I $(CHECKS_DIR)/scan_shift $(SIM_TOP) scan_shift_tb \
		2>&1 | tee $(CHECKS_DIR)/scan_shift/shift.log
	grep -q '^SCAN-SHIFT PASS' $(CHECKS_DIR)/scan_shift/shift.log

# Prove the synthesized and the last layout netlist equal to the RTL
EQUIV_SYNTH_NETLIST ?= $(NETLIST)
EQUIV_DIR ?= $(CURDIR)/$(BUILD_DIR)/equivalence
equivalence_run = EQUIV_DIR=$(EQUIV_DIR) SYNTH=$(SYNTH) EQUIV=$(EQUIV) \
	tclsh tools/equivalence/equivalence.tcl

equivalence: equivalence-synth equivalence-layout

equivalence-synth: $(EQUIV_SYNTH_NETLIST)
	$(equivalence_run) synth $(EQUIV_SYNTH_NETLIST) -stages $(SYNTH_DIR)/stages

equivalence-layout: $(FINAL_NETLIST) $(EQUIV_SYNTH_NETLIST)
	$(equivalence_run) layout $(FINAL_NETLIST) -stages $(SYNTH_DIR)/stages -middle $(EQUIV_SYNTH_NETLIST) -scan
