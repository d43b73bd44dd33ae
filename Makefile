# Prescott-SFM: synthesis and layout of sfm_chip

include tools/tools.mk
include eco/eco.mk
include eco/layout.mk

SHELL := /bin/bash
DESIGN := sfm_chip
DESIGN_JSON ?= design.json
NUM_MULT ?= 6
BUILD_DIR ?= build/$(DESIGN)
SDC_FILE ?= constraints/func.sdc
PYTHON ?= python3
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

export DESIGN_JSON NUM_MULT BUILD_DIR SDC_FILE

# speed grades
# The layout is built at the 115 MHz grade, and the same masks are signed off at 120 MHz as well.
# CORE_PERIOD_NS is the core_clk period in ns of the power runs and of the hand-off read-back. It
# never reaches a layout stage, whose constraints keep the default.
CORE_PERIOD_DEFAULT := 8.695
GRADE_120_PERIOD := 8.333
CORE_PERIOD_NS ?= $(CORE_PERIOD_DEFAULT)
unexport CORE_PERIOD_NS
grade_suffix = $(if $(filter $(CORE_PERIOD_DEFAULT),$(CORE_PERIOD_NS)),,_$(CORE_PERIOD_NS))
GRADES_MHZ = 115=$(CORE_PERIOD_DEFAULT) 120=$(GRADE_120_PERIOD)
grade_mhz = $(or $(patsubst %=$(CORE_PERIOD_NS),%,$(filter %=$(CORE_PERIOD_NS),$(GRADES_MHZ))),\
    $(error no speed grade has a core period of $(CORE_PERIOD_NS) ns))
export SYNTH_DIR := $(BUILD_DIR)
export THREADS := $(SYNTH_THREADS)

RTL_FILES = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
CONSTRAINTS = constraints/common.sdc $(SDC_FILE)
LAYOUT_SETUP = flow/setup.tcl flow/report.tcl $(CONSTRAINTS)

.PHONY: all synth floorplan place cts route final picture check check-floorplan check-log equiv early ci function clean FORCE

all: place picture

# Each stage keeps in its .ok file the hash of the command and of every input it read, and runs
# again only when that hash changes, because build/ outlives checkouts and file dates say little.
# $(call stage,name,inputs,command)
define stage
	@mkdir -p $(BUILD_DIR)/logs
	@set -o pipefail; \
	hash=$$( { echo '$(3)'; cat $(2); } | sha256sum | cut -d' ' -f1 ) || { echo "$(1): an input is missing"; exit 1; }; \
	if [ -f $@ ] && [ "$$(cat $@)" = "$$hash" ]; then \
	    echo "$(1): up to date"; \
	else \
	    echo "$(1): running, log in $(BUILD_DIR)/logs/$(1).log"; \
	    rm -f $@; \
	    $(3) > $(BUILD_DIR)/logs/$(1).log 2>&1 || { tail -20 $(BUILD_DIR)/logs/$(1).log; exit 1; }; \
	    echo $$hash > $@; \
	fi
endef

# synthesis
synth: $(BUILD_DIR)/1_synth.ok
$(BUILD_DIR)/1_synth.ok: FORCE
	$(call stage,synth,$(DESIGN_JSON) $(RTL_FILES) tools/synth.tcl $(CONSTRAINTS),NUM_MULT=$(NUM_MULT) $(SYNTH))

# floorplan, pad ring, macros, scan flops and power grid
floorplan: $(BUILD_DIR)/2_floorplan.ok
$(BUILD_DIR)/2_floorplan.ok: $(BUILD_DIR)/1_synth.ok FORCE
	$(call stage,floorplan,$(LAYOUT_SETUP) flow/floorplan.tcl flow/pad_order.tcl flow/pad_ring.tcl flow/macros.tcl \
	    flow/scan_swap.tcl flow/power_grid.tcl $(BUILD_DIR)/1_synth.v,$(LAYOUT) flow/floorplan.tcl)

