# Prescott-SFM: synthesis and layout of sfm_chip

include tools/tools.mk

SHELL := /bin/bash
DESIGN := sfm_chip
DESIGN_JSON ?= design.json
NUM_MULT ?= 6
BUILD_DIR ?= build/$(DESIGN)
SDC_FILE ?= constraints/func.sdc
PYTHON ?= python3

export DESIGN_JSON NUM_MULT BUILD_DIR SDC_FILE
export SYNTH_DIR := $(BUILD_DIR)
export THREADS := $(SYNTH_THREADS)

RTL_FILES = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
CONSTRAINTS = constraints/common.sdc $(SDC_FILE)
LAYOUT_SETUP = flow/setup.tcl flow/report.tcl $(CONSTRAINTS)

.PHONY: all synth floorplan place cts route final picture check check-floorplan check-log equiv early clean FORCE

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
	$(call stage,place,$(LAYOUT_SETUP) flow/place.tcl flow/scan_stitch.tcl \
	    $(BUILD_DIR)/2_floorplan.odb,$(LAYOUT) flow/place.tcl)

# clock tree and timing repair
cts: $(BUILD_DIR)/4_cts.ok
$(BUILD_DIR)/4_cts.ok: $(BUILD_DIR)/3_place.ok FORCE
	$(call stage,cts,$(LAYOUT_SETUP) flow/cts.tcl $(BUILD_DIR)/3_place.odb,$(LAYOUT) flow/cts.tcl)

# global and detailed routing
route: $(BUILD_DIR)/5_route.ok
$(BUILD_DIR)/5_route.ok: $(BUILD_DIR)/4_cts.ok FORCE
	$(call stage,route,$(LAYOUT_SETUP) flow/route.tcl $(BUILD_DIR)/4_cts.odb,$(LAYOUT) flow/route.tcl)

# filler cells and final views
final: $(BUILD_DIR)/6_final.ok
$(BUILD_DIR)/6_final.ok: $(BUILD_DIR)/5_route.ok FORCE
	$(call stage,final,$(LAYOUT_SETUP) flow/final.tcl $(BUILD_DIR)/5_route.odb,$(LAYOUT) flow/final.tcl)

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

equiv: $(BUILD_DIR)/3_place.ok
	$(EQUIV) $(BUILD_DIR) 3_place

early: $(BUILD_DIR)/3_place.ok
	signoff run signoff/$(DESIGN).toml --early $(BUILD_DIR)/3_place.def

clean:
	rm -rf $(BUILD_DIR)

FORCE:
