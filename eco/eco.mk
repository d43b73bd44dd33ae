# Metal revisions, included by the top Makefile
#
# Revision 2 (release 1.3) edits the base's final layout, and revisions 3 and 4 each edit the one
# before. Each has its own patch folder, source copy and layout folder, and a revision's copy
# applies the patches of every earlier revision and then its own.
REVISIONS = rev2 rev3 rev4

rev2_NUMBER = 2
rev2_PATCH_DIRS = eco/rev2
rev2_CHANGES = eco/rev2/changes.txt
rev2_CONFIG = signoff/sfm_chip_eco.toml
rev2_SIGNOFF_DIR = build/signoff/sfm_chip_eco

rev3_NUMBER = 3
rev3_PATCH_DIRS = eco/rev2 eco/rev3
rev3_CHANGES = eco/rev3/changes.txt
rev3_CONFIG = signoff/sfm_chip_rev3.toml
rev3_SIGNOFF_DIR = build/signoff/sfm_chip_rev3

rev4_NUMBER = 4
rev4_PATCH_DIRS = eco/rev2 eco/rev3 eco/rev4
rev4_CHANGES = eco/rev4/changes.txt
rev4_CONFIG = signoff/sfm_chip_rev4.toml
rev4_SIGNOFF_DIR = build/signoff/sfm_chip_rev4

# the revision that ships
SHIPPING = rev4

# patched sources
.PHONY: $(REVISIONS:%=%-sources)
$(REVISIONS:%=%-sources): %-sources:
	@mkdir -p build/eco/$*
	PYTHON=$(PYTHON) scripts/patch_sources.sh build/eco/$*/src $($*_PATCH_DIRS)

# The top Makefile includes this file ahead of its own targets, so hand the default goal back.
.DEFAULT_GOAL :=