# placement with the scan chains
place: $(BUILD_DIR)/3_place.ok
$(BUILD_DIR)/3_place.ok: $(BUILD_DIR)/2_floorplan.ok FORCE
	$(call stage,place,$(LAYOUT_SETUP) flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl \
	    $(BUILD_DIR)/2_floorplan.odb,$(LAYOUT) flow/place.tcl)

# clock tree and timing repair
cts: $(BUILD_DIR)/4_cts.ok
$(BUILD_DIR)/4_cts.ok: $(BUILD_DIR)/3_place.ok FORCE
	$(call stage,cts,$(LAYOUT_SETUP) flow/cts.tcl $(BUILD_DIR)/3_place.odb,$(LAYOUT) flow/cts.tcl)

# global and detailed routing
route: $(BUILD_DIR)/5_route.ok
$(BUILD_DIR)/5_route.ok: $(BUILD_DIR)/4_cts.ok FORCE
	$(call stage,route,$(LAYOUT_SETUP) flow/route.tcl $(BUILD_DIR)/4_cts.odb,$(LAYOUT) flow/route.tcl)

# repair on extracted wires, with the changed nets routed again, in the functional mode and
# then in shift, whose scan inputs need hold at the chain heads
eco: $(BUILD_DIR)/5_eco_shift.ok
$(BUILD_DIR)/5_eco.ok: $(BUILD_DIR)/5_route.ok FORCE
	$(call stage,eco,$(LAYOUT_SETUP) flow/eco.tcl $(BUILD_DIR)/5_route.odb,\
	    ECO_FROM=5_route ECO_TO=5_eco $(LAYOUT) flow/eco.tcl)

$(BUILD_DIR)/5_eco_shift.ok: $(BUILD_DIR)/5_eco.ok FORCE
	$(call stage,eco_shift,$(LAYOUT_SETUP) constraints/shift.sdc flow/eco.tcl $(BUILD_DIR)/5_eco.odb,\
	    SDC_FILE=constraints/shift.sdc ECO_FROM=5_eco ECO_TO=5_eco_shift $(LAYOUT) flow/eco.tcl)

# filler cells and final views
final: $(BUILD_DIR)/6_final.ok
$(BUILD_DIR)/6_final.ok: $(BUILD_DIR)/5_eco_shift.ok FORCE
	$(call stage,final,$(LAYOUT_SETUP) flow/final.tcl flow/spares.tcl flow/supply_eco.tcl $(BUILD_DIR)/5_eco_shift.odb,$(LAYOUT) flow/final.tcl)

# GDS with the cell layouts, seal ring and fill, and a picture of the routed design
gds: $(BUILD_DIR)/6_gds.ok $(BUILD_DIR)/6_export.ok $(BUILD_DIR)/final.ok
$(BUILD_DIR)/6_gds.ok: $(BUILD_DIR)/6_final.ok FORCE
	$(call stage,gds,flow/gds.py $(BUILD_DIR)/6_final.def,\
	    $(KLAYOUT_PYTHON) flow/gds.py --def $(BUILD_DIR)/6_final.def --output $(BUILD_DIR)/6_final.gds)

# The router's database is of its own format, so sign-off reads one that OpenROAD writes.
$(BUILD_DIR)/6_export.ok: $(BUILD_DIR)/6_final.ok FORCE
	$(call stage,export,flow/export.tcl $(BUILD_DIR)/6_final.def,$(PICTURE_EXE) -no_init -exit flow/export.tcl)

$(BUILD_DIR)/final.ok: $(BUILD_DIR)/6_final.ok FORCE
	$(call stage,final_picture,flow/picture.tcl $(BUILD_DIR)/6_final.def,\
	    PICTURE_DEF=$(BUILD_DIR)/6_final.def PICTURE_PNG=$(BUILD_DIR)/final.png $(PICTURE) flow/picture.tcl)

# clock tree read back: insertion delay, skew and the setup cost of gating
clock-tree: $(BUILD_DIR)/4_cts.ok
	$(PYTHON) scripts/clock_tree.py --sinks $(BUILD_DIR)/reports/4_cts_clock_sinks.txt \
	    --paths $(BUILD_DIR)/reports/4_cts_setup_clock_paths.txt

