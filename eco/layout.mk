# Layout of the metal revisions, included by the top Makefile
#
# A revision's change list edits the final layout of the revision before it, and its stages keep
# their logs and .ok files in its own folder, build/sfm_chip_REV. Targets are named after the
# revision, for example rev3-layout, signoff-rev3 or scripts-rev2.

# The top Makefile sets its own variables after this file is read, so the base's folder is taken
# from the command line or else given here.
ECO_BASE_DIR := $(or $(BUILD_DIR),build/sfm_chip)
rev2_START = $(ECO_BASE_DIR)
rev3_START = build/sfm_chip_rev2
rev4_START = build/sfm_chip_rev3

# spares used by the revisions before
rev2_USED_BEFORE =
rev3_USED_BEFORE = build/sfm_chip_rev2/used_spares.txt
rev4_USED_BEFORE = build/sfm_chip_rev3/used_spares.txt

rev_dir = build/sfm_chip_$(1)
rev_sources = build/eco/$(1)/src
rev_design_json = $(call rev_sources,$(1))/design.json
rev_rtl_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
    $(call rev_design_json,$(1)))
rev_start_views = $(addprefix $($(1)_START)/,6_final.odb 6_final.slow.spef.core 6_final.fast.spef.core) \
    $(ECO_BASE_DIR)/spare_map.txt $($(1)_USED_BEFORE)
rev_stage_env = ECO_BASE_DIR=$($(1)_START) ECO_SPARE_MAP=$(ECO_BASE_DIR)/spare_map.txt \
    ECO_USED_SPARES=$($(1)_USED_BEFORE) ECO_REVISION=$($(1)_NUMBER)
rev_grade_env = ECO_BASE_DIR=$($(1)_START) BUILD_DIR=$(call rev_dir,$(1)) CORE_PERIOD_NS=$(GRADE_120_PERIOD)

REV_STAGES = 1_synth.ok 6_final.ok 6_gds.ok 6_export.ok final.ok
$(foreach rev,$(REVISIONS),$(REV_STAGES:%=build/sfm_chip_$(rev)/%)): private BUILD_DIR = $(patsubst %/,%,$(dir $@))

.PHONY: $(foreach step,synth layout gds export picture,$(REVISIONS:%=%-$(step)))

# synthesis of the patched RTL, for the equivalence of the revision's netlist
$(REVISIONS:%=%-synth): %-synth: build/sfm_chip_%/1_synth.ok
$(REVISIONS:%=build/sfm_chip_%/1_synth.ok): build/sfm_chip_%/1_synth.ok: %-sources FORCE
	$(call stage,$*_synth,$(call rev_design_json,$*) $(call rev_rtl_files,$*) tools/synth.tcl $(CONSTRAINTS),\
	    DESIGN_JSON=$(call rev_design_json,$*) SYNTH_DIR=$(call rev_dir,$*) NUM_MULT=$(NUM_MULT) $(SYNTH))

# the change list on the final layout of the revision before, with its timing and acceptance report
$(REVISIONS:%=%-layout): %-layout: build/sfm_chip_%/6_final.ok
build/sfm_chip_rev2/6_final.ok: $(ECO_BASE_DIR)/6_final.ok
build/sfm_chip_rev3/6_final.ok: build/sfm_chip_rev2/6_final.ok
build/sfm_chip_rev4/6_final.ok: build/sfm_chip_rev3/6_final.ok
# The acceptance report times the change at the 115 MHz grade and then at 120 MHz, on the layout
# before and on the revision's own.
$(REVISIONS:%=build/sfm_chip_%/6_final.ok): build/sfm_chip_%/6_final.ok: FORCE
	$(call stage,$*_layout,$(LAYOUT_SETUP) flow/metal_eco.tcl flow/eco_grade.tcl $($*_CHANGES) $(call rev_start_views,$*),\
	    { $(call rev_stage_env,$*) ECO_CHANGES=$($*_CHANGES) BUILD_DIR=$(call rev_dir,$*) $(LAYOUT) flow/metal_eco.tcl \
	    && $(call rev_grade_env,$*) ECO_GRADE_SIDE=base $(LAYOUT) flow/eco_grade.tcl \
	    && $(call rev_grade_env,$*) ECO_GRADE_SIDE=eco $(LAYOUT) flow/eco_grade.tcl; })

