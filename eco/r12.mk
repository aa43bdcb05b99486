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
