# ======================================================================
# r12_top.mk  Top of release 1.2 from the routed top of release 1.1
# ======================================================================

# The stage adds the six new scan_in and scan_out pins, cuts chains 32
# and 33 into four each, places the spares, and reroutes only what it
# changed. A hold ECO on sign-off's own parasitics follows, then fill,
# the final database and the merged GDS. Every cell of release 1.1 keeps
# its place.

.PHONY: r12-top r12-top-scan r12-top-eco r12-top-parasitics

# R12_PART_BUILD names another partition build, for work on the top
# before the partition of release 1.2 is finished.
R12_PART_BUILD ?= $(R12_PART)
R12_PART_VIEWS := $(R12_PART_BUILD)/views
R12_VIEW_LEF   := $(R12_PART_VIEWS)/dcu_part.lef
R12_VIEW_SS    := $(R12_PART_VIEWS)/dcu_part_SS.lib
R12_VIEW_FF    := $(R12_PART_VIEWS)/dcu_part_FF.lib
R12_PART_GDS   := $(R12_PART_BUILD)/final.gds

R12_TOP_SETTINGS := $(R12_TOP)/settings.tcl
R12_TOP_SDC      := $(R12_TOP)/flow.sdc
R12_TOP_SIGNOFF  := signoff/dcu_top_r12.toml

R12_TOP_ENV := LEVEL=$(TOP_TOP) LEVEL_DIR=$(R12_TOP) LEVEL_SETTINGS=$(R12_TOP_SETTINGS) \
               LEVEL_SDC=$(R12_TOP_SDC) DCU_MODE=flow MACRO_LIBS= \
               MACRO_LEFS="$(R12_VIEW_LEF)" \
               SLOW_LIBS="$(SLOW_LIBS) $(R12_VIEW_SS)" FAST_LIBS="$(FAST_LIBS) $(R12_VIEW_FF)" \
               PART_VIEW_SS=$(R12_VIEW_SS) PART_VIEW_FF=$(R12_VIEW_FF)
R12_TOP_COMMON := flow/corners.tcl $(R12_TOP_SETTINGS) $(R12_TOP_SDC) $(R12_VIEW_LEF) $(R12_VIEW_SS) $(R12_VIEW_FF)

# ----------------------------------------------------------------------
# Settings, constraints and start
# ----------------------------------------------------------------------

# R12_EXTRA_SETTINGS names a later release's settings, read last.
R12_EXTRA_SETTINGS ?=

$(R12_TOP_SETTINGS): $(TOP_SETTINGS) flow/dcu_top/r12_settings.tcl $(R12_EXTRA_SETTINGS)
	@mkdir -p $(@D)
	cat $^ > $@

# The layout reads one SDC, so the layered file follows the top's own.
$(R12_TOP_SDC): $(TOP_SDC) constraints/dcu_top_r12.sdc
	@mkdir -p $(@D)
	cat $^ > $@

# The start and the partition views are read as files and never rebuilt
# from here, so the stage keys hold their checksums.
$(R12_TOP)/start.key: FORCE
	@test -f $(R12_TOP_START)/7_eco.odb || { echo "$(R12_TOP_START)/7_eco.odb is missing: make eco-top"; exit 1; }
	@test -f $(R12_VIEW_LEF) -a -f $(R12_VIEW_SS) -a -f $(R12_VIEW_FF) || { echo "partition views missing in $(R12_PART_VIEWS)"; exit 1; }
	$(call write_key,start $(R12_TOP_START),$(R12_TOP_START)/7_eco.odb $(R12_TOP_START)/floorplan_plan.json \
	    $(R12_TOP_START)/bumps.csv $(R12_TOP_START)/bumps.toml)

$(R12_TOP)/7_route.odb: $(R12_TOP)/start.key
	@mkdir -p $(R12_TOP)/reports
	cp $(R12_TOP_START)/7_eco.odb $@
	cp $(R12_TOP_START)/floorplan_plan.json $(R12_TOP_START)/bumps.csv $(R12_TOP_START)/bumps.toml $(R12_TOP)/

