# ======================================================================
# rules.mk  Top-level layout targets, included by the Makefile
# ======================================================================

# ----------------------------------------------------------------------
# Partition views
# ----------------------------------------------------------------------

# The routed partition's views are used once they exist. Until then the
# top works from early views of the placed partition.
.PHONY: abstract-part floorplan-top power-top place-top picture-top

TOP_ABSTRACT := $(TOP)/abstract
ROUTED_VIEWS := $(PART)/views
FAST_LIBS    := $(subst _SS_,_FF_,$(SLOW_LIBS))

abstract-part: $(TOP_ABSTRACT)/dcu_part_SS.lib $(TOP_ABSTRACT)/dcu_part_FF.lib

VIEW_ENV = PART_DB=$(PART)/4_place.odb LEVEL_SDC=$(PART_SDC) VIEW_DIR=$(TOP_ABSTRACT) \
           DCU_VIEWS=1 DCU_MODE=func

# The placed partition is read as a file and never rebuilt from here,
# so the top does not disturb the partition's own runs. make place-part
# rebuilds it.
$(TOP_ABSTRACT)/views.key: FORCE
	@test -f $(PART)/4_place.odb || { echo "$(PART)/4_place.odb is missing: make place-part"; exit 1; }
	$(call write_key,views,$(PART)/4_place.odb $(PART_SDC) flow/dcu_top/abstract.tcl)

$(TOP_ABSTRACT)/dcu_part.lef: $(TOP_ABSTRACT)/dcu_part_SS.lib

$(TOP_ABSTRACT)/dcu_part_SS.lib: $(TOP_ABSTRACT)/views.key
	$(VIEW_ENV) VIEW_CORNER=SS VIEW_LEF=1 VIEW_LIBS="$(SLOW_LIBS)" \
	    $(call PNR_RUN,flow/dcu_top/abstract.tcl,$(TOP_ABSTRACT)/SS.log)

$(TOP_ABSTRACT)/dcu_part_FF.lib: $(TOP_ABSTRACT)/views.key
	$(VIEW_ENV) VIEW_CORNER=FF VIEW_LEF=0 VIEW_LIBS="$(FAST_LIBS)" \
	    $(call PNR_RUN,flow/dcu_top/abstract.tcl,$(TOP_ABSTRACT)/FF.log)

# PART_VIEWS=abstract keeps the early views while routed ones exist.
# Views are named by corner, as the partition writes them.
ROUTED_LEF := $(ROUTED_VIEWS)/dcu_part.lef
PART_VIEWS ?= $(if $(and $(wildcard $(ROUTED_LEF)),$(wildcard $(ROUTED_VIEWS)/dcu_part_SS.lib)),routed,abstract)

ifeq ($(PART_VIEWS),routed)
PART_VIEW_DIR := $(ROUTED_VIEWS)
else
PART_VIEW_DIR := $(TOP_ABSTRACT)
endif
PART_VIEW_LEF := $(PART_VIEW_DIR)/dcu_part.lef
PART_VIEW_LIB := $(PART_VIEW_DIR)/dcu_part_SS.lib
PART_VIEW_FF  := $(PART_VIEW_DIR)/dcu_part_FF.lib

# Routed views are inputs only. Named as prerequisites, they would let
# make rebuild the partition from here, so the stage keys hold their
# checksums instead.
ifeq ($(PART_VIEWS),routed)
PART_VIEW_DEPS :=
else
PART_VIEW_DEPS := $(PART_VIEW_LEF) $(PART_VIEW_LIB) $(PART_VIEW_FF)
endif

# ----------------------------------------------------------------------
# Floorplan, grid and placement
# ----------------------------------------------------------------------

floorplan-top: $(TOP)/2_floorplan.odb
power-top: $(TOP)/3_power.odb
place-top: $(TOP)/4_place.odb $(TOP)/bumps.csv
picture-top: $(TOP)/4_place.png

TOP_SETTINGS := flow/dcu_top/settings.tcl
TOP_ENV := LEVEL=$(TOP_TOP) LEVEL_DIR=$(TOP) LEVEL_SETTINGS=$(TOP_SETTINGS) \
           LEVEL_SDC=$(TOP_SDC) DCU_MODE=flow \
           MACRO_LEFS="$(MACRO_LEFS) $(PART_VIEW_LEF)" MACRO_LIBS="$(MACRO_LIBS) $(PART_VIEW_LIB)"
