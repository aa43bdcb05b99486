# ======================================================================
# trial.mk  Metal-only trial on the release 1.2 partition
# ======================================================================

# The trial is not released, and release 1.2 does not contain it. Its
# RTL is that of release 1.1 with eco/trial.patch, and its layout is the
# routed 1.2 partition with spare cells connected by flow/trial.tcl.
# Nothing else depends on these targets.
TRIAL_DIR     := $(BUILD)/trial
TRIAL_SRC     := $(TRIAL_DIR)/src
TRIAL_PATCHES := eco/combine.patch eco/trial.patch
TRIAL_PART    := $(TRIAL_DIR)/dcu_part

TRIAL_NEW_RTL  := $(sort $(shell sed -n 's|^+++ b/\(rtl/[a-z]*/[A-Za-z0-9_]*\.sv\).*|\1|p' $(wildcard $(TRIAL_PATCHES)) /dev/null))
TRIAL_COMMON   := $(TRIAL_SRC)/rtl/common/dcu_pkg.sv \
                  $(filter-out $(TRIAL_SRC)/rtl/common/dcu_pkg.sv,$(patsubst %,$(TRIAL_SRC)/%,$(sort $(filter rtl/common/%,$(ECO_RTL_IN) $(TRIAL_NEW_RTL)))))
TRIAL_PART_RTL := $(patsubst %,$(TRIAL_SRC)/%,$(sort $(filter rtl/part/%,$(ECO_RTL_IN) $(TRIAL_NEW_RTL))))
TRIAL_TOP_RTL  := $(patsubst %,$(TRIAL_SRC)/%,$(sort $(filter rtl/top/%,$(ECO_RTL_IN) $(TRIAL_NEW_RTL))))

# ----------------------------------------------------------------------
# Patched RTL and its synthesis
# ----------------------------------------------------------------------

.PHONY: trial-rtl trial-synth trial-part signoff-trial

trial-rtl: $(TRIAL_SRC)/rtl.stamp

$(TRIAL_SRC)/rtl.key: FORCE
	$(call write_key,patch -p1 $(TRIAL_PATCHES),$(ECO_RTL_IN) $(TRIAL_PATCHES) eco/trial.mk)

$(TRIAL_SRC)/rtl.stamp: $(TRIAL_SRC)/rtl.key
	rm -rf $(TRIAL_SRC)/rtl
	mkdir -p $(TRIAL_SRC)
	cp -r rtl $(TRIAL_SRC)/rtl
	set -e; for patch in $(TRIAL_PATCHES); do \
	    echo "applying $$patch"; \
	    patch -p1 -d $(TRIAL_SRC) --no-backup-if-mismatch -s < $$patch; \
	done
	@for file in $(TRIAL_COMMON) $(TRIAL_PART_RTL) $(TRIAL_TOP_RTL); do \
	    test -f $$file || { echo "$$file is missing after the patches"; exit 1; }; \
	done
	touch $@

# The partition is synthesised from the patched RTL for the equivalence
# proof of the trial's sign-off. Only the synthesis rule of the sub-make
# is used, so no layout stage can start from here.
TRIAL_SYNTH_MAKE = $(MAKE) BUILD=$(TRIAL_DIR) \
                   COMMON_RTL="$(TRIAL_COMMON)" PART_SOURCES="$(TRIAL_PART_RTL)" TOP_SOURCES="$(TRIAL_TOP_RTL)"

trial-synth: trial-rtl
	$(TRIAL_SYNTH_MAKE) synth-part

# ----------------------------------------------------------------------
# Metal-only stage
# ----------------------------------------------------------------------

# The stage reads the routed 1.2 partition and its parasitics, with the
# settings and flow constraints of its layout.
TRIAL_START    := $(R12_PART)
TRIAL_SETTINGS := $(R12_PART_SETTINGS)
TRIAL_SDC      := $(R12_PART_SDC)
TRIAL_ENV      := LEVEL=$(PART_TOP) LEVEL_DIR=$(TRIAL_PART) LEVEL_SETTINGS=$(TRIAL_SETTINGS) \
                  LEVEL_SDC=$(TRIAL_SDC) DCU_MODE=flow TRIAL_START_DIR=$(TRIAL_START)

$(TRIAL_PART)/trial.key: $(TRIAL_START)/final.gds FORCE
	$(call write_key,$(TRIAL_ENV) threads $(PNR_THREADS),$(TRIAL_START)/8_final.odb $(TRIAL_START)/8_final.def \
	    $(TRIAL_START)/8_final.spef $(TRIAL_SETTINGS) $(TRIAL_SDC) flow/trial.tcl flow/corners.tcl flow/clock_report.tcl \
	    flow/stream_gds.py scripts/def_wiring.py)