# GDS with the metal fill made anew and the base's own Activ and GatPoly fill, and the database
# that sign-off reads
$(REVISIONS:%=%-gds): %-gds: build/sfm_chip_%/6_gds.ok
$(REVISIONS:%=build/sfm_chip_%/6_gds.ok): build/sfm_chip_%/6_gds.ok: build/sfm_chip_%/6_final.ok $(ECO_BASE_DIR)/6_gds.ok FORCE
	$(call stage,$*_gds,flow/gds.py flow/base_fill.py $(call rev_dir,$*)/6_final.def $(ECO_BASE_DIR)/6_final.gds,\
	    $(KLAYOUT_PYTHON) flow/gds.py --def $(call rev_dir,$*)/6_final.def --output $(call rev_dir,$*)/6_final.gds \
	    && $(KLAYOUT_PYTHON) flow/base_fill.py --base $(ECO_BASE_DIR)/6_final.gds --gds $(call rev_dir,$*)/6_final.gds)

$(REVISIONS:%=%-export): %-export: build/sfm_chip_%/6_export.ok
$(REVISIONS:%=build/sfm_chip_%/6_export.ok): build/sfm_chip_%/6_export.ok: build/sfm_chip_%/6_final.ok FORCE
	$(call stage,$*_export,flow/export.tcl $(call rev_dir,$*)/6_final.def,\
	    BUILD_DIR=$(call rev_dir,$*) $(PICTURE_EXE) -no_init -exit flow/export.tcl)

$(REVISIONS:%=%-picture): %-picture: build/sfm_chip_%/final.ok
$(REVISIONS:%=build/sfm_chip_%/final.ok): build/sfm_chip_%/final.ok: build/sfm_chip_%/6_final.ok FORCE
	$(call stage,$*_picture,flow/picture.tcl $(call rev_dir,$*)/6_final.def,\
	    PICTURE_DEF=$(call rev_dir,$*)/6_final.def PICTURE_PNG=$(call rev_dir,$*)/final.png $(PICTURE) flow/picture.tcl)

# everything that the revision's sign-off reads
$(REVISIONS:%=%-build): %-build: %-sources %-synth %-gds %-export

# The frozen check compares with the base's own sign-off database.
.PHONY: $(REVISIONS:%=signoff-%) $(REVISIONS:%=%-build)
$(REVISIONS:%=signoff-%): signoff-%: %-build $(ECO_BASE_DIR)/6_export.ok
	signoff run $($*_CONFIG) $(SIGNOFF_FLAGS)

# the project's scripts on the revision's layout
# A revision adds, moves and resizes no cell and leaves the scan chains as they are, so the base's
# floorplan DEF, chain report and spare map stand for it. The floorplan check reads the revision's
# final DEF where the base's reads its placed one. There is no clock tree report, because a
# revision has no CTS stage.
rev_verify = build/sfm_chip_$(1)/verify
ECO_CHAINS = $(ECO_BASE_DIR)/scan_chains.txt
REV_SCRIPTS = check-floorplan scan-shift scan-capture reset-x power top-stack-drc
.PHONY: $(REVISIONS:%=scripts-%) $(foreach script,$(REV_SCRIPTS),$(REVISIONS:%=%-$(script)))
$(REVISIONS:%=scripts-%): scripts-%:
	$(MAKE) -k $(foreach script,$(REV_SCRIPTS),$*-$(script))

$(REVISIONS:%=%-check-floorplan): %-check-floorplan: build/sfm_chip_%/6_final.ok
	$(PYTHON) scripts/check_floorplan.py --def $(call rev_dir,$*)/6_final.def --floorplan $(ECO_BASE_DIR)/2_floorplan.def \
	    --chains $(ECO_CHAINS) --spares $(ECO_BASE_DIR)/spare_map.txt

