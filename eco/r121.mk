# ======================================================================
# r121.mk  Release 1.2.1: the top's register and power sequences mended
# ======================================================================

# Release 1.2.1 mends three faults of the top's register port and of the
# sequences that use it (eco/top_sequences.patch, applied after the
# patches of release 1.2). The partition is that of release 1.2, and the
# top is laid out again from the mended RTL in two stages:
#
#   base  the top's own flow, floorplan to GDS, from the mended RTL in
#         its release 1.1 form (35 scan bits), on the views of the 1.2
#         partition and with the released bump plan;
#   r12   the release 1.2 stage on that layout: the six new scan pins,
#         the eight clk_core chains, the spares, the hold ECO on
#         sign-off's parasitics, fill and the merged GDS.
#
# Outline, pins, partition places, grid and bumps are those of release
# 1.2, and sign-off compares outline and pins with the released top.
R121_DIR          := $(BUILD)/r121
R121_PATCHES      := eco/combine.patch eco/scan_ports.patch eco/top_sequences.patch
R121_BASE_PATCHES := eco/combine.patch eco/top_sequences.patch
R121_BASE_DIR     := $(R121_DIR)/base
R121_BASE_SRC     := $(R121_BASE_DIR)/src
R121_SRC          := $(R121_DIR)/r12/src
R121_TOP          := $(R121_DIR)/r12/dcu_top
R121_TOP_SIGNOFF  := signoff/dcu_top_r121.toml
R121_TOP_SIGNOFF_DIR := $(BUILD)/signoff/dcu_top_r121

# The RTL of both forms, as lists of the copy's files
r121_files = $(1)/rtl/common/dcu_pkg.sv \
             $(filter-out $(1)/rtl/common/dcu_pkg.sv,$(patsubst %,$(1)/%,$(sort $(filter rtl/common/%,$(ECO_RTL_IN))))) \
             $(patsubst %,$(1)/%,$(sort $(filter rtl/$(2)/%,$(ECO_RTL_IN))))

# ----------------------------------------------------------------------
# Patched RTL
# ----------------------------------------------------------------------

.PHONY: r121-rtl r121-base-rtl

$(R121_BASE_SRC)/rtl.key: FORCE
	$(call write_key,patch -p1 $(R121_BASE_PATCHES),$(ECO_RTL_IN) $(R121_BASE_PATCHES) eco/r121.mk)

$(R121_BASE_SRC)/rtl.stamp: $(R121_BASE_SRC)/rtl.key
	rm -rf $(R121_BASE_SRC)/rtl
	cp -r rtl $(R121_BASE_SRC)/rtl
	set -e; for patch in $(R121_BASE_PATCHES); do \
	    echo "applying $$patch"; \
	    patch -p1 -d $(R121_BASE_SRC) --no-backup-if-mismatch -s < $$patch; \
	done
	touch $@

r121-base-rtl: $(R121_BASE_SRC)/rtl.stamp

# The sign-off form is the release 1.2 stage's own copy, made by its rule
# with the mend added to its patches.
R121_MAKE = $(MAKE) BUILD=$(R121_DIR) R12_PATCHES="$(R121_PATCHES)"

r121-rtl:
	$(R121_MAKE) r12-rtl

# ----------------------------------------------------------------------
# Top, base stage
# ----------------------------------------------------------------------

.PHONY: r121-base r121-top

R121_BASE_MAKE = $(MAKE) BUILD=$(R121_BASE_DIR) \
                 COMMON_RTL="$(call r121_files,$(R121_BASE_SRC),none)" \
                 PART_SOURCES="$(filter $(R121_BASE_SRC)/rtl/part/%,$(call r121_files,$(R121_BASE_SRC),part))" \
                 TOP_SOURCES="$(filter $(R121_BASE_SRC)/rtl/top/%,$(call r121_files,$(R121_BASE_SRC),top))" \
                 PART_VIEWS=routed ROUTED_VIEWS=$(R12_PART)/views PART_GDS=$(R12_PART)/final.gds \
                 TOP_BUMP_PLAN=$(TOP)

# The 1.2 partition and the released bump plan are read as files.
r121-base: $(R121_BASE_SRC)/rtl.stamp
	@test -f $(R12_PART)/final.gds -a -f $(R12_PART)/views/dcu_part_FF.lib || { echo "$(R12_PART) is not finished: make r12-part"; exit 1; }
	@test -f $(TOP)/bumps.csv || { echo "$(TOP)/bumps.csv is missing: make place-top"; exit 1; }
	$(R121_BASE_MAKE) finish-top $(R121_BASE_DIR)/dcu_top/bumps.csv

# ----------------------------------------------------------------------
# Top, release 1.2 stage
# ----------------------------------------------------------------------

R121_TOP_MAKE = $(R121_MAKE) R12_TOP_START=$(R121_BASE_DIR)/dcu_top R12_PART_BUILD=$(R12_PART) \
                R12_TOP_SIGNOFF=$(R121_TOP_SIGNOFF) R12_EXTRA_SETTINGS=flow/dcu_top/r121_settings.tcl

r121-top: r121-base
	$(R121_TOP_MAKE) r12-synth-top r12-top