# sign-off of the die that ships, revision 3, at both grades, then the project's own scripts on it
# Every layout is built first, the base and revision 2 as well since revision 3 edits them, and a
# failed build stops the target. The three GDS stages take a quarter of an hour each and run side
# by side. The two sign-off runs then go one after the other, since one run takes up to 20 GB,
# while the scripts run beside them: floorplan, scan, reset and power at 115 MHz, and power again at
# 120 MHz. The target fails if any of them fails. SIGNOFF_FLAGS goes to both runs, for example
# --release for a release run. The base's own sign-off is signoff-base, whose record is the release
# 1.4 run signoff-9, and revision 2's is signoff-rev2.
SIGNOFF_FLAGS ?=
signoff:
	$(MAKE) -j3 signoff-build
	$(MAKE) -k -j2 signoff-runs signoff-scripts

.PHONY: signoff-runs signoff-scripts
signoff-runs:
	status=0; \
	$(MAKE) signoff-$(SHIPPING) || status=1; \
	$(MAKE) signoff-$(SHIPPING)-120 || status=1; \
	exit $$status

signoff-scripts:
	$(MAKE) -k scripts-$(SHIPPING) $(SHIPPING)-power-120

signoff-build: gds $(REVISIONS:%=%-build) grade-120-design

signoff-base: gds
	signoff run signoff/$(DESIGN).toml $(SIGNOFF_FLAGS)

# base scripts
# The clock tree is read from the CTS stage's reports, which only the base has.
scripts-base:
	$(MAKE) -k check-floorplan clock-tree scan-shift scan-capture reset-x power top-stack-drc

# The kit's decks on the die's top metal stack with the pad cells' own layout, which the sign-off
# command's DRC does not hold against the core's supply straps (scripts/top_stack_drc.py). The kit's
# runner starts a thread per core for each deck, so the check keeps to the layout's cores.
TOP_STACK_DRC = taskset -c $(LAYOUT_CPUS) $(KLAYOUT_PYTHON) scripts/top_stack_drc.py --cores 4
.PHONY: top-stack-drc
top-stack-drc: $(BUILD_DIR)/6_gds.ok
	$(TOP_STACK_DRC) --gds $(BUILD_DIR)/6_final.gds --top $(DESIGN) --out $(BUILD_DIR)/verify/top_stack_drc

.PHONY: signoff-build signoff-base scripts-base

# picture of the final layout for the README (doc/layout.png), with the spare islands and hook
# ties of the spare map in their own colour
.PHONY: layout-picture
layout-picture: $(BUILD_DIR)/6_final.ok
	$(KLAYOUT_PYTHON) scripts/layout_picture.py --def $(BUILD_DIR)/6_final.def --spares $(BUILD_DIR)/spare_map.txt \
	    --output $(BUILD_DIR)/layout.png

# layout picture of the placed design
picture: $(BUILD_DIR)/placed.ok
$(BUILD_DIR)/placed.ok: $(BUILD_DIR)/3_place.ok FORCE
	$(call stage,picture,flow/picture.tcl $(BUILD_DIR)/3_place.def,\
	    PICTURE_DEF=$(BUILD_DIR)/3_place.def PICTURE_PNG=$(BUILD_DIR)/placed.png $(PICTURE) flow/picture.tcl)

# checks
check: check-floorplan check-log

check-floorplan: $(BUILD_DIR)/3_place.ok
	$(PYTHON) scripts/check_floorplan.py --def $(BUILD_DIR)/3_place.def --floorplan $(BUILD_DIR)/2_floorplan.def \
	    --chains $(BUILD_DIR)/scan_chains.txt

check-log: $(BUILD_DIR)/3_place.ok
	$(PYTHON) tools/check_flow_log.py $(BUILD_DIR)/logs/floorplan.log $(BUILD_DIR)/logs/place.log