TOP_COMMON := flow/common.tcl $(TOP_SETTINGS) $(TOP_SDC) $(PART_VIEW_LEF) $(PART_VIEW_LIB)

$(TOP)/floorplan.key: $(TOP)/synth.v $(PART_VIEW_DEPS) FORCE
	@test -f $(PART_VIEW_LEF) -a -f $(PART_VIEW_LIB) || { echo "partition views missing in $(PART_VIEW_DIR)"; exit 1; }
	$(call write_key,$(TOP_ENV) threads $(PNR_THREADS),$(TOP)/synth.v $(TOP_COMMON) flow/query.tcl \
	    flow/settings.py flow/scan_swap.tcl flow/dcu_top/floorplan.py flow/dcu_top/pins.py flow/dcu_top/floorplan.tcl)

$(TOP)/2_floorplan.odb: $(TOP)/floorplan.key
	$(TOP_ENV) $(call PNR_RUN,flow/query.tcl,$(TOP)/query.log)
	python3 flow/dcu_top/floorplan.py $(TOP)/query.json $(TOP_SETTINGS) $(PART_VIEW_LEF) \
	    --plan $(TOP)/floorplan_plan.json --tcl $(TOP)/floorplan_plan.tcl --regions $(TOP)/regions_plan.tcl
	python3 flow/dcu_top/pins.py $(TOP)/query.json $(TOP)/floorplan_plan.json $(TOP_SETTINGS) \
	    --tcl $(TOP)/pins_plan.tcl
	$(TOP_ENV) $(call PNR_RUN,flow/dcu_top/floorplan.tcl,$(TOP)/floorplan.log)

$(TOP)/power.key: $(TOP)/2_floorplan.odb FORCE
	$(call write_key,$(TOP_ENV) threads $(PNR_THREADS),$(TOP)/2_floorplan.odb $(TOP_COMMON) flow/dcu_top/power.tcl)

$(TOP)/3_power.odb: $(TOP)/power.key
	$(TOP_ENV) $(call PNR_RUN,flow/dcu_top/power.tcl,$(TOP)/power.log)

# Bumps are divided between the rails by their power, from the placed
# top and the partition's estimate, and sit on the M9 straps.
# TOP_BUMP_PLAN names a released top whose bump plan a new layout keeps.
ifneq ($(TOP_BUMP_PLAN),)
$(TOP)/bumps.csv: $(TOP_BUMP_PLAN)/bumps.csv $(TOP_BUMP_PLAN)/bumps.toml $(TOP)/4_place.odb
	cp $(TOP_BUMP_PLAN)/bumps.csv $@
	cp $(TOP_BUMP_PLAN)/bumps.toml $(TOP)/bumps.toml
else ifeq ($(TOP_START_DB),)
$(TOP)/bumps.csv: $(TOP)/4_place.odb flow/dcu_top/bumps.py $(TOP_SETTINGS) signoff/dcu_top.toml
	set -o pipefail; python3 flow/dcu_top/bumps.py $(TOP)/4_place.def $(TOP)/floorplan_plan.json $(TOP_SETTINGS) \
	    --signoff signoff/dcu_top.toml --top-power $(TOP)/reports/place_power.rpt \
	    --csv $@ --toml $(TOP)/bumps.toml | tee $(TOP)/reports/bumps.txt
else
# An ECO keeps the bump plan of its start.
$(TOP)/bumps.csv: $(TOP)/7_route.odb
endif

$(TOP)/place.key: $(TOP)/3_power.odb FORCE
	$(call write_key,$(TOP_ENV) threads $(PNR_THREADS),$(TOP)/3_power.odb $(TOP_COMMON) \
	    flow/dcu_top/place.tcl flow/dcu_top/scan_stitch.tcl flow/dcu_top/units.tcl)

$(TOP)/4_place.odb: $(TOP)/place.key
	$(TOP_ENV) $(call PNR_RUN,flow/dcu_top/place.tcl,$(TOP)/place.log)
	set -o pipefail; python3 scripts/vt_share.py $(TOP)/4_place.def | tee $(TOP)/reports/place_share.txt
	cat $(TOP)/reports/place_summary.rpt

