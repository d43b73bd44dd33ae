# Layout of the metal-only change, included by the top Makefile

# The top Makefile sets its own variables after this file is read, so the base's folder is taken
# from the command line or else given here.
ECO_BASE_DIR := $(or $(BUILD_DIR),build/sfm_chip)
ECO_LAYOUT_DIR ?= build/sfm_chip_eco
ECO_CHANGES ?= eco/changes.txt
ECO_DESIGN_JSON = $(ECO_SOURCES)/design.json
ECO_RTL_FILES = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_DESIGN_JSON))
ECO_BASE_VIEWS = $(addprefix $(ECO_BASE_DIR)/,6_final.odb spare_map.txt 6_final.slow.spef.core 6_final.fast.spef.core)
ECO_STAGE_ENV = ECO_BASE_DIR=$(ECO_BASE_DIR) ECO_SPARE_MAP=$(ECO_BASE_DIR)/spare_map.txt

.PHONY: eco-synth eco-layout eco-gds eco-export eco-picture signoff-eco eco-reader-test

# The ECO's stages keep their logs and .ok files in its own folder; private keeps that folder
# from passing to the base's stages that they depend on.
$(addprefix $(ECO_LAYOUT_DIR)/,1_synth.ok 6_final.ok 6_gds.ok 6_export.ok final.ok): private BUILD_DIR = $(ECO_LAYOUT_DIR)

# synthesis of the patched RTL, for the equivalence of the ECO's netlist
eco-synth: $(ECO_LAYOUT_DIR)/1_synth.ok
$(ECO_LAYOUT_DIR)/1_synth.ok: eco-sources FORCE
	$(call stage,eco_synth,$(ECO_DESIGN_JSON) $(ECO_RTL_FILES) tools/synth.tcl $(CONSTRAINTS),\
	    DESIGN_JSON=$(ECO_DESIGN_JSON) SYNTH_DIR=$(ECO_LAYOUT_DIR) NUM_MULT=$(NUM_MULT) $(SYNTH))

# the change list on the base's final layout, with its timing and acceptance report
eco-layout: $(ECO_LAYOUT_DIR)/6_final.ok
$(ECO_LAYOUT_DIR)/6_final.ok: $(ECO_BASE_DIR)/6_final.ok FORCE
	$(call stage,eco_layout,$(LAYOUT_SETUP) flow/metal_eco.tcl $(ECO_CHANGES) $(ECO_BASE_VIEWS),\
	    $(ECO_STAGE_ENV) ECO_CHANGES=$(ECO_CHANGES) BUILD_DIR=$(ECO_LAYOUT_DIR) $(LAYOUT) flow/metal_eco.tcl)

# GDS with fill made anew, and the database that sign-off reads
eco-gds: $(ECO_LAYOUT_DIR)/6_gds.ok
$(ECO_LAYOUT_DIR)/6_gds.ok: $(ECO_LAYOUT_DIR)/6_final.ok FORCE
	$(call stage,eco_gds,flow/gds.py $(ECO_LAYOUT_DIR)/6_final.def,\
	    $(KLAYOUT_PYTHON) flow/gds.py --def $(ECO_LAYOUT_DIR)/6_final.def --output $(ECO_LAYOUT_DIR)/6_final.gds)

eco-export: $(ECO_LAYOUT_DIR)/6_export.ok
$(ECO_LAYOUT_DIR)/6_export.ok: $(ECO_LAYOUT_DIR)/6_final.ok FORCE
	$(call stage,eco_export,flow/export.tcl $(ECO_LAYOUT_DIR)/6_final.def,\
	    BUILD_DIR=$(ECO_LAYOUT_DIR) $(PICTURE_EXE) -no_init -exit flow/export.tcl)

eco-picture: $(ECO_LAYOUT_DIR)/final.ok
$(ECO_LAYOUT_DIR)/final.ok: $(ECO_LAYOUT_DIR)/6_final.ok FORCE
	$(call stage,eco_picture,flow/picture.tcl $(ECO_LAYOUT_DIR)/6_final.def,\
	    PICTURE_DEF=$(ECO_LAYOUT_DIR)/6_final.def PICTURE_PNG=$(ECO_LAYOUT_DIR)/final.png $(PICTURE) flow/picture.tcl)