# Every grade's constraints, limits and sign-off settings against its core period, then the same
# check on a copy of the constraints whose irq bound is left at the default grade, which must fail.
GRADES = $(CORE_PERIOD_DEFAULT)=signoff/sfm_chip.limits.toml=signoff/sfm_chip.toml,signoff/sfm_chip_eco.toml,signoff/sfm_chip_rev3.toml,signoff/sfm_chip_rev4.toml \
    $(GRADE_120_PERIOD)=signoff/sfm_chip_120.limits.toml=signoff/sfm_chip_rev3_120.toml,signoff/sfm_chip_rev4_120.toml
GRADE_CHECK = $(PYTHON) scripts/check_grades.py --default $(CORE_PERIOD_DEFAULT) --design design.json $(GRADES:%=--grade %)
STALE_BOUND_DIR = $(BUILD_DIR)/check_grades
.PHONY: check-grades
check-grades:
	$(GRADE_CHECK) --sdc constraints/func.sdc
	@mkdir -p $(STALE_BOUND_DIR)
	sed 's/-to \[get_ports irq\] $$core_period$$/-to [get_ports irq] $(CORE_PERIOD_DEFAULT)/' constraints/func.sdc \
	    > $(STALE_BOUND_DIR)/stale_bound.sdc
	@if cmp -s constraints/func.sdc $(STALE_BOUND_DIR)/stale_bound.sdc; then \
	    echo "check-grades: the irq bound of the copy was not changed"; exit 1; fi
	@if $(GRADE_CHECK) --sdc $(STALE_BOUND_DIR)/stale_bound.sdc > $(STALE_BOUND_DIR)/stale_bound.log 2>&1; then \
	    echo "check-grades: a bound left at $(CORE_PERIOD_DEFAULT) ns passed the check"; exit 1; fi
	@grep "^FAIL  $(GRADE_120_PERIOD) ns: bound $(CORE_PERIOD_DEFAULT) ns" $(STALE_BOUND_DIR)/stale_bound.log \
	    || { echo "check-grades: the stale bound failed for another reason, see $(STALE_BOUND_DIR)/stale_bound.log"; exit 1; }

equiv: $(BUILD_DIR)/3_place.ok
	$(EQUIV) $(BUILD_DIR) 3_place

early: $(BUILD_DIR)/3_place.ok
	signoff run signoff/$(DESIGN).toml --early $(BUILD_DIR)/3_place.def --out build/ci/early

# RTL checks of every landing on the revision that ships: lock, design, testbench, mutants and
# coverage, with its patched sources and its own sign-off configuration
function: $(SHIPPING)-sources
	signoff run $($(SHIPPING)_CONFIG) --only lock,design,bench,mutants,coverage --out build/ci/function

# the test command of every landing
# The three testbenches below run on the revision that ships, each from its patched copy.
SHIPPING_SOURCES = $(call rev_sources,$(SHIPPING))

# BIST against a stuck cell in one memory of each size, in four states
.PHONY: bist-fault
bist-fault: $(SHIPPING)-sources
	$(BIST_FAULT) $(BUILD_DIR)/verify/$(SHIPPING)/bist_fault $(SHIPPING_SOURCES)/rtl $($(SHIPPING)_CONFIG)

# the edges of the clock enables (enable write against a first sample, disable and BIST with
# updates in flight, table load from idle)
.PHONY: edge-bench
edge-bench: $(SHIPPING)-sources
	$(EDGE_BENCH) $(BUILD_DIR)/verify/$(SHIPPING)/edge_bench $(SHIPPING_SOURCES)/rtl $($(SHIPPING)_CONFIG) tb/edge_tb_mult8.runs

# table loads restarted by TABLE_LOAD and BIST at their last word, then one STATUS read swept a
# core cycle at a time across the end of a load and of BIST
# Revisions 1 and 2 fail the restarts (the table-restart erratum) and revisions 1 to 3 the sweep:
# restart-bench-rev1, restart-bench-rev2 and restart-sweep-rev3 keep those runs, outside CI.
.PHONY: restart-bench restart-bench-rev1 restart-bench-rev2 restart-sweep-rev3
restart-bench: $(SHIPPING)-sources
	RTL=$(SHIPPING_SOURCES)/rtl BUILD_DIR=$(BUILD_DIR)/unit/$(SHIPPING) $(SHIPPING_SOURCES)/tb/unit/run.sh restart
	RTL=$(SHIPPING_SOURCES)/rtl BUILD_DIR=$(BUILD_DIR)/unit/$(SHIPPING) $(SHIPPING_SOURCES)/tb/unit/run.sh restart +end_sweep