.PHONY: r121-clock-late
r121-clock-late:
	$(R121_TOP_MAKE) r12-clock-late

# ----------------------------------------------------------------------
# Sign-off and checks of release 1.2.1
# ----------------------------------------------------------------------

# The top's checks read the 1.2 partition where release 1.2's read it,
# so no partition target differs from release 1.2's and none is rebuilt.
R121_CHECK_MAKE = $(MAKE) BUILD=$(R121_DIR)/r12 PART=$(R12_PART) \
                  COMMON_RTL="$(call r121_files,$(R121_SRC),none)" \
                  PART_SOURCES="$(filter $(R121_SRC)/rtl/part/%,$(call r121_files,$(R121_SRC),part))" \
                  TOP_SOURCES="$(filter $(R121_SRC)/rtl/top/%,$(call r121_files,$(R121_SRC),top))" \
                  PART_SETTINGS=$(R12_PART_SETTINGS) TOP_SETTINGS=$(R121_TOP)/settings.tcl \
                  SIM_DEFINES=+define+DCU_SCAN_CHAINS=41 SCAN_LONGEST=1884

R121_CHAIN_REPORT := $(R121_DIR)/r12/simchecks/scan/top/chains.rpt
R121_CHAIN_TABLE  := doc/chain_table_r121.rst

.PHONY: r121-signoff r121-checks chain-table-r121

r121-signoff: r121-top
	$(SIGNOFF) run $(R121_TOP_SIGNOFF) -j $(SIGNOFF_J) $(SIGNOFF_FLAGS)

chain-table-r121:
	python3 scripts/chain_table.py $(R121_CHAIN_REPORT) --netlist 8_final.v --out $(R121_CHAIN_TABLE)

# The project's own checks on the 1.2.1 top. Every step runs even after
# a failure, and the target fails at the end if any did.
r121-checks: r121-rtl
	@status=0; \
	$(R121_CHECK_MAKE) -j $(R12_CHECK_JOBS) simchecks SCAN_RUNS="top" || status=1; \
	python3 scripts/chain_table.py $(R121_CHAIN_REPORT) --netlist 8_final.v --out $(R121_DIR)/chain_table.rst \
	    && diff $(R121_CHAIN_TABLE) $(R121_DIR)/chain_table.rst || { echo "r121-checks: $(R121_CHAIN_TABLE) differs from the scan flush"; status=1; }; \
	$(R121_CHECK_MAKE) -j $(R12_CHECK_JOBS) flat-timing FLAT_PART_DIR=$(R12_PART_SIGNOFF_DIR) FLAT_TOP_DIR=$(R121_TOP_SIGNOFF_DIR) || status=1; \
	$(R121_CHECK_MAKE) upf-check || status=1; \
	$(R121_CHECK_MAKE) ir-maps IR_PART_DIR=$(R12_PART_SIGNOFF_DIR) IR_TOP_DIR=$(R121_TOP_SIGNOFF_DIR) IR_MAP_TAG=_r121 || status=1; \
	$(R121_TOP_MAKE) r12-top-checks || status=1; \
	$(MAKE) r12-rtl regs-bench || status=1; \
	$(MAKE) r12-inv-bound || status=1; \
	$(MAKE) r121-reg-handshake || status=1; \
	exit $$status

# Release 1.2.1 as it is signed off, after release 1.2
.PHONY: signoff-1.2.1 handoff-1.2.1
signoff-1.2.1:
	@status=0; \
	$(MAKE) r121-top || status=1; \
	$(SIGNOFF) run $(R121_TOP_SIGNOFF) -j $(SIGNOFF_J) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) r121-checks || status=1; \
	exit $$status

# Hand-off views of release 1.2.1, the 1.2 partition's included, in
# $(R121_DIR)/r12/handoff. The partition's spare list is written by its
# release 1.2 checks, which run first.
handoff-1.2.1: r121-rtl
	$(MAKE) r12-part-checks
	$(R121_CHECK_MAKE) PART_SDC=$(PART_SDC) TOP_SDC=$(R121_TOP)/flow.sdc handoff-build \
	    HANDOFF_PART_DIR=$(R12_PART) HANDOFF_PART_SIGNOFF=$(R12_PART_SIGNOFF_DIR) HANDOFF_TOP_SIGNOFF=$(R121_TOP_SIGNOFF_DIR) \
	    HANDOFF_PART_SPARES=$(R12_PART)/spares.csv HANDOFF_TOP_SPARES=$(R121_TOP)/spares.csv

# Layout picture of the 1.2.1 top with the spares of both levels marked
.PHONY: r121-pictures
r121-pictures:
	@for file in $(R121_TOP)/final.gds $(R121_TOP)/8_final.def $(R12_PART)/8_final.def $(R12_VIEW_LEF); do \
	    test -f $$file || { echo "$$file is missing"; exit 1; }; \
	done
	$(R12_PICTURE_RUN) --gds $(R121_TOP)/final.gds --width 1600 --out $(R121_TOP)/layout_spares.png \
	    --spares dcu_top $(R121_TOP)/8_final.def --spares dcu_part $(R12_PART)/8_final.def
	cp $(R121_TOP)/layout_spares.png runs/dcu_top_r121_layout.png