# ----------------------------------------------------------------------
# Scan ports, chains and spares
# ----------------------------------------------------------------------

r12-top-scan: $(R12_TOP)/7_scan.odb

# Hold at the clock leaves, which the spare flops join, is read on the
# start's final parasitics.
R12_START_SPEF := $(R12_TOP_START)/8_final.spef

$(R12_TOP)/scan.key: $(R12_TOP)/7_route.odb $(R12_TOP_SETTINGS) $(R12_TOP_SDC) FORCE
	$(call write_key,$(R12_TOP_ENV) START_SPEF=$(R12_START_SPEF) threads $(PNR_THREADS),$(R12_TOP)/7_route.odb \
	    $(R12_START_SPEF) $(R12_TOP_COMMON) flow/dcu_top/r12_scan.tcl flow/spares.tcl)

$(R12_TOP)/7_scan.odb: $(R12_TOP)/scan.key
	$(R12_TOP_ENV) START_SPEF=$(R12_START_SPEF) $(call PNR_RUN,flow/dcu_top/r12_scan.tcl,$(R12_TOP)/scan.log)
	cat $(R12_TOP)/reports/r12_chains.rpt $(R12_TOP)/reports/r12_scan_nets.rpt

# ----------------------------------------------------------------------
# Sign-off's parasitics of the changed top
# ----------------------------------------------------------------------

# The ECO times the layout on the parasitics that sign-off extracts and
# the constraints that sign-off writes for each mode and corner, one
# corner a session, so that the hold it aims at is the hold that
# sign-off reads. The slack check of that run may fail, since the ECO
# is there to mend it, so the step is judged by the files it must leave.
R12_PARASITICS := $(R12_TOP)/signoff_7_scan
R12_ECO_SDCS   := $(foreach mode,func shift,$(foreach corner,SS FF,$(R12_PARASITICS)/timing/$(mode)/$(corner)/effective.sdc))

r12-top-parasitics: $(R12_PARASITICS)/parasitics/FF.spef

$(R12_PARASITICS)/parasitics/FF.spef: $(R12_TOP)/7_scan.odb $(R12_TOP_SIGNOFF)
	rm -rf $(R12_PARASITICS)
	-$(SIGNOFF) run $(R12_TOP_SIGNOFF) --only parasitics,slack -D stage=7_scan -D part=$(R12_PART_BUILD) \
	    -j $(SIGNOFF_J) --out $(R12_PARASITICS) > $(R12_TOP)/signoff_7_scan.log 2>&1
	grep -E '^(PASS|FAIL|SIGNOFF)|^ +fail' $(R12_TOP)/signoff_7_scan.log
	@for file in $(R12_PARASITICS)/parasitics/SS.spef $(R12_ECO_SDCS) $@; do \
	    test -s $$file || { echo "$$file is missing"; tail -n 20 $(R12_TOP)/signoff_7_scan.log; exit 1; }; \
	done

# ----------------------------------------------------------------------
# Hold and setup ECO
# ----------------------------------------------------------------------

r12-top-eco: $(R12_TOP)/7_eco.odb

# The kit's ICG views put a when condition on the clock arc, which
# leaves the registers behind a gate held open in shift mode untimed.
# Sign-off drops it, and so do run-time copies of the sequential views.
R12_LIBERTY := $(R12_TOP)/liberty
r12_libs     = $(foreach lib,$(subst _SS_,_$(1)_,$(SLOW_LIBS)),\
                 $(if $(findstring _SEQ_,$(lib)),$(R12_LIBERTY)/$(notdir $(lib)),$(lib)))

$(R12_LIBERTY)/%.lib: $(LIB_DIR)/%.lib
	@mkdir -p $(@D)
	@grep -q 'when : "(ENA) + (!ENA \* SE)";' $< || { echo "$<: no ICG condition found"; exit 1; }
	sed '/when : "(ENA) + (!ENA \* SE)";/d' $< > $@