restart-sweep-rev3: rev3-sources
	RTL=build/eco/rev3/src/rtl BUILD_DIR=$(BUILD_DIR)/unit/rev3 tb/unit/run.sh restart +end_sweep

restart-bench-rev1:
	RTL=rtl BUILD_DIR=$(BUILD_DIR)/unit/rev1 tb/unit/run.sh restart

restart-bench-rev2: rev2-sources
	RTL=build/eco/rev2/src/rtl BUILD_DIR=$(BUILD_DIR)/unit/rev2 tb/unit/run.sh restart

ci: check-grades function bist-fault edge-bench restart-bench place check equiv early

clean:
	rm -rf $(BUILD_DIR)

.PHONY: eco gds clock-tree signoff

FORCE:

# own checks on the laid-out chip: scan shift, four-state reset and power
# They read the final stage unless VERIFY_STAGE names another, such as 3_place, whose power then
# rests on placement parasitics.
VERIFY_STAGE ?= 6_final
VERIFY_DIR ?= $(BUILD_DIR)/verify
VERIFY_NETLIST = $(BUILD_DIR)/$(VERIFY_STAGE).v
VERIFY_DEPENDS = $(if $(filter 6_final,$(VERIFY_STAGE)),$(BUILD_DIR)/6_final.ok)
POWER_RUNS = idle quarter workload
POWER_FIGURES ?= $(BUILD_DIR)/power_figures$(grade_suffix).txt

.PHONY: scan-shift scan-capture reset-x power

scan-shift: $(VERIFY_DEPENDS)
	$(SCAN_SHIFT) $(VERIFY_NETLIST) $(BUILD_DIR)/scan_chains.txt $(VERIFY_DIR)/scan

# own folder, since both scan runners write registers.sdf
scan-capture: $(VERIFY_DEPENDS)
	$(SCAN_CAPTURE) $(VERIFY_NETLIST) $(BUILD_DIR)/scan_chains.txt $(VERIFY_DIR)/capture

reset-x: $(VERIFY_DEPENDS)
	@mkdir -p $(VERIFY_DIR)/reset
	@printf '%s\n' $(RTL_FILES) > $(VERIFY_DIR)/reset/rtl.f
	$(RESET_X) $(VERIFY_DIR)/reset $(VERIFY_DIR)/reset/rtl.f $(BUILD_DIR)/1_synth.v $(VERIFY_NETLIST)

POWER_DIR = $(VERIFY_DIR)/power$(grade_suffix)
power: $(VERIFY_DEPENDS)
	$(POWER_ACTIVITY) $(VERIFY_NETLIST) $(POWER_DIR) $(POWER_RUNS)
	POWER_DATABASE=$(BUILD_DIR)/$(VERIFY_STAGE).odb POWER_SPEF=$(BUILD_DIR)/$(VERIFY_STAGE).spef \
	    POWER_DIR=$(POWER_DIR) POWER_RUNS="$(POWER_RUNS)" CORE_PERIOD_NS=$(CORE_PERIOD_NS) \
	    POWER_PARASITICS=$(if $(filter 6_final,$(VERIFY_STAGE)),extracted,estimated) \
	    $(POWER_ANALYSIS) scripts/power.tcl > $(POWER_DIR)/power.log 2>&1 || { tail -20 $(POWER_DIR)/power.log; exit 1; }
	$(PYTHON) scripts/power_figures.py --dir $(POWER_DIR) --database $(BUILD_DIR)/$(VERIFY_STAGE).odb \
	    --netlist $(VERIFY_NETLIST) --parasitics $(if $(filter 6_final,$(VERIFY_STAGE)),extracted,estimated) \
	    --period $(CORE_PERIOD_NS) \
	    --sram-lib-dir $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib --out $(POWER_FIGURES) \
	    $(if $(POWER_DOCUMENT),--document $(POWER_DOCUMENT) --layout "$(POWER_LAYOUT)")

