# ======================================================================
# r12.mk  Release 1.2: spare cells and balanced top chains
# ======================================================================

# Release 1.2 changes no function. Its RTL is that of release 1.1 with
# the top's scan ports widened, and both levels start from the routed
# databases of release 1.1.
R12_DIR     := $(BUILD)/r12
R12_SRC     := $(R12_DIR)/src
R12_PATCHES := eco/combine.patch eco/scan_ports.patch
R12_PART    := $(R12_DIR)/dcu_part
R12_TOP     := $(R12_DIR)/dcu_top

R12_NEW_RTL := $(sort $(shell sed -n 's|^+++ b/\(rtl/[a-z]*/[A-Za-z0-9_]*\.sv\).*|\1|p' $(wildcard $(R12_PATCHES)) /dev/null))
R12_COMMON  := $(R12_SRC)/rtl/common/dcu_pkg.sv \
               $(filter-out $(R12_SRC)/rtl/common/dcu_pkg.sv,$(patsubst %,$(R12_SRC)/%,$(sort $(filter rtl/common/%,$(ECO_RTL_IN) $(R12_NEW_RTL)))))
R12_PART_RTL := $(patsubst %,$(R12_SRC)/%,$(sort $(filter rtl/part/%,$(ECO_RTL_IN) $(R12_NEW_RTL))))
R12_TOP_RTL  := $(patsubst %,$(R12_SRC)/%,$(sort $(filter rtl/top/%,$(ECO_RTL_IN) $(R12_NEW_RTL))))

# Release 1.1's routed levels
R12_PART_START := $(ECO_DIR)/dcu_part
R12_TOP_START  := $(ECO_DIR)/dcu_top

# ----------------------------------------------------------------------
# Patched RTL
# ----------------------------------------------------------------------

.PHONY: r12-rtl r12-synth-top

r12-rtl: $(R12_SRC)/rtl.stamp

$(R12_SRC)/rtl.key: FORCE
	$(call write_key,patch -p1 $(R12_PATCHES),$(ECO_RTL_IN) $(R12_PATCHES) eco/r12.mk)

$(R12_SRC)/rtl.stamp: $(R12_SRC)/rtl.key
	rm -rf $(R12_SRC)/rtl
	mkdir -p $(R12_SRC)
	cp -r rtl $(R12_SRC)/rtl
	set -e; for patch in $(R12_PATCHES); do \
	    echo "applying $$patch"; \
	    patch -p1 -d $(R12_SRC) --no-backup-if-mismatch -s < $$patch; \
	done
	@for file in $(R12_COMMON) $(R12_PART_RTL) $(R12_TOP_RTL); do \
	    test -f $$file || { echo "$$file is missing after the patches"; exit 1; }; \
	done
	touch $@

# The top is synthesised again from the patched RTL, for the proofs and
# the gate-level runs of its sign-off. Only the synthesis rule of the
# sub-make is used, so no layout stage can start from here.
R12_SYNTH_MAKE = $(MAKE) BUILD=$(R12_DIR) \
                 COMMON_RTL="$(R12_COMMON)" PART_SOURCES="$(R12_PART_RTL)" TOP_SOURCES="$(R12_TOP_RTL)"

r12-synth-top: r12-rtl
	$(R12_SYNTH_MAKE) synth-top

# ----------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------

-include eco/r12_part.mk
-include eco/r12_top.mk
-include eco/trial.mk
-include eco/r12_pictures.mk

# ----------------------------------------------------------------------
# Sign-off of release 1.2
# ----------------------------------------------------------------------

R12_PART_SIGNOFF_DIR := $(BUILD)/signoff/dcu_part_r12
R12_TOP_SIGNOFF_DIR  := $(BUILD)/signoff/dcu_top_r12
R12_CHECK_JOBS   ?= 4

# The sub-make sees the patched copy as the RTL and the 1.2 layouts as
# the levels, and is asked only for checks that read finished files.
# The top benches take the 41 scan bits, and no chain may be longer
# than the longest partition chain of release 1.1.
R12_CHECK_MAKE = $(MAKE) BUILD=$(R12_DIR) \
                 COMMON_RTL="$(R12_COMMON)" PART_SOURCES="$(R12_PART_RTL)" TOP_SOURCES="$(R12_TOP_RTL)" \
                 PART_SETTINGS=$(R12_PART_SETTINGS) TOP_SETTINGS=$(R12_TOP_SETTINGS) \
                 SIM_DEFINES=+define+DCU_SCAN_CHAINS=41 SCAN_LONGEST=1884

# The chain table of the integration notes, generated from the scan
# flush of the 1.2 top
R12_CHAIN_REPORT := $(R12_DIR)/simchecks/scan/top/chains.rpt
R12_CHAIN_TABLE  := doc/chain_table_r12.rst

.PHONY: r12-checks chain-table-r12
chain-table-r12:
	python3 scripts/chain_table.py $(R12_CHAIN_REPORT) --netlist 8_final.v --out $(R12_CHAIN_TABLE)

# The project's own checks on the 1.2 layouts. Every step runs even
# after a failure, and the target fails at the end if any did.
r12-checks: r12-rtl
	@status=0; \
	$(R12_CHECK_MAKE) -j $(R12_CHECK_JOBS) simchecks SCAN_RUNS="part_routed top" || status=1; \
	python3 scripts/chain_table.py $(R12_CHAIN_REPORT) --netlist 8_final.v --out $(R12_DIR)/chain_table.rst \
	    && diff $(R12_CHAIN_TABLE) $(R12_DIR)/chain_table.rst || { echo "r12-checks: $(R12_CHAIN_TABLE) differs from the scan flush"; status=1; }; \
	$(R12_CHECK_MAKE) -j $(R12_CHECK_JOBS) flat-timing FLAT_PART_DIR=$(R12_PART_SIGNOFF_DIR) FLAT_TOP_DIR=$(R12_TOP_SIGNOFF_DIR) || status=1; \
	$(R12_CHECK_MAKE) upf-check || status=1; \
	$(R12_CHECK_MAKE) ir-maps IR_PART_DIR=$(R12_PART_SIGNOFF_DIR) IR_TOP_DIR=$(R12_TOP_SIGNOFF_DIR) IR_MAP_TAG=_r12 || status=1; \
	$(MAKE) r12-part-checks || status=1; \
	$(MAKE) r12-top-checks || status=1; \
	exit $$status

# Hand-off views of release 1.2, spare lists included, in
# $(R12_DIR)/handoff
.PHONY: handoff
handoff: r12-rtl
	$(R12_CHECK_MAKE) PART_SDC=$(PART_SDC) TOP_SDC=$(R12_TOP_SDC) handoff-build \
	    HANDOFF_PART_SIGNOFF=$(R12_PART_SIGNOFF_DIR) HANDOFF_TOP_SIGNOFF=$(R12_TOP_SIGNOFF_DIR) \
	    HANDOFF_PART_SPARES=$(R12_PART)/spares.csv HANDOFF_TOP_SPARES=$(R12_TOP)/spares.csv
