# ======================================================================
# eco.mk  Release 1.1 as an ECO of the released partition and top
# ======================================================================

# The released RTL stays in rtl/. The patch of release 1.1 is applied to
# a copy under $(ECO_DIR)/src, and the ECO levels are built by the same
# rules as release 1.0 with BUILD=$(ECO_DIR). The partition starts from
# the floorplan of the released routed partition, and the top from the
# released routed top.
ECO_DIR     := $(BUILD)/eco
ECO_SRC     := $(ECO_DIR)/src
ECO_PATCHES ?= eco/combine.patch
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
ECO_PART_SDC := $(ECO_DIR)/dcu_part_flow.sdc
ECO_MAKE = $(MAKE) BUILD=$(ECO_DIR) \
           COMMON_RTL="$(ECO_COMMON)" PART_SOURCES="$(ECO_PART)" TOP_SOURCES="$(ECO_TOP)" \
           PART_SETTINGS=$(ECO_SETTINGS) PART_SDC=$(ECO_PART_SDC) \
           PART_START_DB=$(PART)/8_final.odb TOP_START_DB=$(TOP)/7_eco.odb

# The partition's settings with the ECO's added after them
$(ECO_SETTINGS): $(PART_SETTINGS) flow/dcu_part/eco_settings.tcl
	@mkdir -p $(@D)
	cat $^ > $@

# ----------------------------------------------------------------------
# Partition budgets from the released top
# ----------------------------------------------------------------------

# The released partition met its ports' times inside the top, where hold
# buffers and long channels make some inputs later and some outputs
# earlier than its budgets. The ECO partition's flow (synthesis to
# routing) is held to those times plus ECO_MARGIN wherever they are
# tighter than the budgets, so the frozen top keeps its slack. Sign-off
# still uses the specification's budgets.
ECO_MARGIN  ?= 5
ECO_CONTEXT := $(ECO_DIR)/dcu_part_context.txt

$(ECO_DIR)/context.key: $(TOP)/final.gds $(call flat_libs,SS) FORCE
	$(call write_key,context $(TOP_SDC) func,$(PART)/8_final.v $(PART)/8_final.spef $(TOP)/8_final.v \
	    $(TOP)/8_final.spef $(TOP_SDC) scripts/context_budget.tcl)

$(ECO_CONTEXT): $(ECO_DIR)/context.key
	DCU_MODE=func \
	CONTEXT_LIBS="$(call flat_libs,SS)" \
	CONTEXT_PART_NETLIST=$(PART)/8_final.v CONTEXT_PART_SPEF=$(PART)/8_final.spef \
	CONTEXT_TOP_NETLIST=$(TOP)/8_final.v CONTEXT_TOP_SPEF=$(TOP)/8_final.spef \
	CONTEXT_SDC=$(TOP_SDC) CONTEXT_OUT=$@.new \
	    sta -no_splash -exit scripts/context_budget.tcl > $(ECO_DIR)/context.log 2>&1 \
	    && grep -q '^CONTEXT PASS' $(ECO_DIR)/context.log \
	    || { grep -E '^(Error|CONTEXT)' $(ECO_DIR)/context.log | tail -n 3; exit 1; }
	grep '^CONTEXT PASS' $(ECO_DIR)/context.log
	mv $@.new $@

$(ECO_PART_SDC): $(PART_SDC) $(ECO_CONTEXT) scripts/context_sdc.py signoff/dcu_part_eco.toml
	python3 scripts/context_sdc.py $(ECO_CONTEXT) signoff/dcu_part_eco.toml --margin $(ECO_MARGIN) --sdc $@.context
	cat $(PART_SDC) $@.context > $@

eco-part: eco-rtl $(ECO_SETTINGS) $(ECO_PART_SDC) $(PART)/final.gds
	$(ECO_MAKE) finish-part views-part eco-compare-part

# The top's ECO also takes release 1.0's bump plan, which make builds
# from the placed top.
eco-top: eco-part $(TOP)/final.gds $(TOP)/bumps.csv
	$(ECO_MAKE) finish-top

# ----------------------------------------------------------------------
# Sign-off of release 1.1
# ----------------------------------------------------------------------

ECO_PART_SIGNOFF := $(BUILD)/signoff/dcu_part_eco
ECO_TOP_SIGNOFF  := $(BUILD)/signoff/dcu_top_eco

# The project's own checks on the ECO layouts. Every step runs even
# after a failure, and the target fails at the end if any did. The
# simulations and the flat timing sessions are independent of each
# other and run side by side.
ECO_CHECK_JOBS ?= 4

.PHONY: eco-checks handoff-1.1
eco-checks:
	@status=0; \
	$(ECO_MAKE) -j $(ECO_CHECK_JOBS) simchecks || status=1; \
	$(ECO_MAKE) -j $(ECO_CHECK_JOBS) flat-timing FLAT_PART_DIR=$(ECO_PART_SIGNOFF) FLAT_TOP_DIR=$(ECO_TOP_SIGNOFF) || status=1; \
	$(ECO_MAKE) upf-check || status=1; \
	$(ECO_MAKE) ir-maps IR_PART_DIR=$(ECO_PART_SIGNOFF) IR_TOP_DIR=$(ECO_TOP_SIGNOFF) IR_MAP_TAG=_eco || status=1; \
	$(ECO_MAKE) ci-flow equiv-part || status=1; \
	$(ECO_MAKE) eco-compare-part || status=1; \
	$(ECO_MAKE) targets-final TOP_SIGNOFF_CONFIG=signoff/dcu_top_eco.toml || status=1; \
	exit $$status

# CI: the ECO partition from the released routed partition through
# placement, with the same checks and proof as release 1.0, but
# with the specification's budgets, since the released top is not built
# there, and in a folder of its own.
ci-eco: eco-rtl $(ECO_SETTINGS) $(PART)/final.gds
	$(ECO_MAKE) BUILD=$(ECO_DIR)/ci PART_SDC=$(PART_SDC) ci-flow equiv-part

# Hand-off views of release 1.1, in $(ECO_DIR)/handoff
handoff-1.1: eco-rtl $(ECO_SETTINGS) $(ECO_PART_SDC)
	$(ECO_MAKE) PART_SDC=$(PART_SDC) handoff-build HANDOFF_PART_SIGNOFF=$(ECO_PART_SIGNOFF) HANDOFF_TOP_SIGNOFF=$(ECO_TOP_SIGNOFF)

# Layout pictures of the ECO levels
.PHONY: eco-pictures
eco-pictures: eco-rtl $(ECO_SETTINGS) $(ECO_PART_SDC)
	$(ECO_MAKE) picture-part picture-routed-top