# supply feed points of the drop analysis, in the file that the sign-off configuration includes
power-sources: $(BUILD_DIR)/6_final.ok
	$(PYTHON) scripts/power_sources.py --def $(BUILD_DIR)/6_final.def --out signoff/$(DESIGN).sources.toml

# power document: the tables of make power, then the drop table and map of a sign-off run
POWER_LAYOUT ?= the layout of commit $(shell git log -1 --format=%h)
IR_RUN ?= build/signoff/$(DESIGN)
IR_RUN_NAME ?= the sign-off run in $(IR_RUN)
power-doc:
	$(MAKE) power POWER_DOCUMENT=doc/power.rst
	$(KLAYOUT_PYTHON) scripts/drop_map.py --ir $(IR_RUN)/ir --report $(IR_RUN)/report.json \
	    --sources signoff/$(DESIGN).sources.toml --def $(BUILD_DIR)/6_final.def \
	    --sram-lef-dir $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef \
	    --run "$(IR_RUN_NAME) on $(POWER_LAYOUT)" --picture doc/drop_map.png --document doc/power.rst

.PHONY: power-sources power-doc

# the power script's per-instance table of a run against the sign-off command's, and the run's
# cell power by clock branch and tree level
SIGNOFF_POWER ?= build/signoff/$(DESIGN)/power
POWER_RUN ?= workload
.PHONY: power-compare power-breakdown
power-compare:
	$(PYTHON) scripts/power_compare.py --ours $(VERIFY_DIR)/power/$(POWER_RUN)_instances.tsv \
	    --signoff $(SIGNOFF_POWER)/instances.tsv --run $(POWER_RUN)

power-breakdown:
	$(PYTHON) scripts/power_breakdown.py --netlist $(VERIFY_NETLIST) --power $(VERIFY_DIR)/power/$(POWER_RUN)_instances.tsv \
	    --activity $(VERIFY_DIR)/power/$(POWER_RUN)_nets.saif --run $(POWER_RUN) --out $(VERIFY_DIR)/power/$(POWER_RUN)_breakdown.txt

# hand-off views of the signed-off layout into HANDOFF_DIR, with sign-off's parasitics of the same
# layout: GDS, abstract LEF, netlists, SPEF and a timing model for each corner, SDC of each mode
HANDOFF_DIR ?= build/handoff
SIGNOFF_DIR ?= build/signoff/$(DESIGN)
HANDOFF_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_VIEWS = sfm_chip.gds sfm_chip.lef sfm_chip.v sfm_chip_supply.v sfm_chip_func_model.sdc \
    $(foreach grade,$(GRADES_MHZ),sfm_chip_func_$(firstword $(subst =, ,$(grade))).sdc) \
    sfm_chip_scan_chains.txt constraints/common.sdc constraints/func.sdc constraints/shift.sdc \
    $(foreach corner,$(HANDOFF_CORNERS),sfm_chip_$(corner).lib sfm_chip_$(corner).spef)

.PHONY: handoff handoff-check pad-table

# handoff_views(build folder, sign-off folder, chain list, hand-off folder)
define handoff_views
	@mkdir -p $(1)/logs
	rm -rf $(4)
	$(PYTHON) scripts/handoff.py collect --build $(1) --signoff $(2) --chains $(3) --out $(4) $(GRADES_MHZ:%=--grade %)
	BUILD_DIR=$(1) HANDOFF_DIR=$(4) $(LAYOUT) flow/handoff.tcl > $(1)/logs/handoff.log 2>&1 \
	    || { tail -20 $(1)/logs/handoff.log; exit 1; }
	for corner in $(HANDOFF_CORNERS); do \
	    BUILD_DIR=$(1) HANDOFF_DIR=$(4) VIEW_CORNER=$$corner $(LAYOUT) flow/views.tcl > $(1)/logs/views_$$corner.log 2>&1 \
	        || { tail -20 $(1)/logs/views_$$corner.log; exit 1; }; \
	done
	$(PYTHON) scripts/handoff.py manifest --out $(4) --expect $(HANDOFF_VIEWS)