# The frozen check compares with the base's own sign-off database.
signoff-eco: eco-synth eco-gds eco-export $(ECO_BASE_DIR)/6_export.ok
	signoff run signoff/sfm_chip_eco.toml $(SIGNOFF_FLAGS)

# the project's scripts on the change's layout
# The change adds, moves and resizes no cell and leaves the scan chains as they are, so the base's
# floorplan DEF, chain report and spare map stand for it. The floorplan check reads the change's
# final DEF where the base's reads its placed one. There is no clock tree report, because the
# change has no CTS stage.
ECO_VERIFY_DIR ?= $(ECO_LAYOUT_DIR)/verify
ECO_NETLIST = $(ECO_LAYOUT_DIR)/6_final.v
ECO_CHAINS = $(ECO_BASE_DIR)/scan_chains.txt
ECO_POWER_FIGURES ?= $(ECO_LAYOUT_DIR)/power_figures.txt

.PHONY: scripts-eco eco-check-floorplan eco-scan-shift eco-scan-capture eco-reset-x eco-power
scripts-eco:
	$(MAKE) -k eco-check-floorplan eco-scan-shift eco-scan-capture eco-reset-x eco-power

eco-check-floorplan: $(ECO_LAYOUT_DIR)/6_final.ok
	$(PYTHON) scripts/check_floorplan.py --def $(ECO_LAYOUT_DIR)/6_final.def --floorplan $(ECO_BASE_DIR)/2_floorplan.def \
	    --chains $(ECO_CHAINS) --spares $(ECO_BASE_DIR)/spare_map.txt

eco-scan-shift: $(ECO_LAYOUT_DIR)/6_final.ok
	$(SCAN_SHIFT) $(ECO_NETLIST) $(ECO_CHAINS) $(ECO_VERIFY_DIR)/scan

eco-scan-capture: $(ECO_LAYOUT_DIR)/6_final.ok
	$(SCAN_CAPTURE) $(ECO_NETLIST) $(ECO_CHAINS) $(ECO_VERIFY_DIR)/capture

# patched RTL, the patched RTL's synthesis and the final netlist, with the patched testbench
eco-reset-x: eco-synth $(ECO_LAYOUT_DIR)/6_final.ok
	@mkdir -p $(ECO_VERIFY_DIR)/reset
	@printf '%s\n' $(ECO_RTL_FILES) > $(ECO_VERIFY_DIR)/reset/rtl.f
	RESET_BENCH=$(ECO_SOURCES)/tb/reset_x_tb.sv $(RESET_X) $(ECO_VERIFY_DIR)/reset $(ECO_VERIFY_DIR)/reset/rtl.f \
	    $(ECO_LAYOUT_DIR)/1_synth.v $(ECO_NETLIST)

# The metal stage writes the final netlist, database and nominal SPEF into the change's folder
# as the base's final stage does, so the power steps read them there.
eco-power: eco-sources $(ECO_LAYOUT_DIR)/6_final.ok
	DESIGN_JSON=$(ECO_DESIGN_JSON) CHIP_BENCH=$(ECO_SOURCES)/tb/sfm_chip_tb.sv \
	    $(POWER_ACTIVITY) $(ECO_NETLIST) $(ECO_VERIFY_DIR)/power $(POWER_RUNS)
	POWER_DATABASE=$(ECO_LAYOUT_DIR)/6_final.odb POWER_SPEF=$(ECO_LAYOUT_DIR)/6_final.spef \
	    POWER_DIR=$(ECO_VERIFY_DIR)/power POWER_RUNS="$(POWER_RUNS)" POWER_PARASITICS=extracted \
	    $(POWER_ANALYSIS) scripts/power.tcl > $(ECO_VERIFY_DIR)/power/power.log 2>&1 \
	    || { tail -20 $(ECO_VERIFY_DIR)/power/power.log; exit 1; }
	$(PYTHON) scripts/power_figures.py --dir $(ECO_VERIFY_DIR)/power --database $(ECO_LAYOUT_DIR)/6_final.odb \
	    --netlist $(ECO_NETLIST) --parasitics extracted \
	    --sram-lib-dir $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib --out $(ECO_POWER_FIGURES)

# hand-off views of the die that ships, with the parasitics of the ECO's sign-off run; the change
# leaves the scan chains as they are, so the base's chain list stands for it
ECO_HANDOFF_DIR ?= build/handoff_eco
.PHONY: eco-handoff eco-handoff-check
eco-handoff: eco-gds eco-export
	$(call handoff_views,$(ECO_LAYOUT_DIR),$(ECO_SIGNOFF_DIR),$(ECO_CHAINS),$(ECO_HANDOFF_DIR))

