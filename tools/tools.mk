# Tool commands of the flow, included by the top Makefile

# synthesis
SYNTH_EXE ?= gatesyn
SYNTH_THREADS ?= 4
SYNTH = $(SYNTH_EXE) tools/synth.tcl

# place and route, taking OpenROAD's commands
OPENROAD_EXE ?= laypnr
LAYOUT_THREADS ?= 8
LAYOUT_CPUS ?= 7-14
LAYOUT = taskset -c $(LAYOUT_CPUS) $(OPENROAD_EXE) -threads $(LAYOUT_THREADS) -no_init -exit

# pictures, drawn by OpenROAD itself from a stage's DEF
PICTURE_EXE ?= openroad
PICTURE = QT_QPA_PLATFORM=offscreen $(PICTURE_EXE) -no_init -exit

# simulation
SIM_EXE ?= poppy
SIM = $(SIM_EXE) sim

# equivalence of a layout netlist with the RTL: tools/equiv.sh BUILD_DIR STAGE
EQUIV = tools/equiv.sh

# scan shift, four-state reset and activity for power, simulated on netlists or the RTL
SCAN_SHIFT = SIM_EXE=$(SIM_EXE) tools/scan_shift.sh
SCAN_CAPTURE = SIM_EXE=$(SIM_EXE) tools/scan_capture.sh
BIST_FAULT = SIM_EXE=$(SIM_EXE) tools/bist_fault.sh
EDGE_BENCH = SIM_EXE=$(SIM_EXE) tools/edge_bench.sh
RESET_X = SIM_EXE=$(SIM_EXE) tools/reset_x.sh
POWER_ACTIVITY = SIM_EXE=$(SIM_EXE) CORE_PERIOD_NS=$(CORE_PERIOD_NS) tools/power_activity.sh

# power analysis of a laid-out stage
POWER_ANALYSIS = $(OPENROAD_EXE) -threads 4 -no_init -exit