R12_ECO_ENV := $(R12_TOP_ENV) ECO_SPEF_DIR=$(R12_PARASITICS)/parasitics ECO_SDC_DIR=$(R12_PARASITICS)/timing
R12_ECO_LIBS = $(filter $(R12_LIBERTY)/%,$(call r12_libs,SS) $(call r12_libs,FF))

$(R12_TOP)/eco.key: $(R12_PARASITICS)/parasitics/FF.spef FORCE
	$(call write_key,$(R12_ECO_ENV) threads $(PNR_THREADS),$(R12_TOP)/7_scan.odb $(R12_PARASITICS)/parasitics/SS.spef \
	    $(R12_PARASITICS)/parasitics/FF.spef $(R12_ECO_SDCS) $(R12_TOP_COMMON) flow/dcu_top/r12_eco_query.tcl flow/dcu_top/r12_eco.tcl)

# Each mode and corner is timed in a session of its own, the edits are
# made in the fast corner's func session.
$(R12_TOP)/7_eco.odb: $(R12_TOP)/eco.key $(R12_ECO_LIBS)
	rm -rf $(R12_TOP)/eco
	set -e; for mode in func shift; do \
	    $(R12_ECO_ENV) DCU_MODE=$$mode ECO_CORNER=SS ECO_LIBS="$(call r12_libs,SS) $(R12_VIEW_SS)" \
	        $(call PNR_RUN,flow/dcu_top/r12_eco_query.tcl,$(R12_TOP)/eco_query_$${mode}_SS.log); \
	    $(R12_ECO_ENV) DCU_MODE=$$mode ECO_CORNER=FF ECO_LIBS="$(call r12_libs,FF) $(R12_VIEW_FF)" \
	        $(call PNR_RUN,flow/dcu_top/r12_eco_query.tcl,$(R12_TOP)/eco_query_$${mode}_FF.log); \
	done
	grep -h '^r12 eco query' $(R12_TOP)/eco_query_*.log
	$(R12_ECO_ENV) DCU_MODE=func ECO_LIBS="$(call r12_libs,FF) $(R12_VIEW_FF)" \
	    $(call PNR_RUN,flow/dcu_top/r12_eco.tcl,$(R12_TOP)/eco.log)
	cat $(R12_TOP)/reports/r12_eco.rpt

# ----------------------------------------------------------------------
# Fill, final database and GDS
# ----------------------------------------------------------------------

$(R12_TOP)/finish.key: $(R12_TOP)/7_eco.odb FORCE
	$(call write_key,$(R12_TOP_ENV) threads $(PNR_THREADS),$(R12_TOP)/7_eco.odb $(R12_TOP_COMMON) \
	    flow/dcu_top/clock_report.tcl flow/clock_report.tcl flow/dcu_top/finish.tcl)

$(R12_TOP)/8_final.odb: $(R12_TOP)/finish.key
	$(R12_TOP_ENV) $(call PNR_RUN,flow/dcu_top/finish.tcl,$(R12_TOP)/finish.log)
	cat $(R12_TOP)/reports/final_summary.rpt $(R12_TOP)/reports/final_clock.rpt

$(R12_TOP)/gds.key: $(R12_TOP)/8_final.odb FORCE
	@test -f $(R12_PART_GDS) || { echo "$(R12_PART_GDS) is missing"; exit 1; }
	$(call write_key,gds,$(R12_TOP)/8_final.def $(R12_PART_GDS) $(R12_VIEW_LEF) flow/stream_gds.py flow/dcu_top/merge_gds.py)