# The fakeram views have no layout, and stay empty cells in the GDS.
$(TRIAL_PART)/final.gds: $(TRIAL_PART)/trial.key
	$(TRIAL_ENV) $(call PNR_RUN,flow/trial.tcl,$(TRIAL_PART)/trial.log)
	cat $(TRIAL_PART)/reports/trial.rpt $(TRIAL_PART)/reports/final_summary.rpt
	set -o pipefail; python3 scripts/def_wiring.py $(TRIAL_START)/8_final.def $(TRIAL_PART)/8_final.def \
	    | tee $(TRIAL_PART)/reports/trial_wiring.txt
	python3 flow/stream_gds.py $(TRIAL_PART)/8_final.def $@ --top $(PART_TOP) \
	    --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	    --cells $(foreach vt,$(VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	    --allow-empty 'fake(ram|regfile).*' > $(TRIAL_PART)/stream.log 2>&1 \
	    || { cat $(TRIAL_PART)/stream.log; exit 1; }
	tail -n 1 $(TRIAL_PART)/stream.log

trial-part: $(TRIAL_PART)/final.gds

# ----------------------------------------------------------------------
# Sign-off of the trial
# ----------------------------------------------------------------------

signoff-trial: trial-synth trial-part
	$(SIGNOFF) run signoff/dcu_part_trial.toml -j $(SIGNOFF_J) $(SIGNOFF_FLAGS)

# ----------------------------------------------------------------------
# Partition bench
# ----------------------------------------------------------------------

# tests/trial/trial_tb.sv checks inv_done at the partition's ports, the
# one-cycle pulse of release 1.2 by default and the trial's two-cycle
# pulse with +trial=1. Each run must end with its expected outcome. A
# FAIL counts only when the bench ran to its end and saw nothing wrong
# but the pulse, so a run that breaks never stands in for it.
#
# The runs read the patched copies and the routed netlist as they stand
# and rebuild none of them, so that a bench never rewrites the sources
# of a sign-off in progress. Make trial-rtl and r12-rtl first.
.PHONY: trial-bench

TRIAL_BENCH     := $(TRIAL_DIR)/bench
TRIAL_BENCH_RTL := $(TRIAL_COMMON) $(TRIAL_PART_RTL)
R12_BENCH_RTL   := $(R12_COMMON) $(R12_PART_RTL)
TRIAL_NETLIST   := $(TRIAL_PART)/8_final.v

# Outcome that each run must have
TRIAL_EXPECT_trial_rtl   ?= PASS
TRIAL_EXPECT_trial_gate  ?= PASS
TRIAL_EXPECT_r12_rtl     ?= PASS
TRIAL_EXPECT_r12_trial   ?= FAIL
TRIAL_EXPECT_trial_plain ?= FAIL

# Runs one case and writes its verdict, without failing the recipe.
# $(call trial_bench_case,run,sources,netlist,options)
define trial_bench_case
	@rm -rf $(TRIAL_BENCH)/$(1) && mkdir -p $(TRIAL_BENCH)/$(1)
	@dir=$(TRIAL_BENCH)/$(1); missing=; \
	for file in $(2) $(3); do test -f $$file || missing="$$missing $$file"; done; \
	if [ -n "$$missing" ]; then \
	    outcome=BROKEN; detail="missing$$missing"; \
	else \
	    $(if $(3),python3 scripts/gate_netlist.py prepare $(3) $$dir/netlist.v > $$dir/prepare.log 2>&1 &&) \
	    printf '%s\n' $(2) $(if $(3),$$dir/netlist.v $(GATE_MODELS),$(RTL_MODELS)) tests/trial/trial_tb.sv > $$dir/files.f && \
	    timeout $(SIM_TIMEOUT) $(call SIM_RUN,$$dir/files.f,trial_tb,$$dir/sim.log,$(4)); status=$$?; \
	    if [ $$status -eq 0 ] && grep -q '^TRIAL-BENCH PASS' $$dir/sim.log; then \
	        outcome=PASS; detail=$$(grep -o '[a-z-]* pulse, .*' $$dir/sim.log); \
	    elif [ $$status -ne 0 ] && grep -q 'TRIAL-BENCH FAIL: [1-9][0-9]* mismatches in [0-9]* cycles, 0 other errors' $$dir/sim.log; then \
	        outcome=FAIL; detail=$$(grep -o '[0-9]* mismatches in [0-9]* cycles, 0 other errors (.*)' $$dir/sim.log); \
	    else \
	        outcome=BROKEN; detail="status $$status, see $$dir"; \
	    fi; \
	fi; \
	if [ $$outcome = $(TRIAL_EXPECT_$(1)) ]; then verdict="as expected"; else verdict="but $(TRIAL_EXPECT_$(1)) expected"; fi; \
	echo "trial-bench $(1): $$outcome $$verdict, $$detail" | tee $$dir/verdict
endef

TRIAL_BENCH_RUNS := trial_rtl trial_gate r12_rtl r12_trial trial_plain

trial-bench:
	$(call trial_bench_case,trial_rtl,$(TRIAL_BENCH_RTL),,+trial=1)
	$(call trial_bench_case,trial_gate,$(firstword $(TRIAL_COMMON)),$(TRIAL_NETLIST),$(SIM_GATE) +trial=1)
	$(call trial_bench_case,r12_rtl,$(R12_BENCH_RTL),,)
	$(call trial_bench_case,r12_trial,$(R12_BENCH_RTL),,+trial=1)
	$(call trial_bench_case,trial_plain,$(TRIAL_BENCH_RTL),,)
	@for run in $(TRIAL_BENCH_RUNS); do \
	    grep -q ' as expected,' $(TRIAL_BENCH)/$$run/verdict || { echo "trial-bench: FAIL"; exit 1; }; \
	done
	@echo "trial-bench: PASS"