$(REVISIONS:%=%-top-stack-drc): %-top-stack-drc: build/sfm_chip_%/6_gds.ok
	$(TOP_STACK_DRC) --gds $(call rev_dir,$*)/6_final.gds --top $(DESIGN) --out $(call rev_verify,$*)/top_stack_drc

$(REVISIONS:%=%-scan-shift): %-scan-shift: build/sfm_chip_%/6_final.ok
	$(SCAN_SHIFT) $(call rev_dir,$*)/6_final.v $(ECO_CHAINS) $(call rev_verify,$*)/scan

$(REVISIONS:%=%-scan-capture): %-scan-capture: build/sfm_chip_%/6_final.ok
	$(SCAN_CAPTURE) $(call rev_dir,$*)/6_final.v $(ECO_CHAINS) $(call rev_verify,$*)/capture

# patched RTL, the patched RTL's synthesis and the final netlist, with the patched testbench
$(REVISIONS:%=%-reset-x): %-reset-x: %-synth build/sfm_chip_%/6_final.ok
	@mkdir -p $(call rev_verify,$*)/reset
	@printf '%s\n' $(call rev_rtl_files,$*) > $(call rev_verify,$*)/reset/rtl.f
	RESET_BENCH=$(call rev_sources,$*)/tb/reset_x_tb.sv $(RESET_X) $(call rev_verify,$*)/reset \
	    $(call rev_verify,$*)/reset/rtl.f $(call rev_dir,$*)/1_synth.v $(call rev_dir,$*)/6_final.v

# The metal stage writes the final netlist, database and nominal SPEF into the revision's folder
# as the base's final stage does, so the power steps read them there. A grade other than the
# default keeps its runs and figures apart, for example in verify/power_8.333.
rev_power = $(call rev_verify,$(1))/power$(grade_suffix)
rev_power_figures = $(call rev_dir,$(1))/power_figures$(grade_suffix).txt
$(REVISIONS:%=%-power): %-power: %-sources build/sfm_chip_%/6_final.ok
	DESIGN_JSON=$(call rev_design_json,$*) CHIP_BENCH=$(call rev_sources,$*)/tb/sfm_chip_tb.sv \
	    $(POWER_ACTIVITY) $(call rev_dir,$*)/6_final.v $(call rev_power,$*) $(POWER_RUNS)
	POWER_DATABASE=$(call rev_dir,$*)/6_final.odb POWER_SPEF=$(call rev_dir,$*)/6_final.spef \
	    POWER_DIR=$(call rev_power,$*) POWER_RUNS="$(POWER_RUNS)" POWER_PARASITICS=extracted \
	    CORE_PERIOD_NS=$(CORE_PERIOD_NS) $(POWER_ANALYSIS) scripts/power.tcl > $(call rev_power,$*)/power.log 2>&1 \
	    || { tail -20 $(call rev_power,$*)/power.log; exit 1; }
	$(PYTHON) scripts/power_figures.py --dir $(call rev_power,$*) --database $(call rev_dir,$*)/6_final.odb \
	    --netlist $(call rev_dir,$*)/6_final.v --parasitics extracted --period $(CORE_PERIOD_NS) \
	    --sram-lib-dir $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib --out $(call rev_power_figures,$*)

# the 120 MHz grade of the revision that ships: its design description, with core_clk and smp_clk
# at the grade's periods, its sign-off run and its power runs
GRADE_120_DESIGN = build/eco/$(SHIPPING)/grade_120/design.json
.PHONY: grade-120-design signoff-$(SHIPPING)-120 $(SHIPPING)-power-120
grade-120-design: $(SHIPPING)-sources
	@mkdir -p $(dir $(GRADE_120_DESIGN))
	$(PYTHON) scripts/design_grade.py --design $(call rev_design_json,$(SHIPPING)) \
	    --default-period $(CORE_PERIOD_DEFAULT) --period $(GRADE_120_PERIOD) --out $(GRADE_120_DESIGN)

