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

# Folder of the sign-off helper that the SDC sources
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

$(PART)/power.key: $(PART)/2_floorplan.odb FORCE
	$(call write_key,$(PART_ENV) threads $(PNR_THREADS),$(filter-out FORCE,$^) $(FLOW_COMMON) flow/power.tcl)

$(PART)/3_power.odb: $(PART)/power.key
	$(PART_ENV) $(call PNR_RUN,flow/power.tcl,$(PART)/power.log)

$(PART)/place.key: $(PART)/3_power.odb FORCE
	$(call write_key,$(PART_ENV) threads $(PNR_THREADS),$(filter-out FORCE,$^) $(FLOW_COMMON) flow/place.tcl flow/scan_stitch.tcl)

$(PART)/4_place.odb: $(PART)/place.key
	$(PART_ENV) $(call PNR_RUN,flow/place.tcl,$(PART)/place.log)
	python3 scripts/vt_share.py $(PART)/4_place.def | tee $(PART)/reports/place_share.txt
	cat $(PART)/reports/place_summary.rpt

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