eco-handoff-check:
	$(KLAYOUT_PYTHON) scripts/handoff_readback.py --dir $(ECO_HANDOFF_DIR) --work $(ECO_LAYOUT_DIR)/handoff_check \
	    --signoff $(ECO_SIGNOFF_DIR) --timer "taskset -c $(LAYOUT_CPUS) $(TIMER)" --openroad "taskset -c $(LAYOUT_CPUS) $(OPENROAD)"

# Every change list in eco/tests must stop the ECO stage, with the message that its
# "# fails with:" line gives, before any edit.
ECO_TESTS = $(sort $(wildcard eco/tests/*.txt))
eco-reader-test: $(ECO_BASE_DIR)/6_final.ok
	@test -n "$(ECO_TESTS)" || { echo "eco-reader-test: no change lists in eco/tests"; exit 1; }
	@mkdir -p $(ECO_LAYOUT_DIR)/tests
	@passed=0; failed=0; \
	for list in $(ECO_TESTS); do \
	    name=$$(basename $$list .txt); log=$(ECO_LAYOUT_DIR)/tests/$$name.log; \
	    expected=$$(sed -n 's/^# fails with: //p' $$list | head -1); \
	    if [ -z "$$expected" ]; then \
	        echo "$$list: no '# fails with:' line"; failed=$$((failed + 1)); continue; \
	    fi; \
	    if $(ECO_STAGE_ENV) ECO_CHANGES=$$list BUILD_DIR=$(ECO_LAYOUT_DIR)/tests/$$name $(LAYOUT) flow/metal_eco.tcl \
	            > $$log 2>&1; then \
	        echo "$$list: the stage ran through"; failed=$$((failed + 1)); \
	    elif grep -q "^Change list fault: .*$$expected" $$log && ! grep -q "^Change list: " $$log; then \
	        echo "$$list: stopped with '$$expected'"; passed=$$((passed + 1)); \
	    else \
	        echo "$$list: stopped without '$$expected', see $$log"; failed=$$((failed + 1)); \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# documents of the die that ships: the power tables, the drop map of the ECO's sign-off run, the
# pad table and the README's layout picture, each naming the layout it was drawn from
ECO_SIGNOFF_DIR ?= build/signoff/sfm_chip_eco
ECO_DOC_LAYOUT ?= the metal-only change of commit $(shell git log -1 --format=%h)
.PHONY: eco-power-doc eco-pad-table eco-layout-picture
eco-power-doc: eco-power
	$(PYTHON) scripts/power_figures.py --dir $(ECO_VERIFY_DIR)/power --database $(ECO_LAYOUT_DIR)/6_final.odb \
	    --netlist $(ECO_NETLIST) --parasitics extracted \
	    --sram-lib-dir $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib --out $(ECO_LAYOUT_DIR)/power_figures.txt \
	    --document doc/power.rst --layout "$(ECO_DOC_LAYOUT)"
	$(KLAYOUT_PYTHON) scripts/drop_map.py --ir $(ECO_SIGNOFF_DIR)/ir --report $(ECO_SIGNOFF_DIR)/report.json \
	    --sources signoff/$(DESIGN).sources.toml --def $(ECO_LAYOUT_DIR)/6_final.def \
	    --sram-lef-dir $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef \
	    --run "the sign-off run in $(ECO_SIGNOFF_DIR) on $(ECO_DOC_LAYOUT)" --picture doc/drop_map.png --document doc/power.rst

eco-pad-table: $(ECO_LAYOUT_DIR)/6_final.ok
	$(PYTHON) scripts/pad_table.py --def $(ECO_LAYOUT_DIR)/6_final.def --order flow/pad_order.tcl \
	    --run "$(PAD_TABLE_RUN)" --update doc/integration.rst

eco-layout-picture: $(ECO_LAYOUT_DIR)/6_final.ok
	$(KLAYOUT_PYTHON) scripts/layout_picture.py --def $(ECO_LAYOUT_DIR)/6_final.def \
	    --spares $(ECO_BASE_DIR)/spare_map.txt --output $(ECO_LAYOUT_DIR)/layout.png