signoff-$(SHIPPING)-120: $(SHIPPING)-build grade-120-design $(ECO_BASE_DIR)/6_export.ok
	signoff run signoff/sfm_chip_$(SHIPPING)_120.toml $(SIGNOFF_FLAGS)

$(SHIPPING)-power-120:
	$(MAKE) $(SHIPPING)-power CORE_PERIOD_NS=$(GRADE_120_PERIOD)

$(SHIPPING)-handoff-check-120:
	$(MAKE) $(SHIPPING)-handoff-check CORE_PERIOD_NS=$(GRADE_120_PERIOD)

# masks that a revision alters: its GDS against the one of the revision before
rev3_MASKS_AGAINST = build/sfm_chip_rev2
rev4_MASKS_AGAINST = build/sfm_chip_rev3
.PHONY: rev3-masks rev4-masks
rev3-masks rev4-masks: rev%-masks: build/sfm_chip_rev%/6_gds.ok
	$(MAKE) $(rev$*_MASKS_AGAINST)/6_gds.ok
	$(KLAYOUT_PYTHON) scripts/mask_compare.py --before $(rev$*_MASKS_AGAINST)/6_final.gds \
	    --after build/sfm_chip_rev$*/6_final.gds --out build/sfm_chip_rev$*/reports/masks.txt

# hand-off views of a revision, with the parasitics of its sign-off run; a revision leaves the
# scan chains as they are, so the base's chain list stands for it
# The read-back times the views at the grade of CORE_PERIOD_NS against that grade's sign-off run,
# for example rev3-handoff-check-120. The parasitics do not depend on the grade.
rev_handoff = build/handoff_$(1)
.PHONY: $(REVISIONS:%=%-handoff) $(REVISIONS:%=%-handoff-check) $(SHIPPING)-handoff-check-120
$(REVISIONS:%=%-handoff): %-handoff: %-gds %-export
	$(call handoff_views,$(call rev_dir,$*),$($*_SIGNOFF_DIR),$(ECO_CHAINS),$(call rev_handoff,$*))

$(REVISIONS:%=%-handoff-check): %-handoff-check:
	$(KLAYOUT_PYTHON) scripts/handoff_readback.py --dir $(call rev_handoff,$*) --work $(call rev_dir,$*)/handoff_check$(grade_suffix) \
	    --grade $(grade_mhz) --period $(CORE_PERIOD_NS) --signoff $($*_SIGNOFF_DIR)$(if $(grade_suffix),_$(grade_mhz)) --timer "taskset -c $(LAYOUT_CPUS) $(TIMER)" --openroad "taskset -c $(LAYOUT_CPUS) $(OPENROAD)"

