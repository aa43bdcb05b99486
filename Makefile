# ======================================================================
# Makefile  Clamper-DCU build, synthesis to placement
# ======================================================================

SHELL := /bin/bash
.DELETE_ON_ERROR:

include tools/tools.mk

BUILD := build
PART  := $(BUILD)/dcu_part
TOP   := $(BUILD)/dcu_top

# ----------------------------------------------------------------------
# Kit views (ASAP7, slow corner)
# ----------------------------------------------------------------------

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR      := $(PLATFORM_DIR)/lef

VTS         := R L SL
SLOW_LIBS   := $(foreach vt,$(VTS),\
                 $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz \
                 $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
                 $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
                 $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
                 $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib)
MACROS      := fakeram_256x64 fakeram7_128x64 fakeregfile_64x64
MACRO_LIBS  := $(MACROS:%=$(LIB_DIR)/%.lib)
TECH_LEF    := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS   := $(foreach vt,$(VTS),$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS  := $(MACROS:%=$(LEF_DIR)/%.lef)
RC_SCRIPT   := $(PLATFORM_DIR)/setRC.tcl
TRACKS      := $(PLATFORM_DIR)/openRoad/make_tracks.tcl

# The platform's own bars: the smallest drive strengths, which crowd
# the pins.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7*

export SLOW_LIBS MACRO_LIBS TECH_LEF CELL_LEFS MACRO_LEFS DONT_USE_CELLS RC_SCRIPT TRACKS

# Folder of the sign-off procedures that the SDC sources
export SIGNOFF_SDC_DIR := /opt/signoff

# ----------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------

COMMON_RTL := rtl/common/dcu_pkg.sv $(filter-out rtl/common/dcu_pkg.sv,$(wildcard rtl/common/*.sv))

include flow/dcu_part/config.mk
include flow/dcu_top/config.mk

# ----------------------------------------------------------------------
# Stage keys
# ----------------------------------------------------------------------

# A stage's key holds its command and the checksum of every input. It is
# rewritten only when one of them changes, so a stage reruns on a change
# of content and never on a date alone.
# $(call write_key,command,inputs)
define write_key
	@mkdir -p $(@D)
	@{ echo '$(1)'; md5sum $(2); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

.PHONY: synth-part synth-top

synth-part: $(PART)/synth.v
synth-top: $(TOP)/synth.v

PART_SYNTH = $(call SYNTH_RUN,$(PART_TOP),$(PART)/synth,$(PART_SDC),,$(PART_RTL))
TOP_SYNTH  = $(call SYNTH_RUN,$(TOP_TOP),$(TOP)/synth,$(TOP_SDC),$(TOP_BLACKBOX),$(TOP_RTL))

$(PART)/synth.key: $(PART_RTL) $(PART_SDC) FORCE
	$(call write_key,$(PART_SYNTH),$(PART_RTL) $(PART_SDC) tools/synth.tcl tools/tools.mk $(MACRO_LIBS))

$(PART)/synth.v: $(PART)/synth.key
	@mkdir -p $(PART)/synth
	DCU_MODE=flow $(PART_SYNTH)
	cp $(PART)/synth/synth.v $@
	python3 scripts/vt_share.py $@ > $(PART)/synth/share.txt
	cat $(PART)/synth/share.txt

$(TOP)/synth.key: $(TOP_RTL) $(TOP_SDC) FORCE
	$(call write_key,$(TOP_SYNTH),$(TOP_RTL) $(TOP_SDC) tools/synth.tcl tools/tools.mk $(MACRO_LIBS))

$(TOP)/synth.v: $(TOP)/synth.key
	@mkdir -p $(TOP)/synth
	DCU_MODE=flow $(TOP_SYNTH)
	cp $(TOP)/synth/synth.v $@
	python3 scripts/vt_share.py $@ > $(TOP)/synth/share.txt
	cat $(TOP)/synth/share.txt

# ----------------------------------------------------------------------
# Partition layout
# ----------------------------------------------------------------------

.PHONY: floorplan-part power-part place-part

floorplan-part: $(PART)/2_floorplan.odb
power-part: $(PART)/3_power.odb
place-part: $(PART)/4_place.odb

PART_SETTINGS := flow/dcu_part/settings.tcl
PART_ENV := LEVEL=$(PART_TOP) LEVEL_DIR=$(PART) LEVEL_SETTINGS=$(PART_SETTINGS) \
            LEVEL_SDC=$(PART_SDC) DCU_MODE=flow
FLOW_COMMON := flow/common.tcl $(PART_SETTINGS) $(PART_SDC)

ifeq ($(PART_START_DB),)
$(PART)/floorplan.key: $(PART)/synth.v FORCE
	$(call write_key,$(PART_ENV) threads $(PNR_THREADS),$(filter-out FORCE,$^) $(FLOW_COMMON) flow/query.tcl flow/floorplan.py \
	    flow/pins.py flow/settings.py flow/floorplan.tcl flow/scan_swap.tcl)

$(PART)/2_floorplan.odb: $(PART)/floorplan.key
	$(PART_ENV) $(call PNR_RUN,flow/query.tcl,$(PART)/query.log)
	python3 flow/floorplan.py $(PART)/query.json $(PART_SETTINGS) \
	    --plan $(PART)/floorplan_plan.json --tcl $(PART)/floorplan_plan.tcl
	python3 flow/pins.py $(PART)/query.json $(PART)/floorplan_plan.json $(PART_SETTINGS) \
	    --tcl $(PART)/pins_plan.tcl
	$(PART_ENV) $(call PNR_RUN,flow/floorplan.tcl,$(PART)/floorplan.log)
else
# An ECO keeps the outline, macros and pins of a routed start database,
# and the grid and taps that the same settings build on them.
$(PART)/floorplan.key: $(PART)/synth.v FORCE
	$(call write_key,$(PART_ENV) start $(PART_START_DB) threads $(PNR_THREADS),$(filter-out FORCE,$^) $(PART_START_DB) \
	    $(FLOW_COMMON) flow/query.tcl flow/eco_plan.tcl flow/floorplan.tcl flow/scan_swap.tcl)

$(PART)/2_floorplan.odb: $(PART)/floorplan.key
	$(PART_ENV) $(call PNR_RUN,flow/query.tcl,$(PART)/query.log)
	$(PART_ENV) START_DB=$(PART_START_DB) $(call PNR_RUN,flow/eco_plan.tcl,$(PART)/eco_plan.log)
	$(PART_ENV) $(call PNR_RUN,flow/floorplan.tcl,$(PART)/floorplan.log)

# Outline, rows, macros, pins, taps and grid against the start.
# ECO_COMPARE_CASE names a script of tests/cases that spoils the dump.
.PHONY: eco-compare-part
eco-compare-part: $(PART)/final.gds
	DUMP_DB=$(PART_START_DB) DUMP_OUT=$(PART)/start_frozen.txt $(call PNR_RUN,flow/eco_dump.tcl,$(PART)/start_dump.log)
	DUMP_DB=$(PART)/8_final.odb DUMP_OUT=$(PART)/eco_frozen.txt $(call PNR_RUN,flow/eco_dump.tcl,$(PART)/eco_dump.log)
	$(if $(ECO_COMPARE_CASE),python3 $(ECO_COMPARE_CASE) $(PART)/eco_frozen.txt)
	set -o pipefail; python3 scripts/eco_compare.py $(PART)/start_frozen.txt $(PART)/eco_frozen.txt | tee $(PART)/reports/eco_frozen.txt
endif

$(PART)/power.key: $(PART)/2_floorplan.odb FORCE
	$(call write_key,$(PART_ENV) threads $(PNR_THREADS),$(filter-out FORCE,$^) $(FLOW_COMMON) flow/power.tcl)

$(PART)/3_power.odb: $(PART)/power.key
	$(PART_ENV) $(call PNR_RUN,flow/power.tcl,$(PART)/power.log)

$(PART)/place.key: $(PART)/3_power.odb FORCE
	$(call write_key,$(PART_ENV) threads $(PNR_THREADS),$(filter-out FORCE,$^) $(FLOW_COMMON) flow/place.tcl flow/scan_stitch.tcl)

$(PART)/4_place.odb: $(PART)/place.key
	$(PART_ENV) $(call PNR_RUN,flow/place.tcl,$(PART)/place.log)
	set -o pipefail; python3 scripts/vt_share.py $(PART)/4_place.def | tee $(PART)/reports/place_share.txt
	cat $(PART)/reports/place_summary.rpt

# ----------------------------------------------------------------------
# Partition clock tree, routing, GDS and views
# ----------------------------------------------------------------------

.PHONY: cts-part route-part finish-part views-part

cts-part: $(PART)/5_cts.odb
route-part: $(PART)/7_route.odb
finish-part: $(PART)/final.gds
views-part: $(PART)/views/$(PART_TOP).lef $(foreach corner,SS TT FF,$(PART)/views/$(PART_TOP)_$(corner).lib)

FAST_LIBS        := $(subst _SS_,_FF_,$(SLOW_LIBS))
TYPICAL_LIBS     := $(subst _SS_,_TT_,$(SLOW_LIBS))
EXTRACTION_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
export FAST_LIBS TYPICAL_LIBS EXTRACTION_RULES

BACKEND_COMMON := flow/corners.tcl flow/clock_report.tcl $(PART_SETTINGS) $(PART_SDC)

# An ECO matches the start's register latency at this stage.
PART_MATCH_REPORT := $(if $(PART_START_DB),$(dir $(PART_START_DB))reports/cts_clock.rpt)

$(PART)/cts.key: $(PART)/4_place.odb FORCE
	$(call write_key,$(PART_ENV)$(if $(PART_MATCH_REPORT), CLOCK_MATCH_REPORT=$(PART_MATCH_REPORT)) threads $(PNR_THREADS),$(filter-out FORCE,$^) \
	    $(BACKEND_COMMON) flow/cts.tcl $(if $(PART_MATCH_REPORT),$(PART_MATCH_REPORT) flow/clock_match.tcl))

$(PART)/5_cts.odb: $(PART)/cts.key
	$(PART_ENV) $(if $(PART_MATCH_REPORT),CLOCK_MATCH_REPORT=$(PART_MATCH_REPORT)) $(call PNR_RUN,flow/cts.tcl,$(PART)/cts.log)
	cat $(PART)/reports/cts_summary.rpt $(PART)/reports/cts_clock.rpt

$(PART)/groute.key: $(PART)/5_cts.odb FORCE
	$(call write_key,$(PART_ENV) threads $(PNR_THREADS),$(filter-out FORCE,$^) $(BACKEND_COMMON) flow/global_route.tcl)

$(PART)/6_groute.odb: $(PART)/groute.key
	$(PART_ENV) $(call PNR_RUN,flow/global_route.tcl,$(PART)/groute.log)
	grep -A9 'Final congestion report' $(PART)/groute.log
	cat $(PART)/reports/groute_summary.rpt

$(PART)/route.key: $(PART)/6_groute.odb FORCE
	$(call write_key,$(PART_ENV) threads $(PNR_THREADS),$(filter-out FORCE,$^) $(BACKEND_COMMON) flow/route.tcl)

$(PART)/7_route.odb: $(PART)/route.key
	$(PART_ENV) $(call PNR_RUN,flow/route.tcl,$(PART)/route.log)

$(PART)/finish.key: $(PART)/7_route.odb FORCE
	$(call write_key,$(PART_ENV) threads $(PNR_THREADS),$(filter-out FORCE,$^) $(BACKEND_COMMON) flow/finish.tcl flow/stream_gds.py)

# The fakeram views have no layout, and stay empty cells in the GDS.
$(PART)/final.gds: $(PART)/finish.key
	$(PART_ENV) $(call PNR_RUN,flow/finish.tcl,$(PART)/finish.log)
	cat $(PART)/reports/final_summary.rpt $(PART)/reports/final_clock.rpt
	python3 flow/stream_gds.py $(PART)/8_final.def $@ --top $(PART_TOP) \
	    --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	    --cells $(foreach vt,$(VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	    --allow-empty 'fake(ram|regfile).*' > $(PART)/stream.log 2>&1 \
	    || { cat $(PART)/stream.log; exit 1; }
	tail -n 1 $(PART)/stream.log

$(PART)/views.key: $(PART)/final.gds FORCE
	$(call write_key,$(PART_ENV) threads $(PNR_THREADS),$(PART)/8_final.odb $(PART)/8_final.spef $(PART_SETTINGS) $(PART_SDC) flow/views.tcl)

# Each corner is written by a run of its own, and the SS run also writes
# the LEF.
$(PART)/views/$(PART_TOP)_%.lib: $(PART)/views.key
	@mkdir -p $(@D)
	$(PART_ENV) DCU_VIEWS=1 VIEW_CORNER=$* $(call PNR_RUN,flow/views.tcl,$(PART)/views_$*.log)

$(PART)/views/$(PART_TOP).lef: $(PART)/views/$(PART_TOP)_SS.lib

.PHONY: picture-part
picture-part: $(PART)/layout.png

$(PART)/layout.png: $(PART)/final.gds flow/picture.tcl
	PICTURE_DEF=$(PART)/8_final.def PICTURE_WIDTH=800 PICTURE_PNG=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	    openroad -no_splash -no_init -exit -threads 2 flow/picture.tcl > $(PART)/picture.log 2>&1

# ----------------------------------------------------------------------
# CI flow
# ----------------------------------------------------------------------

# Synthesis and placement of the partition, then its constraints, macros,
# supplies, floorplan targets, chains and SLVT share. CHECK_CASE names a
# script of tests/cases that spoils the placed design first.
.PHONY: ci-flow
ci-flow: $(PART)/4_place.odb
	$(PART_ENV) $(if $(CHECK_CASE),CHECK_CASE=$(CHECK_CASE)) $(call PNR_RUN,flow/checks.tcl,$(PART)/checks.log) \
	    || { tail -n 30 $(PART)/checks.log; exit 1; }
	python3 scripts/check_floorplan.py $(PART)/4_place.def $(PART_SETTINGS) $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)
	python3 scripts/vt_share.py --check $(PART)/4_place.def

# ----------------------------------------------------------------------
# Reference model
# ----------------------------------------------------------------------

.PHONY: model
model:
	$(MAKE) -C model

# ----------------------------------------------------------------------
# Top layout
# ----------------------------------------------------------------------

-include flow/dcu_top/rules.mk

# ----------------------------------------------------------------------
# Equivalence of the placed partition
# ----------------------------------------------------------------------

# The netlist that placement writes is proved against the RTL, with the
# scan chains stitched. EQUIV_CASE names a script of tests/cases that
# spoils the netlist first, so that the proof must fail.
include tools/equiv.mk

.PHONY: equiv-part

EQUIV_PART = $(realpath $(BUILD))/equiv/$(PART_TOP)

# scan_en is held at 0, so the scan flops pass D as in the RTL. scan_out
# leaves both designs, because the RTL ties it to 0 and the chains drive it.
# rst_n passes one register before the units, so it is held two cycles.
equiv-part: EQUIV_TOP          = $(PART_TOP)
equiv-part: EQUIV_RTL          = $(PART_RTL)
equiv-part: EQUIV_LIBS         = $(SLOW_LIBS) $(MACRO_LIBS)
equiv-part: EQUIV_STAGES       = $(PART)/synth/stages
equiv-part: EQUIV_CLOCKS       = clk_core
equiv-part: EQUIV_RESET        = rst_n=0
equiv-part: EQUIV_RESET_CYCLES = 2
equiv-part: EQUIV_CONSTANTS    = scan_en=0
equiv-part: EQUIV_REMOVED      = scan_out

equiv-part: $(PART)/4_place.odb
	rm -rf $(EQUIV_PART)
	mkdir -p $(EQUIV_PART)
	$(if $(EQUIV_CASE),python3 $(EQUIV_CASE),cp) $(PART)/4_place.v $(EQUIV_PART)/placed.v
	$(call EQUIV_PROVE,$(EQUIV_PART),$(EQUIV_PART)/placed.v)

# ----------------------------------------------------------------------
# Own simulation checks
# ----------------------------------------------------------------------

include scripts/checks.mk
include scripts/flat.mk

# ----------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------

# The specification's checks of the sources at both levels, the flow of
# the partition through placement with its own checks, the proof of its
# placed netlist, the constraints of both levels before routing, the
# reference model's tests, and the pattern generation's unit tests with
# the small cases of the untestable-fault proofs.
SIGNOFF    ?= signoff
SIGNOFF_J  ?= 4

# make signoff SIGNOFF_FLAGS=--record keeps the run's figures in runs/signoff.csv
SIGNOFF_FLAGS ?=
CI_CHECKS  ?= lock,design,bench,mutants,coverage

.PHONY: ci ci-bench ci-early ci-eco ci-model ci-atpg

ci: ci-bench ci-flow equiv-part ci-early ci-eco ci-model ci-atpg

ci-atpg: atpg-unit proofs-cases

# The bench, mutants and coverage run on the released RTL: the partition
# of release 1.2 and the top of release 1.2.1. On release 1.0 the stores
# run fails by design, below its stream_store_accepts_pct floor.
# The register handshake check then shows that the top bench catches a
# DONE state that lowers reg_ack while reg_req is high.
ci-bench: eco-rtl r12-rtl r121-rtl
	$(SIGNOFF) run signoff/dcu_part_r12.toml --only $(CI_CHECKS) -j $(SIGNOFF_J) --out $(BUILD)/signoff/ci_part
	$(SIGNOFF) run $(R121_TOP_SIGNOFF) --only $(CI_CHECKS) -j $(SIGNOFF_J) --out $(BUILD)/signoff/ci_top
	$(MAKE) r121-reg-handshake

# The early sign-off reads the released configurations and constraints:
# the partition's on the ECO partition that ci-eco places, and the top's
# on its synthesized 1.2.1 netlist.
ci-early: ci-eco r121-rtl
	$(R121_MAKE) r12-synth-top
	$(SIGNOFF) run signoff/dcu_part_r12.toml --early $(ECO_DIR)/ci/dcu_part/4_place.def -j $(SIGNOFF_J) \
	    --out $(BUILD)/signoff/ci_part_early
	$(SIGNOFF) run $(R121_TOP_SIGNOFF) --early $(R121_TOP)/synth.v -j $(SIGNOFF_J) --out $(BUILD)/signoff/ci_top_early

ci-model:
	python3 -m pytest -q tests/model

# ----------------------------------------------------------------------
# Sign-off of every level
# ----------------------------------------------------------------------

# Release 1.0 of both levels from the sources to GDS, the ECO of release
# 1.1 on it and release 1.2 on that, the sign-off command on each 1.2
# level, the project's own checks on the 1.2 layouts, the top of release
# 1.2.1 with its sign-off and checks, then the stuck-at patterns of
# release 1.3 on the 1.2 netlists and their checks. Pattern generation and the
# capture timing run side by side. Every step runs even after a
# failure, and the target fails at the end if any did.
.PHONY: signoff signoff-1.0 signoff-1.1 signoff-1.2
signoff:
	@status=0; \
	$(MAKE) signoff-1.2 || status=1; \
	$(MAKE) signoff-1.2.1 || status=1; \
	$(MAKE) -j 2 r13-patterns r13-capture-timing || status=1; \
	$(MAKE) r13-checks || status=1; \
	exit $$status

# Release 1.2 as it was signed off
signoff-1.2:
	@status=0; \
	$(MAKE) finish-part views-part || status=1; \
	$(MAKE) finish-top || status=1; \
	$(MAKE) eco-part eco-top || status=1; \
	$(MAKE) r12-part r12-synth-top || status=1; \
	$(SIGNOFF) run signoff/dcu_part_r12.toml -j $(SIGNOFF_J) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) r12-top || status=1; \
	$(SIGNOFF) run signoff/dcu_top_r12.toml -j $(SIGNOFF_J) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) r12-checks || status=1; \
	exit $$status

# Release 1.1 as it was signed off, on the ECO layouts
signoff-1.1:
	@status=0; \
	$(MAKE) finish-part views-part || status=1; \
	$(MAKE) finish-top || status=1; \
	$(MAKE) eco-part eco-top || status=1; \
	$(SIGNOFF) run signoff/dcu_part_eco.toml -j $(SIGNOFF_J) $(SIGNOFF_FLAGS) || status=1; \
	$(SIGNOFF) run signoff/dcu_top_eco.toml -j $(SIGNOFF_J) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) eco-checks || status=1; \
	exit $$status

# Release 1.0 alone, as it was signed off
signoff-1.0:
	@status=0; \
	$(MAKE) finish-part views-part || status=1; \
	$(MAKE) finish-top || status=1; \
	$(SIGNOFF) run signoff/dcu_part.toml -j $(SIGNOFF_J) $(SIGNOFF_FLAGS) || status=1; \
	$(SIGNOFF) run signoff/dcu_top.toml -j $(SIGNOFF_J) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) simchecks || status=1; \
	$(MAKE) flat-timing FLAT_PART_DIR=$(BUILD)/signoff/dcu_part FLAT_TOP_DIR=$(BUILD)/signoff/dcu_top || status=1; \
	$(MAKE) upf-check || status=1; \
	$(MAKE) ir-maps || status=1; \
	$(MAKE) ci-flow equiv-part || status=1; \
	$(MAKE) targets-final || status=1; \
	exit $$status

# Floorplan and scan targets and the SLVT share of the finished layouts,
# and the IR sources of the top's sign-off configuration against its
# bump plan. The partition's utilization goal counts the cells after the
# clock tree and hold repair.
.PHONY: targets-final
TOP_SIGNOFF_CONFIG ?= signoff/dcu_top.toml

targets-final: $(PART)/final.gds $(TOP)/final.gds $(TOP)/bumps.csv
	python3 scripts/ir_sources.py $(TOP_SIGNOFF_CONFIG) $(TOP)/bumps.toml --check
	python3 scripts/check_floorplan.py $(PART)/5_cts.def $(PART_SETTINGS) $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --after-tree
	python3 scripts/vt_share.py --check $(PART)/8_final.def
	python3 scripts/check_floorplan.py $(TOP)/8_final.def $(TOP_SETTINGS) $(TECH_LEF) $(CELL_LEFS) $(PART_VIEW_LEF)
	python3 scripts/vt_share.py --check $(TOP)/8_final.def

# IR maps of both rails from the sign-off runs, written into runs/
IR_PART_DIR ?= $(BUILD)/signoff/dcu_part
IR_TOP_DIR  ?= $(BUILD)/signoff/dcu_top
IR_MAP_TAG  ?=

.PHONY: ir-maps
ir-maps:
	python3 scripts/ir_map.py $(IR_PART_DIR)/ir/VDD_CL.voltage.csv runs/dcu_part$(IR_MAP_TAG)_ir_VDD_CL.png \
	    --net VDD_CL --supply 0.7 --die-plan $(PART)/floorplan_plan.json
	python3 scripts/ir_map.py $(IR_PART_DIR)/ir/VSS.voltage.csv runs/dcu_part$(IR_MAP_TAG)_ir_VSS.png \
	    --net VSS --supply 0.7 --ground --die-plan $(PART)/floorplan_plan.json
	python3 scripts/ir_map.py $(IR_TOP_DIR)/ir/VDD.voltage.csv runs/dcu_top$(IR_MAP_TAG)_ir_VDD.png \
	    --net VDD --supply 0.7 --die-plan $(TOP)/floorplan_plan.json
	python3 scripts/ir_map.py $(IR_TOP_DIR)/ir/VDD_CL.voltage.csv runs/dcu_top$(IR_MAP_TAG)_ir_VDD_CL.png \
	    --net VDD_CL --supply 0.7 --die-plan $(TOP)/floorplan_plan.json --plan $(TOP)/floorplan_plan.json
	python3 scripts/ir_map.py $(IR_TOP_DIR)/ir/VSS.voltage.csv runs/dcu_top$(IR_MAP_TAG)_ir_VSS.png \
	    --net VSS --supply 0.7 --ground --die-plan $(TOP)/floorplan_plan.json --plan $(TOP)/floorplan_plan.json

# ----------------------------------------------------------------------
# Release 1.1
# ----------------------------------------------------------------------

include eco/eco.mk

# ----------------------------------------------------------------------
# Release 1.2
# ----------------------------------------------------------------------

include eco/r12.mk

# ----------------------------------------------------------------------
# Release 1.2.1
# ----------------------------------------------------------------------

include eco/r121.mk

# ----------------------------------------------------------------------
# Release 1.3
# ----------------------------------------------------------------------

include scripts/r13.mk

# ----------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------

# GDS, abstracts, timing views, netlists, parasitics, constraints, power
# intent, IR maps and the off-state simulation of both levels, collected
# for chip integration and read back (make handoff).
include scripts/handoff.mk