$(TOP)/4_place.png: $(TOP)/4_place.odb flow/dcu_top/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TOP)/4_place.def PICTURE_LEFS="$(TECH_LEF) $(CELL_LEFS) $(PART_VIEW_LEF)" \
	    PICTURE_OUT=$@ openroad -exit -no_init -no_splash -threads $(PNR_THREADS) flow/dcu_top/picture.tcl \
	    > $(TOP)/picture.log 2>&1

# ----------------------------------------------------------------------
# Floorplan and scan targets
# ----------------------------------------------------------------------

.PHONY: check-top
check-top: $(TOP)/4_place.odb
	python3 scripts/check_floorplan.py $(TOP)/4_place.def $(TOP_SETTINGS) $(TECH_LEF) $(CELL_LEFS) $(PART_VIEW_LEF)

# ----------------------------------------------------------------------
# Clock tree, routing, fill and GDS
# ----------------------------------------------------------------------

.PHONY: cts-top groute-top route-top eco-top finish-top picture-routed-top

cts-top: $(TOP)/5_cts.odb
groute-top: $(TOP)/6_groute.odb
route-top: $(TOP)/7_route.odb
eco-top: $(TOP)/7_eco.odb
finish-top: $(TOP)/final.gds
picture-routed-top: $(TOP)/layout.png

# The stages after placement time both corners. Each corner's partition
# view joins its cell libraries, and the SRAM views are left out, since
# the SRAMs sit inside the partition.
TOP_BACK_ENV := LEVEL=$(TOP_TOP) LEVEL_DIR=$(TOP) LEVEL_SETTINGS=$(TOP_SETTINGS) \
                LEVEL_SDC=$(TOP_SDC) DCU_MODE=flow MACRO_LIBS= \
                MACRO_LEFS="$(PART_VIEW_LEF)" \
                SLOW_LIBS="$(SLOW_LIBS) $(PART_VIEW_LIB)" FAST_LIBS="$(FAST_LIBS) $(PART_VIEW_FF)" \
                PART_VIEW_SS=$(PART_VIEW_LIB) PART_VIEW_FF=$(PART_VIEW_FF)
TOP_BACK_COMMON := flow/corners.tcl flow/clock_report.tcl flow/dcu_top/clock_report.tcl \
                   $(TOP_SETTINGS) $(TOP_SDC) $(PART_VIEW_LEF) $(PART_VIEW_LIB) $(PART_VIEW_FF)

$(TOP)/cts.key: $(TOP)/4_place.odb FORCE
	$(call write_key,$(TOP_BACK_ENV) threads $(PNR_THREADS),$(TOP)/4_place.odb $(TOP_BACK_COMMON) flow/dcu_top/cts.tcl)

$(TOP)/5_cts.odb: $(TOP)/cts.key
	$(TOP_BACK_ENV) $(call PNR_RUN,flow/dcu_top/cts.tcl,$(TOP)/cts.log)
	cat $(TOP)/reports/cts_summary.rpt $(TOP)/reports/cts_clock.rpt

$(TOP)/groute.key: $(TOP)/5_cts.odb FORCE
	$(call write_key,$(TOP_BACK_ENV) threads $(PNR_THREADS),$(TOP)/5_cts.odb $(TOP_BACK_COMMON) \
	    flow/dcu_top/global_route.tcl)

$(TOP)/6_groute.odb: $(TOP)/groute.key
	$(TOP_BACK_ENV) $(call PNR_RUN,flow/dcu_top/global_route.tcl,$(TOP)/groute.log)
	cat $(TOP)/reports/groute_summary.rpt

ifeq ($(TOP_START_DB),)
$(TOP)/route.key: $(TOP)/6_groute.odb FORCE
	$(call write_key,$(TOP_BACK_ENV) threads $(PNR_THREADS),$(TOP)/6_groute.odb $(TOP_BACK_COMMON) flow/route.tcl)

$(TOP)/7_route.odb: $(TOP)/route.key
	$(TOP_BACK_ENV) $(call PNR_RUN,flow/route.tcl,$(TOP)/route.log)
else
# An ECO of the top starts from a routed database, with its floorplan
# and bump plan.
$(TOP)/route.key: FORCE
	$(call write_key,start $(TOP_START_DB),$(TOP_START_DB) $(dir $(TOP_START_DB))floorplan_plan.json $(dir $(TOP_START_DB))bumps.toml)