$(R12_TOP)/final.gds: $(R12_TOP)/gds.key
	python3 flow/stream_gds.py $(R12_TOP)/8_final.def $(R12_TOP)/top_only.gds --top $(TOP_TOP) \
	    --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --lef $(TECH_LEF) $(CELL_LEFS) $(R12_VIEW_LEF) \
	    --cells $(foreach vt,$(VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	    --allow-empty 'dcu_part' > $(R12_TOP)/stream.log 2>&1 \
	    || { cat $(R12_TOP)/stream.log; exit 1; }
	python3 flow/dcu_top/merge_gds.py $(R12_TOP)/top_only.gds $(R12_PART_GDS) $@ \
	    --top $(TOP_TOP) --block dcu_part --copies 8 > $(R12_TOP)/merge.log 2>&1 \
	    || { cat $(R12_TOP)/merge.log; exit 1; }
	cat $(R12_TOP)/merge.log

r12-top: $(R12_TOP)/final.gds

# Late top registers at the slow corner and the tree above them, on the
# final stage and its extraction, with candidate nets for
# clock_leaf_moves. Changes nothing.
.PHONY: r12-clock-late
r12-clock-late:
	$(R12_TOP_ENV) $(call PNR_RUN,flow/dcu_top/clock_late.tcl,$(R12_TOP)/clock_late.log)
	cat $(R12_TOP)/reports/clock_late.rpt

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

# Spare spacing, clocks and ties with the spare list, then the
# floorplan, scan and SLVT targets, the IR sources of the 1.2
# configuration, and the clock window of Clamper-DCU specification,
# section 5.1 (30 ps), on the final clock report, which must fail on a
# copy with one register past it. SPARES_CASE spoils a copy of the
# final DEF, as at the partition.
CLOCK_WINDOW_PS    = 30
R12_TOP_SPARE_DEF  = $(if $(SPARES_CASE),$(R12_TOP)/spoiled.def,$(R12_TOP)/8_final.def)
R12_TOP_SPARE_LIST = $(if $(SPARES_CASE),$(R12_TOP)/spoiled.csv,$(R12_TOP)/spares.csv)

.PHONY: r12-top-checks
r12-top-checks: $(R12_TOP)/final.gds
	$(if $(SPARES_CASE),python3 $(SPARES_CASE) $(R12_TOP)/8_final.def $(R12_TOP)/spoiled.def)
	set -o pipefail; python3 scripts/check_spares.py $(R12_TOP_SPARE_DEF) $(TECH_LEF) $(CELL_LEFS) $(R12_VIEW_LEF) \
	    --radius 50 --clock clk_core --start $(R12_TOP_START)/8_final.def --csv $(R12_TOP_SPARE_LIST) \
	    --other 'scan_repeater_(in|out)_[0-9]+_[0-9]+|r12_hold_[0-9]+|clkbuf_spare_[0-9]+_[01]|clkbuf_window_[0-9]+' \
	    | tee $(R12_TOP)/reports/spares_check.txt
	set -o pipefail; python3 scripts/check_floorplan.py $(R12_TOP)/8_final.def $(R12_TOP_SETTINGS) \
	    $(TECH_LEF) $(CELL_LEFS) $(R12_VIEW_LEF) | tee $(R12_TOP)/reports/floorplan_final.txt
	python3 scripts/vt_share.py --check $(R12_TOP)/8_final.def
	python3 scripts/ir_sources.py $(R12_TOP_SIGNOFF) $(R12_TOP)/bumps.toml --check
	set -o pipefail; python3 scripts/check_clock_window.py $(R12_TOP)/reports/final_clock.rpt \
	    --window $(CLOCK_WINDOW_PS) | tee $(R12_TOP)/reports/clock_window.txt
	python3 tests/cases/clock_report_late.py $(R12_TOP)/reports/final_clock.rpt \
	    $(R12_TOP)/reports/clock_late.rpt $(CLOCK_WINDOW_PS)
	@if python3 scripts/check_clock_window.py $(R12_TOP)/reports/clock_late.rpt --window $(CLOCK_WINDOW_PS) \
	    > $(R12_TOP)/reports/clock_late.txt; then \
	    echo "r12-top-checks: the clock window check passed clock_report_late.py's copy"; exit 1; \
	else \
	    echo "clock window: clock_report_late.py's copy fails, as it must"; \
	fi