endef

handoff: $(BUILD_DIR)/6_gds.ok $(BUILD_DIR)/6_export.ok
	$(call handoff_views,$(BUILD_DIR),$(SIGNOFF_DIR),$(BUILD_DIR)/scan_chains.txt,$(HANDOFF_DIR))

# read-back of the hand-off views, each in the tool that will use it, with the result bus against
# sign-off's timing in SIGNOFF_DIR
TIMER ?= sta
OPENROAD ?= openroad
handoff-check:
	$(KLAYOUT_PYTHON) scripts/handoff_readback.py --dir $(HANDOFF_DIR) --work $(BUILD_DIR)/handoff_check$(grade_suffix) \
	    --grade $(grade_mhz) --period $(CORE_PERIOD_NS) --signoff $(SIGNOFF_DIR) --timer "taskset -c $(LAYOUT_CPUS) $(TIMER)" --openroad "taskset -c $(LAYOUT_CPUS) $(OPENROAD)"

# pad order table of the integration notes, from the final DEF; PAD_TABLE_RUN names the layout
pad-table: $(BUILD_DIR)/6_final.ok
	$(PYTHON) scripts/pad_table.py --def $(BUILD_DIR)/6_final.def --order flow/pad_order.tcl \
	    --run "$(PAD_TABLE_RUN)" --update doc/integration.rst

# setup slack into the enable pin of every clock gate, from the final database
.PHONY: gate-enables
gate-enables: $(BUILD_DIR)/6_final.ok
	$(LAYOUT) flow/gate_enables.tcl > $(BUILD_DIR)/logs/gate_enables.log 2>&1 || { tail -20 $(BUILD_DIR)/logs/gate_enables.log; exit 1; }
	tail -1 $(BUILD_DIR)/reports/6_final_gate_enables.txt

# slow-corner setup slack of the final layout on sign-off's own parasitics (SIGNOFF_DIR), on the
# router's nominal extraction, on the same scaled to sign-off's slow-corner capacitance, and on
# the slow copy that the final stage timed with
RC_PROBE_DIR = $(BUILD_DIR)/rc_probe
.PHONY: rc-probe
rc-probe: $(BUILD_DIR)/6_final.ok
	@mkdir -p $(RC_PROBE_DIR)
	rm -f $(RC_PROBE_DIR)/endpoints.txt
	cp $(SIGNOFF_DIR)/parasitics/slow_1p08V_125C.spef $(RC_PROBE_DIR)/signoff.spef
	RC_PROBE_DIR=$(RC_PROBE_DIR) RC_PROBE_STEP=extract $(LAYOUT) flow/rc_probe.tcl > $(RC_PROBE_DIR)/extract.log 2>&1 \
	    || { tail -20 $(RC_PROBE_DIR)/extract.log; exit 1; }
	for run in signoff:$(RC_PROBE_DIR)/signoff.spef flow:$(RC_PROBE_DIR)/flow.spef \
	        flow_max:$(RC_PROBE_DIR)/flow_max.spef stage_slow:$(BUILD_DIR)/6_final.slow.spef; do \
	    name=$${run%%:*}; \
	    RC_PROBE_DIR=$(RC_PROBE_DIR) RC_PROBE_STEP=time RC_PROBE_SPEF=$${run#*:} RC_PROBE_OUT=$(RC_PROBE_DIR)/$$name.tsv \
	        $(LAYOUT) flow/rc_probe.tcl > $(RC_PROBE_DIR)/$$name.log 2>&1 || { tail -20 $(RC_PROBE_DIR)/$$name.log; exit 1; }; \
	done
	$(PYTHON) scripts/rc_probe_table.py --dir $(RC_PROBE_DIR) --runs signoff flow flow_max stage_slow