$(TOP)/7_route.odb: $(TOP)/route.key
	@mkdir -p $(TOP)/reports
	cp $(TOP_START_DB) $@
	cp $(dir $(TOP_START_DB))floorplan_plan.json $(dir $(TOP_START_DB))bumps.toml $(dir $(TOP_START_DB))bumps.csv $(TOP)/
endif

# The ECO times each corner in a session of its own: the slow corner
# lists the setup misses, the fast corner edits. Its mode, eco, is func
# with the partition views' setup checks scaled (constraints/dcu_top.sdc).
ECO_ENV := LEVEL=$(TOP_TOP) LEVEL_DIR=$(TOP) LEVEL_SETTINGS=$(TOP_SETTINGS) \
           LEVEL_SDC=$(TOP_SDC) DCU_MODE=eco MACRO_LEFS="$(PART_VIEW_LEF)"

$(TOP)/eco.key: $(TOP)/7_route.odb FORCE
	$(call write_key,$(ECO_ENV) threads $(PNR_THREADS),$(TOP)/7_route.odb $(TOP_BACK_COMMON) \
	    flow/dcu_top/eco_query.tcl flow/dcu_top/eco.tcl)

$(TOP)/7_eco.odb: $(TOP)/eco.key
	$(ECO_ENV) ECO_LIBS="$(SLOW_LIBS) $(PART_VIEW_LIB)" \
	    $(call PNR_RUN,flow/dcu_top/eco_query.tcl,$(TOP)/eco_query.log)
	$(ECO_ENV) ECO_LIBS="$(FAST_LIBS) $(PART_VIEW_FF)" \
	    $(call PNR_RUN,flow/dcu_top/eco.tcl,$(TOP)/eco.log)
	cat $(TOP)/reports/eco.rpt

$(TOP)/finish.key: $(TOP)/7_eco.odb FORCE
	$(call write_key,$(TOP_BACK_ENV) threads $(PNR_THREADS),$(TOP)/7_eco.odb $(TOP_BACK_COMMON) flow/dcu_top/finish.tcl)

$(TOP)/8_final.odb: $(TOP)/finish.key
	$(TOP_BACK_ENV) $(call PNR_RUN,flow/dcu_top/finish.tcl,$(TOP)/finish.log)
	cat $(TOP)/reports/final_summary.rpt $(TOP)/reports/final_clock.rpt

# The top is streamed with empty partitions, which then take the
# partition's own GDS. Its SRAMs stay empty cells, as in that GDS.
PART_GDS := $(PART)/final.gds

$(TOP)/gds.key: $(TOP)/8_final.odb FORCE
	@test -f $(PART_GDS) || { echo "$(PART_GDS) is missing: make finish-part"; exit 1; }
	$(call write_key,gds,$(TOP)/8_final.def $(PART_GDS) $(PART_VIEW_LEF) flow/stream_gds.py flow/dcu_top/merge_gds.py)

$(TOP)/final.gds: $(TOP)/gds.key
	python3 flow/stream_gds.py $(TOP)/8_final.def $(TOP)/top_only.gds --top $(TOP_TOP) \
	    --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --lef $(TECH_LEF) $(CELL_LEFS) $(PART_VIEW_LEF) \
	    --cells $(foreach vt,$(VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	    --allow-empty 'dcu_part' > $(TOP)/stream.log 2>&1 \
	    || { cat $(TOP)/stream.log; exit 1; }
	python3 flow/dcu_top/merge_gds.py $(TOP)/top_only.gds $(PART_GDS) $@ \
	    --top $(TOP_TOP) --block dcu_part --copies 8 > $(TOP)/merge.log 2>&1 \
	    || { cat $(TOP)/merge.log; exit 1; }
	cat $(TOP)/merge.log

$(TOP)/layout.png: $(TOP)/final.gds flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TOP)/8_final.def MACRO_LEFS="$(PART_VIEW_LEF)" \
	    PICTURE_WIDTH=800 PICTURE_PNG=$(abspath $@) openroad -exit -no_init -no_splash -threads 2 \
	    flow/picture.tcl > $(TOP)/picture_routed.log 2>&1
