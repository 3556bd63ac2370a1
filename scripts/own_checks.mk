# FOUR-STATE SIMULATION
NETLIST ?= build/flow/final.v
FOUR_STATE_WORK ?= build/checks/four_state
FOUR_STATE_RTL_WORK ?= build/checks/four_state_rtl

.PHONY: four-state four-state-rtl
four-state:
	scripts/four_state.sh $(NETLIST) $(FOUR_STATE_WORK)

four-state-rtl:
	scripts/four_state.sh rtl $(FOUR_STATE_RTL_WORK)

# SCAN SHIFT
NETLIST ?= build/flow/final.v
CHECKS_DIR ?= build/checks
SCAN_SHIFT_WORK ?= $(CHECKS_DIR)/scan_shift

.PHONY: scan-shift
scan-shift: $(NETLIST)
	tclsh scripts/scan_shift.tcl $(NETLIST) $(SCAN_SHIFT_WORK)

# LEF VIEW
CHECK_LEF ?= $(BUILD)/rebun_tas.lef
CHECK_LEF_DB ?= $(BUILD)/final.odb

.PHONY: check-lef
check-lef: $(CHECK_LEF)
	CHECK_LEF=$(CHECK_LEF) CHECK_DB=$(CHECK_LEF_DB) openroad -exit -no_init -threads 2 -log $(LOGS)/check_lef.log \
	  scripts/check_lef.tcl

# SRAM PIN WATCH
# Bench runs with the calendar SRAM pins watched for changes between clock edges, built apart from the sign-off bench
# since the watch reaches inside the design.
.PHONY: sram-pins
sram-pins:
	PINS_BUILD=build/checks/sram_pins tb/sram_pins/run.sh
