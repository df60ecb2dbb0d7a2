# Idle power of releases 1.3 to 1.5, held for lack of parameters

IDLE_POWER_DIR := build/checks/idle_power
IDLE_BASE := grade1600-spares
IDLE_GATED := grade1600-power
IDLE_RELEASES ?= $(IDLE_BASE) $(IDLE_GATED)
IDLE_SIGNOFF_RUN ?= full
IDLE_SIM_ARGS ?=
POWER_ENGINE ?= sta
IDLE_RUNS := $(addprefix idle-power-,$(IDLE_RELEASES))

.PHONY: idle-power $(IDLE_RUNS)

# Compare the releases once both are measured
idle-power: $(IDLE_RUNS)
ifeq ($(filter $(IDLE_BASE),$(IDLE_RELEASES)) $(filter $(IDLE_GATED),$(IDLE_RELEASES)),$(IDLE_BASE) $(IDLE_GATED))
	rm -f $(IDLE_POWER_DIR)/summary.txt
	tclsh tests/idle_power/compare.tcl $(IDLE_POWER_DIR)/$(IDLE_BASE)/report.txt \
		$(IDLE_POWER_DIR)/$(IDLE_GATED)/report.txt $(IDLE_POWER_DIR)/summary.txt
else
	@echo "idle-power: measured $(IDLE_RELEASES) only, so the releases were not compared"
endif

# Simulate the idle window on the final netlist, then read its activity with the sign-off's TT parasitics
$(IDLE_RUNS): idle-power-%: $(CELL_OPTIONS)
	$(simulator_set)
	@mkdir -p $(IDLE_POWER_DIR)/$*
	rm -f $(addprefix $(IDLE_POWER_DIR)/$*/,stall_probe.svh idle.vcd sim.log power.log report.txt)
	@test -f build/$*/layout/6_final.v || { echo "idle-power: FAIL, no final netlist build/$*/layout/6_final.v"; exit 1; }
	@test -f build/$*/signoff/$(IDLE_SIGNOFF_RUN)/parasitics/TT.spef || \
		{ echo "idle-power: FAIL, no sign-off parasitics build/$*/signoff/$(IDLE_SIGNOFF_RUN)/parasitics/TT.spef"; exit 1; }
	tclsh tests/idle_power/stall_probe.tcl build/$*/layout/6_final.v $(IDLE_POWER_DIR)/$*/stall_probe.svh
	set -o pipefail; $(SIM_RUN) $(SIM_GATE_FLAGS) -f $(CELL_OPTIONS) $(SRAM_MODELS) build/$*/layout/6_final.v \
		tests/idle_power/idle_power_tb.sv -I $(IDLE_POWER_DIR)/$* $(SIM_TOP) idle_power_tb \
		+vcd=$(IDLE_POWER_DIR)/$*/idle.vcd $(IDLE_SIM_ARGS) 2>&1 | tee $(IDLE_POWER_DIR)/$*/sim.log
	grep -q '^IDLE-POWER-SIM PASS' $(IDLE_POWER_DIR)/$*/sim.log
	set -o pipefail; IDLE_RELEASE=$* IDLE_NETLIST=build/$*/layout/6_final.v \
		IDLE_SPEF=build/$*/signoff/$(IDLE_SIGNOFF_RUN)/parasitics/TT.spef IDLE_VCD=$(IDLE_POWER_DIR)/$*/idle.vcd \
		IDLE_SDC=constraints/func.sdc IDLE_REPORT=$(IDLE_POWER_DIR)/$*/report.txt CLK_PERIOD_PS=625 \
		$(POWER_ENGINE) -no_splash -exit scripts/idle_power.tcl 2>&1 | tee $(IDLE_POWER_DIR)/$*/power.log
	grep -q '^idle-power: PASS' $(IDLE_POWER_DIR)/$*/power.log

# Idle power of release 1.5 at 1.6 GHz, held to release 1.4's 7.168 mW plus 5%
IDLE_LIMIT_1.5_MW := 7.53
.PHONY: idle-power-1.5
idle-power-1.5:
	$(MAKE) idle-power-grade1600-sram-corners IDLE_RELEASES=grade1600-sram-corners
	tclsh tests/idle_power/limit.tcl $(IDLE_POWER_DIR)/grade1600-sram-corners/report.txt $(IDLE_LIMIT_1.5_MW) 1.5