# Every change list in eco/tests is read against revision 2's final layout as revision 3's would
# be. A list with a "# fails with:" line must stop the stage with that message before any edit,
# and a list with an "# accepted" line must pass the reader.
ECO_TESTS = $(sort $(wildcard eco/tests/*.txt))
ECO_TEST_DIR = build/sfm_chip_rev3/tests
.PHONY: eco-reader-test
eco-reader-test: build/sfm_chip_rev2/6_final.ok
	@test -n "$(ECO_TESTS)" || { echo "eco-reader-test: no change lists in eco/tests"; exit 1; }
	@mkdir -p $(ECO_TEST_DIR)
	@passed=0; failed=0; \
	for list in $(ECO_TESTS); do \
	    name=$$(basename $$list .txt); log=$(ECO_TEST_DIR)/$$name.log; \
	    expected=$$(sed -n 's/^# fails with: //p' $$list | head -1); \
	    accepted=$$(grep -c '^# accepted$$' $$list || true); \
	    if [ -n "$$expected" ] && [ "$$accepted" = 0 ]; then \
	        if $(call rev_stage_env,rev3) ECO_CHANGES=$$list BUILD_DIR=$(ECO_TEST_DIR)/$$name \
	                $(LAYOUT) flow/metal_eco.tcl > $$log 2>&1; then \
	            echo "$$list: the stage ran through"; failed=$$((failed + 1)); \
	        elif grep -q "^Change list fault: .*$$expected" $$log && ! grep -q "^Change list: " $$log; then \
	            echo "$$list: stopped with '$$expected'"; passed=$$((passed + 1)); \
	        else \
	            echo "$$list: stopped without '$$expected', see $$log"; failed=$$((failed + 1)); \
	        fi; \
	    elif [ -z "$$expected" ] && [ "$$accepted" = 1 ]; then \
	        if $(call rev_stage_env,rev3) ECO_CHECK_ONLY=1 ECO_CHANGES=$$list BUILD_DIR=$(ECO_TEST_DIR)/$$name \
	                $(LAYOUT) flow/metal_eco.tcl > $$log 2>&1 \
	                && grep -q "^Change list accepted, no edit made" $$log && ! grep -q "^Change list fault" $$log; then \
	            echo "$$list: accepted"; passed=$$((passed + 1)); \
	        else \
	            echo "$$list: not accepted, see $$log"; failed=$$((failed + 1)); \
	        fi; \
	    else \
	        echo "$$list: needs either one '# fails with:' line or one '# accepted' line"; failed=$$((failed + 1)); \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# documents of the die that ships: the power tables, the drop map of its sign-off run, the pad
# table and the README's layout picture, each naming the layout it was drawn from
# The power page holds a block of each kind for each grade, written by ship-power-doc at the
# default grade and by ship-power-doc-120.
SHIP_DIR = $(call rev_dir,$(SHIPPING))
SHIP_SIGNOFF_DIR = $($(SHIPPING)_SIGNOFF_DIR)$(if $(grade_suffix),_$(grade_mhz))
SHIP_DOC_LAYOUT ?= metal revision $($(SHIPPING)_NUMBER) of commit $(shell git log -1 --format=%h)
# how the drop map's text names the sign-off run, for example with the run's name in runs/
SHIP_RUN ?= the sign-off run in $(SHIP_SIGNOFF_DIR) on $(SHIP_DOC_LAYOUT)
grade_block = $(if $(grade_suffix), at $(CORE_PERIOD_NS) ns)
.PHONY: ship-power-doc ship-power-doc-120 ship-pad-table ship-layout-picture
ship-power-doc: $(SHIPPING)-power
	$(PYTHON) scripts/power_figures.py --dir $(call rev_power,$(SHIPPING)) --database $(SHIP_DIR)/6_final.odb \
	    --netlist $(SHIP_DIR)/6_final.v --parasitics extracted --period $(CORE_PERIOD_NS) \
	    --sram-lib-dir $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib --out $(call rev_power_figures,$(SHIPPING)) \
	    --document doc/power.rst --layout "$(SHIP_DOC_LAYOUT)" --block "generated by scripts/power_figures.py$(grade_block)"
	$(KLAYOUT_PYTHON) scripts/drop_map.py --ir $(SHIP_SIGNOFF_DIR)/ir --report $(SHIP_SIGNOFF_DIR)/report.json \
	    --sources signoff/$(DESIGN).sources.toml --def $(SHIP_DIR)/6_final.def \
	    --sram-lef-dir $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef \
	    --run "$(SHIP_RUN)" \
	    --picture doc/drop_map$(if $(grade_suffix),_$(grade_mhz)).png --document doc/power.rst \
	    --block "generated by scripts/drop_map.py$(grade_block)"

ship-power-doc-120:
	$(MAKE) ship-power-doc CORE_PERIOD_NS=$(GRADE_120_PERIOD)

ship-pad-table: $(SHIP_DIR)/6_final.ok
	$(PYTHON) scripts/pad_table.py --def $(SHIP_DIR)/6_final.def --order flow/pad_order.tcl \
	    --run "$(PAD_TABLE_RUN)" --update doc/integration.rst

ship-layout-picture: $(SHIP_DIR)/6_final.ok
	$(KLAYOUT_PYTHON) scripts/layout_picture.py --def $(SHIP_DIR)/6_final.def \
	    --spares $(ECO_BASE_DIR)/spare_map.txt --used-spares $(SHIP_DIR)/used_spares.txt --output $(SHIP_DIR)/layout.png
