# ======================================================================
# eco.mk  Release 1.1 as an ECO of the released partition and top
# ======================================================================

# The released RTL stays in rtl/. Each patch of eco/ is applied in name
# order to a copy under $(ECO_DIR)/src, and the ECO levels are built by
# the same rules as release 1.0 with BUILD=$(ECO_DIR). The partition
# starts from the floorplan of the released routed partition, and the
# top from the released routed top.
ECO_DIR     := $(BUILD)/eco
ECO_SRC     := $(ECO_DIR)/src
ECO_PATCHES ?= $(sort $(wildcard eco/*.patch))
ECO_RTL_IN  := $(sort $(wildcard rtl/*/*.sv))

# Files that a patch creates join the copy's lists.
ECO_NEW_RTL := $(sort $(shell sed -n 's|^+++ b/\(rtl/[a-z]*/[A-Za-z0-9_]*\.sv\).*|\1|p' $(ECO_PATCHES) /dev/null))
ECO_COMMON  := $(ECO_SRC)/rtl/common/dcu_pkg.sv \
               $(filter-out $(ECO_SRC)/rtl/common/dcu_pkg.sv,$(patsubst %,$(ECO_SRC)/%,$(sort $(filter rtl/common/%,$(ECO_RTL_IN) $(ECO_NEW_RTL)))))
ECO_PART    := $(patsubst %,$(ECO_SRC)/%,$(sort $(filter rtl/part/%,$(ECO_RTL_IN) $(ECO_NEW_RTL))))
ECO_TOP     := $(patsubst %,$(ECO_SRC)/%,$(sort $(filter rtl/top/%,$(ECO_RTL_IN) $(ECO_NEW_RTL))))

# ----------------------------------------------------------------------
# Patched RTL
# ----------------------------------------------------------------------

.PHONY: eco-rtl eco-part eco-top ci-eco

eco-rtl: $(ECO_SRC)/rtl.stamp

$(ECO_SRC)/rtl.key: FORCE
	$(call write_key,patch -p1 $(ECO_PATCHES),$(ECO_RTL_IN) $(ECO_PATCHES) eco/eco.mk)

$(ECO_SRC)/rtl.stamp: $(ECO_SRC)/rtl.key
	rm -rf $(ECO_SRC)/rtl
	mkdir -p $(ECO_SRC)
	cp -r rtl $(ECO_SRC)/rtl
	set -e; for patch in $(ECO_PATCHES); do \
	    echo "applying $$patch"; \
	    patch -p1 -d $(ECO_SRC) --no-backup-if-mismatch -s < $$patch; \
	done
	@for file in $(ECO_COMMON) $(ECO_PART) $(ECO_TOP); do \
	    test -f $$file || { echo "$$file is missing after the patches"; exit 1; }; \
	done
	touch $@

# ----------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------

# The sub-make sees the patched copy as the RTL of both levels, and the
# released databases as the start of each ECO stage.
ECO_SETTINGS := $(ECO_DIR)/dcu_part_settings.tcl
ECO_MAKE = $(MAKE) BUILD=$(ECO_DIR) \
           COMMON_RTL="$(ECO_COMMON)" PART_SOURCES="$(ECO_PART)" TOP_SOURCES="$(ECO_TOP)" \
           PART_SETTINGS=$(ECO_SETTINGS) PART_START_DB=$(PART)/8_final.odb TOP_START_DB=$(TOP)/7_eco.odb

# The partition's settings with the ECO's added after them
$(ECO_SETTINGS): $(PART_SETTINGS) flow/dcu_part/eco_settings.tcl
	@mkdir -p $(@D)
	cat $^ > $@

eco-part: eco-rtl $(ECO_SETTINGS) $(PART)/final.gds
	$(ECO_MAKE) finish-part views-part eco-compare-part

eco-top: eco-part $(TOP)/final.gds
	$(ECO_MAKE) finish-top

# ----------------------------------------------------------------------
# Sign-off of release 1.1
# ----------------------------------------------------------------------

ECO_PART_SIGNOFF := $(BUILD)/signoff/dcu_part_eco
ECO_TOP_SIGNOFF  := $(BUILD)/signoff/dcu_top_eco

# The project's own checks on the ECO layouts. Every step runs even
# after a failure, and the target fails at the end if any did.
.PHONY: eco-checks
eco-checks:
	@status=0; \
	$(ECO_MAKE) simchecks || status=1; \
	$(ECO_MAKE) flat-timing FLAT_PART_DIR=$(ECO_PART_SIGNOFF) FLAT_TOP_DIR=$(ECO_TOP_SIGNOFF) || status=1; \
	$(ECO_MAKE) upf-check || status=1; \
	$(ECO_MAKE) ir-maps IR_PART_DIR=$(ECO_PART_SIGNOFF) IR_TOP_DIR=$(ECO_TOP_SIGNOFF) IR_MAP_TAG=_eco || status=1; \
	$(ECO_MAKE) ci-flow equiv-part || status=1; \
	$(ECO_MAKE) eco-compare-part || status=1; \
	$(ECO_MAKE) targets-final TOP_SIGNOFF_CONFIG=signoff/dcu_top_eco.toml || status=1; \
	exit $$status

# CI: the ECO partition from the released routed partition through
# placement, with the same checks and proof as release 1.0
ci-eco: eco-rtl $(ECO_SETTINGS) $(PART)/final.gds
	$(ECO_MAKE) ci-flow equiv-part
